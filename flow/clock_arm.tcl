# ============================================================================
# clock_arm.tcl : a core_clk arm that routing left late, moved into the logic
# ============================================================================
# Runs on the sizing round's database (12_eco.odb), timed on sign-off's
# extraction of it, and writes 13_arm.odb with final.odb and final.def for
# the layout and sign-off.
#
# The tree stage puts each column's arm buffer just outside the column's
# inner edge, at the tap's height, and lets it drive the branch heads in the
# pin channels of both column halves directly where a half holds one
# channel, as at eight channels. In run R30 the corridor along the east
# column's inner edge beside SRAM 6 carried the signal nets of SRAMs 6 and 7
# (86 Metal4 wires across it at a height of 1,550 um), and the east arm's
# wide-rule wire to the column's north half ran south and round the column's
# outer edge: 2,880 um for pins 1,417 um apart by half-perimeter, with 36
# antenna diodes that the first round hung on it. Its heads saw a 1.04 ns
# slew on the kit's magic-derived rules, the SRAMs of channels 6 and 7 came
# 0.4 ns after the registers' median on sign-off's extraction, and core_clk's
# skew on the magic-derived rules was 0.805 ns (make clock-tree), over the
# requirements' 0.6 ns. Leg buffers, delay buffers taken out of the late
# chains, the narrower clock rule and the arm moved alone were tried on that
# database, and each left the arm routed round the column again.
#
# An arm with a branch chain later than the registers' median by more than
# its tolerance and one buffer step (the first round's figures) gets, for
# each column half whose heads it drives directly, a leg buffer at the arm's
# place at the height of that half's heads, which then drives them. The arm
# loses its antenna diodes and moves 146.4 um (305 sites) from the column
# towards the tap, past the corridor, so that its wire runs up and down in
# the logic and the legs' wires run along the pin channels. Only the arm and
# the legs move; every clock-rule net is routed afresh as in the ECO rounds,
# and the rounds' antenna passes follow. Where no arm is late (run R31, ten
# channels) the database is copied unchanged.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

set build   $::env(BUILD)
set input   $build/12_eco.odb
set output  $build/13_arm.odb
set reports $build/reports
file mkdir $reports
set arm_shift_sites 305

