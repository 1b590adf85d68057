// ============================================================================
// drain_scheduler.sv : frame selection and read-ahead into the host FIFO
// ============================================================================

module drain_scheduler
  import sfrx_pkg::*;
#(
  parameter int CHANNELS   = 8,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Channel buffers
  input  logic [CHANNELS-1:0] ready,
  input  logic [CHANNELS-1:0] head_eop,
  input  logic [6:0]          head_words [CHANNELS],
  input  logic [4:0]          queue_entries [CHANNELS],
  output logic [CHANNELS-1:0] read_enable,
  output logic [CHANNELS-1:0] pop_empty,
  input  logic [31:0]         read_data [CHANNELS],

  // Scheduling configuration
  input  logic                slot_enable,
  input  logic [15:0]         slot_length,
  input  logic [15:0]         window_length,
  input  logic [4:0]          slot_table [SLOT_COUNT],
  input  logic [1:0]          chan_priority [CHANNELS],
  input  logic [9:0]          chan_reserve [CHANNELS],

  // Broadcast buffer
  input  logic                bcast_valid,
  input  logic                bcast_more,
  input  logic [7:0]          bcast_type,
  input  logic [31:0]         bcast_word0,
  input  logic [31:0]         bcast_word1,
  output logic                bcast_pop,

  // Word stream to host_tx
  input  logic                host_phase,
  output logic                data_push,
  output logic [31:0]         data_word,
  output logic [3:0]          data_chan,
  output logic                data_eop,
  input  logic                data_space,
  output logic                drain_idle
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int SLOT_BITS   = $clog2(SLOT_COUNT);

  // --------------------------------------------------------------------------
  // Time slots and reserve windows, counted in host cycles
  // --------------------------------------------------------------------------
  // The counters move only at the end of a host_phase cycle, so their end
  // compares are registered in the cycle between and used in the next one.
  logic [15:0]          slot_count_q;
  logic [SLOT_BITS-1:0] slot_index_q;
  logic [15:0]          window_count_q;
  logic                 slot_end_q;
  logic                 window_end_q;
  logic [15:0]          slot_last;
  logic [15:0]          window_last;
  logic                 window_restart;

  assign slot_last      = (slot_length == '0) ? '0 : slot_length - 16'd1;
  assign window_last    = (window_length == '0) ? '0 : window_length - 16'd1;
  assign window_restart = host_phase && window_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_end_q   <= 1'b0;
      window_end_q <= 1'b0;
    end else begin
      slot_end_q   <= slot_count_q >= slot_last;
      window_end_q <= window_count_q >= window_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_q   <= '0;
      slot_index_q   <= '0;
      window_count_q <= '0;
    end else if (host_phase) begin
      if (slot_end_q) begin
        slot_count_q <= '0;
        slot_index_q <= slot_index_q + 1'b1;
      end else begin
        slot_count_q <= slot_count_q + 16'd1;
      end
      if (window_end_q) begin
        window_count_q <= '0;
      end else begin
        window_count_q <= window_count_q + 16'd1;
      end
    end
  end

  // Current slot entry as a channel mask
  logic [4:0]          slot_entry;
  logic [CHANNELS-1:0] slot_select_q;

  assign slot_entry = slot_table[slot_index_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select_q <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        slot_select_q[channel] <= slot_enable && slot_entry[4] && (slot_entry[3:0] == 4'(channel));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words drained per channel in the current window
  // --------------------------------------------------------------------------
  // Reads are counted from read_enable_q, a cycle after the issue, so that
  // the issue decision ends in a flop. The reserve compare is registered for
  // the count without and with the read still in read_enable_q, which
  // selects, so the arbiter sees the count as if each read were counted at
  // its issue. Both compares come from one difference to the reserve. The
  // count saturates at the largest reserve, which keeps the compare exact.
  logic [9:0]          drained_q [CHANNELS];
  logic [9:0]          drained_next [CHANNELS];
  logic signed [11:0]  reserve_left [CHANNELS];
  logic [CHANNELS-1:0] below_reserve_next;
  logic [CHANNELS-1:0] below_reserve_after_next;
  logic [CHANNELS-1:0] below_reserve_q;
  logic [CHANNELS-1:0] below_reserve_after_q;
  logic [CHANNELS-1:0] under_reserve;
  logic [CHANNELS-1:0] read_enable_q;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reserve_left[channel] = $signed({2'b00, chan_reserve[channel]}) - $signed({2'b00, drained_q[channel]});
      if (window_restart) begin
        drained_next[channel]             = '0;
        below_reserve_next[channel]       = (chan_reserve[channel] != '0);
        below_reserve_after_next[channel] = (chan_reserve[channel] > 10'd1);
      end else if (read_enable_q[channel]) begin
        drained_next[channel]             = (drained_q[channel] == '1) ? drained_q[channel]
                                                                        : drained_q[channel] + 10'd1;
        below_reserve_next[channel]       = (reserve_left[channel] > 12'sd1);
        below_reserve_after_next[channel] = (reserve_left[channel] > 12'sd2);
      end else begin
        drained_next[channel]             = drained_q[channel];
        below_reserve_next[channel]       = (reserve_left[channel] > 12'sd0);
        below_reserve_after_next[channel] = (reserve_left[channel] > 12'sd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        drained_q[channel] <= '0;
      end
      below_reserve_q       <= '0;
      below_reserve_after_q <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        drained_q[channel] <= drained_next[channel];
      end
      below_reserve_q       <= below_reserve_next;
      below_reserve_after_q <= below_reserve_after_next;
    end
  end

  assign under_reserve = (read_enable_q & below_reserve_after_q) | (~read_enable_q & below_reserve_q);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  logic                frame_active_q;
  logic                bcast_active_q;
  logic                bcast_pending_q;
  logic                pick_valid_q;
  logic [CHANNELS-1:0] pick_q;
  logic [3:0]          pick_channel_q;
  logic [CHANNELS-1:0] after_last_q;
  logic                issue_last_q;
  logic [CHANNELS-1:0] pop_empty_q;
  logic [CHANNELS-1:0] popping;
  logic [CHANNELS-1:0] available;
  logic                arbitrate;
  logic                start_bcast;
  logic                start_frame;

  // The next frame is chosen in the cycle that the previous frame's last read
  // (or empty pop) is at the SRAM. That channel's head entry still shows the
  // old frame, so its queue count tells whether a second frame is waiting.
  assign popping = (issue_last_q ? read_enable_q : '0) | pop_empty_q;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (popping[channel]) begin
        available[channel] = (queue_entries[channel] > 5'd1);
      end else begin
        available[channel] = ready[channel];
      end
    end
  end

  // The buffer shows only its head entry, which stays the last broadcast
  // until that one's pop. A frame waits while a second entry stands behind
  // it, so that every waiting broadcast goes ahead at a frame boundary.
  assign arbitrate   = !frame_active_q && !bcast_active_q && !pick_valid_q;
  assign start_bcast = arbitrate && bcast_valid && !bcast_pending_q;
  assign start_frame = arbitrate && !start_bcast && !(bcast_pending_q && bcast_more) && (available != '0);

  // Rule by rule request masks
  logic [CHANNELS-1:0] slot_request;
  logic [CHANNELS-1:0] reserve_request;
  logic [CHANNELS-1:0] priority_request;
  logic [CHANNELS-1:0] request;

  assign slot_request    = slot_select_q & available;
  assign reserve_request = under_reserve & available;

  always_comb begin
    priority_request = '0;
    for (int level = 0; level < 4; level++) begin
      logic [CHANNELS-1:0] at_level;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        at_level[channel] = available[channel] && (chan_priority[channel] == 2'(level));
      end
      if (at_level != '0) begin
        priority_request = at_level;
      end
    end
  end

  always_comb begin
    if (slot_request != '0) begin
      request = slot_request;
    end else if (reserve_request != '0) begin
      request = reserve_request;
    end else begin
      request = priority_request;
    end
  end

  // Round robin from the channel after the last one served
  logic [CHANNELS-1:0] upper_request;
  logic [CHANNELS-1:0] round_request;
  logic [CHANNELS-1:0] winner;
  logic [3:0]          winner_channel;
  logic                winner_found;
  logic [CHANNELS-1:0] winner_after;

  assign upper_request = request & after_last_q;
  assign round_request = (upper_request != '0) ? upper_request : request;

  always_comb begin
    winner         = '0;
    winner_channel = '0;
    winner_found   = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (round_request[channel] && !winner_found) begin
        winner[channel] = 1'b1;
        winner_channel  = 4'(channel);
        winner_found    = 1'b1;
      end
    end
  end

  always_comb begin
    winner_after = '0;
    for (int channel = 1; channel < CHANNELS; channel++) begin
      winner_after[channel] = winner_after[channel - 1] || winner[channel - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q   <= 1'b0;
      pick_q         <= '0;
      pick_channel_q <= '0;
      after_last_q   <= '0;
    end else begin
      pick_valid_q <= start_frame;
      if (start_frame) begin
        pick_q         <= winner;
        pick_channel_q <= winner_channel;
        after_last_q   <= winner_after;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue: one read or broadcast word per core cycle while credits last
  // --------------------------------------------------------------------------
  // The picked frame is loaded from its channel's head entry in the cycle
  // after the pick, and its first read goes out in that same cycle.
  logic [6:0]             pick_words;
  logic                   pick_eop;
  logic [CREDIT_BITS-1:0] credits_q;
  logic [CHANNELS-1:0]    frame_select_q;
  logic [3:0]             frame_channel_q;
  logic [6:0]             words_left_q;
  logic                   frame_eop_q;
  logic [1:0]             bcast_index_q;
  logic                   current_active;
  logic [CHANNELS-1:0]    current_select;
  logic [3:0]             current_channel;
  logic [6:0]             current_words;
  logic                   current_eop;
  logic                   credit_ok;
  logic                   issue_read;
  logic                   issue_bcast;
  logic                   issue_any;
  logic                   last_word;
  logic [CHANNELS-1:0]    issue_select;
  logic [CHANNELS-1:0]    head_filled;
  logic [CHANNELS-1:0]    head_single;
  logic                   issue_valid_q;

  always_comb begin
    pick_words = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pick_words = pick_words | (head_words[channel] & {7{pick_q[channel]}});
    end
  end

  assign pick_eop = (head_eop & pick_q) != '0;

  // Head frame lengths are judged per channel before the pick selects, which
  // keeps the mux of the length off the path into the read enables.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      head_filled[channel] = (head_words[channel] != '0);
      head_single[channel] = (head_words[channel] == 7'd1);
    end
  end

  always_comb begin
    if (pick_valid_q) begin
      current_active  = (head_filled & pick_q) != '0;
      current_select  = pick_q;
      current_channel = pick_channel_q;
      current_words   = pick_words;
      current_eop     = pick_eop;
      last_word       = (head_single & pick_q) != '0;
    end else begin
      current_active  = frame_active_q;
      current_select  = frame_select_q;
      current_channel = frame_channel_q;
      current_words   = words_left_q;
      current_eop     = frame_eop_q;
      last_word       = (words_left_q == 7'd1);
    end
  end

  // The counter takes a read's credit one cycle late, from issue_valid_q, so
  // that the issue decision never feeds it. credit_ok discounts that read.
  assign credit_ok   = (credits_q > CREDIT_BITS'(issue_valid_q)) || data_space;
  assign issue_read  = current_active && credit_ok;
  assign issue_bcast = bcast_active_q && credit_ok;
  assign issue_any   = issue_read || issue_bcast;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (pick_valid_q) begin
        issue_select[channel] = credit_ok && pick_q[channel] && head_filled[channel];
      end else begin
        issue_select[channel] = credit_ok && frame_active_q && frame_select_q[channel];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= CREDIT_BITS'(FIFO_DEPTH);
    end else if (issue_valid_q && !data_space) begin
      credits_q <= credits_q - 1'b1;
    end else if (data_space && !issue_valid_q) begin
      credits_q <= credits_q + 1'b1;
    end
  end

  // The word count steps on credit alone, since the empty-frame test is
  // late. It goes stale only while no frame is open, and every pick reloads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q  <= 1'b0;
      frame_select_q  <= '0;
      frame_channel_q <= '0;
      words_left_q    <= '0;
      frame_eop_q     <= 1'b0;
      pop_empty_q     <= '0;
    end else begin
      frame_active_q  <= current_active && !(issue_read && last_word);
      frame_select_q  <= current_select;
      frame_channel_q <= current_channel;
      words_left_q    <= credit_ok ? (current_words - 7'd1) : current_words;
      frame_eop_q     <= current_eop;
      pop_empty_q     <= (pick_valid_q && (pick_words == '0)) ? pick_q : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_active_q  <= 1'b0;
      bcast_pending_q <= 1'b0;
      bcast_index_q   <= '0;
    end else if (start_bcast) begin
      bcast_active_q  <= 1'b1;
      bcast_pending_q <= 1'b1;
      bcast_index_q   <= '0;
    end else begin
      if (issue_bcast) begin
        bcast_index_q <= bcast_index_q + 2'd1;
        if (bcast_index_q == 2'd2) begin
          bcast_active_q <= 1'b0;
        end
      end
      if (bcast_pop) begin
        bcast_pending_q <= 1'b0;
      end
    end
  end

  assign pop_empty = pop_empty_q;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // Issue stage drives the SRAM read enable. The word is in the channel's
  // read data register two cycles later, and is muxed into data_word_q.
  logic                issue_bcast_q;
  logic [3:0]          issue_chan_q;
  logic                issue_eop_q;
  logic [1:0]          issue_index_q;
  logic [CHANNELS-1:0] delay1_select_q;
  logic                delay1_valid_q;
  logic                delay1_bcast_q;
  logic [3:0]          delay1_chan_q;
  logic                delay1_eop_q;
  logic [1:0]          delay1_index_q;
  logic [CHANNELS-1:0] delay2_select_q;
  logic                delay2_valid_q;
  logic                delay2_bcast_q;
  logic [3:0]          delay2_chan_q;
  logic                delay2_eop_q;
  logic [1:0]          delay2_index_q;
  logic                bcast_pop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q   <= '0;
      issue_valid_q   <= 1'b0;
      issue_bcast_q   <= 1'b0;
      issue_chan_q    <= '0;
      issue_eop_q     <= 1'b0;
      issue_index_q   <= '0;
      issue_last_q    <= 1'b0;
      delay1_select_q <= '0;
      delay1_valid_q  <= 1'b0;
      delay1_bcast_q  <= 1'b0;
      delay1_chan_q   <= '0;
      delay1_eop_q    <= 1'b0;
      delay1_index_q  <= '0;
      delay2_select_q <= '0;
      delay2_valid_q  <= 1'b0;
      delay2_bcast_q  <= 1'b0;
      delay2_chan_q   <= '0;
      delay2_eop_q    <= 1'b0;
      delay2_index_q  <= '0;
      bcast_pop_q     <= 1'b0;
    end else begin
      read_enable_q <= issue_select;
      issue_valid_q <= issue_any;
      issue_bcast_q <= issue_bcast;
      issue_chan_q  <= issue_bcast ? BCAST_CHANNEL : current_channel;
      issue_eop_q   <= issue_bcast ? (bcast_index_q == 2'd2) : (last_word && current_eop);
      issue_index_q <= bcast_index_q;
      issue_last_q  <= issue_read && last_word;

      delay1_select_q <= read_enable_q;
      delay1_valid_q  <= issue_valid_q;
      delay1_bcast_q  <= issue_bcast_q;
      delay1_chan_q   <= issue_chan_q;
      delay1_eop_q    <= issue_eop_q;
      delay1_index_q  <= issue_index_q;

      delay2_select_q <= delay1_select_q;
      delay2_valid_q  <= delay1_valid_q;
      delay2_bcast_q  <= delay1_bcast_q;
      delay2_chan_q   <= delay1_chan_q;
      delay2_eop_q    <= delay1_eop_q;
      delay2_index_q  <= delay1_index_q;

      // The broadcast entry leaves its buffer as its last word is muxed
      bcast_pop_q <= delay1_valid_q && delay1_bcast_q && (delay1_index_q == 2'd2);
    end
  end

  assign read_enable = read_enable_q;
  assign bcast_pop   = bcast_pop_q;

  // Read mux and output register
  logic [31:0] read_word;
  logic [31:0] bcast_word;
  logic        data_push_q;
  logic [31:0] data_word_q;
  logic [3:0]  data_chan_q;
  logic        data_eop_q;

  always_comb begin
    read_word = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_word = read_word | (read_data[channel] & {32{delay2_select_q[channel]}});
    end
  end

  always_comb begin
    case (delay2_index_q)
      2'd0:    bcast_word = {24'h0, bcast_type};
      2'd1:    bcast_word = bcast_word0;
      default: bcast_word = bcast_word1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_push_q <= 1'b0;
      data_word_q <= '0;
      data_chan_q <= '0;
      data_eop_q  <= 1'b0;
    end else begin
      data_push_q <= delay2_valid_q;
      if (delay2_valid_q) begin
        data_word_q <= delay2_bcast_q ? bcast_word : read_word;
        data_chan_q <= delay2_chan_q;
        data_eop_q  <= delay2_eop_q;
      end
    end
  end

  assign data_push = data_push_q;
  assign data_word = data_word_q;
  assign data_chan = data_chan_q;
  assign data_eop  = data_eop_q;

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  // Every issued word holds a credit until host_tx has sent it, so full
  // credits mean an empty pipeline and an empty FIFO.
  assign drain_idle = (credits_q == CREDIT_BITS'(FIFO_DEPTH)) && !issue_valid_q
                   && !frame_active_q && !bcast_active_q && !pick_valid_q
                   && (pop_empty_q == '0);

endmodule
