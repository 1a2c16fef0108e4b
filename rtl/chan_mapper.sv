// Placement of the channel's byte stream into the slots of mapped words
//
// We issue the next word of the slot pattern once the FIFO holds all of its data slots. The
// two rows at the read pointer are rotated to the slot offset and expanded so that every data
// slot takes the next stream slot, and the word is written three cycles after its issue.
// The FIFO frees a row only after every slot in it is written, so the words that a window
// close throws away are cut again from the same rows at the start of the next superframe.
module chan_mapper
  import rac_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(SLOTS + 1),
  localparam int OFFSET_BITS = $clog2(SLOTS),
  localparam int SPAN_BITS = $clog2(2 * SLOTS),
  localparam int ROW_COUNT_BITS = $clog2(FIFO_ROWS + 1),
  localparam int ADDRESS_BITS = $clog2(SF_CYCLES),
  localparam int COARSE_BITS = 1,
  localparam int FINE_BITS = OFFSET_BITS - COARSE_BITS,
  localparam int FETCH_SLOTS = SLOTS + 2**FINE_BITS - 1,
  localparam int LATE_BITS = 2,
  localparam int MIDDLE_BITS = FINE_BITS - LATE_BITS,
  localparam int CUT_SLOTS = SLOTS + 2**LATE_BITS - 1
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             enable,
  input  logic                             restart,
  input  logic                             head_valid,
  input  logic [SLOTS-1:0]                 head_data,
  input  logic [SLOTS-1:0][COUNT_BITS-1:0] head_before,
  input  logic [COUNT_BITS-1:0]            head_count,
  input  logic [COUNT_BITS-1:0]            head_room,
  output logic                             take,
  input  logic [2*WORD_BITS-1:0]           window,
  input  logic [ROW_COUNT_BITS-1:0]        rows_ready,
  output logic                             advance,
  output logic                             retire,
  output logic                             rewind,
  output logic                             write_valid,
  output logic [ADDRESS_BITS-1:0]          write_address,
  output logic [WORD_BITS-1:0]             write_data,
  input  logic                             write_accept
);

  localparam logic [SLOT_BITS-1:0] STUFF_SLOT = {SLOT_BYTES{STUFF_BYTE}};

  logic [OFFSET_BITS-1:0] offset;
  logic [OFFSET_BITS-1:0] committed_offset;
  logic [ADDRESS_BITS-1:0] word;
  logic [SPAN_BITS-1:0] span;
  logic crosses;
  logic spills;
  logic enough;
  logic [OFFSET_BITS-1:0] offset_after;

  logic [2*WORD_BITS-1:0] coarse_level [COARSE_BITS+1];
  logic fetch_valid;
  logic [FETCH_SLOTS*SLOT_BITS-1:0] fetch_window;
  logic [FINE_BITS-1:0] fetch_fine;
  logic [SLOTS-1:0] fetch_data;
  logic [SLOTS-1:0][COUNT_BITS-1:0] fetch_before;
  logic [ADDRESS_BITS-1:0] fetch_address;
  logic [OFFSET_BITS-1:0] fetch_offset_after;
  logic fetch_crosses;

  logic [FETCH_SLOTS*SLOT_BITS-1:0] fine_level [MIDDLE_BITS+1];
  logic cut_valid;
  logic [CUT_SLOTS*SLOT_BITS-1:0] cut_word;
  logic [SLOTS-1:0] cut_data;
  logic [ADDRESS_BITS-1:0] cut_address;
  logic [OFFSET_BITS-1:0] cut_offset;
  logic cut_crosses;
  logic [SLOT_BITS-1:0] cut_slot [CUT_SLOTS];
  logic [WORD_BITS-1:0] expanded;

  logic [OFFSET_BITS-1:0] write_offset;
  logic write_crosses;

  // Issue. The word leaves its first row when the offset reaches the word's free room, and it
  // needs the second row only past that point. Both compares need no adder ahead of take.
  assign span = SPAN_BITS'(offset) + SPAN_BITS'(head_count);
  assign crosses = COUNT_BITS'(offset) >= head_room;
  assign spills = COUNT_BITS'(offset) > head_room;
  assign offset_after = crosses ? OFFSET_BITS'(span - SPAN_BITS'(SLOTS)) : OFFSET_BITS'(span);

  always_comb begin
    if (head_count == '0) begin
      enough = 1'b1;
    end else if (spills) begin
      enough = rows_ready >= ROW_COUNT_BITS'(2);
    end else begin
      enough = rows_ready != '0;
    end
  end

  assign take = enable && !restart && head_valid && enough;
  assign advance = take && crosses;
  assign rewind = restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= '0;
      word <= '0;
    end else if (restart) begin
      offset <= committed_offset;
      word <= '0;
    end else if (take) begin
      offset <= offset_after;
      word <= word + ADDRESS_BITS'(1);
    end
  end

  // Row fetch and the coarse part of the rotation
  assign coarse_level[0] = window;

  for (genvar b = 0; b < COARSE_BITS; b++) begin : g_coarse
    localparam int BIT = OFFSET_BITS - 1 - b;

    assign coarse_level[b+1] = offset[BIT] ? coarse_level[b] >> ((1 << BIT) * SLOT_BITS) : coarse_level[b];
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    fetch_window <= coarse_level[COARSE_BITS][FETCH_SLOTS*SLOT_BITS-1:0];
    fetch_fine <= offset[FINE_BITS-1:0];
    fetch_data <= head_data;
    fetch_before <= head_before;
    fetch_address <= word;
    fetch_offset_after <= offset_after;
    fetch_crosses <= crosses;
  end

  // Middle part of the rotation. The last two offset bits are left to the expansion selects.
  assign fine_level[0] = fetch_window;

  for (genvar b = 0; b < MIDDLE_BITS; b++) begin : g_fine
    localparam int BIT = FINE_BITS - 1 - b;

    assign fine_level[b+1] = fetch_fine[BIT] ? fine_level[b] >> ((1 << BIT) * SLOT_BITS) : fine_level[b];
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    cut_word <= fine_level[MIDDLE_BITS][CUT_SLOTS*SLOT_BITS-1:0];
    cut_data <= fetch_data;
    cut_address <= fetch_address;
    cut_offset <= fetch_offset_after;
    cut_crosses <= fetch_crosses;
  end

  // Expansion into the data slots. Data slot k takes cut slot i = before[k] plus the last two
  // offset bits, which is decoded a stage early so that every select drives one slot and the
  // expansion is a plain AND-OR.
  for (genvar i = 0; i < CUT_SLOTS; i++) begin : g_cut_slot
    assign cut_slot[i] = cut_word[i*SLOT_BITS +: SLOT_BITS];
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_expand
    localparam int CHOICES = k + 2**LATE_BITS;

    logic [COUNT_BITS:0] source;
    logic [CHOICES-1:0] pick;
    logic [SLOT_BITS-1:0] slot;

    assign source = fetch_before[k] + (COUNT_BITS + 1)'(fetch_fine[LATE_BITS-1:0]);

    always_ff @(posedge clk) begin
      for (int i = 0; i < CHOICES; i++) begin
        pick[i] <= fetch_data[k] && source == (COUNT_BITS + 1)'(i);
      end
    end

    always_comb begin
      slot = cut_data[k] ? '0 : STUFF_SLOT;
      for (int i = 0; i < CHOICES; i++) begin
        slot |= {SLOT_BITS{pick[i]}} & cut_slot[i];
      end
    end

    assign expanded[k*SLOT_BITS +: SLOT_BITS] = slot;
  end

  // Buffer write
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= expanded;
    write_address <= cut_address;
    write_offset <= cut_offset;
    write_crosses <= cut_crosses;
  end

  // Commit of written slots
  assign retire = write_accept && write_crosses;

  always_ff @(posedge clk) begin
    if (reset) begin
      committed_offset <= '0;
    end else if (write_accept) begin
      committed_offset <= write_offset;
    end
  end

  // The checks wait for eight cycles of reset, because the state before the first
  // reset is random, and so are the reset stations that lead here
  logic [3:0] reset_cycles = '0;
  always @(posedge clk)
    if (!reset_cycles[3]) reset_cycles <= reset === 1'b1 ? reset_cycles + 4'd1 : 4'd0;

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) !write_accept || write_valid);

endmodule
