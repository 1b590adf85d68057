// ============================================================================
// sfrx_chip.sv : chip top, pad ring and core
// ============================================================================

module sfrx_chip #(
  parameter int CHANNELS = sfrx_pkg::CHANNELS
) (
  input  logic        lane_clk,
  input  logic [15:0] lane_data,
  input  logic [1:0]  lane_k,

  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        host_stop,
  output logic        host_clk,
  output logic [31:0] host_data,
  output logic [3:0]  host_chan,
  output logic        host_eop,
  output logic        host_side,
  output logic        host_valid
);

  // --------------------------------------------------------------------------
  // Core-side nets
  // --------------------------------------------------------------------------
  logic        lane_clk_core;
  logic [15:0] lane_data_core;
  logic [1:0]  lane_k_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic        host_stop_core;
  logic        host_clk_core;
  logic [31:0] host_data_core;
  logic [3:0]  host_chan_core;
  logic        host_eop_core;
  logic        host_side_core;
  logic        host_valid_core;
  logic [7:0]  scan_out;
  logic [31:0] host_data_pad;

  // --------------------------------------------------------------------------
  // Input pads
  // --------------------------------------------------------------------------
  pad_input u_pad_lane_clk  (.pad (lane_clk),  .core (lane_clk_core));
  pad_input u_pad_core_clk  (.pad (core_clk),  .core (core_clk_core));
  pad_input u_pad_rst_n     (.pad (rst_n),     .core (rst_n_core));
  pad_input u_pad_spi_sclk  (.pad (spi_sclk),  .core (spi_sclk_core));
  pad_input u_pad_spi_cs_n  (.pad (spi_cs_n),  .core (spi_cs_n_core));
  pad_input u_pad_spi_mosi  (.pad (spi_mosi),  .core (spi_mosi_core));
  pad_input u_pad_scan_en   (.pad (scan_en),   .core (scan_en_core));
  pad_input u_pad_test_mode (.pad (test_mode), .core (test_mode_core));
  pad_input u_pad_host_stop (.pad (host_stop), .core (host_stop_core));

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_pad_lane_data
    pad_input u_pad (.pad (lane_data[bit_index]), .core (lane_data_core[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : gen_pad_lane_k
    pad_input u_pad (.pad (lane_k[bit_index]), .core (lane_k_core[bit_index]));
  end

  // --------------------------------------------------------------------------
  // Output pads
  // --------------------------------------------------------------------------
  pad_output #(.DRIVE_MA (4))  u_pad_spi_miso   (.core (spi_miso_core),   .pad (spi_miso));
  pad_output #(.DRIVE_MA (16)) u_pad_host_clk   (.core (host_clk_core),   .pad (host_clk));
  pad_output #(.DRIVE_MA (16)) u_pad_host_eop   (.core (host_eop_core),   .pad (host_eop));
  pad_output #(.DRIVE_MA (16)) u_pad_host_side  (.core (host_side_core),  .pad (host_side));
  pad_output #(.DRIVE_MA (16)) u_pad_host_valid (.core (host_valid_core), .pad (host_valid));

  // scan outputs share the low host data pins
  assign host_data_pad[31:8] = host_data_core[31:8];
  assign host_data_pad[7:0]  = test_mode_core ? scan_out : host_data_core[7:0];

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_pad_host_data
    pad_output #(.DRIVE_MA (16)) u_pad (.core (host_data_pad[bit_index]), .pad (host_data[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pad_host_chan
    pad_output #(.DRIVE_MA (16)) u_pad (.core (host_chan_core[bit_index]), .pad (host_chan[bit_index]));
  end

  // --------------------------------------------------------------------------
  // Supply and monitor pads
  // --------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // Reserved for the process monitor and temperature diode, so nothing is connected.
  (* keep *) sg13g2_IOPadAnalog u_pad_monitor_0 (.pad (), .padres ());
  (* keep *) sg13g2_IOPadAnalog u_pad_monitor_1 (.pad (), .padres ());

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------
  sfrx_core #(
    .CHANNELS (CHANNELS)
  ) u_core (
    .core_clk   (core_clk_core),
    .lane_clk   (lane_clk_core),
    .spi_sclk   (spi_sclk_core),
    .rst_n      (rst_n_core),
    .lane_data  (lane_data_core),
    .lane_k     (lane_k_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .host_stop  (host_stop_core),
    .host_clk   (host_clk_core),
    .host_data  (host_data_core),
    .host_chan  (host_chan_core),
    .host_eop   (host_eop_core),
    .host_side  (host_side_core),
    .host_valid (host_valid_core),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_in    (lane_data_core[7:0]),
    .scan_out   (scan_out)
  );

endmodule
