// FEC block phase and owner decode. A read entry is a parity cycle when its
// index modulo B is at least B - G, worked out while the entry is read so that
// a new B and G apply from entry 0 of the superframe that swaps. Each entry is
// then decoded into the quarters that every channel owns, with parity entries
// counted as empty.
module sched_gap
  import rac_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [$clog2(SF_CYCLES):0]                     block_mask,
  input  logic [$clog2(SF_CYCLES):0]                     parity_start,
  input  logic [$clog2(SF_CYCLES)-1:0]                   read_addr,
  input  logic                                           entry_valid,
  input  logic [$clog2(SF_CYCLES)-1:0]                   entry_index,
  input  logic [QUARTERS*8-1:0]                          entry_data,
  output logic                                           decode_valid,
  output logic                                           decode_first,
  output logic                                           decode_last,
  output logic                                           decode_word_valid,
  output logic                                           decode_unknown,
  output logic [QUARTERS-1:0]                            decode_owned,
  output logic [QUARTERS-1:0][$clog2(CHANNELS)-1:0]      decode_owner,
  output logic [CHANNELS-1:0][$clog2(QUARTERS+1)-1:0]    decode_count
);

  localparam int ADDR_BITS = $clog2(SF_CYCLES);
  localparam int OWNER_BITS = $clog2(CHANNELS);
  localparam int COUNT_BITS = $clog2(QUARTERS + 1);

  logic [ADDR_BITS:0]   phase;
  logic [1:0]           parity_cycle;
  logic                 entry_live;
  logic [QUARTERS-1:0]  channel;
  logic [QUARTERS-1:0]  owned;
  logic [QUARTERS-1:0]  overhead;
  logic [QUARTERS-1:0]  known;
  logic [QUARTERS-1:0][OWNER_BITS-1:0] owner;
  logic [CHANNELS-1:0][COUNT_BITS-1:0] count;

  // Parity phase of the entry being read
  assign phase = {1'b0, read_addr} & block_mask;

  always_ff @(posedge clk) begin
    parity_cycle[0] <= phase >= parity_start;
    parity_cycle[1] <= parity_cycle[0];
  end

  // Owner classes
  assign entry_live = entry_valid && !parity_cycle[1];

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      owner[q] = entry_data[8*q +: OWNER_BITS];
      channel[q] = entry_data[8*q+OWNER_BITS +: 8-OWNER_BITS] == '0;
      owned[q] = entry_live && channel[q];
      overhead[q] = entry_data[8*q +: 8] == OWNER_OVERHEAD;
      known[q] = channel[q] || overhead[q] || entry_data[8*q +: 8] == OWNER_IDLE;
    end
  end

  // Quarters per channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      count[c] = '0;
      for (int q = 0; q < QUARTERS; q++) begin
        count[c] = count[c] + COUNT_BITS'(owned[q] && owner[q] == OWNER_BITS'(c));
      end
    end
  end

  // Decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_first <= 1'b0;
      decode_last <= 1'b0;
      decode_word_valid <= 1'b0;
      decode_unknown <= 1'b0;
      decode_owned <= '0;
      decode_count <= '0;
    end else begin
      decode_valid <= entry_valid;
      decode_first <= entry_valid && entry_index == '0;
      decode_last <= entry_valid && entry_index == '1;
      decode_word_valid <= entry_live && (channel != '0 || overhead != '0);
      decode_unknown <= entry_live && known != '1;
      decode_owned <= owned;
      decode_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    decode_owner <= owner;
  end

endmodule
