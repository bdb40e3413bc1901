// Turnaround sequencer: start, backward and forward sweeps, checkpoint choice, restores and handoff.
module tre_seq
  import tre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            clk_engine,         // gated, all but the servo pins and armed
  input  logic            rst_n,

  input  logic            srv_speed_ok,
  input  logic [15:0]     srv_speed,

  input  logic            enable,
  input  logic [12:0]     start_fill,
  input  logic [11:0]     depth,
  input  logic [3:0]      kp,
  input  logic [3:0]      ki,
  input  logic [15:0]     lock_threshold,

  input  logic            accept,
  input  logic [5:0]      accepted,         // low bits of the count of accepted words
  input  logic [15:0]     committed,
  input  logic            commit,
  input  logic [12:0]     fill,

  output logic            lane_clock_enable,
  output logic            engine_gate_enable,
  output logic [3:0]      lane_kp,
  output logic [3:0]      lane_ki,
  output logic [15:0]     lane_lock_threshold,
  output logic [15:0]     seed_period,
  output logic            pass_init,
  output logic            forward_init,
  output logic            backward,
  output logic            shift,
  output logic            step,
  output logic            track,
  output logic [3:0]      tap_sel,
  output logic            boundary,
  output logic [4:0]      boundary_j,
  input  logic [7:0]      ecp_valid,
  input  logic [7:0][4:0] ecp_j,

  output logic            read,
  output logic [8:0]      read_row,

  output logic            save,
  output logic [4:0]      save_row,
  output logic            restore,
  output logic [2:0]      restore_track,
  output logic [4:0]      restore_row,

  output logic            hnd_valid,
  output logic [5:0]      hnd_lag,

  output logic [2:0]      state,
  output logic            armed,
  output logic [15:0]     turnarounds,
  output logic [7:0]      last_locked,
  output logic [5:0]      last_lag,
  output logic [15:0]     last_n,
  output logic [15:0]     last_s
);

  localparam int TRACKS = 8 / LANES;
  localparam int ROW_LATENCY = 7;          // ring read to row delivery, fixed by the ring's pipeline
  localparam int LANE_DRAIN = 8;           // last forward step to valid handoff state in the lanes

  // A row read is issued READ_AHEAD positions, about 8 + ROW_LATENCY cycles, before the row's first sample enters the
  // window. The row then lands after the last use of the older row that it replaces in the lane's two-row buffer, and
  // the handoff stays within 24 samples of the writer. Reading further ahead would break both. With one track a lane,
  // the lanes work one cycle behind their controls, so the row is written at the edge that ends that last use.
  localparam int READ_AHEAD = (8 + ROW_LATENCY) / TRACKS;

  // SEEK schedule, in cycles from the first SEEK cycle. The lanes' recorded checkpoints are final 8 cycles after the
  // last backward step, and the last boundary's drain reaches the checkpoint memory 13 cycles after its step.
  localparam logic [4:0] SEEK_LATCH = 5'd8;
  localparam logic [4:0] SEEK_CHOOSE = 5'd9;
  localparam logic [4:0] SEEK_SETUP = 5'd10;
  localparam logic [4:0] SEEK_RESTORE = 5'd11;
  localparam logic [4:0] SEEK_END = 5'd19;

  localparam int STEP_MARGIN = GUARD + 4;   // the window's four samples and the guard

  // SERVO PINS
  logic        speed_ok_pin;
  logic [15:0] speed_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed_ok_pin <= 1'b0;
      speed_pin <= '0;
    end else begin
      speed_ok_pin <= srv_speed_ok;
      speed_pin <= srv_speed;
    end
  end

  // START
  logic start_now;

  assign start_now = state == ST_IDLE && armed && enable && speed_ok_pin && fill >= start_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (!speed_ok_pin) begin
      armed <= 1'b1;
    end else if (start_now) begin
      armed <= 1'b0;
    end
  end

  // TURNAROUND VALUES
  logic [12:0] fill_start;
  logic [11:0] depth_limit;
  logic [15:0] base_zero;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= '0;
      depth_limit <= '0;
      base_zero <= '0;
      lane_kp <= '0;
      lane_ki <= '0;
      lane_lock_threshold <= '0;
      seed_period <= '0;
      last_n <= '0;
    end else if (start_now) begin
      fill_start <= fill;
      depth_limit <= depth;
      base_zero <= (committed - 16'd3) & ~16'(CKPT_INTERVAL - 1);
      lane_kp <= kp;
      lane_ki <= ki;
      lane_lock_threshold <= lock_threshold;
      seed_period <= speed_pin[15] ? speed_pin : PERIOD_MIN;
      last_n <= committed - 16'd1;
    end
  end

  // SWEEP ENGINE
  // The read pointer runs READ_AHEAD positions ahead of the sweep and reads a row when it reaches the row's first
  // sample in the direction of the pass. With two tracks a lane, each position takes two cycles and the engine moves
  // in the first of them.
  logic        half;
  logic        tick;
  logic        reading;
  logic [15:0] read_pos;
  logic        sweep_on;
  logic [4:0]  sweep_wait;
  logic [15:0] sweep_pos;
  logic [1:0]  primes;
  logic [11:0] step_index;
  logic [12:0] front_count;
  logic [4:0]  boundary_count;
  logic        boundaries_done;
  logic        ending;
  logic [15:0] end_pos;

  logic        engine_tick;
  logic        row_complete_before;
  logic        row_complete_after;
  logic        row_start;
  logic        row_complete;
  logic        sweep_now;
  logic        priming;
  logic        depth_ok;
  logic        fill_ok;
  logic        front_ok;
  logic        limits_ok;
  logic [11:0] step_base;
  logic        issue_read;
  logic        read_stop;
  logic        issue_shift;
  logic        issue_step;
  logic        issue_boundary;
  logic        backward_end;
  logic        forward_last;
  logic        forward_setup;
  logic        forward_go;
  logic [4:0]  deepest;
  logic [15:0] forward_start;

  assign tick = TRACKS == 1 || !half;
  assign engine_tick = (state == ST_BACKWARD || state == ST_FORWARD) && tick;

  // The count includes the word that the ring writes at the coming edge, so that it is the count in the cycle in
  // which the row read is presented. That word arrives late from the ring, so it only picks one of two compares
  // made from registers.
  assign row_complete_before = signed'(committed - read_pos - 16'd8) >= 16'sd0;
  assign row_complete_after = signed'(committed - read_pos - 16'd7) >= 16'sd0;

  assign row_start = backward ? read_pos[2:0] == 3'd7 : read_pos[2:0] == 3'd0;
  assign row_complete = commit ? row_complete_after : row_complete_before;

  assign sweep_now = engine_tick && sweep_on && sweep_wait == 5'd0;
  assign priming = primes != 2'd3;

  assign depth_ok = step_index < depth_limit;
  assign fill_ok = 13'(step_index) + 13'(STEP_MARGIN) <= fill_start;
  assign front_ok = commit ? 13'(front_count + 13'd1) <= 13'(RING_DEPTH - STEP_MARGIN)
                           : front_count <= 13'(RING_DEPTH - STEP_MARGIN);
  assign limits_ok = depth_ok && fill_ok && front_ok;

  assign step_base = backward ? sweep_pos[11:0] + 12'd2 : sweep_pos[11:0] - 12'd2;

  // OVERWRITE GUARD
  // front_count is the next step's index plus the words committed since the start, both as of this cycle, so that
  // adding the word written at the coming edge gives i + D for the cycle in which the step is presented.
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      front_count <= '0;
    end else if (start_now) begin
      front_count <= 13'(commit);
    end else if (state == ST_BACKWARD) begin
      front_count <= front_count + 13'(issue_step) + 13'(commit);
    end
  end

  assign issue_read = engine_tick && reading && row_start && (backward || row_complete);
  assign read_stop = engine_tick && reading && row_start && !backward && !row_complete;
  assign issue_shift = sweep_now && (priming || !backward || limits_ok);
  assign issue_step = issue_shift && !priming;
  assign issue_boundary = issue_step && (step_base & 12'(CKPT_INTERVAL - 1)) == 12'd0
                          && (backward || !boundaries_done);
  assign backward_end = sweep_now && backward && !priming && !limits_ok;
  assign forward_last = sweep_now && !backward && ending && sweep_pos == end_pos;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      reading <= 1'b0;
      read_pos <= '0;
      sweep_on <= 1'b0;
      sweep_wait <= '0;
      sweep_pos <= '0;
      primes <= '0;
      step_index <= '0;
      boundary_count <= '0;
      boundaries_done <= 1'b0;
      ending <= 1'b0;
      end_pos <= '0;
    end else if (start_now) begin
      half <= 1'b0;
      reading <= 1'b1;
      read_pos <= (committed - 16'd2) | 16'd7;
      sweep_on <= 1'b1;
      sweep_wait <= 5'(READ_AHEAD + 7) - 5'((committed - 16'd2) & 16'd7);
      sweep_pos <= committed - 16'd2;
      primes <= '0;
      step_index <= '0;
      boundary_count <= '0;
      boundaries_done <= 1'b0;
      ending <= 1'b0;
    end else if (forward_setup) begin
      read_pos <= forward_start - 16'd8;
      sweep_wait <= 5'(READ_AHEAD + 7);
      sweep_pos <= forward_start - 16'd1;
      primes <= '0;
      boundary_count <= deepest;
      boundaries_done <= 1'b0;
      ending <= 1'b0;
    end else if (forward_go) begin
      half <= 1'b0;
      reading <= 1'b1;
      sweep_on <= 1'b1;
    end else begin
      half <= TRACKS > 1 && (state == ST_BACKWARD || state == ST_FORWARD) && !half;

      if (engine_tick && reading) begin
        read_pos <= backward ? read_pos - 16'd1 : read_pos + 16'd1;
      end

      if (read_stop) begin
        reading <= 1'b0;
        ending <= 1'b1;
        end_pos <= read_pos - 16'd1;
      end

      if (engine_tick && sweep_on && sweep_wait != 5'd0) begin
        sweep_wait <= sweep_wait - 5'd1;
      end

      if (issue_shift) begin
        sweep_pos <= backward ? sweep_pos - 16'd1 : sweep_pos + 16'd1;
      end

      if (issue_shift && priming) begin
        primes <= primes + 2'd1;
      end

      if (issue_step && backward) begin
        step_index <= step_index + 12'd1;
      end

      if (issue_boundary) begin
        if (backward) begin
          boundary_count <= boundary_count + 5'd1;
        end else if (boundary_count == 5'd0) begin
          boundaries_done <= 1'b1;
        end else begin
          boundary_count <= boundary_count - 5'd1;
        end
      end

      if (backward_end || forward_last) begin
        reading <= 1'b0;
        sweep_on <= 1'b0;
      end
    end
  end

  // LANE CONTROLS
  // With two tracks a lane, every shift is presented twice, first for track 0 and then for track 1.
  logic repeat_shift;

  assign repeat_shift = TRACKS > 1 && shift && !track;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
      step <= 1'b0;
      boundary <= 1'b0;
      track <= 1'b0;
      tap_sel <= '0;
      boundary_j <= '0;
    end else if (repeat_shift) begin
      track <= 1'b1;
    end else begin
      shift <= issue_shift;
      step <= issue_step;
      boundary <= issue_boundary;
      track <= 1'b0;
      if (issue_shift) begin
        tap_sel <= sweep_pos[3:0];
      end
      if (issue_boundary) begin
        boundary_j <= boundary_count;
      end
    end
  end

  // ROW READS AND SAVES
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      read_row <= '0;
      save <= 1'b0;
      save_row <= '0;
    end else begin
      read <= issue_read;
      save <= issue_boundary && backward;
      if (issue_read) begin
        read_row <= read_pos[11:3];
      end
      if (issue_boundary && backward) begin
        save_row <= step_base[11:7];
      end
    end
  end

  // SEEK
  logic [4:0]      seek_cycle;
  logic [7:0]      locked;
  logic [7:0][4:0] locked_j;
  logic [4:0]      deepest_j;
  logic            any_locked;
  logic [2:0]      restore_next;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      seek_cycle <= '0;
    end else if (state == ST_SEEK) begin
      seek_cycle <= seek_cycle + 5'd1;
    end else begin
      seek_cycle <= '0;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
      locked_j <= '0;
    end else if (start_now) begin
      locked <= '0;
    end else if (state == ST_SEEK && seek_cycle == SEEK_LATCH) begin
      locked <= ecp_valid;
      locked_j <= ecp_j;
    end
  end

  // The forward start is the checkpoint farthest back, so the largest distance index wins.
  always_comb begin
    deepest_j = '0;
    for (int index = 0; index < 8; index++) begin
      if (locked[index] && locked_j[index] > deepest_j) begin
        deepest_j = locked_j[index];
      end
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      deepest <= '0;
      any_locked <= 1'b0;
    end else if (state == ST_SEEK && seek_cycle == SEEK_CHOOSE) begin
      deepest <= deepest_j;
      any_locked <= |locked;
    end
  end

  assign forward_start = base_zero - {4'd0, deepest, 7'd0};
  assign forward_setup = state == ST_SEEK && seek_cycle == SEEK_SETUP;
  assign forward_go = state == ST_SEEK && seek_cycle == SEEK_END && any_locked;
  assign restore_next = 3'(seek_cycle - SEEK_RESTORE);

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      restore <= 1'b0;
      restore_track <= '0;
      restore_row <= '0;
    end else if (state == ST_SEEK && seek_cycle >= SEEK_RESTORE && seek_cycle < SEEK_END) begin
      restore <= locked[restore_next];
      restore_track <= restore_next;
      restore_row <= base_zero[11:7] - locked_j[restore_next];
    end else begin
      restore <= 1'b0;
    end
  end

  // PASS INITIALIZATION
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      pass_init <= 1'b0;
      forward_init <= 1'b0;
      backward <= 1'b0;
    end else begin
      pass_init <= start_now;
      forward_init <= state == ST_SEEK && seek_cycle == SEEK_CHOOSE;
      if (start_now) begin
        backward <= 1'b1;
      end else if (state == ST_SEEK && seek_cycle == SEEK_CHOOSE) begin
        backward <= 1'b0;
      end
    end
  end

  // HANDOFF
  logic [3:0] handoff_count;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      handoff_count <= '0;
      hnd_valid <= 1'b0;
    end else begin
      hnd_valid <= state == ST_HANDOFF && handoff_count == 4'd1;
      if (forward_last || (state == ST_SEEK && seek_cycle == SEEK_END)) begin
        handoff_count <= 4'(LANE_DRAIN + TRACKS);
      end else if (state == ST_HANDOFF && handoff_count != 4'd0) begin
        handoff_count <= handoff_count - 4'd1;
      end
    end
  end

  // The lag counts the word accepted at the last edge too, so that it is A - (S + 1) for the edge at which the
  // output register raises hnd_valid.
  logic [5:0] lag_now;

  assign lag_now = accepted + 6'(accept) - end_pos[5:0] + 6'd1;
  assign hnd_lag = hnd_valid && any_locked ? lag_now : 6'd0;

  // STATE
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start_now) begin
            state <= ST_BACKWARD;
          end
        end
        ST_BACKWARD: begin
          if (backward_end) begin
            state <= ST_SEEK;
          end
        end
        ST_SEEK: begin
          if (seek_cycle == SEEK_END) begin
            state <= any_locked ? ST_FORWARD : ST_HANDOFF;
          end
        end
        ST_FORWARD: begin
          if (forward_last) begin
            state <= ST_HANDOFF;
          end
        end
        default: begin
          if (handoff_count == 4'd0) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // LANE CLOCK
  // The lanes keep their clock for two cycles after the handoff, so that their outputs and the output registers
  // return to rest.
  logic [1:0] idle_tail;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      idle_tail <= '0;
    end else if (state == ST_HANDOFF && handoff_count == 4'd0) begin
      idle_tail <= 2'd2;
    end else if (idle_tail != 2'd0) begin
      idle_tail <= idle_tail - 2'd1;
    end
  end

  assign lane_clock_enable = state != ST_IDLE || idle_tail != 2'd0;

  // ENGINE CLOCK
  // In IDLE every register but the servo pins and armed holds its value once the lane tail has run out, and only
  // the start changes them, so their clock stops there. The gate is also open in reset, as in the register file.
  assign engine_gate_enable = lane_clock_enable || start_now || !rst_n;

  // STATUS
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      turnarounds <= '0;
      last_locked <= '0;
      last_lag <= '0;
      last_s <= '0;
    end else if (hnd_valid) begin
      turnarounds <= turnarounds + 16'd1;
      last_locked <= locked;
      last_lag <= hnd_lag;
      if (any_locked) begin
        last_s <= end_pos - 16'd2;
      end
    end
  end

endmodule
