// Rate matcher output: interleaves 16 bits of each row per step and packs the steps into beats.
module rm_packer #(
    parameter OUT_DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // BLOCKS
    input  wire         admit_valid,
    output wire         admit_ready,
    input  wire [3:0]   admit_qm,
    input  wire [18:0]  admit_length,

    // ROW QUEUES
    input  wire [7:0]   has_chunk,
    input  wire [127:0] chunks,       // row r in bits 16r+15:16r
    output wire [7:0]   take,

    // OUTPUT
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last
);

    localparam COUNT_WIDTH = $clog2(OUT_DEPTH + 1);

    // BLOCK QUEUE
    wire [18:0] length_less_one = admit_length - 19'd1;
    wire        block_valid;
    wire [31:0] block_head;
    wire        block_pop;

    wire [4:0]  last_bits      = {1'b0, length_less_one[3:0]} + 5'd1;
    wire [7:0]  last_step_bits = last_bits * admit_qm;

    sync_fifo #(.WIDTH(32), .DEPTH(4)) u_blocks (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (admit_valid),
        .in_ready  (admit_ready),
        .in_data   ({admit_qm, length_less_one[18:4], last_bits, last_step_bits}),
        .out_valid (block_valid),
        .out_ready (block_pop),
        .out_data  (block_head),
        .count     ()
    );

    wire [3:0]  block_qm        = block_head[31:28];
    wire [14:0] block_steps     = block_head[27:13];  // steps less one
    wire [4:0]  block_last_bits = block_head[12:8];
    wire [7:0]  block_last_step = block_head[7:0];    // bits of the last step

    // STEP CONTROL
    // A step is taken only when the FIFO can absorb every beat still in flight. That is the
    // step register, a pending spill and the new step, one of which can also spill.
    wire [COUNT_WIDTH-1:0] out_count;
    reg                    spill;
    reg  [14:0]            step_index;

    wire [7:0] active    = (8'd1 << block_qm) - 8'd1;
    wire       rows_ok   = &(has_chunk | ~active);
    wire       room      = (out_count <= OUT_DEPTH - 4);
    wire       fire      = block_valid & rows_ok & room & ~spill;
    wire       last_step = (step_index == block_steps);

    assign take      = fire ? active : 8'd0;
    assign block_pop = fire & last_step;

    always @(posedge clk) begin
        if (rst) begin
            step_index <= 15'd0;
        end else if (fire) begin
            step_index <= last_step ? 15'd0 : step_index + 15'd1;
        end
    end

    // INTERLEAVE
    // Bit j of row i goes to step bit i + j * Qm. Bits past the block in its last step are
    // cleared here, so the last beat is zero past E.
    wire [15:0] keep = last_step ? ((16'd1 << block_last_bits) - 16'd1) : 16'hFFFF;

    reg [127:0] spread_2;
    reg [127:0] spread_4;
    reg [127:0] spread_6;
    reg [127:0] spread_8;
    integer i;
    integer j;
    always @(*) begin
        spread_2 = 128'd0;
        spread_4 = 128'd0;
        spread_6 = 128'd0;
        spread_8 = 128'd0;
        for (j = 0; j < 16; j = j + 1) begin
            for (i = 0; i < 2; i = i + 1) begin
                spread_2[i + 2 * j] = chunks[16 * i + j] & keep[j];
            end
            for (i = 0; i < 4; i = i + 1) begin
                spread_4[i + 4 * j] = chunks[16 * i + j] & keep[j];
            end
            for (i = 0; i < 6; i = i + 1) begin
                spread_6[i + 6 * j] = chunks[16 * i + j] & keep[j];
            end
            for (i = 0; i < 8; i = i + 1) begin
                spread_8[i + 8 * j] = chunks[16 * i + j] & keep[j];
            end
        end
    end

    wire [127:0] spread = (block_qm == 4'd2) ? spread_2 :
                          (block_qm == 4'd4) ? spread_4 :
                          (block_qm == 4'd6) ? spread_6 :
                                               spread_8;

    // STEP REGISTER
    reg         step_valid;
    reg [127:0] step_data;
    reg [7:0]   step_bits;
    reg         step_last;

    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
        end else if (!spill) begin
            step_valid <= fire;
        end
        if (!spill) begin
            step_data <= spread;
            step_bits <= last_step ? block_last_step : {block_qm, 4'b0000};
            step_last <= last_step;
        end
    end

    // GEARBOX
    // Full steps are 32, 64, 96 or 128 bits and a block starts on a new beat, so the fill
    // of the beat stays a multiple of 32 until the last step of the block. A last step that
    // overflows the beat leaves a spill, which goes out as the last beat in the next cycle.
    reg [127:0] partial_beat;
    reg [1:0]   fill;              // in units of 32 bits
    reg [255:0] shifted;

    always @(*) begin
        case (fill)
            2'd0:    shifted = {128'd0, step_data};
            2'd1:    shifted = {96'd0, step_data, 32'd0};
            2'd2:    shifted = {64'd0, step_data, 64'd0};
            default: shifted = {32'd0, step_data, 96'd0};
        endcase
    end

    wire [127:0] merged = partial_beat | shifted[127:0];
    wire [8:0]   total  = {2'b00, fill, 5'd0} + {1'b0, step_bits};
    wire         full   = total[7];
    wire         exact  = (total == 9'd128);

    reg         push;
    reg [128:0] push_data;

    always @(*) begin
        push      = 1'b0;
        push_data = {1'b0, merged};
        if (spill) begin
            push      = 1'b1;
            push_data = {1'b1, partial_beat};
        end else if (step_valid) begin
            if (full) begin
                push      = 1'b1;
                push_data = {step_last & exact, merged};
            end else if (step_last) begin
                push      = 1'b1;
                push_data = {1'b1, merged};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            partial_beat <= 128'd0;
            fill         <= 2'd0;
            spill        <= 1'b0;
        end else if (spill) begin
            partial_beat <= 128'd0;
            fill         <= 2'd0;
            spill        <= 1'b0;
        end else if (step_valid) begin
            if (full && !(step_last && exact)) begin
                partial_beat <= shifted[255:128];
                fill         <= total[6:5];
                spill        <= step_last;
            end else if (step_last) begin
                partial_beat <= 128'd0;
                fill         <= 2'd0;
            end else begin
                partial_beat <= merged;
                fill         <= total[6:5];
            end
        end
    end

    // OUTPUT FIFO
    wire [128:0] fifo_out;

    rm_out_fifo #(.DEPTH(OUT_DEPTH), .WIDTH(129)) u_output (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (push),
        .in_data   (push_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (fifo_out),
        .count     (out_count)
    );

    assign out_data = fifo_out[127:0];
    assign out_last = fifo_out[128];

endmodule
