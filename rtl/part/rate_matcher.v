// Rate matcher: bit selection from the circular buffer and interleaving over Qm rows.
module rate_matcher #(
    parameter OUT_DEPTH = 16
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // DESCRIPTORS
    input  wire          desc_valid,
    output wire          desc_ready,
    input  wire [127:0]  desc,
    input  wire [3:0]    desc_slot,
    input  wire          enc_done,

    // CIRCULAR BUFFER
    input  wire [3:0]    rm_free,
    output wire [3:0]    rm_req,
    output wire [31:0]   rm_row,
    output wire [11:0]   rm_thirds,
    input  wire [1535:0] bank_rdata,
    output reg           slot_release,

    // RETURN
    output wire          out_valid,
    input  wire          out_ready,
    output wire [127:0]  out_data,
    output wire          out_last
);

    // SET-UP
    wire         setup_valid;
    wire         setup_take;
    wire [8:0]   setup_z;
    wire         setup_bg;
    wire [3:0]   setup_qm;
    wire [7:0]   setup_slot_base;
    wire [18:0]  setup_length;
    wire         setup_filler;
    wire [6:0]   setup_fs_col;
    wire [8:0]   setup_fs_offset;
    wire [6:0]   setup_fe_col;
    wire [6:0]   setup_ncb_col;
    wire [8:0]   setup_ncb_offset;
    wire         setup_fs_first;
    wire         setup_fe_wraps;
    wire [55:0]  setup_start_col;
    wire [71:0]  setup_start_offset;

    rm_setup u_setup (
        .clk                (clk),
        .rst                (rst),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc               (desc),
        .desc_slot          (desc_slot),
        .setup_valid        (setup_valid),
        .setup_take         (setup_take),
        .setup_z            (setup_z),
        .setup_bg           (setup_bg),
        .setup_qm           (setup_qm),
        .setup_slot_base    (setup_slot_base),
        .setup_length       (setup_length),
        .setup_filler       (setup_filler),
        .setup_fs_col       (setup_fs_col),
        .setup_fs_offset    (setup_fs_offset),
        .setup_fe_col       (setup_fe_col),
        .setup_ncb_col      (setup_ncb_col),
        .setup_ncb_offset   (setup_ncb_offset),
        .setup_fs_first     (setup_fs_first),
        .setup_fe_wraps     (setup_fe_wraps),
        .setup_start_col    (setup_start_col),
        .setup_start_offset (setup_start_offset)
    );

    // BLOCK ADMISSION
    // A block is admitted once the encoder has finished it and one of the two parameter sets
    // is free. Its rows start as they finish the previous block, and the set-up result is
    // held until the last of them has loaded its start. Slots are released in block order.
    wire       loading;
    wire [1:0] set_empty;
    wire       admit_ready;
    reg  [3:0] done_count;     // encoded blocks not yet admitted
    reg        next_set;
    reg        oldest_set;
    reg  [1:0] set_busy;
    reg        admitted;
    reg [59:0] params_0;
    reg [59:0] params_1;

    wire admit       = setup_valid & ~admitted & (done_count != 4'd0) & ~set_busy[next_set] & admit_ready;
    wire release_now = set_busy[oldest_set] & set_empty[oldest_set];

    assign setup_take = admitted & ~loading;

    always @(posedge clk) begin
        if (rst) begin
            done_count   <= 4'd0;
            next_set     <= 1'b0;
            oldest_set   <= 1'b0;
            set_busy     <= 2'b00;
            admitted     <= 1'b0;
            slot_release <= 1'b0;
        end else begin
            done_count   <= done_count + {3'd0, enc_done} - {3'd0, admit};
            admitted     <= admit | (admitted & loading);
            slot_release <= release_now;
            if (admit) begin
                next_set <= ~next_set;
            end
            if (release_now) begin
                oldest_set <= ~oldest_set;
            end
            set_busy <= (set_busy | ({1'b0, admit} << next_set)) & ~({1'b0, release_now} << oldest_set);
        end
    end

    wire [59:0] setup_params = {setup_fe_wraps, setup_fs_first, setup_ncb_offset, setup_ncb_col,
                                setup_fe_col, setup_fs_offset, setup_fs_col, setup_filler,
                                setup_slot_base, setup_bg, setup_z};

    always @(posedge clk) begin
        if (admit && !next_set) begin
            params_0 <= setup_params;
        end
        if (admit && next_set) begin
            params_1 <= setup_params;
        end
    end

    // WALKER
    wire         read_valid;
    wire [2:0]   read_index;
    wire [1:0]   read_bank;
    wire [1:0]   read_third;
    wire [6:0]   read_low;
    wire [8:0]   read_n;
    wire [8:0]   read_count;
    wire [8:0]   read_wp;
    wire [7:0]   row_space;
    wire [7:0]   row_space_two;
    wire [71:0]  row_wp;
    wire [7:0]   issue;
    wire [8:0]   issue_count;
    wire [7:0]   row_active = (8'd1 << setup_qm) - 8'd1;

    rm_walker u_walker (
        .clk          (clk),
        .rst          (rst),
        .admit        (admit),
        .admit_rows   (row_active),
        .admit_set    (next_set),
        .start_col    (setup_start_col),
        .start_offset (setup_start_offset),
        .length       (setup_length),
        .params_0     (params_0),
        .params_1     (params_1),
        .loading      (loading),
        .set_empty    (set_empty),
        .row_space    (row_space),
        .row_space_two (row_space_two),
        .row_wp       (row_wp),
        .issue        (issue),
        .issue_count  (issue_count),
        .rm_free      (rm_free),
        .rm_req       (rm_req),
        .rm_row       (rm_row),
        .rm_thirds    (rm_thirds),
        .read_valid   (read_valid),
        .read_index   (read_index),
        .read_bank    (read_bank),
        .read_third   (read_third),
        .read_low     (read_low),
        .read_n       (read_n),
        .read_count   (read_count),
        .read_wp      (read_wp)
    );

    // WORD READS
    wire [7:0]   wr_en;
    wire [383:0] wr_data;
    wire [23:0]  wr_chunks;
    wire [8:0]   wr_count;

    rm_fetch u_fetch (
        .clk        (clk),
        .rst        (rst),
        .read_valid (read_valid),
        .read_index (read_index),
        .read_bank  (read_bank),
        .read_third (read_third),
        .read_low   (read_low),
        .read_n     (read_n),
        .read_count (read_count),
        .read_wp    (read_wp),
        .bank_rdata (bank_rdata),
        .wr_en      (wr_en),
        .wr_data    (wr_data),
        .wr_chunks  (wr_chunks),
        .wr_count   (wr_count)
    );

    // ROW QUEUES
    wire [7:0]   take;
    wire [7:0]   has_chunk;
    wire [127:0] chunks;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            rm_row u_row (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .issue       (issue[r]),
                .issue_count (issue_count),
                .wp          (row_wp[9*r +: 9]),
                .space       (row_space[r]),
                .space_two   (row_space_two[r]),
                .wr_en       (wr_en[r]),
                .wr_data     (wr_data),
                .wr_chunks   (wr_chunks),
                .wr_count    (wr_count),
                .take        (take[r]),
                .has_chunk   (has_chunk[r]),
                .chunk       (chunks[16*r +: 16])
            );
        end
    endgenerate

    // OUTPUT
    rm_packer #(.OUT_DEPTH(OUT_DEPTH)) u_packer (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .admit_valid  (admit),
        .admit_ready  (admit_ready),
        .admit_qm     (setup_qm),
        .admit_length (setup_length),
        .has_chunk    (has_chunk),
        .chunks       (chunks),
        .take         (take),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last)
    );

endmodule
