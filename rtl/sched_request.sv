// Word requests and the return buffer. Each channel's owned quarters are
// requested in calendar order, one a cycle, and the returned words wait in a
// four-word buffer per channel until their line cycle. A request that leaves
// more than three cycles after its entry is late. It still goes out, so the
// channel's words stay in calendar order, but its word is dropped on return
// and its quarter is sent as zeros and counted late.
module sched_request
  import rac_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  input  logic                                                 request_start,
  input  logic                                                 decode_word_valid,
  input  logic [QUARTERS-1:0]                                  decode_owned,
  input  logic [QUARTERS-1:0][$clog2(CHANNELS)-1:0]            decode_owner,
  input  logic [CHANNELS-1:0][$clog2(QUARTERS+1)-1:0]          decode_count,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]                   ret_data,
  input  logic [CHANNELS-1:0]                                  ret_valid,
  output logic [CHANNELS-1:0]                                  req_valid,
  output logic [CHANNELS-1:0]                                  req_sof,
  output logic [CHANNELS*QUARTERS-1:0][WORD_BITS-1:0]          buffer_word,
  output logic [QUARTERS-1:0][CHANNELS*QUARTERS-1:0]           quarter_select,
  output logic                                                 line_word_valid,
  output logic [CHANNELS-1:0]                                  ev_late
);

  localparam int OWNER_BITS = $clog2(CHANNELS);
  localparam int RANK_BITS = $clog2(QUARTERS);
  localparam int COUNT_BITS = $clog2(QUARTERS + 1);

  // A request in the request register in cycle i is back in the return
  // register in cycle i + 6. A channel can own every quarter of an entry, so
  // an entry whose first request goes out in cycle P can have its last one in
  // P + 3, which returns in P + 9 and is buffered in P + 10. The line
  // register takes the entry in P + 11, and four words per channel are enough.
  localparam int RETURN_LATENCY = 6;
  localparam int BUFFER_WORDS = QUARTERS;
  localparam int PLACE_BITS = $clog2(BUFFER_WORDS);
  localparam int PLACES = CHANNELS * BUFFER_WORDS;
  localparam int TRACK_STAGES = BUFFER_WORDS + RETURN_LATENCY;
  localparam int LATE_BITS = $clog2(QUARTERS * SF_CYCLES);

  // The backlog of a channel is kept below a superframe, so one stream start
  // at a time can wait behind it. Near 255 the newest requests are dropped,
  // and they are all late by then.
  localparam int OWED_BITS = $clog2(SF_CYCLES);
  localparam int WINDOW_BITS = $clog2((BUFFER_WORDS - 1) * QUARTERS + 1);

  logic [CHANNELS-1:0][OWED_BITS-1:0]   owed;
  logic [CHANNELS-1:0][OWED_BITS-1:0]   owed_next;
  logic [CHANNELS-1:0]                  issue;
  logic [CHANNELS-1:0]                  keep;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  added;
  logic [CHANNELS-1:0][1:0][COUNT_BITS-1:0] accepted;
  logic [CHANNELS-1:0][WINDOW_BITS-1:0] window;
  logic [CHANNELS-1:0][WINDOW_BITS-1:0] window_next;
  logic [CHANNELS-1:0]                  sof_pending;
  logic [CHANNELS-1:0][OWED_BITS-1:0]   sof_wait;
  logic [QUARTERS-1:0]                  take;
  logic [RETURN_LATENCY:0][CHANNELS-1:0] kept;

  logic [TRACK_STAGES-1:0][QUARTERS-1:0]                 track_take;
  logic [TRACK_STAGES-1:0][QUARTERS-1:0]                 track_owned;
  logic [TRACK_STAGES-1:0][QUARTERS-1:0][OWNER_BITS-1:0] track_owner;
  logic [TRACK_STAGES-1:0]                               track_word_valid;

  logic [CHANNELS-1:0][PLACE_BITS-1:0]  read_place;
  logic [CHANNELS-1:0][PLACE_BITS-1:0]  read_place_next;
  logic [QUARTERS-1:0][PLACES-1:0]      select_next;
  logic [QUARTERS-1:0][PLACES-1:0]      select;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  overdue_next;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  overdue;
  logic [PLACES-1:0]                    used;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  late;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  late_words;
  logic [CHANNELS-1:0]                  late_full;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  late_added;
  logic [CHANNELS-1:0][LATE_BITS-1:0]   late_next;
  logic [CHANNELS-1:0]                  late_queued;
  logic [CHANNELS-1:0][LATE_BITS-1:0]   late_pending;

  logic [CHANNELS-1:0]                  return_valid;
  logic [CHANNELS-1:0][WORD_BITS-1:0]   return_data;
  logic [CHANNELS-1:0][PLACE_BITS-1:0]  write_place;
  logic [PLACES-1:0]                    write;
  logic [PLACES-1:0]                    word_full;
  logic [PLACES-1:0]                    buffer_clk;

  // Owed requests. The request that goes out is on time when it was accepted
  // in this cycle or the three before, which holds exactly when no older
  // request is still owed, that is when the backlog is no larger than the
  // window of the three cycles before.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      added[c] = &owed[c][OWED_BITS-1:2] ? '0 : decode_count[c];
      issue[c] = owed[c] != '0 || added[c] != '0;
      keep[c] = issue[c] && owed[c] <= OWED_BITS'(window[c]);
      owed_next[c] = owed[c] + OWED_BITS'(added[c]) - OWED_BITS'(issue[c]);
      window_next[c] = WINDOW_BITS'(added[c]) + WINDOW_BITS'(accepted[c][0]) + WINDOW_BITS'(accepted[c][1]);
    end
  end

  // Quarters on time
  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      logic [OWED_BITS-1:0] owed_before;
      logic [RANK_BITS:0] ahead;
      owed_before = owed[decode_owner[q]];
      ahead = (RANK_BITS + 1)'(owed_before[RANK_BITS-1:0]);
      for (int p = 0; p < q; p++) begin
        ahead = ahead + (RANK_BITS + 1)'(decode_owned[p] && decode_owner[p] == decode_owner[q]);
      end
      take[q] = decode_owned[q] && owed_before < OWED_BITS'(BUFFER_WORDS) && ahead < (RANK_BITS + 1)'(BUFFER_WORDS);
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      accepted <= '0;
      window <= '0;
      req_valid <= '0;
      kept <= '0;
    end else begin
      owed <= owed_next;
      for (int c = 0; c < CHANNELS; c++) begin
        accepted[c] <= {accepted[c][0], added[c]};
      end
      window <= window_next;
      req_valid <= issue;
      kept <= {kept[RETURN_LATENCY-1:0], keep};
    end
  end

  // Stream start, behind the requests still owed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_sof <= '0;
      sof_pending <= '0;
      sof_wait <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        req_sof[c] <= 1'b0;
        if (request_start) begin
          req_sof[c] <= owed[c] == '0;
          sof_pending[c] <= owed[c] != '0;
          sof_wait[c] <= owed[c] - 1'b1;
        end else if (sof_pending[c]) begin
          req_sof[c] <= sof_wait[c] == '0;
          sof_pending[c] <= sof_wait[c] != '0;
          sof_wait[c] <= sof_wait[c] - 1'b1;
        end
      end
    end
  end

  // Line tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_take <= '0;
      track_owned <= '0;
      track_word_valid <= '0;
    end else begin
      track_take <= {track_take[TRACK_STAGES-2:0], take};
      track_owned <= {track_owned[TRACK_STAGES-2:0], decode_owned};
      track_word_valid <= {track_word_valid[TRACK_STAGES-2:0], decode_word_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_owner <= {track_owner[TRACK_STAGES-2:0], decode_owner};
  end

  // Buffer selects for the line cycle. Words on time fill the buffer in
  // calendar order, so each takes the next place of its channel.
  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      logic [OWNER_BITS-1:0] owner;
      logic [PLACE_BITS-1:0] place;
      owner = track_owner[TRACK_STAGES-1][q];
      place = read_place[owner];
      for (int p = 0; p < q; p++) begin
        place = place + PLACE_BITS'(track_take[TRACK_STAGES-1][p] && track_owner[TRACK_STAGES-1][p] == owner);
      end
      for (int i = 0; i < PLACES; i++) begin
        select_next[q][i] = track_take[TRACK_STAGES-1][q]
                            && owner == OWNER_BITS'(i / BUFFER_WORDS)
                            && place == PLACE_BITS'(i % BUFFER_WORDS);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_place_next[c] = read_place[c];
      overdue_next[c] = '0;
      for (int q = 0; q < QUARTERS; q++) begin
        if (track_owner[TRACK_STAGES-1][q] == OWNER_BITS'(c)) begin
          read_place_next[c] = read_place_next[c] + PLACE_BITS'(track_take[TRACK_STAGES-1][q]);
          overdue_next[c] = overdue_next[c] + COUNT_BITS'(track_owned[TRACK_STAGES-1][q]
                                                           && !track_take[TRACK_STAGES-1][q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      overdue <= '0;
      read_place <= '0;
      line_word_valid <= 1'b0;
    end else begin
      select <= select_next;
      read_place <= read_place_next;
      overdue <= overdue_next;
      line_word_valid <= track_word_valid[TRACK_STAGES-1];
    end
  end

  // Buffer reads
  always_comb begin
    used = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_select[q] = select[q] & word_full;
      used = used | select[q];
    end
  end

  // Late words and words not yet back
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      late[c] = COUNT_BITS'(overdue[c]);
      for (int q = 0; q < QUARTERS; q++) begin
        late[c] = late[c] + COUNT_BITS'((select[q][c*BUFFER_WORDS +: BUFFER_WORDS]
                                         & ~word_full[c*BUFFER_WORDS +: BUFFER_WORDS]) != '0);
      end
    end
  end

  // Several quarters of one channel can be late in a cycle, so the late words
  // are queued and reported one a cycle. Near the top the queue stops taking
  // words rather than wrap, and the margin of 16 covers a full flag that is a
  // cycle old.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_words <= '0;
      late_full <= '0;
    end else begin
      late_words <= late;
      for (int c = 0; c < CHANNELS; c++) begin
        late_full[c] <= &late_pending[c][LATE_BITS-1:4];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      late_added[c] = late_full[c] ? '0 : late_words[c];
      late_next[c] = late_pending[c] + LATE_BITS'(late_added[c]) - LATE_BITS'(late_queued[c]);
    end
  end

  // The port has its own copy of the queue flag, away from the feedback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_pending <= '0;
      late_queued <= '0;
      ev_late <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        late_pending[c] <= late_next[c];
        late_queued[c] <= late_pending[c][LATE_BITS-1:1] != '0 || late_added[c] != '0;
        ev_late[c] <= late_pending[c][LATE_BITS-1:1] != '0 || late_added[c] != '0;
      end
    end
  end

  // Return registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= ret_data;
  end

  // Return buffer
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      write[i] = return_valid[i / BUFFER_WORDS] && kept[RETURN_LATENCY][i / BUFFER_WORDS]
                 && write_place[i / BUFFER_WORDS] == PLACE_BITS'(i % BUFFER_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= '0;
      word_full <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_place[c] <= write_place[c] + PLACE_BITS'(return_valid[c] && kept[RETURN_LATENCY][c]);
      end
      word_full <= write | (word_full & ~used);
    end
  end

  for (genvar i = 0; i < PLACES; i++) begin : g_buffer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge buffer_clk[i]) begin
      word <= return_data[i / BUFFER_WORDS];
    end

    assign buffer_word[i] = word;
  end

  // The checks wait for eight cycles of reset, because the state before the first
  // reset is random, and so are the reset stations that lead here
  logic [3:0] reset_cycles = '0;
  always @(posedge clk)
    if (!reset_cycles[3]) reset_cycles <= rst_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;

  // Fixed return latency and no buffer overflow. A reset clears the requests
  // in flight, so the latency is checked only once rst_n has been high for
  // the whole latency, however short the reset was. The checks compare rst_n
  // with !== because it is unknown until the top's reset stations have been
  // clocked.
  int unsigned cycles_out_of_reset = 0;
  always @(posedge clk)
    if (rst_n !== 1'b1) cycles_out_of_reset <= 0;
    else if (cycles_out_of_reset < RETURN_LATENCY) cycles_out_of_reset <= cycles_out_of_reset + 1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_return_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_cycles[3])
                     cycles_out_of_reset < RETURN_LATENCY || return_valid[c] == $past(req_valid[c], RETURN_LATENCY));
  end

  // A superframe start never finds the previous stream start still waiting,
  // because the backlog stays below a superframe.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_start_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_cycles[3])
                     !(request_start && sof_pending[c]));
  end

  for (genvar i = 0; i < PLACES; i++) begin : g_overflow_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_cycles[3])
                     !(write[i] && word_full[i] && !used[i]));
  end

endmodule
