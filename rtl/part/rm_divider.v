// Iterative unsigned divider for the rate matcher set-up, two quotient bits per cycle.
module rm_divider #(
    parameter WIDTH = 20                 // even
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             start,
    input  wire [WIDTH-1:0] dividend,
    input  wire [WIDTH-1:0] divisor,
    output reg              done,        // one-cycle pulse with the result
    output reg  [WIDTH-1:0] quotient,
    output reg  [WIDTH-1:0] remainder
);

    localparam STEPS = WIDTH / 2;
    localparam COUNT_WIDTH = $clog2(STEPS + 1);

    reg                   busy;
    reg [COUNT_WIDTH-1:0] steps_left;
    reg [WIDTH-1:0]       shift;
    reg [WIDTH+1:0]       divisor_1;
    reg [WIDTH+1:0]       divisor_2;
    reg [WIDTH+1:0]       divisor_3;

    wire [WIDTH+1:0] partial = {remainder, shift[WIDTH-1:WIDTH-2]};
    wire [WIDTH+2:0] diff_1  = {1'b0, partial} - {1'b0, divisor_1};
    wire [WIDTH+2:0] diff_2  = {1'b0, partial} - {1'b0, divisor_2};
    wire [WIDTH+2:0] diff_3  = {1'b0, partial} - {1'b0, divisor_3};

    reg [1:0]       digit;
    reg [WIDTH+1:0] next_partial;

    always @(*) begin
        if (!diff_3[WIDTH+2]) begin
            digit        = 2'd3;
            next_partial = diff_3[WIDTH+1:0];
        end else if (!diff_2[WIDTH+2]) begin
            digit        = 2'd2;
            next_partial = diff_2[WIDTH+1:0];
        end else if (!diff_1[WIDTH+2]) begin
            digit        = 2'd1;
            next_partial = diff_1[WIDTH+1:0];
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
            remainder  <= {WIDTH{1'b0}};
            quotient   <= {WIDTH{1'b0}};
            divisor_1  <= {2'b00, divisor};
            divisor_2  <= {1'b0, divisor, 1'b0};
            divisor_3  <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        end else if (busy) begin
            steps_left <= steps_left - 1'b1;
            shift      <= {shift[WIDTH-3:0], 2'b00};
            remainder  <= next_partial[WIDTH-1:0];
            quotient   <= {quotient[WIDTH-3:0], digit};
        end
    end

endmodule
