// Replay lane that recovers the symbol timing of its tracks and keeps their checkpoints.
module tre_lane
  import tre_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  // LANE tells the instances apart in netlists and reports and is not used by the logic.
  parameter int LANE = 0,
  // verilator lint_on UNUSEDPARAM
  parameter int TRACKS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            kp,
  input  logic [3:0]            ki,
  input  logic [15:0]           lock_threshold,
  input  logic [15:0]           seed_period,
  input  logic                  pass_init,
  input  logic                  forward_init,
  input  logic                  backward,
  input  logic                  shift,
  input  logic                  step,
  // verilator lint_off UNUSEDSIGNAL
  // With one track there is no context to select.
  input  logic                  track,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]            tap_sel,
  input  logic                  boundary,
  input  logic [4:0]            boundary_j,
  input  logic                  row_load,
  input  logic                  row_parity,
  input  logic [64*TRACKS-1:0]  row_data,
  input  logic [TRACKS-1:0]     restore_load,
  // verilator lint_off UNUSEDSIGNAL
  // A restore needs only r and T of the checkpoint word.
  input  logic [63:0]           restore_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [64*TRACKS-1:0]  snap_word,
  output logic [TRACKS-1:0]     ecp_valid,
  output logic [5*TRACKS-1:0]   ecp_j,
  output logic [TRACKS-1:0]     rpl_valid,
  output logic [8*TRACKS-1:0]   rpl_sample,
  output logic [16*TRACKS-1:0]  hnd_phase,
  output logic [16*TRACKS-1:0]  hnd_freq,
  output logic [TRACKS-1:0]     hnd_locked
);

  // SEQUENCER CONTROLS
  // Every lane registers the sequencer controls on its own clock, so that the control nets that cross a band end in
  // the lane's own registers and the step decode below. The lane therefore works one cycle behind the sequencer.
  logic       local_pass_init;
  logic       local_forward_init;
  logic       local_backward;
  logic       local_shift;
  logic       local_step;
  logic       local_track;
  logic       next_track;
  logic [3:0] local_tap_sel;
  logic       local_boundary;
  logic [4:0] local_boundary_j;

  assign next_track = (TRACKS > 1) ? track : 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_pass_init <= 1'b0;
      local_forward_init <= 1'b0;
      local_backward <= 1'b0;
      local_shift <= 1'b0;
      local_step <= 1'b0;
      local_track <= 1'b0;
      local_tap_sel <= '0;
      local_boundary <= 1'b0;
      local_boundary_j <= '0;
    end else begin
      local_pass_init <= pass_init;
      local_forward_init <= forward_init;
      local_backward <= backward;
      local_shift <= shift;
      local_step <= step;
      local_track <= next_track;
      local_tap_sel <= tap_sel;
      local_boundary <= boundary;
      local_boundary_j <= boundary_j;
    end
  end

  // CONTEXT
  logic current;
  logic flush;

  assign current = local_track;
  assign flush = local_pass_init | local_forward_init;

  // TRACK STATE
  logic [15:0] remainder [TRACKS];
  logic [15:0] period [TRACKS];
  logic [15:0] restore_remainder [TRACKS];
  logic [15:0] restore_period [TRACKS];
  logic [TRACKS-1:0] restored;
  logic [4:0] recorded_j [TRACKS];
  logic [7:0] previous_symbol [TRACKS];
  logic [TRACKS-1:0] previous_negative;
  logic [15:0] error_sum [TRACKS];

  // ROW BUFFER
  logic [64*TRACKS-1:0] row_buffer [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_buffer[0] <= '0;
      row_buffer[1] <= '0;
    end else if (row_load) begin
      if (row_parity) begin
        row_buffer[1] <= row_data;
      end else begin
        row_buffer[0] <= row_data;
      end
    end
  end

  // WINDOWS
  // The four taps of the shifting track are one register, which the products read directly. With two tracks each
  // track keeps its three newest samples apart, so that no track select stands in front of the products. The
  // windows take the track of the last shift from a register of their own, which splits the load of the track
  // select between the windows and the track state.
  logic shift_track;
  logic [63:0] track_row;
  logic [7:0] sample_in;
  logic [3:0][7:0] tap;

  assign track_row = row_buffer[local_tap_sel[3]][64*shift_track +: 64];
  assign sample_in = track_row[8*local_tap_sel[2:0] +: 8];

  if (TRACKS > 1) begin : gen_track_windows
    logic [2:0][7:0] newest [TRACKS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_track <= 1'b0;
      end else if (shift) begin
        shift_track <= next_track;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int tk = 0; tk < TRACKS; tk++) begin
          newest[tk] <= '0;
        end
      end else begin
        for (int tk = 0; tk < TRACKS; tk++) begin
          if (local_shift && shift_track == 1'(tk)) begin
            newest[tk] <= {sample_in, newest[tk][2:1]};
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= '0;
      end else if (local_shift) begin
        tap <= {sample_in, newest[shift_track]};
      end
    end
  end else begin : gen_single_window
    assign shift_track = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= '0;
      end else if (local_shift) begin
        tap <= {sample_in, tap[3:1]};
      end
    end
  end

  // STEP DECODE
  // The step is decoded one cycle ahead from the sequencer's controls and the next state of the restored flags, so
  // that the first stage starts from registers. The recorded checkpoint is read as it stands, because it changes
  // only at a backward boundary step and no forward step follows one in the next cycle.
  logic [TRACKS-1:0] restored_next;
  logic decode_hit;
  logic decode_active;
  logic [TRACKS-1:0] decode_advance;
  logic restore_hit;
  logic step_active;
  logic [TRACKS-1:0] track_advance;

  always_comb begin
    for (int tk = 0; tk < TRACKS; tk++) begin
      restored_next[tk] = !flush && (restored[tk] || (restore_hit && current == 1'(tk)));
      decode_advance[tk] = step && (backward || restored_next[tk]) && next_track == 1'(tk);
    end
  end

  assign decode_hit = step && boundary && !backward && ecp_valid[next_track] && !restored_next[next_track]
                      && boundary_j == recorded_j[next_track];
  assign decode_active = step && (backward || restored_next[next_track] || decode_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_hit <= 1'b0;
      step_active <= 1'b0;
      track_advance <= '0;
    end else begin
      restore_hit <= decode_hit;
      step_active <= decode_active;
      track_advance <= decode_advance;
    end
  end

  // STAGE 1: COEFFICIENTS
  logic [5:0] remainder_high;
  logic [3:0][9:0] weight_now;

  assign remainder_high = restore_hit ? restore_remainder[current][15:10] : remainder[current][15:10];

  tre_lane_coef u_coef (
    .phase  (remainder_high[4:0]),
    .weight (weight_now)
  );

  logic s1_valid;
  logic s1_symbol;
  logic s1_replay;
  logic s1_track;
  logic [3:0][9:0] s1_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_symbol <= 1'b0;
      s1_replay <= 1'b0;
      s1_track <= 1'b0;
      s1_weight <= '0;
    end else begin
      s1_valid <= step_active;
      s1_symbol <= !remainder_high[5];
      s1_replay <= !local_backward;
      s1_track <= current;
      s1_weight <= weight_now;
    end
  end

  // STAGES 2 AND 3: INTERPOLATION
  logic s2_valid;
  logic s2_symbol;
  logic s2_replay;
  logic s2_track;
  logic s3_valid;
  logic s3_symbol;
  logic s3_replay;
  logic s3_track;
  logic [7:0] symbol;

  tre_lane_interp u_interp (
    .clk    (clk),
    .rst_n  (rst_n),
    .tap    (tap),
    .weight (s1_weight),
    .symbol (symbol)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_symbol <= 1'b0;
      s2_replay <= 1'b0;
      s2_track <= 1'b0;
      s3_valid <= 1'b0;
      s3_symbol <= 1'b0;
      s3_replay <= 1'b0;
      s3_track <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !flush;
      s2_symbol <= s1_symbol;
      s2_replay <= s1_replay;
      s2_track <= s1_track;
      s3_valid <= s2_valid && !flush;
      s3_symbol <= s2_symbol;
      s3_replay <= s2_valid && s2_symbol && s2_replay;
      s3_track <= s2_track;
    end
  end

  // REPLAY OUTPUT
  // The replay symbol is copied into a register of its own, so that the output registers at the east edge pull on
  // the copy and not on the symbol register, whose other loads are in the lane.
  logic [7:0] replay_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_valid <= '0;
      replay_symbol <= '0;
    end else begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        rpl_valid[tk] <= s3_replay && s3_track == 1'(tk);
      end
      replay_symbol <= symbol;
    end
  end

  assign rpl_sample = {TRACKS{replay_symbol}};

  // STAGE 4: TIMING ERROR
  logic signed [9:0] symbol_term;
  logic signed [9:0] history_term;
  logic signed [9:0] error_now;
  logic error_valid;
  logic error_track;
  logic signed [9:0] error;

  assign symbol_term = previous_negative[s3_track] ? -10'(signed'(symbol)) : 10'(signed'(symbol));
  assign history_term = symbol[7] ? 10'(signed'(previous_symbol[s3_track]))
                                  : -10'(signed'(previous_symbol[s3_track]));
  assign error_now = symbol_term + history_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_track <= 1'b0;
      error <= '0;
    end else begin
      error_valid <= s3_valid && s3_symbol && !flush;
      error_track <= s3_track;
      error <= error_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        previous_symbol[tk] <= '0;
      end
      previous_negative <= '0;
    end else begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        if (flush) begin
          previous_symbol[tk] <= '0;
          previous_negative[tk] <= 1'b0;
        end else if (s3_valid && s3_symbol && s3_track == 1'(tk)) begin
          previous_symbol[tk] <= symbol;
          previous_negative[tk] <= symbol[7];
        end
      end
    end
  end

  // ERROR ALIGNMENT
  // With two tracks a step comes every other cycle and its error is due three steps later, which is one cycle
  // after the single-track pipeline delivers it, so the error waits one more register.
  logic aligned_valid;
  logic aligned_track;
  logic signed [9:0] aligned_error;

  if (TRACKS > 1) begin : gen_align
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        aligned_valid <= 1'b0;
        aligned_track <= 1'b0;
        aligned_error <= '0;
      end else begin
        aligned_valid <= error_valid && !flush;
        aligned_track <= error_track;
        aligned_error <= error;
      end
    end
  end else begin : gen_direct
    assign aligned_valid = error_valid;
    assign aligned_track = error_track;
    assign aligned_error = error;
  end

  // STAGE 5: LOOP FILTER
  // Each track gets its own correction registers, loaded as zero when the error is not valid or belongs to the
  // other track, which keeps valid and track decoding off the phase update path.
  logic signed [19:0] error_scaled;
  logic signed [19:0] proportional [TRACKS];
  logic signed [19:0] integral [TRACKS];
  logic [8:0] magnitude [TRACKS];

  assign error_scaled = {aligned_error, 10'b0};

  // The gains are held in the sequencer, which is placed away from the lanes, so each lane keeps a copy. The
  // sequencer loads them at a start and the first error of a pass arrives many cycles later, so the copy's extra
  // cycle is never seen.
  logic [3:0] kp_held;
  logic [3:0] ki_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_held <= '0;
      ki_held <= '0;
    end else begin
      kp_held <= kp;
      ki_held <= ki;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        proportional[tk] <= '0;
        integral[tk] <= '0;
        magnitude[tk] <= '0;
      end
    end else begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        if (aligned_valid && aligned_track == 1'(tk) && !flush) begin
          proportional[tk] <= error_scaled >>> kp_held;
          integral[tk] <= error_scaled >>> ki_held;
          magnitude[tk] <= aligned_error[9] ? 9'(-aligned_error) : aligned_error[8:0];
        end else begin
          proportional[tk] <= '0;
          integral[tk] <= '0;
          magnitude[tk] <= '0;
        end
      end
    end
  end

  // STAGE 6: PHASE AND PERIOD UPDATE
  // The step is folded into the operands of one adder. A step from r at or above 1.0 clears the top bit of r, a step
  // from r below 1.0 adds T - 1.0, and the correction joins both in a carry-save row ahead of the adder.
  function automatic logic [15:0] clamped(input logic [21:0] sum);
    if (sum[21]) begin
      return '0;
    end else if (sum[20:16] != '0) begin
      return 16'hFFFF;
    end
    return sum[15:0];
  endfunction

  function automatic logic [15:0] advanced(input logic [15:0] remainder_old, input logic [15:0] period_old,
                                           input logic signed [19:0] correction, input logic step_taken);
    logic [21:0] phase_operand;
    logic [21:0] advance_operand;
    logic [21:0] correction_operand;
    logic [21:0] sum_bits;
    logic [21:0] carry_bits;
    phase_operand = {6'd0, remainder_old[15] && !step_taken, remainder_old[14:0]};
    advance_operand = (step_taken && !remainder_old[15]) ? 22'(signed'({!period_old[15], period_old[14:0]})) : '0;
    correction_operand = 22'(correction);
    sum_bits = phase_operand ^ advance_operand ^ correction_operand;
    carry_bits = {(phase_operand[20:0] & advance_operand[20:0]) | (phase_operand[20:0] & correction_operand[20:0])
                  | (advance_operand[20:0] & correction_operand[20:0]), 1'b0};
    return clamped(sum_bits + carry_bits);
  endfunction

  function automatic logic [15:0] corrected_period(input logic [15:0] period_old, input logic signed [19:0] correction);
    logic signed [21:0] sum;
    sum = 22'(signed'({1'b0, period_old})) + 22'(correction);
    if (sum < 22'(signed'({1'b0, PERIOD_MIN}))) begin
      return PERIOD_MIN;
    end else if (sum > 22'(signed'({1'b0, PERIOD_MAX}))) begin
      return PERIOD_MAX;
    end
    return 16'(sum);
  endfunction

  logic [15:0] remainder_next [TRACKS];
  logic [15:0] period_next [TRACKS];

  for (genvar tk = 0; tk < TRACKS; tk++) begin : gen_update
    logic restoring;
    logic [15:0] remainder_restored;

    assign restoring = restore_hit && current == 1'(tk);
    assign remainder_restored = advanced(restore_remainder[tk], restore_period[tk], 20'sd0, 1'b1);
    assign remainder_next[tk] = restoring ? remainder_restored
                                          : advanced(remainder[tk], period[tk], proportional[tk], track_advance[tk]);
    assign period_next[tk] = restoring ? restore_period[tk] : corrected_period(period[tk], integral[tk]);
  end

  // Without a step or a correction the candidates equal the registers, so r and T load every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        remainder[tk] <= '0;
        period[tk] <= PERIOD_MIN;
      end
    end else begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        if (local_pass_init) begin
          remainder[tk] <= '0;
          period[tk] <= seed_period;
        end else begin
          remainder[tk] <= remainder_next[tk];
          period[tk] <= period_next[tk];
        end
      end
    end
  end

  // LOCK DETECTOR AND SNAPSHOT
  // The sum needs no saturation, because at most 128 errors of magnitude 256 or less fall between two boundaries.
  logic [15:0] snap_remainder [TRACKS];
  logic [15:0] snap_period [TRACKS];
  logic [15:0] snap_sum [TRACKS];
  logic [TRACKS-1:0] snap_locked;
  logic lock_now [TRACKS];

  always_comb begin
    for (int tk = 0; tk < TRACKS; tk++) begin
      lock_now[tk] = local_boundary_j != 5'd0 && error_sum[tk] < lock_threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        error_sum[tk] <= '0;
        snap_remainder[tk] <= '0;
        snap_period[tk] <= '0;
        snap_sum[tk] <= '0;
        recorded_j[tk] <= '0;
      end
      snap_locked <= '0;
      ecp_valid <= '0;
    end else begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        if (local_pass_init) begin
          error_sum[tk] <= '0;
          ecp_valid[tk] <= 1'b0;
          recorded_j[tk] <= '0;
        end else if (local_step && local_backward && current == 1'(tk)) begin
          if (local_boundary) begin
            snap_remainder[tk] <= remainder[tk];
            snap_period[tk] <= period[tk];
            snap_sum[tk] <= error_sum[tk];
            snap_locked[tk] <= lock_now[tk];
            error_sum[tk] <= 16'(magnitude[tk]);
            if (lock_now[tk]) begin
              ecp_valid[tk] <= 1'b1;
              recorded_j[tk] <= local_boundary_j;
            end
          end else begin
            error_sum[tk] <= error_sum[tk] + 16'(magnitude[tk]);
          end
        end
      end
    end
  end

  // RESTORE
  // The checkpoint word is stored as read and r is converted in the next cycle, so that the read data meets
  // nothing but a register on its way from the checkpoint memory.
  logic [TRACKS-1:0] convert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        restore_remainder[tk] <= '0;
        restore_period[tk] <= '0;
      end
      convert <= '0;
      restored <= '0;
    end else begin
      for (int tk = 0; tk < TRACKS; tk++) begin
        convert[tk] <= restore_load[tk];
        if (restore_load[tk]) begin
          restore_remainder[tk] <= restore_data[15:0];
          restore_period[tk] <= restore_data[31:16];
        end else if (convert[tk]) begin
          restore_remainder[tk] <= (restore_period[tk] > restore_remainder[tk])
                                   ? restore_period[tk] - restore_remainder[tk] : 16'd0;
        end
        restored[tk] <= restored_next[tk];
      end
    end
  end

  // CHECKPOINT AND HANDOFF OUTPUTS
  always_comb begin
    for (int tk = 0; tk < TRACKS; tk++) begin
      snap_word[64*tk +: 64] = {15'd0, snap_locked[tk], snap_sum[tk], snap_period[tk], snap_remainder[tk]};
      ecp_j[5*tk +: 5] = recorded_j[tk];
      hnd_phase[16*tk +: 16] = restored[tk] ? remainder[tk] : 16'd0;
      hnd_freq[16*tk +: 16] = restored[tk] ? period[tk] : 16'd0;
    end
  end

  assign hnd_locked = restored;

endmodule
