// Packs returned bits into beats of 16 symbols across block boundaries.
module symbol_gearbox (
    input  wire         clk,
    input  wire         rst,

    input  wire         chunk_valid,
    output wire         chunk_ready,
    input  wire [127:0] chunk_low,
    input  wire [7:0]   chunk_low_bits,
    input  wire [127:0] chunk_high,
    input  wire         chunk_high_valid,
    input  wire [6:0]   chunk_offset,
    input  wire         chunk_last,
    input  wire [3:0]   chunk_qm,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [127:0] beat_data,       // 16 x Qm bits from bit 0
    output wire [7:0]   beat_bits,
    output wire [3:0]   beat_qm,
    output wire         beat_first,
    output wire         beat_last
);

    integer i;

    // ALIGN REGISTERS
    reg         shift_valid;
    reg [142:0] shift_low;
    reg [142:0] shift_high;
    reg [2:0]   shift_low_step;          // remaining shift in units of 16 bits
    reg [3:0]   shift_high_step;
    reg [8:0]   shift_bits;
    reg         shift_last;
    reg [3:0]   shift_qm;

    // PACKER REGISTERS
    reg [381:0] packed_bits;
    reg [8:0]   packer_fill;
    reg         packer_end;              // the end of a codeword is packed
    reg         packer_first;
    reg [3:0]   packer_qm;

    // CONVERTER REGISTERS
    reg [255:0] converter;
    reg [8:0]   converter_fill;
    reg         converter_end;
    reg [8:0]   converter_end_bits;
    reg         converter_first;
    reg [3:0]   converter_qm;
    reg [3:0]   converter_qm_next;

    wire shift_ready;
    wire pack_take;

    // ALIGN STAGE 1
    reg [127:0] low_mask;
    always @(*) begin
        for (i = 0; i < 128; i = i + 1) begin
            low_mask[i] = ({24'd0, chunk_low_bits} > i);
        end
    end

    wire [7:0]   high_amount = {1'b0, chunk_offset} + chunk_low_bits;
    wire [142:0] low_shifted = {15'd0, chunk_low & low_mask} << chunk_offset[3:0];
    wire [142:0] high_shifted = {15'd0, chunk_high} << high_amount[3:0];

    assign shift_ready = ~shift_valid | pack_take;
    assign chunk_ready = shift_ready;

    always @(posedge clk) begin
        if (rst) begin
            shift_valid <= 1'b0;
        end else if (shift_ready) begin
            shift_valid <= chunk_valid;
        end
    end

    always @(posedge clk) begin
        if (shift_ready & chunk_valid) begin
            shift_low       <= low_shifted;
            shift_high      <= chunk_high_valid ? high_shifted : 143'd0;
            shift_low_step  <= chunk_offset[6:4];
            shift_high_step <= high_amount[7:4];
            shift_bits      <= {1'b0, chunk_low_bits} + {chunk_high_valid, 7'd0};
            shift_last      <= chunk_last;
            shift_qm        <= chunk_qm;
        end
    end

    // ALIGN STAGE 2
    wire [381:0] low_placed  = {239'd0, shift_low} << {shift_low_step, 4'd0};
    wire [381:0] high_placed = {239'd0, shift_high} << {shift_high_step, 4'd0};
    wire [381:0] chunk_placed = low_placed | high_placed;

    // WORD PACKER
    // A chunk is accepted while fewer than 128 bits wait, or fewer than 256 when a word leaves
    // in the same cycle, so its precomputed offset lands at packer_fill after the emit. The next
    // codeword enters only in the cycle that empties the packer.
    wire converter_take;
    wire word_valid = (packer_fill >= 9'd128) | packer_end;
    wire word_last  = packer_end & (packer_fill <= 9'd128);
    wire [7:0] word_bits = word_last ? packer_fill[7:0] : 8'd128;
    wire pack_emit = word_valid & converter_take;

    wire room = (packer_fill < 9'd128) | ((packer_fill < 9'd256) & pack_emit);
    wire same_codeword = ~packer_end | (pack_emit & word_last);

    assign pack_take = shift_valid & room & same_codeword;

    wire [8:0] packer_kept = ~pack_emit ? packer_fill :
                             (packer_fill > 9'd128) ? packer_fill - 9'd128 : 9'd0;
    wire [381:0] packer_rest = pack_emit ? {128'd0, packed_bits[381:128]} : packed_bits;

    always @(posedge clk) begin
        if (rst) begin
            packer_fill  <= 9'd0;
            packer_end   <= 1'b0;
            packer_first <= 1'b1;
        end else begin
            packer_fill <= pack_take ? packer_kept + shift_bits : packer_kept;
            packer_end  <= (pack_take & shift_last) | (packer_end & ~(pack_emit & word_last));
            if (pack_emit) begin
                packer_first <= word_last;
            end
        end
    end

    // Bits above the fill level must read as zero, since new bits are ORed in, so the word
    // registers take the reset too.
    always @(posedge clk) begin
        if (rst) begin
            packed_bits <= 382'd0;
        end else if (pack_take | pack_emit) begin
            packed_bits <= packer_rest | (pack_take ? chunk_placed : 382'd0);
        end
    end

    always @(posedge clk) begin
        if (pack_take) begin
            packer_qm <= shift_qm;
        end
    end

    // WIDTH CONVERTER
    // Words enter on 32-bit boundaries. A new codeword may follow the tail of the previous one
    // in the buffer, from the next 32-bit boundary, so the tail beat costs no extra cycle.
    reg [8:0] beat_width;
    always @(*) begin
        case (converter_qm)
            4'd2:    beat_width = 9'd32;
            4'd4:    beat_width = 9'd64;
            4'd6:    beat_width = 9'd96;
            default: beat_width = 9'd128;
        endcase
    end

    wire tail_beat = converter_end & (converter_end_bits <= beat_width);
    wire [8:0] tail_span = (converter_end_bits + 9'd31) & 9'h1e0;

    assign beat_valid = converter_end | (converter_fill >= beat_width);
    assign beat_data  = converter[127:0];
    assign beat_bits  = tail_beat ? converter_end_bits[7:0] : beat_width[7:0];
    assign beat_qm    = converter_qm;
    assign beat_first = converter_first;
    assign beat_last  = tail_beat;

    wire beat_move = beat_valid & beat_ready;
    wire [8:0] beat_span = tail_beat ? tail_span : beat_width;
    wire [8:0] converter_shift = beat_move ? beat_span : 9'd0;
    wire [8:0] converter_kept  = (converter_fill > converter_shift) ? converter_fill - converter_shift : 9'd0;
    wire [8:0] converter_place = ((converter_fill + 9'd31) & 9'h1e0) - converter_shift;

    // A word fits when at most 128 bits are kept after the beat that leaves in the same cycle.
    // The test is made on the fill, so that the late beat_move only selects between two results.
    wire converter_room = (converter_fill <= 9'd128) | (beat_move & (converter_fill <= beat_span + 9'd128));

    assign converter_take = word_valid & converter_room & ~(converter_end & word_last);

    reg [255:0] converter_word;
    always @(*) begin
        case (converter_place[7:5])
            3'd0:    converter_word = {128'd0, packed_bits[127:0]};
            3'd1:    converter_word = {96'd0, packed_bits[127:0], 32'd0};
            3'd2:    converter_word = {64'd0, packed_bits[127:0], 64'd0};
            3'd3:    converter_word = {32'd0, packed_bits[127:0], 96'd0};
            default: converter_word = {packed_bits[127:0], 128'd0};
        endcase
    end

    reg [255:0] converter_rest;
    always @(*) begin
        case (converter_shift[7:5])
            3'd0:    converter_rest = converter;
            3'd1:    converter_rest = {32'd0, converter[255:32]};
            3'd2:    converter_rest = {64'd0, converter[255:64]};
            3'd3:    converter_rest = {96'd0, converter[255:96]};
            default: converter_rest = {128'd0, converter[255:128]};
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            converter_fill  <= 9'd0;
            converter_end   <= 1'b0;
            converter_first <= 1'b1;
        end else begin
            converter_fill <= pack_emit ? converter_place + {1'b0, word_bits} : converter_kept;
            converter_end  <= (pack_emit & word_last) | (converter_end & ~(beat_move & tail_beat));
            if (beat_move) begin
                converter_first <= tail_beat;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            converter <= 256'd0;
        end else if (pack_emit | beat_move) begin
            converter <= converter_rest | (pack_emit ? converter_word : 256'd0);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            converter_qm      <= 4'd8;
            converter_qm_next <= 4'd8;
        end else begin
            if (pack_emit & packer_first & converter_end & ~(beat_move & tail_beat)) begin
                converter_qm_next <= packer_qm;
            end

            if (pack_emit & packer_first & ~(converter_end & ~(beat_move & tail_beat))) begin
                converter_qm <= packer_qm;
            end else if (beat_move & tail_beat) begin
                converter_qm <= converter_qm_next;
            end
        end
    end

    always @(posedge clk) begin
        if (pack_emit & word_last) begin
            converter_end_bits <= converter_place + {1'b0, word_bits};
        end else if (beat_move & ~tail_beat) begin
            converter_end_bits <= converter_end_bits - beat_width;
        end
    end

endmodule
