// Reset synchronizers of both clock domains
module top_reset_sync (
  input  logic clk,
  input  logic fabric_clk,
  input  logic rst_n,
  input  logic fabric_rst_n,
  output logic main_reset_n,
  output logic fabric_reset_n,
  output logic main_reset_fabric_n
);

  localparam int MAIN_MIN_CYCLES = 8;

  logic main_sync_n;
  logic fabric_sync_n;
  logic main_seen_n;

  // The main reset lasts at least MAIN_MIN_CYCLES cycles, however short the
  // pulse at the pin. The groups of the main domain take it through one to
  // four registers, so a pulse of a cycle or two would release the shallow
  // groups, such as the line station and the counters, before the scheduler
  // and the channels had been reset.
  reset_sync #(.MIN_CYCLES(MAIN_MIN_CYCLES)) u_main (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (main_sync_n)
  );

  reset_sync u_fabric (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .rst_out_n (fabric_sync_n)
  );

  // The main reset as the fabric clock sees it. It is set at once by any main
  // reset, however short, and released only after the main domain has left
  // reset, so the fabric side never misses one.
  reset_sync u_main_seen (
    .clk       (fabric_clk),
    .rst_in_n  (main_reset_n),
    .rst_out_n (main_seen_n)
  );

  // The resets come only from the synchronizers, in test mode too. A bypass
  // by test_mode would leave a path from the pin to every flop in functional
  // mode, since the timer cannot cut it by case analysis once synthesis has
  // merged the multiplexer into the reset logic. In shift mode the tester holds
  // both pins high, so the synchronizers release within two cycles.
  assign main_reset_n = main_sync_n;
  assign fabric_reset_n = fabric_sync_n;
  assign main_reset_fabric_n = main_seen_n;

endmodule
