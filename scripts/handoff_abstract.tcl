# ============================================================================
# handoff_abstract.tcl : LEF abstract and gate-level netlist of the chip
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set lef     $::env(HANDOFF_LEF)
set netlist $::env(HANDOFF_NETLIST)

open_final slow
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Abstract
# ============================================================================
# The grid's ring and straps are pins of the supply ports in the database.
# The chip is reached only at its bond pads, so every port keeps just the
# pin shapes that lie on a bond pad, and every bond pad must carry exactly
# one of them.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    set box [$inst getBBox]
    lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc bond_pad_of {box} {
  set index 0
  foreach pad $::bond_pads {
    lassign $pad x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

set faults {}
set used [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pad [bond_pad_of $box]
      if {$pad < 0} {
        continue
      }
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        lappend faults "$name has a pin on [[$box getTechLayer] getName] over a bond pad"
      }
      dict lappend used $pad $name
      lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $kept]} {
    lappend faults "$name has no pin on a bond pad"
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach shape $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
}
for {set pad 0} {$pad < [llength $bond_pads]} {incr pad} {
  if {![dict exists $used $pad] || [llength [dict get $used $pad]] != 1} {
    lassign [lindex $bond_pads $pad] x0 y0
    set ports [expr {[dict exists $used $pad] ? [dict get $used $pad] : "no port"}]
    lappend faults "bond pad at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) carries $ports"
  }
}
if {[llength $faults]} {
  error "LEF abstract: [llength $faults] faults\n[join $faults \n]"
}

# Every layer that the chip uses is blocked whole
write_abstract_lef -bloat_occupied_layers $lef.tmp
add_title $lef "# [generated_by handoff_abstract.tcl]"

# Each port must come out as one PIN with a TopMetal2 shape for each of its
# bond pads
set channel [open $lef]
set text [read $channel]
close $channel
set shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set start [string first "\n  PIN $name\n" $text]
  set end   [string first "\n  END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "LEF abstract: no pin $name in $lef"
  }
  set body [string range $text $start $end]
  set rects [regexp -all {\sRECT\s} $body]
  if {[regexp -all {LAYER (\S+)} $body] != [regexp -all {LAYER TopMetal2 } $body] || $rects != [llength [$bterm getBPins]]} {
    error "LEF abstract: pin $name has $rects shapes for [llength [$bterm getBPins]] bond pads, or a layer other than TopMetal2"
  }
  incr shapes $rects
}
puts "handoff_abstract: [llength [$block getBTerms]] ports with $shapes pins on [llength $bond_pads] bond pads, all on TopMetal2"

# ============================================================================
# Netlist
# ============================================================================
# Fill, antenna diodes, pad fillers, corners and bond pads carry no function
# and are left out. Pads and SRAMs stay as instances of their cells.
set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_antenna* sg13g2_Filler* sg13g2_Corner bondpad_*}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "handoff_abstract: $removed physical-only instances left out of the netlist"

write_verilog $netlist.tmp
file rename -force $netlist.tmp $netlist
