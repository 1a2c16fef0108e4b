// AHB-Lite slave with the register map. Every transfer gets one wait state,
// in which the registered address is decoded against hwdata and the status
// copies. Fabric registers then answer at once, and main-domain registers go
// through the crossing. Outputs come straight from flops.
module top_ahb_regs
  import rac_pkg::*;
#(
  parameter int READ_BITS = 21
) (
  input  logic                            fabric_clk,
  input  logic                            fabric_rst_n,

  // AHB-Lite slave
  input  logic                            ahb_hsel,
  input  logic [11:0]                     ahb_haddr,
  // Bit 0 of HTRANS only tells SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                      ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic [31:0]                     ahb_hrdata,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,
  output logic                            irq,

  // Shadow registers
  output logic [8:0]                      shadow_fec_block,
  output logic [7:0]                      shadow_fec_parity,
  output logic [CHANNELS-1:0]             shadow_enable,
  output logic [CHANNELS-1:0][C_BITS-1:0] shadow_c,
  output logic [CHANNELS-1:0][N_BITS-1:0] shadow_n,

  // Main-domain accesses through the crossing
  output logic                            access_start,
  output logic [9:0]                      access_addr,
  output logic                            access_write,
  output logic [31:0]                     access_wdata,
  input  logic                            access_done,
  input  logic                            access_error,
  input  logic [READ_BITS-1:0]            access_rdata,
  input  logic                            status_valid,
  input  logic [6:0]                      status,
  input  logic [5:0]                      irq_set
);

  localparam logic [31:0] ID_VALUE = 32'h5241_4301;
  localparam int IRQ_BITS = 6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MAIN,
    ERROR_FIRST,
    ERROR_LAST,
    DONE
  } bus_state_t;

  bus_state_t state;
  logic take;
  logic taken;
  logic [9:0] word;
  logic aligned;
  logic word_size;
  logic write;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;

  // Address phase. These flops have no reset, so a transfer whose address
  // phase comes while the synchronized reset is still low is not lost.
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;

  always_ff @(posedge fabric_clk) begin
    taken <= take;
    if (take) begin
      word <= ahb_haddr[11:2];
      aligned <= ahb_haddr[1:0] == 2'b00;
      word_size <= ahb_hsize == 3'd2;
      write <= ahb_hwrite;
    end
  end

  // Decode
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_irq_status;
  logic is_irq_enable;
  logic is_fec;
  logic is_chan_cfg;
  logic is_counter;
  logic is_fill;
  logic is_calendar;
  logic fabric_read_only;
  logic fabric_read_write;
  logic main_read_only;
  logic main_write_only;
  logic illegal;
  logic refused;
  logic commit_refused;
  logic main_access;
  logic pending;
  logic main_in_reset;
  logic [1:0] channel;

  assign is_id = word == 10'h000;
  assign is_ctrl = word == 10'h001;
  assign is_status = word == 10'h002;
  assign is_irq_status = word == 10'h003;
  assign is_irq_enable = word == 10'h004;
  assign is_fec = word == 10'h005;
  assign is_chan_cfg = word[9:2] == 8'h02;
  assign is_counter = word[9:4] == 6'h02 || word[9:1] == 9'h018;
  assign is_fill = word[9:2] == 8'h0D;
  assign is_calendar = word[9:8] == 2'b01;
  assign channel = word[1:0];

  assign fabric_read_only = is_id || is_status;
  assign fabric_read_write = is_irq_status || is_irq_enable || is_fec || is_chan_cfg;
  assign main_read_only = is_counter || is_fill;
  assign main_write_only = is_ctrl || is_calendar;
  assign main_access = main_read_only || main_write_only;
  assign pending = status[0];
  assign main_in_reset = status[1];

  assign illegal = !aligned
                || !word_size
                || !(fabric_read_only || fabric_read_write || main_access)
                || (write && (fabric_read_only || main_read_only))
                || (!write && main_write_only);

  assign refused = (write && pending && (is_fec || is_chan_cfg || is_calendar))
                || (main_access && main_in_reset);

  // Commit legality of the shadow registers. It is registered to keep the
  // multiply off the decode path, which costs nothing because a shadow write
  // lands at least a cycle before the next transfer is decoded.
  logic legal;
  logic settings_legal;

  always_comb begin
    legal = shadow_fec_block != '0
         && (shadow_fec_block & (shadow_fec_block - 9'd1)) == '0
         && {1'b0, shadow_fec_parity} < shadow_fec_block;
    for (int k = 0; k < CHANNELS; k++) begin
      if (shadow_enable[k]
          && (shadow_n[k] > N_BITS'(MAX_WORDS)
              || shadow_c[k] > C_BITS'(shadow_n[k]) * C_BITS'(SLOTS))) begin
        legal = 1'b0;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settings_legal <= 1'b0;
    end else begin
      settings_legal <= legal;
    end
  end

  // Kept apart from the rest because hwdata arrives late in the cycle
  assign commit_refused = write && is_ctrl && ahb_hwdata[0] && (pending || !settings_legal);

  // Transfer sequence. A transfer taken during the reset is held for two
  // wait states and then ended OKAY with no effect, unless the reset ends
  // first: one taken in its last two cycles, after the pin has risen, stays
  // in DECODE and is served once the status copies are valid.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= take || taken ? DECODE : IDLE;
      ahb_hreadyout <= !(take || taken);
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        DECODE: begin
          if (!status_valid) begin
            state <= DECODE;
          end else if (illegal || refused || commit_refused) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (main_access) begin
            state <= MAIN;
          end else begin
            state <= DONE;
            ahb_hreadyout <= 1'b1;
          end
        end
        MAIN: begin
          if (access_done && access_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (access_done) begin
            state <= DONE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (take) begin
            state <= DECODE;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Main-domain request
  assign access_start = state == DECODE && status_valid && !illegal && !refused && !commit_refused && main_access;
  assign access_addr = word;
  assign access_write = write;
  assign access_wdata = ahb_hwdata;

  // Fabric register writes
  logic fabric_write;

  assign fabric_write = state == DECODE && status_valid && !illegal && !refused && write;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      shadow_fec_block <= '0;
      shadow_fec_parity <= '0;
      shadow_enable <= '0;
      shadow_c <= '0;
      shadow_n <= '0;
    end else begin
      if (fabric_write && is_irq_status) begin
        irq_status <= (irq_status & ~ahb_hwdata[IRQ_BITS-1:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (fabric_write && is_irq_enable) begin
        irq_enable <= ahb_hwdata[IRQ_BITS-1:0];
      end
      if (fabric_write && is_fec) begin
        shadow_fec_block <= ahb_hwdata[8:0];
        shadow_fec_parity <= ahb_hwdata[23:16];
      end
      if (fabric_write && is_chan_cfg) begin
        shadow_enable[channel] <= ahb_hwdata[31];
        shadow_c[channel] <= ahb_hwdata[16+:C_BITS];
        shadow_n[channel] <= ahb_hwdata[N_BITS-1:0];
      end
    end
  end

  // Read data
  logic [31:0] fabric_rdata;

  always_comb begin
    fabric_rdata = '0;
    if (is_id) begin
      fabric_rdata = ID_VALUE;
    end
    if (is_status) begin
      fabric_rdata[6:0] = status;
    end
    if (is_irq_status) begin
      fabric_rdata[IRQ_BITS-1:0] = irq_status;
    end
    if (is_irq_enable) begin
      fabric_rdata[IRQ_BITS-1:0] = irq_enable;
    end
    if (is_fec) begin
      fabric_rdata[8:0] = shadow_fec_block;
      fabric_rdata[23:16] = shadow_fec_parity;
    end
    if (is_chan_cfg) begin
      fabric_rdata[31] = shadow_enable[channel];
      fabric_rdata[16+:C_BITS] = shadow_c[channel];
      fabric_rdata[N_BITS-1:0] = shadow_n[channel];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == DECODE && status_valid && !write) begin
      ahb_hrdata <= fabric_rdata;
    end else if (state == MAIN && access_done) begin
      ahb_hrdata <= 32'(access_rdata);
    end
  end

  // Interrupt
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
