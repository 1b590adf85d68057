# ============================================================================
# pdn.tcl : core ring, strap mesh and SRAM grids
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl

set build $::env(BUILD)
open_stage $build/3_scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Sizes
# ============================================================================
# Currents per supply net, against 42% of the technology LEF's DC limits:
#   TopMetal1 6.3 mA/um, TopMetal2 6.72 mA/um, Metal5 0.84 mA/um,
#   Metal1 0.42 mA/um, Via4 0.168 mA, TopVia1 0.588 mA, TopVia2 4.2 mA a cut.
# Peak load is 40 mW of logic and 58 mW of SRAMs in BIST at the fast corner,
# about 82 mA at 1.2 V.
#
# Ring: a segment between supply pads carries at most half the load, 41 mA,
# which needs 6.5 um of TopMetal1 and 6.1 um of TopMetal2.
set ring_width   10
set ring_spacing 5
set ring_offset  10

# Straps: 22 per net and layer across the core. Fed unevenly, one carries at
# most 8 mA (1.3 um). Their width is set by the via stacks to Metal1 and the
# TopVia2 arrays at every crossing.
set strap_pitch            100
set topmetal1_strap_width  6
set topmetal2_strap_width  8

# Keep-out edges: TopMetal1 stops at the keep-out, so the north and east pads
# (two pairs, 34 mA) reach the core through the TopMetal1 strap along its west
# edge and the TopMetal2 strap along its south edge: 5.4 um each at least.
set keepout_strap_width 20

# SRAMs: 4.7 mA a net in BIST, taken from TopMetal1 through Metal5 straps that
# cross the macro's Metal4 pins. Nine straps a net share it (0.6 mA, 0.7 um);
# the width gives each Via4 crossing (4 x 4.4 um) over 60 cuts.
set sram_strap_width  4
set sram_strap_pitch  40
set sram_strap_offset 10

# Pad straps: twice the even share of 81 mA over five pads, 32.4 mA, needs
# 4.9 um of TopMetal2 or 5.2 um of TopMetal1 and 8 TopVia2 cuts. The 20 um
# strap leaves room for the pad's share to double again.
set pad_strap_width     20
set pad_strap_clearance 3
set pad_strap_cuts      8

# Metal1 rails follow the cells' own 0.44 um rails; between straps 100 um
# apart a rail carries well under its 0.18 mA.
set rail_width 0.44

# ============================================================================
# Nets
# ============================================================================
foreach {net kind} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
  set supply [$block findNet $net]
  $supply setSpecial
  $supply setSigType $kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Straps alternate VSS and VDD every half pitch, and each layer's pattern is
# set from the keep-out edge that it runs against: the two gaps just before
# that edge take a wide VDD and a wide VSS strap, which carry the current of
# the north and east pads around the keep-out.
set core [$block getCoreArea]
set keepout_edges [list \
  TopMetal1 [expr {[$core dx] / double($dbu) - $::keepout_size}] $topmetal1_strap_width \
  TopMetal2 [expr {[$core dy] / double($dbu) - $::keepout_size}] $topmetal2_strap_width]
