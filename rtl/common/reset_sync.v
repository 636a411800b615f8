// Reset synchronizer with synchronous assertion and release, and early port holds.
module reset_sync #(
    parameter HOLD_COPIES = 1
) (
    input  wire                   clk,
    input  wire                   rst_n_in,   // asynchronous reset pin, active low
    input  wire                   test_mode,
    output wire [HOLD_COPIES-1:0] port_hold,  // one cycle ahead of rst
    output wire                   rst         // logic reset, active high
);

    reg                   meta;
    reg                   sync;
    reg                   delay;
    reg                   rst_stage;
    reg [HOLD_COPIES-1:0] hold_stage;

    // Both edges of the pin are sampled, so the reset reaches ready, valid and the
    // clock-gate enables only at a clock edge. The port holds lead the logic reset
    // by one cycle so that no transfer completes on the edge that resets the logic.
    // They are flops of their own, apart from the reset tree, one copy for each group
    // of ports far apart, to keep their paths to the pins short.
    always @(posedge clk) begin
        meta       <= ~rst_n_in;
        sync       <= meta;
        delay      <= sync;
        rst_stage  <= delay;
        hold_stage <= {HOLD_COPIES{sync | delay}};
    end

    assign port_hold = hold_stage;

    // SYNCHRONIZER BYPASS IN TEST MODE
    assign rst = test_mode ? ~rst_n_in : rst_stage;

endmodule
