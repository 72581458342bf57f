`default_nettype none

// Best mode of an MB and its result packet. From sad_done the nine
// candidates are visited one a cycle: the first stage adds SAD and vector
// cost, the second keeps the running minimum (a tie keeps the lower index)
// and the per-class minima. The packet is formed from these registers and
// the MB information held since info_valid.
module ranker (
    input  wire          clk,
    input  wire          rst,
    input  wire          info_valid,
    input  wire  [10:0]  info_f0_x,
    input  wire  [8:0]   info_f0_y,
    input  wire  [10:0]  info_f1_x,
    input  wire  [8:0]   info_f1_y,
    input  wire  [10:0]  info_b0_x,
    input  wire  [8:0]   info_b0_y,
    input  wire  [10:0]  info_b1_x,
    input  wire  [8:0]   info_b1_y,
    input  wire  [3:0]   info_clamped,
    input  wire  [6:0]   info_mb_x,
    input  wire  [6:0]   info_mb_y,
    input  wire          info_field_start,
    input  wire          info_seq_error,
    input  wire  [10:0]  info_dir_fwd_x,
    input  wire  [8:0]   info_dir_fwd_y,
    input  wire  [10:0]  info_dir_bwd_x,
    input  wire  [8:0]   info_dir_bwd_y,
    input  wire          info_dir_pol,
    input  wire          info_dir_intra,
    input  wire          info_dir_valid,
    input  wire          info_dir_out_of_reach,
    input  wire          sad_done,
    input  wire  [143:0] sads,
    input  wire  [119:0] vcost,
    output logic         pkt_valid,
    output logic [255:0] pkt_data
);

    localparam logic [3:0] MODE_DIRECT = 4'd8;

    // MB information
    logic [19:0] vector_f0;
    logic [19:0] vector_f1;
    logic [19:0] vector_b0;
    logic [19:0] vector_b1;
    logic [19:0] vector_dir_fwd;
    logic [19:0] vector_dir_bwd;
    logic [3:0]  clamped;
    logic [6:0]  mb_x;
    logic [6:0]  mb_y;
    logic        field_start;
    logic        seq_error;
    logic        dir_pol;
    logic        dir_intra;
    logic        dir_valid;
    logic        dir_out_of_reach;

    always_ff @(posedge clk) begin
        if (rst) begin
            vector_f0 <= '0;
            vector_f1 <= '0;
            vector_b0 <= '0;
            vector_b1 <= '0;
            vector_dir_fwd <= '0;
            vector_dir_bwd <= '0;
            clamped <= '0;
            mb_x <= '0;
            mb_y <= '0;
            field_start <= 1'b0;
            seq_error <= 1'b0;
            dir_pol <= 1'b0;
            dir_intra <= 1'b0;
            dir_valid <= 1'b0;
            dir_out_of_reach <= 1'b0;
        end else if (info_valid) begin
            vector_f0 <= {info_f0_y, info_f0_x};
            vector_f1 <= {info_f1_y, info_f1_x};
            vector_b0 <= {info_b0_y, info_b0_x};
            vector_b1 <= {info_b1_y, info_b1_x};
            vector_dir_fwd <= {info_dir_fwd_y, info_dir_fwd_x};
            vector_dir_bwd <= {info_dir_bwd_y, info_dir_bwd_x};
            clamped <= info_clamped;
            mb_x <= info_mb_x;
            mb_y <= info_mb_y;
            field_start <= info_field_start;
            seq_error <= info_seq_error;
            dir_pol <= info_dir_pol;
            dir_intra <= info_dir_intra;
            dir_valid <= info_dir_valid;
            dir_out_of_reach <= info_dir_out_of_reach;
        end
    end

    // Visit counter: mode 0 is visited in the sad_done cycle itself, and
    // the counter is back at 0 after mode 8
    logic       visit;
    logic [3:0] visit_mode;

    assign visit = sad_done || visit_mode != 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            visit_mode <= '0;
        end else if (visit) begin
            visit_mode <= (visit_mode == MODE_DIRECT) ? 4'd0 : visit_mode + 4'd1;
        end
    end

    // Stage 1: candidate cost
    logic [15:0] visit_sad;
    logic [14:0] visit_vcost;
    logic        candidate_valid;
    logic [3:0]  candidate_mode;
    logic [16:0] candidate_cost;

    // Modes 9 to 15 never occur; they read the direct SAD, so no index runs
    // past the end of the bus
    assign visit_sad = visit_mode[3] ? sads[16*8 +: 16] : sads[16*visit_mode[2:0] +: 16];
    assign visit_vcost = visit_mode[3] ? 15'd0 : vcost[15*visit_mode[2:0] +: 15];

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= visit;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_mode <= '0;
            candidate_cost <= '0;
        end else if (visit) begin
            candidate_mode <= visit_mode;
            candidate_cost <= 17'(visit_sad) + 17'(visit_vcost);
        end
    end

    // Stage 2: running minimum, strictly lower cost only
    logic        candidate_scored;
    logic        take_best;
    logic [15:0] candidate_cost_saturated;
    logic [3:0]  best_mode;
    logic [16:0] best_cost;

    assign candidate_scored = candidate_valid && (candidate_mode != MODE_DIRECT || dir_valid);
    assign take_best = candidate_scored && (candidate_mode == 4'd0 || candidate_cost < best_cost);
    assign candidate_cost_saturated = candidate_cost[16] ? 16'hFFFF : candidate_cost[15:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            best_mode <= '0;
            best_cost <= '0;
        end else if (take_best) begin
            best_mode <= candidate_mode;
            best_cost <= candidate_cost;
        end
    end

    // Class minima, kept saturated: saturation does not change the order
    logic [15:0] cost_fwd;
    logic [15:0] cost_bwd;
    logic [15:0] cost_avg;
    logic [15:0] cost_direct;

    always_ff @(posedge clk) begin
        if (rst) begin
            cost_fwd <= '0;
        end else if (candidate_valid && (candidate_mode == 4'd0 || (candidate_mode == 4'd1 && candidate_cost_saturated < cost_fwd))) begin
            cost_fwd <= candidate_cost_saturated;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cost_bwd <= '0;
        end else if (candidate_valid && (candidate_mode == 4'd2 || (candidate_mode == 4'd3 && candidate_cost_saturated < cost_bwd))) begin
            cost_bwd <= candidate_cost_saturated;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cost_avg <= '0;
        end else if (candidate_valid && (candidate_mode == 4'd4 || (candidate_mode[3:2] == 2'b01 && candidate_cost_saturated < cost_avg))) begin
            cost_avg <= candidate_cost_saturated;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cost_direct <= '0;
        end else if (candidate_valid && candidate_mode == MODE_DIRECT) begin
            cost_direct <= dir_valid ? candidate_cost_saturated : 16'hFFFF;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pkt_valid <= 1'b0;
        end else begin
            pkt_valid <= candidate_valid && candidate_mode == MODE_DIRECT;
        end
    end

    // Vectors of the best mode; a direction that the mode does not use
    // is sent as zeros
    logic        fwd_used;
    logic        bwd_used;
    logic [19:0] fwd_vector;
    logic [19:0] bwd_vector;
    logic        fwd_pol;
    logic        bwd_pol;

    always_comb begin
        fwd_used = 1'b1;
        fwd_vector = '0;
        fwd_pol = 1'b0;
        case (best_mode)
            4'd0, 4'd4, 4'd6: begin
                fwd_vector = vector_f0;
            end
            4'd1, 4'd5, 4'd7: begin
                fwd_vector = vector_f1;
                fwd_pol = 1'b1;
            end
            MODE_DIRECT: begin
                fwd_vector = vector_dir_fwd;
                fwd_pol = dir_pol;
            end
            default: begin
                fwd_used = 1'b0;
            end
        endcase
    end

    always_comb begin
        bwd_used = 1'b1;
        bwd_vector = '0;
        bwd_pol = 1'b0;
        case (best_mode)
            4'd2, 4'd4, 4'd7: begin
                bwd_vector = vector_b0;
            end
            4'd3, 4'd5, 4'd6: begin
                bwd_vector = vector_b1;
                bwd_pol = 1'b1;
            end
            MODE_DIRECT: begin
                bwd_vector = vector_dir_bwd;
                bwd_pol = dir_pol;
            end
            default: begin
                bwd_used = 1'b0;
            end
        endcase
    end

    // Result beats
    assign pkt_data[63:0] = {25'd0, mb_y, mb_x, seq_error, field_start, dir_intra, dir_valid, best_cost, best_mode};
    assign pkt_data[127:64] = {20'd0, bwd_used, fwd_used, bwd_pol, bwd_vector, fwd_pol, fwd_vector};
    assign pkt_data[191:128] = {cost_direct, cost_avg, cost_bwd, cost_fwd};
    assign pkt_data[255:192] = {18'd0, clamped, dir_out_of_reach, dir_pol, vector_dir_bwd, vector_dir_fwd};

endmodule

`default_nettype wire
