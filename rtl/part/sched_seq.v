// Reads the lane schedules from the table SRAMs and issues one step per cycle.
module sched_seq #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst,

    // BLOCKS
    input  wire                 enable,
    input  wire                 start_valid,
    output wire                 start_ready,
    input  wire [3:0]           start_slot,
    input  wire                 start_bg,
    input  wire [2:0]           start_set,
    input  wire [8:0]           start_z,
    output reg                  done_valid,
    output reg  [15:0]          done_cycles,
    output wire                 busy,

    // TABLE SRAMS
    output reg  [3:0]           tbl_ce,
    output reg  [31:0]          tbl_addr,
    input  wire [255:0]         tbl_rdata,

    // BLOCK CONSTANTS
    output reg                  block_start,
    output reg                  blk_bg,
    output reg  [2:0]           blk_set,
    output reg  [8:0]           blk_z,
    output reg  [3:0]           blk_odd,
    output reg  [3:0]           blk_pow,
    output reg  [383:0]         z_mask,

    // LANE ISSUE
    output reg  [LANES-1:0]     lane_issue,
    output reg  [2*LANES-1:0]   lane_bank,
    output reg  [9*LANES-1:0]   lane_shift,
    output reg  [LANES-1:0]     lane_first,
    output reg  [LANES-1:0]     lane_last,
    output reg  [LANES-1:0]     lane_core,
    output reg  [2*LANES-1:0]   lane_core_row,

    // BANK REQUESTS
    output reg  [3:0]           bank_req,
    output reg  [3:0]           bank_we,
    output reg  [31:0]          bank_row,
    output reg                  write_core,    // the four core parity columns
    output reg  [4*LANES-1:0]   write_sel,     // lane l writes bank b at bit b * LANES + l
    output reg                  write_late,    // row sums come from the held copies

    // PACKER BOOKING
    input  wire [3:0]           pk_announce,
    input  wire                 pk_urgent,
    output wire [3:0]           pk_accept       // banks left free next cycle
);

    localparam IDLE  = 2'd0;
    localparam INDEX = 2'd1;
    localparam POINT = 2'd2;
    localparam RUN   = 2'd3;

    localparam DEPTH = 8;                 // decoded entries held per lane
    localparam integer LANE_BITS = (LANES > 2) ? 2 : 1;

    reg  [1:0]  state;
    reg         issuing;
    reg  [7:0]  slot_base;
    reg  [15:0] step;
    wire        done_now;

    assign start_ready = (state == IDLE) & enable;
    assign busy = (state != IDLE);

    wire       accept = start_valid & start_ready;
    wire [6:0] info_columns = blk_bg ? 7'd10 : 7'd22;
    wire [5:0] check_rows = blk_bg ? 6'd42 : 6'd46;

    // BLOCK SET-UP
    // Z = z_odd * 2^z_pow with z_odd odd, so powers of two give z_odd = 1.
    reg  [3:0] pow_next;
    wire [8:0] odd_next = blk_z >> pow_next;

    always @(*) begin : lowest_one
        integer i;
        pow_next = 4'd0;
        for (i = 8; i >= 0; i = i - 1) begin
            if (blk_z[i]) begin
                pow_next = i[3:0];
            end
        end
    end

    always @(posedge clk) begin : block_constants
        integer i;
        if (accept) begin
            blk_bg <= start_bg;
            blk_set <= start_set;
            blk_z <= start_z;
            slot_base <= {start_slot, 4'd0} + {4'd0, start_slot};
        end
        if (state == INDEX) begin
            blk_pow <= pow_next;
            blk_odd <= odd_next[3:0];
            for (i = 0; i < 384; i = i + 1) begin
                z_mask[i] <= (i < {23'd0, blk_z});
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            block_start <= 1'b0;
        end else begin
            block_start <= accept;
            case (state)
                IDLE:    state <= accept ? INDEX : IDLE;
                INDEX:   state <= POINT;
                POINT:   state <= RUN;
                default: state <= done_now ? IDLE : RUN;
            endcase
        end
    end

    // CORE PARITY ROWS
    wire [4:0] core_index [0:3];
    reg  [7:0] core_row [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_core_map
            column_map u_core_map (
                .bg    (blk_bg),
                .col   (info_columns + g[6:0]),
                .bank  (),
                .index (core_index[g])
            );

            always @(posedge clk) begin
                core_row[g] <= slot_base + {3'd0, core_index[g]};
            end
        end
    endgenerate

    // PREFETCH
    // Each lane reads its own SRAM ahead into a FIFO of decoded entries. A
    // word is read when the FIFO has room for it and for the words in flight,
    // which keeps at least one entry ready at every step.
    reg  [7:0]       pointer [0:LANES-1];
    reg  [1:0]       in_flight [0:LANES-1];
    reg  [LANES-1:0] read_last;
    reg  [LANES-1:0] raw_valid;
    reg  [LANES-1:0] push;
    reg  [63:0]      raw_word [0:LANES-1];
    reg  [3:0]       count [0:LANES-1];
    reg  [DEPTH:0]   count_onehot [0:LANES-1];
    reg  [20:0]      fifo [0:LANES*DEPTH-1];      // end, core, bank, row, shift
    reg  [20:0]      kept [0:LANES*DEPTH-1];
    reg  [20:0]      decoded [0:LANES*4-1];
    reg  [20:0]      pushed [0:LANES*4-1];
    reg  [LANES-1:0] fetch;
    reg  [LANES-1:0] issue;

    // With two lanes, each lane reads sets 0 to 3 from its own SRAM and sets 4
    // to 7 from the SRAM two above, since its entries fill more than one.
    wire [1:0] memory_offset = (LANES == 2 && blk_set[2]) ? 2'd2 : 2'd0;

    always @(*) begin : table_reads
        integer l;
        integer m;
        tbl_ce = 4'd0;
        tbl_addr = 32'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            m = l + {30'd0, memory_offset};
            fetch[l] = (state == RUN) && ({2'b00, count[l]} + {2'b00, in_flight[l], 2'b00} + 6'd4 <= 6'd8);
            tbl_ce[m] = (state == INDEX) || (state == POINT) || fetch[l];
            tbl_addr[8*m +: 8] = (state == INDEX) ? {7'd0, blk_bg} :
                                 (state == POINT) ? {7'd1, blk_bg} :
                                                    pointer[l];
        end
    end

    generate
        for (g = 0; g < LANES * 4; g = g + 1) begin : g_entry
            wire [4:0] column = raw_word[g / 4][16*(g%4)+13 : 16*(g%4)+9];
            wire [1:0] bank;
            wire [4:0] index;

            column_map u_entry_map (
                .bg    (blk_bg),
                .col   ({2'b00, column}),
                .bank  (bank),
                .index (index)
            );

            always @(*) begin
                decoded[g] = {raw_word[g / 4][16*(g%4)+14],
                              {2'b00, column} >= info_columns,
                              bank,
                              slot_base + {3'd0, index},
                              raw_word[g / 4][16*(g%4)+8 : 16*(g%4)]};
            end
        end
    endgenerate

    // New entries go in behind the count before the pop, so the late issue
    // signal only picks between the kept and the shifted FIFO.
    always @(*) begin : fifo_fill
        integer l;
        integer k;
        integer j;
        for (l = 0; l < LANES; l = l + 1) begin
            for (k = 0; k < DEPTH; k = k + 1) begin
                kept[l*DEPTH+k] = fifo[l*DEPTH+k];
                for (j = 0; j < 4; j = j + 1) begin
                    if (k >= j && count_onehot[l][k-j]) begin
                        kept[l*DEPTH+k] = pushed[l*4+j];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin : prefetch
        integer l;
        integer k;
        integer m;
        for (l = 0; l < LANES; l = l + 1) begin
            m = l + {30'd0, memory_offset};
            raw_word[l] <= tbl_rdata[64*m +: 64];
            for (k = 0; k < 4; k = k + 1) begin
                pushed[l*4+k] <= decoded[l*4+k];
            end
            if (state == INDEX) begin
                in_flight[l] <= 2'd0;
                read_last[l] <= 1'b0;
                raw_valid[l] <= 1'b0;
                push[l] <= 1'b0;
                count[l] <= 4'd0;
                count_onehot[l] <= {{DEPTH{1'b0}}, 1'b1};
            end else begin
                read_last[l] <= fetch[l];
                raw_valid[l] <= read_last[l];
                push[l] <= raw_valid[l];
                in_flight[l] <= in_flight[l] + {1'b0, fetch[l]} - {1'b0, push[l]};
                count[l] <= count[l] - {3'd0, issue[l]} + (push[l] ? 4'd4 : 4'd0);
                count_onehot[l] <= (count_onehot[l] << (push[l] ? 4 : 0)) >> issue[l];
            end

            if (state == POINT) begin
                pointer[l] <= tbl_rdata[64*m + 8*blk_set +: 8];
            end else if (fetch[l]) begin
                pointer[l] <= pointer[l] + 8'd1;
            end

            for (k = 0; k < DEPTH - 1; k = k + 1) begin
                fifo[l*DEPTH+k] <= issue[l] ? kept[l*DEPTH+k+1] : kept[l*DEPTH+k];
            end
            fifo[l*DEPTH+DEPTH-1] <= kept[l*DEPTH+DEPTH-1];
        end
    end

    // ROW OF EACH LANE
    reg  [5:0]       lane_row [0:LANES-1];
    reg  [LANES-1:0] lane_done;
    reg              active;
    reg  [LANES-1:0] lane_is_core;
    reg  [LANES-1:0] row_start;
    reg  [1:0]       lane_wbank [0:LANES-1];
    reg  [7:0]       lane_wrow [0:LANES-1];

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_row_map
            wire [1:0] bank;
            wire [4:0] index;

            column_map u_row_map (
                .bg    (blk_bg),
                .col   ({1'b0, lane_row[g]} + info_columns),
                .bank  (bank),
                .index (index)
            );

            // A row has at least two entries, so its end comes two steps after
            // it starts at the earliest and the write bank can lag a cycle.
            always @(posedge clk) begin
                lane_wbank[g] <= bank;
                lane_wrow[g] <= slot_base + {3'd0, index};
            end
        end
    endgenerate

    // ISSUE
    // Lanes issue in index order for base graph 1 and in reverse order for
    // base graph 2. A lane takes its next entry when the bank is free of
    // parity writes and of lanes earlier in that order, a core parity column
    // has been written, a row end finds its parity write slot free, and no
    // packer write holds the lanes.
    reg  [3:0]       resv_valid [0:7];            // parity writes, k steps on
    reg              resv_core [0:7];             // core parity columns, all banks
    reg  [4*LANE_BITS-1:0] resv_lane [0:4];       // lane of an extension row write
    reg              resv_late [0:4];             // delayed by a hold
    reg  [31:0]      resv_row [0:7];
    reg              core_ready;
    reg  [2:0]       core_count;

    reg  [3:0]       read_onehot [0:LANES-1];
    reg  [3:0]       write_onehot [0:LANES-1];
    reg  [LANES-1:0] head_end;
    reg  [LANES-1:0] head_core;
    reg  [LANES-1:0] ext_end;
    reg  [LANES-1:0] candidate;
    reg  [LANES-1:0] issue_up;
    reg  [LANES-1:0] issue_down;

    // An urgent packer write holds every lane and every pending parity write for
    // one cycle, so the rest of the block runs exactly one cycle later. Holding a
    // single lane instead moves the lanes out of the order that the tables were
    // built for and costs far more. A delayed extension write takes its row sum
    // from the copy that the encoder holds for one row, so holds are kept six
    // cycles apart and no write is delayed twice. The first step is never held,
    // so the encode cycles still count from a step that reads the banks.
    reg  [2:0] hold_gap;
    reg        hold_ready;
    wire [3:0] pk_free = pk_announce & ~resv_valid[0];
    wire       pk_hold = issuing & pk_urgent & hold_ready & (pk_free != 4'd0);

    always @(*) begin : issue_order
        integer l;
        reg [3:0] taken;
        reg [3:0] write_taken;
        for (l = 0; l < LANES; l = l + 1) begin
            lane_done[l] = ~active | (lane_row[l] >= check_rows);
            head_end[l] = fifo[l*DEPTH][20];
            head_core[l] = fifo[l*DEPTH][19];
            read_onehot[l] = 4'b0001 << fifo[l*DEPTH][18:17];
            write_onehot[l] = 4'b0001 << lane_wbank[l];
            ext_end[l] = head_end[l] & ~lane_is_core[l];
            candidate[l] = issuing & (count[l] != 4'd0) & ~lane_done[l]
                         & ~|(read_onehot[l] & resv_valid[0])
                         & ~pk_hold
                         & ~(head_core[l] & ~core_ready)
                         & ~(ext_end[l] & |(write_onehot[l] & resv_valid[5]));
        end

        taken = 4'd0;
        write_taken = 4'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            issue_up[l] = candidate[l] & ~|(read_onehot[l] & taken)
                        & ~(ext_end[l] & |(write_onehot[l] & write_taken));
            taken = taken | (issue_up[l] ? read_onehot[l] : 4'd0);
            write_taken = write_taken | (issue_up[l] & ext_end[l] ? write_onehot[l] : 4'd0);
        end

        taken = 4'd0;
        write_taken = 4'd0;
        for (l = LANES - 1; l >= 0; l = l - 1) begin
            issue_down[l] = candidate[l] & ~|(read_onehot[l] & taken)
                          & ~(ext_end[l] & |(write_onehot[l] & write_taken));
            taken = taken | (issue_down[l] ? read_onehot[l] : 4'd0);
            write_taken = write_taken | (issue_down[l] & ext_end[l] ? write_onehot[l] : 4'd0);
        end

        issue = blk_bg ? issue_down : issue_up;
    end

    // NEXT ROWS
    // Each lane takes its rows in the order of its own row mask from the
    // tables, not in the order in which the lanes end their rows, because a
    // lane held back by a packer write must still find the rows that its
    // entries were written for.
    reg  [LANES-1:0] row_end;
    reg  [2:0]       core_ends;
    reg  [5:0]       first_row [0:LANES-1];
    reg  [5:0]       lane_next [0:LANES-1];
    reg  [45:0]      rows_left [0:LANES-1];
    reg              mask_load;

    always @(*) begin : next_rows
        integer l;
        integer r;
        integer number;
        row_end = issue & head_end;
        core_ends = 3'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            core_ends = core_ends + {2'd0, row_end[l] & lane_is_core[l]};
            lane_next[l] = 6'd63;
            for (r = 45; r >= 0; r = r - 1) begin
                if (rows_left[l][r]) begin
                    lane_next[l] = r[5:0];
                end
            end
            number = blk_bg ? LANES - 1 - l : l;
            first_row[l] = number[5:0];
        end
    end

    always @(posedge clk) begin : row_masks
        integer l;
        integer m;
        if (rst) begin
            mask_load <= 1'b0;
        end else begin
            mask_load <= (state == POINT);
        end
        for (l = 0; l < LANES; l = l + 1) begin
            m = l + {30'd0, memory_offset};
            if (mask_load) begin
                rows_left[l] <= tbl_rdata[64*m +: 46] & ~(46'd1 << first_row[l]);
            end else if (issuing && row_end[l]) begin
                rows_left[l] <= rows_left[l] & (rows_left[l] - 46'd1);
            end
        end
    end

    // PACKER BOOKING
    // An announced bank is offered when no candidate lane reads it and no
    // parity write takes it. Candidates rather than issued lanes keep the lane
    // priority chain off this path, at the cost of an occasional missed offer.
    reg [3:0] candidate_wanted;

    always @(*) begin : candidate_banks
        integer l;
        candidate_wanted = 4'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            candidate_wanted = candidate_wanted | ({4{candidate[l]}} & read_onehot[l]);
        end
    end

    assign pk_accept = pk_free & ~candidate_wanted;

    // SEQUENCE
    assign done_now = issuing && (&lane_done) && core_ready
                      && resv_valid[0] == 4'd0 && resv_valid[1] == 4'd0 && resv_valid[2] == 4'd0
                      && resv_valid[3] == 4'd0 && resv_valid[4] == 4'd0 && resv_valid[5] == 4'd0
                      && resv_valid[6] == 4'd0 && resv_valid[7] == 4'd0;

    always @(posedge clk) begin : control
        integer l;
        integer k;
        integer b;
        if (rst) begin
            issuing <= 1'b0;
            active <= 1'b0;
            done_valid <= 1'b0;
            done_cycles <= 16'd0;
            core_ready <= 1'b0;
            hold_gap <= 3'd0;
            hold_ready <= 1'b1;
            for (k = 0; k < 8; k = k + 1) begin
                resv_valid[k] <= 4'd0;
                resv_core[k] <= 1'b0;
            end
        end else if (state == INDEX) begin
            hold_gap <= 3'd0;
            hold_ready <= 1'b0;
            issuing <= 1'b0;
            done_valid <= 1'b0;
            core_ready <= 1'b0;
            core_count <= 3'd0;
            active <= 1'b1;
            step <= 16'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                lane_row[l] <= first_row[l];
                lane_is_core[l] <= 1'b1;
                row_start[l] <= 1'b1;
            end
            for (k = 0; k < 8; k = k + 1) begin
                resv_valid[k] <= 4'd0;
                resv_core[k] <= 1'b0;
            end
        end else begin
            done_valid <= done_now;
            if (done_now) begin
                issuing <= 1'b0;
                active <= 1'b0;
                done_cycles <= step;
            end else if (state == RUN && push[0]) begin
                issuing <= 1'b1;
            end

            if (pk_hold) begin
                hold_gap <= 3'd5;
                hold_ready <= 1'b0;
            end else if (hold_gap != 3'd0) begin
                hold_gap <= hold_gap - 3'd1;
                hold_ready <= (hold_gap == 3'd1);
            end else if (issuing) begin
                hold_ready <= 1'b1;
            end

            if (issuing) begin
                step <= step + 16'd1;
                core_count <= core_count + core_ends;
                if (resv_core[0] && !pk_hold) begin
                    core_ready <= 1'b1;
                end

                for (l = 0; l < LANES; l = l + 1) begin
                    if (issue[l]) begin
                        row_start[l] <= head_end[l];
                    end
                    if (row_end[l]) begin
                        lane_row[l] <= lane_next[l];
                        lane_is_core[l] <= (lane_next[l] < 6'd4);
                    end
                end

                // reservations move one step closer, or wait under a hold
                if (pk_hold) begin
                    for (k = 0; k < 5; k = k + 1) begin
                        resv_late[k] <= resv_late[k] | (resv_valid[k] != 4'd0);
                    end
                end else begin
                    for (k = 0; k < 7; k = k + 1) begin
                        resv_valid[k] <= resv_valid[k+1];
                        resv_core[k] <= resv_core[k+1];
                        resv_row[k] <= resv_row[k+1];
                    end
                    for (k = 0; k < 4; k = k + 1) begin
                        resv_lane[k] <= resv_lane[k+1];
                        resv_late[k] <= resv_late[k+1];
                    end
                    resv_late[4] <= 1'b0;
                    resv_valid[7] <= 4'd0;
                    resv_core[7] <= 1'b0;
                end

                // extension row end: its parity write, five steps on
                for (l = 0; l < LANES; l = l + 1) begin
                    if (issue[l] && ext_end[l]) begin
                        for (b = 0; b < 4; b = b + 1) begin
                            if (lane_wbank[l] == b[1:0]) begin
                                resv_valid[4][b] <= 1'b1;
                                resv_lane[4][LANE_BITS*b +: LANE_BITS] <= l[LANE_BITS-1:0];
                                resv_row[4][8*b +: 8] <= lane_wrow[l];
                            end
                        end
                    end
                end

                // last core row end: the four core parity columns, eight steps
                // on. Column kb + b lies in bank b, which the map generator
                // guarantees.
                if (core_count != 3'd4 && core_count + core_ends == 3'd4) begin
                    resv_valid[7] <= 4'hf;
                    resv_core[7] <= 1'b1;
                    for (b = 0; b < 4; b = b + 1) begin
                        resv_row[7][8*b +: 8] <= core_row[b];
                    end
                end
            end
        end
    end

    // STEP OUTPUTS
    reg [7:0] read_row [0:3];
    reg [3:0] read_hit;

    always @(*) begin : read_rows
        integer l;
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            read_row[b] = 8'd0;
            read_hit[b] = 1'b0;
            for (l = 0; l < LANES; l = l + 1) begin
                read_hit[b] = read_hit[b] | (issue[l] & read_onehot[l][b]);
                read_row[b] = read_row[b] | ({8{issue[l] & read_onehot[l][b]}} & fifo[l*DEPTH][16:9]);
            end
        end
    end

    wire writing = issuing & ~pk_hold;

    always @(posedge clk) begin : step_controls
        integer l;
        integer b;
        if (rst) begin
            lane_issue <= {LANES{1'b0}};
            bank_req <= 4'd0;
            bank_we <= 4'd0;
            write_core <= 1'b0;
            write_late <= 1'b0;
            write_sel <= {4*LANES{1'b0}};
        end else begin
            lane_issue <= issue;
            bank_req <= read_hit | (writing ? resv_valid[0] : 4'd0);
            bank_we <= writing ? resv_valid[0] : 4'd0;
            write_core <= writing & resv_core[0];
            write_late <= resv_late[0];
            for (b = 0; b < 4; b = b + 1) begin
                for (l = 0; l < LANES; l = l + 1) begin
                    write_sel[b*LANES+l] <= writing & resv_valid[0][b] & ~resv_core[0]
                                            & (resv_lane[0][LANE_BITS*b +: LANE_BITS] == l[LANE_BITS-1:0]);
                end
            end
        end
    end

    always @(posedge clk) begin : step_outputs
        integer l;
        integer b;
        for (l = 0; l < LANES; l = l + 1) begin
            lane_bank[2*l +: 2] <= fifo[l*DEPTH][18:17];
            lane_shift[9*l +: 9] <= fifo[l*DEPTH][8:0];
            lane_first[l] <= row_start[l];
            lane_last[l] <= head_end[l];
            lane_core[l] <= lane_is_core[l];
            lane_core_row[2*l +: 2] <= lane_row[l][1:0];
        end
        for (b = 0; b < 4; b = b + 1) begin
            bank_row[8*b +: 8] <= resv_valid[0][b] ? resv_row[0][8*b +: 8] : read_row[b];
        end
    end

endmodule
