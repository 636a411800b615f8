// Return beat FIFO of the rate matcher, one clock gate per entry.
module rm_out_fifo #(
    parameter DEPTH = 16,
    parameter WIDTH = 129
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     scan_en,
    input  wire                     in_valid,      // never while full
    input  wire [WIDTH-1:0]         in_data,
    output wire                     out_valid,
    input  wire                     out_ready,
    output wire [WIDTH-1:0]         out_data,
    output reg  [$clog2(DEPTH):0]   count
);

    localparam POINTER_WIDTH = $clog2(DEPTH);

    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;

    wire pop = out_valid & out_ready;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer  <= {POINTER_WIDTH{1'b0}};
            count         <= {(POINTER_WIDTH+1){1'b0}};
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + {{POINTER_WIDTH{1'b0}}, in_valid} - {{POINTER_WIDTH{1'b0}}, pop};
        end
    end

    // ENTRIES
    wire [WIDTH-1:0] entry [0:DEPTH-1];

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            clock_gate u_gate (
                .clk     (clk),
                .rst     (rst),
                .enable  (in_valid & (write_pointer == e)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= in_data;
            end

            assign entry[e] = data;
        end
    endgenerate

    assign out_valid = (count != 0);
    assign out_data  = entry[read_pointer];

endmodule
