# ============================================================================
# em_grid.tcl : supply current density against the LEF limits
# ============================================================================

# openroad -no_init -exit scripts/em_grid.tcl, with EM_DB naming the routed
# database, EM_CURRENTS the folder of sign-off's NET.current.csv files (in
# amperes), EM_WINDOW the name of the power window and EM_REPORT the full
# report.

set nets       {VDD VSS}
set via_radius 10.0
set header     [list "Node0 Layer" "Node0 X location" "Node0 Y location" "Node1 Layer" "Node1 X location" \
                     "Node1 Y location" "Current"]

proc fail {message} {
  puts "EM GRID ERROR: $message"
  exit 2
}

# ============================================================================
# Limits from the technology LEF
# ============================================================================
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] dc_limits.tcl]
if {[catch {dc_limits $::tech_lef} limits]} {
  fail $limits
}

# ============================================================================
# Grid shapes
# ============================================================================
foreach name {EM_DB EM_CURRENTS EM_WINDOW EM_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach net $nets {
  set file [file join $::env(EM_CURRENTS) $net.current.csv]
  if {![file readable $file]} {
    fail "no current file $file: the $::env(EM_WINDOW) window has no power run yet"
  }
}
if {![file readable $::env(EM_DB)]} {
  fail "no database $::env(EM_DB)"
}
if {[catch {read_db $::env(EM_DB)} message]} {
  fail "cannot read $::env(EM_DB): $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr {20 * $dbu}]

# Shapes are kept by layer in 20 um tiles. A wire is {layer x0 y0 x1 y1}, a
# via array {bottom top x0 y0 x1 y1 cuts cut_layer}.
proc add_to_tiles {index key item x0 y0 x1 y1} {
  upvar 1 $index tiles
  for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
    for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
      lappend tiles($key,$tx,$ty) $item
    }
  }
}

# Supply pads, whose own straps and via arrays to the core ring are judged
# as a group of their own
set pad_boxes {}
set pad_plates {VDD {} VSS {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPadV* $master]} {
    set box [$inst getBBox]
    lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The pin's own TopMetal2, which the pad joins to its rail with its own cuts
  foreach {pad_master net pin} {sg13g2_IOPadVdd VDD vdd sg13g2_IOPadVss VSS vss} {
    if {$master eq $pad_master} {
      foreach shape [[$inst findITerm $pin] getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "TopMetal2"} {
          dict lappend pad_plates $net [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
}

proc on_pad {x0 y0 x1 y1} {
  foreach pad $::pad_boxes {
    lassign $pad px0 py0 px1 py1
    if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
      return 1
    }
  }
  return 0
}

proc load_grid {net_name} {
  global wires vias via_tiles wire_tiles grid_layers pad_straps pad_vias
  set net [$::block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    fail "$net_name has no grid wires in $::env(EM_DB)"
  }
  set wires($net_name) {}
  set vias($net_name) {}
  set pad_straps($net_name) {}
  set pad_vias($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set cuts 0
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getType] eq "CUT"} {
            incr cuts
            set cut_layer [[$cut getTechLayer] getName]
          }
        }
        set item [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts $cut_layer]
        set id [llength $vias($net_name)]
        if {[string match pad_strap_via_* [$via getName]]} {
          lappend pad_vias($net_name) $id
        }
        lappend vias($net_name) $item
        add_to_tiles via_tiles "$net_name,[lindex $item 0]" $id {*}[lrange $item 2 5]
        dict set grid_layers($net_name) $cut_layer 1
      } else {
        set layer [[$box getTechLayer] getName]
        set item [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set id [llength $wires($net_name)]
        if {[$box getWireShapeType] eq "STRIPE" && [on_pad {*}[lrange $item 1 4]]} {
          lappend pad_straps($net_name) [lrange $item 0 4]
        }
        lappend wires($net_name) $item
        add_to_tiles wire_tiles "$net_name,$layer" $id {*}[lrange $item 1 4]
        dict set grid_layers($net_name) $layer 1
      }
    }
  }
}

