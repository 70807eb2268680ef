diff --git a/rtl/bchd_regs.sv b/rtl/bchd_regs.sv
index c85bd3c..aafb8c4 100644
--- a/rtl/bchd_regs.sv
+++ b/rtl/bchd_regs.sv
@@ -52,6 +52,7 @@ module bchd_regs #(
   localparam logic [5:0] ADDR_LAST_STATUS = 6'h0B;
   localparam logic [5:0] ADDR_COUNTER_CLEAR = 6'h0C;
   localparam logic [5:0] ADDR_REFRESH_THRESHOLD = 6'h0D;
+  localparam logic [5:0] ADDR_CORRECTED_MAX = 6'h0E;
 
   localparam logic [31:0] ID_VALUE = 32'h4243_4844;
   localparam logic [31:0] CONFIG_VALUE = {13'd0, 11'(D_CYCLES), 8'(LANES)};
@@ -270,6 +271,21 @@ module bchd_regs #(
     end
   end
 
+  // The largest corrected field since the last register reset or clear, updated by the counters' event at the
+  // counters' edge. A clear at the edge of an event takes that event's corrected field, as the counters take its
+  // increment from 0. Uncorrectable and framing-error codewords report corrected = 0, so they leave it as it is.
+  logic [5:0] corrected_max;
+
+  always_ff @(posedge s_axil_aclk) begin
+    if (!s_axil_aresetn) begin
+      corrected_max <= 6'd0;
+    end else if (counter_clear) begin
+      corrected_max <= corrected_step;
+    end else if (corrected_step > corrected_max) begin
+      corrected_max <= corrected_step;
+    end
+  end
+
   always_ff @(posedge s_axil_aclk) begin
     if (!s_axil_aresetn) begin
       last_status <= 16'd0;
@@ -296,6 +312,7 @@ module bchd_regs #(
       ADDR_OVERFLOW_COUNT: read_value = overflow_count;
       ADDR_LAST_STATUS: read_value = {16'd0, last_status};
       ADDR_REFRESH_THRESHOLD: read_value = {26'd0, refresh_threshold};
+      ADDR_CORRECTED_MAX: read_value = {26'd0, corrected_max};
       default: read_value = 32'd0;
     endcase
   end
