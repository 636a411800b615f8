// One symbol output of the cluster, fed by the two partitions of its pair.
module output_path (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_hold,

    input  wire         ord_valid,
    output wire         ord_ready,
    input  wire         ord_part,
    input  wire [19:0]  ord_e,
    input  wire [3:0]   ord_qm,
    input  wire         ord_first,
    input  wire         ord_last,
    input  wire [30:0]  ord_cinit,

    output wire [1:0]   credit_return,

    input  wire [1:0]   ret_valid,
    output wire [1:0]   ret_ready,
    input  wire [255:0] ret_data,
    input  wire [1:0]   ret_last,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire         m_axis_tlast,

    output wire         codeword_done
);

    // RETURN BUFFERS
    wire [1:0]   buffer_valid;
    wire [1:0]   buffer_ready;
    wire [255:0] buffer_data;
    wire [1:0]   buffer_last;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_ret
            ret_buffer u_ret_buffer (
                .clk       (clk),
                .rst       (rst),
                .in_valid  (ret_valid[p]),
                .in_ready  (ret_ready[p]),
                .in_data   (ret_data[128*p +: 128]),
                .in_last   (ret_last[p]),
                .out_valid (buffer_valid[p]),
                .out_ready (buffer_ready[p]),
                .out_data  (buffer_data[128*p +: 128]),
                .out_last  (buffer_last[p])
            );
        end
    endgenerate

    // COLLECTOR
    wire         init_valid;
    wire         init_ready;
    wire         chunk_valid;
    wire         chunk_ready;
    wire [127:0] chunk_low;
    wire [7:0]   chunk_low_bits;
    wire [127:0] chunk_high;
    wire         chunk_high_valid;
    wire [6:0]   chunk_offset;
    wire         chunk_last;
    wire [3:0]   chunk_qm;

    collector u_collector (
        .clk              (clk),
        .rst              (rst),
        .ord_valid        (ord_valid),
        .ord_ready        (ord_ready),
        .ord_part         (ord_part),
        .ord_e            (ord_e),
        .ord_qm           (ord_qm),
        .ord_first        (ord_first),
        .ord_last         (ord_last),
        .init_valid       (init_valid),
        .init_ready       (init_ready),
        .buffer_valid     (buffer_valid),
        .buffer_ready     (buffer_ready),
        .buffer_data      (buffer_data),
        .buffer_last      (buffer_last),
        .credit_return    (credit_return),
        .chunk_valid      (chunk_valid),
        .chunk_ready      (chunk_ready),
        .chunk_low        (chunk_low),
        .chunk_low_bits   (chunk_low_bits),
        .chunk_high       (chunk_high),
        .chunk_high_valid (chunk_high_valid),
        .chunk_offset     (chunk_offset),
        .chunk_last       (chunk_last),
        .chunk_qm         (chunk_qm)
    );

    // SYMBOL GEARBOX
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
    wire [7:0]   beat_bits;
    wire [3:0]   beat_qm;
    wire         beat_first;
    wire         beat_last;

    symbol_gearbox u_symbol_gearbox (
        .clk              (clk),
        .rst              (rst),
        .chunk_valid      (chunk_valid),
        .chunk_ready      (chunk_ready),
        .chunk_low        (chunk_low),
        .chunk_low_bits   (chunk_low_bits),
        .chunk_high       (chunk_high),
        .chunk_high_valid (chunk_high_valid),
        .chunk_offset     (chunk_offset),
        .chunk_last       (chunk_last),
        .chunk_qm         (chunk_qm),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_bits        (beat_bits),
        .beat_qm          (beat_qm),
        .beat_first       (beat_first),
        .beat_last        (beat_last)
    );

    // SCRAMBLER
    wire         symbol_ready;
    wire         scrambled_valid;
    wire [127:0] scrambled_data;
    wire [7:0]   scrambled_bits;
    wire [3:0]   scrambled_qm;
    wire         scrambled_last;

    scrambler u_scrambler (
        .clk        (clk),
        .rst        (rst),
        .advance    (symbol_ready),
        .init_valid (init_valid),
        .init_ready (init_ready),
        .init_cinit (ord_cinit),
        .beat_valid (beat_valid),
        .beat_ready (beat_ready),
        .beat_data  (beat_data),
        .beat_bits  (beat_bits),
        .beat_qm    (beat_qm),
        .beat_first (beat_first),
        .beat_last  (beat_last),
        .out_valid  (scrambled_valid),
        .out_data   (scrambled_data),
        .out_bits   (scrambled_bits),
        .out_qm     (scrambled_qm),
        .out_last   (scrambled_last)
    );

    // MAPPER AND PORT
    wire [511:0] symbol_data;
    wire [15:0]  symbol_keep;

    mapper u_mapper (
        .in_data     (scrambled_data),
        .in_bits     (scrambled_bits),
        .in_qm       (scrambled_qm),
        .symbol_data (symbol_data),
        .symbol_keep (symbol_keep)
    );

    out_port u_out_port (
        .clk           (clk),
        .rst           (rst),
        .port_hold     (port_hold),
        .symbol_valid  (scrambled_valid),
        .symbol_ready  (symbol_ready),
        .symbol_data   (symbol_data),
        .symbol_keep   (symbol_keep),
        .symbol_last   (scrambled_last),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .codeword_done (codeword_done)
    );

endmodule
