# ============================================================================
# eco.tcl : repair and sizing rounds on the routed chip
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

# The first round repairs the routed database and changes the clock tree;
# the second repairs setup and hold again on sign-off's extraction of the
# first round's result, since the first round's new clock nets had no
# parasitics and moved the arrivals once routed (run R12 lost 0.28 ns at
# one endpoint). The later rounds leave the clock tree as it is. A third
# round repeats the second on its result, because each round routes the
# clock-rule nets afresh and reroutes the nets it touched: run R26's second
# round ended at +0.318 ns on its input's extraction and read -0.099 ns on
# its own, where a rerouted net loaded an a221oi_1 with 63 fF. The fourth
# round only sizes cells up, so that every net keeps its extracted wire.
set build $::env(BUILD)
set round $::env(ECO_ROUND)
set stage [dict get {1 eco 2 eco2 3 eco3 4 eco4} $round]
open_corners_stage $build/[dict get {1 8_route 2 9_eco 3 10_eco 4 11_eco} $round].odb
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

# ============================================================================
# Extracted parasitics
# ============================================================================
# The routed wires' parasitics are sign-off's own extraction of the routed
# database, one file a corner, so that repair aims at the figures that
# sign-off judges. Extracting in this session would also change the wires
# that are routed again below.
foreach corner {slow fast} {
  set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "expected one $corner SPEF in $::env(ECO_PARASITICS), found [llength $spef]"
  }
  read_spef -corner $corner [lindex $spef 0]
}
report_corner_summary $reports/${stage}_before_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_before_electrical.rpt

# ============================================================================
# Repair
# ============================================================================
# Each cell's master and the net on each of its pins, before repair
proc cell_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_signature $inst]
}

remove_fillers
global_route -start_incremental

