// Source double buffer over the two-port register file. Source MB s is
// written to half s mod 2 once MB s-2 has made its last source read, and the
// scorer reads the half of the MB that it is on. An accepted beat is written
// in the next cycle, since the write port never meets a read.
`default_nettype none

module src_buf (
    input  wire         clk,
    input  wire         rst,

    // source stream
    input  wire         src_valid,
    output wire         src_ready,
    input  wire  [63:0] src_data,
    input  wire         gate_was_open,
    input  wire         bist_busy,

    // scorer reads
    input  wire         rd_en,
    input  wire  [4:0]  rd_beat,
    input  wire         rd_last,
    output wire  [63:0] rd_data,

    // progress
    output logic [15:0] mbs_done,
    output wire         at_boundary,

    // wrapper
    output wire         m_we,
    output wire  [5:0]  m_waddr,
    output wire  [63:0] m_wdata,
    output wire         m_re,
    output wire  [5:0]  m_raddr,
    input  wire  [63:0] m_rdata
);

    logic [4:0]  beat;
    logic        write_half;
    logic        read_half;
    logic [1:0]  ahead;
    logic [1:0]  ahead_next;
    logic        can_take;
    logic        accept;
    logic        mb_end;
    logic        stage_valid;
    logic        stage_last;
    logic [5:0]  stage_addr;
    logic [63:0] stage_data;

    assign src_ready = can_take & gate_was_open & ~bist_busy & ~rst;
    assign accept = src_valid & src_ready;
    assign mb_end = (beat == 5'd31);

    // MBs taken in but not yet read to the end, at most two
    always_comb begin
        ahead_next = ahead;
        if (accept && mb_end && !rd_last) begin
            ahead_next = ahead + 2'd1;
        end else if (rd_last && !(accept && mb_end)) begin
            ahead_next = ahead - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            beat <= '0;
            write_half <= 1'b0;
            read_half <= 1'b0;
            ahead <= '0;
            can_take <= 1'b0;
        end else begin
            ahead <= ahead_next;
            can_take <= ahead_next < 2'd2;
            if (accept) begin
                beat <= beat + 5'd1;
                write_half <= write_half ^ mb_end;
            end
            if (rd_last) begin
                read_half <= ~read_half;
            end
        end
    end

    // write stage
    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_last <= 1'b0;
            stage_addr <= '0;
            stage_data <= '0;
        end else if (accept) begin
            stage_last <= mb_end;
            stage_addr <= {write_half, beat};
            stage_data <= src_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || bist_busy) begin
            mbs_done <= '0;
        end else if (stage_valid && stage_last) begin
            mbs_done <= mbs_done + 16'd1;
        end
    end

    assign m_we = stage_valid;
    assign m_waddr = stage_addr;
    assign m_wdata = stage_data;

    // read port
    assign m_re = rd_en;
    assign m_raddr = {read_half, rd_beat};
    assign rd_data = m_rdata;

    assign at_boundary = ~stage_valid & (beat == 5'd0);

endmodule

`default_nettype wire
