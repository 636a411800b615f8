// Iterative unsigned divider for the rate matcher set-up, two quotient bits per cycle.
module rm_divider #(
    parameter WIDTH = 20,                // even
    parameter DIVISOR_WIDTH = 20         // bits that a divisor can use
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             start,
    input  wire [WIDTH-1:0] dividend,
    input  wire [WIDTH-1:0] divisor,
    input  wire [WIDTH+1:0] divisor_three,  // three times divisor, formed by the user
    output reg              done,        // one-cycle pulse with the result
    output reg  [WIDTH-1:0] quotient,
    output wire [WIDTH-1:0] remainder
);

    localparam STEPS = WIDTH / 2;
    localparam COUNT_WIDTH = $clog2(STEPS + 1);

    // The remainder stays below the divisor, so it and the partial sums are only as
    // wide as the divisor allows.
    localparam PARTIAL_WIDTH = DIVISOR_WIDTH + 2;

    reg                     busy;
    reg [COUNT_WIDTH-1:0]   steps_left;
    reg [WIDTH-1:0]         shift;
    reg [DIVISOR_WIDTH-1:0] rest;
    reg [PARTIAL_WIDTH-1:0] divisor_1;
    reg [PARTIAL_WIDTH-1:0] divisor_3;
    wire [PARTIAL_WIDTH-1:0] divisor_2 = {divisor_1[PARTIAL_WIDTH-2:0], 1'b0};

    // Each difference is formed in three parts, the upper two for both borrows, to keep the
    // borrow chain short.
    localparam PART_WIDTH = (PARTIAL_WIDTH + 2) / 3;
    localparam HIGH_WIDTH = PARTIAL_WIDTH - 2 * PART_WIDTH;

    wire [PARTIAL_WIDTH-1:0] partial = {rest, shift[WIDTH-1:WIDTH-2]};
    wire [PARTIAL_WIDTH:0]   diff_1  = split_difference(partial, divisor_1);
    wire [PARTIAL_WIDTH:0]   diff_2  = split_difference(partial, divisor_2);
    wire [PARTIAL_WIDTH:0]   diff_3  = split_difference(partial, divisor_3);

    function [PARTIAL_WIDTH:0] split_difference;
        input [PARTIAL_WIDTH-1:0] minuend;
        input [PARTIAL_WIDTH-1:0] subtrahend;
        reg   [PART_WIDTH:0]  low;
        reg   [PART_WIDTH:0]  middle;
        reg   [PART_WIDTH:0]  middle_borrow;
        reg   [HIGH_WIDTH:0]  high;
        reg   [HIGH_WIDTH:0]  high_borrow;
        reg   [PART_WIDTH:0]  middle_out;
        begin
            low           = {1'b0, minuend[PART_WIDTH-1:0]} - {1'b0, subtrahend[PART_WIDTH-1:0]};
            middle        = {1'b0, minuend[2*PART_WIDTH-1:PART_WIDTH]} - {1'b0, subtrahend[2*PART_WIDTH-1:PART_WIDTH]};
            middle_borrow = middle - 1'b1;
            high          = {1'b0, minuend[PARTIAL_WIDTH-1:2*PART_WIDTH]} - {1'b0, subtrahend[PARTIAL_WIDTH-1:2*PART_WIDTH]};
            high_borrow   = high - 1'b1;
            middle_out    = low[PART_WIDTH] ? middle_borrow : middle;
            split_difference = {middle_out[PART_WIDTH] ? high_borrow : high, middle_out[PART_WIDTH-1:0], low[PART_WIDTH-1:0]};
        end
    endfunction

    reg [1:0]               digit;
    reg [PARTIAL_WIDTH-1:0] next_partial;

    always @(*) begin
        if (!diff_3[PARTIAL_WIDTH]) begin
            digit        = 2'd3;
            next_partial = diff_3[PARTIAL_WIDTH-1:0];
        end else if (!diff_2[PARTIAL_WIDTH]) begin
            digit        = 2'd2;
            next_partial = diff_2[PARTIAL_WIDTH-1:0];
        end else if (!diff_1[PARTIAL_WIDTH]) begin
            digit        = 2'd1;
            next_partial = diff_1[PARTIAL_WIDTH-1:0];
        end else begin
            digit        = 2'd0;
            next_partial = partial;
        end
    end

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & (steps_left == 1);
            if (start) begin
                busy <= 1'b1;
            end else if (steps_left == 1) begin
                busy <= 1'b0;
            end
        end
    end

    // DATAPATH
    always @(posedge clk) begin
        if (start) begin
            steps_left <= STEPS[COUNT_WIDTH-1:0];
            shift      <= dividend;
            rest       <= {DIVISOR_WIDTH{1'b0}};
            quotient   <= {WIDTH{1'b0}};
            divisor_1  <= {2'b00, divisor[DIVISOR_WIDTH-1:0]};
            divisor_3  <= divisor_three[PARTIAL_WIDTH-1:0];
        end else if (busy) begin
            steps_left <= steps_left - 1'b1;
            shift      <= {shift[WIDTH-3:0], 2'b00};
            rest       <= next_partial[DIVISOR_WIDTH-1:0];
            quotient   <= {quotient[WIDTH-3:0], digit};
        end
    end

    generate
        if (DIVISOR_WIDTH < WIDTH) begin : g_pad
            assign remainder = {{(WIDTH - DIVISOR_WIDTH){1'b0}}, rest};
        end else begin : g_full
            assign remainder = rest;
        end
    endgenerate

endmodule