foreach net $nets {
  set grid_layers($net) [dict create]
  load_grid $net
  if {[llength $pad_straps($net)] != 5} {
    fail "$net has [llength $pad_straps($net)] pad straps, not 5"
  }
  # Each strap changes layer through an array of its own or lands on
  # TopMetal2 on the pad's own plate
  foreach strap $pad_straps($net) {
    lassign $strap strap_layer sx0 sy0 sx1 sy1
    set joined 0
    foreach id $pad_vias($net) {
      lassign [lindex $vias($net) $id] bottom top vx0 vy0 vx1 vy1
      if {$vx0 >= $sx0 && $vx1 <= $sx1 && $vy0 >= $sy0 && $vy1 <= $sy1} {
        set joined 1
      }
    }
    if {$strap_layer eq "TopMetal2"} {
      foreach plate [dict get $pad_plates $net] {
        lassign $plate px0 py0 px1 py1
        if {$sx0 < $px1 && $sx1 > $px0 && $sy0 < $py1 && $sy1 > $py0} {
          set joined 1
        }
      }
    }
    if {!$joined} {
      fail "the $net pad strap $strap holds no via array and meets no TopMetal2 plate of its pad"
    }
  }
  foreach layer [dict keys $grid_layers($net)] {
    if {![dict exists $limits $layer]} {
      fail "the technology LEF gives no DC limit for $layer, which carries $net"
    }
  }
}

# ============================================================================
# Segments
# ============================================================================
# Grid wires that hold a point, with their width across the current
proc widths_at {net layer x y horizontal} {
  set found {}
  set key "$net,$layer,[expr {$x / $::tile}],[expr {$y / $::tile}]"
  if {![info exists ::wire_tiles($key)]} {
    return {}
  }
  foreach id $::wire_tiles($key) {
    lassign [lindex $::wires($net) $id] -> x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend found [list $id [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]]
    }
  }
  return $found
}

