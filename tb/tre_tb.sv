// Self-checking top-level testbench of the turnaround reacquisition engine.
`timescale 1ns/1ps

module tre_tb;

`include "tre_tb_layout.svh"

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic srv_speed_ok = 1'b0;
  logic [15:0] srv_speed = 16'h8000;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] rpl_valid;
  logic [63:0] rpl_data;
  logic [7:0] hnd_valid;
  logic [7:0] hnd_locked;
  logic [5:0] hnd_lag;
  logic [127:0] hnd_phase;
  logic [127:0] hnd_freq;
  logic [8:0] scan_out;

  tre dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .srv_speed_ok(srv_speed_ok),
    .srv_speed(srv_speed),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .rpl_valid(rpl_valid),
    .rpl_data(rpl_data),
    .hnd_valid(hnd_valid),
    .hnd_locked(hnd_locked),
    .hnd_lag(hnd_lag),
    .hnd_phase(hnd_phase),
    .hnd_freq(hnd_freq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  real clk_period = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The register clock is offset by 3.7 ns so that its edges drift across every clk phase. A realignment
  // stretches one low phase so that the next rising edge comes 3 ns after a clk edge, which fixes the
  // cycle in which the core performs an access for the tests that need it.
  bit realign_reg_clk = 1'b0;

  initial begin
    #3.7;
    forever begin
      #25.0;
      reg_clk = ~reg_clk;
      if (!reg_clk && realign_reg_clk) begin
        #25.0;
        @(posedge clk);
        #3.0;
        reg_clk = 1'b1;
        realign_reg_clk = 1'b0;
      end
    end
  end

  longint cycle = 0;

  // RUN CONTROL
  string test = "";
  int errors = 0;
  bit judging = 1'b0;

  function automatic string stamp();
    return $sformatf("[%0.1f ns, cycle %0d]", $realtime, cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR %s %s: %s", stamp(), test, message);
    errors++;
    if (errors >= 12)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%s %s", stamp(), message);
  endtask

  // Runs here are all under 1.2 ms of simulated time.
  initial begin
    #3_000_000;
    fail("watchdog: the run did not finish within 3 ms");
    finish_run();
  end

  // CASE DATA
  logic [31:0] plan_mem [PLAN_SIZE];
  logic [63:0] sample_mem [SAMPLE_SIZE];
  logic [11:0] replay_mem [REPLAY_SIZE];
  logic [47:0] handoff_mem [HANDOFF_SIZE];
  int turns = 0;
  int candidates = 0;
  int fillers = 0;
  int lanes = 0;
  int cycles_per_step = 1;
  int start_hold = 0;

  task automatic load_case();
    string folder;
    folder = $sformatf("tests/cases/%s/lanes%0d/", test, lanes);
    for (int index = 0; index < PLAN_SIZE; index++)
      plan_mem[index] = '0;
    $readmemh({folder, "plan.hex"}, plan_mem);
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "replay.hex"}, replay_mem);
    $readmemh({folder, "handoff.hex"}, handoff_mem);
    turns = int'(plan_mem[PLAN_TURNS]);
    candidates = int'(plan_mem[PLAN_CANDIDATES]);
    fillers = int'(plan_mem[PLAN_FILLERS]);
    start_hold = int'(plan_mem[PLAN_START_HOLD]);
    if (plan_mem[PLAN_SLOT_SEED] != 0)
      lfsr = plan_mem[PLAN_SLOT_SEED][15:0];
    if (turns == 0)
      fail($sformatf("no turnarounds in %splan.hex", folder));
    if (plan_mem[PLAN_TRACKS] != 32'd8)
      fail("the cases are not written for eight tracks");
    if (int'(plan_mem[PLAN_LANES]) != lanes)
      fail($sformatf("%splan.hex is written for LANES = %0d", folder, plan_mem[PLAN_LANES]));
  endtask

  function automatic int turn_word(input int turn, input int field);
    return int'(plan_mem[TURN_AT + TURN_WORDS * turn + field]);
  endfunction

  function automatic int cand_word(input int turn, input int candidate, input int field);
    return int'(plan_mem[CAND_AT + CAND_WORDS * (turn * candidates + candidate) + field]);
  endfunction

  function automatic int segment_base(input int segment);
    return int'(plan_mem[SEGMENT_AT + SEGMENT_WORDS * segment]);
  endfunction

  function automatic int segment_length(input int segment);
    return int'(plan_mem[SEGMENT_AT + SEGMENT_WORDS * segment + 1]);
  endfunction

  // SAMPLE STREAM
  // Words go out in two slots of every five clk cycles, never on consecutive edges. With a slot
  // seed the two slots of each frame are drawn from an LFSR instead of the fixed pair 0 and 2, and
  // one frame in eight starts a gap of one to four empty frames. The gaps let the writer stand at
  // any offset within a row when the forward pass ends, which a steady stream never does.
  localparam int STREAM_OFF = 0;
  localparam int STREAM_DATA = 1;
  localparam int STREAM_JUNK = 2;

  int stream = STREAM_OFF;
  int stream_index = 0;
  int stream_end = 0;
  int counted_fillers = 0;
  int burst = 0;
  bit burst_gap = 1'b0;
  bit drive_counted = 1'b0;
  int smp_count = 0;
  int count_before_edge = 0;
  bit sent_last = 1'b0;
  logic [15:0] lfsr = 16'h0001;
  int slot_first = 0;
  int slot_second = 2;
  int gap_frames = 0;
  int stall_offset = -1;
  longint hold_until = 0;
  bit exhausted = 1'b0;

  int words_total = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    count_before_edge = smp_count;
    if (smp_valid && drive_counted)
      smp_count = smp_count + 1;
    if (smp_valid)
      words_total = words_total + 1;
  end

  always @(negedge clk) begin
    longint upcoming;
    int frame_slot;
    bit open;
    upcoming = cycle + 1;
    frame_slot = int'(upcoming % 5);
    if (frame_slot == 0 && plan_mem[PLAN_SLOT_SEED] != 0) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (gap_frames > 0)
        gap_frames = gap_frames - 1;
      else if (lfsr[15:13] == 3'd5)
        gap_frames = 1 + int'(lfsr[9:8]);
      case (lfsr % 5)
        0: begin slot_first = 0; slot_second = 2; end
        1: begin slot_first = 0; slot_second = 3; end
        2: begin slot_first = 1; slot_second = 3; end
        3: begin slot_first = 1; slot_second = 4; end
        default: begin slot_first = 2; slot_second = 4; end
      endcase
    end
    open = (frame_slot == slot_first || frame_slot == slot_second) && !sent_last && gap_frames == 0
           && !(stall_offset >= 0 && smp_count % 8 == stall_offset) && upcoming > hold_until;

    smp_valid = 1'b0;
    drive_counted = 1'b0;
    if (burst > 0) begin
      if (!burst_gap) begin
        smp_valid = 1'b1;
        smp_data = '0;
        burst = burst - 1;
      end
      burst_gap = !burst_gap;
    end else if (open && (stream != STREAM_OFF || counted_fillers > 0)) begin
      smp_valid = 1'b1;
      drive_counted = 1'b1;
      if (counted_fillers > 0) begin
        smp_data = '0;
        counted_fillers = counted_fillers - 1;
      end else if (stream == STREAM_DATA) begin
        if (stream_index >= stream_end) begin
          smp_valid = 1'b0;
          drive_counted = 1'b0;
          if (!exhausted)
            fail("the stimulus of this segment is exhausted");
          exhausted = 1'b1;
        end else begin
          smp_data = sample_mem[stream_index];
          stream_index = stream_index + 1;
        end
      end else begin
        smp_data = {lfsr, ~lfsr, lfsr, ~lfsr};
      end
    end
    sent_last = smp_valid;
  end

  task automatic wait_count(input int count);
    while (smp_count < count)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hold_stream(input int count);
    hold_until = cycle + longint'(count);
  endtask

  // REGISTER PORT
  int ticket_next = 0;
  int ticket_serving = 0;
  bit request_open = 1'b0;
  bit ack_last = 1'b0;
  int ack_total = 0;

  task automatic port_take();
    int mine;
    mine = ticket_next;
    ticket_next++;
    wait (ticket_serving == mine);
  endtask

  task automatic port_give();
    ticket_serving++;
  endtask

  always @(negedge reg_clk) begin
    if (judging) begin
      if (reg_ack && !ack_last) begin
        if (!request_open)
          fail("reg_ack rose with no request open");
        request_open = 1'b0;
        ack_total++;
      end
      if (!reg_rst_n && reg_ack)
        fail("reg_ack is high while reg_rst_n is low");
    end
    ack_last = reg_ack;
  end

  task automatic port_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_open = 1'b1;
  endtask

  task automatic port_wait_ack(output logic [31:0] read_data, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    timed_out = !reg_ack;
    read_data = reg_rdata;
  endtask

  task automatic port_release();
    int waited;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack)
      fail("reg_ack stays high after reg_req fell");
  endtask

  // One process drives the handshake for every plain access. Verilator inlines each task at each call, so
  // an access that only hands its request over keeps the bench small.
  bit access_write = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;
  int access_posted = 0;
  int access_served = 0;

  initial begin
    bit timed_out;
    forever begin
      wait (access_posted != access_served);
      port_request(access_write, access_address, access_data);
      port_wait_ack(access_result, timed_out);
      if (timed_out)
        fail($sformatf("no acknowledge for %s of address 0x%02h", access_write ? "a write" : "a read",
                       access_address));
      port_release();
      access_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    port_take();
    access_write = write;
    access_address = address;
    access_data = data;
    access_posted++;
    wait (access_served == access_posted);
    read_data = access_result;
    port_give();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // PROGRAMMED VALUES
  logic [31:0] programmed [12];

  task automatic forget_registers();
    programmed[ADDR_CTRL] = 32'd1;
    programmed[ADDR_START_FILL] = 32'd512;
    programmed[ADDR_DEPTH] = 32'd2816;
    programmed[ADDR_LOOP_GAIN] = 32'h0000_0A04;
    programmed[ADDR_LOCK_THRESHOLD] = 32'h0000_1000;
    programmed[ADDR_SCRATCH] = 32'd0;
  endtask

  task automatic set_register(input logic [7:0] address, input logic [31:0] value);
    if (programmed[address] !== value) begin
      reg_write(address, value);
      programmed[address] = value;
    end
  endtask

  task automatic program_turn(input int turn);
    set_register(ADDR_START_FILL, turn_word(turn, TURN_START_FILL));
    set_register(ADDR_DEPTH, turn_word(turn, TURN_DEPTH));
    set_register(ADDR_LOOP_GAIN, turn_word(turn, TURN_GAIN));
    set_register(ADDR_LOCK_THRESHOLD, turn_word(turn, TURN_THRESHOLD));
    srv_speed = 16'(turn_word(turn, TURN_SPEED));
  endtask

  task automatic check_registers_kept(input string what);
    reg_expect(ADDR_CTRL, programmed[ADDR_CTRL], what);
    reg_expect(ADDR_START_FILL, programmed[ADDR_START_FILL], what);
    reg_expect(ADDR_DEPTH, programmed[ADDR_DEPTH], what);
    reg_expect(ADDR_LOOP_GAIN, programmed[ADDR_LOOP_GAIN], what);
    reg_expect(ADDR_LOCK_THRESHOLD, programmed[ADDR_LOCK_THRESHOLD], what);
  endtask

  // TURNAROUND CHECKER
  // Every candidate N of the plan is followed in parallel. LAST_SPAN tells the bench which N the
  // engine took, and a turnaround passes when that candidate matches every symbol and the handoff.
  int turn = -1;
  bit turn_active = 1'b0;
  bit turn_failed = 1'b0;
  bit alive [MAX_CANDIDATES];
  string why [MAX_CANDIDATES];
  int position [MAX_CANDIDATES][8];
  int previous_base [MAX_CANDIDATES][8];
  int first_base [MAX_CANDIDATES][8];
  int newest_read = -1;
  int seen [8];
  longint first_cycle [8];
  longint last_cycle [8];
  longint all_lanes_cycle = 0;
  real all_lanes_ns = 0.0;
  event handoff_event;
  int turnarounds_done = 0;
  int turnarounds_checked = 0;
  int post_checks = 0;
  int span_last = 0;

  int result_candidate = -1;
  int result_last_base = 0;
  int result_writer = 0;
  int result_lag = 0;
  logic [7:0] result_locked = '0;
  longint result_cycle = 0;
  real result_ns = 0.0;
  real result_rate_sum = 0.0;
  int result_rate_count = 0;
  longint result_catchup = 0;

  // A bare turnaround has no model candidates. Nothing can lock in it, so it must hand off zeros.
  bit bare_turn = 1'b0;

  task automatic begin_bare_turn();
    bare_turn = 1'b1;
    turn_failed = 1'b0;
    for (int track = 0; track < 8; track++)
      seen[track] = 0;
    turn_active = 1'b1;
  endtask

  task automatic begin_turn(input int index);
    turn = index;
    bare_turn = 1'b0;
    turn_failed = 1'b0;
    newest_read = -1;
    for (int candidate = 0; candidate < MAX_CANDIDATES; candidate++) begin
      alive[candidate] = candidate < turn_word(index, TURN_CANDIDATES);
      why[candidate] = "";
      for (int track = 0; track < 8; track++) begin
        position[candidate][track] = 0;
        previous_base[candidate][track] = cand_word(index, candidate, CAND_RESTORE + track);
        first_base[candidate][track] = 0;
      end
    end
    for (int track = 0; track < 8; track++) begin
      seen[track] = 0;
      first_cycle[track] = 0;
      last_cycle[track] = 0;
    end
    all_lanes_cycle = 0;
    turn_active = 1'b1;
  endtask

  task automatic abandon_turn();
    turn_active = 1'b0;
  endtask

  function automatic int preferred();
    for (int candidate = 0; candidate < candidates; candidate++)
      if (newest_read >= 0 && cand_word(turn, candidate, CAND_N) == newest_read)
        return candidate;
    return -1;
  endfunction

  task automatic kill(input int candidate, input string reason);
    if (alive[candidate]) begin
      alive[candidate] = 1'b0;
      why[candidate] = reason;
    end
  endtask

  task automatic check_alive();
    bit any;
    int best;
    any = 1'b0;
    for (int candidate = 0; candidate < candidates; candidate++)
      any = any | alive[candidate];
    if (!any && !turn_failed) begin
      turn_failed = 1'b1;
      best = preferred();
      if (best >= 0)
        fail($sformatf("turnaround %0d (N=%0d) differs from the model: %s", turn,
                       cand_word(turn, best, CAND_N), why[best]));
      else
        for (int candidate = 0; candidate < turn_word(turn, TURN_CANDIDATES); candidate++)
          fail($sformatf("turnaround %0d, model candidate N=%0d: %s", turn,
                         cand_word(turn, candidate, CAND_N), why[candidate]));
    end
  endtask

  task automatic set_newest(input int newest);
    bit known;
    known = 1'b0;
    newest_read = newest;
    for (int candidate = 0; candidate < turn_word(turn, TURN_CANDIDATES); candidate++)
      if (cand_word(turn, candidate, CAND_N) == newest)
        known = 1'b1;
      else
        kill(candidate, $sformatf("LAST_SPAN reports N=%0d", newest));
    if (!known) begin
      turn_failed = 1'b1;
      fail($sformatf("turnaround %0d started with N=%0d, outside the model's candidates %0d to %0d",
                     turn, newest, turn_word(turn, TURN_FIRST_N),
                     turn_word(turn, TURN_FIRST_N) + turn_word(turn, TURN_CANDIDATES) - 1));
    end
  endtask

  task automatic replay_symbol(input int track, input logic [7:0] symbol);
    int count;
    int base;
    logic [11:0] entry;
    if (!turn_active) begin
      fail($sformatf("track %0d presents a replay symbol outside a turnaround", track));
      return;
    end
    if (bare_turn) begin
      fail($sformatf("track %0d presents a replay symbol in a turnaround where nothing can lock", track));
      return;
    end
    if (seen[track] == 0)
      first_cycle[track] = cycle;
    last_cycle[track] = cycle;
    seen[track]++;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      if (!alive[candidate])
        continue;
      count = cand_word(turn, candidate, CAND_REPLAY_COUNT + track);
      if (position[candidate][track] >= count) begin
        kill(candidate, $sformatf("%s track %0d presents symbol %0d (0x%02h), the model has %0d", stamp(),
                                  track, position[candidate][track], symbol, count));
        continue;
      end
      entry = replay_mem[cand_word(turn, candidate, CAND_REPLAY + track) + position[candidate][track]];
      base = previous_base[candidate][track] + int'(entry[11:8]);
      if (entry[7:0] !== symbol) begin
        kill(candidate, $sformatf("%s track %0d symbol %0d at base %0d: expected %0d, got %0d", stamp(), track,
                                  position[candidate][track], base, $signed(entry[7:0]), $signed(symbol)));
        continue;
      end
      if (position[candidate][track] == 0)
        first_base[candidate][track] = base;
      previous_base[candidate][track] = base;
      position[candidate][track]++;
    end
    check_alive();
  endtask

  task automatic handoff(input logic [7:0] strobe);
    int writer;
    int lag;
    int last_base;
    int low;
    int span;
    int locked;
    int entry_at;
    logic [47:0] entry;
    logic [15:0] phase;
    logic [15:0] period;
    if (!turn_active) begin
      fail($sformatf("hnd_valid 0x%02h outside a turnaround", strobe));
      return;
    end
    if (strobe !== 8'hFF)
      fail($sformatf("hnd_valid is 0x%02h, not all eight bits", strobe));
    if (rpl_valid !== 8'h00)
      fail($sformatf("rpl_valid 0x%02h in the handoff cycle", rpl_valid));
    if (bare_turn) begin
      if (hnd_locked !== 8'h00 || hnd_lag !== 6'd0 || hnd_phase !== '0 || hnd_freq !== '0)
        fail($sformatf("no track can lock but hnd_locked 0x%02h, lag %0d, phase 0x%032h, freq 0x%032h", hnd_locked,
                       hnd_lag, hnd_phase, hnd_freq));
      result_cycle = cycle;
      result_locked = hnd_locked;
      turnarounds_done++;
      turn_active = 1'b0;
      bare_turn = 1'b0;
      ->handoff_event;
      return;
    end
    writer = count_before_edge;
    lag = int'(hnd_lag);
    last_base = writer - lag - 1;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      if (!alive[candidate])
        continue;
      locked = cand_word(turn, candidate, CAND_LOCKED);
      if (hnd_locked !== locked[7:0]) begin
        kill(candidate, $sformatf("%s hnd_locked 0x%02h, model 0x%02h", stamp(), hnd_locked, locked[7:0]));
        continue;
      end
      if (locked == 0) begin
        if (hnd_lag !== 6'd0 || hnd_phase !== '0 || hnd_freq !== '0)
          kill(candidate, $sformatf("%s no track locked but hnd_lag %0d, phase 0x%032h, freq 0x%032h", stamp(),
                                    hnd_lag, hnd_phase, hnd_freq));
        continue;
      end
      if (lag > HANDOFF_LAG_MAX) begin
        kill(candidate, $sformatf("%s hnd_lag %0d is over %0d", stamp(), lag, HANDOFF_LAG_MAX));
        continue;
      end
      low = cand_word(turn, candidate, CAND_LAST_LOW);
      span = cand_word(turn, candidate, CAND_LAST_COUNT);
      if (last_base < low || last_base >= low + span) begin
        kill(candidate, $sformatf("%s S=%0d (A=%0d, lag %0d) is outside the model's window %0d to %0d",
                                  stamp(), last_base, writer, lag, low, low + span - 1));
        continue;
      end
      entry_at = (cand_word(turn, candidate, CAND_HANDOFF) + last_base - low) * 8;
      for (int track = 0; track < 8; track++) begin
        entry = handoff_mem[entry_at + track];
        phase = hnd_phase[16 * track +: 16];
        period = hnd_freq[16 * track +: 16];
        if (locked[track]) begin
          if (seen[track] != int'(entry[47:32]))
            kill(candidate, $sformatf("%s track %0d presented %0d symbols up to S=%0d, the model %0d", stamp(),
                                      track, seen[track], last_base, entry[47:32]));
          else if (phase !== entry[15:0] || period !== entry[31:16])
            kill(candidate, $sformatf("%s track %0d handoff at S=%0d: phase 0x%04h freq 0x%04h, expected 0x%04h 0x%04h",
                                      stamp(), track, last_base, phase, period, entry[15:0], entry[31:16]));
        end else if (phase !== 16'd0 || period !== 16'd0) begin
          kill(candidate, $sformatf("%s unlocked track %0d hands off phase 0x%04h freq 0x%04h", stamp(), track,
                                    phase, period));
        end
      end
    end
    check_alive();

    result_candidate = -1;
    for (int candidate = candidates - 1; candidate >= 0; candidate--)
      if (alive[candidate])
        result_candidate = candidate;
    result_last_base = last_base;
    result_writer = writer;
    result_lag = lag;
    result_locked = hnd_locked;
    result_cycle = cycle;
    result_ns = $realtime;
    if (result_candidate >= 0 && hnd_locked != 8'h00) begin
      longint earliest;
      earliest = 0;
      for (int track = 0; track < 8; track++) begin
        if (!hnd_locked[track] || seen[track] < 2)
          continue;
        result_rate_sum += 1000.0 * real'(previous_base[result_candidate][track] - first_base[result_candidate][track])
                           / real'(last_cycle[track] - first_cycle[track]);
        result_rate_count++;
        if (earliest == 0 || first_cycle[track] < earliest)
          earliest = first_cycle[track];
      end
      result_catchup = cycle - earliest;
    end
    turnarounds_done++;
    turnarounds_checked++;
    turn_active = 1'b0;
    ->handoff_event;
  endtask

  // OUTPUT HOLD RULES
  // Outside their strobes rpl_data and the handoff fields keep their last values, and a core reset clears them.
  // The rule is judged from the second reset of power-on, because a simulation that starts from random flop
  // values makes no reset edge at the gated output registers in the first one.
  bit outputs_known = 1'b0;
  int reset_edges = 0;
  logic [63:0] symbols_held = '0;
  logic [7:0] locked_held = '0;
  logic [5:0] lag_held = '0;
  logic [127:0] phase_held = '0;
  logic [127:0] freq_held = '0;

  task automatic check_held_outputs();
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2 && (rpl_valid !== '0 || rpl_data !== '0 || hnd_valid !== '0
                                           || hnd_locked !== '0 || hnd_lag !== '0 || hnd_phase !== '0
                                           || hnd_freq !== '0))
        fail($sformatf("outputs not cleared in core reset: rpl_valid 0x%02h rpl_data 0x%016h hnd_valid 0x%02h locked 0x%02h lag %0d",
                       rpl_valid, rpl_data, hnd_valid, hnd_locked, hnd_lag));
      symbols_held = '0;
      locked_held = '0;
      lag_held = '0;
      phase_held = '0;
      freq_held = '0;
      return;
    end
    reset_edges = 0;
    for (int track = 0; track < 8; track++) begin
      if (rpl_valid[track])
        symbols_held[8 * track +: 8] = rpl_data[8 * track +: 8];
      else if (rpl_data[8 * track +: 8] !== symbols_held[8 * track +: 8])
        fail($sformatf("rpl_data of track %0d changed to 0x%02h while rpl_valid is low, held 0x%02h", track,
                       rpl_data[8 * track +: 8], symbols_held[8 * track +: 8]));
    end
    if (hnd_valid !== 8'h00) begin
      locked_held = hnd_locked;
      lag_held = hnd_lag;
      phase_held = hnd_phase;
      freq_held = hnd_freq;
    end else if (hnd_locked !== locked_held || hnd_lag !== lag_held || hnd_phase !== phase_held
                 || hnd_freq !== freq_held) begin
      fail($sformatf("handoff fields changed outside the handoff: locked 0x%02h lag %0d phase 0x%032h freq 0x%032h",
                     hnd_locked, hnd_lag, hnd_phase, hnd_freq));
      locked_held = hnd_locked;
      lag_held = hnd_lag;
      phase_held = hnd_phase;
      freq_held = hnd_freq;
    end
  endtask

  always @(negedge clk) begin
    if (judging && outputs_known)
      check_held_outputs();
    if (judging) begin
      for (int track = 0; track < 8; track++)
        if (rpl_valid[track])
          replay_symbol(track, rpl_data[8 * track +: 8]);
      if (turn_active && all_lanes_cycle == 0 && seen[0] > 0 && seen[1] > 0 && seen[2] > 0 && seen[3] > 0
          && seen[4] > 0 && seen[5] > 0 && seen[6] > 0 && seen[7] > 0) begin
        all_lanes_cycle = cycle;
        all_lanes_ns = $realtime;
      end
      if (hnd_valid !== 8'h00 && rst_n)
        handoff(hnd_valid);
    end
  end

  // CORE RESET
  task automatic core_reset_assert();
    rst_n = 1'b0;
    drive_counted_off();
    abandon_turn();
    forget_registers();
    turnarounds_done = 0;
    span_last = 0;
  endtask

  task automatic drive_counted_off();
    stream = STREAM_JUNK;
    counted_fillers = 0;
  endtask

  // After a core reset the first sample words go out at once, while the reset synchronizer may still
  // hold the core. FILL then tells how many of them were taken, and counted fillers make up the rest,
  // so that sample FILLERS of the engine's numbering is the first word of the segment.
  task automatic restart_samples();
    stream = STREAM_OFF;
    counted_fillers = 0;
    burst_gap = 1'b0;
    burst = 3;
    smp_count = 0;
  endtask

  task automatic resync_samples(input int segment, input bit hold);
    logic [31:0] fill_word;
    int taken;
    if (segment < 0) begin
      wait (burst == 0);
      stream = STREAM_JUNK;
      return;
    end
    reg_read(ADDR_FILL, fill_word);
    wait (burst == 0);
    wait_cycles(4);
    reg_read(ADDR_FILL, fill_word);
    taken = int'(fill_word[12:0]);
    if (taken < 1 || taken > 2)
      fail($sformatf("%0d of the three words sent right after the core reset were taken, expected 1 or 2", taken));
    if (fill_word[27:16] !== fill_word[11:0])
      fail($sformatf("FILL reads 0x%08h after a core reset: write pointer and fill differ", fill_word));
    smp_count = taken;
    counted_fillers = fillers - taken;
    stream_index = segment_base(segment);
    stream_end = segment_base(segment) + segment_length(segment) - fillers;
    exhausted = 1'b0;
    if (!hold)
      stream = STREAM_DATA;
  endtask

  task automatic after_core_reset(input int segment, input bit hold);
    restart_samples();
    resync_samples(segment, hold);
  endtask

  task automatic pulse_core_reset(input int segment, input real low_ns, input bit hold);
    core_reset_assert();
    #(low_ns);
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    after_core_reset(segment, hold);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ADDR_CTRL, 32'd1, what);
    reg_expect(ADDR_START_FILL, 32'd512, what);
    reg_expect(ADDR_DEPTH, 32'd2816, what);
    reg_expect(ADDR_LOOP_GAIN, 32'h0000_0A04, what);
    reg_expect(ADDR_LOCK_THRESHOLD, 32'h0000_1000, what);
    reg_expect(ADDR_LAST_RESULT, 32'd0, what);
    reg_expect(ADDR_LAST_SPAN, 32'd0, what);
    reg_expect(ADDR_ECO_FLAG, 32'd0, what);
  endtask

  // TURNAROUND FLOW
  task automatic post_handoff_checks(input int count, input logic [7:0] locked, input int lag, input int last_base,
                                     input int span_kept);
    logic [31:0] value;
    reg_read(ADDR_LAST_RESULT, value);
    if (value[7:0] !== locked || int'(value[13:8]) != lag || value[31:14] !== '0)
      fail($sformatf("LAST_RESULT 0x%08h after a handoff with locked 0x%02h and lag %0d", value, locked, lag));
    reg_read(ADDR_LAST_SPAN, value);
    if (locked != 8'h00 && int'(value[31:16]) != (last_base & 16'hFFFF))
      fail($sformatf("LAST_SPAN.S is %0d, the handoff says S=%0d", value[31:16], last_base));
    if (locked == 8'h00 && int'(value[31:16]) != (span_kept & 16'hFFFF))
      fail($sformatf("LAST_SPAN.S is %0d after a turnaround with no lock, it was %0d", value[31:16], span_kept));
    reg_read(ADDR_STATUS, value);
    if (int'(value[31:16]) != (count & 16'hFFFF))
      fail($sformatf("STATUS.TURNAROUNDS is %0d after %0d handoffs", value[31:16], count));
  endtask

  // The stream pauses from the sample that completes the start condition until well after the start, so
  // that N is that sample for any start latency up to the pause.
  task automatic start_turn(input int index, input bit keep_speed_ok);
    int rise;
    int trigger;
    logic [31:0] value;
    rise = turn_word(index, TURN_RISE);
    trigger = rise > turn_word(index, TURN_START_FILL) ? rise : turn_word(index, TURN_START_FILL);
    if (smp_count >= rise && !srv_speed_ok)
      fail($sformatf("turnaround %0d: %0d samples already taken, its speed-OK rise was planned at %0d",
                     index, smp_count, rise));
    if (srv_speed_ok) begin
      wait_count(trigger - 8);
      begin_turn(index);
      wait_count(trigger);
      hold_stream(start_hold);
    end else if (rise < trigger) begin
      wait_count(rise);
      @(negedge clk);
      begin_turn(index);
      srv_speed_ok = 1'b1;
      wait_count(trigger);
      hold_stream(start_hold);
    end else begin
      wait_count(rise);
      hold_stream(start_hold);
      wait_cycles(4);
      begin_turn(index);
      srv_speed_ok = 1'b1;
    end
    wait_cycles(40);
    reg_read(ADDR_LAST_SPAN, value);
    set_newest(int'(value[15:0]));
    reg_read(ADDR_STATUS, value);
    if (value[2:0] == 3'd0 || value[4] !== 1'b0)
      fail($sformatf("STATUS 0x%08h shortly after the start of turnaround %0d", value, index));
    if (!keep_speed_ok) begin
      @(negedge clk);
      srv_speed_ok = 1'b0;
    end
  endtask

  task automatic finish_turn(input int index);
    int waited;
    waited = 0;
    while (turn_active && waited < 120000) begin
      @(negedge clk);
      waited++;
    end
    if (turn_active) begin
      fail($sformatf("turnaround %0d: no handoff", index));
      abandon_turn();
    end
    if (result_candidate >= 0)
      note($sformatf("turnaround %0d: N=%0d (rise %0d) S=%0d (model window %0d to %0d) A=%0d lag %0d locked 0x%02h",
                     index, cand_word(index, result_candidate, CAND_N), turn_word(index, TURN_RISE),
                     result_last_base, cand_word(index, result_candidate, CAND_LAST_LOW),
                     cand_word(index, result_candidate, CAND_LAST_LOW)
                     + cand_word(index, result_candidate, CAND_LAST_COUNT) - 1,
                     result_writer, result_lag, result_locked));
    post_checks++;
    if (result_locked != 8'h00)
      span_last = result_last_base;
    fork
      begin
        post_handoff_checks(turnarounds_done, result_locked, result_lag, result_last_base, span_last);
        post_checks--;
      end
    join_none
    if (index + 1 < turns && turn_word(index + 1, TURN_SEGMENT) == turn_word(index, TURN_SEGMENT)
        && smp_count >= turn_word(index + 1, TURN_RISE))
      fail($sformatf("turnaround %0d ended at sample %0d, after the planned rise of the next at %0d",
                     index, smp_count, turn_word(index + 1, TURN_RISE)));
  endtask

  task automatic run_turn(input int index);
    program_turn(index);
    start_turn(index, 1'b0);
    finish_turn(index);
  endtask

  // BACKGROUND REGISTER TRAFFIC
  bit traffic = 1'b0;
  int traffic_count = 0;

  initial begin
    logic [31:0] value;
    logic [31:0] pattern;
    wait (judging);
    forever begin
      wait (traffic);
      pattern = {lfsr, ~lfsr} ^ 32'(traffic_count);
      reg_write(ADDR_SCRATCH, pattern);
      programmed[ADDR_SCRATCH] = pattern;
      if (traffic) begin
        reg_read(ADDR_SCRATCH, value);
        if (traffic && rst_n && value !== pattern)
          fail($sformatf("SCRATCH reads 0x%08h after writing 0x%08h", value, pattern));
      end
      traffic_count++;
      wait_cycles(300);
    end
  end

  task automatic quiet_traffic();
    traffic = 1'b0;
    wait (post_checks == 0);
    port_take();
    port_give();
  endtask

  // POWER-ON
  // The bench learns LANES from ID and loads the cases of that build. A second core reset follows, so that
  // every later check starts from a reset that the outputs have seen.
  task automatic power_on(input int segment, input bit hold);
    logic [31:0] value;
    forget_registers();
    #137.1;
    reg_rst_n = 1'b1;
    #211.3;
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    reg_read(ADDR_ID, value);
    lanes = int'(value[7:0]);
    if (value[31:8] !== ID_CODE)
      fail($sformatf("ID reads 0x%08h", value));
    if (lanes != 4 && lanes != 8) begin
      fail($sformatf("ID reports %0d lanes, the cases exist for 4 and 8", lanes));
      finish_run();
    end
    cycles_per_step = 8 / lanes;
    note($sformatf("ID 0x%08h: LANES = %0d", value, lanes));
    load_case();
    outputs_known = 1'b1;
    pulse_core_reset(segment, 120.0, hold);
  endtask

  initial begin
    #20.0;
    judging = 1'b1;
  end

  // RUNS
  task automatic run_workload();
    real rate;
    real load_start;
    real load_end;
    longint catchup_sum;
    power_on(0, 1'b0);
    traffic = 1'b1;
    catchup_sum = 0;
    result_rate_sum = 0.0;
    result_rate_count = 0;
    for (int index = 0; index < turns; index++) begin
      program_turn(index);
      start_turn(index, 1'b0);
      finish_turn(index);
      catchup_sum += result_catchup;
      if (index == 1) begin
        load_start = all_lanes_ns;
        load_end = result_ns;
      end
    end
    quiet_traffic();
    wait_cycles(200);
    // A lane serves 8 / LANES tracks, so its rate is the sum of theirs. The loop latency follows from the
    // bit-exact match. The model applies the error of a step 5 or 3 steps later, steps of one track are
    // 8 / LANES cycles apart, and the cycle of the step itself counts.
    if (errors == 0) begin
      rate = result_rate_sum / real'(result_rate_count) * real'(cycles_per_step);
      $display("FIGURE lane_samples_per_kcycle %0.1f", rate);
      $display("FIGURE catchup_cycles %0d", catchup_sum / turns);
      $display("FIGURE loop_latency_cycles %0d", lanes == 8 ? 6 : 7);
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);
    end
  endtask

  task automatic run_idle();
    real idle_start;
    power_on(0, 1'b0);
    run_turn(0);
    wait_cycles(400);
    idle_start = $realtime;
    reg_expect(ADDR_STATUS, 32'h0001_0010, "idle status");
    wait_cycles(3000);
    if (errors == 0) begin
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    end
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] read_before;
    logic [7:0] unused [10];
    power_on(0, 1'b1);

    // reset values
    reg_read(ADDR_ID, value);
    if (value[31:8] !== ID_CODE)
      fail($sformatf("ID reads 0x%08h", value));
    if (int'(value[7:0]) != lanes)
      fail($sformatf("ID reports %0d lanes after reading %0d at power-on", value[7:0], lanes));
    check_reset_values("reset value");
    reg_expect(ADDR_STATUS, 32'h0000_0010, "reset value");
    reg_expect(ADDR_SCRATCH, 32'd0, "reset value");
    reg_expect(ADDR_FILL, {4'd0, 12'(fillers), 3'd0, 13'(fillers)}, "fill after the fillers");

    // read-write masks
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h0000_0001, "CTRL mask");
    reg_write(ADDR_START_FILL, 32'hFFFF_FFFF);
    reg_expect(ADDR_START_FILL, 32'h0000_1FFF, "START_FILL mask");
    reg_write(ADDR_DEPTH, 32'hFFFF_FFFF);
    reg_expect(ADDR_DEPTH, 32'h0000_0FFF, "DEPTH mask");
    reg_write(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOOP_GAIN, 32'h0000_0F0F, "LOOP_GAIN mask");
    reg_write(ADDR_LOCK_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOCK_THRESHOLD, 32'h0000_FFFF, "LOCK_THRESHOLD mask");
    reg_write(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_CTRL, 32'd0, "CTRL cleared");
    reg_write(ADDR_START_FILL, 32'd0);
    reg_expect(ADDR_START_FILL, 32'd0, "START_FILL cleared");
    reg_write(ADDR_DEPTH, 32'd0);
    reg_expect(ADDR_DEPTH, 32'd0, "DEPTH cleared");
    reg_write(ADDR_LOOP_GAIN, 32'd0);
    reg_expect(ADDR_LOOP_GAIN, 32'd0, "LOOP_GAIN cleared");
    reg_write(ADDR_LOCK_THRESHOLD, 32'd0);
    reg_expect(ADDR_LOCK_THRESHOLD, 32'd0, "LOCK_THRESHOLD cleared");

    // scratch patterns and walking ones
    reg_write(ADDR_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    reg_write(ADDR_SCRATCH, 32'h5A5A_A5A5);
    reg_expect(ADDR_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
    for (int bit_index = 0; bit_index < 32; bit_index += 3) begin
      reg_write(ADDR_SCRATCH, 32'd1 << bit_index);
      reg_expect(ADDR_SCRATCH, 32'd1 << bit_index, "SCRATCH walking one");
    end
    reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");

    // read data is kept across a write
    reg_read(ADDR_ID, read_before);
    port_take();
    port_request(1'b1, ADDR_SCRATCH, 32'h1234_5678);
    begin
      bit timed_out;
      port_wait_ack(value, timed_out);
      if (timed_out)
        fail("no acknowledge for a SCRATCH write");
    end
    if (value !== read_before)
      fail($sformatf("reg_rdata is 0x%08h during a write, the last read returned 0x%08h", value, read_before));
    port_release();
    port_give();
    reg_expect(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH after the held-data write");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, {ID_CODE, 8'(lanes)}, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0000_0010, "STATUS after a write");
    reg_write(ADDR_LAST_RESULT, 32'hFFFF_FFFF);
    reg_expect(ADDR_LAST_RESULT, 32'd0, "LAST_RESULT after a write");
    reg_write(ADDR_LAST_SPAN, 32'hFFFF_FFFF);
    reg_expect(ADDR_LAST_SPAN, 32'd0, "LAST_SPAN after a write");
    reg_write(ADDR_ECO_FLAG, 32'hFFFF_FFFF);
    reg_expect(ADDR_ECO_FLAG, 32'd0, "ECO_FLAG after a write");
    reg_write(ADDR_FILL, 32'hFFFF_FFFF);
    reg_expect(ADDR_FILL, {4'd0, 12'(fillers), 3'd0, 13'(fillers)}, "FILL after a write");

    // unused addresses, chosen to alias every register under a narrow decode
    unused = '{8'h0C, 8'h0F, 8'h11, 8'h1B, 8'h21, 8'h43, 8'h85, 8'h8B, 8'hC2, 8'hFF};
    reg_write(ADDR_CTRL, 32'd1);
    reg_write(ADDR_START_FILL, 32'd512);
    reg_write(ADDR_DEPTH, 32'd384);
    reg_write(ADDR_LOOP_GAIN, 32'h0000_0A04);
    reg_write(ADDR_LOCK_THRESHOLD, 32'h0000_1000);
    reg_write(ADDR_SCRATCH, 32'h0F0F_F0F0);
    foreach (unused[index]) begin
      reg_write(unused[index], 32'hFFFF_FFFF);
      reg_expect(unused[index], 32'd0, "unused address");
    end
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after writes to unused addresses");
    reg_expect(ADDR_START_FILL, 32'd512, "START_FILL after writes to unused addresses");
    reg_expect(ADDR_DEPTH, 32'd384, "DEPTH after writes to unused addresses");
    reg_expect(ADDR_LOOP_GAIN, 32'h0000_0A04, "LOOP_GAIN after writes to unused addresses");
    reg_expect(ADDR_LOCK_THRESHOLD, 32'h0000_1000, "LOCK_THRESHOLD after writes to unused addresses");
    reg_expect(ADDR_SCRATCH, 32'h0F0F_F0F0, "SCRATCH after writes to unused addresses");
    programmed[ADDR_DEPTH] = 32'd384;
    programmed[ADDR_SCRATCH] = 32'h0F0F_F0F0;

    // no start while CTRL.ENABLE is clear
    stream = STREAM_DATA;
    program_turn(0);
    set_register(ADDR_CTRL, 32'd0);
    wait_count(turn_word(0, TURN_RISE) - 500);
    srv_speed_ok = 1'b1;
    wait_cycles(400);
    reg_expect(ADDR_STATUS, 32'h0000_0010, "STATUS with speed-OK high and CTRL.ENABLE clear");
    srv_speed_ok = 1'b0;
    set_register(ADDR_CTRL, 32'd1);

    // a checked turnaround, with register writes during it that apply to the next one only
    start_turn(0, 1'b0);
    set_register(ADDR_DEPTH, turn_word(1, TURN_DEPTH));
    set_register(ADDR_LOOP_GAIN, turn_word(1, TURN_GAIN));
    set_register(ADDR_LOCK_THRESHOLD, turn_word(1, TURN_THRESHOLD));
    begin
      bit forward_seen;
      forward_seen = 1'b0;
      while (turn_active) begin
        reg_read(ADDR_STATUS, value);
        if (turn_active && value[2:0] == 3'd3)
          forward_seen = 1'b1;
        if (value[2:0] > 3'd4)
          fail($sformatf("STATUS.STATE reads %0d", value[2:0]));
      end
      if (!forward_seen)
        fail("STATUS never showed FORWARD during the turnaround");
    end
    finish_turn(0);
    wait_cycles(200);
    reg_expect(ADDR_STATUS, 32'h0001_0010, "STATUS after one turnaround");
    begin
      int taken_before;
      bit matched;
      taken_before = smp_count;
      reg_read(ADDR_FILL, value);
      matched = 1'b0;
      for (int count = taken_before - 2; count <= smp_count; count++)
        if (int'(value[12:0]) == (count < 4096 ? count : 4096) && int'(value[27:16]) == count % 4096)
          matched = 1'b1;
      if (!matched)
        fail($sformatf("FILL reads 0x%08h with %0d to %0d samples taken", value, taken_before, smp_count));
    end

    // turnaround with the settings written during the last one
    srv_speed = 16'(turn_word(1, TURN_SPEED));
    start_turn(1, 1'b0);
    finish_turn(1);
    wait_cycles(200);

    start_meets_access();
  endtask

  // WRITE MEETS START
  // Each trial starts a turnaround a chosen number of cycles after a register request, with the register
  // clock realigned first so that the core performs the access in the same cycle relative to the request
  // every time. Nothing can lock, so a trial lasts about DEPTH steps. Reads of STATUS find the smallest
  // offset at which the access is not after the start. The read there falls in the start cycle and still
  // sees IDLE and ARMED. A DEPTH write one cycle after, in and one cycle before the start must give the
  // old, the old and the new depth. Each read trial must also hand off a fixed number of cycles after the rise.
  localparam int MEET_OFFSETS = 24;
  localparam int MEET_DEPTH_OLD = 128;
  localparam int MEET_DEPTH_NEW = 256;

  // Cycles from the speed-OK rise to the handoff of a trial, less its DEPTH steps, when N - 1 is the first
  // sample of its row. Every sample by which N - 1 lies further into its row saves the sweep one step of
  // waiting for its first row read. The figures were measured on the RTL, so that any change of the
  // sequencer's schedule fails here.
  localparam int MEET_LATENCY_4 = 68;
  localparam int MEET_LATENCY_8 = 58;

  task automatic check_meet_latency(input int offset, input longint latency);
    logic [31:0] span;
    int expected;
    reg_read(ADDR_LAST_SPAN, span);
    expected = (lanes == 8 ? MEET_LATENCY_8 : MEET_LATENCY_4)
               + cycles_per_step * (MEET_DEPTH_OLD - int'(3'(span[2:0] - 3'd1)));
    if (latency != longint'(expected))
      fail($sformatf("the start trial at offset %0d with N=%0d handed off %0d cycles after the rise, expected %0d",
                     offset, span[15:0], latency, expected));
  endtask

  task automatic meet_trial(input int offset, input bit write, output logic [31:0] read_data,
                            output bit new_depth);
    bit timed_out;
    longint rise_cycle;
    int waited;
    wait_cycles(8);
    port_take();
    realign_reg_clk = 1'b1;
    wait (!realign_reg_clk);
    port_request(write, write ? ADDR_DEPTH : ADDR_STATUS, 32'(MEET_DEPTH_NEW));
    begin_bare_turn();
    repeat (offset) @(negedge clk);
    srv_speed_ok = 1'b1;
    rise_cycle = cycle;
    port_wait_ack(read_data, timed_out);
    if (timed_out)
      fail($sformatf("no acknowledge in the start trial at offset %0d", offset));
    port_release();
    port_give();
    waited = 0;
    while (turn_active && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (turn_active) begin
      fail($sformatf("no handoff in the start trial at offset %0d", offset));
      abandon_turn();
    end
    new_depth = (result_cycle - rise_cycle) > longint'(cycles_per_step * (MEET_DEPTH_OLD + MEET_DEPTH_NEW) / 2 + 24);
    srv_speed_ok = 1'b0;
    if (write)
      reg_write(ADDR_DEPTH, 32'(MEET_DEPTH_OLD));
    else
      check_meet_latency(offset, result_cycle - rise_cycle);
  endtask

  task automatic start_meets_access();
    logic [31:0] value;
    bit new_depth;
    bit early;
    int meet;
    stream = STREAM_JUNK;
    set_register(ADDR_LOCK_THRESHOLD, 32'd0);
    set_register(ADDR_DEPTH, 32'(MEET_DEPTH_OLD));
    meet = -1;
    for (int offset = 0; offset < MEET_OFFSETS && (meet < 0 || offset <= meet + 2); offset++) begin
      meet_trial(offset, 1'b0, value, new_depth);
      early = value[4] == 1'b1 && value[2:0] == 3'd0;
      if (!early && !(value[4] == 1'b0 && value[2:0] == 3'd1))
        fail($sformatf("STATUS 0x%08h read at the start, offset %0d", value, offset));
      if (early && meet < 0)
        meet = offset;
      if (!early && meet >= 0)
        fail($sformatf("STATUS read at offset %0d is after the start, at offset %0d before it", offset, meet));
      if (new_depth)
        fail($sformatf("the start trial at offset %0d ran with DEPTH %0d", offset, MEET_DEPTH_NEW));
    end
    if (meet < 1) begin
      fail($sformatf("no offset up to %0d puts a register access in the start cycle", MEET_OFFSETS));
      return;
    end
    note($sformatf("a register access meets the start at offset %0d", meet));
    for (int offset = meet - 1; offset <= meet + 1; offset++) begin
      string place;
      meet_trial(offset, 1'b1, value, new_depth);
      place = "one cycle before";
      if (offset == meet)
        place = "in";
      if (offset < meet)
        place = "one cycle after";
      if (new_depth != (offset > meet))
        fail($sformatf("a DEPTH write %s the start cycle: the turnaround ran with DEPTH %0d", place,
                       new_depth ? MEET_DEPTH_NEW : MEET_DEPTH_OLD));
    end
    programmed[ADDR_DEPTH] = 32'(MEET_DEPTH_OLD);
  endtask

  task automatic run_reset_core();
    power_on(0, 1'b0);
    traffic = 1'b1;

    // reset in mid-traffic, during the forward pass with a write in flight
    program_turn(0);
    start_turn(0, 1'b0);
    wait (seen[0] > 300 || !turn_active);
    if (!turn_active)
      fail("turnaround 0 ended before the core reset");
    quiet_traffic();
    core_reset_during_write(140.0, 32'hC0DE_0001, 1);
    check_reset_values("after a core reset in mid-traffic");
    reg_expect(ADDR_STATUS, 32'h0000_0010, "after a core reset in mid-traffic");
    traffic = 1'b1;
    run_turn(1);
    quiet_traffic();

    // reset at each reg_clk phase of the acknowledge path
    for (int step = 0; step < 48; step++)
      core_reset_during_write(0.37 + 12.5 * step, 32'hA000_0000 + step, -1);

    // reset after an acknowledge with reg_req still high
    for (int delay = 0; delay < 6; delay++)
      core_reset_with_request_held(delay);

    core_reset_pending_read();

    pulse_core_reset(2, 60.0, 1'b0);
    run_turn(2);
  endtask

  // One SCRATCH write with a core reset offset_ns after the request. The write is acknowledged once.
  // A write acknowledged before the reset is cleared by it, one acknowledged well after the reset was
  // performed after it.
  task automatic core_reset_during_write(input real offset_ns, input logic [31:0] data, input int segment);
    real requested;
    real reset_at;
    real acked;
    int acks;
    logic [31:0] value;
    bit timed_out;
    port_take();
    port_request(1'b1, ADDR_SCRATCH, data);
    requested = $realtime;
    acks = ack_total;
    fork
      begin
        #(offset_ns);
        reset_at = $realtime;
        core_reset_assert();
        #30.0;
        rst_n = 1'b1;
        restart_samples();
      end
      begin
        port_wait_ack(value, timed_out);
        acked = $realtime;
        if (timed_out)
          fail($sformatf("write with a core reset %0.1f ns after the request is never acknowledged", offset_ns));
        port_release();
      end
    join
    if (ack_total != acks + 1)
      fail($sformatf("%0d acknowledges for one write with a core reset at %0.1f ns", ack_total - acks, offset_ns));
    port_give();
    resync_samples(segment, 1'b0);
    reg_read(ADDR_SCRATCH, value);
    if (acked < reset_at && value !== 32'd0)
      fail($sformatf("SCRATCH 0x%08h: write acknowledged before the core reset at %0.1f ns survived it", value,
                     offset_ns));
    else if (acked > reset_at + 400.0 && value !== data)
      fail($sformatf("SCRATCH 0x%08h: write pending over the core reset at %0.1f ns was not performed after it",
                     value, offset_ns));
    else if (value !== 32'd0 && value !== data)
      fail($sformatf("SCRATCH 0x%08h after a write of 0x%08h cut by a core reset", value, data));
  endtask

  // A read of FILL requested during a core reset. The port takes it only after its two-flop synchronizer has
  // seen the core leave reset, and the core performs it after its own request synchronizer. The read must
  // therefore count every word accepted up to two clk cycles before the second reg_clk edge after the
  // release, less one that the core's reset synchronizer may still refuse. Words go out on alternate edges
  // from the release on.
  task automatic core_reset_pending_read();
    logic [31:0] value;
    bit timed_out;
    int words_before;
    int bound;
    port_take();
    @(posedge reg_clk);
    core_reset_assert();
    #120.0;
    port_request(1'b0, ADDR_FILL, 32'd0);
    repeat (4) @(posedge reg_clk);
    #1.0;
    rst_n = 1'b1;
    words_before = words_total;
    stream = STREAM_OFF;
    smp_count = 0;
    burst_gap = 1'b0;
    burst = 64;
    @(posedge reg_clk);
    #(50.0 - 2.0 * clk_period);
    bound = words_total - words_before - 1;
    port_wait_ack(value, timed_out);
    if (timed_out)
      fail("no acknowledge for a FILL read requested during a core reset");
    port_release();
    port_give();
    if (int'(value[12:0]) < bound)
      fail($sformatf("a FILL read requested during a core reset returned %0d: it was performed before the port saw the core leave reset, when at least %0d words were taken",
                     value[12:0], bound));
    resync_samples(-1, 1'b0);
  endtask

  task automatic core_reset_with_request_held(input int delay);
    logic [31:0] value;
    bit timed_out;
    int acks;
    port_take();
    acks = ack_total + 1;
    port_request(1'b1, ADDR_SCRATCH, 32'h5EED_0000 + delay);
    port_wait_ack(value, timed_out);
    if (timed_out)
      fail("no acknowledge before the held-request core reset");
    repeat (delay) @(negedge reg_clk);
    #7.3;
    core_reset_assert();
    #30.0;
    rst_n = 1'b1;
    restart_samples();
    repeat (12) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        fail($sformatf("reg_ack fell while reg_req is held over a core reset (delay %0d)", delay));
    end
    port_release();
    repeat (12) @(negedge reg_clk);
    if (ack_total != acks)
      fail($sformatf("core reset with reg_req held (delay %0d) gave another acknowledge", delay));
    port_give();
    resync_samples(-1, 1'b0);
    reg_expect(ADDR_ID, {ID_CODE, 8'(lanes)}, "first read after a core reset with reg_req held");
    reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after a core reset with reg_req held: the write was repeated");
  endtask

  task automatic run_reset_port();
    logic [31:0] kept;
    power_on(0, 1'b0);
    traffic = 1'b1;

    // port reset in mid-traffic, during the forward pass
    program_turn(0);
    start_turn(0, 1'b0);
    wait (seen[0] > 300 || !turn_active);
    if (!turn_active)
      fail("turnaround 0 ended before the port reset");
    quiet_traffic();
    port_reset_write(60.0, programmed[ADDR_SCRATCH], 32'h3C3C_C3C3, kept);
    finish_turn(0);
    check_registers_kept("after a port reset");

    // reset at each clk phase of the request path
    for (int step = 0; step < 72; step++)
      port_reset_write(0.13 + 0.45 * clk_period * step, kept, ~kept ^ (32'h0101_0101 * step), kept);
    check_registers_kept("after the port reset sweep");

    traffic = 1'b1;
    run_turn(1);
  endtask

  // One SCRATCH write cut by a port reset offset_ns after the request, then a read in the first reg_clk
  // cycle after the reset. The write is either whole or absent and is never acknowledged.
  task automatic port_reset_write(input real offset_ns, input logic [31:0] old_value, input logic [31:0] data,
                                  output logic [31:0] after);
    logic [31:0] value;
    bit timed_out;
    bit acked_before;
    port_take();
    port_request(1'b1, ADDR_SCRATCH, data);
    #(offset_ns);
    acked_before = reg_ack;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    request_open = 1'b0;
    #1.0;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("port reset at %0.1f ns: reg_ack %b, reg_rdata 0x%08h", offset_ns, reg_ack, reg_rdata));
    #(41.0 + offset_ns / 7.0);
    reg_rst_n = 1'b1;
    port_request(1'b0, ADDR_SCRATCH, 32'd0);
    port_wait_ack(value, timed_out);
    if (timed_out)
      fail($sformatf("no acknowledge for the first read after a port reset at %0.1f ns", offset_ns));
    port_release();
    port_give();
    if (value !== old_value && value !== data)
      fail($sformatf("SCRATCH 0x%08h after a write of 0x%08h over 0x%08h cut by a port reset at %0.1f ns", value,
                     data, old_value, offset_ns));
    if (acked_before && value !== data)
      fail($sformatf("SCRATCH 0x%08h: an acknowledged write of 0x%08h was lost", value, data));
    after = value;
    programmed[ADDR_SCRATCH] = value;
  endtask

  function automatic bit sweep_near_writer();
    for (int candidate = 0; candidate < candidates; candidate++)
      if (alive[candidate] && position[candidate][0] > 0 && previous_base[candidate][0] + 40 >= smp_count)
        return 1'b1;
    return 1'b0;
  endfunction

  // The first eight turnarounds hold the writer at offset 0 to 7 of its row once the sweep comes near,
  // so that the pass ends on each offset. The others end wherever the gapped stream leaves the writer.
  task automatic run_dr1_end();
    int offsets [8];
    int covered;
    power_on(0, 1'b0);
    foreach (offsets[index])
      offsets[index] = 0;
    for (int index = 0; index < turns; index++) begin
      program_turn(index);
      start_turn(index, 1'b0);
      if (index < 8) begin
        while (turn_active && !sweep_near_writer())
          @(negedge clk);
        stall_offset = index;
      end
      finish_turn(index);
      stall_offset = -1;
      offsets[(result_writer) % 8]++;
      note($sformatf("turnaround %0d: A=%0d lag %0d S=%0d writer offset %0d", index, result_writer, result_lag,
                     result_last_base, result_writer % 8));
    end
    covered = 0;
    foreach (offsets[index])
      if (offsets[index] > 0)
        covered++;
    if (covered != 8)
      fail($sformatf("the forward pass ended at %0d of the eight writer offsets within a row", covered));
  endtask

  task automatic run_dr5_same();
    power_on(0, 1'b0);
    traffic = 1'b1;
    for (int index = 0; index < turns; index++)
      run_turn(index);
  endtask

  // Each turnaround sets LOCK_THRESHOLD to the interval sum of one track at boundary 1, and the next one to that
  // sum plus one. The track must stay unlocked and then lock, while the other tracks never can.
  task automatic run_lock_edge();
    power_on(0, 1'b0);
    traffic = 1'b1;
    for (int index = 0; index < turns; index++)
      run_turn(index);
  endtask

  task automatic run_dr7_start();
    logic [31:0] value;

    // speed-OK high at reset release
    srv_speed_ok = 1'b1;
    power_on(0, 1'b1);
    program_turn(0);
    stream = STREAM_DATA;
    start_turn(0, 1'b1);
    finish_turn(0);
    wait_cycles(2000);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h0001_0000)
      fail($sformatf("STATUS 0x%08h with speed-OK held high after one turnaround", value));

    // rise one sample below START_FILL, then at it
    srv_speed_ok = 1'b0;
    quiet_traffic();
    pulse_core_reset(1, 80.0, 1'b1);
    program_turn(1);
    stream = STREAM_DATA;
    run_turn(1);
    quiet_traffic();
    pulse_core_reset(2, 80.0, 1'b1);
    program_turn(2);
    stream = STREAM_DATA;
    run_turn(2);

    // rise at a fill of 1,000 with the ring full of samples from before the reset
    wait_count(4300);
    quiet_traffic();
    pulse_core_reset(3, 80.0, 1'b0);
    run_turn(3);

    // no track locks
    run_turn(4);
  endtask

  // During each forward pass speed-OK pulses high and srv_speed changes. Neither may touch the
  // running turnaround.
  task automatic run_wrap();
    power_on(0, 1'b0);
    traffic = 1'b1;
    for (int index = 0; index < turns; index++) begin
      program_turn(index);
      start_turn(index, 1'b0);
      wait (seen[1] > 100 || !turn_active);
      @(negedge clk);
      srv_speed_ok = 1'b1;
      srv_speed = 16'hC123;
      wait_cycles(200);
      srv_speed_ok = 1'b0;
      finish_turn(index);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test=NAME");
      finish_run();
    end
    forget_registers();
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_port": run_reset_port();
      "dr1_end": run_dr1_end();
      "dr5_same": run_dr5_same();
      "dr7_start": run_dr7_start();
      "wrap": run_wrap();
      "lock_edge": run_lock_edge();
      default: fail({"unknown test ", test});
    endcase
    quiet_traffic();
    wait_cycles(100);
    note($sformatf("%0d turnarounds checked, %0d register acknowledges", turnarounds_checked, ack_total));
    finish_run();
  end

endmodule
