// ============================================================================
// rfi_input.v  line framing, framing memory and forward feed
// ============================================================================

module rfi_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase,
    input  wire [31:0] in_data,
    input  wire        in_valid,
    input  wire        in_line,
    input  wire        in_tile,
    output reg         in_ready,
    input  wire [2:0]  cfg_tile_len,
    output reg         line_start,
    output reg  [2:0]  line_f,
    output reg         line_tile_first,
    output reg         line_end,
    output reg         line_tile_last,
    output reg         line_framed,
    output reg         line_ending,
    input  wire [2:0]  slot_taken,
    input  wire [2:0]  frame_reach,
    input  wire        output_paced,
    output reg         length_error,
    input  wire        fwd_frame_ok,
    output reg         fwd_frame_start,
    output reg  [2:0]  fwd_frame_index,
    output reg         fwd_valid,
    output reg  [15:0] fwd_re,
    output wire [15:0] fwd_im
);

    // Clock gates also open during reset, so that gated flip-flops see a
    // clock edge while the reset is low even when the reset never toggles
    wire resetting = ~rst_n;

    // ========================================================================
    // Line framing at the port
    // ========================================================================

    reg  [9:0] port_count;
    reg        port_discard;
    reg  [2:0] port_f;
    reg  [2:0] tile_f;
    reg        tile_first;
    wire       transfer;
    wire       line_begin;
    wire [2:0] begin_f;
    wire [2:0] current_f;
    wire [9:0] last_count;
    wire       line_last;

    assign transfer   = in_valid & in_ready;
    assign line_begin = (port_count == 10'd0) & ~port_discard;
    assign begin_f    = tile_first ? cfg_tile_len : tile_f;
    assign current_f  = line_begin ? begin_f : port_f;

    // Sample L - 1 of a line sits at count 128 F + 127
    assign last_count = {current_f, 7'h7f};
    assign line_last  = ~port_discard & (in_line | (port_count == last_count));

    // Lines begun at the port, modulo 8
    reg  [2:0] port_line;
    wire [2:0] port_line_next;
    wire       begin_next;
    wire       slot_free;

    assign port_line_next = port_line + {2'd0, transfer & line_begin};
    assign begin_next     = transfer ? in_line : line_begin;

    // Line m takes the descriptor slot of line m - 4, so its first sample
    // waits until the inverse of line m - 4 has copied that descriptor
    assign slot_free = ((port_line_next - slot_taken) & 3'd4) == 3'd0;

    // Sample L - 1 of the open line m waits until the schedule can start
    // the inverse of line m - 1 soon after it, unless the output paces the
    // inverse
    wire [9:0] port_count_next;
    wire       last_next;
    wire       frame_free;

    assign port_count_next = port_count + {9'd0, transfer};
    assign last_next  = ~port_discard & ~(transfer & in_line) & (port_count_next == last_count);
    assign frame_free = output_paced | (((frame_reach - port_line) & 3'd4) == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_count   <= 10'd0;
            port_discard <= 1'b0;
            port_f       <= 3'd4;
            tile_f       <= 3'd4;
            tile_first   <= 1'b1;
            port_line    <= 3'd0;
        end else if (transfer) begin
            port_line    <= port_line_next;
            if (in_line) begin
                port_count   <= 10'd0;
                port_discard <= 1'b0;
                tile_first   <= in_tile;
            end else if (port_count == last_count) begin
                port_count   <= 10'd0;
                port_discard <= 1'b1;
            end else if (!port_discard) begin
                port_count   <= port_count + 10'd1;
            end
            if (line_begin)
                port_f <= begin_f;
            if (line_begin & tile_first)
                tile_f <= cfg_tile_len;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start      <= 1'b0;
            line_f          <= 3'd4;
            line_tile_first <= 1'b0;
            line_end        <= 1'b0;
            line_tile_last  <= 1'b0;
            line_framed     <= 1'b0;
            line_ending     <= 1'b0;
            length_error    <= 1'b0;
        end else begin
            line_start     <= transfer & line_begin;
            line_end       <= transfer & in_line;
            line_tile_last <= transfer & in_line & in_tile;
            line_framed    <= transfer & line_last;
            line_ending    <= ~port_discard & (port_count[9:7] == port_f);
            length_error   <= transfer & in_line & (port_discard | (port_count != last_count));
            if (transfer & line_begin) begin
                line_f          <= begin_f;
                line_tile_first <= tile_first;
            end
        end
    end

    // ========================================================================
    // Input buffer, two entries
    // ========================================================================

    // Entry: {close, discard, F, I, Q}
    reg  [36:0] entry0;
    reg  [36:0] entry1;
    reg         entry_write;
    reg         entry_read;
    reg  [1:0]  entry_count;
    wire [1:0]  count_next;
    wire [36:0] head;
    wire        head_valid;
    wire        head_close;
    wire        head_discard;
    wire [2:0]  head_f;
    wire        pop;
    wire        entry0_clk;
    wire        entry1_clk;

    assign head         = entry_read ? entry1 : entry0;
    assign head_valid   = (entry_count != 2'd0);
    assign head_close   = head[36];
    assign head_discard = head[35];
    assign head_f       = head[34:32];
    assign count_next   = entry_count + {1'b0, transfer} - {1'b0, pop};

    rfi_clock_gate u_entry0_gate (
        .clk     (clk),
        .enable  ((transfer & ~entry_write) | resetting),
        .scan_en (scan_en),
        .gclk    (entry0_clk)
    );

    rfi_clock_gate u_entry1_gate (
        .clk     (clk),
        .enable  ((transfer & entry_write) | resetting),
        .scan_en (scan_en),
        .gclk    (entry1_clk)
    );

    always @(posedge entry0_clk or negedge rst_n) begin
        if (!rst_n)
            entry0 <= 37'd0;
        else
            entry0 <= {in_line, port_discard, current_f, in_data};
    end

    always @(posedge entry1_clk or negedge rst_n) begin
        if (!rst_n)
            entry1 <= 37'd0;
        else
            entry1 <= {in_line, port_discard, current_f, in_data};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write <= 1'b0;
            entry_read  <= 1'b0;
            entry_count <= 2'd0;
            in_ready    <= 1'b0;
        end else begin
            entry_write <= entry_write ^ transfer;
            entry_read  <= entry_read ^ pop;
            entry_count <= count_next;
            in_ready    <= (count_next != 2'd2) & (~begin_next | slot_free) & (~last_next | frame_free);
        end
    end

    // ========================================================================
    // Hop bookkeeping
    // ========================================================================

    // Hops are numbered modulo 4 in arrival order, hop h living in memory
    // half h[0]. write_hop is the hop being written, read_hop the first half
    // of the frame being fed. A hop takes the words of the hop two earlier
    // in the order that hop's reads freed them, so each hop's addressing is
    // the bit reversal of the one two before it.
    reg  [1:0] write_hop;
    reg  [1:0] read_hop;
    reg  [3:0] reversed;
    wire [1:0] gap;

    assign gap = write_hop - read_hop;

    // ========================================================================
    // Framing memory writes, phase 1
    // ========================================================================

    reg  [9:0] write_count;
    reg        padding;
    reg  [2:0] write_f;
    reg  [7:0] point;
    reg  [2:0] frame;
    wire       flush;
    wire       read_last_frame;
    wire [2:0] line_f_write;
    wire       line_done;
    wire [6:0] offset;
    wire [7:0] even_fed;
    wire [7:0] odd_fed;
    wire       permitted;
    wire       writing;
    wire       write_now;
    wire       discard_now;
    wire [6:0] offset_reversed;
    wire [7:0] write_address;
    wire       queue_push;

    assign line_f_write    = padding ? write_f : head_f;
    assign line_done       = (write_count == {line_f_write, 7'h7f});
    assign offset          = write_count[6:0];
    assign offset_reversed = {offset[0], offset[1], offset[2], offset[3], offset[4], offset[5], offset[6]};
    assign even_fed        = {1'b0, point[7:1]} + {7'd0, point[0]};
    assign odd_fed         = {1'b0, point[7:1]};

    // Sample s of a hop may overwrite the word freed s-th by the hop two
    // earlier. Its reads are the even points of the frame in progress, or
    // the odd points when it is the last hop of its line. The point count
    // of a flush frame frees nothing.
    assign permitted = (gap[1] == 1'b0) |
                       ((gap == 2'd2) & ~flush & (even_fed > {1'b0, offset})) |
                       ((gap == 2'd3) & read_last_frame & (odd_fed > {1'b0, offset}));

    assign writing       = padding | (head_valid & ~head_discard);
    assign write_now     = phase & writing & permitted;
    assign discard_now   = ~padding & head_valid & head_discard;
    assign pop           = (write_now & ~padding) | discard_now;
    assign write_address = {write_hop[0], reversed[write_hop] ? offset_reversed : offset};
    assign queue_push    = write_now & (write_count == 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 10'd0;
            padding     <= 1'b0;
            write_f     <= 3'd4;
        end else if (write_now) begin
            write_f <= line_f_write;
            if (line_done) begin
                write_count <= 10'd0;
                padding     <= 1'b0;
            end else begin
                write_count <= write_count + 10'd1;
                if (head_close)
                    padding <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_hop <= 2'd0;
            reversed  <= 4'd0;
        end else if (write_now & (offset == 7'd127)) begin
            write_hop                  <= write_hop + 2'd1;
            reversed[write_hop + 2'd1] <= ~reversed[write_hop - 2'd1];
        end
    end

    // ========================================================================
    // Line queue for the feed
    // ========================================================================

    reg  [2:0] queue_f [0:1];
    reg        queue_write;
    reg        queue_read;
    reg  [1:0] queue_count;
    wire [2:0] read_f;
    wire       queue_pop;

    assign read_f = queue_f[queue_read];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_f[0]  <= 3'd4;
            queue_f[1]  <= 3'd4;
            queue_write <= 1'b0;
        end else if (queue_push) begin
            queue_f[queue_write] <= head_f;
            queue_write          <= ~queue_write;
        end
    end

    // queue_count serves the checks below
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read  <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            queue_read  <= queue_read ^ queue_pop;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    // ========================================================================
    // Forward feed, phase 0
    // ========================================================================

    wire       other_hop;
    wire [6:0] pair;
    wire [6:0] pair_reversed;
    wire [1:0] feed_hop;
    wire       sample_written;
    wire       issue;
    wire       frame_done;
    wire [7:0] read_address;

    assign flush           = (frame == read_f);
    assign read_last_frame = (frame == read_f - 3'd1);
    assign other_hop       = point[0];
    assign pair            = point[7:1];
    assign pair_reversed   = {pair[0], pair[1], pair[2], pair[3], pair[4], pair[5], pair[6]};
    assign feed_hop        = read_hop + {1'b0, other_hop};

    // Point i reads sample bitrev7(i >> 1) of hop read_hop + i[0]
    assign sample_written = (gap > {1'b0, other_hop}) |
                            ((gap == {1'b0, other_hop}) & (offset > pair_reversed));

    assign issue        = ~phase & (flush | (sample_written & ((point != 8'd0) | fwd_frame_ok)));
    assign frame_done   = issue & (point == 8'd255);
    assign queue_pop    = frame_done & flush;
    assign read_address = {feed_hop[0], reversed[feed_hop] ? pair : pair_reversed};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point    <= 8'd0;
            frame    <= 3'd0;
            read_hop <= 2'd0;
        end else if (issue) begin
            point <= point + 8'd1;
            if (frame_done) begin
                if (flush) begin
                    frame <= 3'd0;
                end else if (read_last_frame) begin
                    frame    <= read_f;
                    read_hop <= read_hop + 2'd2;
                end else begin
                    frame    <= frame + 3'd1;
                    read_hop <= read_hop + 2'd1;
                end
            end
        end
    end

    // ========================================================================
    // Framing memory
    // ========================================================================

    wire [31:0] sample_word;

    rfi_sram_1p_256x32 u_frame_ram (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (issue & ~flush),
        .wen   (write_now),
        .addr  (write_now ? write_address : read_address),
        .wdata (padding ? 32'd0 : head[31:0]),
        .rdata (sample_word)
    );

    // ========================================================================
    // Analysis window
    // ========================================================================

    reg  [4:0]  valid_line;
    reg  [4:0]  start_line;
    reg  [7:0]  window_index;
    reg         full_weight;
    reg         zero_point;
    reg  [2:0]  index_early;
    reg  [15:0] weight_late;
    reg         zero_late;
    reg  [2:0]  index_late;
    wire [15:0] table_weight;
    wire [15:0] sample;
    wire        early_clk;
    wire        late_clk;

    // Points leave on the sixth cycle after issue, a phase 0 cycle again
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= 5'd0;
            start_line <= 5'd0;
        end else begin
            valid_line <= {valid_line[3:0], issue};
            start_line <= {start_line[3:0], issue & (point == 8'd0)};
        end
    end

    rfi_clock_gate u_early_gate (
        .clk     (clk),
        .enable  (issue | resetting),
        .scan_en (scan_en),
        .gclk    (early_clk)
    );

    always @(posedge early_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_index <= 8'd0;
            full_weight  <= 1'b0;
            zero_point   <= 1'b0;
            index_early  <= 3'd0;
        end else begin
            window_index <= {other_hop, pair_reversed};
            full_weight  <= ((frame == 3'd0) & ~other_hop) | (read_last_frame & other_hop);
            zero_point   <= flush;
            index_early  <= frame;
        end
    end

    rfi_input_window u_window (
        .sample_index (window_index),
        .weight       (table_weight)
    );

    rfi_clock_gate u_late_gate (
        .clk     (clk),
        .enable  (valid_line[1] | resetting),
        .scan_en (scan_en),
        .gclk    (late_clk)
    );

    always @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_late <= 16'd0;
            zero_late   <= 1'b0;
            index_late  <= 3'd0;
        end else begin
            weight_late <= full_weight ? 16'd32768 : table_weight;
            zero_late   <= zero_point;
            index_late  <= index_early;
        end
    end

    // I is weighted in the cycle the word returns and Q in the next
    assign sample = zero_late ? 16'd0 : (valid_line[2] ? sample_word[31:16] : sample_word[15:0]);

    rfi_input_scale #(.SHIFT(16)) u_scale (
        .clk    (clk),
        .rst_n  (rst_n),
        .sample (sample),
        .weight (weight_late),
        .scaled (fwd_im)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_valid       <= 1'b0;
            fwd_frame_start <= 1'b0;
            fwd_frame_index <= 3'd0;
            fwd_re          <= 16'd0;
        end else begin
            fwd_valid       <= valid_line[4];
            fwd_frame_start <= start_line[4];
            if (valid_line[3])
                fwd_frame_index <= index_late;
            if (valid_line[4])
                fwd_re <= fwd_im;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(transfer && entry_count == 2'd2));
            assert (!(queue_push && queue_count == 2'd2));
            assert (!(write_now && offset == 7'd127 && gap == 2'd3));
            assert (!(transfer && line_begin && tile_first) || cfg_tile_len == 3'd3 || cfg_tile_len == 3'd4);
        end
    end

endmodule
