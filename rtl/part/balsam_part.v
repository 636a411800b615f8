// Encoder partition with its bus ports, column packer, encoder, circular buffer and rate matcher.
module balsam_part (
    input  wire         clk_core,
    input  wire         rst_core_n,

    // DISPATCH
    input  wire         dsp_valid,
    output wire         dsp_ready,
    input  wire [127:0] dsp_data,
    input  wire         dsp_last,

    // RETURN
    output wire         ret_valid,
    input  wire         ret_ready,
    output wire [127:0] ret_data,
    output wire         ret_last,

    // FEEDTHROUGH
    input  wire         fti_valid,
    output wire         fti_ready,
    input  wire [127:0] fti_data,
    input  wire         fti_last,
    output wire         fto_valid,
    input  wire         fto_ready,
    output wire [127:0] fto_data,
    output wire         fto_last,

    // CONTROL
    input  wire         ctl_req,
    input  wire         ctl_we,
    input  wire [15:0]  ctl_addr,
    input  wire [31:0]  ctl_wdata,
    output wire         ctl_ack,
    output wire [31:0]  ctl_rdata,

    // SCAN
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // RESET
    wire port_hold;
    wire rst;

    reset_sync u_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .port_hold (port_hold),
        .rst       (rst)
    );

    // FEEDTHROUGH STATION
    ft_station u_ft_station (
        .clk       (clk_core),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (fti_valid),
        .in_ready  (fti_ready),
        .in_data   (fti_data),
        .in_last   (fti_last),
        .out_valid (fto_valid),
        .out_ready (fto_ready),
        .out_data  (fto_data),
        .out_last  (fto_last)
    );

    // DISPATCH PORT
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
    wire         beat_last;

    dsp_port u_dsp_port (
        .clk       (clk_core),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (dsp_valid),
        .in_ready  (dsp_ready),
        .in_data   (dsp_data),
        .in_last   (dsp_last),
        .out_valid (beat_valid),
        .out_ready (beat_ready),
        .out_data  (beat_data),
        .out_last  (beat_last)
    );

    // COLUMN PACKER
    wire         pk_req;
    wire         pk_booked;
    wire [3:0]   pk_announce;
    wire         pk_urgent;
    wire [3:0]   pk_accept;
    wire [1:0]   pk_bank;
    wire [7:0]   pk_row;
    wire [383:0] pk_wdata;
    wire         pk_grant;

    wire         packed_start_valid;
    wire         packed_start_ready;
    wire [3:0]   packed_start_slot;
    wire         packed_start_bg;
    wire [2:0]   packed_start_set;
    wire [8:0]   packed_start_z;

    wire         packed_valid;
    wire         packed_ready;
    wire [127:0] packed_desc;
    wire [3:0]   packed_slot;

    wire         slot_release;
    wire [3:0]   slots_used;
    wire         packer_idle;

    col_packer u_col_packer (
        .clk          (clk_core),
        .rst          (rst),
        .scan_en      (scan_en),
        .in_valid     (beat_valid),
        .in_ready     (beat_ready),
        .in_data      (beat_data),
        .in_last      (beat_last),
        .pk_req       (pk_req),
        .pk_booked    (pk_booked),
        .pk_bank      (pk_bank),
        .pk_row       (pk_row),
        .pk_wdata     (pk_wdata),
        .pk_grant     (pk_grant),
        .pk_announce  (pk_announce),
        .pk_urgent    (pk_urgent),
        .pk_accept    (pk_accept),
        .start_valid  (packed_start_valid),
        .start_ready  (packed_start_ready),
        .start_slot   (packed_start_slot),
        .start_bg     (packed_start_bg),
        .start_set    (packed_start_set),
        .start_z      (packed_start_z),
        .desc_valid   (packed_valid),
        .desc_ready   (packed_ready),
        .desc         (packed_desc),
        .desc_slot    (packed_slot),
        .slot_release (slot_release),
        .slots_used   (slots_used),
        .idle         (packer_idle)
    );

    // START QUEUE
    // Packed blocks wait here for the encoder, so the packer goes on taking blocks into free
    // slots while the start gate holds the encoder. Thirteen entries and the two encoded blocks
    // that the gate allows cover all 15 slots, so a held output fills them as before.
    wire         queued_valid;
    wire         queued_ready;
    wire [3:0]   start_slot;
    wire         start_bg;
    wire [2:0]   start_set;
    wire [8:0]   start_z;

    sync_fifo #(
        .WIDTH (17),
        .DEPTH (13)
    ) u_start_fifo (
        .clk       (clk_core),
        .rst       (rst),
        .in_valid  (packed_start_valid),
        .in_ready  (packed_start_ready),
        .in_data   ({packed_start_slot, packed_start_bg, packed_start_set, packed_start_z}),
        .out_valid (queued_valid),
        .out_ready (queued_ready),
        .out_data  ({start_slot, start_bg, start_set, start_z}),
        .count     ()
    );

    // START GATE
    // A block is started only while at most one encoded block is owed to the return port,
    // counting the done pulse of this cycle. The second encoded block is the one returned in
    // the partition's next turn, and a third would only run the lanes into that turn, where
    // they take the banks that the rate matcher needs. The count falls to one when the rate
    // matcher sends the last beat of a block, at the end of the partition's own turn, so the
    // encode runs in the other partition's turn.
    wire out_valid;
    wire out_ready;
    wire out_last;
    wire done_valid;
    wire block_out = out_valid & out_ready & out_last;

    reg [1:0] blocks_owed;   // encoded blocks with beats still to return

    always @(posedge clk_core) begin
        if (rst) begin
            blocks_owed <= 2'd0;
        end else begin
            blocks_owed <= blocks_owed + {1'b0, done_valid} - {1'b0, block_out};
        end
    end

    wire start_go = (blocks_owed == 2'd0) | ((blocks_owed == 2'd1) & ~done_valid);

    wire start_valid = queued_valid & start_go;
    wire start_ready;

    assign queued_ready = start_ready & start_go;

    // DESCRIPTOR FIFO
    // Only the fields that the rate matcher reads are queued (Z, base graph, Qm, F, E,
    // N_cb and k0), and the others reach it as zeros. This keeps 50 bits out of every entry.
    wire         desc_valid;
    wire         desc_ready;
    wire [127:0] desc;
    wire [3:0]   desc_slot;
    wire [81:0]  queue_in;
    wire [81:0]  queue_out;
    wire [3:0]   queue_count;

    assign queue_in = {packed_slot,
                       packed_desc[126:112],
                       packed_desc[110:96],
                       packed_desc[83:64],
                       packed_desc[61:48],
                       packed_desc[19:16],
                       packed_desc[12],
                       packed_desc[8:0]};

    sync_fifo #(
        .WIDTH (82),
        .DEPTH (15)
    ) u_desc_fifo (
        .clk       (clk_core),
        .rst       (rst),
        .in_valid  (packed_valid),
        .in_ready  (packed_ready),
        .in_data   (queue_in),
        .out_valid (desc_valid),
        .out_ready (desc_ready),
        .out_data  (queue_out),
        .count     (queue_count)
    );

    assign desc_slot = queue_out[81:78];
    assign desc      = {1'b0, queue_out[77:63],
                        1'b0, queue_out[62:48],
                        12'd0, queue_out[47:28],
                        2'd0, queue_out[27:14],
                        28'd0, queue_out[13:10],
                        3'd0, queue_out[9],
                        3'd0, queue_out[8:0]};

    // ENCODER
    wire          enable;
    wire [15:0]   done_cycles;
    wire          encoder_busy;

    wire [3:0]    enc_req;
    wire [3:0]    enc_we;
    wire [31:0]   enc_row;
    wire [1535:0] enc_wdata;
    wire [1535:0] bank_rdata;

    wire          tbl_valid;
    wire          tbl_we;
    wire [1:0]    tbl_lane;
    wire [7:0]    tbl_addr;
    wire [63:0]   tbl_wdata;
    wire [63:0]   tbl_rdata;

    encoder #(
        .LANES (4)
    ) u_encoder (
        .clk         (clk_core),
        .rst         (rst),
        .scan_en     (scan_en),
        .enable      (enable),
        .start_valid (start_valid),
        .start_ready (start_ready),
        .start_slot  (start_slot),
        .start_bg    (start_bg),
        .start_set   (start_set),
        .start_z     (start_z),
        .done_valid  (done_valid),
        .done_cycles (done_cycles),
        .busy        (encoder_busy),
        .bank_req    (enc_req),
        .bank_we     (enc_we),
        .bank_row    (enc_row),
        .bank_wdata  (enc_wdata),
        .bank_rdata  (bank_rdata),
        .pk_announce (pk_announce),
        .pk_urgent   (pk_urgent),
        .pk_accept   (pk_accept),
        .tbl_valid   (tbl_valid),
        .tbl_we      (tbl_we),
        .tbl_lane    (tbl_lane),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .tbl_rdata   (tbl_rdata)
    );

    // BANK ARBITER
    wire [3:0]    rm_free;
    wire [3:0]    rm_req;
    wire [31:0]   rm_row;
    wire [11:0]   rm_thirds;

    wire [11:0]   bank_ce;
    wire [3:0]    bank_we;
    wire [31:0]   bank_addr;
    wire [1535:0] bank_wdata;

    bank_arbiter u_bank_arbiter (
        .enc_req    (enc_req),
        .enc_we     (enc_we),
        .enc_row    (enc_row),
        .enc_wdata  (enc_wdata),
        .rm_free    (rm_free),
        .rm_req     (rm_req),
        .rm_row     (rm_row),
        .rm_thirds  (rm_thirds),
        .pk_req     (pk_req),
        .pk_booked  (pk_booked),
        .pk_bank    (pk_bank),
        .pk_row     (pk_row),
        .pk_wdata   (pk_wdata),
        .pk_grant   (pk_grant),
        .bank_ce    (bank_ce),
        .bank_we    (bank_we),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata)
    );

    // CIRCULAR-BUFFER BANKS
    cb_bank u_bank0 (
        .clk   (clk_core),
        .ce    (bank_ce[2:0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[383:0]),
        .rdata (bank_rdata[383:0])
    );

    cb_bank u_bank1 (
        .clk   (clk_core),
        .ce    (bank_ce[5:3]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[767:384]),
        .rdata (bank_rdata[767:384])
    );

    cb_bank u_bank2 (
        .clk   (clk_core),
        .ce    (bank_ce[8:6]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[1151:768]),
        .rdata (bank_rdata[1151:768])
    );

    cb_bank u_bank3 (
        .clk   (clk_core),
        .ce    (bank_ce[11:9]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[1535:1152]),
        .rdata (bank_rdata[1535:1152])
    );

    // RATE MATCHER
    wire [127:0] out_data;

    rate_matcher u_rate_matcher (
        .clk          (clk_core),
        .rst          (rst),
        .scan_en      (scan_en),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc         (desc),
        .desc_slot    (desc_slot),
        .enc_done     (done_valid),
        .rm_free      (rm_free),
        .rm_req       (rm_req),
        .rm_row       (rm_row),
        .rm_thirds    (rm_thirds),
        .bank_rdata   (bank_rdata),
        .slot_release (slot_release),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last)
    );

    // RETURN PORT
    ret_port u_ret_port (
        .clk       (clk_core),
        .rst       (rst),
        .hold      (port_hold),
        .in_valid  (out_valid),
        .in_ready  (out_ready),
        .in_data   (out_data),
        .in_last   (out_last),
        .out_valid (ret_valid),
        .out_ready (ret_ready),
        .out_data  (ret_data),
        .out_last  (ret_last)
    );

    // CONTROL SLAVE
    wire block_returned = ret_valid & ret_ready & ret_last;
    wire part_idle      = packer_idle & ~out_valid & ~ret_valid;

    ctl_slave u_ctl_slave (
        .clk             (clk_core),
        .rst             (rst),
        .ctl_req         (ctl_req),
        .ctl_we          (ctl_we),
        .ctl_addr        (ctl_addr),
        .ctl_wdata       (ctl_wdata),
        .ctl_ack         (ctl_ack),
        .ctl_rdata       (ctl_rdata),
        .enable          (enable),
        .encoder_busy    (encoder_busy),
        .enc_done_valid  (done_valid),
        .enc_done_cycles (done_cycles),
        .block_returned  (block_returned),
        .slots_used      (slots_used),
        .part_idle       (part_idle),
        .tbl_valid       (tbl_valid),
        .tbl_we          (tbl_we),
        .tbl_lane        (tbl_lane),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .tbl_rdata       (tbl_rdata)
    );

    // SCAN
    // Chains are stitched after the floorplan, so the outputs stay low until then.
    assign scan_out = 16'd0;

    // ARBITER CHECKS
    // The packer, the encoder and the rate matcher each work on a slot of their own, so two
    // requests in one cycle never address rows of the same slot. A simulation can start from
    // a random or unknown state, so the checks wait until a reset has been applied and released.
    reg checks_armed = 1'b0;   // simulation only, no logic reads it

    always @(posedge clk_core) begin
        if (rst) begin
            checks_armed <= 1'b1;
        end
    end

    wire checking = checks_armed & ~rst;

    wire [7:0] rm_read_row = ({8{rm_req[0]}} & rm_row[7:0])   | ({8{rm_req[1]}} & rm_row[15:8]) |
                             ({8{rm_req[2]}} & rm_row[23:16]) | ({8{rm_req[3]}} & rm_row[31:24]);

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_check
            wire [7:0] enc_bank_row = enc_row[8*b+7:8*b];

            always @(posedge clk_core) begin
                if (checking && enc_req[b]) begin
                    assert (enc_bank_row != 8'd255);
                    assert (!pk_req || (enc_bank_row / 17 != pk_row / 17));
                    assert (!(pk_req && pk_booked && pk_bank == b));
                    assert (!(|rm_req) || (enc_bank_row / 17 != rm_read_row / 17));
                end
                if (checking && rm_req[b]) begin
                    assert (!enc_req[b] && !(pk_req && pk_booked && pk_bank == b));
                    assert ((rm_thirds[3*b+2:3*b] != 3'd0) && (rm_row[8*b+7:8*b] != 8'd255));
                end
            end
        end
    endgenerate

    always @(posedge clk_core) begin
        if (checking) begin
            assert ((rm_req & (rm_req - 4'd1)) == 4'd0);
            assert (!pk_req || (pk_row != 8'd255));
            assert (blocks_owed != 2'd3);
            assert (!((|rm_req) && pk_req) || (rm_read_row / 17 != pk_row / 17));
        end
    end

endmodule
