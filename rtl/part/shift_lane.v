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
    reg  [8:0] left_shift;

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

    // Z - s is formed here too, so that the left shifter starts on a register.
    always @(posedge clk) begin
        right_shift <= scaled | low_bits;
        left_shift <= z - (scaled | low_bits);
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
    // out[i] = in[(i + s) mod Z] is in >> s merged with in << (Z - s). The
    // right shifter takes the high shift bits first and the left shifter the
    // low ones. Both are plain base-2 shifters: base-3 stages saved about
    // 4,000 cells but needed a third more wire across the lanes, and the
    // partition no longer routed.
    reg  [383:0] right_part_n;
    reg  [383:0] left_part_n;
    reg  [3:0]   right_low;
    reg  [4:0]   left_high;

    // The two parts are stored inverted, and so is the accumulator. The kit's
    // flops have only an inverted output, so a pipeline whose stored polarity
    // alternates needs no inverter per bit between its stages.
    always @(posedge clk) begin
        right_part_n <= ~(lane_in >> {right_shift[8:4], 4'd0});
        left_part_n <= ~(lane_in << left_shift[3:0]);
        right_low <= right_shift[3:0];
        left_high <= left_shift[8:4];
    end

    // ROTATION, SECOND STAGE AND MERGE
    // The left part still has bits at or above Z here, and they are cleared
    // in the merge. The right part is already clear there because lane_in is.
    wire [383:0] right_part = ~right_part_n;
    wire [383:0] left_part = ~left_part_n;
    reg  [383:0] rotated;

    always @(posedge clk) begin
        rotated <= (right_part >> right_low) | ((left_part << {left_high, 4'd0}) & z_mask);
    end

    // ACCUMULATOR
    reg [383:0] acc_n;

    always @(posedge clk) begin
        if (valid4) begin
            acc_n <= flags4[0] ? ~rotated : ~(acc ^ rotated);
        end
    end

    assign acc = ~acc_n;

endmodule
