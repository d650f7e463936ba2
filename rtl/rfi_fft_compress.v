// ============================================================================
// rfi_fft_compress.v  3:2 carry-save compressor
// ============================================================================

module rfi_fft_compress (
    input  wire [31:0] x,
    input  wire [31:0] y,
    input  wire [31:0] z,
    output wire [31:0] sum,
    output wire [31:0] carry
);

    wire [31:0] majority = (x & y) | (x & z) | (y & z);

    assign sum   = x ^ y ^ z;
    assign carry = {majority[30:0], 1'b0};

endmodule
