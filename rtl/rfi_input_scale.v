// ============================================================================
// rfi_input_scale.v  two-stage sample by window product
// ============================================================================

module rfi_input_scale #(
    parameter SHIFT = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire signed [15:0]       sample,
    input  wire        [15:0]       weight,
    output reg  signed [31-SHIFT:0] scaled
);

    localparam [32:0] ROUND = 33'd1 << (SHIFT - 1);

    // ------------------------------------------------------------------------
    // Stage 1: partial products in carry-save form
    // ------------------------------------------------------------------------

    // One sign-extended row per weight bit. The product fits in 33 bits, so
    // the rows and the tree may wrap.
    wire [32:0] sample_wide = {{17{sample[15]}}, sample};
    wire [32:0] rows [0:43];

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : partial
            assign rows[j] = (sample_wide << j) & {33{weight[j]}};
        end
    endgenerate

    // Compressor k takes rows 3k to 3k+2 and appends two rows, which reduces
    // the 16 rows to two in six levels
    genvar k;
    generate
        for (k = 0; k < 14; k = k + 1) begin : tree
            wire [32:0] x = rows[3*k];
            wire [32:0] y = rows[3*k+1];
            wire [32:0] z = rows[3*k+2];

            assign rows[16+2*k] = x ^ y ^ z;
            assign rows[17+2*k] = {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 1'b0};
        end
    endgenerate

    reg [32:0] sum;
    reg [32:0] carry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum   <= 33'd0;
            carry <= 33'd0;
        end else begin
            sum   <= rows[42];
            carry <= rows[43];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum and round
    // ------------------------------------------------------------------------

    wire [32:0] product = sum + carry + ROUND;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scaled <= {(32 - SHIFT){1'b0}};
        else
            scaled <= product[31:SHIFT];
    end

endmodule
