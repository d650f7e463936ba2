// ============================================================================
// rfi_refill.v  masked-cell refill from neighbouring lines
// ============================================================================

module rfi_refill (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        cell_valid,
    input  wire        cell_zero,
    input  wire [30:0] cell_own,
    input  wire [30:0] cell_prev,
    input  wire [30:0] cell_next,
    input  wire        prev_outside,
    input  wire        next_outside,
    input  wire [7:0]  w_prev,
    input  wire [7:0]  w_next,
    output reg         out_valid,
    output reg  [15:0] out_re,
    output reg  [15:0] out_im
);

    // Cells arrive at most every other cycle, so one pair of multipliers
    // serves I in the first cycle of a cell and Q in the second.

    // ------------------------------------------------------------------------
    // Stage 1: cells and mask bits
    // ------------------------------------------------------------------------

    reg        valid1;
    reg        mask_own;
    reg        mask_prev;
    reg        mask_next;
    reg [14:0] own_i1;
    reg [14:0] own_q1;
    reg [14:0] prev_i1;
    reg [14:0] prev_q1;
    reg [14:0] next_i1;
    reg [14:0] next_q1;
    wire       stage1_clk;

    rfi_clock_gate u_stage1_gate (
        .clk     (clk),
        .enable  (cell_valid),
        .scan_en (scan_en),
        .gclk    (stage1_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= cell_valid;
    end

    // Flush points carry zero data and an unmasked own cell
    always @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_own  <= 1'b0;
            mask_prev <= 1'b0;
            mask_next <= 1'b0;
            own_i1    <= 15'd0;
            own_q1    <= 15'd0;
            prev_i1   <= 15'd0;
            prev_q1   <= 15'd0;
            next_i1   <= 15'd0;
            next_q1   <= 15'd0;
        end else begin
            mask_own  <= cell_own[30] & ~cell_zero;
            mask_prev <= cell_prev[30] | prev_outside;
            mask_next <= cell_next[30] | next_outside;
            own_i1    <= cell_zero ? 15'd0 : cell_own[14:0];
            own_q1    <= cell_zero ? 15'd0 : cell_own[29:15];
            prev_i1   <= cell_prev[14:0];
            prev_q1   <= cell_prev[29:15];
            next_i1   <= cell_next[14:0];
            next_q1   <= cell_next[29:15];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: effective weights
    // ------------------------------------------------------------------------

    reg        valid2;
    reg        keep_own2;
    reg [7:0]  eff_w_prev;
    reg [7:0]  eff_w_next;
    wire       stage2_clk;
    wire       refill_enable;

    assign refill_enable = mask_own & ~mask_prev & ~mask_next;

    rfi_clock_gate u_stage2_gate (
        .clk     (clk),
        .enable  (valid1),
        .scan_en (scan_en),
        .gclk    (stage2_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    always @(posedge stage2_clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_own2  <= 1'b0;
            eff_w_prev <= 8'd0;
            eff_w_next <= 8'd0;
        end else begin
            keep_own2  <= ~mask_own;
            eff_w_prev <= w_prev & {8{refill_enable}};
            eff_w_next <= w_next & {8{refill_enable}};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: weighted sum of I, then of Q
    // ------------------------------------------------------------------------

    reg               valid3;
    reg               valid4;
    reg               keep_own3;
    reg        [14:0] own_i3;
    reg        [14:0] own_q3;
    reg        [14:0] factor_prev;
    reg        [14:0] factor_next;
    reg        [23:0] sum_i;
    reg        [23:0] carry_i;
    reg        [23:0] sum_q;
    reg        [23:0] carry_q;
    wire              stage3_clk;
    wire              sum_q_clk;
    wire              factor_clk;
    wire       [23:0] weighted_sum;
    wire       [23:0] weighted_carry;

    // The products stay in carry-save form until the rounding adder. There
    // is one sign-extended row per weight bit, and the sum fits in 24 bits,
    // so the rows and the tree may wrap.
    wire [23:0] prev_wide = {{9{factor_prev[14]}}, factor_prev};
    wire [23:0] next_wide = {{9{factor_next[14]}}, factor_next};
    wire [23:0] rows [0:43];

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : partial
            assign rows[j]   = (prev_wide << j) & {24{eff_w_prev[j]}};
            assign rows[j+8] = (next_wide << j) & {24{eff_w_next[j]}};
        end
    endgenerate

    // Compressor k takes rows 3k to 3k+2 and appends two rows, which reduces
    // the 16 rows to two in six levels
    genvar k;
    generate
        for (k = 0; k < 14; k = k + 1) begin : tree
            wire [23:0] x = rows[3*k];
            wire [23:0] y = rows[3*k+1];
            wire [23:0] z = rows[3*k+2];

            assign rows[16+2*k] = x ^ y ^ z;
            assign rows[17+2*k] = {(x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]), 1'b0};
        end
    endgenerate

    assign weighted_sum   = rows[42];
    assign weighted_carry = rows[43];

    rfi_clock_gate u_factor_gate (
        .clk     (clk),
        .enable  (valid1 | valid2),
        .scan_en (scan_en),
        .gclk    (factor_clk)
    );

    // Stage 1 still holds the cell in the cycle after its weights load
    always @(posedge factor_clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_prev <= 15'd0;
            factor_next <= 15'd0;
        end else begin
            factor_prev <= valid2 ? prev_q1 : prev_i1;
            factor_next <= valid2 ? next_q1 : next_i1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    rfi_clock_gate u_stage3_gate (
        .clk     (clk),
        .enable  (valid2),
        .scan_en (scan_en),
        .gclk    (stage3_clk)
    );

    always @(posedge stage3_clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_own3 <= 1'b0;
            own_i3    <= 15'd0;
            own_q3    <= 15'd0;
            sum_i     <= 24'd0;
            carry_i   <= 24'd0;
        end else begin
            keep_own3 <= keep_own2;
            own_i3    <= own_i1;
            own_q3    <= own_q1;
            sum_i     <= weighted_sum;
            carry_i   <= weighted_carry;
        end
    end

    rfi_clock_gate u_sum_q_gate (
        .clk     (clk),
        .enable  (valid3),
        .scan_en (scan_en),
        .gclk    (sum_q_clk)
    );

    always @(posedge sum_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q   <= 24'd0;
            carry_q <= 24'd0;
        end else begin
            sum_q   <= weighted_sum;
            carry_q <= weighted_carry;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: round, saturate, select
    // ------------------------------------------------------------------------

    wire        [23:0] round_sum_i;
    wire        [23:0] round_sum_q;
    wire signed [16:0] round_i;
    wire signed [16:0] round_q;
    wire        [15:0] fill_i;
    wire        [15:0] fill_q;
    wire               out_clk;

    assign round_sum_i = sum_i + carry_i + 24'd64;
    assign round_sum_q = sum_q + carry_q + 24'd64;
    assign round_i     = round_sum_i[23:7];
    assign round_q     = round_sum_q[23:7];

    assign fill_i = (round_i > 17'sd32767)  ? 16'h7fff :
                    (round_i < -17'sd32768) ? 16'h8000 :
                                              round_i[15:0];
    assign fill_q = (round_q > 17'sd32767)  ? 16'h7fff :
                    (round_q < -17'sd32768) ? 16'h8000 :
                                              round_q[15:0];

    rfi_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (valid4),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= valid4;
    end

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_re <= 16'd0;
            out_im <= 16'd0;
        end else begin
            out_re <= keep_own3 ? {own_i3[14], own_i3} : fill_i;
            out_im <= keep_own3 ? {own_q3[14], own_q3} : fill_q;
        end
    end

    // Inverse points reach the engine on phase 1 only
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!out_valid || phase);
            assert (!(cell_valid && valid1));
        end
    end

endmodule