set fanout_reroute {}
if {$round == 1} {
  # ----------------------------------------------------------------------------
  # Clock fanout
  # ----------------------------------------------------------------------------
  # Run R12's tree held two clock buffers over the library's fanout of 8: the
  # spi_sclk root drove 32 buffers of the tree's last level, and a copied
  # clock-gate leaf made a ninth load on its parent. A copied leaf over the
  # limit is merged back into the nearest leaf on the same net; any other
  # clock net over it has its loads split, by position, behind new buffers.

  proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  set merged 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isSpecial]} {
      continue
    }
    set source [$driver getInst]
    if {![regexp {^(clkbuf_|clock_gate_leaf_)} [$source getName]]} {
      continue
    }
    set loads [input_loads $net]
    while {[llength $loads] > $::clock_max_fanout} {
      set copy ""
      foreach iterm $loads {
        if {[string match clock_gate_leaf_* [[$iterm getInst] getName]]} {
          set copy [$iterm getInst]
          break
        }
      }
      if {$copy eq ""} {
        break
      }
      set nearest ""
      foreach iterm $loads {
        set other [$iterm getInst]
        if {$other ne $copy && [string match sg13g2_buf_* [[$other getMaster] getName]]
            && ($nearest eq "" || [distance $copy $other] < [distance $copy $nearest])} {
          set nearest $other
        }
      }
      set target [[$nearest findITerm X] getNet]
      set copy_net [[$copy findITerm X] getNet]
      foreach iterm [input_loads $copy_net] {
        $iterm disconnect
        $iterm connect $target
      }
      lappend fanout_reroute $net $target
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
      incr merged
      set loads [input_loads $net]
    }
  }
  set split [split_clock_fanout eco_clock_fanout]
  puts "clock fanout: $merged copied leaves merged, $split buffers added"

  # ----------------------------------------------------------------------------
  # Early clock pins
  # ----------------------------------------------------------------------------
  # The tree's SRAM balancing works on estimated wires. Routed, the SRAM clock
  # pins of the west column's lower rows came 0.25 ns ahead of the registers'
  # median (run R11), the whole of core_clk's skew. Each clock net whose pins
  # are further ahead than the tolerance gets buffers in front of them, one for
  # each step of a buffer's delay, before any other repair. The buffers go in
  # after global routing has started its incremental mode, which routes only
  # the nets that change from then on (run R12's first ECO left one unrouted).
  set registers {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set median [lindex [lsort -real $registers] [expr {[llength $registers] / 2}]]
  set candidates {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend candidates [list $pin $::early_sink_tolerance]
    }
  }
  foreach sram [channel_srams] {
    foreach name $::sram_clock_pins {
      lappend candidates [list [get_pins [$sram getName]/$name] $::sram_balance_tolerance]
    }
  }
  set early [dict create]
  set lead [dict create]
  foreach entry $candidates {
    lassign $entry pin tolerance
    set ahead [expr {$median - [get_property $pin arrival_max_rise]}]
    if {$ahead > $tolerance} {
      set net [[[sta::sta_to_db_pin $pin] getNet] getName]
      dict lappend early $net $pin
      if {![dict exists $lead $net] || $ahead > [dict get $lead $net]} {
        dict set lead $net $ahead
      }
    }
  }
  # The early pins of a net are grouped by place, each group behind buffers at
  # its centre. Run R23 put one group's buffer at its first pin, and a buf_4
  # then drove 585 um to four flops, one of them 420 um from the others, which
  # made them the latest sinks on the magic-derived rules.
  proc pin_groups {pins span} {
    set groups {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {[$box xMin] / double([$::block getDbUnitsPerMicron])}]
      set y [expr {[$box yMin] / double([$::block getDbUnitsPerMicron])}]
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] first_x first_y members
        if {abs($x - $first_x) + abs($y - $first_y) <= $span} {
          lset groups $index [list $first_x $first_y [concat $members [list [list $pin $x $y]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list [list $pin $x $y]]]
      }
    }
    return [lmap group $groups {lindex $group 2}]
  }

  set balance_buffers 0
  dict for {net pins} $early {
    set count [expr {max(1, min(3, round([dict get $lead $net] / $::clock_buffer_step)))}]
    foreach members [pin_groups $pins $::balance_group_span] {
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set location [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      set group_pins [lmap member $members {lindex $member 0}]
      set target $net
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $::sram_balance_buffer -net [get_nets $target] -load_pins $group_pins \
          -buffer_name eco_clock_balance_$balance_buffers -net_name eco_clock_net_$balance_buffers \
          -location $location
        set target eco_clock_net_$balance_buffers
        incr balance_buffers
      }
    }
  }
  puts [format "early clock pins: %d nets, %d buffers, register median %.3f ns" \
    [dict size $early] $balance_buffers $median]
}

if {$round < 4} {
  repair_design -slew_margin $::eco_electrical_margin -cap_margin $::eco_electrical_margin \
    -max_utilization $::place_max_utilization
  # The second round aims only above the rerouting's noise, so that it
  # changes few cells
  set setup_margin [expr {$round == 1 ? $::eco_setup_margin : 0.10}]
  # Setup repair can stop where it rebuilds a net from its global route and
  # the route misses pins (run R18: RSZ-0074 on net3495, whose driver and
  # first load stand in one routing cell, route found to 1 pin of 3). It then
  # runs again with sizing and pin swaps alone, which keep every net as
  # routed, and the log says so.
  set setup_repair [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_utilization $::place_max_utilization]
  utl::teeStringBegin
  set failed [catch {{*}$setup_repair} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {RSZ-0074\] ([^\n]*)} $log -> reason]} {
      error $message
    }
    puts "setup repair stopped ($reason), run again with sizing and pin swaps only"
    {*}$setup_repair -sequence sizeup,swap
  }
  repair_timing -hold -hold_margin $::route_hold_margin -max_utilization $::place_max_utilization \
    -max_buffer_percent $::cts_hold_buffer_percent
} else {
  # A net whose pins a repair swaps or buffers is timed with no wire until
  # it is routed again. Run R26's third round swapped two gates' pins, read
  # +0.317 ns, and sign-off's extraction of its result read -0.186 ns, where
  # the rerouted net loaded an a221oi_1 with 67 fF (1.26 ns). The sizing
  # round therefore sizes up only, within 0.2 ns, twice the later rounds'
  # margin, since sizing alone reaches less far.
  repair_timing -setup -sequence sizeup -setup_margin 0.20 -repair_tns 100 \
    -max_utilization $::place_max_utilization
}
report_corner_summary $reports/${stage}_repaired_summary.rpt

