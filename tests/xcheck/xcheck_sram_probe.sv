// Reports an SRAM whose enable or write enable is unknown while the reset check runs.
module xcheck_sram_probe (
    input wire clk,
    input wire ce_in,
    input wire we_in
);

    reg reported = 1'b0;

    initial xcheck_tb.sram_probes = xcheck_tb.sram_probes + 1;

    always @(negedge clk) begin
        if (xcheck_tb.checking && !reported && ($isunknown(ce_in) || $isunknown(we_in))) begin
            reported = 1'b1;
            xcheck_tb.sram_failures = xcheck_tb.sram_failures + 1;
            $display("UNKNOWN %m ce_in=%b we_in=%b at %0t ps, %s", ce_in, we_in, $time,
                     xcheck_tb.released ? "after release" : "in reset");
        end
    end

endmodule

bind fakeram_256x128 xcheck_sram_probe u_xcheck_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64 xcheck_sram_probe u_xcheck_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
