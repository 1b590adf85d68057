# ============================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ============================================================================

# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DB naming
# the placed database and FLOW_DIR the flow scripts. Every miss is listed,
# and any miss, or an input that cannot be read, exits non-zero.

if {[catch {
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/config.tcl
  read_views
  read_db $::env(CHECK_DB)
} message]} {
  puts "FLOORPLAN CHECK ERROR: cannot read the inputs: $message"
  exit 2
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FLOORPLAN CHECK ERROR: $::env(CHECK_DB) holds no design"
  exit 2
}
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]

set misses {}
set checked 0
proc miss {text} {
  lappend ::misses $text
}
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
proc overlap {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ============================================================================
# Settings
# ============================================================================
if {$::utilization_target != 0.52} {
  miss "settings: starting utilization target is $::utilization_target, not 0.52"
}
set layer_names [lmap layer [$tech getLayers] {$layer getName}]
foreach name $::signal_layers {
  if {$name ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    miss "settings: signal layer $name lies outside Metal1 to Metal5"
  }
}
set top_routing [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_routing ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  miss "routing layers: the database routes signals up to $top_routing"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      miss "routing layers: net [$net getName] has wire on [$layer getName]"
      break
    }
  }
}
incr checked

# ============================================================================
# Utilization
# ============================================================================
set property [odb::dbDoubleProperty_find $block starting_cell_area]
if {$property eq "NULL"} {
  miss "utilization: the database does not record its starting cell area"
} else {
  set sram_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getName] eq $::sram_master} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set starting [expr {([$property getValue] + $sram_area) / $core_area}]
  set placed [expr {($cell_area + $sram_area) / $core_area}]
  puts [format "utilization: starting %.3f, placed %.3f (fill cells left out)" $starting $placed]
  if {abs($starting - $::utilization_target) > 0.02} {
    miss [format "utilization: starting utilization %.3f, target %.2f within 0.02" $starting $::utilization_target]
  }
  if {abs([$die dx] - [$die dy]) > 0} {
    miss "outline: the die is [um [$die dx]] x [um [$die dy]] um, not square"
  }
}
incr checked

# ============================================================================
# Keep-out
# ============================================================================
set size [expr {round($::keepout_size * $dbu)}]
set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
lassign $keepout kx0 ky0 kx1 ky1

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $kx0 && [$box yMin] <= $ky0
      && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set blocked 1
  }
}
if {!$blocked} {
  miss "keep-out: no hard placement blockage covers it"
}

foreach name $::keepout_routing {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $kx0 && [$box yMin] <= $ky0
        && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "keep-out: no routing blockage on $name"
  }
}

foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] {*}$keepout]} {
    miss "keep-out: instance [$inst getName] lies in it"
  }
}

# Only TopMetal2 may cross the keep-out
set allowed {TopMetal2}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlap $box {*}$keepout]} {
        continue
      }
      if {[$box isVia]} {
        miss "keep-out: supply via of [$net getName] at ([um [$box xMin]], [um [$box yMin]])"
      } elseif {[[$box getTechLayer] getName] ni $allowed} {
        miss "keep-out: [$net getName] on [[$box getTechLayer] getName] at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT
        && $opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} {
      continue
    }
    set point [lrange [$decoder getPoint] end-1 end]
    if {$previous eq ""} {
      set previous $point
    }
    lassign $previous x0 y0
    lassign $point x1 y1
    set low_x [expr {min($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_x [expr {max($x0, $x1)}]
    set high_y [expr {max($y0, $y1)}]
    if {$low_x < $kx1 && $high_x > $kx0 && $low_y < $ky1 && $high_y > $ky0 && [$layer getName] ni $allowed} {
      miss "keep-out: net [$net getName] on [$layer getName] at ([um $x1], [um $y1])"
      break
    }
    set previous $point
  }
}
incr checked

# ============================================================================
# Pads
# ============================================================================
# Edge of each pad by the die side that it stands nearest to
proc pad_edge {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return $nearest
}

set pad_insts {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_insts $inst
  }
}
if {[llength $pad_insts] != 88} {
  miss "pads: [llength $pad_insts] pads, not 88"
}

