// ============================================================================
// rfi_sram_2p_256x32.v  two-port 256x32 SRAM wrapper, write A, read B
// ============================================================================

// Kept as a module so synthesis never merges the input registers of
// macros that share an address or data bus
(* keep_hierarchy *)
module rfi_sram_2p_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wen,
    input  wire [7:0]  waddr,
    input  wire [31:0] wdata,
    input  wire        ren,
    input  wire [7:0]  raddr,
    output reg  [31:0] rdata
);

    // Input registers at the macro pins
    reg        wen_q;
    reg [7:0]  waddr_q;
    reg [31:0] wdata_q;
    reg        ren_q;
    reg [7:0]  raddr_q;
    reg        read_done;
    wire [31:0] dout_b;
    wire [31:0] dout_a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wen_q     <= 1'b0;
            waddr_q   <= 8'd0;
            wdata_q   <= 32'd0;
            ren_q     <= 1'b0;
            raddr_q   <= 8'd0;
            read_done <= 1'b0;
        end else begin
            wen_q     <= wen;
            waddr_q   <= waddr;
            wdata_q   <= wdata;
            ren_q     <= ren;
            raddr_q   <= raddr;
            read_done <= ren_q;
        end
    end

    // Output capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rdata <= 32'd0;
        else if (read_done)
            rdata <= dout_b;
    end

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wen_q),
        .A_WEN       (wen_q),
        .A_REN       (1'b0),
        .A_ADDR      (waddr_q),
        .A_DIN       (wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (dout_a),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (ren_q),
        .B_WEN       (1'b0),
        .B_REN       (ren_q),
        .B_ADDR      (raddr_q),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (dout_b),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
