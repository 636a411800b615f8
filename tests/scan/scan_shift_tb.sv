// Shifts a pattern through every scan chain of a netlist and records the scan outputs.
`timescale 1ns/1ps

module scan_shift_tb;

    // DUT AND SIZES
    // The instance, SCAN_WIDTH and CYCLES come from the file that the shift script writes.
    reg clk = 1'b0;
    reg  [255:0] scan_in_bits = 256'd0;
    wire [255:0] scan_out_bits;

`include "scan_shift_dut.svh"

    reg [SCAN_WIDTH-1:0] pattern [0:CYCLES-1];
    integer cycle;
    integer out_file;

    // SHIFT CLOCK
    always #5 clk = ~clk;

    // SHIFT
    // The output is sampled before the input changes, at the falling edge, so the
    // value seen in cycle t left the chain at the rising edge of cycle t - 1.
    initial begin
        $readmemb("scan_in.mem", pattern);
        out_file = $fopen("scan_out.txt", "w");
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            $fdisplay(out_file, "%b", scan_out_bits[SCAN_WIDTH-1:0]);
            scan_in_bits[SCAN_WIDTH-1:0] = pattern[cycle];
        end
        $fclose(out_file);
        $finish;
    end

endmodule
