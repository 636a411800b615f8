// Control port that forwards each access to the cluster registers or the partitions.
module ctl_master (
    input  wire         clk,          // clk_ctl
    input  wire         rst,
    input  wire         hold,
    input  wire         core_reset,   // core reset, synchronized into clk_ctl

    // CONTROL PORT
    input  wire         ctl_req,
    input  wire         ctl_we,
    input  wire [31:0]  ctl_addr,
    input  wire [31:0]  ctl_wdata,
    output wire         ctl_ack,
    output wire [31:0]  ctl_rdata,

    // CORE TARGETS, 0 IS THE CLUSTER REGISTERS, 1 TO 4 THE PARTITIONS
    output wire [4:0]   target_req,
    output reg          target_we,
    output reg  [15:0]  target_addr,
    output reg  [31:0]  target_wdata,
    input  wire [4:0]   target_ack,   // from clk_core
    input  wire [159:0] target_rdata
);

    localparam S_IDLE    = 2'd0;
    localparam S_WAIT    = 2'd1;
    localparam S_RESPOND = 2'd2;

    reg [1:0]  state;
    reg [4:0]  request_mask;
    reg        ack;
    reg [31:0] read_data;
    reg        dropped;

    // ACKNOWLEDGE SYNCHRONIZERS
    wire [4:0] ack_seen;

    genvar target;
    generate
        for (target = 0; target < 5; target = target + 1) begin : g_ack_sync
            bit_sync u_ack_sync (
                .clk (clk),
                .rst (rst),
                .d   (target_ack[target]),
                .q   (ack_seen[target])
            );
        end
    endgenerate

    // TARGET DECODE
    wire [3:0] select     = ctl_addr[19:16];
    wire       to_status  = (select == 4'd14);
    wire       to_all     = (select == 4'd15);
    wire       to_core    = (select <= 4'd4) | to_all;

    reg [4:0] decoded_mask;

    always @(*) begin
        case (select)
        4'd0:    decoded_mask = 5'b00001;
        4'd1:    decoded_mask = 5'b00010;
        4'd2:    decoded_mask = 5'b00100;
        4'd3:    decoded_mask = 5'b01000;
        4'd4:    decoded_mask = 5'b10000;
        4'd15:   decoded_mask = ctl_we ? 5'b11110 : 5'b00010;
        default: decoded_mask = 5'b00000;
        endcase
    end

    // A broadcast read answers with the first partition's data.
    reg [31:0] answer;

    always @(*) begin
        case (request_mask)
        5'b00001: answer = target_rdata[31:0];
        5'b00100: answer = target_rdata[95:64];
        5'b01000: answer = target_rdata[127:96];
        5'b10000: answer = target_rdata[159:128];
        default:  answer = target_rdata[63:32];
        endcase
    end

    wire start        = (state == S_IDLE) & ctl_req & ~ack & (ack_seen == 5'b00000);
    wire all_answered = ((ack_seen & request_mask) == request_mask);

    // ACCESS SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            state        <= S_IDLE;
            request_mask <= 5'b00000;
            ack          <= 1'b0;
        end else begin
            case (state)
            S_IDLE: begin
                if (start) begin
                    if (to_core & ~core_reset) begin
                        state        <= S_WAIT;
                        request_mask <= decoded_mask;
                    end else begin
                        state <= S_RESPOND;
                        ack   <= 1'b1;
                    end
                end
            end
            S_WAIT: begin
                if (core_reset | all_answered) begin
                    state        <= S_RESPOND;
                    request_mask <= 5'b00000;
                    ack          <= 1'b1;
                end
            end
            S_RESPOND: begin
                if (~ctl_req) begin
                    state <= S_IDLE;
                    ack   <= 1'b0;
                end
            end
            default: begin
                state <= S_IDLE;
            end
            endcase
        end
    end

    // READ DATA
    wire status_read = to_status & ~ctl_we & (ctl_addr[15:2] == 14'd0);

    always @(posedge clk) begin
        if (rst) begin
            read_data <= 32'd0;
        end else if (start) begin
            read_data <= status_read ? {30'd0, dropped, core_reset} : 32'd0;
        end else if ((state == S_WAIT) & core_reset) begin
            read_data <= 32'd0;
        end else if ((state == S_WAIT) & all_answered) begin
            read_data <= target_we ? 32'd0 : answer;
        end
    end

    // TARGET ACCESS
    always @(posedge clk) begin
        if (rst) begin
            target_we    <= 1'b0;
            target_addr  <= 16'd0;
            target_wdata <= 32'd0;
        end else if (start) begin
            target_we    <= ctl_we;
            target_addr  <= ctl_addr[15:0];
            target_wdata <= ctl_wdata;
        end
    end

    // STATUS
    wire drop_now = (start & to_core & core_reset) | ((state == S_WAIT) & core_reset);
    wire clear    = start & to_status & ctl_we & (ctl_addr[15:2] == 14'd0) & ctl_wdata[1];

    always @(posedge clk) begin
        if (rst) begin
            dropped <= 1'b0;
        end else if (drop_now) begin
            dropped <= 1'b1;
        end else if (clear) begin
            dropped <= 1'b0;
        end
    end

    assign target_req = request_mask;
    assign ctl_ack    = ack & ~hold;
    assign ctl_rdata  = read_data;

endmodule
