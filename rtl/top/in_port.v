// Input stream port with a two-entry skid buffer.
module in_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,
    input  wire         enable,

    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [255:0] beat_data,
    output wire         beat_user,
    output wire         beat_last
);

    reg         main_valid;
    reg [257:0] main_data;
    reg         skid_valid;
    reg [257:0] skid_data;
    reg         ready;

    wire [257:0] in_data  = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    wire         in_fire  = s_axis_tvalid & s_axis_tready;
    wire         out_fire = beat_valid & beat_ready;

    // NEXT OCCUPANCY
    wire main_free       = out_fire | ~main_valid;
    wire next_skid_valid = (in_fire & main_valid & ~out_fire) | (skid_valid & ~main_free);

    // The ready output comes straight from a register, gated only by the reset hold, to
    // leave the source most of the cycle.
    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready      <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | in_fire;
            end
            skid_valid <= next_skid_valid;
            ready      <= ~next_skid_valid & enable;
        end
    end

    always @(posedge clk) begin
        if (main_free) begin
            main_data <= skid_valid ? skid_data : in_data;
        end
        if (in_fire & main_valid & ~out_fire) begin
            skid_data <= in_data;
        end
    end

    assign s_axis_tready = ready & ~hold;
    assign beat_valid    = main_valid;
    assign {beat_last, beat_user, beat_data} = main_data;

endmodule
