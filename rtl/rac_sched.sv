// Scheduler partition: calendar, requests, return buffers and the line word
module rac_sched
  import rac_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,
  input  logic                           sf_start,
  input  logic                           commit,
  input  logic [$clog2(SF_CYCLES):0]     cfg_fec_block,
  input  logic [$clog2(SF_CYCLES)-1:0]   cfg_fec_parity,
  input  logic [N_BITS-1:0]              cfg_n0,
  input  logic [N_BITS-1:0]              cfg_n1,
  input  logic [N_BITS-1:0]              cfg_n2,
  input  logic [N_BITS-1:0]              cfg_n3,
  input  logic                           cal_wr_valid,
  input  logic [$clog2(SF_CYCLES)-1:0]   cal_wr_addr,
  input  logic [QUARTERS*8-1:0]          cal_wr_data,
  output logic                           req0_valid,
  output logic                           req0_sof,
  output logic                           req1_valid,
  output logic                           req1_sof,
  output logic                           req2_valid,
  output logic                           req2_sof,
  output logic                           req3_valid,
  output logic                           req3_sof,
  input  logic [WORD_BITS-1:0]           ret0_data,
  input  logic                           ret0_valid,
  input  logic [WORD_BITS-1:0]           ret1_data,
  input  logic                           ret1_valid,
  input  logic [WORD_BITS-1:0]           ret2_data,
  input  logic                           ret2_valid,
  input  logic [WORD_BITS-1:0]           ret3_data,
  input  logic                           ret3_valid,
  output logic [LINE_BITS-1:0]           line_data,
  output logic                           line_valid,
  output logic                           swap_done,
  output logic                           cal_select,
  output logic [CHANNELS-1:0]            ev_late,
  output logic                           ev_rule,
  output logic [CHANNELS-1:0]            ev_n_mismatch
);

  localparam int ADDR_BITS = $clog2(SF_CYCLES);
  localparam int OWNER_BITS = $clog2(CHANNELS);
  localparam int COUNT_BITS = $clog2(QUARTERS + 1);

  logic                                         reset_n;
  logic                                         swap;
  logic                                         read_valid;
  logic [ADDR_BITS-1:0]                         read_addr;
  logic [ADDR_BITS:0]                           block_mask;
  logic [ADDR_BITS:0]                           parity_start;
  logic                                         request_start;
  logic                                         entry_valid;
  logic [ADDR_BITS-1:0]                         entry_index;
  logic [QUARTERS*8-1:0]                        entry_data;
  logic                                         decode_valid;
  logic                                         decode_first;
  logic                                         decode_last;
  logic                                         decode_word_valid;
  logic                                         decode_unknown;
  logic [QUARTERS-1:0]                          decode_owned;
  logic [QUARTERS-1:0][OWNER_BITS-1:0]          decode_owner;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]          decode_count;
  logic [CHANNELS-1:0]                          req_valid;
  logic [CHANNELS-1:0]                          req_sof;
  logic [CHANNELS*QUARTERS-1:0][WORD_BITS-1:0]  buffer_word;
  logic [QUARTERS-1:0][CHANNELS*QUARTERS-1:0]   quarter_select;
  logic                                         line_word_valid;

  // Scan chains are stitched after placement, and test_mode has no use in
  // the logic of this partition.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                         unused_test;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_test = test_mode ^ (^scan_in);
  assign scan_out = '0;

  // Reset input register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  sched_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (reset_n),
    .sf_start          (sf_start),
    .commit            (commit),
    .cfg_fec_block     (cfg_fec_block),
    .cfg_fec_parity    (cfg_fec_parity),
    .cfg_n             ({cfg_n3, cfg_n2, cfg_n1, cfg_n0}),
    .decode_valid      (decode_valid),
    .decode_first      (decode_first),
    .decode_last       (decode_last),
    .decode_unknown    (decode_unknown),
    .decode_count      (decode_count),
    .swap              (swap),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .block_mask        (block_mask),
    .parity_start      (parity_start),
    .request_start     (request_start),
    .swap_done         (swap_done),
    .ev_rule           (ev_rule),
    .ev_n_mismatch     (ev_n_mismatch)
  );

  sched_calendar u_calendar (
    .clk          (clk),
    .rst_n        (reset_n),
    .cal_wr_valid (cal_wr_valid),
    .cal_wr_addr  (cal_wr_addr),
    .cal_wr_data  (cal_wr_data),
    .swap         (swap),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .select       (cal_select),
    .entry_valid  (entry_valid),
    .entry_index  (entry_index),
    .entry_data   (entry_data)
  );

  sched_gap u_gap (
    .clk               (clk),
    .rst_n             (reset_n),
    .block_mask        (block_mask),
    .parity_start      (parity_start),
    .read_addr         (read_addr),
    .entry_valid       (entry_valid),
    .entry_index       (entry_index),
    .entry_data        (entry_data),
    .decode_valid      (decode_valid),
    .decode_first      (decode_first),
    .decode_last       (decode_last),
    .decode_word_valid (decode_word_valid),
    .decode_unknown    (decode_unknown),
    .decode_owned      (decode_owned),
    .decode_owner      (decode_owner),
    .decode_count      (decode_count)
  );

  sched_request u_request (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request_start     (request_start),
    .decode_word_valid (decode_word_valid),
    .decode_owned      (decode_owned),
    .decode_owner      (decode_owner),
    .decode_count      (decode_count),
    .ret_data          ({ret3_data, ret2_data, ret1_data, ret0_data}),
    .ret_valid         ({ret3_valid, ret2_valid, ret1_valid, ret0_valid}),
    .req_valid         (req_valid),
    .req_sof           (req_sof),
    .buffer_word       (buffer_word),
    .quarter_select    (quarter_select),
    .line_word_valid   (line_word_valid),
    .ev_late           (ev_late)
  );

  sched_xbar u_xbar (
    .clk             (clk),
    .rst_n           (reset_n),
    .buffer_word     (buffer_word),
    .quarter_select  (quarter_select),
    .line_word_valid (line_word_valid),
    .line_data       (line_data),
    .line_valid      (line_valid)
  );

  assign req0_valid = req_valid[0];
  assign req1_valid = req_valid[1];
  assign req2_valid = req_valid[2];
  assign req3_valid = req_valid[3];
  assign req0_sof = req_sof[0];
  assign req1_sof = req_sof[1];
  assign req2_sof = req_sof[2];
  assign req3_sof = req_sof[3];

endmodule
