// Top-level testbench with the core's activity dumped inside one window of the run
`timescale 1ns/1ps
`default_nettype none

module power_top;

    tavistock_tb bench ();

    real from_ns;
    real to_ns;
    string file;

    initial begin
        if ($value$plusargs("dump_file=%s", file)) begin
            if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
                || to_ns <= from_ns) begin
                $error("dump window not given: +dump_from_ns and +dump_to_ns");
                $finish;
            end
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            $display("DUMP from %0.3f ns", $realtime);
            // The simulator has no $dumpoff, so the run ends with the window;
            // its run without a dump is the one that is judged
            #(to_ns - from_ns + 0.001);
            $display("DUMP to %0.3f ns", $realtime);
            $finish;
        end
    end

endmodule

// Cycles in which one macro is enabled, counted at the rising edges of its clock inside the window that
// +enables_from_ns and +enables_to_ns give. Each count is printed when the run ends.
module macro_enables (
    input wire clk,
    input wire read_enable,
    input wire write_enable
);

    // The counters are no pins of the netlist, so they stay out of the activity dump
    /* verilator tracing_off */
    real from_ns;
    real to_ns;
    bit counting = 1'b0;
    longint edges = 0;
    longint enabled = 0;
    longint reads = 0;
    longint writes = 0;

    initial begin
        counting = $value$plusargs("enables_from_ns=%f", from_ns) && $value$plusargs("enables_to_ns=%f", to_ns);
    end

    // An edge at the window's start belongs to the work before it
    always @(posedge clk) begin
        if (counting && $realtime > from_ns + 0.0005 && $realtime < to_ns + 0.0005) begin
            edges++;
            enabled += longint'(read_enable || write_enable);
            reads += longint'(read_enable);
            writes += longint'(write_enable);
        end
    end

    final begin
        if (counting) begin
            $display("ENABLES %m edges %0d enabled %0d reads %0d writes %0d", edges, enabled, reads, writes);
        end
    end

endmodule

// One counter in every macro of the netlist. Both ports of the two-port macro are clocked by clk, so its read
// clock counts the writes too.
bind fakeram_256x64 macro_enables u_enables (.clk(clk), .read_enable(ce_in & ~we_in), .write_enable(ce_in & we_in));
bind fakeram_256x128 macro_enables u_enables (.clk(clk), .read_enable(ce_in & ~we_in), .write_enable(ce_in & we_in));
bind fakeregfile_64x64 macro_enables u_enables (.clk(rclk), .read_enable(ren_in), .write_enable(wen_in));

`default_nettype wire
