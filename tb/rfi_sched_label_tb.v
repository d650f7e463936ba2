// ============================================================================
// rfi_sched_label_tb.v  forward frame label queue order
// ============================================================================

`timescale 1ns/1ps

module rfi_sched_label_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real CLK_HALF_NS  = 3.675;
    localparam      MAX_LINES    = 64;
    localparam      MAX_CYCLES   = 400000;
    localparam      DRAIN_CYCLES = 3000;
    localparam      FILL_CYCLES  = 1100;
    localparam      FFT_LATENCY  = 21;
    localparam      REFILL_DELAY = 8;
    localparam      DETECT_DELAY = 8;

    localparam [7:0] STEP_M = 8'h10;
    localparam [7:0] STEP_S = 8'h08;
    localparam [7:0] WEIGHT = 8'h40;

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    reg        clk;
    reg        rst_n;
    reg        phase;
    reg  [7:0] cfg_k;
    reg        line_start;
    reg  [2:0] line_f;
    reg        line_tile_first;
    reg        line_end;
    reg        line_tile_last;
    reg        fwd_frame_start;
    reg  [2:0] fwd_frame_index;
    reg        fft_valid;
    reg        fft_ctx;
    reg  [7:0] fft_bin;
    reg  [2:0] written_line;
    reg  [1:0] written_frame;
    reg  [6:0] written_word;
    reg        reads_pending;
    reg        ola_room;

    wire       restart_taken;
    wire       fwd_frame_ok;
    wire       label_flush;
    wire [2:0] label_line;
    wire [1:0] label_frame;
    wire       label_mask_on;
    wire       label_epoch;
    wire [3:0] label_warm;
    wire [7:0] label_k;
    wire [7:0] label_step_m;
    wire [7:0] label_step_s;
    wire       line_push;
    wire       flush_push;
    wire [2:0] push_f;
    wire       prev_outside;
    wire       next_outside;
    wire [7:0] inv_w_prev;
    wire [7:0] inv_w_next;
    wire       rd_valid;
    wire       rd_zero;
    wire [1:0] rd_slot;
    wire [1:0] rd_frame;
    wire [7:0] rd_bin;

    rfi_sched dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .phase           (phase),
        .cfg_enable      (1'b1),
        .cfg_restart     (1'b0),
        .cfg_k           (cfg_k),
        .cfg_step_m      (STEP_M),
        .cfg_step_s      (STEP_S),
        .cfg_w_prev      (WEIGHT),
        .cfg_w_next      (WEIGHT),
        .restart_taken   (restart_taken),
        .line_start      (line_start),
        .line_f          (line_f),
        .line_tile_first (line_tile_first),
        .line_end        (line_end),
        .line_tile_last  (line_tile_last),
        .line_framed     (line_end),
        .line_ending     (1'b0),
        .slot_taken      (),
        .frame_reach     (),
        .output_paced    (),
        .out_refused     (1'b0),
        .fwd_frame_ok    (fwd_frame_ok),
        .fwd_frame_start (fwd_frame_start),
        .fwd_frame_index (fwd_frame_index),
        .fft_valid       (fft_valid),
        .fft_ctx         (fft_ctx),
        .fft_bin         (fft_bin),
        .label_flush     (label_flush),
        .label_line      (label_line),
        .label_frame     (label_frame),
        .label_mask_on   (label_mask_on),
        .label_epoch     (label_epoch),
        .label_warm      (label_warm),
        .label_k         (label_k),
        .label_step_m    (label_step_m),
        .label_step_s    (label_step_s),
        .written_line    (written_line),
        .written_frame   (written_frame),
        .written_word    (written_word),
        .reads_pending   (reads_pending),
        .ola_room        (ola_room),
        .line_push       (line_push),
        .flush_push      (flush_push),
        .push_f          (push_f),
        .prev_outside    (prev_outside),
        .next_outside    (next_outside),
        .inv_w_prev      (inv_w_prev),
        .inv_w_next      (inv_w_next),
        .rd_valid        (rd_valid),
        .rd_zero         (rd_zero),
        .rd_slot         (rd_slot),
        .rd_frame        (rd_frame),
        .rd_bin          (rd_bin)
    );

    // ------------------------------------------------------------------------
    // Clock, reset and phase
    // ------------------------------------------------------------------------

    integer seed;
    integer cycle;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        clk = 1'b0;
        forever begin
            #(CLK_HALF_NS);
            clk = ~clk;
        end
    end

    initial begin
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cycle <= 0;
        else
            cycle <= cycle + 1;
    end

    function integer below;
        input integer limit;
        begin
            below = {$random(seed)} % limit;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Line plan
    // ------------------------------------------------------------------------

    // Tiles of 18, 3, 1, 5, 2, 1 and 4 lines. The first tile reaches the
    // end of the warm-up, and F changes between tiles.
    integer lines;
    integer frames_total;
    reg [2:0] plan_f     [0:MAX_LINES-1];
    reg       plan_first [0:MAX_LINES-1];
    reg       plan_last  [0:MAX_LINES-1];
    reg [7:0] plan_k     [0:MAX_LINES-1];
    reg [4:0] plan_index [0:MAX_LINES-1];

    task add_tile;
        input integer length;
        input [2:0]   frames;
        integer       n;
        begin
            for (n = 0; n < length; n = n + 1) begin
                plan_f[lines]     = frames;
                plan_first[lines] = (n == 0);
                plan_last[lines]  = (n == length - 1);
                plan_k[lines]     = 8'd16 + 8'd7 * lines;
                if (n == 0)
                    plan_index[lines] = 5'd0;
                else if (plan_index[lines - 1][4])
                    plan_index[lines] = 5'd16;
                else
                    plan_index[lines] = plan_index[lines - 1] + 5'd1;
                frames_total = frames_total + frames;
                lines = lines + 1;
            end
        end
    endtask

    initial begin
        lines        = 0;
        frames_total = 0;
        add_tile(18, 3'd4);
        add_tile(3,  3'd3);
        add_tile(1,  3'd4);
        add_tile(5,  3'd3);
        add_tile(2,  3'd4);
        add_tile(1,  3'd3);
        add_tile(4,  3'd4);
    end

    // ------------------------------------------------------------------------
    // Neighbours
    // ------------------------------------------------------------------------

    // Input block: points issue on phase 0 and reach the engine six cycles
    // later, point 0 with the label push. Point 0 issues only while
    // fwd_frame_ok is high, except in a flush frame, which follows the last
    // frame at once and never pauses. The last sample of line n arrives as
    // frame F - 2 ends, and the first of line n + 1 after frame F - 1 has
    // started. Gaps at the port become start delays and bubbles.
    //
    // Engine: a push in cycle t releases in cycle t + 21 output (count mod
    // 256) of its context, once 256 pushes have primed it. Inverse points
    // are the read requests eight cycles on, through tile and refill.
    //
    // Detector and tile: a forward result that is not of a flush frame is
    // written eight cycles after it leaves the engine, under the label
    // that the schedule shows in that cycle.
    integer feed_line;
    integer feed_frame;
    integer feed_point;
    integer feed_wait;
    integer last_frame_line;
    integer start_line;
    integer start_due;
    integer start_cycle;
    integer end_line;
    integer end_due;
    integer forward_pushes;
    integer inverse_pushes;
    integer stall;
    integer frame_id;
    integer held;
    integer i;
    reg     issue;
    reg     flush;

    reg [4:0]  issue_pipe   [0:6];
    reg        request_pipe [0:REFILL_DELAY];
    reg [19:0] result_pipe  [0:FFT_LATENCY];
    reg [13:0] detect_pipe  [0:DETECT_DELAY];
    reg [9:0]  result_frame;

    initial begin
        feed_line       = 0;
        feed_frame      = 0;
        feed_point      = 0;
        feed_wait       = 0;
        last_frame_line = -1;
        start_line      = 0;
        start_due       = 8;
        start_cycle     = 0;
        end_line        = 0;
        end_due         = -1;
        forward_pushes  = 0;
        inverse_pushes  = 0;
        stall           = 0;
        held            = 0;
        for (i = 0; i <= 6; i = i + 1)
            issue_pipe[i] = 5'd0;
        for (i = 0; i <= REFILL_DELAY; i = i + 1)
            request_pipe[i] = 1'b0;
        for (i = 0; i <= FFT_LATENCY; i = i + 1)
            result_pipe[i] = 20'd0;
        for (i = 0; i <= DETECT_DELAY; i = i + 1)
            detect_pipe[i] = 14'd0;
        cfg_k           = 8'd0;
        line_start      = 1'b0;
        line_f          = 3'd4;
        line_tile_first = 1'b0;
        line_end        = 1'b0;
        line_tile_last  = 1'b0;
        fwd_frame_start = 1'b0;
        fwd_frame_index = 3'd0;
        fft_valid       = 1'b0;
        fft_ctx         = 1'b0;
        fft_bin         = 8'd0;
        result_frame    = 10'd0;
        written_line    = 3'd7;
        written_frame   = 2'd3;
        written_word    = 7'd127;
        reads_pending   = 1'b0;
        ola_room        = 1'b1;
    end

    always @(posedge clk) begin
        #1;
        if (rst_n) begin

            // Line start and end at the port
            line_start     = 1'b0;
            line_end       = 1'b0;
            line_tile_last = 1'b0;
            if (start_due < 0 && start_line < lines && end_line >= start_line && last_frame_line >= start_line - 1)
                start_due = 1 + below(16);
            if (start_due == 0) begin
                line_start      = 1'b1;
                line_f          = plan_f[start_line];
                line_tile_first = plan_first[start_line];
                cfg_k           = plan_k[start_line];
                if (start_line == 0)
                    start_cycle = cycle;
                start_line = start_line + 1;
            end
            if (start_due >= 0)
                start_due = start_due - 1;
            if (end_due == 0) begin
                line_end       = 1'b1;
                line_tile_last = plan_last[end_line];
                end_line       = end_line + 1;
            end
            if (end_due >= 0)
                end_due = end_due - 1;

            // Forward feed
            issue = 1'b0;
            flush = 1'b0;
            if (feed_wait > 0)
                feed_wait = feed_wait - 1;
            if (!phase && feed_line < lines) begin
                flush = (feed_frame == plan_f[feed_line]);
                if (flush)
                    issue = 1'b1;
                else if (feed_point != 0)
                    issue = (below(16) != 0);
                else begin
                    issue = fwd_frame_ok && feed_wait == 0 && start_line > feed_line &&
                            (feed_line != 0 || cycle - start_cycle >= FILL_CYCLES);
                    if (!fwd_frame_ok)
                        held = held + 1;
                end
            end
            for (i = 6; i > 0; i = i - 1)
                issue_pipe[i] = issue_pipe[i - 1];
            issue_pipe[0] = {issue, feed_point == 0, feed_frame[2:0]};
            if (issue) begin
                if (feed_point == 0 && feed_frame == plan_f[feed_line] - 1)
                    last_frame_line = feed_line;
                feed_point = feed_point + 1;
                if (feed_point == 256) begin
                    feed_point = 0;
                    if (feed_frame == plan_f[feed_line] - 2)
                        end_due = below(8);
                    if (flush) begin
                        feed_line  = feed_line + 1;
                        feed_frame = 0;
                    end else begin
                        feed_frame = feed_frame + 1;
                    end
                    if (below(4) == 0)
                        feed_wait = below(64);
                end
            end
            fwd_frame_start = issue_pipe[6][4] & issue_pipe[6][3];
            if (issue_pipe[6][4])
                fwd_frame_index = issue_pipe[6][2:0];

            // Engine
            for (i = REFILL_DELAY; i > 0; i = i - 1)
                request_pipe[i] = request_pipe[i - 1];
            request_pipe[0] = rd_valid;
            for (i = FFT_LATENCY; i > 0; i = i - 1)
                result_pipe[i] = result_pipe[i - 1];
            result_pipe[0] = 20'd0;
            if (issue_pipe[6][4]) begin
                if (forward_pushes >= 256) begin
                    frame_id       = forward_pushes / 256 - 1;
                    result_pipe[0] = {1'b1, 1'b0, forward_pushes[7:0], frame_id[9:0]};
                end
                forward_pushes = forward_pushes + 1;
            end
            if (request_pipe[REFILL_DELAY]) begin
                if (inverse_pushes >= 256)
                    result_pipe[0] = {1'b1, 1'b1, inverse_pushes[7:0], 10'd0};
                inverse_pushes = inverse_pushes + 1;
            end
            fft_valid    = result_pipe[FFT_LATENCY][19];
            fft_ctx      = result_pipe[FFT_LATENCY][18];
            fft_bin      = result_pipe[FFT_LATENCY][17:10];
            result_frame = result_pipe[FFT_LATENCY][9:0];

            // Detector and tile
            for (i = DETECT_DELAY; i > 0; i = i - 1)
                detect_pipe[i] = detect_pipe[i - 1];
            detect_pipe[0] = {fft_valid & ~fft_ctx & ~label_flush, label_line, label_frame, fft_bin};
            if (detect_pipe[DETECT_DELAY][13] && detect_pipe[DETECT_DELAY][0]) begin
                written_line  = detect_pipe[DETECT_DELAY][12:10];
                written_frame = detect_pipe[DETECT_DELAY][9:8];
                written_word  = detect_pipe[DETECT_DELAY][7:1];
            end
            reads_pending = request_pipe[1] | request_pipe[2] | request_pipe[3];

            // Overlap-add room, with stalls as out_ready low makes them
            if (stall > 0)
                stall = stall - 1;
            else if (below(2048) == 0)
                stall = 1 + below(4096);
            ola_room = (stall == 0);
        end
    end

    // ------------------------------------------------------------------------
    // Reference queue and checks
    // ------------------------------------------------------------------------

    // Each edge sees the cycle that it ends. The head of the queue must
    // show in every cycle, not only in those that carry a forward result.
    reg [2:0] queue_line  [0:7];
    reg [2:0] queue_index [0:7];
    reg       queue_flush [0:7];
    reg [9:0] queue_frame [0:7];
    integer   queue_plan  [0:7];
    integer   queue_head;
    integer   queue_count;
    integer   pushes;
    integer   pops;
    integer   inverse_lines;
    integer   inverse_points;
    integer   idle;
    integer   failures;
    integer   result_checks;
    integer   idle_checks;
    integer   deepest;
    integer   head;
    integer   fwd_line_ref;
    reg [8*96-1:0] first_failure;

    task fail;
        input [8*96-1:0] reason;
        begin
            if (failures < 10)
                $display("rfi_sched_label_tb: cycle %0d, phase %0d: %0s", cycle, phase, reason);
            if (failures == 0)
                first_failure = reason;
            failures = failures + 1;
        end
    endtask

    function [3:0] warm_step;
        input [4:0] index;
        begin
            warm_step = {index == 5'd1, index[4:1] == 4'd1, index[4:2] == 3'd1, index[4:3] == 2'd1};
        end
    endfunction

    initial begin
        queue_head     = 0;
        queue_count    = 0;
        pushes         = 0;
        pops           = 0;
        inverse_lines  = 0;
        inverse_points = 0;
        idle           = 0;
        failures       = 0;
        result_checks  = 0;
        idle_checks    = 0;
        deepest        = 0;
        fwd_line_ref   = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin

            // Queue head
            if (queue_count > 0) begin
                head = queue_head % 8;
                if (fft_valid && !fft_ctx)
                    result_checks = result_checks + 1;
                else
                    idle_checks = idle_checks + 1;
                if (label_line !== queue_line[head] || label_frame !== queue_index[head][1:0] ||
                    label_flush !== queue_flush[head])
                    fail(fft_valid && !fft_ctx ? "label head differs under a forward result"
                                               : "label head differs in a cycle without a forward result");
                else if (label_k !== plan_k[queue_plan[head]] || label_epoch !== plan_first[queue_plan[head]] ||
                         label_warm !== warm_step(plan_index[queue_plan[head]]) ||
                         label_mask_on !== plan_index[queue_plan[head]][4] ||
                         label_step_m !== STEP_M || label_step_s !== STEP_S)
                    fail("label descriptor fields differ from the line of the head");
            end

            // Pop at the last forward result of a frame
            if (fft_valid && !fft_ctx) begin
                if (queue_count == 0)
                    fail("forward result with an empty label queue");
                else if (queue_frame[queue_head % 8] !== result_frame)
                    fail("testbench fault: result and label queue out of step");
                else if (fft_bin == 8'd255) begin
                    queue_head  = queue_head + 1;
                    queue_count = queue_count - 1;
                    pops        = pops + 1;
                end
            end

            // Push at a frame start
            if (fwd_frame_start) begin
                queue_line[(queue_head + queue_count) % 8]  = fwd_line_ref[2:0];
                queue_index[(queue_head + queue_count) % 8] = fwd_frame_index;
                queue_flush[(queue_head + queue_count) % 8] = (fwd_frame_index == plan_f[fwd_line_ref]);
                queue_frame[(queue_head + queue_count) % 8] = pushes;
                queue_plan[(queue_head + queue_count) % 8]  = fwd_line_ref;
                queue_count = queue_count + 1;
                pushes      = pushes + 1;
                if (fwd_frame_index == plan_f[fwd_line_ref])
                    fwd_line_ref = fwd_line_ref + 1;
                if (queue_count > deepest)
                    deepest = queue_count;
                if (queue_count > 4)
                    fail("label queue holds more than four frames");
            end

            // Inverse progress
            if (line_push)
                inverse_lines = inverse_lines + 1;
            if (rd_valid && !rd_zero)
                inverse_points = inverse_points + 1;
            idle = rd_valid ? 0 : idle + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        wait (rst_n === 1'b1);
        while (!(inverse_lines == lines && idle >= DRAIN_CYCLES) && cycle < MAX_CYCLES)
            @(posedge clk);
        #1;

        $display("rfi_sched_label_tb: %0d cycles, %0d lines, %0d labels pushed, %0d popped, at most %0d queued",
                 cycle, inverse_lines, pushes, pops, deepest);
        $display("rfi_sched_label_tb: head compared in %0d cycles with a forward result and %0d without",
                 result_checks, idle_checks);
        $display("rfi_sched_label_tb: frame starts held by fwd_frame_ok for %0d phase 0 cycles", held);
        if (inverse_lines != lines || idle < DRAIN_CYCLES)
            fail("run did not finish");
        else if (failures == 0 && pushes != frames_total + lines)
            fail("wrong number of labels pushed");
        else if (failures == 0 && (pops != pushes - 1 || queue_count != 1))
            fail("labels left in the queue");
        else if (failures == 0 && inverse_points != 256 * frames_total)
            fail("wrong number of inverse points read");

        if (failures == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0s (%0d failures)", first_failure, failures);
        $finish;
    end

endmodule
