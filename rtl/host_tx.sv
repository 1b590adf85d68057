// ============================================================================
// host_tx.sv : host FIFO, sideband merge, output registers and host_clk
// ============================================================================

module host_tx #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode = 1'b0,

  // Word stream from the drain scheduler
  input  logic        data_push,
  input  logic [31:0] data_word,
  input  logic [3:0]  data_chan,
  input  logic        data_eop,
  output logic        data_space,

  // Sideband words from link_requests
  input  logic        sideband_valid,
  output logic        sideband_ready,
  input  logic [3:0]  sideband_type,
  input  logic [3:0]  sideband_chan,
  input  logic [7:0]  sideband_seq,

  // Host bus
  input  logic        host_stop,
  output logic        host_clk,
  output logic [31:0] host_data,
  output logic [3:0]  host_chan,
  output logic        host_eop,
  output logic        host_side,
  output logic        host_valid,
  output logic        host_phase
);

  localparam int                  INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam logic [INDEX_BITS:0] FIFO_FULL  = (INDEX_BITS + 1)'(FIFO_DEPTH);

  // --------------------------------------------------------------------------
  // host_clk divider and launch phase
  // --------------------------------------------------------------------------
  // The divider toggles on the falling edge, so host_clk rises 1.5 core
  // periods after each launch edge and the board sees the data centred in
  // its setup and hold window.
  //
  // The core reset tree cannot reach the falling-edge divider within half a
  // period, so the divider has a reset of its own. A rising-edge flop beside
  // it is cleared with the core reset and set one cycle after its release,
  // and only that flop releases the divider. Scan takes the reset from the
  // pin, so that shifted data never clears the divider.
  logic divider_run_q;
  logic divider_rst_n;
  logic host_clk_divider_q;
  logic host_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_run_q <= 1'b0;
    end else begin
      divider_run_q <= 1'b1;
    end
  end

  assign divider_rst_n = test_mode ? rst_n : divider_run_q;

  always_ff @(negedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      host_clk_divider_q <= 1'b0;
    end else begin
      host_clk_divider_q <= !host_clk_divider_q;
    end
  end

  // launch edge half a period after host_clk rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_phase_q <= 1'b0;
    end else begin
      host_phase_q <= !host_clk_divider_q;
    end
  end

  assign host_clk   = host_clk_divider_q;
  assign host_phase = host_phase_q;

  // --------------------------------------------------------------------------
  // Stop synchronizer
  // --------------------------------------------------------------------------
  // The synchronizer carries the inverted pin, so that its reset state reads
  // as stopped: no word leaves after rst_n until the pin has been seen low.
  logic stop;
  logic run;

  sync_2ff #(
    .WIDTH (1)
  ) u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!host_stop),
    .q     (run)
  );

  assign stop = !run;

  // --------------------------------------------------------------------------
  // Data FIFO
  // --------------------------------------------------------------------------
  logic [36:0]           fifo_q [FIFO_DEPTH];
  logic [INDEX_BITS-1:0] fifo_write_index_q;
  logic [INDEX_BITS-1:0] fifo_read_index_q;
  logic [INDEX_BITS:0]   fifo_count_q;
  logic [36:0]           fifo_head;
  logic                  send_sideband;
  logic                  send_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        fifo_q[entry] <= '0;
      end
    end else if (data_push) begin
      fifo_q[fifo_write_index_q] <= {data_eop, data_chan, data_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_index_q <= '0;
      fifo_read_index_q  <= '0;
      fifo_count_q       <= '0;
    end else begin
      if (data_push) begin
        fifo_write_index_q <= fifo_write_index_q + 1'b1;
      end
      if (send_data) begin
        fifo_read_index_q <= fifo_read_index_q + 1'b1;
      end
      // The drain scheduler holds one credit per entry, so a push never
      // meets a full FIFO.
      assert (!(data_push && !send_data && (fifo_count_q == FIFO_FULL)));
      if (data_push && !send_data) begin
        fifo_count_q <= fifo_count_q + 1'b1;
      end else if (send_data && !data_push) begin
        fifo_count_q <= fifo_count_q - 1'b1;
      end
    end
  end

  assign fifo_head = fifo_q[fifo_read_index_q];

  // --------------------------------------------------------------------------
  // Output registers, loaded at the launch edge only
  // --------------------------------------------------------------------------
  logic        host_valid_q;
  logic [31:0] host_data_q;
  logic [3:0]  host_chan_q;
  logic        host_eop_q;
  logic        host_side_q;
  logic        data_space_q;

  assign sideband_ready = host_phase && !stop;
  assign send_sideband  = sideband_ready && sideband_valid;
  assign send_data      = sideband_ready && !sideband_valid && (fifo_count_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid_q <= 1'b0;
      host_data_q  <= '0;
      host_chan_q  <= '0;
      host_eop_q   <= 1'b0;
      host_side_q  <= 1'b0;
    end else if (host_phase) begin
      host_valid_q <= send_sideband || send_data;
      if (send_sideband) begin
        host_data_q <= {sideband_type, 20'h0, sideband_seq};
        host_chan_q <= sideband_chan;
        host_eop_q  <= 1'b0;
        host_side_q <= 1'b1;
      end else if (send_data) begin
        host_data_q <= fifo_head[31:0];
        host_chan_q <= fifo_head[35:32];
        host_eop_q  <= fifo_head[36];
        host_side_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_space_q <= 1'b0;
    end else begin
      data_space_q <= send_data;
    end
  end

  assign host_valid = host_valid_q;
  assign host_data  = host_data_q;
  assign host_chan  = host_chan_q;
  assign host_eop   = host_eop_q;
  assign host_side  = host_side_q;
  assign data_space = data_space_q;

endmodule
