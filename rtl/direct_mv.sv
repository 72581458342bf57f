`default_nettype none

// Direct vectors of an MB from its co-located anchor word. The word is read
// at start, the dominant polarity is voted, and the eight anchor components
// (x of vectors 0 to 3, then y) pass one a cycle through a sum, maximum and
// minimum accumulator that gives the median or mean of each component. One
// multiplier then scales x and later y by bfraction; the backward vector is
// the forward one less the median, since (bf - 256) * mv / 256 differs from
// bf * mv / 256 by exactly mv. done follows start by 14 cycles.
module direct_mv (
    input  wire          clk,
    input  wire          rst,
    input  wire          start,
    input  wire  [7:0]   bfraction,
    input  wire          field_pol,
    output logic         anc_rd_en,
    // Reserved bits of the anchor word are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [127:0] anc_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         done,
    output logic [10:0]  dir_fwd_x,
    output logic [8:0]   dir_fwd_y,
    output logic [10:0]  dir_bwd_x,
    output logic [8:0]   dir_bwd_y,
    output logic [9:0]   dir_fwd_ey,
    output logic [9:0]   dir_bwd_ey,
    output logic         dir_pol,
    output logic         dir_intra,
    output logic         dir_valid,
    output logic         dir_out_of_reach
);

    localparam logic [3:0] STEP_READ = 4'd1;
    localparam logic [3:0] STEP_MEDIAN_X = 4'd6;
    localparam logic [3:0] STEP_SCALE_X = 4'd7;
    localparam logic [3:0] STEP_BWD_X = 4'd8;
    localparam logic [3:0] STEP_MEDIAN_Y = 4'd10;
    localparam logic [3:0] STEP_SCALE_Y = 4'd11;
    localparam logic [3:0] STEP_BWD_Y = 4'd12;
    localparam logic [3:0] STEP_REACH = 4'd13;

    // Anchor read
    assign anc_rd_en = start;

    // Step counter
    logic [3:0] step;

    always_ff @(posedge clk) begin
        if (rst) begin
            step <= '0;
        end else if (start) begin
            step <= STEP_READ;
        end else if (step == STEP_REACH) begin
            step <= '0;
        end else if (step != 4'd0) begin
            step <= step + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= step == STEP_REACH;
        end
    end

    // Anchor word
    logic [10:0] anchor_x [4];
    logic [8:0]  anchor_y [4];
    logic [3:0]  anchor_pol;
    logic        anchor_intra;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int v = 0; v < 4; v++) begin
                anchor_x[v] <= '0;
                anchor_y[v] <= '0;
            end
            anchor_pol <= '0;
            anchor_intra <= 1'b0;
        end else if (step == STEP_READ) begin
            for (int v = 0; v < 4; v++) begin
                anchor_x[v] <= anc_rd_data[32*v +: 11];
                anchor_y[v] <= anc_rd_data[32*v+11 +: 9];
                anchor_pol[v] <= anc_rd_data[32*v+20];
            end
            anchor_intra <= anc_rd_data[127];
        end
    end

    // Polarity vote: 3 or 4 of polarity 1 take 1, 2 take field_pol
    logic [2:0] count_pol1;
    logic       pol_dominant;
    logic       pol_even;
    logic       pol_all;
    logic       pol_opposite;

    assign count_pol1 = 3'(anchor_pol[0]) + 3'(anchor_pol[1]) + 3'(anchor_pol[2]) + 3'(anchor_pol[3]);
    assign pol_even = count_pol1 == 3'd2;
    assign pol_all = count_pol1 == 3'd0 || count_pol1 == 3'd4;
    assign pol_dominant = anchor_intra ? field_pol : (count_pol1 >= 3'd3 || (pol_even && field_pol));
    assign pol_opposite = pol_dominant != field_pol;

    // Sum, maximum and minimum of the selected components
    logic                accumulate;
    logic [2:0]          element;
    logic signed [10:0]  element_value;
    logic                element_selected;
    logic                element_first;
    logic signed [12:0]  component_sum;
    logic signed [10:0]  component_max;
    logic signed [10:0]  component_min;

    assign accumulate = step >= 4'd2 && step <= 4'd9;
    assign element = 3'(step - 4'd2);
    assign element_value = element[2] ? 11'(signed'(anchor_y[element[1:0]])) : signed'(anchor_x[element[1:0]]);
    assign element_selected = anchor_pol[element[1:0]] == pol_dominant;
    assign element_first = element[1:0] == 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            component_sum <= '0;
            component_max <= '0;
            component_min <= '0;
        end else if (accumulate) begin
            if (element_first) begin
                component_sum <= element_selected ? 13'(element_value) : 13'sd0;
                component_max <= element_selected ? element_value : -11'sd1024;
                component_min <= element_selected ? element_value : 11'sd1023;
            end else if (element_selected) begin
                component_sum <= component_sum + 13'(element_value);
                if (element_value > component_max) begin
                    component_max <= element_value;
                end
                if (element_value < component_min) begin
                    component_min <= element_value;
                end
            end
        end
    end

    // Median of four or three, mean of two
    logic signed [12:0] inner_sum;
    logic signed [10:0] median_next;
    logic signed [10:0] median;

    assign inner_sum = component_sum - 13'(component_max) - 13'(component_min);

    always_comb begin
        if (anchor_intra) begin
            median_next = 11'sd0;
        end else if (pol_even) begin
            median_next = 11'(component_sum >>> 1);
        end else if (pol_all) begin
            median_next = 11'(inner_sum >>> 1);
        end else begin
            median_next = 11'(inner_sum);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            median <= '0;
        end else if (step == STEP_MEDIAN_X || step == STEP_MEDIAN_Y) begin
            median <= median_next;
        end
    end

    // Scaling: DF = (bf * mv + 128) >>> 8
    logic signed [19:0] scaled;
    logic signed [10:0] fwd_scaled;

    assign scaled = signed'({1'b0, bfraction}) * median + 20'sd128;
    assign fwd_scaled = 11'(scaled >>> 8);

    // Vertical offset for a reference of the other polarity
    logic signed [9:0] offset;

    assign offset = !pol_opposite ? 10'sd0 : (field_pol ? 10'sd2 : -10'sd2);

    // Direct vectors; bwd_x keeps a twelfth bit for the reach test
    logic signed [10:0] fwd_x;
    logic signed [11:0] bwd_x;
    logic signed [8:0]  fwd_y;
    logic signed [8:0]  bwd_y;
    logic signed [9:0]  fwd_ey;
    logic signed [9:0]  bwd_ey;

    always_ff @(posedge clk) begin
        if (rst) begin
            fwd_x <= '0;
        end else if (step == STEP_SCALE_X) begin
            fwd_x <= fwd_scaled;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bwd_x <= '0;
        end else if (step == STEP_BWD_X) begin
            bwd_x <= 12'(fwd_x) - 12'(median);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fwd_y <= '0;
        end else if (step == STEP_SCALE_Y) begin
            fwd_y <= 9'(fwd_scaled);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bwd_y <= '0;
            fwd_ey <= '0;
            bwd_ey <= '0;
        end else if (step == STEP_BWD_Y) begin
            bwd_y <= 9'(fwd_y - 9'(median));
            fwd_ey <= 10'(fwd_y) + offset;
            bwd_ey <= 10'(fwd_y) - 10'(median) + offset;
        end
    end

    // Reach test
    function automatic logic x_in_reach(input logic signed [11:0] x);
        return x >= -12'sd188 && x <= 12'sd187;
    endfunction

    function automatic logic ey_in_reach(input logic signed [9:0] ey);
        return ey >= -10'sd28 && ey <= 10'sd27;
    endfunction

    logic pol_q;
    logic valid_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            pol_q <= 1'b0;
            valid_q <= 1'b0;
        end else if (step == STEP_REACH) begin
            pol_q <= pol_dominant;
            valid_q <= x_in_reach(12'(fwd_x)) && x_in_reach(bwd_x) && ey_in_reach(fwd_ey) && ey_in_reach(bwd_ey);
        end
    end

    assign dir_fwd_x = fwd_x;
    assign dir_fwd_y = fwd_y;
    assign dir_bwd_x = bwd_x[10:0];
    assign dir_bwd_y = bwd_y;
    assign dir_fwd_ey = fwd_ey;
    assign dir_bwd_ey = bwd_ey;
    assign dir_pol = pol_q;
    assign dir_intra = anchor_intra;
    assign dir_valid = valid_q;
    assign dir_out_of_reach = !valid_q;

endmodule

`default_nettype wire
