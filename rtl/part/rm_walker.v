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
    input  wire [7:0]   row_space_two,   // room for a read of two words
    input  wire [71:0]  row_wp,
    output wire [7:0]   issue,
    output wire [8:0]   issue_count,

    // BANKS
    input  wire [3:0]   rm_free,         // banks left to the rate matcher this cycle
    output wire [3:0]   rm_req,          // one read at most, in the bank of its bit
    output wire [31:0]  rm_row,
    output wire [11:0]  rm_thirds,       // SRAMs of the bank that the read enables

    // READ DESCRIPTION
    output wire         read_valid,
    output wire [2:0]   read_index,
    output wire [1:0]   read_bank,
    output wire [1:0]   read_third,
    output wire [6:0]   read_low,
    output wire [8:0]   read_n,
    output wire [8:0]   read_count,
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
    reg        s1_two;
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
            s1_two       <= row_space_two[pick];
            s1_set       <= row_set[pick];
            s1_index     <= pick;
            s1_col       <= col[pick];
            s1_offset    <= offset[pick];
            s1_remaining <= remaining[pick];
        end
    end

    // STAGE 1: WORD LIMIT
    // A read takes the rest of its word, and the next word of the same column too when the row
    // has room for both, because the three words of a column share one bank row. It stops
    // earlier at the end of the column, the first filler or N_cb, whichever comes first.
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

    wire [1:0] third      = s1_offset[8:7];
    wire [1:0] next_third = third + 2'd1;
    wire [6:0] low        = s1_offset[6:0];

    // positions counted from the start of the read's first word
    wire       fs_here  = (fs_offset[8:7] == third) & (fs_offset[6:0] > low);
    wire       fs_next  = s1_two & (fs_offset[8:7] == next_third);
    wire       ncb_here = (ncb_offset[8:7] == third) & (ncb_offset[6:0] > low);
    wire       ncb_next = s1_two & (ncb_offset[8:7] == next_third);
    wire       z_here   = (third == z_top);
    wire       z_next   = s1_two & (next_third == z_top);

    wire       hit_fs  = filler & (s1_col == fs_col) & (fs_here | fs_next);
    wire       hit_ncb = (s1_col == ncb_col) & (ncb_here | ncb_next);
    wire       sel_fs  = hit_fs & (~hit_ncb | fs_first);
    wire       sel_ncb = hit_ncb & ~sel_fs;
    wire       at_end  = ~hit_fs & ~hit_ncb & (z_here | z_next);

    wire [8:0] fs_end  = {1'b0, fs_next, fs_offset[6:0]};
    wire [8:0] ncb_end = {1'b0, ncb_next, ncb_offset[6:0]};
    wire [8:0] z_stop  = z_here ? {1'b0, z_end} : {1'b0, z_end} + 9'd128;

    wire [8:0] word_end   = sel_fs  ? fs_end :
                            sel_ncb ? ncb_end :
                            at_end  ? z_stop :
                            s1_two  ? 9'd256 :
                                      9'd128;
    wire [9:0] offset_sum = {1'b0, third, 7'd0} + {1'b0, word_end};
    wire [8:0] offset_end = offset_sum[8:0];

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
    reg [8:0]  s2_end;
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

    wire [8:0] span        = s2_end - {2'b00, s2_low};
    wire       span_last   = (s2_remaining <= {10'd0, span});
    wire [8:0] n           = span_last ? s2_remaining[8:0] : span;
    wire [3:0] pad         = 4'd0 - (s2_wp[3:0] + s2_remaining[3:0]);
    wire [9:0] read_end    = {3'd0, s2_low} + {1'b0, n};
    wire       second_word = (read_end > 10'd128);
    wire [8:0] last_count  = s2_remaining[8:0] + {5'd0, pad};

    wire reach_fs  = stage2_filler & (s2_raw_col == stage2_fs_col) & (s2_raw_offset == stage2_fs_offset);
    wire reach_ncb = (s2_raw_col == stage2_ncb_col) & (s2_raw_offset == stage2_ncb_offset);
    wire wrap      = reach_ncb | (reach_fs & fe_wraps);

    // STAGE 3: ONE WAITING READ PER BANK
    // A planned read waits in the register of its bank until the encoder and the packer leave
    // that bank free, and the oldest waiting read whose bank is free goes first. The planner
    // stalls only when its next bank already has a read waiting, so reads in other banks pass
    // a read that waits.
    reg  [3:0]  held_valid;
    reg  [2:0]  held_index        [0:3];
    reg  [7:0]  held_row          [0:3];
    reg  [1:0]  held_third        [0:3];
    reg  [2:0]  held_enable       [0:3];
    reg  [6:0]  held_low          [0:3];
    reg  [8:0]  held_n            [0:3];
    reg  [8:0]  held_count        [0:3];
    reg  [8:0]  held_wp           [0:3];
    reg  [3:0]  held_last;
    reg  [6:0]  held_next_col     [0:3];
    reg  [8:0]  held_next_offset  [0:3];
    reg  [18:0] held_next_remaining [0:3];
    reg  [3:0]  older             [0:3];   // bit b of entry a set when a was filled before b

    wire [3:0] ready_held = held_valid & rm_free;
    wire [3:0] grant;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_grant
            wire [3:0] older_ready = {older[3][g], older[2][g], older[1][g], older[0][g]} & ready_held;
            assign grant[g] = ready_held[g] & ~|older_ready;
        end
    endgenerate

    wire       commit      = |grant;
    wire [1:0] commit_bank = grant[1] ? 2'd1 : grant[2] ? 2'd2 : grant[3] ? 2'd3 : 2'd0;
    wire [3:0] s2_onehot   = 4'b0001 << s2_bank;
    wire       s2_fits     = ~|(s2_onehot & held_valid & ~grant);
    wire [3:0] fill        = (s2_valid & s2_fits) ? s2_onehot : 4'd0;

    assign hold = s2_valid & ~s2_fits;

    wire [2:0]  commit_index          = held_index[commit_bank];
    wire        commit_last           = held_last[commit_bank];
    wire [6:0]  commit_next_col       = held_next_col[commit_bank];
    wire [8:0]  commit_next_offset    = held_next_offset[commit_bank];
    wire [18:0] commit_next_remaining = held_next_remaining[commit_bank];

    wire [6:0] next_col    = wrap     ? 7'd2 :
                             reach_fs ? fe_col :
                                        s2_raw_col;
    wire [8:0] next_offset = (wrap | reach_fs) ? 9'd0 : s2_raw_offset;

    integer q;
    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 4'd0;
        end else begin
            held_valid <= (held_valid & ~grant) | fill;
        end
        for (q = 0; q < 4; q = q + 1) begin
            if (fill[q]) begin
                older[q] <= 4'd0;
            end else begin
                older[q] <= older[q] | (fill & {4{held_valid[q] & ~grant[q]}});
            end
        end
        for (q = 0; q < 4; q = q + 1) begin
            if (fill[q]) begin
                held_index[q]          <= s2_index;
                held_row[q]            <= slot_base + {3'd0, s2_map_index};
                held_third[q]          <= s2_third;
                held_enable[q]         <= second_word ? (3'b011 << s2_third) : (3'b001 << s2_third);
                held_low[q]            <= s2_low;
                held_n[q]              <= n;
                held_count[q]          <= span_last ? last_count : span;
                held_wp[q]             <= s2_wp;
                held_last[q]           <= span_last;
                held_next_col[q]       <= next_col;
                held_next_offset[q]    <= next_offset;
                held_next_remaining[q] <= s2_remaining - {10'd0, span};
            end
        end
    end

    wire [7:0] pick_onehot   = pick_valid ? (8'd1 << pick) : 8'd0;
    wire [7:0] finish_onehot = commit ? (8'd1 << commit_index) : 8'd0;
    wire [7:0] done_onehot   = (commit & commit_last) ? finish_onehot : 8'd0;

    // ISSUE REGISTER
    // The row queues count a read a cycle after its grant, to keep the free-bank decode out of
    // their pointer adders. The row stays busy for that cycle, so it is not planned again on a
    // stale count.
    reg [7:0] issued;
    reg [8:0] issued_count;

    always @(posedge clk) begin
        if (rst) begin
            issued <= 8'd0;
        end else begin
            issued <= finish_onehot;
        end
        issued_count <= held_count[commit_bank];
    end

    assign rm_req    = grant;
    assign rm_row    = {held_row[3], held_row[2], held_row[1], held_row[0]};
    assign rm_thirds = {held_enable[3], held_enable[2], held_enable[1], held_enable[0]};

    // ROW STATE
    always @(posedge clk) begin
        if (rst) begin
            active  <= 8'd0;
            busy    <= 8'd0;
            pending <= 8'd0;
        end else begin
            busy    <= (busy & ~issued) | pick_onehot;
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
            end else if (finish_onehot[r]) begin
                col[r]       <= commit_next_col;
                offset[r]    <= commit_next_offset;
                remaining[r] <= commit_next_remaining;
            end
        end
    end

    // SET USE
    wire [7:0] walking = active | busy;

    assign set_empty[0] = ~|((walking & ~row_set) | (pending & {8{~pending_set}}));
    assign set_empty[1] = ~|((walking & row_set) | (pending & {8{pending_set}}));
    assign loading      = |pending;

    // OUTPUTS
    assign issue       = issued;
    assign issue_count = issued_count;

    assign read_valid = commit;
    assign read_index = commit_index;
    assign read_bank  = commit_bank;
    assign read_third = held_third[commit_bank];
    assign read_low   = held_low[commit_bank];
    assign read_n     = held_n[commit_bank];
    assign read_count = held_count[commit_bank];
    assign read_wp    = held_wp[commit_bank];

endmodule
