// Tuberose-OTR shared sizes, formats and codes
package tuberose_pkg;

  // Channel groups and lanes
  localparam int LANES = 4;
  localparam int GROUPS = 4;
  localparam int GROUP_CHANNELS = 8;
  localparam int CHANNELS = GROUPS * GROUP_CHANNELS;
  localparam int PASSES = GROUP_CHANNELS / LANES;
  localparam int TAPS = 128;
  localparam int FREE_CYCLES = 8;
  localparam int INSTANT_CYCLES = PASSES * TAPS + FREE_CYCLES;

  // Number formats
  localparam int SAMPLE_WIDTH = 24;
  localparam int HALF_WIDTH = 12;
  localparam int COEF_WIDTH = 18;
  localparam int STORED_COEF_WIDTH = 16;
  localparam int FRACTION_WIDTH = 10;
  localparam int PHASE_WIDTH = 6;
  localparam int ROW_WIDTH = 9;
  localparam int WIDE_ROW_WIDTH = 20;
  localparam int TIME_WIDTH = 48;
  localparam int FRAME_BITS = 6;
  localparam int STAGE_WIDTH = 3;
  localparam int MAX_STAGES = 6;

  // Memories
  localparam int BANK_ADDR_WIDTH = 10;
  localparam int RING_ADDR_WIDTH = 10;
  localparam int STATE_ADDR_WIDTH = 8;
  localparam int WORD_WIDTH = 64;

  // Instant queue
  localparam int QUEUE_DEPTH = 128;
  localparam int SETTLED_ROWS = 128;
  localparam int WINDOW_LEAD = 64;

  // Result port of a copy: valid and two serial bits
  localparam int RESULT_BITS = GROUP_CHANNELS * SAMPLE_WIDTH;
  localparam int RESULT_CYCLES = RESULT_BITS / 2;

  // Host link
  localparam int HOST_FIFO_DEPTH = 16;

  // Host packet opcodes (upper nibble of the first byte)
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COEF_LOAD = 4'h3;
  localparam logic [3:0] OP_COEF_READ = 4'h4;

  // Register addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STAGES = 8'h01;
  localparam logic [7:0] REG_SPACING = 8'h02;
  localparam logic [7:0] REG_TACH_SELECT = 8'h03;
  localparam logic [7:0] REG_PULSES = 8'h04;
  localparam logic [7:0] REG_ADC_LATENCY = 8'h05;
  localparam logic [7:0] REG_TACH_TIMEOUT = 8'h06;
  localparam logic [7:0] REG_SLOPE_FLOOR = 8'h07;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_DROPPED = 8'h11;
  localparam logic [7:0] REG_FRAMES = 8'h12;
  localparam logic [7:0] REG_INSTANTS = 8'h13;
  localparam logic [7:0] REG_ID = 8'h1F;

  // TX word headers (upper nibble)
  localparam logic [3:0] TX_RESULT_HEADER = 4'hA;
  localparam logic [3:0] TX_READ_HEADER = 4'hC;

  localparam logic [31:0] CHIP_ID = 32'h7B0E_0001;

endpackage
