// ============================================================================
// rfi_fft.v  256-point two-context FFT engine
// ============================================================================

module rfi_fft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        in_valid,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    output reg         out_valid,
    output reg         out_ctx,
    output reg  [7:0]  out_bin,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    // A push in cycle t releases its output in cycle t + 21, in both
    // contexts. Output k of a frame is released by the k-th push of its
    // context after the frame's point 255.

    // A tag travels with every point: valid (10), inverse context (9),
    // released (8) and the point's position at its stage (7:0).

    // ------------------------------------------------------------------------
    // Push counters
    // ------------------------------------------------------------------------

    reg [7:0] position_forward;
    reg [7:0] position_inverse;
    reg       primed_forward;
    reg       primed_inverse;

    wire push_forward = in_valid & ~phase;
    wire push_inverse = in_valid & phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_forward <= 8'd0;
            primed_forward   <= 1'b0;
        end else if (push_forward) begin
            position_forward <= position_forward + 8'd1;
            if (position_forward == 8'd254)
                primed_forward <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_inverse <= 8'd0;
            primed_inverse   <= 1'b0;
        end else if (push_inverse) begin
            position_inverse <= position_inverse + 8'd1;
            if (position_inverse == 8'd254)
                primed_inverse <= 1'b1;
        end
    end

    wire [7:0] position = phase ? position_inverse : position_forward;
    wire       primed   = phase ? primed_inverse : primed_forward;

    // ------------------------------------------------------------------------
    // Input register and conjugation
    // ------------------------------------------------------------------------

    reg  [10:0] input_tag;
    reg  [31:0] input_point;
    reg  [10:0] conjugate_tag;
    reg  [31:0] conjugate_point;
    wire [15:0] input_negated_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_tag   <= 11'd0;
            input_point <= 32'd0;
        end else begin
            input_tag   <= {in_valid, phase, primed, position};
            input_point <= {in_re, in_im};
        end
    end

    rfi_fft_negate u_input_negate (
        .value  (input_point[15:0]),
        .result (input_negated_im)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            conjugate_tag   <= 11'd0;
            conjugate_point <= 32'd0;
        end else begin
            conjugate_tag   <= input_tag;
            conjugate_point <= {input_point[31:16], input_tag[9] ? input_negated_im : input_point[15:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Stages 0 to 5, flip-flop delay lines
    // ------------------------------------------------------------------------

    wire [10:0] stage0_tag;
    wire [31:0] stage0_point;
    wire [10:0] rotate1_tag;
    wire [31:0] rotate1_point;
    wire [10:0] stage1_tag;
    wire [31:0] stage1_next_point;
    wire [10:0] twiddle2_next_tag;
    wire [10:0] twiddle2_tag;
    wire [31:0] twiddle2_point;
    wire [10:0] stage2_tag;
    wire [31:0] stage2_point;
    wire [10:0] rotate3_tag;
    wire [31:0] rotate3_point;
    wire [10:0] stage3_tag;
    wire [31:0] stage3_next_point;
    wire [10:0] twiddle4_next_tag;
    wire [10:0] twiddle4_tag;
    wire [31:0] twiddle4_point;
    wire [10:0] stage4_tag;
    wire [31:0] stage4_point;
    wire [10:0] rotate5_tag;
    wire [31:0] rotate5_point;
    wire [10:0] stage5_tag;
    wire [31:0] stage5_next_point;

    rfi_fft_delay_stage #(.STAGE(0)) u_stage0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .next_tag   (input_tag),
        .in_tag     (conjugate_tag),
        .in_point   (conjugate_point),
        .out_tag    (stage0_tag),
        .out_point  (stage0_point),
        .next_point ()
    );

    rfi_fft_rotate #(.M(0)) u_rotate1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_tag    (stage0_tag),
        .in_point  (stage0_point),
        .out_tag   (rotate1_tag),
        .out_point (rotate1_point)
    );

    // Each multiply registers its own copy of the point from the stage ahead
    // of it for each of its two products, which keeps the operand fanout
    // local. The output registers of stages 1, 3 and 5 are therefore unused.
    rfi_fft_delay_stage #(.STAGE(1)) u_stage1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .next_tag   (stage0_tag),
        .in_tag     (rotate1_tag),
        .in_point   (rotate1_point),
        .out_tag    (stage1_tag),
        .out_point  (),
        .next_point (stage1_next_point)
    );

    // The twiddle lookup starts two cycles ahead, from the position that
    // the point will have after the next stage
    rfi_fft_multiply #(.M(1)) u_twiddle2 (
        .clk                (clk),
        .rst_n              (rst_n),
        .lookahead_position (stage0_tag[7:0] - 8'd2),
        .in_tag             (stage1_tag),
        .next_point         (stage1_next_point),
        .next_tag           (twiddle2_next_tag),
        .out_tag            (twiddle2_tag),
        .out_point          (twiddle2_point)
    );

    rfi_fft_delay_stage #(.STAGE(2)) u_stage2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .next_tag   (twiddle2_next_tag),
        .in_tag     (twiddle2_tag),
        .in_point   (twiddle2_point),
        .out_tag    (stage2_tag),
        .out_point  (stage2_point),
        .next_point ()
    );

    rfi_fft_rotate #(.M(1)) u_rotate3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_tag    (stage2_tag),
        .in_point  (stage2_point),
        .out_tag   (rotate3_tag),
        .out_point (rotate3_point)
    );

    rfi_fft_delay_stage #(.STAGE(3)) u_stage3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .next_tag   (stage2_tag),
        .in_tag     (rotate3_tag),
        .in_point   (rotate3_point),
        .out_tag    (stage3_tag),
        .out_point  (),
        .next_point (stage3_next_point)
    );

    rfi_fft_multiply #(.M(2)) u_twiddle4 (
        .clk                (clk),
        .rst_n              (rst_n),
        .lookahead_position (stage2_tag[7:0] - 8'd8),
        .in_tag             (stage3_tag),
        .next_point         (stage3_next_point),
        .next_tag           (twiddle4_next_tag),
        .out_tag            (twiddle4_tag),
        .out_point          (twiddle4_point)
    );

    rfi_fft_delay_stage #(.STAGE(4)) u_stage4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .next_tag   (twiddle4_next_tag),
        .in_tag     (twiddle4_tag),
        .in_point   (twiddle4_point),
        .out_tag    (stage4_tag),
        .out_point  (stage4_point),
        .next_point ()
    );

    rfi_fft_rotate #(.M(2)) u_rotate5 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_tag    (stage4_tag),
        .in_point  (stage4_point),
        .out_tag   (rotate5_tag),
        .out_point (rotate5_point)
    );

    rfi_fft_delay_stage #(.STAGE(5)) u_stage5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .next_tag   (stage4_tag),
        .in_tag     (rotate5_tag),
        .in_point   (rotate5_point),
        .out_tag    (stage5_tag),
        .out_point  (),
        .next_point (stage5_next_point)
    );

    // ------------------------------------------------------------------------
    // Stages 6 and 7, SRAM delay lines
    // ------------------------------------------------------------------------

    wire [10:0] twiddle6_next_tag;
    wire [10:0] twiddle6_tag;
    wire [31:0] twiddle6_point;
    wire [10:0] stage6_tag;
    wire [31:0] stage6_point;
    wire [10:0] rotate7_tag;
    wire [31:0] rotate7_point;
    wire [10:0] stage7_tag;
    wire [31:0] stage7_point;
    reg         late_valid;
    reg  [10:9] stage7_return;

    wire        ram64_write;
    wire [7:0]  ram64_write_address;
    wire [31:0] ram64_write_data;
    wire        ram64_read;
    wire [7:0]  ram64_read_address;
    wire [31:0] ram64_read_data;
    wire        ram128_write;
    wire [7:0]  ram128_write_address;
    wire [31:0] ram128_write_data;
    wire        ram128_read;
    wire [7:0]  ram128_read_address;
    wire [31:0] ram128_read_data;

    rfi_fft_multiply #(.M(3)) u_twiddle6 (
        .clk                (clk),
        .rst_n              (rst_n),
        .lookahead_position (stage4_tag[7:0] - 8'd32),
        .in_tag             (stage5_tag),
        .next_point         (stage5_next_point),
        .next_tag           (twiddle6_next_tag),
        .out_tag            (twiddle6_tag),
        .out_point          (twiddle6_point)
    );

    rfi_fft_memory_stage #(.STAGE(6)) u_stage6 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .next_tag             (twiddle6_next_tag),
        .in_tag               (twiddle6_tag),
        .in_point             (twiddle6_point),
        .return_tag           (stage7_tag[10:9]),
        .out_tag              (stage6_tag),
        .out_point            (stage6_point),
        .memory_write         (ram64_write),
        .memory_write_address (ram64_write_address),
        .memory_write_data    (ram64_write_data),
        .memory_read          (ram64_read),
        .memory_read_address  (ram64_read_address),
        .memory_read_data     (ram64_read_data)
    );

    rfi_sram_2p_256x32 u_delay_ram64 (
        .clk   (clk),
        .rst_n (rst_n),
        .wen   (ram64_write),
        .waddr (ram64_write_address),
        .wdata (ram64_write_data),
        .ren   (ram64_read),
        .raddr (ram64_read_address),
        .rdata (ram64_read_data)
    );

    rfi_fft_rotate #(.M(3)) u_rotate7 (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_tag    (stage6_tag),
        .in_point  (stage6_point),
        .out_tag   (rotate7_tag),
        .out_point (rotate7_point)
    );

    rfi_fft_memory_stage #(.STAGE(7)) u_stage7 (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .next_tag             (stage6_tag),
        .in_tag               (rotate7_tag),
        .in_point             (rotate7_point),
        .return_tag           (stage7_return),
        .out_tag              (stage7_tag),
        .out_point            (stage7_point),
        .memory_write         (ram128_write),
        .memory_write_address (ram128_write_address),
        .memory_write_data    (ram128_write_data),
        .memory_read          (ram128_read),
        .memory_read_address  (ram128_read_address),
        .memory_read_data     (ram128_read_data)
    );

    rfi_sram_2p_256x32 u_delay_ram128 (
        .clk   (clk),
        .rst_n (rst_n),
        .wen   (ram128_write),
        .waddr (ram128_write_address),
        .wdata (ram128_write_data),
        .ren   (ram128_read),
        .raddr (ram128_read_address),
        .rdata (ram128_read_data)
    );

    // ------------------------------------------------------------------------
    // Output conjugation and register
    // ------------------------------------------------------------------------

    wire [15:0] output_negated_im;

    rfi_fft_negate u_output_negate (
        .value  (stage7_point[15:0]),
        .result (output_negated_im)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_ctx   <= 1'b0;
            out_bin   <= 8'd0;
            out_re    <= 16'd0;
            out_im    <= 16'd0;
        end else begin
            out_valid <= stage7_tag[10] & stage7_tag[8];
            out_ctx   <= stage7_tag[9];
            out_bin   <= stage7_tag[7:0];
            out_re    <= stage7_point[31:16];
            out_im    <= stage7_tag[9] ? output_negated_im : stage7_point[15:0];
        end
    end

    // Stage 7's reads return one cycle after the output register, which
    // already holds the context bit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_valid    <= 1'b0;
            stage7_return <= 2'd0;
        end else begin
            late_valid    <= stage7_tag[10];
            stage7_return <= {late_valid, out_ctx};
        end
    end

endmodule
