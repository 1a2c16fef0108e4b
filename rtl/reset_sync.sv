// Reset synchronizer with asynchronous assertion and synchronous release
module reset_sync #(
  parameter int MIN_CYCLES = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic release_n;

  // Every flop here stays out of the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_out_n <= release_n;
    end
  end

  // Shortest reset. The output's history, which has no reset, shows a fall
  // as a one above a zero, and the release waits until that fall is
  // MIN_CYCLES edges old. A longer pulse is released two cycles after the
  // pin rises, as without it.
  if (MIN_CYCLES == 0) begin : g_plain
    assign release_n = meta;
  end else begin : g_min
    logic [MIN_CYCLES-2:0] history;
    logic recent_fall;

    always_ff @(posedge clk) begin
      history <= (MIN_CYCLES - 1)'({history, rst_out_n});
    end

    always_comb begin
      recent_fall = 1'b0;
      for (int i = 1; i < MIN_CYCLES - 1; i++) begin
        recent_fall |= history[i] && !history[i-1];
      end
      recent_fall |= history[0] && !rst_out_n;
    end

    assign release_n = meta && !recent_fall;
  end

endmodule
