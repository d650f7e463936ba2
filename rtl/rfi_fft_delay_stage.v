// ============================================================================
// rfi_fft_delay_stage.v  butterfly stage with flip-flop delay lines
// ============================================================================

module rfi_fft_delay_stage #(
    parameter STAGE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [10:0] next_tag,
    input  wire [10:0] in_tag,
    input  wire [31:0] in_point,
    output wire [10:0] out_tag,
    output wire [31:0] out_point,
    output wire [31:0] next_point
);

    localparam DEPTH = 1 << STAGE;

    wire        push_forward = in_tag[10] & ~in_tag[9];
    wire        push_inverse = in_tag[10] & in_tag[9];
    wire [31:0] store_point;
    wire [31:0] held_forward;
    wire [31:0] held_inverse;
    reg  [31:0] held_point;

    // The next point belongs to the other context, whose line does not move
    // in this cycle, so its tail is registered here to keep the context
    // select out of the butterfly path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held_point <= 32'd0;
        else
            held_point <= next_tag[9] ? held_inverse : held_forward;
    end

    rfi_fft_butterfly #(.STAGE(STAGE)) u_butterfly (
        .clk         (clk),
        .rst_n       (rst_n),
        .next_tag    (next_tag),
        .in_tag      (in_tag),
        .in_point    (in_point),
        .held_point  (held_point),
        .store_point (store_point),
        .out_tag     (out_tag),
        .out_point   (out_point),
        .next_point  (next_point)
    );

    // One delay line per context
    rfi_fft_shift_delay #(.DEPTH(DEPTH)) u_delay_forward (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (push_forward),
        .in_point  (store_point),
        .out_point (held_forward)
    );

    rfi_fft_shift_delay #(.DEPTH(DEPTH)) u_delay_inverse (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (push_inverse),
        .in_point  (store_point),
        .out_point (held_inverse)
    );

endmodule
