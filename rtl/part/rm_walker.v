// Shared walker of the rate matcher rows: plans each row's next word read and issues it.
module rm_walker (
    input  wire         clk,
    input  wire         rst,

    // BLOCKS
    input  wire         admit,
    input  wire [7:0]   admit_rows,
    input  wire         admit_set,
    input  wire [55:0]  start_col,       // row r in bits 7r+6:7r
    input  wire [71:0]  start_offset,    // row r in bits 9r+8:9r
    input  wire [18:0]  length,
    input  wire [59:0]  params_0,
    input  wire [59:0]  params_1,
    output wire         loading,
    output wire [1:0]   set_empty,

    // ROW QUEUES
    input  wire [7:0]   row_space,
    input  wire [71:0]  row_wp,
    output wire [7:0]   issue,
    output wire [7:0]   issue_count,

    // BANKS
    output wire         rm_req,
    output wire [1:0]   rm_bank,
    output wire [7:0]   rm_row,
    output wire [1:0]   rm_third,
    input  wire         rm_grant,

    // READ DESCRIPTION
    output wire         read_valid,
    output wire [2:0]   read_index,
    output wire [1:0]   read_bank,
    output wire [1:0]   read_third,
    output wire [6:0]   read_low,
    output wire [7:0]   read_n,
    output wire [7:0]   read_count,
    output wire [8:0]   read_wp
);

    // ROW POSITIONS
    // Positions are {codeword column, offset in the column}. A row loads its start for the
    // next block as soon as it has issued its last read of the current one, and the parameter
    // set bit tells which block it is on.
    reg [6:0]  col       [0:7];
    reg [8:0]  offset    [0:7];
    reg [18:0] remaining [0:7];
    reg [7:0]  active;
    reg [7:0]  busy;
    reg [7:0]  pending;
    reg [7:0]  row_set;
    reg        pending_set;

    wire [7:0] load = pending & ~active & ~busy;

    // STAGE 0: PICK
    wire        hold;
    reg  [2:0]  last_pick;
    wire [7:0]  eligible = active & ~busy & row_space;
    wire [15:0] doubled  = {eligible, eligible} >> (last_pick + 3'd1);
    wire [7:0]  rotated  = doubled[7:0];

    reg [2:0] advance;
    integer k;
    always @(*) begin
        advance = 3'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (rotated[k]) begin
                advance = k[2:0];
            end
        end
    end

    wire       pick_valid = |eligible & ~hold;
    wire [2:0] pick       = last_pick + 3'd1 + advance;

    reg        s1_valid;
    reg        s1_set;
    reg [2:0]  s1_index;
    reg [6:0]  s1_col;
    reg [8:0]  s1_offset;
    reg [18:0] s1_remaining;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid  <= 1'b0;
            last_pick <= 3'd7;
        end else if (!hold) begin
            s1_valid <= pick_valid;
            if (pick_valid) begin
                last_pick <= pick;
            end
        end
        if (!hold) begin
            s1_set       <= row_set[pick];
            s1_index     <= pick;
            s1_col       <= col[pick];
            s1_offset    <= offset[pick];
            s1_remaining <= remaining[pick];
        end
    end

    // STAGE 1: WORD LIMIT
    // The read stops at the end of the word, the end of the column, the first filler or N_cb,
    // whichever comes first.
    wire [59:0] stage1_params = s1_set ? params_1 : params_0;
    wire [8:0]  z             = stage1_params[8:0];
    wire        bg            = stage1_params[9];
    wire        filler        = stage1_params[18];
    wire [6:0]  fs_col        = stage1_params[25:19];
    wire [8:0]  fs_offset     = stage1_params[34:26];
    wire [6:0]  ncb_col       = stage1_params[48:42];
    wire [8:0]  ncb_offset    = stage1_params[57:49];
    wire        fs_first      = stage1_params[58];

    wire [8:0] z_minus_one = z - 9'd1;
    wire [1:0] z_top       = z_minus_one[8:7];                 // third holding the last bit
    wire [7:0] z_end       = {1'b0, z_minus_one[6:0]} + 8'd1;  // bits in that third

    wire [1:0] third   = s1_offset[8:7];
    wire [6:0] low     = s1_offset[6:0];
    wire       hit_fs  = filler & (s1_col == fs_col) & (fs_offset[8:7] == third) & (fs_offset[6:0] > low);
    wire       hit_ncb = (s1_col == ncb_col) & (ncb_offset[8:7] == third) & (ncb_offset[6:0] > low);
    wire       sel_fs  = hit_fs & (~hit_ncb | fs_first);
    wire       sel_ncb = hit_ncb & ~sel_fs;
    wire       at_end  = ~hit_fs & ~hit_ncb & (third == z_top);

    wire [7:0] word_end   = sel_fs  ? {1'b0, fs_offset[6:0]} :
                            sel_ncb ? {1'b0, ncb_offset[6:0]} :
                            at_end  ? z_end :
                                      8'd128;
    wire [8:0] offset_end = {third + {1'b0, word_end[7]}, word_end[6:0]};

    wire [1:0] map_bank;
    wire [4:0] map_index;

    column_map u_column_map (
        .bg    (bg),
        .col   (s1_col),
        .bank  (map_bank),
        .index (map_index)
    );

    reg        s2_valid;
    reg        s2_set;
    reg [2:0]  s2_index;
    reg [18:0] s2_remaining;
    reg [7:0]  s2_end;
    reg [6:0]  s2_low;
    reg [1:0]  s2_third;
    reg [6:0]  s2_raw_col;
    reg [8:0]  s2_raw_offset;
    reg [1:0]  s2_bank;
    reg [4:0]  s2_map_index;
    reg [8:0]  s2_wp;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else if (!hold) begin
            s2_valid <= s1_valid;
        end
        if (!hold) begin
            s2_set        <= s1_set;
            s2_index      <= s1_index;
            s2_remaining  <= s1_remaining;
            s2_end        <= word_end;
            s2_low        <= low;
            s2_third      <= third;
            s2_raw_col    <= at_end ? s1_col + 7'd1 : s1_col;
            s2_raw_offset <= at_end ? 9'd0 : offset_end;
            s2_bank       <= map_bank;
            s2_map_index  <= map_index;
            s2_wp         <= row_wp[9*s1_index +: 9];
        end
    end

    // STAGE 2: READ LENGTH AND NEXT POSITION
    // The last read of a row in a block pads its count to a whole chunk, so every block
    // starts on a chunk boundary of the queue.
    wire [59:0] stage2_params     = s2_set ? params_1 : params_0;
    wire [7:0]  slot_base         = stage2_params[17:10];
    wire        stage2_filler     = stage2_params[18];
    wire [6:0]  stage2_fs_col     = stage2_params[25:19];
    wire [8:0]  stage2_fs_offset  = stage2_params[34:26];
    wire [6:0]  fe_col            = stage2_params[41:35];
    wire [6:0]  stage2_ncb_col    = stage2_params[48:42];
    wire [8:0]  stage2_ncb_offset = stage2_params[57:49];
    wire        fe_wraps          = stage2_params[59];

    wire [7:0] span       = s2_end - {1'b0, s2_low};
    wire       span_last  = (s2_remaining <= {11'd0, span});
    wire [7:0] n          = span_last ? s2_remaining[7:0] : span;
    wire [3:0] pad        = 4'd0 - (s2_wp[3:0] + s2_remaining[3:0]);
    wire [7:0] last_count = s2_remaining[7:0] + {4'd0, pad};

    wire reach_fs  = stage2_filler & (s2_raw_col == stage2_fs_col) & (s2_raw_offset == stage2_fs_offset);
    wire reach_ncb = (s2_raw_col == stage2_ncb_col) & (s2_raw_offset == stage2_ncb_offset);
    wire wrap      = reach_ncb | (reach_fs & fe_wraps);

    reg        s3_valid;
    reg [2:0]  s3_index;
    reg [1:0]  s3_bank;
    reg [7:0]  s3_row;
    reg [1:0]  s3_third;
    reg [6:0]  s3_low;
    reg [7:0]  s3_n;
    reg [7:0]  s3_count;
    reg [8:0]  s3_wp;
    reg        s3_last;
    reg [6:0]  s3_next_col;
    reg [8:0]  s3_next_offset;
    reg [18:0] s3_next_remaining;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else if (!hold) begin
            s3_valid <= s2_valid;
        end
        if (!hold) begin
            s3_index          <= s2_index;
            s3_bank           <= s2_bank;
            s3_row            <= slot_base + {3'd0, s2_map_index};
            s3_third          <= s2_third;
            s3_low            <= s2_low;
            s3_n              <= n;
            s3_count          <= span_last ? last_count : span;
            s3_wp             <= s2_wp;
            s3_last           <= span_last;
            s3_next_col       <= wrap     ? 7'd2 :
                                 reach_fs ? fe_col :
                                            s2_raw_col;
            s3_next_offset    <= (wrap | reach_fs) ? 9'd0 : s2_raw_offset;
            s3_next_remaining <= s2_remaining - {11'd0, span};
        end
    end

    // STAGE 3: REQUEST
    // A refused request is retried in the next cycle with the stages behind it held, unless
    // the next request is for another bank. Then the refused one is dropped and its row is
    // picked again later.
    wire       commit        = s3_valid & rm_grant;
    wire       refused       = s3_valid & ~rm_grant;
    wire       swap          = s2_valid & (s2_bank != s3_bank);
    wire [7:0] pick_onehot   = pick_valid ? (8'd1 << pick) : 8'd0;
    wire [7:0] finish_onehot = (s3_valid & ~hold) ? (8'd1 << s3_index) : 8'd0;
    wire [7:0] done_onehot   = (commit & s3_last) ? finish_onehot : 8'd0;

    assign hold = refused & ~swap;

    assign rm_req   = s3_valid;
    assign rm_bank  = s3_bank;
    assign rm_row   = s3_row;
    assign rm_third = s3_third;

    // ROW STATE
    always @(posedge clk) begin
        if (rst) begin
            active  <= 8'd0;
            busy    <= 8'd0;
            pending <= 8'd0;
        end else begin
            busy    <= (busy & ~finish_onehot) | pick_onehot;
            active  <= (active & ~done_onehot) | load;
            pending <= admit ? admit_rows : (pending & ~load);
        end
    end

    always @(posedge clk) begin
        if (admit) begin
            pending_set <= admit_set;
        end
    end

    integer r;
    always @(posedge clk) begin
        for (r = 0; r < 8; r = r + 1) begin
            if (load[r]) begin
                col[r]       <= start_col[7*r +: 7];
                offset[r]    <= start_offset[9*r +: 9];
                remaining[r] <= length;
                row_set[r]   <= pending_set;
            end else if (commit && s3_index == r[2:0]) begin
                col[r]       <= s3_next_col;
                offset[r]    <= s3_next_offset;
                remaining[r] <= s3_next_remaining;
            end
        end
    end

    // SET USE
    wire [7:0] walking = active | busy;

    assign set_empty[0] = ~|((walking & ~row_set) | (pending & {8{~pending_set}}));
    assign set_empty[1] = ~|((walking & row_set) | (pending & {8{pending_set}}));
    assign loading      = |pending;

    // OUTPUTS
    assign issue       = commit ? finish_onehot : 8'd0;
    assign issue_count = s3_count;

    assign read_valid = commit;
    assign read_index = s3_index;
    assign read_bank  = s3_bank;
    assign read_third = s3_third;
    assign read_low   = s3_low;
    assign read_n     = s3_n;
    assign read_count = s3_count;
    assign read_wp    = s3_wp;

endmodule
