// fakeregfile_64x64 two-port with the memory BIST port and its compare
`default_nettype none

module rf_64x64 (
    input  wire        clk,
    input  wire        bist_clk,
    input  wire        rst,

    // write port
    input  wire        we,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,

    // read port
    input  wire        re,
    input  wire [5:0]  raddr,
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

    logic        bist_in_range;
    logic        bist_read_counts;
    logic        macro_wen;
    logic [5:0]  macro_waddr;
    logic [63:0] macro_wdata;
    logic        macro_ren;
    logic [5:0]  macro_raddr;
    logic [63:0] macro_rdata;
    logic        mismatch;

    // The macro holds 64 words, so the upper BIST addresses are skipped
    assign bist_in_range = (bist_addr[7:6] == 2'b00);

    // port select
    assign macro_wen = bist_mode ? (bist_ce & bist_we & bist_in_range) : we;
    assign macro_waddr = bist_mode ? bist_addr[5:0] : waddr;
    assign macro_wdata = bist_mode ? {64{bist_bit}} : wdata;
    assign macro_ren = bist_mode ? (bist_ce & ~bist_we & bist_in_range) : re;
    assign macro_raddr = bist_mode ? bist_addr[5:0] : raddr;

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (macro_rdata)
    );

    assign rdata = macro_rdata;

    // Every bit holds the same value in March C-, so the word compare
    // reduces to all ones or all zeros and bist_expect drives only a select.
    assign mismatch = bist_expect ? ~(&macro_rdata) : (|macro_rdata);

    // A skipped read leaves stale data on the macro output, so its check is dropped
    always_ff @(posedge bist_clk) begin
        if (rst) begin
            bist_read_counts <= 1'b0;
        end else begin
            bist_read_counts <= bist_in_range;
        end
    end

    // sticky fail
    always_ff @(posedge bist_clk) begin
        if (rst) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_check && bist_read_counts && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule

`default_nettype wire
