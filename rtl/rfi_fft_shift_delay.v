// ============================================================================
// rfi_fft_shift_delay.v  flip-flop delay line of one context
// ============================================================================

module rfi_fft_shift_delay #(
    parameter DEPTH = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [31:0] in_point,
    output wire [31:0] out_point
);

    wire gated_clk;

    rfi_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    reg  [32*DEPTH-1:0]  line;
    wire [32*DEPTH+31:0] shifted = {line, in_point};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            line <= {(32*DEPTH){1'b0}};
        else
            line <= shifted[32*DEPTH-1:0];
    end

    assign out_point = line[32*DEPTH-1 -: 32];

endmodule
