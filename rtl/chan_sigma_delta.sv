// Data or stuff decision for the slots of each mapped word
//
// Slot j of a superframe carries data when floor((j+1)C/M) - floor(jC/M) = 1, with M = N P.
// We carry the residue a = jC mod M from word to word, so the data slots before slot k of a
// word number Q[k] + (a >= T[k]), with Q[k] = floor(kC/M) and T[k] = M - (kC mod M). The tables
// are built one slot a cycle after a commit and copied to the active set when the new
// configuration takes effect, which leaves one compare per slot and word.
module chan_sigma_delta
  import rac_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(SLOTS + 1)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             prepare,
  input  logic [C_BITS-1:0]                next_c,
  input  logic [N_BITS-1:0]                next_n,
  input  logic                             apply,
  input  logic                             restart,
  input  logic                             take,
  output logic                             head_valid,
  output logic [SLOTS-1:0]                 head_data,
  output logic [SLOTS-1:0][COUNT_BITS-1:0] head_before,
  output logic [COUNT_BITS-1:0]            head_count,
  output logic [COUNT_BITS-1:0]            head_room
);

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_CLAMP,
    BUILD_SETUP,
    BUILD_STEP,
    BUILD_FINISH
  } build_state_t;

  build_state_t build_state;
  logic [C_BITS-1:0] build_modulus;
  logic [C_BITS-1:0] build_c;
  logic [C_BITS-1:0] build_rest;
  logic [C_BITS-1:0] build_threshold;
  logic [COUNT_BITS-1:0] build_quotient;
  logic [COUNT_BITS-1:0] build_left;
  logic build_wrap;
  logic [C_BITS-1:0] build_threshold_next;

  logic [SLOTS-1:0][C_BITS-1:0] next_threshold;
  logic [SLOTS-1:0][COUNT_BITS-1:0] next_quotient;
  logic [C_BITS-1:0] next_step;

  logic [SLOTS-1:0][C_BITS-1:0] active_threshold;
  logic [SLOTS-1:0][COUNT_BITS-1:0] active_quotient;
  logic [C_BITS-1:0] active_step;
  logic [N_BITS-1:0] active_n;

  logic [C_BITS-1:0] residue;
  logic [N_BITS-1:0] word;
  logic word_valid;
  logic head_load;
  logic carry_load;
  logic [SLOTS-1:0] carry;
  logic carry_valid;
  logic residue_load;
  logic residue_valid;
  logic residue_wraps;
  logic [C_BITS-1:0] word_residue;
  logic [SLOTS-1:0] word_carry;
  logic [SLOTS:0][COUNT_BITS-1:0] data_before;
  logic [C_BITS-1:0] residue_next;

  // Table build, one slot a cycle
  assign build_wrap = build_c >= build_threshold;
  assign build_threshold_next = build_wrap ? build_threshold + build_rest : build_threshold - build_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_state <= BUILD_IDLE;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (prepare) begin
            build_state <= BUILD_CLAMP;
          end
        end
        BUILD_CLAMP: begin
          build_state <= BUILD_SETUP;
        end
        BUILD_SETUP: begin
          build_state <= BUILD_STEP;
        end
        BUILD_STEP: begin
          if (build_left == COUNT_BITS'(1)) begin
            build_state <= BUILD_FINISH;
          end
        end
        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase
    end
  end

  // A C above N P is clamped to N P, so a bad setting gives all data, never a broken pattern
  always_ff @(posedge clk) begin
    case (build_state)
      BUILD_IDLE: begin
        build_modulus <= C_BITS'(next_n * SLOTS);
        build_c <= next_c;
      end
      BUILD_CLAMP: begin
        if (build_c > build_modulus) begin
          build_c <= build_modulus;
        end
      end
      BUILD_SETUP: begin
        build_rest <= build_modulus - build_c;
        build_threshold <= build_modulus;
        build_quotient <= '0;
        build_left <= COUNT_BITS'(SLOTS);
      end
      BUILD_STEP: begin
        build_threshold <= build_threshold_next;
        build_quotient <= build_quotient + COUNT_BITS'(build_wrap);
        build_left <= build_left - COUNT_BITS'(1);
        next_threshold <= {build_threshold_next, next_threshold[SLOTS-1:1]};
        next_quotient <= {build_quotient + COUNT_BITS'(build_wrap), next_quotient[SLOTS-1:1]};
      end
      default: begin
        next_step <= build_modulus - build_threshold;
      end
    endcase
  end

  // Active tables
  always_ff @(posedge clk) begin
    if (apply) begin
      active_threshold <= next_threshold;
      active_quotient <= next_quotient;
      active_step <= next_step;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_n <= '0;
    end else if (apply) begin
      active_n <= next_n;
    end
  end

  // Residue of each word
  assign word_valid = word < active_n;
  assign head_load = !head_valid || take;
  assign carry_load = !carry_valid || head_load;
  assign residue_load = !residue_valid || carry_load;
  assign residue_wraps = residue >= active_threshold[SLOTS-1];
  assign residue_next = residue_wraps ? residue - active_threshold[SLOTS-1] : residue + active_step;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      residue_valid <= 1'b0;
      residue <= '0;
      word <= '0;
    end else if (residue_load) begin
      residue_valid <= word_valid;
      if (word_valid) begin
        residue <= residue_next;
        word <= word + N_BITS'(1);
      end
    end
  end

  // The compares read a copy of the residue, which keeps their load off the residue loop
  always_ff @(posedge clk) begin
    if (residue_load) begin
      word_residue <= residue;
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      carry[k] = word_residue >= active_threshold[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      carry_valid <= 1'b0;
    end else if (carry_load) begin
      carry_valid <= residue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_load) begin
      word_carry <= carry;
    end
  end

  // Data slots before each slot
  always_comb begin
    data_before[0] = '0;
    for (int k = 0; k < SLOTS; k++) begin
      data_before[k+1] = active_quotient[k] + COUNT_BITS'(word_carry[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      for (int k = 0; k < SLOTS; k++) begin
        head_data[k] <= data_before[k+1][0] ^ data_before[k][0];
        head_before[k] <= data_before[k];
      end
      head_count <= data_before[SLOTS];
      head_room <= COUNT_BITS'(SLOTS) - data_before[SLOTS];
    end
  end

  // The checks wait for eight cycles of reset, because the state before the first
  // reset is random, and so are the reset stations that lead here
  logic [3:0] reset_cycles = '0;
  always @(posedge clk)
    if (!reset_cycles[3]) reset_cycles <= reset === 1'b1 ? reset_cycles + 4'd1 : 4'd0;

  // Tables must be complete before they are used
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_cycles[3]) !apply || build_state == BUILD_IDLE);

endmodule
