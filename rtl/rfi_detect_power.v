// ============================================================================
// rfi_detect_power.v  sum of two squares of 15-bit magnitudes
// ============================================================================

module rfi_detect_power (
    input  wire [14:0] magnitude_i,
    input  wire [14:0] magnitude_q,
    output wire [29:0] power
);

    // Each cross product appears twice in a square, so only the products
    // above the diagonal are formed and placed one bit higher
    wire [29:0] diagonal_i;
    wire [29:0] diagonal_q;
    wire [29:0] row_i [0:13];
    wire [29:0] row_q [0:13];

    genvar g;
    generate
        for (g = 0; g < 15; g = g + 1) begin : square
            assign diagonal_i[2*g] = magnitude_i[g];
            assign diagonal_q[2*g] = magnitude_q[g];
        end
        for (g = 0; g < 15; g = g + 1) begin : gap
            assign diagonal_i[2*g+1] = 1'b0;
            assign diagonal_q[2*g+1] = 1'b0;
        end
        for (g = 0; g < 14; g = g + 1) begin : product
            assign row_i[g] = {16'd0, magnitude_i[14:g+1] & {(14-g){magnitude_i[g]}}} << (2*g+2);
            assign row_q[g] = {16'd0, magnitude_q[14:g+1] & {(14-g){magnitude_q[g]}}} << (2*g+2);
        end
    endgenerate

    assign power = diagonal_i + diagonal_q +
                   row_i[0]  + row_i[1]  + row_i[2]  + row_i[3]  + row_i[4]  +
                   row_i[5]  + row_i[6]  + row_i[7]  + row_i[8]  + row_i[9]  +
                   row_i[10] + row_i[11] + row_i[12] + row_i[13] +
                   row_q[0]  + row_q[1]  + row_q[2]  + row_q[3]  + row_q[4]  +
                   row_q[5]  + row_q[6]  + row_q[7]  + row_q[8]  + row_q[9]  +
                   row_q[10] + row_q[11] + row_q[12] + row_q[13];

endmodule
