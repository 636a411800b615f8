// Solves the four core parity columns from the core row sums of the lanes.
module core_solve #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst,

    // BLOCK
    input  wire                 block_start,
    input  wire                 bg,
    input  wire [2:0]           set_index,
    input  wire [8:0]           z,
    input  wire [383:0]         z_mask,

    // LANE RESULTS
    input  wire [384*LANES-1:0] acc,
    input  wire [4*LANES-1:0]   acc_take,    // core row whose sum the lane holds

    // PARITY COLUMNS, column kb + k in bits 384k + 383 to 384k
    output wire [1535:0]        parity
);

    // CORE SHIFTS
    // Base graph 1 has a = 1 and b = 0 except set 6 with a = 0 and b = 105.
    // Base graph 2 has a = 0 and b = 1 except sets 3 and 7 with a = 1 and
    // b = 0. For set 6 of base graph 1, 105 mod Z is 1 for every Z up to 104,
    // so only Z = 208 needs its own rotation (by 208 - 105 = 103).
    reg shift_a;
    reg back_one;
    reg back_208;

    always @(posedge clk) begin
        if (block_start) begin
            shift_a <= bg ? (set_index == 3'd3 || set_index == 3'd7) : (set_index != 3'd6);
            back_one <= bg ? !(set_index == 3'd3 || set_index == 3'd7) : (set_index == 3'd6 && z != 9'd208);
            back_208 <= !bg && set_index == 3'd6 && z == 9'd208;
        end
    end

    // CAPTURE OF THE ROW SUMS
    // The four row sums are kept until all are in. Their sum then turns the
    // register of row 2 into parity column 0, and the registers of rows 0, 1
    // and 3 turn into parity columns 1, 2 and 3.
    // The four registers are stored inverted. The kit's flops have only an
    // inverted output, and the parity columns leave this unit as true values.
    reg  [383:0] row0_n;
    reg  [383:0] row1_n;
    reg  [383:0] row2_n;
    reg  [383:0] row3_n;
    wire [383:0] row0 = ~row0_n;
    wire [383:0] row1 = ~row1_n;
    wire [383:0] row2 = ~row2_n;
    wire [383:0] row3 = ~row3_n;
    reg  [383:0] pick [0:3];
    reg  [3:0]   found;
    reg  [3:0]   have;
    reg          solve1;
    reg          solve2;

    // Four lanes start on the four core rows, lane l on row l for base graph 1
    // and on row 3 - l for base graph 2, so each row has two possible lanes.
    always @(*) begin : capture
        integer l;
        integer r;
        found = 4'd0;
        for (r = 0; r < 4; r = r + 1) begin
            pick[r] = 384'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (LANES != 4 || l == (bg ? 3 - r : r)) begin
                    found[r] = found[r] | acc_take[4*l+r];
                    pick[r] = pick[r] | ({384{acc_take[4*l+r]}} & acc[384*l +: 384]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst || block_start) begin
            have <= 4'd0;
            solve1 <= 1'b0;
            solve2 <= 1'b0;
        end else begin
            have <= have | found;
            solve1 <= (have != 4'hf) && ((have | found) == 4'hf);
            solve2 <= solve1;
        end
    end

    // FIRST PARITY COLUMN
    // The bit that moves from Z - 1 to 0 comes from a 384-bit select behind the
    // sum, so it is registered in solve1 and put in at solve2.
    wire [383:0] total = row0 ^ row1 ^ row2 ^ row3;
    wire [383:0] z_last = z_mask & ~{1'b0, z_mask[383:1]};
    wire [383:0] total_back = {total[382:0], 1'b0} & z_mask;
    wire [383:0] total_208 = {176'd0, total[102:0], total[207:103]};
    reg          total_top;

    always @(posedge clk) begin
        if (solve1) begin
            total_top <= |(total & z_last);
        end
    end

    wire         parity0_low = (solve2 && back_one) ? total_top : row2[0];
    wire [383:0] parity0 = {row2[383:1], parity0_low};

    // OTHER PARITY COLUMNS
    wire [383:0] parity0_on = {1'b0, parity0[383:1]} | (parity0[0] ? z_last : 384'd0);
    wire [383:0] rotated0 = shift_a ? parity0_on : parity0;

    always @(posedge clk) begin
        if (found[0]) begin
            row0_n <= ~pick[0];
        end else if (solve2) begin
            row0_n <= ~(row0 ^ rotated0);
        end

        // base graph 1 adds the sum of the core rows into parity column 2
        if (found[1]) begin
            row1_n <= ~pick[1];
        end else if (solve1 && !bg) begin
            row1_n <= ~(row1 ^ total);
        end else if (solve2) begin
            row1_n <= ~(row1 ^ row0 ^ rotated0);
        end

        if (found[2]) begin
            row2_n <= ~pick[2];
        end else if (solve1) begin
            row2_n <= ~(back_208 ? total_208 : back_one ? total_back : total);
        end else if (solve2) begin
            row2_n[0] <= ~parity0_low;
        end

        if (found[3]) begin
            row3_n <= ~pick[3];
        end else if (solve2) begin
            row3_n <= ~(row3 ^ rotated0);
        end
    end

    assign parity = {row3, row1, row0, row2};

endmodule
