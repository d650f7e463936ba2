// ============================================================================
// oneida_rfi.v  RFI excisor top level
// ============================================================================

module oneida_rfi (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire [31:0] in_data,
    input  wire        in_valid,
    input  wire        in_line,
    input  wire        in_tile,
    output wire        in_ready,
    output wire [31:0] out_data,
    output wire        out_valid,
    output wire        out_line,
    output wire        out_tile,
    input  wire        out_ready,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets and phase
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire port_rst_n;
    reg  phase;

    rfi_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    rfi_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (port_rst_n)
    );

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // Chains are stitched at scan insertion
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    wire       cfg_enable;
    wire       cfg_restart;
    wire       restart_taken;
    wire [7:0] cfg_k;
    wire [7:0] cfg_step_m;
    wire [7:0] cfg_step_s;
    wire [7:0] cfg_w_prev;
    wire [7:0] cfg_w_next;
    wire [2:0] cfg_tile_len;
    wire       length_error;
    wire       masked_seen;

    rfi_regs u_regs (
        .reg_clk          (reg_clk),
        .reg_rst_n        (port_rst_n),
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .cfg_enable       (cfg_enable),
        .cfg_restart      (cfg_restart),
        .restart_taken    (restart_taken),
        .cfg_k            (cfg_k),
        .cfg_step_m       (cfg_step_m),
        .cfg_step_s       (cfg_step_s),
        .cfg_w_prev       (cfg_w_prev),
        .cfg_w_next       (cfg_w_next),
        .cfg_tile_len     (cfg_tile_len),
        .set_length_error (length_error),
        .set_masked_seen  (masked_seen)
    );

    // ------------------------------------------------------------------------
    // Input framing
    // ------------------------------------------------------------------------

    wire        line_start;
    wire [2:0]  line_f;
    wire        line_tile_first;
    wire        line_end;
    wire        line_tile_last;
    wire        line_framed;
    wire        line_ending;
    wire [2:0]  slot_taken;
    wire [2:0]  frame_reach;
    wire        output_paced;
    wire        fwd_frame_ok;
    wire        fwd_frame_start;
    wire [2:0]  fwd_frame_index;
    wire        fwd_valid;
    wire [15:0] fwd_re;
    wire [15:0] fwd_im;

    rfi_input u_input (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .phase           (phase),
        .in_data         (in_data),
        .in_valid        (in_valid),
        .in_line         (in_line),
        .in_tile         (in_tile),
        .in_ready        (in_ready),
        .cfg_tile_len    (cfg_tile_len),
        .line_start      (line_start),
        .line_f          (line_f),
        .line_tile_first (line_tile_first),
        .line_end        (line_end),
        .line_tile_last  (line_tile_last),
        .line_framed     (line_framed),
        .line_ending     (line_ending),
        .slot_taken      (slot_taken),
        .frame_reach     (frame_reach),
        .output_paced    (output_paced),
        .length_error    (length_error),
        .fwd_frame_ok    (fwd_frame_ok),
        .fwd_frame_start (fwd_frame_start),
        .fwd_frame_index (fwd_frame_index),
        .fwd_valid       (fwd_valid),
        .fwd_re          (fwd_re),
        .fwd_im          (fwd_im)
    );

    // ------------------------------------------------------------------------
    // Transform engine
    // ------------------------------------------------------------------------

    wire        inv_valid;
    wire [15:0] inv_re;
    wire [15:0] inv_im;
    wire        fft_in_valid;
    wire [15:0] fft_in_re;
    wire [15:0] fft_in_im;
    wire        fft_valid;
    wire        fft_ctx;
    wire [7:0]  fft_bin;
    wire [15:0] fft_re;
    wire [15:0] fft_im;

    // Forward points arrive on phase 0, refilled points on phase 1
    assign fft_in_valid = phase ? inv_valid : fwd_valid;
    assign fft_in_re    = phase ? inv_re    : fwd_re;
    assign fft_in_im    = phase ? inv_im    : fwd_im;

    rfi_fft u_fft (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .phase     (phase),
        .in_valid  (fft_in_valid),
        .in_re     (fft_in_re),
        .in_im     (fft_in_im),
        .out_valid (fft_valid),
        .out_ctx   (fft_ctx),
        .out_bin   (fft_bin),
        .out_re    (fft_re),
        .out_im    (fft_im)
    );

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    wire        label_flush;
    wire [2:0]  label_line;
    wire [1:0]  label_frame;
    wire        label_mask_on;
    wire        label_epoch;
    wire [3:0]  label_warm;
    wire [7:0]  label_k;
    wire [7:0]  label_step_m;
    wire [7:0]  label_step_s;
    wire [2:0]  written_line;
    wire [1:0]  written_frame;
    wire [6:0]  written_word;
    wire        ola_room;
    wire        line_push;
    wire        flush_push;
    wire [2:0]  push_f;
    wire        prev_outside;
    wire        next_outside;
    wire [7:0]  inv_w_prev;
    wire [7:0]  inv_w_next;
    wire        rd_valid;
    wire        rd_zero;
    wire [1:0]  rd_slot;
    wire [1:0]  rd_frame;
    wire [7:0]  rd_bin;
    wire        reads_pending;

    rfi_sched u_sched (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .phase           (phase),
        .cfg_enable      (cfg_enable),
        .cfg_restart     (cfg_restart),
        .cfg_k           (cfg_k),
        .cfg_step_m      (cfg_step_m),
        .cfg_step_s      (cfg_step_s),
        .cfg_w_prev      (cfg_w_prev),
        .cfg_w_next      (cfg_w_next),
        .restart_taken   (restart_taken),
        .line_start      (line_start),
        .line_f          (line_f),
        .line_tile_first (line_tile_first),
        .line_end        (line_end),
        .line_tile_last  (line_tile_last),
        .line_framed     (line_framed),
        .line_ending     (line_ending),
        .slot_taken      (slot_taken),
        .frame_reach     (frame_reach),
        .output_paced    (output_paced),
        .out_refused     (out_valid & ~out_ready),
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
    // Detection
    // ------------------------------------------------------------------------

    wire        cell_valid;
    wire [2:0]  cell_line;
    wire [1:0]  cell_frame;
    wire [7:0]  cell_bin;
    wire        cell_mask;
    wire [14:0] cell_i;
    wire [14:0] cell_q;

    rfi_detect u_detect (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .phase         (phase),
        .fft_valid     (fft_valid),
        .fft_ctx       (fft_ctx),
        .fft_re        (fft_re),
        .fft_im        (fft_im),
        .fft_bin       (fft_bin),
        .label_flush   (label_flush),
        .label_line    (label_line),
        .label_frame   (label_frame),
        .label_mask_on (label_mask_on),
        .label_epoch   (label_epoch),
        .label_warm    (label_warm),
        .label_k       (label_k),
        .label_step_m  (label_step_m),
        .label_step_s  (label_step_s),
        .cell_valid    (cell_valid),
        .cell_line     (cell_line),
        .cell_frame    (cell_frame),
        .cell_bin      (cell_bin),
        .cell_mask     (cell_mask),
        .cell_i        (cell_i),
        .cell_q        (cell_q),
        .masked_seen   (masked_seen)
    );

    // ------------------------------------------------------------------------
    // Tile buffer and refill
    // ------------------------------------------------------------------------

    wire        read_valid;
    wire        read_zero;
    wire [30:0] read_own;
    wire [30:0] read_prev;
    wire [30:0] read_next;

    rfi_tile u_tile (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .phase         (phase),
        .wr_valid      (cell_valid),
        .wr_line       (cell_line),
        .wr_frame      (cell_frame),
        .wr_bin        (cell_bin),
        .wr_mask       (cell_mask),
        .wr_i          (cell_i),
        .wr_q          (cell_q),
        .written_line  (written_line),
        .written_frame (written_frame),
        .written_word  (written_word),
        .rd_valid      (rd_valid),
        .rd_zero       (rd_zero),
        .rd_slot       (rd_slot),
        .rd_frame      (rd_frame),
        .rd_bin        (rd_bin),
        .cell_valid    (read_valid),
        .cell_zero     (read_zero),
        .reads_pending (reads_pending),
        .cell_own      (read_own),
        .cell_prev     (read_prev),
        .cell_next     (read_next)
    );

    rfi_refill u_refill (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .phase        (phase),
        .cell_valid   (read_valid),
        .cell_zero    (read_zero),
        .cell_own     (read_own),
        .cell_prev    (read_prev),
        .cell_next    (read_next),
        .prev_outside (prev_outside),
        .next_outside (next_outside),
        .w_prev       (inv_w_prev),
        .w_next       (inv_w_next),
        .out_valid    (inv_valid),
        .out_re       (inv_re),
        .out_im       (inv_im)
    );

    // ------------------------------------------------------------------------
    // Overlap-add and output
    // ------------------------------------------------------------------------

    rfi_ola u_ola (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .inv_valid      (fft_valid & fft_ctx),
        .inv_bin        (fft_bin),
        .inv_re         (fft_re),
        .inv_im         (fft_im),
        .line_push      (line_push),
        .line_f         (push_f),
        .line_tile_last (next_outside),
        .flush_push     (flush_push),
        .ola_room       (ola_room),
        .out_data       (out_data),
        .out_valid      (out_valid),
        .out_line       (out_line),
        .out_tile       (out_tile),
        .out_ready      (out_ready)
    );

endmodule
