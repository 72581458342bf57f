`default_nettype none

// Row assembly and alignment. The data of read A waits in the skew register
// for read B, both put in picture word order, so the 26 pixels that a row can
// need lie in one buffer. The aligner shifts the 19 reference columns out of
// it and replaces each column left or right of the picture with the edge
// pixel, which always starts or ends one of the fetched words.
module interp_align #(
    parameter int HALF = 10
) (
    input  wire logic                 clk,
    input  wire logic                 rst,
    input  wire logic                 load_capture,
    input  wire logic                 pass_pol,
    input  wire logic [6:0]           pass_left_column,
    input  wire logic                 capture_valid,
    input  wire logic                 capture_back,
    input  wire logic [63:0]          rd_data_p0_even,
    input  wire logic [63:0]          rd_data_p0_odd,
    input  wire logic [63:0]          rd_data_p1_even,
    input  wire logic [63:0]          rd_data_p1_odd,
    input  wire logic                 load_align,
    input  wire logic [6:0]           pass_mb_x,
    input  wire logic [6:0]           pass_width,
    input  wire logic                 pass_all_left,
    input  wire logic                 pass_all_right,
    input  wire logic                 align_valid,
    input  wire logic                 half,
    output logic      [8*HALF-1:0]    half_pixels
);

    localparam int COLUMNS = 19;
    localparam int FRONT = 16;
    localparam int BACK = 10;
    localparam int BUFFER = FRONT + BACK;

    // Capture in picture word order
    logic              capture_pol;
    logic              capture_parity;
    logic [63:0]       even_word;
    logic [63:0]       odd_word;
    logic [63:0]       lower_word;
    logic [63:0]       upper_word;
    logic [8*FRONT-1:0] front;
    logic [8*BACK-1:0]  back;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_pol <= 1'b0;
            capture_parity <= 1'b0;
        end else if (load_capture) begin
            capture_pol <= pass_pol;
            capture_parity <= pass_left_column[3];
        end
    end

    assign even_word = capture_pol ? rd_data_p1_even : rd_data_p0_even;
    assign odd_word = capture_pol ? rd_data_p1_odd : rd_data_p0_odd;
    assign lower_word = capture_parity ? odd_word : even_word;
    assign upper_word = capture_parity ? even_word : odd_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            front <= '0;
        end else if (capture_valid && !capture_back) begin
            front <= {upper_word, lower_word};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            back <= '0;
        end else if (capture_valid && capture_back) begin
            back <= {upper_word[8*(BACK-8)-1:0], lower_word};
        end
    end

    // Alignment settings of the pass
    logic signed [12:0]  block_left;
    logic signed [12:0]  right_room;
    logic signed [10:0]  left_word;
    logic [COLUMNS-1:0]  left_edge;
    logic [COLUMNS-1:0]  right_edge;
    logic [1:0]          left_slot;
    logic [1:0]          right_slot;
    logic [2:0]          align_offset;
    logic [COLUMNS-1:0]  align_left_edge;
    logic [COLUMNS-1:0]  align_right_edge;
    logic [1:0]          align_left_slot;
    logic [1:0]          align_right_slot;

    assign block_left = $signed({2'b00, pass_mb_x, 4'b0000}) + 13'($signed(pass_left_column));
    assign right_room = $signed({2'b00, pass_width, 4'b0000}) - block_left;
    assign left_word = $signed({3'b000, pass_mb_x, 1'b0}) + 11'($signed(pass_left_column[6:3]));

    for (genvar p = 0; p < COLUMNS; p++) begin : g_edge
        assign left_edge[p] = block_left < 13'(-p);
        assign right_edge[p] = right_room <= 13'(p);
    end

    assign left_slot = pass_all_left ? {1'b0, pass_left_column[3]} : 2'(-left_word);
    assign right_slot = pass_all_right ? {1'b0, !pass_left_column[3]}
                                       : 2'({pass_width, 1'b0} - 8'd1 - 8'(left_word));

    always_ff @(posedge clk) begin
        if (rst) begin
            align_offset <= '0;
            align_left_edge <= '0;
            align_right_edge <= '0;
            align_left_slot <= '0;
            align_right_slot <= '0;
        end else if (load_align) begin
            align_offset <= pass_left_column[2:0];
            align_left_edge <= left_edge;
            align_right_edge <= right_edge;
            align_left_slot <= left_slot;
            align_right_slot <= right_slot;
        end
    end

    // Aligner
    logic [8*BUFFER-1:0]  buffer;
    logic [7:0]           left_pixel;
    logic [7:0]           right_pixel;
    logic [8*COLUMNS-1:0] aligned;
    logic [8*COLUMNS-1:0] row;

    assign buffer = {back, front};
    assign left_pixel = buffer[{align_left_slot, 3'b000, 3'b000} +: 8];

    // the right edge pixel ends word 0, 1 or 2
    always_comb begin
        case (align_right_slot)
            2'd0: right_pixel = buffer[8*7 +: 8];
            2'd1: right_pixel = buffer[8*15 +: 8];
            default: right_pixel = buffer[8*23 +: 8];
        endcase
    end

    for (genvar p = 0; p < COLUMNS; p++) begin : g_align
        logic [7:0] shifted;

        assign shifted = buffer[8*p + 8*align_offset +: 8];
        assign aligned[8*p +: 8] = align_left_edge[p] ? left_pixel
                                 : align_right_edge[p] ? right_pixel
                                 : shifted;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            row <= '0;
        end else if (align_valid) begin
            row <= aligned;
        end
    end

    // Compensation takes half a row a cycle
    for (genvar l = 0; l < HALF; l++) begin : g_half
        if (l + HALF < COLUMNS) begin : g_both
            assign half_pixels[8*l +: 8] = half ? row[8*(l + HALF) +: 8] : row[8*l +: 8];
        end else begin : g_first
            assign half_pixels[8*l +: 8] = half ? 8'd0 : row[8*l +: 8];
        end
    end

endmodule

`default_nettype wire