# The session is set up as the ECO rounds' is, so that its figures compare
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
  set spef [glob -nocomplain $::env(ARM_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "expected one $corner SPEF in $::env(ARM_PARASITICS), found [llength $spef]"
  }
  read_spef -corner $corner [lindex $spef 0]
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
sta::find_timing

# ----------------------------------------------------------------------------
# Register median, as the first ECO round takes it
# ----------------------------------------------------------------------------
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
if {![llength $registers]} {
  error "no core_clk register clock pin"
}
set median [lindex [lsort -real $registers] [expr {[llength $registers] / 2}]]

# ----------------------------------------------------------------------------
# Chains of delay buffers and the sinks below them
# ----------------------------------------------------------------------------
proc output_net {inst} {
  foreach name {X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc real_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_delay_buffer {inst} {
  return [expr {[string match core_clk_delay_* [$inst getName]]
                && [[$inst getMaster] getName] eq $::clock_delay_buffer}]
}
# Clock sinks below a net (register clock pins, latch gates, SRAM clock
# pins), through buffers, inverters and clock gates, each with its arrival
# from its own edge: a sink behind an odd number of inverters is clocked by
# the falling edge
set fall_edge [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 1]]
proc sinks_below {net inverted} {
  set sinks {}
  foreach iterm [real_loads $net] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {($master eq $::sram_master && [string match *_CLK $pin])
        || ([string match sg13g2_*df* $master] && $pin eq "CLK")
        || ([string match sg13g2_dl* $master] && $pin in {GATE GATE_N})} {
      lappend sinks [list "[$inst getName]/$pin" $inverted]
      continue
    }
    set flip [string match sg13g2_inv* $master]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set sinks [concat $sinks [sinks_below [$output getNet] [expr {$inverted ^ $flip}]]]
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Late arms
# ----------------------------------------------------------------------------
# Each chain of delay buffers below an arm, with the latest sink below it
proc arm_chains {arm} {
  set chains {}
  foreach head [real_loads [output_net $arm]] {
    set inst [$head getInst]
    set chain {}
    while {[is_delay_buffer $inst]} {
      lappend chain $inst
      set loads [real_loads [output_net $inst]]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
    set root [expr {[llength $chain] ? [output_net [lindex $chain end]] : [output_net $inst]}]
    set latest -1e9
    foreach sink [sinks_below $root 0] {
      lassign $sink name inverted
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at $name"
      }
      if {$inverted} {
        set arrival [expr {$arrival - $::fall_edge}]
      }
      set latest [expr {max($latest, $arrival)}]
    }
    set leaf [expr {[llength $chain] ? [[lindex [real_loads [output_net [lindex $chain end]]] 0] getInst] : $inst}]
    lappend chains [list $head $leaf $latest]
  }
  return $chains
}

set lines {}
set plans {}
foreach side {west east} {
  set arm [$block findInst core_clk_${side}_arm]
  if {$arm eq "NULL"} {
    error "no arm buffer core_clk_${side}_arm"
  }
  set late 0
  foreach entry [arm_chains $arm] {
    lassign $entry head leaf latest
    set tolerance [expr {[string match core_clk_sram_* [$leaf getName]] ? $::sram_balance_tolerance : $::early_sink_tolerance}]
    set over [expr {$latest - $median - $tolerance - $::clock_buffer_step}]
    lappend lines [format "%-5s %-26s %-28s latest %.3f ns, %+.3f ns on the median%s" $side \
      [[$head getInst] getName] [$leaf getName] $latest [expr {$latest - $median}] [expr {$over > 0 ? ", late" : ""}]]
    if {$over > 0} {
      set late 1
    }
  }
  if {$late} {
    lappend plans $arm
  }
}
set channel [open $reports/arm_chains.rpt w]
puts $channel "Branch chains of the core_clk arms on sign-off's extraction of 12_eco.odb, slow corner"
puts $channel [format "register median %.3f ns; late beyond the tolerance (%.2f ns, SRAM leaves %.2f) and a step of %.2f ns" \
  $median $::early_sink_tolerance $::sram_balance_tolerance $::clock_buffer_step]
foreach line $lines {
  puts $channel $line
}
close $channel
puts [exec cat $reports/arm_chains.rpt]

if {![llength $plans]} {
  write_figures arm [dict create gr_overflow - drc_markers -]
  file copy -force $input $output.tmp
  file rename -force $output.tmp $output
  puts "clock arms: none late, $input copied unchanged"
  exit
}

# ----------------------------------------------------------------------------
# Legs, and the arm into the logic
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set tap [$block findInst core_clk_tap]
if {$tap eq "NULL"} {
  error "no tap buffer core_clk_tap"
}
set tap_x [lindex [$tap getLocation] 0]
set site [expr {round($::site_width * $dbu)}]
set rerouted [dict create]
set moved {}
foreach arm $plans {
  set side [lindex [split [$arm getName] _] 2]
  set net [output_net $arm]
  lassign [$arm getLocation] arm_x arm_y
  set diodes 0
  set halves [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend halves [expr {$y < $arm_y ? "south" : "north"}] $iterm
  }
  dict set rerouted [$net getName] $net
  dict for {half pins} $halves {
    set sum 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sum [expr {$sum + $y}]
    }
    set leg_y [expr {round($sum / [llength $pins])}]
    set name core_clk_${side}_${half}_leg
    if {[$block findInst $name] ne "NULL"} {
      error "$name exists already"
    }
    set leg [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_top_buffer] $name]
    set leg_net [odb::dbNet_create $block ${name}_out]
    $leg_net setSigType CLOCK
    $leg_net setNonDefaultRule [$net getNonDefaultRule]
    [$leg findITerm A] connect $net
    [$leg findITerm X] connect $leg_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leg_net
    }
    $leg setLocation $arm_x $leg_y
    $leg setPlacementStatus PLACED
    lappend moved $leg
    dict set rerouted [$leg_net getName] $leg_net
    puts [format "leg %s at %.2f %.2f um drives %d branch heads" $name [expr {$arm_x / double($dbu)}] \
      [expr {$leg_y / double($dbu)}] [llength $pins]]
  }
  set shift [expr {($tap_x < $arm_x ? -1 : 1) * $arm_shift_sites * $site}]
  $arm setLocation [expr {$arm_x + $shift}] $arm_y
  $arm setPlacementStatus PLACED
  lappend moved $arm
  foreach iterm [$arm getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial]} {
      dict set rerouted [$other getName] $other
    }
  }
  puts [format "arm %s: %d diodes out, moved by %.2f um" $side $diodes [expr {$shift / double($dbu)}]]
}
global_connect

# Only the arms and legs move when they are legalized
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
file delete -force $reports/arm_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/arm_congestion.rpt -allow_congestion
puts "[dict size $rerouted] nets changed, overflow [global_route_overflow $reports/arm_congestion.rpt]"

detailed_route -output_drc $reports/arm_drc.rpt -verbose 1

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
while {[check_antennas -report_file $reports/arm_antennas.rpt] > 0 && $antenna_round < 3} {
  repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
  destroy_trunk_wires
  detailed_route -output_drc $reports/arm_drc.rpt -verbose 1
  incr antenna_round
}
set antenna_nets [check_antennas -report_file $reports/arm_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after $antenna_round antenna passes"
}
puts "antenna violations left: 0 nets after $antenna_round rounds"

# The arms' loads and wire as routed
foreach arm $plans {
  set net [output_net $arm]
  set loads [lmap iterm [real_loads $net] {[$iterm getInst] getName}]
  puts "[$arm getName] drives [llength $loads]: [lsort $loads]"
}

# ----------------------------------------------------------------------------
# Fill and the final database
# ----------------------------------------------------------------------------
filler_placement $::fill_cells
global_connect
check_placement -verbose

set channel [open $reports/arm_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$drc_markers} {
  error "$drc_markers routing DRC markers after the arm moved"
}
write_figures arm [dict create \
  gr_overflow [global_route_overflow $reports/arm_congestion.rpt] drc_markers $drc_markers]
write_stage $output
write_stage $build/final.odb
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def
puts "clock arms: [llength $plans] moved with [expr {[llength $moved] - [llength $plans]}] legs, 0 DRC markers"
