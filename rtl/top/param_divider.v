// Radix-4 restoring divider for the transport block parameters.
module param_divider #(
    parameter NUMERATOR_WIDTH = 24,
    parameter DIVISOR_WIDTH   = 10,
    parameter QUOTIENT_WIDTH  = 16   // even, and NUMERATOR_WIDTH above both widths
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       start,
    input  wire [NUMERATOR_WIDTH-1:0] numerator,
    input  wire [DIVISOR_WIDTH-1:0]   divisor,
    output wire                       done,
    output wire                       overflow,   // quotient needs more than QUOTIENT_WIDTH bits
    output wire [QUOTIENT_WIDTH-1:0]  quotient,
    output wire [DIVISOR_WIDTH-1:0]   remainder
);

    localparam STEPS       = QUOTIENT_WIDTH / 2;
    localparam COUNT_WIDTH = $clog2(STEPS + 1);

    reg [DIVISOR_WIDTH-1:0]  partial;
    reg [QUOTIENT_WIDTH-1:0] shifter;
    reg [DIVISOR_WIDTH+1:0]  divisor_1;
    reg [DIVISOR_WIDTH+1:0]  divisor_2;
    reg [DIVISOR_WIDTH+1:0]  divisor_3;
    reg [COUNT_WIDTH-1:0]    steps_left;
    reg                      overflow_flag;

    // START
    wire [NUMERATOR_WIDTH-1:0] high_part      = numerator >> QUOTIENT_WIDTH;
    wire [NUMERATOR_WIDTH-1:0] divisor_wide   = {{(NUMERATOR_WIDTH - DIVISOR_WIDTH){1'b0}}, divisor};
    wire                       start_overflow = (high_part >= divisor_wide) | (divisor == {DIVISOR_WIDTH{1'b0}});

    // ONE STEP, TWO QUOTIENT BITS
    wire [DIVISOR_WIDTH+1:0] trial   = {partial, shifter[QUOTIENT_WIDTH-1:QUOTIENT_WIDTH-2]};
    wire [DIVISOR_WIDTH+2:0] minus_1 = {1'b0, trial} - {1'b0, divisor_1};
    wire [DIVISOR_WIDTH+2:0] minus_2 = {1'b0, trial} - {1'b0, divisor_2};
    wire [DIVISOR_WIDTH+2:0] minus_3 = {1'b0, trial} - {1'b0, divisor_3};

    reg [1:0]                digit;
    reg [DIVISOR_WIDTH+1:0]  next_partial;

    always @(*) begin
        if (!minus_3[DIVISOR_WIDTH+2]) begin
            digit        = 2'd3;
            next_partial = minus_3[DIVISOR_WIDTH+1:0];
        end else if (!minus_2[DIVISOR_WIDTH+2]) begin
            digit        = 2'd2;
            next_partial = minus_2[DIVISOR_WIDTH+1:0];
        end else if (!minus_1[DIVISOR_WIDTH+2]) begin
            digit        = 2'd1;
            next_partial = minus_1[DIVISOR_WIDTH+1:0];
        end else begin
            digit        = 2'd0;
            next_partial = trial;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            steps_left <= {COUNT_WIDTH{1'b0}};
        end else if (start) begin
            steps_left <= STEPS[COUNT_WIDTH-1:0];
        end else if (steps_left != {COUNT_WIDTH{1'b0}}) begin
            steps_left <= steps_left - 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            partial       <= high_part[DIVISOR_WIDTH-1:0];
            shifter       <= numerator[QUOTIENT_WIDTH-1:0];
            divisor_1     <= {2'b00, divisor};
            divisor_2     <= {1'b0, divisor, 1'b0};
            divisor_3     <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
            overflow_flag <= start_overflow;
        end else if (steps_left != {COUNT_WIDTH{1'b0}}) begin
            partial <= next_partial[DIVISOR_WIDTH-1:0];
            shifter <= {shifter[QUOTIENT_WIDTH-3:0], digit};
        end
    end

    assign done      = (steps_left == {COUNT_WIDTH{1'b0}});
    assign overflow  = overflow_flag;
    assign quotient  = shifter;
    assign remainder = partial;

endmodule
