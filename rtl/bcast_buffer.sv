// ============================================================================
// bcast_buffer.sv : four-entry broadcast frame store with staging
// ============================================================================

module bcast_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // Staging and commit from the checker
  input  logic        stage_write,
  input  logic [1:0]  stage_select,
  input  logic [31:0] stage_data,
  input  logic        commit,
  output logic        full,

  // Read side to the drain
  output logic        bcast_valid,
  output logic        bcast_more,
  output logic [7:0]  bcast_type,
  output logic [31:0] bcast_word0,
  output logic [31:0] bcast_word1,
  input  logic        bcast_pop
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------
  // Select 0 carries the SBF word, whose byte 1 is the broadcast type.
  logic [7:0]  stage_type_q;
  logic [31:0] stage_word0_q;
  logic [31:0] stage_word1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_type_q  <= '0;
      stage_word0_q <= '0;
      stage_word1_q <= '0;
    end else if (stage_write) begin
      case (stage_select)
        2'd0:    stage_type_q  <= stage_data[15:8];
        2'd1:    stage_word0_q <= stage_data;
        default: stage_word1_q <= stage_data;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // The checker drops a broadcast instead of committing it while full is set.
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [7:0]  entry_type_q  [DEPTH];
  logic [31:0] entry_word0_q [DEPTH];
  logic [31:0] entry_word1_q [DEPTH];
  logic        push;
  logic        pop;

  assign full        = (write_pointer_q[2] != read_pointer_q[2]) && (write_pointer_q[1:0] == read_pointer_q[1:0]);
  assign bcast_valid = (write_pointer_q != read_pointer_q);
  assign bcast_more  = (3'(write_pointer_q - read_pointer_q) > 3'd1);
  assign push        = commit;
  assign pop         = bcast_pop && bcast_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_type_q[entry]  <= '0;
        entry_word0_q[entry] <= '0;
        entry_word1_q[entry] <= '0;
      end
    end else if (push) begin
      entry_type_q[write_pointer_q[1:0]]  <= stage_type_q;
      entry_word0_q[write_pointer_q[1:0]] <= stage_word0_q;
      entry_word1_q[write_pointer_q[1:0]] <= stage_word1_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
    end
  end

  assign bcast_type  = entry_type_q[read_pointer_q[1:0]];
  assign bcast_word0 = entry_word0_q[read_pointer_q[1:0]];
  assign bcast_word1 = entry_word1_q[read_pointer_q[1:0]];

endmodule
