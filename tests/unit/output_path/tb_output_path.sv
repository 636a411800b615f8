module tb_output_path;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg hold = 1'b1;
    always #5 clk = ~clk;

    string  dir;
    integer valid_percent;
    integer ready_percent;
    integer order_file;
    integer ret_file [0:1];
    integer expect_file;
    integer count_file;
    integer expected_beats;
    integer expected_codewords;
    integer expected_blocks [0:1];
    integer expected_symbols;
    integer status;

    // DUT
    reg          ord_valid;
    wire         ord_ready;
    reg  [57:0]  ord_word;
    wire [1:0]   credit_return;
    reg  [1:0]   ret_valid;
    wire [1:0]   ret_ready;
    reg  [128:0] ret_word [0:1];
    wire         m_axis_tvalid;
    reg          m_axis_tready;
    wire [511:0] m_axis_tdata;
    wire [63:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         codeword_done;

    output_path dut (
        .clk           (clk),
        .rst           (rst),
        .port_hold     (hold),
        .ord_valid     (ord_valid),
        .ord_ready     (ord_ready),
        .ord_part      (ord_word[0]),
        .ord_e         (ord_word[20:1]),
        .ord_qm        (ord_word[24:21]),
        .ord_first     (ord_word[25]),
        .ord_last      (ord_word[26]),
        .ord_cinit     (ord_word[57:27]),
        .credit_return (credit_return),
        .ret_valid     (ret_valid),
        .ret_ready     (ret_ready),
        .ret_data      ({ret_word[1][127:0], ret_word[0][127:0]}),
        .ret_last      ({ret_word[1][128], ret_word[0][128]}),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .codeword_done (codeword_done)
    );

    // SETUP
    initial begin
        if (!$value$plusargs("dir=%s", dir)) dir = ".";
        if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
        open_files();
        count_file  = $fopen({dir, "/counts.txt"}, "r");
        status = $fscanf(count_file, "%d %d %d %d %d", expected_beats, expected_codewords,
                         expected_blocks[0], expected_blocks[1], expected_symbols);
        if (status != 5) $fatal(1, "cannot read %s/counts.txt", dir);
        repeat (8) @(posedge clk);
        rst = 1'b0;
        hold = 1'b0;
    end

    task open_files;
        begin
            order_file  = $fopen({dir, "/orders.hex"}, "r");
            ret_file[0] = $fopen({dir, "/ret0.hex"}, "r");
            ret_file[1] = $fopen({dir, "/ret1.hex"}, "r");
            expect_file = $fopen({dir, "/expect.hex"}, "r");
        end
    endtask

    task close_files;
        begin
            $fclose(order_file);
            $fclose(ret_file[0]);
            $fclose(ret_file[1]);
            $fclose(expect_file);
        end
    endtask

    // ORDER SOURCE
    reg [57:0] order_next;
    always @(posedge clk) begin
        if (rst) begin
            ord_valid <= 1'b0;
        end else if (!ord_valid || ord_ready) begin
            ord_valid <= 1'b0;
            if (($urandom % 100) < valid_percent) begin
                if ($fscanf(order_file, "%h", order_next) == 1) begin
                    ord_word  <= order_next;
                    ord_valid <= 1'b1;
                end
            end
        end
    end

    // RETURN SOURCES
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_source
            reg [128:0] beat_next;
            always @(posedge clk) begin
                if (rst) begin
                    ret_valid[p] <= 1'b0;
                end else if (!ret_valid[p] || ret_ready[p]) begin
                    ret_valid[p] <= 1'b0;
                    if (($urandom % 100) < valid_percent) begin
                        if ($fscanf(ret_file[p], "%h", beat_next) == 1) begin
                            ret_word[p]  <= beat_next;
                            ret_valid[p] <= 1'b1;
                        end
                    end
                end
            end
        end
    endgenerate

    // SINK AND CHECKS
    integer cycle = 0;
    integer beats = 0;
    integer symbols = 0;
    integer errors = 0;
    integer first_cycle = -1;
    integer last_cycle = 0;
    integer done_count = 0;
    integer credits [0:1];
    reg [517:0] expected;
    reg [63:0]  keep_expected;
    integer kept;
    integer s;

    initial begin
        credits[0] = 0;
        credits[1] = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        m_axis_tready <= ($urandom % 100) < ready_percent;
        if (rst) begin
            done_count <= 0;
            credits[0] <= 0;
            credits[1] <= 0;
            beats = 0;
            symbols = 0;
            first_cycle = -1;
        end else begin
            if (codeword_done) done_count <= done_count + 1;
            if (credit_return[0]) credits[0] <= credits[0] + 1;
            if (credit_return[1]) credits[1] <= credits[1] + 1;
        end

        if (!rst && $isunknown({ord_ready, ret_ready, credit_return, m_axis_tvalid, codeword_done})) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors = errors + 1;
        end

        if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tkeep})) begin
            $display("ERROR cycle %0d: unknown tlast or tkeep", cycle);
            errors = errors + 1;
        end

        if (hold && m_axis_tvalid) begin
            $display("ERROR cycle %0d: m_axis_tvalid during reset", cycle);
            errors = errors + 1;
        end

        if (!rst && m_axis_tvalid && m_axis_tready) begin
            if ($fscanf(expect_file, "%h", expected) != 1) begin
                $display("ERROR beat %0d: more beats than expected", beats);
                errors = errors + 1;
            end else begin
                kept = expected[516:512];
                keep_expected = 64'd0;
                for (s = 0; s < kept; s = s + 1) keep_expected[4*s +: 4] = 4'hf;
                if (m_axis_tkeep !== keep_expected || m_axis_tlast !== expected[517]) begin
                    $display("ERROR beat %0d: keep %h last %b, expected keep %h last %b", beats,
                             m_axis_tkeep, m_axis_tlast, keep_expected, expected[517]);
                    errors = errors + 1;
                end
                for (s = 0; s < kept; s = s + 1) begin
                    if (m_axis_tdata[32*s +: 32] !== expected[32*s +: 32]) begin
                        if (errors < 20) begin
                            $display("ERROR beat %0d symbol %0d: %h, expected %h", beats, s,
                                     m_axis_tdata[32*s +: 32], expected[32*s +: 32]);
                        end
                        errors = errors + 1;
                    end
                end
                symbols = symbols + kept;
            end
            if (first_cycle < 0) first_cycle = cycle;
            last_cycle = cycle;
            beats = beats + 1;
        end
    end

    // LATENCY
    integer first_return = -1;
    always @(posedge clk) begin
        if (rst) first_return = -1;
        else if (first_return < 0 && (ret_valid & ret_ready) != 2'b00) first_return = cycle;
    end

    // COVERAGE
    integer merges = 0;
    integer lone_tails = 0;
    integer joined_tails = 0;
    integer stalled = 0;
    always @(posedge clk) begin
        if (!rst) begin
            if (dut.u_collector.merge) merges = merges + 1;
            if (dut.u_collector.block_end && !dut.u_collector.merge && dut.u_collector.current_tail != 8'd128)
                lone_tails = lone_tails + 1;
            if (dut.u_symbol_gearbox.beat_move && dut.u_symbol_gearbox.tail_beat &&
                dut.u_symbol_gearbox.converter_fill > dut.u_symbol_gearbox.tail_span)
                joined_tails = joined_tails + 1;
            if (m_axis_tvalid && !m_axis_tready) stalled = stalled + 1;
        end
    end

    // END OF RUN
    // A reset in mid-traffic restarts every stream from the top of its file.
    integer limit;
    integer reset_at;
    initial begin
        if (!$value$plusargs("limit=%d", limit)) limit = 2000000;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
        wait (!rst);
        if (reset_at > 0) begin
            while (cycle < reset_at) @(posedge clk);
            $display("reset at cycle %0d after %0d beats", reset_at, beats);
            hold = 1'b1;
            @(posedge clk);
            rst = 1'b1;
            repeat (4) @(posedge clk);
            close_files();
            open_files();
            rst = 1'b0;
            hold = 1'b0;
        end
        while (beats < expected_beats && cycle < limit) @(posedge clk);
        repeat (20) @(posedge clk);
        if (beats != expected_beats) begin
            $display("ERROR %0d beats of %0d after %0d cycles", beats, expected_beats, cycle);
            errors = errors + 1;
        end
        if (symbols != expected_symbols) begin
            $display("ERROR %0d symbols kept, expected %0d", symbols, expected_symbols);
            errors = errors + 1;
        end
        if (done_count != expected_codewords) begin
            $display("ERROR %0d codeword_done pulses, expected %0d", done_count, expected_codewords);
            errors = errors + 1;
        end
        if (credits[0] != expected_blocks[0] || credits[1] != expected_blocks[1]) begin
            $display("ERROR credits %0d %0d, expected %0d %0d", credits[0], credits[1],
                     expected_blocks[0], expected_blocks[1]);
            errors = errors + 1;
        end
        $display("merged tails %0d, lone tails %0d, codeword tails followed in one buffer %0d, stalled cycles %0d",
                 merges, lone_tails, joined_tails, stalled);
        $display("first return beat to first symbol beat %0d cycles", first_cycle - first_return);
        $display("beats %0d symbols %0d cycles %0d symbols_per_cycle %0.3f",
                 beats, symbols, last_cycle - first_cycle + 1,
                 symbols * 1.0 / (last_cycle - first_cycle + 1));
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
