// Rate matcher block set-up: row lengths, buffer boundaries and the start of each bit row.
module rm_setup (
    input  wire         clk,
    input  wire         rst,

    // DESCRIPTOR
    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [127:0] desc,
    input  wire [3:0]   desc_slot,

    // BLOCK PARAMETERS
    output wire         setup_valid,
    input  wire         setup_take,
    output reg  [8:0]   setup_z,
    output reg          setup_bg,
    output reg  [3:0]   setup_qm,
    output wire [7:0]   setup_slot_base,      // 17 * slot
    output reg  [18:0]  setup_length,         // E / Qm, bits per row
    output wire         setup_filler,
    output wire [6:0]   setup_fs_col,         // codeword column of the first filler
    output wire [8:0]   setup_fs_offset,
    output wire [6:0]   setup_fe_col,         // codeword column after the fillers
    output wire [6:0]   setup_ncb_col,        // codeword column of N_cb
    output wire [8:0]   setup_ncb_offset,
    output wire         setup_fs_first,       // first filler at or before N_cb
    output wire         setup_fe_wraps,       // the end of the fillers is at or past N_cb
    output reg  [55:0]  setup_start_col,      // row r in bits 7r+6:7r
    output reg  [71:0]  setup_start_offset    // row r in bits 9r+8:9r
);

    localparam S_IDLE = 4'd0;
    localparam S_DIV1 = 4'd1;
    localparam S_DIV2 = 4'd2;
    localparam S_DIV3 = 4'd3;
    localparam S_M    = 4'd4;
    localparam S_U0   = 4'd5;
    localparam S_WRAP = 4'd6;
    localparam S_ROWA = 4'd7;
    localparam S_ROWB = 4'd8;
    localparam S_DONE = 4'd9;

    reg [3:0] state;
    reg [2:0] row;

    // POSITION ARITHMETIC
    // A position is {column, offset} with offset below Z, in d-space columns.
    function [15:0] sub_pos;
        input [15:0] a;
        input [15:0] b;
        input [8:0]  z;
        reg   [9:0]  diff;
        begin
            diff = {1'b0, a[8:0]} - {1'b0, b[8:0]};
            if (diff[9]) begin
                sub_pos = {a[15:9] - b[15:9] - 7'd1, diff[8:0] + z};
            end else begin
                sub_pos = {a[15:9] - b[15:9], diff[8:0]};
            end
        end
    endfunction

    // The same sums with the offset of b less Z, or Z less the offset of b, formed ahead,
    // so that only one carry chain is left in the cycle. The sum keeps the carry out of its
    // column in bit 16, because two positions below M can add up to 131 columns.
    function [16:0] add_pos_ahead;
        input [15:0] a;
        input [15:0] b;
        input [10:0] b_less_z;
        reg   [9:0]  sum;
        reg   [10:0] over;
        begin
            sum  = {1'b0, a[8:0]} + {1'b0, b[8:0]};
            over = {2'b00, a[8:0]} + b_less_z;
            if (!over[10]) begin
                add_pos_ahead = {{1'b0, a[15:9]} + {1'b0, b[15:9]} + 8'd1, over[8:0]};
            end else begin
                add_pos_ahead = {{1'b0, a[15:9]} + {1'b0, b[15:9]}, sum[8:0]};
            end
        end
    endfunction

    function [15:0] sub_pos_ahead;
        input [15:0] a;
        input [15:0] b;
        input [8:0]  z_less_b;
        reg   [9:0]  diff;
        reg   [8:0]  wrapped;
        begin
            diff    = {1'b0, a[8:0]} - {1'b0, b[8:0]};
            wrapped = a[8:0] + z_less_b;
            if (diff[9]) begin
                sub_pos_ahead = {a[15:9] - b[15:9] - 7'd1, wrapped};
            end else begin
                sub_pos_ahead = {a[15:9] - b[15:9], diff[8:0]};
            end
        end
    endfunction

    function less_pos;
        input [15:0] a;
        input [15:0] b;
        begin
            less_pos = (a[15:9] < b[15:9]) | ((a[15:9] == b[15:9]) & (a[8:0] < b[8:0]));
        end
    endfunction

    // DESCRIPTOR FIELDS
    reg [3:0]  slot;
    reg [14:0] filler_length;
    reg [14:0] ncb;
    reg [14:0] k0;

    wire accept = desc_valid & desc_ready;

    always @(posedge clk) begin
        if (accept) begin
            setup_z         <= desc[8:0];
            setup_bg        <= desc[12];
            setup_qm        <= desc[19:16];
            slot          <= desc_slot;
            filler_length <= {1'b0, desc[61:48]};
            ncb           <= desc[110:96];
            k0            <= desc[126:112];
        end
    end

    wire [8:0] z = setup_z;

    // LENGTHS
    // These settle within four cycles of the descriptor, well before the first division ends.
    reg [14:0] fe_length;
    reg [14:0] fs_length;
    reg [14:0] m_length;
    reg        ncb_below_fs;
    reg        ncb_below_fe;
    reg        k0_below_fs;
    reg        k0_below_fe;

    always @(posedge clk) begin
        fe_length    <= setup_bg ? {3'b000, z, 3'b000} : ({2'b00, z, 4'b0000} + {4'b0000, z, 2'b00});
        fs_length    <= fe_length - filler_length;
        ncb_below_fs <= (ncb <= fs_length);
        ncb_below_fe <= (ncb < fe_length);
        k0_below_fs  <= (k0 < fs_length);
        k0_below_fe  <= (k0 < fe_length);
        m_length     <= ncb_below_fs ? ncb :
                        ncb_below_fe ? fs_length :
                                       ncb - filler_length;
    end

    // DIVIDERS
    // Each divider takes its operands in the cycle it starts. A divides E by Qm, then the row
    // length by M and the remainder by Z, while B divides F, N_cb and k0 by Z.
    wire        div_a_done;
    wire [19:0] div_a_quotient;
    wire [19:0] div_a_remainder;
    wire        div_b_done;
    wire [19:0] div_b_quotient;
    wire [19:0] div_b_remainder;

    wire div_start = accept | (div_a_done & ((state == S_DIV1) | (state == S_DIV2)));

    wire [19:0] div_a_dividend = (state == S_IDLE) ? desc[83:64] :
                                 (state == S_DIV1) ? div_a_quotient :
                                                     div_a_remainder;
    wire [19:0] div_a_divisor  = (state == S_IDLE) ? {16'd0, desc[19:16]} :
                                 (state == S_DIV1) ? {5'd0, m_length} :
                                                     {11'd0, z};
    wire [19:0] div_b_dividend = (state == S_IDLE) ? {6'd0, desc[61:48]} :
                                 (state == S_DIV1) ? {5'd0, ncb} :
                                                     {5'd0, k0};
    wire [19:0] div_b_divisor  = (state == S_IDLE) ? {11'd0, desc[8:0]} : {11'd0, z};

    // Three times each divisor. Those of the lengths are formed ahead, so that the start of a
    // division has no wide carry chain behind the descriptor queue.
    reg  [16:0] m_length_three;
    reg  [10:0] z_three;

    always @(posedge clk) begin
        m_length_three <= {2'b00, m_length} + {1'b0, m_length, 1'b0};
        z_three        <= {2'b00, z} + {1'b0, z, 1'b0};
    end

    wire [5:0]  qm_three      = {2'b00, desc[19:16]} + {1'b0, desc[19:16], 1'b0};
    wire [10:0] desc_z_three  = {2'b00, desc[8:0]} + {1'b0, desc[8:0], 1'b0};
    wire [21:0] div_a_three   = (state == S_IDLE) ? {16'd0, qm_three} :
                                (state == S_DIV1) ? {5'd0, m_length_three} :
                                                    {11'd0, z_three};
    wire [21:0] div_b_three   = (state == S_IDLE) ? {11'd0, desc_z_three} : {11'd0, z_three};

    rm_divider #(.WIDTH(20), .DIVISOR_WIDTH(15)) u_div_a (
        .clk           (clk),
        .rst           (rst),
        .start         (div_start),
        .dividend      (div_a_dividend),
        .divisor       (div_a_divisor),
        .divisor_three (div_a_three),
        .done          (div_a_done),
        .quotient      (div_a_quotient),
        .remainder     (div_a_remainder)
    );

    rm_divider #(.WIDTH(20), .DIVISOR_WIDTH(9)) u_div_b (
        .clk           (clk),
        .rst           (rst),
        .start         (div_start),
        .dividend      (div_b_dividend),
        .divisor       (div_b_divisor),
        .divisor_three (div_b_three),
        .done          (div_b_done),
        .quotient      (div_b_quotient),
        .remainder     (div_b_remainder)
    );

    // CONTROL
    // Both dividers take the same number of cycles, so divider A's done paces the steps.
    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
        end else begin
            case (state)
                S_IDLE: begin
                    if (accept) begin
                        state <= S_DIV1;
                    end
                end
                S_DIV1: begin
                    if (div_a_done) begin
                        state <= S_DIV2;
                    end
                end
                S_DIV2: begin
                    if (div_a_done) begin
                        state <= S_DIV3;
                    end
                end
                S_DIV3: begin
                    if (div_a_done) begin
                        state <= S_M;
                    end
                end
                S_M: begin
                    state <= S_U0;
                end
                S_U0: begin
                    state <= S_WRAP;
                end
                S_WRAP: begin
                    state <= S_ROWA;
                end
                S_ROWA: begin
                    state <= S_ROWB;
                end
                S_ROWB: begin
                    state <= (row == 3'd7) ? S_DONE : S_ROWA;
                end
                S_DONE: begin
                    if (setup_take) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // POSITIONS
    wire [15:0] fe_pos = {(setup_bg ? 7'd8 : 7'd20), 9'd0};

    reg [15:0] filler_pos;     // F as {columns, offset}
    reg [15:0] ncb_pos;
    reg [15:0] step_pos;       // (E / Qm) mod M as {columns, offset}
    reg [6:0]  k0_col;
    reg [15:0] fs_pos;
    reg [15:0] m_pos;
    reg [15:0] u_pos;
    reg [16:0] sum_pos;        // column carry in bit 16

    wire [15:0] k0_pos = {k0_col, 9'd0};

    // OPERANDS FORMED AHEAD
    // Each is steady for several cycles before its use: filler_pos from the first division,
    // ncb_pos from the second, step_pos from the third and m_pos from S_M.
    reg [10:0] step_less_z;
    reg [10:0] filler_less_z;
    reg [8:0]  z_less_m;
    reg [9:0]  ncb_diff;
    reg [6:0]  ncb_cols;

    always @(posedge clk) begin
        step_less_z   <= {2'b00, step_pos[8:0]} - {2'b00, z};
        filler_less_z <= {2'b00, filler_pos[8:0]} - {2'b00, z};
        z_less_m      <= z - m_pos[8:0];
        ncb_diff      <= {1'b0, ncb_pos[8:0]} - {1'b0, filler_pos[8:0]};
        ncb_cols      <= ncb_pos[15:9] - filler_pos[15:9];
    end

    // N_cb less the fillers, from the differences above
    wire [15:0] ncb_less_filler = ncb_diff[9] ? {ncb_cols - 7'd1, ncb_diff[8:0] + z} : {ncb_cols, ncb_diff[8:0]};

    always @(posedge clk) begin
        if (state == S_DIV1 && div_a_done) begin
            setup_length <= div_a_quotient[18:0];
            filler_pos <= {div_b_quotient[6:0], div_b_remainder[8:0]};
        end
        if (state == S_DIV2 && div_a_done) begin
            ncb_pos <= {div_b_quotient[6:0], div_b_remainder[8:0]};
        end
        if (state == S_DIV3 && div_a_done) begin
            step_pos <= {div_a_quotient[6:0], div_a_remainder[8:0]};
            k0_col   <= div_b_quotient[6:0];
        end
        if (state == S_DIV3) begin
            fs_pos <= sub_pos(fe_pos, filler_pos, z);
        end
        if (state == S_M) begin
            m_pos <= ncb_below_fs ? ncb_pos :
                     ncb_below_fe ? fs_pos :
                                    ncb_less_filler;
        end

        case (state)
            S_U0: begin
                u_pos <= k0_below_fs ? k0_pos :
                         k0_below_fe ? fs_pos :
                                            sub_pos(k0_pos, filler_pos, z);
            end
            S_WRAP: begin
                // Only a start inside fillers that run up to N_cb lands on M, and it wraps to 0.
                if (!less_pos(u_pos, m_pos)) begin
                    u_pos <= 16'd0;
                end
            end
            S_ROWA: begin
                sum_pos <= add_pos_ahead(u_pos, step_pos, step_less_z);
            end
            S_ROWB: begin
                // A carried sum is at least 128 columns, so it is always reduced by M. The
                // difference is below M and comes out right from the wrapped column.
                if (!sum_pos[16] && less_pos(sum_pos[15:0], m_pos)) begin
                    u_pos <= sum_pos[15:0];
                end else begin
                    u_pos <= sub_pos_ahead(sum_pos[15:0], m_pos, z_less_m);
                end
            end
            default: begin
            end
        endcase
    end

    // ROW STARTS
    wire [16:0] past_fillers = add_pos_ahead(u_pos, filler_pos, filler_less_z);
    wire [15:0] row_start    = less_pos(u_pos, fs_pos) ? u_pos : past_fillers[15:0];

    always @(posedge clk) begin
        if (state == S_WRAP) begin
            row <= 3'd0;
        end else if (state == S_ROWB) begin
            row <= row + 1'b1;
        end
    end

    // Each row's field has its own write enable. A part-select indexed by row was read by the
    // sign-off mutation flow as a write to row 0 only.
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row_start
            always @(posedge clk) begin
                if ((state == S_ROWA) && (row == r)) begin
                    setup_start_col[7*r +: 7]    <= row_start[15:9] + 7'd2;
                    setup_start_offset[9*r +: 9] <= row_start[8:0];
                end
            end
        end
    endgenerate

    // RESULTS
    assign setup_slot_base  = {slot, 4'b0000} + {4'b0000, slot};
    assign setup_filler     = (filler_length != 15'd0);
    assign setup_fs_col     = fs_pos[15:9] + 7'd2;
    assign setup_fs_offset  = fs_pos[8:0];
    assign setup_fe_col     = setup_bg ? 7'd10 : 7'd22;
    assign setup_ncb_col    = ncb_pos[15:9] + 7'd2;
    assign setup_ncb_offset = ncb_pos[8:0];
    assign setup_fs_first   = (fs_length <= ncb);
    assign setup_fe_wraps   = (fe_length >= ncb);

    assign desc_ready  = (state == S_IDLE);
    assign setup_valid = (state == S_DONE);

endmodule
