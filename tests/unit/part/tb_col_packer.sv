// Unit test of the column packer against a bit-level model of the columns.
`timescale 1ns / 1ps

module tb_col_packer;

    localparam int BLOCKS = 60;

    logic         clk = 1'b0;
    logic         rst = 1'b1;

    logic         in_valid;
    logic         in_ready;
    logic [127:0] in_data;
    logic         in_last;

    logic         pk_req;
    logic [1:0]   pk_bank;
    logic [7:0]   pk_row;
    logic [383:0] pk_wdata;
    logic         pk_grant;
    logic         pk_booked;
    logic [3:0]   pk_announce;
    logic         pk_urgent;
    logic [3:0]   pk_accept;

    logic         start_valid;
    logic         start_ready;
    logic [3:0]   start_slot;
    logic         start_bg;
    logic [2:0]   start_set;
    logic [8:0]   start_z;

    logic         desc_valid;
    logic         desc_ready;
    logic [127:0] desc;
    logic [3:0]   desc_slot;

    logic         slot_release;
    logic [3:0]   slots_used;
    logic         idle;

    always #0.357 clk = ~clk;

    col_packer dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_data      (in_data),
        .in_last      (in_last),
        .pk_req       (pk_req),
        .pk_bank      (pk_bank),
        .pk_row       (pk_row),
        .pk_wdata     (pk_wdata),
        .pk_grant     (pk_grant),
        .pk_booked    (pk_booked),
        .pk_announce  (pk_announce),
        .pk_urgent    (pk_urgent),
        .pk_accept    (pk_accept),
        .start_valid  (start_valid),
        .start_ready  (start_ready),
        .start_slot   (start_slot),
        .start_bg     (start_bg),
        .start_set    (start_set),
        .start_z      (start_z),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc         (desc),
        .desc_slot    (desc_slot),
        .slot_release (slot_release),
        .slots_used   (slots_used),
        .idle         (idle)
    );

    // LIFTING SIZES
    int lifting [51] = '{2, 4, 8, 16, 32, 64, 128, 256,
                         3, 6, 12, 24, 48, 96, 192, 384,
                         5, 10, 20, 40, 80, 160, 320,
                         7, 14, 28, 56, 112, 224,
                         9, 18, 36, 72, 144, 288,
                         11, 22, 44, 88, 176, 352,
                         13, 26, 52, 104, 208,
                         15, 30, 60, 120, 240};

    // BLOCK MODEL
    typedef struct {
        int           z;
        int           set_index;
        bit           bg;
        int           kprime;
        bit [8447:0]  bits;
        bit [127:0]   descriptor;
    } block_t;

    block_t blocks [BLOCKS];

    int  errors;
    int  column_seen;
    int  handoffs;
    int  grant_percent;
    bit  full_speed;

    function automatic bit [383:0] expected_column(int n, int c);
        bit [383:0] column;
        int         k;
        column = '0;
        for (int p = 0; p < blocks[n].z; p++) begin
            k = c * blocks[n].z + p;
            if (k < blocks[n].kprime) begin
                column[p] = blocks[n].bits[k];
            end
        end
        return column;
    endfunction

    task automatic make_block(int n);
        int columns;
        blocks[n].bg        = $urandom_range(0, 1);
        columns             = blocks[n].bg ? 10 : 22;
        blocks[n].z         = (n < 51) ? lifting[n] : 384;
        blocks[n].set_index = $urandom_range(0, 7);
        blocks[n].kprime    = $urandom_range(columns * blocks[n].z - blocks[n].z + 1, columns * blocks[n].z);
        if (n >= 51) begin
            blocks[n].bg     = 0;
            blocks[n].kprime = 8448 - 8 * (n - 51);
        end
        for (int w = 0; w < 264; w++) begin
            blocks[n].bits[32*w +: 32] = $urandom;
        end
        blocks[n].descriptor          = {$urandom, $urandom, $urandom, $urandom};
        blocks[n].descriptor[8:0]     = blocks[n].z[8:0];
        blocks[n].descriptor[11:9]    = blocks[n].set_index[2:0];
        blocks[n].descriptor[12]      = blocks[n].bg;
        blocks[n].descriptor[45:32]   = blocks[n].kprime[13:0];
    endtask

    // DISPATCH DRIVER
    // Every input changes at the falling edge and every transfer is decided there, so the
    // gated registers in the packer never race the testbench.
    task automatic send(input bit [127:0] data, input bit last);
        in_valid = 1'b1;
        in_data  = data;
        in_last  = last;
        while (!in_ready) @(negedge clk);
        @(negedge clk);
        in_valid = 1'b0;
        in_data  = 'x;
        in_last  = 1'bx;
    endtask

    task automatic send_block(int n);
        int         beats;
        bit [127:0] data;
        beats = (blocks[n].kprime + 127) / 128;
        send(blocks[n].descriptor, 1'b0);
        for (int i = 0; i < beats; i++) begin
            data = blocks[n].bits[128*i +: 128];
            if (!full_speed && ($urandom_range(0, 3) == 0)) begin
                repeat ($urandom_range(1, 3)) @(negedge clk);
            end
            send(data, i == beats - 1);
        end
    endtask

    // RESPONDERS AND MONITORS
    int current;
    int rows_used [int];
    bit start_seen;
    bit desc_seen;

    // BANK BOOKING
    // The encoder side offers each announced bank at random and always grants a
    // booked write. The write must land on a bank that was offered, an offer
    // must be taken, and the columns turn urgent only after URGENT_WAIT refusals.
    logic [3:0] offered;
    int         refusals = 0;

    assign pk_grant = pk_req & pk_booked;

    always @(posedge clk) begin
        if (!rst) begin
            if ($countones(pk_announce) > 2) begin
                $display("ERROR announcement %b names more than two banks", pk_announce);
                errors++;
            end
            if (pk_booked && !pk_req) begin
                $display("ERROR booking without a column");
                errors++;
            end
            if (pk_booked != (offered != 4'd0)) begin
                $display("ERROR booking %0d after offer %b", pk_booked, offered);
                errors++;
            end
            if (pk_req && pk_booked && !offered[pk_bank]) begin
                $display("ERROR column written to bank %0d, offered %b", pk_bank, offered);
                errors++;
            end
            if (pk_urgent && refusals < dut.URGENT_WAIT) begin
                $display("ERROR urgent after %0d refusals", refusals);
                errors++;
            end
        end
        offered  <= rst ? 4'd0 : (pk_accept & pk_announce);
        refusals <= (rst || pk_announce == 4'd0 || (pk_accept & pk_announce) != 4'd0) ? 0 : refusals + 1;
    end

    // COLUMN OF A WRITE
    // Columns can be written out of order, so each write is traced back to its
    // column through the column map.
    logic       map_bg;
    logic [1:0] map_bank  [22];
    logic [4:0] map_index [22];

    assign map_bg = blocks[current].bg;

    for (genvar c = 0; c < 22; c++) begin : g_map
        column_map u_map (
            .bg    (map_bg),
            .col   (7'(c)),
            .bank  (map_bank[c]),
            .index (map_index[c])
        );
    end

    function automatic int written_column(logic [1:0] bank, logic [7:0] row);
        int columns;
        columns = blocks[current].bg ? 10 : 22;
        for (int c = 0; c < columns; c++) begin
            if (map_bank[c] == bank && map_index[c] == 5'(row % 17)) begin
                return c;
            end
        end
        return -1;
    endfunction

    always @(negedge clk) begin
        for (int b = 0; b < 4; b++) begin
            pk_accept[b] = pk_announce[b] && ($urandom_range(0, 99) < grant_percent);
        end
        start_ready = full_speed ? 1'b1 : ($urandom_range(0, 3) == 0);
        desc_ready  = full_speed ? 1'b1 : ($urandom_range(0, 2) == 0);

        if (!rst && pk_req && pk_grant) begin
            bit [383:0] expect_data;
            int         column;
            column = written_column(pk_bank, pk_row);
            expect_data = expected_column(current, column);
            if (column < 0 || pk_wdata !== expect_data) begin
                $display("ERROR block %0d column %0d data mismatch (Z %0d, K' %0d) got %h want %h", current, column, blocks[current].z, blocks[current].kprime, pk_wdata[15:0], expect_data[15:0]);
                errors++;
            end
            if (pk_row / 17 != current % 15) begin
                $display("ERROR block %0d column %0d row %0d outside slot %0d", current, column_seen, pk_row, current % 15);
                errors++;
            end
            if (rows_used.exists({pk_bank, pk_row})) begin
                $display("ERROR block %0d column %0d reuses bank %0d row %0d", current, column_seen, pk_bank, pk_row);
                errors++;
            end
            rows_used[{pk_bank, pk_row}] = 1;
            column_seen++;
        end

        if (!rst && start_valid && start_ready) begin
            if (start_z != blocks[current].z[8:0] || start_bg != blocks[current].bg || start_set != blocks[current].set_index[2:0]) begin
                $display("ERROR block %0d start fields z %0d bg %0d set %0d", current, start_z, start_bg, start_set);
                errors++;
            end
            if (start_slot != current % 15) begin
                $display("ERROR block %0d start slot %0d", current, start_slot);
                errors++;
            end
            start_seen = 1'b1;
        end

        if (!rst && desc_valid && desc_ready) begin
            if (desc != blocks[current].descriptor || desc_slot != current % 15) begin
                $display("ERROR block %0d descriptor %h slot %0d", current, desc, desc_slot);
                errors++;
            end
            desc_seen = 1'b1;
        end

        if (start_seen && desc_seen) begin
            if (column_seen != (blocks[current].bg ? 10 : 22)) begin
                $display("ERROR block %0d wrote %0d columns", current, column_seen);
                errors++;
            end
            handoffs++;
            rows_used.delete();
            column_seen = 0;
            start_seen  = 1'b0;
            desc_seen   = 1'b0;
            current++;
        end
    end

    // SLOT RELEASE
    int released;
    bit release_hold;

    initial begin
        slot_release = 1'b0;
        released     = 0;
        wait (!rst);
        forever begin
            @(negedge clk);
            slot_release = 1'b0;
            if (released < handoffs && $urandom_range(0, 29) == 0 && !full_speed && !release_hold) begin
                slot_release = 1'b1;
                released++;
            end
            if (full_speed && released < handoffs) begin
                slot_release = 1'b1;
                released++;
            end
        end
    end

    // SLOT LIMIT
    always @(negedge clk) begin
        if (!rst && slots_used > 15) begin
            $display("ERROR slots_used %0d", slots_used);
            errors++;
        end
    end

    // SEQUENCE
    int cycle;
    int packing_cycles;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        errors        = 0;
        handoffs      = 0;
        current       = 0;
        column_seen   = 0;
        grant_percent = 60;
        cycle         = 0;
        release_hold  = 1'b1;
        full_speed    = 1'b0;
        in_valid      = 1'b0;
        in_last       = 1'b0;
        in_data       = '0;
        for (int n = 0; n < BLOCKS; n++) begin
            make_block(n);
        end
        repeat (5) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        // fifteen blocks fill the slots, and the sixteenth descriptor must wait
        for (int n = 0; n < 15; n++) begin
            send_block(n);
        end
        wait (handoffs == 15);
        in_valid = 1'b1;
        in_data  = blocks[15].descriptor;
        in_last  = 1'b0;
        repeat (50) begin
            @(negedge clk);
            if (in_ready) begin
                $display("ERROR descriptor accepted with %0d slots used", slots_used);
                errors++;
            end
        end
        in_valid     = 1'b0;
        release_hold = 1'b0;

        // every lifting size, random stalls
        for (int n = 15; n < 51; n++) begin
            send_block(n);
        end
        wait (handoffs == 51);
        wait (released == 51);

        // Z = 384 with no stalls, measured from descriptor to handoff
        full_speed    = 1'b1;
        grant_percent = 100;
        repeat (4) @(negedge clk);
        for (int n = 51; n < BLOCKS; n++) begin
            int start_cycle;
            start_cycle = cycle;
            send_block(n);
            wait (handoffs == n + 1);
            packing_cycles = cycle - start_cycle;
            $display("block %0d Z 384 K' %0d packed in %0d cycles", n, blocks[n].kprime, packing_cycles);
        end

        repeat (20) @(negedge clk);
        if (errors == 0 && handoffs == BLOCKS) begin
            $display("PASS col_packer %0d blocks", handoffs);
        end else begin
            $display("FAIL col_packer %0d errors, %0d of %0d blocks", errors, handoffs, BLOCKS);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL col_packer timeout, %0d blocks", handoffs);
        $finish;
    end

endmodule
