// Superframe timer. It locks to the first frame_sync after a main reset, then
// starts a superframe every SF_CYCLES cycles by itself and checks each pulse
// against that phase. After a re-arm it finishes the current superframe and
// holds at the boundary until the next pulse, so a superframe is never cut.
module top_timer
  import rac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_sync,
  input  logic rearm,
  input  logic pending,
  output logic sf_start,
  output logic commit,
  output logic locked,
  output logic slip,
  output logic hold,
  output logic slip_event
);

  localparam int COUNT_BITS = $clog2(SF_CYCLES);

  typedef enum logic [1:0] {
    WAIT_SYNC,
    RUN,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;
  logic sync_q;
  logic [COUNT_BITS-1:0] count;
  logic commit_sent;
  logic last_cycle;
  logic finishing;
  logic start;
  logic out_of_phase;

  // Input register beside the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= frame_sync;
    end
  end

  // Start decision
  assign last_cycle = count == COUNT_BITS'(SF_CYCLES - 1);
  assign finishing = state == FINISH || (state == RUN && rearm);
  assign start = (state == WAIT_SYNC && sync_q)
              || (state == RUN && !rearm && last_cycle)
              || (finishing && last_cycle && sync_q);
  assign out_of_phase = state == RUN && !rearm && sync_q && !last_cycle;

  always_comb begin
    state_next = state;
    if (start) begin
      state_next = RUN;
    end else if (finishing && last_cycle) begin
      state_next = WAIT_SYNC;
    end else if (finishing) begin
      state_next = FINISH;
    end
  end

  // Phase counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_SYNC;
      count <= '0;
    end else begin
      state <= state_next;
      if (start) begin
        count <= '0;
      end else if (state != WAIT_SYNC) begin
        count <= count + 1'b1;
      end
    end
  end

  // Start and commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_start <= 1'b0;
      commit <= 1'b0;
      commit_sent <= 1'b0;
    end else begin
      sf_start <= start;
      commit <= start && pending && !commit_sent;
      commit_sent <= pending && (commit_sent || start);
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      slip <= 1'b0;
      hold <= 1'b1;
      slip_event <= 1'b0;
    end else begin
      if (start && (state != RUN || rearm)) begin
        locked <= 1'b1;
      end else if (out_of_phase || rearm) begin
        locked <= 1'b0;
      end
      if (rearm) begin
        slip <= 1'b0;
      end else if (out_of_phase) begin
        slip <= 1'b1;
      end
      hold <= state_next == WAIT_SYNC;
      slip_event <= out_of_phase;
    end
  end

endmodule
