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
    // Rows 0, 1 and 3 are kept, and the sum of all four builds up in total.
    // The registers of rows 0, 1 and 3 then turn into parity columns 1, 2 and
    // 3, and total into parity column 0.
    reg  [383:0] row0;
    reg  [383:0] row1;
    reg  [383:0] row3;
    reg  [383:0] total;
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
    wire [383:0] z_last = z_mask & ~{1'b0, z_mask[383:1]};
    wire         total_top = |(total & z_last);
    wire [383:0] total_back = ({total[382:0], 1'b0} & z_mask) | {383'd0, total_top};
    wire [383:0] total_208 = {176'd0, total[102:0], total[207:103]};
    wire [383:0] parity0 = total;

    // OTHER PARITY COLUMNS
    wire [383:0] parity0_on = {1'b0, parity0[383:1]} | (parity0[0] ? z_last : 384'd0);
    wire [383:0] rotated0 = shift_a ? parity0_on : parity0;

    always @(posedge clk) begin
        if (block_start) begin
            total <= 384'd0;
        end else if (solve1) begin
            total <= back_208 ? total_208 : back_one ? total_back : total;
        end else begin
            total <= total ^ pick[0] ^ pick[1] ^ pick[2] ^ pick[3];
        end

        if (found[0]) begin
            row0 <= pick[0];
        end else if (solve2) begin
            row0 <= row0 ^ rotated0;
        end

        // base graph 1 adds the sum of the core rows into parity column 2
        if (found[1]) begin
            row1 <= pick[1];
        end else if (solve1 && !bg) begin
            row1 <= row1 ^ total;
        end else if (solve2) begin
            row1 <= row1 ^ row0 ^ rotated0;
        end

        if (found[3]) begin
            row3 <= pick[3];
        end else if (solve2) begin
            row3 <= row3 ^ rotated0;
        end
    end

    assign parity = {row3, row1, row0, parity0};

endmodule
