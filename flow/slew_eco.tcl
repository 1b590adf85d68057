# ============================================================================
# slew_eco.tcl : a buffer at the driver of each net over its slew limit
# ============================================================================
# Runs on the arm stage's database (13_arm.odb), timed on sign-off's
# extraction of it, and writes 14_slew.odb, with final.odb and final.def
# where it changes the layout.
#
# In run R33 the detailed router took the core-side net of the lane_data[7]
# pad 2,134 um round the west pin channel to a repair buffer 330 um from the
# pad (0.438 pF of wire), and the pad's p2c pin saw 1.224 ns at the slow
# corner against its 1.2 ns limit; the ECO rounds' repair_design left it.
# Each net with a pin over its limit at the slow corner, other than the
# bond-side pins of the pads, gets a buffer at its driver that takes every
# load, legalized into the nearest free row, and loses its antenna diodes.
# The new connections make the global router route both nets afresh (in R33
# the pad's net then has 0.046 pF of wire and 0.256 ns). Only the new buffers move;
# every clock-rule net is routed afresh as in the ECO rounds, and the
# rounds' antenna passes follow. Where no pin is over its limit the
# database is copied unchanged.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

set build   $::env(BUILD)
set input   $build/13_arm.odb
set output  $build/14_slew.odb
set reports $build/reports
file mkdir $reports
set slew_buffer sg13g2_buf_8

# The session is set up as the ECO rounds' is
open_corners_stage $input
set_layer_parasitics
set ::test_pins_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
drop_free_test_pairings
time_scan_inputs
drop_host_outputs
protect_ports_and_gates
foreach corner {slow fast} {
  set spef [glob -nocomplain $::env(SLEW_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "expected one $corner SPEF in $::env(SLEW_PARASITICS), found [llength $spef]"
  }
  read_spef -corner $corner [lindex $spef 0]
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
sta::find_timing

# ----------------------------------------------------------------------------
# Pins over their slew limit
# ----------------------------------------------------------------------------
report_check_types -max_slew -violators -corner slow -digits 3 > $reports/slew_violators.rpt
set channel [open $reports/slew_violators.rpt]
set lines [split [read $channel] \n]
close $channel

set nets [dict create]
set pad_pins 0
foreach line $lines {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)\s*$} $line -> name limit slew slack]} {
    error "unread line in the slew report: $line"
  }
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "no single pin named $name"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[llength [$net getBTerms]]} {
    incr pad_pins
    continue
  }
  dict set nets [$net getName] [list $net $name $limit $slew]
}

set channel [open $reports/slew_nets.rpt w]
puts $channel "Nets over their slew limit on sign-off's extraction of 13_arm.odb, slow corner"
puts $channel "$pad_pins bond-side pad pins left out, as sign-off leaves them"
dict for {name entry} $nets {
  lassign $entry net pin limit slew
  puts $channel [format "%-44s %-44s slew %s ns, limit %s ns" $name $pin $slew $limit]
}
close $channel
puts [exec cat $reports/slew_nets.rpt]

if {![dict size $nets]} {
  write_figures slew [dict create gr_overflow - drc_markers -]
  # file copy keeps the input's date, which would leave the stage older
  # than its stamp
  file copy -force $input $output.tmp
  file mtime $output.tmp [clock seconds]
  file rename -force $output.tmp $output
  puts "slew repair: no net over its limit, $input copied unchanged"
  exit
}

# ----------------------------------------------------------------------------
# A buffer at each driver
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set rerouted [dict create]
set moved {}
set count 0
dict for {name entry} $nets {
  set net [lindex $entry 0]
  set driver NULL
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "net $name has no driver"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slew_buffer] slew_buffer_$count]
  set buffer_net [odb::dbNet_create $block slew_net_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved $buffer
  dict set rerouted [$net getName] $net
  dict set rerouted [$buffer_net getName] $buffer_net
  puts [format "slew_buffer_%d at %.2f %.2f um drives %d loads of %s, %d diodes out" $count \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads] $name $diodes]
  incr count
}
global_connect

# Only the new buffers move when they are legalized
foreach inst [$block getInsts] {
  if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "%s legalized at %.2f %.2f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# As in the ECO rounds, every clock-rule net is routed afresh: the detailed
# router, run again on a routed database, leaves some of them open
proc destroy_trunk_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "[destroy_trunk_wires] clock trunk nets to be routed afresh"
file delete -force $reports/slew_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/slew_congestion.rpt -allow_congestion
puts "[dict size $rerouted] nets changed, overflow [global_route_overflow $reports/slew_congestion.rpt]"

detailed_route -output_drc $reports/slew_drc.rpt -verbose 1

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
}

# Antennas, as in the ECO rounds
set antenna_round 0
while {[check_antennas -report_file $reports/slew_antennas.rpt] > 0 && $antenna_round < 3} {
  repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
  destroy_trunk_wires
  detailed_route -output_drc $reports/slew_drc.rpt -verbose 1
  incr antenna_round
}
set antenna_nets [check_antennas -report_file $reports/slew_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after $antenna_round antenna passes"
}
puts "antenna violations left: 0 nets after $antenna_round rounds"

# ----------------------------------------------------------------------------
# Fill and the final database
# ----------------------------------------------------------------------------
filler_placement $::fill_cells
global_connect
check_placement -verbose

set channel [open $reports/slew_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$drc_markers} {
  error "$drc_markers routing DRC markers after the slew repair"
}
write_figures slew [dict create \
  gr_overflow [global_route_overflow $reports/slew_congestion.rpt] drc_markers $drc_markers]
write_stage $output
write_stage $build/final.odb
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def
puts "slew repair: [dict size $nets] nets buffered, 0 DRC markers"
