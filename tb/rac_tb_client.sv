`timescale 1ns/1ps
// Credit-honouring client of one channel
module rac_tb_client #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   credit,
  input  logic         credit_init,
  output logic [319:0] data,
  output logic [4:0]   valid,

  input  bit           stall,
  input  bit           gaps,
  input  int           hold_off,
  input  int           release_lanes,
  input  int           quiet_lanes,
  input  int           turnaround,

  output int           count,
  output longint       sent,
  output int           injected,
  output int           held
);
  import rac_tb_pkg::*;

  localparam int DELAY_DEPTH = 64;

  longint next_lane;
  longint returned_since_fall;
  longint fall_cycle;
  int quiet_injected;
  int quiet_cycles;
  bit pool_checked;
  bit rst_seen;
  bit init_seen;
  logic [31:0] random_state;
  int arrived [DELAY_DEPTH];
  int arrival_index;
  int in_flight;

  initial begin
    data = '0;
    valid = '0;
    count = 0;
    sent = 0;
    injected = 0;
    next_lane = 0;
    returned_since_fall = 0;
    fall_cycle = 0;
    held = 0;
    quiet_injected = 0;
    quiet_cycles = 0;
    pool_checked = 1;
    rst_seen = 0;
    init_seen = 1;
    random_state = 32'h1234_5677 + 32'(CHANNEL) * 32'h0101_0101;
    clear_arrivals();
  end

  function automatic void clear_arrivals();
    for (int i = 0; i < DELAY_DEPTH; i++) arrived[i] = 0;
    arrival_index = 0;
    in_flight = 0;
  endfunction

  // Credits at the pins in this cycle go into the delay line, and those that arrived
  // turnaround cycles ago come out usable
  function automatic int usable_credits(int credits);
    int ready;
    if (turnaround < 0 || turnaround >= DELAY_DEPTH)
      fail($sformatf("client %0d: turn-around of %0d cycles is out of range", CHANNEL, turnaround));
    arrival_index = (arrival_index + 1) % DELAY_DEPTH;
    arrived[arrival_index] = credits;
    in_flight += credits;
    ready = arrived[(arrival_index + DELAY_DEPTH - turnaround) % DELAY_DEPTH];
    in_flight -= ready;
    return ready;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int popcount(logic [4:0] mask);
    int total;
    total = 0;
    for (int lane = 0; lane < 5; lane++) total += int'(mask[lane]);
    return total;
  endfunction

  // The next lanes of the stream go on the lanes of mask. Only a legal send moves the stream on.
  function automatic void put_lanes(logic [4:0] mask, bit advance);
    longint lane_index;
    lane_index = next_lane;
    for (int lane = 0; lane < 5; lane++) begin
      if (mask[lane]) begin
        data[64 * lane +: 64] = stream_lane(CHANNEL, lane_index);
        lane_index++;
      end else begin
        data[64 * lane +: 64] = '0;
      end
    end
    valid = mask;
    if (advance) next_lane = lane_index;
  endfunction

  // Lanes without credit carry the next words of the stream, which must not appear on the line
  function automatic void send_without_credit(int lanes);
    put_lanes(5'((1 << lanes) - 1), 0);
    injected += lanes;
  endfunction

  function automatic logic [4:0] choose_mask(int available);
    logic [4:0] mask;
    if (available <= 0) return '0;
    if (!gaps) return 5'((1 << (available > 5 ? 5 : available)) - 1);

    // Random pattern of at least three lanes, cut to the credit held
    mask = next_random()[4:0];
    while (popcount(mask) < 3) mask |= 5'(1 << (next_random() % 5));
    for (int lane = 4; lane >= 0; lane--)
      if (popcount(mask) > available && mask[lane]) mask[lane] = 1'b0;
    return mask;
  endfunction

  always @(negedge clk) begin
    logic [4:0] mask;
    int lanes;
    valid = '0;
    lanes = quiet_lanes - quiet_injected > 5 ? 5 : quiet_lanes - quiet_injected;

    if (!rst_n) begin
      count = 0;
      sent = 0;
      next_lane = 0;
      injected = 0;
      quiet_injected = 0;
      held = 0;
      init_seen = 1;
      rst_seen = 1;
      clear_arrivals();
    end else if (rst_seen && release_lanes > 0) begin
      // First cycle after the main reset ends
      send_without_credit(release_lanes);
      rst_seen = 0;
    end else if (credit_init) begin
      rst_seen = 0;
      if (!init_seen) held = POOL - count - in_flight;
      count = 0;
      clear_arrivals();
      init_seen = 1;

      // Into a disabled channel
      if (lanes > 0) begin
        send_without_credit(lanes);
        quiet_injected += lanes;
      end
    end else begin
      rst_seen = 0;
      if (init_seen) begin
        fall_cycle = cycle;
        returned_since_fall = 0;
        pool_checked = 0;
      end
      init_seen = 0;
      count += usable_credits(int'(credit));
      returned_since_fall += credit;
      if (count + in_flight > POOL)
        fail($sformatf("client %0d holds %0d credits and has %0d on the way, more than the pool of %0d", CHANNEL, count,
                       in_flight, POOL));

      // Free part of the pool after credit_init falls, exact while nothing can have left the FIFO
      if (!pool_checked && cycle - fall_cycle >= (hold_off > 48 ? hold_off : 48)) begin
        pool_checked = 1;
        note($sformatf("client %0d got %0d credits in %0d cycles after credit_init fell, with %0d words held",
                       CHANNEL, returned_since_fall, cycle - fall_cycle, held));
        if (returned_since_fall < POOL - held)
          fail($sformatf("client %0d got %0d credits in %0d cycles after credit_init fell, expected at least %0d (pool less %0d words held)",
                         CHANNEL, returned_since_fall, cycle - fall_cycle, POOL - held, held));
        else if (held == 0 && hold_off >= 48 && returned_since_fall != POOL)
          fail($sformatf("client %0d got %0d credits in %0d cycles after credit_init fell with its channel empty, expected %0d",
                         CHANNEL, returned_since_fall, cycle - fall_cycle, POOL));
      end

      quiet_cycles = credit == 0 ? quiet_cycles + 1 : 0;
      if (lanes > 0 && count == 0 && quiet_cycles >= 16) begin
        // While the channel has returned nothing for a while
        send_without_credit(lanes);
        quiet_injected += lanes;
      end else if (!stall && cycle - fall_cycle >= hold_off) begin
        mask = choose_mask(count);
        put_lanes(mask, 1);
        count -= popcount(mask);
        sent += popcount(mask);
      end
    end
  end

endmodule
