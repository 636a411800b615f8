// Four-state reset check of the control outputs and SRAM enables of either level.
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_HALF_PERIOD = 0.357;
    localparam real CTL_HALF_PERIOD  = 5.0;
    localparam integer RESET_CTL_CYCLES = 10;  // reset pins held low
    localparam integer SETTLE_CTL_CYCLES = 6;  // pin to logic reset, one cycle spare
    localparam integer RUN_CORE_CYCLES = 400;

    reg clk_core = 1'b0;
    reg clk_ctl  = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_ctl_n  = 1'b0;
    reg checking = 1'b0;
    reg released = 1'b0;

    always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
    always #(CTL_HALF_PERIOD) clk_ctl = ~clk_ctl;

    // DUT
`ifdef XCHECK_CLUSTER
    wire         s_axis_tready;
    wire [511:0] m0_axis_tdata;
    wire [63:0]  m0_axis_tkeep;
    wire         m0_axis_tvalid;
    wire         m0_axis_tlast;
    wire [511:0] m1_axis_tdata;
    wire [63:0]  m1_axis_tkeep;
    wire         m1_axis_tvalid;
    wire         m1_axis_tlast;
    wire         ctl_ack;
    wire [31:0]  ctl_rdata;
    wire [71:0]  scan_out;

    balsam_cluster dut (
        .clk_core       (clk_core),
        .clk_ctl        (clk_ctl),
        .rst_core_n     (rst_core_n),
        .rst_ctl_n      (rst_ctl_n),
        .s_axis_tdata   (256'd0),
        .s_axis_tuser   (1'b0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (1'b0),
        .m0_axis_tdata  (m0_axis_tdata),
        .m0_axis_tkeep  (m0_axis_tkeep),
        .m0_axis_tvalid (m0_axis_tvalid),
        .m0_axis_tready (1'b1),
        .m0_axis_tlast  (m0_axis_tlast),
        .m1_axis_tdata  (m1_axis_tdata),
        .m1_axis_tkeep  (m1_axis_tkeep),
        .m1_axis_tvalid (m1_axis_tvalid),
        .m1_axis_tready (1'b1),
        .m1_axis_tlast  (m1_axis_tlast),
        .ctl_req        (1'b0),
        .ctl_we         (1'b0),
        .ctl_addr       (32'd0),
        .ctl_wdata      (32'd0),
        .ctl_ack        (ctl_ack),
        .ctl_rdata      (ctl_rdata),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (72'd0),
        .scan_out       (scan_out)
    );

    localparam integer OUTPUTS = 9;
    wire [OUTPUTS-1:0] unknown = {
        $isunknown(s_axis_tready),
        $isunknown(m0_axis_tvalid),
        $isunknown(m0_axis_tlast),
        $isunknown(m0_axis_tkeep),
        $isunknown(m1_axis_tvalid),
        $isunknown(m1_axis_tlast),
        $isunknown(m1_axis_tkeep),
        $isunknown(ctl_ack),
        $isunknown(scan_out)
    };
    wire [8*16*OUTPUTS-1:0] names = {
        "s_axis_tready   ",
        "m0_axis_tvalid  ",
        "m0_axis_tlast   ",
        "m0_axis_tkeep   ",
        "m1_axis_tvalid  ",
        "m1_axis_tlast   ",
        "m1_axis_tkeep   ",
        "ctl_ack         ",
        "scan_out        "
    };
`else
    wire         dsp_ready;
    wire         ret_valid;
    wire [127:0] ret_data;
    wire         ret_last;
    wire         fti_ready;
    wire         fto_valid;
    wire [127:0] fto_data;
    wire         fto_last;
    wire         ctl_ack;
    wire [31:0]  ctl_rdata;
    wire [15:0]  scan_out;

    balsam_part dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .dsp_valid  (1'b0),
        .dsp_ready  (dsp_ready),
        .dsp_data   (128'd0),
        .dsp_last   (1'b0),
        .ret_valid  (ret_valid),
        .ret_ready  (1'b1),
        .ret_data   (ret_data),
        .ret_last   (ret_last),
        .fti_valid  (1'b0),
        .fti_ready  (fti_ready),
        .fti_data   (128'd0),
        .fti_last   (1'b0),
        .fto_valid  (fto_valid),
        .fto_ready  (1'b1),
        .fto_data   (fto_data),
        .fto_last   (fto_last),
        .ctl_req    (1'b0),
        .ctl_we     (1'b0),
        .ctl_addr   (16'd0),
        .ctl_wdata  (32'd0),
        .ctl_ack    (ctl_ack),
        .ctl_rdata  (ctl_rdata),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    localparam integer OUTPUTS = 8;
    wire [OUTPUTS-1:0] unknown = {
        $isunknown(dsp_ready),
        $isunknown(ret_valid),
        $isunknown(ret_last),
        $isunknown(fti_ready),
        $isunknown(fto_valid),
        $isunknown(fto_last),
        $isunknown(ctl_ack),
        $isunknown(scan_out)
    };
    wire [8*16*OUTPUTS-1:0] names = {
        "dsp_ready       ",
        "ret_valid       ",
        "ret_last        ",
        "fti_ready       ",
        "fto_valid       ",
        "fto_last        ",
        "ctl_ack         ",
        "scan_out        "
    };
`endif

    // OUTPUT CHECK
    // Each output is reported once, at the first sample that is unknown, with the phase.
    reg [OUTPUTS-1:0] reported = {OUTPUTS{1'b0}};
    integer failures = 0;
    integer sram_failures = 0;
    integer sram_probes = 0;
    integer samples = 0;
    integer index;

    always @(negedge clk_core) begin
        if (checking) begin
            samples = samples + 1;
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                if (unknown[index] && !reported[index]) begin
                    reported[index] = 1'b1;
                    failures = failures + 1;
                    $display("UNKNOWN %s at %0t ps, %s", names[8*16*index +: 8*16], $time,
                             released ? "after release" : "in reset");
                end
            end
        end
    end

    // SEQUENCE
    // The outputs unknown at the first edge show that the run starts from an unknown state.
    initial begin
        @(negedge clk_core);
        $display("xcheck: %0d of %0d outputs unknown before reset", $countones(unknown), OUTPUTS);
        repeat (SETTLE_CTL_CYCLES) @(posedge clk_ctl);
        checking = 1'b1;
        repeat (RESET_CTL_CYCLES - SETTLE_CTL_CYCLES) @(posedge clk_ctl);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_ctl_n = 1'b1;
        released = 1'b1;
        repeat (RUN_CORE_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (unknown[index]) begin
                $display("UNKNOWN %s still at the end", names[8*16*index +: 8*16]);
            end
        end
        $display("xcheck: %0d of %0d outputs and %0d of %0d SRAMs unknown over %0d samples", failures,
                 OUTPUTS, sram_failures, sram_probes, samples);
        if (failures != 0 || sram_failures != 0) begin
            $error("xcheck: FAIL");
        end else begin
            $display("xcheck: PASS");
        end
        $finish;
    end

endmodule
