// Packet parser that splits transport blocks into code blocks and stages them for the partitions.
module dispatcher (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // INPUT BEATS
    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [255:0] beat_data,
    input  wire         beat_user,
    input  wire         beat_last,

    // BLOCK PARAMETERS
    output wire         param_start,
    input  wire         param_done,
    input  wire         param_reject,
    input  wire         param_bg2,
    input  wire [8:0]   param_z,
    input  wire [2:0]   param_set,
    input  wire [13:0]  param_kprime,
    input  wire [13:0]  param_fillers,
    input  wire [14:0]  param_ncb,
    input  wire [14:0]  param_k0,
    input  wire [3:0]   param_qm,
    input  wire [7:0]   param_blocks,
    input  wire [7:0]   param_small_blocks,
    input  wire [19:0]  param_e_small,
    input  wire [19:0]  param_e_large,
    input  wire [5:0]   param_input_beats,
    input  wire [30:0]  param_cinit,
    input  wire         param_output,

    // SLOT CREDITS
    input  wire [3:0]   credit_restore,

    // ORDER ENTRIES
    output wire [1:0]   ord_valid,
    input  wire [1:0]   ord_ready,
    output wire         ord_part,
    output wire [19:0]  ord_e,
    output wire [3:0]   ord_qm,
    output wire         ord_first,
    output wire         ord_last,
    output wire [30:0]  ord_cinit,

    // DISPATCH PORTS
    output wire [3:0]   dsp_valid,
    input  wire [3:0]   dsp_ready,
    output wire [511:0] dsp_data,
    output wire [3:0]   dsp_last,

    // EVENTS
    output reg          event_bad_header,
    output reg          event_short_packet,
    output reg          event_long_packet,
    output reg          event_discard,
    output reg          event_header,
    output reg          event_block
);

    localparam S_HEADER = 3'd0;
    localparam S_PARAMS = 3'd1;
    localparam S_BLOCK  = 3'd2;
    localparam S_DATA   = 3'd3;
    localparam S_DROP   = 3'd4;

    reg [2:0] state;
    reg       padding;        // short packet, rest of the packet is zeros
    reg       header_last;
    reg       packet_pair;
    reg [4:0] early_limit;    // rows of block 0 that may be staged before its parameters
    reg [4:0] early_rows;
    reg       early_end;      // tlast taken while the header was decoded
    reg       early_bound;    // block 0 has rows in target before it is committed
    reg       cancel;
    reg [7:0] block_index;
    reg       first_block;
    reg       final_block;
    reg       small_block;    // block takes e_small
    reg       later_final;    // the same two flags for the block after this one
    reg       later_small;
    reg [5:0] rows_left;
    reg [1:0] target;
    reg [1:0] prefer;         // next partition within each pair
    reg [7:0] sequence_number;
    reg [3:0] credit [0:3];   // free slots of each partition

    wire [3:0] desc_free;
    wire [3:0] row_space;

    // PARTITION CHOICE
    wire [3:0] credit_ok;

    assign credit_ok[0] = (credit[0] != 4'd0);
    assign credit_ok[1] = (credit[1] != 4'd0);
    assign credit_ok[2] = (credit[2] != 4'd0);
    assign credit_ok[3] = (credit[3] != 4'd0);

    wire       in_params  = (state == S_PARAMS);
    wire       pair       = in_params ? packet_pair : param_output;
    wire       first_pick = prefer[pair];
    wire       pick       = credit_ok[{pair, first_pick}] ? first_pick : ~first_pick;
    wire [1:0] candidate  = {pair, pick};

    // BLOCK POSITION
    wire       last_row   = (state == S_DATA) & (rows_left == 6'd1);
    wire       end_packet = last_row & final_block;
    wire [7:0] next_index = block_index + 8'd1;
    wire [7:0] after_next = block_index + 8'd2;

    // ROW RESERVE
    // While the header is decoded, the first rows of block 0 go to the partition that the block
    // will take. They stop one row short of the block, because its last row needs K' for the mask.
    wire [1:0] stage_port  = (in_params & ~early_bound) ? candidate : target;
    wire       early_open  = in_params & ~param_done & ~header_last & ~early_end
                           & (early_rows != early_limit) & credit_ok[stage_port];
    wire       data_open   = (state == S_DATA) & ~padding;
    wire       row_open    = (early_open | data_open) & row_space[stage_port];
    wire       row_reserve = (early_open | (state == S_DATA)) & row_space[stage_port] & (padding | beat_valid);
    wire       take_beat   = (state == S_HEADER) | (state == S_DROP) | row_open;
    wire       beat_fire   = beat_valid & take_beat;

    // EARLY ROW LIMIT
    // Rows of block 0 less one, bounded from A and R alone. K' equals B when the block is not
    // segmented. A segmented block has at least 17 rows in base graph 1 and 8 in base graph 2,
    // and a segmented base graph 2 block needs R of 256 or less.
    wire [12:0] header_rows = beat_data[20:8];
    wire [4:0]  segment_cap = (beat_data[41:32] <= 10'd256) ? 5'd7 : 5'd16;
    wire [4:0]  first_limit = (header_rows < {8'd0, segment_cap}) ? header_rows[4:0] : segment_cap;

    // BLOCK COMMIT
    // A block is committed in the cycle that its parameters arrive or that the last row of the
    // block before it is reserved, so that no input cycle is lost between blocks.
    wire params_ready = in_params & param_done & ~param_reject;
    wire block_turn   = row_reserve & last_row & ~final_block;
    wire commit_try   = (state == S_BLOCK) | params_ready | block_turn;

    reg commit_first;
    reg commit_final;
    reg commit_small;

    always @(*) begin
        if (params_ready) begin
            commit_first = 1'b1;
            commit_final = (param_blocks == 8'd1);
            commit_small = (param_small_blocks != 8'd0);
        end else if (state == S_DATA) begin
            commit_first = 1'b0;
            commit_final = later_final;
            commit_small = later_small;
        end else begin
            commit_first = first_block;
            commit_final = final_block;
            commit_small = small_block;
        end
    end

    wire [1:0]  commit_port = early_bound ? target : candidate;
    wire        commit      = commit_try & credit_ok[commit_port] & desc_free[commit_port] & ord_ready[pair];
    wire [19:0] block_e     = commit_small ? param_e_small : param_e_large;

    // Bits past K' in the last beat of a block are cleared so that the partition sees zeros there.
    reg [255:0] last_mask;
    integer     bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
            last_mask[bit_index] = (param_kprime[7:0] == 8'd0) | (bit_index < param_kprime[7:0]);
        end
    end

    // Row data is registered once here, because every row of the four buffers loads it.
    reg [255:0] row_data;

    always @(posedge clk) begin
        if (row_reserve) begin
            row_data <= padding ? 256'd0 : (last_row ? (beat_data & last_mask) : beat_data);
        end
    end

    // DESCRIPTOR
    wire [127:0] descriptor = {1'b0, param_k0,
                               1'b0, param_ncb,
                               12'd0, block_e,
                               2'b00, param_fillers,
                               2'b00, param_kprime,
                               sequence_number,
                               4'd0, param_qm,
                               3'd0, param_bg2, param_set, param_z};

    // PACKET SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            state              <= S_HEADER;
            padding            <= 1'b0;
            header_last        <= 1'b0;
            packet_pair        <= 1'b0;
            early_limit        <= 5'd0;
            early_rows         <= 5'd0;
            early_end          <= 1'b0;
            early_bound        <= 1'b0;
            cancel             <= 1'b0;
            block_index        <= 8'd0;
            first_block        <= 1'b0;
            final_block        <= 1'b0;
            small_block        <= 1'b0;
            later_final        <= 1'b0;
            later_small        <= 1'b0;
            rows_left          <= 6'd0;
            target             <= 2'd0;
            prefer             <= 2'b00;
            sequence_number    <= 8'd0;
            event_bad_header   <= 1'b0;
            event_short_packet <= 1'b0;
            event_long_packet  <= 1'b0;
            event_discard      <= 1'b0;
            event_header       <= 1'b0;
            event_block        <= 1'b0;
        end else begin
            event_bad_header   <= 1'b0;
            event_short_packet <= 1'b0;
            event_long_packet  <= 1'b0;
            event_discard      <= 1'b0;
            event_header       <= 1'b0;
            event_block        <= 1'b0;
            cancel             <= 1'b0;

            if (commit) begin
                target          <= commit_port;
                prefer[pair]    <= ~commit_port[0];
                sequence_number <= sequence_number + 8'd1;
                event_block     <= 1'b1;
                early_bound     <= 1'b0;
                first_block     <= commit_first;
                final_block     <= commit_final;
                small_block     <= commit_small;
            end

            case (state)
            S_HEADER: begin
                if (beat_fire & beat_user) begin
                    state       <= S_PARAMS;
                    header_last <= beat_last;
                    packet_pair <= beat_data[100];
                    early_limit <= first_limit;
                    early_rows  <= 5'd0;
                    early_end   <= 1'b0;
                end else if (beat_fire) begin
                    event_discard <= 1'b1;
                end
            end

            S_PARAMS: begin
                if (row_reserve) begin
                    early_rows  <= early_rows + 5'd1;
                    early_end   <= beat_last;
                    early_bound <= 1'b1;
                    target      <= stage_port;
                end

                // Early rows of a rejected header are taken back out of the staging buffer in
                // the next cycle, after the last of them has been written.
                if (param_done & param_reject) begin
                    state            <= (header_last | early_end) ? S_HEADER : S_DROP;
                    event_bad_header <= 1'b1;
                    cancel           <= early_bound;
                    early_bound      <= 1'b0;
                end else if (param_done) begin
                    state              <= commit ? S_DATA : S_BLOCK;
                    event_header       <= 1'b1;
                    padding            <= header_last | early_end;
                    event_short_packet <= header_last | early_end;
                    block_index        <= 8'd0;
                    later_final        <= (param_blocks == 8'd2);
                    later_small        <= (param_small_blocks > 8'd1);
                    rows_left          <= param_input_beats - {1'b0, early_rows};
                    if (~commit) begin
                        first_block <= 1'b1;
                        final_block <= (param_blocks == 8'd1);
                        small_block <= (param_small_blocks != 8'd0);
                    end
                end
            end

            S_BLOCK: begin
                if (commit) begin
                    state <= S_DATA;
                end
            end

            S_DATA: begin
                if (row_reserve) begin
                    if (last_row) begin
                        rows_left   <= param_input_beats;
                        block_index <= next_index;
                        later_final <= (after_next == param_blocks - 8'd1);
                        later_small <= (after_next < param_small_blocks);
                        if (~commit) begin
                            first_block <= 1'b0;
                            final_block <= later_final;
                            small_block <= later_small;
                        end
                    end else begin
                        rows_left <= rows_left - 6'd1;
                    end

                    if (end_packet) begin
                        padding <= 1'b0;
                        if (padding | beat_last) begin
                            state <= S_HEADER;
                        end else begin
                            state             <= S_DROP;
                            event_long_packet <= 1'b1;
                        end
                    end else begin
                        if (last_row & ~commit) begin
                            state <= S_BLOCK;
                        end
                        if (~padding & beat_last) begin
                            padding            <= 1'b1;
                            event_short_packet <= 1'b1;
                        end
                    end
                end
            end

            S_DROP: begin
                if (beat_fire & beat_last) begin
                    state <= S_HEADER;
                end
            end

            default: begin
                state <= S_HEADER;
            end
            endcase
        end
    end

    // SLOT CREDITS
    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (rst) begin
                credit[slot] <= 4'd15;
            end else begin
                credit[slot] <= credit[slot] - {3'd0, commit & (commit_port == slot[1:0])} + {3'd0, credit_restore[slot]};
            end
        end
    end

    // STAGING BUFFERS
    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_stage
            staging_buffer #(
                .ROWS (20)
            ) u_staging (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .desc_write  (commit & (commit_port == part)),
                .desc_data   (descriptor),
                .desc_free   (desc_free[part]),
                .row_reserve (row_reserve & (stage_port == part)),
                .row_data    (row_data),
                .row_cancel  (cancel & (target == part)),
                .cancel_rows (early_rows),
                .row_space   (row_space[part]),
                .out_valid   (dsp_valid[part]),
                .out_ready   (dsp_ready[part]),
                .out_data    (dsp_data[part * 128 +: 128]),
                .out_last    (dsp_last[part])
            );
        end
    endgenerate

    // ORDER ENTRY
    assign ord_valid[0] = commit & ~pair;
    assign ord_valid[1] = commit & pair;
    assign ord_part     = commit_port[0];
    assign ord_e        = block_e;
    assign ord_qm       = param_qm;
    assign ord_first    = commit_first;
    assign ord_last     = commit_final;
    assign ord_cinit    = param_cinit;

    assign beat_ready     = take_beat;
    assign param_start    = (state == S_HEADER) & beat_fire & beat_user;

endmodule
