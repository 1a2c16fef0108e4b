// Four-state reset check of the control outputs of rac_top
`timescale 1ns/1ps

module four_state_tb;
  import rac_pkg::*;

  // Cycles that a reset may take to reach the pins, counted in rising edges
  // of the output's own clock after its reset pin falls
  localparam int MAIN_SETTLE = 6;
  localparam int FABRIC_SETTLE = 2;

  localparam int RESET_FABRIC_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int FRAME_START = 40;
  localparam int MAIN_ALONE_AT = 300;
  localparam int FABRIC_ALONE_AT = 450;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #0.339 clk = ~clk;
  always #1.0 fabric_clk = ~fabric_clk;

  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [WORD_BITS-1:0] client_data [CHANNELS];
  logic [LANES-1:0] client_valid [CHANNELS];
  logic frame_sync = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;

  logic [2:0] client_credit [CHANNELS];
  logic [CHANNELS-1:0] client_credit_init;
  logic [LINE_BITS-1:0] line_data;
  logic line_valid;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic [43:0] scan_out;

  // A single slave on the bus, so HREADY follows HREADYOUT. It is held known
  // because an unknown HREADYOUT is what the check looks for.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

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
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (44'd0),
    .scan_out            (scan_out)
  );

  // Client lanes: known pseudo-random words from the start
  logic [31:0] lfsr = 32'h1234_5678;
  int main_cycle = 0;

  always @(posedge clk) begin
    main_cycle <= main_cycle + 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int lane = 0; lane < LANES; lane++)
        client_data[channel][64 * lane +: 64] <= {lfsr, lfsr ^ 32'(channel * 5 + lane)};
      client_valid[channel] <= lfsr[channel * 5 +: LANES];
    end
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      client_data[channel] = '0;
      client_valid[channel] = '0;
    end
  end

  // Resets, asserted from the start as at power-up and released away from
  // either clock edge. Later each domain is reset alone, and its outputs must
  // stay known throughout, with no allowance.
  int main_edges = 0;
  int fabric_edges = 0;
  logic released = 1'b0;

  initial begin
    repeat (RESET_FABRIC_CYCLES) @(posedge fabric_clk);
    #0.41;
    rst_n = 1'b1;
    #0.23;
    fabric_rst_n = 1'b1;
    released = 1'b1;

    repeat (MAIN_ALONE_AT) @(posedge clk);
    #0.17;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #0.21;
    rst_n = 1'b1;

    repeat (FABRIC_ALONE_AT - MAIN_ALONE_AT - 12) @(posedge clk);
    #0.29;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #0.37;
    fabric_rst_n = 1'b1;
  end

  always @(posedge clk)
    main_edges++;

  always @(posedge fabric_clk)
    fabric_edges++;

  // Superframe pulses every 256 cycles after the release
  initial begin
    wait (released);
    repeat (FRAME_START) @(posedge clk);
    forever begin
      frame_sync <= 1'b1;
      @(posedge clk);
      frame_sync <= 1'b0;
      repeat (SF_CYCLES - 1) @(posedge clk);
    end
  end

  // AHB transfers: a fabric write, fabric and main-domain reads, and an error
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? data : 32'd0;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    $display("AHB %s 0x%03h: data %h, %s", write ? "write" : "read ", address, write ? data : ahb_hrdata,
             ahb_hresp ? "ERROR" : "OKAY");
  endtask

  int transfers = 0;

  initial begin
    wait (released);
    repeat (12) @(posedge fabric_clk);
    ahb_transfer(1'b1, 12'h010, 32'h3F);
    ahb_transfer(1'b0, 12'h000, 32'd0);
    ahb_transfer(1'b0, 12'h008, 32'd0);
    ahb_transfer(1'b0, 12'h080, 32'd0);
    ahb_transfer(1'b0, 12'hFFC, 32'd0);
    ahb_transfer(1'b0, 12'h0D0, 32'd0);
    transfers = 6;
  end

  // Checks, at the falling edge of each output's clock. line_data is checked
  // whenever line_valid is not high, which here means in every cycle.
  typedef struct {
    string name;
    int first_known;
    int unknown_cycles;
  } record_t;

  record_t records [$];
  int unknown_total = 0;

  function automatic void note(input string name, input bit unknown, input int edge_count, input int settle);
    int index [$];
    index = records.find_first_index(record) with (record.name == name);
    if (index.size() == 0) begin
      records.push_back('{name, -1, 0});
      index.push_back(records.size() - 1);
    end
    if (!unknown && records[index[0]].first_known < 0)
      records[index[0]].first_known = edge_count;
    if (unknown && edge_count >= settle) begin
      if (records[index[0]].unknown_cycles < 3)
        $display("UNKNOWN %s in cycle %0d after its reset fell", name, edge_count);
      records[index[0]].unknown_cycles++;
      unknown_total++;
    end
  endfunction

  always @(negedge clk) begin
    if (main_edges >= 1) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        note($sformatf("client%0d_credit", channel), $isunknown(client_credit[channel]), main_edges, MAIN_SETTLE);
        note($sformatf("client%0d_credit_init", channel), $isunknown(client_credit_init[channel]),
             main_edges, MAIN_SETTLE);
      end
      note("line_valid", $isunknown(line_valid), main_edges, MAIN_SETTLE);
      if (line_valid !== 1'b1)
        note("line_data", $isunknown(line_data), main_edges, MAIN_SETTLE);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges >= 1) begin
      note("ahb_hreadyout", $isunknown(ahb_hreadyout), fabric_edges, FABRIC_SETTLE);
      note("ahb_hresp", $isunknown(ahb_hresp), fabric_edges, FABRIC_SETTLE);
      note("irq", $isunknown(irq), fabric_edges, FABRIC_SETTLE);
    end
  end

  // Report
  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("known from  unknown cycles  output");
    foreach (records[index])
      $display("%10d  %14d  %s", records[index].first_known, records[index].unknown_cycles, records[index].name);
    $display("main cycles %0d after the release, %0d fabric cycles in all, %0d AHB transfers done",
             RUN_CYCLES, fabric_edges, transfers);
    if (transfers != 6)
      $error("FOUR STATE FAIL: the AHB transfers did not finish");
    else if (unknown_total != 0)
      $error("FOUR STATE FAIL: %0d unknown output samples after the reset settled", unknown_total);
    else
      $display("FOUR STATE PASS: %0d outputs known from cycle %0d of clk and %0d of fabric_clk",
               records.size(), MAIN_SETTLE, FABRIC_SETTLE);
    $finish;
  end

endmodule
