// ============================================================================
// rfi_fft_twiddle.v  twiddle lookup, Booth-recoded
// ============================================================================

// Kept as a module so that the table lookup, the deepest logic of the
// multiply, does not set the delay to which synthesis relaxes its final adder
(* keep_hierarchy *)
module rfi_fft_twiddle #(
    parameter M = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  position,
    output wire [23:0] real_digits,
    output wire [23:0] imag_digits
);

    // Exponent e = r2[select] * low with r2 = (0, 2, 1, 3)
    wire [1:0] select     = position[2*M+1:2*M];
    wire [7:0] low_mask   = (8'd1 << (2*M)) - 8'd1;
    wire [7:0] low        = position & low_mask;
    wire [7:0] low_twice  = {low[6:0], 1'b0};
    wire [7:0] low_thrice = low + low_twice;
    wire [7:0] exponent   = (select == 2'd0) ? 8'd0     :
                            (select == 2'd1) ? low_twice :
                            (select == 2'd2) ? low       :
                                               low_thrice;

    // Angle in steps of 2 pi / 256, at most 189
    wire [7:0] angle      = exponent << (2*(3-M));
    wire [1:0] quadrant   = angle[7:6];
    wire [6:0] fraction   = {1'b0, angle[5:0]};
    wire [6:0] complement = 7'd64 - fraction;

    // Quarter-wave symmetry
    // Both indices are zero below bit LOW and equal at bit LOW, so the
    // imaginary index registers only the bits above it
    localparam LOW = 2 * (3 - M);

    reg  [6:0]     real_index;
    reg  [6:LOW+1] imag_high;
    reg            real_flip;
    reg            imag_flip;
    wire [6:0]     imag_next  = (quadrant == 2'd1) ? fraction : complement;
    wire [6:0]     imag_index = {imag_high, real_index[LOW:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_index <= 7'd0;
            imag_high  <= {(6 - LOW){1'b0}};
            real_flip  <= 1'b0;
            imag_flip  <= 1'b0;
        end else begin
            real_index <= (quadrant == 2'd1) ? complement : fraction;
            imag_high  <= imag_next[6:LOW+1];
            real_flip  <= (quadrant != 2'd0);
            imag_flip  <= (quadrant != 2'd2);
        end
    end

    // Magnitudes and recoding
    wire [14:0] real_magnitude;
    wire [14:0] imag_magnitude;
    wire [7:0]  real_one;
    wire [7:0]  real_two;
    wire [7:0]  real_negative;
    wire [7:0]  imag_one;
    wire [7:0]  imag_two;
    wire [7:0]  imag_negative;

    rfi_fft_cosine u_real_table (
        .index (real_index),
        .value (real_magnitude)
    );

    rfi_fft_cosine u_imag_table (
        .index (imag_index),
        .value (imag_magnitude)
    );

    rfi_fft_booth u_real_booth (
        .value    ({1'b0, real_magnitude}),
        .one      (real_one),
        .two      (real_two),
        .negative (real_negative)
    );

    rfi_fft_booth u_imag_booth (
        .value    ({1'b0, imag_magnitude}),
        .one      (imag_one),
        .two      (imag_two),
        .negative (imag_negative)
    );

    // Negating every digit negates the factor. Each product registers its
    // own copy of the digits.
    assign real_digits = {real_negative ^ {8{real_flip}}, real_two, real_one};
    assign imag_digits = {imag_negative ^ {8{imag_flip}}, imag_two, imag_one};

endmodule
