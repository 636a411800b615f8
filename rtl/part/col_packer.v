// Column packer that assembles dispatched beats into Z-bit columns of the circular buffer.
module col_packer #(
    parameter URGENT_WAIT = 0       // refusals before a column may pause the lanes
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // DISPATCH STREAM
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_last,

    // COLUMN WRITE
    output wire         pk_req,
    output wire         pk_booked,
    output wire [1:0]   pk_bank,
    output wire [7:0]   pk_row,
    output wire [383:0] pk_wdata,
    input  wire         pk_grant,
    output wire [3:0]   pk_announce,    // banks of the columns held in the next cycle
    output wire         pk_urgent,
    input  wire [3:0]   pk_accept,      // announced banks left free in the next cycle

    // ENCODER START
    output wire         start_valid,
    input  wire         start_ready,
    output wire [3:0]   start_slot,
    output wire         start_bg,
    output wire [2:0]   start_set,
    output wire [8:0]   start_z,

    // DESCRIPTOR TO RATE MATCHER
    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [127:0] desc,
    output wire [3:0]   desc_slot,

    // SLOTS
    input  wire         slot_release,
    output wire [3:0]   slots_used,
    output wire         idle
);

    localparam PHASE_DESC    = 2'd0;
    localparam PHASE_DATA    = 2'd1;
    localparam PHASE_HANDOFF = 2'd2;

    reg [1:0]   phase;
    reg [127:0] descriptor;
    reg [3:0]   slot;
    reg [3:0]   next_slot;
    reg [3:0]   used;
    reg         start_sent;
    reg         desc_sent;

    reg [6:0]   beat_count;     // window beats written, real and zero
    reg [6:0]   beat_last;      // index of the last real beat
    reg [4:0]   column;         // next column to extract
    reg [13:0]  column_start;   // first bit of that column in the block
    reg [13:0]  column_end;     // last bit of that column

    wire [511:0] entries;       // window, beat n in entry n mod 4

    reg         mid_valid;
    reg [390:0] mid_data;
    reg [2:0]   mid_fine;
    reg [1:0]   mid_bank;
    reg [7:0]   mid_row;
    reg [3:0]   mid_onehot;

    reg [1:0]   col_valid;
    reg [1:0]   col_booked;     // at most one, written this cycle
    reg         col_older;      // entry that holds the earlier column
    reg [3:0]   held_banks;     // banks of the entries that wait unbooked
    reg         both_held;
    reg [1:0]   refused;

    wire [383:0] col_data [0:1];
    wire [1:0]   col_bank [0:1];
    wire [7:0]   col_row  [0:1];

    // DESCRIPTOR FIELDS
    wire [8:0]  z         = descriptor[8:0];
    wire [2:0]  set_index = descriptor[11:9];
    wire        bg        = descriptor[12];
    wire [6:0]  tail_bits = descriptor[38:32];   // K' mod 128
    wire [4:0]  columns   = bg ? 5'd10 : 5'd22;

    wire [13:0] in_kprime     = in_data[45:32];
    wire [13:0] in_beat_total = in_kprime + 14'd127;

    // DESCRIPTOR ACCEPT
    wire desc_open = (phase == PHASE_DESC) & (used != 4'd15);
    wire desc_take = desc_open & in_valid;

    // BEATS INTO THE WINDOW
    // Past the last real beat the window is filled with zero beats, so filler columns
    // come out of the same path as data columns.
    wire [6:0] window_base  = column_start[13:7];
    wire       window_space = (beat_count < window_base + 7'd4);
    wire       real_open    = (phase == PHASE_DATA) & (beat_count <= beat_last) & window_space;
    wire       beat_take    = real_open & in_valid;
    wire       zero_beat    = (phase == PHASE_DATA) & (beat_count > beat_last) & window_space & (column != columns);
    wire       beat_write   = beat_take | zero_beat;
    wire       last_real    = (beat_count == beat_last);

    wire [127:0] tail_mask = (tail_bits == 7'd0) ? {128{1'b1}} : ~({128{1'b1}} << tail_bits);
    wire [127:0] beat_data = zero_beat ? 128'd0 : last_real ? (in_data & tail_mask) : in_data;

    assign in_ready = desc_open | real_open;

    // COLUMN ENTRIES
    // Two finished columns wait for their banks. A booked entry is written and
    // leaves this cycle, the others stay, and the column in stage 2 moves into a
    // free entry.
    wire [1:0] col_write = col_valid & col_booked;
    wire [1:0] col_stay  = col_valid & ~col_booked;

    wire mid_move     = mid_valid & ~both_held;
    wire mid_free     = ~mid_valid | mid_move;
    wire mid_entry    = col_stay[0];
    wire [1:0] col_load = {2{mid_move}} & {mid_entry, ~mid_entry};

    wire column_ready = (phase == PHASE_DATA) & (column != columns) & (beat_count > column_end[13:7]);
    wire extract      = column_ready & mid_free;
    wire block_done   = (phase == PHASE_DATA) & (column == columns) & ~mid_valid & (col_write != 2'd0) & (col_stay == 2'd0);

    // BANK BOOKING
    // The banks of the columns held in the next cycle are announced now. The
    // encoder offers those it leaves free, and one column is booked on an offered
    // bank, the earlier one first, to be written in the next cycle. A column
    // that is not booked stays and is announced again.
    wire [1:0] next_valid = col_stay | col_load;
    wire [1:0] next_bank0 = col_load[0] ? mid_bank : col_bank[0];
    wire [1:0] next_bank1 = col_load[1] ? mid_bank : col_bank[1];
    wire       next_older = (col_stay == 2'b11) ? col_older : col_stay[1];

    wire [1:0] offered = next_valid & {pk_accept[next_bank1], pk_accept[next_bank0]};
    wire [1:0] book;

    assign book[1] = offered[1] & (~offered[0] | next_older);
    assign book[0] = offered[0] & ~book[1];

    wire [1:0] next_held = next_valid & ~book;

    // The held banks are kept decoded in registers because the announcement
    // reaches the lane issue logic in the same cycle.
    assign pk_announce = held_banks | ({4{mid_valid & ~both_held}} & mid_onehot);

    // With no wait an announced column pauses the lanes at once, at most once
    // every six cycles. That costs a block up to 18 cycles but keeps the
    // dispatch bus moving while the encoder runs.
    generate
        if (URGENT_WAIT == 0) begin : g_urgent_now
            assign pk_urgent = 1'b1;
        end else begin : g_urgent_wait
            assign pk_urgent = (refused >= URGENT_WAIT);
        end
    endgenerate

    wire start_done = start_sent | start_ready;
    wire desc_done  = desc_sent | desc_ready;

    // CONTROL STATE
    always @(posedge clk) begin
        if (rst) begin
            phase      <= PHASE_DESC;
            next_slot  <= 4'd0;
            used       <= 4'd0;
            start_sent <= 1'b0;
            desc_sent  <= 1'b0;
            mid_valid  <= 1'b0;
            col_valid  <= 2'd0;
            col_booked <= 2'd0;
            col_older  <= 1'b0;
            held_banks <= 4'd0;
            both_held  <= 1'b0;
            refused    <= 2'd0;
        end else begin
            col_valid  <= next_valid;
            col_booked <= book;
            col_older  <= next_older;
            held_banks <= ({4{next_held[0]}} & (4'b0001 << next_bank0)) | ({4{next_held[1]}} & (4'b0001 << next_bank1));
            both_held  <= (next_held == 2'b11);

            if (pk_announce == 4'd0 || book != 2'd0) begin
                refused <= 2'd0;
            end else if (!pk_urgent) begin
                refused <= refused + 2'd1;
            end

            used <= used + {3'd0, desc_take} - {3'd0, slot_release};

            if (desc_take) begin
                phase     <= PHASE_DATA;
                next_slot <= (next_slot == 4'd14) ? 4'd0 : next_slot + 4'd1;
            end

            if (block_done) begin
                phase      <= PHASE_HANDOFF;
                start_sent <= 1'b0;
                desc_sent  <= 1'b0;
            end

            if (phase == PHASE_HANDOFF) begin
                start_sent <= start_done;
                desc_sent  <= desc_done;
                if (start_done & desc_done) begin
                    phase <= PHASE_DESC;
                end
            end

            if (mid_free) begin
                mid_valid <= extract;
            end
        end
    end

    // BLOCK COUNTERS
    always @(posedge clk) begin
        if (desc_take) begin
            slot         <= next_slot;
            beat_count   <= 7'd0;
            beat_last    <= in_beat_total[13:7] - 7'd1;
            column       <= 5'd0;
            column_start <= 14'd0;
            column_end   <= {5'd0, in_data[8:0]} - 14'd1;
        end else begin
            if (beat_write) begin
                beat_count <= beat_count + 7'd1;
            end
            if (extract) begin
                column       <= column + 5'd1;
                column_start <= column_start + {5'd0, z};
                column_end   <= column_end + {5'd0, z};
            end
        end
    end

    // DESCRIPTOR REGISTER
    wire descriptor_clk;

    clock_gate u_descriptor_gate (
        .clk     (clk),
        .rst     (rst),
        .enable  (desc_take),
        .scan_en (scan_en),
        .gclk    (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        descriptor <= in_data;
    end

    // WINDOW ENTRIES
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            reg  [127:0] entry;
            wire         entry_clk;
            wire         entry_write = beat_write & (beat_count[1:0] == e);

            clock_gate u_gate (
                .clk     (clk),
                .rst     (rst),
                .enable  (entry_write),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= beat_data;
            end

            assign entries[128*e+127:128*e] = entry;
        end
    endgenerate

    // STAGE 1: WHOLE BEATS AND BYTE STEPS
    reg  [511:0] window;
    wire [511:0] coarse = window >> {column_start[6:3], 3'd0};

    always @(*) begin
        case (column_start[8:7])
            2'd0:    window = entries;
            2'd1:    window = {entries[127:0], entries[511:128]};
            2'd2:    window = {entries[255:0], entries[511:256]};
            default: window = {entries[383:0], entries[511:384]};
        endcase
    end

    wire [1:0] map_bank;
    wire [4:0] map_index;
    wire [7:0] row = {slot, 4'd0} + {4'd0, slot} + {3'd0, map_index};

    column_map u_column_map (
        .bg    (bg),
        .col   ({2'd0, column}),
        .bank  (map_bank),
        .index (map_index)
    );

    wire mid_clk;

    clock_gate u_mid_gate (
        .clk     (clk),
        .rst     (rst),
        .enable  (extract),
        .scan_en (scan_en),
        .gclk    (mid_clk)
    );

    always @(posedge mid_clk) begin
        mid_data   <= coarse[390:0];
        mid_fine   <= column_start[2:0];
        mid_bank   <= map_bank;
        mid_onehot <= 4'b0001 << map_bank;
        mid_row    <= row;
    end

    // STAGE 2: BIT STEPS AND Z MASK
    wire [390:0] fine   = mid_data >> mid_fine;
    wire [383:0] z_mask = ~({384{1'b1}} << z);

    wire [383:0] column_data = fine[383:0] & z_mask;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_column
            reg  [383:0] data;
            reg  [1:0]   bank;
            reg  [7:0]   bank_row;
            wire         entry_clk;

            clock_gate u_gate (
                .clk     (clk),
                .rst     (rst),
                .enable  (col_load[c]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                data     <= column_data;
                bank     <= mid_bank;
                bank_row <= mid_row;
            end

            assign col_data[c] = data;
            assign col_bank[c] = bank;
            assign col_row[c]  = bank_row;
        end
    endgenerate

    // OUTPUTS
    // The write port shows the booked entry, or else a held one, so the row
    // always belongs to the block being packed.
    wire write_entry = col_booked[1] | (~col_booked[0] & ~col_valid[0]);

    assign pk_req    = col_valid != 2'd0;
    assign pk_booked = col_booked != 2'd0;
    assign pk_bank   = col_bank[write_entry];
    assign pk_row    = col_row[write_entry];
    assign pk_wdata  = col_data[write_entry];

    assign start_valid = (phase == PHASE_HANDOFF) & ~start_sent;
    assign start_slot  = slot;
    assign start_bg    = bg;
    assign start_set   = set_index;
    assign start_z     = z;

    assign desc_valid = (phase == PHASE_HANDOFF) & ~desc_sent;
    assign desc       = descriptor;
    assign desc_slot  = slot;

    assign slots_used = used;
    assign idle       = (phase == PHASE_DESC) & (used == 4'd0);

    // CHECKS
    // A simulation can start from a random or unknown state, so the checks wait until a
    // reset has been applied and released.
    reg checks_armed = 1'b0;   // simulation only, no logic reads it

    always @(posedge clk) begin
        if (rst) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && !rst) begin
            assert (!beat_take || (in_last == last_real));
            assert (!(slot_release && (used == 4'd0)));
            assert ((col_write == 2'd0) || pk_grant);
            assert (col_booked != 2'd3);
        end
    end

endmodule
