// ============================================================================
// rfi_fft_rotate.v  rotation by -j ahead of an odd stage
// ============================================================================

module rfi_fft_rotate #(
    parameter M = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [10:0] in_tag,
    input  wire [31:0] in_point,
    output reg  [10:0] out_tag,
    output reg  [31:0] out_point
);

    wire        turn = (in_tag[2*M+1:2*M] == 2'b11);
    wire [15:0] negated_re;

    rfi_fft_negate u_negate (
        .value  (in_point[31:16]),
        .result (negated_re)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_tag   <= 11'd0;
            out_point <= 32'd0;
        end else begin
            out_tag   <= in_tag;
            out_point <= turn ? {in_point[15:0], negated_re} : in_point;
        end
    end

endmodule
