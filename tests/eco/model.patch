--- a/model/tmu_model_pkg.sv
+++ b/model/tmu_model_pkg.sv
@@ -53,6 +53,47 @@
   localparam logic signed [127:0] DELAY_MIN = -128'sd549755813888;
 
   // ------------------------------------------------------------------
+  // Identity and status
+  // ------------------------------------------------------------------
+
+  localparam logic [3:0] MODEL_REVISION       = 4'd3;
+  localparam int         MODEL_STATUS_LAG_SAT = 5;
+
+  function automatic logic [31:0] id_word(input int lanes);
+    return {8'h54, 8'h4D, 8'h55, MODEL_REVISION, 4'(lanes)};
+  endfunction
+
+  // STATUS bit LAG_SAT, a copy of the last search's LAG_SAT flag that
+  // holds until a snapshot. The flag itself stays up until the next
+  // measurement starts, and a snapshot clears only what it no longer holds.
+  class model_sat_seen;
+    bit level;
+    bit seen;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      level = 1'b0;
+      seen  = 1'b0;
+    endfunction
+
+    function void search_done(input bit lag_sat);
+      level = lag_sat;
+      seen  = seen | lag_sat;
+    endfunction
+
+    function void measurement_start();
+      level = 1'b0;
+    endfunction
+
+    function void snapshot();
+      seen = level;
+    endfunction
+  endclass
+
+  // ------------------------------------------------------------------
   // Configuration checks
   // ------------------------------------------------------------------
 
@@ -345,12 +386,13 @@
   // Result words
   // ------------------------------------------------------------------
 
+  // A saturated lag also raises LEVEL_SAT.
   function automatic logic [63:0] result_word(input model_search_t search_result,
                                               input bit            cal_added,
                                               input bit            cal_full,
                                               input bit            restart);
     return {restart,
-            search_result.level_sat,
+            search_result.level_sat | search_result.lag_sat,
             search_result.at_edge,
             cal_full,
             cal_added,
