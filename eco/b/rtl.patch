diff --git a/rtl/tre.sv b/rtl/tre.sv
index b668d88..1be9589 100644
--- a/rtl/tre.sv
+++ b/rtl/tre.sv
@@ -197,6 +197,10 @@ module tre #(
   logic [7:0]      ecp_valid;
   logic [7:0][4:0] ecp_j;
 
+  logic            flag_clear;
+  logic            unlocked_flag;
+  logic [2:0]      unlocked_track;
+
   tre_seq #(
     .LANES(LANES)
   ) u_seq (
@@ -246,7 +250,10 @@ module tre #(
     .last_locked        (last_locked),
     .last_lag           (last_lag),
     .last_n             (last_n),
-    .last_s             (last_s)
+    .last_s             (last_s),
+    .flag_clear         (flag_clear),
+    .unlocked_flag      (unlocked_flag),
+    .unlocked_track     (unlocked_track)
   );
 
   // CHECKPOINTS
@@ -370,7 +377,10 @@ module tre #(
     .last_n        (last_n),
     .last_s        (last_s),
     .fill          (fill),
-    .write_pointer (write_pointer)
+    .write_pointer (write_pointer),
+    .flag_clear    (flag_clear),
+    .unlocked_flag (unlocked_flag),
+    .unlocked_track(unlocked_track)
   );
 
   tre_regport u_regport (
diff --git a/rtl/tre_regs.sv b/rtl/tre_regs.sv
index 876bfdf..d5d284d 100644
--- a/rtl/tre_regs.sv
+++ b/rtl/tre_regs.sv
@@ -31,7 +31,11 @@ module tre_regs
   input  logic [15:0] last_n,
   input  logic [15:0] last_s,
   input  logic [12:0] fill,
-  input  logic [11:0] write_pointer
+  input  logic [11:0] write_pointer,
+
+  output logic        flag_clear,
+  input  logic        unlocked_flag,
+  input  logic [2:0]  unlocked_track
 );
 
   localparam logic [7:0] LANE_COUNT = 8'(LANES);
@@ -89,6 +93,9 @@ module tre_regs
   assign write_lock_threshold = write_access && addr_hold == ADDR_LOCK_THRESHOLD;
   assign write_scratch = write_access && addr_hold == ADDR_SCRATCH;
 
+  // The read that returns the flag clears it at the same edge, so the port delivers every set exactly once.
+  assign flag_clear = read_access && addr_hold == ADDR_ECO_FLAG;
+
   // DONE LEVEL
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -207,7 +214,7 @@ module tre_regs
       ADDR_LAST_RESULT: read_value = {18'd0, last_lag, last_locked};
       ADDR_FILL: read_value = {4'd0, write_pointer, 3'd0, fill};
       ADDR_LAST_SPAN: read_value = {last_s, last_n};
-      ADDR_ECO_FLAG: read_value = '0;
+      ADDR_ECO_FLAG: read_value = {25'd0, unlocked_track, 3'd0, unlocked_flag};
       ADDR_SCRATCH: read_value = scratch;
       default: read_value = '0;
     endcase
diff --git a/rtl/tre_seq.sv b/rtl/tre_seq.sv
index 2dcad5d..fa9ab5d 100644
--- a/rtl/tre_seq.sv
+++ b/rtl/tre_seq.sv
@@ -58,7 +58,11 @@ module tre_seq
   output logic [7:0]      last_locked,
   output logic [5:0]      last_lag,
   output logic [15:0]     last_n,
-  output logic [15:0]     last_s
+  output logic [15:0]     last_s,
+
+  input  logic            flag_clear,
+  output logic            unlocked_flag,
+  output logic [2:0]      unlocked_track
 );
 
   localparam int TRACKS = 8 / LANES;
@@ -537,4 +541,34 @@ module tre_seq
     end
   end
 
+  // UNLOCKED FLAG
+  // The flag keeps the first pass that left a track unlocked until it is read. A read in the cycle of a set
+  // returns the old value and the set then loads the new pass.
+  logic       flag_set;
+  logic [2:0] first_unlocked;
+
+  always_comb begin
+    first_unlocked = '0;
+    for (int index = 7; index >= 0; index--) begin
+      if (!locked[index]) begin
+        first_unlocked = 3'(index);
+      end
+    end
+  end
+
+  assign flag_set = state == ST_SEEK && seek_cycle == SEEK_CHOOSE && locked != 8'hFF;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unlocked_flag <= 1'b0;
+      unlocked_track <= '0;
+    end else if (flag_set && (!unlocked_flag || flag_clear)) begin
+      unlocked_flag <= 1'b1;
+      unlocked_track <= first_unlocked;
+    end else if (flag_clear) begin
+      unlocked_flag <= 1'b0;
+      unlocked_track <= '0;
+    end
+  end
+
 endmodule
