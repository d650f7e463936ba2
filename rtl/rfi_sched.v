// ============================================================================
// rfi_sched.v  line descriptors, frame labels and inverse issue
// ============================================================================

module rfi_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        cfg_enable,
    input  wire        cfg_restart,
    input  wire [7:0]  cfg_k,
    input  wire [7:0]  cfg_step_m,
    input  wire [7:0]  cfg_step_s,
    input  wire [7:0]  cfg_w_prev,
    input  wire [7:0]  cfg_w_next,
    output wire        restart_taken,
    input  wire        line_start,
    input  wire [2:0]  line_f,
    input  wire        line_tile_first,
    input  wire        line_end,
    input  wire        line_tile_last,
    input  wire        line_framed,
    input  wire        line_ending,
    output wire [2:0]  slot_taken,
    output wire [2:0]  frame_reach,
    output reg         output_paced,
    input  wire        out_refused,
    output reg         fwd_frame_ok,
    input  wire        fwd_frame_start,
    input  wire [2:0]  fwd_frame_index,
    input  wire        fft_valid,
    input  wire        fft_ctx,
    input  wire [7:0]  fft_bin,
    output wire        label_flush,
    output wire [2:0]  label_line,
    output wire [1:0]  label_frame,
    output wire        label_mask_on,
    output wire        label_epoch,
    output wire [3:0]  label_warm,
    output wire [7:0]  label_k,
    output wire [7:0]  label_step_m,
    output wire [7:0]  label_step_s,
    input  wire [2:0]  written_line,
    input  wire [1:0]  written_frame,
    input  wire [6:0]  written_word,
    input  wire        reads_pending,
    input  wire        ola_room,
    output reg         line_push,
    output reg         flush_push,
    output reg  [2:0]  push_f,
    output reg         prev_outside,
    output reg         next_outside,
    output reg  [7:0]  inv_w_prev,
    output reg  [7:0]  inv_w_next,
    output reg         rd_valid,
    output reg         rd_zero,
    output reg  [1:0]  rd_slot,
    output reg  [1:0]  rd_frame,
    output reg  [7:0]  rd_bin
);

    // ------------------------------------------------------------------------
    // Line counters
    // ------------------------------------------------------------------------

    // Lines are numbered modulo 8 and the slot is the low two bits. The
    // port begins line m only once the inverse of line m - 4 has copied
    // its descriptor, so differences of these numbers never wrap. A line
    // is framed at its last sample, which is sample L - 1 of a long line.
    reg  [2:0] start_line;
    reg  [2:0] close_line;
    reg  [2:0] framed_line;
    reg  [4:0] last_index;
    wire       epoch_start;
    wire [4:0] line_index;
    wire [3:0] warm_step;

    assign epoch_start   = line_tile_first | cfg_restart;
    assign line_index    = epoch_start ? 5'd0 : last_index[4] ? 5'd16 : last_index + 5'd1;
    assign restart_taken = line_start & cfg_restart;

    // Warm-up median step, one-hot: 8192 at line 1, then 4096, 2048 and
    // 1024 from lines 2, 4 and 8
    assign warm_step[3] = (line_index == 5'd1);
    assign warm_step[2] = (line_index[4:1] == 4'd1);
    assign warm_step[1] = (line_index[4:2] == 3'd1);
    assign warm_step[0] = (line_index[4:3] == 2'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_line  <= 3'd0;
            close_line  <= 3'd0;
            framed_line <= 3'd0;
            last_index  <= 5'd0;
        end else begin
            if (line_start) begin
                start_line <= start_line + 3'd1;
                last_index <= line_index;
            end
            if (line_end)
                close_line <= close_line + 3'd1;
            if (line_framed)
                framed_line <= framed_line + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Line descriptors, one per slot
    // ------------------------------------------------------------------------

    // Fields: warm-up step, F, mask on, epoch start, k, step_m, step_s,
    // w_prev, w_next, tile first, tile last
    wire [50:0] desc [0:3];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            reg  [3:0] warm;
            reg  [2:0] f;
            reg        mask_on;
            reg        epoch;
            reg  [7:0] k;
            reg  [7:0] step_m;
            reg  [7:0] step_s;
            reg  [7:0] w_prev;
            reg  [7:0] w_next;
            reg        first;
            reg        last;
            wire       load;
            wire       desc_clk;

            assign load    = line_start & (start_line[1:0] == s);
            assign desc[s] = {warm, f, mask_on, epoch, k, step_m, step_s, w_prev, w_next, first, last};

            rfi_clock_gate u_desc_gate (
                .clk     (clk),
                .enable  (load),
                .scan_en (scan_en),
                .gclk    (desc_clk)
            );

            always @(posedge desc_clk or negedge rst_n) begin
                if (!rst_n) begin
                    warm    <= 4'd0;
                    f       <= 3'd4;
                    mask_on <= 1'b0;
                    epoch   <= 1'b0;
                    k       <= 8'd0;
                    step_m  <= 8'd0;
                    step_s  <= 8'd0;
                    w_prev  <= 8'd0;
                    w_next  <= 8'd0;
                    first   <= 1'b0;
                end else begin
                    warm    <= warm_step;
                    f       <= line_f;
                    mask_on <= cfg_enable & line_index[4];
                    epoch   <= epoch_start;
                    k       <= cfg_k;
                    step_m  <= cfg_step_m;
                    step_s  <= cfg_step_s;
                    w_prev  <= cfg_w_prev;
                    w_next  <= cfg_w_next;
                    first   <= line_tile_first;
                end
            end

            // Tile last is known only at the closing sample, which is also
            // the first sample of a one-sample line
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    last <= 1'b0;
                else if (line_end & (close_line[1:0] == s))
                    last <= line_tile_last;
                else if (load)
                    last <= 1'b0;
            end
        end
    endgenerate

    wire [50:0] fwd_desc;
    wire [50:0] label_desc;
    wire [50:0] inv_desc;
    wire [50:0] next_desc;

    // ------------------------------------------------------------------------
    // Forward frame labels
    // ------------------------------------------------------------------------

    reg  [2:0] fwd_line;
    reg  [2:0] fwd_next;
    reg  [2:0] label_write;
    reg  [2:0] label_read;
    wire [5:0] label_fifo [0:3];
    wire       fwd_flush;
    wire       label_pop;
    wire [5:0] label_head;

    assign fwd_desc  = desc[fwd_line[1:0]];
    assign fwd_flush = (fwd_frame_index == fwd_desc[46:44]);
    assign label_pop = fft_valid & ~fft_ctx & (fft_bin == 8'd255);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_line    <= 3'd0;
            fwd_next    <= 3'd0;
            label_write <= 3'd0;
            label_read  <= 3'd0;
        end else begin
            if (fwd_frame_start) begin
                fwd_line    <= fwd_line + {2'd0, fwd_flush};
                fwd_next    <= fwd_flush ? 3'd0 : fwd_frame_index + 3'd1;
                label_write <= label_write + 3'd1;
            end
            if (label_pop)
                label_read <= label_read + 3'd1;
        end
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : label
            reg  [5:0] entry;
            wire       label_clk;

            assign label_fifo[s] = entry;

            rfi_clock_gate u_label_gate (
                .clk     (clk),
                .enable  (fwd_frame_start & (label_write[1:0] == s)),
                .scan_en (scan_en),
                .gclk    (label_clk)
            );

            always @(posedge label_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= 6'd0;
                else
                    entry <= {fwd_line, fwd_frame_index[1:0], fwd_flush};
            end
        end
    endgenerate

    assign label_head    = label_fifo[label_read[1:0]];
    assign label_line    = label_head[5:3];
    assign label_frame   = label_head[2:1];
    assign label_flush   = label_head[0];
    assign label_desc    = desc[label_line[1:0]];
    assign label_mask_on = label_desc[43];
    assign label_epoch   = label_desc[42];
    assign label_warm    = label_desc[50:47];
    assign label_k       = label_desc[41:34];
    assign label_step_m  = label_desc[33:26];
    assign label_step_s  = label_desc[25:18];

    // ------------------------------------------------------------------------
    // Inverse progress
    // ------------------------------------------------------------------------

    reg        inv_active;
    reg  [2:0] inv_line;
    reg  [2:0] inv_frame;
    reg  [7:0] inv_point;
    wire [2:0] close_ahead;
    wire [2:0] framed_ahead;
    wire       start;
    wire [2:0] next_line;
    wire [2:0] next_ahead;
    wire [2:0] next_framed;
    wire       next_ready;
    wire       flush_frame;
    wire       flush_wait;
    wire       flush_hold;
    wire       skip;
    wire [7:0] point_bin;
    wire [2:0] read_target;
    wire [2:0] write_ahead;
    wire       data_ready;
    wire       go;

    // Line n starts once it is closed and line n + 1 is framed, or once
    // it is closed when it ends its tile
    assign inv_desc     = desc[inv_line[1:0]];
    assign close_ahead  = close_line - inv_line;
    assign framed_ahead = framed_line - inv_line;
    assign start        = ~inv_active & (close_ahead != 3'd0) &
                          (inv_desc[0] | (framed_ahead != 3'd1));

    assign next_line   = inv_line + 3'd1;
    assign next_desc   = desc[next_line[1:0]];
    assign next_ahead  = close_line - next_line;
    assign next_framed = framed_line - next_line;
    assign next_ready  = (next_ahead != 3'd0) & (next_desc[0] | (next_framed != 3'd1));

    // A line is flushed only when the next line cannot start as its last
    // frame ends. Otherwise the next line starts once no point has been fed
    // for four cycles, because refill reads this line's outside flags and
    // weights up to five cycles after a point is fed. The read request and
    // the tile's read pipeline cover those four cycles.
    // No flush begins while the port is in the last hop of a line, since
    // that line may close within the flush and its inverse would then wait
    // up to 512 cycles. The inverse waits for the close instead.
    assign flush_frame = (inv_frame == push_f);
    assign flush_wait  = flush_frame & (inv_point == 8'd0);
    assign flush_hold  = flush_wait & (next_ready | line_ending);
    assign skip        = inv_active & flush_wait & next_ready & ~rd_valid & ~reads_pending;
    assign point_bin   = {inv_point[0], inv_point[1], inv_point[2], inv_point[3],
                          inv_point[4], inv_point[5], inv_point[6], inv_point[7]};

    // The newest line read is n + 1, or n itself when n closes the tile
    assign read_target = inv_line + {2'd0, ~next_outside};
    assign write_ahead = written_line - read_target;
    assign data_ready  = (write_ahead == 3'd1) | (write_ahead == 3'd2) | (write_ahead == 3'd3) |
                         ((write_ahead == 3'd0) &
                          ((written_frame > inv_frame[1:0]) |
                           ((written_frame == inv_frame[1:0]) & (written_word >= point_bin[7:1]))));

    assign go = inv_active & ~phase & ola_room & (flush_frame ? ~flush_hold : data_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_active <= 1'b0;
            inv_line   <= 3'd0;
            inv_frame  <= 3'd0;
            inv_point  <= 8'd0;
            line_push  <= 1'b0;
            flush_push <= 1'b0;
        end else begin
            line_push  <= start;
            flush_push <= go & flush_wait;
            if (start) begin
                inv_active <= 1'b1;
                inv_frame  <= 3'd0;
                inv_point  <= 8'd0;
            end else if (skip) begin
                inv_active <= 1'b0;
                inv_line   <= inv_line + 3'd1;
                inv_frame  <= 3'd0;
            end else if (go) begin
                inv_point <= inv_point + 8'd1;
                if (inv_point == 8'd255) begin
                    if (flush_frame) begin
                        inv_active <= 1'b0;
                        inv_line   <= inv_line + 3'd1;
                        inv_frame  <= 3'd0;
                    end else begin
                        inv_frame <= inv_frame + 3'd1;
                    end
                end
            end
        end
    end

    // Lines whose descriptor the inverse has copied
    assign slot_taken = inv_line + {2'd0, inv_active};

    // The port takes sample L - 1 of line m only when line m - 1 can start
    // its inverse within 128 cycles, that is once line m - 2 is in the last
    // quarter of its last frame. After a pause of the source two lines of
    // F = 4 can otherwise wait for one close, and a fast source of F = 3
    // lines would then close line m far ahead of line m - 1.
    wire inv_near;

    assign inv_near    = inv_active & ((inv_frame == push_f) | ((inv_frame == push_f - 3'd1) & (&inv_point[7:6])));
    assign frame_reach = inv_line + 3'd2 + {2'd0, inv_near};

    // That hold serves the latency with out_ready high only. Once the sink
    // has refused an output sample during the current inverse line, the
    // output paces the inverse and the hold is released, since it would
    // pass the output's pace back to the input.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            output_paced <= 1'b0;
        else
            output_paced <= (output_paced & ~start) | out_refused;
    end

    // ------------------------------------------------------------------------
    // Inverse line descriptor
    // ------------------------------------------------------------------------

    wire inverse_clk;

    rfi_clock_gate u_inverse_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (inverse_clk)
    );

    // A copy is taken because line n + 4 reuses the slot while the last
    // frames of line n are still being refilled
    always @(posedge inverse_clk or negedge rst_n) begin
        if (!rst_n) begin
            push_f       <= 3'd4;
            prev_outside <= 1'b0;
            next_outside <= 1'b0;
            inv_w_prev   <= 8'd0;
            inv_w_next   <= 8'd0;
        end else begin
            push_f       <= inv_desc[46:44];
            prev_outside <= inv_desc[1];
            next_outside <= inv_desc[0];
            inv_w_prev   <= inv_desc[17:10];
            inv_w_next   <= inv_desc[9:2];
        end
    end

    // ------------------------------------------------------------------------
    // Tile read request
    // ------------------------------------------------------------------------

    wire request_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= go;
    end

    rfi_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (go),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_zero  <= 1'b0;
            rd_slot  <= 2'd0;
            rd_frame <= 2'd0;
            rd_bin   <= 8'd0;
        end else begin
            rd_zero  <= flush_frame;
            rd_slot  <= inv_line[1:0];
            rd_frame <= inv_frame[1:0];
            rd_bin   <= point_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Forward slot release
    // ------------------------------------------------------------------------

    // Frame j of line m overwrites line m - 4, which line m - 3 reads last
    wire [2:0] release_ahead;

    assign release_ahead = inv_line - fwd_line + 3'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fwd_frame_ok <= 1'b0;
        else
            fwd_frame_ok <= (release_ahead == 3'd1) | (release_ahead == 3'd2) | (release_ahead == 3'd3) |
                            ((release_ahead == 3'd0) & (inv_frame > fwd_next));
    end

    // Label queue bounds
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(fwd_frame_start && (label_write - label_read == 3'd4) && !label_pop));
            assert (!(label_pop && (label_write == label_read)));
        end
    end

endmodule
