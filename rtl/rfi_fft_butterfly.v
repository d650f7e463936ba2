// ============================================================================
// rfi_fft_butterfly.v  radix-2 butterfly of one delay-feedback stage
// ============================================================================

module rfi_fft_butterfly #(
    parameter STAGE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [10:0] next_tag,
    input  wire [10:0] in_tag,
    input  wire [31:0] in_point,
    input  wire [31:0] held_point,
    output wire [31:0] store_point,
    output reg  [10:0] out_tag,
    output reg  [31:0] out_point,
    output wire [31:0] next_point
);

    localparam [7:0] DELAY = 8'd1 << STAGE;

    // Controls of the next point, registered here so that the tag register
    // does not drive every adder. Both are the inverse of the tag bit they
    // follow, which also keeps synthesis from merging them into it.
    reg forward;
    reg first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward <= 1'b1;
            first   <= 1'b1;
        end else begin
            forward <= ~next_tag[9];
            first   <= ~next_tag[STAGE];
        end
    end

    wire second = ~first;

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

    assign next_point = result;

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

    // The registered controls and held points rely on the contexts taking
    // turns, so a valid point is always followed by one of the other context
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!in_tag[10] || (next_tag[9] != in_tag[9]));
            assert (forward == ~in_tag[9]);
            assert (second == in_tag[STAGE]);
        end
    end

endmodule
