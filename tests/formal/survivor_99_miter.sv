`default_nettype none

// Miter of ranker and its result queue against the sign-off's mutant 99
// (ranker_mutant, written by scripts/prove_survivor_99.py)
module survivor_99_miter (
    input wire logic         clk,
    input wire logic         rst,
    input wire logic         info_valid,
    input wire logic [10:0]  info_f0_x,
    input wire logic [8:0]   info_f0_y,
    input wire logic [10:0]  info_f1_x,
    input wire logic [8:0]   info_f1_y,
    input wire logic [10:0]  info_b0_x,
    input wire logic [8:0]   info_b0_y,
    input wire logic [10:0]  info_b1_x,
    input wire logic [8:0]   info_b1_y,
    input wire logic [3:0]   info_clamped,
    input wire logic [6:0]   info_mb_x,
    input wire logic [6:0]   info_mb_y,
    input wire logic         info_field_start,
    input wire logic         info_seq_error,
    input wire logic [5:0]   info_channel,
    input wire logic [10:0]  info_dir_fwd_x,
    input wire logic [8:0]   info_dir_fwd_y,
    input wire logic [10:0]  info_dir_bwd_x,
    input wire logic [8:0]   info_dir_bwd_y,
    input wire logic         info_dir_pol,
    input wire logic         info_dir_intra,
    input wire logic         info_dir_valid,
    input wire logic         info_dir_out_of_reach,
    input wire logic         sad_done,
    input wire logic [143:0] sads,
    input wire logic [119:0] vcost,
    input wire logic         res_ready,
    input wire logic         gate_was_open
);

    logic         pkt_valid_design;
    logic         pkt_valid_mutant;
    logic [255:0] pkt_data_design;
    logic [255:0] pkt_data_mutant;
    logic [66:0]  queue_design;
    logic [66:0]  queue_mutant;

    ranker u_design (
        .clk, .rst, .info_valid, .info_f0_x, .info_f0_y, .info_f1_x, .info_f1_y,
        .info_b0_x, .info_b0_y, .info_b1_x, .info_b1_y, .info_clamped, .info_mb_x, .info_mb_y,
        .info_field_start, .info_seq_error, .info_channel, .info_dir_fwd_x, .info_dir_fwd_y,
        .info_dir_bwd_x, .info_dir_bwd_y, .info_dir_pol, .info_dir_intra, .info_dir_valid,
        .info_dir_out_of_reach, .sad_done, .sads, .vcost,
        .pkt_valid(pkt_valid_design), .pkt_data(pkt_data_design)
    );

    ranker_mutant u_mutant (
        .clk, .rst, .info_valid, .info_f0_x, .info_f0_y, .info_f1_x, .info_f1_y,
        .info_b0_x, .info_b0_y, .info_b1_x, .info_b1_y, .info_clamped, .info_mb_x, .info_mb_y,
        .info_field_start, .info_seq_error, .info_channel, .info_dir_fwd_x, .info_dir_fwd_y,
        .info_dir_bwd_x, .info_dir_bwd_y, .info_dir_pol, .info_dir_intra, .info_dir_valid,
        .info_dir_out_of_reach, .sad_done, .sads, .vcost,
        .pkt_valid(pkt_valid_mutant), .pkt_data(pkt_data_mutant)
    );

    res_out u_queue_design (
        .clk, .rst, .pkt_valid(pkt_valid_design), .pkt_data(pkt_data_design),
        .res_valid(queue_design[0]), .res_ready, .res_data(queue_design[64:1]),
        .gate_was_open, .pkt_sent(queue_design[65]), .empty(queue_design[66])
    );

    res_out u_queue_mutant (
        .clk, .rst, .pkt_valid(pkt_valid_mutant), .pkt_data(pkt_data_mutant),
        .res_valid(queue_mutant[0]), .res_ready, .res_data(queue_mutant[64:1]),
        .gate_was_open, .pkt_sent(queue_mutant[65]), .empty(queue_mutant[66])
    );

    // Reset holds in the first cycle and may come again at any time
    logic started = 1'b0;
    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (rst);
        if (started) begin
            assert (pkt_valid_design == pkt_valid_mutant);

            // pkt_data is compared only under pkt_valid, because res_out takes
            // it at no other time and the mutant's best mode and cost do
            // differ between packets
            if (pkt_valid_design) assert (pkt_data_design == pkt_data_mutant);
            assert (queue_design == queue_mutant);
        end
    end

endmodule

`default_nettype wire
