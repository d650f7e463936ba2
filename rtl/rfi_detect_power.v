// ============================================================================
// rfi_detect_power.v  sum of two squares in carry-save form
// ============================================================================

module rfi_detect_power (
    input  wire [14:0] magnitude_i,
    input  wire [14:0] magnitude_q,
    output wire [29:0] sum,
    output wire [29:0] carry
);

    // Each cross product appears twice in a square, so only the products
    // above the diagonal are formed and placed one bit higher
    wire [29:0] rows [0:85];

    genvar g;
    generate
        for (g = 0; g < 15; g = g + 1) begin : square
            assign rows[0][2*g]   = magnitude_i[g];
            assign rows[0][2*g+1] = 1'b0;
            assign rows[1][2*g]   = magnitude_q[g];
            assign rows[1][2*g+1] = 1'b0;
        end
        for (g = 0; g < 14; g = g + 1) begin : product
            assign rows[g+2]  = {16'd0, magnitude_i[14:g+1] & {(14-g){magnitude_i[g]}}} << (2*g+2);
            assign rows[g+16] = {16'd0, magnitude_q[14:g+1] & {(14-g){magnitude_q[g]}}} << (2*g+2);
        end
    endgenerate

    // Reduction tree
    // Compressor k takes rows 3k to 3k+2 and appends two rows, which reduces
    // the 30 rows to two in eight levels.
    genvar k;
    generate
        for (k = 0; k < 28; k = k + 1) begin : tree
            wire [29:0] x = rows[3*k];
            wire [29:0] y = rows[3*k+1];
            wire [29:0] z = rows[3*k+2];

            assign rows[30+2*k] = x ^ y ^ z;
            assign rows[31+2*k] = {(x[28:0] & y[28:0]) | (x[28:0] & z[28:0]) | (y[28:0] & z[28:0]), 1'b0};
        end
    endgenerate

    assign sum   = rows[84];
    assign carry = rows[85];

endmodule
