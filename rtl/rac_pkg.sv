// Shared sizes and codes of the rate-adaptation controller
package rac_pkg;

  // Byte slots per 320-bit word (legal 8, 10, 20 or 40)
  localparam int SLOTS = 40;
  localparam int WORD_BYTES = 40;
  localparam int SLOT_BYTES = WORD_BYTES / SLOTS;
  localparam int SLOT_BITS = SLOT_BYTES * 8;

  // Word and line sizes
  localparam int WORD_BITS = 320;
  localparam int LANES = 5;
  localparam int LANE_BITS = 64;
  localparam int QUARTERS = 4;
  localparam int LINE_BITS = QUARTERS * WORD_BITS;
  localparam int CHANNELS = 4;

  // Superframe and calendar
  localparam int SF_CYCLES = 256;
  localparam int MAX_WORDS = 240;
  localparam int C_BITS = 14;
  localparam int N_BITS = 8;

  // Calendar owner codes, one byte a quarter
  localparam logic [7:0] OWNER_OVERHEAD = 8'hFE;
  localparam logic [7:0] OWNER_IDLE = 8'hFF;

  // Stuff byte for slots without data
  localparam logic [7:0] STUFF_BYTE = 8'h55;

  // Credit pool of one channel, in 64-bit words
  localparam int CREDITS = 80;
  localparam int FIFO_ROWS = 16;

  // Scan chains in each partition
  localparam int SCAN_CHAINS = 8;

endpackage
