// Two-entry register slice for a valid/ready stream with registered ready.
module skid_buffer #(
    parameter WIDTH = 129
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             hold,      // port hold: no transfer on either side
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // Both data registers hold the complement of the beat. The kit's flops have only an
    // inverted output, so the port is driven straight from the flop and the input needs one
    // inverter per bit, not two. The names stay, as the bus checks find the stations by them.
    reg             main_valid;
    reg [WIDTH-1:0] main_data;      // inverted
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;      // inverted

    // The hold gates only the two port-facing outputs, to keep its fan-out small.
    // It rises one cycle before the logic reset, so an entry moved inside during
    // that cycle is cleared by the reset and never seen outside.
    wire accept   = ~skid_valid;
    wire in_fire  = in_valid & accept;
    wire out_fire = main_valid & out_ready;

    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            // MAIN STAGE
            if (out_fire | ~main_valid) begin
                main_valid <= skid_valid | in_fire;
            end

            // SKID STAGE
            if (in_fire & main_valid & ~out_fire) begin
                skid_valid <= 1'b1;
            end else if (out_fire | ~main_valid) begin
                skid_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (out_fire | ~main_valid) begin
            main_data <= skid_valid ? skid_data : ~in_data;
        end
        if (in_fire & main_valid & ~out_fire) begin
            skid_data <= ~in_data;
        end
    end

    assign in_ready  = accept & ~hold;
    assign out_valid = main_valid & ~hold;
    assign out_data  = ~main_data;

endmodule
