// Line crossbar, in which each quarter takes one buffered word or zeros
module sched_xbar
  import rac_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [CHANNELS*QUARTERS-1:0][WORD_BITS-1:0]  buffer_word,
  input  logic [QUARTERS-1:0][CHANNELS*QUARTERS-1:0]   quarter_select,
  input  logic                                         line_word_valid,
  output logic [LINE_BITS-1:0]                         line_data,
  output logic                                         line_valid
);

  localparam int PLACES = CHANNELS * QUARTERS;

  logic [QUARTERS-1:0][WORD_BITS-1:0] quarter_word;

  // One-hot AND-OR selection
  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_word[q] = '0;
      for (int i = 0; i < PLACES; i++) begin
        quarter_word[q] = quarter_word[q] | (buffer_word[i] & {WORD_BITS{quarter_select[q][i]}});
      end
    end
  end

  // Line register
  always_ff @(posedge clk) begin
    line_data <= quarter_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_word_valid;
    end
  end

endmodule
