diff --git a/design.json b/design.json
index b4d222d..de7339b 100644
--- a/design.json
+++ b/design.json
@@ -36,7 +36,8 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=idle", "+test=regs", "+test=reset_core", "+test=reset_port",
                  "+test=dr1_end", "+test=dr5_same", "+test=dr7_start", "+test=wrap",
-                 "+test=lock_edge", "+test=dropout"]
+                 "+test=lock_edge", "+test=dropout",
+                 "+test=eco_flag"]
   },
   "spec": "doc/specification.rst",
   "model": "model/tre_model.py",
diff --git a/tb/tre_tb.sv b/tb/tre_tb.sv
index 9c37ef1..cee0a19 100644
--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -473,6 +473,16 @@ module tre_tb;
   // A bare turnaround has no model candidates. Nothing can lock in it, so it must hand off zeros.
   bit bare_turn = 1'b0;
 
+  // ECO_FLAG as the bench expects it. Each handoff applies its pass, which sets the flag only while it is clear,
+  // and a read clears it. The reads after each handoff can be turned off to let a flag stand over passes.
+  logic [31:0] flag_expected = '0;
+  bit flag_checks = 1'b1;
+
+  function automatic void flag_pass(input logic [31:0] value);
+    if (flag_expected == 32'd0)
+      flag_expected = value;
+  endfunction
+
   task automatic begin_bare_turn();
     bare_turn = 1'b1;
     turn_failed = 1'b0;
@@ -623,6 +633,7 @@ module tre_tb;
                        hnd_lag, hnd_phase, hnd_freq));
       result_cycle = cycle;
       result_locked = hnd_locked;
