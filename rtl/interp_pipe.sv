`default_nettype none

// Interpolation pipe of one direction. A command reads 19 reference rows in
// 38 cycles, aligns each row with edge replication, compensates and filters it
// vertically half a row a cycle, then horizontally LANES pixels a cycle. A
// token per read runs down a shift register beside the data to enable each
// stage, and a stage loads its pass settings when the pass's first token
// reaches the stage before it. Only LANES = 8, which splits a row into two
// halves of 10 columns, is supported.
module interp_pipe #(
    parameter int LANES = 8
) (
    input  wire logic                 clk,
    input  wire logic                 rst,
    input  wire logic                 cmd_valid,
    input  wire logic [1:0]           cmd_pass,
    input  wire logic                 cmd_pol,
    input  wire logic [10:0]          cmd_vx,
    input  wire logic [9:0]           cmd_ey,
    input  wire logic [2:0]           cmd_slot,
    input  wire logic [6:0]           cmd_mb_x,
    input  wire logic [6:0]           cmd_width,
    input  wire logic                 cmd_ic_en,
    input  wire logic [7:0]           cmd_ic_scale,
    input  wire logic [15:0]          cmd_ic_offset,
    output logic                      rd_en,
    output logic                      rd_pol,
    output logic                      rd_ce_even,
    output logic                      rd_ce_odd,
    output logic [7:0]                rd_addr_even,
    output logic [7:0]                rd_addr_odd,
    input  wire logic [63:0]          rd_data_p0_even,
    input  wire logic [63:0]          rd_data_p0_odd,
    input  wire logic [63:0]          rd_data_p1_even,
    input  wire logic [63:0]          rd_data_p1_odd,
    output logic                      busy,
    output logic                      out_valid,
    output logic [1:0]                out_pass,
    output logic [4:0]                out_beat,
    output logic [8*LANES-1:0]        out_pix
);

    localparam int PARTS = (16 + LANES - 1) / LANES;
    localparam int HALF = (19 + PARTS - 1) / PARTS;

    // Token stages: 0 read, 1 read data, 2 align, 3 aligned row, 4 product,
    // 5 compensated, 6 vertical taps, 7 vertical sum, 8 row halves,
    // 9 horizontal taps, 10 horizontal sum, 11 output.
    localparam int LAST = 11;

    // Cycles from an accepted command to beat 0: one to the first read, three
    // rows that only prime the vertical filter, then the token stages.
    localparam int DEPTH = 1 + 6 + LAST;

    // Reads
    logic       accept;
    logic       read_half;
    logic       read_first;
    logic       read_prime;
    logic [6:0] pass_left_column;
    logic [6:0] pass_mb_x;
    logic [6:0] pass_width;
    logic       pass_all_left;
    logic       pass_all_right;

    interp_read u_read (
        .clk              (clk),
        .rst              (rst),
        .cmd_valid        (cmd_valid),
        .cmd_pol          (cmd_pol),
        .cmd_ix           (cmd_vx[10:2]),
        .cmd_ey           (cmd_ey),
        .cmd_slot         (cmd_slot),
        .cmd_mb_x         (cmd_mb_x),
        .cmd_width        (cmd_width),
        .accept           (accept),
        .rd_en            (rd_en),
        .rd_pol           (rd_pol),
        .rd_ce_even       (rd_ce_even),
        .rd_ce_odd        (rd_ce_odd),
        .rd_addr_even     (rd_addr_even),
        .rd_addr_odd      (rd_addr_odd),
        .read_half        (read_half),
        .read_first       (read_first),
        .read_prime       (read_prime),
        .pass_left_column (pass_left_column),
        .pass_mb_x        (pass_mb_x),
        .pass_width       (pass_width),
        .pass_all_left    (pass_all_left),
        .pass_all_right   (pass_all_right)
    );

    // Command registers
    logic [1:0]  pass_number;
    logic [1:0]  pass_fx;
    logic [1:0]  pass_fy;
    logic        pass_ic_en;
    logic [7:0]  pass_ic_scale;
    logic [15:0] pass_ic_offset;

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_number <= '0;
            pass_fx <= '0;
            pass_fy <= '0;
            pass_ic_en <= 1'b0;
            pass_ic_scale <= '0;
            pass_ic_offset <= '0;
        end else if (accept) begin
            pass_number <= cmd_pass;
            pass_fx <= cmd_vx[1:0];
            pass_fy <= cmd_ey[1:0];
            pass_ic_en <= cmd_ic_en;
            pass_ic_scale <= cmd_ic_scale;
            pass_ic_offset <= cmd_ic_offset;
        end
    end

    // Tokens
    logic [LAST:0] token_valid;
    logic [9:0]    token_half;
    logic [10:0]   token_first;
    logic [LAST:0] token_prime;
    logic [LAST:0] token_live;

    assign token_valid[0] = rd_en;
    assign token_half[0] = read_half;
    assign token_first[0] = read_first;
    assign token_prime[0] = read_prime;

    always_ff @(posedge clk) begin
        if (rst) begin
            token_valid[LAST:1] <= '0;
            token_half[9:1] <= '0;
            token_first[10:1] <= '0;
            token_prime[LAST:1] <= '0;
        end else begin
            token_valid[LAST:1] <= token_valid[LAST-1:0];
            token_half[9:1] <= token_half[8:0];
            token_first[10:1] <= token_first[9:0];
            token_prime[LAST:1] <= token_prime[LAST-1:0];
        end
    end

    // a live token belongs to a row that yields output
    assign token_live = token_valid & ~token_prime;

    // Capture, alignment and compensation
    logic [8*HALF-1:0] row_half;
    logic [8*HALF-1:0] compensated;

    interp_align #(
        .HALF (HALF)
    ) u_align (
        .clk              (clk),
        .rst              (rst),
        .load_capture     (token_valid[0] && token_first[0]),
        .pass_pol         (rd_pol),
        .pass_left_column (pass_left_column),
        .capture_valid    (token_valid[1]),
        .capture_back     (token_half[1]),
        .rd_data_p0_even  (rd_data_p0_even),
        .rd_data_p0_odd   (rd_data_p0_odd),
        .rd_data_p1_even  (rd_data_p1_even),
        .rd_data_p1_odd   (rd_data_p1_odd),
        .load_align       (token_valid[1] && token_first[1]),
        .pass_mb_x        (pass_mb_x),
        .pass_width       (pass_width),
        .pass_all_left    (pass_all_left),
        .pass_all_right   (pass_all_right),
        .align_valid      (token_valid[2] && token_half[2]),
        .half             (token_half[4]),
        .half_pixels      (row_half)
    );

    interp_compensate #(
        .HALF (HALF)
    ) u_compensate (
        .clk           (clk),
        .rst           (rst),
        .load_scale    (token_valid[3] && token_first[3]),
        .load_offset   (token_valid[4] && token_first[4]),
        .pass_enable   (pass_ic_en),
        .pass_scale    (pass_ic_scale),
        .pass_offset   (pass_ic_offset),
        .pixel_valid   (token_valid[4]),
        .pixels        (row_half),
        .product_valid (token_valid[5]),
        .compensated   (compensated)
    );

    // Filters
    logic [13*HALF-1:0] vertical;

    interp_vertical #(
        .HALF (HALF)
    ) u_vertical (
        .clk        (clk),
        .rst        (rst),
        .load_phase (token_valid[5] && token_first[5]),
        .pass_phase (pass_fy),
        .shift      (token_valid[6]),
        .taps_valid (token_live[6]),
        .sum_valid  (token_live[7]),
        .pixels     (compensated),
        .filtered   (vertical)
    );

    interp_horizontal #(
        .LANES (LANES),
        .HALF  (HALF)
    ) u_horizontal (
        .clk        (clk),
        .rst        (rst),
        .load_phase (token_valid[8] && token_first[8]),
        .pass_phase (pass_fx),
        .hold_valid (token_live[8] && !token_half[8]),
        .save_valid (token_live[8] && token_half[8]),
        .taps_valid (token_live[9]),
        .taps_odd   (token_half[9]),
        .sum_valid  (token_live[10]),
        .filtered   (vertical),
        .pixels     (out_pix)
    );

    // Output beats
    always_ff @(posedge clk) begin
        if (rst) begin
            out_pass <= '0;
        end else if (token_valid[10] && token_first[10]) begin
            out_pass <= pass_number;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_beat <= '0;
        end else if (out_valid) begin
            out_beat <= out_beat + 5'd1;
        end
    end

    assign out_valid = token_live[LAST];
    assign busy = |token_valid;

    // A command is taken only between passes or in the last read cycle.
    property command_accepted;
        @(posedge clk) disable iff (rst) cmd_valid |-> accept;
    endproperty

    // The depth check looks back over the whole pipe.
    /* verilator lint_off TICKCOUNT */
    property fixed_depth;
        @(posedge clk) disable iff (rst) $past(accept, DEPTH) |-> out_valid && out_beat == 5'd0;
    endproperty
    /* verilator lint_on TICKCOUNT */

    assert property (command_accepted);
    assert property (fixed_depth);

endmodule

`default_nettype wire
