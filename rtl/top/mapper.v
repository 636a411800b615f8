// Maps scrambled bits to QPSK, 16QAM, 64QAM or 256QAM symbols of TS 38.211 section 5.1.
module mapper (
    input  wire [127:0] in_data,
    input  wire [7:0]   in_bits,
    input  wire [3:0]   in_qm,
    output reg  [511:0] symbol_data,     // symbol s: Q in 32s+31:32s+16, I in 32s+15:32s
    output reg  [15:0]  symbol_keep
);

    integer s;

    // One axis of a symbol from its sign bit and amplitude bits (a1 is the most significant).
    function [15:0] level;
        input [3:0] qm;
        input       sign;
        input       a1;
        input       a2;
        input       a3;
        reg [15:0] magnitude;
        begin
            case (qm)
                4'd2: magnitude = 16'd11585;
                4'd4: magnitude = a1 ? 16'd15543 : 16'd5181;
                4'd6: begin
                    case ({a1, a2})
                        2'b00: magnitude = 16'd7584;
                        2'b01: magnitude = 16'd2528;
                        2'b10: magnitude = 16'd12641;
                        default: magnitude = 16'd17697;
                    endcase
                end
                default: begin
                    case ({a1, a2, a3})
                        3'b000: magnitude = 16'd6283;
                        3'b001: magnitude = 16'd8796;
                        3'b010: magnitude = 16'd3770;
                        3'b011: magnitude = 16'd1257;
                        3'b100: magnitude = 16'd13823;
                        3'b101: magnitude = 16'd11309;
                        3'b110: magnitude = 16'd16336;
                        default: magnitude = 16'd18849;
                    endcase
                end
            endcase
            level = sign ? -magnitude : magnitude;
        end
    endfunction

    reg [7:0] b;

    always @(*) begin
        for (s = 0; s < 16; s = s + 1) begin
            case (in_qm)
                4'd2:    b = {6'd0, in_data[2*s +: 2]};
                4'd4:    b = {4'd0, in_data[4*s +: 4]};
                4'd6:    b = {2'd0, in_data[6*s +: 6]};
                default: b = in_data[8*s +: 8];
            endcase
            symbol_data[32*s +: 16]      = level(in_qm, b[0], b[2], b[4], b[6]);
            symbol_data[32*s + 16 +: 16] = level(in_qm, b[1], b[3], b[5], b[7]);
            case (in_qm)
                4'd2:    symbol_keep[s] = {24'd0, in_bits} > 2 * s;
                4'd4:    symbol_keep[s] = {24'd0, in_bits} > 4 * s;
                4'd6:    symbol_keep[s] = {24'd0, in_bits} > 6 * s;
                default: symbol_keep[s] = {24'd0, in_bits} > 8 * s;
            endcase
        end
    end

endmodule
