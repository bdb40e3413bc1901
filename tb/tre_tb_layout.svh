// Layout of the generated case files and the register map, as the top-level testbench sees them.
// PLAN WORDS
localparam int PLAN_TURNS = 0;
localparam int PLAN_CANDIDATES = 1;
localparam int PLAN_SEGMENTS = 2;
localparam int PLAN_TRACKS = 3;
localparam int PLAN_FILLERS = 4;
localparam int PLAN_SLOT_SEED = 5;
localparam int PLAN_LANES = 6;
localparam int PLAN_START_HOLD = 7;

localparam int SEGMENT_AT = 16;
localparam int SEGMENT_WORDS = 2;
localparam int MAX_SEGMENTS = 8;

localparam int TURN_AT = SEGMENT_AT + SEGMENT_WORDS * MAX_SEGMENTS;
localparam int TURN_WORDS = 16;
localparam int MAX_TURNS = 24;
localparam int TURN_SEGMENT = 0;
localparam int TURN_RISE = 1;
localparam int TURN_SPEED = 2;
localparam int TURN_START_FILL = 3;
localparam int TURN_DEPTH = 4;
localparam int TURN_GAIN = 5;
localparam int TURN_THRESHOLD = 6;
localparam int TURN_FIRST_N = 7;
localparam int TURN_CANDIDATES = 8;

localparam int CAND_AT = TURN_AT + TURN_WORDS * MAX_TURNS;
localparam int CAND_WORDS = 40;
localparam int MAX_CANDIDATES = 4;
localparam int CAND_N = 0;
localparam int CAND_LOCKED = 1;
localparam int CAND_START = 2;
localparam int CAND_LAST_LOW = 3;
localparam int CAND_LAST_COUNT = 4;
localparam int CAND_HANDOFF = 5;
localparam int CAND_DEEPEST = 6;
localparam int CAND_BASE0 = 7;
localparam int CAND_REPLAY = 8;
localparam int CAND_REPLAY_COUNT = 16;
localparam int CAND_RESTORE = 24;
localparam int CAND_SHORTEST = 32;
localparam int CAND_LONGEST = 33;
localparam int CAND_LAST_BOUNDARY = 34;

localparam int PLAN_SIZE = CAND_AT + CAND_WORDS * MAX_CANDIDATES * MAX_TURNS;
localparam int SAMPLE_SIZE = 65536;
localparam int REPLAY_SIZE = 1048576;
localparam int HANDOFF_SIZE = 262144;

// REGISTER MAP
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

localparam logic [23:0] ID_CODE = 24'h545201;
localparam int HANDOFF_LAG_MAX = 24;
