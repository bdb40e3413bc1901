diff --git a/design.json b/design.json
index edec4e4..b4d222d 100644
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=idle", "+test=regs", "+test=reset_core", "+test=reset_port",
                  "+test=dr1_end", "+test=dr5_same", "+test=dr7_start", "+test=wrap",
-                 "+test=lock_edge"]
+                 "+test=lock_edge", "+test=dropout"]
   },
   "spec": "doc/specification.rst",
   "model": "model/tre_model.py",
diff --git a/tb/tre_tb.sv b/tb/tre_tb.sv
index 094cc3b..9c37ef1 100644
--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -126,6 +126,8 @@ module tre_tb;
   end
 
   // CASE DATA
+  // +cases names the case folder when the bench runs from another root than the sources, as for a patched copy.
+  string cases_root = "tests/cases";
   logic [31:0] plan_mem [PLAN_SIZE];
   logic [63:0] sample_mem [SAMPLE_SIZE];
   logic [11:0] replay_mem [REPLAY_SIZE];
@@ -139,7 +141,7 @@ module tre_tb;
 
   task automatic load_case();
     string folder;
-    folder = $sformatf("tests/cases/%s/lanes%0d/", test, lanes);
+    folder = $sformatf("%s/%s/lanes%0d/", cases_root, test, lanes);
     for (int index = 0; index < PLAN_SIZE; index++)
       plan_mem[index] = '0;
     $readmemh({folder, "plan.hex"}, plan_mem);
@@ -1618,6 +1620,15 @@ module tre_tb;
     run_turn(4);
   endtask
 
+  // Every track starts the backward pass in a dropout whose largest slicer input is 15, 16 or 17. The cases
+  // differ when the level of the zeroing moves by one, so the match holds the RTL to 16 exactly.
+  task automatic run_dropout();
+    power_on(0, 1'b0);
+    traffic = 1'b1;
+    for (int index = 0; index < turns; index++)
+      run_turn(index);
+  endtask
+
   // During each forward pass speed-OK pulses high and srv_speed changes. Neither may touch the
   // running turnaround.
   task automatic run_wrap();
@@ -1641,6 +1652,7 @@ module tre_tb;
       $display("ERROR no +test=NAME");
       finish_run();
     end
+    void'($value$plusargs("cases=%s", cases_root));
     forget_registers();
     case (test)
       "workload": run_workload();
@@ -1653,6 +1665,7 @@ module tre_tb;
       "dr7_start": run_dr7_start();
       "wrap": run_wrap();
       "lock_edge": run_lock_edge();
+      "dropout": run_dropout();
       default: fail({"unknown test ", test});
     endcase
     quiet_traffic();
