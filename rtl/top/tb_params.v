// Transport block header decoder that derives the code block parameters of TS 38.212.
module tb_params (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire [255:0] header,

    output reg          done,          // one-cycle pulse, results held until the next start
    output reg          reject,
    output reg          base_graph_2,
    output reg  [8:0]   lift_z,
    output reg  [2:0]   set_index,
    output reg  [13:0]  kprime,
    output reg  [13:0]  fillers,
    output reg  [14:0]  ncb,
    output reg  [14:0]  k0,
    output reg  [3:0]   qm,
    output reg  [7:0]   blocks,
    output reg  [7:0]   small_blocks,  // blocks that take e_small, from block 0
    output reg  [19:0]  e_small,
    output reg  [19:0]  e_large,
    output reg  [5:0]   input_beats,   // beats of 256 bits per block
    output reg  [30:0]  cinit,
    output reg          output_select
);

    localparam S_IDLE     = 4'd0;
    localparam S_DECODE   = 4'd1;
    localparam S_SEGMENT  = 4'd2;
    localparam S_KPRIME   = 4'd3;
    localparam S_Z_PICK   = 4'd4;
    localparam S_NCB      = 4'd5;
    localparam S_K0_PART  = 4'd6;
    localparam S_K0_SET   = 4'd7;
    localparam S_K0       = 4'd8;
    localparam S_PRODUCTS = 4'd9;
    localparam S_CHECK    = 4'd10;

    reg [3:0] state;

    // HEADER FIELDS
    reg [20:0] size_a;
    reg [9:0]  rate;
    reg [1:0]  rv;
    reg [2:0]  layers;
    reg [31:0] coded_bits;
    reg        lbrm;
    reg [31:0] tbs_lbrm;

    // DERIVED VALUES
    reg        range_bad;
    reg        blocks_bad;
    reg [5:0]  symbol_bits;     // NL * Qm
    reg [20:0] size_b;
    reg [20:0] segment_numerator;
    reg [13:0] segment_divisor;
    reg        segmented;
    reg [4:0]  kb;
    reg [8:0]  block_count;
    reg [20:0] size_b_prime;
    reg [33:0] tbs_triple;
    reg [50:0] size_fits;
    reg [14:0] n_full;
    reg [13:0] k_info;
    reg [17:0] k0_low;          // N_cb times the low three bits of the factor
    reg [17:0] k0_high;         // N_cb times the high three bits
    reg [5:0]  k0_multiple;     // k0 / Z
    reg [20:0] k0_numerator;
    reg [24:0] e_small_wide;
    reg        e_uneven;
    reg        none_fits;

    // LIFTING SIZES, ASCENDING
    function [11:0] lift_size;
        input [5:0] index;
        begin
            case (index)
            6'd0:    lift_size = {3'd0, 9'd2};
            6'd1:    lift_size = {3'd1, 9'd3};
            6'd2:    lift_size = {3'd0, 9'd4};
            6'd3:    lift_size = {3'd2, 9'd5};
            6'd4:    lift_size = {3'd1, 9'd6};
            6'd5:    lift_size = {3'd3, 9'd7};
            6'd6:    lift_size = {3'd0, 9'd8};
            6'd7:    lift_size = {3'd4, 9'd9};
            6'd8:    lift_size = {3'd2, 9'd10};
            6'd9:    lift_size = {3'd5, 9'd11};
            6'd10:   lift_size = {3'd1, 9'd12};
            6'd11:   lift_size = {3'd6, 9'd13};
            6'd12:   lift_size = {3'd3, 9'd14};
            6'd13:   lift_size = {3'd7, 9'd15};
            6'd14:   lift_size = {3'd0, 9'd16};
            6'd15:   lift_size = {3'd4, 9'd18};
            6'd16:   lift_size = {3'd2, 9'd20};
            6'd17:   lift_size = {3'd5, 9'd22};
            6'd18:   lift_size = {3'd1, 9'd24};
            6'd19:   lift_size = {3'd6, 9'd26};
            6'd20:   lift_size = {3'd3, 9'd28};
            6'd21:   lift_size = {3'd7, 9'd30};
            6'd22:   lift_size = {3'd0, 9'd32};
            6'd23:   lift_size = {3'd4, 9'd36};
            6'd24:   lift_size = {3'd2, 9'd40};
            6'd25:   lift_size = {3'd5, 9'd44};
            6'd26:   lift_size = {3'd1, 9'd48};
            6'd27:   lift_size = {3'd6, 9'd52};
            6'd28:   lift_size = {3'd3, 9'd56};
            6'd29:   lift_size = {3'd7, 9'd60};
            6'd30:   lift_size = {3'd0, 9'd64};
            6'd31:   lift_size = {3'd4, 9'd72};
            6'd32:   lift_size = {3'd2, 9'd80};
            6'd33:   lift_size = {3'd5, 9'd88};
            6'd34:   lift_size = {3'd1, 9'd96};
            6'd35:   lift_size = {3'd6, 9'd104};
            6'd36:   lift_size = {3'd3, 9'd112};
            6'd37:   lift_size = {3'd7, 9'd120};
            6'd38:   lift_size = {3'd0, 9'd128};
            6'd39:   lift_size = {3'd4, 9'd144};
            6'd40:   lift_size = {3'd2, 9'd160};
            6'd41:   lift_size = {3'd5, 9'd176};
            6'd42:   lift_size = {3'd1, 9'd192};
            6'd43:   lift_size = {3'd6, 9'd208};
            6'd44:   lift_size = {3'd3, 9'd224};
            6'd45:   lift_size = {3'd7, 9'd240};
            6'd46:   lift_size = {3'd0, 9'd256};
            6'd47:   lift_size = {3'd4, 9'd288};
            6'd48:   lift_size = {3'd2, 9'd320};
            6'd49:   lift_size = {3'd5, 9'd352};
            default: lift_size = {3'd1, 9'd384};
            endcase
        end
    endfunction

    // Kb * Z for each lifting size, compared with K' instead of dividing K' by Kb
    function [13:0] kb_times_size;
        input [4:0] columns;
        input [5:0] index;
        reg   [11:0] entry;
        reg   [8:0]  size;
        begin
            entry = lift_size(index);
            size  = entry[8:0];
            case (columns)
            5'd22:   kb_times_size = {1'b0, size, 4'b0000} + {3'd0, size, 2'b00} + {4'd0, size, 1'b0};
            5'd10:   kb_times_size = {2'b00, size, 3'b000} + {4'd0, size, 1'b0};
            5'd9:    kb_times_size = {2'b00, size, 3'b000} + {5'd0, size};
            5'd8:    kb_times_size = {2'b00, size, 3'b000};
            default: kb_times_size = {3'd0, size, 2'b00} + {4'd0, size, 1'b0};
            endcase
        end
    endfunction

    // DIVIDERS
    wire        c_done;
    wire        c_overflow;
    wire [9:0]  c_quotient;
    wire [13:0] c_remainder;

    wire        kprime_done;
    wire        kprime_overflow;
    wire [13:0] kprime_quotient;
    wire [8:0]  kprime_remainder;

    wire        nref_done;
    wire        nref_overflow;
    wire [15:0] nref_quotient;
    wire [9:0]  nref_remainder;

    wire        e_done;
    wire        e_overflow;
    wire [19:0] e_quotient;
    wire [8:0]  e_remainder;

    wire        k0_done;
    wire        k0_overflow;
    wire [5:0]  k0_quotient;
    wire [14:0] k0_remainder;

    reg segment_started;
    reg kprime_started;
    reg e_pending;
    reg k0_started;

    wire start_g      = (state == S_DECODE);
    wire start_c      = (state == S_SEGMENT) & ~segment_started;
    wire start_kprime = (state == S_KPRIME) & ~kprime_started;
    wire start_k0     = (state == S_K0) & ~k0_started;

    // G' = G / (NL * Qm)
    // For every valid NL and Qm the product is 2^a times 1, 3 or 9, so G is shifted right by a
    // and then divided by the odd factor four quotient bits a cycle. Other NL and Qm values are
    // rejected, so their quotient does not matter.
    wire [2:0]  qm_twos     = (qm == 4'd4) ? 3'd2 : (qm == 4'd8) ? 3'd3 : 3'd1;
    wire [2:0]  layer_twos  = (layers == 3'd2) ? 3'd1 : (layers == 3'd4) ? 3'd2 : 3'd0;
    wire        qm_three    = (qm == 4'd6);
    wire        layer_three = (layers == 3'd3);
    wire [3:0]  odd_factor  = (qm_three & layer_three) ? 4'd9 : (qm_three | layer_three) ? 4'd3 : 4'd1;
    wire [2:0]  g_shift     = qm_twos + layer_twos;
    wire [23:0] g_shifted   = coded_bits[23:0] >> g_shift;
    wire        g_dropped   = |(coded_bits[23:0] & ~({24{1'b1}} << g_shift));

    reg  [23:0] g_quotient;   // numerator bits leave at the top, quotient digits enter below
    reg  [3:0]  g_partial;
    reg  [3:0]  g_divisor;
    reg  [2:0]  g_steps;
    reg         g_inexact;

    wire [7:0]  g_trial = {g_partial, g_quotient[23:20]};
    reg  [3:0]  g_digit;
    reg  [7:0]  g_taken;
    reg  [7:0]  g_multiple;
    integer     digit;

    always @(*) begin
        g_digit = 4'd0;
        g_taken = 8'd0;
        for (digit = 1; digit < 16; digit = digit + 1) begin
            case (g_divisor)
            4'd9:    g_multiple = digit[7:0] * 8'd9;
            4'd3:    g_multiple = digit[7:0] * 8'd3;
            default: g_multiple = digit[7:0];
            endcase
            if (g_trial >= g_multiple) begin
                g_digit = digit[3:0];
                g_taken = g_multiple;
            end
        end
    end

    wire [7:0] g_rest = g_trial - g_taken;

    always @(posedge clk) begin
        if (rst) begin
            g_steps <= 3'd0;
        end else if (start_g) begin
            g_steps <= 3'd6;
        end else if (g_steps != 3'd0) begin
            g_steps <= g_steps - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (start_g) begin
            g_quotient <= g_shifted;
            g_partial  <= 4'd0;
            g_divisor  <= odd_factor;
            g_inexact  <= g_dropped;
        end else if (g_steps != 3'd0) begin
            g_quotient <= {g_quotient[19:0], g_digit};
            g_partial  <= g_rest[3:0];
        end
    end

    wire g_done      = (g_steps == 3'd0);
    wire g_uneven    = g_inexact | (g_partial != 4'd0);
    wire start_e     = e_pending & g_done;

    // C = ceil(B / (Kcb - 24))
    param_divider #(
        .NUMERATOR_WIDTH (21),
        .DIVISOR_WIDTH   (14),
        .QUOTIENT_WIDTH  (10)
    ) u_div_c (
        .clk       (clk),
        .rst       (rst),
        .start     (start_c),
        .numerator (segment_numerator),
        .divisor   (segment_divisor),
        .done      (c_done),
        .overflow  (c_overflow),
        .quotient  (c_quotient),
        .remainder (c_remainder)
    );

    // K' = B' / C
    param_divider #(
        .NUMERATOR_WIDTH (21),
        .DIVISOR_WIDTH   (9),
        .QUOTIENT_WIDTH  (14)
    ) u_div_kprime (
        .clk       (clk),
        .rst       (rst),
        .start     (start_kprime),
        .numerator (size_b_prime),
        .divisor   (block_count),
        .done      (kprime_done),
        .overflow  (kprime_overflow),
        .quotient  (kprime_quotient),
        .remainder (kprime_remainder)
    );

    // N_ref = 3 TBS_LBRM / 2C, saturated above 16 bits
    param_divider #(
        .NUMERATOR_WIDTH (34),
        .DIVISOR_WIDTH   (10),
        .QUOTIENT_WIDTH  (16)
    ) u_div_nref (
        .clk       (clk),
        .rst       (rst),
        .start     (start_kprime),
        .numerator (tbs_triple),
        .divisor   ({block_count, 1'b0}),
        .done      (nref_done),
        .overflow  (nref_overflow),
        .quotient  (nref_quotient),
        .remainder (nref_remainder)
    );

    // G' / C, quotient and remainder
    param_divider #(
        .NUMERATOR_WIDTH (25),
        .DIVISOR_WIDTH   (9),
        .QUOTIENT_WIDTH  (20)
    ) u_div_e (
        .clk       (clk),
        .rst       (rst),
        .start     (start_e),
        .numerator ({1'b0, g_quotient}),
        .divisor   (block_count),
        .done      (e_done),
        .overflow  (e_overflow),
        .quotient  (e_quotient),
        .remainder (e_remainder)
    );

    // floor(f N_cb / N)
    param_divider #(
        .NUMERATOR_WIDTH (21),
        .DIVISOR_WIDTH   (15),
        .QUOTIENT_WIDTH  (6)
    ) u_div_k0 (
        .clk       (clk),
        .rst       (rst),
        .start     (start_k0),
        .numerator (k0_numerator),
        .divisor   (n_full),
        .done      (k0_done),
        .overflow  (k0_overflow),
        .quotient  (k0_quotient),
        .remainder (k0_remainder)
    );

    // SELECTED LIFTING SIZE
    // The multiples of Z are selected as constants beside Z itself, so that no adder follows
    // the selection.
    wire [51:0] fits_below = {size_fits, 1'b0};
    reg  [11:0] picked;
    reg  [14:0] picked_n66;
    reg  [14:0] picked_n50;
    reg  [13:0] picked_k22;
    reg  [13:0] picked_k10;
    reg  [11:0] entry_size;
    integer     index;

    always @(*) begin
        picked     = 12'd0;
        picked_n66 = 15'd0;
        picked_n50 = 15'd0;
        picked_k22 = 14'd0;
        picked_k10 = 14'd0;
        for (index = 0; index < 51; index = index + 1) begin
            entry_size = lift_size(index[5:0]);
            if (size_fits[index] & ~fits_below[index]) begin
                picked     = picked | entry_size;
                picked_n66 = picked_n66 | (15'd66 * {6'd0, entry_size[8:0]});
                picked_n50 = picked_n50 | (15'd50 * {6'd0, entry_size[8:0]});
                picked_k22 = picked_k22 | (14'd22 * {5'd0, entry_size[8:0]});
                picked_k10 = picked_k10 | (14'd10 * {5'd0, entry_size[8:0]});
            end
        end
    end

    // RV START FACTOR
    reg [5:0] k0_factor;

    always @(*) begin
        case ({base_graph_2, rv})
        3'b001:  k0_factor = 6'd17;
        3'b010:  k0_factor = 6'd33;
        3'b011:  k0_factor = 6'd56;
        3'b101:  k0_factor = 6'd13;
        3'b110:  k0_factor = 6'd25;
        3'b111:  k0_factor = 6'd43;
        default: k0_factor = 6'd0;
        endcase
    end

    wire [20:0] a_plus_crc = size_a + ((size_a > 21'd3824) ? 21'd24 : 21'd16);
    wire        use_bg2    = (size_a <= 21'd292) | ((size_a <= 21'd3824) & (rate <= 10'd686)) | (rate <= 10'd256);
    wire        qm_bad     = (qm != 4'd2) & (qm != 4'd4) & (qm != 4'd6) & (qm != 4'd8);
    wire [9:0]  c_final    = segmented ? c_quotient : 10'd1;
    wire [20:0] b_prime    = segmented ? (size_b + {7'd0, c_quotient, 4'b0000} + {8'd0, c_quotient, 3'b000}) : size_b;
    wire [24:0] e_large_wide = e_small_wide + (e_uneven ? {19'd0, symbol_bits} : 25'd0);

    reg  [20:0] segment_offset;   // CRC bits plus Kcb - 25, for the rounded-up division

    always @(*) begin
        case ({use_bg2, size_a > 21'd3824})
        2'b00:   segment_offset = 21'd8439;
        2'b01:   segment_offset = 21'd8447;
        2'b10:   segment_offset = 21'd3831;
        default: segment_offset = 21'd3839;
        endcase
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            state           <= S_IDLE;
            done            <= 1'b0;
            segment_started <= 1'b0;
            kprime_started  <= 1'b0;
            e_pending       <= 1'b0;
            k0_started      <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
            S_IDLE: begin
                if (start) begin
                    state <= S_DECODE;
                end
            end
            S_DECODE: begin
                state           <= S_SEGMENT;
                segment_started <= 1'b0;
            end
            S_SEGMENT: begin
                segment_started <= 1'b1;
                if (segment_started & c_done) begin
                    state          <= S_KPRIME;
                    kprime_started <= 1'b0;
                    e_pending      <= 1'b1;
                end
            end
            S_KPRIME: begin
                kprime_started <= 1'b1;
                if (kprime_started & kprime_done) begin
                    state <= S_Z_PICK;
                end
            end
            S_Z_PICK: begin
                state <= S_NCB;
            end
            // Without limited buffer rate matching N_cb is N, so k0 / Z is the factor itself and
            // the k0 division is skipped.
            S_NCB: begin
                if (lbrm) begin
                    state <= S_K0_PART;
                end else begin
                    state      <= S_K0;
                    k0_started <= 1'b1;
                end
            end
            S_K0_PART: begin
                state <= S_K0_SET;
            end
            S_K0_SET: begin
                state      <= S_K0;
                k0_started <= 1'b0;
            end
            S_K0: begin
                k0_started <= 1'b1;
                if (k0_started & k0_done & ~e_pending & e_done & nref_done) begin
                    state <= S_PRODUCTS;
                end
            end
            S_PRODUCTS: begin
                state <= S_CHECK;
            end
            S_CHECK: begin
                state <= S_IDLE;
                done  <= 1'b1;
            end
            default: begin
                state <= S_IDLE;
            end
            endcase

            if (start_e) begin
                e_pending <= 1'b0;
            end
        end
    end

    // DATA PATH
    always @(posedge clk) begin
        case (state)
        S_IDLE: begin
            if (start) begin
                size_a        <= header[20:0];
                rate          <= header[41:32];
                rv            <= header[49:48];
                qm            <= header[59:56];
                layers        <= header[62:60];
                coded_bits    <= header[95:64];
                lbrm          <= header[96];
                output_select <= header[100];
                tbs_lbrm      <= header[159:128];
                symbol_bits   <= header[62:60] * header[59:56];
                cinit         <= {header[175:160], header[188], 4'b0000, header[185:176]};
            end
        end
        S_DECODE: begin
            base_graph_2 <= use_bg2;
            size_b       <= a_plus_crc;
            tbs_triple   <= {2'b00, tbs_lbrm} + {1'b0, tbs_lbrm, 1'b0};
            range_bad    <= (size_a < 21'd24) | (size_a > 21'd1277992)
                          | (rate < 10'd30) | (rate > 10'd948)
                          | qm_bad | (layers == 3'd0) | (layers > 3'd4)
                          | (coded_bits == 32'd0) | (coded_bits[31:24] != 8'd0)
                          | (lbrm & (tbs_lbrm == 32'd0));

            // B is A + 16 up to 3824 and A + 24 above, so the segmentation limits and the Kb
            // thresholds on B are applied to A directly.
            segment_numerator <= size_a + segment_offset;
            segment_divisor   <= use_bg2 ? 14'd3816 : 14'd8424;
            segmented         <= size_a > (use_bg2 ? 21'd3824 : 21'd8424);
            if (!use_bg2) begin
                kb <= 5'd22;
            end else if (size_a > 21'd624) begin
                kb <= 5'd10;
            end else if (size_a > 21'd544) begin
                kb <= 5'd9;
            end else if (size_a > 21'd176) begin
                kb <= 5'd8;
            end else begin
                kb <= 5'd6;
            end
        end
        S_SEGMENT: begin
            if (segment_started & c_done) begin
                block_count  <= c_final[8:0];
                blocks_bad   <= segmented & (c_overflow | (c_quotient > 10'd255));
                size_b_prime <= b_prime;
            end
        end
        S_KPRIME: begin
            if (kprime_started & kprime_done) begin
                kprime <= kprime_quotient;
                for (index = 0; index < 51; index = index + 1) begin
                    size_fits[index] <= kb_times_size(kb, index[5:0]) >= kprime_quotient;
                end
            end
        end
        S_Z_PICK: begin
            lift_z    <= picked[8:0];
            set_index <= picked[11:9];
            none_fits <= ~size_fits[50];
            n_full    <= base_graph_2 ? picked_n50 : picked_n66;
            k_info    <= base_graph_2 ? picked_k10 : picked_k22;
        end
        S_NCB: begin
            fillers <= k_info - kprime;
            if (lbrm & ~nref_overflow & ({1'b0, n_full} > nref_quotient)) begin
                ncb <= nref_quotient[14:0];
            end else begin
                ncb <= n_full;
            end
        end
        S_K0_PART: begin
            k0_low  <= k0_factor[2:0] * ncb;
            k0_high <= k0_factor[5:3] * ncb;
        end
        S_K0_SET: begin
            k0_numerator <= {3'd0, k0_low} + {k0_high, 3'b000};
        end
        S_K0: begin
            k0_multiple <= lbrm ? k0_quotient : k0_factor;
        end
        S_PRODUCTS: begin
            k0           <= k0_multiple * lift_z;
            e_small_wide <= symbol_bits * e_quotient;
            e_uneven     <= (e_remainder != 9'd0);
            small_blocks <= block_count[7:0] - e_remainder[7:0];
            blocks       <= block_count[7:0];
            input_beats  <= kprime[13:8] + {5'd0, (kprime[7:0] != 8'd0)};
        end
        S_CHECK: begin
            e_small <= e_small_wide[19:0];
            e_large <= e_large_wide[19:0];
            reject  <= range_bad | blocks_bad | none_fits | kprime_overflow | (ncb == 15'd0)
                     | g_uneven | e_overflow
                     | (e_small_wide == 25'd0) | (e_large_wide[24:20] != 5'd0);
        end
        default: begin
        end
        endcase
    end

endmodule
