# ============================================================================
# check_signal_layers.tcl : signal and clock routing on Metal1 to Metal5
# ============================================================================

# openroad -no_init -exit scripts/check_signal_layers.tcl, with LAYERS_DB
# naming the routed database. Sign-off counts each port's bond pad as a net
# above Metal5, so this check reads the wires themselves.

proc fail {message} {
  puts "SIGNAL LAYERS ERROR: $message"
  exit 2
}

if {![info exists ::env(LAYERS_DB)]} {
  fail "LAYERS_DB is not set"
}
if {[catch {read_db $::env(LAYERS_DB)} message]} {
  fail "cannot read $::env(LAYERS_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(LAYERS_DB) holds no design"
}
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]

# Every layer above the specification's top signal layer is out of bounds
set top_signal [$tech findLayer Metal5]
if {$top_signal eq "NULL"} {
  fail "the technology has no layer Metal5"
}
set top_number [$top_signal getNumber]

set misses         {}
set nets           0
set shapes         0
set highest        NULL
set highest_number -1
set exempt_ports   0
set exempt_pins    0

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc above {layer} {
  return [expr {$layer ne "NULL" && [$layer getNumber] > $::top_number}]
}

proc reached {layer} {
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getNumber] > $::highest_number} {
    set ::highest $layer
    set ::highest_number [$layer getNumber]
  }
}

proc miss {net text} {
  lappend ::misses "MISS [$net getName]: $text"
}

# Upper layer of a tech or block via
proc via_top {via} {
  if {$via eq "NULL"} {
    return NULL
  }
  return [$via getTopLayer]
}

# ============================================================================
# Bond pads
# ============================================================================
# A port's pin box may lie above Metal5 only where it covers exactly the
# bond pad of its own net, that is the placed extent of the bond pad's pin
# on the same layer
proc bond_pad_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isCover]} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set name [[$geometry getTechLayer] getName]
        if {$name ni $layers} {
          lappend layers $name
        }
      }
    }
    set extent [$iterm getBBox]
    foreach name $layers {
      lappend boxes [list $name [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]
    }
  }
  return $boxes
}

# ============================================================================
# Nets
# ============================================================================
set master_pins [dict create]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets

  # Routed wires and vias
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set reported 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer NULL
      set what ""
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        if {$previous in {point via}} {
          set layer [$decoder getLayer]
          set what wire
        }
        set previous point
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [via_top [$decoder getVia]]
        set what via
        set previous via
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [via_top [$decoder getTechVia]]
        set what via
        set previous via
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set layer [$decoder getLayer]
        set what "wire patch"
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                 $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous path
      }
      if {$what eq ""} {
        continue
      }
      incr shapes
      reached $layer
      if {[above $layer] && !$reported} {
        lassign [$decoder getPoint] x y
        miss $net "$what on [$layer getName] at ([um $x], [um $y])"
        set reported 1
      }
    }
  }

  # Special wires and vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr shapes
      if {[$sbox isVia]} {
        set layer [via_top [$sbox getTechVia]]
        if {$layer eq "NULL"} {
          set layer [via_top [$sbox getBlockVia]]
        }
        set what "special via"
      } else {
        set layer [$sbox getTechLayer]
        set what "special wire"
      }
      reached $layer
      if {[above $layer]} {
        miss $net "$what on [$layer getName] at ([um [$sbox xMin]], [um [$sbox yMin]]) to ([um [$sbox xMax]], [um [$sbox yMax]])"
      }
    }
  }

  # Port pins
  set pads {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {![above $layer]} {
          continue
        }
        if {$pads eq {}} {
          set pads [bond_pad_boxes $net]
        }
        set corners [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$corners in $pads} {
          incr exempt_ports
        } else {
          miss $net "port [$bterm getName] pin on [$layer getName] at ([um [$box xMin]], [um [$box yMin]]) to\
            ([um [$box xMax]], [um [$box yMax]]) is not its bond pad"
        }
      }
    }
  }

  # Instance pins, the pad cells and bond pads apart
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] || [$master isCover]} {
      incr exempt_pins
      continue
    }
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $master_pins $key]} {
      set high {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {[above $layer] && [$layer getName] ni $high} {
            lappend high [$layer getName]
          }
        }
      }
      dict set master_pins $key $high
    }
    foreach name [dict get $master_pins $key] {
      miss $net "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name"
    }
  }
}

# ============================================================================
# Summary
# ============================================================================
foreach line $misses {
  puts $line
}
set highest_name [expr {$highest eq "NULL" ? "none" : [$highest getName]}]
puts "signal_layers: $nets signal nets, $shapes wires and vias read, highest routed layer $highest_name,\
  $exempt_ports port pins on bond pads exempt, $exempt_pins pad and bond pad instance pins exempt"
if {$nets == 0} {
  fail "no signal or clock net in $::env(LAYERS_DB)"
}
if {$shapes == 0} {
  fail "no routed signal wire in $::env(LAYERS_DB)"
}
if {[llength $misses]} {
  puts "SIGNAL LAYERS FAIL: [llength $misses] signal shapes above Metal5"
  exit 1
}
puts "SIGNAL LAYERS PASS"
exit 0
