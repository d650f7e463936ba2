// ============================================================================
// rfi_fft_prefetch.v  two-word read-ahead queue of one context
// ============================================================================

module rfi_fft_prefetch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load,
    input  wire [31:0] load_point,
    input  wire        pop,
    output wire [31:0] head_next
);

    // Reset leaves the queue full, standing for the two words that the
    // first two pushes pop before their own reads return
    reg  [1:0]  missing;
    reg  [31:0] first;
    reg  [31:0] second;

    wire full         = (missing == 2'd0);
    wire empty        = (missing == 2'd2);
    wire first_load   = pop | (load & empty);
    wire second_load  = load & ((missing == 2'd1) ? ~pop : (full & pop));
    wire [31:0] first_next = (pop & full) ? second : load_point;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            missing <= 2'd0;
        else
            missing <= missing + {1'b0, pop} - {1'b0, load};
    end

    // Entries
    wire first_clk;
    wire second_clk;

    rfi_clock_gate u_first_gate (
        .clk     (clk),
        .enable  (first_load),
        .scan_en (scan_en),
        .gclk    (first_clk)
    );

    rfi_clock_gate u_second_gate (
        .clk     (clk),
        .enable  (second_load),
        .scan_en (scan_en),
        .gclk    (second_clk)
    );

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n)
            first <= 32'd0;
        else
            first <= first_next;
    end

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n)
            second <= 32'd0;
        else
            second <= load_point;
    end

    // The head as it will stand in the next cycle
    assign head_next = first_load ? first_next : first;

    // A push must find its word here, and a returning read must find room
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(pop && empty));
            assert (!(load && full && !pop));
        end
    end

endmodule
