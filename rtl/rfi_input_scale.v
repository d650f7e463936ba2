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

    localparam signed [32:0] ROUND = 33'sd1 <<< (SHIFT - 1);

    // ------------------------------------------------------------------------
    // Stage 1: one partial product per weight nibble
    // ------------------------------------------------------------------------

    // Byte-wide partial products missed the period at the slow corner
    reg  signed [20:0] partial0;
    reg  signed [20:0] partial1;
    reg  signed [20:0] partial2;
    reg  signed [20:0] partial3;
    wire signed [4:0]  nibble0 = {1'b0, weight[3:0]};
    wire signed [4:0]  nibble1 = {1'b0, weight[7:4]};
    wire signed [4:0]  nibble2 = {1'b0, weight[11:8]};
    wire signed [4:0]  nibble3 = {1'b0, weight[15:12]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial0 <= 21'sd0;
            partial1 <= 21'sd0;
            partial2 <= 21'sd0;
            partial3 <= 21'sd0;
        end else begin
            partial0 <= sample * nibble0;
            partial1 <= sample * nibble1;
            partial2 <= sample * nibble2;
            partial3 <= sample * nibble3;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum and round
    // ------------------------------------------------------------------------

    wire signed [32:0] product = partial0 + (partial1 <<< 4) + (partial2 <<< 8) + (partial3 <<< 12) + ROUND;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scaled <= {(32 - SHIFT){1'b0}};
        else
            scaled <= product[31:SHIFT];
    end

endmodule