set half_pitch [expr {$strap_pitch / 2.0}]
set wide_clearance 10
foreach {layer edge width} $keepout_edges {
  set last_gap [expr {$edge - $wide_clearance - $keepout_strap_width / 2.0}]
  set offset [expr {fmod($last_gap - $half_pitch / 2, $half_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $strap_pitch \
    -spacing [expr {$half_pitch - $width}] -offset $offset -extend_to_core_ring
  foreach net {VDD VSS} center [list [expr {$last_gap - $half_pitch}] $last_gap] {
    add_pdn_stripe -grid core -layer $layer -nets $net -width $keepout_strap_width \
      -offset $center -pitch $edge -number_of_straps 1 -extend_to_core_ring
  }
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grids
# ============================================================================
define_pdn_grid -macro -name sram -cells $::sram_master -grid_over_boundary \
  -halo [list $::sram_halo $::sram_halo $::sram_halo $::sram_halo]

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
  -offset $sram_strap_offset

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Pad connections
# ============================================================================
# Each supply pad gets a strap of its own from its rail, the pin nearest the
# core, to its net's ring segment, on whichever top layer crosses no shape of
# the other net, with TopVia2 arrays where the strap changes layer at the
# rail and at the ring. Where the pad draws its pin on TopMetal2 over the
# rail too, its own TopVia2 cuts join the two, and a strap on TopMetal2 lands
# on that plate with no array of ours: a second array over the pad's cuts
# breaks TV2.a and TV2.b, which sign-off, reading the pad as a black box,
# does not show.
set pad_nets {sg13g2_IOPadVdd {VDD vdd VSS} sg13g2_IOPadVss {VSS vss VDD}}
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set strap     [expr {round($pad_strap_width * $dbu)}]
set clearance [expr {round($pad_strap_clearance * $dbu)}]

set via_template ""
foreach via [$block getVias] {
  set rule [$via getViaGenerateRule]
  if {$rule ne "NULL" && [[[$via getViaParams] getTopLayer] getName] eq "TopMetal2"} {
    set via_template $via
    break
  }
}
if {$via_template eq ""} {
  error "pdngen made no TopVia2 array to copy"
}

proc net_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A TopVia2 array filling the overlap of two boxes
set via_arrays 0
proc add_via_array {swire a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  set params [$::via_template getViaParams]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set pitch_x [expr {$cut_x + [$params getXCutSpacing]}]
  set pitch_y [expr {$cut_y + [$params getYCutSpacing]}]
  set edge_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set edge_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set columns [expr {($x1 - $x0 - 2 * $edge_x - $cut_x) / $pitch_x + 1}]
  set rows    [expr {($y1 - $y0 - 2 * $edge_y - $cut_y) / $pitch_y + 1}]
  if {$columns * $rows < $::pad_strap_cuts} {
    error "room for only [expr {$columns * $rows}] TopVia2 cuts at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]"
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create [ord::get_db_block] pad_strap_via_$::via_arrays]
  $via setViaGenerateRule [$::via_template getViaGenerateRule]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  incr ::via_arrays
  return [expr {$columns * $rows}]
}

set core_box [$block getCoreArea]
set connections {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_nets $master]} {
    continue
  }
  lassign [dict get $pad_nets $master] net pin other
  set pad [$inst getBBox]
  if {[$pad yMax] <= [$core_box yMin]} {
    set side south
  } elseif {[$pad yMin] >= [$core_box yMax]} {
    set side north
  } elseif {[$pad xMax] <= [$core_box xMin]} {
    set side west
  } else {
    set side east
  }
  set vertical [expr {$side in {south north}}]

  # Rail: the pin's TopMetal1 shape nearest the core
  set rail {}
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer rect
    if {$layer ne $topmetal1} {
      continue
    }
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set depth [dict get {south 3 north 1 west 2 east 0} $side]
    set value [lindex $box $depth]
    if {$side in {north east}} {
      set value [expr {-$value}]
    }
    if {$rail eq "" || $value > $best} {
      set rail $box
      set best $value
    }
  }

  # Ring: the net's ring segment along this edge
  set ring {}
  foreach layer [list $topmetal1 $topmetal2] {
    foreach box [net_boxes $net $layer] {
      lassign $box x0 y0 x1 y1 type
      if {$type ne "RING"} {
        continue
      }
      set along [expr {$vertical ? ($x1 - $x0 > $y1 - $y0) : ($y1 - $y0 > $x1 - $x0)}]
      set outside [dict get [dict create \
        south [expr {$y1 <= [$core_box yMin]}] north [expr {$y0 >= [$core_box yMax]}] \
        west [expr {$x1 <= [$core_box xMin]}] east [expr {$x0 >= [$core_box xMax]}]] $side]
      if {$along && $outside} {
        set ring [list $x0 $y0 $x1 $y1 $layer]
      }
    }
  }
  if {$rail eq "" || $ring eq ""} {
    error "[$inst getName]: no rail or no $net ring segment on the $side edge"
  }

  # A strap on TopMetal2 ends on the pin's own TopMetal2 shape where the pad
  # has one over the rail, and stays out of the rest of the pad's obstruction
  set strap_end $rail
  set pad_plate 0
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer rect
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$layer eq $topmetal2 && [overlaps $box $rail]} {
      set strap_end $box
      set pad_plate 1
    }
  }

  # Span across the edge from the rail to the ring, position along it
  lassign $strap_end rx0 ry0 rx1 ry1
  lassign $ring gx0 gy0 gx1 gy1 ring_layer
  if {$vertical} {
    set low  [expr {min($ry0, $gy0)}]
    set high [expr {max($ry1, $gy1)}]
    set start [expr {[$pad xMin] + $clearance}]
    set stop  [expr {[$pad xMax] - $clearance - $strap}]
  } else {
    set low  [expr {min($rx0, $gx0)}]
    set high [expr {max($rx1, $gx1)}]
    set start [expr {[$pad yMin] + $clearance}]
    set stop  [expr {[$pad yMax] - $clearance - $strap}]
  }

  # Other net's shapes that the strap must keep clear of, per layer, and its
  # own net's stripes, whose via arrays at the ring a second array over them
  # would break (TV2.a and TV2.b in run R12)
  set blocked [dict create]
  foreach layer [list $topmetal2 $topmetal1] {
    set boxes [lmap box [net_boxes $other $layer] {lrange $box 0 3}]
    foreach box [net_boxes $net $layer] {
      if {[lindex $box 4] eq "STRIPE"} {
        lappend boxes [lrange $box 0 3]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        if {$shape_layer eq $layer} {
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    dict set blocked $layer $boxes
  }

  set placed ""
  set middle [expr {(($vertical ? [$pad xMin] + [$pad xMax] : [$pad yMin] + [$pad yMax]) - $strap) / 2}]
  set offsets [list 0]
  for {set step 1000} {$step <= $stop - $start} {incr step 1000} {
    lappend offsets $step [expr {-$step}]
  }
  foreach layer [list $topmetal2 $topmetal1] {
    foreach offset $offsets {
      set position [expr {$middle + $offset}]
      if {$position < $start || $position > $stop} {
        continue
      }
      if {$vertical} {
        set box [list $position $low [expr {$position + $strap}] $high]
      } else {
        set box [list $low $position $high [expr {$position + $strap}]]
      }
      lassign $box bx0 by0 bx1 by1
      # Its ends lie on its own net's rail and ring, so the clearance is
      # kept only at its sides
      if {$vertical} {
        set halo [list [expr {$bx0 - $clearance}] $by0 [expr {$bx1 + $clearance}] $by1]
      } else {
        set halo [list $bx0 [expr {$by0 - $clearance}] $bx1 [expr {$by1 + $clearance}]]
      }
      set free 1
      foreach other_box [dict get $blocked $layer] {
        if {[overlaps $halo $other_box]} {
          set free 0
          break
        }
      }
      if {$free} {
        set placed [list $layer $box]
        break
      }
    }
    if {$placed ne ""} {
      break
    }
  }
  if {$placed eq ""} {
    error "[$inst getName]: no room for a $net strap on TopMetal1 or TopMetal2"
  }

  lassign $placed layer box
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $layer {*}$box STRIPE
  set cuts {}
  if {$layer ne $topmetal1 && $pad_plate} {
    lappend cuts pad
  } elseif {$layer ne $topmetal1} {
    lappend cuts [add_via_array $swire $box $rail]
  }
  if {$layer ne $ring_layer} {
    lappend cuts [add_via_array $swire $box [lrange $ring 0 3]]
  }
  lappend connections [list [$inst getName] $net $side [$layer getName] $box $cuts]
}

set channel [open $build/reports/pad_connections.txt w]
puts $channel [format "%-14s %-4s %-6s %-10s %s" pad net edge layer "strap (um) and TopVia2 cuts (pad: on the pad's own plate and cuts)"]
foreach entry $connections {
  lassign $entry name net side layer box cuts
  puts $channel [format "%-14s %-4s %-6s %-10s %s cuts %s" $name $net $side $layer \
    [lmap value $box {format %.2f [expr {$value / double($dbu)}]}] [join $cuts /]]
}
close $channel
puts [exec cat $build/reports/pad_connections.txt]
if {[llength $connections] != 10} {
  error "[llength $connections] supply pads connected, the pad ring holds 10"
}

# No pad strap's via array may overlap another via array
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set name [expr {$via eq "NULL" ? "" : [$via getName]}]
        lappend vias [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach via $vias {
    if {![string match pad_strap_via_* [lindex $via 0]]} {
      continue
    }
    foreach other $vias {
      if {$other ne $via && [overlaps [lrange $via 1 4] [lrange $other 1 4]]} {
        error "$net via array [lindex $via 0] overlaps [lindex $other 0]"
      }
    }
  }
}

# ============================================================================
# Checks
# ============================================================================
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/power_grid_$net.rpt
}
check_supply_pins

# pdngen drops a strap that clashes with another without a word, so the wide
# keep-out straps are looked for
set wide [expr {round($keepout_strap_width * $dbu)}]
foreach {layer edge width} $keepout_edges {
  foreach net {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
            && min([$box getDX], [$box getDY]) == $wide} {
          set found 1
        }
      }
    }
    if {!$found} {
      error "the wide $net strap on $layer along the keep-out is missing"
    }
  }
}

write_stage $build/4_pdn.odb