set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set supplies [dict create]
foreach inst $pad_insts {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "pads: [$inst getName] is not fixed"
  }
  set edge [pad_edge $inst]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port ""
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [llength [[$pad_pin getNet] getBTerms]]} {
    set port [[lindex [[$pad_pin getNet] getBTerms] 0] getName]
  }
  switch -glob -- $port {
    lane_*                    { set edges {west} }
    host_*                    { set edges [expr {$middle_x > $center_x ? {east north south} : {east}}] }
    core_clk - rst_n - spi_* - scan_en - test_mode { set edges {south} }
    default                   { set edges {} }
  }
  if {$port ne "" && $edges eq ""} {
    miss "pads: port $port has no planned edge"
  } elseif {$port ne "" && $edge ni $edges} {
    miss "pads: $port is on the $edge edge, planned [join $edges { or }]"
  }
  if {$port eq ""} {
    if {[regexp {u_pad_(vdd|vss|iovdd|iovss|monitor)_\d} [$inst getName] -> kind]} {
      dict lappend supplies $edge [list $kind $inst]
    } else {
      miss "pads: [$inst getName] ($master) has neither port nor supply name"
    }
  }
}

set wanted {
  south {vdd 2 vss 2 iovdd 1 iovss 1 monitor 0}
  west  {vdd 1 vss 1 iovdd 1 iovss 1 monitor 0}
  east  {vdd 1 vss 1 iovdd 1 iovss 1 monitor 0}
  north {vdd 1 vss 1 iovdd 1 iovss 1 monitor 2}
}
dict for {edge counts} $wanted {
  set found [expr {[dict exists $supplies $edge] ? [dict get $supplies $edge] : {}}]
  dict for {kind count} $counts {
    set number [llength [lsearch -all -index 0 $found $kind]]
    if {$number != $count} {
      miss "pads: $number $kind pads on the $edge edge, planned $count"
    }
  }
}

# Monitor pads stand above the keep-out, and the north and east core supply
# pads stay at least a keep-out's width away from it
foreach {edge entries} $supplies {
  foreach entry $entries {
    lassign $entry kind inst
    set box [$inst getBBox]
    if {$kind eq "monitor" && ([$box xMax] <= $kx0 || [$box xMin] >= $kx1)} {
      miss "pads: [$inst getName] is not beside the keep-out"
    }
    if {$kind in {vdd vss} && $edge eq "north" && [$box xMax] > $kx0 - $size} {
      miss "pads: [$inst getName] is near the keep-out"
    }
    if {$kind in {vdd vss} && $edge eq "east" && [$box yMax] > $ky0 - $size} {
      miss "pads: [$inst getName] is near the keep-out"
    }
  }
}

