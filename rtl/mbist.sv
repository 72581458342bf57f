// Memory BIST controller. A start runs March C- on every macro wrapper at
// once over addresses 0 to 255: w0 up; r0,w1 up; r1,w0 up; r0,w1 down;
// r1,w0 down; r0 down. A read and the write after it take one cycle each, and
// every read is checked in the wrappers one cycle later, so busy is high for
// 2,561 cycles, after which done holds until the next start.
`default_nettype none

module mbist (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    output wire         busy,
    output logic        done,
    input  wire  [10:0] macro_fail,
    output wire  [10:0] fail,

    // bus to the wrappers
    output wire         bist_mode,
    output logic        bist_ce,
    output logic        bist_we,
    output logic [7:0]  bist_addr,
    output wire         bist_bit,
    output logic        bist_check,
    output logic        bist_expect,
    output logic        bist_clear
);

    logic       running;
    logic [2:0] element;
    logic       downward;
    logic       at_end;

    // Elements 3 to 5 run downward. An element writes the value element[0],
    // and element 5, which only reads, keeps the pattern going.
    assign downward = (element >= 3'd3);
    assign at_end = (bist_addr == {8{~downward}});
    assign bist_bit = element[0];

    assign busy = running;
    assign bist_mode = running;
    assign fail = macro_fail;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            done <= 1'b0;
            element <= 3'd0;
            bist_ce <= 1'b0;
            bist_we <= 1'b0;
            bist_addr <= 8'd0;
            bist_check <= 1'b0;
            bist_expect <= 1'b0;
            bist_clear <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            done <= 1'b0;
            element <= 3'd0;
            bist_ce <= 1'b1;
            bist_we <= 1'b1;
            bist_addr <= 8'd0;
            bist_check <= 1'b0;
            bist_clear <= 1'b1;
        end else begin
            bist_clear <= 1'b0;
            bist_check <= bist_ce & ~bist_we;
            bist_expect <= ~element[0];

            if (bist_ce) begin
                if (element == 3'd0) begin
                    // w0 up
                    if (at_end) begin
                        element <= 3'd1;
                        bist_addr <= 8'd0;
                        bist_we <= 1'b0;
                    end else begin
                        bist_addr <= bist_addr + 8'd1;
                    end
                end else if (element == 3'd5) begin
                    // r0 down
                    if (at_end) begin
                        bist_ce <= 1'b0;
                    end else begin
                        bist_addr <= bist_addr - 8'd1;
                    end
                end else if (!bist_we) begin
                    bist_we <= 1'b1;
                end else begin
                    // read and write pairs
                    bist_we <= 1'b0;
                    if (at_end) begin
                        element <= element + 3'd1;
                        bist_addr <= (element >= 3'd2) ? 8'hff : 8'h00;
                    end else if (downward) begin
                        bist_addr <= bist_addr - 8'd1;
                    end else begin
                        bist_addr <= bist_addr + 8'd1;
                    end
                end
            end else if (running) begin
                // last check taken
                running <= 1'b0;
                done <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
