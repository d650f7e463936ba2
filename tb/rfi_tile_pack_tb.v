// ============================================================================
// rfi_tile_pack_tb.v  tile word packing and read-back
// ============================================================================

`timescale 1ns/1ps

module rfi_tile_pack_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real CLK_HALF_NS = 3.675;
    localparam      LINES       = 12;
    localparam      MAX_CYCLES  = 200000;

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    reg         clk;
    reg         rst_n;
    reg         phase;
    reg         wr_valid;
    reg  [2:0]  wr_line;
    reg  [1:0]  wr_frame;
    reg  [7:0]  wr_bin;
    reg         wr_mask;
    reg  [14:0] wr_i;
    reg  [14:0] wr_q;
    reg         rd_valid;
    reg         rd_zero;
    reg  [1:0]  rd_slot;
    reg  [1:0]  rd_frame;
    reg  [7:0]  rd_bin;

    wire [2:0]  written_line;
    wire [1:0]  written_frame;
    wire [6:0]  written_word;
    wire        cell_valid;
    wire        cell_zero;
    wire        reads_pending;
    wire [30:0] cell_own;
    wire [30:0] cell_prev;
    wire [30:0] cell_next;

    rfi_tile dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .phase         (phase),
        .wr_valid      (wr_valid),
        .wr_line       (wr_line),
        .wr_frame      (wr_frame),
        .wr_bin        (wr_bin),
        .wr_mask       (wr_mask),
        .wr_i          (wr_i),
        .wr_q          (wr_q),
        .written_line  (written_line),
        .written_frame (written_frame),
        .written_word  (written_word),
        .rd_valid      (rd_valid),
        .rd_zero       (rd_zero),
        .rd_slot       (rd_slot),
        .rd_frame      (rd_frame),
        .rd_bin        (rd_bin),
        .cell_valid    (cell_valid),
        .cell_zero     (cell_zero),
        .reads_pending (reads_pending),
        .cell_own      (cell_own),
        .cell_prev     (cell_prev),
        .cell_next     (cell_next)
    );

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    wire [7:0]  pin_write;
    wire [7:0]  pin_addr [0:7];
    wire [63:0] pin_din  [0:7];

    assign pin_write[0] = dut.u_tile_ram0.u_macro.A_MEN & dut.u_tile_ram0.u_macro.A_WEN;
    assign pin_write[1] = dut.u_tile_ram1.u_macro.A_MEN & dut.u_tile_ram1.u_macro.A_WEN;
    assign pin_write[2] = dut.u_tile_ram2.u_macro.A_MEN & dut.u_tile_ram2.u_macro.A_WEN;
    assign pin_write[3] = dut.u_tile_ram3.u_macro.A_MEN & dut.u_tile_ram3.u_macro.A_WEN;
    assign pin_write[4] = dut.u_tile_ram4.u_macro.A_MEN & dut.u_tile_ram4.u_macro.A_WEN;
    assign pin_write[5] = dut.u_tile_ram5.u_macro.A_MEN & dut.u_tile_ram5.u_macro.A_WEN;
    assign pin_write[6] = dut.u_tile_ram6.u_macro.A_MEN & dut.u_tile_ram6.u_macro.A_WEN;
    assign pin_write[7] = dut.u_tile_ram7.u_macro.A_MEN & dut.u_tile_ram7.u_macro.A_WEN;

    assign pin_addr[0] = dut.u_tile_ram0.u_macro.A_ADDR;
    assign pin_addr[1] = dut.u_tile_ram1.u_macro.A_ADDR;
    assign pin_addr[2] = dut.u_tile_ram2.u_macro.A_ADDR;
    assign pin_addr[3] = dut.u_tile_ram3.u_macro.A_ADDR;
    assign pin_addr[4] = dut.u_tile_ram4.u_macro.A_ADDR;
    assign pin_addr[5] = dut.u_tile_ram5.u_macro.A_ADDR;
    assign pin_addr[6] = dut.u_tile_ram6.u_macro.A_ADDR;
    assign pin_addr[7] = dut.u_tile_ram7.u_macro.A_ADDR;

    assign pin_din[0] = dut.u_tile_ram0.u_macro.A_DIN;
    assign pin_din[1] = dut.u_tile_ram1.u_macro.A_DIN;
    assign pin_din[2] = dut.u_tile_ram2.u_macro.A_DIN;
    assign pin_din[3] = dut.u_tile_ram3.u_macro.A_DIN;
    assign pin_din[4] = dut.u_tile_ram4.u_macro.A_DIN;
    assign pin_din[5] = dut.u_tile_ram5.u_macro.A_DIN;
    assign pin_din[6] = dut.u_tile_ram6.u_macro.A_DIN;
    assign pin_din[7] = dut.u_tile_ram7.u_macro.A_DIN;

    // ------------------------------------------------------------------------
    // Clock, reset and phase
    // ------------------------------------------------------------------------

    integer seed;
    integer cycle;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        clk = 1'b0;
        forever begin
            #(CLK_HALF_NS);
            clk = ~clk;
        end
    end

    initial begin
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cycle <= 0;
        else
            cycle <= cycle + 1;
    end

    function integer below;
        input integer limit;
        begin
            below = {$random(seed)} % limit;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Write side, as the detector drives it
    // ------------------------------------------------------------------------

    // One cell per phase 0 cycle at most, bins in natural order, with gaps.
    // Every field is don't-care while wr_valid is low, so idle cycles carry
    // new data, and half of them keep the last address fields as the
    // detector does. The even bin of a pair must be taken from the last
    // valid write all the same.
    integer write_line;
    integer write_frame;
    integer write_bin;
    reg     writing;

    function [2:0] line_frames;
        input integer line;
        begin
            line_frames = (line % 3 == 2) ? 3'd3 : 3'd4;
        end
    endfunction

    initial begin
        write_line  = 0;
        write_frame = 0;
        write_bin   = 0;
        writing     = 1'b1;
        wr_valid    = 1'b0;
        wr_line     = 3'd0;
        wr_frame    = 2'd0;
        wr_bin      = 8'd0;
        wr_mask     = 1'b0;
        wr_i        = 15'd0;
        wr_q        = 15'd0;
    end

    always @(posedge clk) begin
        #1;
        if (rst_n && writing && !phase && below(4) != 0) begin
            wr_valid = 1'b1;
            wr_line  = write_line[2:0];
            wr_frame = write_frame[1:0];
            wr_bin   = write_bin[7:0];
            wr_mask  = below(2);
            wr_i     = $random(seed);
            wr_q     = $random(seed);

            write_bin = write_bin + 1;
            if (write_bin == 256) begin
                write_bin   = 0;
                write_frame = write_frame + 1;
                if (write_frame == line_frames(write_line)) begin
                    write_frame = 0;
                    write_line  = write_line + 1;
                    if (write_line == LINES)
                        writing = 1'b0;
                end
            end
        end else begin
            wr_valid = 1'b0;
            wr_mask  = below(2);
            wr_i     = $random(seed);
            wr_q     = $random(seed);
            if (below(2) == 0) begin
                wr_line  = $random(seed);
                wr_frame = $random(seed);
                wr_bin   = $random(seed);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side, as the schedule drives it
    // ------------------------------------------------------------------------

    // Reads on phase 1 only. The slot being written is the spare slot of
    // every read, as the slot rotation keeps it.
    initial begin
        rd_valid = 1'b0;
        rd_zero  = 1'b0;
        rd_slot  = 2'd0;
        rd_frame = 2'd0;
        rd_bin   = 8'd0;
    end

    always @(posedge clk) begin
        #1;
        rd_zero  = below(8) == 0;
        rd_frame = $random(seed);
        rd_bin   = $random(seed);
        if (rst_n && phase && below(2) == 0) begin
            rd_valid = 1'b1;
            rd_slot  = write_line[1:0] + 2'd2;
        end else begin
            rd_valid = 1'b0;
            rd_slot  = $random(seed);
        end
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    // Each edge sees the inputs and outputs of the cycle that it ends
    reg  [61:0] memory [0:2047];
    reg         known  [0:2047];
    reg  [30:0] even_cell;
    reg         write_due;
    reg  [2:0]  write_macro;
    reg  [7:0]  write_addr;
    reg  [63:0] write_word;
    reg  [2:0]  expect_line;
    reg  [1:0]  expect_frame;
    reg  [6:0]  expect_word;
    reg         read_valid [1:3];
    reg         read_zero  [1:3];
    reg  [30:0] read_own   [1:3];
    reg  [30:0] read_prev  [1:3];
    reg  [30:0] read_next  [1:3];
    reg  [2:0]  read_known [1:3];
    integer     failures;
    integer     pin_writes;
    integer     reads_checked;
    integer     halves_checked;
    reg [8*96-1:0] first_failure;
    integer     m;
    integer     s;

    task fail;
        input [8*96-1:0] reason;
        begin
            if (failures < 10)
                $display("rfi_tile_pack_tb: cycle %0d: %0s", cycle, reason);
            if (failures == 0)
                first_failure = reason;
            failures = failures + 1;
        end
    endtask

    function [10:0] word_index;
        input [1:0] slot;
        input [1:0] frame;
        input [7:0] bin;
        begin
            word_index = {slot, frame[1], frame[0], bin[7:1]};
        end
    endfunction

    function [30:0] half;
        input [61:0] word;
        input        odd;
        begin
            half = odd ? word[61:31] : word[30:0];
        end
    endfunction

    initial begin
        for (m = 0; m < 2048; m = m + 1)
            known[m] = 1'b0;
        for (s = 1; s <= 3; s = s + 1)
            read_valid[s] = 1'b0;
        even_cell      = 31'd0;
        write_due      = 1'b0;
        expect_line    = 3'd7;
        expect_frame   = 2'd3;
        expect_word    = 7'd127;
        failures       = 0;
        pin_writes     = 0;
        reads_checked  = 0;
        halves_checked = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin

            // Write at the macro pins, one cycle after the odd bin
            for (m = 0; m < 8; m = m + 1) begin
                if (pin_write[m] === 1'b1) begin
                    if (!write_due || write_macro != m)
                        fail("a tile macro writes without an odd-bin write");
                    else if (pin_addr[m] !== write_addr)
                        fail("tile macro write address differs");
                    else if (pin_din[m] !== write_word)
                        fail("tile word differs at the macro pins (even half not from the last valid write)");
                    else
                        pin_writes = pin_writes + 1;
                end
            end
            if (write_due && pin_write[write_macro] !== 1'b1)
                fail("odd-bin write reaches no tile macro");

            // Write progress ports
            if (written_line !== expect_line || written_frame !== expect_frame || written_word !== expect_word)
                fail("written_line, written_frame or written_word differs");

            // Read-back at the ports
            if (cell_valid !== read_valid[3])
                fail("cell_valid differs");
            if (reads_pending !== (read_valid[1] | read_valid[2] | read_valid[3]))
                fail("reads_pending differs");
            if (read_valid[3] && cell_valid === 1'b1) begin
                if (cell_zero !== read_zero[3])
                    fail("cell_zero differs");
                else if (!read_zero[3]) begin
                    reads_checked = reads_checked + 1;
                    if (read_known[3][1]) begin
                        halves_checked = halves_checked + 1;
                        if (cell_own !== read_own[3])
                            fail("cell_own differs from the written tile word");
                    end
                    if (read_known[3][0] && cell_prev !== read_prev[3])
                        fail("cell_prev differs from the written tile word");
                    if (read_known[3][2] && cell_next !== read_next[3])
                        fail("cell_next differs from the written tile word");
                end
            end

            // Reference write
            write_due = 1'b0;
            if (wr_valid) begin
                if (!wr_bin[0]) begin
                    even_cell = {wr_mask, wr_q, wr_i};
                end else begin
                    write_due    = 1'b1;
                    write_macro  = {wr_line[1:0], wr_frame[1]};
                    write_addr   = {wr_frame[0], wr_bin[7:1]};
                    write_word   = {2'b00, wr_mask, wr_q, wr_i, even_cell};
                    expect_line  = wr_line;
                    expect_frame = wr_frame;
                    expect_word  = wr_bin[7:1];
                    memory[word_index(wr_line[1:0], wr_frame, wr_bin)] = write_word[61:0];
                    known[word_index(wr_line[1:0], wr_frame, wr_bin)]  = 1'b1;
                end
            end

            // Reference read, three cycles to the cell outputs
            for (s = 3; s > 1; s = s - 1) begin
                read_valid[s] = read_valid[s - 1];
                read_zero[s]  = read_zero[s - 1];
                read_own[s]   = read_own[s - 1];
                read_prev[s]  = read_prev[s - 1];
                read_next[s]  = read_next[s - 1];
                read_known[s] = read_known[s - 1];
            end
            read_valid[1] = rd_valid;
            read_zero[1]  = rd_zero;
            read_own[1]   = half(memory[word_index(rd_slot, rd_frame, rd_bin)], rd_bin[0]);
            read_prev[1]  = half(memory[word_index(rd_slot - 2'd1, rd_frame, rd_bin)], rd_bin[0]);
            read_next[1]  = half(memory[word_index(rd_slot + 2'd1, rd_frame, rd_bin)], rd_bin[0]);
            read_known[1] = {known[word_index(rd_slot + 2'd1, rd_frame, rd_bin)],
                             known[word_index(rd_slot, rd_frame, rd_bin)],
                             known[word_index(rd_slot - 2'd1, rd_frame, rd_bin)]};
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    integer expected_writes;
    integer line;

    initial begin
        expected_writes = 0;
        for (line = 0; line < LINES; line = line + 1)
            expected_writes = expected_writes + 128 * line_frames(line);

        wait (rst_n === 1'b1);
        while (writing && cycle < MAX_CYCLES)
            @(posedge clk);
        repeat (8) @(posedge clk);
        #1;

        $display("rfi_tile_pack_tb: %0d cycles, %0d tile words written, %0d reads, %0d own cells compared",
                 cycle, pin_writes, reads_checked, halves_checked);
        if (writing)
            fail("write sequence did not finish");
        else if (failures == 0 && pin_writes != expected_writes)
            fail("wrong number of tile words written");
        else if (failures == 0 && halves_checked < 1000)
            fail("too few read-back cells compared");

        if (failures == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0s (%0d failures)", first_failure, failures);
        $finish;
    end

endmodule
