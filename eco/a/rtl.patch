diff --git a/rtl/tre_lane.sv b/rtl/tre_lane.sv
index 5c700d9..cd997d0 100644
--- a/rtl/tre_lane.sv
+++ b/rtl/tre_lane.sv
@@ -316,6 +316,12 @@ module tre_lane
                                   : -10'(signed'(previous_symbol[s3_track]));
   assign error_now = symbol_term + history_term;
 
+  // DROPOUT
+  // The compare runs beside the error adder, so only the zeroing gate joins the adder's path.
+  logic dropout;   // |y| below 16, an eighth of full scale
+
+  assign dropout = symbol[7] ? (symbol[6:4] == 3'b111 && symbol[3:0] != 4'd0) : (symbol[6:4] == 3'b000);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_valid <= 1'b0;
@@ -324,7 +330,7 @@ module tre_lane
     end else begin
       error_valid <= s3_valid && s3_symbol && !flush;
       error_track <= s3_track;
-      error <= error_now;
+      error <= dropout ? 10'sd0 : error_now;
     end
   end
 
