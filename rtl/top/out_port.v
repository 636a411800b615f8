// Symbol output port, driven straight from the skid buffer registers.
module out_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_hold,

    input  wire         symbol_valid,
    output wire         symbol_ready,
    input  wire [511:0] symbol_data,
    input  wire [15:0]  symbol_keep,
    input  wire         symbol_last,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire         m_axis_tlast,

    output reg          codeword_done
);

    wire [15:0] keep;

    skid_buffer #(
        .WIDTH (529)
    ) u_skid (
        .clk       (clk),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (symbol_valid),
        .in_ready  (symbol_ready),
        .in_data   ({symbol_last, symbol_keep, symbol_data}),
        .out_valid (m_axis_tvalid),
        .out_ready (m_axis_tready),
        .out_data  ({m_axis_tlast, keep, m_axis_tdata})
    );

    // One keep register per symbol drives its four port bits.
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_keep
            assign m_axis_tkeep[4*s +: 4] = {4{keep[s]}};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            codeword_done <= 1'b0;
        end else begin
            codeword_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
        end
    end

endmodule
