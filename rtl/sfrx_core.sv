// ============================================================================
// sfrx_core.sv : receiver core, all units wired
// ============================================================================

module sfrx_core #(
  parameter int CHANNELS = 8
) (
  input  logic        core_clk,
  input  logic        lane_clk,
  input  logic        spi_sclk,
  input  logic        rst_n,

  input  logic [15:0] lane_data,
  input  logic [1:0]  lane_k,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        host_stop,
  output logic        host_clk,
  output logic [31:0] host_data,
  output logic [3:0]  host_chan,
  output logic        host_eop,
  output logic        host_side,
  output logic        host_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // resets
  logic                core_rst_n;
  logic                lane_rst_n;
  logic                lane_core_rst_n;
  logic                lane_reset_q;
  logic                lane_reset_source_n;
  logic                lane_active;

  // lane domain
  logic                word_valid;
  logic [31:0]         word_data;
  logic [3:0]          word_k;
  logic                capture_aligned;
  logic                lane_aligned;
  logic                fifo_valid;
  logic [35:0]         fifo_data;

  // parsed words
  logic                parse_valid;
  logic                parse_data;
  logic                parse_sdf;
  logic                parse_sbf;
  logic                parse_eof;
  logic                parse_fct;
  logic                parse_ack;
  logic                parse_nack;
  logic                parse_stray;
  logic                parse_abort;
  logic [31:0]         parse_word;
  logic [15:0]         parse_frame_crc;
  logic [7:0]          parse_seq;
  logic [CHANNELS-1:0] parse_chan_select;
  logic                parse_crc8_good;
  logic                parse_crc_start;
  logic                parse_crc_feed;
  logic                parse_over;
  logic                parse_second;
  logic                parse_invalid_seen;
  logic                parse_length_bad;
  logic                parse_frame_open;

  // commit stage to channel buffers
  logic                buf_write;
  logic [3:0]          buf_write_chan;
  logic [31:0]         buf_write_data;
  logic                buf_commit;
  logic [3:0]          buf_commit_chan;
  logic                buf_commit_eop;
  logic                buf_rewind;
  logic [3:0]          buf_rewind_chan;
  logic                token_return;
  logic [3:0]          token_return_chan;
  logic [CHANNELS-1:0] buf_full;
  logic [CHANNELS-1:0] queue_full;

  // broadcast buffer
  logic                bcast_stage_write;
  logic [1:0]          bcast_stage_select;
  logic                bcast_commit;
  logic                bcast_full;
  logic                bcast_valid;
  logic                bcast_more;
  logic [7:0]          bcast_type;
  logic [31:0]         bcast_word0;
  logic [31:0]         bcast_word1;
  logic                bcast_pop;

  // link requests
  logic                ack_request;
  logic [7:0]          ack_seq;
  logic                nack_request;
  logic [7:0]          nack_seq;
  logic                far_fct;
  logic [3:0]          far_fct_chan;
  logic                far_ack;
  logic                far_nack;
  logic [7:0]          far_seq;
  logic [CHANNELS-1:0] fct_want;
  logic [CHANNELS-1:0] fct_grant;
  logic                sideband_valid;
  logic                sideband_ready;
  logic [3:0]          sideband_type;
  logic [3:0]          sideband_chan;
  logic [7:0]          sideband_seq;
  logic [15:0]         far_credits [CHANNELS];
  logic [CHANNELS-1:0] far_credits_clear;

  // events and status
  logic                event_crc16_error;
  logic                event_crc8_error;
  logic                event_seq_error;
  logic                event_duplicate;
  logic                event_refused;
  logic                event_protocol_error;
  logic                event_bcast_dropped;
  logic                event_bcast_good;
  logic [CHANNELS-1:0] event_frame_good;
  logic [CHANNELS-1:0] event_frame_bad;
  logic [7:0]          expected_seq;
  logic                nack_outstanding;
  logic                frame_open;

  // configuration
  logic                lane_reset_bit;
  logic                slot_enable;
  logic                bist_check;
  logic                bist_start;
  logic [CHANNELS-1:0] chan_enable;
  logic [15:0]         slot_length;
  logic [15:0]         window_length;
  logic [4:0]          credit_limit [CHANNELS];
  logic [1:0]          channel_priority [CHANNELS];
  logic [9:0]          reserve [CHANNELS];
  logic [4:0]          slot_table [64];

  // channel drain side
  logic [CHANNELS-1:0] chan_ready;
  logic [CHANNELS-1:0] head_eop;
  logic [6:0]          head_words [CHANNELS];
  logic [CHANNELS-1:0] read_enable;
  logic [CHANNELS-1:0] pop_empty;
  logic [31:0]         read_data [CHANNELS];

  // channel status
  logic [CHANNELS-1:0] chan_empty;
  logic [10:0]         occupancy [CHANNELS];
  logic [4:0]          queue_entries [CHANNELS];
  logic [4:0]          outstanding [CHANNELS];
  logic                all_channels_empty;

  // host stream
  logic                host_phase;
  logic                data_push;
  logic [31:0]         data_word;
  logic [3:0]          data_chan;
  logic                data_eop;
  logic                data_space;
  logic                drain_idle;

  // register access
  logic                reg_request;
  logic                reg_write;
  logic [11:0]         reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;

  // memory test
  logic                bist_busy;
  logic                bist_done;
  logic                bist_refused;
  logic [CHANNELS-1:0] bist_fail;
  logic                lane_hold;
  logic                bist_en;
  logic                bist_write_enable;
  logic [9:0]          bist_write_addr;
  logic [31:0]         bist_write_data;
  logic                bist_read_enable;
  logic [9:0]          bist_read_addr;
  logic                channel_clear;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // lane reset request, one flop so that the reset source cannot glitch
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset_q <= 1'b0;
    end else begin
      lane_reset_q <= lane_reset_bit | lane_hold;
    end
  end

  // In test mode the lane domains follow the reset pin alone, so that shifted
  // scan data cannot reset them.
  assign lane_reset_source_n = rst_n & (test_mode | ~lane_reset_q);

  reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  // core-side copy for the FIFO read side and the open frame
  reset_sync u_lane_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (lane_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (lane_core_rst_n)
  );

  assign lane_active = lane_core_rst_n;

  // --------------------------------------------------------------------------
  // Lane capture and clock crossing
  // --------------------------------------------------------------------------
  lane_capture u_lane_capture (
    .lane_clk   (lane_clk),
    .rst_n      (lane_rst_n),
    .lane_data  (lane_data),
    .lane_k     (lane_k),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_k     (word_k),
    .aligned    (capture_aligned)
  );

  lane_fifo u_lane_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (lane_rst_n),
    .write_valid (word_valid),
    .write_data  ({word_k, word_data}),
    .read_clk    (core_clk),
    .read_rst_n  (lane_core_rst_n),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data)
  );

  sync_2ff u_aligned_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (capture_aligned),
    .q     (lane_aligned)
  );

  // --------------------------------------------------------------------------
  // Parser and checker
  // --------------------------------------------------------------------------
  frame_parser #(
    .CHANNELS (CHANNELS)
  ) u_frame_parser (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .lane_active        (lane_active),
    .word_valid         (fifo_valid),
    .word_in            (fifo_data),
    .parse_valid        (parse_valid),
    .parse_data         (parse_data),
    .parse_sdf          (parse_sdf),
    .parse_sbf          (parse_sbf),
    .parse_eof          (parse_eof),
    .parse_fct          (parse_fct),
    .parse_ack          (parse_ack),
    .parse_nack         (parse_nack),
    .parse_stray        (parse_stray),
    .parse_abort        (parse_abort),
    .parse_word         (parse_word),
    .parse_frame_crc    (parse_frame_crc),
    .parse_seq          (parse_seq),
    .parse_chan_select  (parse_chan_select),
    .parse_crc8_good    (parse_crc8_good),
    .parse_crc_start    (parse_crc_start),
    .parse_crc_feed     (parse_crc_feed),
    .parse_over         (parse_over),
    .parse_second       (parse_second),
    .parse_invalid_seen (parse_invalid_seen),
    .parse_length_bad   (parse_length_bad),
    .frame_open         (parse_frame_open)
  );

  frame_checker #(
    .CHANNELS (CHANNELS)
  ) u_frame_checker (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .lane_active          (lane_active),
    .parse_valid          (parse_valid),
    .parse_data           (parse_data),
    .parse_sdf            (parse_sdf),
    .parse_sbf            (parse_sbf),
    .parse_eof            (parse_eof),
    .parse_fct            (parse_fct),
    .parse_ack            (parse_ack),
    .parse_nack           (parse_nack),
    .parse_stray          (parse_stray),
    .parse_abort          (parse_abort),
    .parse_word           (parse_word),
    .parse_frame_crc      (parse_frame_crc),
    .parse_seq            (parse_seq),
    .parse_chan_select    (parse_chan_select),
    .parse_crc8_good      (parse_crc8_good),
    .parse_crc_start      (parse_crc_start),
    .parse_crc_feed       (parse_crc_feed),
    .parse_over           (parse_over),
    .parse_second         (parse_second),
    .parse_invalid_seen   (parse_invalid_seen),
    .parse_length_bad     (parse_length_bad),
    .parse_frame_open     (parse_frame_open),
    .chan_enable          (chan_enable),
    .buf_full             (buf_full),
    .queue_full           (queue_full),
    .bcast_full           (bcast_full),
    .buf_write            (buf_write),
    .buf_write_chan       (buf_write_chan),
    .buf_write_data       (buf_write_data),
    .buf_commit           (buf_commit),
    .buf_commit_chan      (buf_commit_chan),
    .buf_commit_eop       (buf_commit_eop),
    .buf_rewind           (buf_rewind),
    .buf_rewind_chan      (buf_rewind_chan),
    .token_return         (token_return),
    .token_return_chan    (token_return_chan),
    .bcast_stage_write    (bcast_stage_write),
    .bcast_stage_select   (bcast_stage_select),
    .bcast_commit         (bcast_commit),
    .ack_request          (ack_request),
    .ack_seq              (ack_seq),
    .nack_request         (nack_request),
    .nack_seq             (nack_seq),
    .far_fct              (far_fct),
    .far_fct_chan         (far_fct_chan),
    .far_ack              (far_ack),
    .far_nack             (far_nack),
    .far_seq              (far_seq),
    .event_crc16_error    (event_crc16_error),
    .event_crc8_error     (event_crc8_error),
    .event_seq_error      (event_seq_error),
    .event_duplicate      (event_duplicate),
    .event_refused        (event_refused),
    .event_protocol_error (event_protocol_error),
    .event_bcast_dropped  (event_bcast_dropped),
    .event_bcast_good     (event_bcast_good),
    .event_frame_good     (event_frame_good),
    .event_frame_bad      (event_frame_bad),
    .expected_seq         (expected_seq),
    .nack_outstanding     (nack_outstanding),
    .frame_open           (frame_open)
  );

  // --------------------------------------------------------------------------
  // Channel buffers
  // --------------------------------------------------------------------------
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    channel_buffer #(
      .INDEX (channel)
    ) u_channel_buffer (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .buf_write         (buf_write),
      .buf_write_chan    (buf_write_chan),
      .buf_write_data    (buf_write_data),
      .buf_commit        (buf_commit),
      .buf_commit_chan   (buf_commit_chan),
      .buf_commit_eop    (buf_commit_eop),
      .buf_rewind        (buf_rewind),
      .buf_rewind_chan   (buf_rewind_chan),
      .token_return      (token_return),
      .token_return_chan (token_return_chan),
      .buf_full          (buf_full[channel]),
      .queue_full        (queue_full[channel]),
      .enable            (chan_enable[channel]),
      .credit_limit      (credit_limit[channel]),
      .bist_busy         (bist_busy),
      .fct_want          (fct_want[channel]),
      .fct_grant         (fct_grant[channel]),
      .outstanding       (outstanding[channel]),
      .ready             (chan_ready[channel]),
      .head_eop          (head_eop[channel]),
      .head_words        (head_words[channel]),
      .read_enable       (read_enable[channel]),
      .pop_empty         (pop_empty[channel]),
      .read_data         (read_data[channel]),
      .bist_clear        (channel_clear),
      .empty             (chan_empty[channel]),
      .occupancy         (occupancy[channel]),
      .queue_entries     (queue_entries[channel]),
      .bist_en           (bist_en),
      .bist_write_enable (bist_write_enable),
      .bist_write_addr   (bist_write_addr),
      .bist_write_data   (bist_write_data),
      .bist_read_enable  (bist_read_enable),
      .bist_read_addr    (bist_read_addr)
    );
  end

  assign all_channels_empty = &chan_empty;

  // --------------------------------------------------------------------------
  // Broadcast buffer and link requests
  // --------------------------------------------------------------------------
  bcast_buffer u_bcast_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .stage_write  (bcast_stage_write),
    .stage_select (bcast_stage_select),
    .stage_data   (buf_write_data),
    .commit       (bcast_commit),
    .full         (bcast_full),
    .bcast_valid  (bcast_valid),
    .bcast_more   (bcast_more),
    .bcast_type   (bcast_type),
    .bcast_word0  (bcast_word0),
    .bcast_word1  (bcast_word1),
    .bcast_pop    (bcast_pop)
  );

  link_requests #(
    .CHANNELS (CHANNELS)
  ) u_link_requests (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .ack_request       (ack_request),
    .ack_seq           (ack_seq),
    .nack_request      (nack_request),
    .nack_seq          (nack_seq),
    .far_fct           (far_fct),
    .far_fct_chan      (far_fct_chan),
    .far_ack           (far_ack),
    .far_nack          (far_nack),
    .far_seq           (far_seq),
    .fct_want          (fct_want),
    .fct_grant         (fct_grant),
    .sideband_valid    (sideband_valid),
    .sideband_ready    (sideband_ready),
    .sideband_type     (sideband_type),
    .sideband_chan     (sideband_chan),
    .sideband_seq      (sideband_seq),
    .far_credits       (far_credits),
    .far_credits_clear (far_credits_clear)
  );

  // --------------------------------------------------------------------------
  // Drain and host output
  // --------------------------------------------------------------------------
  drain_scheduler #(
    .CHANNELS (CHANNELS)
  ) u_drain_scheduler (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ready            (chan_ready),
    .head_eop         (head_eop),
    .head_words       (head_words),
    .queue_entries    (queue_entries),
    .read_enable      (read_enable),
    .pop_empty        (pop_empty),
    .read_data        (read_data),
    .slot_enable      (slot_enable),
    .slot_length      (slot_length),
    .window_length    (window_length),
    .slot_table       (slot_table),
    .chan_priority    (channel_priority),
    .chan_reserve     (reserve),
    .bcast_valid      (bcast_valid),
    .bcast_more       (bcast_more),
    .bcast_type       (bcast_type),
    .bcast_word0      (bcast_word0),
    .bcast_word1      (bcast_word1),
    .bcast_pop        (bcast_pop),
    .host_phase       (host_phase),
    .data_push        (data_push),
    .data_word        (data_word),
    .data_chan        (data_chan),
    .data_eop         (data_eop),
    .data_space       (data_space),
    .drain_idle       (drain_idle)
  );

  host_tx u_host_tx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .data_push      (data_push),
    .data_word      (data_word),
    .data_chan      (data_chan),
    .data_eop       (data_eop),
    .data_space     (data_space),
    .sideband_valid (sideband_valid),
    .sideband_ready (sideband_ready),
    .sideband_type  (sideband_type),
    .sideband_chan  (sideband_chan),
    .sideband_seq   (sideband_seq),
    .host_stop      (host_stop),
    .host_phase     (host_phase),
    .host_clk       (host_clk),
    .host_data      (host_data),
    .host_chan      (host_chan),
    .host_eop       (host_eop),
    .host_side      (host_side),
    .host_valid     (host_valid)
  );

  // --------------------------------------------------------------------------
  // Registers, SPI and memory test
  // --------------------------------------------------------------------------
  spi_slave u_spi_slave (
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk         (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  reg_file #(
    .CHANNELS (CHANNELS)
  ) u_reg_file (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .reg_request          (reg_request),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .lane_reset           (lane_reset_bit),
    .slot_enable          (slot_enable),
    .bist_check           (bist_check),
    .bist_start           (bist_start),
    .chan_enable          (chan_enable),
    .slot_length          (slot_length),
    .window_length        (window_length),
    .credit_limit         (credit_limit),
    .channel_priority     (channel_priority),
    .reserve              (reserve),
    .slot_table           (slot_table),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_refused         (bist_refused),
    .bist_fail            (bist_fail),
    .lane_aligned         (lane_aligned),
    .nack_outstanding     (nack_outstanding),
    .expected_seq         (expected_seq),
    .occupancy            (occupancy),
    .queue_entries        (queue_entries),
    .outstanding          (outstanding),
    .far_credits          (far_credits),
    .far_credits_clear    (far_credits_clear),
    .event_crc16_error    (event_crc16_error),
    .event_crc8_error     (event_crc8_error),
    .event_seq_error      (event_seq_error),
    .event_duplicate      (event_duplicate),
    .event_refused        (event_refused),
    .event_protocol_error (event_protocol_error),
    .event_bcast_dropped  (event_bcast_dropped),
    .event_bcast_good     (event_bcast_good),
    .event_frame_good     (event_frame_good),
    .event_frame_bad      (event_frame_bad)
  );

  mbist #(
    .CHANNELS (CHANNELS)
  ) u_mbist (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .start              (bist_start),
    .check_invert       (bist_check),
    .lane_reset_bit     (lane_reset_bit),
    .drain_idle         (drain_idle),
    .all_channels_empty (all_channels_empty),
    .frame_open         (frame_open),
    .busy               (bist_busy),
    .done               (bist_done),
    .refused            (bist_refused),
    .fail               (bist_fail),
    .lane_hold          (lane_hold),
    .bist_en            (bist_en),
    .bist_write_enable  (bist_write_enable),
    .bist_write_addr    (bist_write_addr),
    .bist_write_data    (bist_write_data),
    .bist_read_enable   (bist_read_enable),
    .bist_read_addr     (bist_read_addr),
    .channel_clear      (channel_clear),
    .read_data          (read_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after placement, so the scan outputs stay tied low here.
  assign scan_out = 8'h00;

endmodule
