// Tavistock-MD top level: resets, root clock gates, macro wrappers and units
`default_nettype none

module tavistock #(
    parameter int LANES = 8
) (
    input  wire          clk,
    input  wire          rst_n,

    // descriptor stream
    input  wire          desc_valid,
    output wire          desc_ready,
    input  wire  [127:0] desc_data,

    // source stream
    input  wire          src_valid,
    output wire          src_ready,
    input  wire  [63:0]  src_data,

    // window fill streams
    input  wire          fwin_valid,
    output wire          fwin_ready,
    input  wire  [127:0] fwin_data,
    input  wire          bwin_valid,
    output wire          bwin_ready,
    input  wire  [127:0] bwin_data,

    // anchor stream
    input  wire          anc_valid,
    output wire          anc_ready,
    input  wire  [127:0] anc_data,

    // result stream
    output wire          res_valid,
    input  wire          res_ready,
    output wire  [63:0]  res_data,

    // register port
    input  wire          reg_clk,
    input  wire          reg_rst_n,
    input  wire          reg_req,
    input  wire          reg_we,
    input  wire  [15:0]  reg_addr,
    input  wire  [31:0]  reg_wdata,
    output wire          reg_ack,
    output wire  [31:0]  reg_rdata,
    output wire          reg_err,

    // test
    input  wire          scan_en,
    input  wire          test_mode,
    // The chains are stitched after placement, so the scan pins stay open here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire  [15:0]  scan_out
);

    assign scan_out = 16'd0;

    // Resets and the register clock
    logic rst_n_sync;
    logic rst;
    logic reg_clock;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_sync)
    );

    assign rst = ~rst_n_sync;

    clock_mux u_reg_clk_mux (
        .clk0    (reg_clk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (reg_clock)
    );

    // Root clock gates
    logic en_fpipe;
    logic en_bpipe;
    logic en_score;
    logic en_rank;
    logic en_direct;
    logic en_fill;
    logic en_source;
    logic en_bist;
    logic gclk_fpipe;
    logic gclk_bpipe;
    logic gclk_score;
    logic gclk_rank;
    logic gclk_direct;
    logic gclk_fill;
    logic gclk_source;
    logic gclk_bist;
    logic rank_was_open;
    logic direct_was_open;
    logic fill_was_open;
    logic source_was_open;
    logic bist_go;
    logic bist_busy;

    // mbist needs its clock in the cycle of bist_go, when it takes the start
    assign en_bist = bist_go | bist_busy;

    clock_gate u_cg_fpipe (
        .clk     (clk),
        .en      (en_fpipe | rst),
        .test_en (scan_en),
        .gclk    (gclk_fpipe)
    );

    clock_gate u_cg_bpipe (
        .clk     (clk),
        .en      (en_bpipe | rst),
        .test_en (scan_en),
        .gclk    (gclk_bpipe)
    );

    clock_gate u_cg_score (
        .clk     (clk),
        .en      (en_score | rst),
        .test_en (scan_en),
        .gclk    (gclk_score)
    );

    clock_gate u_cg_rank (
        .clk     (clk),
        .en      (en_rank | rst),
        .test_en (scan_en),
        .gclk    (gclk_rank)
    );

    clock_gate u_cg_direct (
        .clk     (clk),
        .en      (en_direct | rst),
        .test_en (scan_en),
        .gclk    (gclk_direct)
    );

    clock_gate u_cg_fill (
        .clk     (clk),
        .en      (en_fill | rst),
        .test_en (scan_en),
        .gclk    (gclk_fill)
    );

    clock_gate u_cg_source (
        .clk     (clk),
        .en      (en_source | rst),
        .test_en (scan_en),
        .gclk    (gclk_source)
    );

    clock_gate u_cg_bist (
        .clk     (clk),
        .en      (en_bist | rst),
        .test_en (scan_en),
        .gclk    (gclk_bist)
    );

    // Memory BIST bus
    logic        bist_mode;
    logic        bist_ce;
    logic        bist_we;
    logic [7:0]  bist_addr;
    logic        bist_bit;
    logic        bist_check;
    logic        bist_expect;
    logic        bist_clear;
    logic        bist_done;
    logic [10:0] macro_fail;
    logic [10:0] bist_fail;

    mbist u_mbist (
        .clk         (gclk_bist),
        .rst         (rst),
        .start       (bist_go),
        .busy        (bist_busy),
        .done        (bist_done),
        .macro_fail  (macro_fail),
        .fail        (bist_fail),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear)
    );

    // Window wrappers
    logic        fw_p0e_ce;
    logic        fw_p0e_we;
    logic [7:0]  fw_p0e_addr;
    logic [63:0] fw_p0e_wdata;
    logic [63:0] fw_p0e_rdata;
    logic        fw_p0o_ce;
    logic        fw_p0o_we;
    logic [7:0]  fw_p0o_addr;
    logic [63:0] fw_p0o_wdata;
    logic [63:0] fw_p0o_rdata;
    logic        fw_p1e_ce;
    logic        fw_p1e_we;
    logic [7:0]  fw_p1e_addr;
    logic [63:0] fw_p1e_wdata;
    logic [63:0] fw_p1e_rdata;
    logic        fw_p1o_ce;
    logic        fw_p1o_we;
    logic [7:0]  fw_p1o_addr;
    logic [63:0] fw_p1o_wdata;
    logic [63:0] fw_p1o_rdata;
    logic        bw_p0e_ce;
    logic        bw_p0e_we;
    logic [7:0]  bw_p0e_addr;
    logic [63:0] bw_p0e_wdata;
    logic [63:0] bw_p0e_rdata;
    logic        bw_p0o_ce;
    logic        bw_p0o_we;
    logic [7:0]  bw_p0o_addr;
    logic [63:0] bw_p0o_wdata;
    logic [63:0] bw_p0o_rdata;
    logic        bw_p1e_ce;
    logic        bw_p1e_we;
    logic [7:0]  bw_p1e_addr;
    logic [63:0] bw_p1e_wdata;
    logic [63:0] bw_p1e_rdata;
    logic        bw_p1o_ce;
    logic        bw_p1o_we;
    logic [7:0]  bw_p1o_addr;
    logic [63:0] bw_p1o_wdata;
    logic [63:0] bw_p1o_rdata;

    sram_256x64 u_fwin_p0_even (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (fw_p0e_ce),
        .we          (fw_p0e_we),
        .addr        (fw_p0e_addr),
        .wdata       (fw_p0e_wdata),
        .rdata       (fw_p0e_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[0])
    );

    sram_256x64 u_fwin_p0_odd (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (fw_p0o_ce),
        .we          (fw_p0o_we),
        .addr        (fw_p0o_addr),
        .wdata       (fw_p0o_wdata),
        .rdata       (fw_p0o_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[1])
    );

    sram_256x64 u_fwin_p1_even (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (fw_p1e_ce),
        .we          (fw_p1e_we),
        .addr        (fw_p1e_addr),
        .wdata       (fw_p1e_wdata),
        .rdata       (fw_p1e_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[2])
    );

    sram_256x64 u_fwin_p1_odd (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (fw_p1o_ce),
        .we          (fw_p1o_we),
        .addr        (fw_p1o_addr),
        .wdata       (fw_p1o_wdata),
        .rdata       (fw_p1o_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[3])
    );

    sram_256x64 u_bwin_p0_even (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (bw_p0e_ce),
        .we          (bw_p0e_we),
        .addr        (bw_p0e_addr),
        .wdata       (bw_p0e_wdata),
        .rdata       (bw_p0e_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[4])
    );

    sram_256x64 u_bwin_p0_odd (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (bw_p0o_ce),
        .we          (bw_p0o_we),
        .addr        (bw_p0o_addr),
        .wdata       (bw_p0o_wdata),
        .rdata       (bw_p0o_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[5])
    );

    sram_256x64 u_bwin_p1_even (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (bw_p1e_ce),
        .we          (bw_p1e_we),
        .addr        (bw_p1e_addr),
        .wdata       (bw_p1e_wdata),
        .rdata       (bw_p1e_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[6])
    );

    sram_256x64 u_bwin_p1_odd (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (bw_p1o_ce),
        .we          (bw_p1o_we),
        .addr        (bw_p1o_addr),
        .wdata       (bw_p1o_wdata),
        .rdata       (bw_p1o_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[7])
    );

    // Anchor and source wrappers
    logic         a0_ce;
    logic         a0_we;
    logic [7:0]   a0_addr;
    logic [127:0] a0_wdata;
    logic [127:0] a0_rdata;
    logic         a1_ce;
    logic         a1_we;
    logic [7:0]   a1_addr;
    logic [127:0] a1_wdata;
    logic [127:0] a1_rdata;
    logic         src_m_we;
    logic [5:0]   src_m_waddr;
    logic [63:0]  src_m_wdata;
    logic         src_m_re;
    logic [5:0]   src_m_raddr;
    logic [63:0]  src_m_rdata;

    sram_256x128 u_anchor_0 (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (a0_ce),
        .we          (a0_we),
        .addr        (a0_addr),
        .wdata       (a0_wdata),
        .rdata       (a0_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[8])
    );

    sram_256x128 u_anchor_1 (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .ce          (a1_ce),
        .we          (a1_we),
        .addr        (a1_addr),
        .wdata       (a1_wdata),
        .rdata       (a1_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[9])
    );

    rf_64x64 u_src (
        .clk         (clk),
        .bist_clk    (gclk_bist),
        .rst         (rst),
        .we          (src_m_we),
        .waddr       (src_m_waddr),
        .wdata       (src_m_wdata),
        .re          (src_m_re),
        .raddr       (src_m_raddr),
        .rdata       (src_m_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_bit    (bist_bit),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (macro_fail[10])
    );

    // Registers
    logic        req_level;
    logic        req_we;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        ack_level;
    logic [31:0] ack_rdata;
    logic        ack_err;
    logic        idle;
    logic        pkt_sent;
    logic [6:0]  width_mb;
    logic [6:0]  height_mb;
    logic        set0_field_pol;
    logic [7:0]  set0_bfraction;
    logic [7:0]  set0_lambda;
    logic        set0_ic_f0_en;
    logic [7:0]  set0_ic_f0_scale;
    logic [15:0] set0_ic_f0_offset;
    logic        set0_ic_f1_en;
    logic [7:0]  set0_ic_f1_scale;
    logic [15:0] set0_ic_f1_offset;
    logic        set0_ic_b0_en;
    logic [7:0]  set0_ic_b0_scale;
    logic [15:0] set0_ic_b0_offset;
    logic        set0_ic_b1_en;
    logic [7:0]  set0_ic_b1_scale;
    logic [15:0] set0_ic_b1_offset;
    logic        set1_field_pol;
    logic [7:0]  set1_bfraction;
    logic [7:0]  set1_lambda;
    logic        set1_ic_f0_en;
    logic [7:0]  set1_ic_f0_scale;
    logic [15:0] set1_ic_f0_offset;
    logic        set1_ic_f1_en;
    logic [7:0]  set1_ic_f1_scale;
    logic [15:0] set1_ic_f1_offset;
    logic        set1_ic_b0_en;
    logic [7:0]  set1_ic_b0_scale;
    logic [15:0] set1_ic_b0_offset;
    logic        set1_ic_b1_en;
    logic [7:0]  set1_ic_b1_scale;
    logic [15:0] set1_ic_b1_offset;

    reg_port u_reg_port (
        .clk           (reg_clock),
        .reg_rst_n     (reg_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_err       (reg_err),
        .req_level     (req_level),
        .req_we        (req_we),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .ack_level     (ack_level),
        .ack_rdata     (ack_rdata),
        .ack_err       (ack_err),
        .core_in_reset (rst)
    );

    csr u_csr (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .req_level         (req_level),
        .req_we            (req_we),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .ack_level         (ack_level),
        .ack_rdata         (ack_rdata),
        .ack_err           (ack_err),
        .idle              (idle),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .pkt_sent          (pkt_sent),
        .bist_go           (bist_go),
        .width_mb          (width_mb),
        .height_mb         (height_mb),
        .set0_field_pol    (set0_field_pol),
        .set0_bfraction    (set0_bfraction),
        .set0_lambda       (set0_lambda),
        .set0_ic_f0_en     (set0_ic_f0_en),
        .set0_ic_f0_scale  (set0_ic_f0_scale),
        .set0_ic_f0_offset (set0_ic_f0_offset),
        .set0_ic_f1_en     (set0_ic_f1_en),
        .set0_ic_f1_scale  (set0_ic_f1_scale),
        .set0_ic_f1_offset (set0_ic_f1_offset),
        .set0_ic_b0_en     (set0_ic_b0_en),
        .set0_ic_b0_scale  (set0_ic_b0_scale),
        .set0_ic_b0_offset (set0_ic_b0_offset),
        .set0_ic_b1_en     (set0_ic_b1_en),
        .set0_ic_b1_scale  (set0_ic_b1_scale),
        .set0_ic_b1_offset (set0_ic_b1_offset),
        .set1_field_pol    (set1_field_pol),
        .set1_bfraction    (set1_bfraction),
        .set1_lambda       (set1_lambda),
        .set1_ic_f0_en     (set1_ic_f0_en),
        .set1_ic_f0_scale  (set1_ic_f0_scale),
        .set1_ic_f0_offset (set1_ic_f0_offset),
        .set1_ic_f1_en     (set1_ic_f1_en),
        .set1_ic_f1_scale  (set1_ic_f1_scale),
        .set1_ic_f1_offset (set1_ic_f1_offset),
        .set1_ic_b0_en     (set1_ic_b0_en),
        .set1_ic_b0_scale  (set1_ic_b0_scale),
        .set1_ic_b0_offset (set1_ic_b0_offset),
        .set1_ic_b1_en     (set1_ic_b1_en),
        .set1_ic_b1_scale  (set1_ic_b1_scale),
        .set1_ic_b1_offset (set1_ic_b1_offset)
    );

    // Descriptor buffer and sequencer
    logic        desc_full;
    logic        desc_loading;
    logic        accept_ok;
    logic        take;
    logic [10:0] desc_f0_x;
    logic [8:0]  desc_f0_y;
    logic [10:0] desc_f1_x;
    logic [8:0]  desc_f1_y;
    logic [10:0] desc_b0_x;
    logic [8:0]  desc_b0_y;
    logic [10:0] desc_b1_x;
    logic [8:0]  desc_b1_y;
    logic [10:0] desc_pf_x;
    logic [8:0]  desc_pf_y;
    logic [10:0] desc_pb_x;
    logic [8:0]  desc_pb_y;
    logic        desc_field_start;
    logic        desc_param_set;

    desc_in u_desc_in (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .bist_go     (bist_go),
        .bist_busy   (bist_busy),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_data   (desc_data),
        .accept_ok   (accept_ok),
        .take        (take),
        .full        (desc_full),
        .loading     (desc_loading),
        .f0_x        (desc_f0_x),
        .f0_y        (desc_f0_y),
        .f1_x        (desc_f1_x),
        .f1_y        (desc_f1_y),
        .b0_x        (desc_b0_x),
        .b0_y        (desc_b0_y),
        .b1_x        (desc_b1_x),
        .b1_y        (desc_b1_y),
        .pf_x        (desc_pf_x),
        .pf_y        (desc_pf_y),
        .pb_x        (desc_pb_x),
        .pb_y        (desc_pb_y),
        .field_start (desc_field_start),
        .param_set   (desc_param_set)
    );

    logic [15:0] ffill_cols_done;
    logic [15:0] bfill_cols_done;
    logic        ffill_at_boundary;
    logic        bfill_at_boundary;
    logic [15:0] src_mbs_done;
    logic        src_at_boundary;
    logic [15:0] anc_words_done;
    logic        anc_fill_room;
    logic [15:0] mb_reads_done;
    logic        cmd_valid;
    logic [1:0]  cmd_pass;
    logic        cmd_pol;
    logic [2:0]  cmd_slot;
    logic [10:0] fcmd_vx;
    logic [9:0]  fcmd_ey;
    logic        fcmd_ic_en;
    logic [7:0]  fcmd_ic_scale;
    logic [15:0] fcmd_ic_offset;
    logic [10:0] bcmd_vx;
    logic [9:0]  bcmd_ey;
    logic        bcmd_ic_en;
    logic [7:0]  bcmd_ic_scale;
    logic [15:0] bcmd_ic_offset;
    logic        fpipe_busy;
    logic        bpipe_busy;
    logic        dir_start;
    logic [7:0]  dir_bfraction;
    logic        dir_field_pol;
    logic        dir_done;
    logic [10:0] dir_fwd_x;
    logic [8:0]  dir_fwd_y;
    logic [10:0] dir_bwd_x;
    logic [8:0]  dir_bwd_y;
    logic [9:0]  dir_fwd_ey;
    logic [9:0]  dir_bwd_ey;
    logic        dir_pol;
    logic        dir_intra;
    logic        dir_valid;
    logic        dir_out_of_reach;
    logic [6:0]  mb_x;
    logic [6:0]  mb_y;
    logic        info_valid;
    logic [10:0] info_f0_x;
    logic [8:0]  info_f0_y;
    logic [10:0] info_f1_x;
    logic [8:0]  info_f1_y;
    logic [10:0] info_b0_x;
    logic [8:0]  info_b0_y;
    logic [10:0] info_b1_x;
    logic [8:0]  info_b1_y;
    logic [10:0] info_pf_x;
    logic [8:0]  info_pf_y;
    logic [10:0] info_pb_x;
    logic [8:0]  info_pb_y;
    logic [7:0]  info_lambda;
    logic [3:0]  info_clamped;
    logic        info_field_start;
    logic        info_seq_error;
    logic        sad_done;
    logic        pkt_valid;
    logic        res_empty;

    mb_seq u_seq (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .bist_busy         (bist_busy),
        .width_mb          (width_mb),
        .height_mb         (height_mb),
        .set0_field_pol    (set0_field_pol),
        .set0_bfraction    (set0_bfraction),
        .set0_lambda       (set0_lambda),
        .set0_ic_f0_en     (set0_ic_f0_en),
        .set0_ic_f0_scale  (set0_ic_f0_scale),
        .set0_ic_f0_offset (set0_ic_f0_offset),
        .set0_ic_f1_en     (set0_ic_f1_en),
        .set0_ic_f1_scale  (set0_ic_f1_scale),
        .set0_ic_f1_offset (set0_ic_f1_offset),
        .set0_ic_b0_en     (set0_ic_b0_en),
        .set0_ic_b0_scale  (set0_ic_b0_scale),
        .set0_ic_b0_offset (set0_ic_b0_offset),
        .set0_ic_b1_en     (set0_ic_b1_en),
        .set0_ic_b1_scale  (set0_ic_b1_scale),
        .set0_ic_b1_offset (set0_ic_b1_offset),
        .set1_field_pol    (set1_field_pol),
        .set1_bfraction    (set1_bfraction),
        .set1_lambda       (set1_lambda),
        .set1_ic_f0_en     (set1_ic_f0_en),
        .set1_ic_f0_scale  (set1_ic_f0_scale),
        .set1_ic_f0_offset (set1_ic_f0_offset),
        .set1_ic_f1_en     (set1_ic_f1_en),
        .set1_ic_f1_scale  (set1_ic_f1_scale),
        .set1_ic_f1_offset (set1_ic_f1_offset),
        .set1_ic_b0_en     (set1_ic_b0_en),
        .set1_ic_b0_scale  (set1_ic_b0_scale),
        .set1_ic_b0_offset (set1_ic_b0_offset),
        .set1_ic_b1_en     (set1_ic_b1_en),
        .set1_ic_b1_scale  (set1_ic_b1_scale),
        .set1_ic_b1_offset (set1_ic_b1_offset),
        .desc_full         (desc_full),
        .desc_loading      (desc_loading),
        .desc_f0_x         (desc_f0_x),
        .desc_f0_y         (desc_f0_y),
        .desc_f1_x         (desc_f1_x),
        .desc_f1_y         (desc_f1_y),
        .desc_b0_x         (desc_b0_x),
        .desc_b0_y         (desc_b0_y),
        .desc_b1_x         (desc_b1_x),
        .desc_b1_y         (desc_b1_y),
        .desc_pf_x         (desc_pf_x),
        .desc_pf_y         (desc_pf_y),
        .desc_pb_x         (desc_pb_x),
        .desc_pb_y         (desc_pb_y),
        .desc_field_start  (desc_field_start),
        .desc_param_set    (desc_param_set),
        .accept_ok         (accept_ok),
        .take              (take),
        .ffill_cols_done   (ffill_cols_done),
        .bfill_cols_done   (bfill_cols_done),
        .ffill_at_boundary (ffill_at_boundary),
        .bfill_at_boundary (bfill_at_boundary),
        .src_mbs_done      (src_mbs_done),
        .src_at_boundary   (src_at_boundary),
        .anc_words_done    (anc_words_done),
        .anc_fill_room     (anc_fill_room),
        .anc_valid         (anc_valid),
        .mb_reads_done     (mb_reads_done),
        .cmd_valid         (cmd_valid),
        .cmd_pass          (cmd_pass),
        .cmd_pol           (cmd_pol),
        .cmd_slot          (cmd_slot),
        .fcmd_vx           (fcmd_vx),
        .fcmd_ey           (fcmd_ey),
        .fcmd_ic_en        (fcmd_ic_en),
        .fcmd_ic_scale     (fcmd_ic_scale),
        .fcmd_ic_offset    (fcmd_ic_offset),
        .bcmd_vx           (bcmd_vx),
        .bcmd_ey           (bcmd_ey),
        .bcmd_ic_en        (bcmd_ic_en),
        .bcmd_ic_scale     (bcmd_ic_scale),
        .bcmd_ic_offset    (bcmd_ic_offset),
        .fpipe_busy        (fpipe_busy),
        .bpipe_busy        (bpipe_busy),
        .dir_start         (dir_start),
        .dir_bfraction     (dir_bfraction),
        .dir_field_pol     (dir_field_pol),
        .dir_done          (dir_done),
        .dir_fwd_x         (dir_fwd_x),
        .dir_fwd_ey        (dir_fwd_ey),
        .dir_bwd_x         (dir_bwd_x),
        .dir_bwd_ey        (dir_bwd_ey),
        .dir_pol           (dir_pol),
        .mb_x              (mb_x),
        .mb_y              (mb_y),
        .info_valid        (info_valid),
        .info_f0_x         (info_f0_x),
        .info_f0_y         (info_f0_y),
        .info_f1_x         (info_f1_x),
        .info_f1_y         (info_f1_y),
        .info_b0_x         (info_b0_x),
        .info_b0_y         (info_b0_y),
        .info_b1_x         (info_b1_x),
        .info_b1_y         (info_b1_y),
        .info_pf_x         (info_pf_x),
        .info_pf_y         (info_pf_y),
        .info_pb_x         (info_pb_x),
        .info_pb_y         (info_pb_y),
        .info_lambda       (info_lambda),
        .info_clamped      (info_clamped),
        .info_field_start  (info_field_start),
        .info_seq_error    (info_seq_error),
        .sad_done          (sad_done),
        .pkt_valid         (pkt_valid),
        .pkt_sent          (pkt_sent),
        .res_empty         (res_empty),
        .idle              (idle),
        .en_fpipe          (en_fpipe),
        .en_bpipe          (en_bpipe),
        .en_score          (en_score),
        .en_rank           (en_rank),
        .en_direct         (en_direct),
        .en_fill           (en_fill),
        .en_source         (en_source),
        .rank_was_open     (rank_was_open),
        .direct_was_open   (direct_was_open),
        .fill_was_open     (fill_was_open),
        .source_was_open   (source_was_open)
    );

    // Interpolation pipes and window fills
    logic                 f_rd_en;
    logic                 f_rd_pol;
    logic                 f_rd_ce_even;
    logic                 f_rd_ce_odd;
    logic [7:0]           f_rd_addr_even;
    logic [7:0]           f_rd_addr_odd;
    logic                 f_out_valid;
    logic [1:0]           f_out_pass;
    logic [4:0]           f_out_beat;
    logic [8*LANES-1:0]   f_out_pix;
    logic                 b_rd_en;
    logic                 b_rd_pol;
    logic                 b_rd_ce_even;
    logic                 b_rd_ce_odd;
    logic [7:0]           b_rd_addr_even;
    logic [7:0]           b_rd_addr_odd;
    logic                 b_out_valid;
    logic [1:0]           b_out_pass;
    logic [4:0]           b_out_beat;
    logic [8*LANES-1:0]   b_out_pix;

    interp_pipe #(
        .LANES (LANES)
    ) u_fpipe (
        .clk             (gclk_fpipe),
        .rst             (rst),
        .cmd_valid       (cmd_valid),
        .cmd_pass        (cmd_pass),
        .cmd_pol         (cmd_pol),
        .cmd_vx          (fcmd_vx),
        .cmd_ey          (fcmd_ey),
        .cmd_slot        (cmd_slot),
        .cmd_mb_x        (mb_x),
        .cmd_width       (width_mb),
        .cmd_ic_en       (fcmd_ic_en),
        .cmd_ic_scale    (fcmd_ic_scale),
        .cmd_ic_offset   (fcmd_ic_offset),
        .rd_en           (f_rd_en),
        .rd_pol          (f_rd_pol),
        .rd_ce_even      (f_rd_ce_even),
        .rd_ce_odd       (f_rd_ce_odd),
        .rd_addr_even    (f_rd_addr_even),
        .rd_addr_odd     (f_rd_addr_odd),
        .rd_data_p0_even (fw_p0e_rdata),
        .rd_data_p0_odd  (fw_p0o_rdata),
        .rd_data_p1_even (fw_p1e_rdata),
        .rd_data_p1_odd  (fw_p1o_rdata),
        .busy            (fpipe_busy),
        .out_valid       (f_out_valid),
        .out_pass        (f_out_pass),
        .out_beat        (f_out_beat),
        .out_pix         (f_out_pix)
    );

    interp_pipe #(
        .LANES (LANES)
    ) u_bpipe (
        .clk             (gclk_bpipe),
        .rst             (rst),
        .cmd_valid       (cmd_valid),
        .cmd_pass        (cmd_pass),
        .cmd_pol         (cmd_pol),
        .cmd_vx          (bcmd_vx),
        .cmd_ey          (bcmd_ey),
        .cmd_slot        (cmd_slot),
        .cmd_mb_x        (mb_x),
        .cmd_width       (width_mb),
        .cmd_ic_en       (bcmd_ic_en),
        .cmd_ic_scale    (bcmd_ic_scale),
        .cmd_ic_offset   (bcmd_ic_offset),
        .rd_en           (b_rd_en),
        .rd_pol          (b_rd_pol),
        .rd_ce_even      (b_rd_ce_even),
        .rd_ce_odd       (b_rd_ce_odd),
        .rd_addr_even    (b_rd_addr_even),
        .rd_addr_odd     (b_rd_addr_odd),
        .rd_data_p0_even (bw_p0e_rdata),
        .rd_data_p0_odd  (bw_p0o_rdata),
        .rd_data_p1_even (bw_p1e_rdata),
        .rd_data_p1_odd  (bw_p1o_rdata),
        .busy            (bpipe_busy),
        .out_valid       (b_out_valid),
        .out_pass        (b_out_pass),
        .out_beat        (b_out_beat),
        .out_pix         (b_out_pix)
    );

    win_fill u_ffill (
        .clk           (gclk_fill),
        .rst           (rst),
        .fill_valid    (fwin_valid),
        .fill_ready    (fwin_ready),
        .fill_data     (fwin_data),
        .gate_was_open (fill_was_open),
        .bist_busy     (bist_busy),
        .mb_reads_done (mb_reads_done),
        .cols_done     (ffill_cols_done),
        .at_boundary   (ffill_at_boundary),
        .rd_en         (f_rd_en),
        .rd_pol        (f_rd_pol),
        .rd_ce_even    (f_rd_ce_even),
        .rd_ce_odd     (f_rd_ce_odd),
        .rd_addr_even  (f_rd_addr_even),
        .rd_addr_odd   (f_rd_addr_odd),
        .p0e_ce        (fw_p0e_ce),
        .p0e_we        (fw_p0e_we),
        .p0e_addr      (fw_p0e_addr),
        .p0e_wdata     (fw_p0e_wdata),
        .p0o_ce        (fw_p0o_ce),
        .p0o_we        (fw_p0o_we),
        .p0o_addr      (fw_p0o_addr),
        .p0o_wdata     (fw_p0o_wdata),
        .p1e_ce        (fw_p1e_ce),
        .p1e_we        (fw_p1e_we),
        .p1e_addr      (fw_p1e_addr),
        .p1e_wdata     (fw_p1e_wdata),
        .p1o_ce        (fw_p1o_ce),
        .p1o_we        (fw_p1o_we),
        .p1o_addr      (fw_p1o_addr),
        .p1o_wdata     (fw_p1o_wdata)
    );

    win_fill u_bfill (
        .clk           (gclk_fill),
        .rst           (rst),
        .fill_valid    (bwin_valid),
        .fill_ready    (bwin_ready),
        .fill_data     (bwin_data),
        .gate_was_open (fill_was_open),
        .bist_busy     (bist_busy),
        .mb_reads_done (mb_reads_done),
        .cols_done     (bfill_cols_done),
        .at_boundary   (bfill_at_boundary),
        .rd_en         (b_rd_en),
        .rd_pol        (b_rd_pol),
        .rd_ce_even    (b_rd_ce_even),
        .rd_ce_odd     (b_rd_ce_odd),
        .rd_addr_even  (b_rd_addr_even),
        .rd_addr_odd   (b_rd_addr_odd),
        .p0e_ce        (bw_p0e_ce),
        .p0e_we        (bw_p0e_we),
        .p0e_addr      (bw_p0e_addr),
        .p0e_wdata     (bw_p0e_wdata),
        .p0o_ce        (bw_p0o_ce),
        .p0o_we        (bw_p0o_we),
        .p0o_addr      (bw_p0o_addr),
        .p0o_wdata     (bw_p0o_wdata),
        .p1e_ce        (bw_p1e_ce),
        .p1e_we        (bw_p1e_we),
        .p1e_addr      (bw_p1e_addr),
        .p1e_wdata     (bw_p1e_wdata),
        .p1o_ce        (bw_p1o_ce),
        .p1o_we        (bw_p1o_we),
        .p1o_addr      (bw_p1o_addr),
        .p1o_wdata     (bw_p1o_wdata)
    );

    // Source buffer, anchors and direct vectors
    logic         src_rd_en;
    logic [4:0]   src_rd_beat;
    logic         src_rd_last;
    logic [63:0]  src_rd_data;
    logic         anc_rd_en;
    logic [127:0] anc_rd_data;

    src_buf u_src_buf (
        .clk           (gclk_source),
        .rst           (rst),
        .src_valid     (src_valid),
        .src_ready     (src_ready),
        .src_data      (src_data),
        .gate_was_open (source_was_open),
        .bist_busy     (bist_busy),
        .rd_en         (src_rd_en),
        .rd_beat       (src_rd_beat),
        .rd_last       (src_rd_last),
        .rd_data       (src_rd_data),
        .mbs_done      (src_mbs_done),
        .at_boundary   (src_at_boundary),
        .m_we          (src_m_we),
        .m_waddr       (src_m_waddr),
        .m_wdata       (src_m_wdata),
        .m_re          (src_m_re),
        .m_raddr       (src_m_raddr),
        .m_rdata       (src_m_rdata)
    );

    anchor_store u_anchor_store (
        .clk           (gclk_direct),
        .rst           (rst),
        .anc_valid     (anc_valid),
        .anc_ready     (anc_ready),
        .anc_data      (anc_data),
        .gate_was_open (direct_was_open),
        .bist_busy     (bist_busy),
        .width_mb      (width_mb),
        .height_mb     (height_mb),
        .rd_en         (anc_rd_en),
        .rd_data       (anc_rd_data),
        .words_done    (anc_words_done),
        .fill_room     (anc_fill_room),
        .a0_ce         (a0_ce),
        .a0_we         (a0_we),
        .a0_addr       (a0_addr),
        .a0_wdata      (a0_wdata),
        .a0_rdata      (a0_rdata),
        .a1_ce         (a1_ce),
        .a1_we         (a1_we),
        .a1_addr       (a1_addr),
        .a1_wdata      (a1_wdata),
        .a1_rdata      (a1_rdata)
    );

    direct_mv u_direct (
        .clk              (gclk_direct),
        .rst              (rst),
        .start            (dir_start),
        .bfraction        (dir_bfraction),
        .field_pol        (dir_field_pol),
        .anc_rd_en        (anc_rd_en),
        .anc_rd_data      (anc_rd_data),
        .done             (dir_done),
        .dir_fwd_x        (dir_fwd_x),
        .dir_fwd_y        (dir_fwd_y),
        .dir_bwd_x        (dir_bwd_x),
        .dir_bwd_y        (dir_bwd_y),
        .dir_fwd_ey       (dir_fwd_ey),
        .dir_bwd_ey       (dir_bwd_ey),
        .dir_pol          (dir_pol),
        .dir_intra        (dir_intra),
        .dir_valid        (dir_valid),
        .dir_out_of_reach (dir_out_of_reach)
    );

    // Scoring
    logic         pb_we;
    logic [4:0]   pb_wbeat;
    logic [127:0] pb_wdata;
    logic [4:0]   pb_rbeat;
    logic [127:0] pb_rdata;
    logic [143:0] sads;
    logic [119:0] vcost;
    logic [255:0] pkt_data;

    sad_tree u_sad (
        .clk         (gclk_score),
        .rst         (rst),
        .f_valid     (f_out_valid),
        .f_pass      (f_out_pass),
        .f_beat      (f_out_beat),
        .f_pix       (f_out_pix),
        .b_valid     (b_out_valid),
        .b_pass      (b_out_pass),
        .b_beat      (b_out_beat),
        .b_pix       (b_out_pix),
        .src_rd_en   (src_rd_en),
        .src_rd_beat (src_rd_beat),
        .src_rd_last (src_rd_last),
        .src_rd_data (src_rd_data),
        .pb_we       (pb_we),
        .pb_wbeat    (pb_wbeat),
        .pb_wdata    (pb_wdata),
        .pb_rbeat    (pb_rbeat),
        .pb_rdata    (pb_rdata),
        .sad_done    (sad_done),
        .sads        (sads)
    );

    pred_buf u_pred_buf (
        .clk      (gclk_score),
        .rst      (rst),
        .pb_we    (pb_we),
        .pb_wbeat (pb_wbeat),
        .pb_wdata (pb_wdata),
        .pb_rbeat (pb_rbeat),
        .pb_rdata (pb_rdata)
    );

    mv_cost u_mv_cost (
        .clk         (gclk_score),
        .rst         (rst),
        .info_valid  (info_valid),
        .info_f0_x   (info_f0_x),
        .info_f0_y   (info_f0_y),
        .info_f1_x   (info_f1_x),
        .info_f1_y   (info_f1_y),
        .info_b0_x   (info_b0_x),
        .info_b0_y   (info_b0_y),
        .info_b1_x   (info_b1_x),
        .info_b1_y   (info_b1_y),
        .info_pf_x   (info_pf_x),
        .info_pf_y   (info_pf_y),
        .info_pb_x   (info_pb_x),
        .info_pb_y   (info_pb_y),
        .info_lambda (info_lambda),
        .vcost       (vcost)
    );

    ranker u_ranker (
        .clk                   (gclk_rank),
        .rst                   (rst),
        .info_valid            (info_valid),
        .info_f0_x             (info_f0_x),
        .info_f0_y             (info_f0_y),
        .info_f1_x             (info_f1_x),
        .info_f1_y             (info_f1_y),
        .info_b0_x             (info_b0_x),
        .info_b0_y             (info_b0_y),
        .info_b1_x             (info_b1_x),
        .info_b1_y             (info_b1_y),
        .info_clamped          (info_clamped),
        .info_mb_x             (mb_x),
        .info_mb_y             (mb_y),
        .info_field_start      (info_field_start),
        .info_seq_error        (info_seq_error),
        .info_dir_fwd_x        (dir_fwd_x),
        .info_dir_fwd_y        (dir_fwd_y),
        .info_dir_bwd_x        (dir_bwd_x),
        .info_dir_bwd_y        (dir_bwd_y),
        .info_dir_pol          (dir_pol),
        .info_dir_intra        (dir_intra),
        .info_dir_valid        (dir_valid),
        .info_dir_out_of_reach (dir_out_of_reach),
        .sad_done              (sad_done),
        .sads                  (sads),
        .vcost                 (vcost),
        .pkt_valid             (pkt_valid),
        .pkt_data              (pkt_data)
    );

    res_out u_res_out (
        .clk           (gclk_rank),
        .rst           (rst),
        .pkt_valid     (pkt_valid),
        .pkt_data      (pkt_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .gate_was_open (rank_was_open),
        .pkt_sent      (pkt_sent),
        .empty         (res_empty)
    );

endmodule

`default_nettype wire
