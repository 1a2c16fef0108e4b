// Ping-pong word buffer and read port of the channel
//
// Each bank holds one superframe in five 256 x 64 SRAMs. The requests read one bank while the
// mapper writes the other, and req_sof swaps them. A read at or past the number of words
// written into its bank returns stuff and flags an underrun. The return register is two
// cycles after the request port register.
module chan_buffer
  import rac_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(SF_CYCLES)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    req_valid,
  input  logic                    req_sof,
  input  logic                    write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0]    write_data,
  output logic                    write_accept,
  output logic [WORD_BITS-1:0]    ret_data,
  output logic                    ret_valid,
  output logic                    ev_underrun
);

  localparam int BANKS = 2;
  localparam int SRAM_BITS = 64;
  localparam int SRAM_SLICES = WORD_BITS / SRAM_BITS;
  localparam logic [WORD_BITS-1:0] STUFF_WORD = {WORD_BYTES{STUFF_BYTE}};

  logic read_bank;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS-1:0] written [BANKS];

  logic bank_now;
  logic [ADDRESS_BITS-1:0] address_now;
  logic underrun_now;
  logic read_now;

  logic read_valid;
  logic read_bank_late;
  logic read_underrun;

  logic [BANKS-1:0] sram_read;
  logic [BANKS-1:0] sram_write;
  logic [WORD_BITS-1:0] sram_data [BANKS];

  // Read side, word 0 of the new bank on req_sof
  assign bank_now = req_sof ? !read_bank : read_bank;
  assign address_now = req_sof ? '0 : read_pointer;
  assign underrun_now = address_now >= written[bank_now];
  assign read_now = req_valid && !underrun_now;

  // The pointer stops at the last address, which is always past the written count
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
      read_pointer <= '0;
    end else begin
      read_bank <= bank_now;
      if (req_valid && address_now != '1) begin
        read_pointer <= address_now + ADDRESS_BITS'(1);
      end else begin
        read_pointer <= address_now;
      end
    end
  end

  // Write side, closed for the bank that req_sof starts to read
  assign write_accept = write_valid && !req_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      written[0] <= '0;
      written[1] <= '0;
    end else if (req_sof) begin
      written[read_bank] <= '0;
    end else if (write_accept) begin
      written[!read_bank] <= write_address + ADDRESS_BITS'(1);
    end
  end

  // SRAM banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign sram_read[b] = read_now && bank_now == 1'(b);
    assign sram_write[b] = write_accept && read_bank != 1'(b);

    for (genvar s = 0; s < SRAM_SLICES; s++) begin : g_slice
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_read[b] || sram_write[b]),
        .we    (sram_write[b]),
        .addr  (sram_write[b] ? write_address : address_now),
        .wdata (write_data[s*SRAM_BITS +: SRAM_BITS]),
        .rdata (sram_data[b][s*SRAM_BITS +: SRAM_BITS])
      );
    end
  end

  // Return
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_underrun <= 1'b0;
      ret_valid <= 1'b0;
      ev_underrun <= 1'b0;
    end else begin
      read_valid <= req_valid;
      read_underrun <= req_valid && underrun_now;
      ret_valid <= read_valid;
      ev_underrun <= read_underrun;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_late <= bank_now;
  end

  always_ff @(posedge clk) begin
    if (read_underrun) begin
      ret_data <= STUFF_WORD;
    end else if (read_valid) begin
      ret_data <= sram_data[read_bank_late];
    end
  end

  // The checks wait for eight cycles of reset, because the state before the first
  // reset is random, and so are the reset stations that lead here
  logic [3:0] reset_cycles = '0;
  always @(posedge clk)
    if (!reset_cycles[3]) reset_cycles <= reset === 1'b1 ? reset_cycles + 4'd1 : 4'd0;

  // One SRAM access a cycle, and a return exactly two cycles after each
  // request. A reset clears the requests in flight, so the return is checked
  // only once the reset has been off for both cycles.
  int unsigned cycles_out_of_reset = 0;
  always @(posedge clk)
    if (reset !== 1'b0) cycles_out_of_reset <= 0;
    else if (cycles_out_of_reset < 2) cycles_out_of_reset <= cycles_out_of_reset + 1;

  for (genvar b = 0; b < BANKS; b++) begin : g_port_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) !(sram_read[b] && sram_write[b]));
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3])
                   cycles_out_of_reset < 2 || ret_valid == $past(req_valid, 2));

endmodule
