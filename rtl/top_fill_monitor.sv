// Row FIFO fill of each channel, now and its range since the last read
module top_fill_monitor
  import rac_pkg::*;
#(
  parameter int READ_BITS = 21
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [CHANNELS-1:0][$clog2(FIFO_ROWS+1)-1:0] fifo_fill,
  input  logic                                     read_valid,
  input  logic [9:0]                               read_addr,
  output logic [READ_BITS-1:0]                     read_data
);

  localparam int FILL_BITS = $clog2(FIFO_ROWS + 1);
  localparam logic [9:0] FILL_WORD = 10'h034;

  logic [CHANNELS-1:0][FILL_BITS-1:0] fill_now;
  logic [CHANNELS-1:0][FILL_BITS-1:0] fill_low;
  logic [CHANNELS-1:0][FILL_BITS-1:0] fill_high;
  logic [CHANNELS-1:0] fill_read;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    assign fill_read[k] = read_valid && read_addr == FILL_WORD + 10'(k);

    // A read restarts the range from the current fill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_now[k] <= '0;
        fill_low[k] <= '0;
        fill_high[k] <= '0;
      end else begin
        fill_now[k] <= fifo_fill[k];
        if (fill_read[k] || fill_now[k] < fill_low[k]) begin
          fill_low[k] <= fill_now[k];
        end
        if (fill_read[k] || fill_now[k] > fill_high[k]) begin
          fill_high[k] <= fill_now[k];
        end
      end
    end
  end

  // Read port, zero when another unit is addressed
  always_comb begin
    read_data = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (read_addr == FILL_WORD + 10'(k)) begin
        read_data[FILL_BITS-1:0] = fill_now[k];
        read_data[8+:FILL_BITS] = fill_low[k];
        read_data[16+:FILL_BITS] = fill_high[k];
      end
    end
  end

endmodule
