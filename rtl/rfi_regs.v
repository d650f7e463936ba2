// ============================================================================
// rfi_regs.v  register port, clock crossing and register file
// ============================================================================

module rfi_regs (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output wire [31:0] reg_rdata,
    output reg         cfg_enable,
    output reg         cfg_restart,
    input  wire        restart_taken,
    output wire [7:0]  cfg_k,
    output wire [7:0]  cfg_step_m,
    output wire [7:0]  cfg_step_s,
    output wire [7:0]  cfg_w_prev,
    output wire [7:0]  cfg_w_next,
    output reg  [2:0]  cfg_tile_len,
    input  wire        set_length_error,
    input  wire        set_masked_seen
);

    localparam [7:0]  ADDR_CTRL     = 8'h00;
    localparam [7:0]  ADDR_THRESH_K = 8'h04;
    localparam [7:0]  ADDR_WEIGHTS  = 8'h08;
    localparam [7:0]  ADDR_TILE_LEN = 8'h0c;
    localparam [7:0]  ADDR_STATUS   = 8'h10;
    localparam [7:0]  ADDR_ID       = 8'h14;
    localparam [31:0] ID_VALUE      = 32'h52464901;

    // Every clock gate also opens during its domain's reset. A reset net
    // that starts low never toggles in simulation, and the gated flip-flops
    // would keep their start values without a clock edge.
    wire reg_resetting = ~reg_rst_n;
    wire resetting     = ~rst_n;

    // ========================================================================
    // reg_clk side
    // ========================================================================

    reg        request;
    reg        request_sent;
    reg        access_we;
    reg [7:0]  access_addr;
    reg [23:0] access_wdata;
    wire       ack_seen;
    wire       clk_running;
    wire       start;
    wire       ack_set;
    wire       access_clk;
    wire       rdata_clk;
    reg        acknowledge;
    reg [24:0] rdata_hold;
    reg [24:0] read_data;

    // A new access waits until the clk side has dropped its acknowledge
    assign start   = request & ~request_sent & ~reg_ack & ~ack_seen;
    assign ack_set = request_sent & ack_seen & request & clk_running;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            request <= 1'b0;
        else
            request <= reg_req;
    end

    // Request level toward clk, dropped once the acknowledge is seen
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            request_sent <= 1'b0;
        else if (start)
            request_sent <= 1'b1;
        else if (ack_seen)
            request_sent <= 1'b0;
    end

    // Acknowledge held until reg_req falls
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            reg_ack <= 1'b0;
        else if (ack_set)
            reg_ack <= 1'b1;
        else if (!request)
            reg_ack <= 1'b0;
    end

    // Access fields, held while the request is out
    rfi_clock_gate u_access_gate (
        .clk     (reg_clk),
        .enable  (start | reg_resetting),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    always @(posedge access_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            access_we    <= 1'b0;
            access_addr  <= 8'd0;
            access_wdata <= 24'd0;
        end else begin
            access_we    <= reg_we;
            access_addr  <= reg_addr;
            access_wdata <= reg_wdata[23:0];
        end
    end

    // Read data, stable in clk while the acknowledge is up
    rfi_clock_gate u_rdata_gate (
        .clk     (reg_clk),
        .enable  (ack_set | reg_resetting),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
    );

    always @(posedge rdata_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            read_data <= 25'd0;
        else
            read_data <= rdata_hold;
    end

    assign reg_rdata = {ID_VALUE[31:24] & {8{read_data[24]}}, read_data[23:0]};

    // Crossings into reg_clk
    rfi_sync u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (acknowledge),
        .q     (ack_seen)
    );

    // Cleared at once by the clk-domain reset, so no acknowledge rises
    // while that domain is in reset
    rfi_reset_sync u_running_sync (
        .clk       (reg_clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (clk_running)
    );

    // ========================================================================
    // clk side: handshake
    // ========================================================================

    wire       request_seen;
    reg        busy;
    reg  [1:0] settle;
    reg        commit;
    reg        cap_we;
    reg  [7:0] cap_addr;
    reg [23:0] cap_wdata;
    wire       capture;
    wire       decide;
    wire       capture_clk;

    rfi_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_sent),
        .q     (request_seen)
    );

    assign capture = request_seen & ~busy & ~commit & ~acknowledge;
    assign decide  = busy & (settle == 2'd2);

    // The fields are copied on the first cycle of the request, and the
    // access is performed only if the request is still up three cycles
    // later. A reg_rst_n that clears the fields mid-copy also drops the
    // request within that time, so a half-cleared access is never performed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy   <= 1'b0;
            settle <= 2'd0;
        end else if (capture) begin
            busy   <= 1'b1;
            settle <= 2'd0;
        end else if (decide) begin
            busy   <= 1'b0;
        end else if (busy) begin
            settle <= settle + 2'd1;
        end
    end

    rfi_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture | resetting),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_we    <= 1'b0;
            cap_addr  <= 8'd0;
            cap_wdata <= 24'd0;
        end else begin
            cap_we    <= access_we;
            cap_addr  <= access_addr;
            cap_wdata <= access_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else if (commit)
            acknowledge <= 1'b1;
        else if (!request_seen)
            acknowledge <= 1'b0;
    end

    // ========================================================================
    // clk side: access strobes
    // ========================================================================

    wire perform = decide & request_seen;
    reg  write_ctrl;
    reg  write_thresh_k;
    reg  write_weights;
    reg  write_tile_len;
    reg  status_read_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit            <= 1'b0;
            write_ctrl        <= 1'b0;
            write_thresh_k    <= 1'b0;
            write_weights     <= 1'b0;
            write_tile_len    <= 1'b0;
            status_read_clear <= 1'b0;
        end else begin
            commit            <= perform;
            write_ctrl        <= perform & cap_we & (cap_addr == ADDR_CTRL);
            write_thresh_k    <= perform & cap_we & (cap_addr == ADDR_THRESH_K);
            write_weights     <= perform & cap_we & (cap_addr == ADDR_WEIGHTS);
            write_tile_len    <= perform & cap_we & (cap_addr == ADDR_TILE_LEN);
            status_read_clear <= perform & ~cap_we & (cap_addr == ADDR_STATUS);
        end
    end

    // ========================================================================
    // clk side: register file
    // ========================================================================

    reg  [23:0] thresh_k;
    reg  [15:0] weights;
    reg  [2:0]  status;
    wire        tile_len_valid;
    wire        tile_len_rejected;
    wire        thresh_clk;
    wire        weights_clk;

    assign tile_len_valid    = (cap_wdata[2:0] == 3'd3) | (cap_wdata[2:0] == 3'd4);
    assign tile_len_rejected = write_tile_len & ~tile_len_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable   <= 1'b0;
            cfg_tile_len <= 3'd4;
        end else begin
            if (write_ctrl)
                cfg_enable <= cap_wdata[0];
            if (write_tile_len & tile_len_valid)
                cfg_tile_len <= cap_wdata[2:0];
        end
    end

    // A restart written together with restart_taken stays pending
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_restart <= 1'b0;
        else if (write_ctrl & cap_wdata[1])
            cfg_restart <= 1'b1;
        else if (restart_taken)
            cfg_restart <= 1'b0;
    end

    rfi_clock_gate u_thresh_gate (
        .clk     (clk),
        .enable  (write_thresh_k | resetting),
        .scan_en (scan_en),
        .gclk    (thresh_clk)
    );

    always @(posedge thresh_clk or negedge rst_n) begin
        if (!rst_n)
            thresh_k <= {8'h08, 8'h10, 8'h30};
        else
            thresh_k <= cap_wdata[23:0];
    end

    rfi_clock_gate u_weights_gate (
        .clk     (clk),
        .enable  (write_weights | resetting),
        .scan_en (scan_en),
        .gclk    (weights_clk)
    );

    always @(posedge weights_clk or negedge rst_n) begin
        if (!rst_n)
            weights <= {8'h40, 8'h40};
        else
            weights <= cap_wdata[15:0];
    end

    // Sticky status, a set in the clearing cycle wins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 3'd0;
        end else begin
            status[0] <= (status[0] & ~status_read_clear) | set_length_error;
            status[1] <= (status[1] & ~status_read_clear) | tile_len_rejected;
            status[2] <= (status[2] & ~status_read_clear) | set_masked_seen;
        end
    end

    assign cfg_k      = thresh_k[7:0];
    assign cfg_step_m = thresh_k[15:8];
    assign cfg_step_s = thresh_k[23:16];
    assign cfg_w_prev = weights[7:0];
    assign cfg_w_next = weights[15:8];

    // ========================================================================
    // clk side: read data
    // ========================================================================

    reg  [31:0] read_value;
    wire        hold_clk;

    always @(*) begin
        case (cap_addr)
            ADDR_CTRL:     read_value = {30'd0, cfg_restart, cfg_enable};
            ADDR_THRESH_K: read_value = {8'd0, thresh_k};
            ADDR_WEIGHTS:  read_value = {16'd0, weights};
            ADDR_TILE_LEN: read_value = {29'd0, cfg_tile_len};
            ADDR_STATUS:   read_value = {29'd0, status};
            ADDR_ID:       read_value = ID_VALUE;
            default:       read_value = 32'd0;
        endcase
    end

    rfi_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (commit | resetting),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    // Loaded in the cycle that applies the access, so a STATUS read returns
    // exactly the bits that it clears. Only ID has bits above 23, so one
    // flip-flop (bit 24) stands for all of its upper byte.
    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            rdata_hold <= 25'd0;
        else if (cap_we)
            rdata_hold <= 25'd0;
        else
            rdata_hold <= {|read_value[31:24], read_value[23:0]};
    end

endmodule
