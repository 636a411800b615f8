// Cluster control, status and event counters behind the four-phase control handshake.
module cluster_regs (
    input  wire        clk,
    input  wire        rst,

    // CONTROL HANDSHAKE
    input  wire        ctl_req,       // from clk_ctl
    input  wire        ctl_we,
    input  wire [15:0] ctl_addr,
    input  wire [31:0] ctl_wdata,
    output wire        ctl_ack,
    output wire [31:0] ctl_rdata,

    // EVENTS
    input  wire        event_bad_header,
    input  wire        event_short_packet,
    input  wire        event_long_packet,
    input  wire        event_discard,
    input  wire        event_header,
    input  wire        event_block,
    input  wire [1:0]  event_codeword,

    output wire        enable
);

    reg        enable_bit;
    reg [3:0]  status;
    reg [31:0] bad_header_count;
    reg [31:0] short_packet_count;
    reg [31:0] long_packet_count;
    reg [31:0] discard_count;
    reg [31:0] header_count;
    reg [31:0] block_count;
    reg [31:0] codeword_count0;
    reg [31:0] codeword_count1;
    reg        ack;
    reg [31:0] read_data;

    wire request;

    bit_sync u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (ctl_req),
        .q   (request)
    );

    wire access = request & ~ack;
    wire write  = access & ctl_we;

    // The address, write flag and data are steady while the request is high, so they are
    // sampled only after the synchronized request.
    wire [13:0] offset = ctl_addr[15:2];

    // READ
    reg [31:0] selected;

    always @(*) begin
        case (offset)
        14'd0:   selected = {31'd0, enable_bit};
        14'd1:   selected = {28'd0, status};
        14'd2:   selected = bad_header_count;
        14'd3:   selected = short_packet_count;
        14'd4:   selected = long_packet_count;
        14'd5:   selected = discard_count;
        14'd6:   selected = header_count;
        14'd7:   selected = block_count;
        14'd8:   selected = codeword_count0;
        14'd9:   selected = codeword_count1;
        default: selected = 32'd0;
        endcase
    end

    // HANDSHAKE
    always @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
        end else if (access) begin
            ack <= 1'b1;
        end else if (~request) begin
            ack <= 1'b0;
        end
    end

    // No reset, so that the data holds through a core reset. The control master can still
    // take it on an acknowledge that reached its synchronizer before the reset.
    always @(posedge clk) begin
        if (access) begin
            read_data <= ctl_we ? 32'd0 : selected;
        end
    end

    // CONTROL AND STATUS
    wire [3:0] status_events = {event_discard, event_long_packet, event_short_packet, event_bad_header};
    wire [3:0] status_clear  = (write & (offset == 14'd1)) ? ctl_wdata[3:0] : 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            enable_bit <= 1'b0;
            status     <= 4'd0;
        end else begin
            if (write & (offset == 14'd0)) begin
                enable_bit <= ctl_wdata[0];
            end
            status <= (status & ~status_clear) | status_events;
        end
    end

    // COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            bad_header_count   <= 32'd0;
            short_packet_count <= 32'd0;
            long_packet_count  <= 32'd0;
            discard_count      <= 32'd0;
            header_count       <= 32'd0;
            block_count        <= 32'd0;
            codeword_count0    <= 32'd0;
            codeword_count1    <= 32'd0;
        end else begin
            if (event_bad_header) begin
                bad_header_count <= bad_header_count + 32'd1;
            end
            if (event_short_packet) begin
                short_packet_count <= short_packet_count + 32'd1;
            end
            if (event_long_packet) begin
                long_packet_count <= long_packet_count + 32'd1;
            end
            if (event_discard) begin
                discard_count <= discard_count + 32'd1;
            end
            if (event_header) begin
                header_count <= header_count + 32'd1;
            end
            if (event_block) begin
                block_count <= block_count + 32'd1;
            end
            if (event_codeword[0]) begin
                codeword_count0 <= codeword_count0 + 32'd1;
            end
            if (event_codeword[1]) begin
                codeword_count1 <= codeword_count1 + 32'd1;
            end
        end
    end

    // The acknowledge flop drives the master's synchronizer directly, with no port hold, as a
    // partition's does. The master answers an access cut by a core reset on its own view of it.
    assign ctl_ack   = ack;
    assign ctl_rdata = read_data;
    assign enable    = enable_bit;

endmodule