+      flag_pass(32'h0000_0001);
       turnarounds_done++;
       turn_active = 1'b0;
       bare_turn = 1'b0;
@@ -687,6 +698,8 @@ module tre_tb;
     result_locked = hnd_locked;
     result_cycle = cycle;
     result_ns = $realtime;
+    if (result_candidate >= 0)
+      flag_pass(32'(cand_word(turn, result_candidate, CAND_FLAG)));
     if (result_candidate >= 0 && hnd_locked != 8'h00) begin
       longint earliest;
       earliest = 0;
@@ -783,6 +796,7 @@ module tre_tb;
     forget_registers();
     turnarounds_done = 0;
     span_last = 0;
+    flag_expected = '0;
   endtask
 
   task automatic drive_counted_off();
@@ -867,6 +881,16 @@ module tre_tb;
     reg_read(ADDR_STATUS, value);
     if (int'(value[31:16]) != (count & 16'hFFFF))
       fail($sformatf("STATUS.TURNAROUNDS is %0d after %0d handoffs", value[31:16], count));
+    if (flag_checks)
+      flag_expect("ECO_FLAG after a handoff");
+  endtask
+
+  task automatic flag_expect(input string what);
+    logic [31:0] value;
+    reg_read(ADDR_ECO_FLAG, value);
+    if (value !== flag_expected)
+      fail($sformatf("%s: ECO_FLAG reads 0x%08h, expected 0x%08h", what, value, flag_expected));
+    flag_expected = '0;
   endtask
 
   // The stream pauses from the sample that completes the start condition until well after the start, so
@@ -1629,6 +1653,331 @@ module tre_tb;
       run_turn(index);
   endtask
 
+  // ECO_FLAG
+  // The case turnarounds leave chosen tracks unlocked. The flag must take the lowest of them, stand over later
+  // passes until a read, ignore writes and reads of other registers, and clear at the read that returns it.
+  // Bare turnarounds with nothing locked set it to track 0 for the trials that follow, with the sample stream
+  // stopped so that every trial starts from the same N.
+  localparam int FLAG_OFFSETS = 24;
+  localparam int FLAG_TRIALS = 24;
+  localparam int FLAG_AIM = 30;   // set to handoff plus request to access, in cycles, near enough to aim the sweep
+
+  task automatic run_eco_flag();
+    logic [31:0] value;
+    power_on(0, 1'b0);
+    traffic = 1'b1;
+
+    // reset value and writes
+    flag_expect("reset value");
+    reg_write(ADDR_ECO_FLAG, 32'hFFFF_FFFF);
+    flag_expect("ECO_FLAG after a write");
+
+    // set, kept over other accesses, cleared by its read
+    flag_checks = 1'b0;
+    run_turn(0);
+    wait (post_checks == 0);
+    reg_write(ADDR_ECO_FLAG, 32'd0);
+    reg_read(ADDR_LAST_RESULT, value);
+    reg_read(ADDR_SCRATCH, value);
+    flag_expect("set by a pass with tracks 5 and 6 unlocked");
+    flag_expect("after the read that returned the flag");
+
+    // the first unread pass is kept
+    run_turn(1);
+    run_turn(2);
+    wait (post_checks == 0);
+    flag_expect("after two passes without a read");
+    flag_expect("after the read that returned the flag");
+    run_turn(3);
+    wait (post_checks == 0);
+    flag_expect("after a pass with every track locked");
+    run_turn(4);
+    wait (post_checks == 0);
+    quiet_traffic();
+
+    // port reset alone
+    flag_port_reset_alone();
+
+    // bare turnarounds on a stopped stream
+    stream = STREAM_OFF;
+    wait_cycles(40);
+    set_register(ADDR_LOCK_THRESHOLD, 32'd0);
+    set_register(ADDR_DEPTH, 32'(MEET_DEPTH_OLD));
+    flag_meets_set();
+    flag_port_reset_sweep();
+
+    // core reset alone
+    flag_core_reset_alone();
+    flag_core_reset_sweep();
+    flag_checks = 1'b1;
+  endtask
+
+  longint flag_rise_cycle = 0;
+
+  task automatic flag_bare_turn();
+    int waited;
+    wait_cycles(8);
+    begin_bare_turn();
+    srv_speed_ok = 1'b1;
+    flag_rise_cycle = cycle;
+    waited = 0;
+    while (turn_active && waited < 4000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (turn_active) begin
+      fail("no handoff in a bare turnaround");
+      abandon_turn();
+    end
+    srv_speed_ok = 1'b0;
+    wait_cycles(4);
+  endtask
+
+  // A port reset with the flag set and no access open. The read in the first reg_clk cycle after it still
+  // finds the flag.
+  task automatic flag_port_reset_alone();
+    logic [31:0] value;
+    bit timed_out;
+    port_take();
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    #1.0;
+    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
+      fail($sformatf("port reset with the flag set: reg_ack %b, reg_rdata 0x%08h", reg_ack, reg_rdata));
+    #120.0;
+    reg_rst_n = 1'b1;
+    port_request(1'b0, ADDR_ECO_FLAG, 32'd0);
+    port_wait_ack(value, timed_out);
+    if (timed_out)
+      fail("no acknowledge for the first read after a port reset");
+    port_release();
+    port_give();
+    if (value !== flag_expected)
+      fail($sformatf("first read after a port reset: ECO_FLAG 0x%08h, expected 0x%08h", value, flag_expected));
+    flag_expected = '0;
+    flag_expect("after the read that followed the port reset");
+  endtask
+
+  // The register clock is realigned first, so that the read reaches the core a fixed number of cycles after the
+  // realignment, and the speed-OK rise follows the realignment by offset cycles. With the stream stopped the set
+  // then comes a fixed number of cycles after the rise.
+  task automatic flag_meet_trial(input int offset, input int lead, input bit preset, output logic [31:0] first,
+                                 output logic [31:0] second, output longint latency);
+    bit timed_out;
+    longint rise_cycle;
+    int waited;
+    if (preset)
+      flag_bare_turn();
+    wait_cycles(8);
+    port_take();
+    realign_reg_clk = 1'b1;
+    wait (!realign_reg_clk);
+    rise_cycle = 0;
+    fork
+      begin
+        repeat (offset) @(negedge clk);
+        begin_bare_turn();
+        srv_speed_ok = 1'b1;
+        rise_cycle = cycle;
+      end
+    join_none
+    repeat (lead) @(negedge reg_clk);
+    port_request(1'b0, ADDR_ECO_FLAG, 32'd0);
+    port_wait_ack(first, timed_out);
+    if (timed_out)
+      fail($sformatf("no acknowledge for the ECO_FLAG read at offset %0d", offset));
+    port_release();
+    port_give();
+    waited = 0;
+    while (turn_active && waited < 4000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (turn_active) begin
+      fail($sformatf("no handoff in the flag trial at offset %0d", offset));
+      abandon_turn();
+    end
+    latency = result_cycle - rise_cycle;
+    srv_speed_ok = 1'b0;
+    wait_cycles(4);
+    reg_read(ADDR_ECO_FLAG, second);
+    flag_expected = '0;
+  endtask
+
+  // The reads sweep across the set. Before it the first read finds the flag clear and the second finds it set.
+  // After it the first read returns the flag and the second finds it clear. The first offset whose read comes
+  // before the set is the read in the cycle of the set, which must leave the flag set. The same three offsets
+  // around it are then run with the flag already set by an unread pass.
+  task automatic flag_meets_set();
+    logic [31:0] first;
+    logic [31:0] second;
+    longint latency;
+    longint latency_first;
+    int lead;
+    int meet;
+    bit late;
+    flag_bare_turn();
+    latency_first = result_cycle - flag_rise_cycle;
+    flag_expect("after a bare turnaround");
+    lead = (int'(latency_first) - FLAG_AIM) / 6;
+    if (lead < 1)
+      lead = 1;
+    meet = -1;
+    for (int offset = 0; offset < FLAG_OFFSETS && (meet < 0 || offset <= meet + 2); offset++) begin
+      flag_meet_trial(offset, lead, 1'b0, first, second, latency);
+      if (latency != latency_first)
+        fail($sformatf("flag trial at offset %0d handed off %0d cycles after the rise, the first %0d", offset,
+                       latency, latency_first));
+      late = first === 32'h0000_0001;
+      if (!late && first !== 32'd0)
+        fail($sformatf("ECO_FLAG read 0x%08h at offset %0d", first, offset));
+      if (late && second !== 32'd0)
+        fail($sformatf("ECO_FLAG 0x%08h after the read at offset %0d had returned it", second, offset));
+      if (!late && second !== 32'h0000_0001)
+        fail($sformatf("ECO_FLAG 0x%08h after a pass with nothing locked, read at offset %0d before it", second,
+                       offset));
+      if (!late && meet < 0)
+        meet = offset;
+      if (late && meet >= 0)
+        fail($sformatf("ECO_FLAG read at offset %0d is after the set, at offset %0d before it", offset, meet));
+    end
+    if (meet < 1) begin
+      fail($sformatf("no offset up to %0d puts an ECO_FLAG read in the cycle of the set (lead %0d)", FLAG_OFFSETS,
+                     lead));
+      return;
+    end
+    note($sformatf("an ECO_FLAG read meets the set at offset %0d, %0d cycles after the rise", meet, latency_first));
+    for (int offset = meet - 1; offset <= meet + 1; offset++) begin
+      flag_meet_trial(offset, lead, 1'b1, first, second, latency);
+      if (first !== 32'h0000_0001)
+        fail($sformatf("ECO_FLAG read 0x%08h at offset %0d with the flag set before", first, offset));
+      if (second !== (offset >= meet ? 32'h0000_0001 : 32'd0))
+        fail($sformatf("ECO_FLAG 0x%08h after a read %s the set with the flag set before", second,
+                       offset > meet ? "before" : offset == meet ? "in the cycle of" : "after"));
+    end
+  endtask
+
+  // A read of ECO_FLAG cut by a port reset is performed whole or dropped. The first read after the reset then
+  // returns the flag or zero, never a mix, and both outcomes must appear over the sweep.
+  task automatic flag_port_reset_sweep();
+    logic [31:0] value;
+    bit timed_out;
+    int dropped;
+    int performed;
+    dropped = 0;
+    performed = 0;
+    for (int step = 0; step < FLAG_TRIALS; step++) begin
+      real offset_ns;
+      offset_ns = 0.13 + 0.9 * clk_period * step;
+      flag_bare_turn();
+      port_take();
+      port_request(1'b0, ADDR_ECO_FLAG, 32'd0);
+      #(offset_ns);
+      reg_rst_n = 1'b0;
+      reg_req = 1'b0;
+      request_open = 1'b0;
+      #(41.0 + offset_ns / 7.0);
+      reg_rst_n = 1'b1;
+      port_request(1'b0, ADDR_ECO_FLAG, 32'd0);
+      port_wait_ack(value, timed_out);
+      if (timed_out)
+        fail($sformatf("no acknowledge for the first read after a port reset at %0.1f ns", offset_ns));
+      port_release();
+      port_give();
+      if (value === 32'h0000_0001)
+        dropped++;
+      else if (value === 32'd0)
+        performed++;
+      else
+        fail($sformatf("ECO_FLAG 0x%08h after a read cut by a port reset at %0.1f ns", value, offset_ns));
+      flag_expected = '0;
+      flag_expect("after a read cut by a port reset");
+    end
+    if (dropped == 0 || performed == 0)
+      fail($sformatf("reads cut by a port reset: %0d dropped and %0d performed, both must occur", dropped,
+                     performed));
+  endtask
+
+  // A core reset with the flag set and a read of it requested during the reset. The port takes the read only
+  // after the core leaves reset, so it is the first access and finds the flag cleared. A later pass sets it again.
+  task automatic flag_core_reset_alone();
+    logic [31:0] value;
+    bit timed_out;
+    flag_bare_turn();
+    port_take();
+    @(posedge reg_clk);
+    core_reset_assert();
+    #120.0;
+    port_request(1'b0, ADDR_ECO_FLAG, 32'd0);
+    repeat (4) @(posedge reg_clk);
+    #1.0;
+    rst_n = 1'b1;
+    restart_samples();
+    port_wait_ack(value, timed_out);
+    if (timed_out)
+      fail("no acknowledge for an ECO_FLAG read requested during a core reset");
+    port_release();
+    port_give();
+    if (value !== 32'd0)
+      fail($sformatf("ECO_FLAG 0x%08h in the first access after a core reset", value));
+    resync_samples(-1, 1'b0);
+    set_register(ADDR_START_FILL, 32'd0);
+    flag_bare_turn();
+    flag_expect("set by the first pass after a core reset");
+  endtask
+
+  // A read of ECO_FLAG with a core reset offset_ns after the request. A read performed before the reset returns
+  // the flag and one performed after it finds the flag cleared by the reset. Either way the next read finds it
+  // clear, and both outcomes must appear over the sweep.
+  task automatic flag_core_reset_sweep();
+    logic [31:0] value;
+    bit timed_out;
+    int acks;
+    int earlier;
+    int later;
+    earlier = 0;
+    later = 0;
+    for (int step = 0; step < FLAG_TRIALS; step++) begin
+      real offset_ns;
+      offset_ns = 0.37 + 12.5 * step;
+      set_register(ADDR_START_FILL, 32'd0);
+      flag_bare_turn();
+      port_take();
+      port_request(1'b0, ADDR_ECO_FLAG, 32'd0);
+      acks = ack_total;
+      fork
+        begin
+          #(offset_ns);
+          core_reset_assert();
+          #30.0;
+          rst_n = 1'b1;
+          restart_samples();
+        end
+        begin
+          port_wait_ack(value, timed_out);
+          if (timed_out)
+            fail($sformatf("ECO_FLAG read with a core reset %0.1f ns after the request is never acknowledged",
+                           offset_ns));
+          port_release();
+        end
+      join
+      if (ack_total != acks + 1)
+        fail($sformatf("%0d acknowledges for one read with a core reset at %0.1f ns", ack_total - acks, offset_ns));
+      port_give();
+      resync_samples(-1, 1'b0);
+      if (value === 32'h0000_0001)
+        earlier++;
+      else if (value === 32'd0)
+        later++;
+      else
+        fail($sformatf("ECO_FLAG 0x%08h from a read cut by a core reset at %0.1f ns", value, offset_ns));
+      flag_expect("after a read cut by a core reset");
+    end
+    if (earlier == 0 || later == 0)
+      fail($sformatf("reads cut by a core reset: %0d performed before it and %0d after, both must occur", earlier,
+                     later));
+  endtask
+
   // During each forward pass speed-OK pulses high and srv_speed changes. Neither may touch the
   // running turnaround.
   task automatic run_wrap();
@@ -1666,6 +2015,7 @@ module tre_tb;
       "wrap": run_wrap();
       "lock_edge": run_lock_edge();
       "dropout": run_dropout();
+      "eco_flag": run_eco_flag();
       default: fail({"unknown test ", test});
     endcase
     quiet_traffic();
diff --git a/tb/tre_tb_layout.svh b/tb/tre_tb_layout.svh
index 20c7941..3dd8270 100644
--- a/tb/tre_tb_layout.svh
+++ b/tb/tre_tb_layout.svh
@@ -43,6 +43,7 @@ localparam int CAND_RESTORE = 24;
 localparam int CAND_SHORTEST = 32;
 localparam int CAND_LONGEST = 33;
 localparam int CAND_LAST_BOUNDARY = 34;
+localparam int CAND_FLAG = 35;
 
 localparam int PLAN_SIZE = CAND_AT + CAND_WORDS * MAX_CANDIDATES * MAX_TURNS;
 localparam int SAMPLE_SIZE = 65536;
