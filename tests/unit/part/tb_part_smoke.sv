// Smoke test of one partition: table load, three blocks in, parity written, three blocks out.
`timescale 1ns / 1ps

module tb_part_smoke;

    `include "counts.vh"

    logic         clk_core = 1'b0;
    logic         clk_ctl = 1'b0;
    logic         rst_core_n = 1'b0;

    logic         dsp_valid = 1'b0;
    logic         dsp_ready;
    logic [127:0] dsp_data = '0;
    logic         dsp_last = 1'b0;
    logic         ret_valid;
    logic         ret_ready = 1'b0;
    logic [127:0] ret_data;
    logic         ret_last;
    logic         fti_valid = 1'b0;
    logic         fti_ready;
    logic [127:0] fti_data = '0;
    logic         fti_last = 1'b0;
    logic         fto_valid;
    logic         fto_ready = 1'b0;
    logic [127:0] fto_data;
    logic         fto_last;
    logic         ctl_req = 1'b0;
    logic         ctl_we = 1'b0;
    logic [15:0]  ctl_addr = '0;
    logic [31:0]  ctl_wdata = '0;
    logic         ctl_ack;
    logic [31:0]  ctl_rdata;
    logic [15:0]  scan_out;

    always #0.357 clk_core = ~clk_core;
    always #5.0 clk_ctl = ~clk_ctl;

    balsam_part dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .dsp_valid  (dsp_valid),
        .dsp_ready  (dsp_ready),
        .dsp_data   (dsp_data),
        .dsp_last   (dsp_last),
        .ret_valid  (ret_valid),
        .ret_ready  (ret_ready),
        .ret_data   (ret_data),
        .ret_last   (ret_last),
        .fti_valid  (fti_valid),
        .fti_ready  (fti_ready),
        .fti_data   (fti_data),
        .fti_last   (fti_last),
        .fto_valid  (fto_valid),
        .fto_ready  (fto_ready),
        .fto_data   (fto_data),
        .fto_last   (fto_last),
        .ctl_req    (ctl_req),
        .ctl_we     (ctl_we),
        .ctl_addr   (ctl_addr),
        .ctl_wdata  (ctl_wdata),
        .ctl_ack    (ctl_ack),
        .ctl_rdata  (ctl_rdata),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    // STIMULUS FILES
    logic [75:0]  table_entries [TABLE_WORDS];
    logic [128:0] input_beats [INPUT_BEATS];
    logic [128:0] expect_beats [EXPECT_BEATS];
    int           descriptor_beat [BLOCKS];
    int           blocks_found;
    string        folder;
    int           ready_percent;
    int           spacing;

    initial begin
        if (!$value$plusargs("smoke=%s", folder)) begin
            folder = ".";
        end
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 90;
        end
        if (!$value$plusargs("spacing=%d", spacing)) begin
            spacing = 0;
        end
        $readmemh({folder, "/table.hex"}, table_entries);
        $readmemh({folder, "/input.hex"}, input_beats);
        $readmemh({folder, "/expect.hex"}, expect_beats);
    end

    int errors = 0;
    int cycle = 0;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // CONTROL MASTER
    task automatic access(input bit we, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
        @(posedge clk_ctl);
        ctl_we    <= we;
        ctl_addr  <= addr;
        ctl_wdata <= wdata;
        @(posedge clk_ctl);
        ctl_req <= 1'b1;
        do @(posedge clk_ctl); while (!ctl_ack);
        rdata = ctl_rdata;
        ctl_req <= 1'b0;
        do @(posedge clk_ctl); while (ctl_ack);
    endtask

    task automatic write(input bit [15:0] addr, input bit [31:0] wdata);
        bit [31:0] unused;
        access(1'b1, addr, wdata, unused);
    endtask

    task automatic read(input bit [15:0] addr, output bit [31:0] rdata);
        access(1'b0, addr, 32'd0, rdata);
    endtask

    task automatic expect_read(input bit [15:0] addr, input bit [31:0] expected, input string what);
        bit [31:0] rdata;
        read(addr, rdata);
        if (rdata !== expected) begin
            $display("ERROR %s: read %h, expected %h", what, rdata, expected);
            errors++;
        end
    endtask

    // ENCODE MONITOR
    int done_count = 0;

    always @(posedge clk_core) begin
        if (dut.done_valid) begin
            $display("cycle %0d: block %0d encoded in %0d cycles", cycle, done_count, dut.done_cycles);
            done_count <= done_count + 1;
        end
    end

    // BANK USE
    int encoder_bank_cycles = 0;
    int packer_waits = 0;
    int matcher_waits = 0;
    int packer_writes = 0;
    int packer_encoding = 0;
    int packer_paused = 0;
    int matcher_reads = 0;

    always @(posedge clk_core) begin
        encoder_bank_cycles <= encoder_bank_cycles + $countones(dut.enc_req);
        packer_waits        <= packer_waits + (dut.pk_req && !dut.pk_grant);
        matcher_waits       <= matcher_waits + ((dut.u_rate_matcher.u_walker.held_valid != 0) && (dut.rm_req == 0));
        packer_writes       <= packer_writes + (dut.pk_req && dut.pk_grant);
        packer_encoding     <= packer_encoding + (dut.pk_req && dut.pk_grant && dut.encoder_busy);
        packer_paused       <= packer_paused + dut.u_encoder.u_sched_seq.pk_hold;
        matcher_reads       <= matcher_reads + (dut.rm_req != 0);
    end

    // RETURN CHECK
    // Inputs change at the falling edge, and a transfer is counted there when valid and
    // ready are both high, because neither can change before the rising edge that takes it.
    int returned = 0;
    bit checking = 1'b1;
    int first_return = -1;
    int last_return = -1;
    int block_end [$];

    always @(negedge clk_core) begin
        ret_ready = ($urandom_range(0, 99) < ready_percent);
        if (ret_valid && ret_ready && checking) begin
            if (returned >= EXPECT_BEATS) begin
                $display("ERROR return beat %0d beyond the expected %0d", returned, EXPECT_BEATS);
                errors++;
            end else if ({ret_last, ret_data} !== expect_beats[returned]) begin
                $display("ERROR return beat %0d: got %h last %b, expected %h", returned, ret_data, ret_last, expect_beats[returned]);
                errors++;
            end
            if (first_return < 0) begin
                first_return = cycle;
            end
            last_return = cycle;
            if (ret_last) begin
                block_end.push_back(cycle);
            end
            returned++;
        end
    end

    // FEEDTHROUGH CHECK
    logic [128:0] through [$];
    int           through_sent = 0;
    int           through_seen = 0;
    bit           through_moved = 1'b1;

    always @(negedge clk_core) begin
        fto_ready = ($urandom_range(0, 2) != 0);
        if (fto_valid && fto_ready) begin
            if (through.size() == 0 || {fto_last, fto_data} !== through.pop_front()) begin
                $display("ERROR feedthrough beat %0d", through_seen);
                errors++;
            end
            through_seen++;
        end

        if (through_moved) begin
            fti_valid = (through_sent < 40) && ($urandom_range(0, 1) == 0) && rst_core_n;
            fti_data  = {$urandom, $urandom, $urandom, $urandom};
            fti_last  = $urandom_range(0, 7) == 0;
        end
        through_moved = !fti_valid || fti_ready;
        if (fti_valid && fti_ready) begin
            through.push_back({fti_last, fti_data});
            through_sent++;
        end
    end

    // CIRCULAR-BUFFER CONTENTS
    logic [383:0] columns [68*BLOCKS];
    logic         map_bg;
    logic [6:0]   map_col;
    wire  [1:0]   map_bank;
    wire  [4:0]   map_index;

    initial begin
        $readmemh({folder, "/columns.hex"}, columns);
    end

    column_map u_map (
        .bg    (map_bg),
        .col   (map_col),
        .bank  (map_bank),
        .index (map_index)
    );

    function automatic logic [383:0] bank_row(input logic [1:0] bank, input logic [7:0] row);
        case (bank)
            2'd0:    return {dut.u_bank0.u_sram2.u_ram.mem[row], dut.u_bank0.u_sram1.u_ram.mem[row], dut.u_bank0.u_sram0.u_ram.mem[row]};
            2'd1:    return {dut.u_bank1.u_sram2.u_ram.mem[row], dut.u_bank1.u_sram1.u_ram.mem[row], dut.u_bank1.u_sram0.u_ram.mem[row]};
            2'd2:    return {dut.u_bank2.u_sram2.u_ram.mem[row], dut.u_bank2.u_sram1.u_ram.mem[row], dut.u_bank2.u_sram0.u_ram.mem[row]};
            default: return {dut.u_bank3.u_sram2.u_ram.mem[row], dut.u_bank3.u_sram1.u_ram.mem[row], dut.u_bank3.u_sram0.u_ram.mem[row]};
        endcase
    endfunction

    // Block b sits in slot b mod 15, so only the last 15 blocks are still stored.
    task automatic check_columns();
        int           checked;
        logic [8:0]   z;
        logic [383:0] z_mask;
        logic [383:0] stored;
        checked = 0;
        for (int b = (BLOCKS > 15) ? BLOCKS - 15 : 0; b < BLOCKS; b++) begin
            z      = input_beats[descriptor_beat[b]][8:0];
            map_bg = input_beats[descriptor_beat[b]][12];
            z_mask = ~({384{1'b1}} << z);
            for (int c = 0; c < (map_bg ? 52 : 68); c++) begin
                map_col = 7'(c);
                #0.001;
                stored = bank_row(map_bank, 8'(17 * (b % 15) + int'(map_index))) & z_mask;
                if (stored !== columns[68 * b + c]) begin
                    $display("ERROR block %0d column %0d in bank %0d row %0d differs from the model", b, c, map_bank, 17 * (b % 15) + int'(map_index));
                    errors++;
                end
                checked++;
            end
        end
        $display("%0d stored columns checked", checked);
    endtask

    // SEQUENCE
    bit [31:0] value;
    int        first_dispatch;
    bit        reset_mid;
    int        early_beats;
    int        release_cycle;

    // Reset in the middle of traffic, with a descriptor waiting at the dispatch port through
    // the reset so that it is offered in the first cycle after the release.
    task automatic reset_in_traffic();
        checking = 1'b0;
        @(negedge clk_core);
        for (int n = 0; n < 100; n++) begin
            dsp_valid = 1'b1;
            dsp_data  = input_beats[n][127:0];
            dsp_last  = input_beats[n][128];
            while (!dsp_ready) @(negedge clk_core);
            @(negedge clk_core);
        end
        dsp_valid   = 1'b0;
        early_beats = 0;
        while (early_beats < 20) begin
            @(negedge clk_core);
            early_beats += ret_valid && ret_ready;
        end

        rst_core_n = 1'b0;
        repeat (3) @(negedge clk_core);
        dsp_valid = 1'b1;
        dsp_data  = input_beats[0][127:0];
        dsp_last  = input_beats[0][128];
        repeat (6) begin
            @(negedge clk_core);
            if (dsp_ready !== 1'b0 || ret_valid !== 1'b0 || fto_valid !== 1'b0 || fti_ready !== 1'b0) begin
                $display("ERROR a port is open during reset");
                errors++;
            end
        end
        repeat (4) @(posedge clk_ctl);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        returned   = 0;
        done_count = 0;
        checking   = 1'b1;
        release_cycle = cycle;
        while (!dsp_ready) @(negedge clk_core);
        $display("cycle %0d: reset released after %0d early return beats, descriptor taken %0d cycles later",
                 release_cycle, early_beats, cycle - release_cycle);
        @(negedge clk_core);
        dsp_valid = 1'b0;
    endtask

    initial begin
        repeat (5) @(posedge clk_ctl);
        rst_core_n = 1'b1;
        repeat (10) @(posedge clk_core);
        if ($isunknown({dsp_ready, ret_valid, fti_ready, fto_valid, ctl_ack, scan_out})) begin
            $display("ERROR a control output is unknown after reset");
            errors++;
        end

        // table load and read back
        for (int n = 0; n < TABLE_WORDS; n++) begin
            bit [15:0] address;
            address = 16'h8000 | (16'(table_entries[n][73:72]) << 11) | (16'(table_entries[n][71:64]) << 3);
            write(address, table_entries[n][31:0]);
            write(address | 16'h4, table_entries[n][63:32]);
        end
        for (int n = 0; n < TABLE_WORDS; n += 7) begin
            bit [15:0] address;
            address = 16'h8000 | (16'(table_entries[n][73:72]) << 11) | (16'(table_entries[n][71:64]) << 3);
            expect_read(address, table_entries[n][31:0], "table low half");
            expect_read(address | 16'h4, table_entries[n][63:32], "table high half");
        end
        expect_read(16'h0004, 32'h1, "STATUS after the table load");
        write(16'h0000, 32'h1);

        blocks_found = 0;
        for (int n = 0; n < INPUT_BEATS; n++) begin
            if (n == 0 || input_beats[n - 1][128]) begin
                descriptor_beat[blocks_found] = n;
                blocks_found++;
            end
        end

        // reset in traffic, then the whole run again on the kept tables
        reset_mid = $test$plusargs("reset_mid");
        if (reset_mid) begin
            reset_in_traffic();
            expect_read(16'h0000, 32'h0, "CTRL after the core reset");
            expect_read(16'h0004, 32'h0, "STATUS with the first descriptor taken after the core reset");
            expect_read(16'h000C, 32'h0, "ENC_CYCLES_MAX after the core reset");
            expect_read(16'h0010, 32'h0, "BLOCK_COUNT after the core reset");
            expect_read(16'h0014, 32'h1, "SLOTS_USED with the first descriptor taken after the core reset");
            for (int n = 0; n < TABLE_WORDS; n += 5) begin
                bit [15:0] address;
                address = 16'h8000 | (16'(table_entries[n][73:72]) << 11) | (16'(table_entries[n][71:64]) << 3);
                expect_read(address | 16'h4, table_entries[n][63:32], "table kept through the core reset");
            end
            write(16'h0000, 32'h1);
        end

        // dispatch
        @(negedge clk_core);
        first_dispatch = cycle;
        for (int n = reset_mid, b = reset_mid; n < INPUT_BEATS; n++) begin
            if (b < BLOCKS && n == descriptor_beat[b]) begin
                dsp_valid = 1'b0;
                while (cycle < first_dispatch + b * spacing) @(negedge clk_core);
                b++;
            end
            dsp_valid = 1'b1;
            dsp_data  = input_beats[n][127:0];
            dsp_last  = input_beats[n][128];
            while (!dsp_ready) @(negedge clk_core);
            @(negedge clk_core);
        end
        dsp_valid = 1'b0;

        fork
            wait (returned == EXPECT_BEATS);
            begin
                repeat (20000) @(posedge clk_core);
                $display("ERROR timeout with %0d of %0d beats returned and %0d blocks encoded", returned, EXPECT_BEATS, done_count);
                errors++;
            end
        join_any
        disable fork;
        repeat (20) @(posedge clk_core);

        check_columns();

        // registers after the run
        read(16'h0008, value);
        $display("ENC_CYCLES_LAST %0d", value);
        read(16'h000C, value);
        $display("ENC_CYCLES_MAX %0d", value);
        expect_read(16'h0010, BLOCKS, "BLOCK_COUNT");
        expect_read(16'h0014, 32'd0, "SLOTS_USED");
        expect_read(16'h0004, 32'h1, "STATUS at the end");
        write(16'h0000, 32'h0);

        $display("dispatch started at cycle %0d, first return beat at %0d, last at %0d", first_dispatch, first_return, last_return);
        for (int b = 1; b < block_end.size(); b++) begin
            $display("block %0d returned %0d cycles after block %0d", b, block_end[b] - block_end[b - 1], b - 1);
        end
        $display("%0d beats in %0d cycles from the first return beat", returned, last_return - first_return + 1);
        $display("bank cycles: encoder %0d, rate matcher %0d reads and %0d refused, packer %0d writes and %0d waiting",
                 encoder_bank_cycles, matcher_reads, matcher_waits, packer_writes, packer_waits);
        $display("packer writes while encoding %0d, %0d of them under a lane pause", packer_encoding, packer_paused);
        $display("%0d feedthrough beats checked", through_seen);
        if (errors == 0 && returned == EXPECT_BEATS && done_count == BLOCKS) begin
            $display("PASS part smoke %0d blocks, %0d return beats", BLOCKS, returned);
        end else begin
            $display("FAIL part smoke %0d errors", errors);
        end
        $finish;
    end

endmodule
