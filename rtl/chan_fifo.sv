// Row FIFO between the packer and the mapper
//
// Each row sits behind its own clock gate, so a row is written only when the write pointer
// points at it and needs no hold multiplexer. The mapper reads ahead of the oldest row: the read
// pointer moves as words are cut, the commit pointer as they are written, and a rewind puts
// the read pointer back on the commit pointer.
module chan_fifo
  import rac_pkg::*;
#(
  localparam int ROW_COUNT_BITS = $clog2(FIFO_ROWS + 1)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      push,
  input  logic [WORD_BITS-1:0]      push_row,
  input  logic                      advance,
  input  logic                      retire,
  input  logic                      rewind,
  output logic [2*WORD_BITS-1:0]    window,
  output logic [ROW_COUNT_BITS-1:0] rows_ready,
  output logic [ROW_COUNT_BITS-1:0] fill
);

  logic [FIFO_ROWS-1:0] write_select;
  logic [FIFO_ROWS-1:0] read_select;
  logic [FIFO_ROWS-1:0] commit_select;
  logic [FIFO_ROWS-1:0] commit_select_next;
  logic [ROW_COUNT_BITS-1:0] fill_next;

  logic [FIFO_ROWS-1:0] row_clock;
  logic [WORD_BITS-1:0] row [FIFO_ROWS];

  // Row storage
  for (genvar r = 0; r < FIFO_ROWS; r++) begin : g_row
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_select[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clock[r])
    );

    logic [WORD_BITS-1:0] data;

    always_ff @(posedge row_clock[r]) begin
      data <= push_row;
    end

    assign row[r] = data;
  end

  // Read port, the row at the read pointer and the one after it
  always_comb begin
    window = '0;
    for (int r = 0; r < FIFO_ROWS; r++) begin
      window[WORD_BITS-1:0] |= {WORD_BITS{read_select[r]}} & row[r];
      window[2*WORD_BITS-1:WORD_BITS] |= {WORD_BITS{read_select[(r+FIFO_ROWS-1)%FIFO_ROWS]}} & row[r];
    end
  end

  // Pointers, one-hot
  assign commit_select_next = retire ? {commit_select[FIFO_ROWS-2:0], commit_select[FIFO_ROWS-1]} : commit_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= FIFO_ROWS'(1);
      read_select <= FIFO_ROWS'(1);
      commit_select <= FIFO_ROWS'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[FIFO_ROWS-2:0], write_select[FIFO_ROWS-1]};
      end
      if (rewind) begin
        read_select <= commit_select_next;
      end else if (advance) begin
        read_select <= {read_select[FIFO_ROWS-2:0], read_select[FIFO_ROWS-1]};
      end
      commit_select <= commit_select_next;
    end
  end

  // Row counts
  assign fill_next = fill + ROW_COUNT_BITS'(push) - ROW_COUNT_BITS'(retire);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
      rows_ready <= '0;
    end else begin
      fill <= fill_next;
      if (rewind) begin
        rows_ready <= fill_next;
      end else begin
        rows_ready <= rows_ready + ROW_COUNT_BITS'(push) - ROW_COUNT_BITS'(advance);
      end
    end
  end

  // The checks wait for eight cycles of reset, because the state before the first
  // reset is random, and so are the reset stations that lead here
  logic [3:0] reset_cycles = '0;
  always @(posedge clk)
    if (!reset_cycles[3]) reset_cycles <= reset === 1'b1 ? reset_cycles + 4'd1 : 4'd0;

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) !push || fill != ROW_COUNT_BITS'(FIFO_ROWS));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) !advance || rows_ready != '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) !retire || fill != '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) rows_ready <= fill);

endmodule
