// Superframe sequencing, rate change and calendar checks. Every sf_start reads
// the 256 entries of the active calendar, one a cycle, three cycles later. A
// commit latches the staged B, G and N, and the second superframe start after
// it swaps the calendar memories and makes them active. While the entries are
// decoded we keep the backlog that the calendar rule allows each channel and
// the quarters that it owns, and report a breach or an N mismatch at the end.
module sched_sequencer
  import rac_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           sf_start,
  input  logic                                           commit,
  input  logic [$clog2(SF_CYCLES):0]                     cfg_fec_block,
  input  logic [$clog2(SF_CYCLES)-1:0]                   cfg_fec_parity,
  input  logic [CHANNELS-1:0][N_BITS-1:0]                cfg_n,
  input  logic                                           decode_valid,
  input  logic                                           decode_first,
  input  logic                                           decode_last,
  input  logic                                           decode_unknown,
  input  logic [CHANNELS-1:0][$clog2(QUARTERS+1)-1:0]    decode_count,
  output logic                                           swap,
  output logic                                           read_valid,
  output logic [$clog2(SF_CYCLES)-1:0]                   read_addr,
  output logic [$clog2(SF_CYCLES):0]                     block_mask,
  output logic [$clog2(SF_CYCLES):0]                     parity_start,
  output logic                                           request_start,
  output logic                                           swap_done,
  output logic                                           ev_rule,
  output logic [CHANNELS-1:0]                            ev_n_mismatch
);

  localparam int ADDR_BITS = $clog2(SF_CYCLES);
  localparam int COUNT_BITS = $clog2(QUARTERS + 1);

  // Cycles from the sf_start input register to the read of entry 0 and to its
  // request stage. The three cycles between read and request are the memory,
  // the entry register and the decode register.
  localparam int READ_DELAY = 3;
  localparam int REQUEST_DELAY = 6;

  logic                                 start;
  logic                                 start_commit;
  logic                                 read_start;
  logic [REQUEST_DELAY-1:0]             start_delay;
  logic [READ_DELAY-2:0]                swap_delay;
  logic [1:0]                           commit_stage;
  logic                                 live;
  logic                                 read_last;
  logic [ADDR_BITS:0]                   next_block;
  logic [ADDR_BITS-1:0]                 next_parity;
  logic [ADDR_BITS:0]                   next_mask;
  logic [ADDR_BITS:0]                   next_start;
  logic [CHANNELS-1:0][N_BITS-1:0]      next_n;
  logic [CHANNELS-1:0][N_BITS-1:0]      active_n;
  logic [CHANNELS-1:0][1:0]             backlog;
  logic [CHANNELS-1:0][1:0]             backlog_next;
  logic [CHANNELS-1:0]                  over;
  logic [CHANNELS-1:0]                  left;
  logic                                 broken;
  logic                                 counted_last;
  logic                                 breach;
  logic [CHANNELS-1:0][N_BITS-1:0]      quarters;
  logic [CHANNELS-1:0][N_BITS:0]        quarters_next;
  logic [CHANNELS-1:0]                  too_many;
  logic [CHANNELS-1:0][N_BITS-1:0]      target_n;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_commit <= 1'b0;
    end else begin
      start <= sf_start;
      start_commit <= commit;
    end
  end

  // The staged values hold still for a whole superframe around a commit, so
  // they are latched straight from the ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_block <= '0;
      next_parity <= '0;
      next_n <= '0;
    end else if (start_commit) begin
      next_block <= cfg_fec_block;
      next_parity <= cfg_fec_parity;
      next_n <= cfg_n;
    end
  end

  // Swap at the second start after a commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_stage <= '0;
    end else if (start) begin
      if (start_commit) begin
        commit_stage <= 2'd2;
      end else if (commit_stage != '0) begin
        commit_stage <= commit_stage - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      swap_delay <= '0;
    end else begin
      start_delay <= {start_delay[REQUEST_DELAY-2:0], start};
      swap_delay <= {swap_delay[READ_DELAY-3:0], start && commit_stage == 2'd1};
    end
  end

  assign read_start = start_delay[READ_DELAY-2];
  assign swap = swap_delay[READ_DELAY-2];
  assign request_start = start_delay[REQUEST_DELAY-1];

  // B - 1 and B - G for the parity phase
  always_ff @(posedge clk) begin
    next_mask <= next_block - 1'b1;
    next_start <= next_block - {1'b0, next_parity};
  end

  // Active configuration, loaded as the select flips
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      block_mask <= '0;
      parity_start <= '0;
      active_n <= '0;
      swap_done <= 1'b0;
    end else begin
      if (swap) begin
        live <= 1'b1;
        block_mask <= next_mask;
        parity_start <= next_start;
        active_n <= next_n;
      end
      swap_done <= swap;
    end
  end

  // Entry counter of the read stage. No entry is read before the first swap
  // after a reset, because neither memory holds a calendar until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_addr <= '0;
    end else if (read_start) begin
      read_valid <= live || swap;
      read_last <= 1'b0;
      read_addr <= '0;
    end else if (read_valid) begin
      read_valid <= !read_last;
      read_last <= read_addr == ADDR_BITS'(SF_CYCLES - 2);
      read_addr <= read_addr + 1'b1;
    end
  end

  // Calendar rule. One request a cycle drains each channel's backlog, which
  // may never pass 3 and must be empty after the last entry.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [COUNT_BITS:0] carried;
      logic [COUNT_BITS:0] sum;
      carried = decode_first ? '0 : (COUNT_BITS + 1)'(backlog[c]);
      sum = carried + (COUNT_BITS + 1)'(decode_count[c]);
      over[c] = sum > 4;
      left[c] = sum > 1;
      if (sum > 4) begin
        backlog_next[c] = 2'd3;
      end else if (sum == '0) begin
        backlog_next[c] = 2'd0;
      end else begin
        backlog_next[c] = 2'(sum - 1'b1);
      end
    end
  end

  assign breach = over != '0 || decode_unknown || (decode_last && left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      broken <= 1'b0;
      counted_last <= 1'b0;
    end else begin
      if (decode_valid) begin
        backlog <= backlog_next;
        broken <= (broken && !decode_first) || breach;
      end
      counted_last <= decode_valid && decode_last;
    end
  end

  // N check. The N of each superframe is taken at its entry 0, because the
  // next swap can land before its last entry is decoded. A count past the
  // widest N is a mismatch in any case, so it only sets a flag.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [N_BITS:0] counted;
      counted = decode_first ? '0 : (N_BITS + 1)'(quarters[c]);
      quarters_next[c] = counted + (N_BITS + 1)'(decode_count[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarters <= '0;
      too_many <= '0;
      target_n <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (decode_valid) begin
          quarters[c] <= quarters_next[c][N_BITS-1:0];
          too_many[c] <= (too_many[c] && !decode_first) || quarters_next[c][N_BITS];
        end
        if (decode_valid && decode_first) begin
          target_n[c] <= active_n[c];
        end
      end
    end
  end

  // Results, a cycle after the last entry is counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rule <= 1'b0;
      ev_n_mismatch <= '0;
    end else begin
      ev_rule <= counted_last && broken;
      for (int c = 0; c < CHANNELS; c++) begin
        ev_n_mismatch[c] <= counted_last && (too_many[c] || quarters[c] != target_n[c]);
      end
    end
  end

endmodule
