// Order entries for one output, carried north along the spine, and the slot credits carried back south.
module order_queue #(
    parameter DEPTH = 32   // at least the 30 blocks in flight of a pair
) (
    input  wire        clk,
    input  wire        rst,

    // FROM THE DISPATCHER
    input  wire        in_valid,
    output wire        in_ready,
    input  wire        in_part,
    input  wire [19:0] in_e,
    input  wire [3:0]  in_qm,
    input  wire        in_first,
    input  wire        in_last,
    input  wire [30:0] in_cinit,

    // TO THE OUTPUT PATH
    output wire        ord_valid,
    input  wire        ord_ready,
    output wire        ord_part,
    output wire [19:0] ord_e,
    output wire [3:0]  ord_qm,
    output wire        ord_first,
    output wire        ord_last,
    output wire [30:0] ord_cinit,

    // SLOT CREDITS
    input  wire [1:0]  credit_return,
    output wire [1:0]  credit_restore
);

    localparam WIDTH = 58;

    wire [WIDTH-1:0] queue_data;
    wire             queue_valid;
    wire             queue_ready;
    wire [WIDTH-1:0] middle_data;
    wire             middle_valid;
    wire             middle_ready;
    wire [WIDTH-1:0] north_data;

    // QUEUE AT THE DISPATCHER
    sync_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_queue (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   ({in_part, in_e, in_qm, in_first, in_last, in_cinit}),
        .out_valid (queue_valid),
        .out_ready (queue_ready),
        .out_data  (queue_data),
        .count     ()
    );

    // SPINE STATIONS
    skid_buffer #(
        .WIDTH (WIDTH)
    ) u_ord_station0 (
        .clk       (clk),
        .rst       (rst),
        .hold      (1'b0),
        .in_valid  (queue_valid),
        .in_ready  (queue_ready),
        .in_data   (queue_data),
        .out_valid (middle_valid),
        .out_ready (middle_ready),
        .out_data  (middle_data)
    );

    skid_buffer #(
        .WIDTH (WIDTH)
    ) u_ord_station1 (
        .clk       (clk),
        .rst       (rst),
        .hold      (1'b0),
        .in_valid  (middle_valid),
        .in_ready  (middle_ready),
        .in_data   (middle_data),
        .out_valid (ord_valid),
        .out_ready (ord_ready),
        .out_data  (north_data)
    );

    assign {ord_part, ord_e, ord_qm, ord_first, ord_last, ord_cinit} = north_data;

    // CREDIT RETURN STATIONS
    reg [1:0] credit_north;
    reg [1:0] credit_middle;
    reg [1:0] credit_south;

    always @(posedge clk) begin
        if (rst) begin
            credit_north  <= 2'b00;
            credit_middle <= 2'b00;
            credit_south  <= 2'b00;
        end else begin
            credit_north  <= credit_return;
            credit_middle <= credit_north;
            credit_south  <= credit_middle;
        end
    end

    assign credit_restore = credit_south;

endmodule
