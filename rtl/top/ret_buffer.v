// Return stream buffer of one partition, placed at the north end of the spine.
module ret_buffer #(
    parameter DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_last,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last
);

    wire [$clog2(DEPTH + 1)-1:0] fill;

    sync_fifo #(
        .WIDTH (129),
        .DEPTH (DEPTH)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   ({in_last, in_data}),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  ({out_last, out_data}),
        .count     (fill)
    );

endmodule
