// Window fill of one direction. Every accepted beat goes into a one-entry
// register and is written in a later cycle to both banks of its polarity,
// unless the pipe reads that polarity then. Reads pass straight through to
// the wrappers and always win. Column n is taken only once MB n-5 has made its
// last window read, so a fill never reaches a slot that a pass can still read.
`default_nettype none

module win_fill (
    input  wire          clk,
    input  wire          rst,

    // fill stream
    input  wire          fill_valid,
    output wire          fill_ready,
    input  wire  [127:0] fill_data,
    input  wire          gate_was_open,
    input  wire          bist_busy,

    // progress
    input  wire  [15:0]  mb_reads_done,
    output logic [15:0]  cols_done,
    output wire          at_boundary,

    // pipe reads
    input  wire          rd_en,
    input  wire          rd_pol,
    input  wire          rd_ce_even,
    input  wire          rd_ce_odd,
    input  wire  [7:0]   rd_addr_even,
    input  wire  [7:0]   rd_addr_odd,

    // wrappers
    output wire          p0e_ce,
    output wire          p0e_we,
    output wire  [7:0]   p0e_addr,
    output wire  [63:0]  p0e_wdata,
    output wire          p0o_ce,
    output wire          p0o_we,
    output wire  [7:0]   p0o_addr,
    output wire  [63:0]  p0o_wdata,
    output wire          p1e_ce,
    output wire          p1e_we,
    output wire  [7:0]   p1e_addr,
    output wire  [63:0]  p1e_wdata,
    output wire          p1o_ce,
    output wire          p1o_we,
    output wire  [7:0]   p1o_addr,
    output wire  [63:0]  p1o_wdata
);

    logic [15:0]  column;
    logic [5:0]   beat;
    logic         can_take;
    logic         hold_valid;
    logic         hold_pol;
    logic         hold_last;
    logic [7:0]   hold_addr;
    logic [127:0] hold_data;
    logic         read_p0;
    logic         read_p1;
    logic         write_p0;
    logic         write_p1;
    logic         writing;
    logic         accept;
    logic         column_end;
    logic [15:0]  lead;

    // port arbitration
    assign read_p0 = rd_en & ~rd_pol;
    assign read_p1 = rd_en & rd_pol;
    assign write_p0 = hold_valid & ~hold_pol & ~read_p0;
    assign write_p1 = hold_valid & hold_pol & ~read_p1;
    assign writing = write_p0 | write_p1;

    assign p0e_ce = (read_p0 & rd_ce_even) | write_p0;
    assign p0o_ce = (read_p0 & rd_ce_odd) | write_p0;
    assign p1e_ce = (read_p1 & rd_ce_even) | write_p1;
    assign p1o_ce = (read_p1 & rd_ce_odd) | write_p1;
    assign p0e_we = write_p0;
    assign p0o_we = write_p0;
    assign p1e_we = write_p1;
    assign p1o_we = write_p1;
    assign p0e_addr = read_p0 ? rd_addr_even : hold_addr;
    assign p0o_addr = read_p0 ? rd_addr_odd : hold_addr;
    assign p1e_addr = read_p1 ? rd_addr_even : hold_addr;
    assign p1o_addr = read_p1 ? rd_addr_odd : hold_addr;
    assign p0e_wdata = hold_data[63:0];
    assign p0o_wdata = hold_data[127:64];
    assign p1e_wdata = hold_data[63:0];
    assign p1o_wdata = hold_data[127:64];

    // stream
    assign fill_ready = can_take & (~hold_valid | writing) & gate_was_open & ~bist_busy & ~rst;
    assign accept = fill_valid & fill_ready;
    assign column_end = (beat == 6'd63);

    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            column <= '0;
            beat <= '0;
        end else if (accept) begin
            beat <= beat + 6'd1;
            if (column_end) begin
                column <= column + 16'd1;
            end
        end
    end

    // Beats 0 to 31 are polarity 1 and 32 to 63 polarity 0, rows 0 to 31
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
            hold_pol <= 1'b0;
            hold_last <= 1'b0;
            hold_addr <= '0;
            hold_data <= '0;
        end else if (accept) begin
            hold_pol <= ~beat[5];
            hold_last <= column_end;
            hold_addr <= {beat[4:0], column[2:0]};
            hold_data <= fill_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            cols_done <= '0;
        end else if (writing && hold_last) begin
            cols_done <= cols_done + 16'd1;
        end
    end

    // Column n is free once n - mb_reads_done < 5. The flag is registered for
    // the column of the next beat, so a column that ends now is judged as n+1.
    assign lead = column - mb_reads_done;

    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            can_take <= 1'b0;
        end else if (accept && column_end) begin
            can_take <= $signed(lead) < 16'sd4;
        end else begin
            can_take <= $signed(lead) < 16'sd5;
        end
    end

    assign at_boundary = ~hold_valid & (beat == 6'd0);

endmodule

`default_nettype wire
