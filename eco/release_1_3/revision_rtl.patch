diff --git a/rtl/acq_regs_file.sv b/rtl/acq_regs_file.sv
index 999553b..2049de0 100644
--- a/rtl/acq_regs_file.sv
+++ b/rtl/acq_regs_file.sv
@@ -39,6 +39,7 @@ module acq_regs_file (
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4D41_4351;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -80,6 +81,7 @@ module acq_regs_file (
       16'h0006: register_value = {15'd0, rival_found, rival_index, best_index};
       16'h0007: register_value = best_metric;
       16'h0008: register_value = rival_metric;
+      16'h0009: register_value = {28'd0, METAL_REVISION};
       16'h0010: register_value = {27'd0, kp_shift};
       16'h0011: register_value = {27'd0, kf_shift};
       16'h0012: register_value = {16'd0, window};
