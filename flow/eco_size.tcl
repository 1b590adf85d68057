# ============================================================================
# eco_size.tcl : setup repair by cell sizing on the last ECO round
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

# The ECO rounds repair on sign-off's extraction, but a net whose pins a
# repair swaps or buffers has no parasitics until it is routed again, and
# is timed with no wire. Run R26's third round swapped two gates' pins,
# read +0.317 ns, and sign-off's extraction of its result read -0.186 ns,
# where the rerouted net loaded an a221oi_1 with 67 fF (1.26 ns). This round
# only sizes cells up, so that every net keeps its extracted wire, and
# routes again only the nets of the cells it resized.
set build $::env(BUILD)
open_corners_stage $build/11_eco.odb
set_layer_parasitics
set ::test_pins_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
drop_free_test_pairings
time_scan_inputs
drop_host_outputs
protect_ports_and_gates

set block   [ord::get_db_block]
set reports $build/reports

foreach corner {slow fast} {
  set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "expected one $corner SPEF in $::env(ECO_PARASITICS), found [llength $spef]"
  }
  read_spef -corner $corner [lindex $spef 0]
}
report_corner_summary $reports/eco4_before_summary.rpt

# ============================================================================
# Sizing
# ============================================================================
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Paths within 0.2 ns are sized, twice the later rounds' margin, since
# sizing alone reaches less far
set setup_margin 0.20

remove_fillers
global_route -start_incremental
repair_timing -setup -sequence sizeup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization $::place_max_utilization
report_corner_summary $reports/eco4_repaired_summary.rpt

# Hold is judged after sizing, and the round stops on a new miss rather
# than adding buffers, whose nets would again be timed with no wire
if {[worst_slack_at min slow] < 0 || [worst_slack_at min fast] < 0} {
  error "sizing left a hold miss: [format %.3f [worst_slack_at min slow]] ns slow,\
    [format %.3f [worst_slack_at min fast]] ns fast"
}

# ============================================================================
# Placement and routing of the resized cells
# ============================================================================
set resized {}
set rerouted [dict create]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "[llength $resized] cells resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}

# The clock-rule nets are routed afresh as in every ECO round (eco.tcl)
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rule_nets
  }
}
file delete -force $reports/eco4_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco4_congestion.rpt -allow_congestion
puts "[dict size $rerouted] nets and $rule_nets clock-rule nets routed again,\
  overflow [global_route_overflow $reports/eco4_congestion.rpt]"
detailed_route -output_drc $reports/eco4_drc.rpt -verbose 1

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
}
set antenna_nets [check_antennas -report_file $reports/eco4_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after sizing"
}

# ============================================================================
# Fill and the final database
# ============================================================================
filler_placement $::fill_cells
global_connect
check_placement -verbose

write_stage $build/12_eco.odb
write_stage $build/final.odb
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def

set channel [open $reports/eco4_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set overflow [odb::dbIntProperty_find $block global_route_overflow]
write_figures eco4 [dict create \
  gr_overflow [expr {$overflow eq "NULL" ? "-" : [$overflow getValue]}] drc_markers $drc_markers]
