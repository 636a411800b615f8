// LDPC encoder of the partition: schedule tables, sequencer, lanes and core solve.
module encoder #(
    parameter LANES = 4
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // BLOCKS
    input  wire          enable,
    input  wire          start_valid,
    output wire          start_ready,
    input  wire [3:0]    start_slot,
    input  wire          start_bg,
    input  wire [2:0]    start_set,
    input  wire [8:0]    start_z,
    output wire          done_valid,
    output wire [15:0]   done_cycles,
    output wire          busy,

    // BANKS
    output wire [3:0]    bank_req,
    output wire [3:0]    bank_we,
    output wire [31:0]   bank_row,
    output reg  [1535:0] bank_wdata,
    input  wire [1535:0] bank_rdata,
    input  wire [3:0]    pk_announce,
    input  wire          pk_urgent,
    output wire [3:0]    pk_accept,

    // TABLE ACCESS
    input  wire          tbl_valid,
    input  wire          tbl_we,
    input  wire [1:0]    tbl_lane,
    input  wire [7:0]    tbl_addr,
    input  wire [63:0]   tbl_wdata,
    output wire [63:0]   tbl_rdata
);

    // SEQUENCER
    wire [3:0]           seq_ce;
    wire [31:0]          seq_addr;
    wire [255:0]         table_rdata;
    wire                 block_start;
    wire                 blk_bg;
    wire [2:0]           blk_set;
    wire [8:0]           blk_z;
    wire [3:0]           blk_odd;
    wire [3:0]           blk_pow;
    wire [383:0]         z_mask;
    wire [LANES-1:0]     lane_issue;
    wire [2*LANES-1:0]   lane_bank;
    wire [9*LANES-1:0]   lane_shift;
    wire [LANES-1:0]     lane_first;
    wire [LANES-1:0]     lane_last;
    wire [LANES-1:0]     lane_core;
    wire [2*LANES-1:0]   lane_core_row;
    wire                 write_core;
    wire [4*LANES-1:0]   write_sel;
    wire                 write_late;

    sched_seq #(
        .LANES (LANES)
    ) u_sched_seq (
        .clk           (clk),
        .rst           (rst),
        .enable        (enable),
        .start_valid   (start_valid),
        .start_ready   (start_ready),
        .start_slot    (start_slot),
        .start_bg      (start_bg),
        .start_set     (start_set),
        .start_z       (start_z),
        .done_valid    (done_valid),
        .done_cycles   (done_cycles),
        .busy          (busy),
        .tbl_ce        (seq_ce),
        .tbl_addr      (seq_addr),
        .tbl_rdata     (table_rdata),
        .block_start   (block_start),
        .blk_bg        (blk_bg),
        .blk_set       (blk_set),
        .blk_z         (blk_z),
        .blk_odd       (blk_odd),
        .blk_pow       (blk_pow),
        .z_mask        (z_mask),
        .lane_issue    (lane_issue),
        .lane_bank     (lane_bank),
        .lane_shift    (lane_shift),
        .lane_first    (lane_first),
        .lane_last     (lane_last),
        .lane_core     (lane_core),
        .lane_core_row (lane_core_row),
        .bank_req      (bank_req),
        .bank_we       (bank_we),
        .bank_row      (bank_row),
        .write_core    (write_core),
        .write_sel     (write_sel),
        .write_late    (write_late),
        .pk_announce   (pk_announce),
        .pk_urgent     (pk_urgent),
        .pk_accept     (pk_accept)
    );

    // TABLE SRAMS
    // The control port reaches the tables only while the sequencer is idle.
    reg [1:0] tbl_lane_read;

    always @(posedge clk) begin
        if (tbl_valid) begin
            tbl_lane_read <= tbl_lane;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_table
            wire port_access = !busy && tbl_valid && tbl_lane == g;

            tbl_sram u_tbl_sram (
                .clk   (clk),
                .ce    (busy ? seq_ce[g] : port_access),
                .we    (!busy && port_access && tbl_we),
                .addr  (busy ? seq_addr[8*g +: 8] : tbl_addr),
                .wdata (tbl_wdata),
                .rdata (table_rdata[64*g +: 64])
            );
        end
    endgenerate

    assign tbl_rdata = table_rdata[64*tbl_lane_read +: 64];

    // LANES
    wire [384*LANES-1:0] acc;
    wire [4*LANES-1:0]   acc_take;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            shift_lane u_shift_lane (
                .clk        (clk),
                .rst        (rst),
                .z          (blk_z),
                .z_odd      (blk_odd),
                .z_pow      (blk_pow),
                .z_mask     (z_mask),
                .issue      (lane_issue[g]),
                .bank       (lane_bank[2*g +: 2]),
                .shift      (lane_shift[9*g +: 9]),
                .first      (lane_first[g]),
                .last       (lane_last[g]),
                .core       (lane_core[g]),
                .core_row   (lane_core_row[2*g +: 2]),
                .bank_rdata (bank_rdata),
                .acc        (acc[384*g +: 384]),
                .acc_take   (acc_take[4*g +: 4])
            );
        end
    endgenerate

    // CORE SOLVE
    wire [1535:0] parity;

    core_solve #(
        .LANES (LANES)
    ) u_core_solve (
        .clk         (clk),
        .rst         (rst),
        .block_start (block_start),
        .bg          (blk_bg),
        .set_index   (blk_set),
        .z           (blk_z),
        .z_mask      (z_mask),
        .acc         (acc),
        .acc_take    (acc_take),
        .parity      (parity)
    );

    // HELD ROW SUMS
    // Each lane's row sum is copied in the cycle of its undelayed parity write,
    // six cycles after the row's last entry leaves the sequencer. A write that a
    // packer hold has delayed by a cycle reads the copy, because by then the
    // lane may already have started its next row.
    wire [384*LANES-1:0] row_sum;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_held
            reg  [4:0]   last_delay;
            reg  [383:0] held;
            wire         held_clk;

            always @(posedge clk) begin
                if (rst) begin
                    last_delay <= 5'd0;
                end else begin
                    last_delay <= {last_delay[3:0], lane_issue[g] & lane_last[g]};
                end
            end

            clock_gate u_held_gate (
                .clk     (clk),
                .rst     (rst),
                .enable  (last_delay[4]),
                .scan_en (scan_en),
                .gclk    (held_clk)
            );

            always @(posedge held_clk) begin
                held <= acc[384*g +: 384];
            end

            assign row_sum[384*g +: 384] = write_late ? held : acc[384*g +: 384];
        end
    endgenerate

    // PARITY WRITE DATA
    always @(*) begin : write_data
        integer b;
        integer l;
        for (b = 0; b < 4; b = b + 1) begin
            bank_wdata[384*b +: 384] = {384{write_core}} & parity[384*b +: 384];
            for (l = 0; l < LANES; l = l + 1) begin
                bank_wdata[384*b +: 384] = bank_wdata[384*b +: 384] | ({384{write_sel[b*LANES+l]}} & row_sum[384*l +: 384]);
            end
        end
    end

endmodule
