// Core-side registers. A register request arrives as a level from reg_port
// with its address and data held; we synchronize the level and act once on
// its rising edge, then hold the acknowledge level and read data until the
// request falls. The synchronizer and the edge history reset to 1, so a
// request that is still high when the core leaves reset is never served.
`default_nettype none

module csr (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // request from reg_port
    input  wire         req_level,
    input  wire         req_we,
    input  wire  [15:0] req_addr,
    // Bit 7 of the write data belongs to no register field
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [31:0] req_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        ack_level,
    output logic [31:0] ack_rdata,
    output logic        ack_err,

    // status
    input  wire         idle,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire  [10:0] bist_fail,
    input  wire         pkt_sent,
    output logic        bist_go,

    // geometry
    output logic [6:0]  width_mb,
    output logic [6:0]  height_mb,

    // parameter sets
    output wire         set0_field_pol,
    output wire  [7:0]  set0_bfraction,
    output wire  [7:0]  set0_lambda,
    output wire         set0_ic_f0_en,
    output wire  [7:0]  set0_ic_f0_scale,
    output wire  [15:0] set0_ic_f0_offset,
    output wire         set0_ic_f1_en,
    output wire  [7:0]  set0_ic_f1_scale,
    output wire  [15:0] set0_ic_f1_offset,
    output wire         set0_ic_b0_en,
    output wire  [7:0]  set0_ic_b0_scale,
    output wire  [15:0] set0_ic_b0_offset,
    output wire         set0_ic_b1_en,
    output wire  [7:0]  set0_ic_b1_scale,
    output wire  [15:0] set0_ic_b1_offset,
    output wire         set1_field_pol,
    output wire  [7:0]  set1_bfraction,
    output wire  [7:0]  set1_lambda,
    output wire         set1_ic_f0_en,
    output wire  [7:0]  set1_ic_f0_scale,
    output wire  [15:0] set1_ic_f0_offset,
    output wire         set1_ic_f1_en,
    output wire  [7:0]  set1_ic_f1_scale,
    output wire  [15:0] set1_ic_f1_offset,
    output wire         set1_ic_b0_en,
    output wire  [7:0]  set1_ic_b0_scale,
    output wire  [15:0] set1_ic_b0_offset,
    output wire         set1_ic_b1_en,
    output wire  [7:0]  set1_ic_b1_scale,
    output wire  [15:0] set1_ic_b1_offset
);

    localparam logic [31:0] ID_VALUE = 32'h5441_564D;

    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_GEOMETRY = 16'h0004;
    localparam logic [15:0] ADDR_CONTROL = 16'h0008;
    localparam logic [15:0] ADDR_STATUS = 16'h000C;
    localparam logic [15:0] ADDR_BIST_FAIL = 16'h0010;
    localparam logic [15:0] ADDR_MB_COUNT = 16'h0014;

    logic        req_sync;
    logic        req_history;
    logic        req_rise;
    logic        mapped;
    logic [31:0] read_word;
    logic        write_now;
    logic        start_asked;
    logic        bist_refused;
    logic        bist_pass;
    logic [31:0] mb_count;
    logic        ack_clk;
    logic        geometry_clk;
    logic        count_clk;

    // parameter set storage, compensation index 0 to 3 is F0, F1, B0, B1
    logic        field_pol [2];
    logic [7:0]  bfraction [2];
    logic [7:0]  lambda [2];
    logic        ic_en [2][4];
    logic [7:0]  ic_scale [2][4];
    logic [15:0] ic_offset [2][4];

    // request edge
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req_level),
        .q   (req_sync)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            req_history <= 1'b1;
        end else begin
            req_history <= req_sync;
        end
    end

    assign req_rise = req_sync & ~req_history;

    // read and decode
    assign bist_pass = bist_done & ~(|bist_fail);

    always_comb begin
        mapped = 1'b1;
        read_word = 32'd0;
        case (req_addr)
            ADDR_ID: read_word = ID_VALUE;
            ADDR_GEOMETRY: read_word = {17'd0, height_mb, 1'b0, width_mb};
            ADDR_CONTROL: read_word = 32'd0;
            ADDR_STATUS: read_word = {27'd0, bist_refused, bist_pass, bist_done, bist_busy, idle};
            ADDR_BIST_FAIL: read_word = {21'd0, bist_fail};
            ADDR_MB_COUNT: read_word = mb_count;
            16'h0100: read_word = {8'd0, lambda[0], bfraction[0], 7'd0, field_pol[0]};
            16'h0104: read_word = {ic_offset[0][0], ic_scale[0][0], 7'd0, ic_en[0][0]};
            16'h0108: read_word = {ic_offset[0][1], ic_scale[0][1], 7'd0, ic_en[0][1]};
            16'h010C: read_word = {ic_offset[0][2], ic_scale[0][2], 7'd0, ic_en[0][2]};
            16'h0110: read_word = {ic_offset[0][3], ic_scale[0][3], 7'd0, ic_en[0][3]};
            16'h0120: read_word = {8'd0, lambda[1], bfraction[1], 7'd0, field_pol[1]};
            16'h0124: read_word = {ic_offset[1][0], ic_scale[1][0], 7'd0, ic_en[1][0]};
            16'h0128: read_word = {ic_offset[1][1], ic_scale[1][1], 7'd0, ic_en[1][1]};
            16'h012C: read_word = {ic_offset[1][2], ic_scale[1][2], 7'd0, ic_en[1][2]};
            16'h0130: read_word = {ic_offset[1][3], ic_scale[1][3], 7'd0, ic_en[1][3]};
            default: mapped = 1'b0;
        endcase
    end

    assign write_now = req_rise & req_we & mapped;
    assign start_asked = write_now & (req_addr == ADDR_CONTROL) & req_wdata[0];

    // acknowledge
    always_ff @(posedge clk) begin
        if (rst) begin
            ack_level <= 1'b0;
        end else if (req_rise) begin
            ack_level <= 1'b1;
        end else if (!req_sync) begin
            ack_level <= 1'b0;
        end
    end

    // The gates below are the only load enables of their registers, so each
    // register loads on every edge that its gate lets through.
    clock_gate u_cg_ack (
        .clk     (clk),
        .en      (req_rise | rst),
        .test_en (scan_en),
        .gclk    (ack_clk)
    );

    always_ff @(posedge ack_clk) begin
        if (rst) begin
            ack_rdata <= 32'd0;
            ack_err <= 1'b0;
        end else begin
            ack_rdata <= read_word;
            ack_err <= ~mapped;
        end
    end

    // geometry
    clock_gate u_cg_geometry (
        .clk     (clk),
        .en      ((write_now & (req_addr == ADDR_GEOMETRY)) | rst),
        .test_en (scan_en),
        .gclk    (geometry_clk)
    );

    always_ff @(posedge geometry_clk) begin
        if (rst) begin
            width_mb <= 7'd120;
            height_mb <= 7'd34;
        end else begin
            width_mb <= req_wdata[6:0];
            height_mb <= req_wdata[14:8];
        end
    end

    // BIST start
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_go <= 1'b0;
            bist_refused <= 1'b0;
        end else if (start_asked) begin
            bist_go <= idle;
            bist_refused <= ~idle;
        end else begin
            bist_go <= 1'b0;
        end
    end

    // result packets
    clock_gate u_cg_count (
        .clk     (clk),
        .en      (pkt_sent | rst),
        .test_en (scan_en),
        .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst) begin
            mb_count <= 32'd0;
        end else begin
            mb_count <= mb_count + 32'd1;
        end
    end

    // parameter sets, one gate for each register
    for (genvar s = 0; s < 2; s++) begin : g_set
        localparam logic [15:0] BASE = 16'h0100 + 16'(32 * s);

        logic       main_clk;
        logic       main_field_pol;
        logic [7:0] main_bfraction;
        logic [7:0] main_lambda;

        clock_gate u_cg_main (
            .clk     (clk),
            .en      ((write_now & (req_addr == BASE)) | rst),
            .test_en (scan_en),
            .gclk    (main_clk)
        );

        always_ff @(posedge main_clk) begin
            if (rst) begin
                main_field_pol <= 1'b0;
                main_bfraction <= 8'd128;
                main_lambda <= 8'd4;
            end else begin
                main_field_pol <= req_wdata[0];
                main_bfraction <= req_wdata[15:8];
                main_lambda <= req_wdata[23:16];
            end
        end

        assign field_pol[s] = main_field_pol;
        assign bfraction[s] = main_bfraction;
        assign lambda[s] = main_lambda;

        for (genvar k = 0; k < 4; k++) begin : g_ic
            logic        ic_clk;
            logic        word_en;
            logic [7:0]  word_scale;
            logic [15:0] word_offset;

            clock_gate u_cg_ic (
                .clk     (clk),
                .en      ((write_now & (req_addr == BASE + 16'(4 * k + 4))) | rst),
                .test_en (scan_en),
                .gclk    (ic_clk)
            );

            always_ff @(posedge ic_clk) begin
                if (rst) begin
                    word_en <= 1'b0;
                    word_scale <= 8'd64;
                    word_offset <= 16'd0;
                end else begin
                    word_en <= req_wdata[0];
                    word_scale <= req_wdata[15:8];
                    word_offset <= req_wdata[31:16];
                end
            end

            assign ic_en[s][k] = word_en;
            assign ic_scale[s][k] = word_scale;
            assign ic_offset[s][k] = word_offset;
        end
    end

    // outputs
    assign set0_field_pol = field_pol[0];
    assign set0_bfraction = bfraction[0];
    assign set0_lambda = lambda[0];
    assign set0_ic_f0_en = ic_en[0][0];
    assign set0_ic_f0_scale = ic_scale[0][0];
    assign set0_ic_f0_offset = ic_offset[0][0];
    assign set0_ic_f1_en = ic_en[0][1];
    assign set0_ic_f1_scale = ic_scale[0][1];
    assign set0_ic_f1_offset = ic_offset[0][1];
    assign set0_ic_b0_en = ic_en[0][2];
    assign set0_ic_b0_scale = ic_scale[0][2];
    assign set0_ic_b0_offset = ic_offset[0][2];
    assign set0_ic_b1_en = ic_en[0][3];
    assign set0_ic_b1_scale = ic_scale[0][3];
    assign set0_ic_b1_offset = ic_offset[0][3];
    assign set1_field_pol = field_pol[1];
    assign set1_bfraction = bfraction[1];
    assign set1_lambda = lambda[1];
    assign set1_ic_f0_en = ic_en[1][0];
    assign set1_ic_f0_scale = ic_scale[1][0];
    assign set1_ic_f0_offset = ic_offset[1][0];
    assign set1_ic_f1_en = ic_en[1][1];
    assign set1_ic_f1_scale = ic_scale[1][1];
    assign set1_ic_f1_offset = ic_offset[1][1];
    assign set1_ic_b0_en = ic_en[1][2];
    assign set1_ic_b0_scale = ic_scale[1][2];
    assign set1_ic_b0_offset = ic_offset[1][2];
    assign set1_ic_b1_en = ic_en[1][3];
    assign set1_ic_b1_scale = ic_scale[1][3];
    assign set1_ic_b1_offset = ic_offset[1][3];

endmodule

`default_nettype wire
