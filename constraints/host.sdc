# ============================================================================
# host.sdc : host bus against the forwarded host_clk
# ============================================================================

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# The divider toggles on each falling core_clk edge, so host_clk at its pad
# rises on edge 2 and falls on edge 4 of core_clk.
create_generated_clock -name host_clk -source [get_ports core_clk] -edges {2 4 6} \
  [get_ports host_clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
set_clock_uncertainty -hold  0.05 [get_clocks host_clk]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks host_clk] -setup [expr {0.30 + $core_duty_shift}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks host_clk] -hold  [expr {0.05 + $core_duty_shift}]

# Created after the pad clocks, so it takes their propagation here
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [get_clocks host_clk]
}

# ----------------------------------------------------------------------------
# Outputs at the board
# ----------------------------------------------------------------------------
set host_outputs [get_ports {host_data[*] host_chan[*] host_eop host_side host_valid}]

set_output_delay -clock host_clk -max 8.5  $host_outputs
set_output_delay -clock host_clk -min -2.0 $host_outputs

# The output registers load only on the launch edge, half a core period
# before host_clk falls. Setup is checked from that edge to the host_clk rise
# 14.15 ns later, and hold against the next launch one host cycle on.
set host_registers [get_cells {u_core.u_host_tx.host_*_q*}]
set_multicycle_path 2 -setup -start -from $host_registers -to [get_clocks host_clk]
set_multicycle_path 1 -hold  -start -from $host_registers -to [get_clocks host_clk]
