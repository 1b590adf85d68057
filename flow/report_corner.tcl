# ============================================================================
# report_corner.tcl : functional timing of a stage at one corner
# ============================================================================

# A forwarded clock is judged with one corner loaded, as sign-off does, so
# this session reads only the views of CORNER (slow or fast).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

set build  $::env(BUILD)
set stage  $::env(STAGE)
set corner $::env(CORNER)

set views [dict create \
  slow [list $::stdcell_slow_lib $::io_slow_lib $::sram_slow_lib] \
  fast [list $::stdcell_fast_lib $::io_fast_lib $::sram_fast_lib]]

set_thread_count 8
foreach lef [list $::tech_lef $::stdcell_lef $::io_lef $::sram_lef $::bondpad_lef] {
  read_lef $lef
}
foreach lib [dict get $views $corner] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set_layer_parasitics

set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# Placed stages are estimated and a routed one is extracted
if {$::env(PARASITICS) eq "extract"} {
  extract_routed $build/${stage}_$corner.spef $corner
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Reports
# ============================================================================
set prefix $build/reports/${stage}_$corner
report_checks -path_delay max -group_path_count 3 -format end > $prefix.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $prefix.rpt
report_checks -path_delay min_max -to [get_ports {host_data[*] host_chan[*] host_eop host_side host_valid}] \
  -format full_clock_expanded -digits 3 >> $prefix.rpt
report_path_groups max ${prefix}_groups.rpt
report_clock_tree ${prefix}_clocks.rpt

set channel [open ${prefix}_timing.txt w]
puts $channel [format "%-16s %s" stage  $stage]
puts $channel [format "%-16s %s" corner $corner]
puts $channel [format "%-16s %.3f" setup_wns_ns [sta::worst_slack -max]]
puts $channel [format "%-16s %.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts $channel [format "%-16s %.3f" hold_wns_ns  [sta::worst_slack -min]]
puts $channel [format "%-16s %.3f" hold_tns_ns  [sta::total_negative_slack -min]]
close $channel
puts [exec cat ${prefix}_timing.txt]
