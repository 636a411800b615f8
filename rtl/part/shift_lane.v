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
    output reg  [383:0]  acc,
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
    reg [1:0]  bank1;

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
        bank1 <= bank;
    end

    // SHIFT MODULO Z, FIRST HALF
    // The odd part is reduced by folding the quotient with powers of two that
    // are 1 or -1 modulo each odd factor, then by a small lookup.
    wire [8:0] quotient = shift >> z_pow;
    reg  [8:0] low_bits;
    reg  [3:0] fold3;
    reg  [4:0] fold5;
    reg  [4:0] fold7;
    reg  [6:0] fold9;
    reg  [5:0] fold11;
    reg  [6:0] fold13;
    reg  [3:0] odd1;
    reg  [3:0] pow1;

    always @(posedge clk) begin
        low_bits <= shift & ~(9'h1ff << z_pow);
        fold3 <= {2'd0, quotient[1:0]} + {2'd0, quotient[3:2]} + {2'd0, quotient[5:4]} + {2'd0, quotient[7:6]} + {3'd0, quotient[8]};
        fold5 <= {1'b0, quotient[3:0]} + {1'b0, quotient[7:4]} + {4'd0, quotient[8]};
        fold7 <= {2'd0, quotient[2:0]} + {2'd0, quotient[5:3]} + {2'd0, quotient[8:6]};
        fold9 <= {1'b0, quotient[5:0]} + {4'd0, quotient[8:6]};
        fold11 <= {1'b0, quotient[4:0]} + 6'd22 - {2'd0, quotient[8:5]};
        fold13 <= {1'b0, quotient[5:0]} + 7'd13 - {4'd0, quotient[8:6]};
        odd1 <= z_odd;
        pow1 <= z_pow;
    end

    // SHIFT MODULO Z, SECOND HALF
    wire [3:0] mod3 = fold3 % 4'd3;
    wire [4:0] mod5 = fold5 % 5'd5;
    wire [4:0] mod7 = fold7 % 5'd7;
    wire [6:0] mod9 = fold9 % 7'd9;
    wire [5:0] mod11 = fold11 % 6'd11;
    wire [6:0] mod13 = fold13 % 7'd13;
    wire [4:0] mod15 = fold5 % 5'd15;
    reg  [3:0] residue;
    reg  [8:0] right_shift;

    always @(*) begin
        case (odd1)
            4'd3:    residue = mod3[3:0];
            4'd5:    residue = mod5[3:0];
            4'd7:    residue = mod7[3:0];
            4'd9:    residue = mod9[3:0];
            4'd11:   residue = mod11[3:0];
            4'd13:   residue = mod13[3:0];
            4'd15:   residue = mod15[3:0];
            default: residue = 4'd0;
        endcase
    end

    always @(posedge clk) begin
        right_shift <= ({5'd0, residue} << pow1) | low_bits;
    end

    // BANK SELECT
    // The SRAM output goes through the select straight into this register.
    // Bits at or above Z are cleared here, so unknown bits from an unused
    // third never reach the rotator.
    reg [383:0] lane_in;

    always @(posedge clk) begin
        case (bank1)
            2'd0:    lane_in <= bank_rdata[383:0] & z_mask;
            2'd1:    lane_in <= bank_rdata[767:384] & z_mask;
            2'd2:    lane_in <= bank_rdata[1151:768] & z_mask;
            default: lane_in <= bank_rdata[1535:1152] & z_mask;
        endcase
    end

    // ROTATION, FIRST STAGE
    // out[i] = in[(i + s) mod Z] is in >> s merged with in << (Z - s). The
    // right shifter takes the high shift bits first and the left shifter the
    // low ones, so that Z - s has a cycle to settle.
    wire [8:0]   left_shift = z - right_shift;
    reg  [383:0] right_part;
    reg  [383:0] left_part;
    reg  [3:0]   right_low;
    reg  [4:0]   left_high;

    always @(posedge clk) begin
        right_part <= lane_in >> {right_shift[8:4], 4'd0};
        left_part <= lane_in << left_shift[3:0];
        right_low <= right_shift[3:0];
        left_high <= left_shift[8:4];
    end

    // ROTATION, SECOND STAGE AND MERGE
    // The left part still has bits at or above Z here. They are cleared on
    // the way into the accumulator, which has the shorter path.
    reg [383:0] rotated;

    always @(posedge clk) begin
        rotated <= (right_part >> right_low) | (left_part << {left_high, 4'd0});
    end

    // ACCUMULATOR
    wire [383:0] rotated_in_z = rotated & z_mask;

    always @(posedge clk) begin
        if (valid4) begin
            acc <= flags4[0] ? rotated_in_z : acc ^ rotated_in_z;
        end
    end

endmodule
