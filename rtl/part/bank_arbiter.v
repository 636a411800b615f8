// Per-cycle grant of the four circular-buffer banks to the encoder, rate matcher and packer.
module bank_arbiter (
    // ENCODER
    input  wire [3:0]    enc_req,
    input  wire [3:0]    enc_we,
    input  wire [31:0]   enc_row,
    input  wire [1535:0] enc_wdata,

    // RATE MATCHER
    output wire [3:0]    rm_free,      // banks with no encoder request or packer write
    input  wire [3:0]    rm_req,       // taken only on a free bank
    input  wire [31:0]   rm_row,
    input  wire [11:0]   rm_thirds,    // SRAMs enabled by each read

    // PACKER
    input  wire          pk_req,
    input  wire          pk_booked,    // bank promised by the encoder
    input  wire [1:0]    pk_bank,
    input  wire [7:0]    pk_row,
    input  wire [383:0]  pk_wdata,
    output wire          pk_grant,

    // BANKS
    output wire [11:0]   bank_ce,
    output wire [3:0]    bank_we,
    output wire [31:0]   bank_addr,
    output wire [1535:0] bank_wdata
);

    wire [3:0] pk_write;
    wire [3:0] pk_hit;

    // The rate matcher is told which banks are free and sends its read only to one of them,
    // so its request needs no grant. A packer write is made only on a bank that the encoder
    // has left free for it, so it comes ahead of the rate matcher and the encoder request is
    // never seen with it.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign pk_write[b] = pk_req & (pk_bank == b) & pk_booked;
            assign pk_hit[b]   = pk_write[b] & ~enc_req[b];
            assign rm_free[b]  = ~enc_req[b] & ~pk_write[b];

            assign bank_ce[3*b+2:3*b] = enc_req[b]  ? 3'b111 :
                                        pk_write[b] ? 3'b111 :
                                        rm_req[b]   ? rm_thirds[3*b+2:3*b] :
                                                      3'b000;

            assign bank_we[b] = enc_req[b] ? enc_we[b] : pk_write[b];

            assign bank_addr[8*b+7:8*b] = enc_req[b]  ? enc_row[8*b+7:8*b] :
                                          pk_write[b] ? pk_row :
                                                        rm_row[8*b+7:8*b];

            assign bank_wdata[384*b+383:384*b] = enc_req[b] ? enc_wdata[384*b+383:384*b] : pk_wdata;
        end
    endgenerate

    assign pk_grant = |pk_hit;

endmodule
