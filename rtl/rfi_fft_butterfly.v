// ============================================================================
// rfi_fft_butterfly.v  radix-2 butterfly of one delay-feedback stage
// ============================================================================

module rfi_fft_butterfly #(
    parameter STAGE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [10:0] in_tag,
    input  wire [31:0] in_point,
    input  wire [31:0] held_point,
    output wire [31:0] store_point,
    output reg  [10:0] out_tag,
    output reg  [31:0] out_point
);

    localparam [7:0] DELAY = 8'd1 << STAGE;

    wire forward = ~in_tag[9];
    wire second  = in_tag[STAGE];

    // Sum and difference
    wire [15:0] sum_re;
    wire [15:0] sum_im;
    wire [15:0] difference_re;
    wire [15:0] difference_im;

    rfi_fft_add #(.SUBTRACT(0)) u_sum_re (
        .a       (held_point[31:16]),
        .b       (in_point[31:16]),
        .forward (forward),
        .result  (sum_re)
    );

    rfi_fft_add #(.SUBTRACT(0)) u_sum_im (
        .a       (held_point[15:0]),
        .b       (in_point[15:0]),
        .forward (forward),
        .result  (sum_im)
    );

    rfi_fft_add #(.SUBTRACT(1)) u_difference_re (
        .a       (held_point[31:16]),
        .b       (in_point[31:16]),
        .forward (forward),
        .result  (difference_re)
    );

    rfi_fft_add #(.SUBTRACT(1)) u_difference_im (
        .a       (held_point[15:0]),
        .b       (in_point[15:0]),
        .forward (forward),
        .result  (difference_im)
    );

    // First half stores the point, second half stores the difference
    assign store_point = second ? {difference_re, difference_im} : in_point;

    wire [31:0] result = second ? {sum_re, sum_im} : held_point;

    // Output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_tag   <= 11'd0;
            out_point <= 32'd0;
        end else begin
            out_tag   <= {in_tag[10:8], in_tag[7:0] - DELAY};
            out_point <= result;
        end
    end

endmodule
