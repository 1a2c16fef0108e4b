// Crossings between fabric_clk and clk. The fabric side sends one register
// access at a time over a four-phase request and acknowledge, and its payload
// sits in flops that no reset touches, so the main side can copy it even when
// a fabric reset strikes. The main side holds the staging registers, the
// commit-pending bit and the record of written calendar entries, and sends
// status and error events back through two-stage synchronizers.
module top_cdc
  import rac_pkg::*;
#(
  parameter int READ_BITS = 21
) (
  // Fabric side
  input  logic                             fabric_clk,
  input  logic                             fabric_rst_n,
  input  logic                             main_reset_fabric_n,
  input  logic                             access_start,
  input  logic [9:0]                       access_addr,
  input  logic                             access_write,
  input  logic [31:0]                      access_wdata,
  input  logic [8:0]                       shadow_fec_block,
  input  logic [7:0]                       shadow_fec_parity,
  input  logic [CHANNELS-1:0]              shadow_enable,
  input  logic [CHANNELS-1:0][C_BITS-1:0]  shadow_c,
  input  logic [CHANNELS-1:0][N_BITS-1:0]  shadow_n,
  output logic                             access_done,
  output logic                             access_error,
  output logic [READ_BITS-1:0]             access_rdata,
  output logic                             status_valid,
  output logic [6:0]                       status,
  output logic [5:0]                       irq_set,

  // Main side
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             swap_done,
  input  logic                             cal_select,
  input  logic                             locked,
  input  logic                             slip,
  input  logic                             hold,
  input  logic [5:0]                       irq_event,
  input  logic [READ_BITS-1:0]             read_data,
  output logic                             read_valid,
  output logic [9:0]                       read_addr,
  output logic                             rearm,
  output logic                             pending,
  output logic [8:0]                       staged_fec_block,
  output logic [7:0]                       staged_fec_parity,
  output logic [CHANNELS-1:0]              staged_enable,
  output logic [CHANNELS-1:0][C_BITS-1:0]  staged_c,
  output logic [CHANNELS-1:0][N_BITS-1:0]  staged_n,
  output logic                             cal_wr_valid,
  output logic [7:0]                       cal_wr_addr,
  output logic [31:0]                      cal_wr_data
);

  localparam int CFG_BITS = 9 + 8 + CHANNELS * (1 + C_BITS + N_BITS);
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam int EVENTS = 6;
  localparam int ENTRIES = 256;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    WAIT_ACK
  } access_state_t;

  // Crossing signals, named by the domain that drives them
  logic access_req;
  logic access_ack;
  logic access_req_sync;
  logic access_ack_sync;
  logic resp_error;
  logic [READ_BITS-1:0] resp_rdata;
  logic [EVENTS-1:0] event_req;
  logic [EVENTS-1:0] event_ack;
  logic [EVENTS-1:0] event_req_sync;
  logic [EVENTS-1:0] event_ack_sync;
  logic cal_complete;

  // Fabric side

  access_state_t access_state;
  logic [9:0] payload_addr;
  logic payload_write;
  logic [31:0] payload_wdata;
  logic [CFG_BITS-1:0] payload_cfg;
  logic main_seen_sync;
  logic main_in_reset;
  logic pending_sync;
  logic pending_local;
  logic [2:0] valid_shift;
  logic [4:0] main_status_source;
  logic [4:0] main_status;
  logic payload_commit;
  logic access_ok;

  // Status copies
  assign main_status_source = {cal_select, cal_complete, hold, slip, locked};

  sync_bit u_sync_main_reset (
    .clk (fabric_clk),
    .d   (main_reset_fabric_n),
    .q   (main_seen_sync)
  );

  sync_bit u_sync_pending (
    .clk (fabric_clk),
    .d   (pending),
    .q   (pending_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_status
    sync_bit u_sync (
      .clk (fabric_clk),
      .d   (main_status_source[i]),
      .q   (main_status[i])
    );
  end

  sync_bit u_sync_ack (
    .clk (fabric_clk),
    .d   (access_ack),
    .q   (access_ack_sync)
  );

  assign main_in_reset = !main_seen_sync;

  // Copies are trusted three cycles after a fabric reset
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      valid_shift <= '0;
    end else begin
      valid_shift <= {valid_shift[1:0], 1'b1};
    end
  end
  assign status_valid = valid_shift[2];

  // Payload, held from the start of an access until its acknowledge
  always_ff @(posedge fabric_clk) begin
    if (access_start) begin
      payload_addr <= access_addr;
      payload_write <= access_write;
      payload_wdata <= access_wdata;
      payload_cfg <= {shadow_fec_block, shadow_fec_parity, shadow_enable, shadow_c, shadow_n};
    end
  end

  // Request side of the handshake. A new request waits for the previous
  // acknowledge to fall, which also covers a fabric reset in mid-access.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      access_state <= IDLE;
      access_req <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        IDLE: begin
          if (access_start && !access_ack_sync) begin
            access_state <= WAIT_ACK;
            access_req <= 1'b1;
          end else if (access_start) begin
            access_state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (main_in_reset) begin
            access_state <= IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else if (!access_ack_sync) begin
            access_state <= WAIT_ACK;
            access_req <= 1'b1;
          end
        end
        default: begin
          if (main_in_reset || access_ack_sync) begin
            access_state <= IDLE;
            access_req <= 1'b0;
            access_done <= 1'b1;
            access_error <= main_in_reset || resp_error;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (access_state == WAIT_ACK && access_ack_sync) begin
      access_rdata <= resp_rdata;
    end
  end

  // The pending copy lags an accepted commit, so the fabric side keeps its own
  // bit from the OKAY until the copy shows the commit.
  assign payload_commit = payload_write && payload_addr == CTRL_WORD && payload_wdata[0];
  assign access_ok = access_state == WAIT_ACK && access_ack_sync && !main_in_reset && !resp_error;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      pending_local <= 1'b0;
    end else if (access_ok && payload_commit) begin
      pending_local <= 1'b1;
    end else if (pending_sync || main_in_reset) begin
      pending_local <= 1'b0;
    end
  end

  assign status = {main_status, main_in_reset, pending_sync || pending_local};

  // Error events, one four-phase handshake each. The acknowledge follows the
  // request from the end of a fabric reset, but a bit is set only once the
  // copies are valid, so an event in flight across the reset sets nothing.
  for (genvar i = 0; i < EVENTS; i++) begin : g_event_fabric
    sync_bit u_sync_event (
      .clk (fabric_clk),
      .d   (event_req[i]),
      .q   (event_req_sync[i])
    );

    always_ff @(posedge fabric_clk) begin
      if (!fabric_rst_n) begin
        event_ack[i] <= 1'b0;
      end else begin
        event_ack[i] <= event_req_sync[i];
      end
    end

    assign irq_set[i] = status_valid && event_req_sync[i] && !event_ack[i];
  end

  // Main side

  logic req_seen;
  logic req_rise;
  logic exec;
  logic [9:0] op_addr;
  logic op_write;
  logic [31:0] op_wdata;
  logic op_ctrl;
  logic op_cal;
  logic op_commit;
  logic commit_refused;
  logic commit_ok;
  logic cal_refused;
  logic [ENTRIES-1:0] written;
  logic [EVENTS-1:0] event_flag;
  logic [EVENTS-1:0] event_raise;

  sync_bit u_sync_req (
    .clk (clk),
    .d   (access_req),
    .q   (access_req_sync)
  );

  // A request still high from before a main reset must fall before it counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
      exec <= 1'b0;
    end else begin
      req_seen <= access_req_sync;
      exec <= req_rise;
    end
  end
  assign req_rise = access_req_sync && !req_seen;

  // Operation copied from the payload
  always_ff @(posedge clk) begin
    if (req_rise) begin
      op_addr <= payload_addr;
      op_write <= payload_write;
      op_wdata <= payload_wdata;
    end
  end

  assign op_ctrl = op_write && op_addr == CTRL_WORD;
  assign op_cal = op_write && op_addr[9:8] == 2'b01;
  assign op_commit = op_ctrl && op_wdata[0];
  assign commit_refused = op_commit && (pending || !cal_complete);
  assign commit_ok = exec && op_commit && !commit_refused;
  assign cal_refused = op_cal && pending;
  assign read_valid = exec && !op_write;
  assign read_addr = op_addr;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (!access_req_sync) begin
      access_ack <= 1'b0;
    end else if (exec) begin
      access_ack <= 1'b1;
    end
  end

  // Response. It has no reset, because the fabric side reads it on an
  // acknowledge that it still sees for two cycles after a main reset has
  // cleared the acknowledge here.
  always_ff @(posedge clk) begin
    if (exec) begin
      resp_error <= commit_refused || cal_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      resp_rdata <= read_data;
    end
  end

  // Commit, re-arm and staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      rearm <= 1'b0;
      {staged_fec_block, staged_fec_parity, staged_enable, staged_c, staged_n} <= '0;
    end else begin
      if (commit_ok) begin
        pending <= 1'b1;
      end else if (swap_done) begin
        pending <= 1'b0;
      end
      rearm <= exec && op_ctrl && op_wdata[1] && !commit_refused;
      if (commit_ok) begin
        {staged_fec_block, staged_fec_parity, staged_enable, staged_c, staged_n} <= payload_cfg;
      end
    end
  end

  // Calendar writes and the record of written entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_wr_valid <= 1'b0;
    end else begin
      cal_wr_valid <= exec && op_cal && !cal_refused;
    end
  end
  assign cal_wr_addr = op_addr[7:0];
  assign cal_wr_data = op_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n || swap_done) begin
      written <= '0;
      cal_complete <= 1'b0;
    end else begin
      if (cal_wr_valid) begin
        written[cal_wr_addr] <= 1'b1;
      end
      cal_complete <= &written;
    end
  end

  // Error events toward IRQ_STATUS
  for (genvar i = 0; i < EVENTS; i++) begin : g_event_main
    sync_bit u_sync_event_ack (
      .clk (clk),
      .d   (event_ack[i]),
      .q   (event_ack_sync[i])
    );

    assign event_raise[i] = (event_flag[i] || irq_event[i]) && !event_req[i] && !event_ack_sync[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_req[i] <= 1'b0;
        event_flag[i] <= 1'b0;
      end else begin
        if (event_raise[i]) begin
          event_req[i] <= 1'b1;
        end else if (event_ack_sync[i]) begin
          event_req[i] <= 1'b0;
        end
        event_flag[i] <= !event_raise[i] && (event_flag[i] || irq_event[i]);
      end
    end
  end

endmodule
