# ============================================================================
# clock_top.tcl : core_clk trunk and branches from the floorplan
# ============================================================================

# Sourced by the tree stage before the builder runs. Sets ::clock_branches,
# a dict from each branch's top buffer to its kind (sram, column, gates,
# registers), ::clock_branch_roots, the nets on which the builder makes the
# levels below, and ::clock_wide_nets, the pad, trunk, tap, arm and leg nets.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# A placed tree buffer on input net INPUT, with an output net of its own.
# Buffer and net are named apart, since a net named like an instance loses
# its parasitics in sign-off's extraction.
proc tree_buffer {name input x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_top_buffer] $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [microns [expr {$x / [llength $iterms]}]] [microns [expr {$y / [llength $iterms]}]]]
}

# ============================================================================
# Clock pad and sinks
# ============================================================================
set pad_pin [[pad_of_port core_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set pad_x [microns $pad_x]
set pad_y [microns $pad_y]

set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::sram_master} {
    lappend sram_pins $iterm
  } elseif {[string match *lgcp* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {![llength $sram_pins] || ![llength $gate_pins] || ![llength $register_pins]} {
  error "core_clk drives [llength $sram_pins] SRAM pins, [llength $gate_pins] clock gates and\
    [llength $register_pins] other sinks"
}

# ============================================================================
# Tap point
# ============================================================================
# The SRAM clock pins face each other across the gap between the two SRAMs
# of each column half, so that they stand at the four corners of a rectangle
# around the logic region. The tap is its centre, where the arms to both
# columns are equal and the logic lies around it.
set xs [lmap iterm $sram_pins {lindex [$iterm getAvgXY] 1}]
set ys [lmap iterm $sram_pins {lindex [$iterm getAvgXY] 2}]
set tap_x [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
set tap_y [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

# The inner edges of the two SRAM columns, which stand flush with the core's
# west and east sides. An SRAM on neither side stands off the columns and
# gets a branch of its own.
set core [$block getCoreArea]
set site [expr {round($::site_width * $dbu)}]
set west_edge 0
set east_edge [microns [[$block getDieArea] xMax]]
set free_srams {}
foreach sram [channel_srams] {
  set box [$sram getBBox]
  if {[$box xMin] <= [$core xMin] + $site} {
    set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
  } elseif {[$box xMax] >= [$core xMax] - $site} {
    set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
  } else {
    lappend free_srams $sram
  }
}

# ============================================================================
# Trunk
# ============================================================================
# From the pad the trunk runs east along the core's south edge to the tap's
# column, and then north to the tap, with a buffer every trunk segment. Where
# an SRAM stands in the tap's column, the trunk goes north in the free
# corridor beside it that keeps the trunk shortest, and then across to the
# tap.
set core_y [expr {[microns [$core yMin]] + 10.0}]
set halo [expr {round($::sram_halo * $dbu)}]
set blocked {}
foreach sram [channel_srams] {
  set box [$sram getBBox]
  if {[microns [$box yMin]] < $tap_y && [microns [$box yMax]] > $core_y} {
    lappend blocked [list [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box xMax] + $halo}]]]
  }
}
set corridors {}
set from [microns [$core xMin]]
foreach span [lsort -real -index 0 $blocked] {
  lassign $span low high
  if {$low > $from} {
    lappend corridors [list $from $low]
  }
  set from [expr {max($from, $high)}]
}
if {$from < [microns [$core xMax]]} {
  lappend corridors [list $from [microns [$core xMax]]]
}
set corner_x {}
foreach corridor $corridors {
  lassign $corridor low high
  set x [expr {$tap_x >= $low && $tap_x <= $high ? $tap_x : ($low + $high) / 2}]
  set detour [expr {abs($x - $pad_x) + abs($tap_x - $x)}]
  if {$corner_x eq "" || $detour < $best} {
    set corner_x $x
    set best $detour
  }
}

set run [expr {abs($corner_x - $pad_x)}]
set rise [expr {abs($tap_y - $core_y)}]
set length [expr {$run + $rise + abs($tap_x - $corner_x)}]
set segments [expr {max(1, int(ceil($length / $::clock_trunk_segment)))}]
set step [expr {$length / $segments}]

set net [tree_buffer core_clk_root $pad_net $pad_x $core_y]
set trunk_nets [list $net]
for {set index 1} {$index < $segments} {incr index} {
  set along [expr {$index * $step}]
  if {$along <= $run} {
    set x [expr {$pad_x + ($corner_x > $pad_x ? $along : -$along)}]
    set y $core_y
  } elseif {$along <= $run + $rise} {
    set x $corner_x
    set y [expr {$core_y + $along - $run}]
  } else {
    set x [expr {$corner_x + ($tap_x > $corner_x ? 1 : -1) * ($along - $run - $rise)}]
    set y $tap_y
  }
  set net [tree_buffer core_clk_trunk_$index $net $x $y]
  lappend trunk_nets $net
}
set tap_net [tree_buffer core_clk_tap $net $tap_x $tap_y]
set trunk_buffers $segments

# ============================================================================
# Branches
# ============================================================================
set ::clock_branches [dict create]
set ::clock_branch_roots {}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Column branches: an arm to each column's inner edge, and below it one
# leaf buffer for each SRAM and, for each gap between two SRAMs, one branch
# for the registers placed in that gap. The SRAMs get leaves of their own,
# since the builder puts macro pins on a shallower tree than the registers
# beside them, and one leaf each, since global routing adds an antenna diode
# at every SRAM clock pin and a leaf for two SRAMs would then drive 16 loads.
proc over_column {iterm} {
  set x [microns [lindex [$iterm getAvgXY] 1]]
  return [expr {$x < $::west_edge || $x > $::east_edge}]
}
proc side_of {iterm} {
  return [expr {[microns [lindex [$iterm getAvgXY] 1]] < $::tap_x ? "west" : "east"}]
}
proc half_of {iterm} {
  return [expr {[microns [lindex [$iterm getAvgXY] 2]] < $::tap_y ? "south" : "north"}]
}

set column_srams [dict create]
set free_pins {}
foreach iterm $sram_pins {
  if {[$iterm getInst] in $free_srams} {
    lappend free_pins $iterm
  } else {
    dict lappend column_srams [side_of $iterm]_[half_of $iterm] $iterm
  }
}
proc channel_of {iterm} {
  if {![regexp {gen_channel\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> channel]} {
    error "[[$iterm getInst] getName] is not in a channel"
  }
  return $channel
}
# The channels of each column half, as the mean height of the SRAM clock
# pins that face each other across one, nearest the tap first. An SRAM whose
# pins face up and the one above it whose pins face down share a channel.
set pin_rows [dict create]
foreach iterm $sram_pins {
  if {[$iterm getInst] ni $free_srams} {
    set inst [$iterm getInst]
    dict set pin_rows [side_of $iterm] $inst [list [microns [[$inst getBBox] yMin]] [$inst getOrient] \
      [microns [lindex [$iterm getAvgXY] 2]]]
  }
}
set channel_rows [dict create]
dict for {side srams} $pin_rows {
  set rows [lsort -real -index 1 [lmap {inst row} $srams {list $inst {*}$row}]]
  set heights {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] inst bottom orient pin_y
    lassign [lindex $rows [expr {$index + 1}]] next_inst next_bottom next_orient next_y
    if {$orient eq "MX" && $next_orient eq "R0"} {
      lappend heights [expr {($pin_y + $next_y) / 2}]
      incr index
    } else {
      lappend heights $pin_y
    }
  }
  foreach half {south north} {
    set near {}
    foreach height $heights {
      if {($height < $tap_y) == ($half eq "south")} {
        lappend near [list $height [expr {abs($height - $tap_y)}]]
      }
    }
    dict set channel_rows ${side}_$half [lmap entry [lsort -real -index 1 $near] {lindex $entry 0}]
  }
}

# Registers over a column go to the nearest channel of their half, and a
# half's channels beyond the first are numbered outward from the tap
proc gap_of {iterm} {
  set key [side_of $iterm]_[half_of $iterm]
  set heights [dict get $::channel_rows $key]
  if {[llength $heights] < 2} {
    return $key
  }
  set y [microns [lindex [$iterm getAvgXY] 2]]
  set nearest 0
  for {set index 1} {$index < [llength $heights]} {incr index} {
    if {abs($y - [lindex $heights $index]) < abs($y - [lindex $heights $nearest])} {
      set nearest $index
    }
  }
  return [expr {$nearest ? "${key}_[expr {$nearest + 1}]" : $key}]
}

set column_registers [dict create]
set logic_registers {}
foreach iterm $register_pins {
  if {[over_column $iterm]} {
    dict lappend column_registers [gap_of $iterm] $iterm
  } else {
    lappend logic_registers $iterm
  }
}

proc branch {name input sinks kind} {
  lassign [centre $sinks] x y
  set root [tree_buffer $name $input $x $y]
  move_sinks $sinks $root
  dict set ::clock_branches $name $kind
  if {$kind ne "sram"} {
    lappend ::clock_branch_roots [$root getName]
  }
}

# A column half that holds more than one pin channel gets a leg buffer at
# its SRAM clock pins' mean height, between the arm and its branches. At ten
# channels the west arm otherwise ran 3,312 um to channel C at the top of the
# column, the slowest net of the tree on the magic-derived rules (run R23).
set ::clock_wide_nets [concat [list $pad_net] $trunk_nets [list $tap_net]]
# Arm and leg buffers stand just outside the column's inner edge. Placed on
# the east edge itself, the east arm was legalized into the gap between two
# SRAM rows, and its route down the column met SRAM-blocked edges, where
# global routing stopped on the wide rule (GRT-0229).
set buffer_width [microns [[$db findMaster $::clock_top_buffer] getWidth]]
foreach side {west east} {
  set edge [expr {$side eq "west" ? $west_edge + $::sram_halo : $east_edge - $::sram_halo - $buffer_width}]
  set arm [tree_buffer core_clk_${side}_arm $tap_net $edge $tap_y]
  lappend ::clock_wide_nets $arm
  foreach half {south north} {
    set pins [dict get $column_srams ${side}_$half]
    set parent $arm
    if {[llength [dict get $channel_rows ${side}_$half]] > 1} {
      set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
      set leg_y [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      set parent [tree_buffer core_clk_${side}_${half}_leg $arm $edge $leg_y]
      lappend ::clock_wide_nets $parent
    }
    set by_sram [dict create]
    foreach iterm $pins {
      dict lappend by_sram [channel_of $iterm] $iterm
    }
    dict for {channel leaf_pins} $by_sram {
      branch core_clk_sram_$channel $parent $leaf_pins sram
    }
    dict for {gap sinks} $column_registers {
      if {[string match ${side}_${half}* $gap]} {
        branch [string map [list ${side}_$half ${side}_${half}_gap] core_clk_$gap] $parent $sinks column
      }
    }
  }
}

# An SRAM off the columns hangs on an arm of its own, fed from the trunk
# net that passes nearest its clock pins, halfway between that net's driver
# and the pins. Fed from the tap, it made a ninth load there, which the
# fanout split then put a level deeper together with half the tree.
proc driver_distance {net x y} {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  return [expr {abs([microns $driver_x] - $x) + abs([microns $driver_y] - $y)}]
}
set by_sram [dict create]
foreach iterm $free_pins {
  dict lappend by_sram [channel_of $iterm] $iterm
}
dict for {channel pins} $by_sram {
  lassign [centre $pins] x y
  set feed $tap_net
  foreach net $trunk_nets {
    if {[driver_distance $net $x $y] < [driver_distance $feed $x $y]} {
      set feed $net
    }
  }
  lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
  set arm [tree_buffer core_clk_arm_$channel $feed \
    [expr {([microns $feed_x] + $x) / 2}] [expr {([microns $feed_y] + $y) / 2}]]
  lappend ::clock_wide_nets $arm
  branch core_clk_sram_$channel $arm $pins sram
}

# Logic region: clock gates in a south and a north half, registers in four
# quadrants around the tap. Each group's buffer stands at its sinks' centre.
foreach half {south north} {
  set sinks [lmap iterm $gate_pins {expr {[half_of $iterm] eq $half ? $iterm : [continue]}}]
  branch core_clk_gates_$half $tap_net $sinks gates
}
foreach half {south north} {
  foreach side {west east} {
    set sinks [lmap iterm $logic_registers {
      expr {[half_of $iterm] eq $half && [side_of $iterm] eq $side ? $iterm : [continue]}
    }]
    branch core_clk_registers_${half}_$side $tap_net $sinks registers
  }
}

puts [format "core_clk top: pad (%.0f, %.0f), tap (%.0f, %.0f), %d trunk buffers over %.0f um north at x %.0f, columns' inner edges %.0f and %.0f um, %d SRAMs off the columns" \
  $pad_x $pad_y $tap_x $tap_y $trunk_buffers $length $corner_x $west_edge $east_edge [llength $free_srams]]
puts [format "core_clk top: %d SRAM pins, %d clock gates, %d other sinks" \
  [llength $sram_pins] [llength $gate_pins] [llength $register_pins]]
puts "core_clk top: wide nets [lmap net $::clock_wide_nets {$net getName}]"