# The sizing round stops on a new hold miss rather than adding buffers,
# whose nets would again be timed with no wire
if {$round == 4 && ([worst_slack_at min slow] < 0 || [worst_slack_at min fast] < 0)} {
  error "sizing left a hold miss: [format %.3f [worst_slack_at min slow]] ns slow,\
    [format %.3f [worst_slack_at min fast]] ns fast"
}

# Only new and resized cells move when they are legalized. Every net on a
# cell whose master or connections changed (buffering, pin swaps, removed
# buffers) is routed again.
set moved {}
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set known [dict exists $before $name]
  set resized [expr {!$known || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
  if {$resized} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  if {$resized || [dict get $before $name] ne [cell_signature $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
foreach net $fanout_reroute {
  dict set rerouted [$net getName] $net
}
puts "[llength $moved] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}

dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The detailed router, run again on a routed database, leaves some of the
# clock trunks' double-width nets open. On run R07's routed database, left
# unchanged, it started from 175 violations and left 67 of the 273 trunk
# nets open; with the trunk wires taken out first, it left none. Keeping the
# tree stage's trunk wires was tried again on run R17's tree: the first
# round kept all 219, but the second round then stopped with 28 trunk nets
# whose pins the router could not reach (DRT-0206). Trunk wires are
# therefore taken out before every detailed route here, and the trunks are
# routed afresh along their new guides.
proc destroy_trunk_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "$count clock trunk nets to be routed afresh"
}
destroy_trunk_wires
file delete -force $reports/${stage}_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion
puts "[dict size $rerouted] nets routed again, overflow [global_route_overflow $reports/${stage}_congestion.rpt]"

detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

# Every signal net with two or more pins must have come out with a wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
}

# ============================================================================
# Antennas
# ============================================================================
# Each pass adds diodes where check_antennas still finds a violation and
# routes their nets again. The sizing round does so too, because its
# reroute of a resized path can leave a long wire on a small gate (run R30:
# net5524, Metal4 at 2.2 times the cumulative ratio). A diode's few fF go
# unextracted until sign-off, as the rerouted wires do. The last round stops
# on a violation that the passes leave.
set antenna_round 0
while {[check_antennas -report_file $reports/${stage}_antennas.rpt] > 0 && $antenna_round < 3} {
  repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
  destroy_trunk_wires
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  incr antenna_round
}
set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.rpt]
if {$round == 4 && $antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after sizing and $antenna_round antenna passes"
}
puts "antenna violations left: $antenna_nets nets after $antenna_round rounds"

# ============================================================================
# Fill and the final database
# ============================================================================
filler_placement $::fill_cells
global_connect
check_placement -verbose

write_stage $build/[dict get {1 9_eco 2 10_eco 3 11_eco 4 12_eco} $round].odb
if {$round >= 3} {
  write_stage $build/final.odb
  write_def $build/final.def.tmp
  file rename -force $build/final.def.tmp $build/final.def
}

# ============================================================================
# Reports
# ============================================================================
set channel [open $reports/${stage}_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $channel]]
close $channel

set overflow [odb::dbIntProperty_find $block global_route_overflow]
write_figures $stage [dict create \
  gr_overflow [expr {$overflow eq "NULL" ? "-" : [$overflow getValue]}] drc_markers $drc_markers]
