`timescale 1ns/1ps
// Constants, run state and reference functions of the testbench
package rac_tb_pkg;

  localparam int SLOTS = rac_pkg::SLOTS;
  localparam int SLOT_BYTES = rac_pkg::SLOT_BYTES;
  localparam int POOL = rac_pkg::CREDITS;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_FEC = 12'h014;
  localparam logic [11:0] ADDR_CHAN_CFG = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h080;
  localparam logic [11:0] ADDR_UNDERRUN_COUNT = 12'h090;
  localparam logic [11:0] ADDR_LATE_COUNT = 12'h0A0;
  localparam logic [11:0] ADDR_N_MISMATCH_COUNT = 12'h0B0;
  localparam logic [11:0] ADDR_CAL_RULE_COUNT = 12'h0C0;
  localparam logic [11:0] ADDR_SLIP_COUNT = 12'h0C4;
  localparam logic [11:0] ADDR_FILL = 12'h0D0;
  localparam logic [11:0] ADDR_CALENDAR = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5241_4301;
  localparam logic [31:0] CASE_TAG = 32'h5241_4331;

  // STATUS bits
  localparam int ST_COMMIT_PENDING = 0;
  localparam int ST_MAIN_RESET = 1;
  localparam int ST_LOCKED = 2;
  localparam int ST_SLIP = 3;
  localparam int ST_HOLD = 4;
  localparam int ST_CAL_COMPLETE = 5;
  localparam int ST_CAL_SELECT = 6;

  // IRQ bits
  localparam int IRQ_DROP = 0;
  localparam int IRQ_UNDERRUN = 1;
  localparam int IRQ_LATE = 2;
  localparam int IRQ_RULE = 3;
  localparam int IRQ_N_MISMATCH = 4;
  localparam int IRQ_SLIP = 5;

  // Loop bounds of the per-cycle checks, held in variables so that Verilator keeps the
  // loops instead of unrolling them into a very long build
  int slot_count = SLOTS;
  int slot_bytes = SLOT_BYTES;
  int quarter_count = rac_pkg::QUARTERS;
  int channel_count = rac_pkg::CHANNELS;
  int word_bytes = rac_pkg::WORD_BITS / 8;
  int line_bytes = rac_pkg::LINE_BITS / 8;
  int byte_bits = 8;

  // Run state
  longint cycle;
  int errors;
  int printed_errors;
  int error_limit = 60;
  string run_name = "";

  function automatic void fail(string message);
    errors++;
    printed_errors++;
    $display("ERROR run=%s cycle=%0d: %s", run_name, cycle, message);
    if (printed_errors >= error_limit) begin
      $display("BENCH FAIL run=%s: stopped after %0d errors", run_name, errors);
      $finish;
    end
  endfunction

  // String choice without the padding that a ternary of literals gets
  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void note(string message);
    $display("note run=%s cycle=%0d: %s", run_name, cycle, message);
  endfunction

  // Client byte stream
  function automatic logic [31:0] stream_word(int channel, longint index);
    logic [31:0] j;
    j = index[31:0];
    return j * 32'h9E37_79B1 + 32'(channel) * 32'h7F4A_7C15 + 32'h0123_4567;
  endfunction

  function automatic logic [7:0] stream_byte(int channel, longint index);
    logic [31:0] value;
    value = stream_word(channel, index >> 2);
    return value[8 * int'(index & 3) +: 8];
  endfunction

  function automatic logic [63:0] stream_lane(int channel, longint lane_index);
    return {stream_word(channel, 2 * lane_index + 1), stream_word(channel, 2 * lane_index)};
  endfunction

  // Sigma-delta slot pattern
  function automatic bit data_slot(int c, int n, longint j);
    longint total;
    if (n == 0) return 0;
    total = longint'(n) * SLOTS;
    return ((j + 1) * c / total) - (j * c / total) == 1;
  endfunction

  function automatic int data_bytes_of_word(int c, int n, int word);
    int count;
    count = 0;
    for (int slot = 0; slot < slot_count; slot++)
      if (data_slot(c, n, longint'(word) * SLOTS + slot)) count += SLOT_BYTES;
    return count;
  endfunction

  // Data slots and quarters that carry a client of a given rate at the design's clock
  function automatic int rate_slots(int gbps);
    return int'($ceil(real'(gbps) * 256.0 * 0.6779 / (8.0 * SLOT_BYTES)));
  endfunction

  function automatic int quarters_for(int slots);
    return (slots + SLOTS - 1) / SLOTS;
  endfunction

  // CRC-32 of IEEE 802.3
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < byte_bits; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] line_crc(logic [rac_pkg::LINE_BITS-1:0] data, logic valid);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < line_bytes; b++) crc = crc_byte(crc, data[8 * b +: 8]);
    crc = crc_byte(crc, {7'd0, valid});
    return crc ^ 32'hFFFF_FFFF;
  endfunction

endpackage
