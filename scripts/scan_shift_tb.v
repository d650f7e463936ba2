// ============================================================================
// scan_shift_tb.v  shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS    = 9;
    localparam MAX_BITS  = 4096;
    localparam PERIOD_NS = 40.0;
    localparam MIN_MATCH = 64;

    reg                clk;
    reg                reg_clk;
    reg  [CHAINS-1:0]  scan_in;
    wire [CHAINS-1:0]  scan_out;

    wire        in_ready;
    wire        out_valid;
    wire        out_line;
    wire        out_tile;
    wire [31:0] out_data;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    oneida_rfi dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .reg_clk   (reg_clk),
        .reg_rst_n (1'b1),
        .in_data   (32'd0),
        .in_valid  (1'b0),
        .in_line   (1'b0),
        .in_tile   (1'b0),
        .in_ready  (in_ready),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_line  (out_line),
        .out_tile  (out_tile),
        .out_ready (1'b0),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (8'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk     = 1'b0;
        reg_clk = 1'b0;
    end

    always #(PERIOD_NS / 2) clk     = ~clk;
    always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    reg [CHAINS-1:0] sent     [0:MAX_BITS-1];
    reg [CHAINS-1:0] received [0:MAX_BITS-1];
    reg [31:0]       state    [0:CHAINS-1];
    integer          cycles;
    integer          length;
    integer          expected [0:CHAINS-1];
    integer          t;
    integer          i;

    // xorshift32, one stream a chain
    function [31:0] next_state(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            next_state = y ^ (y << 5);
        end
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_BITS) begin
            $display("BENCH FAIL +cycles missing or above %0d", MAX_BITS);
            $finish;
        end
        for (i = 0; i < CHAINS; i = i + 1) begin
            state[i]    = 32'h9e3779b9 ^ (i * 32'h01000193);
            expected[i] = -1;
            if ($value$plusargs($sformatf("length%0d=%%d", i), length)) begin
                expected[i] = length;
            end
        end

        // scan_in changes on the falling edge, and scan_out is read just
        // before, so a bit sent at cycle t comes back at cycle t + length.
        scan_in = {CHAINS{1'b0}};
        for (t = 0; t < cycles; t = t + 1) begin
            @(negedge clk);
            received[t] = scan_out;
            for (i = 0; i < CHAINS; i = i + 1) begin
                state[i]   = next_state(state[i]);
                scan_in[i] = state[i][16];
            end
            sent[t] = scan_in;
        end
        report;
        $finish;
    end

    // ------------------------------------------------------------------------
    // Lag of each chain
    // ------------------------------------------------------------------------

    // The lag is the smallest delay d at which every bit received from
    // cycle d on equals the bit sent d cycles before.
    function integer lag_fits(input integer chain, input integer lag);
        integer k;
        begin
            lag_fits = 1;
            k        = lag;
            while (lag_fits && k < cycles) begin
                lag_fits = received[k][chain] === sent[k - lag][chain];
                k        = k + 1;
            end
        end
    endfunction

    task report;
        integer chain;
        integer lag;
        integer found;
        integer failures;
        begin
            failures = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                found = -1;
                for (lag = 0; lag <= cycles - MIN_MATCH && found < 0; lag = lag + 1) begin
                    if (lag_fits(chain, lag)) begin
                        found = lag;
                    end
                end
                if (found >= 0 && found == expected[chain]) begin
                    $display("chain %0d  traced %0d  shifted %0d  compared %0d bits  ok", chain, expected[chain], found, cycles - found);
                end else begin
                    $display("chain %0d  traced %0d  shifted %0d  compared 0 bits  MISMATCH", chain, expected[chain], found);
                    failures = failures + 1;
                end
            end
            if (failures == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d chains", failures);
            end
        end
    endtask

endmodule
