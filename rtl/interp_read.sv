`default_nettype none

// Command decode and window reads. Each reference row takes two reads: read A
// fetches picture words w0 and w0+1, read B words w0+2 and w0+3, where w0
// holds the column left of the block. A word off the picture, or w0+3 where
// the block does not reach it, is not read, and when every needed word lies
// off one side, read A fetches the picture's edge word in its place.
module interp_read (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        cmd_valid,
    input  wire logic        cmd_pol,
    input  wire logic [8:0]  cmd_ix,
    // Rows wrap in the 32-row window, so only the low five bits of the row
    // are needed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire logic [9:0]  cmd_ey,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire logic [2:0]  cmd_slot,
    input  wire logic [6:0]  cmd_mb_x,
    input  wire logic [6:0]  cmd_width,
    output logic             accept,
    output logic             rd_en,
    output logic             rd_pol,
    output logic             rd_ce_even,
    output logic             rd_ce_odd,
    output logic [7:0]       rd_addr_even,
    output logic [7:0]       rd_addr_odd,
    output logic             read_half,
    output logic             read_first,
    output logic             read_prime,
    output logic [6:0]       pass_left_column,
    output logic [6:0]       pass_mb_x,
    output logic [6:0]       pass_width,
    output logic             pass_all_left,
    output logic             pass_all_right
);

    localparam int READS = 38;
    localparam int PRIME_READS = 6;

    // Decode of the incoming command
    logic signed [8:0]  left_column;
    logic signed [5:0]  first_word;
    logic signed [10:0] word [4];
    logic signed [10:0] word_limit;
    logic               parity;
    logic               reach_last;
    logic [3:0]         fetch;
    logic               all_left;
    logic               all_right;
    logic [2:0]         column;
    logic [4:0]         first_row;
    logic [2:0]         slot_a_even;
    logic [2:0]         slot_a_odd;
    logic [2:0]         slot_b_even;
    logic [2:0]         slot_b_odd;
    logic               ce_a_even;
    logic               ce_a_odd;
    logic               ce_b_even;
    logic               ce_b_odd;

    assign left_column = $signed(cmd_ix) - 9'sd1;
    assign first_word = left_column[8:3];
    assign parity = left_column[3];
    assign reach_last = left_column[2] & left_column[1];
    assign word_limit = $signed({3'b000, cmd_width, 1'b0});

    for (genvar j = 0; j < 4; j++) begin : g_word
        assign word[j] = $signed({3'b000, cmd_mb_x, 1'b0}) + 11'(first_word) + 11'(j);
        if (j == 3) begin : g_last
            assign fetch[j] = reach_last && word[j] >= 0 && word[j] < word_limit;
        end else begin : g_always
            assign fetch[j] = word[j] >= 0 && word[j] < word_limit;
        end
    end

    assign all_left = reach_last ? word[3] < 0 : word[2] < 0;
    assign all_right = word[0] >= word_limit;

    // ring slots of the words, relative to the MB's own column
    assign column = cmd_slot + 3'(first_word[3:1]);
    assign slot_a_even = all_left ? cmd_slot - cmd_mb_x[2:0] : column + 3'(parity);
    assign slot_a_odd = all_right ? cmd_slot + cmd_width[2:0] - cmd_mb_x[2:0] - 3'd1 : column;
    assign slot_b_even = column + 3'd1 + 3'(parity);
    assign slot_b_odd = column + 3'd1;

    assign ce_a_even = all_left || (parity ? fetch[1] : fetch[0]);
    assign ce_a_odd = all_right || (parity ? fetch[0] : fetch[1]);
    assign ce_b_even = parity ? fetch[3] : fetch[2];
    assign ce_b_odd = parity ? fetch[2] : fetch[3];

    assign first_row = cmd_ey[6:2] + 5'd7;

    // Read sequence
    logic [2:0] pass_slot_a_even;
    logic [2:0] pass_slot_a_odd;
    logic [2:0] pass_slot_b_even;
    logic [2:0] pass_slot_b_odd;
    logic       pass_ce_a_even;
    logic       pass_ce_a_odd;
    logic       pass_ce_b_even;
    logic       pass_ce_b_odd;
    logic [5:0] index;
    logic [4:0] row;
    logic [2:0] slot_even;
    logic [2:0] slot_odd;
    logic       last;

    assign last = rd_en && index == 6'(READS - 1);
    assign accept = cmd_valid && (!rd_en || last);

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_en <= 1'b0;
            rd_ce_even <= 1'b0;
            rd_ce_odd <= 1'b0;
            index <= '0;
            row <= '0;
            slot_even <= '0;
            slot_odd <= '0;
        end else if (accept) begin
            rd_en <= 1'b1;
            rd_ce_even <= ce_a_even;
            rd_ce_odd <= ce_a_odd;
            index <= '0;
            row <= first_row;
            slot_even <= slot_a_even;
            slot_odd <= slot_a_odd;
        end else if (rd_en && !last) begin
            index <= index + 6'd1;
            if (index[0]) begin
                rd_ce_even <= pass_ce_a_even;
                rd_ce_odd <= pass_ce_a_odd;
                row <= row + 5'd1;
                slot_even <= pass_slot_a_even;
                slot_odd <= pass_slot_a_odd;
            end else begin
                rd_ce_even <= pass_ce_b_even;
                rd_ce_odd <= pass_ce_b_odd;
                slot_even <= pass_slot_b_even;
                slot_odd <= pass_slot_b_odd;
            end
        end else if (rd_en) begin
            rd_en <= 1'b0;
            rd_ce_even <= 1'b0;
            rd_ce_odd <= 1'b0;
        end
    end

    assign rd_addr_even = {row, slot_even};
    assign rd_addr_odd = {row, slot_odd};
    assign read_half = index[0];
    assign read_first = index < 6'd2;
    assign read_prime = index < 6'(PRIME_READS);

    // Pass registers
    always_ff @(posedge clk) begin
        if (rst) begin
            rd_pol <= 1'b0;
            pass_slot_a_even <= '0;
            pass_slot_a_odd <= '0;
            pass_slot_b_even <= '0;
            pass_slot_b_odd <= '0;
            pass_ce_a_even <= 1'b0;
            pass_ce_a_odd <= 1'b0;
            pass_ce_b_even <= 1'b0;
            pass_ce_b_odd <= 1'b0;
            pass_left_column <= '0;
            pass_mb_x <= '0;
            pass_width <= '0;
            pass_all_left <= 1'b0;
            pass_all_right <= 1'b0;
        end else if (accept) begin
            rd_pol <= cmd_pol;
            pass_slot_a_even <= slot_a_even;
            pass_slot_a_odd <= slot_a_odd;
            pass_slot_b_even <= slot_b_even;
            pass_slot_b_odd <= slot_b_odd;
            pass_ce_a_even <= ce_a_even;
            pass_ce_a_odd <= ce_a_odd;
            pass_ce_b_even <= ce_b_even;
            pass_ce_b_odd <= ce_b_odd;
            pass_left_column <= left_column[6:0];
            pass_mb_x <= cmd_mb_x;
            pass_width <= cmd_width;
            pass_all_left <= all_left;
            pass_all_right <= all_right;
        end
    end

endmodule

`default_nettype wire
