// Four-state reset check: from an unknown start, both resets at their minimum lengths, then no unknown control output
`timescale 1ns/1ps
`default_nettype none

module xcheck_top;

    localparam real CORE_RESET_NS = 50.0;
    localparam real REGISTER_RESET_NS = 60.0;
    localparam real WATCH_NS = 400.0;

    // Clocks, the register clock on an odd phase as in the main testbench
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #2.37;
        forever #5.0 reg_clk = ~reg_clk;
    end

    // Inputs are held idle and known; the state inside starts unknown
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    wire desc_ready;
    wire src_ready;
    wire fwin_ready;
    wire bwin_ready;
    wire anc_ready;
    wire res_valid;
    wire [63:0] res_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire reg_err;
    wire [15:0] scan_out;

    tavistock dut (
        .clk(clk),
        .rst_n(rst_n),
        .desc_valid(1'b0),
        .desc_ready(desc_ready),
        .desc_data(128'h0),
        .src_valid(1'b0),
        .src_ready(src_ready),
        .src_data(64'h0),
        .fwin_valid(1'b0),
        .fwin_ready(fwin_ready),
        .fwin_data(128'h0),
        .bwin_valid(1'b0),
        .bwin_ready(bwin_ready),
        .bwin_data(128'h0),
        .anc_valid(1'b0),
        .anc_ready(anc_ready),
        .anc_data(128'h0),
        .res_valid(res_valid),
        .res_ready(1'b0),
        .res_data(res_data),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(16'h0),
        .reg_wdata(32'h0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_err(reg_err),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(16'h0),
        .scan_out(scan_out)
    );

    // Control outputs, named in the same order
    wire [0:7] controls = {desc_ready, src_ready, fwin_ready, bwin_ready, anc_ready, res_valid, reg_ack, reg_err};
    string names [8] = '{"desc_ready", "src_ready", "fwin_ready", "bwin_ready", "anc_ready", "res_valid", "reg_ack", "reg_err"};

    int errors = 0;
    int samples = 0;
    logic watching = 1'b0;

    task automatic sample(string clock);
        if (!watching) begin
            return;
        end
        samples++;
        for (int i = 0; i < 8; i++) begin
            if ($isunknown(controls[i])) begin
                errors++;
                if (errors <= 20) begin
                    $display("ERROR at %0.3f ns (%s): %s is %b after reset", $realtime, clock, names[i], controls[i]);
                end
            end
        end
    endtask

    // Sampled midway between edges of each clock
    always @(negedge clk) sample("clk");
    always @(negedge reg_clk) sample("reg_clk");

    initial begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        #(REGISTER_RESET_NS - CORE_RESET_NS);
        reg_rst_n = 1'b1;
        watching = 1'b1;
        sample("release");
        #(WATCH_NS);
        if (samples == 0) begin
            $error("no samples taken");
        end
        else if (errors > 0) begin
            $error("XCHECK FAIL: %0d unknown control outputs in %0d samples", errors, samples);
        end
        else begin
            $display("XCHECK PASS: %0d samples from %0.1f ns to %0.1f ns, every control output known", samples,
                     REGISTER_RESET_NS, $realtime);
        end
        $finish;
    end

endmodule

`default_nettype wire
