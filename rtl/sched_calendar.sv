// Active and shadow calendar memories. The select register names the active
// memory, which is read one entry a cycle, and every calendar write goes to
// the other one. Read data is taken into the entry register in the cycle after
// the memory returns it.
module sched_calendar
  import rac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cal_wr_valid,
  input  logic [$clog2(SF_CYCLES)-1:0]  cal_wr_addr,
  input  logic [QUARTERS*8-1:0]         cal_wr_data,
  input  logic                          swap,
  input  logic                          read_valid,
  input  logic [$clog2(SF_CYCLES)-1:0]  read_addr,
  output logic                          select,
  output logic                          entry_valid,
  output logic [$clog2(SF_CYCLES)-1:0]  entry_index,
  output logic [QUARTERS*8-1:0]         entry_data
);

  localparam int ADDR_BITS = $clog2(SF_CYCLES);
  localparam int ENTRY_BITS = QUARTERS * 8;

  logic                  write_valid;
  logic [ADDR_BITS-1:0]  write_addr;
  logic [ENTRY_BITS-1:0] write_data;
  logic                  active;
  logic                  data_valid;
  logic                  data_select;
  logic [ADDR_BITS-1:0]  data_index;
  logic [1:0]            ram_ce;
  logic [1:0]            ram_we;
  logic [ADDR_BITS-1:0]  ram_addr [2];
  logic [ENTRY_BITS-1:0] ram_rdata [2];

  // Write port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cal_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cal_wr_addr;
    write_data <= cal_wr_data;
  end

  // Memory select. The port has its own copy of the register, so that the
  // memory multiplexers do not load the output path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      select <= 1'b0;
    end else if (swap) begin
      active <= !active;
      select <= !active;
    end
  end

  // Memory ports
  for (genvar m = 0; m < 2; m++) begin : g_ram
    always_comb begin
      if (active == 1'(m)) begin
        ram_ce[m] = read_valid;
        ram_we[m] = 1'b0;
        ram_addr[m] = read_addr;
      end else begin
        ram_ce[m] = write_valid;
        ram_we[m] = 1'b1;
        ram_addr[m] = write_addr;
      end
    end

    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we[m]),
      .addr  (ram_addr[m]),
      .wdata (write_data),
      .rdata (ram_rdata[m])
    );
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
      entry_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_select <= active;
    data_index <= read_addr;
    entry_index <= data_index;
  end

  // The memory output is unknown after a cycle without a read, so the entry
  // register loads only behind a read.
  always_ff @(posedge clk) begin
    if (data_valid) begin
      entry_data <= ram_rdata[data_select];
    end
  end

endmodule
