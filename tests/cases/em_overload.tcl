# ============================================================================
# em_overload.tcl : supply currents with one overloaded Metal5 strap
# ============================================================================

# Input of the current-density check's self-test. For each supply net of
# SOURCE_DB, CASE_DIR/NET.current.csv gets one row on a wire or via array of
# every grid layer at a tenth of its limit, and VDD gets one Metal5 strap
# row at twice its limit (2 x 0.84 mA/um of its width).
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(CASE_DIR)

proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

foreach net_name {VDD VSS} {
  set channel [open [file join $::env(CASE_DIR) $net_name.current.csv] w]
  puts $channel "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
  set seen [dict create]
  set overloaded 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[dict exists $seen $bottom-$top]} {
          continue
        }
        dict set seen $bottom-$top 1
        lassign [$box getViaXY] x y
        puts $channel "$bottom,[um $x],[um $y],$top,[um $x],[um $y],1.0e-5"
        continue
      }

      set layer [[$box getTechLayer] getName]
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set width [expr {($horizontal ? [$box getDY] : [$box getDX]) / double($dbu)}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set step [expr {round(2 * $dbu)}]
      set x1 [expr {$horizontal ? $x + $step : $x}]
      set y1 [expr {$horizontal ? $y : $y + $step}]
      if {$net_name eq "VDD" && $layer eq "Metal5" && $width >= 4.0 && !$overloaded} {
        set amperes [expr {2 * 0.84e-3 * $width}]
        set overloaded 1
      } elseif {![dict exists $seen $layer]} {
        set amperes 1.0e-6
      } else {
        continue
      }
      dict set seen $layer 1
      puts $channel "$layer,[um $x],[um $y],$layer,[um $x1],[um $y1],[format %.4e $amperes]"
    }
  }

  # One small current on each supply pad's strap and via arrays, which the
  # check requires to see
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPadV* [[$inst getMaster] getName]]} {
      continue
    }
    set pad [$inst getBBox]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= [$pad xMax] || [$box xMax] <= [$pad xMin]
            || [$box yMin] >= [$pad yMax] || [$box yMax] <= [$pad yMin]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [string match pad_strap_via_* [$via getName]]} {
            lassign [$box getViaXY] x y
            puts $channel "[[$via getBottomLayer] getName],[um $x],[um $y],[[$via getTopLayer] getName],[um $x],[um $y],1.0e-6"
          }
        } elseif {[$box getWireShapeType] eq "STRIPE"} {
          set layer [[$box getTechLayer] getName]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          puts $channel "$layer,[um $x],[um $y],$layer,[um $x],[um [expr {$y + 1000}]],1.0e-6"
        }
      }
    }
  }
  close $channel
  if {$net_name eq "VDD" && !$overloaded} {
    error "no Metal5 strap of 4 um or more on VDD to overload"
  }
}
