// Clock gate wrapper around the kit's integrated clock gate cell.
module clock_gate (
    input  wire clk,
    input  wire rst,      // forces the clock on so gated registers take their reset
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable | rst),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
