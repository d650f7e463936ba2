// ============================================================================
// rfi_tile.v  four-slot tile buffer and slot multiplexer
// ============================================================================

module rfi_tile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        wr_valid,
    input  wire [2:0]  wr_line,
    input  wire [1:0]  wr_frame,
    input  wire [7:0]  wr_bin,
    input  wire        wr_mask,
    input  wire [14:0] wr_i,
    input  wire [14:0] wr_q,
    output reg  [2:0]  written_line,
    output reg  [1:0]  written_frame,
    output reg  [6:0]  written_word,
    input  wire        rd_valid,
    input  wire        rd_zero,
    input  wire [1:0]  rd_slot,
    input  wire [1:0]  rd_frame,
    input  wire [7:0]  rd_bin,
    output wire        cell_valid,
    output wire        cell_zero,
    output wire        reads_pending,
    output reg  [30:0] cell_own,
    output reg  [30:0] cell_prev,
    output reg  [30:0] cell_next
);

    // ------------------------------------------------------------------------
    // Word packing
    // ------------------------------------------------------------------------

    reg  [30:0] pack_low;
    wire        pack_clk;
    wire        write_go;
    wire [63:0] write_word;
    wire [7:0]  write_addr;
    wire [2:0]  write_macro;

    rfi_clock_gate u_pack_gate (
        .clk     (clk),
        .enable  (wr_valid & ~wr_bin[0]),
        .scan_en (scan_en),
        .gclk    (pack_clk)
    );

    always @(posedge pack_clk or negedge rst_n) begin
        if (!rst_n)
            pack_low <= 31'd0;
        else
            pack_low <= {wr_mask, wr_q, wr_i};
    end

    assign write_go    = wr_valid & wr_bin[0];
    assign write_word  = {2'b00, wr_mask, wr_q, wr_i, pack_low};
    assign write_addr  = {wr_frame[0], wr_bin[7:1]};
    assign write_macro = {wr_line[1:0], wr_frame[1]};

    // ------------------------------------------------------------------------
    // Write progress
    // ------------------------------------------------------------------------

    wire progress_clk;

    rfi_clock_gate u_progress_gate (
        .clk     (clk),
        .enable  (write_go),
        .scan_en (scan_en),
        .gclk    (progress_clk)
    );

    // Reset to the last word of line -1, so nothing reads as written
    always @(posedge progress_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_line  <= 3'd7;
            written_frame <= 2'd3;
            written_word  <= 7'd127;
        end else begin
            written_line  <= wr_line;
            written_frame <= wr_frame;
            written_word  <= wr_bin[7:1];
        end
    end

    // ------------------------------------------------------------------------
    // Macro controls
    // ------------------------------------------------------------------------

    reg  [7:0] ram_ren;
    reg  [7:0] ram_wen;
    wire [7:0] ram_addr;
    wire       read_go;
    wire [1:0] spare_slot;
    integer    m;

    assign read_go    = rd_valid & ~rd_zero;
    assign spare_slot = rd_slot + 2'd2;
    assign ram_addr   = write_go ? write_addr : {rd_frame[0], rd_bin[7:1]};

    // Three slots are read, the macro of each is chosen by frame bit 1
    always @(*) begin
        for (m = 0; m < 8; m = m + 1) begin
            ram_wen[m] = write_go & (write_macro == m);
            ram_ren[m] = read_go & (m[0] == rd_frame[1]) & (m[2:1] != spare_slot);
        end
    end

    wire [63:0] ram_rdata0;
    wire [63:0] ram_rdata1;
    wire [63:0] ram_rdata2;
    wire [63:0] ram_rdata3;
    wire [63:0] ram_rdata4;
    wire [63:0] ram_rdata5;
    wire [63:0] ram_rdata6;
    wire [63:0] ram_rdata7;

    rfi_sram_1p_256x64 u_tile_ram0 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[0]),
        .wen   (ram_wen[0]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata0)
    );

    rfi_sram_1p_256x64 u_tile_ram1 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[1]),
        .wen   (ram_wen[1]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata1)
    );

    rfi_sram_1p_256x64 u_tile_ram2 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[2]),
        .wen   (ram_wen[2]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata2)
    );

    rfi_sram_1p_256x64 u_tile_ram3 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[3]),
        .wen   (ram_wen[3]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata3)
    );

    rfi_sram_1p_256x64 u_tile_ram4 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[4]),
        .wen   (ram_wen[4]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata4)
    );

    rfi_sram_1p_256x64 u_tile_ram5 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[5]),
        .wen   (ram_wen[5]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata5)
    );

    rfi_sram_1p_256x64 u_tile_ram6 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[6]),
        .wen   (ram_wen[6]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata6)
    );

    rfi_sram_1p_256x64 u_tile_ram7 (
        .clk   (clk),
        .rst_n (rst_n),
        .scan_en (scan_en),
        .ren   (ram_ren[7]),
        .wen   (ram_wen[7]),
        .addr  (ram_addr),
        .wdata (write_word),
        .rdata (ram_rdata7)
    );

    // ------------------------------------------------------------------------
    // Read alignment
    // ------------------------------------------------------------------------

    reg        valid1;
    reg        zero1;
    reg [1:0]  slot1;
    reg        frame1;
    reg        half1;
    reg        valid2;
    reg        zero2;
    reg [1:0]  slot2;
    reg        frame2;
    reg        half2;
    reg        valid3;
    reg        zero3;
    reg        read_half;
    reg [7:0]  sel_own;
    wire [7:0] sel_prev;
    wire [7:0] sel_next;
    wire       align1_clk;
    wire       align2_clk;
    wire       align3_clk;
    wire [2:0] macro_own;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= rd_valid;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    rfi_clock_gate u_align1_gate (
        .clk     (clk),
        .enable  (rd_valid),
        .scan_en (scan_en),
        .gclk    (align1_clk)
    );

    always @(posedge align1_clk or negedge rst_n) begin
        if (!rst_n) begin
            zero1  <= 1'b0;
            slot1  <= 2'd0;
            frame1 <= 1'b0;
            half1  <= 1'b0;
        end else begin
            zero1  <= rd_zero;
            slot1  <= rd_slot;
            frame1 <= rd_frame[1];
            half1  <= rd_bin[0];
        end
    end

    rfi_clock_gate u_align2_gate (
        .clk     (clk),
        .enable  (valid1),
        .scan_en (scan_en),
        .gclk    (align2_clk)
    );

    always @(posedge align2_clk or negedge rst_n) begin
        if (!rst_n) begin
            zero2  <= 1'b0;
            slot2  <= 2'd0;
            frame2 <= 1'b0;
            half2  <= 1'b0;
        end else begin
            zero2  <= zero1;
            slot2  <= slot1;
            frame2 <= frame1;
            half2  <= half1;
        end
    end

    assign macro_own = {slot2, frame2};

    rfi_clock_gate u_align3_gate (
        .clk     (clk),
        .enable  (valid2),
        .scan_en (scan_en),
        .gclk    (align3_clk)
    );

    // One-hot selects, so the slot multiplexer is a single AND-OR level
    always @(posedge align3_clk or negedge rst_n) begin
        if (!rst_n) begin
            zero3     <= 1'b0;
            read_half <= 1'b0;
            sel_own   <= 8'd0;
        end else begin
            zero3     <= zero2;
            read_half <= half2;
            sel_own   <= 8'd1 << macro_own;
        end
    end

    // The neighbour slots are the own slot rotated by one slot (two macros)
    assign sel_prev = {sel_own[1:0], sel_own[7:2]};
    assign sel_next = {sel_own[5:0], sel_own[7:6]};

    // ------------------------------------------------------------------------
    // Slot multiplexer
    // ------------------------------------------------------------------------

    wire [30:0] ram_cell [0:7];
    integer     k;

    assign ram_cell[0] = read_half ? ram_rdata0[61:31] : ram_rdata0[30:0];
    assign ram_cell[1] = read_half ? ram_rdata1[61:31] : ram_rdata1[30:0];
    assign ram_cell[2] = read_half ? ram_rdata2[61:31] : ram_rdata2[30:0];
    assign ram_cell[3] = read_half ? ram_rdata3[61:31] : ram_rdata3[30:0];
    assign ram_cell[4] = read_half ? ram_rdata4[61:31] : ram_rdata4[30:0];
    assign ram_cell[5] = read_half ? ram_rdata5[61:31] : ram_rdata5[30:0];
    assign ram_cell[6] = read_half ? ram_rdata6[61:31] : ram_rdata6[30:0];
    assign ram_cell[7] = read_half ? ram_rdata7[61:31] : ram_rdata7[30:0];

    always @(*) begin
        cell_own  = 31'd0;
        cell_prev = 31'd0;
        cell_next = 31'd0;
        for (k = 0; k < 8; k = k + 1) begin
            cell_own  = cell_own  | ({31{sel_own[k]}}  & ram_cell[k]);
            cell_prev = cell_prev | ({31{sel_prev[k]}} & ram_cell[k]);
            cell_next = cell_next | ({31{sel_next[k]}} & ram_cell[k]);
        end
    end

    assign cell_valid    = valid3;
    assign cell_zero     = zero3;
    assign reads_pending = valid1 | valid2 | valid3;

    // Writes on phase 0, reads on phase 1
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!write_go || !phase);
            assert (!rd_valid || phase);
        end
    end

endmodule
