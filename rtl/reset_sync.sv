// Reset synchronizer: asynchronous assertion, synchronous release
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    logic stage;
    logic held_n;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage <= 1'b0;
            held_n <= 1'b0;
        end else begin
            stage <= 1'b1;
            held_n <= stage;
        end
    end

    // Scan controls the reset directly, so both flops stay off the chains
    assign rst_n_out = test_mode ? rst_n_in : held_n;

endmodule

`default_nettype wire
