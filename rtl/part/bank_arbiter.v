// Per-cycle grant of the four circular-buffer banks to the encoder, rate matcher and packer.
module bank_arbiter (
    // ENCODER
    input  wire [3:0]    enc_req,
    input  wire [3:0]    enc_we,
    input  wire [31:0]   enc_row,
    input  wire [1535:0] enc_wdata,

    // RATE MATCHER
    input  wire          rm_req,
    input  wire [1:0]    rm_bank,
    input  wire [7:0]    rm_row,
    input  wire [1:0]    rm_third,
    output wire          rm_grant,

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

    wire [3:0] rm_claim;
    wire [3:0] pk_claim;
    wire [3:0] pk_write;
    wire [3:0] rm_hit;
    wire [3:0] pk_hit;
    wire [2:0] rm_ce;

    // rate matcher reads one third
    assign rm_ce = (rm_third == 2'd0) ? 3'b001 :
                   (rm_third == 2'd1) ? 3'b010 :
                                        3'b100;

    // Each bank decodes the bank numbers itself rather than waiting for the grants,
    // which keeps the path from a request to the SRAM pins short. A packer write
    // is made only on a bank that the encoder has left free for it, so it comes
    // ahead of the rate matcher and the encoder request is never seen with it.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign rm_claim[b] = rm_req & (rm_bank == b);
            assign pk_claim[b] = pk_req & (pk_bank == b);
            assign pk_write[b] = pk_claim[b] & pk_booked;
            assign rm_hit[b]   = rm_claim[b] & ~enc_req[b] & ~pk_write[b];
            assign pk_hit[b]   = pk_write[b] & ~enc_req[b];

            assign bank_ce[3*b+2:3*b] = enc_req[b]  ? 3'b111 :
                                        pk_write[b] ? 3'b111 :
                                        rm_claim[b] ? rm_ce :
                                                      3'b000;

            assign bank_we[b] = enc_req[b] ? enc_we[b] : pk_write[b];

            assign bank_addr[8*b+7:8*b] = enc_req[b]  ? enc_row[8*b+7:8*b] :
                                          pk_write[b] ? pk_row :
                                                        rm_row;

            assign bank_wdata[384*b+383:384*b] = enc_req[b] ? enc_wdata[384*b+383:384*b] : pk_wdata;
        end
    endgenerate

    assign rm_grant = |rm_hit;
    assign pk_grant = |pk_hit;

endmodule
