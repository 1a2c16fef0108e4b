// Client port registers and credit accounting
//
// We count the credits that the client holds, so a lane that finds that count at zero is
// dropped. Credits owed to the client grow by five for each row that the FIFO frees once it is
// written to the buffer, and are set to the free part of the pool when credit_init falls. That
// free part is kept as its own count of the pool less the words held in the packer and FIFO.
module chan_ingress
  import rac_pkg::*;
#(
  localparam int CREDIT_BITS = $clog2(CREDITS + 1),
  localparam int LANE_COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [WORD_BITS-1:0]       client_data,
  input  logic [LANES-1:0]           client_valid,
  input  logic                       enable_next,
  input  logic                       retire,
  output logic [LANES-1:0]           lane_valid,
  output logic [LANE_COUNT_BITS-1:0] lane_count,
  output logic [WORD_BITS-1:0]       lane_data,
  output logic [2:0]                 client_credit,
  output logic                       client_credit_init,
  output logic [LANE_COUNT_BITS-1:0] ev_drop
);

  localparam logic [2:0] CREDIT_STEP_MAX = 3'd7;

  logic [LANES-1:0] valid_port;
  logic [CREDIT_BITS-1:0] client_count;
  logic [CREDIT_BITS-1:0] owed;
  logic [CREDIT_BITS-1:0] free;
  logic [CREDIT_BITS-1:0] client_count_next;
  logic [LANE_COUNT_BITS-1:0] spendable;
  logic [LANE_COUNT_BITS-1:0] spendable_next;
  logic [LANE_COUNT_BITS-1:0] accepted;
  logic [LANE_COUNT_BITS-1:0] arrived;
  logic [CREDIT_BITS-1:0] free_taken;
  logic [CREDIT_BITS-1:0] free_next;
  logic [2:0] credit_kept;
  logic [2:0] credit_freed;
  logic [CREDIT_BITS-1:0] owed_kept;
  logic [CREDIT_BITS-1:0] owed_freed;
  logic [2:0] credit_next;
  logic [CREDIT_BITS-1:0] owed_next;
  logic [CREDIT_BITS-1:0] owed_idle;
  logic init_next;

  // Port registers. The valid register and the drop count have no reset, so that a lane that
  // arrives while the channel's reset is still on its way through the stations is counted.
  always_ff @(posedge clk) begin
    lane_data <= client_data;
    valid_port <= client_valid;
  end

  // The first lanes within the client's credit count, lane 0 first. The credits that can be
  // spent in one cycle have a small register of their own, which keeps the full count off the
  // packer's path.
  always_comb begin
    arrived = '0;
    for (int i = 0; i < LANES; i++) begin
      arrived = arrived + LANE_COUNT_BITS'(valid_port[i]);
    end
  end

  assign accepted = arrived < spendable ? arrived : spendable;
  assign lane_valid = valid_port;
  assign lane_count = accepted;

  always_ff @(posedge clk) begin
    ev_drop <= arrived - accepted;
  end

  // Credit return. Retire comes late in the cycle, so both of its outcomes are prepared.
  assign credit_kept = owed > CREDIT_BITS'(CREDIT_STEP_MAX) ? CREDIT_STEP_MAX : owed[2:0];
  assign credit_freed = owed > CREDIT_BITS'(CREDIT_STEP_MAX - LANES) ? CREDIT_STEP_MAX : owed[2:0] + 3'(LANES);
  assign owed_kept = owed - CREDIT_BITS'(credit_kept);
  assign owed_freed = owed + CREDIT_BITS'(LANES) - CREDIT_BITS'(credit_freed);
  assign credit_next = retire ? credit_freed : credit_kept;
  assign owed_next = retire ? owed_freed : owed_kept;
  assign owed_idle = retire ? owed + CREDIT_BITS'(LANES) : owed;

  assign free_taken = free - CREDIT_BITS'(accepted);
  assign free_next = retire ? free_taken + CREDIT_BITS'(LANES) : free_taken;
  assign init_next = !enable_next;

  always_comb begin
    if (client_credit_init && !init_next) begin
      client_count_next = '0;
    end else begin
      client_count_next = client_count + CREDIT_BITS'(client_credit) - CREDIT_BITS'(accepted);
    end
  end

  assign spendable_next = client_count_next < CREDIT_BITS'(LANES) ? LANE_COUNT_BITS'(client_count_next) : LANE_COUNT_BITS'(LANES);

  always_ff @(posedge clk) begin
    if (reset) begin
      client_credit_init <= 1'b1;
      client_credit <= '0;
      client_count <= '0;
      spendable <= '0;
      owed <= '0;
      free <= CREDIT_BITS'(CREDITS);
    end else begin
      client_credit_init <= init_next;
      client_count <= client_count_next;
      spendable <= spendable_next;
      free <= free_next;
      if (client_credit_init && !init_next) begin
        client_credit <= '0;
        owed <= free_next;
      end else if (init_next) begin
        client_credit <= '0;
        owed <= owed_idle;
      end else begin
        client_credit <= credit_next;
        owed <= owed_next;
      end
    end
  end

  // The checks wait for eight cycles of reset, because the state before the first
  // reset is random, and so are the reset stations that lead here
  logic [3:0] reset_cycles = '0;
  always @(posedge clk)
    if (!reset_cycles[3]) reset_cycles <= reset === 1'b1 ? reset_cycles + 4'd1 : 4'd0;

  // Every free credit of the pool is with the client, on its way, or owed
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3])
    client_credit_init || client_count + owed + CREDIT_BITS'(client_credit) == free);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) free <= CREDIT_BITS'(CREDITS));

endmodule
