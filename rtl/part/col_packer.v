// Column packer that assembles dispatched beats into Z-bit columns of the circular buffer.
module col_packer #(
    parameter URGENT_WAIT = 1       // refused announcements before the write takes a lane's bank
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
    output wire [3:0]   pk_announce,    // bank of the write in the next cycle
    output wire         pk_urgent,
    input  wire         pk_accept,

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
    output wire         idle,
    output wire         receiving       // a block is arriving on the dispatch stream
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
    reg         mid_final;

    reg         col_valid;
    reg         col_booked;
    reg [1:0]   refused;
    reg [383:0] col_data;
    reg [1:0]   col_bank;
    reg [7:0]   col_row;
    reg         col_final;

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

    // PIPELINE CONTROL
    wire col_free     = ~col_valid | pk_grant;
    wire mid_move     = mid_valid & col_free;
    wire mid_free     = ~mid_valid | col_free;
    wire column_ready = (phase == PHASE_DATA) & (column != columns) & (beat_count > column_end[13:7]);
    wire extract      = column_ready & mid_free;
    wire block_done   = col_valid & col_final & pk_grant;

    // BANK BOOKING
    // The bank of the column that will sit in the write register next cycle is
    // announced now, and the column is written only once the encoder has kept that
    // bank free for it. A refused column stays and is announced again.
    wire       announce_held = col_valid & ~col_booked;
    wire       announce_next = mid_valid & (~col_valid | col_booked);
    wire [1:0] announce_bank = announce_held ? col_bank : mid_bank;

    assign pk_announce = {4{announce_held | announce_next}} & (4'b0001 << announce_bank);
    assign pk_urgent   = (refused >= URGENT_WAIT);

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
            col_valid  <= 1'b0;
            col_booked <= 1'b0;
            refused    <= 2'd0;
        end else begin
            col_booked <= pk_accept;

            if (pk_announce == 4'd0 || pk_accept) begin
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

            if (col_free) begin
                col_valid <= mid_valid;
            end
        end
    end

    // RECENT TAKES
    // A block counts as arriving only while its beats keep coming, so a stream that pauses in
    // mid-block lets the encoder start seven cycles later.
    reg [2:0] since_take;

    always @(posedge clk) begin
        if (rst) begin
            since_take <= 3'd0;
        end else if (in_valid & in_ready) begin
            since_take <= 3'd7;
        end else if (since_take != 3'd0) begin
            since_take <= since_take - 3'd1;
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
        mid_data  <= coarse[390:0];
        mid_fine  <= column_start[2:0];
        mid_bank  <= map_bank;
        mid_row   <= row;
        mid_final <= (column == columns - 5'd1);
    end

    // STAGE 2: BIT STEPS AND Z MASK
    wire [390:0] fine   = mid_data >> mid_fine;
    wire [383:0] z_mask = ~({384{1'b1}} << z);

    wire col_clk;

    clock_gate u_col_gate (
        .clk     (clk),
        .rst     (rst),
        .enable  (mid_move),
        .scan_en (scan_en),
        .gclk    (col_clk)
    );

    always @(posedge col_clk) begin
        col_data  <= fine[383:0] & z_mask;
        col_bank  <= mid_bank;
        col_row   <= mid_row;
        col_final <= mid_final;
    end

    // OUTPUTS
    assign pk_req    = col_valid;
    assign pk_booked = col_booked;
    assign pk_bank   = col_bank;
    assign pk_row    = col_row;
    assign pk_wdata  = col_data;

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
    assign receiving  = (since_take != 3'd0) & ((phase == PHASE_DATA) | ((phase == PHASE_DESC) & in_valid));

    // CHECKS
    always @(posedge clk) begin
        if (!rst) begin
            assert (!beat_take || (in_last == last_real));
            assert (!(slot_release && (used == 4'd0)));
            assert (!(col_valid && col_booked) || pk_grant);
        end
    end

endmodule
