// Testbench of the control port, the cluster registers and the two reset domains.
module tb_top_control;

    reg clk_core = 1'b0;
    reg clk_ctl  = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_ctl_n  = 1'b0;

    always #1 clk_core = ~clk_core;

    initial begin
        #5;
        forever #14 clk_ctl = ~clk_ctl;
    end

    // RESETS
    wire core_hold;
    wire core_rst;
    wire ctl_hold;
    wire ctl_rst;
    wire core_hold_in_ctl;
    wire core_reset_in_ctl;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (1'b0),
        .port_hold (core_hold),
        .rst       (core_rst)
    );

    reset_sync u_ctl_reset (
        .clk       (clk_ctl),
        .rst_n_in  (rst_ctl_n),
        .test_mode (1'b0),
        .port_hold (ctl_hold),
        .rst       (ctl_rst)
    );

    reset_sync u_core_reset_ctl (
        .clk       (clk_ctl),
        .rst_n_in  (rst_core_n),
        .test_mode (1'b0),
        .port_hold (core_hold_in_ctl),
        .rst       (core_reset_in_ctl)
    );

    // DESIGN
    reg          ctl_req;
    reg          ctl_we;
    reg  [31:0]  ctl_addr;
    reg  [31:0]  ctl_wdata;
    wire         ctl_ack;
    wire [31:0]  ctl_rdata;
    wire [4:0]   target_req;
    wire         target_we;
    wire [15:0]  target_addr;
    wire [31:0]  target_wdata;
    wire [4:0]   target_ack;
    wire [159:0] target_rdata;

    ctl_master u_ctl_master (
        .clk          (clk_ctl),
        .rst          (ctl_rst),
        .hold         (ctl_hold),
        .core_reset   (core_reset_in_ctl),
        .ctl_req      (ctl_req),
        .ctl_we       (ctl_we),
        .ctl_addr     (ctl_addr),
        .ctl_wdata    (ctl_wdata),
        .ctl_ack      (ctl_ack),
        .ctl_rdata    (ctl_rdata),
        .target_req   (target_req),
        .target_we    (target_we),
        .target_addr  (target_addr),
        .target_wdata (target_wdata),
        .target_ack   (target_ack),
        .target_rdata (target_rdata)
    );

    reg [7:0] events;
    wire      enable;

    cluster_regs u_cluster_regs (
        .clk                (clk_core),
        .rst                (core_rst),
        .ctl_req            (target_req[0]),
        .ctl_we             (target_we),
        .ctl_addr           (target_addr),
        .ctl_wdata          (target_wdata),
        .ctl_ack            (target_ack[0]),
        .ctl_rdata          (target_rdata[31:0]),
        .event_bad_header   (events[0]),
        .event_short_packet (events[1]),
        .event_long_packet  (events[2]),
        .event_discard      (events[3]),
        .event_header       (events[4]),
        .event_block        (events[5]),
        .event_codeword     (events[7:6]),
        .enable             (enable)
    );

    // PARTITION RESPONDERS
    // Like the partition's own slave, each finishes an access that it has seen, after its
    // own delay in core cycles, and then holds the acknowledge until the request falls.
    integer delay [1:4];
    reg     part_meta [1:4];
    reg     part_seen [1:4];
    reg     part_busy [1:4];
    reg     part_ack [1:4];
    reg [31:0] part_rdata [1:4];
    reg [31:0] part_regs [1:4][0:15];
    integer part_wait [1:4];
    integer index;
    integer slot;

    always @(posedge clk_core) begin
        for (index = 1; index <= 4; index = index + 1) begin
            if (core_rst) begin
                part_meta[index] <= 1'b0;
                part_seen[index] <= 1'b0;
                part_busy[index] <= 1'b0;
                part_ack[index]  <= 1'b0;
                part_wait[index] <= 0;
                for (slot = 0; slot < 16; slot = slot + 1) part_regs[index][slot] <= 32'd0;
            end else begin
                part_meta[index] <= target_req[index];
                part_seen[index] <= part_meta[index];
                if (part_busy[index]) begin
                    if (part_wait[index] < delay[index]) begin
                        part_wait[index] <= part_wait[index] + 1;
                    end else begin
                        part_busy[index] <= 1'b0;
                        part_ack[index]  <= 1'b1;
                        if (target_we) begin
                            part_regs[index][target_addr[5:2]] <= target_wdata;
                        end
                        part_rdata[index] <= target_we ? 32'd0 : part_regs[index][target_addr[5:2]];
                    end
                end else if (part_seen[index] & ~part_ack[index]) begin
                    part_busy[index] <= 1'b1;
                    part_wait[index] <= 0;
                end else if (~part_seen[index]) begin
                    part_ack[index] <= 1'b0;
                end
            end
        end
    end

    assign target_ack[4:1]      = {part_ack[4], part_ack[3], part_ack[2], part_ack[1]};
    assign target_rdata[159:32] = {part_rdata[4], part_rdata[3], part_rdata[2], part_rdata[1]};

    // HANDSHAKE ORDER
    // An acknowledge at the master's synchronizers falls only after its request has fallen, or
    // when the core logic reset clears the flop that drives it.
    integer errors;
    reg [4:0] ack_before = 5'd0;

    always @(negedge clk_core) begin
        for (int target = 0; target < 5; target++) begin
            if (ack_before[target] && !target_ack[target] && target_req[target] && !core_rst) begin
                $display("ERROR: acknowledge of target %0d fell at %0t with its request high and the core out of reset",
                         target, $time);
                errors = errors + 1;
            end
        end
        ack_before <= target_ack;
    end

    // ACCESSES
    reg [31:0] answer;

    task automatic access(input we, input [31:0] address, input [31:0] data, output [31:0] result);
        integer timeout;
        begin
            @(posedge clk_ctl);
            ctl_we    <= we;
            ctl_addr  <= address;
            ctl_wdata <= data;
            ctl_req   <= 1'b1;
            timeout = 0;
            @(posedge clk_ctl);
            while (!ctl_ack && timeout < 2000) begin
                @(posedge clk_ctl);
                timeout = timeout + 1;
            end
            if (timeout >= 2000) begin
                $display("ERROR: no acknowledge for %h", address);
                errors = errors + 1;
            end
            result = ctl_rdata;
            ctl_req <= 1'b0;
            @(posedge clk_ctl);
            while (ctl_ack) @(posedge clk_ctl);
        end
    endtask

    task automatic expect_read(input [31:0] address, input [31:0] value, input [8*40-1:0] what);
        reg [31:0] result;
        begin
            access(1'b0, address, 32'd0, result);
            if (result !== value) begin
                $display("ERROR: %0s read %h at %h, expected %h", what, result, address, value);
                errors = errors + 1;
            end
        end
    endtask

    task automatic write(input [31:0] address, input [31:0] value);
        reg [31:0] result;
        begin
            access(1'b1, address, value, result);
        end
    endtask

    task automatic pulse(input integer bit_index, input integer times);
        integer count;
        begin
            for (count = 0; count < times; count = count + 1) begin
                @(posedge clk_core);
                events[bit_index] <= 1'b1;
                @(posedge clk_core);
                events[bit_index] <= 1'b0;
            end
        end
    endtask

    localparam CLUSTER = 32'h0000_0000;
    localparam STATUS  = 32'h000E_0000;
    localparam ALL     = 32'h000F_0000;

    function [31:0] partition(input integer number);
        partition = (number + 1) << 16;
    endfunction

    integer part;
    integer waited;
    integer offset;
    integer answered;
    integer dropped;
    reg [31:0] address;
    reg [31:0] value;
    reg [31:0] status;
    reg     acknowledged;

    always @(posedge clk_ctl) begin
        if (ctl_ack) acknowledged <= 1'b1;
    end

    initial begin
        errors    = 0;
        events    = 8'd0;
        ctl_req   = 1'b0;
        ctl_we    = 1'b0;
        ctl_addr  = 32'd0;
        ctl_wdata = 32'd0;
        for (part = 1; part <= 4; part = part + 1) delay[part] = part * 3;

        repeat (6) @(posedge clk_ctl);
        rst_core_n = 1'b1;
        rst_ctl_n  = 1'b1;
        repeat (6) @(posedge clk_ctl);

        // No control output may be unknown once both resets are over.
        if ($isunknown({ctl_ack, ctl_rdata, target_req, target_we, target_addr, target_wdata, target_ack[0], enable})) begin
            $display("ERROR: unknown control output after reset");
            errors = errors + 1;
        end

        // CLUSTER REGISTERS
        expect_read(CLUSTER, 32'd0, "CTRL after reset");
        write(CLUSTER, 32'd1);
        expect_read(CLUSTER, 32'd1, "CTRL");
        if (enable !== 1'b1) begin
            $display("ERROR: ENABLE not driven");
            errors = errors + 1;
        end
        pulse(0, 3);
        pulse(1, 2);
        pulse(2, 1);
        pulse(3, 4);
        pulse(4, 5);
        pulse(5, 7);
        pulse(6, 2);
        pulse(7, 1);
        expect_read(CLUSTER | 32'h08, 32'd3, "BAD_HEADER_COUNT");
        expect_read(CLUSTER | 32'h0C, 32'd2, "SHORT_PACKET_COUNT");
        expect_read(CLUSTER | 32'h10, 32'd1, "LONG_PACKET_COUNT");
        expect_read(CLUSTER | 32'h14, 32'd4, "DISCARD_COUNT");
        expect_read(CLUSTER | 32'h18, 32'd5, "TB_COUNT");
        expect_read(CLUSTER | 32'h1C, 32'd7, "BLOCK_COUNT");
        expect_read(CLUSTER | 32'h20, 32'd2, "CODEWORD_COUNT0");
        expect_read(CLUSTER | 32'h24, 32'd1, "CODEWORD_COUNT1");
        expect_read(CLUSTER | 32'h04, 32'hF, "STATUS");
        write(CLUSTER | 32'h04, 32'h5);
        expect_read(CLUSTER | 32'h04, 32'hA, "STATUS after clear");
        expect_read(CLUSTER | 32'h28, 32'd0, "unused offset");

        // PARTITIONS AND BROADCAST
        for (part = 0; part < 4; part = part + 1) write(partition(part) | 32'h10, 32'h100 + part);
        for (part = 0; part < 4; part = part + 1) expect_read(partition(part) | 32'h10, 32'h100 + part, "partition register");
        write(ALL | 32'h20, 32'hABCD);
        for (part = 0; part < 4; part = part + 1) expect_read(partition(part) | 32'h20, 32'hABCD, "broadcast write");
        expect_read(ALL | 32'h10, 32'h100, "broadcast read");
        write(32'h0005_0010, 32'hDEAD);
        expect_read(32'h0005_0010, 32'd0, "no target");
        for (part = 0; part < 4; part = part + 1) expect_read(partition(part) | 32'h10, 32'h100 + part, "after no target");
        expect_read(STATUS, 32'd0, "CTL_STATUS");

        // CORE RESET ALONE
        @(posedge clk_core);
        rst_core_n = 1'b0;
        repeat (5) @(posedge clk_ctl);
        expect_read(CLUSTER, 32'd0, "CTRL in core reset");
        write(partition(1) | 32'h10, 32'h5555);
        expect_read(STATUS, 32'd3, "CTL_STATUS in core reset");
        if (ctl_ack !== 1'b0) begin
            $display("ERROR: acknowledge high between accesses");
            errors = errors + 1;
        end
        @(posedge clk_core);
        rst_core_n = 1'b1;
        waited = 0;
        answer = 32'd1;
        while (answer[0]) begin
            access(1'b0, STATUS, 32'd0, answer);
            waited = waited + 1;
        end
        expect_read(CLUSTER, 32'd0, "CTRL after core reset");
        expect_read(CLUSTER | 32'h18, 32'd0, "TB_COUNT after core reset");
        expect_read(partition(1) | 32'h10, 32'd0, "partition after core reset");
        write(STATUS, 32'h2);
        expect_read(STATUS, 32'd0, "CTL_STATUS after clear");

        // CORE RESET IN THE MIDDLE OF AN ACCESS
        write(CLUSTER, 32'd1);
        delay[3] = 1000;
        fork
            begin
                access(1'b0, partition(2) | 32'h10, 32'd0, answer);
            end
            begin
                repeat (10) @(posedge clk_ctl);
                rst_core_n = 1'b0;
                repeat (6) @(posedge clk_ctl);
                rst_core_n = 1'b1;
            end
        join
        if (answer !== 32'd0) begin
            $display("ERROR: access cut by core reset returned %h", answer);
            errors = errors + 1;
        end
        expect_read(STATUS, 32'd3, "CTL_STATUS after cut access");
        delay[3] = 9;
        answer = 32'd1;
        while (answer[0]) access(1'b0, STATUS, 32'd0, answer);
        expect_read(partition(2) | 32'h10, 32'd0, "partition after cut access");
        write(STATUS, 32'h2);

        // CONTROL RESET ALONE IN THE MIDDLE OF AN ACCESS
        write(CLUSTER, 32'd1);
        pulse(4, 2);
        write(partition(3) | 32'h10, 32'h77);
        @(posedge clk_ctl);
        ctl_we    <= 1'b1;
        ctl_addr  <= partition(3) | 32'h14;
        ctl_wdata <= 32'h99;
        ctl_req   <= 1'b1;
        @(posedge clk_ctl);
        rst_ctl_n = 1'b0;
        acknowledged = 1'b0;
        repeat (6) @(posedge clk_ctl);
        ctl_req <= 1'b0;
        @(posedge clk_ctl);
        rst_ctl_n = 1'b1;
        @(posedge clk_ctl);
        if (acknowledged) begin
            $display("ERROR: acknowledge of an access cut by control reset");
            errors = errors + 1;
        end
        expect_read(partition(3) | 32'h10, 32'h77, "first access after control reset");
        expect_read(STATUS, 32'd0, "CTL_STATUS after control reset");
        expect_read(CLUSTER, 32'd1, "CTRL kept over control reset");
        expect_read(CLUSTER | 32'h18, 32'd2, "TB_COUNT kept over control reset");

        // CORE RESET SWEPT OVER A READ
        // rst_core_n falls at each time step of a read's first 120 (about four clk_ctl cycles)
        // and stays low for six clk_ctl cycles. The read returns the register's value, or 0 with
        // CTL_STATUS.DROPPED.
        answered = 0;
        dropped  = 0;
        for (offset = 0; offset < 240; offset = offset + 1) begin
            if (offset < 120) begin
                address = CLUSTER;
                value   = 32'd1;
            end else begin
                address = partition(offset % 4) | 32'h14;
                value   = 32'h5A00 + offset;
            end
            write(address, value);
            fork
                access(1'b0, address, 32'd0, answer);
                begin
                    @(posedge clk_ctl);
                    #(offset % 120);
                    rst_core_n = 1'b0;
                    repeat (6) @(posedge clk_ctl);
                    rst_core_n = 1'b1;
                end
            join
            status = 32'd1;
            while (status[0]) access(1'b0, STATUS, 32'd0, status);
            if (answer === value && !status[1]) begin
                answered = answered + 1;
            end else if (answer === 32'd0 && status[1]) begin
                dropped = dropped + 1;
            end else begin
                $display("ERROR: read of %h with rst_core_n falling %0d after the request returned %h, DROPPED %0b",
                         address, offset % 120, answer, status[1]);
                errors = errors + 1;
            end
            write(STATUS, 32'h2);
        end
        $display("reads across a core reset: %0d answered, %0d dropped, %0d wrong", answered, dropped,
                 240 - answered - dropped);

        if (errors == 0) begin
            $display("PASS control, core reset seen for %0d status reads after release", waited);
        end else begin
            $display("FAIL control, %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
