// Scan shift through every chain of the netlist, in test mode at 100 MHz
`timescale 1ns/1ps
`default_nettype none

module scan_top;

    localparam int CHAINS = 16;

    // Both clocks at 10 ns; in test mode the register port runs on clk
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    always #5.0 clk = ~clk;

    initial begin
        #2.37;
        forever #5.0 reg_clk = ~reg_clk;
    end

    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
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

    tavistock dut (
        .clk(clk),
        .rst_n(1'b1),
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
        .reg_rst_n(1'b1),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(16'h0),
        .reg_wdata(32'h0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_err(reg_err),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Chain lengths and polarities, traced from the netlist
    int length [CHAINS];
    bit invert [CHAINS];
    int longest = 0;

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            int value;
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c])
                || !$value$plusargs($sformatf("chain_invert_%0d=%%d", c), value)
                || length[c] < 1) begin
                $error("chain %0d: length or polarity not given", c);
                $finish;
            end
            invert[c] = value[0];
            if (length[c] > longest) begin
                longest = length[c];
            end
        end
    end

    // Each chain gets its own pseudo-random stream, shifted in on the falling
    // edge; bit k comes out after the falling edge k + length
    logic [15:0] lfsr [CHAINS];
    bit sent [CHAINS][$];
    int cycle = 0;
    int total;
    int checked [CHAINS];
    int errors [CHAINS];

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1F35);
            checked[c] = 0;
            errors[c] = 0;
        end
    end

    always @(negedge clk) begin
        if (total > 0) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (cycle >= length[c]) begin
                    logic expected;
                    expected = sent[c][cycle - length[c]] ^ invert[c];
                    checked[c]++;
                    if (scan_out[c] !== expected) begin
                        errors[c]++;
                        if (errors[c] <= 3) begin
                            $display("ERROR chain %0d, shift %0d: scan_out %b, expected %b (bit %0d in)", c, cycle,
                                     scan_out[c], expected, cycle - length[c]);
                        end
                    end
                end
                lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
                scan_in[c] <= lfsr[c][0];
                sent[c].push_back(lfsr[c][0]);
            end
            cycle++;
        end
    end

    // Every flop sees both values: twice the longest chain is shifted through
    initial begin
        total = 0;
        #1;
        total = 2 * longest + 16;
        wait (cycle == total);
        begin
            int failed = 0;
            int bits = 0;
            for (int c = 0; c < CHAINS; c++) begin
                bits += checked[c];
                if (errors[c] > 0 || checked[c] < length[c]) begin
                    failed++;
                    $display("chain %0d: %0d flops, %0d of %0d bits wrong", c, length[c], errors[c], checked[c]);
                end
            end
            if (failed > 0) begin
                $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
            end
            else begin
                $display("SCAN PASS: %0d chains, %0d bits checked at scan_out, longest chain %0d", CHAINS, bits, longest);
            end
        end
        $finish;
    end

endmodule

`default_nettype wire
