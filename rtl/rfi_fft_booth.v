// ============================================================================
// rfi_fft_booth.v  radix-4 Booth recoding of a 16-bit factor
// ============================================================================

module rfi_fft_booth (
    input  wire [15:0] value,
    output wire [7:0]  one,
    output wire [7:0]  two,
    output wire [7:0]  negative
);

    wire [16:0] padded = {value, 1'b0};

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_digit
            wire high   = padded[2*j+2];
            wire middle = padded[2*j+1];
            wire low    = padded[2*j];

            assign one[j]      = middle ^ low;
            assign two[j]      = (high & ~middle & ~low) | (~high & middle & low);
            assign negative[j] = high;
        end
    endgenerate

endmodule
