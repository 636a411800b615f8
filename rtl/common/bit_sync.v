// Two-stage synchronizer for a level that crosses into the clk domain.
module bit_sync (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg meta;
    reg sync;

    always @(posedge clk) begin
        if (rst) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule
