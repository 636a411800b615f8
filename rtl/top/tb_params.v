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

    // SCHEDULE
    // Cycles after the header beat at which each step takes its operands. Every division has a
    // fixed length, so the steps follow a count instead of the dividers' handshakes.
    localparam [3:0] AT_SPLIT = 4'd3;    // C known: K' and N_ref start
    localparam [3:0] AT_E     = 4'd4;    // G' known: E starts
    localparam [3:0] AT_FITS  = 4'd8;    // K' and N_ref known
    localparam [3:0] AT_PICK  = 4'd9;
    localparam [3:0] AT_NCB   = 4'd10;   // E known
    localparam [3:0] AT_CHECK = 4'd11;   // last step without I_LBRM
    localparam [3:0] AT_K0    = 4'd13;   // k0 / Z known, last step with I_LBRM

    reg [3:0] cycle;                     // 0 while idle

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
    reg        segmented;
    reg [4:0]  kb;
    reg [8:0]  block_count;
    reg        kprime_bad;
    reg [33:0] tbs_triple;
    reg [50:0] size_fits;
    reg [14:0] n_full;
    reg [13:0] k_info;
    reg [17:0] k0_low;          // N_ref times the low three bits of the factor
    reg [17:0] k0_high;         // N_ref times the high three bits
    reg [20:0] k0_numerator;
    reg        ncb_limited;     // N_cb is N_ref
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

    // HEADER BEAT
    // C and G' start from the header beat itself, so that the divisions that follow begin a
    // cycle earlier.
    wire [20:0] header_a      = header[20:0];
    wire [9:0]  header_rate   = header[41:32];
    wire [3:0]  header_qm     = header[59:56];
    wire [2:0]  header_layers = header[62:60];
    wire [23:0] header_g      = header[87:64];
    wire        header_bg2    = (header_a <= 21'd292) | ((header_a <= 21'd3824) & (header_rate <= 10'd686))
                              | (header_rate <= 10'd256);
    wire        load          = start & (cycle == 4'd0);

    reg  [20:0] segment_offset;   // CRC bits plus Kcb - 25, for the rounded-up division

    always @(*) begin
        case ({header_bg2, header_a > 21'd3824})
        2'b00:   segment_offset = 21'd8439;
        2'b01:   segment_offset = 21'd8447;
        2'b10:   segment_offset = 21'd3831;
        default: segment_offset = 21'd3839;
        endcase
    end

    // DIVIDERS
    wire        c_overflow;
    wire [7:0]  c_quotient;

    wire        kprime_overflow;
    wire [15:0] kprime_quotient;

    wire        nref_overflow;
    wire [15:0] nref_quotient;

    wire        e_overflow;
    wire [19:0] e_quotient;
    wire [8:0]  e_remainder;

    wire [7:0]  k0_quotient;

    wire [8:0]  c_final = segmented ? {1'b0, c_quotient} : 9'd1;

    // G' = G / (NL * Qm)
    // For every valid NL and Qm the product is 2^a times 1, 3 or 9, so G is shifted right by a
    // and then divided by the odd factor eight quotient bits a cycle. Other NL and Qm values are
    // rejected, so their quotient does not matter.
    wire [2:0]  qm_twos     = (header_qm == 4'd4) ? 3'd2 : (header_qm == 4'd8) ? 3'd3 : 3'd1;
    wire [2:0]  layer_twos  = (header_layers == 3'd2) ? 3'd1 : (header_layers == 3'd4) ? 3'd2 : 3'd0;
    wire        qm_three    = (header_qm == 4'd6);
    wire        layer_three = (header_layers == 3'd3);
    wire [3:0]  odd_factor  = (qm_three & layer_three) ? 4'd9 : (qm_three | layer_three) ? 4'd3 : 4'd1;
    wire [2:0]  g_shift     = qm_twos + layer_twos;
    wire [23:0] g_shifted   = header_g >> g_shift;
    wire        g_dropped   = |(header_g & ~({24{1'b1}} << g_shift));

    reg  [23:0] g_quotient;   // numerator bits leave at the top, quotient digits enter below
    reg  [3:0]  g_partial;
    reg  [3:0]  g_divisor;
    reg  [1:0]  g_steps;
    reg         g_inexact;

    // Returns the digit above the new partial remainder.
    function [7:0] odd_step;
        input [3:0] partial;
        input [3:0] bits;
        input [3:0] divisor;
        reg   [7:0] trial;
        reg   [7:0] multiple;
        reg   [7:0] taken;
        reg   [3:0] digit;
        integer     candidate;
        begin
            trial = {partial, bits};
            digit = 4'd0;
            taken = 8'd0;
            for (candidate = 1; candidate < 16; candidate = candidate + 1) begin
                case (divisor)
                4'd9:    multiple = candidate[7:0] * 8'd9;
                4'd3:    multiple = candidate[7:0] * 8'd3;
                default: multiple = candidate[7:0];
                endcase
                if (trial >= multiple) begin
                    digit = candidate[3:0];
                    taken = multiple;
                end
            end
            odd_step = {digit, trial[3:0] - taken[3:0]};
        end
    endfunction

    wire [7:0] g_first  = odd_step(g_partial, g_quotient[23:20], g_divisor);
    wire [7:0] g_second = odd_step(g_first[3:0], g_quotient[19:16], g_divisor);

    always @(posedge clk) begin
        if (rst) begin
            g_steps <= 2'd0;
        end else if (load) begin
            g_steps <= 2'd3;
        end else if (g_steps != 2'd0) begin
            g_steps <= g_steps - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            g_quotient <= g_shifted;
            g_partial  <= 4'd0;
            g_divisor  <= odd_factor;
            g_inexact  <= g_dropped;
        end else if (g_steps != 2'd0) begin
            g_quotient <= {g_quotient[15:0], g_first[7:4], g_second[7:4]};
            g_partial  <= g_second[3:0];
        end
    end

    wire g_uneven = g_inexact | (g_partial != 4'd0);

    // C = ceil(B / (Kcb - 24))
    // Both divisors are 8 times an odd number, so the numerator is divided by 8 first. C above
    // 255 is rejected, so eight quotient bits and the overflow flag are enough.
    wire [20:0] segment_numerator = header_a + segment_offset;

    param_divider #(
        .NUMERATOR_WIDTH (18),
        .DIVISOR_WIDTH   (11),
        .QUOTIENT_WIDTH  (8)
    ) u_div_c (
        .clk       (clk),
        .rst       (rst),
        .start     (load),
        .numerator (segment_numerator[20:3]),
        .divisor   (header_bg2 ? 11'd477 : 11'd1053),
        .overflow  (c_overflow),
        .quotient  (c_quotient),
        .remainder ()
    );

    // K' = B' / C, which is B / C + 24 for a segmented block
    param_divider #(
        .NUMERATOR_WIDTH (21),
        .DIVISOR_WIDTH   (9),
        .QUOTIENT_WIDTH  (16)
    ) u_div_kprime (
        .clk       (clk),
        .rst       (rst),
        .start     (cycle == AT_SPLIT),
        .numerator (size_b),
        .divisor   (c_final),
        .overflow  (kprime_overflow),
        .quotient  (kprime_quotient),
        .remainder ()
    );

    // N_ref = 3 TBS_LBRM / 2C, taken as floor(3 TBS_LBRM / 2) / C and saturated above 16 bits
    param_divider #(
        .NUMERATOR_WIDTH (33),
        .DIVISOR_WIDTH   (9),
        .QUOTIENT_WIDTH  (16)
    ) u_div_nref (
        .clk       (clk),
        .rst       (rst),
        .start     (cycle == AT_SPLIT),
        .numerator (tbs_triple[33:1]),
        .divisor   (c_final),
        .overflow  (nref_overflow),
        .quotient  (nref_quotient),
        .remainder ()
    );

    // G' / C, quotient and remainder
    param_divider #(
        .NUMERATOR_WIDTH (25),
        .DIVISOR_WIDTH   (9),
        .QUOTIENT_WIDTH  (20)
    ) u_div_e (
        .clk       (clk),
        .rst       (rst),
        .start     (cycle == AT_E),
        .numerator ({1'b0, g_quotient}),
        .divisor   (block_count),
        .overflow  (e_overflow),
        .quotient  (e_quotient),
        .remainder (e_remainder)
    );

    // floor(f N_ref / N), used when N_ref is below N
    param_divider #(
        .NUMERATOR_WIDTH (21),
        .DIVISOR_WIDTH   (15),
        .QUOTIENT_WIDTH  (8)
    ) u_div_k0 (
        .clk       (clk),
        .rst       (rst),
        .start     (cycle == AT_NCB),
        .numerator (k0_numerator),
        .divisor   (n_full),
        .overflow  (),
        .quotient  (k0_quotient),
        .remainder ()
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

    wire [20:0] a_plus_crc   = size_a + ((size_a > 21'd3824) ? 21'd24 : 21'd16);
    wire        qm_bad       = (qm != 4'd2) & (qm != 4'd4) & (qm != 4'd6) & (qm != 4'd8);
    wire [16:0] kprime_wide  = {1'b0, kprime_quotient} + (segmented ? 17'd24 : 17'd0);
    wire [24:0] e_large_wide = e_small_wide + (e_uneven ? {19'd0, symbol_bits} : 25'd0);
    wire [5:0]  k0_multiple  = ncb_limited ? k0_quotient[5:0] : k0_factor;   // k0 / Z
    wire [3:0]  last_cycle   = lbrm ? AT_K0 : AT_CHECK;

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            cycle <= 4'd0;
            done  <= 1'b0;
        end else begin
            done <= (cycle == last_cycle);
            if (load) begin
                cycle <= 4'd1;
            end else if (cycle == last_cycle) begin
                cycle <= 4'd0;
            end else if (cycle != 4'd0) begin
                cycle <= cycle + 4'd1;
            end
        end
    end

    // DATA PATH
    always @(posedge clk) begin
        if (load) begin
            size_a        <= header_a;
            rate          <= header_rate;
            rv            <= header[49:48];
            qm            <= header_qm;
            layers        <= header_layers;
            coded_bits    <= header[95:64];
            lbrm          <= header[96];
            output_select <= header[100];
            tbs_lbrm      <= header[159:128];
            symbol_bits   <= header_layers * header_qm;
            cinit         <= {header[175:160], header[188], 4'b0000, header[185:176]};
            base_graph_2  <= header_bg2;
        end

        case (cycle)
        4'd1: begin
            size_b     <= a_plus_crc;
            tbs_triple <= {2'b00, tbs_lbrm} + {1'b0, tbs_lbrm, 1'b0};
            range_bad  <= (size_a < 21'd24) | (size_a > 21'd1277992)
                        | (rate < 10'd30) | (rate > 10'd948)
                        | qm_bad | (layers == 3'd0) | (layers > 3'd4)
                        | (coded_bits == 32'd0) | (coded_bits[31:24] != 8'd0)
                        | (lbrm & (tbs_lbrm == 32'd0));

            // B is A + 16 up to 3824 and A + 24 above, so the segmentation limits and the Kb
            // thresholds on B are applied to A directly.
            segmented <= size_a > (base_graph_2 ? 21'd3824 : 21'd8424);
            if (!base_graph_2) begin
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
        AT_SPLIT: begin
            block_count <= c_final;
            blocks_bad  <= segmented & c_overflow;
        end
        AT_FITS: begin
            kprime     <= kprime_wide[13:0];
            kprime_bad <= kprime_overflow | (kprime_wide[16:14] != 3'd0);
            for (index = 0; index < 51; index = index + 1) begin
                size_fits[index] <= kb_times_size(kb, index[5:0]) >= kprime_wide[13:0];
            end
            k0_low  <= k0_factor[2:0] * nref_quotient[14:0];
            k0_high <= k0_factor[5:3] * nref_quotient[14:0];
        end
        AT_PICK: begin
            lift_z       <= picked[8:0];
            set_index    <= picked[11:9];
            none_fits    <= ~size_fits[50];
            n_full       <= base_graph_2 ? picked_n50 : picked_n66;
            k_info       <= base_graph_2 ? picked_k10 : picked_k22;
            k0_numerator <= {3'd0, k0_low} + {k0_high, 3'b000};
        end
        AT_NCB: begin
            fillers      <= k_info - kprime;
            ncb_limited  <= lbrm & ~nref_overflow & ({1'b0, n_full} > nref_quotient);
            if (lbrm & ~nref_overflow & ({1'b0, n_full} > nref_quotient)) begin
                ncb <= nref_quotient[14:0];
            end else begin
                ncb <= n_full;
            end
            e_small_wide <= symbol_bits * e_quotient;
            e_uneven     <= (e_remainder != 9'd0);
            small_blocks <= block_count[7:0] - e_remainder[7:0];
            blocks       <= block_count[7:0];
            input_beats  <= kprime[13:8] + {5'd0, (kprime[7:0] != 8'd0)};
        end
        AT_CHECK: begin
            e_small <= e_small_wide[19:0];
            e_large <= e_large_wide[19:0];
            reject  <= range_bad | blocks_bad | none_fits | kprime_bad | (ncb == 15'd0)
                     | g_uneven | e_overflow
                     | (e_small_wide == 25'd0) | (e_large_wide[24:20] != 5'd0);
            if (!lbrm) begin
                k0 <= k0_factor * lift_z;
            end
        end
        AT_K0: begin
            k0 <= k0_multiple * lift_z;
        end
        default: begin
        end
        endcase
    end

endmodule
