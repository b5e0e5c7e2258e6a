diff --git a/rtl/fdp.sv b/rtl/fdp.sv
--- a/rtl/fdp.sv
+++ b/rtl/fdp.sv
@@ -177,6 +177,7 @@ module fdp
   logic err_desc;
   logic err_length;
   logic err_framing;
+  logic capacity_lost;
   logic [7:0] cfg_t1;
   logic [7:0] cfg_t2;
   logic [7:0] cfg_tiou;
@@ -558,7 +559,8 @@ module fdp
     .record_ready(record_ready),
     .record_data(record_data),
     .record_last(record_last),
-    .nms_idle(nms_idle)
+    .nms_idle(nms_idle),
+    .capacity_lost(capacity_lost)
   );
 
   fdp_cand_out u_cand_out (
@@ -637,6 +639,7 @@ module fdp
     .err_desc(err_desc),
     .err_length(err_length),
     .err_framing(err_framing),
+    .capacity_lost(capacity_lost),
     .a2_idle(a2_idle),
     .b_idle(b_idle),
     .c_idle(c_idle),
diff --git a/rtl/fdp_core_regs.sv b/rtl/fdp_core_regs.sv
--- a/rtl/fdp_core_regs.sv
+++ b/rtl/fdp_core_regs.sv
@@ -26,6 +26,7 @@ module fdp_core_regs
   input  logic err_desc,
   input  logic err_length,
   input  logic err_framing,
+  input  logic capacity_lost,
   input  logic a2_idle,
   input  logic b_idle,
   input  logic c_idle,
@@ -57,8 +58,8 @@ module fdp_core_regs
   logic [7:0] tiou;
   logic [2:0][4:0] shift1;
   logic [3:0][4:0] shift2;
-  logic [2:0] error_flags;
-  logic [2:0] error_set;
+  logic [3:0] error_flags;
+  logic [3:0] error_set;
   logic [15:0] frames;
   logic [31:0] read_value;
 
@@ -165,13 +166,13 @@ module fdp_core_regs
   end
 
   // error flags, a new flag wins over its clear
-  assign error_set = {err_framing, err_length, err_desc};
+  assign error_set = {capacity_lost, err_framing, err_length, err_desc};
 
   always_ff @(posedge clk) begin
     if (rst) begin
       error_flags <= '0;
     end else if (act_write && request_addr == CSR_ERROR) begin
-      error_flags <= (error_flags & ~request_wdata[2:0]) | error_set;
+      error_flags <= (error_flags & ~request_wdata[3:0]) | error_set;
     end else begin
       error_flags <= error_flags | error_set;
     end
@@ -214,7 +215,7 @@ module fdp_core_regs
     read_value = '0;
     case (request_addr)
       CSR_STATUS: read_value[1:0] = {frame_open, a2_idle && b_idle && c_idle};
-      CSR_ERROR: read_value[2:0] = error_flags;
+      CSR_ERROR: read_value[3:0] = error_flags;
       CSR_FRAMES: read_value[15:0] = frames;
       CSR_T1: read_value[7:0] = t1;
       CSR_T2: read_value[7:0] = t2;
diff --git a/rtl/fdp_nms.sv b/rtl/fdp_nms.sv
--- a/rtl/fdp_nms.sv
+++ b/rtl/fdp_nms.sv
@@ -21,7 +21,8 @@ module fdp_nms
   output logic [63:0] record_data,
   output logic record_last,
 
-  output logic nms_idle
+  output logic nms_idle,
+  output logic capacity_lost
 );
 
   typedef enum logic [2:0] {
@@ -239,6 +240,9 @@ module fdp_nms
   assign store_index = free_found ? free_index : min_index;
   assign slot_index_used = slot_used[slot_index];
 
+  // a box that overlaps no kept box meets a full list, so it or the lowest kept box is lost
+  assign capacity_lost = state == DECIDE && !hit_any && !free_found;
+
   // control
   always_ff @(posedge clk) begin
     if (rst) begin
