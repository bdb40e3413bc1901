// Turnaround reacquisition engine for eight tracks.
module tre #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          smp_valid,
  input  logic [63:0]   smp_data,

  input  logic          srv_speed_ok,
  input  logic [15:0]   srv_speed,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  output logic [7:0]    rpl_valid,
  output logic [63:0]   rpl_data,
  output logic [7:0]    hnd_valid,
  output logic [7:0]    hnd_locked,
  output logic [5:0]    hnd_lag,
  output logic [127:0]  hnd_phase,
  output logic [127:0]  hnd_freq,

  input  logic          scan_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched by the flow, which connects scan_in and drives scan_out.
  input  logic [8:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]    scan_out
);

  localparam int TRACKS = 8 / LANES;

  // RESETS
  // Each domain's reset also enters the other domain as data, through a synchronizer.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  logic port_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic port_ready_clk;
  logic core_ready_reg;
  logic port_reset_clk;
  logic core_reset_reg;

  tre_rstsync u_core_rstsync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  tre_rstsync u_port_rstsync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(port_rst_n)
  );

  tre_sync u_port_reset_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (port_rst_n),
    .q    (port_ready_clk)
  );

  tre_sync u_core_reset_sync (
    .clk  (reg_clk),
    .rst_n(port_rst_n),
    .d    (core_rst_n),
    .q    (core_ready_reg)
  );

  assign port_reset_clk = !port_ready_clk;
  assign core_reset_reg = !core_ready_reg;

  // CLOCK GATES
  logic             lane_clock_enable;
  logic [LANES-1:0] clk_lane;
  logic             read_gate_enable;
  logic             clk_ring_read;
  logic             ckpt_gate_enable;
  logic             clk_ckpt;
  logic             engine_gate_enable;
  logic             clk_engine;
  logic [1:0]       write_gate_enable;
  logic [1:0]       clk_ring_write;

  tre_icg u_icg_lane [LANES-1:0] (
    .clk        (clk),
    .enable     (lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_lane)
  );

  tre_icg u_icg_ring (
    .clk        (clk),
    .enable     (read_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_ring_read)
  );

  tre_icg u_icg_write [1:0] (
    .clk        (clk),
    .enable     (write_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_ring_write)
  );

  tre_icg u_icg_ckpt (
    .clk        (clk),
    .enable     (ckpt_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_ckpt)
  );

  tre_icg u_icg_seq (
    .clk        (clk),
    .enable     (engine_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_engine)
  );

  // CAPTURE
  logic        accept;
  logic [63:0] word;
  logic [11:0] accepted;
  logic [15:0] committed;
  logic        commit;
  logic [12:0] fill;
  logic [11:0] write_pointer;

  tre_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .commit       (commit),
    .accept       (accept),
    .word         (word),
    .accepted     (accepted),
    .committed    (committed),
    .fill         (fill),
    .write_pointer(write_pointer)
  );

  // RING
  logic         read;
  logic [8:0]   read_row;
  logic         row_load;
  logic         row_parity;
  logic [511:0] row_data;

  tre_ring u_ring (
    .clk              (clk),
    .clk_read         (clk_ring_read),
    .clk_write        (clk_ring_write),
    .rst_n            (core_rst_n),
    .write            (accept),
    .write_word       (word),
    .write_index      (accepted),
    .commit           (commit),
    .write_gate_enable(write_gate_enable),
    .read             (read),
    .read_row         (read_row),
    .read_gate_enable (read_gate_enable),
    .row_load         (row_load),
    .row_parity       (row_parity),
    .row_data         (row_data)
  );

  // SEQUENCER
  logic        enable;
  logic [12:0] start_fill;
  logic [11:0] depth;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [15:0] lock_threshold;

  logic [3:0]  lane_kp;
  logic [3:0]  lane_ki;
  logic [15:0] lane_lock_threshold;
  logic [15:0] seed_period;
  logic        pass_init;
  logic        forward_init;
  logic        backward;
  logic        shift;
  logic        step;
  logic        track;
  logic [3:0]  tap_sel;
  logic        boundary;
  logic [4:0]  boundary_j;

  logic        save;
  logic [4:0]  save_row;
  logic        restore;
  logic [2:0]  restore_track;
  logic [4:0]  restore_row;
  logic        handoff_valid;
  logic [5:0]  handoff_lag;

  logic [2:0]  state;
  logic        armed;
  logic [15:0] turnarounds;
  logic [7:0]  last_locked;
  logic [5:0]  last_lag;
  logic [15:0] last_n;
  logic [15:0] last_s;

  logic [7:0]      ecp_valid;
  logic [7:0][4:0] ecp_j;

  tre_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk                (clk),
    .clk_engine         (clk_engine),
    .rst_n              (core_rst_n),
    .srv_speed_ok       (srv_speed_ok),
    .srv_speed          (srv_speed),
    .enable             (enable),
    .start_fill         (start_fill),
    .depth              (depth),
    .kp                 (kp),
    .ki                 (ki),
    .lock_threshold     (lock_threshold),
    .accept             (accept),
    .accepted           (accepted[5:0]),
    .committed          (committed),
    .commit             (commit),
    .fill               (fill),
    .lane_clock_enable  (lane_clock_enable),
    .engine_gate_enable (engine_gate_enable),
    .lane_kp            (lane_kp),
    .lane_ki            (lane_ki),
    .lane_lock_threshold(lane_lock_threshold),
    .seed_period        (seed_period),
    .pass_init          (pass_init),
    .forward_init       (forward_init),
    .backward           (backward),
    .shift              (shift),
    .step               (step),
    .track              (track),
    .tap_sel            (tap_sel),
    .boundary           (boundary),
    .boundary_j         (boundary_j),
    .ecp_valid          (ecp_valid),
    .ecp_j              (ecp_j),
    .read               (read),
    .read_row           (read_row),
    .save               (save),
    .save_row           (save_row),
    .restore            (restore),
    .restore_track      (restore_track),
    .restore_row        (restore_row),
    .hnd_valid          (handoff_valid),
    .hnd_lag            (handoff_lag),
    .state              (state),
    .armed              (armed),
    .turnarounds        (turnarounds),
    .last_locked        (last_locked),
    .last_lag           (last_lag),
    .last_n             (last_n),
    .last_s             (last_s)
  );

  // CHECKPOINTS
  logic [7:0][63:0] snap_word;
  logic [7:0]       restore_load;
  logic [63:0]      restore_data;

  tre_ckpt u_ckpt (
    .clk             (clk),
    .clk_data        (clk_ckpt),
    .rst_n           (core_rst_n),
    .save            (save),
    .save_row        (save_row),
    .snap_word       (snap_word),
    .restore         (restore),
    .restore_track   (restore_track),
    .restore_row     (restore_row),
    .restore_load    (restore_load),
    .restore_data    (restore_data),
    .data_gate_enable(ckpt_gate_enable)
  );

  // LANES
  // Lane k serves tracks TRACKS * k to TRACKS * k + TRACKS - 1, and every bus below is in track order.
  logic [7:0]   replay_valid;
  logic [63:0]  replay_data;
  logic [127:0] handoff_phase;
  logic [127:0] handoff_freq;
  logic [7:0]   handoff_locked;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    tre_lane #(
      .LANE  (lane),
      .TRACKS(TRACKS)
    ) u_lane (
      .clk           (clk_lane[lane]),
      .rst_n         (core_rst_n),
      .kp            (lane_kp),
      .ki            (lane_ki),
      .lock_threshold(lane_lock_threshold),
      .seed_period   (seed_period),
      .pass_init     (pass_init),
      .forward_init  (forward_init),
      .backward      (backward),
      .shift         (shift),
      .step          (step),
      .track         (track),
      .tap_sel       (tap_sel),
      .boundary      (boundary),
      .boundary_j    (boundary_j),
      .row_load      (row_load),
      .row_parity    (row_parity),
      .row_data      (row_data[64*TRACKS*lane +: 64*TRACKS]),
      .restore_load  (restore_load[TRACKS*lane +: TRACKS]),
      .restore_data  (restore_data),
      .snap_word     (snap_word[TRACKS*lane +: TRACKS]),
      .ecp_valid     (ecp_valid[TRACKS*lane +: TRACKS]),
      .ecp_j         (ecp_j[TRACKS*lane +: TRACKS]),
      .rpl_valid     (replay_valid[TRACKS*lane +: TRACKS]),
      .rpl_sample    (replay_data[8*TRACKS*lane +: 8*TRACKS]),
      .hnd_phase     (handoff_phase[16*TRACKS*lane +: 16*TRACKS]),
      .hnd_freq      (handoff_freq[16*TRACKS*lane +: 16*TRACKS]),
      .hnd_locked    (handoff_locked[TRACKS*lane +: TRACKS])
    );
  end

  // OUTPUT REGISTERS
  tre_outreg #(
    .LANES(LANES)
  ) u_outreg (
    .clk_lane     (clk_lane),
    .rst_n        (core_rst_n),
    .rpl_valid_in (replay_valid),
    .rpl_data_in  (replay_data),
    .hnd_phase_in (handoff_phase),
    .hnd_freq_in  (handoff_freq),
    .hnd_locked_in(handoff_locked),
    .hnd_valid_in (handoff_valid),
    .hnd_lag_in   (handoff_lag),
    .rpl_valid    (rpl_valid),
    .rpl_data     (rpl_data),
    .hnd_valid    (hnd_valid),
    .hnd_locked   (hnd_locked),
    .hnd_lag      (hnd_lag),
    .hnd_phase    (hnd_phase),
    .hnd_freq     (hnd_freq)
  );

  // REGISTERS
  logic        req_level;
  logic        we_hold;
  logic [7:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        done_level;
  logic [31:0] rdata_hold;

  tre_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_reset_clk(port_reset_clk),
    .scan_en       (scan_en),
    .req_level     (req_level),
    .we_hold       (we_hold),
    .addr_hold     (addr_hold),
    .wdata_hold    (wdata_hold),
    .done_level    (done_level),
    .rdata_hold    (rdata_hold),
    .enable        (enable),
    .start_fill    (start_fill),
    .depth         (depth),
    .kp            (kp),
    .ki            (ki),
    .lock_threshold(lock_threshold),
    .state         (state),
    .armed         (armed),
    .turnarounds   (turnarounds),
    .last_locked   (last_locked),
    .last_lag      (last_lag),
    .last_n        (last_n),
    .last_s        (last_s),
    .fill          (fill),
    .write_pointer (write_pointer)
  );

  tre_regport u_regport (
    .reg_clk       (reg_clk),
    .rst_n         (port_rst_n),
    .core_reset_reg(core_reset_reg),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .req_level     (req_level),
    .we_hold       (we_hold),
    .addr_hold     (addr_hold),
    .wdata_hold    (wdata_hold),
    .done_level    (done_level),
    .rdata_hold    (rdata_hold)
  );

  // SCAN
  assign scan_out = '0;

endmodule
