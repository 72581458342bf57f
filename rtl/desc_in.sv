// One-entry descriptor buffer and field decode
`default_nettype none

module desc_in (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          bist_go,
    input  wire          bist_busy,

    // descriptor stream
    input  wire          desc_valid,
    output wire          desc_ready,
    // Bits 127 to 122 are reserved and never stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [127:0] desc_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // from and to mb_seq
    input  wire          accept_ok,
    input  wire          take,
    output logic         full,
    output wire          loading,

    // held descriptor
    output logic [10:0]  f0_x,
    output logic [8:0]   f0_y,
    output logic [10:0]  f1_x,
    output logic [8:0]   f1_y,
    output logic [10:0]  b0_x,
    output logic [8:0]   b0_y,
    output logic [10:0]  b1_x,
    output logic [8:0]   b1_y,
    output logic [10:0]  pf_x,
    output logic [8:0]   pf_y,
    output logic [10:0]  pb_x,
    output logic [8:0]   pb_y,
    output logic         field_start,
    output logic         param_set
);

    // A BIST start is accepted only while the block is idle, and the cycle
    // of bist_go is closed as well, so no descriptor is held across BIST.
    assign desc_ready = accept_ok & ~full & ~bist_go & ~bist_busy & ~rst;
    assign loading = desc_valid & desc_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            full <= 1'b0;
        end else if (loading) begin
            full <= 1'b1;
        end else if (take) begin
            full <= 1'b0;
        end
    end

    // held fields, loaded on every edge that the gate lets through
    logic held_clk;

    clock_gate u_cg_held (
        .clk     (clk),
        .en      (loading | rst),
        .test_en (scan_en),
        .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (rst) begin
            f0_x <= '0;
            f0_y <= '0;
            f1_x <= '0;
            f1_y <= '0;
            b0_x <= '0;
            b0_y <= '0;
            b1_x <= '0;
            b1_y <= '0;
            pf_x <= '0;
            pf_y <= '0;
            pb_x <= '0;
            pb_y <= '0;
            field_start <= 1'b0;
            param_set <= 1'b0;
        end else begin
            f0_x <= desc_data[10:0];
            f0_y <= desc_data[19:11];
            f1_x <= desc_data[30:20];
            f1_y <= desc_data[39:31];
            b0_x <= desc_data[50:40];
            b0_y <= desc_data[59:51];
            b1_x <= desc_data[70:60];
            b1_y <= desc_data[79:71];
            pf_x <= desc_data[90:80];
            pf_y <= desc_data[99:91];
            pb_x <= desc_data[110:100];
            pb_y <= desc_data[119:111];
            field_start <= desc_data[120];
            param_set <= desc_data[121];
        end
    end

endmodule

`default_nettype wire
