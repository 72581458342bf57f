// fakeram_256x64 with the memory BIST port and its compare
`default_nettype none

module sram_256x64 (
    input  wire        clk,
    input  wire        bist_clk,
    input  wire        rst,

    // functional port
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,

    // BIST bus
    input  wire        bist_mode,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire        bist_bit,
    input  wire        bist_check,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output logic       bist_fail
);

    logic        macro_ce;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [63:0] macro_wdata;
    logic [63:0] macro_rdata;
    logic        mismatch;

    // port select
    assign macro_ce = bist_mode ? bist_ce : ce;
    assign macro_we = bist_mode ? bist_we : we;
    assign macro_addr = bist_mode ? bist_addr : addr;
    assign macro_wdata = bist_mode ? {64{bist_bit}} : wdata;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (macro_rdata)
    );

    assign rdata = macro_rdata;

    // Every bit holds the same value in March C-, so the word compare
    // reduces to all ones or all zeros and bist_expect drives only a select.
    assign mismatch = bist_expect ? ~(&macro_rdata) : (|macro_rdata);

    // sticky fail
    always_ff @(posedge bist_clk) begin
        if (rst) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_check && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule

`default_nettype wire
