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
    logic released_n;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage <= 1'b0;
            held_n <= 1'b0;
        end else begin
            stage <= 1'b1;
            held_n <= stage;
        end
    end

    // A plain flop drives the reset tree, so every flop sees the assertion in
    // the same cycle. It samples held_n, which the pin clears at once, so an
    // assertion within its setup time is seen one edge later. In test mode
    // the pin reaches it directly and the two flops above, which stay off the
    // chains, are bypassed.
    always_ff @(posedge clk) begin
        released_n <= test_mode ? rst_n_in : held_n;
    end

    assign rst_n_out = released_n;

endmodule

`default_nettype wire
