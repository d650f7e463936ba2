// ============================================================================
// rfi_ola.v  synthesis window, overlap-add and output port
// ============================================================================

module rfi_ola #(
    parameter FFT_LATENCY = 40
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        inv_valid,
    input  wire [7:0]  inv_bin,
    input  wire [15:0] inv_re,
    input  wire [15:0] inv_im,
    input  wire        line_push,
    input  wire [2:0]  line_f,
    input  wire        line_tile_last,
    input  wire        flush_push,
    output reg         ola_room,
    output reg  [31:0] out_data,
    output reg         out_valid,
    output reg         out_line,
    output reg         out_tile,
    input  wire        out_ready
);

    // Clock gates also open during reset, so that gated flip-flops see a
    // clock edge while the reset is low even when the reset never toggles
    wire resetting = ~rst_n;

    // ========================================================================
    // Line queue
    // ========================================================================

    // Entries are written when a line's inverse starts, read by the result
    // side until the line's last results end and by the drain side until
    // the line's last sample is read. The flush flag of the newest line is
    // set when a flush frame is fed after it.
    reg [2:0] queue_f     [0:1];
    reg       queue_last  [0:1];
    reg       queue_flush [0:1];
    reg       write_slot;
    reg       result_slot;
    reg       drain_slot;
    reg [1:0] drain_lines;
    reg [1:0] result_lines;
    wire      drain_end;
    wire      result_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_f[0]     <= 3'd4;
            queue_f[1]     <= 3'd4;
            queue_last[0]  <= 1'b0;
            queue_last[1]  <= 1'b0;
            queue_flush[0] <= 1'b0;
            queue_flush[1] <= 1'b0;
            write_slot     <= 1'b0;
        end else if (line_push) begin
            queue_f[write_slot]     <= line_f;
            queue_last[write_slot]  <= line_tile_last;
            queue_flush[write_slot] <= 1'b0;
            write_slot              <= ~write_slot;
        end else if (flush_push) begin
            queue_flush[~write_slot] <= 1'b1;
        end
    end

    // Lines held for each reader, kept for the checks below
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_lines  <= 2'd0;
            result_lines <= 2'd0;
        end else begin
            drain_lines  <= drain_lines + {1'b0, line_push} - {1'b0, drain_end};
            result_lines <= result_lines + {1'b0, line_push} - {1'b0, result_end};
        end
    end

    // ========================================================================
    // Result arrival
    // ========================================================================

    reg  [2:0]  result_frame;
    reg         a_half;
    wire [2:0]  result_f;
    wire        first_half;
    wire        flush;
    wire        last_frame;
    wire        direct;
    wire        line_done;
    wire        arrive;
    wire        opens;
    wire [15:0] table_weight;
    wire        full_weight;
    wire [15:0] weight;

    assign result_f   = queue_f[result_slot];
    assign first_half = ~inv_bin[7];
    assign flush      = (result_frame == result_f);
    assign last_frame = (result_frame == result_f - 3'd1);
    assign direct     = last_frame & ~queue_flush[result_slot];
    assign line_done  = flush | direct;
    assign arrive     = inv_valid & ~flush;
    assign result_end = inv_valid & line_done & (inv_bin == 8'd255);

    // Hop 0 and every second half take a new word, first halves of later
    // frames add into the word left by the frame before
    assign opens = arrive & (~first_half | (result_frame == 3'd0));

    // The drain reads F + 1 halves a line and the result side changes half
    // once a frame, so a line that the next one follows directly, with no
    // flush frame, keeps its last half for the next line's hop 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_frame <= 3'd0;
            a_half       <= 1'b0;
            result_slot  <= 1'b0;
        end else if (inv_valid & (inv_bin == 8'd255)) begin
            result_frame <= line_done ? 3'd0 : result_frame + 3'd1;
            a_half       <= a_half ^ ~direct;
            result_slot  <= result_slot ^ line_done;
        end
    end

    rfi_input_window u_window (
        .sample_index (inv_bin),
        .weight       (table_weight)
    );

    // Unit weight on the outer halves of a line's first and last frame
    assign full_weight = ((result_frame == 3'd0) & first_half) | (last_frame & ~first_half);
    assign weight      = full_weight ? 16'd32768 : table_weight;

    // ========================================================================
    // Stage 1: capture
    // ========================================================================

    reg         valid1;
    reg         valid2;
    wire        merge_read;
    reg         merge1;
    reg         complete1;
    reg  [7:0]  address1;
    reg  [15:0] im1;
    reg  [15:0] operand;
    reg  [15:0] weight1;
    wire        capture_clk;

    assign merge_read = valid2 & merge1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= arrive;
    end

    rfi_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (arrive | resetting),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge1    <= 1'b0;
            complete1 <= 1'b0;
            address1  <= 8'd0;
            im1       <= 16'd0;
            weight1   <= 16'd0;
        end else begin
            merge1    <= first_half & (result_frame != 3'd0);
            complete1 <= first_half | last_frame;
            address1  <= {first_half ? a_half : ~a_half, inv_bin[6:0]};
            im1       <= inv_im;
            weight1   <= weight;
        end
    end

    // ========================================================================
    // Synthesis window, one product a cycle
    // ========================================================================

    // Results come at most every other cycle, so I is weighted in the cycle
    // after arrival and Q in the one after that
    wire signed [18:0] scaled;
    wire        [15:0] weighted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            operand <= 16'd0;
        else
            operand <= arrive ? inv_re : im1;
    end

    rfi_input_scale #(.SHIFT(13)) u_scale (
        .clk    (clk),
        .rst_n  (rst_n),
        .sample (operand),
        .weight (weight1),
        .scaled (scaled)
    );

    rfi_ola_saturate u_weighted_sat (
        .value  ({{2{scaled[18]}}, scaled}),
        .result (weighted)
    );

    // ========================================================================
    // Stages 2 to 5: overlap-add write
    // ========================================================================

    // The word to add into is read in stage 2 and returns in stage 5,
    // where the sum is written back
    reg        valid3;
    reg        valid4;
    reg        valid5;
    reg        merge3;
    reg        complete3;
    reg  [7:0] address3;
    reg        merge5;
    reg        complete5;
    reg  [7:0] address5;
    reg [15:0] weighted_re;
    reg [15:0] weighted_im;
    wire       middle_clk;
    wire       late_clk;
    wire [31:0] overlap_word;
    wire [15:0] sum_re;
    wire [15:0] sum_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
        end else begin
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
        end
    end

    // Each copy holds for two cycles, the spacing of results
    rfi_clock_gate u_middle_gate (
        .clk     (clk),
        .enable  (valid2 | resetting),
        .scan_en (scan_en),
        .gclk    (middle_clk)
    );

    always @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge3    <= 1'b0;
            complete3 <= 1'b0;
            address3  <= 8'd0;
        end else begin
            merge3    <= merge1;
            complete3 <= complete1;
            address3  <= address1;
        end
    end

    rfi_clock_gate u_late_gate (
        .clk     (clk),
        .enable  (valid4 | resetting),
        .scan_en (scan_en),
        .gclk    (late_clk)
    );

    always @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge5      <= 1'b0;
            complete5   <= 1'b0;
            address5    <= 8'd0;
            weighted_im <= 16'd0;
        end else begin
            merge5      <= merge3;
            complete5   <= complete3;
            address5    <= address3;
            weighted_im <= weighted;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            weighted_re <= 16'd0;
        else if (valid3)
            weighted_re <= weighted;
    end

    wire [15:0] merged_re;
    wire [15:0] merged_im;

    rfi_ola_saturate u_sum_re_sat (
        .value  ({{5{weighted_re[15]}}, weighted_re} + {{5{overlap_word[31]}}, overlap_word[31:16]}),
        .result (merged_re)
    );

    rfi_ola_saturate u_sum_im_sat (
        .value  ({{5{weighted_im[15]}}, weighted_im} + {{5{overlap_word[15]}}, overlap_word[15:0]}),
        .result (merged_im)
    );

    // The merge select comes after the adders to keep its fanout off the
    // carry path
    assign sum_re = merge5 ? merged_re : weighted_re;
    assign sum_im = merge5 ? merged_im : weighted_im;

    // ========================================================================
    // Memory
    // ========================================================================

    wire       drain_issue;
    wire [7:0] drain_address;

    rfi_sram_2p_256x32 u_ola_ram (
        .clk   (clk),
        .rst_n (rst_n),
        .wen   (valid5),
        .waddr (address5),
        .wdata ({sum_re, sum_im}),
        .ren   (merge_read | drain_issue),
        .raddr (merge_read ? address1 : drain_address),
        .rdata (overlap_word)
    );

    // ========================================================================
    // Occupancy and inverse credit
    // ========================================================================

    // held counts words opened and not yet read out, from the arrival of the
    // result that opens them. Any cycle of the last FFT_LATENCY may have fed
    // a point whose result opens a word, so that many words stay in reserve.
    reg  [8:0] held;
    reg  [8:0] ready_count;
    wire [8:0] held_next;

    assign held_next = held + {8'd0, opens} - {8'd0, drain_issue};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held        <= 9'd0;
            ola_room    <= 1'b0;
            ready_count <= 9'd0;
        end else begin
            held        <= held_next;
            ola_room    <= ({1'b0, held_next} + FFT_LATENCY) < 10'd256;
            ready_count <= ready_count + {8'd0, valid5 & complete5} - {8'd0, drain_issue};
        end
    end

    // ========================================================================
    // Drain
    // ========================================================================

    reg  [6:0] drain_sample;
    reg  [2:0] drain_hop;
    reg        drain_half;
    reg  [1:0] credits;
    reg  [2:0] pending;
    reg  [2:0] pending_line;
    reg  [2:0] pending_tile;
    wire       line_sample;
    wire       out_take;

    assign line_sample   = (drain_hop == queue_f[drain_slot]) & (drain_sample == 7'd127);
    assign drain_issue   = (ready_count != 9'd0) & (credits != 2'd2) & ~merge_read;
    assign drain_end     = drain_issue & line_sample;
    assign drain_address = {drain_half, drain_sample};
    assign out_take      = out_valid & out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_sample <= 7'd0;
            drain_hop    <= 3'd0;
            drain_half   <= 1'b0;
            drain_slot   <= 1'b0;
        end else if (drain_issue) begin
            drain_sample <= drain_sample + 7'd1;
            if (drain_sample == 7'd127) begin
                drain_half <= ~drain_half;
                drain_hop  <= line_sample ? 3'd0 : drain_hop + 3'd1;
                drain_slot <= drain_slot ^ line_sample;
            end
        end
    end

    // One credit per sample between its read and its transfer at the port,
    // two in all for the skid and the port register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credits <= 2'd0;
        else
            credits <= credits + {1'b0, drain_issue} - {1'b0, out_take};
    end

    // Reads return in the third cycle after they are issued
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 3'd0;
            pending_line <= 3'd0;
            pending_tile <= 3'd0;
        end else begin
            pending      <= {pending[1:0], drain_issue};
            pending_line <= {pending_line[1:0], drain_end};
            pending_tile <= {pending_tile[1:0], drain_end & queue_last[drain_slot]};
        end
    end

    // ========================================================================
    // Output skid and port register
    // ========================================================================

    reg         skid_valid;
    reg         skid_line;
    reg         skid_tile;
    reg  [31:0] skid_data;
    wire        out_load;
    wire        skid_clk;
    wire        out_clk;

    assign out_load = skid_valid & (~out_valid | out_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= (skid_valid & ~out_load) | pending[2];
    end

    rfi_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (pending[2] | resetting),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_line <= 1'b0;
            skid_tile <= 1'b0;
            skid_data <= 32'd0;
        end else begin
            skid_line <= pending_line[2];
            skid_tile <= pending_tile[2];
            skid_data <= overlap_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (out_load)
            out_valid <= 1'b1;
        else if (out_ready)
            out_valid <= 1'b0;
    end

    rfi_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (out_load | resetting),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_line <= 1'b0;
            out_tile <= 1'b0;
            out_data <= 32'd0;
        end else begin
            out_line <= skid_line;
            out_tile <= skid_tile;
            out_data <= skid_data;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(arrive && valid1));
            assert (!(line_push && drain_lines == 2'd2 && !drain_end));
            assert (!(line_push && result_lines == 2'd2 && !result_end));
            assert (!inv_valid || result_lines != 2'd0);
            assert (!(flush_push && drain_lines == 2'd0));
            assert (held <= 9'd256);
            assert (!(pending[2] && skid_valid && !out_load));
        end
    end

endmodule
