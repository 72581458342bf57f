`default_nettype none

// Miter of interp_read against the sign-off's mutant 94 (interp_read_mutant,
// made by scripts/prove_survivor_94.py): both copies take the same inputs
// from a common reset, and every output must agree in every cycle.
module survivor_94_miter (
    input wire logic       clk,
    input wire logic       rst,
    input wire logic       cmd_valid,
    input wire logic       cmd_pol,
    input wire logic [8:0] cmd_ix,
    input wire logic [9:0] cmd_ey,
    input wire logic [2:0] cmd_slot,
    input wire logic [6:0] cmd_mb_x,
    input wire logic [6:0] cmd_width
);

    localparam int OUT_BITS = 1 + 1 + 1 + 1 + 1 + 8 + 8 + 1 + 1 + 1 + 7 + 7 + 7 + 1 + 1;

    logic [OUT_BITS-1:0] out_design;
    logic [OUT_BITS-1:0] out_mutant;

    interp_read u_design (
        .clk, .rst, .cmd_valid, .cmd_pol, .cmd_ix, .cmd_ey, .cmd_slot, .cmd_mb_x, .cmd_width,
        .accept(out_design[0]), .rd_en(out_design[1]), .rd_pol(out_design[2]),
        .rd_ce_even(out_design[3]), .rd_ce_odd(out_design[4]),
        .rd_addr_even(out_design[12:5]), .rd_addr_odd(out_design[20:13]),
        .read_half(out_design[21]), .read_first(out_design[22]), .read_prime(out_design[23]),
        .pass_left_column(out_design[30:24]), .pass_mb_x(out_design[37:31]),
        .pass_width(out_design[44:38]), .pass_all_left(out_design[45]), .pass_all_right(out_design[46])
    );

    interp_read_mutant u_mutant (
        .clk, .rst, .cmd_valid, .cmd_pol, .cmd_ix, .cmd_ey, .cmd_slot, .cmd_mb_x, .cmd_width,
        .accept(out_mutant[0]), .rd_en(out_mutant[1]), .rd_pol(out_mutant[2]),
        .rd_ce_even(out_mutant[3]), .rd_ce_odd(out_mutant[4]),
        .rd_addr_even(out_mutant[12:5]), .rd_addr_odd(out_mutant[20:13]),
        .read_half(out_mutant[21]), .read_first(out_mutant[22]), .read_prime(out_mutant[23]),
        .pass_left_column(out_mutant[30:24]), .pass_mb_x(out_mutant[37:31]),
        .pass_width(out_mutant[44:38]), .pass_all_left(out_mutant[45]), .pass_all_right(out_mutant[46])
    );

    // The block's reset holds in the first cycle; after that, reset may come
    // at any time, as the core reset can.
    logic started = 1'b0;
    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (rst);
        if (started) assert (out_design == out_mutant);
    end

endmodule

`default_nettype wire