# The via array of a layer pair nearest to a point, within via_radius
proc nearest_via {net bottom x y} {
  set reach [expr {round($::via_radius * $::dbu)}]
  set best ""
  set best_distance $reach
  for {set tx [expr {($x - $reach) / $::tile}]} {$tx <= ($x + $reach) / $::tile} {incr tx} {
    for {set ty [expr {($y - $reach) / $::tile}]} {$ty <= ($y + $reach) / $::tile} {incr ty} {
      if {![info exists ::via_tiles($net,$bottom,$tx,$ty)]} {
        continue
      }
      foreach id $::via_tiles($net,$bottom,$tx,$ty) {
        lassign [lindex $::vias($net) $id] -> -> x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $best_distance} {
          set best $id
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc upper_routing {layer} {
  set cut [[$::tech findLayer $layer] getUpperLayer]
  if {$cut eq "NULL"} {
    return ""
  }
  set upper [$cut getUpperLayer]
  return [expr {$upper eq "NULL" ? "" : [$upper getName]}]
}

# Each row is a resistor of the solver's network. A wire row is judged on
# the grid wire that carries it. The solver splits and merges a via array's
# cuts into rows as its node pitch allows, so via rows are summed on the
# array nearest to them and judged as the mean current of its cuts.
set worst [dict create]
set worst_pad [dict create]
set pad_rows [dict create]
set unjudged [dict create]
set rows_read 0
set report_rows {}
foreach net $nets {
  set file [file join $::env(EM_CURRENTS) $net.current.csv]
  if {![file readable $file]} {
    fail "no current file $file: the $::env(EM_WINDOW) window has no power run yet"
  }
  set channel [open $file]
  set first [split [string trim [gets $channel]] ,]
  if {$first ne $header} {
    fail "$file: header is \"[join $first ,]\", not \"[join $header ,]\""
  }
  set via_current [dict create]
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      fail "$file line $line_number: [llength $fields] fields, not 7"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
    foreach value [list $x0 $y0 $x1 $y1 $amperes] {
      if {![string is double -strict $value]} {
        fail "$file line $line_number: \"$value\" is not a number"
      }
    }
    foreach layer [list $layer0 $layer1] {
      if {[$tech findLayer $layer] eq "NULL"} {
        fail "$file line $line_number: unknown layer $layer"
      }
    }
    incr rows_read
    set milliamperes [expr {abs($amperes) * 1e3}]
    set px0 [expr {round($x0 * $dbu)}]
    set py0 [expr {round($y0 * $dbu)}]
    set px1 [expr {round($x1 * $dbu)}]
    set py1 [expr {round($y1 * $dbu)}]

    # Via rows
    if {$layer0 ne $layer1} {
      if {[upper_routing $layer0] eq $layer1} {
        set bottom $layer0
      } elseif {[upper_routing $layer1] eq $layer0} {
        set bottom $layer1
      } else {
        fail "$file line $line_number: $layer0 and $layer1 are not adjacent"
      }
      set id [nearest_via $net $bottom [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
      # Every via of the solver comes from a via array of the grid
      if {$id eq ""} {
        fail "$file line $line_number: no $bottom via array of $net within $via_radius um"
      }
      if {![dict exists $via_current $id]} {
        dict set via_current $id 0.0
      }
      dict set via_current $id [expr {[dict get $via_current $id] + $milliamperes}]
      continue
    }

    # Wire rows
    if {$px0 == $px1 && $py0 == $py1} {
      continue
    }
    set horizontal [expr {abs($px1 - $px0) >= abs($py1 - $py0)}]
    set at0 [widths_at $net $layer0 $px0 $py0 $horizontal]
    set at1 [widths_at $net $layer0 $px1 $py1 $horizontal]
    if {![llength $at0] || ![llength $at1]} {
      # Cell and macro pins, which the grid does not own
      dict incr unjudged "$net $layer0"
      continue
    }
    set shared [lmap entry $at0 {expr {[lsearch -exact -index 0 $at1 [lindex $entry 0]] >= 0 ? [lindex $entry 1] : [continue]}}]
    if {[llength $shared]} {
      set width [tcl::mathfunc::max {*}$shared]
    } else {
      set width [expr {min([tcl::mathfunc::max {*}[lmap entry $at0 {lindex $entry 1}]], \
                           [tcl::mathfunc::max {*}[lmap entry $at1 {lindex $entry 1}]])}]
    }
    set width_um [expr {$width / double($dbu)}]
    lassign [dict get $limits $layer0] type density
    set limit [expr {$::dc_derate * $::dc_allowance * $density * $width_um}]
    set share [expr {$milliamperes / $limit}]
    if {![dict exists $worst $layer0] || $share > [lindex [dict get $worst $layer0] 0]} {
      dict set worst $layer0 [list $share $net $milliamperes $limit \
        [format "%.2f um wide at (%.2f, %.2f)-(%.2f, %.2f)" $width_um $x0 $y0 $x1 $y1]]
    }
    if {$share >= 1.0} {
      lappend report_rows [list $share $layer0 $net $milliamperes $limit \
        [format "%.2f um wide at (%.2f, %.2f)-(%.2f, %.2f)" $width_um $x0 $y0 $x1 $y1]]
    }
    foreach strap $pad_straps($net) {
      lassign $strap strap_layer sx0 sy0 sx1 sy1
      if {$strap_layer eq $layer0 && min($px0, $px1) >= $sx0 && max($px0, $px1) <= $sx1
          && min($py0, $py1) >= $sy0 && max($py0, $py1) <= $sy1} {
        dict incr pad_rows $net
        if {![dict exists $worst_pad $layer0] || $share > [lindex [dict get $worst_pad $layer0] 0]} {
          dict set worst_pad $layer0 [list $share $net $milliamperes $limit \
            [format "%.2f um wide at (%.2f, %.2f)-(%.2f, %.2f)" $width_um $x0 $y0 $x1 $y1]]
        }
      }
    }
  }
  close $channel
  if {$line_number < 2} {
    fail "$file holds no rows"
  }

  # Via arrays
  dict for {id milliamperes} $via_current {
    lassign [lindex $vias($net) $id] bottom top vx0 vy0 vx1 vy1 cuts cut_layer
    lassign [dict get $limits $cut_layer] type density
    set per_cut [expr {$milliamperes / $cuts}]
    set limit [expr {$::dc_derate * $::dc_allowance * $density}]
    set share [expr {$per_cut / $limit}]
    set where [format "%d cuts at (%.2f, %.2f), %.3f mA in all" $cuts \
      [expr {($vx0 + $vx1) / 2.0 / $dbu}] [expr {($vy0 + $vy1) / 2.0 / $dbu}] $milliamperes]
    if {![dict exists $worst $cut_layer] || $share > [lindex [dict get $worst $cut_layer] 0]} {
      dict set worst $cut_layer [list $share $net $per_cut $limit $where]
    }
    if {$share >= 1.0} {
      lappend report_rows [list $share $cut_layer $net $per_cut $limit $where]
    }
    if {$id in $pad_vias($net)} {
      dict incr pad_rows $net
      if {![dict exists $worst_pad $cut_layer] || $share > [lindex [dict get $worst_pad $cut_layer] 0]} {
        dict set worst_pad $cut_layer [list $share $net $per_cut $limit $where]
      }
    }
  }
  if {![dict exists $pad_rows $net]} {
    fail "$file gives no current on the $net pad straps or their via arrays"
  }

  # Every layer of the grid must have been seen in the file
  foreach layer [dict keys $grid_layers($net)] {
    if {![dict exists $worst $layer]} {
      fail "$file gives no current on the $net grid's $layer"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================
set misses 0
set channel [open $::env(EM_REPORT) w]
puts $channel "Supply current density, $::env(EM_WINDOW) window, limit [expr {round($::dc_derate * $::dc_allowance * 100)}]% of the LEF's DC value"
puts $channel "database $::env(EM_DB), currents $::env(EM_CURRENTS), $rows_read segments"
puts $channel ""
puts $channel [format "%-10s %-4s %10s %10s %6s  %s" layer net current limit use where]
foreach layer [lsort [dict keys $worst]] {
  lassign [dict get $worst $layer] share net current limit where
  set unit [expr {[lindex [dict get $limits $layer] 0] eq "CUT" ? "mA/cut" : "mA"}]
  set line [format "%-10s %-4s %10.4f %10.4f %5.1f%%  %s" $layer $net $current $limit [expr {100 * $share}] $where]
  puts $channel $line
  puts [format "em_grid %s %-10s worst %.4f mA against %.4f %s (%.1f%% of the allowed current, %.1f%% of the LEF DC limit) on %s, %s" \
    $::env(EM_WINDOW) $layer $current $limit $unit [expr {100 * $share}] \
    [expr {100 * $share * $::dc_derate * $::dc_allowance}] $net $where]
  if {$share >= 1.0} {
    incr misses
  }
}
puts $channel ""
puts $channel "Pad straps to the core ring and their via arrays"
foreach layer [lsort [dict keys $worst_pad]] {
  lassign [dict get $worst_pad $layer] share net current limit where
  set unit [expr {[lindex [dict get $limits $layer] 0] eq "CUT" ? "mA/cut" : "mA"}]
  puts $channel [format "%-10s %-4s %10.4f %10.4f %5.1f%%  %s" $layer $net $current $limit [expr {100 * $share}] $where]
  puts [format "em_grid %s pad straps %-10s worst %.4f mA against %.4f %s (%.1f%% of the allowed current, %.1f%% of the LEF DC limit) on %s, %s" \
    $::env(EM_WINDOW) $layer $current $limit $unit [expr {100 * $share}] \
    [expr {100 * $share * $::dc_derate * $::dc_allowance}] $net $where]
}
puts $channel ""
puts $channel "Segments at or over the limit"
foreach row [lsort -real -decreasing -index 0 $report_rows] {
  lassign $row share layer net current limit where
  puts $channel [format "%-10s %-4s %10.4f %10.4f %5.1f%%  %s" $layer $net $current $limit [expr {100 * $share}] $where]
}
puts $channel ""
puts $channel "Rows on cell or macro pins, not judged"
dict for {key count} $unjudged {
  puts $channel [format "%-20s %8d" $key $count]
}
close $channel

foreach row [lsort -real -decreasing -index 0 $report_rows] {
  lassign $row share layer net current limit where
  puts [format "MISS %s %s: %.4f mA against %.4f (%.1f%%), %s" $net $layer $current $limit [expr {100 * $share}] $where]
}
set pin_rows 0
dict for {key count} $unjudged {
  incr pin_rows $count
}
puts "em_grid $::env(EM_WINDOW) [dict size $worst] layers judged over $rows_read segments, $pin_rows on cell or macro pins left out"
if {$misses} {
  puts "EM GRID FAIL: $misses layers over the limit, [llength $report_rows] segments ($::env(EM_WINDOW))"
  exit 1
}
puts "EM GRID PASS: [dict size $worst] layers, $rows_read segments ($::env(EM_WINDOW))"
exit 0
