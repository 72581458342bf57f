`default_nettype none

// Pass 1 predictions of both pipes, one {B0, F0} word a beat
module pred_buf (
    input  wire         clk,
    input  wire         rst,
    input  wire         pb_we,
    input  wire [4:0]   pb_wbeat,
    input  wire [127:0] pb_wdata,
    input  wire [4:0]   pb_rbeat,
    output wire [127:0] pb_rdata
);

    // Reset goes through the shared write bus and every word's enable, so
    // the array needs no reset gate on each of its 4096 flops.
    logic [127:0] write_word;
    logic [31:0]  word_en;
    logic [127:0] words [32];

    assign write_word = rst ? '0 : pb_wdata;

    for (genvar i = 0; i < 32; i++) begin : g_word
        assign word_en[i] = rst || (pb_we && pb_wbeat == 5'(i));

        always_ff @(posedge clk) begin
            if (word_en[i]) begin
                words[i] <= write_word;
            end
        end
    end

    assign pb_rdata = words[pb_rbeat];

endmodule

`default_nettype wire
