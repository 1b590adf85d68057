// ============================================================================
// mbist.sv : March C- controller for the channel SRAMs
// ============================================================================

module mbist #(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Control and start conditions
  input  logic                start,
  input  logic                check_invert,
  input  logic                lane_reset_bit,
  input  logic                drain_idle,
  input  logic                all_channels_empty,
  input  logic                frame_open,

  // Status
  output logic                busy,
  output logic                done,
  output logic                refused,
  output logic [CHANNELS-1:0] fail,
  output logic                lane_hold,

  // SRAM test ports, shared by every channel
  output logic                bist_en,
  output logic                bist_write_enable,
  output logic [9:0]          bist_write_addr,
  output logic [31:0]         bist_write_data,
  output logic                bist_read_enable,
  output logic [9:0]          bist_read_addr,
  output logic                channel_clear,
  input  logic [31:0]         read_data [CHANNELS]
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_RUN,
    STATE_LEAVE,
    STATE_GAP,
    STATE_CLEAR
  } state_t;

  // --------------------------------------------------------------------------
  // Start and status
  // --------------------------------------------------------------------------
  state_t state_q;
  logic   accept;
  logic   busy_q;
  logic   done_q;
  logic   refused_q;
  logic   last_operation;

  assign accept = start && lane_reset_bit && drain_idle && all_channels_empty && !frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      done_q    <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q    <= accept;
        done_q    <= 1'b0;
        refused_q <= !accept;
      end else if (state_q == STATE_CLEAR) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign busy      = busy_q;
  assign done      = done_q;
  assign refused   = refused_q;
  assign lane_hold = busy_q;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Outputs are registered, so the pins follow the state one cycle late. The
  // BIST_EN rises as ENTER begins, and the first enable of the march follows
  // two cycles later, so that the SRAM sees no operation from one cycle
  // before to one cycle after the change. Enables are low in GAP and CLEAR,
  // on both sides of its fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (accept) begin
            state_q <= STATE_ENTER;
          end
        end
        STATE_ENTER: state_q <= STATE_RUN;
        STATE_RUN: begin
          if (last_operation) begin
            state_q <= STATE_LEAVE;
          end
        end
        STATE_LEAVE: state_q <= STATE_GAP;
        STATE_GAP:   state_q <= STATE_CLEAR;
        default:     state_q <= STATE_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // element 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [2:0] element_q;
  logic [9:0] address_q;
  logic       second_q;
  logic       element_down;
  logic       element_pairs;
  logic       element_end;
  logic       step_address;
  logic       read_operation;
  logic       operation_value;
  logic       write_enable_q;
  logic       read_enable_q;
  logic       operation_value_q;

  assign element_down   = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_pairs  = (element_q != 3'd0) && (element_q != 3'd5);
  assign element_end    = element_down ? (address_q == 10'd0) : (address_q == 10'd1023);
  assign step_address   = !element_pairs || second_q;
  assign last_operation = (element_q == 3'd5) && element_end;

  // reads are the first half of a pair; element 0 only writes, element 5 only reads
  assign read_operation  = (element_q == 3'd5) || (element_pairs && !second_q);
  assign operation_value = element_q[0] ^ read_operation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      address_q <= '0;
      second_q  <= 1'b0;
    end else if (state_q == STATE_RUN) begin
      if (step_address) begin
        second_q <= 1'b0;
        if (element_end) begin
          element_q <= element_q + 3'd1;
          address_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 10'd1023 : 10'd0;
        end else if (element_down) begin
          address_q <= address_q - 10'd1;
        end else begin
          address_q <= address_q + 10'd1;
        end
      end else begin
        second_q <= 1'b1;
      end
    end else begin
      element_q <= '0;
      address_q <= '0;
      second_q  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM test port registers
  // --------------------------------------------------------------------------
  logic       bist_en_q;
  logic       channel_clear_q;
  logic [9:0] operation_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q           <= 1'b0;
      channel_clear_q     <= 1'b0;
      write_enable_q      <= 1'b0;
      read_enable_q       <= 1'b0;
      operation_value_q   <= 1'b0;
      operation_address_q <= '0;
    end else begin
      bist_en_q           <= (state_q == STATE_IDLE && accept) || (state_q == STATE_ENTER)
                             || (state_q == STATE_RUN) || (state_q == STATE_LEAVE);
      channel_clear_q     <= (state_q == STATE_GAP);
      write_enable_q      <= (state_q == STATE_RUN) && !read_operation;
      read_enable_q       <= (state_q == STATE_RUN) && read_operation;
      operation_value_q   <= operation_value;
      operation_address_q <= address_q;
    end
  end

  assign bist_en           = bist_en_q;
  assign bist_write_enable = write_enable_q;
  assign bist_write_addr   = operation_address_q;
  assign bist_write_data   = {32{operation_value_q}};
  assign bist_read_enable  = read_enable_q;
  assign bist_read_addr    = operation_address_q;
  assign channel_clear     = channel_clear_q;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // Read data reaches the channel's register two cycles after the read enable.
  logic [1:0]          compare_valid_q;
  logic [1:0]          compare_value_q;
  logic [CHANNELS-1:0] fail_q;
  logic [31:0]         expected_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_q <= '0;
      compare_value_q <= '0;
    end else begin
      compare_valid_q <= {compare_valid_q[0], read_enable_q};
      compare_value_q <= {compare_value_q[0], operation_value_q ^ check_invert};
    end
  end

  assign expected_word = {32{compare_value_q[1]}};

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_q[channel] <= 1'b0;
      end else if (accept) begin
        fail_q[channel] <= 1'b0;
      end else if (compare_valid_q[1] && (read_data[channel] != expected_word)) begin
        fail_q[channel] <= 1'b1;
      end
    end
  end

  assign fail = fail_q;

endmodule
