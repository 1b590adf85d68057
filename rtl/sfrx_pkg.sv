// ============================================================================
// sfrx_pkg.sv : shared constants, codes and CRC functions
// ============================================================================

// Channel count of the build, 8 unless the design description defines it
`ifndef SFRX_CHANNELS
  `define SFRX_CHANNELS 8
`endif

package sfrx_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int CHANNELS        = `SFRX_CHANNELS;
  localparam int CHANNEL_MAX     = 10;
  localparam int SEQ_WIDTH       = 8;
  localparam int FRAME_MAX_WORDS = 64;
  localparam int QUEUE_DEPTH     = 16;
  localparam int CREDIT_MAX      = 16;

  localparam logic [3:0] BCAST_CHANNEL = 4'hF;

  // ---------------------------------------------------------------------------
  // Control characters (byte 0 with its K flag set)
  // ---------------------------------------------------------------------------
  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_SDF  = 8'h5C;
  localparam logic [7:0] K_SBF  = 8'hFB;
  localparam logic [7:0] K_EOF  = 8'hFD;
  localparam logic [7:0] K_FCT  = 8'hF7;
  localparam logic [7:0] K_ACK  = 8'h7C;
  localparam logic [7:0] K_NACK = 8'h9C;

  // ---------------------------------------------------------------------------
  // Host sideband types
  // ---------------------------------------------------------------------------
  localparam logic [3:0] SB_ACK_REQ  = 4'd1;
  localparam logic [3:0] SB_NACK_REQ = 4'd2;
  localparam logic [3:0] SB_FCT_REQ  = 4'd3;
  localparam logic [3:0] SB_FAR_FCT  = 4'd4;
  localparam logic [3:0] SB_FAR_ACK  = 4'd5;
  localparam logic [3:0] SB_FAR_NACK = 4'd6;

  // ---------------------------------------------------------------------------
  // Register map (word addresses)
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h001;
  localparam logic [11:0] ADDR_STATUS           = 12'h002;
  localparam logic [11:0] ADDR_CHAN_ENABLE      = 12'h003;
  localparam logic [11:0] ADDR_SLOT_LENGTH      = 12'h004;
  localparam logic [11:0] ADDR_WINDOW_LENGTH    = 12'h005;
  localparam logic [11:0] ADDR_CRC16_ERRORS     = 12'h008;
  localparam logic [11:0] ADDR_CRC8_ERRORS      = 12'h009;
  localparam logic [11:0] ADDR_SEQ_ERRORS       = 12'h00A;
  localparam logic [11:0] ADDR_DUPLICATES       = 12'h00B;
  localparam logic [11:0] ADDR_REFUSED          = 12'h00C;
  localparam logic [11:0] ADDR_PROTOCOL_ERRORS  = 12'h00D;
  localparam logic [11:0] ADDR_BCAST_DROPPED    = 12'h00E;
  localparam logic [11:0] ADDR_BCAST_GOOD       = 12'h00F;
  localparam logic [11:0] ADDR_CREDIT_LIMIT     = 12'h010;
  localparam logic [11:0] ADDR_CHAN_SCHED       = 12'h020;
  localparam logic [11:0] ADDR_CHAN_STATUS      = 12'h030;
  localparam logic [11:0] ADDR_FRAMES_GOOD      = 12'h040;
  localparam logic [11:0] ADDR_FRAMES_BAD       = 12'h050;
  localparam logic [11:0] ADDR_FAR_CREDITS      = 12'h060;
  localparam logic [11:0] ADDR_SLOT_TABLE       = 12'h080;

  localparam int SLOT_COUNT = 64;

  // ID register fields
  localparam logic [15:0] ID_MAGIC   = 16'h5F52;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // CONTROL bits
  localparam int CONTROL_LANE_RESET  = 0;
  localparam int CONTROL_BIST_START  = 1;
  localparam int CONTROL_SLOT_ENABLE = 2;
  localparam int CONTROL_BIST_CHECK  = 3;

  // ---------------------------------------------------------------------------
  // CRC-16 (0x1021, MSB first) over one 32-bit word
  // ---------------------------------------------------------------------------
  // The caller zeroes byte 0, and bytes 2 and 3 of an EOF, before feeding.
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] word);
    logic [15:0] next;
    logic        feedback;
    next = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = next[15] ^ word[bit_index];
      next     = {next[14:0], 1'b0};
      if (feedback) begin
        next = next ^ 16'h1021;
      end
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-8 (0x07, MSB first, start 0xFF) over bytes 1 and 2 of a control word
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] crc8_bytes(input logic [7:0] byte1, input logic [7:0] byte2);
    logic [7:0]  next;
    logic [15:0] stream;
    logic        feedback;
    next   = 8'hFF;
    stream = {byte1, byte2};
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = next[7] ^ stream[bit_index];
      next     = {next[6:0], 1'b0};
      if (feedback) begin
        next = next ^ 8'h07;
      end
    end
    return next;
  endfunction

endpackage
