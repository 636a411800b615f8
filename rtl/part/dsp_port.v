// Dispatch bus register at the partition pins.
module dsp_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_last,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last
);

    skid_buffer #(
        .WIDTH (129)
    ) u_skid (
        .clk       (clk),
        .rst       (rst),
        .hold      (hold),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   ({in_last, in_data}),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  ({out_last, out_data})
    );

endmodule
