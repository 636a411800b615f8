// LDPC encoder and rate-matching cluster with its four partitions and the spine logic.
module balsam_cluster (
    input  wire         clk_core,
    input  wire         clk_ctl,
    input  wire         rst_core_n,
    input  wire         rst_ctl_n,

    // INPUT STREAM
    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,

    // SYMBOL OUTPUTS
    output wire [511:0] m0_axis_tdata,
    output wire [63:0]  m0_axis_tkeep,
    output wire         m0_axis_tvalid,
    input  wire         m0_axis_tready,
    output wire         m0_axis_tlast,
    output wire [511:0] m1_axis_tdata,
    output wire [63:0]  m1_axis_tkeep,
    output wire         m1_axis_tvalid,
    input  wire         m1_axis_tready,
    output wire         m1_axis_tlast,

    // CONTROL
    input  wire         ctl_req,
    input  wire         ctl_we,
    input  wire [31:0]  ctl_addr,
    input  wire [31:0]  ctl_wdata,
    output wire         ctl_ack,
    output wire [31:0]  ctl_rdata,

    // SCAN
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [71:0]  scan_in,
    output wire [71:0]  scan_out
);

    wire clk = clk_core;

    // RESETS
    wire [1:0] port_holds;  // south and north ends of the spine
    wire port_hold;
    wire north_hold;
    wire rst;
    wire ctl_port_hold;
    wire ctl_rst;
    wire core_hold_in_ctl;
    wire core_reset_in_ctl;

    reset_sync #(
        .HOLD_COPIES (2)
    ) u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .port_hold (port_holds),
        .rst       (rst)
    );

    assign port_hold  = port_holds[0];
    assign north_hold = port_holds[1];

    reset_sync u_ctl_reset (
        .clk       (clk_ctl),
        .rst_n_in  (rst_ctl_n),
        .test_mode (test_mode),
        .port_hold (ctl_port_hold),
        .rst       (ctl_rst)
    );

    // The core reset is seen in clk_ctl so that the control port can answer
    // accesses to core targets while the core is in reset.
    reset_sync u_core_reset_ctl (
        .clk       (clk_ctl),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .port_hold (core_hold_in_ctl),
        .rst       (core_reset_in_ctl)
    );

    // CONTROL
    wire [4:0]   target_req;
    wire         target_we;
    wire [15:0]  target_addr;
    wire [31:0]  target_wdata;
    wire [4:0]   target_ack;
    wire [159:0] target_rdata;

    ctl_master u_ctl_master (
        .clk          (clk_ctl),
        .rst          (ctl_rst),
        .hold         (ctl_port_hold),
        .core_reset   (core_reset_in_ctl),
        .ctl_req      (ctl_req),
        .ctl_we       (ctl_we),
        .ctl_addr     (ctl_addr),
        .ctl_wdata    (ctl_wdata),
        .ctl_ack      (ctl_ack),
        .ctl_rdata    (ctl_rdata),
        .target_req   (target_req),
        .target_we    (target_we),
        .target_addr  (target_addr),
        .target_wdata (target_wdata),
        .target_ack   (target_ack),
        .target_rdata (target_rdata)
    );

    wire       enable;
    wire       event_bad_header;
    wire       event_short_packet;
    wire       event_long_packet;
    wire       event_discard;
    wire       event_header;
    wire       event_block;
    wire [1:0] codeword_done;

    cluster_regs u_cluster_regs (
        .clk                (clk),
        .rst                (rst),
        .ctl_req            (target_req[0]),
        .ctl_we             (target_we),
        .ctl_addr           (target_addr),
        .ctl_wdata          (target_wdata),
        .ctl_ack            (target_ack[0]),
        .ctl_rdata          (target_rdata[31:0]),
        .event_bad_header   (event_bad_header),
        .event_short_packet (event_short_packet),
        .event_long_packet  (event_long_packet),
        .event_discard      (event_discard),
        .event_header       (event_header),
        .event_block        (event_block),
        .event_codeword     (codeword_done),
        .enable             (enable)
    );

    // PARTITION ACKNOWLEDGES
    // The partitions' acknowledge and read data are registered in clk_core here before
    // they cross into clk_ctl, so the crossing starts at a flop of the top and the
    // partition outputs are ordinary core paths.
    wire [3:0]   part_ctl_ack;
    wire [127:0] part_ctl_rdata;
    reg  [3:0]   part_ack_q;
    reg  [127:0] part_rdata_q;

    always @(posedge clk) begin
        if (rst) begin
            part_ack_q <= 4'd0;
        end else begin
            part_ack_q <= part_ctl_ack;
        end
    end

    always @(posedge clk) begin
        part_rdata_q <= part_ctl_rdata;
    end

    assign target_ack[4:1]      = part_ack_q;
    assign target_rdata[159:32] = part_rdata_q;

    // INPUT PORT
    wire         beat_valid;
    wire         beat_ready;
    wire [255:0] beat_data;
    wire         beat_user;
    wire         beat_last;

    in_port u_in_port (
        .clk            (clk),
        .rst            (rst),
        .hold           (port_hold),
        .enable         (enable),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data),
        .beat_user      (beat_user),
        .beat_last      (beat_last)
    );

    // BLOCK PARAMETERS
    wire        param_start;
    wire        param_done;
    wire        param_reject;
    wire        param_bg2;
    wire [8:0]  param_z;
    wire [2:0]  param_set;
    wire [13:0] param_kprime;
    wire [13:0] param_fillers;
    wire [14:0] param_ncb;
    wire [14:0] param_k0;
    wire [3:0]  param_qm;
    wire [7:0]  param_blocks;
    wire [7:0]  param_small_blocks;
    wire [19:0] param_e_small;
    wire [19:0] param_e_large;
    wire [5:0]  param_input_beats;
    wire [30:0] param_cinit;
    wire        param_output;

    tb_params u_tb_params (
        .clk           (clk),
        .rst           (rst),
        .start         (param_start),
        .header        (beat_data),
        .done          (param_done),
        .reject        (param_reject),
        .base_graph_2  (param_bg2),
        .lift_z        (param_z),
        .set_index     (param_set),
        .kprime        (param_kprime),
        .fillers       (param_fillers),
        .ncb           (param_ncb),
        .k0            (param_k0),
        .qm            (param_qm),
        .blocks        (param_blocks),
        .small_blocks  (param_small_blocks),
        .e_small       (param_e_small),
        .e_large       (param_e_large),
        .input_beats   (param_input_beats),
        .cinit         (param_cinit),
        .output_select (param_output)
    );

    // DISPATCHER
    wire [3:0]   credit_restore;
    wire [1:0]   ord_push;
    wire [1:0]   ord_push_ready;
    wire         ord_part;
    wire [19:0]  ord_e;
    wire [3:0]   ord_qm;
    wire         ord_first;
    wire         ord_last;
    wire [30:0]  ord_cinit;
    wire [3:0]   staged_valid;
    wire [3:0]   staged_ready;
    wire [511:0] staged_data;
    wire [3:0]   staged_last;

    dispatcher u_dispatcher (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .beat_valid         (beat_valid),
        .beat_ready         (beat_ready),
        .beat_data          (beat_data),
        .beat_user          (beat_user),
        .beat_last          (beat_last),
        .param_start        (param_start),
        .param_done         (param_done),
        .param_reject       (param_reject),
        .param_bg2          (param_bg2),
        .param_z            (param_z),
        .param_set          (param_set),
        .param_kprime       (param_kprime),
        .param_fillers      (param_fillers),
        .param_ncb          (param_ncb),
        .param_k0           (param_k0),
        .param_qm           (param_qm),
        .param_blocks       (param_blocks),
        .param_small_blocks (param_small_blocks),
        .param_e_small      (param_e_small),
        .param_e_large      (param_e_large),
        .param_input_beats  (param_input_beats),
        .param_cinit        (param_cinit),
        .param_output       (param_output),
        .credit_restore     (credit_restore),
        .ord_valid          (ord_push),
        .ord_ready          (ord_push_ready),
        .ord_part           (ord_part),
        .ord_e              (ord_e),
        .ord_qm             (ord_qm),
        .ord_first          (ord_first),
        .ord_last           (ord_last),
        .ord_cinit          (ord_cinit),
        .dsp_valid          (staged_valid),
        .dsp_ready          (staged_ready),
        .dsp_data           (staged_data),
        .dsp_last           (staged_last),
        .event_bad_header   (event_bad_header),
        .event_short_packet (event_short_packet),
        .event_long_packet  (event_long_packet),
        .event_discard      (event_discard),
        .event_header       (event_header),
        .event_block        (event_block)
    );

    // DISPATCH PORT REGISTERS, SOUTH SPINE
    wire [3:0]   dsp_valid;
    wire [3:0]   dsp_ready;
    wire [511:0] dsp_data;
    wire [3:0]   dsp_last;

    skid_buffer #(
        .WIDTH (129)
    ) u_dsp_reg0 (
        .clk       (clk),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (staged_valid[0]),
        .in_ready  (staged_ready[0]),
        .in_data   ({staged_last[0], staged_data[127:0]}),
        .out_valid (dsp_valid[0]),
        .out_ready (dsp_ready[0]),
        .out_data  ({dsp_last[0], dsp_data[127:0]})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_dsp_reg1 (
        .clk       (clk),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (staged_valid[1]),
        .in_ready  (staged_ready[1]),
        .in_data   ({staged_last[1], staged_data[255:128]}),
        .out_valid (dsp_valid[1]),
        .out_ready (dsp_ready[1]),
        .out_data  ({dsp_last[1], dsp_data[255:128]})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_dsp_reg2 (
        .clk       (clk),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (staged_valid[2]),
        .in_ready  (staged_ready[2]),
        .in_data   ({staged_last[2], staged_data[383:256]}),
        .out_valid (dsp_valid[2]),
        .out_ready (dsp_ready[2]),
        .out_data  ({dsp_last[2], dsp_data[383:256]})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_dsp_reg3 (
        .clk       (clk),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (staged_valid[3]),
        .in_ready  (staged_ready[3]),
        .in_data   ({staged_last[3], staged_data[511:384]}),
        .out_valid (dsp_valid[3]),
        .out_ready (dsp_ready[3]),
        .out_data  ({dsp_last[3], dsp_data[511:384]})
    );

    // DISPATCH SPINE STATIONS FOR THE SOUTH PAIR
    wire         part0_dsp_valid;
    wire         part0_dsp_ready;
    wire [127:0] part0_dsp_data;
    wire         part0_dsp_last;
    wire         part2_dsp_valid;
    wire         part2_dsp_ready;
    wire [127:0] part2_dsp_data;
    wire         part2_dsp_last;

    skid_buffer #(
        .WIDTH (129)
    ) u_dsp_station0 (
        .clk       (clk),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (dsp_valid[0]),
        .in_ready  (dsp_ready[0]),
        .in_data   ({dsp_last[0], dsp_data[127:0]}),
        .out_valid (part0_dsp_valid),
        .out_ready (part0_dsp_ready),
        .out_data  ({part0_dsp_last, part0_dsp_data})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_dsp_station2 (
        .clk       (clk),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (dsp_valid[2]),
        .in_ready  (dsp_ready[2]),
        .in_data   ({dsp_last[2], dsp_data[383:256]}),
        .out_valid (part2_dsp_valid),
        .out_ready (part2_dsp_ready),
        .out_data  ({part2_dsp_last, part2_dsp_data})
    );

    // PARTITION BUSES
    wire [3:0]   part_ret_valid;
    wire [3:0]   part_ret_ready;
    wire [511:0] part_ret_data;
    wire [3:0]   part_ret_last;
    wire [3:0]   part_fto_valid;
    wire [3:0]   part_fto_ready;
    wire [511:0] part_fto_data;
    wire [3:0]   part_fto_last;

    // RETURN SPINE STATIONS FOR THE NORTH PAIR
    wire [3:0]   ret_valid;
    wire [3:0]   ret_ready;
    wire [511:0] ret_data;
    wire [3:0]   ret_last;
    wire         part1_ret_valid;
    wire         part1_ret_ready;
    wire [127:0] part1_ret_data;
    wire         part1_ret_last;
    wire         part3_ret_valid;
    wire         part3_ret_ready;
    wire [127:0] part3_ret_data;
    wire         part3_ret_last;

    skid_buffer #(
        .WIDTH (129)
    ) u_ret_station1 (
        .clk       (clk),
        .rst       (rst),
        .hold      (north_hold),
        .in_valid  (part_ret_valid[1]),
        .in_ready  (part_ret_ready[1]),
        .in_data   ({part_ret_last[1], part_ret_data[255:128]}),
        .out_valid (part1_ret_valid),
        .out_ready (part1_ret_ready),
        .out_data  ({part1_ret_last, part1_ret_data})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_ret_station3 (
        .clk       (clk),
        .rst       (rst),
        .hold      (north_hold),
        .in_valid  (part_ret_valid[3]),
        .in_ready  (part_ret_ready[3]),
        .in_data   ({part_ret_last[3], part_ret_data[511:384]}),
        .out_valid (part3_ret_valid),
        .out_ready (part3_ret_ready),
        .out_data  ({part3_ret_last, part3_ret_data})
    );

    // RETURN PORT REGISTERS, NORTH SPINE
    // Partitions 0 and 2 return through the feedthrough of 1 and 3.
    wire [3:0]   north_valid;
    wire [3:0]   north_ready;
    wire [511:0] north_data;
    wire [3:0]   north_last;

    assign north_valid = {part3_ret_valid, part_fto_valid[3], part1_ret_valid, part_fto_valid[1]};
    assign north_data  = {part3_ret_data, part_fto_data[511:384], part1_ret_data, part_fto_data[255:128]};
    assign north_last  = {part3_ret_last, part_fto_last[3], part1_ret_last, part_fto_last[1]};

    assign part_fto_ready[1] = north_ready[0];
    assign part1_ret_ready   = north_ready[1];
    assign part_fto_ready[3] = north_ready[2];
    assign part3_ret_ready   = north_ready[3];

    skid_buffer #(
        .WIDTH (129)
    ) u_ret_reg0 (
        .clk       (clk),
        .rst       (rst),
        .hold      (north_hold),
        .in_valid  (north_valid[0]),
        .in_ready  (north_ready[0]),
        .in_data   ({north_last[0], north_data[127:0]}),
        .out_valid (ret_valid[0]),
        .out_ready (ret_ready[0]),
        .out_data  ({ret_last[0], ret_data[127:0]})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_ret_reg1 (
        .clk       (clk),
        .rst       (rst),
        .hold      (north_hold),
        .in_valid  (north_valid[1]),
        .in_ready  (north_ready[1]),
        .in_data   ({north_last[1], north_data[255:128]}),
        .out_valid (ret_valid[1]),
        .out_ready (ret_ready[1]),
        .out_data  ({ret_last[1], ret_data[255:128]})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_ret_reg2 (
        .clk       (clk),
        .rst       (rst),
        .hold      (north_hold),
        .in_valid  (north_valid[2]),
        .in_ready  (north_ready[2]),
        .in_data   ({north_last[2], north_data[383:256]}),
        .out_valid (ret_valid[2]),
        .out_ready (ret_ready[2]),
        .out_data  ({ret_last[2], ret_data[383:256]})
    );

    skid_buffer #(
        .WIDTH (129)
    ) u_ret_reg3 (
        .clk       (clk),
        .rst       (rst),
        .hold      (north_hold),
        .in_valid  (north_valid[3]),
        .in_ready  (north_ready[3]),
        .in_data   ({north_last[3], north_data[511:384]}),
        .out_valid (ret_valid[3]),
        .out_ready (ret_ready[3]),
        .out_data  ({ret_last[3], ret_data[511:384]})
    );

    // PARTITIONS
    // South pair: dispatch from the spine station, feedthrough carries the north
    // partition's dispatch bus. North pair: dispatch from the south partition's
    // feedthrough, feedthrough carries the south partition's return bus.
    wire [3:0]   part_dsp_valid = {part_fto_valid[2], part2_dsp_valid, part_fto_valid[0], part0_dsp_valid};
    wire [511:0] part_dsp_data  = {part_fto_data[383:256], part2_dsp_data, part_fto_data[127:0], part0_dsp_data};
    wire [3:0]   part_dsp_last  = {part_fto_last[2], part2_dsp_last, part_fto_last[0], part0_dsp_last};
    wire [3:0]   part_dsp_ready;

    assign part0_dsp_ready   = part_dsp_ready[0];
    assign part_fto_ready[0] = part_dsp_ready[1];
    assign part2_dsp_ready   = part_dsp_ready[2];
    assign part_fto_ready[2] = part_dsp_ready[3];

    wire [3:0]   part_fti_valid = {part_ret_valid[2], dsp_valid[3], part_ret_valid[0], dsp_valid[1]};
    wire [511:0] part_fti_data  = {part_ret_data[383:256], dsp_data[511:384], part_ret_data[127:0], dsp_data[255:128]};
    wire [3:0]   part_fti_last  = {part_ret_last[2], dsp_last[3], part_ret_last[0], dsp_last[1]};
    wire [3:0]   part_fti_ready;

    assign dsp_ready[1]      = part_fti_ready[0];
    assign part_ret_ready[0] = part_fti_ready[1];
    assign dsp_ready[3]      = part_fti_ready[2];
    assign part_ret_ready[2] = part_fti_ready[3];

    balsam_part u_part0 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .dsp_valid  (part_dsp_valid[0]),
        .dsp_ready  (part_dsp_ready[0]),
        .dsp_data   (part_dsp_data[127:0]),
        .dsp_last   (part_dsp_last[0]),
        .ret_valid  (part_ret_valid[0]),
        .ret_ready  (part_ret_ready[0]),
        .ret_data   (part_ret_data[127:0]),
        .ret_last   (part_ret_last[0]),
        .fti_valid  (part_fti_valid[0]),
        .fti_ready  (part_fti_ready[0]),
        .fti_data   (part_fti_data[127:0]),
        .fti_last   (part_fti_last[0]),
        .fto_valid  (part_fto_valid[0]),
        .fto_ready  (part_fto_ready[0]),
        .fto_data   (part_fto_data[127:0]),
        .fto_last   (part_fto_last[0]),
        .ctl_req    (target_req[1]),
        .ctl_we     (target_we),
        .ctl_addr   (target_addr),
        .ctl_wdata  (target_wdata),
        .ctl_ack    (part_ctl_ack[0]),
        .ctl_rdata  (part_ctl_rdata[31:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:8]),
        .scan_out   (scan_out[23:8])
    );

    balsam_part u_part1 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .dsp_valid  (part_dsp_valid[1]),
        .dsp_ready  (part_dsp_ready[1]),
        .dsp_data   (part_dsp_data[255:128]),
        .dsp_last   (part_dsp_last[1]),
        .ret_valid  (part_ret_valid[1]),
        .ret_ready  (part_ret_ready[1]),
        .ret_data   (part_ret_data[255:128]),
        .ret_last   (part_ret_last[1]),
        .fti_valid  (part_fti_valid[1]),
        .fti_ready  (part_fti_ready[1]),
        .fti_data   (part_fti_data[255:128]),
        .fti_last   (part_fti_last[1]),
        .fto_valid  (part_fto_valid[1]),
        .fto_ready  (part_fto_ready[1]),
        .fto_data   (part_fto_data[255:128]),
        .fto_last   (part_fto_last[1]),
        .ctl_req    (target_req[2]),
        .ctl_we     (target_we),
        .ctl_addr   (target_addr),
        .ctl_wdata  (target_wdata),
        .ctl_ack    (part_ctl_ack[1]),
        .ctl_rdata  (part_ctl_rdata[63:32]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[39:24]),
        .scan_out   (scan_out[39:24])
    );

    balsam_part u_part2 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .dsp_valid  (part_dsp_valid[2]),
        .dsp_ready  (part_dsp_ready[2]),
        .dsp_data   (part_dsp_data[383:256]),
        .dsp_last   (part_dsp_last[2]),
        .ret_valid  (part_ret_valid[2]),
        .ret_ready  (part_ret_ready[2]),
        .ret_data   (part_ret_data[383:256]),
        .ret_last   (part_ret_last[2]),
        .fti_valid  (part_fti_valid[2]),
        .fti_ready  (part_fti_ready[2]),
        .fti_data   (part_fti_data[383:256]),
        .fti_last   (part_fti_last[2]),
        .fto_valid  (part_fto_valid[2]),
        .fto_ready  (part_fto_ready[2]),
        .fto_data   (part_fto_data[383:256]),
        .fto_last   (part_fto_last[2]),
        .ctl_req    (target_req[3]),
        .ctl_we     (target_we),
        .ctl_addr   (target_addr),
        .ctl_wdata  (target_wdata),
        .ctl_ack    (part_ctl_ack[2]),
        .ctl_rdata  (part_ctl_rdata[95:64]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[55:40]),
        .scan_out   (scan_out[55:40])
    );

    balsam_part u_part3 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .dsp_valid  (part_dsp_valid[3]),
        .dsp_ready  (part_dsp_ready[3]),
        .dsp_data   (part_dsp_data[511:384]),
        .dsp_last   (part_dsp_last[3]),
        .ret_valid  (part_ret_valid[3]),
        .ret_ready  (part_ret_ready[3]),
        .ret_data   (part_ret_data[511:384]),
        .ret_last   (part_ret_last[3]),
        .fti_valid  (part_fti_valid[3]),
        .fti_ready  (part_fti_ready[3]),
        .fti_data   (part_fti_data[511:384]),
        .fti_last   (part_fti_last[3]),
        .fto_valid  (part_fto_valid[3]),
        .fto_ready  (part_fto_ready[3]),
        .fto_data   (part_fto_data[511:384]),
        .fto_last   (part_fto_last[3]),
        .ctl_req    (target_req[4]),
        .ctl_we     (target_we),
        .ctl_addr   (target_addr),
        .ctl_wdata  (target_wdata),
        .ctl_ack    (part_ctl_ack[3]),
        .ctl_rdata  (part_ctl_rdata[127:96]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[71:56]),
        .scan_out   (scan_out[71:56])
    );

    // ORDER QUEUES
    wire [1:0]  ord_valid;
    wire [1:0]  ord_ready;
    wire [1:0]  ord_part_north;
    wire [39:0] ord_e_north;
    wire [7:0]  ord_qm_north;
    wire [1:0]  ord_first_north;
    wire [1:0]  ord_last_north;
    wire [61:0] ord_cinit_north;
    wire [3:0]  credit_return;

    order_queue #(
        .DEPTH (32)
    ) u_order_queue0 (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (ord_push[0]),
        .in_ready       (ord_push_ready[0]),
        .in_part        (ord_part),
        .in_e           (ord_e),
        .in_qm          (ord_qm),
        .in_first       (ord_first),
        .in_last        (ord_last),
        .in_cinit       (ord_cinit),
        .ord_valid      (ord_valid[0]),
        .ord_ready      (ord_ready[0]),
        .ord_part       (ord_part_north[0]),
        .ord_e          (ord_e_north[19:0]),
        .ord_qm         (ord_qm_north[3:0]),
        .ord_first      (ord_first_north[0]),
        .ord_last       (ord_last_north[0]),
        .ord_cinit      (ord_cinit_north[30:0]),
        .credit_return  (credit_return[1:0]),
        .credit_restore (credit_restore[1:0])
    );

    order_queue #(
        .DEPTH (32)
    ) u_order_queue1 (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (ord_push[1]),
        .in_ready       (ord_push_ready[1]),
        .in_part        (ord_part),
        .in_e           (ord_e),
        .in_qm          (ord_qm),
        .in_first       (ord_first),
        .in_last        (ord_last),
        .in_cinit       (ord_cinit),
        .ord_valid      (ord_valid[1]),
        .ord_ready      (ord_ready[1]),
        .ord_part       (ord_part_north[1]),
        .ord_e          (ord_e_north[39:20]),
        .ord_qm         (ord_qm_north[7:4]),
        .ord_first      (ord_first_north[1]),
        .ord_last       (ord_last_north[1]),
        .ord_cinit      (ord_cinit_north[61:31]),
        .credit_return  (credit_return[3:2]),
        .credit_restore (credit_restore[3:2])
    );

    // OUTPUT PATHS
    output_path u_output0 (
        .clk           (clk),
        .rst           (rst),
        .port_hold     (north_hold),
        .ord_valid     (ord_valid[0]),
        .ord_ready     (ord_ready[0]),
        .ord_part      (ord_part_north[0]),
        .ord_e         (ord_e_north[19:0]),
        .ord_qm        (ord_qm_north[3:0]),
        .ord_first     (ord_first_north[0]),
        .ord_last      (ord_last_north[0]),
        .ord_cinit     (ord_cinit_north[30:0]),
        .credit_return (credit_return[1:0]),
        .ret_valid     (ret_valid[1:0]),
        .ret_ready     (ret_ready[1:0]),
        .ret_data      (ret_data[255:0]),
        .ret_last      (ret_last[1:0]),
        .m_axis_tvalid (m0_axis_tvalid),
        .m_axis_tready (m0_axis_tready),
        .m_axis_tdata  (m0_axis_tdata),
        .m_axis_tkeep  (m0_axis_tkeep),
        .m_axis_tlast  (m0_axis_tlast),
        .codeword_done (codeword_done[0])
    );

    output_path u_output1 (
        .clk           (clk),
        .rst           (rst),
        .port_hold     (north_hold),
        .ord_valid     (ord_valid[1]),
        .ord_ready     (ord_ready[1]),
        .ord_part      (ord_part_north[1]),
        .ord_e         (ord_e_north[39:20]),
        .ord_qm        (ord_qm_north[7:4]),
        .ord_first     (ord_first_north[1]),
        .ord_last      (ord_last_north[1]),
        .ord_cinit     (ord_cinit_north[61:31]),
        .credit_return (credit_return[3:2]),
        .ret_valid     (ret_valid[3:2]),
        .ret_ready     (ret_ready[3:2]),
        .ret_data      (ret_data[511:256]),
        .ret_last      (ret_last[3:2]),
        .m_axis_tvalid (m1_axis_tvalid),
        .m_axis_tready (m1_axis_tready),
        .m_axis_tdata  (m1_axis_tdata),
        .m_axis_tkeep  (m1_axis_tkeep),
        .m_axis_tlast  (m1_axis_tlast),
        .codeword_done (codeword_done[1])
    );

    // SCAN
    // The top's own chains are stitched after synthesis.
    assign scan_out[7:0] = 8'd0;

endmodule
