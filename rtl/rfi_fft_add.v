// ============================================================================
// rfi_fft_add.v  butterfly adder, halving or saturating
// ============================================================================

// Kept as a module so that synthesis maps each adder for speed on its own,
// instead of trading it for area against deeper logic elsewhere
(* keep_hierarchy *)
module rfi_fft_add #(
    parameter SUBTRACT = 0
) (
    input  wire [15:0] a,
    input  wire [15:0] b,
    input  wire        forward,
    output wire [15:0] result
);

    wire [16:0] a_wide = {a[15], a};
    wire [16:0] b_wide = {b[15], b};
    wire [1:0]  low;
    wire [16:0] full;

    // Halving rounds halves to even. A sum ending in binary 11 is raised by 2
    // before the shift, and the two low bits decide this ahead of the carry.
    wire        round_up = forward & low[1] & low[0];
    wire [16:0] round    = {15'd0, round_up, 1'b0};

    generate
        if (SUBTRACT) begin : g_subtract
            assign low  = a[1:0] - b[1:0];
            assign full = a_wide - b_wide + round;
        end else begin : g_add
            assign low  = a[1:0] + b[1:0];
            assign full = a_wide + b_wide + round;
        end
    endgenerate

    wire        overflow  = full[16] ^ full[15];
    wire [15:0] saturated = full[16] ? 16'h8000 : 16'h7fff;

    assign result = forward  ? full[16:1] :
                    overflow ? saturated  :
                               full[15:0];

endmodule
