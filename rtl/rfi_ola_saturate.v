// ============================================================================
// rfi_ola_saturate.v  clamp to 16-bit signed
// ============================================================================

module rfi_ola_saturate (
    input  wire [20:0] value,
    output wire [15:0] result
);

    wire overflow = (value[20:15] != {6{value[20]}});

    assign result = overflow ? {value[20], {15{~value[20]}}} : value[15:0];

endmodule
