// Restoring divider for the transport block parameters, two radix-4 steps a cycle.
module param_divider #(
    parameter NUMERATOR_WIDTH = 24,
    parameter DIVISOR_WIDTH   = 10,
    parameter QUOTIENT_WIDTH  = 16   // a multiple of 4, and NUMERATOR_WIDTH above both widths
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       start,
    input  wire [NUMERATOR_WIDTH-1:0] numerator,
    input  wire [DIVISOR_WIDTH-1:0]   divisor,
    output wire                       overflow,   // quotient needs more than QUOTIENT_WIDTH bits
    output wire [QUOTIENT_WIDTH-1:0]  quotient,
    output wire [DIVISOR_WIDTH-1:0]   remainder
);

    localparam CYCLES      = QUOTIENT_WIDTH / 4;
    localparam COUNT_WIDTH = $clog2(CYCLES + 1);

    reg [DIVISOR_WIDTH-1:0]  partial;
    reg [QUOTIENT_WIDTH-1:0] shifter;
    reg [DIVISOR_WIDTH+1:0]  divisor_1;
    reg [DIVISOR_WIDTH+1:0]  divisor_2;
    reg [DIVISOR_WIDTH+1:0]  divisor_3;
    reg [COUNT_WIDTH-1:0]    cycles_left;
    reg                      overflow_flag;

    // START
    wire [NUMERATOR_WIDTH-1:0] high_part      = numerator >> QUOTIENT_WIDTH;
    wire [NUMERATOR_WIDTH-1:0] divisor_wide   = {{(NUMERATOR_WIDTH - DIVISOR_WIDTH){1'b0}}, divisor};
    wire                       start_overflow = (high_part >= divisor_wide) | (divisor == {DIVISOR_WIDTH{1'b0}});

    // RADIX-4 STEP
    // Returns the quotient digit above the new partial remainder.
    function [DIVISOR_WIDTH+1:0] radix4_step;
        input [DIVISOR_WIDTH-1:0] from;
        input [1:0]               bits;
        input [DIVISOR_WIDTH+1:0] times_1;
        input [DIVISOR_WIDTH+1:0] times_2;
        input [DIVISOR_WIDTH+1:0] times_3;
        reg   [DIVISOR_WIDTH+1:0] trial;
        reg   [DIVISOR_WIDTH+2:0] minus_1;
        reg   [DIVISOR_WIDTH+2:0] minus_2;
        reg   [DIVISOR_WIDTH+2:0] minus_3;
        begin
            trial   = {from, bits};
            minus_1 = {1'b0, trial} - {1'b0, times_1};
            minus_2 = {1'b0, trial} - {1'b0, times_2};
            minus_3 = {1'b0, trial} - {1'b0, times_3};
            if (!minus_3[DIVISOR_WIDTH+2]) begin
                radix4_step = {2'd3, minus_3[DIVISOR_WIDTH-1:0]};
            end else if (!minus_2[DIVISOR_WIDTH+2]) begin
                radix4_step = {2'd2, minus_2[DIVISOR_WIDTH-1:0]};
            end else if (!minus_1[DIVISOR_WIDTH+2]) begin
                radix4_step = {2'd1, minus_1[DIVISOR_WIDTH-1:0]};
            end else begin
                radix4_step = {2'd0, trial[DIVISOR_WIDTH-1:0]};
            end
        end
    endfunction

    // TWO STEPS A CYCLE
    wire [DIVISOR_WIDTH+1:0] first  = radix4_step(partial, shifter[QUOTIENT_WIDTH-1:QUOTIENT_WIDTH-2],
                                                  divisor_1, divisor_2, divisor_3);
    wire [DIVISOR_WIDTH+1:0] second = radix4_step(first[DIVISOR_WIDTH-1:0], shifter[QUOTIENT_WIDTH-3:QUOTIENT_WIDTH-4],
                                                  divisor_1, divisor_2, divisor_3);

    always @(posedge clk) begin
        if (rst) begin
            cycles_left <= {COUNT_WIDTH{1'b0}};
        end else if (start) begin
            cycles_left <= CYCLES[COUNT_WIDTH-1:0];
        end else if (cycles_left != {COUNT_WIDTH{1'b0}}) begin
            cycles_left <= cycles_left - 1'b1;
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
        end else if (cycles_left != {COUNT_WIDTH{1'b0}}) begin
            partial <= second[DIVISOR_WIDTH-1:0];
            shifter <= {shifter[QUOTIENT_WIDTH-5:0], first[DIVISOR_WIDTH+1:DIVISOR_WIDTH], second[DIVISOR_WIDTH+1:DIVISOR_WIDTH]};
        end
    end

    assign overflow  = overflow_flag;
    assign quotient  = shifter;
    assign remainder = partial;

endmodule
