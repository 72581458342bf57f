`default_nettype none

// Vertical bicubic filter over half a row a cycle. Halves alternate, so the
// same half of the three rows above sits two, four and six entries down the
// history. Stage 1 forms the tap products, stage 2 sums and rounds them to
// the 13-bit intermediate.
module interp_vertical #(
    parameter int HALF = 10
) (
    input  wire logic               clk,
    input  wire logic               rst,
    input  wire logic               load_phase,
    input  wire logic [1:0]         pass_phase,
    input  wire logic               shift,
    input  wire logic               taps_valid,
    input  wire logic               sum_valid,
    input  wire logic [8*HALF-1:0]  pixels,
    output logic      [13*HALF-1:0] filtered
);

    localparam int DEPTH = 6;

    logic [1:0] phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= '0;
        end else if (load_phase) begin
            phase <= pass_phase;
        end
    end

    // Row history
    logic [8*HALF-1:0] history [DEPTH];

    always_ff @(posedge clk) begin
        if (rst) begin
            history <= '{default: '0};
        end else if (shift) begin
            history[0] <= pixels;
            for (int i = 1; i < DEPTH; i++) begin
                history[i] <= history[i-1];
            end
        end
    end

    for (genvar l = 0; l < HALF; l++) begin : g_lane
        logic signed [8:0]  sample [4];
        logic signed [14:0] main_next;
        logic signed [14:0] side_next;
        logic signed [11:0] outer_next;
        logic signed [14:0] main_term;
        logic signed [14:0] side_term;
        logic signed [11:0] outer_term;
        logic signed [15:0] sum;
        logic signed [12:0] result;

        // Stage 1: tap products
        assign sample[0] = {1'b0, history[5][8*l +: 8]};
        assign sample[1] = {1'b0, history[3][8*l +: 8]};
        assign sample[2] = {1'b0, history[1][8*l +: 8]};
        assign sample[3] = {1'b0, pixels[8*l +: 8]};

        interp_taps #(
            .WIDTH (9)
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

        // Stage 2: sum and round to 13 bits
        assign sum = 16'(main_term) + 16'(side_term) - 16'(outer_term) + 16'sd4;

        always_ff @(posedge clk) begin
            if (rst) begin
                result <= '0;
            end else if (sum_valid) begin
                result <= 13'(sum >>> 3);
            end
        end

        assign filtered[13*l +: 13] = result;
    end

endmodule

`default_nettype wire
