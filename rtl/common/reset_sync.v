// Reset synchronizer with synchronous assertion and release, and an early port hold.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,   // asynchronous reset pin, active low
    input  wire test_mode,
    output wire port_hold,  // one cycle ahead of rst
    output wire rst         // logic reset, active high
);

    reg meta;
    reg sync;
    reg delay;
    reg rst_stage;
    reg hold_stage;

    // Both edges of the pin are sampled, so the reset reaches ready, valid and the
    // clock-gate enables only at a clock edge. The port hold leads the logic reset
    // by one cycle so that no transfer completes on the edge that resets the logic.
    // It has a flop of its own, apart from the reset tree, to keep the path to the
    // port pins short.
    always @(posedge clk) begin
        meta       <= ~rst_n_in;
        sync       <= meta;
        delay      <= sync;
        rst_stage  <= delay;
        hold_stage <= sync | delay;
    end

    // SYNCHRONIZER BYPASS IN TEST MODE
    assign port_hold = test_mode ? ~rst_n_in : hold_stage;
    assign rst       = test_mode ? ~rst_n_in : rst_stage;

endmodule
