`default_nettype none

// Horizontal bicubic filter, LANES output pixels a cycle. A row's vertical
// results come in two halves of HALF columns, but each output beat needs
// LANES + 3 columns that straddle them, so we hold the first half for two
// cycles and the second for one. Stage 1 forms the tap products, stage 2
// sums, rounds and clips them.
module interp_horizontal #(
    parameter int LANES = 8,
    parameter int HALF = 10
) (
    input  wire logic               clk,
    input  wire logic               rst,
    input  wire logic               load_phase,
    input  wire logic [1:0]         pass_phase,
    input  wire logic               hold_valid,
    input  wire logic               save_valid,
    input  wire logic               taps_valid,
    input  wire logic               taps_odd,
    input  wire logic               sum_valid,
    input  wire logic [13*HALF-1:0] filtered,
    output logic      [8*LANES-1:0] pixels
);

    localparam int COLUMNS = 19;
    localparam int SAVED = COLUMNS - HALF;
    localparam int WINDOW = LANES + 3;

    logic [1:0] phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= '0;
        end else if (load_phase) begin
            phase <= pass_phase;
        end
    end

    // Row halves
    logic [13*HALF-1:0]  hold;
    logic [13*SAVED-1:0] saved;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold <= '0;
        end else if (hold_valid) begin
            hold <= filtered;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            saved <= '0;
        end else if (save_valid) begin
            saved <= filtered[13*SAVED-1:0];
        end
    end

    // Columns of the beat
    logic signed [12:0] window [WINDOW];

    for (genvar q = 0; q < WINDOW; q++) begin : g_window
        logic [12:0] even_column;
        logic [12:0] odd_column;

        if (q < HALF) begin : g_even_hold
            assign even_column = hold[13*q +: 13];
        end else begin : g_even_current
            assign even_column = filtered[13*(q - HALF) +: 13];
        end

        if (LANES + q < HALF) begin : g_odd_hold
            assign odd_column = hold[13*(LANES + q) +: 13];
        end else begin : g_odd_saved
            assign odd_column = saved[13*(LANES + q - HALF) +: 13];
        end

        assign window[q] = taps_odd ? odd_column : even_column;
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic signed [12:0] sample [4];
        logic signed [18:0] main_next;
        logic signed [18:0] side_next;
        logic signed [15:0] outer_next;
        logic signed [18:0] main_term;
        logic signed [18:0] side_term;
        logic signed [15:0] outer_term;
        logic signed [19:0] sum;
        logic [7:0]         result;

        // Stage 1: tap products
        for (genvar t = 0; t < 4; t++) begin : g_sample
            assign sample[t] = window[i + t];
        end

        interp_taps #(
            .WIDTH (13)
        ) u_taps (
            .phase      (phase),
            .sample     (sample),
            .main_term  (main_next),
            .side_term  (side_next),
            .outer_term (outer_next)
        );

        always_ff @(posedge clk) begin
            if (rst) begin
                main_term <= '0;
                side_term <= '0;
                outer_term <= '0;
            end else if (taps_valid) begin
                main_term <= main_next;
                side_term <= side_next;
                outer_term <= outer_next;
            end
        end

        // Stage 2: round and clip
        assign sum = 20'(main_term) + 20'(side_term) - 20'(outer_term) + 20'sd256;

        always_ff @(posedge clk) begin
            if (rst) begin
                result <= '0;
            end else if (sum_valid) begin
                result <= sum < 0 ? 8'd0
                        : (sum[18:17] != 2'd0) ? 8'd255
                        : sum[16:9];
            end
        end

        assign pixels[8*i +: 8] = result;
    end

endmodule

`default_nettype wire
