// Choiseul-ACQ shared sizes, formats and schedule constants
package acq_pkg;

  // engine size
  localparam int LANES = 64;
  localparam int GROUPS = LANES / 8;
  localparam int BANKS = 8;
  localparam int SLOTS = 24;
  localparam int SEGMENT = 24;
  localparam int FRAME_CYCLES = SLOTS * SEGMENT;
  localparam int SEARCHES = 32;

  // number formats
  localparam int SAMPLE_W = 4;
  localparam int WIPE_W = 8;
  localparam int SEG_W = 13;
  localparam int COH_W = 16;
  localparam int NC_W = 32;
  localparam int PHASE_W = 13;

  // code periods in half-chips
  localparam int PERIOD_CA = 2046;
  localparam int PERIOD_E1 = 8184;
  localparam int PERIOD_B1 = 4092;

  // systems
  localparam logic [1:0] SYS_CA = 2'd0;
  localparam logic [1:0] SYS_E1 = 2'd1;
  localparam logic [1:0] SYS_B1 = 2'd2;

  // generator start states, stage 1 in bit 0
  localparam logic [10:0] G1_INIT_CA = 11'h3FF;
  localparam logic [10:0] G1_INIT_B1 = 11'b01010101010;

  // context word A: running state, rewritten by the bank at each slot end
  localparam int A_CARRIER_PHASE = 0;
  localparam int A_CODE_PHASE = 32;
  localparam int A_POSITION = 64;
  localparam int A_G1 = 77;
  localparam int A_G2 = 88;
  localparam int A_DWELL_POSITION = 99;
  localparam int A_WINDOW = 128;

  // context word B: static set-up, written only by loads
  localparam int B_CARRIER_RATE = 0;
  localparam int B_CODE_RATE = 32;
  localparam int B_SYSTEM = 64;
  localparam int B_G2_START = 66;
  localparam int B_CODE_SLOT = 77;
  localparam int B_SEARCH = 80;
  localparam int B_MEMBER = 85;

  // report word
  localparam int R_FLAGS = 0;
  localparam int R_SEARCH = 6;
  localparam int R_SLOT = 11;
  localparam int R_BANK = 16;
  localparam int R_PHASE = 19;
  localparam int R_PEAK = 32;
  localparam int R_NOISE = 64;
  localparam int R_EPOCH = 96;

  // bank schedule, in frame cycles at the bank's ports
  localparam int FRAME_LEAD = 20;
  localparam int CONTROL_SAMPLE = 10;
  localparam int CONTROL_HOLD = 4;
  localparam int LOAD_GAP = 8;
  localparam int WRITEBACK_DONE = 16;
  localparam int TAIL_CYCLES = 96;

endpackage
