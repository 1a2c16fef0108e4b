// Saturating error counters of the main domain and their interrupt events
module top_error_counters
  import rac_pkg::*;
#(
  parameter int READ_BITS = 21
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CHANNELS-1:0][2:0] ev_drop,
  input  logic [CHANNELS-1:0]      ev_underrun,
  input  logic [CHANNELS-1:0]      ev_late,
  input  logic [CHANNELS-1:0]      ev_n_mismatch,
  input  logic                     ev_rule,
  input  logic                     ev_slip,
  input  logic [9:0]               read_addr,
  output logic [READ_BITS-1:0]     read_data,
  output logic [5:0]               irq_event
);

  localparam int COUNT_BITS = 16;
  localparam int COUNTERS = 4 * CHANNELS + 2;
  localparam int FLAGS = 3 * CHANNELS + 2;
  localparam logic [9:0] FIRST_WORD = 10'h020;

  logic [CHANNELS-1:0][2:0] drop_q;
  logic [FLAGS-1:0] flag_q;
  logic [COUNTERS-1:0][2:0] step;
  logic [COUNTERS-1:0][COUNT_BITS-1:0] count;

  // Events are registered first because they come from across the floorplan.
  // These registers have no reset: the counters leave reset one cycle after
  // the partitions' reset chains start, and an event that arrives in that
  // cycle must still reach them.
  always_ff @(posedge clk) begin
    drop_q <= ev_drop;
    flag_q <= {ev_slip, ev_rule, ev_n_mismatch, ev_late, ev_underrun};
  end

  // Counters in register order
  for (genvar k = 0; k < CHANNELS; k++) begin : g_drop
    assign step[k] = drop_q[k];
  end
  for (genvar i = 0; i < FLAGS; i++) begin : g_flag
    assign step[CHANNELS+i] = {2'b00, flag_q[i]};
  end

  // Saturating counters. The step is added to the three low bits and the rest
  // only increments, so the all-ones test of the upper bits runs beside the sum.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic [3:0] low_sum;
    logic upper_full;

    assign low_sum = {1'b0, count[i][2:0]} + {1'b0, step[i]};
    assign upper_full = &count[i][COUNT_BITS-1:3];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (low_sum[3] && upper_full) begin
        count[i] <= '1;
      end else begin
        count[i] <= {count[i][COUNT_BITS-1:3] + (COUNT_BITS - 3)'(low_sum[3]), low_sum[2:0]};
      end
    end
  end

  // Interrupt events, one for each IRQ_STATUS bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_event <= '0;
    end else begin
      irq_event[0] <= |drop_q;
      irq_event[1] <= |flag_q[CHANNELS-1:0];
      irq_event[2] <= |flag_q[2*CHANNELS-1:CHANNELS];
      irq_event[3] <= flag_q[3*CHANNELS];
      irq_event[4] <= |flag_q[3*CHANNELS-1:2*CHANNELS];
      irq_event[5] <= flag_q[3*CHANNELS+1];
    end
  end

  // Read port, zero when another unit is addressed
  always_comb begin
    read_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_addr == FIRST_WORD + 10'(i)) begin
        read_data[COUNT_BITS-1:0] = count[i];
      end
    end
  end

endmodule
