# ============================================================================
# handoff_liberty.tcl : timing model of the chip ports at one corner
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_LIB)

# One corner a session, since with several corners loaded the model of the
# faster one takes the slower one's clock-to-output delays
open_final $corner
read_spef $::env(HANDOFF_SPEF)

# The functional SDC is read without its board driver. The model would count
# the driver's delay into every arc, and the integrator's own driver would
# then be counted twice. set_drive 0 leaves the driving cell in place, so
# the command is set aside while the SDC is read.
set ::clock_tree_built 1
rename ::set_driving_cell ::set_driving_cell_board
proc ::set_driving_cell {args} {}
read_sdc_strict constraints/sfrx_chip.func.sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_board ::set_driving_cell

# host_clk is a generated clock on its own output port, and the model would
# time that port against itself (a falling-edge arc of -13.9 ns at the slow
# corner). Without the generated clock, host_clk leaves as an output of
# core_clk's falling edge beside the host data, and the integrator takes
# their skew from the two arcs.
delete_generated_clock [get_clocks host_clk]

write_timing_model -library_name sfrx_chip_$corner -cell_name sfrx_chip $output.tmp

set views [lmap lib [dict get $::corner_views $corner] {file tail $lib}]
add_title $output "/* [generated_by handoff_liberty.tcl] */\n/* Mode func without board driver, host_clk an output of core_clk, views [join $views {, }], parasitics [file tail $::env(HANDOFF_SPEF)] */"
