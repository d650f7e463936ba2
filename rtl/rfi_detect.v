// ============================================================================
// rfi_detect.v  power code, bin statistics and mask decision
// ============================================================================

module rfi_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        fft_valid,
    input  wire        fft_ctx,
    input  wire [15:0] fft_re,
    input  wire [15:0] fft_im,
    input  wire [7:0]  fft_bin,
    input  wire        label_flush,
    input  wire [2:0]  label_line,
    input  wire [1:0]  label_frame,
    input  wire        label_mask_on,
    input  wire        label_epoch,
    input  wire [3:0]  label_warm,
    input  wire [7:0]  label_k,
    input  wire [7:0]  label_step_m,
    input  wire [7:0]  label_step_s,
    output reg         cell_valid,
    output reg  [2:0]  cell_line,
    output reg  [1:0]  cell_frame,
    output reg  [7:0]  cell_bin,
    output reg         cell_mask,
    output reg  [14:0] cell_i,
    output reg  [14:0] cell_q,
    output wire        masked_seen
);

    // ------------------------------------------------------------------------
    // Tile rounding
    // ------------------------------------------------------------------------

    wire        arrive;
    wire [16:0] round_re;
    wire [16:0] round_im;
    wire [14:0] tile_re;
    wire [14:0] tile_im;

    assign arrive   = fft_valid & ~fft_ctx & ~label_flush;
    // Halves round to even, to keep a common bias out of every bin
    assign round_re = {fft_re[15], fft_re} + {16'd0, fft_re[1]};
    assign round_im = {fft_im[15], fft_im} + {16'd0, fft_im[1]};

    // Only +16384 can leave the 15-bit range after halving
    assign tile_re = (round_re[16:15] == 2'b01) ? 15'h3fff : round_re[15:1];
    assign tile_im = (round_im[16:15] == 2'b01) ? 15'h3fff : round_im[15:1];

    // Magnitudes of the tile values
    // For negative x the magnitude is (~x + 2 - x[1]) >> 1, so one adder
    // forms it straight from the transform output. Only +16384 leaves the
    // 15-bit range, and it saturates to 16383.
    wire        negative_re = fft_re[15];
    wire        negative_im = fft_im[15];
    wire [16:0] total_re    = {1'b0, fft_re ^ {16{negative_re}}} + {15'd0, negative_re & ~fft_re[1], fft_re[1]};
    wire [16:0] total_im    = {1'b0, fft_im ^ {16{negative_im}}} + {15'd0, negative_im & ~fft_im[1], fft_im[1]};
    wire [14:0] magnitude_re;
    wire [14:0] magnitude_im;

    assign magnitude_re = (total_re[15] & ~negative_re) ? 15'h3fff : total_re[15:1];
    assign magnitude_im = (total_im[15] & ~negative_im) ? 15'h3fff : total_im[15:1];

    // ------------------------------------------------------------------------
    // Stage 0: hold until the read phase
    // ------------------------------------------------------------------------

    reg        valid0;
    reg [14:0] i0;
    reg [14:0] q0;
    reg [14:1] magnitude_i0;
    reg [14:1] magnitude_q0;
    reg [7:0]  bin0;
    reg [2:0]  line0;
    reg [1:0]  frame0;
    reg        mask_on0;
    reg        epoch0;
    reg [3:0]  warm0;
    reg [7:0]  k0;
    reg [7:0]  step_m0;
    reg [7:0]  step_s0;
    wire       stage0_clk;
    reg        issue;

    // Results arrive on phase 1 only, so a held result waits exactly one
    // cycle, in which its squares are formed, and issues on the next phase 1
    // before the next result arrives. The cadence is counted from the
    // arrival, which keeps the widely spread phase signal out of the stage.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
            issue  <= 1'b0;
        end else begin
            valid0 <= arrive;
            issue  <= valid0;
        end
    end

    rfi_clock_gate u_stage0_gate (
        .clk     (clk),
        .enable  (arrive),
        .scan_en (scan_en),
        .gclk    (stage0_clk)
    );

    always @(posedge stage0_clk or negedge rst_n) begin
        if (!rst_n) begin
            i0           <= 15'd0;
            q0           <= 15'd0;
            magnitude_i0 <= 14'd0;
            magnitude_q0 <= 14'd0;
            bin0     <= 8'd0;
            line0    <= 3'd0;
            frame0   <= 2'd0;
            mask_on0 <= 1'b0;
            epoch0   <= 1'b0;
            warm0    <= 4'd0;
            k0       <= 8'd0;
            step_m0  <= 8'd0;
            step_s0  <= 8'd0;
        end else begin
            i0           <= tile_re;
            q0           <= tile_im;
            magnitude_i0 <= magnitude_re[14:1];
            magnitude_q0 <= magnitude_im[14:1];
            bin0     <= fft_bin;
            line0    <= label_line;
            frame0   <= label_frame;
            mask_on0 <= label_mask_on;
            epoch0   <= label_epoch;
            warm0    <= label_warm;
            k0       <= label_k;
            step_m0  <= label_step_m;
            step_s0  <= label_step_s;
        end
    end

    // ------------------------------------------------------------------------
    // Squares in the cycle that waits for the read phase
    // ------------------------------------------------------------------------

    reg  [29:0] power_sum0;
    reg  [29:0] power_carry0;
    wire [29:0] power_sum;
    wire [29:0] power_carry;
    wire        wait_clk;

    // A magnitude and its value have the same bit 0, so i0 and q0 supply it
    rfi_detect_power u_power (
        .magnitude_i ({magnitude_i0, i0[0]}),
        .magnitude_q ({magnitude_q0, q0[0]}),
        .sum         (power_sum),
        .carry       (power_carry)
    );

    rfi_clock_gate u_wait_gate (
        .clk     (clk),
        .enable  (valid0),
        .scan_en (scan_en),
        .gclk    (wait_clk)
    );

    always @(posedge wait_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_sum0   <= 30'd0;
            power_carry0 <= 30'd0;
        end else begin
            power_sum0   <= power_sum;
            power_carry0 <= power_carry;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: power
    // ------------------------------------------------------------------------

    reg        valid1;
    reg [29:0] power1;
    reg [14:0] i1;
    reg [14:0] q1;
    reg [7:0]  bin1;
    reg [2:0]  line1;
    reg [1:0]  frame1;
    reg        mask_on1;
    reg        epoch1;
    reg [3:0]  warm1;
    reg [7:0]  k1;
    reg [7:0]  step_m1;
    reg [7:0]  step_s1;
    wire       stage1_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= issue;
    end

    rfi_clock_gate u_stage1_gate (
        .clk     (clk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (stage1_clk)
    );

    always @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            power1   <= 30'd0;
            i1       <= 15'd0;
            q1       <= 15'd0;
            bin1     <= 8'd0;
            line1    <= 3'd0;
            frame1   <= 2'd0;
            mask_on1 <= 1'b0;
            epoch1   <= 1'b0;
            warm1    <= 4'd0;
            k1       <= 8'd0;
            step_m1  <= 8'd0;
            step_s1  <= 8'd0;
        end else begin
            power1   <= power_sum0 + power_carry0;
            i1       <= i0;
            q1       <= q0;
            bin1     <= bin0;
            line1    <= line0;
            frame1   <= frame0;
            mask_on1 <= mask_on0;
            epoch1   <= epoch0;
            warm1    <= warm0;
            k1       <= k0;
            step_m1  <= step_m0;
            step_s1  <= step_s0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: power code
    // ------------------------------------------------------------------------

    reg        valid2;
    reg [15:0] code2;
    reg [14:0] i2;
    reg [14:0] q2;
    reg [7:0]  bin2;
    reg [2:0]  line2;
    reg [1:0]  frame2;
    reg        mask_on2;
    reg        epoch2;
    reg [3:0]  warm2;
    reg [7:0]  k2;
    reg [7:0]  step_m2;
    reg [7:0]  step_s2;
    wire       stage2_clk;
    wire [15:0] power_code;

    rfi_detect_code u_code (
        .power (power1),
        .code  (power_code)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    rfi_clock_gate u_stage2_gate (
        .clk     (clk),
        .enable  (valid1),
        .scan_en (scan_en),
        .gclk    (stage2_clk)
    );

    always @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            code2    <= 16'd0;
            i2       <= 15'd0;
            q2       <= 15'd0;
            bin2     <= 8'd0;
            line2    <= 3'd0;
            frame2   <= 2'd0;
            mask_on2 <= 1'b0;
            epoch2   <= 1'b0;
            warm2    <= 4'd0;
            k2       <= 8'd0;
            step_m2  <= 8'd0;
            step_s2  <= 8'd0;
        end else begin
            code2    <= power_code;
            i2       <= i1;
            q2       <= q1;
            bin2     <= bin1;
            line2    <= line1;
            frame2   <= frame1;
            mask_on2 <= mask_on1;
            epoch2   <= epoch1;
            warm2    <= warm1;
            k2       <= k1;
            step_m2  <= step_m1;
            step_s2  <= step_s1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: wait for the statistics word
    // ------------------------------------------------------------------------

    reg        valid3;
    reg [15:0] code3;
    reg [14:0] i3;
    reg [14:0] q3;
    reg [7:0]  bin3;
    reg [2:0]  line3;
    reg [1:0]  frame3;
    reg        mask_on3;
    reg        epoch3;
    reg [3:0]  warm3;
    reg [7:0]  k3;
    reg [7:0]  step_m3;
    reg [7:0]  step_s3;
    wire       stage3_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid3 <= 1'b0;
        else
            valid3 <= valid2;
    end

    rfi_clock_gate u_stage3_gate (
        .clk     (clk),
        .enable  (valid2),
        .scan_en (scan_en),
        .gclk    (stage3_clk)
    );

    always @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            code3    <= 16'd0;
            i3       <= 15'd0;
            q3       <= 15'd0;
            bin3     <= 8'd0;
            line3    <= 3'd0;
            frame3   <= 2'd0;
            mask_on3 <= 1'b0;
            epoch3   <= 1'b0;
            warm3    <= 4'd0;
            k3       <= 8'd0;
            step_m3  <= 8'd0;
            step_s3  <= 8'd0;
        end else begin
            code3    <= code2;
            i3       <= i2;
            q3       <= q2;
            bin3     <= bin2;
            line3    <= line2;
            frame3   <= frame2;
            mask_on3 <= mask_on2;
            epoch3   <= epoch2;
            warm3    <= warm2;
            k3       <= k2;
            step_m3  <= step_m2;
            step_s3  <= step_s2;
        end
    end

    // ------------------------------------------------------------------------
    // Statistics memories
    // ------------------------------------------------------------------------

    reg  [3:0]  stat_ren;
    reg  [3:0]  stat_wen;
    wire [7:0]  stat_addr;
    wire [31:0] stat_wdata;
    wire [31:0] stat_rdata0;
    wire [31:0] stat_rdata1;
    wire [31:0] stat_rdata2;
    wire [31:0] stat_rdata3;
    reg  [15:0] median5;
    reg  [15:0] spread5;
    integer     j;

    // Reads issue on phase 1 and the write-back follows five cycles later
    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            stat_ren[j] = issue & (frame0 == j);
            stat_wen[j] = cell_valid & (cell_frame == j);
        end
    end

    assign stat_addr  = cell_valid ? cell_bin : bin0;
    assign stat_wdata = {median5, spread5};

    rfi_sram_1p_256x32 u_stat_ram0 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (stat_ren[0]),
        .wen   (stat_wen[0]),
        .addr  (stat_addr),
        .wdata (stat_wdata),
        .rdata (stat_rdata0)
    );

    rfi_sram_1p_256x32 u_stat_ram1 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (stat_ren[1]),
        .wen   (stat_wen[1]),
        .addr  (stat_addr),
        .wdata (stat_wdata),
        .rdata (stat_rdata1)
    );

    rfi_sram_1p_256x32 u_stat_ram2 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (stat_ren[2]),
        .wen   (stat_wen[2]),
        .addr  (stat_addr),
        .wdata (stat_wdata),
        .rdata (stat_rdata2)
    );

    rfi_sram_1p_256x32 u_stat_ram3 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (stat_ren[3]),
        .wen   (stat_wen[3]),
        .addr  (stat_addr),
        .wdata (stat_wdata),
        .rdata (stat_rdata3)
    );

    // ------------------------------------------------------------------------
    // Stage 4: compare with the statistics
    // ------------------------------------------------------------------------

    reg        valid4;
    reg [15:0] code4;
    reg [15:0] median4;
    reg [15:0] spread4;
    reg [7:0]  k4;
    reg        above4;
    reg        below4;
    reg [15:0] distance4;
    reg [14:0] i4;
    reg [14:0] q4;
    reg [7:0]  bin4;
    reg [2:0]  line4;
    reg [1:0]  frame4;
    reg        mask_on4;
    reg        epoch4;
    reg [15:0] step_m4;
    reg [7:0]  step_s4;
    wire       stage4_clk;
    wire [31:0] stat_word;
    wire [15:0] median;
    wire [15:0] spread;

    assign stat_word = (frame3 == 2'd0) ? stat_rdata0 :
                       (frame3 == 2'd1) ? stat_rdata1 :
                       (frame3 == 2'd2) ? stat_rdata2 :
                                          stat_rdata3;
    assign median    = stat_word[31:16];
    assign spread    = stat_word[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid4 <= 1'b0;
        else
            valid4 <= valid3;
    end

    rfi_clock_gate u_stage4_gate (
        .clk     (clk),
        .enable  (valid3),
        .scan_en (scan_en),
        .gclk    (stage4_clk)
    );

    always @(posedge stage4_clk or negedge rst_n) begin
        if (!rst_n) begin
            code4     <= 16'd0;
            median4   <= 16'd0;
            spread4   <= 16'd0;
            k4        <= 8'd0;
            above4    <= 1'b0;
            below4    <= 1'b0;
            distance4 <= 16'd0;
            i4        <= 15'd0;
            q4        <= 15'd0;
            bin4      <= 8'd0;
            line4     <= 3'd0;
            frame4    <= 2'd0;
            mask_on4  <= 1'b0;
            epoch4    <= 1'b0;
            step_m4   <= 16'd0;
            step_s4   <= 8'd0;
        end else begin
            code4     <= code3;
            median4   <= median;
            spread4   <= spread;
            k4        <= k3;
            above4    <= code3 > median;
            below4    <= code3 < median;
            distance4 <= (code3 > median) ? (code3 - median) : (median - code3);
            i4        <= i3;
            q4        <= q3;
            bin4      <= bin3;
            line4     <= line3;
            frame4    <= frame3;
            mask_on4  <= mask_on3;
            epoch4    <= epoch3;
            step_m4   <= (warm3 != 4'd0) ? {2'd0, warm3, 10'd0} : {8'd0, step_m3};
            step_s4   <= step_s3;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: mask and statistics update
    // ------------------------------------------------------------------------

    wire        stage5_clk;
    wire [24:0] spread_wide;
    wire [24:0] k_wide;
    wire [24:0] distance_wide;
    wire [24:0] mask_margin;
    wire [16:0] median_up;
    wire [16:0] median_down;
    wire [16:0] spread_up;
    wire [16:0] spread_down;
    wire [15:0] median_next;
    wire [15:0] spread_next;

    // The code exceeds median + (k * spread >> 4) exactly when k * spread
    // is below 16 times the distance. The margin is one multiply-add, so
    // only its sign needs a carry chain.
    assign spread_wide   = {9'd0, spread4};
    assign k_wide        = {17'd0, k4};
    assign distance_wide = {5'd0, distance4, 4'd0};
    assign mask_margin   = distance_wide - spread_wide * k_wide - 25'd1;

    assign median_up   = median4 + step_m4;
    assign median_down = {1'b0, median4} - step_m4;
    assign spread_up   = spread4 + step_s4;
    assign spread_down = {1'b0, spread4} - step_s4;

    assign median_next = above4 ? (median_up[16]   ? 16'hffff : median_up[15:0])   :
                         below4 ? (median_down[16] ? 16'h0000 : median_down[15:0]) :
                                  median4;
    assign spread_next = (distance4 > spread4) ? (spread_up[16]   ? 16'hffff : spread_up[15:0])   :
                         (distance4 < spread4) ? (spread_down[16] ? 16'h0000 : spread_down[15:0]) :
                                                 spread4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cell_valid <= 1'b0;
        else
            cell_valid <= valid4;
    end

    rfi_clock_gate u_stage5_gate (
        .clk     (clk),
        .enable  (valid4),
        .scan_en (scan_en),
        .gclk    (stage5_clk)
    );

    always @(posedge stage5_clk or negedge rst_n) begin
        if (!rst_n) begin
            median5    <= 16'd0;
            spread5    <= 16'd0;
            cell_mask  <= 1'b0;
            cell_i     <= 15'd0;
            cell_q     <= 15'd0;
            cell_bin   <= 8'd0;
            cell_line  <= 3'd0;
            cell_frame <= 2'd0;
        end else begin
            median5    <= epoch4 ? code4 : median_next;
            // Two octaves, so that the threshold clears noise during the warm-up
            spread5    <= epoch4 ? 16'd4096 : spread_next;
            cell_mask  <= mask_on4 & above4 & ~mask_margin[24];
            cell_i     <= i4;
            cell_q     <= q4;
            cell_bin   <= bin4;
            cell_line  <= line4;
            cell_frame <= frame4;
        end
    end

    assign masked_seen = cell_valid & cell_mask;

    // Statistics reads on phase 1, write-backs on phase 0
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!cell_valid || !phase);
            assert (!arrive || phase);
            assert (!issue || phase);
        end
    end

endmodule
