// Two-stage synchronizer for one level signal
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Both stages stay out of the scan chains and have no reset
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
