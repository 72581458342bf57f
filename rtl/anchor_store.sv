// Anchor word store over two macros, one pair of MB rows each in turn. Pair p
// (two rows, or the last row alone in a field of odd height, as the geometry
// gives them when its words arrive) is written to u_anchor_{p mod 2}, word i
// of the pair at address i, once every word of pair p-2 has been read. The
// address of each pair's last word is kept, and reads walk the pairs in the
// same order, so read n returns word n whatever GEOMETRY writes came between.
// A word waits in a one-entry register while a read uses its macro. Reads
// come one per MB in MB order and return data in the next cycle.
`default_nettype none

module anchor_store (
    input  wire          clk,
    input  wire          rst,

    // anchor stream
    input  wire          anc_valid,
    output wire          anc_ready,
    input  wire  [127:0] anc_data,
    input  wire          gate_was_open,
    input  wire          bist_busy,

    // geometry
    input  wire  [6:0]   width_mb,
    input  wire  [6:0]   height_mb,

    // reads
    input  wire          rd_en,
    output wire  [127:0] rd_data,

    // progress
    output logic [15:0]  words_done,
    output wire          fill_room,

    // wrappers
    output wire          a0_ce,
    output wire          a0_we,
    output wire  [7:0]   a0_addr,
    output wire  [127:0] a0_wdata,
    input  wire  [127:0] a0_rdata,
    output wire          a1_ce,
    output wire          a1_we,
    output wire  [7:0]   a1_addr,
    output wire  [127:0] a1_wdata,
    input  wire  [127:0] a1_rdata
);

    logic [6:0]   fill_k;
    logic [6:0]   fill_r;
    logic [7:0]   fill_a;
    logic [7:0]   rd_a;
    logic [7:0]   last_a0;
    logic [7:0]   last_a1;
    logic [7:0]   read_last;
    logic         fill_pair;
    logic         read_pair;
    logic         data_pair;
    logic [1:0]   ahead;
    logic [1:0]   ahead_next;
    logic         can_take;
    logic         accept;
    logic         fill_row_end;
    logic         fill_last_row;
    logic         fill_pair_end;
    logic         read_pair_end;
    logic         hold_valid;
    logic         hold_pair;
    logic [7:0]   hold_addr;
    logic [127:0] hold_data;
    logic         read_a0;
    logic         read_a1;
    logic         write_a0;
    logic         write_a1;
    logic         writing;

    // port arbitration, the read wins
    assign read_a0 = rd_en & ~read_pair;
    assign read_a1 = rd_en & read_pair;
    assign write_a0 = hold_valid & ~hold_pair & ~read_a0;
    assign write_a1 = hold_valid & hold_pair & ~read_a1;
    assign writing = write_a0 | write_a1;

    assign a0_ce = read_a0 | write_a0;
    assign a1_ce = read_a1 | write_a1;
    assign a0_we = write_a0;
    assign a1_we = write_a1;
    assign a0_addr = read_a0 ? rd_a : hold_addr;
    assign a1_addr = read_a1 ? rd_a : hold_addr;
    assign a0_wdata = hold_data;
    assign a1_wdata = hold_data;

    assign rd_data = data_pair ? a1_rdata : a0_rdata;

    // A word is taken only into an empty register. One word in two cycles is
    // far above the one an MB needs, and ready then comes from flops alone
    // rather than from the read, which starts at the far end of the block.
    assign anc_ready = can_take & ~hold_valid & gate_was_open & ~bist_busy & ~rst;
    assign accept = anc_valid & anc_ready;

    // Pairs end at an odd row or at the last row of the field, counted with
    // the geometry in force as each word arrives. A read ends its pair at the
    // pair's last word as stored. The pair being read is complete whenever a
    // pair is ahead; otherwise its last word has not arrived, and it is the
    // pair being filled.
    assign fill_row_end = (fill_k >= width_mb - 7'd1);
    assign fill_last_row = (fill_r >= height_mb - 7'd1);
    assign fill_pair_end = fill_row_end & (fill_r[0] | fill_last_row);
    assign read_last = read_pair ? last_a1 : last_a0;
    assign read_pair_end = rd_en & (ahead != 2'd0) & (rd_a == read_last);

    // Pairs taken in but not yet read to the end, at most two
    always_comb begin
        ahead_next = ahead;
        if (accept && fill_pair_end && !read_pair_end) begin
            ahead_next = ahead + 2'd1;
        end else if (read_pair_end && !(accept && fill_pair_end)) begin
            ahead_next = ahead - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            fill_k <= '0;
            fill_r <= '0;
            fill_a <= '0;
            fill_pair <= 1'b0;
            rd_a <= '0;
            read_pair <= 1'b0;
            ahead <= '0;
            can_take <= 1'b0;
        end else begin
            ahead <= ahead_next;
            can_take <= ahead_next < 2'd2;
            if (accept) begin
                if (fill_row_end) begin
                    fill_k <= '0;
                    fill_r <= fill_last_row ? 7'd0 : fill_r + 7'd1;
                end else begin
                    fill_k <= fill_k + 7'd1;
                end
                fill_a <= fill_pair_end ? 8'd0 : fill_a + 8'd1;
                fill_pair <= fill_pair ^ fill_pair_end;
            end
            if (rd_en) begin
                rd_a <= read_pair_end ? 8'd0 : rd_a + 8'd1;
            end
            if (read_pair_end) begin
                read_pair <= ~read_pair;
            end
        end
    end

    // address of each macro's last word, kept until the pair has been read
    always_ff @(posedge clk) begin
        if (rst) begin
            last_a0 <= '0;
            last_a1 <= '0;
        end else if (accept && fill_pair_end) begin
            if (fill_pair) begin
                last_a1 <= fill_a;
            end else begin
                last_a0 <= fill_a;
            end
        end
    end

    // macro of the last read, for its data
    always_ff @(posedge clk) begin
        if (rst) begin
            data_pair <= 1'b0;
        end else if (rd_en) begin
            data_pair <= read_pair;
        end
    end

    // word register
    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            hold_valid <= 1'b0;
        end else if (accept) begin
            hold_valid <= 1'b1;
        end else if (writing) begin
            hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_pair <= 1'b0;
            hold_addr <= '0;
            hold_data <= '0;
        end else if (accept) begin
            hold_pair <= fill_pair;
            hold_addr <= fill_a;
            hold_data <= anc_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            words_done <= '0;
        end else if (writing) begin
            words_done <= words_done + 16'd1;
        end
    end

    // Room for a word, for the direct gate. It comes from the pair count
    // rather than can_take, which is held low through reset and BIST.
    assign fill_room = (ahead != 2'd2);

endmodule

`default_nettype wire
