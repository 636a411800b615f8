// Bit queue of one rate matcher row, written a word at a time and read 16 bits per step.
module rm_row (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // READ ISSUE
    input  wire         issue,
    input  wire [8:0]   issue_count,
    output reg  [8:0]   wp,            // next write position, 0 to 383
    output reg          space,         // room for a read of one word
    output reg          space_two,     // room for a read of two words

    // QUEUE WRITE
    input  wire         wr_en,
    input  wire [255:0] wr_data,
    input  wire [383:0] wr_mask,
    input  wire [383:0] wr_second,
    input  wire [8:0]   wr_count,

    // QUEUE READ
    input  wire         take,
    output wire         has_chunk,
    output wire [15:0]  chunk
);

    // POINTERS AND COUNTS
    // The queue holds three words. With two, the eight rows fell into step after any stall,
    // all asking for a word at once, and the last of them ran dry before its word landed.
    // Space is checked for the largest read of one or two words (128 or 256 bits and 15 of
    // padding) before its length is known.
    reg [4:0] rp;
    reg [8:0] available;   // written bits not yet taken
    reg [8:0] reserved;    // issued bits not yet taken

    wire [9:0] wp_sum        = {1'b0, wp} + {1'b0, issue_count};
    wire [8:0] reserved_next = reserved + (issue ? issue_count : 9'd0) - (take ? 9'd16 : 9'd0);

    always @(posedge clk) begin
        if (rst) begin
            wp        <= 9'd0;
            rp        <= 5'd0;
            available <= 9'd0;
            reserved  <= 9'd0;
            space     <= 1'b0;
            space_two <= 1'b0;
        end else begin
            if (issue) begin
                wp <= (wp_sum >= 10'd384) ? wp_sum[8:0] - 9'd384 : wp_sum[8:0];
            end
            if (take) begin
                rp <= (rp == 5'd23) ? 5'd0 : rp + 5'd1;
            end
            available <= available + (wr_en ? wr_count : 9'd0) - (take ? 9'd16 : 9'd0);
            reserved  <= reserved_next;
            space     <= (reserved_next <= 9'd240);
            space_two <= (reserved_next <= 9'd113);
        end
    end

    // QUEUE
    wire queue_clk;

    clock_gate u_queue_gate (
        .clk     (clk),
        .rst     (rst),
        .enable  (wr_en),
        .scan_en (scan_en),
        .gclk    (queue_clk)
    );

    reg [383:0] queue;

    integer b;
    always @(posedge queue_clk) begin
        for (b = 0; b < 384; b = b + 1) begin
            if (wr_mask[b]) begin
                queue[b] <= wr_second[b] ? wr_data[128 + b % 128] : wr_data[b % 128];
            end
        end
    end

    // CHUNK READ
    reg [15:0] selected;
    integer c;
    always @(*) begin
        selected = 16'd0;
        for (c = 0; c < 24; c = c + 1) begin
            if (rp == c[4:0]) begin
                selected = queue[16*c +: 16];
            end
        end
    end

    assign has_chunk = |available[8:4];
    assign chunk     = selected;

endmodule
