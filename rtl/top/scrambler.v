// Gold sequence scrambler of TS 38.211 section 5.2.1, applied over each codeword.
module scrambler (
    input  wire         clk,
    input  wire         rst,
    input  wire         advance,         // the whole output pipeline moves

    input  wire         init_valid,
    output wire         init_ready,
    input  wire [30:0]  init_cinit,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [127:0] beat_data,
    input  wire [7:0]   beat_bits,
    input  wire [3:0]   beat_qm,
    input  wire         beat_first,
    input  wire         beat_last,

    output reg          out_valid,
    output reg  [127:0] out_data,
    output reg  [7:0]   out_bits,
    output reg  [3:0]   out_qm,
    output reg          out_last
);

    localparam NC = 1600;

    // Bit k of the result is set when x(k) is a term of x(step), for the recurrence of x1
    // (poly 0) or x2 (poly 1).
    function [30:0] gold_tap;
        input integer step;
        input integer poly;
        reg [960:0]   window;
        reg [30:0]    next;
        integer k;
        begin
            for (k = 0; k < 31; k = k + 1) begin
                window[k*31 +: 31] = 31'd1 << k;
            end
            for (k = 31; k <= step; k = k + 1) begin
                next = window[0 +: 31] ^ window[3*31 +: 31];
                if (poly != 0) begin
                    next = next ^ window[1*31 +: 31] ^ window[2*31 +: 31];
                end
                window = {next, window[960:31]};
            end
            if (step < 31) begin
                gold_tap = 31'd1 << step;
            end else begin
                gold_tap = window[30*31 +: 31];
            end
        end
    endfunction

    // x1 starts from x1(0) = 1, so its state at NC is a constant.
    function [30:0] x1_start;
        input integer unused;
        reg [30:0] tap;
        integer k;
        begin
            for (k = 0; k < 31; k = k + 1) begin
                tap = gold_tap(NC + k, 0);
                x1_start[k] = tap[0];
            end
        end
    endfunction

    localparam [30:0] X1_START = x1_start(0);

    // INITIAL x2 STATES
    // Each codeword's x2 state at NC is formed at the order intake and waits here for the
    // codeword's first beat.
    wire [30:0] init_state;
    wire [30:0] next_init;

    genvar n, j;
    generate
        for (n = 0; n < 31; n = n + 1) begin : g_init
            localparam [30:0] TAP = gold_tap(NC + n, 1);
            assign init_state[n] = ^(TAP & init_cinit);
        end
    endgenerate

    sync_fifo #(
        .WIDTH (31),
        .DEPTH (4)
    ) u_init_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (init_valid),
        .in_ready  (init_ready),
        .in_data   (init_state),
        .out_valid (),
        .out_ready (advance & beat_valid & beat_first),
        .out_data  (next_init),
        .count     ()
    );

    // SEQUENCE WINDOW
    reg  [30:0]  state_x1;
    reg  [30:0]  state_x2;
    wire [30:0]  beat_x1 = beat_first ? X1_START : state_x1;
    wire [30:0]  beat_x2 = beat_first ? next_init : state_x2;
    wire [158:0] x1;
    wire [158:0] x2;

    generate
        for (j = 0; j < 159; j = j + 1) begin : g_window
            localparam [30:0] TAP1 = gold_tap(j, 0);
            localparam [30:0] TAP2 = gold_tap(j, 1);
            assign x1[j] = ^(TAP1 & beat_x1);
            assign x2[j] = ^(TAP2 & beat_x2);
        end
    endgenerate

    // STATE ADVANCE
    reg [30:0] next_x1;
    reg [30:0] next_x2;
    always @(*) begin
        case (beat_qm)
            4'd2: begin
                next_x1 = x1[32 +: 31];
                next_x2 = x2[32 +: 31];
            end
            4'd4: begin
                next_x1 = x1[64 +: 31];
                next_x2 = x2[64 +: 31];
            end
            4'd6: begin
                next_x1 = x1[96 +: 31];
                next_x2 = x2[96 +: 31];
            end
            default: begin
                next_x1 = x1[128 +: 31];
                next_x2 = x2[128 +: 31];
            end
        endcase
    end

    assign beat_ready = advance;

    always @(posedge clk) begin
        if (advance & beat_valid) begin
            state_x1 <= next_x1;
            state_x2 <= next_x2;
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= beat_valid;
        end
    end

    always @(posedge clk) begin
        if (advance & beat_valid) begin
            out_data <= beat_data ^ x1[127:0] ^ x2[127:0];
        end
    end

    // The mapper derives tkeep and tlast from these while the output is idle,
    // so they are reset to keep the symbol ports defined.
    always @(posedge clk) begin
        if (rst) begin
            out_bits <= 8'd0;
            out_qm   <= 4'd0;
            out_last <= 1'b0;
        end else if (advance & beat_valid) begin
            out_bits <= beat_bits;
            out_qm   <= beat_qm;
            out_last <= beat_last;
        end
    end

endmodule
