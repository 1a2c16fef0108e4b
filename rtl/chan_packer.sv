// Compaction of accepted lanes into full rows
//
// Lanes are written in arrival order into a ring of two rows, each valid lane at the write
// pointer plus its rank among this cycle's valid lanes. The pointer moves only by the accepted
// lanes, so a lane that did not count is overwritten before its row is complete. A row that
// fills is pushed from its half of the ring in the next cycle, which keeps the credit check
// and the row boundary off the lane data path.
module chan_packer
  import rac_pkg::*;
#(
  localparam int HELD_BITS = $clog2(LANES),
  localparam int LANE_COUNT_BITS = $clog2(LANES + 1),
  localparam int POSITION_BITS = $clog2(2 * LANES)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [LANES-1:0]           lane_valid,
  input  logic [LANE_COUNT_BITS-1:0] lane_count,
  input  logic [WORD_BITS-1:0]       lane_data,
  output logic                       push,
  output logic [WORD_BITS-1:0]       push_row
);

  localparam int RING = 2 * LANES;

  logic [RING-1:0] write_select;
  logic [HELD_BITS-1:0] held_count;
  logic row_half;
  logic push_half;
  logic [HELD_BITS-1:0] rank [LANES];
  logic [RING-1:0][LANES-1:0] lands;
  logic [POSITION_BITS-1:0] total;
  logic row_full;
  logic [LANE_BITS-1:0] landing [RING];
  logic [LANE_BITS-1:0] ring [RING];

  // Rank of each valid lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + HELD_BITS'(lane_valid[j]);
      end
    end
  end

  // Ring slot of each valid lane
  always_comb begin
    for (int s = 0; s < RING; s++) begin
      for (int i = 0; i < LANES; i++) begin
        lands[s][i] = 1'b0;
        for (int r = 0; r <= i; r++) begin
          lands[s][i] |= lane_valid[i] && rank[i] == HELD_BITS'(r) && write_select[(s + RING - r) % RING];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < RING; s++) begin
      landing[s] = '0;
      for (int i = 0; i < LANES; i++) begin
        landing[s] |= {LANE_BITS{lands[s][i]}} & lane_data[i*LANE_BITS +: LANE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RING; s++) begin
      if (lands[s] != '0) begin
        ring[s] <= landing[s];
      end
    end
  end

  // Pointer and row boundary
  assign total = POSITION_BITS'(held_count) + POSITION_BITS'(lane_count);
  assign row_full = total >= POSITION_BITS'(LANES);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= RING'(1);
      held_count <= '0;
      row_half <= 1'b0;
      push <= 1'b0;
    end else begin
      write_select <= (write_select << lane_count) | (write_select >> (RING - int'(lane_count)));
      push <= row_full;
      if (row_full) begin
        held_count <= HELD_BITS'(total - POSITION_BITS'(LANES));
        row_half <= !row_half;
      end else begin
        held_count <= HELD_BITS'(total);
      end
    end
  end

  always_ff @(posedge clk) begin
    push_half <= row_half;
  end

  // Row out of its half of the ring
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      push_row[i*LANE_BITS +: LANE_BITS] = push_half ? ring[i+LANES] : ring[i];
    end
  end

endmodule
