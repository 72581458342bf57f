// Models of the kit's flip-flops and clock gates for netlist simulation in Verilator
// The kit's own models are built on UDP tables, which Verilator cannot read.
// Latch cells (DHL, DLL) have no model here, so a netlist that holds one fails
// to build.
`timescale 1ns/1ps

// Rising-edge flops
module DFFHQNx1_ASAP7_75t_R (output logic QN, input wire D, input wire CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input wire D, input wire CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input wire D, input wire CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output logic Q, input wire D, input wire CLK);
    always @(posedge CLK) Q <= D;
endmodule

// Falling-edge flops
module DFFLQNx1_ASAP7_75t_R (output logic QN, input wire D, input wire CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output logic QN, input wire D, input wire CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output logic QN, input wire D, input wire CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output logic Q, input wire D, input wire CLK);
    always @(negedge CLK) Q <= D;
endmodule

// Scan flops, inverting
module SDFHx1_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output logic QN, input wire D, input wire SE, input wire SI, input wire CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Asynchronous set and reset, both active low; set wins as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input wire D, input wire RESETN, input wire SETN, input wire CLK);
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) QN <= 1'b0;
        else if (!RESETN) QN <= 1'b1;
        else QN <= ~D;
    end
endmodule

// Clock gates: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