# No two supply pads abut: a filler stands between them
set supply_pads [lmap inst $pad_insts {
  expr {[string match {sg13g2_IOPad*V[ds][ds]} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach first $supply_pads {
  foreach second $supply_pads {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] <= [$b xMax] && [$a xMax] >= [$b xMin] && [$a yMin] <= [$b yMax] && [$a yMax] >= [$b yMin]} {
      miss "pads: supply pads [$first getName] and [$second getName] abut"
    }
  }
}
incr checked

# ============================================================================
# SRAMs
# ============================================================================
set srams [channel_srams]
if {[llength $srams] != [llength $::sram_places]} {
  miss "SRAMs: [llength $srams] found, planned [llength $::sram_places]"
}
foreach inst $srams place $::sram_places {
  if {$inst eq "" || $place eq ""} {
    break
  }
  lassign $place column_x row_y orientation
  set box [$inst getBBox]
  set x [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
  set y [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
  if {abs($x - $column_x) > $::site_width || abs($y - $row_y) > $::row_height} {
    miss "SRAMs: [$inst getName] at ([format %.1f $x], [format %.1f $y]) in the core, planned ($column_x, $row_y)"
  }
  if {[$inst getOrient] ne $orientation} {
    miss "SRAMs: [$inst getName] is [$inst getOrient], planned $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss "SRAMs: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "SRAMs: [$inst getName] leaves the core"
  }
}

# Pins face a channel: the pin edge of each SRAM borders one over its width
foreach inst $srams {
  set box [$inst getBBox]
  set pin_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set facing 0
  foreach channel $::channel_places {
    lassign $channel column_x low high
    set low [expr {[$core yMin] + round($low * $dbu) - round($::row_height * $dbu)}]
    set high [expr {[$core yMin] + round($high * $dbu) + round($::row_height * $dbu)}]
    set x [expr {[$core xMin] + round($column_x * $dbu)}]
    if {abs([$box xMin] - $x) <= round($::site_width * $dbu) && $pin_y >= $low && $pin_y <= $high} {
      set facing 1
    }
  }
  if {!$facing} {
    miss "SRAMs: the pins of [$inst getName] face no channel"
  }
}
incr checked

# ============================================================================
# Scan chains
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
# Loads of a net, looking through the buffers and delay cells that repair
# inserts (hold repair puts delay cells on the scan inputs)
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads_through_buffers $out]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set unstitched [llength [lmap inst $flops {expr {[[$inst findITerm SCD] getNet] eq "NULL" ? $inst : [continue]}}]]
if {$unstitched == [llength $flops]} {
  miss "scan: no chain is stitched"
} else {
  set visited [dict create]
  set chains 0
  set chain_clocks {}
  for {set index 0} {$index < 8} {incr index} {
    set net [[[pad_of_port "lane_data\[$index\]"] findITerm p2c] getNet]
    set members {}
    set clocks {}
    while {1} {
      set next {}
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] > 1} {
        miss "scan: chain $index forks at net [$net getName]"
        break
      }
      if {![llength $next]} {
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $visited [$inst getName]]} {
        miss "scan: chain $index loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      lappend members $inst
      lappend clocks [clock_source [$inst findITerm CLK]]
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        miss "scan: chain $index stops at [$inst getName]"
        break
      }
    }
    if {![llength $members]} {
      miss "scan: no chain starts at lane_data\[$index\]"
      continue
    }
    # A chain that ends on a falling-edge flop reaches its output through a
    # latch that is open while the same clock is high
    lassign [lindex $clocks end] last_clock last_inverted
    if {$last_inverted} {
      set latch ""
      foreach iterm [loads_through_buffers $net] {
        if {[[[$iterm getInst] getMaster] getName] eq $::scan_lockup_latch && [[$iterm getMTerm] getName] eq "D"} {
          set latch [$iterm getInst]
        }
      }
      if {$latch eq ""} {
        miss "scan: chain $index ends on the falling-edge flop [[lindex $members end] getName] without a lockup latch"
      } elseif {[clock_source [$latch findITerm GATE]] ne [list $last_clock 0]} {
        miss "scan: the lockup latch [$latch getName] of chain $index is not open while $last_clock is high"
      } else {
        set net [[$latch findITerm Q] getNet]
      }
    }
    set pad [pad_of_port "host_data\[$index\]"]
    set reaches 0
    foreach iterm [loads_through_buffers $net] {
      set mux [$iterm getInst]
      if {![string match sg13g2_mux2_* [[$mux getMaster] getName]] || [[$iterm getMTerm] getName] ne "A1"
          || [[$mux findITerm X] getNet] eq "NULL"} {
        continue
      }
      foreach load [loads_through_buffers [[$mux findITerm X] getNet]] {
        if {[$load getInst] eq $pad} {
          set reaches 1
        }
      }
    }
    if {!$reaches} {
      miss "scan: chain $index does not reach host_data\[$index\]"
    }
    lappend chain_clocks [lindex $clocks 0 0]
    if {[llength [lsort -unique [lmap clock $clocks {lindex $clock 0}]]] != 1} {
      miss "scan: chain $index mixes clocks [lsort -unique [lmap clock $clocks {lindex $clock 0}]]"
    }
    set last [lindex $members end]
    if {[string match *sync*stage1* [$last getName]] || [string match *_meta* [$last getName]]} {
      miss "scan: chain $index ends on the synchronizer stage [$last getName]"
    }
    set edges [lmap clock $clocks {lindex $clock 1}]
    set first_falling [lsearch $edges 1]
    if {$first_falling >= 0 && [lsearch -start $first_falling $edges 0] >= 0} {
      miss "scan: chain $index has a falling-edge flop before a rising-edge one"
    }
    incr chains
  }
  if {$chains != 8} {
    miss "scan: $chains chains, planned 8"
  }
  if {[dict size $visited] != [llength $flops]} {
    miss "scan: [expr {[llength $flops] - [dict size $visited]}] of [llength $flops] scan flops are on no chain"
  }
  foreach clock [array names ::scan_chains] {
    set number [llength [lsearch -all -exact $chain_clocks $clock]]
    if {$number != $::scan_chains($clock)} {
      miss "scan: $number chains on $clock, planned $::scan_chains($clock)"
    }
  }
  puts "scan: $chains chains hold [dict size $visited] of [llength $flops] scan flops"
}
incr checked

# ============================================================================
# Verdict
# ============================================================================
foreach text $misses {
  puts "MISS $text"
}
if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAIL: [llength $misses] misses in $checked groups"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checked groups"
exit 0
