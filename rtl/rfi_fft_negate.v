// ============================================================================
// rfi_fft_negate.v  saturating 16-bit negation
// ============================================================================

module rfi_fft_negate (
    input  wire [15:0] value,
    output wire [15:0] result
);

    assign result = (value == 16'h8000) ? 16'h7fff : (~value + 16'd1);

endmodule
