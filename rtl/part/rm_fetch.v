// Rate matcher read data: selects the word from the banks and aligns it into its row queue.
module rm_fetch (
    input  wire          clk,
    input  wire          rst,

    // READ DESCRIPTION
    input  wire          read_valid,
    input  wire [2:0]    read_index,
    input  wire [1:0]    read_bank,
    input  wire [1:0]    read_third,
    input  wire [6:0]    read_low,
    input  wire [8:0]    read_n,
    input  wire [8:0]    read_count,
    input  wire [8:0]    read_wp,

    // BANKS
    input  wire [1535:0] bank_rdata,

    // QUEUE WRITE
    output wire [7:0]    wr_en,
    output reg  [383:0]  wr_data,      // by queue position
    output reg  [23:0]   wr_chunks,    // 16-bit chunks of the queue that the write covers
    output wire [8:0]    wr_count
);

    // STAGE A: SRAM OUTPUT
    // The SRAM data arrives late in the cycle, so only the bank and third select is done
    // before the register.
    reg       a_valid;
    reg [2:0] a_index;
    reg [1:0] a_bank;
    reg [1:0] a_third;
    reg [6:0] a_low;
    reg [8:0] a_n;
    reg [8:0] a_count;
    reg [8:0] a_wp;

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= read_valid;
        end
        a_index <= read_index;
        a_bank  <= read_bank;
        a_third <= read_third;
        a_low   <= read_low;
        a_n     <= read_n;
        a_count <= read_count;
        a_wp    <= read_wp;
    end

    wire [383:0] bank_word   = (a_bank == 2'd0) ? bank_rdata[383:0] :
                               (a_bank == 2'd1) ? bank_rdata[767:384] :
                               (a_bank == 2'd2) ? bank_rdata[1151:768] :
                                                  bank_rdata[1535:1152];
    wire [127:0] first_word  = (a_third == 2'd0) ? bank_word[127:0] :
                               (a_third == 2'd1) ? bank_word[255:128] :
                                                   bank_word[383:256];
    wire [127:0] second_word = (a_third == 2'd0) ? bank_word[255:128] : bank_word[383:256];

    // The bits up to the end of the first word go to the queue from a_wp, the rest from the
    // position after them. Positions stay unwrapped here, and stage B reduces their word
    // index modulo 3, so that this stage has a single carry chain.
    wire [9:0] low_end    = {1'b0, a_n} + {3'b000, a_low};
    wire       fits_first = (low_end <= 10'd128);
    wire [7:0] first_room = 8'd128 - {1'b0, a_low};
    wire [9:0] all_sum    = {1'b0, a_wp} + {1'b0, a_n};
    wire [9:0] room_sum   = {1'b0, a_wp} + {2'b00, first_room};
    wire [9:0] end_up     = all_sum + 10'd15;

    // STAGE B: ALIGN AND WRITE
    reg         b_valid;
    reg [2:0]   b_index;
    reg [255:0] b_words;
    reg [6:0]   b_rotate;
    reg [7:0]   b_second_n;
    reg [8:0]   b_count;
    reg [8:0]   b_wp;
    reg [9:0]   b_second_sum;
    reg [5:0]   b_end_upper;       // bits 9:4 of the unwrapped end
    reg [5:0]   b_stop_upper;      // bits 9:4 of the unwrapped end rounded up to a chunk

    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
        b_index      <= a_index;
        b_words      <= {second_word, first_word};
        b_rotate     <= a_wp[6:0] - a_low;
        b_second_n   <= fits_first ? 8'd0 : low_end[7:0] - 8'd128;
        b_count      <= a_count;
        b_wp         <= a_wp;
        b_second_sum <= fits_first ? all_sum : room_sum;
        b_end_upper  <= all_sum[9:4];
        b_stop_upper <= end_up[9:4];
    end

    // Both words move by the same amount modulo 128, because the second one follows the first
    // in the queue exactly as it does in the column.
    wire [255:0] first_doubled  = {b_words[127:0], b_words[127:0]} << b_rotate;
    wire [255:0] second_doubled = {b_words[255:128], b_words[255:128]} << b_rotate;
    wire [8:0]   second_wp      = {word_of(b_second_sum[9:7]), b_second_sum[6:0]};
    wire [4:0]   end_chunk      = {word_of(b_end_upper[5:3]), b_end_upper[2:0]};
    wire [4:0]   stop_chunk     = {word_of(b_stop_upper[5:3]), b_stop_upper[2:0]};

    // Queue positions taken from the second word, second_wp onwards, modulo 384. Each position
    // modulo 128 is written at most once by a word, and its word of the queue follows from the
    // carry out of the low seven bits. The first word fills the rest.
    wire [383:0] second_mask = word_mask(second_wp, b_second_n);

    function [383:0] word_mask;
        input [8:0] start;
        input [7:0] count;
        reg   [7:0]   end_sum;
        reg   [127:0] from_start;
        reg   [127:0] before_end;
        reg   [127:0] in_range;
        reg   [2:0]   this_word;
        reg   [2:0]   next_word;
        begin
            end_sum    = {1'b0, start[6:0]} + count;
            from_start = {128{1'b1}} << start[6:0];
            before_end = ~({128{1'b1}} << end_sum[6:0]);
            in_range   = end_sum[7] ? (from_start | before_end) : (from_start & before_end);
            this_word  = (start[8:7] == 2'd0) ? 3'b001 : (start[8:7] == 2'd1) ? 3'b010 : 3'b100;
            next_word  = {this_word[1:0], this_word[2]};
            word_mask  = {in_range & ((from_start & {128{this_word[2]}}) | (~from_start & {128{next_word[2]}})),
                          in_range & ((from_start & {128{this_word[1]}}) | (~from_start & {128{next_word[1]}})),
                          in_range & ((from_start & {128{this_word[0]}}) | (~from_start & {128{next_word[0]}}))};
        end
    endfunction

    // CHUNK WRITES
    // The rows write whole 16-bit chunks, from the chunk of wp up to the chunk of the last
    // bit. The bits of the first chunk below wp come from a copy of the chunk at the end of
    // the row's previous write, so they keep their data. Other bits of the chunks that the
    // write does not cover lie past its end, in space that the row has not filled yet.
    reg  [15:0]  tail [0:7];
    wire [15:0]  tail_in    = tail[b_index];
    wire [4:0]   start_chunk = b_wp[8:4];
    wire [15:0]  below_wp   = ~({16{1'b1}} << b_wp[3:0]);

    always @(*) begin : merge
        integer y;
        for (y = 0; y < 384; y = y + 1) begin
            if (second_mask[y]) begin
                wr_data[y] = second_doubled[128 + y % 128];
            end else if (start_chunk == y[8:4] && below_wp[y % 16]) begin
                wr_data[y] = tail_in[y % 16];
            end else begin
                wr_data[y] = first_doubled[128 + y % 128];
            end
        end
    end

    // The covered chunks run from start_chunk up to, not including, stop_chunk, modulo 24.
    always @(*) begin : chunks
        integer c;
        for (c = 0; c < 24; c = c + 1) begin
            if (start_chunk <= stop_chunk) begin
                wr_chunks[c] = (c[4:0] >= start_chunk) && (c[4:0] < stop_chunk);
            end else begin
                wr_chunks[c] = (c[4:0] >= start_chunk) || (c[4:0] < stop_chunk);
            end
        end
    end

    // The row's next write starts in the chunk where this one ends. That chunk is taken a
    // cycle later, from a copy of its 128-bit word, which is in time because the walker
    // leaves at least four cycles between two reads of one row.
    reg         c_valid;
    reg [2:0]   c_index;
    reg [2:0]   c_slice;
    reg [127:0] c_word;

    always @(posedge clk) begin
        if (rst) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= b_valid;
        end
        c_index <= b_index;
        c_slice <= end_chunk[2:0];
        case (end_chunk[4:3])
            2'd0:    c_word <= wr_data[127:0];
            2'd1:    c_word <= wr_data[255:128];
            default: c_word <= wr_data[383:256];
        endcase
    end

    always @(posedge clk) begin
        if (c_valid) begin
            tail[c_index] <= c_word[16*c_slice +: 16];
        end
    end

    // Queue word of an unwrapped position below 640, from its bits 9:7
    function [1:0] word_of;
        input [2:0] upper;
        begin
            word_of = (upper >= 3'd3) ? upper[1:0] - 2'd3 : upper[1:0];
        end
    endfunction

    assign wr_en    = b_valid ? (8'd1 << b_index) : 8'd0;
    assign wr_count = b_count;

endmodule
