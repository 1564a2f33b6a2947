--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -286,6 +286,8 @@
   logic [7:0]       flags_seen;
 
   model_sums        sums;
+  model_sat_seen    lag_sat_seen;
+  bit               lag_sat_open;
   sums_state_t      sums_history [$];
   int               shots_presented_index;
   int               shot_history_index_q [$];
@@ -330,6 +332,8 @@
     expected_note_q.delete();
     shot_history_index_q.delete();
     sums.reset();
+    lag_sat_seen.reset();
+    lag_sat_open          = 1'b0;
     sums_history.delete();
     sums_history.push_back(sums_now());
     shots_presented_index = 0;
@@ -343,6 +347,7 @@
     commit_confirmed = 1'b0;
     if (config_ok(work_cfg)) begin
       work_configured = 1'b1;
+      lag_sat_seen.measurement_start();
     end
     else begin
       work_configured = 1'b0;
@@ -399,6 +404,7 @@
     model_edge    = search_result.at_edge;
     model_lag_sat = search_result.lag_sat;
     model_word    = word;
+    lag_sat_open  = search_result.lag_sat;
     expected_q.push_back(word);
     expected_search_q.push_back(1'b1);
     expected_note_q.push_back($sformatf("peak %0d, k %0d, raw delay %0d, rx_ts %0h, ref_ts %0h",
@@ -423,6 +429,8 @@
     searching      = 1'b0;
     if (commit_waiting && commit_confirmed)
       apply_commit();
+    else
+      lag_sat_seen.measurement_start();
   endfunction
 
   function automatic void check_result();
@@ -449,6 +457,8 @@
             fail($sformatf("result mismatch: expected %s, seen %s; %s", describe(expected_q[0]),
                            describe(res_data), expected_note_q[0]));
           if (expected_search_q[0]) begin
+            lag_sat_seen.search_done(expected_q[0][FLAG_LAG_SAT]);
+            lag_sat_open       = 1'b0;
             search_cycles_last = cycle - complete_cycle;
             if (search_cycles_last > search_cycles_max)
               search_cycles_max = search_cycles_last;
@@ -748,6 +758,7 @@
 
   function automatic void take_snapshot();
     sums.snapshot();
+    lag_sat_seen.snapshot();
     last_result_snap = last_presented;
   endfunction
 
@@ -809,7 +820,7 @@
   // expected value of a register that the bench can predict
   function automatic logic [31:0] expected_reg(input logic [7:0] address);
     if (address == REG_ID)
-      return ID_VALUE;
+      return id_word(LANES);
     if (address >= REG_CAP_LEN && address <= REG_CONTROL)
       return staging_shadow[address[3:0]];
     if (address >= REG_SUM_N && address <= 8'h1D)
@@ -833,8 +844,10 @@
     logic [31:0] data;
 
     read_reg(REG_STATUS, data);
-    if (((data[4:0] ^ expected) & care) != 0 || data[31:5] != 0)
+    if (((data[4:0] ^ expected) & care) != 0 || data[31:6] != 0)
       fail($sformatf("STATUS reads %08h, expected bits %05b under mask %05b", data, expected, care));
+    if (!lag_sat_open && data[MODEL_STATUS_LAG_SAT] !== lag_sat_seen.seen)
+      fail($sformatf("STATUS reads %08h, expected LAG_SAT %b", data, lag_sat_seen.seen));
   endtask
 
   task automatic configure(input model_config_t cfg);
@@ -987,6 +1000,7 @@
     ref_items.delete();
     ring_init();
     sums = new();
+    lag_sat_seen = new();
     scoreboard_reset();
 
     rst_n      = 1'b0;
--- a/tb/tmu_tb_tests.svh
+++ b/tb/tmu_tb_tests.svh
@@ -121,8 +121,10 @@
     int            first;
 
     read_reg(REG_ID, id);
-    if (id !== ID_VALUE)
-      fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
+    if (id !== id_word(LANES))
+      fail($sformatf("ID reads %08h, expected %08h", id, id_word(LANES)));
+    if (id[7:4] !== MODEL_REVISION)
+      fail($sformatf("ID revision reads %0d, expected %0d", id[7:4], MODEL_REVISION));
     lanes = int'(id[3:0]);
     if (lanes < 1 || lanes > 5)
       fail($sformatf("ID gives %0d lanes", lanes));
@@ -321,6 +323,55 @@
     if (!model_word[FLAG_LEVEL_SAT] || !model_word[FLAG_LAG_SAT] || model_peak != 1)
       fail($sformatf("overshoot case: model word %s, peak %0d; LEVEL_SAT, LAG_SAT and peak 1 wanted",
                      describe(model_word), model_peak));
+
+    run_lag_sat_checks();
+  endtask
+
+  // ------------------------------------------------------------------
+  // STATUS LAG_SAT and the LEVEL_SAT of a clipped lag
+  // ------------------------------------------------------------------
+
+  task automatic check_lag_sat_seen(input bit expected, input string when);
+    logic [31:0] data;
+
+    read_reg(REG_STATUS, data);
+    if (data[MODEL_STATUS_LAG_SAT] !== expected)
+      fail($sformatf("STATUS LAG_SAT reads %b %s, expected %b", data[MODEL_STATUS_LAG_SAT], when, expected));
+  endtask
+
+  // Runs after a saturated search whose result was taken, so the search's
+  // own LAG_SAT has fallen with the next measurement start.
+  task automatic run_lag_sat_checks();
+    model_config_t cfg;
+    int            shown;
+
+    check_lag_sat_seen(1'b1, "after a saturated search");
+    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
+    check_lag_sat_seen(1'b0, "after a snapshot");
+
+    // Every lag clips, and the level stays far below its limit.
+    cfg = cfg_make(capture_beats_needed(6, 11, 512), 128, 6, 11, 512, 0);
+    configure(cfg);
+    for (int n = 0; n < 2048; n++)
+      ref_samples[n] = 16'h7F7F;
+    for (int m = 0; m < 4096; m++)
+      cap_samples[m] = 16'h7F7F;
+    shown    = results_shown;
+    res_hold = 1'b1;
+    queue_frames(cfg, 48'h0000_0200_0000, 48'h0000_0200_0000);
+    wait_shown(shown + 1);
+    if (!last_presented[FLAG_LAG_SAT] || !last_presented[FLAG_LEVEL_SAT] || last_presented[55:40] == 16'hFFFF)
+      fail($sformatf("clipped lags: result %s; LAG_SAT and LEVEL_SAT below the largest level wanted",
+                     describe(last_presented)));
+
+    // A snapshot while the result waits leaves the bit set.
+    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
+    check_lag_sat_seen(1'b1, "after a snapshot while the saturated result waits");
+    res_hold = 1'b0;
+    wait_quiet();
+    check_lag_sat_seen(1'b1, "after the saturated result was taken");
+    write_reg(REG_COMMAND, 32'h1 << COMMAND_SNAPSHOT);
+    check_lag_sat_seen(1'b0, "after a snapshot behind the next measurement start");
   endtask
 
   // ------------------------------------------------------------------
@@ -531,9 +582,9 @@
       data    = {response[6], response[5], response[4], response[3]};
       if (valid_count != 7)
         fail($sformatf("read with the core reset %0d cycles after its frame: %0d bytes", delay, valid_count));
-      else if (outcome == OUTCOME_DONE && data !== ID_VALUE)
+      else if (outcome == OUTCOME_DONE && data !== id_word(LANES))
         fail($sformatf("read with the core reset %0d cycles after its frame: done with %08h, ID is %08h", delay,
-                       data, ID_VALUE));
+                       data, id_word(LANES)));
       else if (outcome == OUTCOME_REFUSED && data !== sent)
         fail($sformatf("read with the core reset %0d cycles after its frame: refused with data %08h, sent %08h",
                        delay, data, sent));
@@ -1444,7 +1495,7 @@
 
     // control bits 5..1 pass an executed frame unchanged
     ring_access(1'b0, REG_ID, 32'h0, 8'h3E, outcome, data);
-    if (outcome != OUTCOME_DONE || data !== ID_VALUE)
+    if (outcome != OUTCOME_DONE || data !== id_word(LANES))
       fail($sformatf("read with control bits set: %s, %08h", outcome.name(), data));
     ring_access(1'b1, REG_LAG_SHIFT, 32'h13, 8'h2A, outcome, data);
     if (outcome != OUTCOME_DONE)
@@ -1494,7 +1545,7 @@
       ring_send(bytes, 7, start2, 1'b1);
       ring_collect(start, response, valid_count);
       if (ring_outcome(response[1]) != OUTCOME_DONE
-          || {response[6], response[5], response[4], response[3]} !== ID_VALUE)
+          || {response[6], response[5], response[4], response[3]} !== id_word(LANES))
         fail($sformatf("first of two close accesses: control %02h", response[1]));
       ring_collect(start2, response2, valid_count);
       outcome = ring_outcome(response2[1]);
