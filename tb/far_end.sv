// ============================================================================
// far_end.sv  Far-end transmitter with retry buffer and credits
// ============================================================================
`timescale 1ns/1ps

module far_end (
  input  logic        lane_clk,
  output logic [15:0] lane_data,
  output logic [1:0]  lane_k
);

  import sfrx_tb_pkg::*;
  import sfrx_model_pkg::*;

  sfrx_model model;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int FEED = 0;
  localparam int HOLD = 1;
  localparam int DROP = 2;

  real     drive_delay_ns = 2.0;
  realtime timeout_ns = 4000.0;
  int      retry_depth = 64;
  bit      paused;
  int      feed_mode = FEED;
  int      drop_acks;
  bit      ignore_nacks;
  int      gap_words;
  bit      junk;

  // Workload generator
  bit      generate_enable;
  int      generate_min_words = 64;
  int      generate_max_words = 64;
  int      generate_bcast_every;
  int      generate_fct_every;
  bit [CHANNELS-1:0] generate_mask = '1;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int         credit [CHANNELS];
  item_t      pending [$];
  item_t      retry [$];
  int         replay_index = -1;
  bit [7:0]   next_seq;
  lane_word_t words [$];
  lane_word_t raw [$];
  bit [17:0]  stray [$];
  realtime    last_progress;
  int         last_chan;
  int         frames_since_bcast;
  int         frames_since_fct;

  // Statistics
  int         words_sent;
  int         idle_sent;
  int         replays;
  int         timeouts;
  int         credit_stalls;

  // Words held while the lane outcome is open
  lane_word_t held_words [$];
  realtime    held_times [$];

  // --------------------------------------------------------------------------
  // Item builders for the tests
  // --------------------------------------------------------------------------
  function automatic item_t new_item(item_kind_t kind, int chan);
    item_t item;
    item.kind = kind;
    item.chan = chan;
    item.eop = 0;
    item.btype = 0;
    item.nwords = 0;
    item.seq = 0;
    item.force_seq = 0;
    item.no_credit = 0;
    item.idle_before = 0;
    item.fault = FAULT_NONE;
    item.fault_value = 0;
    return item;
  endfunction

  function automatic item_t frame_item(int chan, int nwords, bit eop);
    item_t item = new_item(ITEM_DATA, chan);
    item.eop = eop;
    item.nwords = nwords;
    for (int i = 0; i < nwords && i < ITEM_WORDS; i++)
      item.words[i] = random32();
    return item;
  endfunction

  function automatic item_t bcast_item(bit [7:0] btype, int nwords);
    item_t item = new_item(ITEM_BCAST, BCAST_CHANNEL);
    item.btype = btype;
    item.nwords = nwords;
    for (int i = 0; i < nwords && i < ITEM_WORDS; i++)
      item.words[i] = random32();
    return item;
  endfunction

  function automatic void push(item_t item);
    pending.push_back(item);
  endfunction

  function automatic void push_frame(int chan, int nwords, bit eop, fault_t fault = FAULT_NONE, int value = 0);
    item_t item = frame_item(chan, nwords, eop);
    item.fault = fault;
    item.fault_value = value;
    pending.push_back(item);
  endfunction

  function automatic void push_bcast(bit [7:0] btype, int nwords = 2, fault_t fault = FAULT_NONE);
    item_t item = bcast_item(btype, nwords);
    item.fault = fault;
    pending.push_back(item);
  endfunction

  function automatic void push_fct(int chan, fault_t fault = FAULT_NONE);
    item_t item = new_item(ITEM_FCT, chan);
    item.fault = fault;
    pending.push_back(item);
  endfunction

  // Acknowledgements of the local transmitter's traffic, not sequenced
  function automatic void push_far_ack(bit nack, bit [7:0] value, bit bad_crc = 0);
    item_t item = new_item(nack ? ITEM_NACK : ITEM_ACK, 0);
    item.seq = value;
    item.fault = bad_crc ? FAULT_CRC : FAULT_NONE;
    pending.push_back(item);
  endfunction

  function automatic void push_raw(lane_word_t word);
    raw.push_back(word);
  endfunction

  // One sample out of word step, for realignment
  function automatic void push_stray(bit [1:0] k, bit [15:0] data);
    stray.push_back({k, data});
  endfunction

  function automatic bit all_sent();
    return pending.size() == 0 && words.size() == 0 && raw.size() == 0 && replay_index < 0;
  endfunction

  function automatic bit idle_now();
    return pending.size() == 0 && retry.size() == 0 && words.size() == 0 && raw.size() == 0 && replay_index < 0;
  endfunction

  // --------------------------------------------------------------------------
  // Chip reset: the link starts again from sequence number 0
  // --------------------------------------------------------------------------
  function automatic void reset_link();
    for (int c = 0; c < CHANNELS; c++)
      credit[c] = 0;
    pending.delete();
    retry.delete();
    words.delete();
    raw.delete();
    stray.delete();
    replay_index = -1;
    next_seq = 0;
    drop_acks = 0;
    last_progress = $realtime;
  endfunction

  // --------------------------------------------------------------------------
  // Encoding
  // --------------------------------------------------------------------------
  function automatic void encode(item_t item, bit first);
    fault_t fault = first ? item.fault : FAULT_NONE;
    lane_word_t word;
    bit [15:0] crc;
    bit [7:0] crc8;
    bit [7:0] shown_seq;
    int count;

    if (fault == FAULT_DROP)
      return;

    case (item.kind)
      ITEM_FCT: begin
        crc8 = crc8_bytes(8'(item.chan), item.seq);
        if (fault == FAULT_CRC)
          crc8 ^= 8'h10;
        words.push_back(control_word(K_FCT, 8'(item.chan), item.seq, crc8));
      end

      ITEM_ACK, ITEM_NACK: begin
        crc8 = crc8_bytes(item.seq, 8'h00);
        if (fault == FAULT_CRC)
          crc8 ^= 8'h01;
        words.push_back(control_word(item.kind == ITEM_ACK ? K_ACK : K_NACK, item.seq, 8'h00, crc8));
      end

      default: begin
        if (item.kind == ITEM_DATA) begin
          word = control_word(K_SDF, 8'(item.chan), {7'b0, item.eop}, 8'h00);
        end else begin
          word = control_word(K_SBF, item.btype, 8'h00, 8'h00);
        end
        words.push_back(word);
        crc = crc16_word(16'hFFFF, {word.data[31:8], 8'h00});
        count = item.nwords;
        if (fault == FAULT_TRUNCATE && item.fault_value < count)
          count = item.fault_value;
        for (int i = 0; i < count; i++) begin
          if (fault == FAULT_INVALID && i == item.fault_value)
            words.push_back('{data: 32'h0000_00BC, k: 4'b0011});
          crc = crc16_word(crc, item.words[i]);
          word = data_word(item.words[i]);
          if (fault == FAULT_DATA_BIT && i == item.fault_value)
            word.data[0] = ~word.data[0];
          words.push_back(word);
        end
        if (fault == FAULT_TRUNCATE)
          return;
        crc = crc16_word(crc, {16'h0000, item.seq, 8'h00});
        if (fault == FAULT_CRC)
          crc ^= 16'h0100;
        shown_seq = (fault == FAULT_SEQ_VALUE) ? 8'(item.fault_value) : item.seq;
        word = control_word(K_EOF, shown_seq, crc[7:0], crc[15:8]);
        if (fault == FAULT_LOSE_EOF)
          word.k = 4'b0000;
        words.push_back(word);
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Requests from the local transmitter
  // --------------------------------------------------------------------------
  function automatic void acknowledge(bit [7:0] seq);
    while (retry.size() > 0 && 8'(seq - retry[0].seq) < 128) begin
      void'(retry.pop_front());
      if (replay_index > 0)
        replay_index--;
      last_progress = $realtime;
    end
    if (replay_index >= retry.size())
      replay_index = -1;
  endfunction

  function automatic void service_feedback();
    bit [7:0] seq;
    if (model == null)
      return;
    while (model.feedback_fct.size() > 0) begin
      int chan = model.feedback_fct.pop_front();
      credit[chan]++;
    end
    while (model.feedback_ack.size() > 0) begin
      seq = model.feedback_ack.pop_front();
      if (drop_acks > 0) begin
        drop_acks--;
        continue;
      end
      acknowledge(seq);
    end
    while (model.feedback_nack.size() > 0) begin
      seq = model.feedback_nack.pop_front();
      if (ignore_nacks)
        continue;
      acknowledge(8'(seq - 1));
      foreach (retry[i])
        if (retry[i].seq == seq) begin
          if (replay_index < 0 || i < replay_index)
            replay_index = i;
          replays++;
          break;
        end
      last_progress = $realtime;
    end
    if (retry.size() > 0 && replay_index < 0 && $realtime - last_progress > timeout_ns) begin
      replay_index = 0;
      timeouts++;
      last_progress = $realtime;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Item selection
  // --------------------------------------------------------------------------
  function automatic bit generate_item(output item_t item);
    int chan;
    if (generate_bcast_every > 0 && frames_since_bcast >= generate_bcast_every) begin
      frames_since_bcast = 0;
      item = bcast_item(8'(random32()), 2);
      return 1;
    end
    if (generate_fct_every > 0 && frames_since_fct >= generate_fct_every) begin
      frames_since_fct = 0;
      item = new_item(ITEM_FCT, random_range(0, CHANNELS - 1));
      return 1;
    end
    for (int i = 1; i <= CHANNELS; i++) begin
      chan = (last_chan + i) % CHANNELS;
      if (generate_mask[chan] && credit[chan] > 0) begin
        last_chan = chan;
        frames_since_bcast++;
        frames_since_fct++;
        item = frame_item(chan, random_range(generate_min_words, generate_max_words), random32() % 2 == 0);
        return 1;
      end
    end
    credit_stalls++;
    return 0;
  endfunction

  function automatic void start_next_item();
    item_t item;
    if (replay_index >= 0) begin
      if (replay_index < retry.size()) begin
        for (int i = 0; i < gap_words; i++)
          raw.push_back(idle_word(8'(i)));
        encode(retry[replay_index], 0);
        replay_index++;
        if (replay_index >= retry.size())
          replay_index = -1;
        return;
      end
      replay_index = -1;
    end
    if (paused || retry.size() >= retry_depth)
      return;
    if (pending.size() > 0) begin
      item = pending[0];
      if (item.kind == ITEM_DATA && !item.no_credit && item.chan < CHANNELS && credit[item.chan] == 0)
        return;
      void'(pending.pop_front());
    end else if (generate_enable) begin
      if (!generate_item(item))
        return;
    end else begin
      return;
    end

    for (int i = 0; i < gap_words + item.idle_before; i++)
      raw.push_back(idle_word(8'(i)));
    if (item.kind == ITEM_ACK || item.kind == ITEM_NACK) begin
      encode(item, 1);
      return;
    end
    if (item.kind == ITEM_DATA && !item.no_credit && item.chan < CHANNELS)
      credit[item.chan]--;
    if (!item.force_seq) begin
      item.seq = next_seq;
      next_seq++;
    end
    encode(item, 1);
    if (!item.force_seq) begin
      if (retry.size() == 0)
        last_progress = $realtime;
      retry.push_back(item);
    end
  endfunction

  function automatic lane_word_t next_word();
    service_feedback();
    if (raw.size() == 0 && words.size() == 0)
      start_next_item();
    if (raw.size() > 0)
      return raw.pop_front();
    if (words.size() > 0)
      return words.pop_front();
    return idle_word(8'(random32()));
  endfunction

  // --------------------------------------------------------------------------
  // Model feed
  // --------------------------------------------------------------------------
  function automatic void feed(lane_word_t word, realtime t);
    if (word.k == 4'b0001 && word.data[7:0] == K_IDLE)
      idle_sent++;
    else
      words_sent++;
    case (feed_mode)
      FEED: if (model != null) model.lane_word(word.data, word.k, t);
      HOLD: begin
        held_words.push_back(word);
        held_times.push_back(t);
      end
      default: ;
    endcase
  endfunction

  // Pass held words to the model up to the given number of sequenced
  // control words or frame ends, and forget the rest
  function automatic void release_held(int items);
    int count = 0;
    for (int i = 0; i < held_words.size() && count < items; i++) begin
      if (held_words[i].k == 4'b0001 && held_words[i].data[7:0] inside {K_FCT, K_EOF})
        count++;
      if (model != null)
        model.lane_word(held_words[i].data, held_words[i].k, held_times[i]);
    end
    held_words.delete();
    held_times.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Lane driver: two samples per word, launched after each lane_clk edge
  // --------------------------------------------------------------------------
  lane_word_t current;
  bit         second_half;
  bit         report;
  event       word_started;
  realtime    word_start_time;

  initial begin
    lane_data = {8'h00, K_IDLE};
    lane_k = 2'b01;
    forever begin
      @(posedge lane_clk);
      if (report) begin
        feed(current, $realtime);
        report = 0;
      end
      #(drive_delay_ns);

      // Samples with no comma, while a reset test holds the lane
      if (junk) begin
        lane_data = 16'(random32()) & 16'h7F7F;
        lane_k = 2'b00;
        second_half = 0;
        report = 0;
      end else if (!second_half && stray.size() > 0) begin
        {lane_k, lane_data} = stray.pop_front();
      end else if (!second_half) begin
        current = next_word();
        lane_data = current.data[15:0];
        lane_k = current.k[1:0];
        second_half = 1;
        word_start_time = $realtime;
        ->word_started;
      end else begin
        lane_data = current.data[31:16];
        lane_k = current.k[3:2];
        second_half = 0;
        report = 1;
      end
    end
  end

endmodule
