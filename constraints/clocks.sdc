# ============================================================================
# clocks.sdc : pad clocks, uncertainty and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks at their pads
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
create_clock -name spi_sclk -period $spi_period  [get_ports spi_sclk]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Uncertainty and on-chip variation
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Duty cycle of core_clk
# ----------------------------------------------------------------------------
# The board may give core_clk a duty cycle of 45% to 55%, which moves each
# falling edge by up to 5% of the period against the rising ones. Paths from
# one edge to the other take that shift on top of their uncertainty, and so
# do the host outputs against host_clk, which the falling edges make.
set core_duty_shift [expr {0.05 * $core_period}]
foreach {from_edge to_edge} {-rise_from -fall_to -fall_from -rise_to} {
  set_clock_uncertainty $from_edge [get_clocks core_clk] $to_edge [get_clocks core_clk] \
    -setup [expr {0.30 + $core_duty_shift}]
  set_clock_uncertainty $from_edge [get_clocks core_clk] $to_edge [get_clocks core_clk] \
    -hold  [expr {0.05 + $core_duty_shift}]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
