// Shared sizes, register map and state codes of the turnaround reacquisition engine.
package tre_pkg;

  // RING AND PASS LIMITS
  localparam int RING_DEPTH = 4096;
  localparam int GUARD = 128;
  localparam int CKPT_INTERVAL = 128;

  // SEQUENCER STATES
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_BACKWARD = 3'd1;
  localparam logic [2:0] ST_SEEK = 3'd2;
  localparam logic [2:0] ST_FORWARD = 3'd3;
  localparam logic [2:0] ST_HANDOFF = 3'd4;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_START_FILL = 8'h02;
  localparam logic [7:0] ADDR_DEPTH = 8'h03;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h04;
  localparam logic [7:0] ADDR_LOCK_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_LAST_RESULT = 8'h07;
  localparam logic [7:0] ADDR_FILL = 8'h08;
  localparam logic [7:0] ADDR_LAST_SPAN = 8'h09;
  localparam logic [7:0] ADDR_ECO_FLAG = 8'h0A;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0B;

  // REGISTER RESET VALUES
  localparam logic [23:0] ID_CODE = 24'h545201;
  localparam logic [12:0] START_FILL_RESET = 13'd512;
  localparam logic [11:0] DEPTH_RESET = 12'd2816;
  localparam logic [3:0] KP_RESET = 4'd4;
  localparam logic [3:0] KI_RESET = 4'd10;
  localparam logic [15:0] LOCK_THRESHOLD_RESET = 16'h1000;

  // LOOP FORMATS
  localparam logic [15:0] PERIOD_MIN = 16'h8000;
  localparam logic [15:0] PERIOD_MAX = 16'hFFFF;

endpackage
