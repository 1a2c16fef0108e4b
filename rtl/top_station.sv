// Pipeline station for a bus between the top and a partition
module top_station #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    // Data stations need no reset
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_reset;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_reset = rst_n;

    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
