// ============================================================================
// sfrx_tb_pkg.sv  Testbench constants, lane encoding and CRCs
// ============================================================================
`timescale 1ns/1ps

// Channel count of the design under test, as the design description defines it
`ifndef SFRX_CHANNELS
  `define SFRX_CHANNELS 8
`endif

package sfrx_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int CHANNELS      = `SFRX_CHANNELS;
  localparam int FRAME_MAX     = 64;
  localparam int BUFFER_WORDS  = 1024;
  localparam int QUEUE_DEPTH   = 16;
  localparam int BCAST_DEPTH   = 4;
  localparam int CREDIT_MAX    = 16;
  localparam int BCAST_CHANNEL = 15;
  localparam int ITEM_WORDS    = 96;
  localparam int MARCH_OPS     = 10 * 1024;

  // Items that the far end may hold unacknowledged: an ACK covers the 128
  // numbers behind it
  localparam int SEQUENCE_WINDOW = 128;

  // --------------------------------------------------------------------------
  // Lane control codes
  // --------------------------------------------------------------------------
  localparam bit [7:0] K_IDLE = 8'hBC;
  localparam bit [7:0] K_SDF  = 8'h5C;
  localparam bit [7:0] K_SBF  = 8'hFB;
  localparam bit [7:0] K_EOF  = 8'hFD;
  localparam bit [7:0] K_FCT  = 8'hF7;
  localparam bit [7:0] K_ACK  = 8'h7C;
  localparam bit [7:0] K_NACK = 8'h9C;

  // --------------------------------------------------------------------------
  // Sideband types
  // --------------------------------------------------------------------------
  localparam int SB_ACK_REQ  = 1;
  localparam int SB_NACK_REQ = 2;
  localparam int SB_FCT_REQ  = 3;
  localparam int SB_FAR_FCT  = 4;
  localparam int SB_FAR_ACK  = 5;
  localparam int SB_FAR_NACK = 6;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h001;
  localparam bit [11:0] REG_STATUS        = 12'h002;
  localparam bit [11:0] REG_CHAN_ENABLE   = 12'h003;
  localparam bit [11:0] REG_SLOT_LENGTH   = 12'h004;
  localparam bit [11:0] REG_WINDOW_LENGTH = 12'h005;
  localparam bit [11:0] REG_CRC16_ERRORS  = 12'h008;
  localparam bit [11:0] REG_CRC8_ERRORS   = 12'h009;
  localparam bit [11:0] REG_SEQ_ERRORS    = 12'h00A;
  localparam bit [11:0] REG_DUPLICATES    = 12'h00B;
  localparam bit [11:0] REG_REFUSED       = 12'h00C;
  localparam bit [11:0] REG_PROTOCOL      = 12'h00D;
  localparam bit [11:0] REG_BCAST_DROPPED = 12'h00E;
  localparam bit [11:0] REG_BCAST_GOOD    = 12'h00F;
  localparam bit [11:0] REG_CREDIT_LIMIT  = 12'h010;
  localparam bit [11:0] REG_CHAN_SCHED    = 12'h020;
  localparam bit [11:0] REG_CHAN_STATUS   = 12'h030;
  localparam bit [11:0] REG_FRAMES_GOOD   = 12'h040;
  localparam bit [11:0] REG_FRAMES_BAD    = 12'h050;
  localparam bit [11:0] REG_FAR_CREDITS   = 12'h060;
  localparam bit [11:0] REG_SLOT_TABLE    = 12'h080;

  localparam bit [31:0] ID_VALUE = {16'h5F52, 8'h01, 8'(CHANNELS)};

  // CHAN_ENABLE reset value and BIST_FAIL field, one bit per channel
  localparam bit [31:0] ENABLE_ALL = (32'h1 << CHANNELS) - 1;
  localparam bit [15:0] FAIL_ALL   = 16'(ENABLE_ALL);

  // Channel codes of host_chan and of the per-channel register index
  localparam int CHANNEL_CODES = 16;

  // CONTROL bits
  localparam bit [31:0] CTRL_LANE_RESET  = 32'h1;
  localparam bit [31:0] CTRL_BIST_START  = 32'h2;
  localparam bit [31:0] CTRL_SLOT_ENABLE = 32'h4;
  localparam bit [31:0] CTRL_BIST_CHECK  = 32'h8;

  // STATUS bits
  localparam int ST_BIST_BUSY    = 0;
  localparam int ST_BIST_DONE    = 1;
  localparam int ST_LANE_ALIGNED = 3;
  localparam int ST_NACK_OUT     = 4;

  // Counter indices, in address order from REG_CRC16_ERRORS
  localparam int CNT_CRC16    = 0;
  localparam int CNT_CRC8     = 1;
  localparam int CNT_SEQ      = 2;
  localparam int CNT_DUP      = 3;
  localparam int CNT_REFUSED  = 4;
  localparam int CNT_PROTOCOL = 5;
  localparam int CNT_BDROP    = 6;
  localparam int CNT_BGOOD    = 7;

  // --------------------------------------------------------------------------
  // Far-end items
  // --------------------------------------------------------------------------
  typedef enum int {ITEM_DATA, ITEM_BCAST, ITEM_FCT, ITEM_ACK, ITEM_NACK} item_kind_t;

  // Faults put on the first transmission of an item
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,         // flip one CRC bit (CRC-16 of a frame, CRC-8 of a control word)
    FAULT_DATA_BIT,    // flip one bit of a data word after the CRC was taken
    FAULT_SEQ_VALUE,   // lane shows fault_value as sequence number, CRC kept for the true one
    FAULT_LOSE_EOF,    // EOF arrives with its K flag cleared
    FAULT_TRUNCATE,    // SDF and fault_value data words, no EOF
    FAULT_DROP,        // item never reaches the lane
    FAULT_INVALID      // one invalid word inside the frame
  } fault_t;

  typedef struct {
    item_kind_t  kind;
    int          chan;
    bit          eop;
    bit [7:0]    btype;
    int          nwords;
    bit [31:0]   words [ITEM_WORDS];
    bit [7:0]    seq;
    bit          force_seq;
    bit          no_credit;
    int          idle_before;
    fault_t      fault;
    int          fault_value;
  } item_t;

  typedef struct {
    bit [31:0] data;
    bit [3:0]  k;
  } lane_word_t;

  // --------------------------------------------------------------------------
  // CRCs
  // --------------------------------------------------------------------------
  function automatic bit [15:0] crc16_word(bit [15:0] crc, bit [31:0] word);
    bit feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = word[i] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [7:0] crc8_bytes(bit [7:0] byte1, bit [7:0] byte2);
    bit [7:0] crc = 8'hFF;
    bit [15:0] stream = {byte1, byte2};
    bit feedback;
    for (int i = 15; i >= 0; i--) begin
      feedback = stream[i] ^ crc[7];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Word builders
  // --------------------------------------------------------------------------
  function automatic lane_word_t control_word(bit [7:0] code, bit [7:0] byte1, bit [7:0] byte2, bit [7:0] byte3);
    lane_word_t word;
    word.data = {byte3, byte2, byte1, code};
    word.k = 4'b0001;
    return word;
  endfunction

  function automatic lane_word_t data_word(bit [31:0] value);
    lane_word_t word;
    word.data = value;
    word.k = 4'b0000;
    return word;
  endfunction

  function automatic lane_word_t idle_word(bit [7:0] filler);
    return control_word(K_IDLE, filler, ~filler, 8'h5A);
  endfunction

  // Sequenced control word with its CRC-8
  function automatic lane_word_t fct_word(bit [7:0] chan, bit [7:0] seq);
    return control_word(K_FCT, chan, seq, crc8_bytes(chan, seq));
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------
  // A private generator keeps the stimulus the same in every simulator and
  // in every gate-level start state.
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

endpackage
