`timescale 1ns/1ps
// Self-checking top-level testbench of rac_top
module rac_tb;
  import rac_pkg::*;
  import rac_tb_pkg::*;

  localparam int CONFIGS = 16;
  localparam int CRC_WORDS = 32 * SF_CYCLES;
  localparam int CASE_WORDS = 263 + CRC_WORDS;
  localparam int SUPERFRAMES = 1024;
  localparam int COUNTERS = 18;
  localparam int LINE_DELAY = 24;
  localparam longint MAX_CYCLES = 120000;

  localparam int TIMER_WAIT = 0;
  localparam int TIMER_RUN = 1;
  localparam int TIMER_HOLD = 2;

  localparam logic [319:0] STUFF_WORD = {40{STUFF_BYTE}};

  // Ports of the design
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n;
  logic fabric_rst_n;
  logic [WORD_BITS-1:0] client_data [CHANNELS];
  logic [LANES-1:0] client_valid [CHANNELS];
  logic [2:0] client_credit [CHANNELS];
  logic client_credit_init [CHANNELS];
  logic [LINE_BITS-1:0] line_data;
  logic line_valid;
  logic frame_sync;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic [43:0] scan_out;

  rac_top dut (
    .clk                 (clk),
    .fabric_clk          (fabric_clk),
    .rst_n               (rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .client0_data        (client_data[0]),
    .client0_valid       (client_valid[0]),
    .client0_credit      (client_credit[0]),
    .client0_credit_init (client_credit_init[0]),
    .client1_data        (client_data[1]),
    .client1_valid       (client_valid[1]),
    .client1_credit      (client_credit[1]),
    .client1_credit_init (client_credit_init[1]),
    .client2_data        (client_data[2]),
    .client2_valid       (client_valid[2]),
    .client2_credit      (client_credit[2]),
    .client2_credit_init (client_credit_init[2]),
    .client3_data        (client_data[3]),
    .client3_valid       (client_valid[3]),
    .client3_credit      (client_credit[3]),
    .client3_credit_init (client_credit_init[3]),
    .line_data           (line_data),
    .line_valid          (line_valid),
    .frame_sync          (frame_sync),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (44'd0),
    .scan_out            (scan_out)
  );

  // Clients
  bit client_stall [CHANNELS];
  bit client_gaps [CHANNELS];
  int client_hold_off [CHANNELS];
  int client_release_lanes [CHANNELS];
  int client_quiet_lanes [CHANNELS];
  int client_turnaround [CHANNELS];
  int client_count [CHANNELS];
  longint client_sent [CHANNELS];
  int client_injected [CHANNELS];
  int client_held [CHANNELS];

  for (genvar k = 0; k < CHANNELS; k++) begin : g_client
    rac_tb_client #(.CHANNEL(k)) u_client (
      .clk           (clk),
      .rst_n         (rst_n),
      .credit        (client_credit[k]),
      .credit_init   (client_credit_init[k]),
      .data          (client_data[k]),
      .valid         (client_valid[k]),
      .stall         (client_stall[k]),
      .gaps          (client_gaps[k]),
      .hold_off      (client_hold_off[k]),
      .release_lanes (client_release_lanes[k]),
      .quiet_lanes   (client_quiet_lanes[k]),
      .turnaround    (client_turnaround[k]),
      .count         (client_count[k]),
      .sent          (client_sent[k]),
      .injected      (client_injected[k]),
      .held          (client_held[k])
    );
  end

  // Clocks
  real period_ns;
  real fabric_half_ns = 1.0;
  real fabric_offset_ns = 0.7313;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6779;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(fabric_offset_ns);
    forever #(fabric_half_ns) fabric_clk = ~fabric_clk;
  end

  always @(posedge clk) cycle++;

  // Configurations
  logic [31:0] cfg_fec [CONFIGS];
  logic [31:0] cfg_chan [CONFIGS][CHANNELS];
  logic [31:0] cfg_cal [CONFIGS][SF_CYCLES];
  logic [31:0] cfg_crc [CONFIGS][CRC_WORDS];
  int cfg_crc_superframes [CONFIGS];
  int cfg_after [CONFIGS];
  bit cfg_rule [CONFIGS];
  bit cfg_mismatch [CONFIGS][CHANNELS];
  string cfg_name [CONFIGS];
  int configs;
  logic [31:0] case_words [CASE_WORDS];

  function automatic int fec_block(int id);
    return int'(cfg_fec[id][8:0]);
  endfunction

  function automatic int fec_parity(int id);
    return int'(cfg_fec[id][23:16]);
  endfunction

  function automatic bit chan_enable(int id, int k);
    return cfg_chan[id][k][31];
  endfunction

  function automatic int chan_c(int id, int k);
    return int'(cfg_chan[id][k][29:16]);
  endfunction

  function automatic int chan_n(int id, int k);
    return int'(cfg_chan[id][k][7:0]);
  endfunction

  function automatic bit is_parity(int id, int entry);
    return (entry % fec_block(id)) >= fec_block(id) - fec_parity(id);
  endfunction

  function automatic logic [7:0] owner(int id, int entry, int quarter);
    return cfg_cal[id][entry][8 * quarter +: 8];
  endfunction

  // Calendar rule, N check and owner codes, from the calendar alone
  function automatic void analyse_config(int id);
    int per_entry [SF_CYCLES];
    int total;
    int best;
    int tail;
    int block;
    block = fec_block(id);
    if (block < 1 || block > SF_CYCLES || SF_CYCLES % block != 0 || fec_parity(id) >= block) begin
      fail($sformatf("configuration %s has an illegal FEC word 0x%08x", cfg_name[id], cfg_fec[id]));
      return;
    end
    cfg_rule[id] = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      total = 0;
      for (int e = 0; e < SF_CYCLES; e++) begin
        per_entry[e] = 0;
        if (!is_parity(id, e))
          for (int q = 0; q < QUARTERS; q++)
            if (owner(id, e, q) == 8'(k)) per_entry[e]++;
        total += per_entry[e];
      end
      cfg_mismatch[id][k] = total != chan_n(id, k);

      // Part 1, largest excess over one quarter an entry in any window
      best = 0;
      for (int e = 0; e < SF_CYCLES; e++) begin
        best = (best > 0 ? best : 0) + per_entry[e] - 1;
        if (best > 3) cfg_rule[id] = 1;
      end

      // Part 2, every tail of the superframe
      tail = 0;
      for (int e = SF_CYCLES - 1; e >= 0; e--) begin
        tail += per_entry[e] - 1;
        if (tail > 0) cfg_rule[id] = 1;
      end
    end
    for (int e = 0; e < SF_CYCLES; e++)
      if (!is_parity(id, e))
        for (int q = 0; q < QUARTERS; q++)
          if (owner(id, e, q) >= 8'(CHANNELS) && owner(id, e, q) != OWNER_OVERHEAD && owner(id, e, q) != OWNER_IDLE)
            cfg_rule[id] = 1;
  endfunction

  function automatic int new_config(string name);
    int id;
    if (configs >= CONFIGS) begin
      fail("too many configurations in one run");
      $finish;
    end
    id = configs++;
    cfg_name[id] = name;
    cfg_crc_superframes[id] = 0;
    cfg_after[id] = -1;
    return id;
  endfunction

  function automatic int do_load_case(string name);
    int id;
    int superframes;
    string path;
    path = {"tests/cases/", name, ".mem"};
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh(path, case_words);
    id = new_config(name);
    if (case_words[0] !== CASE_TAG) begin
      fail($sformatf("%s is missing or has no format tag (word 0 is 0x%08x)", path, case_words[0]));
      $display("BENCH FAIL run=%s: no case file", run_name);
      $finish;
      return id;
    end
    cfg_fec[id] = case_words[1];
    for (int k = 0; k < CHANNELS; k++) cfg_chan[id][k] = case_words[2 + k];
    for (int e = 0; e < SF_CYCLES; e++) cfg_cal[id][e] = case_words[6 + e];
    superframes = int'(case_words[262]);
    if (superframes > 32) begin
      fail($sformatf("%s holds %0d superframes, more than the bench keeps", path, superframes));
      superframes = 32;
    end
    cfg_crc_superframes[id] = superframes;
    for (int i = 0; i < superframes * SF_CYCLES; i++) cfg_crc[id][i] = case_words[263 + i];
    analyse_config(id);
    note($sformatf("case %s: B=%0d G=%0d, %0d superframes of line CRCs", name, fec_block(id), fec_parity(id), superframes));
    return id;
  endfunction

  // Own configuration: channel k owns quarter k of each entry until it has its N
  function automatic int do_build_config(string name, int block, int parity, int c [CHANNELS], int n [CHANNELS], bit enable [CHANNELS]);
    int id;
    int left [CHANNELS];
    logic [31:0] entry;
    bit any_channel;
    id = new_config(name);
    cfg_fec[id] = {8'd0, 8'(parity), 7'd0, 9'(block)};
    for (int k = 0; k < CHANNELS; k++) begin
      cfg_chan[id][k] = {enable[k], 1'b0, 14'(c[k]), 8'd0, 8'(n[k])};
      left[k] = n[k];
    end
    for (int e = 0; e < SF_CYCLES; e++) begin
      entry = 32'hFFFF_FFFF;
      any_channel = 0;
      if (!((e % block) >= block - parity)) begin
        for (int q = 0; q < QUARTERS; q++) begin
          if (left[q] > 0) begin
            entry[8 * q +: 8] = 8'(q);
            left[q]--;
            any_channel = 1;
          end else begin
            entry[8 * q +: 8] = OWNER_OVERHEAD;
          end
        end
        if (!any_channel) entry = 32'hFFFF_FFFF;
      end
      cfg_cal[id][e] = entry;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      if (left[k] != 0) fail($sformatf("configuration %s has no room for N of channel %0d", name, k));
      if (enable[k] && (n[k] == 0 || c[k] == 0)) fail($sformatf("configuration %s enables channel %0d with no traffic", name, k));
    end
    analyse_config(id);
    return id;
  endfunction

  // Every channel owns all four quarters of 60 entries in a row, channels 0, 2, 3 and 1 in
  // turn. Its requests fall behind by three words an entry, so nearly every word is late, and
  // channels 3 and 1 still owe over 100 requests when the next superframe starts.
  function automatic int do_build_bursts(string name, int c);
    int id;
    int run_entries;
    int order [CHANNELS];
    id = new_config(name);
    run_entries = MAX_WORDS / QUARTERS;
    order = '{0, 2, 3, 1};
    cfg_fec[id] = {16'd0, 7'd0, 9'(SF_CYCLES)};
    for (int k = 0; k < CHANNELS; k++) cfg_chan[id][k] = {1'b1, 1'b0, 14'(c), 8'd0, 8'(MAX_WORDS)};
    for (int e = 0; e < SF_CYCLES; e++) begin
      if (e < CHANNELS * run_entries) cfg_cal[id][e] = {QUARTERS{8'(order[e / run_entries])}};
      else cfg_cal[id][e] = 32'hFFFF_FFFF;
    end
    analyse_config(id);
    return id;
  endfunction

  // Channel 3 owns every quarter of entries 0 to 85, four requests an entry against the one
  // that goes out, so it owes more than the 251 that the scheduler keeps. It then owns quarter
  // 0 of entries 86 to 99, whose words must still be late. Channel 2 owns quarters 1 to 3 of
  // entries 176 to 251 and still owes about 150 requests when the next superframe starts.
  // Channels 0 and 1 own one quarter an entry in between and stay on time.
  function automatic int do_build_backlog(string name);
    int id;
    id = new_config(name);
    cfg_fec[id] = {16'd0, 7'd0, 9'(SF_CYCLES)};
    cfg_chan[id][0] = {1'b1, 1'b0, 14'(90 * SLOTS / 2), 8'd0, 8'd90};
    cfg_chan[id][1] = {1'b1, 1'b0, 14'(90 * SLOTS * 3 / 4), 8'd0, 8'd90};
    cfg_chan[id][2] = {1'b1, 1'b0, 14'(228 * SLOTS / 4), 8'd0, 8'd228};
    cfg_chan[id][3] = {1'b1, 1'b0, 14'(MAX_WORDS * SLOTS / 2), 8'd0, 8'(MAX_WORDS)};
    for (int e = 0; e < SF_CYCLES; e++) begin
      if (e < 86) cfg_cal[id][e] = 32'h0303_0303;
      else if (e < 100) cfg_cal[id][e] = 32'hFE00_0103;
      else if (e < 176) cfg_cal[id][e] = 32'hFE00_01FE;
      else if (e < 252) cfg_cal[id][e] = 32'h0202_02FE;
      else cfg_cal[id][e] = 32'hFFFF_FFFF;
    end
    analyse_config(id);
    return id;
  endfunction

  // Channel k takes one more quarter, on top of what the configuration gives it
  function automatic void do_set_owner(int id, int entry, int quarter, int k);
    cfg_cal[id][entry][8 * quarter +: 8] = 8'(k);
    analyse_config(id);
  endfunction

  // Superframe timeline, as the timer must follow it
  longint sync_next;
  int sync_period;
  int timer_state;
  longint last_start;
  bit rearm_waiting;
  int last_superframe;
  int first_superframe;
  longint start_cycle [SUPERFRAMES];
  int superframe_config [SUPERFRAMES];
  int superframe_run [SUPERFRAMES];
  bit superframe_crc [SUPERFRAMES];
  bit activation_crc;
  int activation_start [CONFIGS];

  // Rate change bookkeeping
  int commit_cfg;
  longint commit_cycle;
  int swap_index;
  int swap_cfg;
  int active_cfg;
  int active_run;
  int swaps;

  // Reset bookkeeping
  bit in_reset;
  longint reset_fall;
  longint reset_rise;
  longint judge_from;

  // Line checker state
  int line_superframe;
  int word_index [CHANNELS];
  longint pointer [CHANNELS];
  int superframe_underruns [CHANNELS];
  longint superframe_late_bytes [CHANNELS];
  longint superframe_bytes;
  int crc_misses;
  longint steady_bytes;
  int steady_superframes;
  longint total_bytes [CHANNELS];
  longint line_valid_cycles;
  int underrun_words;
  int late_words;

  // Credit init expectations
  bit init_expect [CHANNELS];
  longint init_free_until [CHANNELS];
  bit init_reported [CHANNELS];

  // Event logs for the counters: 0-3 drop, 4-7 underrun, 8-11 late, 12-15 N mismatch, 16 rule, 17 slip
  // One flat log, because Verilator keeps only one element in a queue inside an array
  int log_counter [$];
  longint log_early [$];
  longint log_late [$];
  int counter_events [COUNTERS];
  longint irq_first_early [6];
  longint irq_first_late [6];
  int injected_seen [CHANNELS];
  int slip_pulses;

  function automatic int irq_bit_of(int counter);
    if (counter < 4) return IRQ_DROP;
    if (counter < 8) return IRQ_UNDERRUN;
    if (counter < 12) return IRQ_LATE;
    if (counter < 16) return IRQ_N_MISMATCH;
    if (counter == 16) return IRQ_RULE;
    return IRQ_SLIP;
  endfunction

  function automatic logic [11:0] counter_address(int counter);
    if (counter < 4) return ADDR_DROP_COUNT + 12'(4 * counter);
    if (counter < 8) return ADDR_UNDERRUN_COUNT + 12'(4 * (counter - 4));
    if (counter < 12) return ADDR_LATE_COUNT + 12'(4 * (counter - 8));
    if (counter < 16) return ADDR_N_MISMATCH_COUNT + 12'(4 * (counter - 12));
    if (counter == 16) return ADDR_CAL_RULE_COUNT;
    return ADDR_SLIP_COUNT;
  endfunction

  function automatic string counter_name(int counter);
    if (counter < 4) return $sformatf("DROP_COUNT_%0d", counter);
    if (counter < 8) return $sformatf("UNDERRUN_COUNT_%0d", counter - 4);
    if (counter < 12) return $sformatf("LATE_COUNT_%0d", counter - 8);
    if (counter < 16) return $sformatf("N_MISMATCH_COUNT_%0d", counter - 12);
    if (counter == 16) return "CAL_RULE_COUNT";
    return "SLIP_COUNT";
  endfunction

  // An event that the counter must have counted by late and can't have counted before early
  function automatic void log_event(int counter, longint early, longint late);
    int irq_bit;
    if (counter >= 4 && counter < 8) underrun_words++;
    if (counter >= 8 && counter < 12) late_words++;
    counter_events[counter]++;
    log_counter.push_back(counter);
    log_early.push_back(early);
    log_late.push_back(late);
    irq_bit = irq_bit_of(counter);
    if (irq_first_early[irq_bit] < 0 || early < irq_first_early[irq_bit]) irq_first_early[irq_bit] = early;
    if (irq_first_late[irq_bit] < 0 || late < irq_first_late[irq_bit]) irq_first_late[irq_bit] = late;
  endfunction

  function automatic int events_logged(int counter);
    int total;
    total = 0;
    for (int i = 0; i < log_counter.size(); i++)
      if (log_counter[i] == counter) total++;
    return total;
  endfunction

  function automatic void clear_irq_tracking(logic [5:0] bits);
    for (int b = 0; b < 6; b++)
      if (bits[b]) begin
        irq_first_early[b] = -1;
        irq_first_late[b] = -1;
      end
  endfunction

  function automatic int events_by(int counter, bit use_late, longint limit);
    int total;
    total = 0;
    for (int i = 0; i < log_counter.size(); i++)
      if (log_counter[i] == counter && (use_late ? log_late[i] : log_early[i]) <= limit) total++;
    return total;
  endfunction

  // Underrun words of a channel on the line in superframes first to last
  function automatic int underruns_between(int k, int first, int last);
    int total;
    total = 0;
    for (int i = 0; i < log_counter.size(); i++)
      if (log_counter[i] == 4 + k && log_late[i] >= start_cycle[first] + LINE_DELAY
          && log_late[i] < start_cycle[last] + LINE_DELAY + SF_CYCLES) total++;
    return total;
  endfunction

  // Main reset seen by the bench
  function automatic void on_main_reset(longint t);
    first_superframe = last_superframe + 1;
    line_superframe = -1;
    active_cfg = -1;
    commit_cfg = -1;
    swap_index = -1;
    swaps = 0;
    rearm_waiting = 0;
    timer_state = TIMER_WAIT;
    for (int k = 0; k < CHANNELS; k++) begin
      pointer[k] = 0;
      init_expect[k] = 1;
      init_free_until[k] = t + 6;
      injected_seen[k] = 0;
    end
    log_counter.delete();
    log_early.delete();
    log_late.delete();
    for (int i = 0; i < COUNTERS; i++) counter_events[i] = 0;
  endfunction

  // A case's CRCs hold after a main reset, or after the case that it follows for that case's whole length
  function automatic bit crc_applies(int id, int previous);
    if (cfg_crc_superframes[id] == 0) return 0;
    if (previous < 0) return cfg_after[id] < 0 && swaps == 0;
    if (cfg_after[id] != previous || !activation_crc) return 0;
    if (last_superframe - activation_start[previous] != cfg_crc_superframes[previous]) begin
      note($sformatf("%s followed %s after %0d superframes, not %0d, so its CRCs are not compared", cfg_name[id],
                     cfg_name[previous], last_superframe - activation_start[previous], cfg_crc_superframes[previous]));
      return 0;
    end
    return 1;
  endfunction

  function automatic void start_superframe(longint f);
    bit was_enabled;
    bit now_enabled;
    last_superframe++;
    if (last_superframe >= SUPERFRAMES) begin
      fail("too many superframes for the record table");
      $finish;
    end
    start_cycle[last_superframe] = f;

    if (commit_cfg >= 0) begin
      if (f - commit_cycle < 8)
        fail($sformatf("commit acknowledged in cycle %0d, too close to the superframe start in cycle %0d to place", commit_cycle, f));
      swap_index = last_superframe + 2;
      swap_cfg = commit_cfg;
      commit_cfg = -1;
    end

    // Enable changes reach credit_init with the second req_sof after the commit
    if (swap_index == last_superframe + 1)
      for (int k = 0; k < CHANNELS; k++) begin
        was_enabled = active_cfg >= 0 && chan_enable(active_cfg, k);
        now_enabled = chan_enable(swap_cfg, k);
        if (was_enabled != now_enabled) begin
          init_expect[k] = !now_enabled;
          init_free_until[k] = f + 48;
        end
      end

    if (swap_index == last_superframe) begin
      activation_crc = crc_applies(swap_cfg, active_cfg);
      active_cfg = swap_cfg;
      swap_index = -1;
      swaps++;
      active_run = 0;
      activation_start[active_cfg] = last_superframe;
      note($sformatf("superframe %0d (frame_sync cycle %0d) starts %s%s", last_superframe, f, cfg_name[active_cfg],
                     pick(activation_crc, ", compared with its case CRCs", "")));
    end else if (active_cfg >= 0) begin
      active_run++;
    end
    superframe_config[last_superframe] = active_cfg;
    superframe_run[last_superframe] = active_run;
    superframe_crc[last_superframe] = active_cfg >= 0 && activation_crc;
    if (active_cfg >= 0 && cfg_rule[active_cfg]) log_event(16, f, f + LINE_DELAY + 255 + 16);
    last_start = f;
  endfunction

  function automatic void timer_step(longint t, bit pulse);
    case (timer_state)
      TIMER_WAIT: begin
        if (pulse) begin
          if (t - reset_rise < 8) fail("bench: frame_sync too soon after the main reset");
          start_superframe(t);
          timer_state = TIMER_RUN;
        end
      end
      TIMER_RUN: begin
        if (t == last_start + SF_CYCLES) begin
          if (rearm_waiting && !pulse) begin
            rearm_waiting = 0;
            timer_state = TIMER_HOLD;
          end else begin
            rearm_waiting = 0;
            start_superframe(t);
          end
        end else if (pulse) begin
          slip_pulses++;
          log_event(17, t, t + 16);
        end
      end
      default: begin
        if (pulse) begin
          start_superframe(t);
          timer_state = TIMER_RUN;
        end
      end
    endcase
  endfunction

  // Line checks. Each superframe prints its first few errors and counts the rest.
  int line_errors;

  function automatic void line_fail(string message);
    line_errors++;
    if (line_errors <= 4) fail(message);
    else errors++;
  endfunction

  function automatic void expect_quiet(longint t, string reason);
    if (line_valid !== 1'b0) line_fail($sformatf("line_valid is high, expected low %s", reason));
    else if (line_data !== '0) line_fail($sformatf("line_data is not zero while line_valid is low %s", reason));
  endfunction

  function automatic string word_text(logic [319:0] word);
    return $sformatf("%02x %02x %02x %02x %02x %02x %02x %02x ...", word[7:0], word[15:8], word[23:16], word[31:24],
                     word[39:32], word[47:40], word[55:48], word[63:56]);
  endfunction

  function automatic void check_word(longint t, int k, int id, int w, logic [319:0] word, int entry, int quarter);
    int c;
    int n;
    int count;
    int first_bad;
    int found;
    logic [7:0] expected [40];
    logic [7:0] seen_data [40];
    bit is_data [40];
    bit match;
    string where;
    c = chan_c(id, k);
    n = chan_n(id, k);
    where = $sformatf("entry %0d quarter %0d, channel %0d word %0d", entry, quarter, k, w);

    // A word past N, or of a disabled channel, was never written
    if (!chan_enable(id, k) || w >= n) begin
      if (word === STUFF_WORD) begin
        log_event(4 + k, t - 64, t);
        superframe_underruns[k]++;
      end else if (word === '0) begin
        log_event(8 + k, t - 64, t);
      end else begin
        line_fail($sformatf("%s is past N = %0d and must be stuff, saw %s", where, n, word_text(word)));
      end
      return;
    end

    count = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      bit data;
      data = data_slot(c, n, longint'(w) * SLOTS + slot);
      for (int b = 0; b < slot_bytes; b++) begin
        int i;
        i = slot * SLOT_BYTES + b;
        is_data[i] = data;
        expected[i] = data ? stream_byte(k, pointer[k] + count) : STUFF_BYTE;
        if (data) begin
          seen_data[count] = word[8 * i +: 8];
          count++;
        end
      end
    end
    match = 1;
    first_bad = -1;
    for (int i = 0; i < word_bytes; i++)
      if (word[8 * i +: 8] !== expected[i]) begin
        match = 0;
        if (first_bad < 0) first_bad = i;
      end

    if (match) begin
      pointer[k] += count;
      superframe_bytes += count;
      total_bytes[k] += count;
      return;
    end
    if (word === STUFF_WORD) begin
      log_event(4 + k, t - 64, t);
      superframe_underruns[k]++;
      return;
    end
    if (word === '0) begin
      log_event(8 + k, t - 64, t);
      pointer[k] += count;
      superframe_late_bytes[k] += count;
      return;
    end

    // Look for the bytes elsewhere in the stream to name the loss or repeat
    found = 0;
    if (count >= 4)
      for (longint offset = -4096; offset <= 32768 && found == 0; offset++) begin
        bit same;
        if (offset == 0 || pointer[k] + offset < 0) continue;
        same = 1;
        for (int i = 0; i < count && same; i++)
          if (stream_byte(k, pointer[k] + offset + i) !== seen_data[i]) same = 0;
        if (same) begin
          found = 1;
          if (offset < 0 && -offset <= superframe_late_bytes[k])
            line_fail($sformatf("%s carries stream bytes %0d.. where bytes %0d.. were due: the data of an earlier late word was sent later, not dropped",
                           where, pointer[k] + offset, pointer[k]));
          else
            line_fail($sformatf("%s carries stream bytes %0d.. where bytes %0d.. were due: %0d bytes %s",
                           where, pointer[k] + offset, pointer[k], offset < 0 ? -offset : offset,
                           pick(offset < 0, "repeated", "lost")));
          pointer[k] += offset + count;
        end
      end
    if (found == 0) begin
      line_fail($sformatf("%s byte %0d (%s slot) is 0x%02x, expected 0x%02x (stream byte %0d of channel %0d); word %s",
                     where, first_bad, pick(is_data[first_bad], "data", "stuff"), word[8 * first_bad +: 8],
                     expected[first_bad], pointer[k], k, word_text(word)));
      pointer[k] += count;
    end
  endfunction

  function automatic void begin_superframe();
    for (int k = 0; k < CHANNELS; k++) begin
      word_index[k] = 0;
      superframe_underruns[k] = 0;
      superframe_late_bytes[k] = 0;
    end
    superframe_bytes = 0;
    crc_misses = 0;
    line_errors = 0;
  endfunction

  function automatic void end_superframe(longint t, int index, int id);
    longint line_end;
    line_end = t;
    for (int k = 0; k < channel_count; k++) begin
      // Words that the calendar never asked for take their bytes with them
      if (chan_enable(id, k) && word_index[k] < chan_n(id, k) && superframe_underruns[k] == 0)
        for (int w = word_index[k]; w < chan_n(id, k); w++)
          pointer[k] += data_bytes_of_word(chan_c(id, k), chan_n(id, k), w);
      if (cfg_mismatch[id][k]) log_event(12 + k, line_end - 64, line_end + 16);
    end
    if (crc_misses > 0)
      note($sformatf("%0d line words of superframe %0d of %s differ from the case CRCs", crc_misses, superframe_run[index], cfg_name[id]));
    if (line_errors > 4) note($sformatf("%0d more line errors in superframe %0d of %s", line_errors - 4, superframe_run[index], cfg_name[id]));
    if (superframe_run[index] >= 1) begin
      steady_bytes += superframe_bytes;
      steady_superframes++;
    end
  endfunction

  function automatic void check_entry(longint t, int index, int e);
    int id;
    bit any_valid;
    logic [7:0] code;
    logic [319:0] word;
    logic [31:0] crc;
    id = superframe_config[index];
    if (e == 0) begin_superframe();

    if (id < 0) begin
      expect_quiet(t, $sformatf("before the first calendar swap (entry %0d)", e));
    end else if (is_parity(id, e)) begin
      expect_quiet(t, $sformatf("in parity entry %0d", e));
    end else begin
      any_valid = 0;
      for (int q = 0; q < quarter_count; q++) begin
        code = owner(id, e, q);
        if (code < 8'(CHANNELS) || code == OWNER_OVERHEAD) any_valid = 1;
      end
      if (!any_valid) begin
        expect_quiet(t, $sformatf("in idle entry %0d", e));
      end else begin
        if (line_valid !== 1'b1) line_fail($sformatf("line_valid is low in entry %0d of %s, expected high", e, cfg_name[id]));
        else line_valid_cycles++;
        for (int q = 0; q < quarter_count; q++) begin
          code = owner(id, e, q);
          word = line_data[WORD_BITS * q +: WORD_BITS];
          if (code < 8'(CHANNELS)) begin
            check_word(t, int'(code), id, word_index[code], word, e, q);
            word_index[code]++;
          end else if (word !== '0) begin
            line_fail($sformatf("entry %0d quarter %0d (owner 0x%02x) is not zero: %s", e, q, code, word_text(word)));
          end
        end
      end
    end
    if (id >= 0 && superframe_crc[index] && superframe_run[index] < cfg_crc_superframes[id]) begin
      crc = line_crc(line_data, line_valid);
      if (crc !== cfg_crc[id][superframe_run[index] * SF_CYCLES + e]) begin
        crc_misses++;
        if (crc_misses <= 2)
          fail($sformatf("line word of entry %0d, superframe %0d of %s: CRC 0x%08x, case expects 0x%08x",
                         e, superframe_run[index], cfg_name[id], crc, cfg_crc[id][superframe_run[index] * SF_CYCLES + e]));
        else
          errors++;
      end
    end
    if (id >= 0 && e == SF_CYCLES - 1) end_superframe(t, index, id);
  endfunction

  function automatic void line_step(longint t);
    int next;
    int e;
    if (t < judge_from) return;
    if (!rst_n) begin
      if (t >= reset_fall + 6) expect_quiet(t, "during the main reset");
      return;
    end
    next = line_superframe < 0 ? first_superframe : line_superframe + 1;
    if (next <= last_superframe && t >= start_cycle[next] + LINE_DELAY) line_superframe = next;
    if (line_superframe < 0) begin
      expect_quiet(t, "before the first superframe after the main reset");
      return;
    end
    e = int'(t - start_cycle[line_superframe] - LINE_DELAY);
    if (e >= SF_CYCLES) begin
      expect_quiet(t, "while the timer holds");
      return;
    end
    check_entry(t, line_superframe, e);
  endfunction

  function automatic void init_step(longint t);
    for (int k = 0; k < CHANNELS; k++) begin
      if (t < judge_from || t <= init_free_until[k]) continue;
      if (client_credit_init[k] !== init_expect[k]) begin
        if (!init_reported[k])
          fail($sformatf("client%0d_credit_init is %0b, expected %0b", k, client_credit_init[k], init_expect[k]));
        init_reported[k] = 1;
      end else begin
        init_reported[k] = 0;
      end
    end
  endfunction

  // One step a cycle, between the edges
  always @(negedge clk) begin
    longint t;
    bit pulse;
    t = cycle;

    pulse = t == sync_next;
    frame_sync = pulse;
    if (pulse) sync_next += sync_period;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall = t;
        on_main_reset(t);
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_rise = t;
      end
      timer_step(t, pulse);
    end

    for (int k = 0; k < CHANNELS; k++) begin
      if (!rst_n || client_injected[k] < injected_seen[k]) injected_seen[k] = 0;
      while (rst_n && injected_seen[k] < client_injected[k]) begin
        log_event(k, t - 1, t + 16);
        injected_seen[k]++;
      end
    end

    line_step(t);
    init_step(t);
  end

  // AHB-Lite master. One process serves every transfer and checks its response, so the
  // sequence code stays small after Verilator inlines it.
  longint ahb_done_cycle;
  int ahb_last_waits;
  bit bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_wdata;
  logic [2:0] bus_size;
  bit bus_expect_error;
  bit bus_any_response;
  bit bus_check;
  logic [31:0] bus_expected;
  logic [31:0] bus_mask;
  string bus_what;
  logic [31:0] bus_rdata;
  bit bus_error;
  int bus_requests;
  int bus_served;

  task automatic bus_request(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                             input bit expect_error, input bit check, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_size = size;
    bus_expect_error = expect_error;
    bus_any_response = 0;
    bus_check = check;
    bus_expected = expected;
    bus_mask = mask;
    bus_what = what;
    bus_requests++;
    wait (bus_served == bus_requests);
  endtask

  // Either response will do, but it must come and follow the protocol
  task automatic reg_read_any(input logic [11:0] address, output logic [31:0] value, output bit error);
    bus_write = 1'b0;
    bus_address = address;
    bus_wdata = 32'd0;
    bus_size = 3'd2;
    bus_expect_error = 1'b0;
    bus_any_response = 1'b1;
    bus_check = 1'b0;
    bus_requests++;
    wait (bus_served == bus_requests);
    value = bus_rdata;
    error = bus_error;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0,
                           input logic [2:0] size = 3'd2);
    bus_request(1'b1, address, value, size, expect_error, 1'b0, 32'd0, 32'd0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 0,
                          input logic [2:0] size = 3'd2);
    bus_request(1'b0, address, 32'd0, size, expect_error, 1'b0, 32'd0, 32'd0, "");
    value = bus_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF,
                            input string what = "");
    bus_request(1'b0, address, 32'd0, 3'd2, 1'b0, 1'b1, expected, mask, what);
  endtask

  task automatic status_expect(input int bit_index, input bit expected, input string what);
    bus_request(1'b0, ADDR_STATUS, 32'd0, 3'd2, 1'b0, 1'b1, 32'(expected) << bit_index, 32'h1 << bit_index, what);
  endtask

  function automatic string register_name(logic [11:0] address);
    if (address >= ADDR_CALENDAR) return $sformatf("CALENDAR[%0d]", (address - ADDR_CALENDAR) / 4);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_IRQ_STATUS: return "IRQ_STATUS";
      ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDR_FEC: return "FEC";
      default: return $sformatf("0x%03x", address);
    endcase
  endfunction

  initial begin
    int guard;
    int waits;
    bit first_error;
    bus_requests = 0;
    bus_served = 0;
    forever begin
      wait (bus_requests != bus_served);
      @(negedge fabric_clk);
      guard = 0;
      while (ahb_hreadyout !== 1'b1 && guard < 256) begin
        @(negedge fabric_clk);
        guard++;
      end
      ahb_hsel = 1'b1;
      ahb_haddr = bus_address;
      ahb_htrans = 2'b10;
      ahb_hwrite = bus_write;
      ahb_hsize = bus_size;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = bus_wdata;
      waits = 0;
      first_error = 0;
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1) first_error = 1;
        else if (first_error) fail($sformatf("ERROR response to %s dropped HRESP before its second cycle", register_name(bus_address)));
        waits++;
        @(negedge fabric_clk);
        if (waits > 400) begin
          fail($sformatf("no response to the %s of %s after %0d wait states", pick(bus_write, "write", "read"),
                         register_name(bus_address), waits));
          break;
        end
      end
      bus_rdata = ahb_hrdata;
      bus_error = ahb_hresp === 1'b1;
      ahb_done_cycle = cycle;
      ahb_last_waits = waits;
      if (bus_error && !first_error) fail($sformatf("ERROR response to %s lasted one cycle, not two", register_name(bus_address)));
      if (!bus_error && first_error) fail($sformatf("response to %s began as ERROR and ended as OKAY", register_name(bus_address)));
      if (!bus_any_response && bus_error != bus_expect_error)
        fail($sformatf("%s of %s%s (size %0d): %s response, expected %s", pick(bus_write, "write", "read"),
                       pick(bus_write, $sformatf("0x%08x to ", bus_wdata), ""), register_name(bus_address), bus_size,
                       pick(bus_error, "ERROR", "OKAY"), pick(bus_expect_error, "ERROR", "OKAY")));
      else if (bus_check && (bus_rdata & bus_mask) !== (bus_expected & bus_mask))
        fail($sformatf("%s reads 0x%08x%s, expected 0x%08x under mask 0x%08x", register_name(bus_address), bus_rdata,
                       pick(bus_what == "", "", {" ", bus_what}), bus_expected, bus_mask));
      @(posedge fabric_clk);
      bus_served = bus_requests;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error);
    bus_request(write, address, wdata, size, 1'b0, 1'b0, 32'd0, 32'd0, "");
    rdata = bus_rdata;
    error = bus_error;
  endtask

  // Sequencing steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic longint phase();
    return cycle - last_start;
  endfunction

  task automatic wait_phase(int from, int to = 200);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (rst_n && timer_state == TIMER_RUN && phase() >= from && phase() <= to) break;
      if (cycle - start > 4 * SF_CYCLES) begin
        fail($sformatf("timer never reached phase %0d", from));
        break;
      end
    end
  endtask

  task automatic wait_superframe(int index);
    longint start;
    longint budget;
    start = cycle;
    budget = 2 * SF_CYCLES * longint'(index - last_superframe + 1);
    while (last_superframe < index) begin
      @(negedge clk);
      if (cycle - start > budget) begin
        fail($sformatf("superframe %0d never started", index));
        break;
      end
    end
  endtask

  // Wait until the line has carried count whole superframes of a configuration
  task automatic wait_line_runs(int id, int count);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (line_superframe >= 0 && superframe_config[line_superframe] == id && superframe_run[line_superframe] >= count) break;
      if (cycle - start > longint'(count + 4) * SF_CYCLES * 2) begin
        fail($sformatf("line never carried %0d superframes of %s", count, cfg_name[id]));
        break;
      end
    end
  endtask

  task automatic wait_main_ready();
    logic [31:0] value;
    for (int i = 0; i < 64; i++) begin
      reg_read(ADDR_STATUS, value);
      if (value[ST_MAIN_RESET] === 1'b0) return;
    end
    fail("STATUS.MAIN_RESET stayed 1 after the main reset ended");
  endtask

  task automatic main_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  // Release away from frame_sync so that the timer takes the next pulse
  task automatic main_reset_release();
    while (sync_next - cycle < 40 || sync_next - cycle > SF_CYCLES - 8) @(negedge clk);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert(int length);
    @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b0;
    repeat (2) @(negedge fabric_clk);
    for (int i = 2; i < length; i++) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("during the fabric reset HREADYOUT is %0b and HRESP is %0b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      @(negedge fabric_clk);
    end
    clear_irq_tracking(6'h3F);
  endtask

  // The next transfer starts on the negedge right after the release
  task automatic fabric_reset_release();
    @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (16) @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    main_reset_release();
    wait_main_ready();
  endtask

  task automatic do_program_config(int id, int first = 0, int last = SF_CYCLES - 1);
    reg_write(ADDR_FEC, cfg_fec[id]);
    for (int k = 0; k < CHANNELS; k++) reg_write(ADDR_CHAN_CFG + 12'(4 * k), cfg_chan[id][k]);
    for (int e = first; e <= last; e++) reg_write(ADDR_CALENDAR + 12'(4 * e), cfg_cal[id][e]);
  endtask

  // Commit in the middle of a superframe so that the swap lands where the bench expects it
  task automatic do_commit(int id, int target = -1);
    logic [31:0] unused;
    bit error;
    if (target >= 0) begin
      if (last_superframe > target - 3)
        fail($sformatf("commit of %s is too late for superframe %0d (now %0d)", cfg_name[id], target, last_superframe));
      wait_superframe(target - 3);
    end
    wait_phase(40, 120);
    if (target >= 0 && last_superframe != target - 3)
      fail($sformatf("commit of %s missed superframe %0d", cfg_name[id], target - 3));
    ahb_transfer(1'b1, ADDR_CTRL, 32'h1, 3'd2, unused, error);
    if (error) return;
    if (timer_state != TIMER_RUN || ahb_done_cycle - last_start < 40 || last_start + SF_CYCLES - ahb_done_cycle < 12)
      fail($sformatf("commit of %s acknowledged at phase %0d of the superframe, too near a boundary", cfg_name[id], ahb_done_cycle - last_start));
    commit_cycle = ahb_done_cycle;
    commit_cfg = id;
    status_expect(ST_COMMIT_PENDING, 1'b1, "after the commit");
  endtask

  // The commit goes with the start that ends the hold
  task automatic commit_in_hold(int id);
    logic [31:0] unused;
    bit error;
    while (timer_state != TIMER_HOLD) @(negedge clk);
    wait_cycles(20);
    ahb_transfer(1'b1, ADDR_CTRL, 32'h1, 3'd2, unused, error);
    if (error) return;
    if (timer_state != TIMER_HOLD || sync_next - ahb_done_cycle < 8)
      fail($sformatf("commit of %s acknowledged too near the end of the hold", cfg_name[id]));
    commit_cycle = ahb_done_cycle;
    commit_cfg = id;
  endtask

  task automatic rearm();
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, ADDR_CTRL, 32'h2, 3'd2, unused, error);
    if (ahb_done_cycle - last_start < 8 || last_start + SF_CYCLES - ahb_done_cycle < 12)
      fail($sformatf("REARM acknowledged at phase %0d of the superframe, too near a boundary", ahb_done_cycle - last_start));
    rearm_waiting = 1;
  endtask

  task automatic do_wait_swap(int id);
    logic [31:0] value;
    longint start;
    start = cycle;
    while (!(swap_index >= 0 && swap_cfg == id) && active_cfg != id) begin
      @(negedge clk);
      if (cycle - start > 3 * SF_CYCLES) begin
        fail($sformatf("commit of %s never went with a superframe start", cfg_name[id]));
        return;
      end
    end
    if (active_cfg != id) begin
      wait_superframe(swap_index - 1);
      wait_phase(170, 190);
      status_expect(ST_COMMIT_PENDING, 1'b1, "in the superframe before the swap");
      wait_superframe(swap_index < 0 ? last_superframe : swap_index);
    end
    wait_phase(100, 200);
    reg_read(ADDR_STATUS, value);
    if (value[ST_COMMIT_PENDING] !== 1'b0) fail($sformatf("STATUS 0x%08x: COMMIT_PENDING still 1 after the swap", value));
    if (value[ST_CAL_SELECT] !== 1'(swaps % 2))
      fail($sformatf("STATUS 0x%08x: CAL_SELECT is %0b after %0d swaps since the main reset", value, value[ST_CAL_SELECT], swaps));
    if (value[ST_CAL_COMPLETE] !== 1'b0) fail($sformatf("STATUS 0x%08x: CAL_COMPLETE still 1 after the swap", value));
  endtask

  task automatic do_bring_up(int id);
    do_program_config(id);
    status_expect(ST_CAL_COMPLETE, 1'b1, "after 256 calendar writes");
    do_commit(id);
    do_wait_swap(id);
  endtask

  // Counters against the events on the line, allowing for events in flight during the read
  task automatic do_check_counters(string what);
    logic [31:0] value [COUNTERS];
    longint read_start [COUNTERS];
    longint read_end [COUNTERS];
    int low;
    int high;
    for (int i = 0; i < COUNTERS; i++) begin
      read_start[i] = cycle;
      reg_read(counter_address(i), value[i]);
      read_end[i] = cycle;
    end
    wait_cycles(96);
    for (int i = 0; i < COUNTERS; i++) begin
      low = events_by(i, 1, read_start[i]);
      high = events_by(i, 0, read_end[i]);
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
      if (int'(value[i]) < low || int'(value[i]) > high)
        fail($sformatf("%s: %s reads %0d, the bench saw %0d%s", what, counter_name(i), value[i], low,
                       pick(high != low, $sformatf(" to %0d", high), "")));
    end
  endtask

  task automatic do_check_irq(string what);
    logic [31:0] status;
    logic [31:0] enable;
    longint read_start;
    longint read_end;
    read_start = cycle;
    reg_read(ADDR_IRQ_STATUS, status);
    read_end = cycle;
    reg_read(ADDR_IRQ_ENABLE, enable);
    if (irq !== |(status[5:0] & enable[5:0]))
      fail($sformatf("%s: irq is %0b with IRQ_STATUS 0x%02x and IRQ_ENABLE 0x%02x", what, irq, status[5:0], enable[5:0]));
    wait_cycles(96);
    for (int b = 0; b < 6; b++) begin
      if (irq_first_late[b] >= 0 && irq_first_late[b] <= read_start && status[b] !== 1'b1)
        fail($sformatf("%s: IRQ_STATUS bit %0d is clear after its event in cycle %0d", what, b, irq_first_late[b]));
      if ((irq_first_early[b] < 0 || irq_first_early[b] > read_end) && status[b] !== 1'b0)
        fail($sformatf("%s: IRQ_STATUS bit %0d is set with no event", what, b));
    end
  endtask

  task automatic check_fill(int k, output logic [31:0] value);
    reg_read(ADDR_FILL + 12'(4 * k), value);
    note($sformatf("FILL_%0d now %0d, lowest %0d, highest %0d", k, value[4:0], value[12:8], value[20:16]));
    if (value[4:0] > 5'd16 || value[20:16] > 5'd16 || value[12:8] > value[20:16])
      fail($sformatf("FILL_%0d reads 0x%08x: now %0d, lowest %0d, highest %0d", k, value, value[4:0], value[12:8], value[20:16]));
  endtask

  // Client accounting after its channel has starved. Every credit is back but those of
  // a part row in the packer and of at most one row that the mapper can't use alone.
  task automatic check_drained(int k);
    int partial;
    partial = int'(client_sent[k] % 5);
    if (client_count[k] > POOL || client_count[k] < POOL - 5 - partial)
      fail($sformatf("client %0d holds %0d credits after its channel starved, expected %0d to %0d (%0d words sent)",
                     k, client_count[k], POOL - 5 - partial, POOL, client_sent[k]));
  endtask

  // Heavy steps run in one service process, for the same reason as the bus
  localparam int SERVICE_LOAD = 1;
  localparam int SERVICE_BUILD = 2;
  localparam int SERVICE_PROGRAM = 3;
  localparam int SERVICE_COMMIT = 4;
  localparam int SERVICE_WAIT_SWAP = 5;
  localparam int SERVICE_BRING_UP = 6;
  localparam int SERVICE_COUNTERS = 7;
  localparam int SERVICE_IRQ = 8;
  localparam int SERVICE_MAIN_RESET = 9;
  localparam int SERVICE_BURSTS = 10;
  localparam int SERVICE_BACKLOG = 11;
  localparam int SERVICE_OWNER = 12;

  int service_requests;
  int service_served;
  int service_command;
  int service_id;
  int service_first;
  int service_last;
  string service_text;
  int service_result;
  int service_channel;
  int build_c [CHANNELS];
  int build_n [CHANNELS];
  bit build_enable [CHANNELS];

  task automatic service(input int command, input int id = 0, input int first = 0, input int last = 0, input string text = "");
    service_command = command;
    service_id = id;
    service_first = first;
    service_last = last;
    service_text = text;
    service_requests++;
    wait (service_served == service_requests);
  endtask

  initial begin
    service_requests = 0;
    service_served = 0;
    forever begin
      wait (service_requests != service_served);
      case (service_command)
        SERVICE_LOAD: service_result = do_load_case(service_text);
        SERVICE_BUILD: service_result = do_build_config(service_text, service_first, service_last, build_c, build_n, build_enable);
        SERVICE_BURSTS: service_result = do_build_bursts(service_text, service_first);
        SERVICE_BACKLOG: service_result = do_build_backlog(service_text);
        SERVICE_OWNER: do_set_owner(service_id, service_first, service_last, service_channel);
        SERVICE_PROGRAM: do_program_config(service_id, service_first, service_last);
        SERVICE_COMMIT: do_commit(service_id, service_first);
        SERVICE_WAIT_SWAP: do_wait_swap(service_id);
        SERVICE_BRING_UP: do_bring_up(service_id);
        SERVICE_COUNTERS: do_check_counters(service_text);
        SERVICE_IRQ: do_check_irq(service_text);
        SERVICE_MAIN_RESET: begin
          main_reset_assert();
          wait_cycles(service_first);
          main_reset_release();
          wait_main_ready();
        end
        default: fail("bench: unknown service");
      endcase
      service_served = service_requests;
    end
  end

  task automatic load_case(input string name, output int id);
    service(SERVICE_LOAD, 0, 0, 0, name);
    id = service_result;
  endtask

  task automatic build_config(input string name, input int block, input int parity, input int c [CHANNELS],
                              input int n [CHANNELS], input bit enable [CHANNELS], output int id);
    build_c = c;
    build_n = n;
    build_enable = enable;
    service(SERVICE_BUILD, 0, block, parity, name);
    id = service_result;
  endtask

  task automatic build_bursts(input string name, input int c, output int id);
    service(SERVICE_BURSTS, 0, c, 0, name);
    id = service_result;
  endtask

  task automatic build_backlog(input string name, output int id);
    service(SERVICE_BACKLOG, 0, 0, 0, name);
    id = service_result;
  endtask

  task automatic set_owner(input int id, input int entry, input int quarter, input int k);
    service_channel = k;
    service(SERVICE_OWNER, id, entry, quarter);
  endtask

  task automatic program_config(input int id, input int first = 0, input int last = SF_CYCLES - 1);
    service(SERVICE_PROGRAM, id, first, last);
  endtask

  task automatic commit(input int id, input int target = -1);
    service(SERVICE_COMMIT, id, target);
  endtask

  task automatic wait_swap(input int id);
    service(SERVICE_WAIT_SWAP, id);
  endtask

  task automatic bring_up(input int id);
    service(SERVICE_BRING_UP, id);
  endtask

  task automatic check_counters(input string what);
    service(SERVICE_COUNTERS, 0, 0, 0, what);
  endtask

  task automatic check_irq(input string what);
    service(SERVICE_IRQ, 0, 0, 0, what);
  endtask

  task automatic main_reset_pulse(input int length);
    service(SERVICE_MAIN_RESET, 0, length);
  endtask

  // Runs
  task automatic run_workload();
    int id;
    int turnaround;
    real gbps;
    load_case("sustained_4x400g", id);

    // Every client spends a credit as late as the interface allows, 9 cycles after it
    // reaches the pins, unless +turnaround=N asks for another figure
    if (!$value$plusargs("turnaround=%d", turnaround)) turnaround = 9;
    for (int k = 0; k < CHANNELS; k++) client_turnaround[k] = turnaround;
    bring_up(id);
    wait_line_runs(id, cfg_crc_superframes[id]);
    for (int k = 0; k < CHANNELS; k++)
      if (events_logged(4 + k) != 0)
        fail($sformatf("channel %0d underran %0d words with a client turn-around of %0d cycles", k, events_logged(4 + k),
                       client_turnaround[k]));
    check_counters("after the workload");
    check_irq("after the workload");
    for (int k = 0; k < CHANNELS; k++) begin
      logic [31:0] fill;
      check_fill(k, fill);
    end

    // Payload over every superframe after the first, underruns included
    if (steady_superframes == 0) begin
      fail("no whole superframe in steady state");
    end else begin
      gbps = real'(steady_bytes) * 8.0 / (real'(steady_superframes) * SF_CYCLES * period_ns);
      $display("FIGURE payload_gbps %0.1f", gbps);
      if (gbps < 1600.0) fail($sformatf("payload of %0.1f Gb/s is under 1600", gbps));
      note($sformatf("%0d bytes over %0d superframes in steady state", steady_bytes, steady_superframes));
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_lines();
    int single;
    int dual;
    load_case("single_400g", single);
    load_case("dual_400g", dual);
    bring_up(single);
    wait_line_runs(single, 4);
    check_counters("one client on a 400G line");

    main_reset_pulse(20);
    bring_up(dual);
    wait_line_runs(dual, 4);
    check_counters("two clients on an 800G line");
  endtask

  task automatic run_ratechange();
    int first;
    int second;
    int third;
    int c [CHANNELS];
    int n [CHANNELS];
    bit enable [CHANNELS];
    logic [31:0] fill;
    logic [31:0] value;
    logic [31:0] underruns_disabled [CHANNELS];
    logic [31:0] underruns_drained [CHANNELS];
    int stall_first;
    int stall_last;
    load_case("change_a", first);
    load_case("change_b", second);
    cfg_after[second] = first;
    c[0] = rate_slots(400);
    c[1] = rate_slots(400);
    c[2] = rate_slots(200);
    c[3] = rate_slots(250);
    for (int k = 0; k < CHANNELS; k++) n[k] = quarters_for(c[k]);
    enable = '{1, 1, 1, 1};
    build_config("reenable", 32, 2, c, n, enable, third);

    bring_up(first);
    program_config(second);
    commit(second, activation_start[first] + cfg_crc_superframes[first]);

    // Shadow writes while the commit is pending
    reg_write(ADDR_FEC, 32'h0004_0010, 1);
    reg_write(ADDR_CHAN_CFG + 12'd8, 32'h8000_0101, 1);
    reg_write(ADDR_CALENDAR + 12'd20, 32'h0000_0000, 1);
    reg_write(ADDR_CALENDAR + 12'd1020, 32'h0303_0303, 1);
    reg_write(ADDR_CTRL, 32'h1, 1);
    reg_write(ADDR_CTRL, 32'h0, 0);
    reg_expect(ADDR_FEC, cfg_fec[second], 32'hFFFF_FFFF, "after a refused write");
    reg_expect(ADDR_CHAN_CFG + 12'd8, cfg_chan[second][2], 32'hFFFF_FFFF, "after a refused write");
    status_expect(ST_COMMIT_PENDING, 1'b1, "after refused writes");
    wait_swap(second);

    // Channels 2 and 3 are now disabled with words held
    wait_cycles(64);
    for (int k = 2; k < CHANNELS; k++) begin
      check_fill(k, fill);
      if (client_held[k] < 5 * int'(fill[4:0]) || client_held[k] > 5 * int'(fill[4:0]) + 4)
        fail($sformatf("FILL_%0d shows %0d rows with %0d words held", k, fill[4:0], client_held[k]));
      client_gaps[k] = 1;
      client_hold_off[k] = 48;
      reg_read(ADDR_UNDERRUN_COUNT + 12'(4 * k), underruns_disabled[k]);
    end

    program_config(third);
    commit(third);
    wait_swap(third);
    wait_line_runs(third, 2);
    for (int k = 2; k < CHANNELS; k++) client_hold_off[k] = 0;
    check_counters("after re-enabling channels 2 and 3");
    for (int k = 2; k < CHANNELS; k++) begin
      reg_read(ADDR_UNDERRUN_COUNT + 12'(4 * k), value);
      if (value != underruns_disabled[k])
        fail($sformatf("UNDERRUN_COUNT_%0d rose from %0d to %0d after the channel was enabled again", k, underruns_disabled[k], value));
    end

    // Drain the re-enabled channels
    wait_phase(20, 40);
    stall_first = last_superframe + 1;
    client_stall[2] = 1;
    client_stall[3] = 1;
    wait_cycles(300);
    check_drained(2);
    check_drained(3);
    client_stall[2] = 0;
    client_stall[3] = 0;
    stall_last = last_superframe + 1;

    // The drain's own underruns are in the superframes whose words were written while the
    // clients stalled, and the count must hold still after them
    wait_superframe(stall_last + 1);
    wait_phase(40, 60);
    for (int k = 2; k < CHANNELS; k++) begin
      reg_read(ADDR_UNDERRUN_COUNT + 12'(4 * k), underruns_drained[k]);
      note($sformatf("UNDERRUN_COUNT_%0d reads %0d after the drain, %0d words in superframes %0d to %0d", k,
                     underruns_drained[k], underruns_between(k, stall_first, stall_last), stall_first, stall_last));
    end
    wait_line_runs(third, superframe_run[last_superframe] + 2);
    check_counters("after draining channels 2 and 3");
    for (int k = 2; k < CHANNELS; k++) begin
      reg_read(ADDR_UNDERRUN_COUNT + 12'(4 * k), value);
      if (value != underruns_drained[k])
        fail($sformatf("UNDERRUN_COUNT_%0d rose from %0d to %0d after the channel had recovered from the drain", k,
                       underruns_drained[k], value));
      if (underruns_between(k, activation_start[third], last_superframe - 1) != underruns_between(k, stall_first, stall_last))
        fail($sformatf("channel %0d underran %0d words since it was enabled again, %0d of them outside the drain", k,
                       underruns_between(k, activation_start[third], last_superframe - 1),
                       underruns_between(k, activation_start[third], last_superframe - 1) - underruns_between(k, stall_first, stall_last)));
    end
  endtask

  task automatic run_window();
    int first;
    int second;
    int third;
    int c [CHANNELS];
    int n [CHANNELS];
    bit enable [CHANNELS];
    load_case("window_a", first);
    load_case("window_b", second);
    cfg_after[second] = first;
    bring_up(first);
    program_config(second);
    commit(second, activation_start[first] + cfg_crc_superframes[first]);
    wait_swap(second);
    wait_line_runs(second, cfg_crc_superframes[second]);
    check_counters("after the window change");

    // Sparse patterns, where a data slot late in the word has few data slots before it and
    // a stuff slot sits among data of the same rows. Channel 0 gets a quarter past its N.
    n = '{200, 120, 160, 90};
    c = '{1341, 311, 2930, 608};
    enable = '{1, 1, 1, 1};
    build_config("sparse", 32, 2, c, n, enable, third);
    set_owner(third, 228, 1, 0);
    if (!cfg_mismatch[third][0]) fail("bench: sparse gives channel 0 its N");
    program_config(third);
    commit(third);
    wait_swap(third);
    wait_line_runs(third, 3);
    check_counters("after the sparse patterns");
    if (events_logged(12) == 0) fail("sparse: no N mismatch of channel 0 was counted");
  endtask

  task automatic run_calendar();
    string names [3];
    int id;
    longint start;
    bit saturated;
    names = '{"rule_burst", "n_mismatch", "unknown_owner"};
    for (int i = 0; i < 3; i++) begin
      load_case(names[i], id);
      if (i > 0) main_reset_pulse(20);
      bring_up(id);
      wait_line_runs(id, cfg_crc_superframes[id]);
      check_counters(names[i]);
      for (int k = 0; k < CHANNELS; k++)
        if (cfg_mismatch[id][k] && events_logged(12 + k) == 0)
          fail($sformatf("%s: no N mismatch of channel %0d was counted", names[i], k));
      if (cfg_rule[id] && events_logged(16) == 0) fail($sformatf("%s broke the rule but no superframe was counted", names[i]));
    end

    // Backlogs past the owed requests that the scheduler keeps, and a stream start that waits
    // behind about 150 of them. Late words come faster than the one a cycle that ev_late can
    // report, so the counters trail the line and only the line is checked.
    build_backlog("backlog", id);
    main_reset_pulse(20);
    bring_up(id);
    wait_line_runs(id, 3);

    // Late counters up to saturation. A channel counts at most one late word a cycle, so
    // 65,535 take about 280 superframes. The margin covers words still queued for a counter.
    build_bursts("bursts", rate_slots(200), id);
    main_reset_pulse(20);
    bring_up(id);
    start = cycle;
    saturated = 0;
    while (!saturated) begin
      @(negedge clk);
      saturated = 1;
      for (int k = 0; k < CHANNELS; k++)
        if (counter_events[8 + k] < 65535 + 512) saturated = 0;
      if (cycle - start > 320 * SF_CYCLES) begin
        fail($sformatf("late words of the bursts: %0d %0d %0d %0d after 320 superframes, too few to saturate",
                       counter_events[8], counter_events[9], counter_events[10], counter_events[11]));
        break;
      end
    end
    note($sformatf("late words %0d %0d %0d %0d over %0d cycles", counter_events[8], counter_events[9],
                   counter_events[10], counter_events[11], cycle - start));
    check_counters("after the late counters saturated");
  endtask

  task automatic run_swap();
    int first;
    int second;
    load_case("swap_a", first);
    load_case("swap_b", second);
    cfg_after[second] = first;
    bring_up(first);
    program_config(second);
    commit(second, activation_start[first] + cfg_crc_superframes[first]);
    wait_swap(second);
    wait_line_runs(second, cfg_crc_superframes[second]);
    check_counters("after the calendar pair");
  endtask

  task automatic run_mainreset();
    int first;
    int second;
    int third;
    int swap_at;
    longint bytes_before [CHANNELS];
    logic [31:0] value;
    load_case("sustained_4x400g", first);
    load_case("dual_400g", second);
    load_case("single_400g", third);

    bring_up(first);
    program_config(second);
    commit(second);
    wait_swap(second);
    wait_line_runs(second, 1);

    // A whole calendar written before the reset must not count after it
    program_config(third);
    status_expect(ST_CAL_COMPLETE, 1'b1, "after 256 calendar writes");
    wait_phase(100, 140);
    client_release_lanes[0] = 2;
    client_release_lanes[1] = 5;
    main_reset_assert();
    repeat (12) @(negedge fabric_clk);
    status_expect(ST_MAIN_RESET, 1'b1, "during the main reset");
    reg_read(ADDR_DROP_COUNT, value, 1);
    reg_read(ADDR_FILL, value, 1);
    reg_write(ADDR_CALENDAR, 32'hFFFF_FFFF, 1);
    reg_write(ADDR_CTRL, 32'h1, 1);
    reg_expect(ADDR_FEC, cfg_fec[third], 32'hFFFF_FFFF, "during the main reset");
    reg_expect(ADDR_CHAN_CFG + 12'd4, cfg_chan[third][1], 32'hFFFF_FFFF, "during the main reset");
    main_reset_release();
    wait_cycles(4);
    client_release_lanes[0] = 0;
    client_release_lanes[1] = 0;
    wait_main_ready();
    reg_expect(ADDR_STATUS, 32'h0, (32'h1 << ST_COMMIT_PENDING) | (32'h1 << ST_CAL_COMPLETE) | (32'h1 << ST_CAL_SELECT),
               "after the main reset");

    // Refused until all 256 entries are written again
    wait_phase(40, 120);
    reg_write(ADDR_CTRL, 32'h1, 1);
    program_config(third, 0, SF_CYCLES - 2);
    status_expect(ST_CAL_COMPLETE, 1'b0, "with one entry unwritten");
    wait_phase(40, 120);
    reg_write(ADDR_CTRL, 32'h1, 1);
    program_config(third, SF_CYCLES - 1, SF_CYCLES - 1);
    status_expect(ST_CAL_COMPLETE, 1'b1, "after the last entry");
    commit(third);
    wait_swap(third);
    wait_line_runs(third, 4);
    check_counters("after the main reset");
    if (events_logged(0) != 2 || events_logged(1) != 5) fail("bench: lanes after the main reset were not sent");

    // Main resets between a commit and its swap, in the superframe that carries the commit
    // and in the next, after the re-enabled channels have taken their credits
    for (int point = 0; point < 2; point++) begin
      program_config(first);
      swap_at = last_superframe + 4;
      commit(first, swap_at);
      wait_superframe(swap_at - 2 + point);
      wait_phase(100, 140);
      note($sformatf("main reset at phase %0d of superframe %0d, with the swap due at %0d", phase(), last_superframe, swap_at));
      main_reset_assert();
      wait_cycles(20);
      main_reset_release();
      value = 32'hFFFF_FFFF;
      for (int i = 0; i < 64 && value[ST_MAIN_RESET] !== 1'b0; i++) reg_read(ADDR_STATUS, value);
      if (value[ST_MAIN_RESET] !== 1'b0 || value[ST_COMMIT_PENDING] !== 1'b0 || value[ST_CAL_COMPLETE] !== 1'b0)
        fail($sformatf("STATUS reads 0x%08x after a main reset with a commit pending, expected MAIN_RESET, COMMIT_PENDING and CAL_COMPLETE 0",
                       value));

      // Shadow writes go in again, but a commit still needs the whole calendar
      reg_write(ADDR_FEC, cfg_fec[first]);
      reg_write(ADDR_CHAN_CFG + 12'd12, cfg_chan[first][3]);
      reg_write(ADDR_CALENDAR + 12'd1020, cfg_cal[first][SF_CYCLES - 1]);
      reg_expect(ADDR_FEC, cfg_fec[first], 32'hFFFF_FFFF, "after a main reset that met a pending commit");
      reg_write(ADDR_CTRL, 32'h1, 1);
      status_expect(ST_COMMIT_PENDING, 1'b0, "after a commit without a new calendar");
    end

    // Traffic comes back with the next whole calendar
    for (int k = 0; k < CHANNELS; k++) bytes_before[k] = total_bytes[k];
    program_config(first);
    commit(first);
    wait_swap(first);
    wait_line_runs(first, 3);
    check_counters("after main resets that met a pending commit");
    for (int k = 0; k < CHANNELS; k++)
      if (total_bytes[k] - bytes_before[k] < 2 * chan_c(first, k))
        fail($sformatf("channel %0d carried %0d bytes in three superframes after the main resets", k, total_bytes[k] - bytes_before[k]));
  endtask

  task automatic run_fabricreset();
    int first;
    int second;
    logic [31:0] value;
    load_case("change_a", first);
    load_case("change_b", second);
    cfg_after[second] = first;
    bring_up(first);
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    wait_line_runs(first, 1);

    // Alone in mid-traffic, with a transfer in the first cycle after it
    wait_phase(100, 140);
    fabric_reset_assert(8);
    fabric_reset_release();
    reg_read(ADDR_STATUS, value);
    note($sformatf("first access after the fabric reset: %0d wait states", ahb_last_waits));
    if (ahb_last_waits > 6) fail($sformatf("first access after the fabric reset waited %0d cycles, more than 6", ahb_last_waits));
    if (value[ST_MAIN_RESET] !== 1'b0 || value[ST_LOCKED] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08x after %0d wait states in the first cycle after the fabric reset, expected MAIN_RESET 0 and LOCKED 1",
                     value, ahb_last_waits));
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'h3F, "after the fabric reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h3F, "after the fabric reset");
    reg_expect(ADDR_FEC, 32'h0, 32'hFFFF_FFFF, "after the fabric reset");
    for (int k = 0; k < CHANNELS; k++) reg_expect(ADDR_CHAN_CFG + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, "after the fabric reset");
    reg_expect(ADDR_ID, ID_VALUE);
    check_counters("after the fabric reset");

    // Between the commit and the swap
    program_config(second);
    commit(second, activation_start[first] + cfg_crc_superframes[first]);
    wait_cycles(60);
    fabric_reset_assert(5);
    fabric_reset_release();
    reg_read(ADDR_UNDERRUN_COUNT, value);
    status_expect(ST_COMMIT_PENDING, 1'b1, "after a fabric reset before the swap");
    reg_write(ADDR_CALENDAR + 12'd8, 32'h0101_0101, 1);
    reg_write(ADDR_FEC, 32'h0002_0020, 1);
    wait_swap(second);
    wait_line_runs(second, cfg_crc_superframes[second]);
    check_counters("after the swap that a fabric reset met");
  endtask

  task automatic run_stall();
    int id;
    int c [CHANNELS];
    int n [CHANNELS];
    bit enable [CHANNELS];
    logic [31:0] fill;
    longint start;
    c[0] = rate_slots(400);
    c[1] = rate_slots(400);
    c[2] = 6 * SLOTS;
    c[3] = rate_slots(200);
    for (int k = 0; k < CHANNELS; k++) n[k] = quarters_for(c[k]);
    n[2] = 8;
    enable = '{1, 1, 1, 1};
    build_config("stall", 32, 2, c, n, enable, id);
    client_gaps[2] = 1;
    client_gaps[3] = 1;
    client_hold_off[2] = 48;
    client_hold_off[3] = 48;
    bring_up(id);
    wait_line_runs(id, 1);
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    check_irq("before the stall");
    check_fill(0, fill);
    check_fill(1, fill);

    // Clients 0 and 1 stall past their write windows
    wait_phase(60, 80);
    client_stall[0] = 1;
    client_stall[1] = 1;
    wait_cycles(400);
    check_drained(0);
    check_drained(1);
    client_stall[0] = 0;
    client_stall[1] = 0;

    // Client 2 sends lanes without credit while its FIFO is full
    client_quiet_lanes[2] = 3;
    start = cycle;
    while (client_injected[2] < 3 && cycle - start < 4 * SF_CYCLES) @(negedge clk);
    if (client_injected[2] < 3) fail("client 2 never saw a quiet stretch to send lanes without credit");
    check_fill(2, fill);
    if (fill[20:16] < 5'd15) fail($sformatf("FILL_2 reads 0x%08x with every credit of client 2 spent, expected a highest fill of 15 or 16", fill));
    wait_cycles(2 * SF_CYCLES);
    check_fill(2, fill);
    if (fill[12:8] > 5'd15 || fill[20:16] < 5'd15)
      fail($sformatf("FILL_2 reads 0x%08x after two superframes of a full FIFO that the mapper empties in part", fill));
    wait_line_runs(id, superframe_run[line_superframe] + 2);
    for (int k = 0; k < 2; k++) begin
      check_fill(k, fill);
      if (fill[12:8] > 5'd1) fail($sformatf("FILL_%0d reads 0x%08x after the stall, expected a lowest fill of 0 or 1", k, fill));
    end
    check_counters("after the stall");
    for (int k = 0; k < 2; k++)
      if (events_logged(4 + k) == 0) fail($sformatf("the stall of client %0d made no underrun word", k));
    check_irq("after the stall");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    clear_irq_tracking(6'h3);
    check_irq("after clearing the drop and underrun bits");
  endtask

  task automatic run_slip();
    int first;
    int second;
    int c [CHANNELS];
    int n [CHANNELS];
    bit enable [CHANNELS];
    logic [31:0] value;
    load_case("sustained_4x400g", first);
    for (int k = 0; k < CHANNELS; k++) begin
      c[k] = rate_slots(300);
      n[k] = quarters_for(c[k]);
    end
    enable = '{1, 1, 1, 1};
    build_config("after_hold", 16, 1, c, n, enable, second);
    bring_up(first);
    reg_write(ADDR_IRQ_ENABLE, 32'h20);
    wait_phase(40, 100);
    reg_expect(ADDR_STATUS, 32'h1 << ST_LOCKED, (32'h1 << ST_LOCKED) | (32'h1 << ST_SLIP) | (32'h1 << ST_HOLD),
               "in steady state");
    program_config(second);

    // frame_sync 100 cycles early, then a commit during the hold
    wait_phase(100, 130);
    sync_next -= 100;
    while (slip_pulses < 1) @(negedge clk);
    wait_phase(166, 172);
    status_expect(ST_SLIP, 1'b1, "after an early frame_sync");
    rearm();
    commit_in_hold(second);
    reg_read(ADDR_STATUS, value);
    if (value[ST_HOLD] !== 1'b1 || value[ST_SLIP] !== 1'b0 || value[ST_COMMIT_PENDING] !== 1'b1)
      fail($sformatf("STATUS 0x%08x during the hold: expected HOLD 1, SLIP 0 and COMMIT_PENDING 1", value));
    wait_swap(second);
    for (int k = 0; k < CHANNELS; k++) client_gaps[k] = 1;
    reg_expect(ADDR_STATUS, 32'h1 << ST_LOCKED, (32'h1 << ST_LOCKED) | (32'h1 << ST_SLIP) | (32'h1 << ST_HOLD),
               "after the first hold");

    // frame_sync 60 cycles late
    wait_phase(20, 40);
    sync_next += 60;
    while (slip_pulses < 2) @(negedge clk);
    wait_phase(70, 76);
    status_expect(ST_SLIP, 1'b1, "after a late frame_sync");
    rearm();
    while (timer_state != TIMER_HOLD) @(negedge clk);
    wait_cycles(24);
    status_expect(ST_HOLD, 1'b1, "during the second hold");
    while (timer_state != TIMER_RUN) @(negedge clk);

    wait_line_runs(second, 4);
    check_counters("after the slips");
    check_irq("after the slips");
  endtask

  task automatic run_registers();
    int id;
    int c [CHANNELS];
    int n [CHANNELS];
    bit enable [CHANNELS];
    logic [31:0] value;
    logic [11:0] unmapped [11];
    logic [11:0] read_only [9];
    logic [31:0] illegal_fec [6];
    logic [31:0] illegal_chan [2];
    c = '{0, 0, 0, 0};
    n = '{0, 0, 0, 0};
    enable = '{0, 0, 0, 0};
    build_config("idle", 256, 0, c, n, enable, id);

    if (sync_next - cycle > 30) status_expect(ST_LOCKED, 1'b0, "before the first frame_sync");
    reg_expect(ADDR_ID, ID_VALUE);
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h07C, 12'h0C8, 12'h0CC, 12'h0E0, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, 1);
      reg_write(unmapped[i], 32'h1, 1);
    end

    // Sizes other than a word
    reg_read(ADDR_ID, value, 1, 3'd0);
    reg_read(ADDR_ID, value, 1, 3'd1);
    reg_read(ADDR_ID, value, 1, 3'd3);
    reg_write(ADDR_IRQ_ENABLE, 32'h3F, 1, 3'd1);
    reg_write(ADDR_FEC, 32'h0002_0020, 1, 3'd0);
    reg_read(ADDR_DROP_COUNT, value, 1, 3'd1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'h3F, "after refused writes");
    reg_expect(ADDR_FEC, 32'h0, 32'hFFFF_FFFF, "after refused writes");

    // Reads of write-only and writes of read-only registers
    reg_read(ADDR_CTRL, value, 1);
    reg_read(ADDR_CALENDAR, value, 1);
    reg_read(ADDR_CALENDAR + 12'h3FC, value, 1);
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_DROP_COUNT, ADDR_UNDERRUN_COUNT + 12'd12, ADDR_LATE_COUNT + 12'd4,
                  ADDR_N_MISMATCH_COUNT + 12'd8, ADDR_CAL_RULE_COUNT, ADDR_SLIP_COUNT, ADDR_FILL};
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF, 1);
    reg_expect(ADDR_ID, ID_VALUE);

    // Read and write registers
    reg_write(ADDR_IRQ_ENABLE, 32'h2A);
    reg_expect(ADDR_IRQ_ENABLE, 32'h2A, 32'h3F);
    reg_write(ADDR_FEC, 32'h0005_0040);
    reg_expect(ADDR_FEC, 32'h0005_0040, 32'h00FF_01FF);
    for (int k = 0; k < CHANNELS; k++) begin
      reg_write(ADDR_CHAN_CFG + 12'(4 * k), {1'b1, 1'b0, 14'(1000 * k + 77), 8'd0, 8'(20 + k)});
      reg_expect(ADDR_CHAN_CFG + 12'(4 * k), {1'b1, 1'b0, 14'(1000 * k + 77), 8'd0, 8'(20 + k)}, 32'hBFFF_00FF);
    end
    reg_write(ADDR_CTRL, 32'h0);
    status_expect(ST_COMMIT_PENDING, 1'b0, "after writing 0 to CTRL");

    // Commit with an incomplete calendar
    program_config(id, 0, 99);
    status_expect(ST_CAL_COMPLETE, 1'b0, "after 100 calendar writes");
    reg_write(ADDR_CTRL, 32'h1, 1);
    status_expect(ST_COMMIT_PENDING, 1'b0, "after a refused commit");

    // Slip and drop raise their interrupt bits
    wait_phase(40, 100);
    reg_write(ADDR_IRQ_ENABLE, 32'h21);
    sync_next -= 50;
    while (slip_pulses < 1) @(negedge clk);
    sync_next += 50;
    wait_cycles(20);

    // A refused commit takes its re-arm with it
    reg_write(ADDR_CTRL, 32'h3, 1);
    status_expect(ST_SLIP, 1'b1, "after a refused write of COMMIT and REARM");
    client_quiet_lanes[2] = 3;
    while (client_injected[2] < 3) @(negedge clk);
    wait_cycles(40);
    check_counters("after a slip and three dropped lanes");
    check_irq("after a slip and three dropped lanes");
    reg_write(ADDR_IRQ_STATUS, 32'h20);
    clear_irq_tracking(6'h20);
    check_irq("after clearing the slip bit");

    // Main-domain registers during the main reset
    main_reset_assert();
    repeat (12) @(negedge fabric_clk);
    status_expect(ST_MAIN_RESET, 1'b1, "during the main reset");
    reg_read(ADDR_SLIP_COUNT, value, 1);
    reg_read(ADDR_DROP_COUNT + 12'd8, value, 1);
    reg_write(ADDR_CALENDAR + 12'd400, 32'hFFFF_FFFF, 1);
    reg_write(ADDR_CTRL, 32'h1, 1);
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h3F, "during the main reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h01, 32'h3F, "during the main reset");
    reg_expect(ADDR_FEC, cfg_fec[id], 32'hFFFF_FFFF, "during the main reset");
    client_quiet_lanes[2] = 0;
    main_reset_release();
    wait_main_ready();
    check_counters("after the main reset");

    // The main domain enters reset during an access
    fork
      reg_read(ADDR_SLIP_COUNT, value, 1);
      begin
        @(negedge fabric_clk);
        #(0.1);
        rst_n = 1'b0;
      end
    join
    wait_cycles(20);
    main_reset_release();
    wait_main_ready();

    // A main reset at each point of an access. Late in the access the answer may already be
    // on its way, so either response is taken, and the crossing must work again afterwards.
    for (int delay = 1; delay <= 8; delay++) begin
      bit error;
      fork
        reg_read_any(ADDR_SLIP_COUNT, value, error);
        begin
          repeat (delay) @(negedge fabric_clk);
          #(0.1);
          rst_n = 1'b0;
        end
      join
      note($sformatf("main reset %0d fabric cycles into a read of SLIP_COUNT: %s after %0d wait states", delay,
                     pick(error, "ERROR", "OKAY"), ahb_last_waits));
      wait_cycles(20);
      main_reset_release();
      wait_main_ready();
      reg_expect(ADDR_SLIP_COUNT, 32'h0, 32'hFFFF_FFFF, "after a main reset during a read");
    end

    // Illegal settings are refused with the calendar complete. 0x200 leaves B = 0 in its
    // nine bits, and 0x180 is a nine-bit B above 256.
    program_config(id);
    status_expect(ST_CAL_COMPLETE, 1'b1, "after 256 calendar writes");
    illegal_fec = '{32'h0000_0000, 32'h0000_0003, 32'h0000_0200, 32'h0000_0180, 32'h0020_0020, 32'h0021_0020};
    foreach (illegal_fec[i]) begin
      reg_write(ADDR_FEC, illegal_fec[i]);
      reg_write(ADDR_CTRL, 32'h1, 1);
      status_expect(ST_COMMIT_PENDING, 1'b0, $sformatf("after a commit with FEC 0x%08x", illegal_fec[i]));
    end
    reg_write(ADDR_FEC, cfg_fec[id]);
    illegal_chan = '{{1'b1, 1'b0, 14'd100, 8'd0, 8'd241}, {1'b1, 1'b0, 14'(8 * SLOTS + 1), 8'd0, 8'd8}};
    foreach (illegal_chan[i]) begin
      reg_write(ADDR_CHAN_CFG + 12'd12, illegal_chan[i]);
      reg_write(ADDR_CTRL, 32'h1, 1);
      status_expect(ST_COMMIT_PENDING, 1'b0, $sformatf("after a commit with CHAN_CFG_3 0x%08x", illegal_chan[i]));
    end
    reg_write(ADDR_CHAN_CFG + 12'd12, cfg_chan[id][3]);
    status_expect(ST_CAL_COMPLETE, 1'b1, "after refused commits");

    // A whole idle calendar is accepted
    commit(id);
    reg_write(ADDR_CALENDAR + 12'd16, 32'hFFFF_FFFF, 1);
    reg_write(ADDR_CHAN_CFG, 32'h0, 1);
    wait_swap(id);
    wait_line_runs(id, 1);
    reg_write(ADDR_CTRL, 32'h1, 1);

    // Drops after the reset survive a fabric reset, the fabric registers don't
    client_quiet_lanes[3] = 2;
    while (client_injected[3] < 2) @(negedge clk);
    wait_phase(40, 100);
    fabric_reset_assert(6);
    fabric_reset_release();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "in the first cycle after the fabric reset");
    if (ahb_last_waits > 6) fail($sformatf("first access after the fabric reset waited %0d cycles, more than 6", ahb_last_waits));
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h3F, "after the fabric reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'h3F, "after the fabric reset");
    reg_expect(ADDR_FEC, 32'h0, 32'hFFFF_FFFF, "after the fabric reset");
    reg_expect(ADDR_CHAN_CFG + 12'd12, 32'h0, 32'hFFFF_FFFF, "after the fabric reset");
    check_counters("after the fabric reset");
    check_irq("after the fabric reset");

    // A drop counter up to saturation, five lanes a cycle into a disabled channel
    client_quiet_lanes[0] = 65535 + 5;
    while (client_injected[0] < 65535 + 5) @(negedge clk);
    wait_cycles(40);
    check_counters("after 65,540 dropped lanes");
  endtask

  // Short main resets. The line may carry a few more words after rst_n falls, until the
  // reset reaches the station beside its pins. From the first idle cycle after the fall
  // until the line of the first swap, every cycle must be quiet.
  localparam int QUIET_OFF = 0;
  localparam int QUIET_FALL = 1;
  localparam int QUIET_IDLE = 2;

  int quiet_watch = QUIET_OFF;
  longint quiet_fall;
  longint quiet_start;
  int quiet_errors;
  string quiet_what;

  function automatic void quiet_fail(string message);
    quiet_errors++;
    if (quiet_errors <= 3) fail($sformatf("%s: %s", quiet_what, message));
    else errors++;
  endfunction

  always @(negedge clk) begin
    if (quiet_watch == QUIET_FALL) begin
      if (quiet_fall < 0) quiet_fall = cycle;
      if (line_valid === 1'b0 || cycle >= quiet_fall + 6) begin
        if (line_valid !== 1'b0) quiet_fail($sformatf("line_valid still high %0d cycles after rst_n fell", cycle - quiet_fall));
        quiet_start = cycle;
        quiet_watch = QUIET_IDLE;
      end
    end
    if (quiet_watch == QUIET_IDLE) begin
      if (reset_fall >= quiet_fall && active_cfg >= 0 && cycle >= start_cycle[activation_start[active_cfg]] + LINE_DELAY) begin
        if (quiet_errors > 3) note($sformatf("%s: %0d more cycles were not quiet", quiet_what, quiet_errors - 3));
        note($sformatf("%s: line idle from %0d cycles after the fall to the first swap in cycle %0d", quiet_what,
                       quiet_start - quiet_fall, cycle));
        quiet_watch = QUIET_OFF;
      end else if (line_valid !== 1'b0) begin
        quiet_fail($sformatf("line_valid is high %0d cycles after rst_n fell and %0d after the line went idle, quarter 0 %s",
                             cycle - quiet_fall, cycle - quiet_start, word_text(line_data[WORD_BITS-1:0])));
      end else if (line_data !== '0) begin
        quiet_fail($sformatf("line_data is not zero with line_valid low %0d cycles after rst_n fell, quarter 0 %s",
                             cycle - quiet_fall, word_text(line_data[WORD_BITS-1:0])));
      end
    end
  end

  // Falls at phase (a fraction of clk) after the next rising edge and lasts length cycles.
  // The bench's line and credit_init checks wait for the reset to act, as after any fall.
  // The clients restart their streams when they see rst_n low, but the channels reset some
  // cycles later, after a short pulse has ended. Lanes sent in between would be cleared
  // with the FIFOs, so the clients pause until credit_init is high.
  task automatic short_reset(real phase, int length, string what);
    longint start;
    bit all_init;
    @(posedge clk);
    #(period_ns * phase);
    note(what);
    judge_from = cycle + 7;
    quiet_what = what;
    quiet_fall = -1;
    quiet_errors = 0;
    quiet_watch = QUIET_FALL;
    for (int k = 0; k < CHANNELS; k++) client_stall[k] = 1;
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;

    start = cycle;
    do begin
      @(negedge clk);
      all_init = 1;
      for (int k = 0; k < CHANNELS; k++) if (client_credit_init[k] !== 1'b1) all_init = 0;
    end while (!all_init && cycle - start < 16);
    for (int k = 0; k < CHANNELS; k++) client_stall[k] = 0;
  endtask

  task automatic reg_write_any(input logic [11:0] address, input logic [31:0] value, output bit error);
    bus_write = 1'b1;
    bus_address = address;
    bus_wdata = value;
    bus_size = 3'd2;
    bus_expect_error = 1'b0;
    bus_any_response = 1'b1;
    bus_check = 1'b0;
    bus_requests++;
    wait (bus_served == bus_requests);
    error = bus_error;
  endtask

  // Entries 0 to 119 idle, and channel k owns quarter k of entries 120 to 255
  function automatic int build_tail(string name, int c);
    int id;
    id = new_config(name);
    cfg_fec[id] = 32'd1;
    for (int k = 0; k < CHANNELS; k++) cfg_chan[id][k] = {1'b1, 1'b0, 14'(c), 8'd0, 8'd136};
    for (int e = 0; e < SF_CYCLES; e++) cfg_cal[id][e] = e < 120 ? 32'hFFFF_FFFF : 32'h0302_0100;
    analyse_config(id);
    return id;
  endfunction

  task automatic check_resumed(int id, longint bytes_before [CHANNELS], string what);
    for (int k = 0; k < CHANNELS; k++)
      if (total_bytes[k] - bytes_before[k] < longint'(chan_c(id, k)) * SLOT_BYTES)
        fail($sformatf("%s: channel %0d carried %0d bytes in two superframes after the bring-up", what, k,
                       total_bytes[k] - bytes_before[k]));
  endtask

  // Short resets in mid-traffic, each followed by a new bring-up
  task automatic shortreset_line();
    int id;
    int c [CHANNELS];
    int n [CHANNELS];
    bit enable [CHANNELS];
    longint bytes_before [CHANNELS];
    for (int k = 0; k < CHANNELS; k++) begin
      c[k] = rate_slots(400);
      n[k] = quarters_for(c[k]);
    end
    enable = '{1, 1, 1, 1};
    build_config("short_line", SF_CYCLES, 0, c, n, enable, id);
    bring_up(id);
    wait_line_runs(id, 1);

    // Lengths of 1, 2 and 3 cycles, each at two phases of the fall, at line entries 41 to
    // 141. The line carries channel words around each fall, and the rise stays clear of
    // frame_sync.
    for (int i = 0; i < 6; i++) begin
      real fall_phase;
      int length;
      string what;
      fall_phase = 0.1 + 0.15 * i;
      length = 1 + i % 3;
      wait_phase(LINE_DELAY + 40 + 20 * i, LINE_DELAY + 150);
      what = $sformatf("main reset of %0d cycles at line entry %0d, falling %0.2f cycles after a clk edge", length,
                       phase() + 1 - LINE_DELAY, fall_phase);
      short_reset(fall_phase, length, what);
      wait_main_ready();
      for (int k = 0; k < CHANNELS; k++) bytes_before[k] = total_bytes[k];
      bring_up(id);
      wait_line_runs(id, 2);
      check_resumed(id, bytes_before, what);
    end
    check_counters("after the short main resets");
  endtask

  // Short resets while the line carries idle entries 105 to 111 and the requests of
  // entries 120 on are in flight
  task automatic shortreset_return();
    int id;
    int entry;
    longint bytes_before [CHANNELS];
    string what;
    main_reset_pulse(20);
    id = build_tail("short_return", 136 * SLOTS / 2);
    bring_up(id);
    wait_line_runs(id, 1);
    for (int i = 0; i < 3; i++) begin
      entry = 105 + 3 * i;
      what = $sformatf("main reset of %0d cycles at idle entry %0d", i + 1, entry);
      wait_phase(LINE_DELAY + entry - 1, LINE_DELAY + entry - 1);
      short_reset(0.2 + 0.25 * i, i + 1, what);
      wait_main_ready();
      for (int k = 0; k < CHANNELS; k++) bytes_before[k] = total_bytes[k];
      bring_up(id);
      wait_line_runs(id, 2);
      check_resumed(id, bytes_before, what);

      // One quarter an entry is never late
      for (int k = 0; k < CHANNELS; k++)
        if (events_logged(8 + k) != 0)
          fail($sformatf("%s: channel %0d sent %0d late words after the bring-up", what, k, events_logged(8 + k)));
    end
    check_counters("after the short main resets with requests in flight");
  endtask

  // A commit refused for an incomplete calendar, with the main domain entering reset at
  // each point of the access. Both reasons give ERROR, so the response must not depend
  // on when the reset falls. Offsets count from the fabric_clk edge that takes the
  // address, starting in the address phase.
  task automatic shortreset_commit();
    int id;
    int c [CHANNELS];
    int n [CHANNELS];
    bit enable [CHANNELS];
    int steps;
    int length;
    real offset;
    bit error;
    logic [31:0] value;
    for (int k = 0; k < CHANNELS; k++) begin
      c[k] = rate_slots(300);
      n[k] = quarters_for(c[k]);
    end
    enable = '{1, 1, 1, 1};
    build_config("short_commit", 32, 2, c, n, enable, id);
    main_reset_pulse(20);
    program_config(id, 0, 99);
    reg_expect(ADDR_STATUS, 32'h0, (32'h1 << ST_MAIN_RESET) | (32'h1 << ST_CAL_COMPLETE) | (32'h1 << ST_COMMIT_PENDING),
               "before the refused commits");

    // Without a reset, to find the length of the access
    reg_write(ADDR_CTRL, 32'h1, 1);
    steps = int'((ahb_last_waits + 3) * 2.0 * fabric_half_ns / 0.25);
    note($sformatf("refused commit: %0d wait states, main reset swept over %0d points", ahb_last_waits, steps + 1));

    for (int step = 0; step <= steps; step++) begin
      offset = 0.25 * step - fabric_half_ns;
      length = 4 + step % 8;
      while (sync_next - cycle < 80 || sync_next - cycle > SF_CYCLES - 16) @(negedge clk);
      fork
        reg_write_any(ADDR_CTRL, 32'h1, error);
        begin
          wait (ahb_htrans === 2'b10);
          #(fabric_half_ns + offset);
          rst_n = 1'b0;
          #(period_ns * length);
          rst_n = 1'b1;
        end
      join
      if (!error)
        fail($sformatf("commit with CAL_COMPLETE 0 completed OKAY, rst_n falling %0.2f ns after the address was taken and low for %0d cycles",
                       offset, length));
      reg_read(ADDR_STATUS, value);
      if (value[ST_COMMIT_PENDING] !== 1'b0)
        fail($sformatf("STATUS reads 0x%08x right after a refused commit met by a main reset %0.2f ns into it", value, offset));
      wait_main_ready();
      reg_read(ADDR_STATUS, value);
      if (value[ST_COMMIT_PENDING] !== 1'b0 || value[ST_CAL_COMPLETE] !== 1'b0)
        fail($sformatf("STATUS reads 0x%08x after a refused commit met by a main reset %0.2f ns into it, expected COMMIT_PENDING and CAL_COMPLETE 0",
                       value, offset));
    end
    wait_cycles(2 * SF_CYCLES);
    status_expect(ST_COMMIT_PENDING, 1'b0, "two superframes after the refused commits");
  endtask

  // +part=line, return or commit runs one part alone. With traffic running, a failed
  // assertion of the design can stop the simulator at once, so the commit part goes first.
  task automatic run_shortreset();
    string part;
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part != "all" && part != "line" && part != "return" && part != "commit") begin
      fail($sformatf("unknown part %s", part));
      return;
    end
    if (part == "all" || part == "commit") shortreset_commit();
    if (part == "all" || part == "line") shortreset_line();
    if (part == "all" || part == "return") shortreset_return();
  endtask

  // Watchdog
  initial begin
    #1;
    wait (period_ns > 0.0);
    #(period_ns * MAX_CYCLES);
    fail($sformatf("watchdog: the run took more than %0d cycles", MAX_CYCLES));
    $display("BENCH FAIL run=%s: watchdog", run_name);
    $finish;
  end

  initial begin
    string test;
    errors = 0;
    printed_errors = 0;
    cycle = 0;
    configs = 0;
    sync_next = 200;
    sync_period = SF_CYCLES;
    frame_sync = 1'b0;
    timer_state = TIMER_WAIT;
    last_superframe = -1;
    first_superframe = 0;
    last_start = 0;
    rearm_waiting = 0;
    commit_cfg = -1;
    commit_cycle = 0;
    swap_index = -1;
    swap_cfg = -1;
    active_cfg = -1;
    active_run = 0;
    activation_crc = 0;
    swaps = 0;
    in_reset = 0;
    reset_fall = 0;
    reset_rise = 0;
    judge_from = 10;
    line_superframe = -1;
    superframe_bytes = 0;
    crc_misses = 0;
    steady_bytes = 0;
    steady_superframes = 0;
    line_valid_cycles = 0;
    underrun_words = 0;
    late_words = 0;
    slip_pulses = 0;
    ahb_done_cycle = 0;
    ahb_last_waits = 0;
    for (int i = 0; i < CONFIGS; i++) activation_start[i] = 0;
    for (int i = 0; i < COUNTERS; i++) counter_events[i] = 0;
    for (int b = 0; b < 6; b++) begin
      irq_first_early[b] = -1;
      irq_first_late[b] = -1;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      client_stall[k] = 0;
      client_gaps[k] = 0;
      client_hold_off[k] = 0;
      client_release_lanes[k] = 0;
      client_quiet_lanes[k] = 0;
      client_turnaround[k] = 0;
      word_index[k] = 0;
      pointer[k] = 0;
      superframe_underruns[k] = 0;
      superframe_late_bytes[k] = 0;
      total_bytes[k] = 0;
      init_expect[k] = 1;
      init_free_until[k] = 0;
      init_reported[k] = 0;
      injected_seen[k] = 0;
    end
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    run_name = test;
    $display("run %s, clk period %0.4f ns", test, period_ns);
    start_up();
    case (test)
      "workload": run_workload();
      "lines": run_lines();
      "ratechange": run_ratechange();
      "window": run_window();
      "calendar": run_calendar();
      "swap": run_swap();
      "mainreset": run_mainreset();
      "fabricreset": run_fabricreset();
      "stall": run_stall();
      "slip": run_slip();
      "registers": run_registers();
      "shortreset": run_shortreset();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("run %s: %0d cycles, %0d valid line words, %0d underrun and %0d late words, bytes per channel %0d %0d %0d %0d",
             test, cycle, line_valid_cycles, underrun_words, late_words, total_bytes[0], total_bytes[1], total_bytes[2],
             total_bytes[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL run=%s: %0d errors", test, errors);
    $finish;
  end

endmodule
