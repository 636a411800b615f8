// Circular-buffer bank of three SRAMs side by side, one 384-bit column per row.
module cb_bank (
    input  wire         clk,
    input  wire [2:0]   ce,     // one enable per 128-bit third
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [383:0] wdata,
    output wire [383:0] rdata
);

    cb_sram u_sram0 (
        .clk   (clk),
        .ce    (ce[0]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata[127:0]),
        .rdata (rdata[127:0])
    );

    cb_sram u_sram1 (
        .clk   (clk),
        .ce    (ce[1]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata[255:128]),
        .rdata (rdata[255:128])
    );

    cb_sram u_sram2 (
        .clk   (clk),
        .ce    (ce[2]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata[383:256]),
        .rdata (rdata[383:256])
    );

endmodule
