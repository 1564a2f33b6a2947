--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -254,6 +254,7 @@
     .result_waiting   (result_waiting),
     .snapshot         (snapshot),
     .clear_sums       (clear_sums),
+    .lag_sat          (lag_sat),
     .bus_read         (bus_read),
     .bus_addr         (bus_addr),
     .calib_rdata      (calib_rdata),
--- a/rtl/tmu_pkg.sv
+++ b/rtl/tmu_pkg.sv
@@ -49,7 +49,7 @@
   localparam logic [7:0] REG_SUM_XY       = 8'h1A;
   localparam logic [7:0] REG_LAST_RESULT  = 8'h1E;
 
-  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4D, 8'h55, 4'd2, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {8'h54, 8'h4D, 8'h55, 4'd3, 4'(LANES)};
 
   // Status bits
   localparam int STATUS_CONFIGURED = 0;
@@ -57,6 +57,7 @@
   localparam int STATUS_BUSY       = 2;
   localparam int STATUS_RESULT     = 3;
   localparam int STATUS_CFG_ERROR  = 4;
+  localparam int STATUS_LAG_SAT    = 5;
 
   // Command bits
   localparam int COMMAND_COMMIT   = 0;
--- a/rtl/tmu_regs.sv
+++ b/rtl/tmu_regs.sv
@@ -36,6 +36,7 @@
   input  logic        result_waiting,
   output logic        snapshot,
   output logic        clear_sums,
+  input  logic        lag_sat,
 
   output logic        bus_read,
   output logic [7:0]  bus_addr,
@@ -198,6 +199,24 @@
   end
 
   // ------------------------------------------------------------------
+  // Lag saturation since the last snapshot
+  // ------------------------------------------------------------------
+
+  // lag_sat stays high until the next measurement starts, so a snapshot
+  // before then clears the copy for one cycle only.
+  logic lag_sat_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lag_sat_seen <= 1'b0;
+    end else if (snapshot) begin
+      lag_sat_seen <= 1'b0;
+    end else if (lag_sat) begin
+      lag_sat_seen <= 1'b1;
+    end
+  end
+
+  // ------------------------------------------------------------------
   // Local read data
   // ------------------------------------------------------------------
 
@@ -211,6 +230,7 @@
     status[STATUS_BUSY] = busy;
     status[STATUS_RESULT] = result_waiting;
     status[STATUS_CFG_ERROR] = cfg_error;
+    status[STATUS_LAG_SAT] = lag_sat_seen;
   end
 
   always_comb begin
--- a/rtl/tmu_result.sv
+++ b/rtl/tmu_result.sv
@@ -51,7 +51,8 @@
     measured[FLAG_CAL_ADDED] = cal_added;
     measured[FLAG_CAL_FULL] = cal_full;
     measured[FLAG_EDGE] = edge_flag;
-    measured[FLAG_LEVEL_SAT] = level_sat;
+    // A clipped lag understates the level, so it counts as saturated too.
+    measured[FLAG_LEVEL_SAT] = level_sat || lag_sat;
     measured[FLAG_RESTART] = rx_restarted || ref_restarted;
   end
 
