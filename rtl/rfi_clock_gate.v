// ============================================================================
// rfi_clock_gate.v  latch-based clock gate with scan enable
// ============================================================================

module rfi_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
