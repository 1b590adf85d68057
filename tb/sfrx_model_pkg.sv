// ============================================================================
// sfrx_model_pkg.sv  Transaction-level receiver model and host scoreboard
// ============================================================================
`timescale 1ns/1ps

package sfrx_model_pkg;

  import sfrx_tb_pkg::*;

  class sfrx_model;

    // ------------------------------------------------------------------------
    // Settings and error reporting
    // ------------------------------------------------------------------------
    real period_ns = 9.434;
    bit  trace;
    int  errors;
    int  error_limit = 10;

    function void fail(string reason);
      errors++;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
      if (errors >= error_limit) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration mirrored from register writes
    // ------------------------------------------------------------------------
    bit enable        [CHANNELS];
    int limit         [CHANNELS];
    int limit_max     [CHANNELS];
    bit limit_lowered [CHANNELS];

    // ------------------------------------------------------------------------
    // Receive state
    // ------------------------------------------------------------------------
    bit [7:0]  expected;
    bit        nack_outstanding;

    bit        in_frame;
    bit        frame_bcast;
    int        frame_chan;
    bit        frame_eop;
    bit [7:0]  frame_btype;
    bit [15:0] frame_crc;
    bit        frame_invalid;
    int        frame_count;
    bit [31:0] frame_data [$];
    bit        frame_space_certain;
    bit        frame_space_possible;

    // Counters; protocol_optional counts the dropped half-words of
    // realignments, which the design may count or not.
    int counter     [8];
    int frames_good [CHANNELS];
    int frames_bad  [CHANNELS];
    int far_credits [CHANNELS];
    int protocol_optional;

    // ------------------------------------------------------------------------
    // Channel buffers and credits
    // ------------------------------------------------------------------------
    int committed_frames [CHANNELS];
    int committed_words  [CHANNELS];
    int committed_sizes  [CHANNEL_CODES][$];
    int delivered_frames [CHANNELS];
    int delivered_words  [CHANNELS];
    int returns_refused  [CHANNELS];
    int fct_seen         [CHANNELS];
    int space_slack = 32;
    int queue_slack = 8;
    int bcast_slack = 3;

    // Boundary queue at the next verdict, as read back by a test where the
    // pins cannot time it: -1 judged from the slack, 0 room, 1 full
    int queue_full_forced = -1;

    // Expected host streams. The queues of every channel code are kept,
    // because Verilator loses a queue's contents when a method is called on
    // an element chosen at run time from an array whose size is not a power
    // of two.
    bit [31:0] expect_words [CHANNEL_CODES][$];
    int        expect_len   [CHANNEL_CODES][$];
    bit        expect_eop   [CHANNEL_CODES][$];
    bit [31:0] expect_bcast [$];
    int        bcast_accepted;
    int        bcast_started;

    // Broadcast order at frame boundaries. A broadcast is surely waiting
    // 24 core cycles after its EOF, which covers the verdict within the
    // retry latency and four cycles to reach the drain, or 4 core cycles
    // after an ACK_REQ that covers it. A data frame is chosen no earlier
    // than its EOF and than the launch of the ninth data or broadcast word
    // ahead of it.
    bit [7:0]  bcast_wait_seq  [$];
    realtime   bcast_wait_from [$];
    realtime   expect_ready    [CHANNEL_CODES][$];
    realtime   stream_times    [$];

    // Data words acknowledged at the pins, for the occupancy figure and the
    // gap check
    bit [7:0]  commit_seq  [$];
    int        commit_size [$];
    int        commit_chan [$];
    longint    acked_words;
    realtime   acked_at [CHANNEL_CODES][$];
    bit        gap_check;
    real       gap_limit_ns = 400.0;
    real       gap_worst_ns;

    // FCT_REQ round robin
    int        fct_last;

    // Requests to the local transmitter and forwards
    bit [7:0]  ack_values [$];
    realtime   ack_times  [$];
    bit        ack_eof    [$];
    int        ack_position;
    bit        ack_seen;
    bit [7:0]  ack_last;
    bit [7:0]  nack_values [$];
    realtime   nack_times  [$];
    bit        nack_eof    [$];
    bit        nack_optional [$];
    int        far_types  [$];
    int        far_values [$];

    // Sideband words transferred, by type
    int        sideband_seen [8];

    // Feedback to the far end, as the local transmitter would send it
    bit [7:0]  feedback_ack  [$];
    bit [7:0]  feedback_nack [$];
    int        feedback_fct  [$];

    // ------------------------------------------------------------------------
    // Host-side state
    // ------------------------------------------------------------------------
    int        host_chan = -1;
    int        host_index;
    int        host_len;
    bit        host_frame_eop;
    int        bcast_index = -1;
    realtime   last_sideband_time = -1.0;
    realtime   last_stop_time = -1.0;
    int        frame_order [$];
    realtime   frame_times [$];

    // Retry latency in core cycles
    real       latency_worst;
    real       latency_worst_any;
    int        latency_samples;

    // Words seen while the lane outcome is still open
    bit        defer;
    bit [31:0] deferred_data [$];
    bit [3:0]  deferred_chan [$];
    bit        deferred_eop  [$];
    bit        deferred_side [$];
    realtime   deferred_time [$];

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Chip reset: every state and expectation is cleared
    // ------------------------------------------------------------------------
    function void reset();
      expected = 0;
      nack_outstanding = 0;
      in_frame = 0;
      frame_data.delete();
      for (int i = 0; i < 8; i++)
        counter[i] = 0;
      protocol_optional = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        enable[c] = 1;
        limit[c] = CREDIT_MAX;
        limit_max[c] = CREDIT_MAX;
        limit_lowered[c] = 0;
        frames_good[c] = 0;
        frames_bad[c] = 0;
        far_credits[c] = 0;
        committed_frames[c] = 0;
        committed_words[c] = 0;
        committed_sizes[c].delete();
        delivered_frames[c] = 0;
        delivered_words[c] = 0;
        returns_refused[c] = 0;
        fct_seen[c] = 0;
        expect_words[c].delete();
        expect_len[c].delete();
        expect_eop[c].delete();
        expect_ready[c].delete();
      end
      expect_bcast.delete();
      bcast_accepted = 0;
      bcast_started = 0;
      bcast_wait_seq.delete();
      bcast_wait_from.delete();
      stream_times.delete();
      commit_seq.delete();
      commit_size.delete();
      commit_chan.delete();
      acked_words = 0;
      for (int c = 0; c < CHANNELS; c++)
        acked_at[c].delete();
      fct_last = -1;
      ack_values.delete();
      ack_times.delete();
      ack_eof.delete();
      ack_position = 0;
      ack_seen = 0;
      nack_values.delete();
      nack_times.delete();
      nack_eof.delete();
      nack_optional.delete();
      far_types.delete();
      far_values.delete();
      feedback_ack.delete();
      feedback_nack.delete();
      feedback_fct.delete();
      host_chan = -1;
      bcast_index = -1;
      frame_order.delete();
      frame_times.delete();
      defer = 0;
      deferred_data.delete();
      deferred_chan.delete();
      deferred_eop.delete();
      deferred_side.delete();
      deferred_time.delete();
    endfunction

    // Lane reset or BIST hold: the open frame goes with no verdict
    function void lane_reset();
      in_frame = 0;
      frame_data.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    function void set_limit(int chan, int value);
      if (value < 1 || value > CREDIT_MAX)
        return;
      if (value < limit[chan])
        limit_lowered[chan] = 1;
      limit[chan] = value;
      if (value > limit_max[chan])
        limit_max[chan] = value;
    endfunction

    function void set_enable(bit [31:0] mask);
      for (int c = 0; c < CHANNELS; c++)
        enable[c] = mask[c];
    endfunction

    // ------------------------------------------------------------------------
    // Buffer bounds seen from the pins
    // ------------------------------------------------------------------------
    // Each FCT_REQ beyond the limit proves an earlier token return.
    function int popped_lower(int chan);
      int popped = fct_seen[chan] - limit_max[chan] - returns_refused[chan];
      if (popped < delivered_frames[chan])
        popped = delivered_frames[chan];
      if (popped > committed_frames[chan])
        popped = committed_frames[chan];
      return popped;
    endfunction

    function int read_lower(int chan);
      int words = 0;
      int popped = popped_lower(chan);
      for (int i = 0; i < popped && i < committed_sizes[chan].size(); i++)
        words += committed_sizes[chan][i];
      if (words < delivered_words[chan])
        words = delivered_words[chan];
      return words;
    endfunction

    function int read_upper(int chan);
      int words = delivered_words[chan] + space_slack;
      int lower = read_lower(chan);
      if (words < lower)
        words = lower;
      if (words > committed_words[chan])
        words = committed_words[chan];
      return words;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    function void request_ack(bit [7:0] seq, realtime t, bit from_eof);
      ack_values.push_back(seq);
      ack_times.push_back(t);
      ack_eof.push_back(from_eof);
    endfunction

    function void request_nack(realtime t, bit from_eof);
      if (nack_outstanding)
        return;
      nack_values.push_back(expected);
      nack_times.push_back(t);
      nack_eof.push_back(from_eof);
      nack_optional.push_back(0);
      nack_outstanding = 1;
    endfunction

    // A NACK_REQ not yet launched when E advances is withdrawn, so it may
    // or may not arrive
    function void advance_expected();
      expected++;
      foreach (nack_optional[i])
        nack_optional[i] = 1;
    endfunction

    function bit nack_required();
      foreach (nack_optional[i])
        if (!nack_optional[i])
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------
    function void count_bad_frame();
      if (!frame_bcast && frame_chan < CHANNELS)
        frames_bad[frame_chan]++;
    endfunction

    // Rule 1 for a frame cut by an unexpected word
    function void frame_cut(realtime t);
      if (!in_frame)
        return;
      in_frame = 0;
      request_nack(t, 0);
      counter[CNT_PROTOCOL]++;
      count_bad_frame();
      frame_data.delete();
    endfunction

    function void frame_end(bit [7:0] seq, bit crc_good, realtime t);
      bit channel_refused;
      bit length_refused;
      bit queue_certain;
      bit queue_possible;
      int entries_high;
      int entries_low;
      in_frame = 0;

      // Rule 1
      if (frame_invalid || !crc_good) begin
        request_nack(t, 1);
        if (frame_invalid)
          counter[CNT_PROTOCOL]++;
        else
          counter[CNT_CRC16]++;
        count_bad_frame();
        frame_data.delete();
        return;
      end

      // Rule 2, in sequence
      if (seq == expected) begin
        if (frame_bcast) begin
          if (frame_count != 2) begin
            advance_expected();
            request_ack(seq, t, 1);
            counter[CNT_REFUSED]++;
            nack_outstanding = 0;
          end else begin
            entries_high = bcast_accepted - bcast_started;
            entries_low = entries_high - bcast_slack;
            if (entries_high >= BCAST_DEPTH && entries_low < BCAST_DEPTH)
              fail("bench: broadcast buffer state is not known at this verdict");
            if (entries_low >= BCAST_DEPTH) begin
              advance_expected();
              request_ack(seq, t, 1);
              counter[CNT_BDROP]++;
              nack_outstanding = 0;
            end else begin
              expect_bcast.push_back({24'h0, frame_btype});
              expect_bcast.push_back(frame_data[0]);
              expect_bcast.push_back(frame_data[1]);
              bcast_accepted++;
              bcast_wait_seq.push_back(seq);
              bcast_wait_from.push_back(t + 24.0 * period_ns);
              counter[CNT_BGOOD]++;
              advance_expected();
              request_ack(seq, t, 1);
              nack_outstanding = 0;
            end
          end
          frame_data.delete();
          return;
        end

        channel_refused = frame_chan >= CHANNELS || !enable[frame_chan];
        length_refused = frame_count > FRAME_MAX;
        if (!channel_refused && !length_refused) begin
          // Empty frames leave no host word, so returned tokens may prove
          // more entries popped than the host has seen
          entries_high = committed_frames[frame_chan] - popped_lower(frame_chan);
          entries_low = entries_high - queue_slack;
          if (entries_low > committed_frames[frame_chan] - delivered_frames[frame_chan] - queue_slack)
            entries_low = committed_frames[frame_chan] - delivered_frames[frame_chan] - queue_slack;
          queue_certain = entries_low >= QUEUE_DEPTH;
          queue_possible = entries_high >= QUEUE_DEPTH;
          if (queue_full_forced >= 0) begin
            queue_certain = queue_full_forced != 0;
            queue_possible = queue_certain;
          end
          if ((frame_space_possible || queue_possible) != (frame_space_certain || queue_certain))
            fail($sformatf("bench: channel %0d space is not known at this verdict", frame_chan));

          // Rule 2a
          if (frame_space_certain || queue_certain) begin
            request_nack(t, 1);
            count_bad_frame();
            frame_data.delete();
            return;
          end
        end

        // Rule 2b
        if (channel_refused || length_refused) begin
          advance_expected();
          request_ack(seq, t, 1);
          counter[CNT_REFUSED]++;
          if (frame_chan < CHANNELS) begin
            frames_bad[frame_chan]++;
            if (fct_seen[frame_chan] - delivered_frames[frame_chan] - returns_refused[frame_chan] > 0)
              returns_refused[frame_chan]++;
          end
          nack_outstanding = 0;
          frame_data.delete();
          return;
        end

        // Rule 2d
        foreach (frame_data[i])
          expect_words[frame_chan].push_back(frame_data[i]);
        expect_len[frame_chan].push_back(frame_count);
        expect_eop[frame_chan].push_back(frame_eop);
        expect_ready[frame_chan].push_back(t);
        committed_frames[frame_chan]++;
        committed_words[frame_chan] += frame_count;
        committed_sizes[frame_chan].push_back(frame_count);
        commit_seq.push_back(seq);
        commit_size.push_back(frame_count);
        commit_chan.push_back(frame_chan);
        frames_good[frame_chan]++;
        advance_expected();
        request_ack(seq, t, 1);
        nack_outstanding = 0;
        frame_data.delete();
        return;
      end

      // Rule 3 and rule 4
      if (8'(expected - seq) >= 1 && 8'(expected - seq) <= 128) begin
        request_ack(8'(expected - 1), t, 1);
        counter[CNT_DUP]++;
      end else begin
        request_nack(t, 1);
        counter[CNT_SEQ]++;
      end
      count_bad_frame();
      frame_data.delete();
    endfunction

    function void fct_end(bit [7:0] chan, bit [7:0] seq, bit crc_good, realtime t);
      if (!crc_good) begin
        request_nack(t, 0);
        counter[CNT_CRC8]++;
        return;
      end
      if (seq == expected) begin
        advance_expected();
        request_ack(seq, t, 0);
        nack_outstanding = 0;
        if (chan >= CHANNELS) begin
          counter[CNT_REFUSED]++;
        end else begin
          far_credits[chan]++;
          far_types.push_back(SB_FAR_FCT);
          far_values.push_back(chan);
        end
      end else if (8'(expected - seq) >= 1 && 8'(expected - seq) <= 128) begin
        request_ack(8'(expected - 1), t, 0);
        counter[CNT_DUP]++;
      end else begin
        request_nack(t, 0);
        counter[CNT_SEQ]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Lane side: one word as the far end puts it on the pins, timed at the
    // lane_clk edge that samples its second half
    // ------------------------------------------------------------------------
    function void lane_word(bit [31:0] data, bit [3:0] k, realtime t);
      bit [7:0] code = data[7:0];
      bit [7:0] byte1 = data[15:8];
      bit [7:0] byte2 = data[23:16];
      bit [7:0] byte3 = data[31:24];
      bit is_control = (k == 4'b0001);
      int index;
      bit [15:0] crc;

      if (trace && !(is_control && code == K_IDLE) && !(k == 0 && in_frame))
        $display("%0.3f lane %08h k %b  E %0d", t, data, k, expected);

      // Data word
      if (k == 4'b0000) begin
        if (!in_frame) begin
          counter[CNT_PROTOCOL]++;
          return;
        end
        frame_crc = crc16_word(frame_crc, data);
        index = frame_count;
        frame_count++;
        if (frame_bcast) begin
          if (index < 2)
            frame_data.push_back(data);
          return;
        end
        if (index < FRAME_MAX && frame_chan < CHANNELS && enable[frame_chan]) begin
          if (committed_words[frame_chan] + index - read_upper(frame_chan) >= BUFFER_WORDS)
            frame_space_certain = 1;
          if (committed_words[frame_chan] + index - read_lower(frame_chan) >= BUFFER_WORDS)
            frame_space_possible = 1;
          if (!frame_space_certain)
            frame_data.push_back(data);
        end
        return;
      end

      // Invalid word
      if (!is_control || !(code inside {K_IDLE, K_SDF, K_SBF, K_EOF, K_FCT, K_ACK, K_NACK})) begin
        if (in_frame)
          frame_invalid = 1;
        else
          counter[CNT_PROTOCOL]++;
        return;
      end

      case (code)
        K_IDLE: ;

        K_SDF, K_SBF: begin
          frame_cut(t);
          in_frame = 1;
          frame_bcast = (code == K_SBF);
          frame_chan = byte1;
          frame_eop = byte2[0];
          frame_btype = byte1;
          frame_invalid = 0;
          frame_count = 0;
          frame_space_certain = 0;
          frame_space_possible = 0;
          frame_data.delete();
          frame_crc = crc16_word(16'hFFFF, {byte3, byte2, byte1, 8'h00});
        end

        K_EOF: begin
          if (!in_frame) begin
            counter[CNT_PROTOCOL]++;
          end else begin
            crc = crc16_word(frame_crc, {16'h0000, byte1, 8'h00});
            frame_end(byte1, crc == {byte3, byte2}, t);
          end
        end

        K_FCT: begin
          frame_cut(t);
          fct_end(byte1, byte2, crc8_bytes(byte1, byte2) == byte3, t);
        end

        default: begin
          frame_cut(t);
          if (crc8_bytes(byte1, byte2) == byte3) begin
            far_types.push_back(code == K_ACK ? SB_FAR_ACK : SB_FAR_NACK);
            far_values.push_back(byte1);
          end else begin
            counter[CNT_CRC8]++;
          end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Sideband order and drain continuity
    // ------------------------------------------------------------------------
    // Every enabled channel is below its limit and no token has come back,
    // so that every channel requests an FCT_REQ and round robin is strict.
    function bit all_requesting();
      for (int c = 0; c < CHANNELS; c++)
        if (!enable[c] || limit_lowered[c] || fct_seen[c] >= limit[c] || committed_frames[c] != 0 ||
            returns_refused[c] != 0)
          return 0;
      return 1;
    endfunction

    // Oldest data frame acknowledged at the pins and not yet delivered
    function realtime oldest_waiting();
      realtime oldest = -1.0;
      for (int c = 0; c < CHANNELS; c++)
        if (delivered_frames[c] < acked_at[c].size())
          if (oldest < 0.0 || acked_at[c][delivered_frames[c]] < oldest)
            oldest = acked_at[c][delivered_frames[c]];
      return oldest;
    endfunction

    // A host cycle without a transfer while a frame has waited too long
    function void host_gap(realtime t);
      realtime oldest;
      if (!gap_check || (last_stop_time >= 0.0 && t - last_stop_time < 1000.0))
        return;
      oldest = oldest_waiting();
      if (oldest < 0.0)
        return;
      if (t - oldest > gap_worst_ns)
        gap_worst_ns = t - oldest;
      if (t - oldest > gap_limit_ns)
        fail($sformatf("host bus idle while a frame acknowledged %0.0f ns ago waits", t - oldest));
    endfunction

    // ------------------------------------------------------------------------
    // Host side: one word transferred at a host_clk rising edge
    // ------------------------------------------------------------------------
    function void host_word(bit [31:0] data, bit [3:0] chan, bit eop, bit side, realtime t);
      if (defer) begin
        deferred_data.push_back(data);
        deferred_chan.push_back(chan);
        deferred_eop.push_back(eop);
        deferred_side.push_back(side);
        deferred_time.push_back(t);
        return;
      end
      check_host_word(data, chan, eop, side, t);
    endfunction

    function void resolve_deferred();
      defer = 0;
      while (deferred_data.size() > 0) begin
        check_host_word(deferred_data[0], deferred_chan[0], deferred_eop[0], deferred_side[0], deferred_time[0]);
        void'(deferred_data.pop_front());
        void'(deferred_chan.pop_front());
        void'(deferred_eop.pop_front());
        void'(deferred_side.pop_front());
        void'(deferred_time.pop_front());
      end
    endfunction

    function void note_latency(realtime t_lane, realtime t_host, bit from_eof, string what);
      real cycles = (t_host - t_lane) / period_ns;
      if (last_sideband_time >= t_lane || last_stop_time >= t_lane)
        return;
      if (cycles > latency_worst_any)
        latency_worst_any = cycles;
      if (from_eof) begin
        latency_samples++;
        if (cycles > latency_worst)
          latency_worst = cycles;
      end
      if (cycles > 20.0)
        fail($sformatf("%s took %0.2f core cycles from the lane, limit 20", what, cycles));
    endfunction

    // Transfer times of the last nine data and broadcast words
    function void note_stream(realtime t);
      stream_times.push_back(t);
      if (stream_times.size() > 9)
        void'(stream_times.pop_front());
    endfunction

    // A data frame starts: no broadcast may have waited when it was chosen
    function void check_bcast_order(int chan, realtime ready);
      realtime chosen = ready;
      if (bcast_wait_seq.size() == 0)
        return;
      if (stream_times.size() == 9 && stream_times[0] - 1.5 * period_ns > chosen)
        chosen = stream_times[0] - 1.5 * period_ns;
      if (bcast_wait_from[0] < chosen)
        fail($sformatf("broadcast order: channel %0d frame chosen after %0.3f ns, broadcast %0d waited from %0.3f ns",
                       chan, chosen, bcast_wait_seq[0], bcast_wait_from[0]));
    endfunction

    function void check_host_word(bit [31:0] data, bit [3:0] chan, bit eop, bit side, realtime t);
      int kind;
      int found;
      if (trace && (side || host_chan < 0))
        $display("%0.3f host %08h chan %0d eop %0d side %0d", t, data, chan, eop, side);

      // Sideband
      if (side) begin
        kind = data[31:28];
        if (kind < 8)
          sideband_seen[kind]++;
        if (data[27:8] != 0 || eop)
          fail($sformatf("sideband word %08h eop %0d has bits set outside its fields", data, eop));
        case (kind)
          SB_ACK_REQ: begin
            if (chan != 0)
              fail($sformatf("ACK_REQ with host_chan %0d", chan));
            found = -1;
            for (int i = ack_position; i < ack_values.size(); i++)
              if (ack_values[i] == data[7:0]) begin
                found = i;
                break;
              end
            if (found < 0) begin
              fail($sformatf("ACK_REQ %0d not requested (pending from %0d of %0d requests)", data[7:0],
                             ack_position, ack_values.size()));
            end else begin
              if (found == ack_position)
                note_latency(ack_times[found], t, ack_eof[found], $sformatf("ACK_REQ %0d", data[7:0]));
              ack_position = found + 1;
              while (commit_seq.size() > 0 && 8'(data[7:0] - commit_seq[0]) < 128) begin
                acked_words += commit_size[0];
                acked_at[commit_chan[0]].push_back(t);
                void'(commit_seq.pop_front());
                void'(commit_size.pop_front());
                void'(commit_chan.pop_front());
              end
              foreach (bcast_wait_seq[i])
                if (8'(data[7:0] - bcast_wait_seq[i]) < 128 && t + 4.0 * period_ns < bcast_wait_from[i])
                  bcast_wait_from[i] = t + 4.0 * period_ns;
              ack_seen = 1;
              ack_last = data[7:0];
              feedback_ack.push_back(data[7:0]);
            end
          end
          // A pending NACK_REQ, like an ACK_REQ, gives way to a newer one
          SB_NACK_REQ: begin
            if (chan != 0)
              fail($sformatf("NACK_REQ with host_chan %0d", chan));
            found = -1;
            foreach (nack_values[i])
              if (nack_values[i] == data[7:0]) begin
                found = i;
                break;
              end
            if (found < 0) begin
              fail($sformatf("NACK_REQ %0d not requested (%0d requests pending)", data[7:0], nack_values.size()));
            end else begin
              if (found == 0)
                note_latency(nack_times[0], t, nack_eof[0], $sformatf("NACK_REQ %0d", data[7:0]));
              for (int i = 0; i <= found; i++) begin
                void'(nack_values.pop_front());
                void'(nack_times.pop_front());
                void'(nack_eof.pop_front());
                void'(nack_optional.pop_front());
              end
            end
            feedback_nack.push_back(data[7:0]);
          end
          SB_FCT_REQ: begin
            if (data[7:0] != 0 || chan >= CHANNELS) begin
              fail($sformatf("FCT_REQ word %08h for channel %0d", data, chan));
            end else begin
              if (all_requesting() && fct_last >= 0 && chan != (fct_last + 1) % CHANNELS)
                fail($sformatf("FCT_REQ for channel %0d after one for channel %0d, while every channel requests",
                               chan, fct_last));
              fct_last = chan;
              fct_seen[chan]++;
              if (fct_seen[chan] > limit_max[chan] + committed_frames[chan] + returns_refused[chan])
                fail($sformatf("FCT_REQ %0d for channel %0d exceeds its credit limit %0d", fct_seen[chan], chan,
                               limit_max[chan]));
              feedback_fct.push_back(chan);
            end
          end
          SB_FAR_FCT, SB_FAR_ACK, SB_FAR_NACK: begin
            if (far_types.size() == 0) begin
              fail($sformatf("sideband %08h chan %0d was not forwarded by the far end", data, chan));
            end else begin
              if (kind != far_types[0])
                fail($sformatf("sideband type %0d where forward type %0d was expected", kind, far_types[0]));
              else if (kind == SB_FAR_FCT && (chan != far_values[0] || data[7:0] != 0))
                fail($sformatf("FAR_FCT %08h chan %0d where channel %0d was expected", data, chan, far_values[0]));
              else if (kind != SB_FAR_FCT && (chan != 0 || data[7:0] != far_values[0]))
                fail($sformatf("far-end ACK/NACK %08h chan %0d where %0d was expected", data, chan, far_values[0]));
              void'(far_types.pop_front());
              void'(far_values.pop_front());
            end
          end
          default:
            fail($sformatf("sideband word of unknown type %0d (%08h)", kind, data));
        endcase
        last_sideband_time = t;
        return;
      end

      // Broadcast
      if (chan == BCAST_CHANNEL) begin
        if (host_chan >= 0) begin
          fail($sformatf("broadcast word inside a data frame of channel %0d", host_chan));
          return;
        end
        if (bcast_index < 0) begin
          bcast_index = 0;
          bcast_started++;
          if (bcast_wait_seq.size() > 0) begin
            void'(bcast_wait_seq.pop_front());
            void'(bcast_wait_from.pop_front());
          end
          frame_order.push_back(BCAST_CHANNEL);
          frame_times.push_back(t);
        end
        if (expect_bcast.size() == 0) begin
          fail($sformatf("broadcast word %08h not expected", data));
          return;
        end
        if (data != expect_bcast[0])
          fail($sformatf("broadcast word %0d is %08h, expected %08h", bcast_index, data, expect_bcast[0]));
        if (eop != (bcast_index == 2))
          fail($sformatf("broadcast word %0d has host_eop %0d", bcast_index, eop));
        note_stream(t);
        void'(expect_bcast.pop_front());
        bcast_index++;
        if (bcast_index == 3)
          bcast_index = -1;
        return;
      end

      // Data
      if (chan >= CHANNELS) begin
        fail($sformatf("data word on channel %0d", chan));
        return;
      end
      if (bcast_index >= 0) begin
        fail($sformatf("data word of channel %0d inside a broadcast", chan));
        return;
      end
      if (host_chan < 0) begin
        while (expect_len[chan].size() > 0 && expect_len[chan][0] == 0) begin
          void'(expect_len[chan].pop_front());
          void'(expect_eop[chan].pop_front());
          void'(expect_ready[chan].pop_front());
          delivered_frames[chan]++;
        end
        if (expect_len[chan].size() == 0) begin
          fail($sformatf("data word %08h on channel %0d with no committed frame", data, chan));
          return;
        end
        check_bcast_order(chan, expect_ready[chan][0]);
        host_chan = chan;
        host_index = 0;
        host_len = expect_len[chan][0];
        host_frame_eop = expect_eop[chan][0];
        frame_order.push_back(chan);
        frame_times.push_back(t);
      end else if (chan != host_chan) begin
        fail($sformatf("data word of channel %0d inside a frame of channel %0d", chan, host_chan));
        return;
      end
      if (data != expect_words[chan][0])
        fail($sformatf("channel %0d word %0d is %08h, expected %08h", chan, host_index, data,
                       expect_words[chan][0]));
      if (eop != (host_index == host_len - 1 && host_frame_eop))
        fail($sformatf("channel %0d word %0d of %0d has host_eop %0d", chan, host_index, host_len, eop));
      void'(expect_words[chan].pop_front());
      note_stream(t);
      delivered_words[chan]++;
      host_index++;
      if (host_index == host_len) begin
        void'(expect_len[chan].pop_front());
        void'(expect_eop[chan].pop_front());
        void'(expect_ready[chan].pop_front());
        delivered_frames[chan]++;
        host_chan = -1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the tests
    // ------------------------------------------------------------------------
    function longint delivered_total();
      longint words = 0;
      for (int c = 0; c < CHANNELS; c++)
        words += delivered_words[c];
      return words;
    endfunction

    function int data_pending();
      int words = expect_bcast.size();
      for (int c = 0; c < CHANNELS; c++)
        words += expect_words[c].size();
      return words;
    endfunction

    function bit sideband_pending();
      if (nack_required() || far_types.size() > 0)
        return 1;
      if (ack_values.size() > 0 && !(ack_seen && ack_last == ack_values[ack_values.size() - 1]))
        return 1;
      return 0;
    endfunction

    function bit quiet_now();
      return data_pending() == 0 && !sideband_pending() && host_chan < 0 && bcast_index < 0 && !in_frame;
    endfunction

    // Tokens held by the far end after every frame has drained
    function int outstanding(int chan);
      return fct_seen[chan] - committed_frames[chan] - returns_refused[chan];
    endfunction

    // Everything expected must have arrived
    function void check_quiet(string where);
      if (data_pending() != 0)
        fail($sformatf("%s: %0d host words never arrived", where, data_pending()));
      if (host_chan >= 0 || bcast_index >= 0)
        fail($sformatf("%s: a frame stopped part way on the host bus", where));
      if (nack_required())
        fail($sformatf("%s: NACK_REQ %0d never arrived", where, nack_values[nack_values.size() - 1]));
      if (far_types.size() != 0)
        fail($sformatf("%s: forward of type %0d never arrived", where, far_types[0]));
      if (ack_values.size() != 0 && !(ack_seen && ack_last == ack_values[ack_values.size() - 1]))
        fail($sformatf("%s: last ACK_REQ %0d never arrived", where, ack_values[ack_values.size() - 1]));
      if (defer)
        fail($sformatf("%s: host words were left unresolved", where));

      // Every returned token has been granted again
      for (int c = 0; c < CHANNELS; c++)
        if (enable[c] && !limit_lowered[c] && outstanding(c) != limit[c])
          fail($sformatf("%s: channel %0d has %0d tokens out at the pins, its limit is %0d", where, c, outstanding(c),
                         limit[c]));
    endfunction

    // Counter read back over SPI
    function void check_counter(int index, bit [31:0] value);
      int low = counter[index];
      int high = counter[index];
      if (index == CNT_PROTOCOL)
        high += protocol_optional;
      if (value[31:16] != 0 || int'(value) < (low & 16'hFFFF) || int'(value) > (high & 16'hFFFF))
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d", index, value, low, high));
    endfunction

    function bit [31:0] status_expected(bit aligned = 1, bit [2:0] bist = 3'b000, bit [15:0] bist_fail = 16'h0000);
      return {16'(bist_fail & FAIL_ALL), expected, 3'b000, nack_outstanding, aligned, bist};
    endfunction

  endclass

endpackage
