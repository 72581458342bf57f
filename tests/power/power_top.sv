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

`default_nettype wire
