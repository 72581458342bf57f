// MB sequencer. desc_ready opens only when the next MB's window columns,
// source, anchor word and result credit are in place and the pipes can take
// its pass 1 two cycles on, so every MB starts in the cycle after its
// handshake. At the start we latch the named parameter set and the clamped
// vectors, then issue three 38-cycle passes to both pipes, and the next MB's
// pass 1 lands in the last read cycle of pass 3. The same state drives the
// root clock enables, each registered one cycle ahead of the cycle it opens.
`default_nettype none

module mb_seq (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_busy,

    // geometry and parameter sets
    input  wire  [6:0]  width_mb,
    input  wire  [6:0]  height_mb,
    input  wire         set0_field_pol,
    input  wire  [7:0]  set0_bfraction,
    input  wire  [7:0]  set0_lambda,
    input  wire         set0_ic_f0_en,
    input  wire  [7:0]  set0_ic_f0_scale,
    input  wire  [15:0] set0_ic_f0_offset,
    input  wire         set0_ic_f1_en,
    input  wire  [7:0]  set0_ic_f1_scale,
    input  wire  [15:0] set0_ic_f1_offset,
    input  wire         set0_ic_b0_en,
    input  wire  [7:0]  set0_ic_b0_scale,
    input  wire  [15:0] set0_ic_b0_offset,
    input  wire         set0_ic_b1_en,
    input  wire  [7:0]  set0_ic_b1_scale,
    input  wire  [15:0] set0_ic_b1_offset,
    input  wire         set1_field_pol,
    input  wire  [7:0]  set1_bfraction,
    input  wire  [7:0]  set1_lambda,
    input  wire         set1_ic_f0_en,
    input  wire  [7:0]  set1_ic_f0_scale,
    input  wire  [15:0] set1_ic_f0_offset,
    input  wire         set1_ic_f1_en,
    input  wire  [7:0]  set1_ic_f1_scale,
    input  wire  [15:0] set1_ic_f1_offset,
    input  wire         set1_ic_b0_en,
    input  wire  [7:0]  set1_ic_b0_scale,
    input  wire  [15:0] set1_ic_b0_offset,
    input  wire         set1_ic_b1_en,
    input  wire  [7:0]  set1_ic_b1_scale,
    input  wire  [15:0] set1_ic_b1_offset,

    // desc_in
    input  wire         desc_full,
    input  wire         desc_loading,
    input  wire  [10:0] desc_f0_x,
    input  wire  [8:0]  desc_f0_y,
    input  wire  [10:0] desc_f1_x,
    input  wire  [8:0]  desc_f1_y,
    input  wire  [10:0] desc_b0_x,
    input  wire  [8:0]  desc_b0_y,
    input  wire  [10:0] desc_b1_x,
    input  wire  [8:0]  desc_b1_y,
    input  wire  [10:0] desc_pf_x,
    input  wire  [8:0]  desc_pf_y,
    input  wire  [10:0] desc_pb_x,
    input  wire  [8:0]  desc_pb_y,
    input  wire         desc_field_start,
    input  wire         desc_param_set,
    output logic        accept_ok,
    output logic        take,

    // stream progress
    input  wire  [15:0] ffill_cols_done,
    input  wire  [15:0] bfill_cols_done,
    input  wire         ffill_at_boundary,
    input  wire         bfill_at_boundary,
    input  wire  [15:0] src_mbs_done,
    input  wire         src_at_boundary,
    input  wire  [15:0] anc_words_done,
    input  wire         anc_fill_room,
    input  wire         anc_valid,
    output logic [15:0] mb_reads_done,

    // pipes
    output logic        cmd_valid,
    output logic [1:0]  cmd_pass,
    output logic        cmd_pol,
    output logic [2:0]  cmd_slot,
    output logic [10:0] fcmd_vx,
    output logic [9:0]  fcmd_ey,
    output wire         fcmd_ic_en,
    output wire  [7:0]  fcmd_ic_scale,
    output wire  [15:0] fcmd_ic_offset,
    output logic [10:0] bcmd_vx,
    output logic [9:0]  bcmd_ey,
    output wire         bcmd_ic_en,
    output wire  [7:0]  bcmd_ic_scale,
    output wire  [15:0] bcmd_ic_offset,
    input  wire         fpipe_busy,
    input  wire         bpipe_busy,

    // direct_mv
    output wire         dir_start,
    output logic [7:0]  dir_bfraction,
    output logic        dir_field_pol,
    input  wire         dir_done,
    input  wire  [10:0] dir_fwd_x,
    input  wire  [9:0]  dir_fwd_ey,
    input  wire  [10:0] dir_bwd_x,
    input  wire  [9:0]  dir_bwd_ey,
    input  wire         dir_pol,

    // MB information for the pipes, direct_mv, mv_cost and ranker
    output logic [6:0]  mb_x,
    output logic [6:0]  mb_y,
    output wire         info_valid,
    output logic [10:0] info_f0_x,
    output logic [8:0]  info_f0_y,
    output logic [10:0] info_f1_x,
    output logic [8:0]  info_f1_y,
    output logic [10:0] info_b0_x,
    output logic [8:0]  info_b0_y,
    output logic [10:0] info_b1_x,
    output logic [8:0]  info_b1_y,
    output logic [10:0] info_pf_x,
    output logic [8:0]  info_pf_y,
    output logic [10:0] info_pb_x,
    output logic [8:0]  info_pb_y,
    output logic [7:0]  info_lambda,
    output logic [3:0]  info_clamped,
    output logic        info_field_start,
    output logic        info_seq_error,

    // scoring and results
    input  wire         sad_done,
    input  wire         pkt_valid,
    input  wire         pkt_sent,
    input  wire         res_empty,
    output wire         idle,

    // root clock enables and the qualifiers of the stream units' readies
    output logic        en_fpipe,
    output logic        en_bpipe,
    output logic        en_score,
    output logic        en_rank,
    output logic        en_direct,
    output logic        en_fill,
    output logic        en_source,
    output logic        rank_was_open,
    output logic        direct_was_open,
    output logic        fill_was_open,
    output logic        source_was_open
);

    // Reach of the window in quarter pixels
    localparam logic signed [10:0] VX_MIN = -11'sd188;
    localparam logic signed [10:0] VX_MAX = 11'sd187;
    localparam logic signed [9:0]  EY_MIN = -10'sd28;
    localparam logic signed [9:0]  EY_MAX = 10'sd27;

    // Reads of one pass
    localparam logic [5:0] PASS_READS = 6'd38;

    function automatic logic [10:0] clamp_x(input logic [10:0] v);
        if ($signed(v) < VX_MIN) begin
            return VX_MIN;
        end else if ($signed(v) > VX_MAX) begin
            return VX_MAX;
        end
        return v;
    endfunction

    function automatic logic [9:0] clamp_ey(input logic [9:0] e);
        if ($signed(e) < EY_MIN) begin
            return EY_MIN;
        end else if ($signed(e) > EY_MAX) begin
            return EY_MAX;
        end
        return e;
    endfunction

    function automatic logic x_out(input logic [10:0] v);
        return ($signed(v) < VX_MIN) || ($signed(v) > VX_MAX);
    endfunction

    // Parameter set named by the held descriptor
    logic        set_field_pol;
    logic [7:0]  set_bfraction;
    logic [7:0]  set_lambda;
    logic [24:0] set_ic_f0;
    logic [24:0] set_ic_f1;
    logic [24:0] set_ic_b0;
    logic [24:0] set_ic_b1;

    always_comb begin
        if (desc_param_set) begin
            set_field_pol = set1_field_pol;
            set_bfraction = set1_bfraction;
            set_lambda = set1_lambda;
            set_ic_f0 = {set1_ic_f0_offset, set1_ic_f0_scale, set1_ic_f0_en};
            set_ic_f1 = {set1_ic_f1_offset, set1_ic_f1_scale, set1_ic_f1_en};
            set_ic_b0 = {set1_ic_b0_offset, set1_ic_b0_scale, set1_ic_b0_en};
            set_ic_b1 = {set1_ic_b1_offset, set1_ic_b1_scale, set1_ic_b1_en};
        end else begin
            set_field_pol = set0_field_pol;
            set_bfraction = set0_bfraction;
            set_lambda = set0_lambda;
            set_ic_f0 = {set0_ic_f0_offset, set0_ic_f0_scale, set0_ic_f0_en};
            set_ic_f1 = {set0_ic_f1_offset, set0_ic_f1_scale, set0_ic_f1_en};
            set_ic_b0 = {set0_ic_b0_offset, set0_ic_b0_scale, set0_ic_b0_en};
            set_ic_b1 = {set0_ic_b1_offset, set0_ic_b1_scale, set0_ic_b1_en};
        end
    end

    // Clamp of the descriptor vectors
    //
    // The offset is +2 for a polarity 0 reference seen from a bottom field
    // and -2 for a polarity 1 reference seen from a top field. We compare vy
    // itself against the reach less each possible offset and pick the result
    // by field_pol, so the compare runs beside the offset adder rather than
    // after it. Out of reach, the clamped vy is a constant too.
    function automatic logic signed [9:0] offset_of(input logic pol, input logic field_pol);
        if (pol == field_pol) begin
            return 10'sd0;
        end
        return field_pol ? 10'sd2 : -10'sd2;
    endfunction

    function automatic logic y_low(input logic [8:0] vy, input logic pol, input logic field_pol);
        return field_pol ? ($signed({vy[8], vy}) < EY_MIN - offset_of(pol, 1'b1))
                         : ($signed({vy[8], vy}) < EY_MIN - offset_of(pol, 1'b0));
    endfunction

    function automatic logic y_high(input logic [8:0] vy, input logic pol, input logic field_pol);
        return field_pol ? ($signed({vy[8], vy}) > EY_MAX - offset_of(pol, 1'b1))
                         : ($signed({vy[8], vy}) > EY_MAX - offset_of(pol, 1'b0));
    endfunction

    function automatic logic [8:0] clamp_y(input logic [8:0] vy, input logic pol, input logic field_pol);
        if (y_low(vy, pol, field_pol)) begin
            return 9'(EY_MIN - offset_of(pol, field_pol));
        end else if (y_high(vy, pol, field_pol)) begin
            return 9'(EY_MAX - offset_of(pol, field_pol));
        end
        return vy;
    endfunction

    function automatic logic [9:0] clamp_y_offset(input logic [8:0] vy, input logic pol, input logic field_pol);
        if (y_low(vy, pol, field_pol)) begin
            return EY_MIN;
        end else if (y_high(vy, pol, field_pol)) begin
            return EY_MAX;
        end
        return 10'($signed(vy) + offset_of(pol, field_pol));
    endfunction

    function automatic logic y_out(input logic [8:0] vy, input logic pol, input logic field_pol);
        return y_low(vy, pol, field_pol) | y_high(vy, pol, field_pol);
    endfunction

    logic [9:0] f0_ey_clamped;
    logic [9:0] b0_ey_clamped;
    logic [8:0] f0_y_clamped;
    logic [8:0] f1_y_clamped;
    logic [8:0] b0_y_clamped;
    logic [8:0] b1_y_clamped;
    logic [3:0] clamped_now;

    assign f0_ey_clamped = clamp_y_offset(desc_f0_y, 1'b0, set_field_pol);
    assign b0_ey_clamped = clamp_y_offset(desc_b0_y, 1'b0, set_field_pol);

    assign f0_y_clamped = clamp_y(desc_f0_y, 1'b0, set_field_pol);
    assign f1_y_clamped = clamp_y(desc_f1_y, 1'b1, set_field_pol);
    assign b0_y_clamped = clamp_y(desc_b0_y, 1'b0, set_field_pol);
    assign b1_y_clamped = clamp_y(desc_b1_y, 1'b1, set_field_pol);

    assign clamped_now[0] = x_out(desc_f0_x) | y_out(desc_f0_y, 1'b0, set_field_pol);
    assign clamped_now[1] = x_out(desc_f1_x) | y_out(desc_f1_y, 1'b1, set_field_pol);
    assign clamped_now[2] = x_out(desc_b0_x) | y_out(desc_b0_y, 1'b0, set_field_pol);
    assign clamped_now[3] = x_out(desc_b1_x) | y_out(desc_b1_y, 1'b1, set_field_pol);

    // MB start
    //
    // desc_ready is only high when pass 1 can reach the pipes two cycles on,
    // so a descriptor is taken in the cycle after its handshake.
    logic        start_q;
    logic        slot_next;
    logic [1:0]  stage;
    logic [1:0]  stage_next;
    logic [5:0]  left;
    logic [5:0]  left_next;
    logic        cmd_next;
    logic        can_issue;
    logic        load2;
    logic        load3;
    logic        reading3;
    logic        last3;
    logic        dir_busy;
    logic        rank_busy;

    assign take = start_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_q <= 1'b0;
        end else begin
            start_q <= desc_loading;
        end
    end

    // Pass sequence
    //
    // stage counts the passes issued for the current MB (3 when none is
    // pending), left the read cycles still to come on the pipes.
    assign can_issue = ~cmd_valid & (left <= 6'd2);
    assign load2 = (stage == 2'd1) & can_issue;
    assign load3 = (stage == 2'd2) & can_issue & ~dir_busy;
    assign cmd_next = start_q | load2 | load3;

    always_comb begin
        stage_next = stage;
        if (start_q) begin
            stage_next = 2'd1;
        end else if (load2) begin
            stage_next = 2'd2;
        end else if (load3) begin
            stage_next = 2'd3;
        end
    end

    always_comb begin
        if (cmd_valid) begin
            left_next = PASS_READS;
        end else if (left != 6'd0) begin
            left_next = left - 6'd1;
        end else begin
            left_next = 6'd0;
        end
    end

    // A handshake in the next cycle puts pass 1 on the pipes two cycles
    // later, which must find them idle or in their last read. So no pass of
    // the current MB may be left to issue, no command may go out in the
    // start cycle, and at most three reads may be left.
    assign slot_next = (stage_next == 2'd3) & ~cmd_next & (left_next <= 6'd3);

    always_ff @(posedge clk) begin
        if (rst) begin
            stage <= 2'd3;
            left <= 6'd0;
            cmd_valid <= 1'b0;
            reading3 <= 1'b0;
        end else begin
            stage <= stage_next;
            left <= left_next;
            cmd_valid <= cmd_next;
            if (cmd_valid) begin
                reading3 <= (cmd_pass == 2'd3);
            end
        end
    end

    // Flags the last read cycle of pass 3. No command can go out while two
    // reads are left, so reading3 and left step on as predicted.
    always_ff @(posedge clk) begin
        if (rst) begin
            last3 <= 1'b0;
        end else begin
            last3 <= reading3 & (left == 6'd2);
        end
    end

    property start_in_slot;
        @(posedge clk) disable iff (rst) desc_loading |-> (stage == 2'd3) && !cmd_valid && (left <= 6'd3);
    endproperty

    assert property (start_in_slot);

    assign dir_start = cmd_valid & (cmd_pass == 2'd1);
    assign info_valid = cmd_valid & (cmd_pass == 2'd3);

    // direct_mv runs from the start pulse to done
    always_ff @(posedge clk) begin
        if (rst) begin
            dir_busy <= 1'b0;
        end else if (start_q) begin
            dir_busy <= 1'b1;
        end else if (dir_done) begin
            dir_busy <= 1'b0;
        end
    end

    // ranker holds an MB from pass 3 until its packet
    always_ff @(posedge clk) begin
        if (rst) begin
            rank_busy <= 1'b0;
        end else if (load3) begin
            rank_busy <= 1'b1;
        end else if (pkt_valid) begin
            rank_busy <= 1'b0;
        end
    end

    // MB count and position
    logic [15:0] m;
    logic [6:0]  k;
    logic [6:0]  r;
    logic        row_end;
    logic        position_clk;
    logic        reads_clk;

    assign row_end = (k >= width_mb - 7'd1);

    // The leaf gates in this unit are the only load enables of their
    // registers, so each register loads on every edge its gate lets through.
    clock_gate u_cg_position (
        .clk     (clk),
        .en      (start_q | bist_busy | rst),
        .test_en (scan_en),
        .gclk    (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (rst || bist_busy) begin
            m <= '0;
            k <= '0;
            r <= '0;
        end else begin
            m <= m + 16'd1;
            if (row_end) begin
                k <= '0;
                if (r >= height_mb - 7'd1) begin
                    r <= '0;
                end else begin
                    r <= r + 7'd1;
                end
            end else begin
                k <= k + 7'd1;
            end
        end
    end

    clock_gate u_cg_reads (
        .clk     (clk),
        .en      (last3 | bist_busy | rst),
        .test_en (scan_en),
        .gclk    (reads_clk)
    );

    always_ff @(posedge reads_clk) begin
        if (rst || bist_busy) begin
            mb_reads_done <= '0;
        end else begin
            mb_reads_done <= mb_reads_done + 16'd1;
        end
    end

    // MB registers, loaded at the start
    logic        ic_f0_en;
    logic [7:0]  ic_f0_scale;
    logic [15:0] ic_f0_offset;
    logic        ic_f1_en;
    logic [7:0]  ic_f1_scale;
    logic [15:0] ic_f1_offset;
    logic        ic_b0_en;
    logic [7:0]  ic_b0_scale;
    logic [15:0] ic_b0_offset;
    logic        ic_b1_en;
    logic [7:0]  ic_b1_scale;
    logic [15:0] ic_b1_offset;
    logic        start_clk;

    clock_gate u_cg_start (
        .clk     (clk),
        .en      (start_q | rst),
        .test_en (scan_en),
        .gclk    (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (rst) begin
            mb_x <= '0;
            mb_y <= '0;
            cmd_slot <= '0;
            dir_field_pol <= 1'b0;
            dir_bfraction <= '0;
            info_lambda <= '0;
            info_f0_x <= '0;
            info_f0_y <= '0;
            info_f1_x <= '0;
            info_f1_y <= '0;
            info_b0_x <= '0;
            info_b0_y <= '0;
            info_b1_x <= '0;
            info_b1_y <= '0;
            info_pf_x <= '0;
            info_pf_y <= '0;
            info_pb_x <= '0;
            info_pb_y <= '0;
            info_clamped <= '0;
            info_field_start <= 1'b0;
            info_seq_error <= 1'b0;
            {ic_f0_offset, ic_f0_scale, ic_f0_en} <= '0;
            {ic_f1_offset, ic_f1_scale, ic_f1_en} <= '0;
            {ic_b0_offset, ic_b0_scale, ic_b0_en} <= '0;
            {ic_b1_offset, ic_b1_scale, ic_b1_en} <= '0;
        end else begin
            mb_x <= k;
            mb_y <= r;
            cmd_slot <= m[2:0];
            dir_field_pol <= set_field_pol;
            dir_bfraction <= set_bfraction;
            info_lambda <= set_lambda;
            info_f0_x <= clamp_x(desc_f0_x);
            info_f0_y <= f0_y_clamped;
            info_f1_x <= clamp_x(desc_f1_x);
            info_f1_y <= f1_y_clamped;
            info_b0_x <= clamp_x(desc_b0_x);
            info_b0_y <= b0_y_clamped;
            info_b1_x <= clamp_x(desc_b1_x);
            info_b1_y <= b1_y_clamped;
            info_pf_x <= desc_pf_x;
            info_pf_y <= desc_pf_y;
            info_pb_x <= desc_pb_x;
            info_pb_y <= desc_pb_y;
            info_clamped <= clamped_now;
            info_field_start <= desc_field_start;
            info_seq_error <= desc_field_start ^ ((k == 7'd0) & (r == 7'd0));
            {ic_f0_offset, ic_f0_scale, ic_f0_en} <= set_ic_f0;
            {ic_f1_offset, ic_f1_scale, ic_f1_en} <= set_ic_f1;
            {ic_b0_offset, ic_b0_scale, ic_b0_en} <= set_ic_b0;
            {ic_b1_offset, ic_b1_scale, ic_b1_en} <= set_ic_b1;
        end
    end

    // Command registers
    //
    // Pass 1 takes F0 and B0 straight from the clamp, pass 2 the stored F1
    // and B1 with the offset put back, pass 3 the direct vectors. Pass 3 runs
    // even for an invalid direct candidate, because the pipes and the scorer
    // count on three passes. Its vectors are then clamped for the read only,
    // and the ranker skips the candidate.
    logic command_clk;

    clock_gate u_cg_command (
        .clk     (clk),
        .en      (cmd_next | rst),
        .test_en (scan_en),
        .gclk    (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (rst) begin
            cmd_pass <= 2'd0;
            cmd_pol <= 1'b0;
            fcmd_vx <= '0;
            fcmd_ey <= '0;
            bcmd_vx <= '0;
            bcmd_ey <= '0;
        end else if (start_q) begin
            cmd_pass <= 2'd1;
            cmd_pol <= 1'b0;
            fcmd_vx <= clamp_x(desc_f0_x);
            fcmd_ey <= f0_ey_clamped;
            bcmd_vx <= clamp_x(desc_b0_x);
            bcmd_ey <= b0_ey_clamped;
        end else if (load2) begin
            cmd_pass <= 2'd2;
            cmd_pol <= 1'b1;
            fcmd_vx <= info_f1_x;
            fcmd_ey <= 10'($signed(info_f1_y) + offset_of(1'b1, dir_field_pol));
            bcmd_vx <= info_b1_x;
            bcmd_ey <= 10'($signed(info_b1_y) + offset_of(1'b1, dir_field_pol));
        end else begin
            cmd_pass <= 2'd3;
            cmd_pol <= dir_pol;
            fcmd_vx <= clamp_x(dir_fwd_x);
            fcmd_ey <= clamp_ey(dir_fwd_ey);
            bcmd_vx <= clamp_x(dir_bwd_x);
            bcmd_ey <= clamp_ey(dir_bwd_ey);
        end
    end

    assign {fcmd_ic_offset, fcmd_ic_scale, fcmd_ic_en} = cmd_pol
        ? {ic_f1_offset, ic_f1_scale, ic_f1_en}
        : {ic_f0_offset, ic_f0_scale, ic_f0_en};
    assign {bcmd_ic_offset, bcmd_ic_scale, bcmd_ic_en} = cmd_pol
        ? {ic_b1_offset, ic_b1_scale, ic_b1_en}
        : {ic_b0_offset, ic_b0_scale, ic_b0_en};

    // Result credits and MBs awaiting their SADs
    logic [1:0] credits;
    logic [1:0] credits_next;
    logic [1:0] scoring;

    assign credits_next = credits - {1'b0, start_q} + {1'b0, pkt_sent};

    always_ff @(posedge clk) begin
        if (rst) begin
            credits <= 2'd2;
        end else begin
            credits <= credits_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            scoring <= 2'd0;
        end else begin
            scoring <= scoring + {1'b0, start_q} - {1'b0, sad_done};
        end
    end

    // Start conditions for the next MB (m at column k)
    //
    // Counts are compared by their 16-bit difference. The window must hold
    // columns up to min(m+3, m-k+width_mb-1), so the fills must be ahead of m
    // by min(3, width_mb-1-k) + 1.
    logic [15:0]       src_gap;
    logic [15:0]       anc_gap;
    logic [15:0]       fwin_gap;
    logic [15:0]       bwin_gap;
    logic signed [7:0] span;
    logic signed [7:0] need;
    logic              cond_now;
    logic              cond_q;
    logic              accept_q;

    assign src_gap = src_mbs_done - m;
    assign anc_gap = anc_words_done - m;
    assign fwin_gap = ffill_cols_done - m;
    assign bwin_gap = bfill_cols_done - m;
    assign span = $signed({1'b0, width_mb}) - 8'sd1 - $signed({1'b0, k});
    assign need = (span >= 8'sd3) ? 8'sd4 : span + 8'sd1;

    assign cond_now = ($signed(src_gap) > 16'sd0)
                    & ($signed(anc_gap) > 16'sd0)
                    & ($signed(fwin_gap) >= 16'(need))
                    & ($signed(bwin_gap) >= 16'(need))
                    & (credits != 2'd0);

    // The conditions lag by two cycles. That is safe because every count only
    // grows while m is fixed, and slot_next stays low far longer after a start.
    always_ff @(posedge clk) begin
        if (rst) begin
            cond_q <= 1'b0;
            accept_q <= 1'b0;
        end else begin
            cond_q <= cond_now;
            accept_q <= slot_next & cond_q;
        end
    end

    assign accept_ok = accept_q;

    // Idle: nothing held or in flight and every fill at a boundary. A
    // descriptor taken in this very cycle counts, so that a BIST start
    // decided now cannot meet it.
    assign idle = ~desc_full & ~desc_loading & (credits == 2'd2)
                & ffill_at_boundary & bfill_at_boundary & src_at_boundary;

    // Root clock enables
    //
    // Each enable is registered from what its group may do in the next
    // cycle. A stream unit judges its own ready on counts registered in the
    // cycle before, so an enable taken from the same counts is open in every
    // cycle in which the unit can take a beat. A held fill beat belongs to a
    // column that is not complete yet, which keeps the fill term open. The
    // scorer's source reads need no clock in src_buf except at rd_last, and
    // that comes after the MB's last window read, when src_open holds.
    logic [15:0] fwin_lead;
    logic [15:0] bwin_lead;
    logic [15:0] src_lead;
    logic        fwin_open;
    logic        bwin_open;
    logic        src_open;
    logic        pipe_run;
    logic        score_run;

    assign fwin_lead = ffill_cols_done - mb_reads_done;
    assign bwin_lead = bfill_cols_done - mb_reads_done;
    assign src_lead = src_mbs_done - mb_reads_done;

    assign fwin_open = $signed(fwin_lead) < 16'sd5;
    assign bwin_open = $signed(bwin_lead) < 16'sd5;
    assign src_open = $signed(src_lead) < 16'sd2;

    // The pipes' busy covers their reads and beats. stage keeps them open
    // while pass 3 waits for direct_mv, and cmd_valid covers a command to
    // pipes that have drained.
    assign pipe_run = desc_loading | start_q | (stage != 2'd3) | cmd_valid;
    assign score_run = desc_loading | start_q | (scoring != 2'd0);

    // The anchor term needs a word on offer as well as room for it, so the
    // direct gate stays shut through idle. The gate can then close while
    // anchor_store could take a word, and its qualifier is high only when
    // the gate was open in the last cycle and is open in this one. A word
    // that has to wait for a read is written while direct_mv is busy.
    logic direct_run;

    assign direct_run = start_q | dir_busy | (anc_fill_room & anc_valid) | bist_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            en_fpipe <= 1'b1;
            en_bpipe <= 1'b1;
            en_score <= 1'b1;
            en_rank <= 1'b1;
            en_direct <= 1'b1;
            en_fill <= 1'b1;
            en_source <= 1'b1;
        end else begin
            en_fpipe <= pipe_run | fpipe_busy;
            en_bpipe <= pipe_run | bpipe_busy;
            en_score <= score_run;
            en_rank <= load3 | rank_busy | ~res_empty;
            en_direct <= direct_run;
            en_fill <= fwin_open | bwin_open | bist_busy;
            en_source <= src_open | bist_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rank_was_open <= 1'b1;
            direct_was_open <= 1'b1;
            fill_was_open <= 1'b1;
            source_was_open <= 1'b1;
        end else begin
            rank_was_open <= en_rank;
            direct_was_open <= en_direct & direct_run;
            fill_was_open <= en_fill;
            source_was_open <= en_source;
        end
    end

endmodule

`default_nettype wire
