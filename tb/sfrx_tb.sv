// ============================================================================
// sfrx_tb.sv  Chip-level self-checking testbench
// ============================================================================
`timescale 1ns/1ps

module sfrx_tb;

  import sfrx_tb_pkg::*;
  import sfrx_model_pkg::*;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        lane_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire  [15:0] lane_data;
  wire  [1:0]  lane_k;
  wire         host_clk;
  wire  [31:0] host_data;
  wire  [3:0]  host_chan;
  wire         host_eop;
  wire         host_side;
  wire         host_valid;
  wire         host_stop;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;

  sfrx_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .lane_clk   (lane_clk),
    .lane_data  (lane_data),
    .lane_k     (lane_k),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_chan  (host_chan),
    .host_eop   (host_eop),
    .host_side  (host_side),
    .host_valid (host_valid),
    .host_stop  (host_stop),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  far_end u_far (
    .lane_clk  (lane_clk),
    .lane_data (lane_data),
    .lane_k    (lane_k)
  );

  host_model u_host (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_chan  (host_chan),
    .host_eop   (host_eop),
    .host_side  (host_side),
    .host_valid (host_valid),
    .host_stop  (host_stop)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string      test_name = "workload";
  int         seed = 1;
  real        period_ns = 9.434;
  real        lane_period_ns = 10.0;
  real        lane_offset_ns = 3.14159;
  real        watchdog_us = 300.0;
  sfrx_model  model;
  bit [31:0]  control_value;
  int         first_chan;
  bit         started;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    model = new();
    void'($value$plusargs("error_limit=%d", model.error_limit));
    model.period_ns = period_ns;
    model.trace = $test$plusargs("trace");
    u_far.model = model;
    u_host.model = model;
    u_host.period_ns = period_ns;
    u_spi.model = model;

    // Lane clock offset in ppm and phase, per run
    case (test_name)
      "retry":       lane_period_ns = 10.002;
      "resets":      lane_period_ns = 9.998;
      "reset_steps": lane_period_ns = 10.001;
      "host_stop":   lane_period_ns = 9.998;
      "scheduler":   lane_period_ns = 10.002;
      default:       lane_period_ns = 10.0;
    endcase
    lane_offset_ns = 3.14159 + 0.70711 * (seed % 5);
    case (test_name)
      "bist", "scheduler":                       watchdog_us = 400.0;
      "registers", "hazards", "slots", "queues": watchdog_us = 700.0;
      default:                                   watchdog_us = 300.0;
    endcase

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      lane_clock();
      watchdog();
    join_none

    $display("run %s seed %0d core %0.3f ns lane %0.3f ns", test_name, seed, period_ns, lane_period_ns);
    if (!(test_name inside {"workload", "retry", "limits", "resets", "reset_steps", "host_stop", "registers", "bist",
                            "scheduler", "queues", "slots", "hazards", "replay_128", "replay_129"})) begin
      model.fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // Each run is a process of its own, which keeps every process small
  // enough to build quickly
  initial begin wait (started); if (test_name == "workload")    begin test_workload();    finish_run(); end end
  initial begin wait (started); if (test_name == "retry")       begin test_retry();       finish_run(); end end
  initial begin wait (started); if (test_name == "limits")      begin test_limits();      finish_run(); end end
  initial begin wait (started); if (test_name == "resets")      begin test_resets();      finish_run(); end end
  initial begin wait (started); if (test_name == "reset_steps") begin test_reset_steps(); finish_run(); end end
  initial begin wait (started); if (test_name == "host_stop")   begin test_host_stop();   finish_run(); end end
  initial begin wait (started); if (test_name == "registers")   begin test_registers();   finish_run(); end end
  initial begin wait (started); if (test_name == "bist")        begin test_bist();        finish_run(); end end
  initial begin wait (started); if (test_name == "scheduler")   begin test_scheduler();   finish_run(); end end
  initial begin wait (started); if (test_name == "queues")      begin test_queues();      finish_run(); end end
  initial begin wait (started); if (test_name == "slots")       begin test_slots();       finish_run(); end end
  initial begin wait (started); if (test_name == "hazards")     begin test_hazards();     finish_run(); end end
  initial begin wait (started); if (test_name == "replay_128")  begin test_replay(128);   finish_run(); end end
  initial begin wait (started); if (test_name == "replay_129")  begin test_replay(129);   finish_run(); end end

  // The period is read in every cycle, since the hazards run shortens it
  // for a few words
  task automatic lane_clock();
    real high_ns;
    #(lane_offset_ns);
    forever begin
      high_ns = $floor(lane_period_ns * 500.0 + 0.5) / 1000.0;
      lane_clk = 1'b1;
      #(high_ns);
      lane_clk = 1'b0;
      #(lane_period_ns - high_ns);
    end
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %0.0f us", test_name, watchdog_us);
    $finish;
  endtask

  task automatic finish_run();
    $display("host words %0d, lane words %0d, replays %0d, time-outs %0d, worst words after stop %0d",
             u_host.transfers, u_far.words_sent, u_far.replays, u_far.timeouts, u_host.worst_after_stop);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  function automatic void mirror_write(bit [11:0] addr, bit [31:0] data);
    int index;
    if (addr == REG_CONTROL)
      control_value = data & 32'hD;
    if (addr >= REG_CREDIT_LIMIT && addr < REG_CREDIT_LIMIT + CHANNELS && data >= 1 && data <= CREDIT_MAX)
      model.set_limit(addr - REG_CREDIT_LIMIT, data);
    if (addr == REG_CHAN_ENABLE)
      model.set_enable(data);
    if (addr >= REG_CRC16_ERRORS && addr <= REG_BCAST_GOOD) begin
      index = addr - REG_CRC16_ERRORS;
      model.counter[index] = 0;
      if (index == CNT_PROTOCOL)
        model.protocol_optional = 0;
    end
    if (addr >= REG_FRAMES_GOOD && addr < REG_FRAMES_GOOD + CHANNELS)
      model.frames_good[addr - REG_FRAMES_GOOD] = 0;
    if (addr >= REG_FRAMES_BAD && addr < REG_FRAMES_BAD + CHANNELS)
      model.frames_bad[addr - REG_FRAMES_BAD] = 0;
    if (addr >= REG_FAR_CREDITS && addr < REG_FAR_CREDITS + CHANNELS)
      model.far_credits[addr - REG_FAR_CREDITS] = 0;
  endfunction

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    u_spi.write(addr, data);
    mirror_write(addr, data);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    u_spi.read(addr, data);
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    u_spi.read(addr, value);
    if (value !== expected)
      model.fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------
  task automatic wait_credits(int count, string where);
    realtime start = $realtime;
    bit done = 0;
    while (!done) begin
      done = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (model.enable[c] && model.fct_seen[c] < count)
          done = 0;
      if (!done && $realtime - start > 8000.0) begin
        model.fail($sformatf("%s: FCT_REQ counts %p after 8 us, expected %0d each", where, model.fct_seen, count));
        return;
      end
      #50;
    end
  endtask

  // Far end has sent everything and seen every acknowledgement
  task automatic settle(string where, real timeout_ns = 20000.0);
    realtime start = $realtime;
    while (!u_far.idle_now()) begin
      #50;
      if ($realtime - start > timeout_ns) begin
        model.fail($sformatf("%s: far end still holds %0d unacknowledged items, E %0d, next %0d", where,
                             u_far.retry.size(), model.expected, u_far.next_seq));
        return;
      end
    end
    #200;
  endtask

  // Far end has sent everything; used while host_stop holds the requests back
  task automatic settle_sent(string where);
    realtime start = $realtime;
    while (!u_far.all_sent()) begin
      #50;
      if ($realtime - start > 40000.0) begin
        model.fail($sformatf("%s: far end did not send its items", where));
        return;
      end
    end
    #600;
  endtask

  task automatic wait_quiet(string where, real timeout_ns = 40000.0);
    realtime start = $realtime;
    #600;
    while (!(u_far.idle_now() && model.quiet_now() && $realtime - model.last_sideband_time > 500.0)) begin
      #100;
      if ($realtime - start > timeout_ns) begin
        model.fail($sformatf("%s: no quiet state after %0.0f us (%0d words and %0d items outstanding)", where,
                             timeout_ns / 1000.0, model.data_pending(), u_far.retry.size()));
        break;
      end
    end
    #800;
    model.check_quiet(where);
  endtask

  task automatic wait_drained(string where, real timeout_ns = 40000.0);
    realtime start = $realtime;
    while (model.data_pending() > 0 || model.host_chan >= 0 || model.bcast_index >= 0) begin
      #50;
      if ($realtime - start > timeout_ns) begin
        model.fail($sformatf("%s: %0d host words still missing", where, model.data_pending()));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // End-of-run register checks
  // --------------------------------------------------------------------------
  task automatic check_status(string where, bit aligned = 1, bit [2:0] bist = 0, bit [15:0] bist_fail = 0);
    bit [31:0] value;
    bit [31:0] expected;
    reg_read(REG_STATUS, value);
    expected = model.status_expected(aligned, bist, bist_fail);
    if (value !== expected)
      model.fail($sformatf("%s: STATUS reads %08h, expected %08h (E %0d, NACK outstanding %0d)", where, value,
                           expected, model.expected, model.nack_outstanding));
  endtask

  task automatic check_counters(bit [7:0] mask, string where);
    bit [31:0] value;
    for (int i = 0; i < 8; i++)
      if (mask[i]) begin
        reg_read(REG_CRC16_ERRORS + 12'(i), value);
        model.check_counter(i, value);
      end
  endtask

  task automatic check_channel(int chan, bit status, bit good, bit bad, bit far, string where);
    bit [31:0] value;
    int outstanding = model.outstanding(chan);
    if (status) begin
      reg_read(REG_CHAN_STATUS + 12'(chan), value);
      if (value[10:0] != 0 || value[20:16] != 0 || value[28:24] != outstanding ||
          (value & 32'hE0E0_F800) != 0)
        model.fail($sformatf("%s: CHAN_STATUS[%0d] reads %08h, expected empty with %0d credits out", where, chan,
                             value, outstanding));
      if (model.enable[chan] && !model.limit_lowered[chan] && outstanding != model.limit[chan])
        model.fail($sformatf("%s: channel %0d holds %0d credits out, its limit is %0d", where, chan, outstanding,
                             model.limit[chan]));
    end
    if (good)
      reg_expect(REG_FRAMES_GOOD + 12'(chan), model.frames_good[chan] & 16'hFFFF,
                 $sformatf("%s: FRAMES_GOOD[%0d]", where, chan));
    if (bad)
      reg_expect(REG_FRAMES_BAD + 12'(chan), model.frames_bad[chan] & 16'hFFFF,
                 $sformatf("%s: FRAMES_BAD[%0d]", where, chan));
    if (far)
      reg_expect(REG_FAR_CREDITS + 12'(chan), model.far_credits[chan] & 16'hFFFF,
                 $sformatf("%s: FAR_CREDITS[%0d]", where, chan));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic bring_up(bit stop_first, real reset_ns);
    rst_n = 1'b0;
    model.reset();
    u_far.reset_link();
    if (stop_first)
      u_host.set_stop(1);
    #20;
    u_host.armed = 1;
    #(reset_ns - 20.0);
    rst_n = 1'b1;
    #300;
  endtask

  // Chip reset; the lane carries samples with no comma until the lane
  // synchronizer has released, and a comma and an FCT arrive in the first
  // samples after it, which the chip must take.
  task automatic chip_reset(real length_ns, bit align_release);
    rst_n = 1'b0;
    model.reset();
    u_far.reset_link();
    u_far.paused = 0;
    u_far.feed_mode = u_far.DROP;
    u_far.junk = 1;
    control_value = 0;
    #(length_ns);
    if (align_release) begin
      @(negedge lane_clk);
      #1.0;
    end
    rst_n = 1'b1;
    @(posedge lane_clk);
    @(posedge lane_clk);
    u_far.junk = 0;
    u_far.feed_mode = u_far.FEED;
    u_far.push_raw(idle_word(8'h00));
    u_far.push_fct(first_chan);
    first_chan = (first_chan + 1) % CHANNELS;
  endtask

  // Within a microsecond, before any far-end time-out could resend the word
  task automatic wait_first_ack(string where);
    realtime start = $realtime;
    while (!model.ack_seen) begin
      #20;
      if ($realtime - start > 1000.0) begin
        model.fail($sformatf("%s: the FCT in the first lane samples after reset was not acknowledged", where));
        return;
      end
    end
  endtask

  // LANE_RESET with the far end quiet; words sent meanwhile are lost
  task automatic lane_reset_set();
    u_far.paused = 1;
    settle("before lane reset");
    reg_write(REG_CONTROL, CTRL_LANE_RESET);
    model.lane_reset();
    u_far.feed_mode = u_far.DROP;
  endtask

  task automatic lane_reset_clear();
    reg_write(REG_CONTROL, 0);
    #400;
    u_far.feed_mode = u_far.FEED;
    u_far.paused = 0;
  endtask

  // The clearing write's edge 48 plus 100 ns is the first lane sample that
  // must be processed: a comma arrives there, then an FCT.
  task automatic lane_reset_clear_first_sample(string where);
    int timeouts;
    u_far.paused = 1;
    u_far.junk = 1;
    fork
      reg_write(REG_CONTROL, 0);
      begin
        @(u_spi.edge48);
        #(100.0 - lane_period_ns);
        @(posedge lane_clk);
        u_far.junk = 0;
        u_far.feed_mode = u_far.FEED;
        u_far.push_raw(idle_word(8'h00));
        u_far.push_fct(first_chan);
        first_chan = (first_chan + 1) % CHANNELS;
        u_far.paused = 0;
      end
    join
    timeouts = u_far.timeouts;
    #800;
    if (u_far.retry.size() > 0 && u_far.timeouts == timeouts)
      model.fail($sformatf("%s: the FCT in the first lane samples after LANE_RESET cleared was not taken", where));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  function automatic string frame_counts(int counts [CHANNELS]);
    string text = "";
    foreach (counts[c])
      text = {text, $sformatf(" %0d", counts[c])};
    return text;
  endfunction

  task automatic test_workload();
    realtime start;
    realtime stop;
    int words_start;
    int words_stop;
    real mwps;
    int samples [$];
    int early;
    int late;
    int third;
    int frames_start [CHANNELS];
    int frames_window [CHANNELS];
    int bcast_start;
    int fewest;

    // Tokens granted at reset wait behind host_stop until the limit is 2
    bring_up(1, 200.0);
    for (int c = 0; c < CHANNELS; c++)
      reg_write(REG_CREDIT_LIMIT + 12'(c), 2);
    u_host.set_stop(0);
    wait_credits(2, "workload start");

    u_far.generate_min_words = FRAME_MAX;
    u_far.generate_max_words = FRAME_MAX;
    u_far.generate_bcast_every = 8;
    u_far.generate_fct_every = 13;
    u_far.generate_enable = 1;
    model.gap_check = 1;
    #5000;

    // Measurement window
    start = $realtime;
    words_start = u_far.words_sent;
    for (int c = 0; c < CHANNELS; c++)
      frames_start[c] = model.delivered_frames[c];
    bcast_start = model.bcast_started;
    for (int i = 0; i < 60; i++) begin
      #500;
      samples.push_back(int'(model.acked_words - model.delivered_total()));
    end
    stop = $realtime;
    words_stop = u_far.words_sent;
    u_far.generate_enable = 0;
    mwps = (words_stop - words_start) / ((stop - start) / 1000.0);

    // Occupancy must level off: the last third may not exceed the first
    third = samples.size() / 3;
    for (int i = 0; i < third; i++) begin
      if (samples[i] > early)
        early = samples[i];
      if (samples[samples.size() - 1 - i] > late)
        late = samples[samples.size() - 1 - i];
    end
    model.gap_check = 0;
    $display("occupancy: worst %0d words early in the window, %0d late; %0d credit stalls", early, late,
             u_far.credit_stalls);
    $display("drain: longest wait of an acknowledged frame at an idle host cycle %0.0f ns", model.gap_worst_ns);
    if (late > early + FRAME_MAX)
      model.fail($sformatf("buffer occupancy grew from %0d to %0d words over the window", early, late));

    // Every channel and the broadcasts share the window
    fewest = FRAME_MAX;
    for (int c = 0; c < CHANNELS; c++) begin
      frames_window[c] = model.delivered_frames[c] - frames_start[c];
      if (frames_window[c] < fewest)
        fewest = frames_window[c];
    end
    $display("window: %0d broadcasts and frames per channel%s", model.bcast_started - bcast_start,
             frame_counts(frames_window));
    if (fewest < 2)
      model.fail($sformatf("window: a channel delivered %0d frames, frames per channel%s", fewest,
                           frame_counts(frames_window)));
    if (model.bcast_started - bcast_start < 2)
      model.fail($sformatf("window: %0d broadcasts delivered", model.bcast_started - bcast_start));

    wait_quiet("workload");
    check_status("workload");
    check_counters(8'b1011_1101, "workload");
    for (int c = 0; c < CHANNELS; c++)
      check_channel(c, 1, c % 2 == 0, 0, c == 3, "workload");
    $display("FIGURE window_from_ns %0.0f", start);
    $display("FIGURE window_to_ns %0.0f", stop);
    $display("FIGURE link_mwps %0.2f", mwps);
  endtask

  // ==========================================================================
  // Run: retry
  // ==========================================================================
  task automatic test_retry();
    item_t item;
    bit [7:0] seq;
    int window_edges [4] = '{-128, -129, 1, -1};

    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "retry start");
    u_far.timeout_ns = 3000.0;

    // Bad CRC-16, with a good frame behind it
    u_far.push_frame(0, 8, 1, FAULT_CRC);
    u_far.push_frame(1, 3, 0);
    settle("bad CRC-16");

    // Bad CRC-8 on an FCT
    u_far.push_fct(2, FAULT_CRC);
    u_far.push_fct(3);
    settle("bad CRC-8");

    // Sequence gap
    u_far.push_frame(2, 4, 0, FAULT_DROP);
    u_far.push_frame(3, 4, 1);
    settle("sequence gap");

    // Duplicate after a lost ACK
    u_far.drop_acks = 1;
    u_far.push_frame(4, 6, 1);
    settle("lost ACK");

    // Bad frame, then sequenced FCTs one lane word apart
    u_far.push_frame(5, 2, 0, FAULT_CRC);
    u_far.push_fct(0);
    u_far.push_fct(1);
    u_far.push_fct(2);
    settle("bad frame and FCT burst");

    // Good frame, then FCTs one lane word apart
    u_far.push_frame(6, 1, 1);
    u_far.push_fct(3);
    u_far.push_fct(4);
    settle("good frame and FCT burst");

    // Bad FCT, then the same number in the next word
    seq = u_far.next_seq;
    u_far.push_fct(5, FAULT_CRC);
    item = u_far.new_item(ITEM_FCT, 5);
    item.force_seq = 1;
    item.seq = seq;
    u_far.push(item);
    u_far.push_fct(6);
    settle("bad FCT and its number again");

    // Duplicates one lane word behind the item they repeat
    seq = u_far.next_seq;
    u_far.push_fct(0);
    item = u_far.new_item(ITEM_FCT, 1);
    item.force_seq = 1;
    item.seq = seq;
    u_far.push(item);
    u_far.push_fct(2);
    item.seq = seq;
    u_far.push(item);
    item.seq = seq + 1;
    u_far.push(item);
    settle("duplicates one word apart");

    // The edges of the duplicate window: E - 128 is a duplicate, E - 129
    // and E + 1 are gaps
    seq = u_far.next_seq;
    u_far.gap_words = 3;
    foreach (window_edges[i]) begin
      item = u_far.new_item(ITEM_FCT, 3);
      item.force_seq = 1;
      item.seq = seq + 8'(window_edges[i]);
      u_far.push(item);
    end
    u_far.push_fct(4);
    settle("duplicate window");
    u_far.gap_words = 0;

    // The same edges one lane word behind accepted items, with one and
    // with two items still in the pipeline
    seq = u_far.next_seq;
    u_far.push_fct(5);
    item = u_far.new_item(ITEM_FCT, 6);
    item.force_seq = 1;
    item.seq = seq + 1 - 128;
    u_far.push(item);
    u_far.push_fct(7);
    u_far.push_fct(0);
    item.seq = seq + 3 - 128;
    u_far.push(item);
    u_far.push_fct(1);
    item.seq = seq + 4 - 129;
    u_far.push(item);
    settle("duplicate window behind accepted items");

    // Right behind two accepted items, before E has moved past either: the
    // number of the second is a duplicate, and the number 127 below the
    // first is E - 129 at its verdict, a gap
    seq = u_far.next_seq;
    u_far.push_fct(2);
    u_far.push_fct(3);
    item = u_far.new_item(ITEM_FCT, 4);
    item.force_seq = 1;
    item.seq = seq + 1;
    u_far.push(item);
    u_far.push_fct(5);
    u_far.push_fct(6);
    item.seq = seq + 4 - 129;
    u_far.push(item);
    u_far.push_fct(7);
    u_far.push_fct(0);
    item.seq = seq + 7;
    u_far.push(item);
    settle("duplicate window behind two accepted items");

    // SDF inside a frame
    u_far.push_frame(7, 10, 0, FAULT_TRUNCATE, 5);
    u_far.push_frame(7, 3, 1);
    settle("frame cut by an SDF");

    // CRC error that turns the number into a duplicate's
    u_far.push_frame(1, 4, 1, FAULT_SEQ_VALUE, -1);
    settle("number turned into a duplicate's");

    // Invalid word inside a frame
    u_far.push_frame(2, 4, 0, FAULT_INVALID, 2);
    settle("invalid word in a frame");

    // Two bad frames back to back: one NACK
    u_far.push_frame(3, 2, 1, FAULT_CRC);
    u_far.push_frame(6, 1, 0, FAULT_CRC);
    settle("two bad frames");

    // A NACK_REQ held back by host_stop stays pending when a duplicate right
    // behind the bad frame draws ACK_REQ(E - 1). E cannot move before the
    // far end times out, so the NACK_REQ must follow the release.
    u_host.set_stop(1);
    seq = u_far.next_seq;
    u_far.push_frame(4, 2, 1, FAULT_CRC);
    item = u_far.new_item(ITEM_FCT, 5);
    item.force_seq = 1;
    item.seq = seq - 1;
    u_far.push(item);
    settle_sent("NACK behind a duplicate");
    u_host.set_stop(0);
    #1000;
    if (model.nack_required())
      model.fail("NACK_REQ held back by host_stop did not follow the release");
    settle("NACK behind a duplicate");

    // Channels out of range, some of whose low bits name a channel, in
    // frames that are refused, bad or cut, and in an FCT. Then a broadcast
    // cut by an SDF.
    u_far.push_frame(CHANNELS, 3, 1);
    u_far.push_frame(8'h12, 2, 0);
    u_far.push_frame(8'h35, 1, 1);
    u_far.push_frame(8'hF6, 4, 0);
    u_far.push_frame(8'h13, 2, 1, FAULT_CRC);
    u_far.push_frame(8'h14, 5, 1, FAULT_TRUNCATE, 2);
    u_far.push_fct(8'h11);
    item = u_far.bcast_item(8'h31, 2);
    item.fault = FAULT_TRUNCATE;
    item.fault_value = 1;
    u_far.push(item);
    u_far.push_frame(2, 3, 1);
    settle("channels out of range");

    // Broadcasts: good, bad CRC, three words
    u_far.push_bcast(8'h21);
    u_far.push_bcast(8'h22, 2, FAULT_CRC);
    u_far.push_bcast(8'h23, 3);
    settle("broadcasts");

    // Far-end ACK and NACK, the last with a bad CRC-8
    u_far.push_far_ack(0, 8'h40);
    u_far.push_far_ack(1, 8'h41);
    u_far.push_far_ack(0, 8'h42, 1);
    settle("far-end acknowledgements");

    // Words outside frames
    u_far.push_raw(data_word(32'h1234_5678));
    u_far.push_raw(control_word(K_EOF, 8'h00, 8'h00, 8'h00));
    u_far.push_raw('{data: 32'h0000_00F7, k: 4'b0011});
    settle("words outside frames");

    // Realignment on a comma in the second half of a word
    model.protocol_optional++;
    u_far.push_stray(2'b00, 16'h3C3C);
    #200;
    u_far.push_frame(0, 2, 1);
    settle("realignment");

    // Retry latency, one item at a time at spread lane phases
    for (int i = 0; i < 27; i++) begin
      case (i % 3)
        0:       u_far.push_frame(random_range(0, CHANNELS - 1), random_range(0, 3), 1);
        1:       u_far.push_fct(random_range(0, CHANNELS - 1));
        default: u_far.push_frame(random_range(0, CHANNELS - 1), 2, 0, FAULT_CRC);
      endcase
      settle("latency");
      #(random_range(400, 1200) + random_range(0, 999) / 1000.0);
    end

    wait_quiet("retry");
    check_status("retry");
    check_counters(8'hFF, "retry");
    for (int c = 0; c < CHANNELS; c++)
      check_channel(c, c == 4 || c == 7, c == 1 || c == 4, 1, c == 2 || c == 5, "retry");
    $display("retry latency: %0d samples, worst %0.2f core cycles from an EOF, %0.2f from any word",
             model.latency_samples, model.latency_worst, model.latency_worst_any);
    if (model.latency_samples < 10)
      model.fail($sformatf("only %0d uncontended retry latency samples", model.latency_samples));
    $display("FIGURE retry_latency_cycles %0.2f", model.latency_worst);
  endtask

  // ==========================================================================
  // Run: limits
  // ==========================================================================
  task automatic test_limits();
    item_t item;
    bit [31:0] value;

    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "limits start");

    // Requests wait behind host_stop, so the far end must not time out
    u_far.timeout_ns = 1.0e6;
    u_host.set_stop(1);
    #300;

    // Channel 2 full: 16 frames of 64 words
    for (int i = 0; i < QUEUE_DEPTH; i++)
      u_far.push_frame(2, FRAME_MAX, i % 3 == 0);
    settle_sent("full channel");
    reg_read(REG_CHAN_STATUS + 2, value);
    if (value[10:0] > BUFFER_WORDS || value[10:0] < BUFFER_WORDS - 24 || value[20:16] != QUEUE_DEPTH ||
        value[28:24] != CREDIT_MAX)
      model.fail($sformatf("full channel 2: CHAN_STATUS reads %08h", value));

    // The drain now waits inside channel 2's first frame, so no buffer
    // entry is freed until host_stop falls
    model.queue_slack = 0;
    model.bcast_slack = 0;

    // Duplicate of the last frame into the full channel
    item = u_far.frame_item(2, FRAME_MAX, 1);
    item.force_seq = 1;
    item.seq = u_far.next_seq - 1;
    item.no_credit = 1;
    u_far.push(item);
    settle_sent("duplicate into a full channel");

    // Channel out of range, data frame and FCT
    u_far.push_frame(CHANNELS + 1, 8, 1);
    u_far.push_fct(12);
    settle_sent("channel out of range");

    // Disabled channel: its 16 tokens come back, and a 17th frame finds
    // the count at 0
    reg_write(REG_CHAN_ENABLE, ENABLE_ALL & ~32'h20);
    for (int i = 0; i <= CREDIT_MAX; i++) begin
      item = u_far.frame_item(5, 2, i % 2);
      item.no_credit = (i == CREDIT_MAX);
      u_far.push(item);
    end
    settle_sent("disabled channel");

    // Frame of 65 words
    u_far.push_frame(6, FRAME_MAX + 1, 1);
    settle_sent("65-word frame");

    // Broadcasts: the fifth finds the buffer full
    for (int i = 0; i < BCAST_DEPTH + 1; i++)
      u_far.push_bcast(8'(8'h60 + i));
    u_far.push_fct(4);
    settle_sent("broadcast buffer full");

    // Duplicate with its EOF lost, cut by the SDF of an in-sequence frame
    // that the full channel refuses for space; one NACK for both
    item = u_far.frame_item(2, 20, 0);
    item.force_seq = 1;
    item.seq = u_far.next_seq - 1;
    item.no_credit = 1;
    item.fault = FAULT_LOSE_EOF;
    u_far.push(item);
    item = u_far.frame_item(2, FRAME_MAX, 1);
    item.force_seq = 1;
    item.seq = u_far.next_seq;
    item.no_credit = 1;
    u_far.push(item);
    settle_sent("lost EOF and a space refusal");
    reg_read(REG_STATUS, value);
    if (value[ST_NACK_OUT] !== 1'b1 || value[15:8] !== model.expected)
      model.fail($sformatf("after a space refusal STATUS reads %08h, expected E %0d with a NACK outstanding", value,
                           model.expected));

    // Boundary queue full on channel 7: 16 one-word frames and a 17th in
    // sequence, refused under the NACK already outstanding
    for (int i = 0; i < QUEUE_DEPTH; i++)
      u_far.push_frame(7, 1, 1);
    settle_sent("16 short frames");
    item = u_far.frame_item(7, 1, 1);
    item.force_seq = 1;
    item.seq = u_far.next_seq;
    item.no_credit = 1;
    u_far.push(item);
    settle_sent("boundary queue full");
    check_channel(7, 0, 1, 1, 0, "boundary queue full");

    // Drain: one word in every host cycle until the buffers are empty
    model.queue_slack = 8;
    model.bcast_slack = 3;
    u_far.timeout_ns = 3000.0;
    u_host.continuous_arm = 1;
    u_host.set_stop(0);
    wait_drained("limits drain");
    u_host.continuous = 0;
    u_host.continuous_arm = 0;
    u_far.push_frame(2, 5, 1);
    wait_quiet("limits");

    // Channel 5 enabled again is granted all 16 tokens
    reg_write(REG_CHAN_ENABLE, ENABLE_ALL);
    wait_quiet("channel 5 enabled again");

    // Every channel disabled returns its 16 tokens, and one frame more
    // finds each count at 0; enabled again, each is granted 16
    reg_write(REG_CHAN_ENABLE, 0);
    for (int i = 0; i <= CREDIT_MAX; i++)
      for (int c = 0; c < CHANNELS; c++) begin
        item = u_far.frame_item(c, 1, 1);
        item.no_credit = (i == CREDIT_MAX);
        u_far.push(item);
      end
    settle("tokens returned on every channel");
    reg_write(REG_CHAN_ENABLE, ENABLE_ALL);
    wait_quiet("every channel enabled again");
    check_status("limits");
    check_counters(8'b1111_1111, "limits");
    check_channel(2, 1, 1, 1, 0, "limits");
    check_channel(4, 0, 0, 0, 1, "limits");
    check_channel(5, 1, 0, 1, 0, "limits");
    check_channel(6, 1, 0, 1, 0, "limits");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic lane_reset_mid_frame(string where);
    bit [31:0] value;
    u_far.generate_enable = 0;
    u_far.paused = 1;
    settle(where);
    fork
      reg_write(REG_CONTROL, CTRL_LANE_RESET);
      begin
        // The frame starts about 700 ns before the write lands
        @(u_spi.edge16);
        #(1600.0 - 700.0);
        u_far.push_frame(random_range(0, CHANNELS - 1), FRAME_MAX, 1);
        u_far.paused = 0;
        #100;
        u_far.paused = 1;
        @(u_spi.edge48);
        model.lane_reset();
        u_far.feed_mode = u_far.DROP;
      end
    join

    // Lane words are dropped while the lane is in reset
    settle_sent(where);
    u_far.push_raw(fct_word(8'h02, model.expected));
    reg_read(REG_STATUS, value);
    if (value[ST_LANE_ALIGNED] !== 1'b0 || value[15:8] !== model.expected)
      model.fail($sformatf("%s: STATUS reads %08h in lane reset, expected E %0d and not aligned", where, value,
                           model.expected));
    lane_reset_clear_first_sample(where);
    settle(where);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    realtime release_time;

    // Reset of minimum length from the start
    bring_up(0, 100.0);
    wait_credits(CREDIT_MAX, "first reset");
    u_far.timeout_ns = 2000.0;

    // Random traffic for a random time
    u_far.generate_min_words = 1;
    u_far.generate_max_words = FRAME_MAX;
    u_far.generate_bcast_every = 6;
    u_far.generate_fct_every = 9;
    u_far.generate_enable = 1;
    #(random_range(2000, 6000) + random_range(0, 999) / 1000.0);

    // rst_n alone in mid-traffic, at its minimum length, with the lane
    // released a nanosecond after a falling lane_clk edge
    $display("rst_n in mid-traffic at %0.3f ns", $realtime);
    u_far.generate_enable = 0;
    @(negedge lane_clk);
    #1.0;
    fork
      chip_reset(100.0, 0);
      begin
        #100.0;
        release_time = $realtime;
        #200.0;
        reg_expect(REG_ID, ID_VALUE, "SPI read 200 ns after rst_n rises");
      end
    join
    wait_first_ack("rst_n in mid-traffic");
    wait_credits(CREDIT_MAX, "after rst_n");
    reg_expect(REG_CREDIT_LIMIT + 1, CREDIT_MAX, "CREDIT_LIMIT[1] after rst_n");
    check_counters(8'hFF, "after rst_n");
    u_far.generate_enable = 1;
    #3000;

    // LANE_RESET alone in mid-frame
    lane_reset_mid_frame("LANE_RESET in mid-frame");
    u_far.generate_enable = 1;
    #2000;
    u_far.generate_enable = 0;
    settle("after LANE_RESET");

    // spi_cs_n high in mid-frame: nothing is written, the next frame works
    u_spi.cut(1, REG_CREDIT_LIMIT + 4, 7, 1);
    u_spi.cut(1, REG_CREDIT_LIMIT + 4, 7, 20);
    u_spi.cut(1, REG_CREDIT_LIMIT + 4, 7, 47);
    reg_expect(REG_CREDIT_LIMIT + 4, CREDIT_MAX, "CREDIT_LIMIT[4] after cut writes");
    reg_write(REG_CREDIT_LIMIT + 4, 7);
    u_spi.cut(0, REG_CREDIT_LIMIT + 4, 0, 30);
    reg_expect(REG_CREDIT_LIMIT + 4, 7, "CREDIT_LIMIT[4] after a cut read");
    reg_write(REG_CREDIT_LIMIT + 4, CREDIT_MAX);

    // All three together: lane reset on, an SPI write cut by spi_cs_n and
    // rst_n at the same instant, each for its minimum time
    u_far.generate_enable = 1;
    #(random_range(500, 1500));
    u_far.generate_enable = 0;
    lane_reset_set();
    u_far.paused = 0;
    fork
      u_spi.cut(1, REG_CREDIT_LIMIT + 1, 9, 30);
      begin
        @(u_spi.edge16);
        #(14 * 50.0 + 25.0 + 25.0);
        chip_reset(100.0, 1);
      end
    join
    wait_first_ack("all resets together");
    reg_expect(REG_CONTROL, 0, "CONTROL after all resets together");
    reg_expect(REG_CREDIT_LIMIT + 1, CREDIT_MAX, "CREDIT_LIMIT[1] after all resets together");
    wait_credits(CREDIT_MAX, "after all resets together");

    // Traffic works afterwards
    u_far.generate_enable = 1;
    #4000;
    u_far.generate_enable = 0;
    wait_quiet("resets");
    check_status("resets");
    check_counters(8'b1011_1111, "resets");
    for (int c = 0; c < CHANNELS; c += 3)
      check_channel(c, 1, 1, 0, 1, "resets");
  endtask

  // ==========================================================================
  // Run: reset_steps
  // ==========================================================================
  // Differs from the reset value of CHAN_ENABLE at every channel count and
  // would set every CONTROL bit
  localparam bit [31:0] ENABLE_PATTERN = 32'h0000_005F;

  // Releases of rst_n in a read, by edge and offset from it in ns
  int  read_edges   [5] = '{15, 16, 16, 16, 17};
  real read_offsets [5] = '{0.0, -0.3, 0.0, 0.3, 0.0};

  // rst_n low for 100 ns and released at the given rising spi_sclk edge of
  // a frame to CHAN_ENABLE, which the master completes
  task automatic release_in_frame(bit write, int edge_number, real offset_ns, output bit [31:0] value);
    value = 0;
    fork
      if (write)
        u_spi.write(REG_CHAN_ENABLE, ENABLE_PATTERN);
      else
        u_spi.read(REG_CHAN_ENABLE, value);
      begin
        wait (spi_cs_n === 1'b0);
        #(u_spi.lead_ns + (edge_number - 1) * 2.0 * u_spi.half_ns + offset_ns - 100.0);
        chip_reset(100.0, 0);
      end
    join
  endtask

  task automatic test_reset_steps();
    realtime sample_time;
    bit [31:0] value;
    bit accepted;
    int count;
    bit [7:0] expected_before;

    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "reset_steps start");
    u_far.timeout_ns = 2000.0;

    // rst_n stepped across one FCT's path from the lane pins into the core
    for (int k = 0; k < 16; k++) begin
      settle("rst_n step");
      model.defer = 1;
      u_far.feed_mode = u_far.HOLD;
      u_far.push_raw(fct_word(8'(k % CHANNELS), model.expected));
      @(u_far.word_started);
      while (u_far.current.data[7:0] != K_FCT)
        @(u_far.word_started);
      sample_time = u_far.word_start_time - u_far.drive_delay_ns + 2.0 * lane_period_ns;
      #(sample_time - $realtime - 15.0 + 4.7 * k);
      rst_n = 1'b0;

      // The FCT counts as taken if any of its requests reached the pins
      accepted = 0;
      foreach (model.deferred_data[i])
        if (model.deferred_side[i] && model.deferred_data[i][31:28] inside {SB_ACK_REQ, SB_FAR_FCT} &&
            !(model.deferred_data[i][31:28] == SB_ACK_REQ && model.deferred_data[i][7:0] != model.expected))
          accepted = 1;
      u_far.release_held(accepted ? 1 : 0);
      model.resolve_deferred();
      chip_reset(100.0, 1);
      wait_first_ack("rst_n step");
    end
    wait_credits(CREDIT_MAX, "after rst_n steps");

    // LANE_RESET stepped across a stream of FCTs
    u_far.gap_words = 2;
    for (int i = 0; i < 3; i++) begin
      settle("lane reset step");
      expected_before = model.expected;
      u_far.paused = 1;
      for (int j = 0; j < 30; j++)
        u_far.push_fct(j % CHANNELS);
      model.defer = 1;
      u_far.feed_mode = u_far.HOLD;
      fork
        reg_write(REG_CONTROL, CTRL_LANE_RESET);
        begin
          @(u_spi.edge16);
          #(1600.0 - 900.0 + 7.3 * i);
          u_far.paused = 0;
          @(u_spi.edge48);
          #400;
          u_far.paused = 1;
        end
      join
      reg_read(REG_STATUS, value);
      count = 8'(value[15:8] - expected_before);
      $display("lane reset step %0d: %0d FCTs taken before the reset", i, count);
      u_far.release_held(count);
      model.resolve_deferred();
      model.lane_reset();
      if (value[ST_LANE_ALIGNED] !== 1'b0)
        model.fail($sformatf("STATUS reads %08h while LANE_RESET is set", value));
      u_far.feed_mode = u_far.DROP;
      lane_reset_clear();
    end
    settle("after lane reset steps");
    u_far.gap_words = 0;

    // rst_n just after an SPI write, stepped across the write's handshake;
    // the read 200 ns after release must show the reset value
    for (int k = 0; k < 7; k++) begin
      fork
        u_spi.write(REG_CREDIT_LIMIT + 2, 3);
        begin
          @(u_spi.edge48);
          #(0.5 + k * 7.0);
          chip_reset(100.0, 0);
          #200.0;
        end
      join
      reg_expect(REG_CREDIT_LIMIT + 2, CREDIT_MAX, $sformatf("CREDIT_LIMIT[2] after rst_n %0d steps into a write", k));
      wait_first_ack("rst_n after a write");
    end

    // rst_n in the handshake of a read: zero or the right value, then a
    // clean read of another register
    for (int k = 0; k < 7; k++) begin
      fork
        begin
          u_spi.read(REG_ID, value);
          if (value !== 0 && value !== ID_VALUE)
            model.fail($sformatf("read cut by rst_n returned %08h", value));
        end
        begin
          @(u_spi.edge16);
          #(2.0 + k * 7.0);
          chip_reset(100.0, 0);
        end
      join
      reg_expect(REG_SLOT_LENGTH, 32'h40, "SLOT_LENGTH after a read cut by rst_n");
      wait_first_ack("rst_n in a read");
    end

    // rst_n during the header of a read of STATUS: zero or STATUS itself,
    // never another register
    fork
      begin
        u_spi.read(REG_STATUS, value);
        if ((value & ~32'h0000_0108) != 0)
          model.fail($sformatf("read of STATUS cut by rst_n in its header returned %08h", value));
      end
      begin
        #(u_spi.lead_ns + 60.0);
        chip_reset(100.0, 0);
      end
    join
    wait_first_ack("rst_n in a read header");

    // rst_n released at an edge of a read of CHAN_ENABLE: zero or the
    // register's value, never that of an address with bits lost
    foreach (read_edges[i]) begin
      release_in_frame(0, read_edges[i], read_offsets[i], value);
      $display("rst_n released %0.1f ns after edge %0d of a read: CHAN_ENABLE reads %08h", read_offsets[i],
               read_edges[i], value);
      if (value !== 0 && value !== ENABLE_ALL)
        model.fail($sformatf("read of CHAN_ENABLE with rst_n released %0.1f ns after edge %0d returned %08h",
                             read_offsets[i], read_edges[i], value));
      wait_first_ack("rst_n released in a read");
    end

    // rst_n released at an edge of a write of CHAN_ENABLE: the write is
    // lost or lands once, and never reaches CONTROL. host_stop holds the
    // FCT_REQ words back while the written value may disable channels.
    u_host.set_stop(1);
    u_far.timeout_ns = 1.0e6;
    for (int edge_number = 15; edge_number <= 17; edge_number++) begin
      release_in_frame(1, edge_number, 0.0, value);
      reg_read(REG_CHAN_ENABLE, value);
      $display("rst_n released at edge %0d of a write: CHAN_ENABLE reads %08h", edge_number, value);
      if (value !== ENABLE_ALL && value !== (ENABLE_PATTERN & ENABLE_ALL))
        model.fail($sformatf("CHAN_ENABLE reads %08h after a write with rst_n released at edge %0d", value,
                             edge_number));
      reg_expect(REG_CONTROL, 0, $sformatf("CONTROL after a write with rst_n released at edge %0d", edge_number));
      if (edge_number == 16) begin
        reg_expect(REG_ID, ID_VALUE, "ID after a write with rst_n released at edge 16");
        check_status("STATUS after a write with rst_n released at edge 16");
      end
    end
    if (value !== ENABLE_ALL)
      reg_write(REG_CHAN_ENABLE, ENABLE_ALL);
    u_host.set_stop(0);
    u_far.timeout_ns = 2000.0;
    wait_first_ack("rst_n released in a write");

    wait_credits(CREDIT_MAX, "reset_steps end");
    u_far.generate_min_words = 1;
    u_far.generate_max_words = 32;
    u_far.generate_enable = 1;
    #3000;
    u_far.generate_enable = 0;
    wait_quiet("reset_steps");
    check_status("reset_steps");
    check_counters(8'b0011_1111, "reset_steps");
    check_channel(first_chan, 1, 0, 0, 1, "reset_steps");
  endtask

  // ==========================================================================
  // Run: host_stop
  // ==========================================================================
  localparam real STOP_HOLD_NS = 2000.0;

  // rst_n pulses under host_stop: length, and phase of the release after a
  // rising core_clk edge, in ns
  real stop_pulse_lengths [6] = '{100.0, 237.3, 500.0, 100.0, 171.9, 500.0};
  real stop_pulse_phases  [6] = '{0.2, 2.6, 4.6, 5.0, 7.4, 9.2};

  // Host words in order, as {host_side, host_eop, host_chan, host_data}
  bit        watch_host = 1'b0;
  bit [37:0] watched_words [$];
  realtime   watched_times [$];
  int        watched_edges;
  realtime   stop_low_edge = -1.0;
  realtime   last_core_rise;

  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(posedge host_clk)
    if (watch_host && rst_n === 1'b1) begin
      watched_edges++;
      if (host_stop === 1'b0 && stop_low_edge < 0.0)
        stop_low_edge = $realtime;
      if (host_valid === 1'b1) begin
        watched_words.push_back({host_side, host_eop, host_chan, host_data});
        watched_times.push_back($realtime);
      end
    end

  task automatic watch_restart();
    watched_words.delete();
    watched_times.delete();
    watched_edges = 0;
    stop_low_edge = -1.0;
  endtask

  // rst_n has just risen with host_stop high
  task automatic check_stop_held(string where);
    int fewest = 1 + int'($floor((STOP_HOLD_NS - 8.0 * period_ns) / (2.0 * period_ns)));
    #(STOP_HOLD_NS);
    if (watched_words.size() != 0)
      model.fail($sformatf("%s: transfer of %08h chan %0d side %0d at %0.3f ns under host_stop, %0d in all", where,
                           watched_words[0][31:0], watched_words[0][35:32], watched_words[0][37], watched_times[0],
                           watched_words.size()));
    if (watched_edges < fewest)
      model.fail($sformatf("%s: %0d rising host_clk edges in %0.0f ns after rst_n rose, expected at least %0d", where,
                           watched_edges, STOP_HOLD_NS, fewest));
  endtask

  // Exactly the FCT_REQ words of every channel, in round robin from
  // channel 0, and nothing else
  task automatic release_stop(string where);
    int expected_words = CHANNELS * CREDIT_MAX;
    int chan;
    real wait_cycles;

    watch_restart();
    u_host.set_stop(0);
    wait_credits(CREDIT_MAX, where);
    #500;
    $display("%s: %0d host words after host_stop fell, %0d expected", where, watched_words.size(), expected_words);
    if (watched_words.size() != expected_words)
      model.fail($sformatf("%s: %0d host words after host_stop fell, expected %0d FCT_REQ words", where,
                           watched_words.size(), expected_words));
    foreach (watched_words[i]) begin
      chan = i % CHANNELS;
      if (watched_words[i] !== {1'b1, 1'b0, 4'(chan), 4'(SB_FCT_REQ), 28'h0}) begin
        model.fail($sformatf("%s: host word %0d is %08h chan %0d eop %0d side %0d, expected FCT_REQ of channel %0d",
                             where, i, watched_words[i][31:0], watched_words[i][35:32], watched_words[i][36],
                             watched_words[i][37], chan));
        break;
      end
    end

    // The requests were waiting, so the first word leaves within 4 host
    // cycles of the first host_clk edge that sees host_stop low
    if (watched_times.size() > 0) begin
      wait_cycles = (watched_times[0] - stop_low_edge) / (2.0 * period_ns);
      if (stop_low_edge < 0.0 || wait_cycles > 4.01)
        model.fail($sformatf("%s: first FCT_REQ %0.1f host cycles after host_stop was seen low", where, wait_cycles));
    end
    model.check_quiet(where);
  endtask

  task automatic stop_pulse(real length_ns, real phase_ns);
    string where = $sformatf("rst_n of %0.1f ns", length_ns);
    real fall_ns = phase_ns - (length_ns - period_ns * $floor(length_ns / period_ns));

    if (fall_ns < 0.0)
      fall_ns += period_ns;
    u_host.set_stop(1);
    #200;
    @(posedge core_clk);
    #(fall_ns);
    rst_n = 1'b0;
    model.reset();
    u_far.reset_link();
    watch_restart();
    #(length_ns);
    rst_n = 1'b1;
    where = $sformatf("%s released %0.2f ns after a rising core_clk edge", where, $realtime - last_core_rise);
    check_stop_held(where);
    release_stop(where);
  endtask

  task automatic reset_under_stop();
    // Power-up with host_stop high, and rst_n released 100 ns after both
    // clocks run
    watch_restart();
    watch_host = 1;
    fork
      begin
        #20;
        u_host.armed = 1;
      end
    join_none
    fork
      @(posedge core_clk);
      @(posedge lane_clk);
    join
    if (host_stop !== 1'b1)
      model.fail("host_stop is not high at power-up");
    #100.0;
    rst_n = 1'b1;
    check_stop_held("power-up");
    release_stop("power-up");

    // Further pulses while host_stop holds the bus
    foreach (stop_pulse_lengths[i])
      stop_pulse(stop_pulse_lengths[i], stop_pulse_phases[i]);

    check_status("reset under host_stop");
    check_channel(0, 1, 0, 0, 0, "reset under host_stop");
    check_channel(CHANNELS - 1, 1, 0, 0, 0, "reset under host_stop");
    watch_host = 0;
  endtask

  // The traffic starts from the last reset of the case, which has left
  // every token in, so the run has no bring-up of its own
  task automatic test_host_stop();
    reset_under_stop();
    u_far.timeout_ns = 4000.0;
    u_far.generate_min_words = 1;
    u_far.generate_max_words = FRAME_MAX;
    u_far.generate_bcast_every = 5;
    u_far.generate_fct_every = 7;
    u_far.generate_enable = 1;
    #2000;

    // Stop raised at eight phases of the host cycle, at random points of
    // the word stream
    for (int i = 0; i < 32; i++) begin
      // Short frames in the second half, so that every channel passes
      // through all its boundary queue entries with varied end pointers
      if (i == 16) begin
        u_far.generate_max_words = 16;
        u_far.generate_bcast_every = 20;
      end
      @(posedge host_clk);
      #((i % 8) * period_ns / 4.0 + 0.3);
      u_host.set_stop(1);
      #(random_range(50, 1600));
      u_host.set_stop(0);
      #(random_range(100, 900));
    end
    u_far.generate_enable = 0;
    wait_quiet("host_stop");
    $display("stops %0d, worst words after stop %0d, worst resume %0d host cycles", u_host.stop_events,
             u_host.worst_after_stop, u_host.worst_resume);
    check_status("host_stop");
    check_counters(8'b1100_0000, "host_stop");
    check_channel(0, 1, 1, 0, 0, "host_stop");
    check_channel(5, 1, 1, 0, 0, "host_stop");

    // Reads have no side effects
    for (int pass = 0; pass < 2; pass++)
      for (int c = 0; c < CHANNELS; c++)
        check_channel(c, 0, 0, 0, 1, "host_stop");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic test_registers();
    bit [31:0] value;
    int low;
    int high;
    int top;
    int total;

    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "registers start");
    top = CHANNELS - 1;

    // Reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 0, "CONTROL reset value");
    check_status("STATUS reset value");
    reg_expect(REG_CHAN_ENABLE, ENABLE_ALL, "CHAN_ENABLE reset value");
    reg_expect(REG_SLOT_LENGTH, 64, "SLOT_LENGTH reset value");
    reg_expect(REG_WINDOW_LENGTH, 1024, "WINDOW_LENGTH reset value");
    reg_expect(REG_CREDIT_LIMIT + 0, CREDIT_MAX, "CREDIT_LIMIT[0] reset value");
    reg_expect(REG_CREDIT_LIMIT + 12'(top), CREDIT_MAX, "CREDIT_LIMIT of the last channel, reset value");
    reg_expect(REG_CHAN_SCHED + 2, 0, "CHAN_SCHED[2] reset value");
    reg_expect(REG_SLOT_TABLE + 63, 0, "SLOT_TABLE[63] reset value");
    check_channel(6, 1, 0, 0, 0, "CHAN_STATUS reset value");
    check_channel(top, 1, 1, 1, 1, "last channel, reset values");

    // Every channel is granted its tokens once after rst_n, and no more
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      total += model.fct_seen[c];
    $display("FCT_REQ words after rst_n: %0d for %0d channels", total, CHANNELS);
    if (total != CHANNELS * CREDIT_MAX)
      model.fail($sformatf("%0d FCT_REQ words after rst_n, expected %0d", total, CHANNELS * CREDIT_MAX));

    // Unmapped addresses read 0
    reg_expect(12'h006, 0, "unmapped 006");
    reg_expect(12'h0C0, 0, "unmapped 0C0");
    reg_expect(12'hFFF, 0, "unmapped FFF");

    // The last channel's registers are mapped. No token comes back while
    // its limit is 3, so the channel is held to its full limit afterwards.
    reg_write(REG_CREDIT_LIMIT + 12'(top), 3);
    reg_expect(REG_CREDIT_LIMIT + 12'(top), 3, "CREDIT_LIMIT of the last channel written");
    reg_write(REG_CREDIT_LIMIT + 12'(top), CREDIT_MAX);
    model.limit_lowered[top] = 0;
    reg_write(REG_CHAN_SCHED + 12'(top), 32'hFFFF_FFFF);
    reg_expect(REG_CHAN_SCHED + 12'(top), 32'h03FF_0003, "CHAN_SCHED of the last channel written");
    reg_write(REG_CHAN_SCHED + 12'(top), 0);

    // Per-channel addresses above the last channel are unmapped in every
    // block. The values written are ones that a mapped register would
    // keep, so that a write landing on a lower channel shows later.
    for (int n = CHANNELS; n < CHANNEL_CODES; n++) begin
      reg_write(REG_CREDIT_LIMIT + 12'(n), 5);
      reg_write(REG_CHAN_SCHED + 12'(n), 32'h0005_0002);
    end
    for (int block = 1; block <= 6; block++)
      for (int n = CHANNELS; n < CHANNEL_CODES; n++)
        reg_expect(12'(CHANNEL_CODES * block + n), 0, $sformatf("unmapped channel %0d of block %03h", n,
                                                                CHANNEL_CODES * block));

    // Read and write, with unlisted bits reading 0
    reg_write(REG_CONTROL, 32'hFFFF_FFFD);
    model.lane_reset();
    reg_expect(REG_CONTROL, 32'hD, "CONTROL written");
    check_status("STATUS in lane reset", 0);
    reg_write(REG_CONTROL, 0);
    reg_write(REG_CHAN_ENABLE, 32'hFFFF_FF5A);
    reg_expect(REG_CHAN_ENABLE, 32'hFFFF_FF5A & ENABLE_ALL, "CHAN_ENABLE written");
    reg_write(REG_CHAN_ENABLE, ENABLE_ALL);
    reg_write(REG_SLOT_LENGTH, 32'hABCD_1234);
    reg_expect(REG_SLOT_LENGTH, 32'h1234, "SLOT_LENGTH written");
    reg_write(REG_WINDOW_LENGTH, 32'h5555_AAAA);
    reg_expect(REG_WINDOW_LENGTH, 32'hAAAA, "WINDOW_LENGTH written");
    reg_write(REG_CHAN_SCHED + 5, 32'hFFFF_FFFF);
    reg_expect(REG_CHAN_SCHED + 5, 32'h03FF_0003, "CHAN_SCHED[5] written");
    reg_write(REG_SLOT_TABLE + 33, 32'hFFFF_FFFF);
    reg_expect(REG_SLOT_TABLE + 33, 32'h1F, "SLOT_TABLE[33] written");

    // Credit limit: writes outside 1..16 are ignored
    reg_write(REG_CREDIT_LIMIT + 3, 1);
    reg_expect(REG_CREDIT_LIMIT + 3, 1, "CREDIT_LIMIT[3] written 1");
    reg_write(REG_CREDIT_LIMIT + 3, 0);
    reg_write(REG_CREDIT_LIMIT + 3, 17);
    reg_write(REG_CREDIT_LIMIT + 3, 31);
    reg_expect(REG_CREDIT_LIMIT + 3, 1, "CREDIT_LIMIT[3] after writes of 0, 17 and 31");

    // The whole value is judged: a legal field with any higher bit set is
    // outside 1 to 16
    for (int b = 5; b < 32; b++)
      reg_write(REG_CREDIT_LIMIT + 3, (32'h1 << b) | 32'h5);
    reg_expect(REG_CREDIT_LIMIT + 3, 1, "CREDIT_LIMIT[3] after writes with one high bit set");
    reg_write(REG_CREDIT_LIMIT + 3, CREDIT_MAX);

    // Read-only and unmapped writes change nothing; their values are ones
    // that a credit limit or slot entry would take, so that a write that
    // lands elsewhere shows
    reg_write(REG_ID, 5);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    for (int c = 0; c < CHANNELS; c++)
      reg_write(REG_CHAN_STATUS + 12'(c), 5);
    reg_write(REG_CREDIT_LIMIT + CHANNELS, 5);
    reg_expect(REG_CREDIT_LIMIT + 0, CREDIT_MAX, "CREDIT_LIMIT[0] after a write above the last channel");
    reg_write(12'h0C0, 32'h13);
    check_channel(1, 1, 0, 0, 0, "CHAN_STATUS after a write");

    // A frame on every channel: each token must come back as an FCT_REQ
    for (int c = 0; c < CHANNELS; c++)
      u_far.push_frame(c, c + 1, 1);
    wait_quiet("a frame on every channel");

    // Events for every counter
    u_far.timeout_ns = 2000.0;
    u_far.push_frame(1, 3, 1);
    u_far.push_frame(4, 3, 1, FAULT_CRC);
    u_far.push_fct(6);
    u_far.push_fct(2, FAULT_CRC);
    u_far.push_bcast(8'h11);
    u_far.push_frame(CHANNELS + 1, 2, 1);
    settle("counter events");

    // The two highest channels take data frames and FCTs, and the channel
    // just above them and the broadcast code are refused
    u_far.push_frame(top - 1, 4, 1);
    u_far.push_frame(top, 3, 0);
    u_far.push_frame(top, 2, 1, FAULT_CRC);
    u_far.push_fct(top);
    u_far.push_fct(top - 1);
    u_far.push_frame(CHANNELS, 2, 1);
    u_far.push_fct(CHANNELS);
    u_far.push_frame(BCAST_CHANNEL, 2, 1);
    settle("highest channels");
    u_far.push_frame(2, 2, 0, FAULT_DROP);
    u_far.push_frame(2, 2, 0);
    settle("counter events");
    u_far.drop_acks = 1;
    u_far.push_frame(3, 1, 0);
    settle("counter events");
    u_far.push_raw(data_word(32'h0BAD_F00D));
    settle("counter events");

    // NACK outstanding shows in STATUS until the replay
    u_far.ignore_nacks = 1;
    u_far.timeout_ns = 1.0e6;
    u_far.push_frame(0, 1, 1, FAULT_CRC);
    settle_sent("NACK outstanding");
    #500;
    check_status("STATUS with a NACK outstanding");
    u_far.ignore_nacks = 0;
    u_far.timeout_ns = 2000.0;
    settle("NACK outstanding");
    // Reads have no side effects: the counters read the same twice
    check_counters(8'hFF, "counters before clearing");
    for (int pass = 0; pass < 2; pass++) begin
      check_counters(8'b0001_0001, "counters read again");
      check_channel(1, 0, 1, 0, 0, "counters before clearing");
      check_channel(4, 0, 0, 1, 0, "counters before clearing");
      check_channel(6, 0, 0, 0, 1, "counters before clearing");
    end
    check_channel(top - 1, 1, 1, 1, 1, "next to last channel");
    check_channel(top, 1, 1, 1, 1, "last channel");

    // Clear on write, any value
    for (int i = 0; i < 8; i++)
      reg_write(REG_CRC16_ERRORS + 12'(i), 32'(random_range(1, CREDIT_MAX)));
    reg_write(REG_FRAMES_GOOD + 1, 32'h0000_0005);
    reg_write(REG_FRAMES_BAD + 4, 32'h0000_0013);
    reg_write(REG_FAR_CREDITS + 6, 32'h0000_0001);
    reg_write(REG_FRAMES_GOOD + 12'(top), 32'h0000_0003);
    reg_write(REG_FRAMES_BAD + 12'(top), 32'h0000_0003);
    reg_write(REG_FAR_CREDITS + 12'(top), 32'h0000_0003);
    check_counters(8'hFF, "counters after clearing");
    check_channel(top, 0, 1, 1, 1, "last channel after clearing");
    check_channel(1, 0, 1, 0, 0, "counters after clearing");
    check_channel(4, 0, 0, 1, 0, "counters after clearing");
    check_channel(6, 0, 0, 0, 1, "counters after clearing");

    // Clear while data words outside frames count every lane word; the
    // landing cycle of a write is not visible at the pins, so the count is
    // checked against the words sent from 150 ns before edge 48 and from
    // 250 ns after it
    for (int i = 0; i < 1; i++) begin
      for (int j = 0; j < 300; j++)
        u_far.push_raw(data_word(32'(j)));
      #(500.0 + 3.3 * i);
      fork
        u_spi.write(REG_PROTOCOL, 0);
        begin
          @(u_spi.edge16);
          #(1600.0 - 150.0);
          high = model.counter[CNT_PROTOCOL];
          #400.0;
          low = model.counter[CNT_PROTOCOL];
        end
      join
      settle("clear with events");
      reg_read(REG_PROTOCOL, value);
      low = model.counter[CNT_PROTOCOL] - low;
      high = model.counter[CNT_PROTOCOL] - high;
      if (value < low || value > high)
        model.fail($sformatf("PROTOCOL_ERRORS cleared in a stream of events reads %0d, expected %0d to %0d", value,
                             low, high));
      model.counter[CNT_PROTOCOL] = value;
    end
    model.counter[CNT_PROTOCOL] = 0;
    reg_write(REG_PROTOCOL, 32'h13);
    check_counters(8'b0010_0000, "PROTOCOL_ERRORS cleared");

    // Entries never written are still 0 after all the writes above
    reg_expect(REG_SLOT_TABLE + 0, 0, "SLOT_TABLE[0] at the end");
    reg_expect(REG_SLOT_TABLE + 32, 0, "SLOT_TABLE[32] at the end");
    reg_expect(REG_SLOT_TABLE + 60, 0, "SLOT_TABLE[60] at the end");
    for (int c = 0; c < CHANNELS; c++)
      reg_expect(REG_CHAN_SCHED + 12'(c), (c == 5) ? 32'h03FF_0003 : 0,
                 $sformatf("CHAN_SCHED[%0d] at the end", c));
    reg_expect(REG_CREDIT_LIMIT + 5, CREDIT_MAX, "CREDIT_LIMIT[5] at the end");
    wait_quiet("registers");
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================
  task automatic test_bist();
    bit [31:0] value;
    realtime start;
    real busy_cycles;
    int fct_before [CHANNELS];

    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "bist start");
    u_far.timeout_ns = 1.0e6;

    // Start refused while data is buffered
    u_host.set_stop(1);
    u_far.push_frame(0, 10, 1);
    u_far.push_frame(4, 5, 0);
    settle_sent("data for a refused start");
    reg_write(REG_CONTROL, CTRL_LANE_RESET);
    model.lane_reset();
    u_far.feed_mode = u_far.DROP;
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_START);
    check_status("refused start", 0, 3'b100);
    reg_expect(REG_CONTROL, CTRL_LANE_RESET, "CONTROL after a refused start");
    u_far.timeout_ns = 3000.0;
    u_host.set_stop(0);
    wait_drained("data after a refused start");

    // Start refused with a frame open that holds no word yet: LANE_RESET
    // and BIST_START come in the same write
    lane_reset_clear();
    u_far.paused = 1;
    settle("frame open at a start");
    u_far.push_raw(control_word(K_SDF, 8'h03, 8'h00, 8'h00));
    #300;
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_START);
    model.lane_reset();
    u_far.feed_mode = u_far.DROP;
    check_status("start with a frame open", 0, 3'b100);

    // Fail path: every comparator must fire; rst_n then ends the march
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_START | CTRL_BIST_CHECK);
    #14000;
    check_status("march with inverted expectation", 0, 3'b001, FAIL_ALL);
    chip_reset(100.0, 1);
    wait_first_ack("rst_n during the march");
    wait_credits(CREDIT_MAX, "after rst_n during the march");
    check_status("after rst_n during the march");

    // Traffic before the passing march
    u_far.push_frame(1, 12, 1);
    u_far.push_frame(2, 40, 0);
    u_far.push_bcast(8'h77);
    settle("traffic before the march");
    wait_drained("traffic before the march");
    #500;

    // Full march
    lane_reset_set();
    for (int c = 0; c < CHANNELS; c++)
      fct_before[c] = model.fct_seen[c];
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_START);
    start = u_spi.edge48_time;
    $display("FIGURE window_from_ns %0.0f", start + 200.0);
    $display("FIGURE window_to_ns %0.0f", start + (MARCH_OPS - 40) * period_ns);
    reg_write(REG_CONTROL, CTRL_SLOT_ENABLE);
    reg_expect(REG_CONTROL, CTRL_LANE_RESET | CTRL_SLOT_ENABLE, "CONTROL written during the march");
    u_far.push_raw(fct_word(8'h01, model.expected));

    // Busy 40 cycles before the march can end, done in the next read, whose
    // request reaches the core about 330 cycles later
    #(start + (MARCH_OPS - 40) * period_ns - 800.0 - $realtime);
    busy_cycles = ($realtime - start) / period_ns;
    reg_read(REG_STATUS, value);
    if (value[ST_BIST_BUSY] !== 1'b1 || value[ST_BIST_DONE] !== 1'b0)
      model.fail($sformatf("STATUS reads %08h 40 cycles before the march can end", value));
    $display("march of %0d SRAMs: busy in the read sent %0.0f cycles after the start, done in the one sent %0.0f",
             CHANNELS, busy_cycles, ($realtime - start) / period_ns);
    check_status("after the march", 0, 3'b010);
    reg_expect(REG_CONTROL, CTRL_LANE_RESET | CTRL_SLOT_ENABLE, "CONTROL after the march");

    // Channels empty, credits kept, and no new tokens
    for (int c = 0; c < CHANNELS; c += CHANNELS - 1)
      check_channel(c, 1, 0, 0, 0, "after the march");
    for (int c = 0; c < CHANNELS; c++)
      if (model.fct_seen[c] != fct_before[c])
        model.fail($sformatf("channel %0d got %0d new FCT_REQ over the march", c, model.fct_seen[c] - fct_before[c]));

    // Traffic afterwards, queued behind host_stop: three frames in every
    // channel, so that the cleared boundary queues pop head entries with
    // more entries behind them
    lane_reset_clear();
    u_host.set_stop(1);
    u_far.timeout_ns = 1.0e6;
    #300;
    for (int frame = 0; frame < 3; frame++)
      for (int c = 0; c < CHANNELS; c++)
        u_far.push_frame(c, random_range(1, 16), (c + frame) % 2);
    u_far.push_bcast(8'h78);
    settle_sent("frames queued after the march");
    u_host.set_stop(0);
    wait_drained("frames queued behind host_stop after the march", 10000.0);
    u_far.timeout_ns = 3000.0;
    wait_quiet("bist");
    check_status("bist", 1, 3'b010);
    check_counters(8'b1000_0000, "bist");
    check_channel(2, 1, 1, 0, 0, "bist");
  endtask

  // ==========================================================================
  // Run: hazards
  // ==========================================================================
  // Lane words 10 ns apart reach the core in consecutive cycles, which the
  // 20 ns words of the specified lane rate never do. Only the hazards run
  // uses this period, and only for the few words of a pair of items.
  localparam real LANE_FAST_NS = 5.0;

  // Core cycles from the lane edge that samples an EOF to its commit, plus
  // those from a token return to its FCT_REQ at the host pins. The value
  // puts the change of outcome of the M7 sweep in its middle on the RTL.
  localparam int  RACE_CYCLES = 11;
  localparam int  RACE_SPAN = 4;

  // Under host_stop a long frame of channel 0 holds the drain, and one-word
  // frames of another channel queue behind it
  task automatic hold_drain(int chan, int frames, string where);
    u_host.set_stop(1);
    #300;
    u_far.push_frame(0, FRAME_MAX, 0);
    for (int i = 0; i < frames; i++)
      u_far.push_frame(chan, 1, 1);
    settle_sent(where);
  endtask

  // Time from the release of host_stop to the first FCT_REQ of the channel,
  // which follows the drain's read of that channel's first frame
  task automatic release_timed(int chan, output real delay_ns);
    int seen = model.fct_seen[chan];
    realtime start;
    u_host.set_stop(0);
    start = $realtime;
    while (model.fct_seen[chan] == seen && $realtime - start < 5000.0)
      #0.5;
    delay_ns = $realtime - start;
    if (model.fct_seen[chan] == seen)
      model.fail($sformatf("no FCT_REQ for channel %0d within 5 us of the release", chan));
  endtask

  task automatic send_pair(item_t first, item_t second, bit two, bit fast);
    if (fast)
      lane_period_ns = LANE_FAST_NS;
    u_far.push(first);
    if (two)
      u_far.push(second);
    while (!u_far.all_sent())
      #5;
    #30;
    lane_period_ns = 10.0;
  endtask

  // Releases host_stop and sends a pair of items so that the first reaches
  // the commit stage about offset core cycles after the drain's read that
  // release_timed measured. eof_ns is the time from the word boundary of
  // the push to the lane edge that samples the first item's EOF.
  task automatic race(real delay_ns, int offset, real eof_ns, bit fast, item_t first, item_t second, bit two);
    real base_ns = eof_ns + RACE_CYCLES * period_ns - delay_ns;
    int words = int'($ceil((RACE_SPAN * period_ns + 1.0 - base_ns) / 20.0));
    @(u_far.word_started);
    fork
      begin
        #(20.0 * words + base_ns - offset * period_ns);
        u_host.set_stop(0);
      end
      begin
        repeat (words) @(u_far.word_started);
        send_pair(first, second, two, fast);
      end
    join
  endtask

  // M1: a NACK_REQ held back by host_stop is withdrawn when the resent
  // frame advances E
  task automatic nack_withdrawn();
    item_t item;
    int nacks;
    bit [7:0] seq;
    u_host.set_stop(1);
    #300;
    seq = u_far.next_seq;
    item = u_far.frame_item(5, 6, 1);
    item.fault = FAULT_CRC;
    u_far.push(item);
    item.fault = FAULT_NONE;
    item.force_seq = 1;
    item.seq = seq;
    item.no_credit = 1;
    u_far.push(item);
    settle_sent("bad frame and its good copy");
    check_status("bad frame and its good copy");
    nacks = model.sideband_seen[SB_NACK_REQ];
    u_host.set_stop(0);
    settle("bad frame and its good copy");
    wait_drained("bad frame and its good copy");
    if (model.sideband_seen[SB_NACK_REQ] != nacks)
      model.fail($sformatf("NACK_REQ %0d arrived after E had moved past it", seq));
  endtask

  // M2: a broadcast dropped in sequence clears the NACK-outstanding flag
  task automatic flag_after_drop();
    item_t item;
    int nacks;
    bit [7:0] seq;
    u_host.set_stop(1);
    #300;
    u_far.push_frame(0, FRAME_MAX, 0);
    for (int i = 0; i < BCAST_DEPTH; i++)
      u_far.push_bcast(8'(8'h50 + i));
    settle_sent("broadcast buffer filled");
    model.bcast_slack = 0;

    // The cut broadcast's number is never used, so it repeats E
    item = u_far.bcast_item(8'h5E, 2);
    item.fault = FAULT_LOSE_EOF;
    item.force_seq = 1;
    item.seq = u_far.next_seq;
    u_far.push(item);
    seq = u_far.next_seq;
    u_far.push_bcast(8'h5F);
    u_far.push_frame(1, 4, 0, FAULT_CRC);
    settle_sent("dropped broadcast and a bad frame");
    check_status("dropped broadcast and a bad frame");
    model.bcast_slack = 3;
    nacks = model.sideband_seen[SB_NACK_REQ];
    u_host.set_stop(0);
    settle("dropped broadcast and a bad frame");
    wait_drained("dropped broadcast and a bad frame");
    if (model.sideband_seen[SB_NACK_REQ] == nacks)
      model.fail($sformatf("no NACK_REQ %0d for the bad frame after the dropped broadcast", 8'(seq + 1)));
  endtask

  // M5: a frame refused for its channel, then an FCT repeating its number
  // in the next lane word
  task automatic refused_then_fct();
    item_t frame;
    item_t fct;
    int chan;
    for (int i = 0; i < 6; i++) begin
      chan = (i < 4) ? 12 : 6;
      if (i == 4)
        reg_write(REG_CHAN_ENABLE, ENABLE_ALL & ~32'h40);
      frame = u_far.frame_item(chan, 1 + i % 3, i % 2);
      fct = u_far.new_item(ITEM_FCT, i);
      fct.force_seq = 1;
      fct.seq = u_far.next_seq;
      @(u_far.word_started);
      send_pair(frame, fct, 1, 1);
      settle("refused frame and an FCT of its number");
    end
    reg_write(REG_CHAN_ENABLE, ENABLE_ALL);
    wait_quiet("refused frame and an FCT of its number");
  endtask

  // M6: channel 7's boundary queue full, a frame in sequence refused for
  // space, then an FCT of the same number in the next lane word
  task automatic queue_full_then_fct();
    item_t frame;
    item_t fct;
    hold_drain(7, QUEUE_DEPTH, "boundary queue of channel 7 filled");
    model.queue_slack = 0;
    for (int i = 0; i < 4; i++) begin
      frame = u_far.frame_item(7, 1 + i % 2, 1);
      frame.force_seq = 1;
      frame.seq = u_far.next_seq;
      frame.no_credit = 1;
      fct = u_far.new_item(ITEM_FCT, 3);
      repeat (i + 1) @(u_far.word_started);
      send_pair(frame, fct, 1, 1);
      settle_sent("space refusal and an FCT of its number");
    end

    // A replay after the release could hide a wrong verdict, so E is read
    // while host_stop still holds every request
    check_status("space refusal and an FCT of its number");
    model.queue_slack = 8;
    u_host.set_stop(0);
    wait_quiet("space refusal and an FCT of its number");
  endtask

  // M7: the drain pops channel 7's first entry around the cycle in which a
  // frame for the full queue commits. The pins cannot time the pop, so the
  // outcome is read back from FRAMES_GOOD[7] and both verdicts are judged
  // against it.
  task automatic pop_at_commit();
    item_t frame;
    item_t fct;
    real delay_ns;
    bit [31:0] value;
    string outcomes;
    bit accepted_seen;
    bit refused_seen;

    hold_drain(7, QUEUE_DEPTH, "drain timing of channel 7");
    release_timed(7, delay_ns);
    wait_quiet("drain timing of channel 7");
    $display("pop at commit: FCT_REQ of channel 7 %0.1f ns after the release", delay_ns);

    for (int offset = -RACE_SPAN; offset <= RACE_SPAN; offset++) begin
      hold_drain(7, QUEUE_DEPTH, "pop at commit");
      frame = u_far.frame_item(7, 1, 1);
      frame.force_seq = 1;
      frame.seq = u_far.next_seq;
      frame.no_credit = 1;
      fct = u_far.new_item(ITEM_FCT, 4);
      u_far.feed_mode = u_far.HOLD;
      model.defer = 1;
      race(delay_ns, offset, 38.0, 1, frame, fct, 1);
      #2500;
      reg_read(REG_FRAMES_GOOD + 7, value);
      if (value == 16'(model.frames_good[7] + 1)) begin
        model.queue_full_forced = 0;
        accepted_seen = 1;
        outcomes = {outcomes, "A"};
      end else begin
        model.queue_full_forced = 1;
        refused_seen = 1;
        outcomes = {outcomes, "R"};
      end
      u_far.feed_mode = u_far.FEED;
      u_far.release_held(1000);
      model.queue_full_forced = -1;
      model.resolve_deferred();
      wait_quiet("pop at commit");
    end
    $display("pop at commit: frame accepted (A) or refused (R) at offsets %0d to %0d: %s", -RACE_SPAN, RACE_SPAN,
             outcomes);
    if (!accepted_seen || !refused_seen)
      model.fail("bench: the sweep of the pop at commit did not cross the pop");
  endtask

  // M8: channel 3 disabled, a frame for it refused by rule 2b around the
  // cycle in which the drain reads the last word of the channel's earlier
  // frame; two token returns in one cycle
  task automatic two_returns();
    item_t frame;
    real delay_ns;

    hold_drain(3, 1, "drain timing of channel 3");
    release_timed(3, delay_ns);
    wait_quiet("drain timing of channel 3");
    $display("two returns: FCT_REQ of channel 3 %0.1f ns after the release", delay_ns);

    for (int offset = -RACE_SPAN; offset <= RACE_SPAN; offset++) begin
      hold_drain(3, 1, "two returns");
      reg_write(REG_CHAN_ENABLE, ENABLE_ALL & ~32'h08);
      frame = u_far.frame_item(3, 1, offset % 2);
      race(delay_ns, offset, 78.0, 0, frame, frame, 0);
      wait_drained("two returns");
      settle("two returns");
      check_channel(3, 1, 0, 0, 0, "two returns");
      reg_write(REG_CHAN_ENABLE, ENABLE_ALL);
      wait_quiet("two returns");
    end
  endtask

  // R4: BIST starts refused without LANE_RESET and with a word in the
  // output FIFO; a start accepted with sideband words pending
  task automatic bist_starts();
    bit [31:0] value;

    reg_write(REG_CONTROL, CTRL_BIST_START);
    check_status("start without LANE_RESET", 1, 3'b100);
    reg_expect(REG_CONTROL, 0, "CONTROL after a start without LANE_RESET");

    // The drain reads the one word ahead, so the channel is empty while
    // the word waits behind host_stop
    u_host.set_stop(1);
    #300;
    u_far.push_frame(1, 1, 1);
    settle_sent("word in the output FIFO");
    u_far.paused = 1;
    reg_write(REG_CONTROL, CTRL_LANE_RESET);
    model.lane_reset();
    u_far.feed_mode = u_far.DROP;
    reg_read(REG_CHAN_STATUS + 1, value);
    if (value[10:0] != 0 || value[20:16] != 0)
      model.fail($sformatf("bench: channel 1 not empty with its word read ahead, CHAN_STATUS reads %08h", value));
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_START);
    check_status("start with a word in the output FIFO", 0, 3'b100);
    u_host.set_stop(0);
    wait_drained("start with a word in the output FIFO");
    lane_reset_clear();
    settle("start with a word in the output FIFO");

    // Sideband words pending do not hold the start back
    u_host.set_stop(1);
    #300;
    u_far.push_fct(2);
    u_far.push_fct(6);
    settle_sent("start with sideband words pending");
    u_far.paused = 1;
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_START);
    model.lane_reset();
    u_far.feed_mode = u_far.DROP;
    check_status("start with sideband words pending", 0, 3'b001);
    u_host.set_stop(0);
    #2000;
    if (model.sideband_pending())
      model.fail("sideband words pending at the start did not leave during the march");
    check_status("march with sideband words sent", 0, 3'b001);
    chip_reset(100.0, 1);
    wait_first_ack("rst_n during the march");
    wait_credits(CREDIT_MAX, "after rst_n during the march");
  endtask

  // Every SRAM is still compared in the last march element: BIST_CHECK
  // lands after cycle 9,216, where element 6 starts, and each fail bit
  // must be set at the end
  task automatic march_end();
    realtime start;

    lane_reset_set();
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_START);
    start = u_spi.edge48_time;
    #(start + 8700 * period_ns - $realtime);
    check_status("march before its last element", 0, 3'b001);
    #(start + 9350 * period_ns - $realtime);
    reg_write(REG_CONTROL, CTRL_LANE_RESET | CTRL_BIST_CHECK);
    if (u_spi.edge48_time < start + 9216 * period_ns)
      model.fail("bench: BIST_CHECK written before the last march element");
    #(start + 10300 * period_ns - $realtime);
    check_status("BIST_CHECK set in the last march element", 0, 3'b010, FAIL_ALL);
    lane_reset_clear();
    wait_quiet("march with BIST_CHECK in its last element");
    check_status("after the march", 1, 3'b010, FAIL_ALL);
  endtask

  task automatic test_hazards();
    bring_up(1, 200.0);
    reg_write(REG_CREDIT_LIMIT + 3, 2);
    u_host.set_stop(0);
    wait_quiet("hazards start");
    u_far.timeout_ns = 1.0e6;

    nack_withdrawn();
    flag_after_drop();
    refused_then_fct();
    queue_full_then_fct();
    pop_at_commit();
    two_returns();
    wait_quiet("hazards");
    check_status("hazards");
    check_counters(8'hFF, "hazards");
    check_channel(3, 1, 0, 1, 1, "hazards");
    check_channel(4, 0, 0, 0, 1, "hazards");
    check_channel(5, 0, 1, 1, 0, "hazards");
    check_channel(6, 0, 0, 1, 0, "hazards");
    check_channel(7, 1, 1, 1, 0, "hazards");

    bist_starts();
    wait_quiet("hazards after rst_n");
    march_end();
  endtask

  // ==========================================================================
  // Run: slots
  // ==========================================================================
  // Neighbouring entries get different values, so that an entry written or
  // read in place of its neighbour shows, and no entry is written 0
  function automatic bit [31:0] slot_pattern(int index);
    return (^6'(index)) ? 32'h15 : 32'h0A;
  endfunction

  task automatic test_slots();
    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "slots start");

    // Every entry written and read back, then cleared by rst_n
    for (int i = 0; i < 64; i++)
      reg_write(REG_SLOT_TABLE + 12'(i), slot_pattern(i) | (32'hFFFF_FFE0 & random32()));
    for (int i = 0; i < 64; i++)
      reg_expect(REG_SLOT_TABLE + 12'(i), slot_pattern(i), $sformatf("SLOT_TABLE[%0d] written", i));
    chip_reset(100.0, 1);
    wait_first_ack("rst_n after the slot table");
    for (int i = 0; i < 64; i++)
      reg_expect(REG_SLOT_TABLE + 12'(i), 0, $sformatf("SLOT_TABLE[%0d] after rst_n", i));

    wait_credits(CREDIT_MAX, "slots end");
    wait_quiet("slots");
    check_status("slots");
  endtask

  // ==========================================================================
  // Run: queues
  // ==========================================================================
  int lap_entry [CHANNELS];

  // Frames that move the channel's write pointer on by the given words,
  // modulo 128. A first frame of first_min words or more holds the drain
  // while the other frames queue.
  function automatic int push_span(int chan, int words, int first_min, bit eop);
    int count;
    int size;
    if (first_min > 0 && words < first_min)
      words += 128;
    count = (words + FRAME_MAX - 1) / FRAME_MAX;
    for (int i = 0; i < count; i++) begin
      size = words / (count - i);
      u_far.push_frame(chan, size, eop);
      words -= size;
      lap_entry[chan]++;
    end
    return count;
  endfunction

  function automatic void push_empty(int chan, int count);
    for (int i = 0; i < count; i++) begin
      u_far.push_frame(chan, 0, random32() % 2);
      lap_entry[chan]++;
    end
  endfunction

  task automatic lap_start(string where);
    wait_quiet(where);
    u_host.set_stop(1);
    #200;
    for (int c = 0; c < CHANNELS; c++)
      lap_entry[c] = model.committed_frames[c];
  endtask

  // No more than SEQUENCE_WINDOW items may wait for their ACK_REQ. A lap
  // that holds more, as with ten channels, releases host_stop once the far
  // end is full, and the rest of the lap follows while the bus drains.
  task automatic lap_end(string where);
    realtime start = $realtime;
    bit blocked;
    while (!u_far.all_sent() && !(u_far.pending.size() > 0 && u_far.retry.size() >= u_far.retry_depth)) begin
      #50;
      if ($realtime - start > 40000.0) begin
        model.fail($sformatf("%s: far end did not send its items", where));
        break;
      end
    end
    #600;
    blocked = !u_far.all_sent();
    u_host.set_stop(0);
    if (blocked)
      settle(where, 40000.0);
    wait_drained(where);
  endtask

  task automatic test_queues();
    int pointer;
    int target;
    int count;

    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "queues start");

    // Each lap queues up to 16 frames per channel behind host_stop, so the
    // far end holds every item until the bus runs again
    u_far.timeout_ns = 1.0e6;
    u_far.retry_depth = SEQUENCE_WINDOW;

    // Boundary entries hold the low seven bits of the frame end pointer.
    // Lap 1 leaves 40 (channel 0) or 63 in them, lap 2 the complement, so
    // every entry bit is seen at 0 and at 1. Laps 3 and 4 queue one-word
    // frames, with the EOP flag of each entry inverted in lap 4. Channel 0
    // opens each lap with a frame of 16 words or more, which holds the
    // drain. Laps 1 and 3 queue 15 frames, so that each lap starts at a
    // different entry.
    for (int lap = 1; lap <= 4; lap++) begin
      lap_start($sformatf("lap %0d", lap));
      for (int c = 0; c < CHANNELS; c++)
        if (lap <= 2) begin
          pointer = model.committed_words[c] % 128;
          target = (c == 0) ? 40 : 63;
          if (lap == 2)
            target = 127 - target;
          count = push_span(c, (target - pointer + 128) % 128, c == 0 ? 16 : 0, c % 2);
          push_empty(c, QUEUE_DEPTH - lap % 2 - count);
        end else begin
          for (int i = 0; i < QUEUE_DEPTH - lap % 2; i++) begin
            u_far.push_frame(c, (c == 0 && i == 0) ? 16 : 1, (lap_entry[c] % 2) ^ (lap == 4));
            lap_entry[c]++;
          end
        end
      lap_end($sformatf("lap %0d", lap));
    end
    wait_quiet("boundary queues");
    for (int c = 0; c < CHANNELS; c++)
      check_channel(c, 1, 1, 0, 0, "boundary queues");

    // CHAN_ENABLE cleared while a frame of that channel is open: each write
    // lands about 700 ns into a 64-word frame and enables the channel of
    // the previous step again
    u_far.timeout_ns = 3000.0;
    u_far.retry_depth = 64;
    for (int c = 0; c <= CHANNELS; c++) begin
      settle("disable in mid-frame");
      u_far.paused = 1;
      fork
        reg_write(REG_CHAN_ENABLE, ENABLE_ALL & ~(32'h1 << c));
        begin
          @(u_spi.edge16);
          #(1600.0 - 700.0);
          if (c < CHANNELS)
            u_far.push_frame(c, FRAME_MAX, 1);
          u_far.paused = 0;
        end
      join
    end
    wait_quiet("queues");
    check_status("queues");
    check_counters(8'b0001_0000, "queues");
    for (int c = 0; c < CHANNELS; c++)
      check_channel(c, 1, 1, 1, 0, "queues");

    // Replay cases, each from its own rst_n
    for (int distance = SEQUENCE_WINDOW; distance <= SEQUENCE_WINDOW + 1; distance++) begin
      chip_reset(100.0, 1);
      wait_first_ack($sformatf("rst_n before the replay at distance %0d", distance));
      replay_case(distance);
    end
  endtask

  // ==========================================================================
  // Run: scheduler
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Scheduler prediction for frames that are all committed before the first
  // decision, with slots off and no window restart
  // --------------------------------------------------------------------------
  int plan_reserve  [CHANNELS];
  int plan_priority [CHANNELS];
  int plan_sizes    [CHANNEL_CODES][$];

  // The first frame, of channel first and first_words long, is the only one
  // ready at its decision. A frame's words count as drained by the next
  // decision.
  function automatic void predict_order(int first, int first_words, output int order [$]);
    int drained [CHANNELS];
    int last = first;
    int level;
    int pick;
    bit [CHANNELS-1:0] ready;
    bit [CHANNELS-1:0] request;
    order = '{first};
    drained[first] = first_words;
    forever begin
      ready = 0;
      for (int c = 0; c < CHANNELS; c++)
        ready[c] = plan_sizes[c].size() > 0;
      if (ready == 0)
        break;
      request = 0;
      for (int c = 0; c < CHANNELS; c++)
        request[c] = ready[c] && drained[c] < plan_reserve[c];
      if (request == 0) begin
        level = -1;
        for (int c = 0; c < CHANNELS; c++)
          if (ready[c] && plan_priority[c] > level)
            level = plan_priority[c];
        for (int c = 0; c < CHANNELS; c++)
          request[c] = ready[c] && plan_priority[c] == level;
      end
      pick = -1;
      for (int i = 1; i <= CHANNELS && pick < 0; i++)
        if (request[(last + i) % CHANNELS])
          pick = (last + i) % CHANNELS;
      order.push_back(pick);
      drained[pick] += plan_sizes[pick].pop_front();
      last = pick;
    end
  endfunction

  task automatic blocker_first(string where);
    settle(where);
    model.frame_order.delete();
    model.frame_times.delete();
    u_host.set_stop(1);
    #200;
    u_far.push_frame(7, FRAME_MAX, 0);
    settle_sent(where);
  endtask

  task automatic test_scheduler();
    int slot;
    int expected [$];
    int frames [$];
    int reserves [8];
    int priorities [8];
    int count;

    bring_up(0, 200.0);
    wait_credits(CREDIT_MAX, "scheduler start");
    u_far.timeout_ns = 1.0e6;

    // Priorities: channel 1 high, 2, 4 and 6 middle, 5 low with a reserve
    reg_write(REG_WINDOW_LENGTH, 32'hFFFF);
    reg_write(REG_CHAN_SCHED + 1, 3);
    reg_write(REG_CHAN_SCHED + 2, 1);
    reg_write(REG_CHAN_SCHED + 4, 1);
    reg_write(REG_CHAN_SCHED + 6, 1);
    reg_write(REG_CHAN_SCHED + 3, 32'h0024_0000);
    reg_write(REG_CHAN_SCHED + 5, 32'h0011_0000);
    #2000;

    // Priority and round robin, with a broadcast at the first boundary
    blocker_first("priority");
    u_far.push_frame(1, 16, 0);
    u_far.push_frame(2, 16, 0);
    u_far.push_frame(4, 16, 1);
    u_far.push_frame(6, 16, 0);
    u_far.push_frame(0, 16, 1);
    u_far.push_frame(1, 16, 1);
    u_far.push_frame(2, 16, 1);
    u_far.push_frame(4, 16, 0);
    u_far.push_frame(6, 16, 1);
    u_far.push_bcast(8'h5C);
    settle_sent("priority");
    expected = '{7, BCAST_CHANNEL, 1, 1, 2, 4, 6, 2, 4, 6, 0};
    release_and_compare(expected, "priority and round robin");

    // Reserved bandwidth: channels 3 (36 words) and 5 (17 words) are
    // served first, in turn, until each has drained its reserve; frame
    // sizes keep every decision at least 12 words from a reserve, since the
    // drain reads ahead
    blocker_first("reserve");
    for (int i = 0; i < 3; i++) begin
      u_far.push_frame(1, 16, 0);
      u_far.push_frame(5, 16, 1);
      if (i < 2)
        u_far.push_frame(3, 48, i % 2);
    end
    settle_sent("reserve");
    expected = '{7, 3, 5, 5, 1, 1, 1, 3, 5};
    release_and_compare(expected, "reserved bandwidth");

    // A window of 0 acts as 1: the reserve is never met
    reg_write(REG_WINDOW_LENGTH, 0);
    blocker_first("window");
    for (int i = 0; i < 3; i++)
      u_far.push_frame(5, 16, 0);
    u_far.push_frame(3, 16, 0);
    u_far.push_frame(1, 16, 0);
    u_far.push_frame(1, 16, 1);
    settle_sent("window");
    expected = '{7, 3, 5, 5, 5, 1, 1};
    release_and_compare(expected, "window length 0");

    // Time slots: the slot index is held still by a long slot, and the
    // entries around it name channel 0
    reg_write(REG_WINDOW_LENGTH, 32'hFFFF);
    reg_write(REG_CHAN_SCHED + 3, 0);
    reg_write(REG_CHAN_SCHED + 5, 0);
    reg_write(REG_SLOT_LENGTH, 32'hFFFF);
    slot = (u_host.host_cycles / 64) % 64;
    for (int i = -1; i <= 2; i++)
      reg_write(REG_SLOT_TABLE + 12'((slot + i + 64) % 64), 32'h10);
    reg_write(REG_CONTROL, CTRL_SLOT_ENABLE);
    blocker_first("slots");
    u_far.push_frame(1, 16, 0);
    u_far.push_frame(0, 16, 0);
    u_far.push_frame(1, 16, 1);
    u_far.push_frame(0, 16, 1);
    settle_sent("slots");
    expected = '{7, 0, 0, 1, 1};
    release_and_compare(expected, "time slot");

    // A slot length of 0 acts as 1: the index now moves every host cycle,
    // so the four entries of channel 0 can never win two decisions that
    // lie 24 or more host cycles apart
    reg_write(REG_SLOT_LENGTH, 0);
    blocker_first("slot length 0");
    for (int i = 0; i < 4; i++) begin
      u_far.push_frame(1, 32, i % 2);
      if (i < 3)
        u_far.push_frame(0, 32, 1);
    end
    settle_sent("slot length 0");
    release_and_drain("slot length 0");
    foreach (model.frame_order[i])
      if (i > 0 && model.frame_order[i] == 0 && model.frame_order[i - 1] == 0 && ready_later(i, 1))
        model.fail($sformatf("slot length 0: channel 0 won two decisions in a row, frame order %p",
                             model.frame_order));
    reg_write(REG_CONTROL, 0);
    reg_write(REG_SLOT_LENGTH, 32'h40);

    // Reserve on every channel: two sets of reserves, priorities and frame
    // sizes, whose drained counts end at, one below and past each reserve
    // and whose order changes if any count is off. Frames are listed as
    // channel and size.
    for (int plan = 0; plan < 2; plan++) begin
      if (plan == 0) begin
        reserves = '{16, 64, 32, 65, 32, 1, 17, 72};
        priorities = '{0, 1, 2, 1, 1, 3, 3, 0};
        frames = '{0, 8, 0, 1, 1, 1, 2, 1, 3, 1, 3, 11, 3, 21, 3, 1, 4, 15, 4, 16, 4, 1, 4, 1, 5, 1, 5, 1, 6, 13,
                   6, 4, 6, 1, 7, 6, 7, 1, 7, 1};
      end else begin
        reserves = '{40, 40, 16, 18, 128, 29, 32, 93};
        priorities = '{1, 1, 2, 2, 0, 0, 1, 2};
        frames = '{0, 39, 0, 1, 0, 24, 0, 1, 1, 24, 1, 15, 1, 1, 1, 1, 2, 11, 2, 1, 2, 4, 2, 1, 3, 18, 3, 14, 3, 1,
                   4, 1, 5, 27, 5, 5, 5, 1, 6, 20, 6, 4, 6, 10, 6, 1, 7, 29, 7, 1, 7, 1};
      end

      // Channels above 7 repeat the plan of the channel three below them
      count = frames.size();
      for (int c = 0; c < CHANNELS; c++) begin
        plan_reserve[c] = (c < $size(reserves)) ? reserves[c] : reserves[c - 3];
        plan_priority[c] = (c < $size(priorities)) ? priorities[c] : priorities[c - 3];
        if (c >= $size(reserves))
          for (int i = 0; i + 1 < count; i += 2)
            if (frames[i] == c - 3)
              frames = {frames, c, frames[i + 1]};
      end
      for (int c = 0; c < CHANNELS; c++)
        reg_write(REG_CHAN_SCHED + 12'(c), {6'h0, 10'(plan_reserve[c]), 14'h0, 2'(plan_priority[c])});
      restart_window();
      blocker_first("reserve plan");
      for (int i = 0; i + 1 < frames.size(); i += 2) begin
        plan_sizes[frames[i]].push_back(frames[i + 1]);
        u_far.push_frame(frames[i], frames[i + 1], i % 4 == 0);
      end
      settle_sent("reserve plan");
      predict_order(7, FRAME_MAX, expected);
      release_and_compare(expected, $sformatf("reserve plan %0d", plan + 1));
    end

    // Window length: channel 0 has a reserve of one word and frames of one
    // word, so it wins the first decision of every window against the
    // higher priority of the others. Its frames must come WINDOW_LENGTH host
    // cycles apart on average.
    for (int c = 0; c < CHANNELS; c++)
      reg_write(REG_CHAN_SCHED + 12'(c), (c == 0) ? 32'h0001_0000 : 32'h3);
    u_far.retry_depth = QUEUE_DEPTH * CHANNELS;
    for (int i = 0; i < 2; i++)
      window_spacing(9 + 4 * i, 1 + i);
    u_far.retry_depth = 64;

    // Drained count in a long window: channel 3 drains 17 frames of 64
    // words against a reserve of 1023, and is then past it for the rest of
    // the window
    for (int c = 0; c < CHANNELS; c++)
      reg_write(REG_CHAN_SCHED + 12'(c), (c == 1) ? 32'h3 : (c == 3) ? 32'h03FF_0000 : 32'h0);
    restart_window();
    for (int i = 0; i < 17; i++)
      u_far.push_frame(3, FRAME_MAX, i % 2);
    settle("long window", 40000.0);
    wait_drained("long window");
    blocker_first("long window");
    u_far.push_frame(3, 16, 0);
    u_far.push_frame(1, 16, 1);
    u_far.push_frame(3, 16, 1);
    u_far.push_frame(1, 16, 0);
    settle_sent("long window");
    expected = '{7, 1, 1, 3, 3};
    release_and_compare(expected, "reserve past 1023 words in a window");
    reg_write(REG_CHAN_SCHED + 3, 0);

    wait_quiet("scheduler");
    check_status("scheduler");
    check_counters(8'b1000_0000, "scheduler");
    check_channel(1, 1, 1, 0, 0, "scheduler");
    check_channel(5, 1, 1, 0, 0, "scheduler");
    check_channel(7, 1, 1, 0, 0, "scheduler");

    broadcasts_first();
  endtask

  // Four broadcasts and then a data frame wait behind host_stop from a
  // fresh rst_n, so every register is at its reset value
  task automatic broadcasts_first();
    item_t frame;
    realtime stop_time;
    string order;
    int count;
    int expected [$] = '{BCAST_CHANNEL, BCAST_CHANNEL, BCAST_CHANNEL, BCAST_CHANNEL, 1};

    bring_up(0, 100.0);
    wait_credits(CREDIT_MAX, "broadcasts first");
    settle("broadcasts first");
    model.frame_order.delete();
    model.frame_times.delete();
    u_host.set_stop(1);
    stop_time = $realtime;
    #200;

    // Broadcasts back to back, ten IDLE words, then the frame
    for (int i = 0; i < 4; i++)
      u_far.push_bcast(8'h20 + 8'(i));
    frame = u_far.frame_item(1, 5, 1);
    frame.idle_before = 10;
    u_far.push(frame);
    settle_sent("broadcasts first");
    if ($realtime < stop_time + 2000.0)
      #(stop_time + 2000.0 - $realtime);

    release_and_drain("broadcasts first");
    if (model.frame_order != expected) begin
      // Broadcasts leave in the order of acceptance, which the model checks
      order = "";
      count = 0;
      foreach (model.frame_order[i]) begin
        if (model.frame_order[i] == BCAST_CHANNEL) begin
          order = {order, (i > 0) ? ", " : "", $sformatf("0x%02h", 8'h20 + 8'(count))};
          count++;
        end else begin
          order = {order, (i > 0) ? ", " : "", $sformatf("channel %0d", model.frame_order[i])};
        end
      end
      model.fail($sformatf("broadcast order at a frame boundary: %s on the host bus, expected the broadcasts first",
                           order));
    end

    wait_quiet("broadcasts first");
    check_status("broadcasts first");
    check_counters(8'b1000_0000, "broadcasts first");
  endtask

  task automatic release_and_drain(string where);
    u_host.continuous_arm = 1;
    u_host.set_stop(0);
    wait_drained(where);
    u_host.continuous = 0;
    u_host.continuous_arm = 0;
  endtask

  task automatic release_and_compare(int expected [$], string where);
    release_and_drain(where);
    if (model.frame_order != expected)
      model.fail($sformatf("%s: frame order %p, expected %p", where, model.frame_order, expected));
  endtask

  task automatic window_spacing(int length, int words);
    int count;
    realtime first;
    realtime last;
    real spacing;
    reg_write(REG_WINDOW_LENGTH, length);
    blocker_first($sformatf("window of %0d", length));

    // Seven channels against channel 0 keep the items behind host_stop
    // within the sequence window
    for (int i = 0; i < QUEUE_DEPTH; i++)
      for (int c = 0; c < CHANNELS; c++)
        if (c == 0 || (i > 0 && c < 8))
          u_far.push_frame(c, c == 0 ? 1 : words, i % 2);
    settle_sent($sformatf("window of %0d", length));
    release_and_drain($sformatf("window of %0d", length));

    // The first frame may follow an older window, so the spacing is taken
    // from the second frame of channel 0 on
    count = 0;
    foreach (model.frame_order[i])
      if (model.frame_order[i] == 0) begin
        count++;
        if (count == 2)
          first = model.frame_times[i];
        last = model.frame_times[i];
      end
    spacing = (last - first) / (count - 2) / (2.0 * period_ns);
    $display("window of %0d host cycles: channel 0 frames %0.2f host cycles apart", length, spacing);
    if (count != QUEUE_DEPTH || spacing < length - 0.8 || spacing > length + 0.8)
      model.fail($sformatf("window of %0d host cycles: %0d frames of channel 0, %0.2f host cycles apart", length,
                           count, spacing));
  endtask

  // A frame of the channel comes after the given place in the order
  function automatic bit ready_later(int place, int chan);
    for (int i = place + 1; i < model.frame_order.size(); i++)
      if (model.frame_order[i] == chan)
        return 1;
    return 0;
  endfunction

  // The window restarts in every host cycle while its length is 0, so the
  // next window starts when the long length lands
  task automatic restart_window();
    reg_write(REG_WINDOW_LENGTH, 0);
    reg_write(REG_WINDOW_LENGTH, 32'hFFFF);
  endtask

  // ==========================================================================
  // Runs: replay_128 and replay_129
  // ==========================================================================
  // host_stop holds the ACK_REQ words back while the far end sends as many
  // items as the distance, and its time-out then replays all of them from
  // the oldest, which is that distance behind E.
  task automatic test_replay(int distance);
    bring_up(0, 200.0);
    replay_case(distance);
  endtask

  // From a fresh rst_n, with the tokens still to come
  task automatic replay_case(int distance);
    string where = $sformatf("replay at distance %0d", distance);
    bit [7:0] first;
    bit [7:0] next;
    bit [31:0] value;
    int chan;
    int timeouts;
    int nacks;
    realtime start;

    wait_credits(CREDIT_MAX, {where, ", start"});
    u_far.timeout_ns = 1.0e6;
    u_far.retry_depth = distance;
    u_host.set_stop(1);
    #300;

    // One-word data frames with four broadcasts and four FCTs among them,
    // which take numbers outside the credits
    first = u_far.next_seq;
    next = 8'(first + distance);
    for (int i = 0; i < distance; i++)
      if (i % 32 == 13) begin
        u_far.push_bcast(8'(8'h70 + i / 32));
      end else if (i % 32 == 27) begin
        u_far.push_fct(i % CHANNELS);
      end else begin
        u_far.push_frame(chan, 1, i % 2);
        chan = (chan + 1) % CHANNELS;
      end
    settle_sent({where, ", first transmission"});
    reg_read(REG_STATUS, value);
    if (value[15:8] !== next || value[ST_NACK_OUT] !== 1'b0)
      model.fail($sformatf("%s: STATUS reads %08h after the items, expected E %0d and no NACK outstanding", where,
                           value, next));

    // Time-out with every ACK_REQ still held back
    nacks = model.sideband_seen[SB_NACK_REQ];
    timeouts = u_far.timeouts;
    u_far.timeout_ns = 2000.0;
    start = $realtime;
    while (u_far.timeouts == timeouts && $realtime - start < 10000.0)
      #50;
    u_far.timeout_ns = 1.0e6;
    if (u_far.timeouts == timeouts)
      model.fail($sformatf("%s: the far end did not time out", where));
    settle_sent({where, ", replay"});

    // The oldest item is a duplicate up to 128 behind E and a gap beyond
    reg_expect(REG_STATUS, {16'h0000, next, 3'b000, distance > SEQUENCE_WINDOW, 4'b1000},
               {where, ", STATUS after the replay"});
    reg_expect(REG_DUPLICATES, SEQUENCE_WINDOW, {where, ", DUPLICATES"});
    reg_expect(REG_SEQ_ERRORS, distance > SEQUENCE_WINDOW, {where, ", SEQ_ERRORS"});

    // Release: ACK_REQ(E - 1), and NACK_REQ(E) only beyond 128
    u_host.set_stop(0);
    #3000;
    if (!model.ack_seen || model.ack_last !== 8'(next - 1))
      model.fail($sformatf("%s: last ACK_REQ %0d after the release, expected %0d", where, model.ack_last,
                           8'(next - 1)));
    if (model.sideband_seen[SB_NACK_REQ] - nacks != (distance > SEQUENCE_WINDOW))
      model.fail($sformatf("%s: %0d NACK_REQ words after the release, expected %0d", where,
                           model.sideband_seen[SB_NACK_REQ] - nacks, distance > SEQUENCE_WINDOW));

    // Beyond the bound no ACK can release the far end's oldest item. The
    // run drops it, the next time-out replays the rest as duplicates, and
    // a new item clears the NACK flag.
    if (distance > SEQUENCE_WINDOW) begin
      if (u_far.retry.size() != distance || u_far.retry[0].seq != first)
        model.fail($sformatf("%s: far end holds %0d items after the release, expected all %0d", where,
                             u_far.retry.size(), distance));
      void'(u_far.retry.pop_front());
      u_far.timeout_ns = 2000.0;
      settle({where, ", rest of the replay"});
      u_far.push_fct(0);
    end

    u_far.timeout_ns = 3000.0;
    u_far.retry_depth = 64;
    settle(where);
    wait_quiet(where);
    check_status(where);
    check_counters(8'hFF, where);
    for (int c = 0; c < CHANNELS; c++)
      check_channel(c, 1, 1, 1, 1, where);
  endtask

endmodule
