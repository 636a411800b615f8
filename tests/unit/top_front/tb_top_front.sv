// Testbench of the cluster input side: input port, header decoder, dispatcher and order queues.
module tb_top_front;

    localparam MAX_BEATS = 8192;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    // SETTINGS
    integer beat_count;
    integer credit_delay;
    integer sink_percent;
    integer order_percent;
    integer seed;
    reg [1023:0] beat_file;
    reg [1023:0] log_file;

    initial begin
        if (!$value$plusargs("beats=%s", beat_file)) beat_file = "beats.hex";
        if (!$value$plusargs("log=%s", log_file)) log_file = "front.log";
        if (!$value$plusargs("count=%d", beat_count)) beat_count = 0;
        if (!$value$plusargs("credit_delay=%d", credit_delay)) credit_delay = 4;
        if (!$value$plusargs("sink=%d", sink_percent)) sink_percent = 100;
        if (!$value$plusargs("order=%d", order_percent)) order_percent = 100;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
    end

    // DESIGN
    wire port_hold;
    wire rst;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .port_hold (port_hold),
        .rst       (rst)
    );

    reg  [255:0] s_tdata;
    reg          s_tuser;
    reg          s_tvalid;
    reg          s_tlast;
    wire         s_tready;

    wire         beat_valid;
    wire         beat_ready;
    wire [255:0] beat_data;
    wire         beat_user;
    wire         beat_last;

    in_port u_in_port (
        .clk            (clk),
        .rst            (rst),
        .hold           (port_hold),
        .enable         (1'b1),
        .s_axis_tdata   (s_tdata),
        .s_axis_tuser   (s_tuser),
        .s_axis_tvalid  (s_tvalid),
        .s_axis_tready  (s_tready),
        .s_axis_tlast   (s_tlast),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data),
        .beat_user      (beat_user),
        .beat_last      (beat_last)
    );

    wire        param_start;
    wire        param_done;
    wire        param_reject;
    wire        param_bg2;
    wire [8:0]  param_z;
    wire [2:0]  param_set;
    wire [13:0] param_kprime;
    wire [13:0] param_fillers;
    wire [14:0] param_ncb;
    wire [14:0] param_k0;
    wire [3:0]  param_qm;
    wire [7:0]  param_blocks;
    wire [7:0]  param_small_blocks;
    wire [19:0] param_e_small;
    wire [19:0] param_e_large;
    wire [5:0]  param_input_beats;
    wire [30:0] param_cinit;
    wire        param_output;

    tb_params u_tb_params (
        .clk           (clk),
        .rst           (rst),
        .start         (param_start),
        .header        (beat_data),
        .done          (param_done),
        .reject        (param_reject),
        .base_graph_2  (param_bg2),
        .lift_z        (param_z),
        .set_index     (param_set),
        .kprime        (param_kprime),
        .fillers       (param_fillers),
        .ncb           (param_ncb),
        .k0            (param_k0),
        .qm            (param_qm),
        .blocks        (param_blocks),
        .small_blocks  (param_small_blocks),
        .e_small       (param_e_small),
        .e_large       (param_e_large),
        .input_beats   (param_input_beats),
        .cinit         (param_cinit),
        .output_select (param_output)
    );

    wire [3:0]   credit_restore;
    wire [1:0]   ord_push;
    wire [1:0]   ord_push_ready;
    wire         ord_part;
    wire [19:0]  ord_e;
    wire [3:0]   ord_qm;
    wire         ord_first;
    wire         ord_last;
    wire [30:0]  ord_cinit;
    wire [3:0]   dsp_valid;
    reg  [3:0]   dsp_ready;
    wire [511:0] dsp_data;
    wire [3:0]   dsp_last;
    wire         event_bad_header;
    wire         event_short_packet;
    wire         event_long_packet;
    wire         event_discard;
    wire         event_header;
    wire         event_block;

    dispatcher u_dispatcher (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (1'b0),
        .beat_valid         (beat_valid),
        .beat_ready         (beat_ready),
        .beat_data          (beat_data),
        .beat_user          (beat_user),
        .beat_last          (beat_last),
        .param_start        (param_start),
        .param_done         (param_done),
        .param_reject       (param_reject),
        .param_bg2          (param_bg2),
        .param_z            (param_z),
        .param_set          (param_set),
        .param_kprime       (param_kprime),
        .param_fillers      (param_fillers),
        .param_ncb          (param_ncb),
        .param_k0           (param_k0),
        .param_qm           (param_qm),
        .param_blocks       (param_blocks),
        .param_small_blocks (param_small_blocks),
        .param_e_small      (param_e_small),
        .param_e_large      (param_e_large),
        .param_input_beats  (param_input_beats),
        .param_cinit        (param_cinit),
        .param_output       (param_output),
        .credit_restore     (credit_restore),
        .ord_valid          (ord_push),
        .ord_ready          (ord_push_ready),
        .ord_part           (ord_part),
        .ord_e              (ord_e),
        .ord_qm             (ord_qm),
        .ord_first          (ord_first),
        .ord_last           (ord_last),
        .ord_cinit          (ord_cinit),
        .dsp_valid          (dsp_valid),
        .dsp_ready          (dsp_ready),
        .dsp_data           (dsp_data),
        .dsp_last           (dsp_last),
        .event_bad_header   (event_bad_header),
        .event_short_packet (event_short_packet),
        .event_long_packet  (event_long_packet),
        .event_discard      (event_discard),
        .event_header       (event_header),
        .event_block        (event_block)
    );

    wire [1:0]  ord_valid;
    reg  [1:0]  ord_ready;
    wire [1:0]  north_part;
    wire [39:0] north_e;
    wire [7:0]  north_qm;
    wire [1:0]  north_first;
    wire [1:0]  north_last;
    wire [61:0] north_cinit;
    reg  [3:0]  credit_return;

    genvar output_index;
    generate
        for (output_index = 0; output_index < 2; output_index = output_index + 1) begin : g_order
            order_queue u_order_queue (
                .clk            (clk),
                .rst            (rst),
                .in_valid       (ord_push[output_index]),
                .in_ready       (ord_push_ready[output_index]),
                .in_part        (ord_part),
                .in_e           (ord_e),
                .in_qm          (ord_qm),
                .in_first       (ord_first),
                .in_last        (ord_last),
                .in_cinit       (ord_cinit),
                .ord_valid      (ord_valid[output_index]),
                .ord_ready      (ord_ready[output_index]),
                .ord_part       (north_part[output_index]),
                .ord_e          (north_e[output_index * 20 +: 20]),
                .ord_qm         (north_qm[output_index * 4 +: 4]),
                .ord_first      (north_first[output_index]),
                .ord_last       (north_last[output_index]),
                .ord_cinit      (north_cinit[output_index * 31 +: 31]),
                .credit_return  (credit_return[output_index * 2 +: 2]),
                .credit_restore (credit_restore[output_index * 2 +: 2])
            );
        end
    endgenerate

    // SOURCE
    reg [267:0] beats [0:MAX_BEATS-1];
    integer     next_beat;
    integer     gap;
    integer     cycle;
    integer     last_activity;
    integer     log;

    initial begin
        $readmemh(beat_file, beats);
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        cycle     = 0;
        next_beat = 0;
        gap       = 0;
        s_tvalid  = 1'b0;
        s_tdata   = 256'd0;
        s_tuser   = 1'b0;
        s_tlast   = 1'b0;
        repeat (6) @(posedge clk);
        rst_n = 1'b1;
        repeat (6) @(posedge clk);
        if ($isunknown({s_tready, beat_valid, param_start, param_done, dsp_valid, dsp_last,
                        ord_push, ord_valid, credit_restore, event_bad_header, event_short_packet,
                        event_long_packet, event_discard, event_header, event_block})) begin
            $display("ERROR: unknown control output after reset");
            errors = errors + 1;
        end
        while (next_beat < beat_count) begin
            gap = beats[next_beat][265:258];
            while (gap > 0) begin
                @(posedge clk);
                gap = gap - 1;
            end
            s_tvalid <= 1'b1;
            s_tdata  <= beats[next_beat][255:0];
            s_tuser  <= beats[next_beat][256];
            s_tlast  <= beats[next_beat][257];
            @(posedge clk);
            while (!s_tready) @(posedge clk);
            s_tvalid  <= 1'b0;
            next_beat = next_beat + 1;
        end
    end

    // DISPATCH SINKS AND SLOT CREDITS
    integer outstanding [0:3];
    integer in_block [0:3];
    integer due [0:3][0:63];
    integer due_head [0:3];
    integer due_tail [0:3];
    integer part;
    integer errors;
    integer most_held;

    initial begin
        errors    = 0;
        most_held = 0;
        for (part = 0; part < 4; part = part + 1) begin
            outstanding[part] = 0;
            in_block[part]    = 0;
            due_head[part]    = 0;
            due_tail[part]    = 0;
        end
        log = $fopen(log_file, "w");
    end

    always @(posedge clk) begin
        for (part = 0; part < 4; part = part + 1) begin
            dsp_ready[part] <= ($urandom % 100) < sink_percent;
        end
        ord_ready[0] <= ($urandom % 100) < order_percent;
        ord_ready[1] <= ($urandom % 100) < order_percent;
    end

    always @(posedge clk) begin
        credit_return <= 4'd0;
        for (part = 0; part < 4; part = part + 1) begin
            if (dsp_valid[part] & dsp_ready[part]) begin
                $fwrite(log, "dsp %0d %0d %032h\n", part, dsp_last[part], dsp_data[part * 128 +: 128]);
                if (!in_block[part]) begin
                    outstanding[part] = outstanding[part] + 1;
                    if (outstanding[part] > most_held) most_held = outstanding[part];
                    if (outstanding[part] > 15) begin
                        $display("ERROR: partition %0d holds %0d blocks", part, outstanding[part]);
                        errors = errors + 1;
                    end
                end
                in_block[part] = !dsp_last[part];
                if (dsp_last[part]) begin
                    due[part][due_tail[part] % 64] = cycle + credit_delay;
                    due_tail[part] = due_tail[part] + 1;
                end
            end
            if ((due_head[part] != due_tail[part]) && (due[part][due_head[part] % 64] <= cycle)) begin
                credit_return[part] <= 1'b1;
                outstanding[part] = outstanding[part] - 1;
                due_head[part] = due_head[part] + 1;
            end
        end
    end

    // ORDER ENTRIES
    always @(posedge clk) begin
        if (ord_valid[0] & ord_ready[0]) begin
            $fwrite(log, "ord 0 %0d %0d %0d %0d %0d %0d\n", north_part[0], north_e[19:0], north_qm[3:0],
                    north_first[0], north_last[0], north_cinit[30:0]);
        end
        if (ord_valid[1] & ord_ready[1]) begin
            $fwrite(log, "ord 1 %0d %0d %0d %0d %0d %0d\n", north_part[1], north_e[39:20], north_qm[7:4],
                    north_first[1], north_last[1], north_cinit[61:31]);
        end
    end

    // EVENTS AND HEADER TIME
    integer count_bad;
    integer count_short;
    integer count_long;
    integer count_discard;
    integer count_header;
    integer count_block;
    integer param_cycles;
    integer param_longest;
    integer hold_cycles;
    integer hold_longest;
    integer first_input;
    integer last_input;
    integer early_rows;
    integer cancels;

    initial begin
        count_bad     = 0;
        count_short   = 0;
        count_long    = 0;
        count_discard = 0;
        count_header  = 0;
        count_block   = 0;
        param_cycles  = 0;
        param_longest = 0;
        hold_cycles   = 0;
        hold_longest  = 0;
        first_input   = -1;
        last_input    = 0;
        early_rows    = 0;
        cancels       = 0;
        last_activity = 0;
    end

    always @(posedge clk) begin
        if (!rst) begin
            count_bad     <= count_bad + event_bad_header;
            count_short   <= count_short + event_short_packet;
            count_long    <= count_long + event_long_packet;
            count_discard <= count_discard + event_discard;
            count_header  <= count_header + event_header;
            count_block   <= count_block + event_block;
        end

        if (param_start) begin
            param_cycles <= 1;
        end else if (param_done) begin
            if (param_cycles > param_longest) param_longest <= param_cycles;
        end else if (param_cycles != 0) begin
            param_cycles <= param_cycles + 1;
        end

        // Cycles that the input is held while a header is decoded.
        if ((u_dispatcher.state == 3'd1) & ~s_tready) begin
            hold_cycles <= hold_cycles + 1;
        end else begin
            if (hold_cycles > hold_longest) hold_longest <= hold_cycles;
            hold_cycles <= 0;
        end
        // Rows staged while a header is decoded, and those taken back after a rejection
        if ((u_dispatcher.state == 3'd1) & u_dispatcher.row_reserve) begin
            early_rows <= early_rows + 1;
        end
        if (u_dispatcher.cancel) begin
            cancels <= cancels + 1;
        end

        // Span of the input, from the first beat taken to the last
        if (s_tvalid & s_tready) begin
            if (first_input < 0) first_input <= cycle;
            last_input <= cycle;
        end

        if (beat_valid | s_tvalid | (|dsp_valid) | (|ord_valid)) begin
            last_activity <= cycle;
        end
    end

    // END OF RUN
    initial begin
        wait (rst_n);
        wait (next_beat == beat_count);
        while ((cycle - last_activity) < 200 + credit_delay) @(posedge clk);
        $fwrite(log, "count bad %0d short %0d long %0d discard %0d header %0d block %0d\n",
                count_bad, count_short, count_long, count_discard, count_header, count_block);
        $fwrite(log, "time param %0d hold %0d input %0d held %0d cycles %0d\n", param_longest, hold_longest,
                last_input - first_input + 1,
                most_held, cycle);
        $fwrite(log, "cover early %0d cancel %0d\n", early_rows, cancels);
        $fclose(log);
        if (errors != 0) begin
            $display("ERROR: %0d errors", errors);
            $fatal(1);
        end
        $display("done after %0d cycles", cycle);
        $finish;
    end

endmodule
