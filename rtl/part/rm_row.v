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
    input  wire [383:0] wr_data,
    input  wire [23:0]  wr_chunks,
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

    // The wrapped sum is formed beside the plain one, and the carry of wp + count + 640
    // tells whether the sum passed 384.
    wire [8:0]  wp_sum        = wp + issue_count;
    wire [10:0] wp_wrapped    = {2'b0, wp} + {2'b0, issue_count} + 11'd640;
    wire [8:0]  reserved_next = reserved + (issue ? issue_count : 9'd0) - (take ? 9'd16 : 9'd0);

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
                wp <= wp_wrapped[10] ? wp_wrapped[8:0] : wp_sum[8:0];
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
    // Each 16-bit chunk has a clock gate of its own, so a write needs no hold path per bit.
    // The queue is stored inverted, which saves an inverter per bit behind the kit's flops,
    // whose only output is inverted.
    wire [383:0] queue;

    genvar g;
    generate
        for (g = 0; g < 24; g = g + 1) begin : g_chunk
            wire        chunk_clk;
            reg  [15:0] chunk_n;

            clock_gate u_chunk_gate (
                .clk     (clk),
                .rst     (rst),
                .enable  (wr_en & wr_chunks[g]),
                .scan_en (scan_en),
                .gclk    (chunk_clk)
            );

            always @(posedge chunk_clk) begin
                chunk_n <= ~wr_data[16*g +: 16];
            end

            assign queue[16*g +: 16] = ~chunk_n;
        end
    endgenerate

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
