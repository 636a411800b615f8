// Unit test of the partition control slave through its four-phase handshake.
`timescale 1ns / 1ps

module tb_ctl_slave;

    logic        clk = 1'b0;
    logic        clk_ctl = 1'b0;
    logic        rst = 1'b1;

    logic        ctl_req = 1'b0;
    logic        ctl_we = 1'b0;
    logic [15:0] ctl_addr = '0;
    logic [31:0] ctl_wdata = '0;
    logic        ctl_ack;
    logic [31:0] ctl_rdata;

    logic        enable;
    logic        encoder_busy = 1'b0;
    logic        enc_done_valid = 1'b0;
    logic [15:0] enc_done_cycles = '0;
    logic        block_returned = 1'b0;
    logic [3:0]  slots_used = '0;
    logic        part_idle = 1'b1;

    logic        tbl_valid;
    logic        tbl_we;
    logic [1:0]  tbl_lane;
    logic [7:0]  tbl_addr;
    logic [63:0] tbl_wdata;
    logic [63:0] tbl_rdata;

    always #0.357 clk = ~clk;
    always #5.03 clk_ctl = ~clk_ctl;

    ctl_slave dut (
        .clk             (clk),
        .rst             (rst),
        .ctl_req         (ctl_req),
        .ctl_we          (ctl_we),
        .ctl_addr        (ctl_addr),
        .ctl_wdata       (ctl_wdata),
        .ctl_ack         (ctl_ack),
        .ctl_rdata       (ctl_rdata),
        .enable          (enable),
        .encoder_busy    (encoder_busy),
        .enc_done_valid  (enc_done_valid),
        .enc_done_cycles (enc_done_cycles),
        .block_returned  (block_returned),
        .slots_used      (slots_used),
        .part_idle       (part_idle),
        .tbl_valid       (tbl_valid),
        .tbl_we          (tbl_we),
        .tbl_lane        (tbl_lane),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .tbl_rdata       (tbl_rdata)
    );

    // TABLE MODEL
    logic [63:0] table_words [4][256];
    int          table_accesses;

    always @(posedge clk) begin
        if (tbl_valid) begin
            table_accesses++;
            if (tbl_we) begin
                table_words[tbl_lane][tbl_addr] <= tbl_wdata;
            end
            tbl_rdata <= table_words[tbl_lane][tbl_addr];
        end else begin
            tbl_rdata <= 'x;
        end
    end

    // MASTER
    int errors;

    task automatic access(input bit we, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
        @(posedge clk_ctl);
        ctl_we    <= we;
        ctl_addr  <= addr;
        ctl_wdata <= wdata;
        @(posedge clk_ctl);
        ctl_req <= 1'b1;
        do @(posedge clk_ctl); while (!ctl_ack);
        rdata = ctl_rdata;
        ctl_req   <= 1'b0;
        ctl_we    <= $urandom;
        ctl_addr  <= $urandom;
        ctl_wdata <= $urandom;
        do @(posedge clk_ctl); while (ctl_ack);
    endtask

    task automatic write(input bit [15:0] addr, input bit [31:0] wdata);
        bit [31:0] unused;
        access(1'b1, addr, wdata, unused);
    endtask

    task automatic check(input bit [15:0] addr, input bit [31:0] expected, input string what);
        bit [31:0] rdata;
        access(1'b0, addr, 32'd0, rdata);
        if (rdata !== expected) begin
            $display("ERROR %s: read %h at %h, expected %h", what, rdata, addr, expected);
            errors++;
        end
    endtask

    // CORE EVENTS
    task automatic pulse_done(input int cycles);
        @(negedge clk);
        enc_done_valid  = 1'b1;
        enc_done_cycles = cycles[15:0];
        @(negedge clk);
        enc_done_valid  = 1'b0;
    endtask

    task automatic pulse_returned(input int count);
        repeat (count) begin
            @(negedge clk);
            block_returned = 1'b1;
        end
        @(negedge clk);
        block_returned = 1'b0;
    endtask

    // SEQUENCE
    bit [63:0] word;
    int        accesses_before;

    initial begin
        errors         = 0;
        table_accesses = 0;
        repeat (6) @(posedge clk_ctl);
        @(negedge clk);
        rst = 1'b0;

        // reset values
        check(16'h0000, 32'd0, "CTRL after reset");
        check(16'h0004, 32'h1, "STATUS after reset");
        check(16'h0008, 32'd0, "ENC_CYCLES_LAST after reset");
        check(16'h000C, 32'd0, "ENC_CYCLES_MAX after reset");
        check(16'h0010, 32'd0, "BLOCK_COUNT after reset");
        check(16'h0014, 32'd0, "SLOTS_USED after reset");

        // enable
        write(16'h0000, 32'hFFFF_FFFF);
        check(16'h0000, 32'd1, "CTRL set");
        if (enable !== 1'b1) begin
            $display("ERROR enable output not set");
            errors++;
        end

        // table refused while enabled
        accesses_before = table_accesses;
        write(16'h8000, 32'h1111_1111);
        write(16'h8004, 32'h2222_2222);
        check(16'h8000, 32'd0, "table read while enabled");
        check(16'h0004, 32'h3, "TABLE_ERROR set");
        if (table_accesses != accesses_before) begin
            $display("ERROR table accessed while enabled");
            errors++;
        end
        write(16'h0004, 32'h1);
        check(16'h0004, 32'h3, "TABLE_ERROR kept by a write of bit 0");
        write(16'h0004, 32'h2);
        check(16'h0004, 32'h1, "TABLE_ERROR cleared");
        write(16'h0000, 32'd0);

        // table write and read on every lane
        for (int lane = 0; lane < 4; lane++) begin
            for (int n = 0; n < 8; n++) begin
                bit [15:0] base;
                base = 16'h8000 | (lane << 11) | ((n * 37 % 256) << 3);
                word = {$urandom, $urandom};
                write(base, word[31:0]);
                write(base | 16'h4, word[63:32]);
                if (table_words[lane][n * 37 % 256] !== word) begin
                    $display("ERROR table lane %0d word %0d holds %h, expected %h", lane, n * 37 % 256, table_words[lane][n * 37 % 256], word);
                    errors++;
                end
                check(base, word[31:0], "table low half");
                check(base | 16'h4, word[63:32], "table high half");
            end
        end

        // a low-half write alone changes nothing in the table
        accesses_before = table_accesses;
        write(16'h8008, 32'hDEAD_BEEF);
        if (table_accesses != accesses_before) begin
            $display("ERROR low-half write reached the table");
            errors++;
        end

        // table refused while the encoder is busy
        @(negedge clk);
        encoder_busy = 1'b1;
        check(16'h8000, 32'd0, "table read while busy");
        check(16'h0004, 32'h7, "STATUS while busy");
        @(negedge clk);
        encoder_busy = 1'b0;
        write(16'h0004, 32'h2);

        // encode cycle registers
        pulse_done(100);
        pulse_done(50);
        check(16'h0008, 32'd50, "ENC_CYCLES_LAST");
        check(16'h000C, 32'd100, "ENC_CYCLES_MAX");
        pulse_done(120);
        check(16'h000C, 32'd120, "ENC_CYCLES_MAX raised");
        write(16'h000C, 32'd0);
        check(16'h000C, 32'd0, "ENC_CYCLES_MAX cleared");
        check(16'h0008, 32'd120, "ENC_CYCLES_LAST kept");

        // block count, slots and idle
        pulse_returned(7);
        check(16'h0010, 32'd7, "BLOCK_COUNT");
        write(16'h0010, 32'd0);
        check(16'h0010, 32'd7, "BLOCK_COUNT read only");
        @(negedge clk);
        slots_used = 4'd15;
        part_idle  = 1'b0;
        check(16'h0014, 32'd15, "SLOTS_USED");
        check(16'h0004, 32'h0, "STATUS not idle");

        // unmapped offsets
        check(16'h0018, 32'd0, "offset 0x18");
        check(16'h4000, 32'd0, "offset 0x4000");
        check(16'hA000, 32'd0, "offset 0xA000");

        if (errors == 0) begin
            $display("PASS ctl_slave");
        end else begin
            $display("FAIL ctl_slave %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL ctl_slave timeout");
        $finish;
    end

endmodule
