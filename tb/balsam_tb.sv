`timescale 1ns / 1ps
// Self-checking testbench of the cluster, driven by the reference model's vectors.
module balsam_tb;

    // RUN LIMITS
    localparam integer IN_DEPTH   = 8192;
    localparam integer OUT_DEPTH  = 16384;
    localparam integer CTL_WAIT   = 2000;      // clk_ctl cycles for one access
    localparam integer IDLE_WAIT  = 20000;     // clk_core cycles without output progress
    localparam integer WATCHDOG   = 1000000;   // clk_core cycles for a whole run
    localparam integer MAX_ERRORS = 20;
    localparam integer HOLD_EDGES = 4;         // reset pin edge to port hold, in clock edges

    // Sequences change inputs this long after a clock edge. Verilator lets a process resumed by
    // an edge update signals before that edge's always blocks have sampled them.
    localparam real HOLD = 0.05;

    // REGISTER MAP
    localparam [31:0] CLUSTER   = 32'h0000_0000;
    localparam [31:0] CTL_PORT  = 32'h000E_0000;
    localparam [31:0] BROADCAST = 32'h000F_0000;
    localparam [31:0] CTRL            = 32'h0000;
    localparam [31:0] STATUS          = 32'h0004;
    localparam [31:0] COUNTERS        = 32'h0008;
    localparam [31:0] ENC_CYCLES_LAST = 32'h0008;
    localparam [31:0] ENC_CYCLES_MAX  = 32'h000C;
    localparam [31:0] PART_BLOCKS     = 32'h0010;
    localparam [31:0] SLOTS_USED      = 32'h0014;
    localparam [31:0] TABLE           = 32'h8000;

    // CLOCKS AND RESETS
    reg clk_core;
    reg clk_ctl;
    reg rst_core_n;
    reg rst_ctl_n;
    real period_ns;

    // INPUT STREAM
    reg  [255:0] s_axis_tdata;
    reg          s_axis_tuser;
    reg          s_axis_tvalid;
    wire         s_axis_tready;
    reg          s_axis_tlast;

    // SYMBOL OUTPUTS
    wire [511:0] m0_axis_tdata;
    wire [63:0]  m0_axis_tkeep;
    wire         m0_axis_tvalid;
    wire         m0_axis_tlast;
    wire [511:0] m1_axis_tdata;
    wire [63:0]  m1_axis_tkeep;
    wire         m1_axis_tvalid;
    wire         m1_axis_tlast;
    reg  [1:0]   m_ready;

    // CONTROL PORT
    reg          ctl_req;
    reg          ctl_we;
    reg  [31:0]  ctl_addr;
    reg  [31:0]  ctl_wdata;
    wire         ctl_ack;
    wire [31:0]  ctl_rdata;

    // SCAN
    reg          scan_en;
    reg          test_mode;
    reg  [71:0]  scan_in;
    wire [71:0]  scan_out;

    balsam_cluster dut (
        .clk_core       (clk_core),
        .clk_ctl        (clk_ctl),
        .rst_core_n     (rst_core_n),
        .rst_ctl_n      (rst_ctl_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .m0_axis_tdata  (m0_axis_tdata),
        .m0_axis_tkeep  (m0_axis_tkeep),
        .m0_axis_tvalid (m0_axis_tvalid),
        .m0_axis_tready (m_ready[0]),
        .m0_axis_tlast  (m0_axis_tlast),
        .m1_axis_tdata  (m1_axis_tdata),
        .m1_axis_tkeep  (m1_axis_tkeep),
        .m1_axis_tvalid (m1_axis_tvalid),
        .m1_axis_tready (m_ready[1]),
        .m1_axis_tlast  (m1_axis_tlast),
        .ctl_req        (ctl_req),
        .ctl_we         (ctl_we),
        .ctl_addr       (ctl_addr),
        .ctl_wdata      (ctl_wdata),
        .ctl_ack        (ctl_ack),
        .ctl_rdata      (ctl_rdata),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    wire [1:0]   m_valid = {m1_axis_tvalid, m0_axis_tvalid};
    wire [576:0] m_beat [0:1];
    assign m_beat[0] = {m0_axis_tlast, m0_axis_tkeep, m0_axis_tdata};
    assign m_beat[1] = {m1_axis_tlast, m1_axis_tkeep, m1_axis_tdata};

    // VECTORS
    string  test_name;
    string  vector_dir;
    reg [257:0] in_mem [0:IN_DEPTH-1];          // tlast, tuser, tdata
    reg [31:0]  pad_mem [0:IN_DEPTH-1];         // beats generated after a short packet's last beat
    reg [576:0] expect_mem [0:2*OUT_DEPTH-1];   // output o from o * OUT_DEPTH
    reg [31:0]  len_mem [0:2];
    reg [31:0]  regs_mem [0:7];
    reg [75:0]  table_mem [0:1023];             // lane, word, data
    reg [31:0]  table_len_mem [0:0];
    integer     table_words;

    // RUN STATE
    integer cycle;
    integer ctl_cycle;
    integer errors;
    integer in_count;
    integer in_next;
    reg     in_gaps;
    reg     in_go;
    integer reset_at;                            // input beat that a core reset interrupts
    reg     release_core;
    reg     ready_seen;                          // s_axis_tready on the previous edge
    reg     judging;                             // the power-on reset has acted
    integer discarded_after_reset;
    integer expect_total [0:1];
    integer got [0:1];
    integer expect_regs [0:7];
    integer sticky_base [0:3];
    reg [1:0] ready_random;
    integer   ready_pause [0:1];                 // percent of cycles with tready low, 0 when unused
    reg [31:0] pause_state [0:1];                // seeded generator of those cycles
    reg     pad_check;                           // hold the input while a short packet is padded
    integer pad_cycle;
    integer pad_beats;
    integer pad_after;                           // beats taken since a short packet's last, -1 when none
    reg [1:0] ready_held;
    integer in_stall;
    integer in_waits;                            // cycles with a beat offered and not taken
    integer first_stall;                         // first run of such cycles, after the first header
    reg     header_check;                        // hold each header decode to 14 stalled cycles
    reg     header_open;
    integer header_stall;
    integer header_beats;                        // beats of block 0 still to count after a header
    integer header_worst;
    integer headers_taken;                       // headers of the current phase
    integer first_header_cycle;
    integer last_header_cycle;

    // reset windows, -1 when unused
    integer core_fall;
    integer core_rise;
    integer ctl_fall;
    integer ctl_rise;

    // workload measurement
    integer codewords [0:1];
    integer window_first [0:1];
    integer window_last [0:1];
    integer window_start [0:1];
    integer window_end [0:1];
    integer window_symbols [0:1];
    integer window_beats [0:1];
    integer window_ready [0:1];                  // cycles with tready high in the window
    integer ready_cycles [0:1];
    integer ready_before [0:1];                  // ready_cycles before the window opened
    integer first_in_cycle;
    integer first_out_cycle;
    integer last_out_cycle;

    // REPORTING
    task automatic finish_run;
        $display("%s ran %0d clk_core cycles", test_name, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        $display("ERROR at %0.1f ns, clk_core cycle %0d: %s", $realtime, cycle, message);
        errors = errors + 1;
        if (errors >= MAX_ERRORS) begin
            finish_run;
        end
    endtask

    task automatic abort(input string message);
        $display("ERROR at %0.1f ns, clk_core cycle %0d: %s", $realtime, cycle, message);
        errors = errors + 1;
        finish_run;
    endtask

    // CLOCKS
    initial begin
        clk_core = 1'b0;
        period_ns = 0.714;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("clk_core period %0.3f ns", period_ns);
        end
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // clk_ctl starts late so that its edges rarely meet those of clk_core
    initial begin
        clk_ctl = 1'b0;
        #1.3;
        forever #5.0 clk_ctl = ~clk_ctl;
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG) begin
            abort("watchdog: run did not finish");
        end
        if (s_axis_tvalid && !s_axis_tready) begin
            in_stall <= in_stall + 1;
            in_waits <= in_waits + 1;
        end else begin
            in_stall <= 0;
            if (in_stall > 0 && first_stall < 0) begin
                first_stall <= in_stall;
            end
        end
    end

    always @(posedge clk_ctl) begin
        ctl_cycle <= ctl_cycle + 1;
    end

    // OUTPUT READY
    always @(posedge clk_core) begin
        for (int o = 0; o < 2; o++) begin
            if (ready_held[o]) begin
                m_ready[o] <= 1'b0;
            end else if (ready_random[o]) begin
                m_ready[o] <= ($urandom_range(9) < 7);
            end else if (ready_pause[o] > 0) begin
                pause_state[o] = next_draw(pause_state[o]);
                m_ready[o] <= (pause_state[o] % 100 >= ready_pause[o]);
            end else begin
                m_ready[o] <= 1'b1;
            end
        end
    end

    // The pause pattern comes from its own xorshift generator, so that every simulator gives
    // the same cycles.
    function automatic [31:0] next_draw(input [31:0] state);
        next_draw = state ^ (state << 13);
        next_draw = next_draw ^ (next_draw >> 17);
        next_draw = next_draw ^ (next_draw << 5);
    endfunction

    // RESET WINDOW CHECKS
    // Ready and valid are sampled low from the fourth clock edge after a reset pin falls until
    // the fourth edge after it rises. Two synchronizer stages are followed by the port hold,
    // and the logic reset comes one edge after the hold.
    always @(posedge clk_core) begin
        if (core_fall >= 0 && cycle >= core_fall + HOLD_EDGES && (core_rise < 0 || cycle <= core_rise + HOLD_EDGES)) begin
            if (s_axis_tready) begin
                fail($sformatf("s_axis_tready high while the core logic is in reset (rst_core_n fell at cycle %0d, rose at %0d)",
                               core_fall, core_rise));
            end
        end
    end

    always @(posedge clk_ctl) begin
        if (ctl_fall >= 0 && ctl_cycle >= ctl_fall + HOLD_EDGES && (ctl_rise < 0 || ctl_cycle <= ctl_rise + HOLD_EDGES)) begin
            if (ctl_ack) begin
                fail("ctl_ack high while the control logic is in reset");
            end
        end
    end

    // OUTPUT CHECKERS
    function automatic bit beat_matches(input [576:0] seen, input [576:0] want);
        beat_matches = (seen[576] == want[576]) && (seen[575:512] == want[575:512]);
        for (int b = 0; b < 64; b++) begin
            if (want[512 + b] && seen[8*b +: 8] != want[8*b +: 8]) begin
                beat_matches = 1'b0;
            end
        end
    endfunction

    function automatic integer symbols_of(input [63:0] keep);
        symbols_of = 0;
        for (int b = 0; b < 64; b++) begin
            symbols_of = symbols_of + keep[b];
        end
        symbols_of = symbols_of / 4;
    endfunction

    genvar o;
    generate
        for (o = 0; o < 2; o = o + 1) begin : sink
            reg [576:0] want;
            reg         offered;                     // beat shown and not taken last cycle
            reg [576:0] offered_beat;

            initial offered = 1'b0;

            always @(posedge clk_core) begin
                if (m_ready[o]) begin
                    ready_cycles[o] = ready_cycles[o] + 1;
                end

                // a beat once shown stays until it is taken, except across a core reset
                if (judging && offered && !(core_fall >= 0 && (core_rise < 0 || cycle <= core_rise + HOLD_EDGES))) begin
                    if (!m_valid[o] || m_beat[o] != offered_beat) begin
                        fail($sformatf("m%0d beat %0d withdrawn or changed before it was taken", o, got[o]));
                    end
                end
                offered = m_valid[o] && !m_ready[o];
                offered_beat = m_beat[o];

                if (core_fall >= 0 && cycle >= core_fall + HOLD_EDGES && (core_rise < 0 || cycle <= core_rise + HOLD_EDGES)) begin
                    if (m_valid[o]) begin
                        fail($sformatf("m%0d_axis_tvalid high while the core logic is in reset", o));
                    end
                    // Beats not delivered by now are lost to the reset.
                    if (cycle == core_fall + HOLD_EDGES) begin
                        expect_total[o] = got[o];
                    end
                end

                // an unexpected beat is reported and then ignored, so later beats still line up
                if (m_valid[o] && m_ready[o] && got[o] >= expect_total[o]) begin
                    fail($sformatf("m%0d beat %0d was not expected: last %0b keep %h data %h",
                                   o, got[o], m_beat[o][576], m_beat[o][575:512], m_beat[o][511:0]));
                end else if (m_valid[o] && m_ready[o]) begin
                    want = expect_mem[o * OUT_DEPTH + got[o]];
                    if (!beat_matches(m_beat[o], want)) begin
                        fail($sformatf("m%0d beat %0d differs\n  got      last %0b keep %h data %h\n  expected last %0b keep %h data %h",
                                       o, got[o], m_beat[o][576], m_beat[o][575:512], m_beat[o][511:0],
                                       want[576], want[575:512], want[511:0]));
                    end

                    // steady window of the workload
                    if (codewords[o] >= window_first[o] && codewords[o] <= window_last[o]) begin
                        if (window_start[o] < 0) begin
                            window_start[o] = cycle;
                            ready_before[o] = ready_cycles[o] - 1;
                        end
                        window_symbols[o] = window_symbols[o] + symbols_of(m_beat[o][575:512]);
                        window_beats[o] = window_beats[o] + 1;
                        window_ready[o] = ready_cycles[o] - ready_before[o];
                        window_end[o] = cycle;
                    end
                    if (m_beat[o][576]) begin
                        codewords[o] = codewords[o] + 1;
                    end

                    got[o] = got[o] + 1;
                    if (first_out_cycle < 0) begin
                        first_out_cycle = cycle;
                    end
                    last_out_cycle = cycle;
                end
            end
        end
    endgenerate

    // VECTOR LOADING
    function automatic string phase_file(input string kind, input integer phase);
        phase_file = $sformatf("%s/%s/%s%0d.hex", vector_dir, test_name, kind, phase);
    endfunction

    function automatic bit phase_present(input integer phase);
        integer file;
        file = $fopen(phase_file("len", phase), "r");
        phase_present = (file != 0);
        if (file != 0) begin
            $fclose(file);
        end
    endfunction

    task automatic load_phase(input integer phase);
        string name;
        for (int i = 0; i < 3; i++) begin
            len_mem[i] = 32'hFFFF_FFFF;
        end
        $readmemh(phase_file("len", phase), len_mem);
        $readmemh(phase_file("regs", phase), regs_mem);
        if (len_mem[0] > IN_DEPTH || expect_total[0] + len_mem[1] > OUT_DEPTH
            || expect_total[1] + len_mem[2] > OUT_DEPTH) begin
            abort($sformatf("phase %0d vectors missing or too long for the testbench", phase));
        end

        for (int i = 0; i < IN_DEPTH; i++) begin
            in_mem[i] = '0;
        end
        if (len_mem[0] > 0) begin
            $readmemh(phase_file("in", phase), in_mem);
            $readmemh(phase_file("pad", phase), pad_mem);
        end
        pad_after = -1;
        in_count = len_mem[0];
        in_next = 0;

        for (int k = 0; k < 2; k++) begin
            name = $sformatf("%s/%s/out%0d_%0d.hex", vector_dir, test_name, phase, k);
            if (len_mem[1 + k] > 0) begin
                $readmemh(name, expect_mem, k * OUT_DEPTH + expect_total[k]);
            end
            expect_total[k] = expect_total[k] + len_mem[1 + k];
        end

        for (int i = 0; i < 8; i++) begin
            expect_regs[i] = expect_regs[i] + regs_mem[i];
        end
        $display("phase %0d: %0d input beats, %0d and %0d output beats", phase, len_mem[0], len_mem[1], len_mem[2]);
    endtask

    // CONTROL PORT MASTER
    task automatic ctl_access(input bit write, input [31:0] address, input [31:0] wdata, output [31:0] rdata);
        integer waited;
        #(HOLD);
        ctl_we = write;
        ctl_addr = address;
        ctl_wdata = wdata;
        ctl_req = 1'b1;
        waited = 0;
        do begin
            @(posedge clk_ctl);
            waited = waited + 1;
        end while (!ctl_ack && waited < CTL_WAIT);
        if (!ctl_ack) begin
            abort($sformatf("control access to %h not acknowledged", address));
        end
        rdata = ctl_rdata;
        #(HOLD);
        ctl_req = 1'b0;
        waited = 0;
        do begin
            @(posedge clk_ctl);
            waited = waited + 1;
        end while (ctl_ack && waited < CTL_WAIT);
        if (ctl_ack) begin
            abort($sformatf("control acknowledge for %h stuck high", address));
        end
    endtask

    task automatic ctl_write(input [31:0] address, input [31:0] wdata);
        reg [31:0] unused;
        ctl_access(1'b1, address, wdata, unused);
    endtask

    task automatic ctl_read(input [31:0] address, output [31:0] rdata);
        ctl_access(1'b0, address, 32'h0, rdata);
    endtask

    task automatic ctl_expect(input [31:0] address, input [31:0] mask, input [31:0] value, input string what);
        reg [31:0] rdata;
        ctl_read(address, rdata);
        if ((rdata & mask) != (value & mask)) begin
            fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, rdata, address, value, mask));
        end
    endtask

    function automatic [31:0] part(input integer index);
        part = (index + 1) << 16;
    endfunction

    function automatic [31:0] table_address(input [31:0] target, input [75:0] entry, input bit high);
        table_address = target | TABLE | {19'd0, entry[73:72], entry[71:64], high, 2'd0};
    endfunction

    // SOFTWARE SEQUENCES
    task automatic wait_core_out_of_reset;
        reg [31:0] status;
        integer polls;
        polls = 0;
        do begin
            ctl_read(CTL_PORT, status);
            polls = polls + 1;
        end while (status[0] && polls < 100);
        if (status[0]) begin
            abort("CTL_STATUS.CORE_RESET still set after the core reset was released");
        end
    endtask

    task automatic load_table;
        integer start;
        start = ctl_cycle;
        for (int i = 0; i < table_words; i++) begin
            ctl_write(table_address(BROADCAST, table_mem[i], 1'b0), table_mem[i][31:0]);
            ctl_write(table_address(BROADCAST, table_mem[i], 1'b1), table_mem[i][63:32]);
        end
        $display("table: %0d words in %0d clk_ctl cycles", table_words, ctl_cycle - start);
        for (int p = 0; p < 4; p++) begin
            ctl_expect(part(p) | STATUS, 32'h2, 32'h0, $sformatf("u_part%0d TABLE_ERROR after the table load", p));
        end
    endtask

    task automatic enable_all;
        ctl_write(BROADCAST | CTRL, 32'h1);
        ctl_write(CLUSTER | CTRL, 32'h1);
        ctl_expect(CLUSTER | CTRL, 32'h1, 32'h1, "cluster ENABLE");
        ctl_expect(BROADCAST | CTRL, 32'h1, 32'h1, "partition ENABLE by broadcast read");
    endtask

    task automatic check_counters(input string when);
        reg [31:0] value;
        reg [31:0] status;
        integer part_blocks;
        string  names [0:7];
        names = '{"BAD_HEADER_COUNT", "SHORT_PACKET_COUNT", "LONG_PACKET_COUNT", "DISCARD_COUNT",
                  "TB_COUNT", "BLOCK_COUNT", "CODEWORD_COUNT0", "CODEWORD_COUNT1"};
        for (int i = 0; i < 8; i++) begin
            ctl_expect(CLUSTER | (COUNTERS + 4 * i), 32'hFFFF_FFFF, expect_regs[i], {names[i], " ", when});
        end
        ctl_read(CLUSTER | STATUS, status);
        for (int i = 0; i < 4; i++) begin
            if (status[i] != (expect_regs[i] != sticky_base[i])) begin
                fail($sformatf("STATUS bit %0d is %0b %s with %s at %0d since its last clear",
                               i, status[i], when, names[i], expect_regs[i] - sticky_base[i]));
            end
        end
        part_blocks = 0;
        for (int p = 0; p < 4; p++) begin
            ctl_read(part(p) | PART_BLOCKS, value);
            part_blocks = part_blocks + value;
            ctl_expect(part(p) | SLOTS_USED, 32'hFFFF_FFFF, 32'h0, $sformatf("u_part%0d SLOTS_USED %s", p, when));
            ctl_expect(part(p) | STATUS, 32'h5, 32'h1, $sformatf("u_part%0d IDLE and ENCODING %s", p, when));
        end
        if (part_blocks != expect_regs[5]) begin
            fail($sformatf("partitions returned %0d blocks %s, cluster dispatched %0d", part_blocks, when, expect_regs[5]));
        end
    endtask

    // one bit at a time, so that a clear reaching the wrong bit shows
    task automatic clear_sticky;
        reg [31:0] status;
        reg [3:0]  left;
        ctl_read(CLUSTER | STATUS, status);
        left = status[3:0];
        for (int i = 0; i < 4; i++) begin
            if (left[i]) begin
                ctl_write(CLUSTER | STATUS, 32'h1 << i);
                left[i] = 1'b0;
                ctl_expect(CLUSTER | STATUS, 32'hF, {28'd0, left}, $sformatf("STATUS after clearing bit %0d", i));
            end
            sticky_base[i] = expect_regs[i];
        end
    endtask

    // STREAM DRIVER
    // The core reset of the reset_core run is applied here, from beat reset_at on, on an edge
    // that took a beat after another ready cycle, so that the input is flowing when it falls.
    // It is released together with the next beat.
    always @(posedge clk_core) begin
        // The input's skid buffer takes up to two beats while a short packet is padded, so the
        // third beat after its last comes no sooner than the padded beats allow.
        if (s_axis_tvalid && s_axis_tready && pad_check) begin
            if (pad_after >= 0) begin
                pad_after = pad_after + 1;
                if (pad_after == 3 && cycle < pad_cycle + pad_beats + 1) begin
                    fail($sformatf("third beat after a short packet taken %0d cycles after it, with %0d beats padded",
                                   cycle - pad_cycle, pad_beats));
                end
            end
            if (pad_mem[in_next] != 0) begin
                pad_cycle = cycle;
                pad_beats = pad_mem[in_next];
                pad_after = 0;
            end
        end
        if (s_axis_tvalid && s_axis_tready) begin
            in_next = in_next + 1;
        end
        ready_seen <= s_axis_tready;

        // stalled cycles from a header to the first data beat that waits for its parameters
        if (header_open && s_axis_tvalid && !s_axis_tready) begin
            header_stall = header_stall + 1;
        end
        if (s_axis_tvalid && s_axis_tready && !s_axis_tuser && header_open) begin
            header_beats = header_beats - 1;
            if (header_beats == 0 || s_axis_tlast) begin
                header_open = 1'b0;
                if (header_stall > header_worst) begin
                    header_worst = header_stall;
                end
                if (header_check && header_stall > 14) begin
                    fail($sformatf("input held %0d cycles by a header decode, more than 14", header_stall));
                end
            end
        end
        if (s_axis_tvalid && s_axis_tready && s_axis_tuser) begin
            if (headers_taken == 0) begin
                first_header_cycle = cycle;
            end
            last_header_cycle = cycle;
            headers_taken = headers_taken + 1;
        end
        if (s_axis_tvalid && s_axis_tready && s_axis_tuser && !s_axis_tlast) begin
            header_open = 1'b1;
            header_stall = 0;
            header_beats = 1 + early_rows(s_axis_tdata[20:0], s_axis_tdata[41:32]);
        end

        if (core_fall >= 0 && core_rise < 0) begin
            if (release_core) begin
                rst_core_n <= 1'b1;
                core_rise = cycle;
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= in_mem[in_next][255:0];
                s_axis_tuser <= in_mem[in_next][256];
                s_axis_tlast <= in_mem[in_next][257];
            end
        end else if (!s_axis_tvalid || s_axis_tready) begin
            if (in_go && reset_at >= 0 && in_next >= reset_at && s_axis_tvalid && s_axis_tready && ready_seen) begin
                rst_core_n <= 1'b0;
                core_fall = cycle;
                reset_at = -1;
                s_axis_tvalid <= 1'b0;
            end else if (in_go && in_next < in_count && !(in_gaps && $urandom_range(3) == 0)) begin
                if (first_in_cycle < 0) begin
                    first_in_cycle = cycle;
                end
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= in_mem[in_next][255:0];
                s_axis_tuser <= in_mem[in_next][256];
                s_axis_tlast <= in_mem[in_next][257];
            end else begin
                s_axis_tvalid <= 1'b0;
            end
        end
    end

    function automatic integer early_rows(input [20:0] size, input [9:0] rate);
        integer cap;
        cap = (rate <= 256) ? 7 : 16;
        early_rows = (size / 256 < cap) ? size / 256 : cap;
    endfunction

    task automatic send_phase;
        #(HOLD);
        in_go = 1'b1;
        while (in_next < in_count) begin
            @(posedge clk_core);
            if (in_stall > IDLE_WAIT) begin
                abort($sformatf("input stopped at beat %0d of %0d", in_next, in_count));
            end
        end
        @(posedge clk_core);
        #(HOLD);
        in_go = 1'b0;
    endtask

    function automatic bit outputs_pending(input [1:0] which);
        outputs_pending = (which[0] && got[0] < expect_total[0]) || (which[1] && got[1] < expect_total[1]);
    endfunction

    task automatic wait_outputs(input string what, input [1:0] which = 2'b11);
        integer idle;
        integer previous;
        idle = 0;
        while (outputs_pending(which) && idle < IDLE_WAIT) begin
            previous = got[0] + got[1];
            @(posedge clk_core);
            idle = (got[0] + got[1] == previous) ? idle + 1 : 0;
        end
        if (outputs_pending(which)) begin
            abort($sformatf("%s: outputs stopped at %0d of %0d and %0d of %0d beats",
                            what, got[0], expect_total[0], got[1], expect_total[1]));
        end
        // late headers, counters and stray beats settle
        repeat (200) @(posedge clk_core);
    endtask

    task automatic run_phase(input integer phase);
        load_phase(phase);
        send_phase;
        wait_outputs($sformatf("phase %0d", phase));
        $display("phase %0d done at cycle %0d", phase, cycle);
    endtask

    // CORE RESET IN MID-PACKET
    task automatic core_reset_mid_packet;
        integer last;
        wait (core_fall >= 0);
        $display("core reset before input beat %0d", in_next);

        // control port while the core is in reset
        repeat (5) @(posedge clk_ctl);
        ctl_expect(CTL_PORT, 32'h1, 32'h1, "CTL_STATUS.CORE_RESET during the core reset");
        ctl_expect(CLUSTER | (COUNTERS + 16), 32'hFFFF_FFFF, 32'h0, "TB_COUNT read during the core reset");
        ctl_expect(part(2) | SLOTS_USED, 32'hFFFF_FFFF, 32'h0, "SLOTS_USED read during the core reset");
        ctl_write(CLUSTER | CTRL, 32'h0);
        ctl_write(table_address(BROADCAST, table_mem[0], 1'b0), ~table_mem[0][31:0]);
        ctl_write(table_address(BROADCAST, table_mem[0], 1'b1), ~table_mem[0][63:32]);
        ctl_expect(CTL_PORT, 32'h3, 32'h3, "CTL_STATUS.DROPPED after accesses during the core reset");
        ctl_write(CTL_PORT, 32'h2);
        ctl_expect(CTL_PORT, 32'h3, 32'h1, "CTL_STATUS after clearing DROPPED");

        // the rest of the interrupted packet is discarded
        last = in_next;
        while (last < in_count - 1 && !in_mem[last][257]) begin
            last = last + 1;
        end
        discarded_after_reset = last - in_next + 1;
        for (int i = 0; i < 8; i++) begin
            expect_regs[i] = 0;
        end
        for (int i = 0; i < 4; i++) begin
            sticky_base[i] = 0;
        end
        expect_regs[3] = discarded_after_reset;

        // release with a stream beat and a control access in the first cycle after
        release_core = 1'b1;
        wait (core_rise >= 0);
        ctl_expect(CLUSTER | (COUNTERS + 16), 32'hFFFF_FFFF, 32'h0, "TB_COUNT read just after the core reset");
        repeat (4) @(posedge clk_ctl);
        ctl_expect(CTL_PORT, 32'h1, 32'h0, "CTL_STATUS.CORE_RESET soon after the core reset");
        ctl_write(CTL_PORT, 32'h2);
        ctl_expect(CTL_PORT, 32'h3, 32'h0, "CTL_STATUS after the core reset");
        ctl_expect(CLUSTER | CTRL, 32'h1, 32'h0, "cluster ENABLE after the core reset");
        ctl_expect(BROADCAST | CTRL, 32'h1, 32'h0, "partition ENABLE after the core reset");

        // tables survive the core reset, and the write during it was not carried out
        for (int p = 0; p < 4; p += 3) begin
            ctl_expect(table_address(part(p), table_mem[0], 1'b0), 32'hFFFF_FFFF, table_mem[0][31:0],
                       $sformatf("u_part%0d table low half after the core reset", p));
            ctl_expect(table_address(part(p), table_mem[0], 1'b1), 32'hFFFF_FFFF, table_mem[0][63:32],
                       $sformatf("u_part%0d table high half after the core reset", p));
        end
        enable_all;
    endtask

    // CONTROL RESET DURING AN ACCESS
    task automatic ctl_reset_during_access;
        @(posedge clk_ctl);
        $display("control reset during a broadcast write");
        #(HOLD);
        ctl_we = 1'b1;
        ctl_addr = BROADCAST | CTRL;
        ctl_wdata = 32'h1;
        ctl_req = 1'b1;
        @(posedge clk_ctl);
        ctl_fall = ctl_cycle;
        #(HOLD);
        rst_ctl_n = 1'b0;
        ctl_req = 1'b0;
        repeat (6) @(posedge clk_ctl);
        ctl_rise = ctl_cycle;
        #(HOLD);
        rst_ctl_n = 1'b1;
        ctl_expect(part(0) | CTRL, 32'h1, 32'h1, "u_part0 ENABLE read just after the control reset");
        ctl_expect(CTL_PORT, 32'h3, 32'h0, "CTL_STATUS after the control reset");
        ctl_expect(CLUSTER | CTRL, 32'h1, 32'h1, "cluster ENABLE after the control reset");
    endtask

    // CORE RESET DURING A READ
    // rst_core_n falls offset ns after ctl_req rises and is held for six clk_ctl cycles. The
    // read must return the value, or 0 with CTL_STATUS.DROPPED set.
    task automatic read_across_core_reset(input [31:0] address, input [31:0] value, input integer offset,
                                          inout integer answered, inout integer dropped);
        reg [31:0] rdata;
        reg [31:0] status;
        integer polls;
        fork
            ctl_read(address, rdata);
            begin
                #(HOLD + offset);
                rst_core_n = 1'b0;
                repeat (6) @(posedge clk_ctl);
                #(HOLD);
                rst_core_n = 1'b1;
            end
        join

        // the last poll also gives DROPPED
        polls = 0;
        do begin
            ctl_read(CTL_PORT, status);
            polls = polls + 1;
        end while (status[0] && polls < 100);
        if (status[0]) begin
            abort("CTL_STATUS.CORE_RESET still set after the core reset was released");
        end

        if (rdata == value && !status[1]) begin
            answered = answered + 1;
        end else if (rdata == 32'h0 && status[1]) begin
            dropped = dropped + 1;
        end else begin
            fail($sformatf("read of %h with rst_core_n falling %0d ns after the request returned %h, DROPPED %0b",
                           address, offset, rdata, status[1]));
        end
        if (status[1]) begin
            ctl_write(CTL_PORT, 32'h2);
        end
    endtask

    // RUNS
    task automatic run_workload;
        real rate [0:1];
        real lowest;
        reg [31:0] value;
        reg [31:0] last;
        integer longest;
        load_phase(0);
        for (int k = 0; k < 2; k++) begin
            window_last[k] = -2;
            for (int i = 0; i < expect_total[k]; i++) begin
                window_last[k] = window_last[k] + expect_mem[k * OUT_DEPTH + i][576];
            end
            if (window_last[k] < 1) begin
                abort($sformatf("workload gives m%0d too few codewords for a steady window", k));
            end
        end
        send_phase;
        $display("input: %0d beats in %0d cycles, %0d of them with s_axis_tready low",
                 in_count, cycle - first_in_cycle, in_waits);
        $display("first header held the input for %0d cycles", first_stall);
        if (first_stall > 14) begin
            fail($sformatf("input held %0d cycles after the first header, more than 14", first_stall));
        end
        wait_outputs("workload");

        for (int k = 0; k < 2; k++) begin
            rate[k] = window_symbols[k] * 1.0 / (window_end[k] - window_start[k] + 1);
            $display("m%0d: %0d symbols in cycles %0d to %0d, %0.3f per cycle",
                     k, window_symbols[k], window_start[k], window_end[k], rate[k]);
        end
        lowest = (rate[0] < rate[1]) ? rate[0] : rate[1];
        $display("FIGURE symbols_per_cycle %0.3f", lowest);
        $display("first output beat %0d cycles after the first input beat", first_out_cycle - first_in_cycle);
        $display("FIGURE cycles %0d", last_out_cycle - first_in_cycle + 1);
        if (lowest < 16.0) begin
            fail($sformatf("symbols per cycle %0.3f below 16", lowest));
        end

        longest = 0;
        for (int p = 0; p < 4; p++) begin
            ctl_read(part(p) | ENC_CYCLES_MAX, value);
            ctl_read(part(p) | ENC_CYCLES_LAST, last);
            $display("u_part%0d ENC_CYCLES_MAX %0d, ENC_CYCLES_LAST %0d", p, value, last);
            if (last == 0 || last > value) begin
                fail($sformatf("u_part%0d ENC_CYCLES_LAST %0d outside 1 to ENC_CYCLES_MAX", p, last));
            end
            if (value > longest) begin
                longest = value;
            end
        end
        $display("FIGURE encode_cycles %0d", longest);
        if (longest == 0 || longest > 128) begin
            fail($sformatf("encode cycles %0d outside 1 to 128", longest));
        end
        check_counters("after the workload");
    endtask

    // One code block per packet, with I_LBRM set or clear in each phase's first header, and as
    // many phases as the vectors hold. The single_blocks_rv run takes its phases from
    // tests/cases/open, with rv sequences other than 0. The input is offered every cycle and both
    // outputs are always ready. The input's steady pace, from the first header of a phase to its
    // last, must feed each output at least 16 symbols per cycle. Each output must then give 16
    // symbols per cycle from the first beat of its tenth codeword in the phase to the last beat of
    // its second-to-last. The window leaves out the start-up after the idle input, in which an
    // encode can overlap its partition's own return.
    task automatic run_single_blocks;
        real    floor_rate;
        real    pace;
        real    fed [0:1];
        real    rate [0:1];
        integer phase_symbols [0:1];
        integer phase_waits;
        floor_rate = 16.0;
        for (int phase = 0; phase_present(phase); phase++) begin
            load_phase(phase);
            for (int k = 0; k < 2; k++) begin
                phase_symbols[k] = 0;
                window_first[k] = codewords[k] + 9;
                window_last[k] = codewords[k] - 2;
                for (int i = got[k]; i < expect_total[k]; i++) begin
                    phase_symbols[k] = phase_symbols[k] + symbols_of(expect_mem[k * OUT_DEPTH + i][575:512]);
                    window_last[k] = window_last[k] + expect_mem[k * OUT_DEPTH + i][576];
                end
                if (window_last[k] < window_first[k]) begin
                    abort($sformatf("phase %0d gives m%0d too few codewords for a steady window", phase, k));
                end
                window_start[k] = -1;
                window_end[k] = -1;
                window_symbols[k] = 0;
            end

            // input pace
            phase_waits = in_waits;
            headers_taken = 0;
            send_phase;
            if (headers_taken < 4) begin
                abort($sformatf("phase %0d has %0d packets, too few for a steady pace", phase, headers_taken));
            end
            pace = (last_header_cycle - first_header_cycle) * 1.0 / (headers_taken - 1);
            for (int k = 0; k < 2; k++) begin
                fed[k] = phase_symbols[k] / (pace * headers_taken);
            end
            $display("phase %0d input: %0d packets, one every %0.2f cycles, s_axis_tready low in %0d cycles",
                     phase, headers_taken, pace, in_waits - phase_waits);
            $display("phase %0d input feeds %0.3f symbols per cycle to m0 and %0.3f to m1", phase, fed[0], fed[1]);
            for (int k = 0; k < 2; k++) begin
                if (fed[k] < floor_rate) begin
                    fail($sformatf("phase %0d: input feeds m%0d %0.3f symbols per cycle, below %0.1f",
                                   phase, k, fed[k], floor_rate));
                end
            end

            wait_outputs($sformatf("phase %0d", phase));
            for (int k = 0; k < 2; k++) begin
                rate[k] = window_symbols[k] * 1.0 / (window_end[k] - window_start[k] + 1);
                $display("phase %0d m%0d: %0d symbols in cycles %0d to %0d, %0.3f per cycle",
                         phase, k, window_symbols[k], window_start[k], window_end[k], rate[k]);
                if (rate[k] < 16.0) begin
                    fail($sformatf("phase %0d: m%0d gives %0.3f symbols per cycle, below 16", phase, k, rate[k]));
                end
            end
            check_counters($sformatf("after single_blocks phase %0d", phase));
        end
    endtask

    // Each phase is measured over the steady window of the workload, from the first beat of an
    // output's second codeword to the last beat of its second-to-last, on every output with at
    // least three codewords in the phase. The input is offered in every cycle, so codewords wait
    // for the output throughout that window, and it must give a beat in every cycle in which its
    // tready is high. The data check holds every beat but a codeword's last to 16 symbols. In
    // the phase paused_phase, m0_axis_tready is held low in pause percent of cycles, at random.
    task automatic run_rates(input integer phases, input integer paused_phase, input integer pause);
        integer first [0:1];
        integer idle;
        integer longest;
        reg [31:0] value;
        pause_state[0] = 32'd2463534242;
        for (int phase = 0; phase < phases; phase++) begin
            ready_pause[0] = (phase == paused_phase) ? pause : 0;
            for (int k = 0; k < 2; k++) begin
                first[k] = expect_total[k];
                codewords[k] = 0;
                window_start[k] = -1;
                window_end[k] = -1;
                window_symbols[k] = 0;
                window_beats[k] = 0;
                window_ready[k] = 0;
            end
            load_phase(phase);
            for (int k = 0; k < 2; k++) begin
                window_last[k] = -2;
                for (int i = first[k]; i < expect_total[k]; i++) begin
                    window_last[k] = window_last[k] + expect_mem[k * OUT_DEPTH + i][576];
                end
            end
            send_phase;
            wait_outputs($sformatf("phase %0d", phase));

            for (int k = 0; k < 2; k++) begin
                if (window_last[k] < 1) begin
                    continue;
                end
                idle = window_ready[k] - window_beats[k];
                $display("m%0d phase %0d: %0d beats, %0d symbols in cycles %0d to %0d, tready high in %0d, %0d of those without a beat, %0.3f symbols per ready cycle",
                         k, phase, window_beats[k], window_symbols[k], window_start[k], window_end[k],
                         window_ready[k], idle, window_symbols[k] * 1.0 / window_ready[k]);
                if (idle > 0) begin
                    fail($sformatf("m%0d phase %0d: no beat in %0d of %0d cycles with tready high (%0.3f symbols per cycle)",
                                   k, phase, idle, window_ready[k], window_symbols[k] * 1.0 / window_ready[k]));
                end
            end
        end
        ready_pause[0] = 0;

        longest = 0;
        for (int p = 0; p < 4; p++) begin
            ctl_read(part(p) | ENC_CYCLES_MAX, value);
            if (value > longest) begin
                longest = value;
            end
        end
        $display("longest encode %0d cycles", longest);
        if (longest == 0 || longest > 128) begin
            fail($sformatf("encode cycles %0d outside 1 to 128", longest));
        end
        check_counters("after the rate runs");
    endtask

    task automatic run_table;
        reg [31:0] low;
        reg [31:0] high;
        integer pick;
        if (table_words != 1024) begin
            fail($sformatf("full table has %0d words, expected 1024", table_words));
        end
        // read back a spread of words from every partition
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 4; k++) begin
                pick = (k * 341 + p * 97) % table_words;
                ctl_read(table_address(part(p), table_mem[pick], 1'b0), low);
                ctl_read(table_address(part(p), table_mem[pick], 1'b1), high);
                if ({high, low} != table_mem[pick][63:0]) begin
                    fail($sformatf("u_part%0d table lane %0d word %0d reads %h, loaded %h", p,
                                   table_mem[pick][73:72], table_mem[pick][71:64], {high, low}, table_mem[pick][63:0]));
                end
            end
        end
        enable_all;
        run_phase(0);
        check_counters("after every base graph and set");

        // every reachable lifting size of base graph 1, then of base graph 2
        ready_random = 2'b11;
        in_gaps = 1'b1;
        run_phase(1);
        check_counters("after the base graph 1 sizes");
        run_phase(2);
        check_counters("after the base graph 2 sizes");
    endtask

    // ENABLE CLEARED IN MID-TRAFFIC
    task automatic pause_traffic;
        integer taken;
        reg [31:0] status;
        wait (in_next >= in_count / 3);
        @(posedge clk_ctl);
        ctl_write(CLUSTER | CTRL, 32'h0);
        repeat (4) @(posedge clk_core);
        taken = in_next;
        repeat (300) begin
            @(posedge clk_core);
            if (s_axis_tready) begin
                fail("s_axis_tready high after the cluster ENABLE was cleared");
            end
        end
        if (in_next != taken) begin
            fail($sformatf("%0d input beats taken after the cluster ENABLE was cleared", in_next - taken));
        end

        // partitions finish the block in hand and hold the rest
        ctl_write(BROADCAST | CTRL, 32'h0);
        repeat (1000) @(posedge clk_core);
        for (int p = 0; p < 4; p++) begin
            ctl_expect(part(p) | STATUS, 32'h4, 32'h0, $sformatf("u_part%0d ENCODING 1000 cycles after its ENABLE was cleared", p));
        end
        ctl_write(BROADCAST | CTRL, 32'h1);
        ctl_write(CLUSTER | CTRL, 32'h1);
    endtask

    task automatic run_limits_paused;
        ready_random = 2'b11;
        in_gaps = 1'b1;
        load_phase(0);
        fork
            send_phase;
            pause_traffic;
        join
        wait_outputs("phase 0");
        check_counters("after the limits with a pause");
    endtask

    task automatic run_hold;
        // output 1 held while output 0 runs
        ready_held = 2'b10;
        load_phase(0);
        send_phase;
        wait_outputs("m0 with m1 held", 2'b01);

        // Hold m0 as well and fill both pairs until the input stops. The case gives blocks that
        // return more beats than the buffers behind a partition hold, so every block sent stays
        // in its partition and SLOTS_USED reaches 15 in all four.
        ready_held = 2'b11;
        load_phase(1);
        fork
            send_phase;
            begin
                while (in_stall < 3000 && in_next < in_count) begin
                    @(posedge clk_core);
                end
                if (in_next >= in_count) begin
                    fail("input never stopped while both outputs were held, so the slots were not filled");
                end else begin
                    $display("input stopped at beat %0d of %0d", in_next, in_count);
                end
                @(posedge clk_ctl);
                for (int p = 0; p < 4; p++) begin
                    ctl_expect(part(p) | SLOTS_USED, 32'hFFFF_FFFF, 32'd15, $sformatf("u_part%0d SLOTS_USED with both outputs held", p));
                    ctl_expect(part(p) | STATUS, 32'h1, 32'h0, $sformatf("u_part%0d IDLE with both outputs held", p));
                end
                ready_held = 2'b00;
                ready_random = 2'b11;
            end
        join
        wait_outputs("phase 1");

        in_gaps = 1'b1;
        run_phase(2);
        check_counters("after the held output");
    endtask

    task automatic run_reset_core;
        load_phase(0);
        // interrupt the last packet of the phase a few beats after its header
        reset_at = -1;
        for (int i = 0; i < in_count; i++) begin
            if (in_mem[i][256]) begin
                reset_at = i + 12;
            end
        end
        if (reset_at < 0 || reset_at >= in_count - 1) begin
            abort("reset_core phase 0 has no packet long enough to interrupt");
        end
        fork
            send_phase;
            core_reset_mid_packet;
        join
        repeat (200) @(posedge clk_core);
        $display("m0 kept %0d and m1 kept %0d beats before the reset; %0d input beats discarded after it",
                 got[0], got[1], discarded_after_reset);
        @(posedge clk_ctl);
        for (int p = 0; p < 4; p++) begin
            ctl_expect(part(p) | SLOTS_USED, 32'hFFFF_FFFF, 32'h0, $sformatf("u_part%0d SLOTS_USED after the core reset", p));
            ctl_expect(part(p) | ENC_CYCLES_MAX, 32'hFFFF_FFFF, 32'h0, $sformatf("u_part%0d ENC_CYCLES_MAX after the core reset", p));
        end
        run_phase(1);
        check_counters("after the core reset");
    endtask

    task automatic run_reset_ctl;
        load_phase(0);
        fork
            send_phase;
            begin
                wait (in_next >= in_count / 3);
                ctl_reset_during_access;
            end
        join
        wait_outputs("phase 0");
        check_counters("after the control reset");
    endtask

    // The fall sweeps 0 to 71 ns, with table reads at even and cluster register reads at odd
    // times. The schedule tables survive a core reset, so the table word reads the same in every
    // round. The cluster's ENABLE is cleared by each reset and set again before its next read.
    task automatic run_reset_read;
        localparam [63:0] WORD = 64'hE6BD_4017_1C93_A5F2;
        reg [75:0] entry;
        integer answered [0:1];
        integer dropped [0:1];
        ctl_write(BROADCAST | CTRL, 32'h0);
        for (int lane = 0; lane < 4; lane++) begin
            entry = {2'(lane), 8'd254, WORD};
            ctl_write(table_address(BROADCAST, entry, 1'b0), WORD[31:0]);
            ctl_write(table_address(BROADCAST, entry, 1'b1), WORD[63:32]);
        end

        for (int k = 0; k < 2; k++) begin
            answered[k] = 0;
            dropped[k] = 0;
        end
        for (int offset = 0; offset < 72; offset++) begin
            if (offset % 2 == 0) begin
                entry = {2'(offset / 2 % 4), 8'd254, WORD};
                read_across_core_reset(table_address(part(offset / 8 % 4), entry, 1'b1), WORD[63:32], offset,
                                       answered[0], dropped[0]);
            end else begin
                ctl_write(CLUSTER | CTRL, 32'h1);
                read_across_core_reset(CLUSTER | CTRL, 32'h1, offset, answered[1], dropped[1]);
            end
        end
        $display("table reads across a core reset: %0d answered, %0d dropped, %0d wrong",
                 answered[0], dropped[0], 36 - answered[0] - dropped[0]);
        $display("cluster register reads across a core reset: %0d answered, %0d dropped, %0d wrong",
                 answered[1], dropped[1], 36 - answered[1] - dropped[1]);
    endtask

    task automatic run_errors;
        reg [31:0] value;
        reg [75:0] entry;
        pad_check = 1'b1;
        for (int phase = 0; phase < 3; phase++) begin
            in_gaps = (phase == 2);

            // Only phase 0 is held to the decode bound. Elsewhere gaps, full slots and staging
            // buffers also hold the input after a header.
            header_check = (phase == 0);
            run_phase(phase);
            check_counters($sformatf("after errors phase %0d", phase));
            clear_sticky;
        end

        // targets with nothing behind them
        ctl_write(32'h0005_0000, 32'hFFFF_FFFF);
        ctl_expect(32'h0005_0000, 32'hFFFF_FFFF, 32'h0, "read of target 5");
        ctl_expect(32'h000D_0004, 32'hFFFF_FFFF, 32'h0, "read of target 13");
        ctl_expect(CLUSTER | CTRL, 32'h1, 32'h1, "cluster ENABLE after writes to empty targets");

        // table access refused while enabled
        entry = table_mem[0];
        ctl_write(table_address(part(1), entry, 1'b0), ~entry[31:0]);
        ctl_write(table_address(part(1), entry, 1'b1), ~entry[63:32]);
        ctl_expect(table_address(part(1), entry, 1'b0), 32'hFFFF_FFFF, 32'h0, "table read while enabled");
        ctl_expect(part(1) | STATUS, 32'h2, 32'h2, "u_part1 TABLE_ERROR after a refused table access");
        ctl_expect(part(0) | STATUS, 32'h2, 32'h0, "u_part0 TABLE_ERROR beside a refused access in u_part1");
        ctl_write(part(1) | CTRL, 32'h0);
        ctl_expect(part(1) | STATUS, 32'h4, 32'h0, "u_part1 ENCODING after disable");
        ctl_expect(table_address(part(1), entry, 1'b0), 32'hFFFF_FFFF, entry[31:0], "table low half after a refused write");
        ctl_expect(table_address(part(1), entry, 1'b1), 32'hFFFF_FFFF, entry[63:32], "table high half after a refused write");
        ctl_write(part(1) | STATUS, 32'h2);
        ctl_expect(part(1) | STATUS, 32'h2, 32'h0, "u_part1 TABLE_ERROR after write 1 to clear");
        ctl_write(part(1) | CTRL, 32'h1);

        // encode cycle register cleared by any write
        ctl_read(part(0) | ENC_CYCLES_MAX, value);
        if (value == 0) begin
            fail("u_part0 ENC_CYCLES_MAX is 0 after encoding blocks");
        end
        ctl_write(part(0) | ENC_CYCLES_MAX, 32'h0);
        ctl_expect(part(0) | ENC_CYCLES_MAX, 32'hFFFF_FFFF, 32'h0, "u_part0 ENC_CYCLES_MAX after a write");
    endtask

    // Short packets end in every position of a block: early and late in block 0, on a block's
    // last or first row and one beat short of the packet. The phases add input gaps and then
    // random output ready, so that the padding also waits for staging-buffer rows.
    task automatic run_short;
        pad_check = 1'b1;
        for (int phase = 0; phase < 3; phase++) begin
            in_gaps = (phase > 0);
            ready_random = (phase == 2) ? 2'b11 : 2'b00;
            run_phase(phase);
            check_counters($sformatf("after short_packets phase %0d", phase));
            clear_sticky;
        end
        ready_random = 2'b00;
        in_gaps = 1'b0;
        pad_check = 1'b0;
    endtask

    // Base graph 1 blocks with rows of nearly a whole circular buffer, so that an interleaver
    // row start plus the row length reaches 128 columns before it is reduced modulo N_cb.
    task automatic run_row_starts;
        run_phase(0);
        check_counters("after the row starts");
    endtask

    // MAIN SEQUENCE
    initial begin
        rst_core_n = 1'b0;
        rst_ctl_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        ctl_req = 1'b0;
        ctl_we = 1'b0;
        ctl_addr = '0;
        ctl_wdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        m_ready = 2'b00;
        ready_random = 2'b00;
        ready_held = 2'b11;
        cycle = 0;
        ctl_cycle = 0;
        errors = 0;
        in_count = 0;
        in_next = 0;
        in_gaps = 1'b0;
        in_go = 1'b0;
        pad_check = 1'b0;
        pad_after = -1;
        release_core = 1'b0;
        ready_seen = 1'b0;
        judging = 1'b0;
        in_stall = 0;
        in_waits = 0;
        first_stall = -1;
        header_check = 1'b0;
        header_open = 1'b0;
        header_stall = 0;
        header_beats = 0;
        header_worst = 0;
        headers_taken = 0;
        first_header_cycle = -1;
        last_header_cycle = -1;
        reset_at = -1;
        discarded_after_reset = 0;
        core_fall = -1;
        core_rise = -1;
        ctl_fall = -1;
        ctl_rise = -1;
        first_in_cycle = -1;
        first_out_cycle = -1;
        last_out_cycle = -1;
        for (int k = 0; k < 2; k++) begin
            expect_total[k] = 0;
            got[k] = 0;
            codewords[k] = 0;
            window_first[k] = 1;
            window_last[k] = -1;
            window_start[k] = -1;
            window_end[k] = -1;
            window_symbols[k] = 0;
            window_beats[k] = 0;
            window_ready[k] = 0;
            ready_cycles[k] = 0;
            ready_before[k] = 0;
            ready_pause[k] = 0;
            pause_state[k] = 32'd1;
        end
        for (int i = 0; i < 8; i++) begin
            expect_regs[i] = 0;
        end
        for (int i = 0; i < 4; i++) begin
            sticky_base[i] = 0;
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("vectors=%s", vector_dir)) begin
            vector_dir = "build/bench";
        end
        $display("run %s from %s/%s", test_name, vector_dir, test_name);

        table_len_mem[0] = 32'hFFFF_FFFF;
        $readmemh({vector_dir, "/", test_name, "/tbl_len.hex"}, table_len_mem);
        table_words = table_len_mem[0];
        if (table_words > 1024) begin
            abort("table vectors missing or longer than 1024 words");
        end
        if (table_words > 0) begin
            $readmemh({vector_dir, "/", test_name, "/tbl.hex"}, table_mem);
        end

        // both resets for eight clk_ctl cycles, released at their own edges
        repeat (8) @(posedge clk_ctl);
        @(posedge clk_core);
        #(HOLD);
        rst_core_n = 1'b1;
        @(posedge clk_ctl);
        #(HOLD);
        rst_ctl_n = 1'b1;
        @(posedge clk_ctl);

        // outputs are judged only once reset has acted
        wait_core_out_of_reset;
        judging = 1'b1;
        ready_held = 2'b00;
        ctl_expect(CTL_PORT, 32'h3, 32'h0, "CTL_STATUS after power-on reset");
        load_table;
        if (test_name != "table") begin
            enable_all;
        end

        case (test_name)
            "workload":    run_workload;
            "table":       run_table;
            "limits_blocks": run_limits_paused;
            "limits_hold": run_hold;
            "reset_core":  run_reset_core;
            "reset_ctl":   run_reset_ctl;
            "reset_read":  run_reset_read;
            "errors":      run_errors;
            "short_packets": run_short;
            "row_starts":  run_row_starts;
            "single_blocks": run_single_blocks;
            "single_blocks_rv": run_single_blocks;
            "rates":       run_rates(4, 3, 3);
            default:       abort({"unknown test ", test_name});
        endcase

        // nothing more may appear on the outputs
        repeat (500) @(posedge clk_core);
        $display("longest input stall after a header %0d cycles", header_worst);
        finish_run;
    end

endmodule
