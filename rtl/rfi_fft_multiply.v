// ============================================================================
// rfi_fft_multiply.v  twiddle rotation ahead of an even stage
// ============================================================================

// Kept as a module so that synthesis maps the final adder for speed on its
// own, instead of trading it for area against deeper logic elsewhere
(* keep_hierarchy *)
module rfi_fft_multiply #(
    parameter M = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  lookahead_position,
    input  wire [10:0] in_tag,
    input  wire [31:0] next_point,
    output wire [10:0] next_tag,
    output reg  [10:0] out_tag,
    output reg  [31:0] out_point
);

    // Twiddle of the point arriving two cycles after lookahead_position
    wire [23:0] real_digits;
    wire [23:0] imag_digits;

    rfi_fft_twiddle #(.M(M)) u_twiddle (
        .clk         (clk),
        .rst_n       (rst_n),
        .position    (lookahead_position),
        .real_digits (real_digits),
        .imag_digits (imag_digits)
    );

    // Products: re = a wr - b wi, im = a wi + b wr
    // Each product registers its own copy of the point that arrives next
    wire [15:0] next_a = next_point[31:16];
    wire [15:0] next_b = next_point[15:0];
    wire [31:0] real_sum;
    wire [31:0] real_carry;
    wire [31:0] imag_sum;
    wire [31:0] imag_carry;

    rfi_fft_product_sum #(.NEGATE_Y(1)) u_real (
        .clk           (clk),
        .rst_n         (rst_n),
        .next_x_digits (real_digits),
        .next_y_digits (imag_digits),
        .next_a        (next_a),
        .next_b        (next_b),
        .sum           (real_sum),
        .carry         (real_carry)
    );

    rfi_fft_product_sum #(.NEGATE_Y(0)) u_imag (
        .clk           (clk),
        .rst_n         (rst_n),
        .next_x_digits (imag_digits),
        .next_y_digits (real_digits),
        .next_a        (next_a),
        .next_b        (next_b),
        .sum           (imag_sum),
        .carry         (imag_carry)
    );

    // Carry-save register
    reg [10:0] middle_tag;
    reg [31:0] real_sum_q;
    reg [31:0] real_carry_q;
    reg [31:0] imag_sum_q;
    reg [31:0] imag_carry_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_tag   <= 11'd0;
            real_sum_q   <= 32'd0;
            real_carry_q <= 32'd0;
            imag_sum_q   <= 32'd0;
            imag_carry_q <= 32'd0;
        end else begin
            middle_tag   <= in_tag;
            real_sum_q   <= real_sum;
            real_carry_q <= real_carry;
            imag_sum_q   <= imag_sum;
            imag_carry_q <= imag_carry;
        end
    end

    assign next_tag = middle_tag;

    // Final addition, shift by 14 and saturation
    wire [31:0] real_total    = real_sum_q + real_carry_q;
    wire [31:0] imag_total    = imag_sum_q + imag_carry_q;
    wire [17:0] real_scaled   = real_total[31:14];
    wire [17:0] imag_scaled   = imag_total[31:14];
    wire        real_in_range = (real_scaled[17:15] == 3'b000) | (real_scaled[17:15] == 3'b111);
    wire        imag_in_range = (imag_scaled[17:15] == 3'b000) | (imag_scaled[17:15] == 3'b111);
    wire [15:0] real_limit    = real_scaled[17] ? 16'h8000 : 16'h7fff;
    wire [15:0] imag_limit    = imag_scaled[17] ? 16'h8000 : 16'h7fff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_tag   <= 11'd0;
            out_point <= 32'd0;
        end else begin
            out_tag   <= middle_tag;
            out_point <= {real_in_range ? real_scaled[15:0] : real_limit,
                          imag_in_range ? imag_scaled[15:0] : imag_limit};
        end
    end

endmodule
