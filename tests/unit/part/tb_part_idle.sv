// Partition testbench of STATUS.IDLE, read in every cycle around the return of a block.
`timescale 1ns / 1ps

module tb_part_idle;

    localparam int MAX_WORDS  = 256;
    localparam int MAX_BEATS  = 256;
    localparam int MAX_BLOCKS = 512;
    localparam int MAX_CYCLES = 60000;
    localparam int PASSES     = 16;

    localparam bit [15:0] CTRL        = 16'h0000;
    localparam bit [15:0] STATUS      = 16'h0004;
    localparam bit [15:0] BLOCK_COUNT = 16'h0010;
    localparam bit [15:0] SLOTS_USED  = 16'h0014;

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;

    logic         dsp_valid = 1'b0;
    logic         dsp_ready;
    logic [127:0] dsp_data = '0;
    logic         dsp_last = 1'b0;
    logic         ret_valid;
    logic         ret_ready = 1'b0;
    logic [127:0] ret_data;
    logic         ret_last;
    logic         fto_valid;
    logic         fti_ready;
    logic [127:0] fto_data;
    logic         fto_last;
    logic         ctl_req = 1'b0;
    logic         ctl_we = 1'b0;
    logic [15:0]  ctl_addr = '0;
    logic [31:0]  ctl_wdata = '0;
    logic         ctl_ack;
    logic [31:0]  ctl_rdata;
    logic [15:0]  scan_out;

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
        .fti_valid  (1'b0),
        .fti_ready  (fti_ready),
        .fti_data   (128'd0),
        .fti_last   (1'b0),
        .fto_valid  (fto_valid),
        .fto_ready  (1'b1),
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

    // CLOCK AND CYCLE COUNT
    // Inputs change at the falling edge. Cycle c runs from rising edge c to rising edge c + 1,
    // so what is sampled at its falling edge is the value that rising edge c + 1 takes.
    real period_ns = 0.714;
    int  cycle = 0;
    int  errors = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    task automatic finish;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    always @(posedge clk_core) begin
        if (cycle >= MAX_CYCLES - 4) begin
            fail("watchdog: run did not finish");
            finish;
        end
    end

    // STIMULUS FILES
    string        folder;
    logic [31:0]  counts [4];
    logic [75:0]  table_entries [MAX_WORDS];
    logic [128:0] input_beats [MAX_BEATS];
    logic [128:0] expect_beats [MAX_BEATS];
    int           table_words;
    int           input_count;
    int           expect_count;
    int           block_count;
    int           first_beat [MAX_BLOCKS];

    initial begin
        if (!$value$plusargs("idle=%s", folder)) begin
            folder = "build/bench/part_idle";
        end
        counts = '{default: 32'hFFFF_FFFF};
        $readmemh({folder, "/counts.hex"}, counts);
        table_words  = counts[0];
        input_count  = counts[1];
        expect_count = counts[2];
        block_count  = counts[3];
        if (table_words > MAX_WORDS || input_count > MAX_BEATS || expect_count > MAX_BEATS || block_count > 8) begin
            fail({"stimulus missing or too long in ", folder});
            finish;
        end
        $readmemh({folder, "/table.hex"}, table_entries);
        $readmemh({folder, "/input.hex"}, input_beats);
        $readmemh({folder, "/expect.hex"}, expect_beats);
        for (int n = 0, b = 0; n < input_count; n++) begin
            if (n == 0 || input_beats[n - 1][128]) begin
                first_beat[b++] = n;
            end
        end
    end

    // PORT HISTORY
    bit ret_valid_at [MAX_CYCLES];
    int desc_cycle [MAX_BLOCKS];        // descriptor taken by the port
    int data_end_cycle [MAX_BLOCKS];    // last data beat taken by the port
    int return_cycle [MAX_BLOCKS];      // beat with ret_last taken from the port
    int sent = 0;
    int returned = 0;
    int beats_back = 0;
    int ready_percent = 100;

    always @(negedge clk_core) begin
        ret_ready = ($urandom_range(0, 99) < ready_percent);
        ret_valid_at[cycle] = ret_valid;
        if (ret_valid && ret_ready) begin
            if ({ret_last, ret_data} !== expect_beats[beats_back % expect_count]) begin
                fail($sformatf("return beat %0d: got %h last %b", beats_back, ret_data, ret_last));
            end
            if (ret_last) begin
                return_cycle[returned++] = cycle;
            end
            beats_back++;
        end
    end

    // CONTROL ACCESS
    // The request is synchronized in two stages and decoded in the next cycle, so a read
    // raised in cycle c samples the registers in cycle c + 3.
    task automatic access(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output int landed);
        @(negedge clk_core);
        ctl_we    = we;
        ctl_addr  = addr;
        ctl_wdata = wdata;
        ctl_req   = 1'b1;
        landed    = cycle + 3;
        do @(negedge clk_core); while (!ctl_ack);
        rdata   = ctl_rdata;
        ctl_req = 1'b0;
        do @(negedge clk_core); while (ctl_ack);
    endtask

    task automatic write(input bit [15:0] addr, input bit [31:0] wdata);
        bit [31:0] unused;
        int        landed;
        access(1'b1, addr, wdata, unused, landed);
    endtask

    task automatic expect_read(input bit [15:0] addr, input bit [31:0] expected, input string what);
        bit [31:0] rdata;
        int        landed;
        access(1'b0, addr, 32'd0, rdata, landed);
        if (rdata !== expected) begin
            fail($sformatf("%s: read %h, expected %h", what, rdata, expected));
        end
    endtask

    // IDLE JUDGEMENT
    // IDLE is 0 while a beat is in the return register (ret_valid) or in the rate matcher's
    // output FIFO, which with the register empty shows as ret_valid in the next cycle. It is 1
    // once every block taken two cycles before the read has returned its last beat. While the
    // packer still takes a block's beats, or a block is encoding, a slot is held and IDLE is 0.
    // Between the release of a block's slot and its last beat it depends on where the beats
    // are, so those reads are only counted.
    int judged_beat = 0;
    int judged_empty = 0;
    int judged_held = 0;
    int judged_tail = 0;
    int tail_idle = 0;

    task automatic judge(input int landed, input bit [2:0] status);
        bit idle     = status[0];
        bit encoding = status[2];
        int held     = 0;
        int done     = 0;
        bit filling  = 1'b0;

        for (int b = 0; b < sent; b++) begin
            held    += (desc_cycle[b] <= landed - 2);
            filling |= (desc_cycle[b] <= landed - 2) && (data_end_cycle[b] < 0 || data_end_cycle[b] >= landed - 1);
        end
        for (int b = 0; b < returned; b++) begin
            done += (return_cycle[b] <= landed - 1);
        end
        if (status[1]) begin
            fail($sformatf("TABLE_ERROR read in cycle %0d", landed));
        end

        if (ret_valid_at[landed] || ret_valid_at[landed + 1]) begin
            judged_beat++;
            if (idle) begin
                fail($sformatf("IDLE read 1 in cycle %0d with ret_valid %b then %b", landed,
                               ret_valid_at[landed], ret_valid_at[landed + 1]));
            end
        end else if (held == done) begin
            judged_empty++;
            if (!idle || encoding) begin
                fail($sformatf("STATUS read %b in cycle %0d with all %0d blocks returned", status, landed, done));
            end
        end else if (filling || encoding) begin
            judged_held++;
            if (idle) begin
                fail($sformatf("IDLE read 1 in cycle %0d while block %0d is %s", landed, done,
                               encoding ? "encoding" : "still arriving"));
            end
        end else begin
            judged_tail++;
            tail_idle += idle;
        end
    endtask

    // STATUS READS
    // Reads follow each other without a gap from the first dispatch to the last return.
    bit reading = 1'b0;
    bit reads_done = 1'b0;
    int read_period = 0;

    initial begin
        bit [31:0] value;
        int        landed;
        int        previous = -1;
        wait (reading);
        while (reading) begin
            access(1'b0, STATUS, 32'd0, value, landed);
            if (previous >= 0) begin
                read_period = landed - previous;
            end
            previous = landed;
            judge(landed, value[2:0]);
        end
        reads_done = 1'b1;
    end

    // DISPATCH
    task automatic send_block(input int b);
        int index = sent;
        for (int n = first_beat[b]; n < input_count; n++) begin
            dsp_valid = 1'b1;
            dsp_data  = input_beats[n][127:0];
            dsp_last  = input_beats[n][128];
            while (!dsp_ready) @(negedge clk_core);
            if (n == first_beat[b]) begin
                desc_cycle[index]     = cycle;
                data_end_cycle[index] = -1;
                sent++;
            end else if (dsp_last) begin
                data_end_cycle[index] = cycle;
            end
            @(negedge clk_core);
            if (input_beats[n][128]) begin
                break;
            end
        end
        dsp_valid = 1'b0;
    endtask

    task automatic wait_returned(input int blocks);
        while (returned < blocks) @(negedge clk_core);
    endtask

    // SEQUENCE
    initial begin
        wait (table_words > 0);
        repeat (10) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (10) @(negedge clk_core);

        // tables of the one set that the blocks use, with the partition disabled
        expect_read(STATUS, 32'h1, "STATUS after reset");
        for (int n = 0; n < table_words; n++) begin
            bit [15:0] address;
            address = 16'h8000 | (16'(table_entries[n][73:72]) << 11) | (16'(table_entries[n][71:64]) << 3);
            write(address, table_entries[n][31:0]);
            write(address | 16'h4, table_entries[n][63:32]);
        end
        write(CTRL, 32'h1);

        // One block at a time, each sent a cycle later against the reads than in the pass
        // before, so that over eight passes reads land in every cycle of a block's tail. The
        // second eight take the return beats at random.
        reading = 1'b1;
        repeat (30) @(negedge clk_core);
        for (int pass = 0; pass < PASSES; pass++) begin
            ready_percent = (pass < PASSES / 2) ? 100 : 70;
            for (int b = 0; b < block_count; b++) begin
                repeat (8 + (pass + b) % 8) @(negedge clk_core);
                send_block(b);
                wait_returned(sent);
            end
        end

        // all blocks back to back, several held at once
        ready_percent = 80;
        for (int b = 0; b < block_count; b++) begin
            send_block(b);
        end
        wait_returned(sent);
        repeat (30) @(negedge clk_core);
        reading = 1'b0;
        wait (reads_done);

        expect_read(BLOCK_COUNT, 32'(sent), "BLOCK_COUNT");
        expect_read(SLOTS_USED, 32'h0, "SLOTS_USED");
        expect_read(STATUS, 32'h1, "STATUS at the end");
        if (beats_back != (PASSES + 1) * expect_count) begin
            fail($sformatf("%0d return beats, expected %0d", beats_back, (PASSES + 1) * expect_count));
        end
        if (read_period < 1 || read_period > 8) begin
            fail($sformatf("reads every %0d cycles, too far apart to cover a tail in eight passes", read_period));
        end
        $display("%0d blocks in %0d cycles, a STATUS read every %0d cycles", sent, cycle, read_period);
        $display("reads with a beat in or entering the return register %0d, with every block returned %0d, while a block is held %0d",
                 judged_beat, judged_empty, judged_held);
        $display("reads after a block's slot may be free with beats still in the rate matcher %0d, %0d of them IDLE",
                 judged_tail, tail_idle);
        finish;
    end

endmodule
