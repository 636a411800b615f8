// Synchronous first-in first-out buffer in flip-flops.
module sync_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 4,
    parameter COUNT_WIDTH = $clog2(DEPTH + 1)
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   in_valid,
    output wire                   in_ready,
    input  wire [WIDTH-1:0]       in_data,
    output wire                   out_valid,
    input  wire                   out_ready,
    output wire [WIDTH-1:0]       out_data,
    output wire [COUNT_WIDTH-1:0] count
);

    localparam POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam integer LAST_INDEX = DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST = LAST_INDEX[POINTER_WIDTH-1:0];
    localparam integer DEPTH_VALUE = DEPTH;
    localparam [COUNT_WIDTH-1:0] FULL = DEPTH_VALUE[COUNT_WIDTH-1:0];

    reg [WIDTH-1:0]         store [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [COUNT_WIDTH-1:0]   fill;

    wire push = in_valid & in_ready;
    wire pop  = out_valid & out_ready;

    always @(posedge clk) begin
        if (rst) begin
            read_pointer  <= {POINTER_WIDTH{1'b0}};
            write_pointer <= {POINTER_WIDTH{1'b0}};
            fill          <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
            fill <= fill + push - pop;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            store[write_pointer] <= in_data;
        end
    end

    // READ SELECT
    // Only stored entries are selected, so a pointer value past the last entry, which
    // never occurs, reads zero rather than a value past the end of the store.
    reg [WIDTH-1:0] read_data;

    always @(*) begin : read_select
        integer i;
        read_data = {WIDTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (read_pointer == i[POINTER_WIDTH-1:0]) begin
                read_data = store[i];
            end
        end
    end

    assign in_ready  = (fill != FULL);
    assign out_valid = (fill != 0);
    assign out_data  = read_data;
    assign count     = fill;

endmodule
