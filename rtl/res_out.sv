`default_nettype none

// Result packet queue of two entries behind a one-beat egress register. A
// beat is loaded into the egress register when it is empty or its beat moves
// this cycle; a packet that arrives to an empty queue goes to the egress
// register in the same cycle as it is written.
module res_out (
    input  wire          clk,
    input  wire          rst,
    input  wire          pkt_valid,
    input  wire  [255:0] pkt_data,
    output logic         res_valid,
    input  wire          res_ready,
    output logic [63:0]  res_data,
    input  wire          gate_was_open,
    output logic         pkt_sent,
    output logic         empty
);

    // Queue
    logic [255:0] entry [2];
    logic [1:0]   entry_full;
    logic         write_entry;
    logic         read_entry;
    logic [1:0]   read_beat;

    // Egress
    logic out_valid;
    logic move;
    logic egress_free;
    logic bypass;
    logic load;
    logic load_last;

    // Gated like a ready, so no beat is offered while the clock was stopped
    assign res_valid = out_valid && gate_was_open;
    assign move = res_valid && res_ready;
    assign egress_free = !out_valid || move;

    // An empty queue has read_entry equal to write_entry and read_beat at 0
    assign bypass = pkt_valid && entry_full == 2'b00 && egress_free;
    assign load = egress_free && entry_full[read_entry];
    assign load_last = read_beat == 2'd3;

    for (genvar e = 0; e < 2; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (rst) begin
                entry[e] <= '0;
            end else if (pkt_valid && write_entry == 1'(e)) begin
                entry[e] <= pkt_data;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                entry_full[e] <= 1'b0;
            end else if (pkt_valid && write_entry == 1'(e)) begin
                entry_full[e] <= 1'b1;
            end else if (load && load_last && read_entry == 1'(e)) begin
                entry_full[e] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_entry <= 1'b0;
        end else if (pkt_valid) begin
            write_entry <= !write_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_entry <= 1'b0;
            read_beat <= '0;
        end else if (bypass) begin
            read_beat <= 2'd1;
        end else if (load) begin
            read_entry <= read_entry ^ load_last;
            read_beat <= read_beat + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (bypass || load) begin
            out_valid <= 1'b1;
        end else if (move) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            res_data <= '0;
        end else if (bypass) begin
            res_data <= pkt_data[63:0];
        end else if (load) begin
            res_data <= entry[read_entry][64*read_beat +: 64];
        end
    end

    // read_beat wraps to 0 exactly when the egress register takes beat 3
    always_ff @(posedge clk) begin
        if (rst) begin
            pkt_sent <= 1'b0;
        end else begin
            pkt_sent <= move && read_beat == 2'd0;
        end
    end

    assign empty = !out_valid && entry_full == 2'b00;

endmodule

`default_nettype wire
