// ============================================================================
// rfi_fft_product_sum.v  a*x + b*y in carry-save form
// ============================================================================

// Kept as a module so that synthesis does not merge the operand and digit
// registers of the two products, which share them, and each copy drives
// only its own rows
(* keep_hierarchy *)
module rfi_fft_product_sum #(
    parameter NEGATE_Y = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [23:0] next_x_digits,
    input  wire [23:0] next_y_digits,
    input  wire [15:0] next_a,
    input  wire [15:0] next_b,
    output wire [31:0] sum,
    output wire [31:0] carry
);

    // Rounding half of rnd(., 14) plus the sign-extension constants of the
    // sixteen partial products, each of which carries an inverted sign bit
    localparam [31:0] OFFSET = 32'h0000_2000 - (32'd21845 << 17);

    // Operands and digits of the point arriving next cycle
    reg [15:0] a;
    reg [15:0] b;
    reg [23:0] x_digits;
    reg [23:0] y_digits;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a        <= 16'd0;
            b        <= 16'd0;
            x_digits <= 24'd0;
            y_digits <= 24'd0;
        end else begin
            a        <= next_a;
            b        <= next_b;
            x_digits <= next_x_digits;
            y_digits <= next_y_digits;
        end
    end

    // Digits: negative, two, one
    wire [7:0] x_one      = x_digits[7:0];
    wire [7:0] x_two      = x_digits[15:8];
    wire [7:0] x_negative = x_digits[23:16];
    wire [7:0] y_one      = y_digits[7:0];
    wire [7:0] y_two      = y_digits[15:8];
    wire [7:0] y_negative = y_digits[23:16] ^ {8{NEGATE_Y[0]}};

    // Rows 0 to 7 hold the partial products of a and rows 8 to 15 those of
    // b. Rows 16 and 17 hold the offset and the increments of negative digits.
    wire [31:0] rows [0:49];
    wire [31:0] x_increments;
    wire [31:0] y_increments;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_partial
            wire [16:0] a_magnitude = x_one[j] ? {a[15], a} : (x_two[j] ? {a, 1'b0} : 17'd0);
            wire [16:0] b_magnitude = y_one[j] ? {b[15], b} : (y_two[j] ? {b, 1'b0} : 17'd0);
            wire [16:0] a_term      = a_magnitude ^ {17{x_negative[j]}};
            wire [16:0] b_term      = b_magnitude ^ {17{y_negative[j]}};
            wire [31:0] a_row       = {15'd0, ~a_term[16], a_term[15:0]};
            wire [31:0] b_row       = {15'd0, ~b_term[16], b_term[15:0]};

            assign rows[j]   = a_row << (2*j);
            assign rows[j+8] = b_row << (2*j);

            assign x_increments[2*j]   = x_negative[j];
            assign x_increments[2*j+1] = 1'b0;
            assign y_increments[2*j]   = y_negative[j];
            assign y_increments[2*j+1] = 1'b0;
        end
    endgenerate

    assign x_increments[31:16] = 16'd0;
    assign y_increments[31:16] = 16'd0;

    assign rows[16] = OFFSET | x_increments;
    assign rows[17] = y_increments;

    // Reduction tree
    // Compressor k takes rows 3k to 3k+2 and appends two rows, which reduces
    // the 18 rows in six levels.
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_tree
            rfi_fft_compress u_compress (
                .x     (rows[3*k]),
                .y     (rows[3*k+1]),
                .z     (rows[3*k+2]),
                .sum   (rows[18+2*k]),
                .carry (rows[19+2*k])
            );
        end
    endgenerate

    assign sum   = rows[48];
    assign carry = rows[49];

endmodule
