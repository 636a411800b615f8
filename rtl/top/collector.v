// Takes returned blocks in dispatch order from the two partitions of a pair.
module collector (
    input  wire         clk,
    input  wire         rst,

    input  wire         ord_valid,
    output wire         ord_ready,
    input  wire         ord_part,
    input  wire [19:0]  ord_e,
    input  wire [3:0]   ord_qm,
    input  wire         ord_first,
    input  wire         ord_last,

    output wire         init_valid,      // c_init of a new codeword to the scrambler
    input  wire         init_ready,

    input  wire [1:0]   buffer_valid,
    output wire [1:0]   buffer_ready,
    input  wire [255:0] buffer_data,
    input  wire [1:0]   buffer_last,

    output reg  [1:0]   credit_return,

    output reg          chunk_valid,
    input  wire         chunk_ready,
    output reg  [127:0] chunk_low,
    output reg  [7:0]   chunk_low_bits,  // 1 to 128
    output reg  [127:0] chunk_high,
    output reg          chunk_high_valid,
    output reg  [6:0]   chunk_offset,    // codeword bits before the chunk, modulo 128
    output reg          chunk_last,
    output reg  [3:0]   chunk_qm
);

    // NEXT BLOCK
    reg       next_valid;
    reg       next_part;
    reg [7:0] next_tail;
    reg       next_single;
    reg       next_last;
    reg [3:0] next_qm;

    // CURRENT BLOCK
    reg       current_valid;
    reg       current_part;
    reg       current_part_copy;         // drives only the 256 data selects
    reg [7:0] current_tail;              // bits in the last beat, 1 to 128
    reg       current_last;
    reg [3:0] current_qm;

    reg [6:0] offset;

    // HEAD BEATS
    wire         head_valid  = current_part ? buffer_valid[1] : buffer_valid[0];
    wire         head_last   = current_part ? buffer_last[1] : buffer_last[0];
    wire [127:0] head_data   = current_part_copy ? buffer_data[255:128] : buffer_data[127:0];
    wire         other_valid = current_part ? buffer_valid[0] : buffer_valid[1];
    wire [127:0] other_data  = current_part_copy ? buffer_data[127:0] : buffer_data[255:128];

    wire out_free  = ~chunk_valid | chunk_ready;
    wire take      = current_valid & head_valid & out_free;
    wire block_end = take & head_last;

    // A partial last beat shares its cycle with the first beat of the next block of the same
    // codeword. Only a next block in the other partition with two or more beats is merged, so
    // one buffer gives at most one beat per cycle and at most one block ends per cycle.
    wire merge = take & head_last & (current_tail != 8'd128) & ~current_last & next_valid &
                 (next_part != current_part) & ~next_single & other_valid;

    wire [7:0] low_bits = head_last ? current_tail : 8'd128;

    assign buffer_ready[0] = current_part ? merge : take;
    assign buffer_ready[1] = current_part ? take : merge;

    // ORDER INTAKE
    // An entry is taken only into an empty next register, so ord_ready comes from flops. A
    // block of one beat then may leave a cycle between blocks.
    wire advance = next_valid & (block_end | ~current_valid);

    assign ord_ready  = ~next_valid & init_ready;
    assign init_valid = ord_valid & ord_ready & ord_first;

    wire [7:0] ord_tail = (ord_e[6:0] == 7'd0) ? 8'd128 : {1'b0, ord_e[6:0]};

    always @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
        end else if (next_valid) begin
            next_valid <= ~advance;
        end else begin
            next_valid <= ord_valid & init_ready;
        end
    end

    always @(posedge clk) begin
        if (~next_valid) begin
            next_part   <= ord_part;
            next_tail   <= ord_tail;
            next_single <= (ord_e <= 20'd128);
            next_last   <= ord_last;
            next_qm     <= ord_qm;
        end
    end

    // BLOCK SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
        end else if (advance) begin
            current_valid <= 1'b1;
        end else if (block_end) begin
            current_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            current_part      <= next_part;
            current_part_copy <= next_part;
            current_tail      <= next_tail;
            current_last      <= next_last;
            current_qm        <= next_qm;
        end
    end

    // A full beat leaves the offset unchanged, so only a block end moves it.
    wire [6:0] offset_after = offset + current_tail[6:0];

    always @(posedge clk) begin
        if (rst) begin
            offset <= 7'd0;
        end else if (block_end) begin
            offset <= current_last ? 7'd0 : offset_after;
        end
    end

    // CREDITS
    always @(posedge clk) begin
        if (rst) begin
            credit_return <= 2'b00;
        end else begin
            credit_return[0] <= block_end & ~current_part;
            credit_return[1] <= block_end & current_part;
        end
    end

    // CHUNK REGISTER
    always @(posedge clk) begin
        if (rst) begin
            chunk_valid <= 1'b0;
        end else if (out_free) begin
            chunk_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            chunk_low        <= head_data;
            chunk_low_bits   <= low_bits;
            chunk_high       <= other_data;
            chunk_high_valid <= merge;
            chunk_offset     <= offset;
            chunk_last       <= head_last & current_last;
            chunk_qm         <= current_qm;
        end
    end

endmodule
