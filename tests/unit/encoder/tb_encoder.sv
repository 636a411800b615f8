// Unit testbench of the encoder against reference codewords.
`timescale 1ns / 1ps

module tb_encoder #(
    parameter LANES = 4
);

    localparam MAX_CASES = 128;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.357 clk = ~clk;

    // STIMULUS FILES
    reg [383:0] case_mem  [0:69*MAX_CASES];
    reg [63:0]  table_mem [0:1023];
    reg [0:0]   load_mem  [0:1023];
    reg [7:0]   map_mem   [0:255];

    // DUT
    reg           enable;
    reg           start_valid;
    wire          start_ready;
    reg  [3:0]    start_slot;
    reg           start_bg;
    reg  [2:0]    start_set;
    reg  [8:0]    start_z;
    wire          done_valid;
    wire [15:0]   done_cycles;
    wire          busy;
    wire [3:0]    bank_req;
    wire [3:0]    bank_we;
    wire [31:0]   bank_row;
    wire [1535:0] bank_wdata;
    reg  [1535:0] bank_rdata;
    reg           tbl_valid;
    reg           tbl_we;
    reg  [1:0]    tbl_lane;
    reg  [7:0]    tbl_addr;
    reg  [63:0]   tbl_wdata;
    wire [63:0]   tbl_rdata;
    wire [3:0]    pk_announce;
    wire          pk_urgent;
    wire [3:0]    pk_accept;

    encoder #(
        .LANES (LANES)
    ) u_encoder (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .enable      (enable),
        .start_valid (start_valid),
        .start_ready (start_ready),
        .start_slot  (start_slot),
        .start_bg    (start_bg),
        .start_set   (start_set),
        .start_z     (start_z),
        .done_valid  (done_valid),
        .done_cycles (done_cycles),
        .busy        (busy),
        .bank_req    (bank_req),
        .bank_we     (bank_we),
        .bank_row    (bank_row),
        .bank_wdata  (bank_wdata),
        .bank_rdata  (bank_rdata),
        .pk_announce (pk_announce),
        .pk_urgent   (pk_urgent),
        .pk_accept   (pk_accept),
        .tbl_valid   (tbl_valid),
        .tbl_we      (tbl_we),
        .tbl_lane    (tbl_lane),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .tbl_rdata   (tbl_rdata)
    );

    // BANK MODEL
    // Read data is valid only in the cycle after a read. Otherwise, and above
    // Z in the information columns, it holds filler that must never reach a
    // parity column: unknowns with +xfill, random bits without.
    reg [383:0] bank_mem [0:1023];
    reg         written  [0:1023];
    bit         xfill;
    integer     errors;
    integer     b;
    integer     address;

    function automatic [383:0] filler;
        integer w;
        begin
            for (w = 0; w < 12; w = w + 1) begin
                filler[32*w +: 32] = xfill ? 32'hxxxxxxxx : $urandom;
            end
        end
    endfunction

    // PACKER MODEL
    // Writes the information columns of the next slot while a block encodes.
    // The two earliest unwritten columns are announced one cycle ahead, and the
    // earlier one on an offered bank is written in the following cycle, when the
    // encoder must leave that bank alone. As in the packer, the columns turn
    // urgent after urgent_wait cycles without a booking.
    bit         pk_run;
    integer     urgent_wait;
    integer     pk_run_refused = 0;
    integer     pk_gap;
    integer     pk_total;
    integer     pk_head;
    integer     pk_wait;
    integer     pk_refused;
    reg [1:0]   pk_col_bank [0:21];
    reg [7:0]   pk_col_row  [0:21];
    reg [383:0] pk_col_data [0:21];
    reg [21:0]  pk_done;
    reg         pk_write_valid = 1'b0;
    reg [1:0]   pk_write_bank;
    reg [7:0]   pk_write_row;
    reg [383:0] pk_write_data;
    integer     pk_first;
    integer     pk_second;
    integer     pk_booked;

    always @(*) begin
        pk_first = -1;
        pk_second = -1;
        for (int col = 0; col < 22; col = col + 1) begin
            if (col < pk_total && !pk_done[col]) begin
                if (pk_first < 0) begin
                    pk_first = col;
                end else if (pk_second < 0) begin
                    pk_second = col;
                end
            end
        end
        if (!pk_run || pk_wait != 0) begin
            pk_first = -1;
            pk_second = -1;
        end
        pk_booked = -1;
        if (pk_second >= 0 && pk_accept[pk_col_bank[pk_second]]) begin
            pk_booked = pk_second;
        end
        if (pk_first >= 0 && pk_accept[pk_col_bank[pk_first]]) begin
            pk_booked = pk_first;
        end
    end

    assign pk_announce = (pk_first < 0 ? 4'd0 : 4'b0001 << pk_col_bank[pk_first])
                       | (pk_second < 0 ? 4'd0 : 4'b0001 << pk_col_bank[pk_second]);
    assign pk_urgent   = (pk_run_refused >= urgent_wait);

    always @(posedge clk) begin
        pk_write_valid <= (pk_booked >= 0);
        if (pk_booked >= 0) begin
            pk_write_bank <= pk_col_bank[pk_booked];
            pk_write_row <= pk_col_row[pk_booked];
            pk_write_data <= pk_col_data[pk_booked];
            pk_done[pk_booked] <= 1'b1;
            pk_head <= pk_head + 1;
            pk_wait <= (pk_gap < 0) ? $urandom_range(3) : pk_gap;
        end else if (pk_wait > 0) begin
            pk_wait <= pk_wait - 1;
        end
        if ((pk_accept & ~pk_announce) != 4'd0) begin
            $display("ERROR: encoder offers bank %b that was not announced", pk_accept & ~pk_announce);
            errors = errors + 1;
        end
        if (pk_announce != 4'd0 && pk_booked < 0) begin
            pk_refused <= pk_refused + 1;
            pk_run_refused <= pk_urgent ? pk_run_refused : pk_run_refused + 1;
        end else begin
            pk_run_refused <= 0;
        end
    end

    // STEP TIMES
    integer cycle = 0;
    integer first_step;
    integer last_write;
    integer done_cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (bank_req != 4'd0 && first_step < 0) begin
            first_step <= cycle;
        end
        if ((bank_req & bank_we) != 4'd0) begin
            last_write <= cycle;
        end
        if (done_valid) begin
            done_cycle <= cycle;
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            address = 256 * b + bank_row[8*b +: 8];
            if (pk_write_valid && pk_write_bank == b) begin
                if (bank_req[b]) begin
                    $display("ERROR: encoder uses bank %0d in a booked packer write", b);
                    errors = errors + 1;
                end
                bank_mem[256 * b + pk_write_row] <= pk_write_data;
                written[256 * b + pk_write_row] <= 1'b1;
            end
            if (bank_req[b] && bank_we[b]) begin
                bank_mem[address] <= bank_wdata[384*b +: 384];
                written[address] <= 1'b1;
                bank_rdata[384*b +: 384] <= filler();
            end else if (bank_req[b]) begin
                if (!written[address]) begin
                    $display("ERROR: bank %0d row %0d read before it was written", b, bank_row[8*b +: 8]);
                    errors = errors + 1;
                end
                bank_rdata[384*b +: 384] <= bank_mem[address];
            end else begin
                bank_rdata[384*b +: 384] <= filler();
            end
        end
    end

    // TABLE LOAD
    task automatic load_table;
        integer lane;
        integer word;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (word = 0; word < 256; word = word + 1) begin
                    if (load_mem[256 * lane + word] == 1'b1) begin
                        tbl_valid = 1'b1;
                        tbl_we = 1'b1;
                        tbl_lane = lane[1:0];
                        tbl_addr = word[7:0];
                        tbl_wdata = table_mem[256 * lane + word];
                        @(negedge clk);
                    end
                end
            end
            tbl_valid = 1'b0;
            tbl_we = 1'b0;

            // read one word back
            tbl_valid = 1'b1;
            tbl_lane = 2'd1;
            tbl_addr = 8'd0;
            @(negedge clk);
            tbl_valid = 1'b0;
            if (tbl_rdata !== table_mem[256]) begin
                $display("ERROR: table read back %h, expected %h", tbl_rdata, table_mem[256]);
                errors = errors + 1;
            end
        end
    endtask

    // ONE BLOCK
    integer max_cycles [0:1];
    integer max_packed [0:1];

    task automatic run_case(input integer n);
        reg [383:0] header;
        reg [383:0] expected;
        reg [383:0] got;
        reg [383:0] mask;
        integer     z;
        integer     set_index;
        integer     bg;
        integer     slot;
        integer     cycles;
        integer     info;
        integer     total;
        integer     col;
        integer     row;
        integer     bank;
        integer     bad;
        integer     start_time;
        integer     latency;
        integer     first_latency;
        integer     wait_cycles;
        integer     next_slot;
        integer     columns_in;
        integer     word;
        begin
            header = case_mem[1 + 69 * n];
            z = header[8:0];
            set_index = header[11:9];
            bg = header[12];
            slot = header[19:16];
            cycles = header[35:20];
            info = bg ? 10 : 22;
            total = bg ? 52 : 68;
            mask = (384'd1 << z) - 384'd1;

            // information columns in, parity rows stale
            for (col = 0; col < total; col = col + 1) begin
                bank = map_mem[128 * bg + col][6:5];
                row = 17 * slot + map_mem[128 * bg + col][4:0];
                if (col < info) begin
                    bank_mem[256 * bank + row] = (case_mem[2 + 69 * n + col] & mask) | (filler() & ~mask);
                    written[256 * bank + row] = 1'b1;
                end else begin
                    bank_mem[256 * bank + row] = filler();
                    written[256 * bank + row] = 1'b0;
                end
            end

            // next block's columns for the packer
            next_slot = (slot + 1) % 15;
            pk_total = pk_run ? info : 0;
            for (col = 0; col < pk_total; col = col + 1) begin
                pk_col_bank[col] = map_mem[128 * bg + col][6:5];
                pk_col_row[col] = 17 * next_slot + map_mem[128 * bg + col][4:0];
                for (word = 0; word < 12; word = word + 1) begin
                    pk_col_data[col][32*word +: 32] = $urandom;
                end
                written[256 * pk_col_bank[col] + pk_col_row[col]] = 1'b0;
            end
            pk_head = pk_total;
            pk_done = {22{1'b1}};
            pk_wait = 0;

            start_valid = 1'b1;
            start_slot = slot[3:0];
            start_bg = bg[0];
            start_set = set_index[2:0];
            start_z = z[8:0];
            first_step = -1;
            // ready is looked at once the inputs have settled
            wait_cycles = 0;
            #0.05;
            while (!start_ready && wait_cycles < 1000) begin
                @(negedge clk);
                #0.05;
                wait_cycles = wait_cycles + 1;
            end
            @(negedge clk);
            start_valid = 1'b0;
            start_time = $time;
            pk_head = 0;
            pk_done = 22'd0;
            latency = 1;
            while (bank_req == 4'd0 && latency < 100) begin
                @(negedge clk);
                latency = latency + 1;
            end
            first_latency = latency;

            // a table write in mid-block must be ignored
            while (!done_valid && $time - start_time < 2000) begin
                tbl_valid = (latency >= 12 && latency < 44);
                tbl_we = tbl_valid;
                tbl_lane = latency[1:0];
                tbl_addr = latency[7:0];
                tbl_wdata = {64{1'b1}};
                @(negedge clk);
                latency = latency + 1;
            end
            tbl_valid = 1'b0;
            tbl_we = 1'b0;

            bad = 0;
            columns_in = pk_head;
            if (wait_cycles == 1000) begin
                $display("ERROR: base graph %0d Z %0d: start not taken", bg + 1, z);
                bad = bad + 1;
            end
            if (!done_valid) begin
                $display("ERROR: base graph %0d Z %0d: no done", bg + 1, z);
                bad = bad + 1;
            end
            @(negedge clk);
            if (done_cycle != last_write + 1 || done_cycles != last_write - first_step + 1) begin
                $display("ERROR: base graph %0d Z %0d: steps %0d to %0d, done at %0d with %0d cycles",
                         bg + 1, z, first_step, last_write, done_cycle, done_cycles);
                bad = bad + 1;
            end
            // a packer write costs the block one cycle at most
            if (pk_run) begin
                if (done_cycles > cycles + pk_total) begin
                    $display("ERROR: base graph %0d Z %0d: %0d encode cycles with %0d packer writes, schedule gives %0d",
                             bg + 1, z, done_cycles, pk_total, cycles);
                    bad = bad + 1;
                end
            end else if (done_cycles != cycles[15:0]) begin
                $display("ERROR: base graph %0d Z %0d: %0d encode cycles, schedule gives %0d",
                         bg + 1, z, done_cycles, cycles);
                bad = bad + 1;
            end
            for (col = info; col < total; col = col + 1) begin
                bank = map_mem[128 * bg + col][6:5];
                row = 17 * slot + map_mem[128 * bg + col][4:0];
                expected = case_mem[2 + 69 * n + col];
                got = bank_mem[256 * bank + row];
                if (got !== expected) begin
                    if (bad < 4) begin
                        $display("ERROR: base graph %0d set %0d Z %0d column %0d differs", bg + 1, set_index, z, col);
                    end
                    bad = bad + 1;
                end
            end

            // the packer drains once the encoder is idle
            wait_cycles = 0;
            while (pk_head < pk_total && wait_cycles < 200) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            @(negedge clk);
            for (col = 0; col < pk_total; col = col + 1) begin
                if (!written[256 * pk_col_bank[col] + pk_col_row[col]]
                    || bank_mem[256 * pk_col_bank[col] + pk_col_row[col]] !== pk_col_data[col]) begin
                    $display("ERROR: base graph %0d Z %0d: packer column %0d lost", bg + 1, z, col);
                    bad = bad + 1;
                end
            end

            if (bad != 0) begin
                errors = errors + 1;
            end
            if (z == 384 && !pk_run && done_cycles > max_cycles[bg]) begin
                max_cycles[bg] = done_cycles;
            end
            if (z == 384 && pk_run && done_cycles > max_packed[bg]) begin
                max_packed[bg] = done_cycles;
            end
            $display("block base graph %0d set %0d Z %0d slot %0d: first step %0d cycles after start, %0d encode cycles, %0d of %0d packer columns during it, %s",
                     bg + 1, set_index, z, slot, first_latency, done_cycles, columns_in, pk_total, bad == 0 ? "pass" : "FAIL");
        end
    endtask

    // SEQUENCE
    integer count;
    integer n;
    integer pass;
    string  folder;

    initial begin
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = ".";
        end
        xfill = $test$plusargs("xfill");
        if (!$value$plusargs("urgent_wait=%d", urgent_wait)) begin
            urgent_wait = 0;
        end
        $readmemh({folder, "/cases.hex"}, case_mem);
        $readmemh({folder, "/table.hex"}, table_mem);
        $readmemh({folder, "/load.hex"}, load_mem);
        $readmemh({folder, "/map.hex"}, map_mem);
        count = case_mem[0][31:0];
        errors = 0;
        max_cycles[0] = 0;
        max_cycles[1] = 0;
        max_packed[0] = 0;
        max_packed[1] = 0;
        pk_run = 1'b0;
        pk_gap = 0;
        pk_refused = 0;

        enable = 1'b0;
        start_valid = 1'b0;
        tbl_valid = 1'b0;
        tbl_we = 1'b0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        if ($isunknown({start_ready, busy, done_valid, done_cycles, bank_req, bank_we})) begin
            $display("ERROR: a control output is unknown after reset");
            errors = errors + 1;
        end

        load_table();
        enable = 1'b1;
        for (n = 0; n < count; n = n + 1) begin
            run_case(n);
        end

        // core reset in mid-block, then a start in the first cycle after it
        start_slot = 4'd3;
        start_bg = 1'b0;
        start_set = 3'd1;
        start_z = 9'd384;
        start_valid = 1'b1;
        @(negedge clk);
        start_valid = 1'b0;
        repeat (40) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        if (bank_req != 4'd0 || busy || done_valid) begin
            $display("ERROR: encoder active after reset");
            errors = errors + 1;
        end
        run_case(count - 1);

        // next block arriving, a column every cycle, every third cycle and at random
        pk_run = 1'b1;
        for (pass = 0; pass < 3; pass = pass + 1) begin
            pk_gap = (pass == 0) ? 0 : (pass == 1) ? 2 : -1;
            for (n = 0; n < count; n = n + 1) begin
                run_case(n);
            end
        end

        $display("encode cycles at Z = 384: base graph 1 %0d, base graph 2 %0d", max_cycles[0], max_cycles[1]);
        $display("encode cycles at Z = 384 with packer writes: base graph 1 %0d, base graph 2 %0d, %0d announcements refused",
                 max_packed[0], max_packed[1], pk_refused);
        if (errors == 0 && count > 0) begin
            $display("encoder: %0d blocks passed", 4 * count + 1);
        end else begin
            $display("encoder: %0d errors in %0d blocks", errors, 4 * count + 1);
        end
        $finish;
    end

endmodule
