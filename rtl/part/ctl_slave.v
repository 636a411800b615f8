// Control port slave holding the partition registers and the schedule table window.
module ctl_slave (
    input  wire        clk,
    input  wire        rst,

    // CONTROL PORT
    input  wire        ctl_req,
    input  wire        ctl_we,
    input  wire [15:0] ctl_addr,
    input  wire [31:0] ctl_wdata,
    output wire        ctl_ack,
    output wire [31:0] ctl_rdata,

    // PARTITION STATE
    output wire        enable,
    input  wire        encoder_busy,
    input  wire        enc_done_valid,
    input  wire [15:0] enc_done_cycles,
    input  wire        block_returned,
    input  wire [3:0]  slots_used,
    input  wire        part_idle,

    // TABLE ACCESS
    output wire        tbl_valid,
    output wire        tbl_we,
    output wire [1:0]  tbl_lane,
    output wire [7:0]  tbl_addr,
    output wire [63:0] tbl_wdata,
    input  wire [63:0] tbl_rdata
);

    localparam STEP_IDLE   = 3'd0;
    localparam STEP_DECODE = 3'd1;
    localparam STEP_TABLE  = 3'd2;
    localparam STEP_READ   = 3'd3;
    localparam STEP_DONE   = 3'd4;

    reg [2:0]  step;
    reg        ack;
    reg [31:0] rdata;

    reg        access_we;
    reg [15:2] access_addr;
    reg [31:0] access_wdata;

    reg        enable_bit;
    reg        table_error;
    reg [15:0] cycles_last;
    reg [15:0] cycles_max;
    reg [31:0] block_count;
    reg [31:0] held_low;

    reg        table_valid;
    reg        table_we;
    reg        table_high;

    // REQUEST SYNCHRONIZER
    wire req_seen;

    bit_sync u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (ctl_req),
        .q   (req_seen)
    );

    // DECODE
    wire is_table    = (access_addr[15:13] == 3'b100);
    wire is_register = (access_addr[15:5] == 11'd0);
    wire [2:0] index = access_addr[4:2];
    wire table_open  = ~enable_bit & ~encoder_busy;

    wire decode       = (step == STEP_DECODE);
    wire reg_write    = decode & is_register & access_we;
    wire table_refuse = decode & is_table & ~table_open;
    wire table_go     = decode & is_table & table_open;
    wire low_write    = table_go & access_we & ~access_addr[2];
    wire word_access  = table_go & ~(access_we & ~access_addr[2]);

    wire clear_error = reg_write & (index == 3'd1) & access_wdata[1];
    wire clear_max   = reg_write & (index == 3'd3);

    reg [31:0] reg_rdata;

    always @(*) begin
        case (index)
            3'd0:    reg_rdata = {31'd0, enable_bit};
            3'd1:    reg_rdata = {29'd0, encoder_busy, table_error, part_idle};
            3'd2:    reg_rdata = {16'd0, cycles_last};
            3'd3:    reg_rdata = {16'd0, cycles_max};
            3'd4:    reg_rdata = block_count;
            3'd5:    reg_rdata = {28'd0, slots_used};
            default: reg_rdata = 32'd0;
        endcase
    end

    // HANDSHAKE
    always @(posedge clk) begin
        if (rst) begin
            step        <= STEP_IDLE;
            ack         <= 1'b0;
            table_valid <= 1'b0;
        end else begin
            table_valid <= word_access;

            case (step)
                STEP_IDLE: begin
                    if (req_seen) begin
                        step <= STEP_DECODE;
                    end
                end
                STEP_DECODE: begin
                    if (word_access) begin
                        step <= STEP_TABLE;
                    end else begin
                        step <= STEP_DONE;
                        ack  <= 1'b1;
                    end
                end
                STEP_TABLE: begin
                    if (table_we) begin
                        step <= STEP_DONE;
                        ack  <= 1'b1;
                    end else begin
                        step <= STEP_READ;
                    end
                end
                STEP_READ: begin
                    step <= STEP_DONE;
                    ack  <= 1'b1;
                end
                default: begin
                    if (!req_seen) begin
                        step <= STEP_IDLE;
                        ack  <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The address, direction and data pins are sampled only once the synchronized
    // request is seen, because the master holds them steady while ctl_req is high.
    always @(posedge clk) begin
        if (rst) begin
            access_we    <= 1'b0;
            access_addr  <= 14'd0;
            access_wdata <= 32'd0;
        end else if ((step == STEP_IDLE) & req_seen) begin
            access_we    <= ctl_we;
            access_addr  <= ctl_addr[15:2];
            access_wdata <= ctl_wdata;
        end
    end

    // READ DATA
    // No reset, so that the data holds through a core reset. The control master can still
    // take it on an acknowledge that reached its synchronizer before the reset.
    always @(posedge clk) begin
        if (decode) begin
            rdata <= (is_register & ~access_we) ? reg_rdata : 32'd0;
        end else if (step == STEP_READ) begin
            rdata <= table_high ? tbl_rdata[63:32] : tbl_rdata[31:0];
        end
    end

    // TABLE WINDOW
    always @(posedge clk) begin
        if (rst) begin
            held_low <= 32'd0;
        end else if (low_write) begin
            held_low <= access_wdata;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            table_we   <= 1'b0;
            table_high <= 1'b0;
        end else if (word_access) begin
            table_we   <= access_we;
            table_high <= access_addr[2];
        end
    end

    // REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            enable_bit  <= 1'b0;
            table_error <= 1'b0;
            cycles_last <= 16'd0;
            cycles_max  <= 16'd0;
            block_count <= 32'd0;
        end else begin
            if (reg_write & (index == 3'd0)) begin
                enable_bit <= access_wdata[0];
            end

            if (table_refuse) begin
                table_error <= 1'b1;
            end else if (clear_error) begin
                table_error <= 1'b0;
            end

            if (enc_done_valid) begin
                cycles_last <= enc_done_cycles;
            end

            if (enc_done_valid & (clear_max | (enc_done_cycles > cycles_max))) begin
                cycles_max <= enc_done_cycles;
            end else if (clear_max) begin
                cycles_max <= 16'd0;
            end

            if (block_returned) begin
                block_count <= block_count + 32'd1;
            end
        end
    end

    // OUTPUTS
    assign ctl_ack   = ack;
    assign ctl_rdata = rdata;
    assign enable    = enable_bit;

    assign tbl_valid = table_valid;
    assign tbl_we    = table_we;
    assign tbl_lane  = access_addr[12:11];
    assign tbl_addr  = access_addr[10:3];
    assign tbl_wdata = {access_wdata, held_low};

endmodule
