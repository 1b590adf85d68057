// ============================================================================
// host_model.sv  Host bus receiver, stop driver and timing checks
// ============================================================================
`timescale 1ns/1ps

module host_model (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic [31:0] host_data,
  input  logic [3:0]  host_chan,
  input  logic        host_eop,
  input  logic        host_side,
  input  logic        host_valid,
  output logic        host_stop
);

  import sfrx_tb_pkg::*;
  import sfrx_model_pkg::*;

  sfrx_model model;
  real       period_ns = 9.434;

  // Checks start once the reset has acted, since gate-level runs begin
  // from random states.
  bit        armed;

  // --------------------------------------------------------------------------
  // Stop driver
  // --------------------------------------------------------------------------
  // The host_stop run powers up with the bus held, so its host_stop is
  // high from time zero rather than from the first set_stop call.
  string test_name;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    host_stop = test_name == "host_stop";
  end

  // Stop never moves on a host_clk edge, so that the edge's count is clear
  task automatic set_stop(bit value);
    real phase = $realtime - period_ns * $floor($realtime / period_ns);
    if (phase < 0.2 || phase > period_ns - 0.2)
      #0.4;
    host_stop = value;
    if (model != null && value == 0)
      model.last_stop_time = $realtime;
  endtask

  // --------------------------------------------------------------------------
  // Launch phase: every output change lies 1.5 core periods before the
  // host_clk rising edge that follows it
  // --------------------------------------------------------------------------
  realtime change_times [$];
  realtime last_core_fall = -1.0;
  realtime last_host_rise = -1.0;
  int      launch_errors;

  always @(negedge core_clk)
    last_core_fall = $realtime;

  always @(host_data or host_chan or host_eop or host_side or host_valid)
    if (armed && rst_n === 1'b1)
      change_times.push_back($realtime);

  always @(negedge rst_n) begin
    change_times.delete();
    last_host_rise = -1.0;
  end

  always @(host_clk)
    if (armed && rst_n === 1'b1 && $realtime - last_core_fall > 0.001)
      model.fail($sformatf("host_clk moved %0.3f ns after a core_clk falling edge", $realtime - last_core_fall));

  realtime launch;

  always @(posedge host_clk) begin
    launch = $realtime - 1.5 * period_ns;
    if (armed && rst_n === 1'b1) begin
      foreach (change_times[i])
        if (change_times[i] < launch - 0.001 || change_times[i] > launch + 0.001) begin
          launch_errors++;
          model.fail($sformatf("host outputs changed at %0.3f ns, the launch edge was at %0.3f ns", change_times[i],
                               launch));
        end
      if (last_host_rise >= 0.0 && ($realtime - last_host_rise < 2.0 * period_ns - 0.001 ||
                                    $realtime - last_host_rise > 2.0 * period_ns + 0.001))
        model.fail($sformatf("host_clk period %0.3f ns", $realtime - last_host_rise));
      last_host_rise = $realtime;
    end
    release_time = -1.0;
    change_times.delete();
  end

  // host_clk starts within 8 core cycles of rst_n rising
  realtime release_time = -1.0;

  always @(posedge rst_n)
    release_time = $realtime;

  always @(posedge core_clk)
    if (armed && rst_n === 1'b1 && release_time >= 0.0 && $realtime - release_time > 8.0 * period_ns) begin
      model.fail($sformatf("host_clk did not start within 8 core cycles of rst_n rising at %0.3f ns", release_time));
      release_time = -1.0;
    end

  // Reset holds host_clk low and host_valid 0
  always @(posedge core_clk)
    if (armed && rst_n === 1'b0 && (host_clk !== 1'b0 || host_valid !== 1'b0))
      model.fail($sformatf("host_clk %b host_valid %b while rst_n is low", host_clk, host_valid));

  // --------------------------------------------------------------------------
  // Transfers and stop behaviour
  // --------------------------------------------------------------------------
  bit      stop_seen;
  int      words_after_stop;
  int      worst_after_stop;
  int      stop_events;
  bit      resume_armed;
  int      resume_wait;
  int      worst_resume;
  int      pending_at_stop;
  realtime stop_since;
  int      transfers;
  int      host_cycles;

  // A reset starts the count of words after a stop afresh, because
  // host_clk stops while it lasts
  always @(negedge rst_n) begin
    host_cycles = 0;
    stop_seen = 0;
  end

  // Set by a test: from the next transfer on, a word must come at every
  // edge while buffered words remain.
  bit      continuous_arm;
  bit      continuous;

  always @(posedge host_clk) begin
    if (armed && rst_n === 1'b1) begin
      host_cycles++;
      if ($isunknown(host_valid))
        model.fail("host_valid is unknown at a host_clk edge");

      // Stop accounting
      if (host_stop) begin
        model.last_stop_time = $realtime;
        if (!stop_seen) begin
          stop_seen = 1;
          stop_events++;
          words_after_stop = 0;
          stop_since = $realtime;
          pending_at_stop = model.data_pending();
        end else if (host_valid === 1'b1) begin
          words_after_stop++;
          if (words_after_stop > worst_after_stop)
            worst_after_stop = words_after_stop;
          if (words_after_stop > 3)
            model.fail($sformatf("%0d words transferred after host_stop was seen", words_after_stop));
        end
      end else begin
        if (stop_seen) begin
          stop_seen = 0;
          resume_wait = 0;
          resume_armed = pending_at_stop > 3 && $realtime - stop_since > 1000.0;
        end
        if (resume_armed) begin
          if (host_valid === 1'b1) begin
            resume_armed = 0;
          end else begin
            resume_wait++;
            if (resume_wait > worst_resume)
              worst_resume = resume_wait;
            if (resume_wait > 4) begin
              model.fail("transfers did not resume within 4 host cycles after host_stop fell");
              resume_armed = 0;
            end
          end
        end
      end

      // Continuous drain
      if (continuous && (host_stop || model.data_pending() == 0))
        continuous = 0;
      if (continuous && host_valid !== 1'b1) begin
        model.fail($sformatf("no host word while %0d buffered words wait", model.data_pending()));
        continuous = 0;
      end

      // Transfer
      if (host_valid === 1'b1) begin
        transfers++;
        if ($isunknown({host_data, host_chan, host_eop, host_side}))
          model.fail("host word with unknown bits");
        model.host_word(host_data, host_chan, host_eop, host_side, $realtime);
        if (continuous_arm) begin
          continuous_arm = 0;
          continuous = 1;
        end
      end else if (!host_stop && !stop_seen) begin
        model.host_gap($realtime);
      end
    end
  end

endmodule
