// Channel partition: client ingress, row FIFO, mapper and word buffer
//
// Client lanes are packed into rows and held in the FIFO until the mapper places them into the
// data slots of the next superframe's words, which go into one bank of the buffer while the
// scheduler's requests read the other. A commit is latched as the next configuration and takes
// effect at the second req_sof after it, when the mapper starts the words of superframe m + 2.
module rac_channel
  import rac_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [WORD_BITS-1:0]   client_data,
  input  logic [LANES-1:0]       client_valid,
  output logic [2:0]             client_credit,
  output logic                   client_credit_init,
  input  logic                   sf_start,
  input  logic                   commit,
  input  logic                   cfg_enable,
  input  logic [C_BITS-1:0]      cfg_c,
  input  logic [N_BITS-1:0]      cfg_n,
  input  logic                   req_valid,
  input  logic                   req_sof,
  output logic [WORD_BITS-1:0]   ret_data,
  output logic                   ret_valid,
  output logic [2:0]             ev_drop,
  output logic                   ev_underrun,
  output logic [4:0]             fifo_fill
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int ADDRESS_BITS = $clog2(SF_CYCLES);

  logic reset;
  logic commit_port;
  logic enable_port;
  logic [C_BITS-1:0] c_port;
  logic [N_BITS-1:0] n_port;
  logic req_valid_port;
  logic req_sof_port;

  logic next_enable;
  logic [C_BITS-1:0] next_c;
  logic [N_BITS-1:0] next_n;
  logic prepare;
  logic [1:0] sof_to_apply;
  logic apply;
  logic enable;
  logic enable_next;

  logic [LANES-1:0] lane_valid;
  logic [$clog2(LANES + 1)-1:0] lane_count;
  logic [WORD_BITS-1:0] lane_data;
  logic push;
  logic [WORD_BITS-1:0] push_row;
  logic [2*WORD_BITS-1:0] window;
  logic [$clog2(FIFO_ROWS + 1)-1:0] rows_ready;
  logic advance;
  logic retire;
  logic rewind;

  logic head_valid;
  logic [SLOTS-1:0] head_data;
  logic [SLOTS-1:0][COUNT_BITS-1:0] head_before;
  logic [COUNT_BITS-1:0] head_count;
  logic [COUNT_BITS-1:0] head_room;
  logic take;

  logic write_valid;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WORD_BITS-1:0] write_data;
  logic write_accept;

  // Scan is stitched after placement, and sf_start tells the channel nothing beyond commit
  logic unused_inputs;
  assign unused_inputs = ^{sf_start, test_mode, scan_in};

  assign scan_out = '0;

  // Port registers
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    enable_port <= cfg_enable;
    c_port <= cfg_c;
    n_port <= cfg_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_port <= 1'b0;
      req_valid_port <= 1'b0;
      req_sof_port <= 1'b0;
    end else begin
      commit_port <= commit;
      req_valid_port <= req_valid;
      req_sof_port <= req_sof;
    end
  end

  // Next configuration, applied at the second req_sof after the commit
  always_ff @(posedge clk) begin
    if (commit_port) begin
      next_c <= c_port;
      next_n <= n_port;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_enable <= 1'b0;
      prepare <= 1'b0;
      sof_to_apply <= '0;
      enable <= 1'b0;
    end else begin
      prepare <= commit_port;
      if (commit_port) begin
        next_enable <= enable_port;
        sof_to_apply <= 2'd2;
      end else if (req_sof_port && sof_to_apply != '0) begin
        sof_to_apply <= sof_to_apply - 2'd1;
      end
      enable <= enable_next;
    end
  end

  assign apply = req_sof_port && sof_to_apply == 2'd1;
  assign enable_next = apply ? next_enable : enable;

  // Units
  chan_ingress u_ingress (
    .clk                (clk),
    .reset              (reset),
    .client_data        (client_data),
    .client_valid       (client_valid),
    .enable_next        (enable_next),
    .retire             (retire),
    .lane_valid         (lane_valid),
    .lane_count         (lane_count),
    .lane_data          (lane_data),
    .client_credit      (client_credit),
    .client_credit_init (client_credit_init),
    .ev_drop            (ev_drop)
  );

  chan_packer u_packer (
    .clk        (clk),
    .reset      (reset),
    .lane_valid (lane_valid),
    .lane_count (lane_count),
    .lane_data  (lane_data),
    .push       (push),
    .push_row   (push_row)
  );

  chan_fifo u_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_row   (push_row),
    .advance    (advance),
    .retire     (retire),
    .rewind     (rewind),
    .window     (window),
    .rows_ready (rows_ready),
    .fill       (fifo_fill)
  );

  chan_sigma_delta u_sigma_delta (
    .clk         (clk),
    .reset       (reset),
    .prepare     (prepare),
    .next_c      (next_c),
    .next_n      (next_n),
    .apply       (apply),
    .restart     (req_sof_port),
    .take        (take),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_before (head_before),
    .head_count  (head_count),
    .head_room   (head_room)
  );

  chan_mapper u_mapper (
    .clk           (clk),
    .reset         (reset),
    .enable        (enable),
    .restart       (req_sof_port),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_before   (head_before),
    .head_count    (head_count),
    .head_room     (head_room),
    .take          (take),
    .window        (window),
    .rows_ready    (rows_ready),
    .advance       (advance),
    .retire        (retire),
    .rewind        (rewind),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_accept  (write_accept)
  );

  chan_buffer u_buffer (
    .clk           (clk),
    .reset         (reset),
    .req_valid     (req_valid_port),
    .req_sof       (req_sof_port),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_accept  (write_accept),
    .ret_data      (ret_data),
    .ret_valid     (ret_valid),
    .ev_underrun   (ev_underrun)
  );

endmodule
