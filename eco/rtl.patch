diff -ru a/rtl/desc_in.sv b/rtl/desc_in.sv
--- a/rtl/desc_in.sv
+++ b/rtl/desc_in.sv
@@ -11,10 +11,8 @@
     // descriptor stream
     input  wire          desc_valid,
     output wire          desc_ready,
-    // Bits 127 to 122 are reserved and never stored
-    /* verilator lint_off UNUSEDSIGNAL */
+    // Bits 127 to 122 are the channel, returned with the MB's result (1.1)
     input  wire  [127:0] desc_data,
-    /* verilator lint_on UNUSEDSIGNAL */
 
     // from and to mb_seq
     input  wire          accept_ok,
@@ -36,7 +34,8 @@
     output logic [10:0]  pb_x,
     output logic [8:0]   pb_y,
     output logic         field_start,
-    output logic         param_set
+    output logic         param_set,
+    output logic [5:0]   channel
 );
 
     // A BIST start is accepted only while the block is idle, and the cycle
@@ -80,6 +79,7 @@
             pb_y <= '0;
             field_start <= 1'b0;
             param_set <= 1'b0;
+            channel <= '0;
         end else begin
             f0_x <= desc_data[10:0];
             f0_y <= desc_data[19:11];
@@ -95,6 +95,7 @@
             pb_y <= desc_data[119:111];
             field_start <= desc_data[120];
             param_set <= desc_data[121];
+            channel <= desc_data[127:122];
         end
     end
 
diff -ru a/rtl/mb_seq.sv b/rtl/mb_seq.sv
--- a/rtl/mb_seq.sv
+++ b/rtl/mb_seq.sv
@@ -64,6 +64,7 @@
     input  wire  [8:0]  desc_pb_y,
     input  wire         desc_field_start,
     input  wire         desc_param_set,
+    input  wire  [5:0]  desc_channel,
     output logic        accept_ok,
     output logic        take,
 
@@ -128,6 +129,7 @@
     output logic [3:0]  info_clamped,
     output logic        info_field_start,
     output logic        info_seq_error,
+    output logic [5:0]  info_channel,
 
     // scoring and results
     input  wire         sad_done,
@@ -498,6 +500,7 @@
             info_clamped <= '0;
             info_field_start <= 1'b0;
             info_seq_error <= 1'b0;
+            info_channel <= '0;
             {ic_f0_offset, ic_f0_scale, ic_f0_en} <= '0;
             {ic_f1_offset, ic_f1_scale, ic_f1_en} <= '0;
             {ic_b0_offset, ic_b0_scale, ic_b0_en} <= '0;
@@ -524,6 +527,7 @@
             info_clamped <= clamped_now;
             info_field_start <= desc_field_start;
             info_seq_error <= desc_field_start ^ ((k == 7'd0) & (r == 7'd0));
+            info_channel <= desc_channel;
             {ic_f0_offset, ic_f0_scale, ic_f0_en} <= set_ic_f0;
             {ic_f1_offset, ic_f1_scale, ic_f1_en} <= set_ic_f1;
             {ic_b0_offset, ic_b0_scale, ic_b0_en} <= set_ic_b0;
diff -ru a/rtl/ranker.sv b/rtl/ranker.sv
--- a/rtl/ranker.sv
+++ b/rtl/ranker.sv
@@ -22,6 +22,7 @@
     input  wire  [6:0]   info_mb_y,
     input  wire          info_field_start,
     input  wire          info_seq_error,
+    input  wire  [5:0]   info_channel,
     input  wire  [10:0]  info_dir_fwd_x,
     input  wire  [8:0]   info_dir_fwd_y,
     input  wire  [10:0]  info_dir_bwd_x,
@@ -51,6 +52,7 @@
     logic [6:0]  mb_y;
     logic        field_start;
     logic        seq_error;
+    logic [5:0]  channel;
     logic        dir_pol;
     logic        dir_intra;
     logic        dir_valid;
@@ -69,6 +71,7 @@
             mb_y <= '0;
             field_start <= 1'b0;
             seq_error <= 1'b0;
+            channel <= '0;
             dir_pol <= 1'b0;
             dir_intra <= 1'b0;
             dir_valid <= 1'b0;
@@ -85,6 +88,7 @@
             mb_y <= info_mb_y;
             field_start <= info_field_start;
             seq_error <= info_seq_error;
+            channel <= info_channel;
             dir_pol <= info_dir_pol;
             dir_intra <= info_dir_intra;
             dir_valid <= info_dir_valid;
@@ -261,7 +265,7 @@
     assign pkt_data[63:0] = {25'd0, mb_y, mb_x, seq_error, field_start, dir_intra, dir_valid, best_cost, best_mode};
     assign pkt_data[127:64] = {20'd0, bwd_used, fwd_used, bwd_pol, bwd_vector, fwd_pol, fwd_vector};
     assign pkt_data[191:128] = {cost_direct, cost_avg, cost_bwd, cost_fwd};
-    assign pkt_data[255:192] = {18'd0, clamped, dir_out_of_reach, dir_pol, vector_dir_bwd, vector_dir_fwd};
+    assign pkt_data[255:192] = {12'd0, channel, clamped, dir_out_of_reach, dir_pol, vector_dir_bwd, vector_dir_fwd};
 
 endmodule
 
diff -ru a/rtl/tavistock.sv b/rtl/tavistock.sv
--- a/rtl/tavistock.sv
+++ b/rtl/tavistock.sv
@@ -609,6 +609,7 @@
     logic [8:0]  desc_pb_y;
     logic        desc_field_start;
     logic        desc_param_set;
+    logic [5:0]  desc_channel;
 
     desc_in u_desc_in (
         .clk         (clk),
@@ -636,7 +637,8 @@
         .pb_x        (desc_pb_x),
         .pb_y        (desc_pb_y),
         .field_start (desc_field_start),
-        .param_set   (desc_param_set)
+        .param_set   (desc_param_set),
+        .channel     (desc_channel)
     );
 
     logic [15:0] ffill_cols_done;
@@ -697,6 +699,7 @@
     logic [3:0]  info_clamped;
     logic        info_field_start;
     logic        info_seq_error;
+    logic [5:0]  info_channel;
     logic        sad_done;
     logic        pkt_valid;
     logic        res_empty;
@@ -754,6 +757,7 @@
         .desc_pb_y         (desc_pb_y),
         .desc_field_start  (desc_field_start),
         .desc_param_set    (desc_param_set),
+        .desc_channel      (desc_channel),
         .accept_ok         (accept_ok),
         .take              (take),
         .ffill_cols_done   (ffill_cols_done),
@@ -810,6 +814,7 @@
         .info_clamped      (info_clamped),
         .info_field_start  (info_field_start),
         .info_seq_error    (info_seq_error),
+        .info_channel      (info_channel),
         .sad_done          (sad_done),
         .pkt_valid         (pkt_valid),
         .pkt_sent          (pkt_sent),
@@ -1144,6 +1149,7 @@
         .info_mb_y             (mb_y),
         .info_field_start      (info_field_start),
         .info_seq_error        (info_seq_error),
+        .info_channel          (info_channel),
         .info_dir_fwd_x        (dir_fwd_x),
         .info_dir_fwd_y        (dir_fwd_y),
         .info_dir_bwd_x        (dir_bwd_x),
