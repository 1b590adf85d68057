# ============================================================================
# pad_via_over_cuts.tcl : a TopVia2 array over a VDD pad's own cuts
# ============================================================================

# Input of the pad via check's self-test. SOURCE_DB is copied to BAD_DB with
# a copy of one of the grid's TopVia2 arrays on VDD, placed at the middle of
# the first sg13g2_IOPadVdd's TopMetal2 plate over its rail, where the pad
# has cuts of its own.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(SOURCE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set vdd   [$block findNet VDD]

set array ""
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL"
        && "TopVia2" in [lmap cut [[$box getBlockVia] getBoxes] {[$cut getTechLayer] getName}]} {
      set array [$box getBlockVia]
      break
    }
  }
  if {$array ne ""} {
    break
  }
}
if {$array eq ""} {
  error "no TopVia2 array on VDD to copy"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} {
    continue
  }
  foreach shape [[$inst findITerm vdd] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq "TopMetal2" && [$rect dx] > 20 * $dbu && [$rect dy] > 10 * $dbu} {
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      odb::dbSBox_create [odb::dbSWire_create $vdd ROUTED] $array $x $y STRIPE
      puts "[$array getName] copied to ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) on the plate of [$inst getName]"
      write_stage $::env(BAD_DB)
      exit 0
    }
  }
}
error "no sg13g2_IOPadVdd with a TopMetal2 plate"
