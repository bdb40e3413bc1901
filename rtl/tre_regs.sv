// Register file on clk, reached through the register port.
module tre_regs
  import tre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset_clk,   // port reset seen on clk, high while the port is in reset
  input  logic        scan_en,

  input  logic        req_level,
  input  logic        we_hold,
  input  logic [7:0]  addr_hold,
  input  logic [31:0] wdata_hold,
  output logic        done_level,
  output logic [31:0] rdata_hold,

  output logic        enable,
  output logic [12:0] start_fill,
  output logic [11:0] depth,
  output logic [3:0]  kp,
  output logic [3:0]  ki,
  output logic [15:0] lock_threshold,

  input  logic [2:0]  state,
  input  logic        armed,
  input  logic [15:0] turnarounds,
  input  logic [7:0]  last_locked,
  input  logic [5:0]  last_lag,
  input  logic [15:0] last_n,
  input  logic [15:0] last_s,
  input  logic [12:0] fill,
  input  logic [11:0] write_pointer
);

  localparam logic [7:0] LANE_COUNT = 8'(LANES);

  logic        request_sync;
  logic        request_previous;
  logic        access;
  logic        write_access;
  logic        read_access;
  logic        write_ctrl;
  logic        write_start_fill;
  logic        write_depth;
  logic        write_loop_gain;
  logic        write_lock_threshold;
  logic        write_scratch;
  logic        in_reset;
  logic        clk_start_fill;
  logic        clk_depth;
  logic        clk_loop_gain;
  logic        clk_lock_threshold;
  logic        clk_scratch;
  logic        clk_read_data;
  logic [31:0] scratch;
  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER
  tre_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_level),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_sync;
    end
  end

  // The port reset blocks a request edge instead of clearing the edge detector, so that a request level still in
  // the synchronizer when the port reset ends is not taken as a new access.
  assign access = request_sync && !request_previous && !port_reset_clk;
  assign write_access = access && we_hold;
  assign read_access = access && !we_hold;

  // WRITE STROBES
  // Every gate is also open while the core is in reset. A simulation whose reset synchronizer starts low makes no
  // reset edge, and the gated flops then take their reset values only from a clock edge.
  assign in_reset = !rst_n;
  assign write_ctrl = write_access && addr_hold == ADDR_CTRL;
  assign write_start_fill = write_access && addr_hold == ADDR_START_FILL;
  assign write_depth = write_access && addr_hold == ADDR_DEPTH;
  assign write_loop_gain = write_access && addr_hold == ADDR_LOOP_GAIN;
  assign write_lock_threshold = write_access && addr_hold == ADDR_LOCK_THRESHOLD;
  assign write_scratch = write_access && addr_hold == ADDR_SCRATCH;

  // DONE LEVEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_level <= 1'b0;
    end else if (port_reset_clk) begin
      done_level <= 1'b0;
    end else if (access) begin
      done_level <= 1'b1;
    end else if (!request_sync) begin
      done_level <= 1'b0;
    end
  end

  // CONTROL
  // A single flop does not pay for a clock gate, so ENABLE keeps a plain load enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (write_ctrl) begin
      enable <= wdata_hold[0];
    end
  end

  // START FILL
  tre_icg u_icg_start_fill (
    .clk        (clk),
    .enable     (write_start_fill || in_reset),
    .test_enable(scan_en),
    .gated_clk  (clk_start_fill)
  );

  always_ff @(posedge clk_start_fill or negedge rst_n) begin
    if (!rst_n) begin
      start_fill <= START_FILL_RESET;
    end else begin
      start_fill <= wdata_hold[12:0];
    end
  end

  // DEPTH
  tre_icg u_icg_depth (
    .clk        (clk),
    .enable     (write_depth || in_reset),
    .test_enable(scan_en),
    .gated_clk  (clk_depth)
  );

  always_ff @(posedge clk_depth or negedge rst_n) begin
    if (!rst_n) begin
      depth <= DEPTH_RESET;
    end else begin
      depth <= wdata_hold[11:0];
    end
  end

  // LOOP GAIN
  tre_icg u_icg_loop_gain (
    .clk        (clk),
    .enable     (write_loop_gain || in_reset),
    .test_enable(scan_en),
    .gated_clk  (clk_loop_gain)
  );

  always_ff @(posedge clk_loop_gain or negedge rst_n) begin
    if (!rst_n) begin
      kp <= KP_RESET;
      ki <= KI_RESET;
    end else begin
      kp <= wdata_hold[3:0];
      ki <= wdata_hold[11:8];
    end
  end

  // LOCK THRESHOLD
  tre_icg u_icg_lock_threshold (
    .clk        (clk),
    .enable     (write_lock_threshold || in_reset),
    .test_enable(scan_en),
    .gated_clk  (clk_lock_threshold)
  );

  always_ff @(posedge clk_lock_threshold or negedge rst_n) begin
    if (!rst_n) begin
      lock_threshold <= LOCK_THRESHOLD_RESET;
    end else begin
      lock_threshold <= wdata_hold[15:0];
    end
  end

  // SCRATCH
  tre_icg u_icg_scratch (
    .clk        (clk),
    .enable     (write_scratch || in_reset),
    .test_enable(scan_en),
    .gated_clk  (clk_scratch)
  );

  always_ff @(posedge clk_scratch or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= wdata_hold;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (addr_hold)
      ADDR_ID: read_value = {ID_CODE, LANE_COUNT};
      ADDR_CTRL: read_value = {31'd0, enable};
      ADDR_START_FILL: read_value = {19'd0, start_fill};
      ADDR_DEPTH: read_value = {20'd0, depth};
      ADDR_LOOP_GAIN: read_value = {20'd0, ki, 4'd0, kp};
      ADDR_LOCK_THRESHOLD: read_value = {16'd0, lock_threshold};
      ADDR_STATUS: read_value = {turnarounds, 11'd0, armed, 1'b0, state};
      ADDR_LAST_RESULT: read_value = {18'd0, last_lag, last_locked};
      ADDR_FILL: read_value = {4'd0, write_pointer, 3'd0, fill};
      ADDR_LAST_SPAN: read_value = {last_s, last_n};
      ADDR_ECO_FLAG: read_value = '0;
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  // READ DATA HOLD
  // The read data has no reset. A core reset that lands after an access but before the port has loaded its result
  // must not replace that result with zeros.
  tre_icg u_icg_read_data (
    .clk        (clk),
    .enable     (read_access),
    .test_enable(scan_en),
    .gated_clk  (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    rdata_hold <= read_value;
  end

endmodule
