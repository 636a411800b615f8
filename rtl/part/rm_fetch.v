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
    output wire [255:0]  wr_data,      // first word in 127:0, second in 255:128
    output reg  [383:0]  wr_mask,
    output reg  [383:0]  wr_second,    // positions taken from the second word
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
    // position after them.
    wire [7:0]  first_room  = 8'd128 - {1'b0, a_low};
    wire [8:0]  first_n     = (a_n <= {1'b0, first_room}) ? a_n : {1'b0, first_room};
    wire [9:0]  second_sum  = {1'b0, a_wp} + {1'b0, first_n};
    wire [8:0]  second_wp   = (second_sum >= 10'd384) ? second_sum[8:0] - 9'd384 : second_sum[8:0];

    // STAGE B: ALIGN AND WRITE
    reg         b_valid;
    reg [2:0]   b_index;
    reg [255:0] b_words;
    reg [6:0]   b_rotate;
    reg [7:0]   b_first_n;
    reg [7:0]   b_second_n;
    reg [8:0]   b_count;
    reg [8:0]   b_wp;
    reg [8:0]   b_second_wp;

    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
        b_index     <= a_index;
        b_words     <= {second_word, first_word};
        b_rotate    <= a_wp[6:0] - a_low;
        b_first_n   <= first_n[7:0];
        b_second_n  <= a_n[7:0] - first_n[7:0];
        b_count     <= a_count;
        b_wp        <= a_wp;
        b_second_wp <= second_wp;
    end

    // Both words move by the same amount modulo 128, because the second one follows the first
    // in the queue exactly as it does in the column.
    wire [255:0] first_doubled  = {b_words[127:0], b_words[127:0]} << b_rotate;
    wire [255:0] second_doubled = {b_words[255:128], b_words[255:128]} << b_rotate;

    // Queue positions wp to wp + n - 1, modulo 384, for each word. Each position modulo 128 is
    // written at most once by a word, and its word of the queue follows from the carry out of
    // the low seven bits.
    reg [383:0] first_mask;
    reg [383:0] second_mask;

    always @(*) begin : masks
        integer x;
        reg [7:0] end_sum;
        reg       from_start;
        reg       in_range;
        reg [1:0] this_word;
        reg [1:0] next_word;
        reg [1:0] target_word;
        for (x = 0; x < 128; x = x + 1) begin
            end_sum     = {1'b0, b_wp[6:0]} + b_first_n;
            this_word   = b_wp[8:7];
            next_word   = (this_word == 2'd2) ? 2'd0 : this_word + 2'd1;
            from_start  = (x >= b_wp[6:0]);
            in_range    = end_sum[7] ? (from_start | (x < end_sum[6:0])) : (from_start & (x < end_sum[6:0]));
            target_word = from_start ? this_word : next_word;
            first_mask[x]       = in_range & (target_word == 2'd0);
            first_mask[128 + x] = in_range & (target_word == 2'd1);
            first_mask[256 + x] = in_range & (target_word == 2'd2);

            end_sum     = {1'b0, b_second_wp[6:0]} + b_second_n;
            this_word   = b_second_wp[8:7];
            next_word   = (this_word == 2'd2) ? 2'd0 : this_word + 2'd1;
            from_start  = (x >= b_second_wp[6:0]);
            in_range    = end_sum[7] ? (from_start | (x < end_sum[6:0])) : (from_start & (x < end_sum[6:0]));
            target_word = from_start ? this_word : next_word;
            second_mask[x]       = in_range & (target_word == 2'd0);
            second_mask[128 + x] = in_range & (target_word == 2'd1);
            second_mask[256 + x] = in_range & (target_word == 2'd2);
        end
        wr_mask   = first_mask | second_mask;
        wr_second = second_mask;
    end

    assign wr_en    = b_valid ? (8'd1 << b_index) : 8'd0;
    assign wr_data  = {second_doubled[255:128], first_doubled[255:128]};
    assign wr_count = b_count;

endmodule
