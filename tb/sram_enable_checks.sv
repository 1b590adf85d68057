// ============================================================================
// sram_enable_checks.sv  SRAM enables around BIST_EN changes
// ============================================================================
`timescale 1ns/1ps

module sram_enable_checks (
  input logic clk,
  input logic bist_en,
  input logic write_enable,
  input logic read_enable,
  input logic bist_write_enable,
  input logic bist_read_enable
);

  logic functional_enable;
  logic bist_enable;
  logic any_enable;
  int   changes;

  assign functional_enable = write_enable | read_enable;
  assign bist_enable = bist_write_enable | bist_read_enable;
  assign any_enable = functional_enable | bist_enable;

  // rst_n ends a march asynchronously, which the SRAM rule cannot cover
  default disable iff (sfrx_tb.rst_n !== 1'b1);

  // Quiet from one cycle before to one cycle after each change
  quiet_before_change: assert property (@(posedge clk)
    $changed(bist_en) |-> (!any_enable && !$past(any_enable)))
    else $error("SRAM enable active in or before a BIST_EN change");

  quiet_after_change: assert property (@(posedge clk)
    ($past(bist_en) != $past(bist_en, 2)) |-> !any_enable)
    else $error("SRAM enable active in the cycle after a BIST_EN change");

  // Each path only while it owns the ports
  functional_in_bist: assert property (@(posedge clk) bist_en |-> !functional_enable)
    else $error("functional SRAM enable while BIST_EN is 1");

  bist_in_function: assert property (@(posedge clk) !bist_en |-> !bist_enable)
    else $error("BIST SRAM enable while BIST_EN is 0");

  always @(posedge clk)
    if (sfrx_tb.rst_n === 1'b1 && $changed(bist_en))
      changes++;

  final
    $display("SRAM enable checks: %m saw %0d BIST_EN changes", changes);

endmodule

bind sram_2p_1024x32 sram_enable_checks u_enable_checks (.*);
