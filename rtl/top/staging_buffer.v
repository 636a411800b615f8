// Staging buffer of one dispatch port, filled a 256-bit row at a time and drained a 128-bit beat at a time.
module staging_buffer #(
    parameter ROWS = 20
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         desc_write,
    input  wire [127:0] desc_data,
    output wire         desc_free,

    input  wire         row_reserve,   // the row's data follows a cycle later
    input  wire [255:0] row_data,
    input  wire         row_cancel,    // drop the newest rows, which have no descriptor yet
    input  wire [4:0]   cancel_rows,
    output wire         row_space,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last
);

    localparam COUNT_WIDTH = $clog2(ROWS + 1);

    reg [127:0]             descriptor;
    reg                     descriptor_valid;
    reg                     draining;
    reg [6:0]               beats_left;
    reg                     upper_half;
    reg [ROWS-1:0]          write_select;   // one-hot write pointer
    reg [ROWS-1:0]          read_select;    // one-hot read pointer
    reg [COUNT_WIDTH-1:0]   rows_held;
    reg                     write_pending;

    // HEAD ROW
    // The row at the read pointer is copied into a register of its own, so that the wide
    // row select has a whole cycle and the path into the dispatch register stays short.
    wire [256*ROWS-1:0] rows_flat;
    wire [ROWS-1:0]     next_select = {read_select[ROWS-2:0], read_select[ROWS-1]};
    reg  [255:0]        following_row;
    reg  [255:0]        head_row;
    integer             select;

    always @(*) begin
        following_row = 256'd0;
        for (select = 0; select < ROWS; select = select + 1) begin
            if (next_select[select]) begin
                following_row = following_row | rows_flat[select * 256 +: 256];
            end
        end
    end

    // ceil(K' / 128) from the descriptor
    wire [6:0] block_beats = descriptor[45:39] + {6'd0, (descriptor[38:32] != 7'd0)};

    wire out_fire   = out_valid & out_ready;
    wire final_beat = (beats_left == 7'd1);
    wire row_pop    = out_fire & draining & (upper_half | final_beat);
    wire row_push   = write_pending;

    wire write_at_head      = |(write_select & read_select);
    wire write_at_following = |(write_select & next_select);

    always @(posedge clk) begin
        if (row_push & (row_pop ? write_at_following : write_at_head)) begin
            head_row <= row_data;
        end else if (row_pop) begin
            head_row <= following_row;
        end
    end

    // ROW STORAGE
    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            wire        row_clock;
            reg [255:0] row_bits;

            clock_gate u_gate (
                .clk     (clk),
                .rst     (rst),
                .enable  (row_push & write_select[row]),
                .scan_en (scan_en),
                .gclk    (row_clock)
            );

            always @(posedge row_clock) begin
                row_bits <= row_data;
            end

            assign rows_flat[row * 256 +: 256] = row_bits;
        end
    endgenerate

    // POINTERS
    reg [ROWS-1:0]        rewound_select;
    reg [COUNT_WIDTH-1:0] dropped;
    integer               shift;

    always @(*) begin
        rewound_select = write_select;
        for (shift = 1; shift < ROWS; shift = shift + 1) begin
            if (cancel_rows == shift[4:0]) begin
                rewound_select = (write_select >> shift) | (write_select << (ROWS - shift));
            end
        end
        dropped = row_cancel ? cancel_rows[COUNT_WIDTH-1:0] : {COUNT_WIDTH{1'b0}};
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
            write_select  <= {{(ROWS - 1){1'b0}}, 1'b1};
            read_select   <= {{(ROWS - 1){1'b0}}, 1'b1};
            rows_held     <= {COUNT_WIDTH{1'b0}};
        end else begin
            write_pending <= row_reserve;
            if (row_cancel) begin
                write_select <= rewound_select;
            end else if (row_push) begin
                write_select <= {write_select[ROWS-2:0], write_select[ROWS-1]};
            end
            if (row_pop) begin
                read_select <= {read_select[ROWS-2:0], read_select[ROWS-1]};
            end
            rows_held <= rows_held + row_push - row_pop - dropped;
        end
    end

    // DESCRIPTOR THEN DATA BEATS
    always @(posedge clk) begin
        if (rst) begin
            descriptor_valid <= 1'b0;
            draining         <= 1'b0;
            upper_half       <= 1'b0;
        end else begin
            if (desc_write) begin
                descriptor_valid <= 1'b1;
            end else if (out_fire & ~draining) begin
                descriptor_valid <= 1'b0;
            end

            if (out_fire & ~draining) begin
                draining   <= 1'b1;
                upper_half <= 1'b0;
            end else if (out_fire & final_beat) begin
                draining   <= 1'b0;
                upper_half <= 1'b0;
            end else if (out_fire) begin
                upper_half <= ~upper_half;
            end
        end
    end

    always @(posedge clk) begin
        if (desc_write) begin
            descriptor <= desc_data;
        end
        if (out_fire & ~draining) begin
            beats_left <= block_beats;
        end else if (out_fire) begin
            beats_left <= beats_left - 1'b1;
        end
    end

    assign desc_free = ~descriptor_valid;
    assign row_space = write_pending ? (rows_held < ROWS[COUNT_WIDTH-1:0] - 1'b1) : (rows_held != ROWS[COUNT_WIDTH-1:0]);
    assign out_valid = draining ? (rows_held != {COUNT_WIDTH{1'b0}}) : descriptor_valid;
    assign out_data  = draining ? (upper_half ? head_row[255:128] : head_row[127:0]) : descriptor;
    assign out_last  = draining & final_beat;

endmodule
