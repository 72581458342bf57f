`default_nettype none

// MB_COUNT read through csr's register request against a count of the
// result packets. The core clock is made here from the formal step, and the
// inputs change only on its falling edge, as a synchronous source's would.
// Every register starts from an arbitrary value, so a count at or next to
// 2^32 - 1 is reached at once: the proof covers the wrap without 2^32
// packets. Two reads of MB_COUNT must differ by the number of packets sent
// between their sampling edges, modulo 2^32. The core reset stays low and
// scan is off; the bench checks the count after each reset.
module mb_count_wrap (
    input wire logic        pkt_sent_in,
    input wire logic        req_level_in,
    input wire logic        idle_in,
    input wire logic        bist_busy_in,
    input wire logic        bist_done_in,
    input wire logic [10:0] bist_fail_in,
    input wire logic [31:0] req_wdata_in
);

    localparam logic [15:0] ADDR_MB_COUNT = 16'h0014;

    (* gclk *) logic step;

    logic clk = 1'b0;
    always_ff @(posedge step) clk <= !clk;

    logic        pkt_sent = 1'b0;
    logic        req_level = 1'b0;
    logic        idle;
    logic        bist_busy;
    logic        bist_done;
    logic [10:0] bist_fail;
    logic [31:0] req_wdata;
    always_ff @(negedge clk) begin
        pkt_sent <= pkt_sent_in;
        req_level <= req_level_in;
        idle <= idle_in;
        bist_busy <= bist_busy_in;
        bist_done <= bist_done_in;
        bist_fail <= bist_fail_in;
        req_wdata <= req_wdata_in;
    end

    logic        ack_level;
    logic [31:0] ack_rdata;
    logic        ack_err;

    csr u_csr (
        .clk, .rst(1'b0), .scan_en(1'b0),
        .req_level, .req_we(1'b0), .req_addr(ADDR_MB_COUNT), .req_wdata,
        .ack_level, .ack_rdata, .ack_err,
        .idle, .bist_busy, .bist_done, .bist_fail, .pkt_sent,
        .bist_go(), .width_mb(), .height_mb(),
        .set0_field_pol(), .set0_bfraction(), .set0_lambda(),
        .set0_ic_f0_en(), .set0_ic_f0_scale(), .set0_ic_f0_offset(),
        .set0_ic_f1_en(), .set0_ic_f1_scale(), .set0_ic_f1_offset(),
        .set0_ic_b0_en(), .set0_ic_b0_scale(), .set0_ic_b0_offset(),
        .set0_ic_b1_en(), .set0_ic_b1_scale(), .set0_ic_b1_offset(),
        .set1_field_pol(), .set1_bfraction(), .set1_lambda(),
        .set1_ic_f0_en(), .set1_ic_f0_scale(), .set1_ic_f0_offset(),
        .set1_ic_f1_en(), .set1_ic_f1_scale(), .set1_ic_f1_offset(),
        .set1_ic_b0_en(), .set1_ic_b0_scale(), .set1_ic_b0_offset(),
        .set1_ic_b1_en(), .set1_ic_b1_scale(), .set1_ic_b1_offset()
    );

    // The first read sets the shadow count: ack_rdata is the count before the
    // edge that loaded it, and the packets of that edge and of this one are
    // added. From then on the shadow counts every packet, modulo 2^32, and
    // each later read must return the shadow's value before its edge.
    logic        pkt_before;
    logic        ack_before = 1'b1;
    logic        have_shadow = 1'b0;
    logic [31:0] shadow;
    logic [31:0] shadow_before;

    wire read_done = ack_level && !ack_before;

    always_ff @(posedge clk) begin
        pkt_before <= pkt_sent;
        ack_before <= ack_level;
        shadow_before <= shadow;
        if (read_done && !have_shadow) begin
            have_shadow <= 1'b1;
            shadow <= ack_rdata + {31'd0, pkt_before} + {31'd0, pkt_sent};
        end else begin
            shadow <= shadow + {31'd0, pkt_sent};
        end
    end

    always_comb begin
        if (read_done && have_shadow) assert (ack_rdata == shadow_before);
    end

    // a read of 2^32 - 1 and a later read of 0
    logic saw_top = 1'b0;
    always_ff @(posedge clk) if (read_done && ack_rdata == 32'hFFFF_FFFF) saw_top <= 1'b1;
    always_comb cover (have_shadow && saw_top && read_done && ack_rdata == 32'd0);

endmodule

`default_nettype wire
