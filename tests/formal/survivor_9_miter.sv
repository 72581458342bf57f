`default_nettype none

// Proof files for the sign-off's mutant 9 (scripts/prove_survivor_9.py). The
// mutant's lambda register takes info_lambda at every score clock edge but
// the one at info_valid, so it agrees with the design's whenever info_lambda
// holds still around a cost run. survivor_9_miter proves that vcost of
// mv_cost and mv_cost_mutant agree under that rule, and survivor_9_drivers
// proves that the block's own desc_in, mb_seq, forward pipe, SAD tree and
// clock gates keep the rule at every score clock edge. Both instantiate
// survivor_9_rule, so the rule that one assumes is the one that the other
// proves.

// The rule, seen at the edges of mv_cost's clock: info_lambda is the same as
// at the edge before at an info_valid edge and at the 16 edges after it.
module survivor_9_rule (
    input  wire logic       clk,
    input  wire logic       rst,
    input  wire logic       info_valid,
    input  wire logic [7:0] info_lambda,
    output wire logic       kept
);

    logic [4:0] since;
    logic [7:0] lambda_before;

    always_ff @(posedge clk) begin
        lambda_before <= info_lambda;
        if (rst) begin
            since <= 5'd31;
        end else if (info_valid) begin
            since <= 5'd0;
        end else if (since != 5'd31) begin
            since <= since + 5'd1;
        end
    end

    assign kept = rst || !(info_valid || since < 5'd16) || info_lambda == lambda_before;

endmodule

// mv_cost against mv_cost_mutant on one clock, which stands for the score
// clock: each step is one of its edges. The inputs are free but for the rule,
// and the reset holds in the first step and may come again at any time.
module survivor_9_miter (
    input wire logic        clk,
    input wire logic        rst,
    input wire logic        info_valid,
    input wire logic [10:0] info_f0_x,
    input wire logic [8:0]  info_f0_y,
    input wire logic [10:0] info_f1_x,
    input wire logic [8:0]  info_f1_y,
    input wire logic [10:0] info_b0_x,
    input wire logic [8:0]  info_b0_y,
    input wire logic [10:0] info_b1_x,
    input wire logic [8:0]  info_b1_y,
    input wire logic [10:0] info_pf_x,
    input wire logic [8:0]  info_pf_y,
    input wire logic [10:0] info_pb_x,
    input wire logic [8:0]  info_pb_y,
    input wire logic [7:0]  info_lambda
);

    logic [119:0] vcost_design;
    logic [119:0] vcost_mutant;

    mv_cost u_design (
        .clk, .rst, .info_valid, .info_f0_x, .info_f0_y, .info_f1_x, .info_f1_y,
        .info_b0_x, .info_b0_y, .info_b1_x, .info_b1_y, .info_pf_x, .info_pf_y,
        .info_pb_x, .info_pb_y, .info_lambda, .vcost(vcost_design)
    );

    mv_cost_mutant u_mutant (
        .clk, .rst, .info_valid, .info_f0_x, .info_f0_y, .info_f1_x, .info_f1_y,
        .info_b0_x, .info_b0_y, .info_b1_x, .info_b1_y, .info_pf_x, .info_pf_y,
        .info_pb_x, .info_pb_y, .info_lambda, .vcost(vcost_mutant)
    );

    logic kept;

    survivor_9_rule u_rule (.clk, .rst, .info_valid, .info_lambda, .kept);

    logic started = 1'b0;
    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (rst);
        if (started) assume (kept);
        if (started) assert (vcost_design == vcost_mutant);
    end

endmodule

// The logic that drives mv_cost in the block, wired as in tavistock.sv, with
// the rule watched on the score clock. What lies beyond it (registers, fills,
// anchors, direct_mv, ranker, result credits, BIST and the macros' read data)
// is left free, which covers any behaviour of the real units. scan_en is 0,
// as in functional use, and the core reset holds in the first cycle.
module survivor_9_drivers (
    input wire logic         clk,
    input wire logic         rst,
    input wire logic         desc_valid,
    input wire logic [127:0] desc_data,
    input wire logic         bist_go,
    input wire logic         bist_busy,
    input wire logic [6:0]   width_mb,
    input wire logic [6:0]   height_mb,
    input wire logic [116:0] set0,
    input wire logic [116:0] set1,
    input wire logic [15:0]  ffill_cols_done,
    input wire logic [15:0]  bfill_cols_done,
    input wire logic         ffill_at_boundary,
    input wire logic         bfill_at_boundary,
    input wire logic [15:0]  src_mbs_done,
    input wire logic         src_at_boundary,
    input wire logic [15:0]  anc_words_done,
    input wire logic         anc_fill_room,
    input wire logic         anc_valid,
    input wire logic         bpipe_busy,
    input wire logic         dir_done,
    input wire logic [42:0]  dir,
    input wire logic         pkt_valid,
    input wire logic         pkt_sent,
    input wire logic         res_empty,
    input wire logic [255:0] window,
    input wire logic [63:0]  b_pix,
    input wire logic [63:0]  src_rd_data,
    input wire logic [127:0] pb_rdata
);

    // Parameter sets
    logic        set0_field_pol;
    logic [7:0]  set0_bfraction;
    logic [7:0]  set0_lambda;
    logic [24:0] set0_ic_f0;
    logic [24:0] set0_ic_f1;
    logic [24:0] set0_ic_b0;
    logic [24:0] set0_ic_b1;
    logic        set1_field_pol;
    logic [7:0]  set1_bfraction;
    logic [7:0]  set1_lambda;
    logic [24:0] set1_ic_f0;
    logic [24:0] set1_ic_f1;
    logic [24:0] set1_ic_b0;
    logic [24:0] set1_ic_b1;

    assign {set0_field_pol, set0_bfraction, set0_lambda, set0_ic_f0, set0_ic_f1, set0_ic_b0, set0_ic_b1} = set0;
    assign {set1_field_pol, set1_bfraction, set1_lambda, set1_ic_f0, set1_ic_f1, set1_ic_b0, set1_ic_b1} = set1;

    // Descriptor buffer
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
        .scan_en     (1'b0),
        .bist_go     (bist_go),
        .bist_busy   (bist_busy),
        .desc_valid  (desc_valid),
        .desc_ready  (),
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

    // Sequencer
    logic        cmd_valid;
    logic [1:0]  cmd_pass;
    logic        cmd_pol;
    logic [2:0]  cmd_slot;
    logic [10:0] fcmd_vx;
    logic [9:0]  fcmd_ey;
    logic        fcmd_ic_en;
    logic [7:0]  fcmd_ic_scale;
    logic [15:0] fcmd_ic_offset;
    logic        fpipe_busy;
    logic [6:0]  mb_x;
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
    logic        sad_done;
    logic        en_fpipe;
    logic        en_score;

    mb_seq u_seq (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .bist_busy         (bist_busy),
        .width_mb          (width_mb),
        .height_mb         (height_mb),
        .set0_field_pol    (set0_field_pol),
        .set0_bfraction    (set0_bfraction),
        .set0_lambda       (set0_lambda),
        .set0_ic_f0_en     (set0_ic_f0[0]),
        .set0_ic_f0_scale  (set0_ic_f0[8:1]),
        .set0_ic_f0_offset (set0_ic_f0[24:9]),
        .set0_ic_f1_en     (set0_ic_f1[0]),
        .set0_ic_f1_scale  (set0_ic_f1[8:1]),
        .set0_ic_f1_offset (set0_ic_f1[24:9]),
        .set0_ic_b0_en     (set0_ic_b0[0]),
        .set0_ic_b0_scale  (set0_ic_b0[8:1]),
        .set0_ic_b0_offset (set0_ic_b0[24:9]),
        .set0_ic_b1_en     (set0_ic_b1[0]),
        .set0_ic_b1_scale  (set0_ic_b1[8:1]),
        .set0_ic_b1_offset (set0_ic_b1[24:9]),
        .set1_field_pol    (set1_field_pol),
        .set1_bfraction    (set1_bfraction),
        .set1_lambda       (set1_lambda),
        .set1_ic_f0_en     (set1_ic_f0[0]),
        .set1_ic_f0_scale  (set1_ic_f0[8:1]),
        .set1_ic_f0_offset (set1_ic_f0[24:9]),
        .set1_ic_f1_en     (set1_ic_f1[0]),
        .set1_ic_f1_scale  (set1_ic_f1[8:1]),
        .set1_ic_f1_offset (set1_ic_f1[24:9]),
        .set1_ic_b0_en     (set1_ic_b0[0]),
        .set1_ic_b0_scale  (set1_ic_b0[8:1]),
        .set1_ic_b0_offset (set1_ic_b0[24:9]),
        .set1_ic_b1_en     (set1_ic_b1[0]),
        .set1_ic_b1_scale  (set1_ic_b1[8:1]),
        .set1_ic_b1_offset (set1_ic_b1[24:9]),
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
        .mb_reads_done     (),
        .cmd_valid         (cmd_valid),
        .cmd_pass          (cmd_pass),
        .cmd_pol           (cmd_pol),
        .cmd_slot          (cmd_slot),
        .fcmd_vx           (fcmd_vx),
        .fcmd_ey           (fcmd_ey),
        .fcmd_ic_en        (fcmd_ic_en),
        .fcmd_ic_scale     (fcmd_ic_scale),
        .fcmd_ic_offset    (fcmd_ic_offset),
        .bcmd_vx           (),
        .bcmd_ey           (),
        .bcmd_ic_en        (),
        .bcmd_ic_scale     (),
        .bcmd_ic_offset    (),
        .fpipe_busy        (fpipe_busy),
        .bpipe_busy        (bpipe_busy),
        .dir_start         (),
        .dir_bfraction     (),
        .dir_field_pol     (),
        .dir_done          (dir_done),
        .dir_fwd_x         (dir[10:0]),
        .dir_fwd_ey        (dir[20:11]),
        .dir_bwd_x         (dir[31:21]),
        .dir_bwd_ey        (dir[41:32]),
        .dir_pol           (dir[42]),
        .mb_x              (mb_x),
        .mb_y              (),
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
        .info_clamped      (),
        .info_field_start  (),
        .info_seq_error    (),
        .sad_done          (sad_done),
        .pkt_valid         (pkt_valid),
        .pkt_sent          (pkt_sent),
        .res_empty         (res_empty),
        .idle              (),
        .en_fpipe          (en_fpipe),
        .en_bpipe          (),
        .en_score          (en_score),
        .en_rank           (),
        .en_direct         (),
        .en_fill           (),
        .en_source         (),
        .rank_was_open     (),
        .direct_was_open   (),
        .fill_was_open     (),
        .source_was_open   ()
    );

    // Forward pipe and scorer clocks
    logic gclk_fpipe;
    logic gclk_score;

    clock_gate u_cg_fpipe (
        .clk     (clk),
        .en      (en_fpipe | rst),
        .test_en (1'b0),
        .gclk    (gclk_fpipe)
    );

    clock_gate u_cg_score (
        .clk     (clk),
        .en      (en_score | rst),
        .test_en (1'b0),
        .gclk    (gclk_score)
    );

    // Forward pipe and SAD tree, which end each MB with sad_done
    logic        f_out_valid;
    logic [1:0]  f_out_pass;
    logic [4:0]  f_out_beat;
    logic [63:0] f_out_pix;

    // LANES keeps its default of 8, which the block sets too
    interp_pipe u_fpipe (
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
        .rd_en           (),
        .rd_pol          (),
        .rd_ce_even      (),
        .rd_ce_odd       (),
        .rd_addr_even    (),
        .rd_addr_odd     (),
        .rd_data_p0_even (window[63:0]),
        .rd_data_p0_odd  (window[127:64]),
        .rd_data_p1_even (window[191:128]),
        .rd_data_p1_odd  (window[255:192]),
        .busy            (fpipe_busy),
        .out_valid       (f_out_valid),
        .out_pass        (f_out_pass),
        .out_beat        (f_out_beat),
        .out_pix         (f_out_pix)
    );

    sad_tree u_sad (
        .clk         (gclk_score),
        .rst         (rst),
        .f_valid     (f_out_valid),
        .f_pass      (f_out_pass),
        .f_beat      (f_out_beat),
        .f_pix       (f_out_pix),
        .b_valid     (1'b0),
        .b_pass      (2'd0),
        .b_beat      (5'd0),
        .b_pix       (b_pix),
        .src_rd_en   (),
        .src_rd_beat (),
        .src_rd_last (),
        .src_rd_data (src_rd_data),
        .pb_we       (),
        .pb_wbeat    (),
        .pb_wdata    (),
        .pb_rbeat    (),
        .pb_rdata    (pb_rdata),
        .sad_done    (sad_done),
        .sads        ()
    );

    // The rule at every edge that the score clock gate lets through
    logic kept;

    survivor_9_rule u_rule (.clk(gclk_score), .rst, .info_valid, .info_lambda, .kept);

    logic started = 1'b0;
    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (rst);
        if (started && (en_score || rst)) assert (kept);
    end

endmodule

`default_nettype wire
