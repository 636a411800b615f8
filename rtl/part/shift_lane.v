// One encoder lane: bank select, rotation within Z and the row accumulator.
module shift_lane (
    input  wire          clk,
    input  wire          rst,

    // BLOCK CONSTANTS
    input  wire [8:0]    z,
    input  wire [3:0]    z_odd,            // Z = z_odd * 2^z_pow
    input  wire [3:0]    z_pow,
    input  wire [383:0]  z_mask,

    // ISSUED ENTRY
    input  wire          issue,
    input  wire [1:0]    bank,
    input  wire [8:0]    shift,
    input  wire          first,
    input  wire          last,
    input  wire          core,
    input  wire [1:0]    core_row,

    input  wire [1535:0] bank_rdata,

    // ROW RESULT
    output wire [383:0]  acc,
    output reg  [3:0]    acc_take          // acc holds the sum of this core row
);

    // PIPELINE FLAGS
    reg        valid1;
    reg        valid2;
    reg        valid3;
    reg        valid4;
    reg [2:0]  flags1;                    // core, last, first
    reg [2:0]  flags2;
    reg [2:0]  flags3;
    reg [2:0]  flags4;
    reg [1:0]  row1;
    reg [1:0]  row2;
    reg [1:0]  row3;
    reg [1:0]  row4;
    reg [3:0]  bank1_hot;

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            acc_take <= 4'd0;
        end else begin
            valid1 <= issue;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            acc_take <= (valid4 & flags4[1] & flags4[2]) ? (4'b0001 << row4) : 4'd0;
        end
    end

    always @(posedge clk) begin
        flags1 <= {core, last, first};
        flags2 <= flags1;
        flags3 <= flags2;
        flags4 <= flags3;
        row1 <= core_row;
        row2 <= row1;
        row3 <= row2;
        row4 <= row3;
        bank1_hot <= 4'b0001 << bank;
    end

    // SHIFT MODULO Z, FIRST HALF
    // The odd part is reduced by folding the quotient with powers of two that
    // are 1 or -1 modulo each odd factor, then by a small lookup, for every odd
    // factor at once.
    wire [8:0] quotient = shift >> z_pow;
    wire [3:0] fold3 = {2'd0, quotient[1:0]} + {2'd0, quotient[3:2]} + {2'd0, quotient[5:4]} + {2'd0, quotient[7:6]} + {3'd0, quotient[8]};
    wire [4:0] fold5 = {1'b0, quotient[3:0]} + {1'b0, quotient[7:4]} + {4'd0, quotient[8]};
    wire [4:0] fold7 = {2'd0, quotient[2:0]} + {2'd0, quotient[5:3]} + {2'd0, quotient[8:6]};
    wire [6:0] fold9 = {1'b0, quotient[5:0]} + {4'd0, quotient[8:6]};
    wire [5:0] fold11 = {1'b0, quotient[4:0]} + 6'd22 - {2'd0, quotient[8:5]};
    wire [6:0] fold13 = {1'b0, quotient[5:0]} + 7'd13 - {4'd0, quotient[8:6]};
    wire [3:0] mod3 = fold3 % 4'd3;
    wire [4:0] mod5 = fold5 % 5'd5;
    wire [4:0] mod7 = fold7 % 5'd7;
    wire [6:0] mod9 = fold9 % 7'd9;
    wire [5:0] mod11 = fold11 % 6'd11;
    wire [6:0] mod13 = fold13 % 7'd13;
    wire [4:0] mod15 = fold5 % 5'd15;
    reg  [8:0] low_bits;
    reg  [27:0] residues;                 // odd factor 2k + 3 in bits 4k + 3 to 4k
    reg  [6:0] odd_hot;
    reg  [7:0] pow_hot;

    always @(posedge clk) begin : first_half
        integer k;
        low_bits <= shift & ~(9'h1ff << z_pow);
        residues <= {mod15[3:0], mod13[3:0], mod11[3:0], mod9[3:0], mod7[3:0], mod5[3:0], mod3[3:0]};
        for (k = 0; k < 7; k = k + 1) begin
            odd_hot[k] <= (z_odd == 2 * k[3:0] + 4'd3);
        end
        for (k = 0; k < 8; k = k + 1) begin
            pow_hot[k] <= (z_pow == k[3:0]);
        end
    end

    // SHIFT MODULO Z, SECOND HALF
    // A power of two has no odd residue, and pow_hot is empty beyond 2^7.
    reg  [3:0] residue;
    reg  [8:0] scaled;
    reg  [8:0] right_shift;

    always @(*) begin : second_half
        integer k;
        residue = 4'd0;
        for (k = 0; k < 7; k = k + 1) begin
            residue = residue | ({4{odd_hot[k]}} & residues[4*k +: 4]);
        end
        scaled = 9'd0;
        for (k = 0; k < 8; k = k + 1) begin
            scaled = scaled | ({9{pow_hot[k]}} & ({5'd0, residue} << k));
        end
    end

    always @(posedge clk) begin
        right_shift <= scaled | low_bits;
    end

    // BANK SELECT
    // The SRAM output goes through the select straight into this register.
    // Bits at or above Z are cleared here, so unknown bits from an unused
    // third never reach the rotator.
    reg  [383:0] lane_in;

    always @(posedge clk) begin
        lane_in <= z_mask & (({384{bank1_hot[0]}} & bank_rdata[383:0]) |
                             ({384{bank1_hot[1]}} & bank_rdata[767:384]) |
                             ({384{bank1_hot[2]}} & bank_rdata[1151:768]) |
                             ({384{bank1_hot[3]}} & bank_rdata[1535:1152]));
    end

    // ROTATION, FIRST STAGE
    // out[i] = in[(i + s) mod Z] is in >> s merged with in << (Z - s). Each
    // shifter works in base 3 on the shift split as 16 h + l, one 3:1 select
    // per digit, which needs six levels where base 2 needs nine. The right
    // shifter takes h first and the left shifter l, so that Z - s has a cycle
    // to settle.
    wire [8:0]   left_shift = z - right_shift;
    wire [8:0]   right_high_hot = ternary_hot(right_shift[8:4]);
    wire [8:0]   left_low_hot = ternary_hot({1'b0, left_shift[3:0]});
    reg  [383:0] right_part_n;
    reg  [383:0] left_part_n;
    reg  [8:0]   right_low_hot;
    reg  [8:0]   left_high_hot;

    wire [383:0] right_a = pick3(lane_in, lane_in >> 16, lane_in >> 32, right_high_hot[2:0]);
    wire [383:0] right_b = pick3(right_a, right_a >> 48, right_a >> 96, right_high_hot[5:3]);
    wire [383:0] right_c = pick3(right_b, right_b >> 144, right_b >> 288, right_high_hot[8:6]);
    wire [383:0] left_a = pick3(lane_in, lane_in << 1, lane_in << 2, left_low_hot[2:0]);
    wire [383:0] left_b = pick3(left_a, left_a << 3, left_a << 6, left_low_hot[5:3]);
    wire [383:0] left_c = pick3(left_b, left_b << 9, left_b << 18, left_low_hot[8:6]);

    // The two parts are stored inverted, and so is the accumulator. The kit's
    // flops have only an inverted output, so a pipeline whose stored polarity
    // alternates needs no inverter per bit between its stages.
    always @(posedge clk) begin
        right_part_n <= ~right_c;
        left_part_n <= ~left_c;
        right_low_hot <= ternary_hot({1'b0, right_shift[3:0]});
        left_high_hot <= ternary_hot(left_shift[8:4]);
    end

    // ROTATION, SECOND STAGE AND MERGE
    // The left part still has bits at or above Z here, and they are cleared
    // in the merge. The right part is already clear there because lane_in is.
    wire [383:0] right_part = ~right_part_n;
    wire [383:0] left_part = ~left_part_n;
    wire [383:0] right_d = pick3(right_part, right_part >> 1, right_part >> 2, right_low_hot[2:0]);
    wire [383:0] right_e = pick3(right_d, right_d >> 3, right_d >> 6, right_low_hot[5:3]);
    wire [383:0] right_f = pick3(right_e, right_e >> 9, right_e >> 18, right_low_hot[8:6]);
    wire [383:0] left_d = pick3(left_part, left_part << 16, left_part << 32, left_high_hot[2:0]);
    wire [383:0] left_e = pick3(left_d, left_d << 48, left_d << 96, left_high_hot[5:3]);
    wire [383:0] left_f = pick3(left_e, left_e << 144, left_e << 288, left_high_hot[8:6]);
    reg  [383:0] rotated;

    always @(posedge clk) begin
        rotated <= right_f | (left_f & z_mask);
    end

    // ACCUMULATOR
    reg [383:0] acc_n;

    always @(posedge clk) begin
        if (valid4) begin
            acc_n <= flags4[0] ? ~rotated : ~(acc ^ rotated);
        end
    end

    assign acc = ~acc_n;

    // BASE 3 DIGITS
    // One-hot digits of a value up to 26, lowest digit in bits 2:0.
    function [8:0] ternary_hot;
        input [4:0] value;
        reg   [4:0] digit0;
        reg   [4:0] digit1;
        reg   [4:0] digit2;
        begin
            digit0 = value % 5'd3;
            digit1 = (value / 5'd3) % 5'd3;
            digit2 = value / 5'd9;
            ternary_hot = {3'b001 << digit2[1:0], 3'b001 << digit1[1:0], 3'b001 << digit0[1:0]};
        end
    endfunction

    // 3:1 SELECT
    function [383:0] pick3;
        input [383:0] zero;
        input [383:0] one;
        input [383:0] two;
        input [2:0]   hot;
        begin
            pick3 = ({384{hot[0]}} & zero) | ({384{hot[1]}} & one) | ({384{hot[2]}} & two);
        end
    endfunction

endmodule
