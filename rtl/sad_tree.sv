`default_nettype none

// Sums of absolute differences for all nine candidates of an MB. Each pipe
// beat starts a source read and goes through four stages: averaging, absolute
// differences added in pairs, the 8-pixel sum and the accumulators. Candidate
// lanes are F, B and avg(F,B) in every pass, plus avg(F0,B1) and avg(F1,B0)
// from pred_buf in pass 2. The nine totals are copied out with the last beat
// of pass 3, so the accumulators are free for the next MB at once.
module sad_tree (
    input  wire          clk,
    input  wire          rst,
    input  wire          f_valid,
    input  wire  [1:0]   f_pass,
    input  wire  [4:0]   f_beat,
    input  wire  [63:0]  f_pix,
    // The backward pipe runs in lockstep with the forward one, so only its
    // pixels are used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          b_valid,
    input  wire  [1:0]   b_pass,
    input  wire  [4:0]   b_beat,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire  [63:0]  b_pix,
    output logic         src_rd_en,
    output logic [4:0]   src_rd_beat,
    output logic         src_rd_last,
    input  wire  [63:0]  src_rd_data,
    output logic         pb_we,
    output logic [4:0]   pb_wbeat,
    output logic [127:0] pb_wdata,
    output logic [4:0]   pb_rbeat,
    input  wire  [127:0] pb_rdata,
    output logic         sad_done,
    output logic [143:0] sads
);

    localparam int LANES = 5;
    localparam int MODES = 9;

    // Pass and candidate lane that feed each mode, in best_mode order
    localparam logic [1:0] MODE_PASS [MODES] = '{2'd1, 2'd2, 2'd1, 2'd2, 2'd1, 2'd2, 2'd2, 2'd2, 2'd3};
    localparam int         MODE_LANE [MODES] = '{0, 0, 1, 1, 2, 2, 3, 4, 2};

    function automatic logic [7:0] average(input logic [7:0] a, input logic [7:0] b);
        return 8'(({1'b0, a} + {1'b0, b} + 9'd1) >> 1);
    endfunction

    function automatic logic lane_used(input logic [1:0] pass, input int lane);
        case (lane)
            0, 1: return pass != 2'd3;
            3, 4: return pass == 2'd2;
            default: return 1'b1;
        endcase
    endfunction

    function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
        return (a >= b) ? (a - b) : (b - a);
    endfunction

    // Source read and pred_buf write
    assign src_rd_en = f_valid;
    assign src_rd_beat = f_beat;
    assign src_rd_last = f_valid && f_pass == 2'd3 && f_beat == 5'd31;

    assign pb_we = f_valid && f_pass == 2'd1;
    assign pb_wbeat = f_beat;
    assign pb_wdata = {b_pix, f_pix};

    // Stage 1: beat registered beside the source read
    logic        s1_valid;
    logic [1:0]  s1_pass;
    logic [4:0]  s1_beat;
    logic [63:0] s1_f;
    logic [63:0] s1_b;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= f_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_pass <= '0;
            s1_beat <= '0;
            s1_f <= '0;
            s1_b <= '0;
        end else if (f_valid) begin
            s1_pass <= f_pass;
            s1_beat <= f_beat;
            s1_f <= f_pix;
            s1_b <= b_pix;
        end
    end

    // Candidate predictions
    logic [63:0] pb_f0;
    logic [63:0] pb_b0;
    logic [63:0] candidate [LANES];

    assign pb_rbeat = s1_beat;
    assign pb_f0 = pb_rdata[63:0];
    assign pb_b0 = pb_rdata[127:64];

    assign candidate[0] = s1_f;
    assign candidate[1] = s1_b;

    for (genvar p = 0; p < 8; p++) begin : g_avg
        assign candidate[2][8*p +: 8] = average(s1_f[8*p +: 8], s1_b[8*p +: 8]);
        assign candidate[3][8*p +: 8] = average(pb_f0[8*p +: 8], s1_b[8*p +: 8]);
        assign candidate[4][8*p +: 8] = average(s1_f[8*p +: 8], pb_b0[8*p +: 8]);
    end

    // Stage 2: candidates meet the source word
    logic             s2_valid;
    logic [1:0]       s2_pass;
    logic             s2_first;
    logic             s2_last;
    logic [63:0]      s2_src;
    logic [63:0]      s2_candidate [LANES];

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_pass <= '0;
            s2_first <= 1'b0;
            s2_last <= 1'b0;
            s2_src <= '0;
        end else if (s1_valid) begin
            s2_pass <= s1_pass;
            s2_first <= s1_beat == 5'd0;
            s2_last <= s1_pass == 2'd3 && s1_beat == 5'd31;
            s2_src <= src_rd_data;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_s2
        always_ff @(posedge clk) begin
            if (rst) begin
                s2_candidate[l] <= '0;
            end else if (s1_valid && lane_used(s1_pass, l)) begin
                s2_candidate[l] <= candidate[l];
            end
        end
    end

    // Stage 3: absolute differences, added in pairs
    logic             s3_valid;
    logic [1:0]       s3_pass;
    logic             s3_first;
    logic             s3_last;
    logic [35:0]      s3_pair [LANES];

    always_ff @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s3_pass <= '0;
            s3_first <= 1'b0;
            s3_last <= 1'b0;
        end else if (s2_valid) begin
            s3_pass <= s2_pass;
            s3_first <= s2_first;
            s3_last <= s2_last;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_s3
        logic [7:0]  difference [8];
        logic [35:0] pair;

        for (genvar p = 0; p < 8; p++) begin : g_pix
            assign difference[p] = absolute_difference(s2_candidate[l][8*p +: 8], s2_src[8*p +: 8]);
        end

        for (genvar k = 0; k < 4; k++) begin : g_pair
            assign pair[9*k +: 9] = {1'b0, difference[2*k]} + {1'b0, difference[2*k+1]};
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                s3_pair[l] <= '0;
            end else if (s2_valid && lane_used(s2_pass, l)) begin
                s3_pair[l] <= pair;
            end
        end
    end

    // Stage 4: beat sum of each lane
    logic             s4_valid;
    logic [1:0]       s4_pass;
    logic             s4_first;
    logic             s4_last;
    logic [10:0]      s4_sum [LANES];

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_pass <= '0;
            s4_first <= 1'b0;
            s4_last <= 1'b0;
        end else if (s3_valid) begin
            s4_pass <= s3_pass;
            s4_first <= s3_first;
            s4_last <= s3_last;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_s4
        logic [10:0] total;

        assign total = 11'(s3_pair[l][8:0]) + 11'(s3_pair[l][17:9]) + 11'(s3_pair[l][26:18]) + 11'(s3_pair[l][35:27]);

        always_ff @(posedge clk) begin
            if (rst) begin
                s4_sum[l] <= '0;
            end else if (s3_valid && lane_used(s3_pass, l)) begin
                s4_sum[l] <= total;
            end
        end
    end

    // Accumulators, loaded by beat 0 of their pass
    logic [15:0]      accumulator [MODES];
    logic [15:0]      accumulator_next [MODES];
    logic [MODES-1:0] accumulator_hit;

    for (genvar m = 0; m < MODES; m++) begin : g_acc
        assign accumulator_hit[m] = s4_valid && s4_pass == MODE_PASS[m];
        assign accumulator_next[m] = (s4_first ? 16'd0 : accumulator[m]) + 16'(s4_sum[MODE_LANE[m]]);

        always_ff @(posedge clk) begin
            if (rst) begin
                accumulator[m] <= '0;
            end else if (accumulator_hit[m]) begin
                accumulator[m] <= accumulator_next[m];
            end
        end

        // The direct total is copied with its last beat added
        logic [15:0] sad_final;

        assign sad_final = (MODE_PASS[m] == 2'd3) ? accumulator_next[m] : accumulator[m];

        always_ff @(posedge clk) begin
            if (rst) begin
                sads[16*m +: 16] <= '0;
            end else if (s4_valid && s4_last) begin
                sads[16*m +: 16] <= sad_final;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sad_done <= 1'b0;
        end else begin
            sad_done <= s4_valid && s4_last;
        end
    end

endmodule

`default_nettype wire
