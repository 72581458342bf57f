// Register port on reg_clk. A request is passed to csr as a held level with
// its fields, and the acknowledge level comes back through a synchronizer.
// The core's reset state is synchronized too: a transfer that sees it at any
// time up to three cycles after the acknowledge completes with reg_err, and a
// new transfer does not start while it shows reset.
`default_nettype none

module reg_port (
    input  wire         clk,
    input  wire         reg_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,

    // pins
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire  [15:0] reg_addr,
    input  wire  [31:0] reg_wdata,
    output wire         reg_ack,
    output logic [31:0] reg_rdata,
    output wire         reg_err,

    // to and from csr
    output logic        req_level,
    output logic        req_we,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  wire         ack_level,
    input  wire  [31:0] ack_rdata,
    input  wire         ack_err,
    input  wire         core_in_reset
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT_ACK,
        SETTLE,
        RESPOND,
        DRAIN
    } state_t;

    logic       rst_n_sync;
    logic [1:0] rst_stage;
    logic       rst;
    state_t     state;
    logic [1:0] settle_count;
    logic       ack_sync;
    logic       core_reset_sync;
    logic       reset_starts;
    logic       req_seen_low;
    logic       ack_out;
    logic       err_out;
    logic       request_starts;
    logic       answer_loads;
    logic       answer_clears;
    logic       request_clk;
    logic       answer_clk;

    // reset
    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_sync)
    );

    // Two plain flops carry the reset to every flop of the port in the same
    // cycle. They have no reset of their own because they are the reset.
    always_ff @(posedge clk) begin
        rst_stage <= {rst_stage[0], ~rst_n_sync};
    end

    assign rst = rst_stage[1];

    // synchronizers
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (ack_level),
        .q   (ack_sync)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_in_reset),
        .q   (core_reset_sync)
    );

    // A request that is high in the first cycle of the reset is ignored until
    // it falls. We clear only on that cycle, not for the whole reset, so a
    // request raised while rst still lags the release is served.
    assign reset_starts = ~rst_n_sync & ~rst_stage[0];

    always_ff @(posedge clk) begin
        if (reset_starts && reg_req) begin
            req_seen_low <= 1'b0;
        end else if (!reg_req) begin
            req_seen_low <= 1'b1;
        end
    end

    // handshake
    // No access starts once the reset is seen, so a request that rises as the
    // reset arrives cannot run in the cycles before the reset reaches the port.
    assign request_starts = (state == IDLE) & reg_req & req_seen_low & ~core_reset_sync & rst_n_sync;
    assign answer_loads = (state == WAIT_ACK) & (ack_sync | core_reset_sync);
    assign answer_clears = (state == SETTLE) & core_reset_sync;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            settle_count <= 2'd0;
            req_level <= 1'b0;
            ack_out <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_starts) begin
                        req_level <= 1'b1;
                        state <= WAIT_ACK;
                    end
                end

                // csr never answers a request that was open across a core
                // reset, so the reset state ends the wait as well. SETTLE then
                // turns the answer into an error, which relies on the core
                // reset lasting longer than the three SETTLE cycles.
                WAIT_ACK: begin
                    if (answer_loads) begin
                        settle_count <= 2'd2;
                        state <= SETTLE;
                    end
                end

                // A core reset that cleared the access just after the
                // acknowledge reaches core_reset_sync within these cycles
                SETTLE: begin
                    if (settle_count == 2'd0) begin
                        ack_out <= 1'b1;
                        state <= RESPOND;
                    end else begin
                        settle_count <= settle_count - 2'd1;
                    end
                end

                RESPOND: begin
                    if (!reg_req) begin
                        req_level <= 1'b0;
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (!ack_sync) begin
                        ack_out <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Request fields and answer, each behind a gate that is their only load
    // enable. The gates run on this port's clock, which is clk in test_mode.
    clock_gate u_cg_request (
        .clk     (clk),
        .en      (request_starts | rst),
        .test_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (rst) begin
            req_we <= 1'b0;
            req_addr <= 16'd0;
            req_wdata <= 32'd0;
        end else begin
            req_we <= reg_we;
            req_addr <= reg_addr;
            req_wdata <= reg_wdata;
        end
    end

    clock_gate u_cg_answer (
        .clk     (clk),
        .en      (answer_loads | answer_clears | rst),
        .test_en (scan_en),
        .gclk    (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        if (rst) begin
            reg_rdata <= 32'd0;
            err_out <= 1'b0;
        end else if (answer_clears) begin
            reg_rdata <= 32'd0;
            err_out <= 1'b1;
        end else begin
            reg_rdata <= ack_rdata;
            err_out <= ack_err;
        end
    end

    // Both drop as soon as the port's reset asserts, ahead of the pipeline
    assign reg_ack = ack_out & rst_n_sync;
    assign reg_err = err_out & ack_out & rst_n_sync;

endmodule

`default_nettype wire
