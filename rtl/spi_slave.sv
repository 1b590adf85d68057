// ============================================================================
// spi_slave.sv : SPI mode 0 slave with core handshake
// ============================================================================

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // ==========================================================================
  // SPI clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // SPI-side reset
  // --------------------------------------------------------------------------
  // rst_n leaves the SPI flops at a spi_sclk edge, so that a release inside a
  // frame is timed against the clock. A frame whose header edge comes before
  // the release finds the holding register cleared and is lost.
  logic spi_rst_n;

  reset_sync u_spi_reset_sync (
    .clk       (spi_sclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (spi_rst_n)
  );

  // --------------------------------------------------------------------------
  // Bit counter and shift register
  // --------------------------------------------------------------------------
  logic        frame_reset;
  logic [5:0]  edge_count_q;
  logic [30:0] shift_q;
  logic        header_edge;
  logic        answer_edge;
  logic        data_edge;

  // Only spi_cs_n ends the frame. A chip reset inside a frame must not restart
  // the edge count, or the rest of the frame would be read as a new header.
  assign frame_reset = spi_cs_n;

  // edges 16, 24 and 48 of the frame
  assign header_edge = (edge_count_q == 6'd15);
  assign answer_edge = (edge_count_q == 6'd23);
  assign data_edge   = (edge_count_q == 6'd47);

  // The edge count stops at 63, so a long frame cannot wrap into a second header.
  always_ff @(posedge spi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      edge_count_q <= '0;
      shift_q      <= '0;
    end else begin
      edge_count_q <= edge_count_q + 6'(!(&edge_count_q));
      shift_q      <= {shift_q[29:0], spi_mosi};
    end
  end

  // --------------------------------------------------------------------------
  // Request toggle and holding register
  // --------------------------------------------------------------------------
  // Both outlive spi_cs_n, because the core reads them after the frame ends.
  logic        request_toggle_q;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_data_q;
  logic        frame_write;

  assign frame_write = shift_q[14];

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle_q <= 1'b0;
      hold_write_q     <= 1'b0;
      hold_addr_q      <= '0;
      hold_data_q      <= '0;
    end else begin
      if (header_edge) begin
        hold_write_q <= frame_write;
        hold_addr_q  <= {shift_q[10:0], spi_mosi};
      end

      if (data_edge && hold_write_q) begin
        hold_data_q <= {shift_q[30:0], spi_mosi};
      end

      if ((header_edge && !frame_write) || (data_edge && hold_write_q)) begin
        request_toggle_q <= !request_toggle_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data output
  // --------------------------------------------------------------------------
  logic        answer_toggle_spi;
  logic        answer_toggle_q;
  logic [31:0] answer_data_q;
  logic [31:0] miso_q;
  logic        answered;

  sync_2ff u_answer_sync (
    .clk   (spi_sclk),
    .rst_n (spi_rst_n),
    .d     (answer_toggle_q),
    .q     (answer_toggle_spi)
  );

  assign answered = (answer_toggle_spi == request_toggle_q);

  // Bit 31 leaves after edge 24; zeros go out when the core has not answered.
  always_ff @(posedge spi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      miso_q <= '0;
    end else if (answer_edge && !hold_write_q && answered) begin
      miso_q <= answer_data_q;
    end else begin
      miso_q <= {miso_q[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_q[31];

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request detection
  // --------------------------------------------------------------------------
  logic request_toggle_core;
  logic request_seen_q;
  logic request_edge;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle_q),
    .q     (request_toggle_core)
  );

  // The seen copy follows the synchronizer, so a reset invents no access
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_toggle_core;
    end
  end

  assign request_edge = request_toggle_core ^ request_seen_q;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  logic        reg_request_q;
  logic        reg_write_q;
  logic [11:0] reg_addr_q;
  logic [31:0] reg_wdata_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_request_q <= 1'b0;
      reg_write_q   <= 1'b0;
      reg_addr_q    <= '0;
      reg_wdata_q   <= '0;
    end else begin
      reg_request_q <= request_edge;
      if (request_edge) begin
        reg_write_q <= hold_write_q;
        reg_addr_q  <= hold_addr_q;
        reg_wdata_q <= hold_data_q;
      end
    end
  end

  assign reg_request = reg_request_q;
  assign reg_write   = reg_write_q;
  assign reg_addr    = reg_addr_q;
  assign reg_wdata   = reg_wdata_q;

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer_toggle_q <= 1'b0;
      answer_data_q   <= '0;
    end else if (reg_request_q) begin
      answer_toggle_q <= !answer_toggle_q;
      answer_data_q   <= reg_rdata;
    end
  end

endmodule
