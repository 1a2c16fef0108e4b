// Reset synchronizers of both clock domains
module top_reset_sync (
  input  logic clk,
  input  logic fabric_clk,
  input  logic rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  output logic main_reset_n,
  output logic fabric_reset_n,
  output logic main_reset_fabric_n
);

  logic main_sync_n;
  logic fabric_sync_n;
  logic main_seen_n;

  reset_sync u_main (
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

  // Test mode hands the resets to the pins
  assign main_reset_n = test_mode ? rst_n : main_sync_n;
  assign fabric_reset_n = test_mode ? fabric_rst_n : fabric_sync_n;
  assign main_reset_fabric_n = test_mode ? rst_n : main_seen_n;

endmodule
