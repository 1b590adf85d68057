# ============================================================================
# eco.tcl : hold and antenna repair on the routed chip
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

set build $::env(BUILD)
open_corners_stage $build/8_route.odb
set_layer_parasitics
set ::test_pins_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
drop_free_test_pairings
drop_host_outputs
protect_ports_and_gates

set block   [ord::get_db_block]
set reports $build/reports

# ============================================================================
# Extracted parasitics
# ============================================================================
# The routed wires' parasitics come from the route stage's extraction, since
# extracting in this session would change the wires that are routed again
# below. The extraction has one model for both corners.
read_spef $build/route_slow.spef
report_corner_summary $reports/eco_before_summary.rpt

# ============================================================================
# Hold and setup repair
# ============================================================================
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::route_hold_margin -max_utilization $::place_max_utilization \
  -max_buffer_percent $::cts_hold_buffer_percent
if {[worst_slack_at max slow] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering
}

# Only new and resized cells move when they are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "[llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a changed cell are routed again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
file delete -force $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -allow_congestion
puts "[dict size $rerouted] nets routed again, overflow [global_route_overflow $reports/eco_congestion.rpt]"

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# ============================================================================
# Antennas
# ============================================================================
# Each round adds diodes where check_antennas still finds a violation and
# routes their nets again
set round 0
while {[check_antennas -report_file $reports/eco_antennas.rpt] > 0 && $round < 3} {
  repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
puts "antenna violations left: $antenna_nets nets after $round rounds"

# ============================================================================
# Fill and the final database
# ============================================================================
filler_placement $::fill_cells
global_connect
check_placement -verbose

write_stage $build/9_eco.odb
write_stage $build/final.odb
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def

# ============================================================================
# Reports
# ============================================================================
set channel [open $reports/eco_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $channel]]
close $channel

set overflow [odb::dbIntProperty_find $block global_route_overflow]
write_figures eco [dict create \
  gr_overflow [expr {$overflow eq "NULL" ? "-" : [$overflow getValue]}] drc_markers $drc_markers]
