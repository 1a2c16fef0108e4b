// Top level of the rate-adaptation controller. It holds the four channel
// partitions and the scheduler, and between them the registers, the clock
// domain crossings, the superframe timer and the pipeline stations.
module rac_top
  import rac_pkg::*;
(
  input  logic                  clk,
  input  logic                  fabric_clk,
  input  logic                  rst_n,
  input  logic                  fabric_rst_n,
  input  logic [WORD_BITS-1:0]  client0_data,
  input  logic [LANES-1:0]      client0_valid,
  output logic [2:0]            client0_credit,
  output logic                  client0_credit_init,
  input  logic [WORD_BITS-1:0]  client1_data,
  input  logic [LANES-1:0]      client1_valid,
  output logic [2:0]            client1_credit,
  output logic                  client1_credit_init,
  input  logic [WORD_BITS-1:0]  client2_data,
  input  logic [LANES-1:0]      client2_valid,
  output logic [2:0]            client2_credit,
  output logic                  client2_credit_init,
  input  logic [WORD_BITS-1:0]  client3_data,
  input  logic [LANES-1:0]      client3_valid,
  output logic [2:0]            client3_credit,
  output logic                  client3_credit_init,
  output logic [LINE_BITS-1:0]  line_data,
  output logic                  line_valid,
  input  logic                  frame_sync,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic                  irq,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [43:0]           scan_in,
  output logic [43:0]           scan_out
);

  localparam int FILL_BITS = $clog2(FIFO_ROWS + 1);
  localparam int READ_BITS = 16 + FILL_BITS;
  localparam int TOP_CHAINS = 4;
  localparam int PARTITION_CHAINS = (CHANNELS + 1) * SCAN_CHAINS;
  localparam int CHAN_DATA_BITS = 1 + C_BITS + N_BITS;
  localparam int SCHED_DATA_BITS = 9 + 8 + CHANNELS * N_BITS;

  // Resets. The main reset also clears the fabric clock's detector of it
  // asynchronously, which is why it is flopped both ways.
  /* verilator lint_off SYNCASYNCNET */
  logic main_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic fabric_reset_n;
  logic main_reset_fabric_n;

  top_reset_sync u_reset_sync (
    .clk                 (clk),
    .fabric_clk          (fabric_clk),
    .rst_n               (rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .main_reset_n        (main_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .main_reset_fabric_n (main_reset_fabric_n)
  );

  // Main reset release. The synchronizer's output crosses the whole strip,
  // so every group of logic takes it through a register of its own, placed
  // beside the group: the top's units, each slice of the line station, and the
  // head of each partition's reset chain. Every consumer is one cycle further
  // from the synchronizer than before, so the groups keep their order.
  logic timer_reset_n;
  logic cdc_reset_n;
  logic counters_reset_n;
  logic fill_reset_n;
  logic swap_reset_n;

  top_station #(.WIDTH(1)) u_timer_reset (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (main_reset_n),
    .q     (timer_reset_n)
  );

  top_station #(.WIDTH(1)) u_cdc_reset (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (main_reset_n),
    .q     (cdc_reset_n)
  );

  top_station #(.WIDTH(1)) u_counters_reset (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (main_reset_n),
    .q     (counters_reset_n)
  );

  top_station #(.WIDTH(1)) u_fill_reset (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (main_reset_n),
    .q     (fill_reset_n)
  );

  top_station #(.WIDTH(1)) u_swap_reset (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (main_reset_n),
    .q     (swap_reset_n)
  );

  // Superframe timer
  logic timer_sf_start;
  logic timer_commit;
  logic locked;
  logic slip;
  logic hold;
  logic slip_event;
  logic pending;
  logic rearm;

  top_timer u_timer (
    .clk        (clk),
    .rst_n      (timer_reset_n),
    .frame_sync (frame_sync),
    .rearm      (rearm),
    .pending    (pending),
    .sf_start   (timer_sf_start),
    .commit     (timer_commit),
    .locked     (locked),
    .slip       (slip),
    .hold       (hold),
    .slip_event (slip_event)
  );

  // Registers and crossings
  logic                            access_start;
  logic [9:0]                      access_addr;
  logic                            access_write;
  logic [31:0]                     access_wdata;
  logic                            access_done;
  logic                            access_error;
  logic [READ_BITS-1:0]            access_rdata;
  logic                            status_valid;
  logic [6:0]                      status;
  logic [5:0]                      irq_set;
  logic [8:0]                      shadow_fec_block;
  logic [7:0]                      shadow_fec_parity;
  logic [CHANNELS-1:0]             shadow_enable;
  logic [CHANNELS-1:0][C_BITS-1:0] shadow_c;
  logic [CHANNELS-1:0][N_BITS-1:0] shadow_n;
  logic [8:0]                      staged_fec_block;
  logic [7:0]                      staged_fec_parity;
  logic [CHANNELS-1:0]             staged_enable;
  logic [CHANNELS-1:0][C_BITS-1:0] staged_c;
  logic [CHANNELS-1:0][N_BITS-1:0] staged_n;
  logic                            read_valid;
  logic [9:0]                      read_addr;
  logic [READ_BITS-1:0]            counter_read_data;
  logic [READ_BITS-1:0]            fill_read_data;
  logic [5:0]                      irq_event;
  logic                            cal_wr_valid;
  logic [7:0]                      cal_wr_addr;
  logic [31:0]                     cal_wr_data;
  logic                            swap_done;
  logic                            cal_select;

  top_ahb_regs #(.READ_BITS(READ_BITS)) u_ahb_regs (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_reset_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .shadow_fec_block  (shadow_fec_block),
    .shadow_fec_parity (shadow_fec_parity),
    .shadow_enable     (shadow_enable),
    .shadow_c          (shadow_c),
    .shadow_n          (shadow_n),
    .access_start      (access_start),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .status_valid      (status_valid),
    .status            (status),
    .irq_set           (irq_set)
  );

  top_cdc #(.READ_BITS(READ_BITS)) u_cdc (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_reset_n),
    .main_reset_fabric_n (main_reset_fabric_n),
    .access_start        (access_start),
    .access_addr         (access_addr),
    .access_write        (access_write),
    .access_wdata        (access_wdata),
    .shadow_fec_block    (shadow_fec_block),
    .shadow_fec_parity   (shadow_fec_parity),
    .shadow_enable       (shadow_enable),
    .shadow_c            (shadow_c),
    .shadow_n            (shadow_n),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_rdata        (access_rdata),
    .status_valid        (status_valid),
    .status              (status),
    .irq_set             (irq_set),
    .clk                 (clk),
    .rst_n               (cdc_reset_n),
    .swap_done           (swap_done),
    .cal_select          (cal_select),
    .locked              (locked),
    .slip                (slip),
    .hold                (hold),
    .irq_event           (irq_event),
    .read_data           (counter_read_data | fill_read_data),
    .read_valid          (read_valid),
    .read_addr           (read_addr),
    .rearm               (rearm),
    .pending             (pending),
    .staged_fec_block    (staged_fec_block),
    .staged_fec_parity   (staged_fec_parity),
    .staged_enable       (staged_enable),
    .staged_c            (staged_c),
    .staged_n            (staged_n),
    .cal_wr_valid        (cal_wr_valid),
    .cal_wr_addr         (cal_wr_addr),
    .cal_wr_data         (cal_wr_data)
  );

  // Counters and fill monitors
  logic [CHANNELS-1:0][2:0]           chan_ev_drop;
  logic [CHANNELS-1:0]                chan_ev_underrun;
  logic [CHANNELS-1:0][FILL_BITS-1:0] chan_fifo_fill;
  logic [CHANNELS-1:0]                sched_ev_late;
  logic                               sched_ev_rule;
  logic [CHANNELS-1:0]                sched_ev_n_mismatch;

  top_error_counters #(.READ_BITS(READ_BITS)) u_error_counters (
    .clk           (clk),
    .rst_n         (counters_reset_n),
    .ev_drop       (chan_ev_drop),
    .ev_underrun   (chan_ev_underrun),
    .ev_late       (sched_ev_late),
    .ev_n_mismatch (sched_ev_n_mismatch),
    .ev_rule       (sched_ev_rule),
    .ev_slip       (slip_event),
    .read_addr     (read_addr),
    .read_data     (counter_read_data),
    .irq_event     (irq_event)
  );

  top_fill_monitor #(.READ_BITS(READ_BITS)) u_fill_monitor (
    .clk        (clk),
    .rst_n      (fill_reset_n),
    .fifo_fill  (chan_fifo_fill),
    .read_valid (read_valid),
    .read_addr  (read_addr),
    .read_data  (fill_read_data)
  );

  // Channel stations. The reset, broadcast and configuration chains have two
  // stations to every partition, so that commit lands everywhere together.
  // Each station with a reset takes it from the reset chain at its own depth,
  // so a main reset clears it just when the value behind it turns to zero, and
  // nothing in flight between two partitions is cut before they see the reset.
  logic [CHANNELS-1:0]                 chan_rst_n;
  logic [CHANNELS-1:0]                 chan_sf_start;
  logic [CHANNELS-1:0]                 chan_commit;
  logic [CHANNELS-1:0]                 chan_cfg_enable;
  logic [CHANNELS-1:0][C_BITS-1:0]     chan_cfg_c;
  logic [CHANNELS-1:0][N_BITS-1:0]     chan_cfg_n;
  logic [CHANNELS-1:0]                 chan_req_valid;
  logic [CHANNELS-1:0]                 chan_req_sof;
  logic [CHANNELS-1:0][WORD_BITS-1:0]  chan_ret_data;
  logic [CHANNELS-1:0]                 chan_ret_valid;
  logic [CHANNELS-1:0]                 sched_req_valid;
  logic [CHANNELS-1:0]                 sched_req_sof;
  logic [CHANNELS-1:0][WORD_BITS-1:0]  sched_ret_data;
  logic [CHANNELS-1:0]                 sched_ret_valid;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    logic reset_stage_n;
    logic reset_middle;
    logic [1:0] control_middle;
    logic [CHAN_DATA_BITS-1:0] data_middle;

    top_station #(.WIDTH(1)) u_reset_stage (
      .clk   (clk),
      .rst_n (main_reset_n),
      .d     (main_reset_n),
      .q     (reset_stage_n)
    );

    top_station #(.WIDTH(1)) u_reset_first (
      .clk   (clk),
      .rst_n (main_reset_n),
      .d     (reset_stage_n),
      .q     (reset_middle)
    );

    top_station #(.WIDTH(1)) u_reset_last (
      .clk   (clk),
      .rst_n (main_reset_n),
      .d     (reset_middle),
      .q     (chan_rst_n[k])
    );

    top_station #(.WIDTH(2), .RESET(1'b1)) u_control_first (
      .clk   (clk),
      .rst_n (reset_middle),
      .d     ({timer_commit, timer_sf_start}),
      .q     (control_middle)
    );

    top_station #(.WIDTH(2), .RESET(1'b1)) u_control_last (
      .clk   (clk),
      .rst_n (chan_rst_n[k]),
      .d     (control_middle),
      .q     ({chan_commit[k], chan_sf_start[k]})
    );

    top_station #(.WIDTH(CHAN_DATA_BITS)) u_data_first (
      .clk   (clk),
      .rst_n (main_reset_n),
      .d     ({staged_enable[k], staged_c[k], staged_n[k]}),
      .q     (data_middle)
    );

    top_station #(.WIDTH(CHAN_DATA_BITS)) u_data_last (
      .clk   (clk),
      .rst_n (main_reset_n),
      .d     (data_middle),
      .q     ({chan_cfg_enable[k], chan_cfg_c[k], chan_cfg_n[k]})
    );

    top_station #(.WIDTH(2), .RESET(1'b1)) u_request (
      .clk   (clk),
      .rst_n (chan_rst_n[k]),
      .d     ({sched_req_sof[k], sched_req_valid[k]}),
      .q     ({chan_req_sof[k], chan_req_valid[k]})
    );

    top_station #(.WIDTH(1), .RESET(1'b1)) u_return_valid (
      .clk   (clk),
      .rst_n (chan_rst_n[k]),
      .d     (chan_ret_valid[k]),
      .q     (sched_ret_valid[k])
    );

    top_station #(.WIDTH(WORD_BITS)) u_return_data (
      .clk   (clk),
      .rst_n (main_reset_n),
      .d     (chan_ret_data[k]),
      .q     (sched_ret_data[k])
    );
  end

  // Scheduler stations
  logic                            sched_reset_middle;
  logic                            sched_rst_n;
  logic                            sched_sf_start;
  logic                            sched_commit;
  logic [8:0]                      sched_cfg_fec_block;
  logic [7:0]                      sched_cfg_fec_parity;
  logic [CHANNELS-1:0][N_BITS-1:0] sched_cfg_n;
  logic [1:0]                      sched_control_middle;
  logic [SCHED_DATA_BITS-1:0]      sched_data_middle;
  logic                            sched_cal_wr_valid;
  logic [7:0]                      sched_cal_wr_addr;
  logic [31:0]                     sched_cal_wr_data;
  logic [LINE_BITS-1:0]            sched_line_data;
  logic                            sched_line_valid;
  logic                            sched_swap_done;
  logic                            sched_cal_select;

  logic sched_reset_stage_n;

  top_station #(.WIDTH(1)) u_sched_reset_stage (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (main_reset_n),
    .q     (sched_reset_stage_n)
  );

  top_station #(.WIDTH(1)) u_sched_reset_first (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (sched_reset_stage_n),
    .q     (sched_reset_middle)
  );

  top_station #(.WIDTH(1)) u_sched_reset_last (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (sched_reset_middle),
    .q     (sched_rst_n)
  );

  top_station #(.WIDTH(2), .RESET(1'b1)) u_sched_control_first (
    .clk   (clk),
    .rst_n (sched_reset_middle),
    .d     ({timer_commit, timer_sf_start}),
    .q     (sched_control_middle)
  );

  top_station #(.WIDTH(2), .RESET(1'b1)) u_sched_control_last (
    .clk   (clk),
    .rst_n (sched_rst_n),
    .d     (sched_control_middle),
    .q     ({sched_commit, sched_sf_start})
  );

  top_station #(.WIDTH(SCHED_DATA_BITS)) u_sched_data_first (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     ({staged_fec_block, staged_fec_parity, staged_n}),
    .q     (sched_data_middle)
  );

  top_station #(.WIDTH(SCHED_DATA_BITS)) u_sched_data_last (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     (sched_data_middle),
    .q     ({sched_cfg_fec_block, sched_cfg_fec_parity, sched_cfg_n})
  );

  top_station #(.WIDTH(1), .RESET(1'b1)) u_cal_wr_valid (
    .clk   (clk),
    .rst_n (sched_reset_middle),
    .d     (cal_wr_valid),
    .q     (sched_cal_wr_valid)
  );

  top_station #(.WIDTH(8 + 32)) u_cal_wr_data (
    .clk   (clk),
    .rst_n (main_reset_n),
    .d     ({cal_wr_addr, cal_wr_data}),
    .q     ({sched_cal_wr_addr, sched_cal_wr_data})
  );

  top_station #(.WIDTH(2), .RESET(1'b1)) u_swap (
    .clk   (clk),
    .rst_n (swap_reset_n),
    .d     ({sched_cal_select, sched_swap_done}),
    .q     ({cal_select, swap_done})
  );

  // Line word, registered again beside its pins. The data is reset as well,
  // because the scheduler leaves a main reset some cycles after this station
  // and the pins must carry zeros while line_valid is low. The main reset
  // lasts at least eight cycles, which keeps the station in reset until the
  // scheduler's outputs are zero, however short the pulse at the pin.
  // The station spans half the die, so it is cut into slices with a reset
  // stage each; the last slice also holds line_valid, whose pin lies east of
  // the word.
  localparam int LINE_SLICES = 8;
  localparam int SLICE_BITS = LINE_BITS / LINE_SLICES;

  for (genvar s = 0; s < LINE_SLICES; s++) begin : g_line
    localparam int WIDTH = SLICE_BITS + (s == LINE_SLICES - 1 ? 1 : 0);
    logic reset_n;
    logic [WIDTH-1:0] d;
    logic [WIDTH-1:0] q;

    top_station #(.WIDTH(1)) u_reset (
      .clk   (clk),
      .rst_n (main_reset_n),
      .d     (main_reset_n),
      .q     (reset_n)
    );

    if (s == LINE_SLICES - 1) begin : g_valid
      assign d = {sched_line_valid, sched_line_data[s*SLICE_BITS+:SLICE_BITS]};
      assign {line_valid, line_data[s*SLICE_BITS+:SLICE_BITS]} = q;
    end else begin : g_word
      assign d = sched_line_data[s*SLICE_BITS+:SLICE_BITS];
      assign line_data[s*SLICE_BITS+:SLICE_BITS] = q;
    end

    top_station #(.WIDTH(WIDTH), .RESET(1'b1)) u_line (
      .clk   (clk),
      .rst_n (reset_n),
      .d     (d),
      .q     (q)
    );
  end

  // Partitions
  rac_channel u_channel0 (
    .clk                (clk),
    .rst_n              (chan_rst_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0+:SCAN_CHAINS]),
    .scan_out           (scan_out[0+:SCAN_CHAINS]),
    .client_data        (client0_data),
    .client_valid       (client0_valid),
    .client_credit      (client0_credit),
    .client_credit_init (client0_credit_init),
    .sf_start           (chan_sf_start[0]),
    .commit             (chan_commit[0]),
    .cfg_enable         (chan_cfg_enable[0]),
    .cfg_c              (chan_cfg_c[0]),
    .cfg_n              (chan_cfg_n[0]),
    .req_valid          (chan_req_valid[0]),
    .req_sof            (chan_req_sof[0]),
    .ret_data           (chan_ret_data[0]),
    .ret_valid          (chan_ret_valid[0]),
    .ev_drop            (chan_ev_drop[0]),
    .ev_underrun        (chan_ev_underrun[0]),
    .fifo_fill          (chan_fifo_fill[0])
  );

  rac_channel u_channel1 (
    .clk                (clk),
    .rst_n              (chan_rst_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[SCAN_CHAINS+:SCAN_CHAINS]),
    .scan_out           (scan_out[SCAN_CHAINS+:SCAN_CHAINS]),
    .client_data        (client1_data),
    .client_valid       (client1_valid),
    .client_credit      (client1_credit),
    .client_credit_init (client1_credit_init),
    .sf_start           (chan_sf_start[1]),
    .commit             (chan_commit[1]),
    .cfg_enable         (chan_cfg_enable[1]),
    .cfg_c              (chan_cfg_c[1]),
    .cfg_n              (chan_cfg_n[1]),
    .req_valid          (chan_req_valid[1]),
    .req_sof            (chan_req_sof[1]),
    .ret_data           (chan_ret_data[1]),
    .ret_valid          (chan_ret_valid[1]),
    .ev_drop            (chan_ev_drop[1]),
    .ev_underrun        (chan_ev_underrun[1]),
    .fifo_fill          (chan_fifo_fill[1])
  );

  rac_channel u_channel2 (
    .clk                (clk),
    .rst_n              (chan_rst_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2*SCAN_CHAINS+:SCAN_CHAINS]),
    .scan_out           (scan_out[2*SCAN_CHAINS+:SCAN_CHAINS]),
    .client_data        (client2_data),
    .client_valid       (client2_valid),
    .client_credit      (client2_credit),
    .client_credit_init (client2_credit_init),
    .sf_start           (chan_sf_start[2]),
    .commit             (chan_commit[2]),
    .cfg_enable         (chan_cfg_enable[2]),
    .cfg_c              (chan_cfg_c[2]),
    .cfg_n              (chan_cfg_n[2]),
    .req_valid          (chan_req_valid[2]),
    .req_sof            (chan_req_sof[2]),
    .ret_data           (chan_ret_data[2]),
    .ret_valid          (chan_ret_valid[2]),
    .ev_drop            (chan_ev_drop[2]),
    .ev_underrun        (chan_ev_underrun[2]),
    .fifo_fill          (chan_fifo_fill[2])
  );

  rac_channel u_channel3 (
    .clk                (clk),
    .rst_n              (chan_rst_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3*SCAN_CHAINS+:SCAN_CHAINS]),
    .scan_out           (scan_out[3*SCAN_CHAINS+:SCAN_CHAINS]),
    .client_data        (client3_data),
    .client_valid       (client3_valid),
    .client_credit      (client3_credit),
    .client_credit_init (client3_credit_init),
    .sf_start           (chan_sf_start[3]),
    .commit             (chan_commit[3]),
    .cfg_enable         (chan_cfg_enable[3]),
    .cfg_c              (chan_cfg_c[3]),
    .cfg_n              (chan_cfg_n[3]),
    .req_valid          (chan_req_valid[3]),
    .req_sof            (chan_req_sof[3]),
    .ret_data           (chan_ret_data[3]),
    .ret_valid          (chan_ret_valid[3]),
    .ev_drop            (chan_ev_drop[3]),
    .ev_underrun        (chan_ev_underrun[3]),
    .fifo_fill          (chan_fifo_fill[3])
  );

  rac_sched u_sched (
    .clk                (clk),
    .rst_n              (sched_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[CHANNELS*SCAN_CHAINS+:SCAN_CHAINS]),
    .scan_out           (scan_out[CHANNELS*SCAN_CHAINS+:SCAN_CHAINS]),
    .sf_start           (sched_sf_start),
    .commit             (sched_commit),
    .cfg_fec_block      (sched_cfg_fec_block),
    .cfg_fec_parity     (sched_cfg_fec_parity),
    .cfg_n0             (sched_cfg_n[0]),
    .cfg_n1             (sched_cfg_n[1]),
    .cfg_n2             (sched_cfg_n[2]),
    .cfg_n3             (sched_cfg_n[3]),
    .cal_wr_valid       (sched_cal_wr_valid),
    .cal_wr_addr        (sched_cal_wr_addr),
    .cal_wr_data        (sched_cal_wr_data),
    .req0_valid         (sched_req_valid[0]),
    .req0_sof           (sched_req_sof[0]),
    .req1_valid         (sched_req_valid[1]),
    .req1_sof           (sched_req_sof[1]),
    .req2_valid         (sched_req_valid[2]),
    .req2_sof           (sched_req_sof[2]),
    .req3_valid         (sched_req_valid[3]),
    .req3_sof           (sched_req_sof[3]),
    .ret0_data          (sched_ret_data[0]),
    .ret0_valid         (sched_ret_valid[0]),
    .ret1_data          (sched_ret_data[1]),
    .ret1_valid         (sched_ret_valid[1]),
    .ret2_data          (sched_ret_data[2]),
    .ret2_valid         (sched_ret_valid[2]),
    .ret3_data          (sched_ret_data[3]),
    .ret3_valid         (sched_ret_valid[3]),
    .line_data          (sched_line_data),
    .line_valid         (sched_line_valid),
    .swap_done          (sched_swap_done),
    .cal_select         (sched_cal_select),
    .ev_late            (sched_ev_late),
    .ev_rule            (sched_ev_rule),
    .ev_n_mismatch      (sched_ev_n_mismatch)
  );

  // The top's own chains are stitched after placement
  assign scan_out[PARTITION_CHAINS+:TOP_CHAINS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan_in = scan_in[PARTITION_CHAINS+:TOP_CHAINS];

  // Broadcast checks: every partition gets sf_start and commit in the same
  // cycle, two stations after the timer register.
  logic [CHANNELS:0] port_sf_start;
  logic [CHANNELS:0] port_commit;

  assign port_sf_start = {sched_sf_start, chan_sf_start};
  assign port_commit = {sched_commit, chan_commit};

  // The checks wait for eight cycles of reset, because the state before the first reset is random
  logic [3:0] reset_cycles = '0;
  always @(posedge clk)
    if (!reset_cycles[3]) reset_cycles <= main_reset_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;

  // They compare with the timer two cycles back, so they start once the
  // reset has been off for two cycles
  int unsigned cycles_out_of_reset = 0;
  always @(posedge clk)
    if (main_reset_n !== 1'b1) cycles_out_of_reset <= 0;
    else if (cycles_out_of_reset < 2) cycles_out_of_reset <= cycles_out_of_reset + 1;

  assert property (@(posedge clk) disable iff (!main_reset_n || !reset_cycles[3])
    cycles_out_of_reset < 2 || port_sf_start == {(CHANNELS + 1){$past(timer_sf_start, 2)}});
  assert property (@(posedge clk) disable iff (!main_reset_n || !reset_cycles[3])
    cycles_out_of_reset < 2 || port_commit == {(CHANNELS + 1){$past(timer_commit, 2)}});

endmodule
