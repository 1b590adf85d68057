# ============================================================================
# handoff_pinout.tcl : pad order and bond pad positions of the chip
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set pad_count 88

proc fail {message} {
  puts "PINOUT ERROR: $message"
  exit 2
}

foreach name {HANDOFF_DB HANDOFF_CSV HANDOFF_RST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {[catch {
  set_thread_count 4
  foreach lef [list $::tech_lef $::stdcell_lef $::io_lef $::sram_lef $::bondpad_lef] {
    read_lef $lef
  }
  read_db $::env(HANDOFF_DB)
} message]} {
  fail "cannot read $::env(HANDOFF_DB): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# ============================================================================
# Pads
# ============================================================================
# Supply pads by cell, and the nets that they feed
set supply_cells {
  sg13g2_IOPadVdd   {VDD   power  VDD/VSS}
  sg13g2_IOPadVss   {VSS   ground VDD/VSS}
  sg13g2_IOPadIOVdd {IOVDD power  IOVDD/IOVSS}
  sg13g2_IOPadIOVss {IOVSS ground IOVDD/IOVSS}
}

set rows {}
set unbonded {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $cell]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Edge nearest to the pad's centre, and the position along it
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set edge ""
  foreach {side distance} $distances {
    if {$edge eq "" || $distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }
  set along [expr {$edge in {west east} ? $y : $x}]

  # Port or supply net
  set pad_pin [$inst findITerm pad]
  if {[dict exists $supply_cells $cell]} {
    lassign [dict get $supply_cells $cell] name kind supply
    if {[$block findNet $name] eq "NULL"} {
      fail "no net $name for supply pad [$inst getName]"
    }
  } elseif {$pad_pin eq "NULL"} {
    fail "[$inst getName] ($cell) has no pad pin"
  } elseif {[$pad_pin getNet] eq "NULL"} {
    set name "not connected"
    set kind analog
    set supply IOVDD/IOVSS
  } else {
    set ports [[$pad_pin getNet] getBTerms]
    if {[llength $ports] != 1} {
      fail "[$inst getName] reaches [llength $ports] ports"
    }
    set name [[lindex $ports 0] getName]
    set kind [string tolower [[lindex $ports 0] getIoType]]
    set supply IOVDD/IOVSS
  }
  if {$supply eq "IOVDD/IOVSS"} {
    set iovdd [$inst findITerm iovdd]
    if {$iovdd eq "NULL" || [$iovdd getNet] eq "NULL" || [[$iovdd getNet] getName] ne "IOVDD"} {
      fail "[$inst getName] is not on IOVDD"
    }
  }
  set drive [expr {[regexp {(\d+)mA$} $cell -> milliamperes] ? "$milliamperes mA" : "-"}]

  # Bond pad, placed with the pad's name and touching its outer edge
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    if {$name ne "not connected"} {
      fail "[$inst getName] ($name) has no bond pad"
    }
    lappend unbonded [$inst getName]
    lassign {- -} bond_x bond_y
  } else {
    set bond_box [$bond getBBox]
    if {[$bond_box xMax] < [$box xMin] || [$bond_box xMin] > [$box xMax]
        || [$bond_box yMax] < [$box yMin] || [$bond_box yMin] > [$box yMax]} {
      fail "bond pad [$bond getName] does not touch its pad"
    }
    set bond_x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]]
    set bond_y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]
  }

  set instance [string map {\\ {}} [$inst getName]]
  lappend rows [list $edge $along $name $kind $cell $drive [um $x] [um $y] $bond_x $bond_y $supply $instance]
}

if {[llength $rows] != $pad_count} {
  fail "[llength $rows] pads found, the chip has $pad_count"
}
# Only the monitor pads, which the netlist leaves open, come without a bond
# pad: their bond pads arrive with the monitor
foreach inst $unbonded {
  if {![string match u_pad_monitor_* $inst]} {
    fail "$inst has no bond pad"
  }
}

# ============================================================================
# Tables
# ============================================================================
set header {edge position name kind cell drive pad_x_um pad_y_um bond_x_um bond_y_um supply instance}
set table {}
foreach edge {west south east north} {
  set position 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    incr position
    lappend table [lreplace $row 1 1 $position]
  }
}

set title [generated_by handoff_pinout.tcl]
set channel [open $::env(HANDOFF_CSV).tmp w]
puts $channel "# $title"
puts $channel [join $header ,]
foreach row $table {
  puts $channel [join $row ,]
}
close $channel
file rename -force $::env(HANDOFF_CSV).tmp $::env(HANDOFF_CSV)

# Simple reStructuredText table, columns as wide as their widest entry
set widths {}
foreach column $header {
  lappend widths [string length $column]
}
foreach row $table {
  set index 0
  foreach value $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
proc rst_line {row widths} {
  set cells {}
  foreach value $row width $widths {
    lappend cells [format "%-*s" $width $value]
  }
  return [string trimright [join $cells " "]]
}
set rule [rst_line [lmap width $widths {string repeat = $width}] $widths]
set channel [open $::env(HANDOFF_RST).tmp w]
puts $channel ".. $title"
puts $channel ""
puts $channel $rule
puts $channel [rst_line $header $widths]
puts $channel $rule
foreach row $table {
  puts $channel [rst_line $row $widths]
}
puts $channel $rule
close $channel
file rename -force $::env(HANDOFF_RST).tmp $::env(HANDOFF_RST)

set bonded [expr {[llength $table] - [llength $unbonded]}]
puts "handoff_pinout: $pad_count pads, $bonded on bond pads, [llength $unbonded] open without one ([join $unbonded {, }])"
exit 0
