`default_nettype none

// Lambda-weighted vector costs of modes 0 to 7. The eight component
// differences are taken as magnitudes at info_valid and then counted one a
// cycle, since bits(d) = 2 * bitlength(|d|) + 1. A mode costs
// 2 * lambda * (sum of its bit lengths + number of its vectors), which one
// multiplier forms for the eight modes in turn, well before the SADs arrive.
module mv_cost (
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
    input  wire  [10:0]  info_pf_x,
    input  wire  [8:0]   info_pf_y,
    input  wire  [10:0]  info_pb_x,
    input  wire  [8:0]   info_pb_y,
    input  wire  [7:0]   info_lambda,
    output logic [119:0] vcost
);

    function automatic logic [10:0] distance_x(input logic [10:0] v, input logic [10:0] p);
        logic signed [11:0] vs;
        logic signed [11:0] ps;
        vs = 12'(signed'(v));
        ps = 12'(signed'(p));
        return (vs >= ps) ? 11'(vs - ps) : 11'(ps - vs);
    endfunction

    function automatic logic [8:0] distance_y(input logic [8:0] v, input logic [8:0] p);
        logic signed [9:0] vs;
        logic signed [9:0] ps;
        vs = 10'(signed'(v));
        ps = 10'(signed'(p));
        return (vs >= ps) ? 9'(vs - ps) : 9'(ps - vs);
    endfunction

    function automatic logic [3:0] bit_length(input logic [10:0] m);
        logic [3:0] n;
        n = 4'd0;
        for (int i = 0; i < 11; i++) begin
            if (m[i]) begin
                n = 4'(i + 1);
            end
        end
        return n;
    endfunction

    // Step 1 to 8 count component e = step - 1, steps 9 to 16 form the sum
    // of mode step - 9, and steps 10 to 17 write that mode's cost.
    logic [4:0] step;

    always_ff @(posedge clk) begin
        if (rst) begin
            step <= '0;
        end else if (info_valid) begin
            step <= 5'd1;
        end else if (step == 5'd17) begin
            step <= '0;
        end else if (step != 5'd0) begin
            step <= step + 5'd1;
        end
    end

    // Component magnitudes: x and y of F0, F1, B0, B1
    logic [10:0] magnitude_x [4];
    logic [8:0]  magnitude_y [4];
    logic [7:0]  lambda;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int v = 0; v < 4; v++) begin
                magnitude_x[v] <= '0;
                magnitude_y[v] <= '0;
            end
            lambda <= '0;
        end else if (info_valid) begin
            magnitude_x[0] <= distance_x(info_f0_x, info_pf_x);
            magnitude_y[0] <= distance_y(info_f0_y, info_pf_y);
            magnitude_x[1] <= distance_x(info_f1_x, info_pf_x);
            magnitude_y[1] <= distance_y(info_f1_y, info_pf_y);
            magnitude_x[2] <= distance_x(info_b0_x, info_pb_x);
            magnitude_y[2] <= distance_y(info_b0_y, info_pb_y);
            magnitude_x[3] <= distance_x(info_b1_x, info_pb_x);
            magnitude_y[3] <= distance_y(info_b1_y, info_pb_y);
            lambda <= info_lambda;
        end
    end

    // Bit lengths summed per vector
    logic        count_step;
    logic [2:0]  component;
    logic [1:0]  count_vector;
    logic [10:0] count_magnitude;
    logic [3:0]  count_length;
    logic [4:0]  vector_length [4];

    assign count_step = step >= 5'd1 && step <= 5'd8;
    assign component = 3'(step - 5'd1);
    assign count_vector = component[2:1];
    assign count_magnitude = component[0] ? 11'(magnitude_y[count_vector]) : magnitude_x[count_vector];
    assign count_length = bit_length(count_magnitude);

    for (genvar v = 0; v < 4; v++) begin : g_vector
        always_ff @(posedge clk) begin
            if (rst) begin
                vector_length[v] <= '0;
            end else if (count_step && count_vector == 2'(v)) begin
                vector_length[v] <= (component[0] ? vector_length[v] : 5'd0) + 5'(count_length);
            end
        end
    end

    // Mode sums: modes 0 to 3 are F0, F1, B0, B1 alone, modes 4 to 7 pair
    // F0B0, F1B1, F0B1 and F1B0
    logic       sum_step;
    logic [2:0] sum_mode;
    logic [1:0] fwd_vector;
    logic [1:0] bwd_vector;
    logic [5:0] mode_length;
    logic [5:0] mode_sum;

    assign sum_step = step >= 5'd9 && step <= 5'd16;
    assign sum_mode = 3'(step - 5'd9);
    assign fwd_vector = {1'b0, sum_mode[0]};
    assign bwd_vector = {1'b1, sum_mode[0] ^ sum_mode[1]};

    always_comb begin
        if (sum_mode[2]) begin
            mode_length = 6'(vector_length[fwd_vector]) + 6'(vector_length[bwd_vector]) + 6'd2;
        end else begin
            mode_length = 6'(vector_length[sum_mode[1:0]]) + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mode_sum <= '0;
        end else if (sum_step) begin
            mode_sum <= mode_length;
        end
    end

    // Costs, one multiply a cycle
    logic        write_step;
    logic [2:0]  write_mode;
    logic [13:0] product;

    assign write_step = step >= 5'd10 && step <= 5'd17;
    assign write_mode = 3'(step - 5'd10);
    assign product = 14'(lambda) * 14'(mode_sum);

    // Every cost is even, so only its upper 14 bits are stored
    logic [13:0] half_cost [8];

    for (genvar m = 0; m < 8; m++) begin : g_cost
        always_ff @(posedge clk) begin
            if (rst) begin
                half_cost[m] <= '0;
            end else if (write_step && write_mode == 3'(m)) begin
                half_cost[m] <= product;
            end
        end

        assign vcost[15*m +: 15] = {half_cost[m], 1'b0};
    end

endmodule

`default_nettype wire
