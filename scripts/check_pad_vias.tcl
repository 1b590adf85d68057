# ============================================================================
# check_pad_vias.tcl : no supply via array over a pad's own cuts
# ============================================================================
# openroad -no_init -exit scripts/check_pad_vias.tcl, with PAD_VIAS_DB naming
# a database with the power grid.
#
# Where a pad draws a pin on TopMetal1 and on TopMetal2 one over the other,
# its own layout joins the two with TopVia2 cuts, which the database does
# not hold. A TopVia2 array of the supply nets over that overlap lands on
# the pad's cuts off their grid and breaks the kit's TV2.a and TV2.b, which
# sign-off, reading the pads as black boxes, does not show.

proc fail {message} {
  puts "PAD VIAS ERROR: $message"
  exit 2
}

if {![info exists ::env(PAD_VIAS_DB)]} {
  fail "PAD_VIAS_DB is not set"
}
if {![file readable $::env(PAD_VIAS_DB)]} {
  fail "no database $::env(PAD_VIAS_DB)"
}
if {[catch {read_db $::env(PAD_VIAS_DB)} message]} {
  fail "cannot read $::env(PAD_VIAS_DB): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {box} {
  return [join [lmap value $box {format %.2f [expr {$value / double($::dbu)}]}] " "]
}

# Pads' own cut areas
set areas {}
set pads 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pads
  foreach iterm [$inst getITerms] {
    set lower {}
    set upper {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      switch -- [$layer getName] {
        TopMetal1 { lappend lower $box }
        TopMetal2 { lappend upper $box }
      }
    }
    foreach a $lower {
      foreach b $upper {
        if {[overlaps $a $b]} {
          lappend areas [list [$inst getName] [[$iterm getMTerm] getName] $b]
        }
      }
    }
  }
}
if {!$pads} {
  fail "no sg13g2_IOPad cell in $::env(PAD_VIAS_DB)"
}

# TopVia2 arrays of the supply nets
set arrays 0
set misses 0
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no net $net"
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {"TopVia2" ni [lmap cut [$via getBoxes] {[$cut getTechLayer] getName}]} {
        continue
      }
      incr arrays
      set via_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach area $areas {
        lassign $area pad pin pad_box
        if {[overlaps $via_box $pad_box]} {
          puts "MISS $net TopVia2 array at ([um $via_box]) over the cuts of pad $pad, pin $pin ([um $pad_box])"
          incr misses
        }
      }
    }
  }
}
if {!$arrays} {
  fail "no TopVia2 array on VDD or VSS"
}
puts "PAD VIAS: $pads pads, [llength $areas] pin areas with the pad's own TopVia2, $arrays supply TopVia2 arrays, $misses over a pad's cuts"
if {$misses} {
  puts "PAD VIAS FAIL"
  exit 1
}
puts "PAD VIAS PASS"
