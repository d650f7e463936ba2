// ============================================================================
// rfi_sram_1p_256x32.v  single-port 256x32 SRAM wrapper
// ============================================================================

// Kept as a module so synthesis never merges the input registers of
// macros that share an address or data bus
(* keep_hierarchy *)
module rfi_sram_1p_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ren,
    input  wire        wen,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    // Input registers at the macro pins
    reg        ren_q;
    reg        wen_q;
    reg [7:0]  addr_q;
    reg [31:0] wdata_q;
    reg        read_done;
    wire [31:0] dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ren_q     <= 1'b0;
            wen_q     <= 1'b0;
            read_done <= 1'b0;
        end else begin
            ren_q     <= ren;
            wen_q     <= wen;
            read_done <= ren_q;
        end
    end

    // Clocks of the wide registers
    // The address and write data matter to the macro only while it is
    // enabled, so their registers are clocked only for an access and a
    // write. The macro sees the same pins in every enabled cycle.
    wire access_clk;
    wire write_clk;
    wire read_clk;

    rfi_clock_gate u_access_gate (
        .clk     (clk),
        .enable  (ren | wen),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    rfi_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (wen),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    rfi_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_done),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n)
            addr_q <= 8'd0;
        else
            addr_q <= addr;
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            wdata_q <= 32'd0;
        else
            wdata_q <= wdata;
    end

    // Output capture
    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            rdata <= 32'd0;
        else
            rdata <= dout;
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (ren_q | wen_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Reads and writes use opposite phases
    always @(posedge clk) begin
        if (rst_n)
            assert (!(ren && wen));
    end

endmodule
