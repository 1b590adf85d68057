# ============================================================================
# report_corner.tcl : timing of a stage in one mode and corner
# ============================================================================

# A forwarded clock is judged with one corner loaded, as sign-off does, so
# this session reads only the views of CORNER (slow or fast).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

set build  $::env(BUILD)
set stage  $::env(STAGE)
set corner $::env(CORNER)
set mode   $::env(MODE)

set_thread_count 8
foreach lef [list $::tech_lef $::stdcell_lef $::io_lef $::sram_lef $::bondpad_lef] {
  read_lef $lef
}
foreach lib [dict get $::corner_views $corner] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set_layer_parasitics

set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# Placed stages are estimated. A routed one reads sign-off's extraction of
# the same database, so that its figures and sign-off's differ only where
# the two sessions do.
if {$::env(PARASITICS) eq "estimate"} {
  estimate_parasitics -placement
} else {
  set spef [glob -nocomplain $::env(PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "expected one $corner SPEF in $::env(PARASITICS), found [llength $spef]"
  }
  read_spef [lindex $spef 0]
}

# ============================================================================
# Reports
# ============================================================================
set prefix $build/reports/${stage}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
report_checks -path_delay max -group_path_count 3 -format end > $prefix.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $prefix.rpt
report_checks -path_delay min_max -to [get_ports {host_data[*] host_chan[*] host_eop host_side host_valid}] \
  -format full_clock_expanded -digits 3 >> $prefix.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > ${prefix}_worst.rpt
report_path_groups max ${prefix}_groups.rpt
report_clock_tree ${prefix}_clocks.rpt

set channel [open ${prefix}_timing.txt w]
puts $channel [format "%-16s %s" stage  $stage]
puts $channel [format "%-16s %s" mode   $mode]
puts $channel [format "%-16s %s" corner $corner]
puts $channel [format "%-16s %.3f" setup_wns_ns [sta::worst_slack -max]]
puts $channel [format "%-16s %.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts $channel [format "%-16s %.3f" hold_wns_ns  [sta::worst_slack -min]]
puts $channel [format "%-16s %.3f" hold_tns_ns  [sta::total_negative_slack -min]]
close $channel
puts [exec cat ${prefix}_timing.txt]
