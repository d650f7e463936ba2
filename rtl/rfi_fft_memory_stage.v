// ============================================================================
// rfi_fft_memory_stage.v  butterfly stage with an SRAM delay line
// ============================================================================

module rfi_fft_memory_stage #(
    parameter STAGE = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [10:0] next_tag,
    input  wire [10:0] in_tag,
    input  wire [31:0] in_point,
    input  wire [10:9] return_tag,
    output wire [10:0] out_tag,
    output wire [31:0] out_point,
    output wire        memory_write,
    output wire [7:0]  memory_write_address,
    output wire [31:0] memory_write_data,
    output wire        memory_read,
    output wire [7:0]  memory_read_address,
    input  wire [31:0] memory_read_data
);

    wire        push         = in_tag[10];
    wire        inverse      = in_tag[9];
    wire        push_forward = push & ~inverse;
    wire        push_inverse = push & inverse;
    wire [31:0] store_point;
    wire [31:0] held_forward;
    wire [31:0] held_inverse;
    reg  [31:0] held_point;

    // The head that the next point will find is registered to keep the
    // context select out of the butterfly path. A returning read can still
    // load that head in this cycle, so the queue's next head is taken.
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
        .next_point  ()
    );

    // Circular buffer, one region per context
    // Each push writes the word that it frees and reads ahead the word that
    // the push after next will pop, so the 3-cycle read is back in time.
    localparam [STAGE-1:0] LEAD = 2;

    wire [STAGE-1:0] write_index = in_tag[STAGE-1:0];
    wire [STAGE-1:0] read_index  = write_index + LEAD;
    wire [6:0]       write_word  = 7'(write_index);
    wire [6:0]       read_word   = 7'(read_index);

    assign memory_write         = push;
    assign memory_write_address = {inverse, write_word};
    assign memory_write_data    = store_point;
    assign memory_read          = push;
    assign memory_read_address  = {inverse, read_word};

    // Returning reads
    // The tag of the push three cycles back comes from the registers that
    // carry it downstream, so no second copy of it is kept here.
    wire load_forward = return_tag[10] & ~return_tag[9];
    wire load_inverse = return_tag[10] & return_tag[9];

    // Read-ahead queues
    rfi_fft_prefetch u_prefetch_forward (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (load_forward),
        .load_point (memory_read_data),
        .pop        (push_forward),
        .head_next  (held_forward)
    );

    rfi_fft_prefetch u_prefetch_inverse (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (load_inverse),
        .load_point (memory_read_data),
        .pop        (push_inverse),
        .head_next  (held_inverse)
    );

endmodule
