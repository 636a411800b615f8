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
    input  wire [7:0]    read_n,
    input  wire [7:0]    read_count,
    input  wire [8:0]    read_wp,

    // BANKS
    input  wire [1535:0] bank_rdata,

    // QUEUE WRITE
    output wire [7:0]    wr_en,
    output wire [127:0]  wr_data,
    output reg  [383:0]  wr_mask,
    output wire [7:0]    wr_count
);

    // STAGE A: SRAM OUTPUT
    // The SRAM data arrives late in the cycle, so only the bank and third select is done
    // before the register.
    reg       a_valid;
    reg [2:0] a_index;
    reg [1:0] a_bank;
    reg [1:0] a_third;
    reg [6:0] a_low;
    reg [7:0] a_n;
    reg [7:0] a_count;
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

    wire [383:0] bank_word = (a_bank == 2'd0) ? bank_rdata[383:0] :
                             (a_bank == 2'd1) ? bank_rdata[767:384] :
                             (a_bank == 2'd2) ? bank_rdata[1151:768] :
                                                bank_rdata[1535:1152];
    wire [127:0] word      = (a_third == 2'd0) ? bank_word[127:0] :
                             (a_third == 2'd1) ? bank_word[255:128] :
                                                 bank_word[383:256];

    // STAGE B: ALIGN AND WRITE
    reg         b_valid;
    reg [2:0]   b_index;
    reg [127:0] b_word;
    reg [6:0]   b_rotate;
    reg [7:0]   b_n;
    reg [7:0]   b_count;
    reg [8:0]   b_wp;

    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
        b_index  <= a_index;
        b_word   <= word;
        b_rotate <= a_wp[6:0] - a_low;
        b_n      <= a_n;
        b_count  <= a_count;
        b_wp     <= a_wp;
    end

    wire [255:0] word_doubled = {b_word, b_word} << b_rotate;

    // Queue positions b_wp to b_wp + b_n - 1, modulo 384. Each position modulo 128 is written
    // at most once, and its word follows from the carry out of the low seven bits.
    wire [6:0] start_low = b_wp[6:0];
    wire [7:0] end_sum   = {1'b0, start_low} + b_n;
    wire [6:0] end_low   = end_sum[6:0];
    wire       wraps     = end_sum[7];
    wire [1:0] this_word = b_wp[8:7];
    wire [1:0] next_word = (this_word == 2'd2) ? 2'd0 : this_word + 2'd1;

    reg       from_start;
    reg       before_end;
    reg       in_range;
    reg [1:0] target_word;
    integer x;
    always @(*) begin
        for (x = 0; x < 128; x = x + 1) begin
            from_start       = (x >= start_low);
            before_end       = (x < end_low);
            in_range         = wraps ? (from_start | before_end) : (from_start & before_end);
            target_word      = from_start ? this_word : next_word;
            wr_mask[x]       = in_range & (target_word == 2'd0);
            wr_mask[128 + x] = in_range & (target_word == 2'd1);
            wr_mask[256 + x] = in_range & (target_word == 2'd2);
        end
    end

    assign wr_en    = b_valid ? (8'd1 << b_index) : 8'd0;
    assign wr_data  = word_doubled[255:128];
    assign wr_count = b_count;

endmodule
