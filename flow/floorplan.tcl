# ============================================================================
# floorplan.tcl : outline, pad ring, SRAM columns and keep-out
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl

set build $::env(BUILD)
file mkdir $build/reports

set_thread_count 8
read_views
read_verilog $build/1_synth.v
link_design $::env(TOP)

# Synthesis buffers are dropped, and repair after placement buffers what the
# placed wires need.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $::sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set derived_side [expr {sqrt(($cell_area + $sram_area) / $::utilization_target)}]

set derivation [open $build/reports/floorplan_outline.txt w]
puts $derivation [format "%-38s %12.0f um2" "standard cells, no synthesis buffers" $cell_area]
puts $derivation [format "%-38s %12.0f um2" "SRAMs" $sram_area]
puts $derivation [format "%-38s %12.2f" "starting utilization" $::utilization_target]
puts $derivation [format "%-38s %12.1f um" "core side derived" $derived_side]

set core_width  [expr {round($::core_side / $::site_width) * $::site_width}]
set core_height [expr {round($::core_side / $::row_height) * $::row_height}]
set die_side [expr {int(ceil(2 * $::core_margin + max($core_width, $core_height)))}]
set core_x0 [expr {ceil($::core_margin / $::site_width) * $::site_width}]
set core_y0 [expr {ceil($::core_margin / $::row_height) * $::row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts $derivation [format "%-38s %12.2f x %.2f um" "core used" $core_width $core_height]
puts $derivation [format "%-38s %12d um" "die side" $die_side]
puts $derivation [format "%-38s %12.3f" "utilization of the core" \
  [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
close $derivation
puts [exec cat $build/reports/floorplan_outline.txt]

# The checks after placement compare the outline with the starting area
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The core origin lies on the cells' grid, so tracks from the die origin
# meet every pin
foreach layer $::track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal [join $::signal_layers -]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD   -pin_pattern {^VDD$}      -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^VSS$}      -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}    -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}    -ground

# ============================================================================
# Pad ring
# ============================================================================
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr {$::sealring_offset + $::bondpad_size}]

proc pad_instance {entry} {
  if {[string match u_pad_* $entry]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]
          && ([$inst getName] eq $entry || [string match $entry.* [$inst getName]])} {
        return $inst
      }
    }
    error "no pad instance $entry"
  }
  return [pad_of_port $entry]
}

set row_start [expr {$::sealring_offset + $::bondpad_size + $::pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
set placed_pads 0
foreach {edge row} {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH} {
  set pitch [expr {int($row_length / [llength $::pads($edge)])}]
  set slot 0
  foreach entry $::pads($edge) {
    if {$entry ne "-"} {
      set inst [pad_instance $entry]
      set width [expr {[[$inst getMaster] getWidth] / $dbu}]
      set center [expr {$row_start + ($slot + 0.5) * $pitch}]
      place_pad -row $row -location [expr {int($center - $width / 2)}] [$inst getName]
      incr placed_pads
    }
    incr slot
  }
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
if {$pad_count != $placed_pads} {
  error "$placed_pads pads placed, the netlist holds $pad_count"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$::io_fillers
}
connect_by_abutment

# Every pad gets its bond pad, except a pad that the netlist leaves
# unconnected (the two monitor pads): a bond pad would touch its pad pin and
# join two pins that the netlist keeps apart (run R08's LVS: two shorts).
# Joining them by a net instead made sign-off's gate simulation stop on
# the analog pad's two-way model (run R09). The monitor's own bond pads come
# with the monitor.
set bond_pads 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set pad [$inst findITerm pad]
    if {$pad ne "NULL" && [$pad getNet] eq "NULL"} {
      puts "[$inst getName]: no bond pad, its pad pin is not connected"
      continue
    }
    place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$::bondpad_size}]] [$inst getName]
    incr bond_pads
  }
}
puts "$bond_pads bond pads placed"
remove_io_rows


global_connect

# ============================================================================
# SRAMs
# ============================================================================
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set srams [channel_srams]
if {[llength $srams] != [llength $::sram_places]} {
  error "[llength $srams] SRAMs found, the floorplan of $::channels channels has room for [llength $::sram_places]"
}
foreach inst $srams place $::sram_places {
  lassign $place column_x row_y orientation
  set x [expr {$core_x0 + [snap $column_x $::site_width]}]
  set y [expr {$core_y0 + [snap $row_y $::row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Keep-out
# ============================================================================
set core [$block getCoreArea]
set keepout_dbu [list [expr {[$core xMax] - round($::keepout_size * $dbu)}] \
  [expr {[$core yMax] - round($::keepout_size * $dbu)}] [$core xMax] [$core yMax]]
set keepout [lmap value $keepout_dbu {expr {$value / double($dbu)}}]

# Cells keep a halo from its west and south edges, since the well and
# implant of a cell reach up to 0.24 um beyond its outline
set halo $::keepout_cell_halo
create_blockage -region [list [expr {[lindex $keepout 0] - $halo}] [expr {[lindex $keepout 1] - $halo}] \
  [lindex $keepout 2] [lindex $keepout 3]]
foreach name $::keepout_routing {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout_dbu
}

# ============================================================================
# Rows, halos and channels
# ============================================================================
cut_rows -halo_width_x $::sram_halo -halo_width_y $::sram_halo

set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
foreach channel $::channel_places {
  lassign $channel column_x low high
  set region [list [expr {$core_x0 + $column_x}] [expr {$core_y0 + $low}] \
    [expr {$core_x0 + $column_x + $sram_width}] [expr {$core_y0 + $high}]]
  create_blockage -region $region -max_density [expr {$::channel_density * 100}]
}

# ============================================================================
# Checks
# ============================================================================
# Each SRAM must lie in the core, off the keep-out and clear of the others
set boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] leaves the core"
  }
  if {[$box xMax] > [lindex $keepout_dbu 0] && [$box yMax] > [lindex $keepout_dbu 1]} {
    error "SRAM [$inst getName] overlaps the keep-out"
  }
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "SRAM [$inst getName] overlaps another SRAM"
    }
  }
  lappend boxes $corners
}

write_stage $build/2_floorplan.odb
