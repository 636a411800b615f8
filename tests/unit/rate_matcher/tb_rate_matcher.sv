// Unit testbench of the rate matcher against precomputed return beats.
`timescale 1ns / 1ps

module tb_rate_matcher;

    localparam MAX_CASES = 4096;
    localparam MAX_BEATS = 1 << 20;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.357 clk = ~clk;

    // STIMULUS FILES
    reg [127:0] desc_mem   [0:MAX_CASES-1];
    reg [383:0] column_mem [0:68*MAX_CASES-1];
    reg [127:0] expect_mem [0:MAX_BEATS-1];

    integer cases;
    integer beats;
    integer refuse_percent;
    integer stall_percent;
    integer done_delay;
    integer reset_at;

    // DUT
    reg           desc_valid;
    wire          desc_ready;
    reg  [127:0]  desc;
    reg  [3:0]    desc_slot;
    reg           enc_done;
    wire [3:0]    rm_free;
    wire [3:0]    rm_req;
    wire [31:0]   rm_row;
    wire [11:0]   rm_thirds;
    reg  [1535:0] bank_rdata;
    wire          slot_release;
    wire          out_valid;
    reg           out_ready;
    wire [127:0]  out_data;
    wire          out_last;

    rate_matcher u_dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc         (desc),
        .desc_slot    (desc_slot),
        .enc_done     (enc_done),
        .rm_free      (rm_free),
        .rm_req       (rm_req),
        .rm_row       (rm_row),
        .rm_thirds    (rm_thirds),
        .bank_rdata   (bank_rdata),
        .slot_release (slot_release),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_last     (out_last)
    );

    // COLUMN MAP
    wire [1:0] map_bank  [0:1][0:67];
    wire [4:0] map_index [0:1][0:67];

    genvar g;
    genvar c;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_graph
            for (c = 0; c < 68; c = c + 1) begin : g_column
                column_map u_map (
                    .bg    (g[0]),
                    .col   (c[6:0]),
                    .bank  (map_bank[g][c]),
                    .index (map_index[g][c])
                );
            end
        end
    endgenerate

    // BANKS
    // Lane traffic is modelled as a random busy mask, and a bank that was not read by the
    // rate matcher shows random data, so a wrong bank or third select cannot pass. Only the
    // thirds that a read enables are returned.
    reg [383:0] bank_mem [0:1023];
    reg [3:0]   enc_req;
    integer     read_errors;

    assign rm_free = ~enc_req;

    integer b;
    integer t;
    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            enc_req[b] <= ($urandom % 100) < refuse_percent;
            bank_rdata[384*b +: 384] <= {12{$urandom}};
            if (rm_req[b]) begin
                if (enc_req[b]) begin
                    read_errors = read_errors + 1;
                end
                for (t = 0; t < 3; t = t + 1) begin
                    if (rm_thirds[3*b + t]) begin
                        bank_rdata[384*b + 128*t +: 128] <= bank_mem[256*b + rm_row[8*b +: 8]][128*t +: 128];
                    end
                end
            end
        end
    end

    // SLOTS AND DESCRIPTORS
    integer written;
    integer sent;
    integer finished;
    integer released;
    integer due [0:MAX_CASES-1];
    integer cycle;

    task write_case;
        input integer n;
        integer column;
        integer graph;
        integer slot;
        begin
            graph = desc_mem[n][12];
            slot  = n % 15;
            for (column = 0; column < 68; column = column + 1) begin
                if (graph == 0 || column < 52) begin
                    bank_mem[256*map_bank[graph][column] + 17*slot + map_index[graph][column]] =
                        column_mem[68*n + column];
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            written    <= 0;
            sent       <= 0;
            finished   <= 0;
            desc_valid <= 1'b0;
            enc_done   <= 1'b0;
        end else begin
            if (written < cases && written < released + 15) begin
                write_case(written);
                due[written] = cycle + ($urandom % (done_delay + 1));
                written <= written + 1;
            end

            if (desc_valid && desc_ready) begin
                sent <= sent + 1;
            end
            if (desc_valid && desc_ready) begin
                desc_valid <= (sent + 1 < written);
                desc       <= desc_mem[sent + 1];
                desc_slot  <= (sent + 1) % 15;
            end else begin
                desc_valid <= (sent < written);
                desc       <= desc_mem[sent];
                desc_slot  <= sent % 15;
            end

            enc_done <= 1'b0;
            if (finished < written && cycle >= due[finished] && !enc_done) begin
                enc_done <= 1'b1;
                finished <= finished + 1;
            end
        end
    end

    integer reads;
    integer refused;

    always @(posedge clk) begin
        if (rst) begin
            reads   <= 0;
            refused <= 0;
        end else if (|u_dut.u_walker.held_valid) begin
            reads   <= reads + (rm_req != 4'd0);
            refused <= refused + (rm_req == 4'd0);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            released <= 0;
        end else if (slot_release) begin
            released <= released + 1;
        end
    end

    // QUEUE LIMITS
    integer overflows;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_queue_check
            always @(posedge clk) begin
                if (!rst && u_dut.g_row[q].u_row.reserved > 9'd384) begin
                    if (overflows < 3) begin
                        $display("row %0d queue over-reserved: %0d bits", q,
                                 u_dut.g_row[q].u_row.reserved);
                    end
                    overflows = overflows + 1;
                end
            end
        end
    endgenerate

    // RETURN CHECK
    integer beat;
    integer case_index;
    integer case_beat;
    integer case_errors;
    integer passed;
    integer failed;
    integer first_cycle;
    integer last_cycle;
    integer idle_cycles;

    wire [19:0] case_e      = desc_mem[case_index][83:64];
    wire [19:0] case_beats  = (case_e + 20'd127) >> 7;
    wire        expect_last = (case_beat == case_beats - 1);

    // A phase length alternates out_ready between two partitions' turns on one output.
    integer phase;
    integer ready_cycles;

    always @(posedge clk) begin
        if (phase > 0) begin
            out_ready <= ((cycle / phase) % 2) == 0;
        end else begin
            out_ready <= ($urandom % 100) >= stall_percent;
        end
    end

    always @(posedge clk) begin
        if (rst || beat == 0) begin
            ready_cycles <= 0;
        end else if (out_ready && beat < beats) begin
            ready_cycles <= ready_cycles + 1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            beat        <= 0;
            case_index  <= 0;
            case_beat   <= 0;
            case_errors = 0;
            passed      <= 0;
            failed      <= 0;
            idle_cycles <= 0;
        end else begin
            idle_cycles <= idle_cycles + 1;
            if (out_valid && out_ready && case_index >= cases) begin
                $display("beat %0d after the last case", beat);
                failed <= failed + 1;
            end else if (out_valid && out_ready) begin
                idle_cycles <= 0;
                if (beat == 0) begin
                    first_cycle <= cycle;
                end
                last_cycle <= cycle;
                if (out_data !== expect_mem[beat] || out_last !== expect_last) begin
                    if (case_errors < 3) begin
                        $display("case %0d beat %0d: got %h last %b, expected %h last %b",
                                 case_index, case_beat, out_data, out_last, expect_mem[beat],
                                 expect_last);
                    end
                    case_errors = case_errors + 1;
                end
                beat <= beat + 1;
                if (expect_last) begin
                    if (case_errors == 0) begin
                        passed <= passed + 1;
                    end else begin
                        failed <= failed + 1;
                        $display("case %0d failed: %0d wrong beats", case_index, case_errors);
                    end
                    case_errors = 0;
                    case_index <= case_index + 1;
                    case_beat  <= 0;
                end else begin
                    case_beat <= case_beat + 1;
                end
            end
        end
    end

    // RUN
    initial begin
        if (!$value$plusargs("cases=%d", cases)) cases = 0;
        if (!$value$plusargs("beats=%d", beats)) beats = 0;
        if (!$value$plusargs("refuse=%d", refuse_percent)) refuse_percent = 0;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("done_delay=%d", done_delay)) done_delay = 0;
        if (!$value$plusargs("phase=%d", phase)) phase = 0;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
        $readmemh("desc.hex", desc_mem, 0, cases - 1);
        $readmemh("cols.hex", column_mem, 0, 68 * cases - 1);
        $readmemh("expect.hex", expect_mem, 0, beats - 1);
        for (b = 0; b < 1024; b = b + 1) begin
            bank_mem[b] = {12{$urandom}};
        end

        cycle = 0;
        overflows = 0;
        read_errors = 0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // A reset in mid-traffic drops everything in flight, and the run then starts again
        // from the first case in the cycle after the reset ends.
        while (case_index < cases && idle_cycles < 20000) begin
            @(posedge clk);
            cycle = cycle + 1;
            if (cycle == reset_at) begin
                $display("reset at cycle %0d, in case %0d beat %0d with %0d reads issued",
                         cycle, case_index, case_beat, reads);
                rst <= 1'b1;
                repeat (3) @(posedge clk);
                rst <= 1'b0;
                cycle = cycle + 3;
            end
        end
        repeat (20) @(posedge clk);

        if (case_index < cases) begin
            $display("timeout after case %0d of %0d", case_index, cases);
        end
        if (released != cases) begin
            $display("slot releases %0d for %0d cases", released, cases);
        end
        $display("beats %0d cycles %0d ready %0d reads %0d refused %0d",
                 beat, last_cycle - first_cycle + 1, ready_cycles, reads, refused);
        if (overflows != 0) begin
            $display("queue over-reserved in %0d cycles", overflows);
        end
        if (read_errors != 0) begin
            $display("%0d reads on a bank that was not free", read_errors);
        end
        if (case_index < cases || released != cases || overflows != 0 || read_errors != 0) begin
            failed = failed + cases - case_index;
            if (failed == 0) begin
                failed = 1;
            end
        end
        $display("rate_matcher: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
