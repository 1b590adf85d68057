# ============================================================================
# clock_trunk.tcl : charging current of the clock trunks
# ============================================================================

# openroad -no_init -exit scripts/clock_trunk.tcl, with TRUNK_DB naming the
# database, TRUNK_SDC the functional constraints that give each clock's
# frequency and TRUNK_REPORT the segment report. A routed database is
# extracted with the kit's maximum RC rules. A placed one is read only when
# ALLOW_ESTIMATE is 1, with the placement estimate, and its segments are
# taken at the width of the net's non-default rule, or at the minimum width
# without one.

set volts 1.32

proc fail {message} {
  puts "CLOCK TRUNK ERROR: $message"
  exit 2
}

foreach name {TRUNK_DB TRUNK_SDC TRUNK_REPORT FLOW_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
file mkdir [file dirname $::env(TRUNK_REPORT)]
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] dc_limits.tcl]
if {[catch {dc_limits $::tech_lef} limits]} {
  fail $limits
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules

if {![file readable $::env(TRUNK_DB)]} {
  fail "no database $::env(TRUNK_DB)"
}
if {[catch {
  set_thread_count 2
  read_views
  read_db $::env(TRUNK_DB)
  # Propagated clocks, or the estimator leaves the clock nets out
  set ::clock_tree_built 1
  read_sdc $::env(TRUNK_SDC)
  sta::update_generated_clks
} message]} {
  fail "cannot read the inputs: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Trunk nets
# ============================================================================
# An input clock's trunk is the net from its pad to the first level of cells.
# The forwarded host_clk runs from the divider register through any buffers
# and its test-mode multiplexer to its pad, and every net on that path is a
# trunk.
set trunks {}
foreach port {core_clk lane_clk spi_sclk} {
  if {[catch {[[pad_of_port $port] findITerm p2c] getNet} net] || $net eq "NULL"} {
    fail "no net behind the $port pad"
  }
  lappend trunks [list $port $net]
}

if {[catch {[[pad_of_port host_clk] findITerm c2p] getNet} net] || $net eq "NULL"} {
  fail "no net in front of the host_clk pad"
}
set host_nets [list $net]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    fail "host_clk net [$net getName] has no driver"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|dly|clkbuf|clkinv)} $master]} {
    set input [[$driver getInst] findITerm A]
  } elseif {[string match scan_out_mux_* [[$driver getInst] getName]]} {
    # the test-mode multiplexer in front of the pad passes its A0 input in
    # normal operation
    set input [[$driver getInst] findITerm A0]
  } else {
    break
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "[[$driver getInst] getName] on the host_clk path has no input net"
  }
  set net [$input getNet]
  set host_nets [linsert $host_nets 0 $net]
}
if {![string match sg13g2_*df* $master]} {
  fail "the host_clk path starts at $master [[$driver getInst] getName], not at the divider register"
}
foreach net $host_nets {
  lappend trunks [list host_clk $net]
}

# With TRUNK_FOLLOW=1 an input clock's trunk goes on through each buffer or
# inverter that is the only load of a trunk net, antenna diodes aside, up to
# the first net that fans out. For core_clk these are the nets of the tree
# stage's root, trunk and tap buffers. Without it, as for the hand-off
# report, a trunk is the pad's net alone.
set follow [expr {[info exists ::env(TRUNK_FOLLOW)] && $::env(TRUNK_FOLLOW)}]
proc only_buffer_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] on a clock trunk has no output"
}
if {$follow} {
  set followed {}
  foreach trunk $trunks {
    lappend followed $trunk
    lassign $trunk clock net
    if {$clock eq "host_clk"} {
      continue
    }
    for {set level 0} {$level < 16} {incr level} {
      set net [only_buffer_load $net]
      if {$net eq "" || $net eq "NULL"} {
        break
      }
      lappend followed [list $clock $net]
    }
    if {$level == 16} {
      fail "the $clock trunk runs through 16 single buffers without fanning out"
    }
  }
  set trunks $followed
}

set routed 0
foreach trunk $trunks {
  lassign $trunk clock net
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed != 0 && $routed != [llength $trunks]} {
  fail "$routed of [llength $trunks] trunk nets are routed"
}
if {!$routed && !([info exists ::env(ALLOW_ESTIMATE)] && $::env(ALLOW_ESTIMATE))} {
  fail "$::env(TRUNK_DB) is not routed, and ALLOW_ESTIMATE is not set"
}
set source [expr {$routed ? "extracted, maximum RC" : "placement estimate"}]

# ============================================================================
# Frequencies and pin loads
# ============================================================================
set frequency [dict create]
foreach clock {core_clk lane_clk spi_sclk host_clk} {
  if {[catch {get_property [get_clocks $clock] period} period] || $period <= 0} {
    fail "$::env(TRUNK_SDC) gives $clock no period"
  }
  dict set frequency $clock [expr {1.0 / ($period * 1e-9)}]
}

# Input pin capacitance in pF from Liberty
proc pin_load {iterm} {
  if {![$iterm isInputSignal]} {
    return 0.0
  }
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[catch {get_property [get_lib_pins $master/$pin] capacitance} load]} {
    fail "no Liberty capacitance for $master/$pin"
  }
  return $load
}

# ============================================================================
# Segments
# ============================================================================
# Each segment is {name node0 node1 cap layer width cuts}, with the wire's
# own capacitance in pF and its width in um. The current through a segment
# charges everything on its far side: its own wire, the wires behind it and
# the input pins there.
proc downstream {root segments node_loads} {
  set adjacent [dict create]
  set index 0
  foreach segment $segments {
    lassign $segment name node0 node1
    dict lappend adjacent $node0 [list $index $node1]
    dict lappend adjacent $node1 [list $index $node0]
    incr index
  }

  # Order the nodes from the root outwards, then add up from the leaves
  set parent_segment [dict create $root -1]
  set order [list $root]
  for {set position 0} {$position < [llength $order]} {incr position} {
    set node [lindex $order $position]
    if {![dict exists $adjacent $node]} {
      continue
    }
    foreach entry [dict get $adjacent $node] {
      lassign $entry index other
      if {![dict exists $parent_segment $other]} {
        dict set parent_segment $other $index
        lappend order $other
      }
    }
  }
  if {[llength $order] != [dict size $adjacent] && [dict size $adjacent]} {
    return -code error "[expr {[dict size $adjacent] - [llength $order]}] nodes are not connected to the driver"
  }

  set below [dict create]
  foreach node $order {
    dict set below $node [expr {[dict exists $node_loads $node] ? [dict get $node_loads $node] : 0.0}]
  }
  set charge [lrepeat [llength $segments] 0.0]
  foreach node [lreverse $order] {
    set index [dict get $parent_segment $node]
    if {$index < 0} {
      continue
    }
    lassign [lindex $segments $index] name node0 node1 cap
    set total [expr {[dict get $below $node] + $cap}]
    lset charge $index $total
    set upper [expr {$node eq $node1 ? $node0 : $node1}]
    dict set below $upper [expr {[dict get $below $upper] + $total}]
  }
  return $charge
}

proc cut_count {via} {
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
      set layer [[$box getTechLayer] getName]
    }
  }
  return [list $layer $cuts]
}

# Routed nets: the extractor's segments, each on one wire shape or via
proc routed_segments {net} {
  set wire [$net getWire]
  set segments {}
  set loads [dict create]
  set root ""
  foreach node [$net getCapNodes] {
    if {[$node isITerm]} {
      set iterm [odb::dbITerm_getITerm $::block [$node getNode]]
      if {[$iterm isOutputSignal]} {
        set root [$node getId]
      }
      dict set loads [$node getId] [pin_load $iterm]
    } elseif {[$node isBTerm]} {
      fail "trunk net [$net getName] reaches a top-level port"
    }
  }
  if {$root eq ""} {
    fail "the extracted net [$net getName] has no driver node"
  }
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    set cap [expr {[$rseg getCapacitance 0 1.0] * 1e-3}]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [cut_count $via] layer cuts
      set width 0
      set where [format "(%.2f, %.2f)" [expr {[$shape xMin] / double($::dbu)}] [expr {[$shape yMin] / double($::dbu)}]]
    } else {
      set layer [[$shape getTechLayer] getName]
      set cuts 0
      set width [expr {min([$shape getDX], [$shape getDY]) / double($::dbu)}]
      set where [format "(%.2f, %.2f)-(%.2f, %.2f)" [expr {[$shape xMin] / double($::dbu)}] \
        [expr {[$shape yMin] / double($::dbu)}] [expr {[$shape xMax] / double($::dbu)}] [expr {[$shape yMax] / double($::dbu)}]]
    }
    lappend segments [list $where [[$rseg getSourceCapNode] getId] [[$rseg getTargetCapNode] getId] $cap $layer $width $cuts]
  }
  if {![llength $segments]} {
    fail "routed trunk net [$net getName] has no extracted segments"
  }
  return [list $root $segments $loads]
}

# Placed nets: the estimator's resistors from its SPEF, on the clock layers
proc spef_nets {file names} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set map [dict create]
  set nets [dict create]
  set current ""
  set section ""
  set cap_scale 1.0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set keyword [lindex $words 0]
    switch -- $keyword {
      *C_UNIT {
        set cap_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "FF" ? 1e-3 : 1.0)}]
      }
      *NAME_MAP {
        set section map
      }
      *D_NET {
        set name [string map $map [lindex $words 1]]
        set current [expr {[lsearch -exact $names $name] >= 0 ? $name : ""}]
        set section ""
        if {$current ne ""} {
          dict set nets $current [dict create pins {} caps {} resistors {}]
        }
      }
      *CONN - *CAP - *RES {
        set section $keyword
      }
      *END {
        set current ""
        set section ""
      }
      default {
        if {$section eq "map" && [string match {\**} $keyword]} {
          dict set map $keyword [lindex $words 1]
        } elseif {$current eq ""} {
        } elseif {$section eq "*CONN" && $keyword in {*I *P}} {
          dict with nets $current {
            lappend pins [list [string map $map [lindex $words 1]] [lindex $words 2]]
          }
        } elseif {$section eq "*CAP" && [llength $words] == 3} {
          dict with nets $current {
            lappend caps [list [string map $map [lindex $words 1]] [expr {[lindex $words 2] * $cap_scale}]]
          }
        } elseif {$section eq "*CAP" && [llength $words] == 4} {
          dict with nets $current {
            lappend caps [list [string map $map [lindex $words 1]] [expr {[lindex $words 3] * $cap_scale}] \
              [string map $map [lindex $words 2]]]
          }
        } elseif {$section eq "*RES" && [llength $words] == 4} {
          dict with nets $current {
            lappend resistors [list [string map $map [lindex $words 1]] [string map $map [lindex $words 2]]]
          }
        } elseif {$section in {*CAP *RES}} {
          fail "$file: cannot read \"$line\""
        }
      }
    }
  }
  close $channel
  return $nets
}

proc estimated_segments {net spef} {
  set name [$net getName]
  if {![dict exists $spef $name]} {
    fail "the estimate gives no parasitics for [$net getName]"
  }
  set data [dict get $spef $name]

  # Node capacitance is a load on its node. A coupling capacitance counts to
  # ground on whichever of its nodes belongs to this net.
  set own [dict create]
  foreach resistor [dict get $data resistors] {
    dict set own [lindex $resistor 0] 1
    dict set own [lindex $resistor 1] 1
  }
  set node_caps [dict create]
  foreach entry [dict get $data caps] {
    lassign $entry node cap other
    if {![dict exists $own $node] && $other ne "" && [dict exists $own $other]} {
      set node $other
    }
    if {![dict exists $node_caps $node]} {
      dict set node_caps $node 0.0
    }
    dict set node_caps $node [expr {[dict get $node_caps $node] + $cap}]
  }
  set loads $node_caps
  set root ""
  foreach entry [dict get $data pins] {
    lassign $entry pin direction
    if {![regexp {^(.*):([^:]+)$} $pin -> instance terminal]} {
      fail "trunk net $name reaches $pin, not an instance pin"
    }
    set inst [$::block findInst [string map {\\ {}} $instance]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst $instance]
    }
    if {$inst eq "NULL"} {
      fail "no instance $instance on trunk net $name"
    }
    if {$direction eq "O"} {
      set root $pin
    }
    set load [pin_load [$inst findITerm $terminal]]
    dict set loads $pin [expr {([dict exists $loads $pin] ? [dict get $loads $pin] : 0.0) + $load}]
  }
  if {$root eq ""} {
    fail "the estimate of $name has no driver"
  }

  # Width of the net's rule, or the layer's minimum, on the narrowest clock layer
  set rule [$net getNonDefaultRule]
  set width ""
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$::tech findLayer $layer_name]
    set layer_width [$layer getWidth]
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      set layer_width [[$rule getLayerRule $layer] getWidth]
    }
    if {$width eq "" || $layer_width < $width} {
      set width $layer_width
      set narrowest $layer_name
    }
  }
  set width [expr {$width / double($::dbu)}]

  set segments {}
  foreach resistor [dict get $data resistors] {
    lassign $resistor node0 node1
    lappend segments [list "$node0 to $node1" $node0 $node1 0.0 $narrowest $width 0]
  }
  if {![llength $segments]} {
    fail "the estimate of $name has no resistors"
  }
  return [list $root $segments $loads]
}

if {!$routed} {
  set spef_file [file rootname $::env(TRUNK_REPORT)].spef
  source $::env(FLOW_DIR)/parasitics.tcl
  estimate_parasitics -placement -spef_file $spef_file
  set spef [spef_nets $spef_file [lmap trunk $trunks {[lindex $trunk 1] getName}]]
} else {
  define_process_corner -ext_model_index 0 max
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    fail "extraction failed: $message"
  }
}

# ============================================================================
# Currents
# ============================================================================
set misses {}
set report [open $::env(TRUNK_REPORT) w]
puts $report "Clock trunk charging current, C x $volts V x f, $source"
puts $report "database $::env(TRUNK_DB), limit [expr {round($::dc_derate * $::dc_allowance * 100)}]% of the LEF's DC value"
puts $report ""
puts $report [format "%-9s %-40s %-9s %7s %9s %9s %9s %6s  %s" clock net layer size "load pF" "mA" "limit mA" use where]

set worst [dict create]
set worst_net [dict create]
foreach trunk $trunks {
  lassign $trunk clock net
  if {$routed} {
    lassign [routed_segments $net] root segments loads
  } else {
    lassign [estimated_segments $net $spef] root segments loads
  }
  if {[catch {downstream $root $segments $loads} charges]} {
    fail "[$net getName]: $charges"
  }
  set per_farad [expr {$volts * [dict get $frequency $clock] * 1e-12 * 1e3}]
  foreach segment $segments charge $charges {
    lassign $segment where node0 node1 cap layer width cuts
    set current [expr {$charge * $per_farad}]
    if {$cuts} {
      set limit [expr {$cuts * [dc_allowed $limits $layer]}]
      set size "$cuts cuts"
    } else {
      set limit [expr {$width * [dc_allowed $limits $layer]}]
      set size [format "%.2f um" $width]
    }
    set share [expr {$current / $limit}]
    puts $report [format "%-9s %-40s %-9s %7s %9.4f %9.4f %9.4f %5.1f%%  %s" $clock [$net getName] $layer $size \
      $charge $current $limit [expr {100 * $share}] $where]
    if {![dict exists $worst_net [$net getName]] || $share > [lindex [dict get $worst_net [$net getName]] 0]} {
      dict set worst_net [$net getName] [list $share $current $limit $layer $size $clock $charge [llength $segments]]
    }
    if {![dict exists $worst $clock] || $share > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $share $current $limit $layer $size [$net getName] $charge [llength $segments]]
    }
    if {$share >= 1.0} {
      lappend misses [format "%s %s %s %s: %.4f mA against %.4f mA (%.1f%%) at %s" $clock [$net getName] $layer $size \
        $current $limit [expr {100 * $share}] $where]
    }
  }
}
close $report

# ============================================================================
# Verdict
# ============================================================================
foreach clock {core_clk lane_clk spi_sclk host_clk} {
  lassign [dict get $worst $clock] share current limit layer size net charge count
  puts [format "clock_trunk %-8s %5.1f MHz: worst %.4f mA against %.4f mA (%.1f%%) on %s %s of %s (%d segments), %.3f pF beyond (%s)" \
    $clock [expr {[dict get $frequency $clock] * 1e-6}] $current $limit [expr {100 * $share}] $layer $size $net $count \
    $charge $source]
}
if {$follow} {
  foreach trunk $trunks {
    set name [[lindex $trunk 1] getName]
    lassign [dict get $worst_net $name] share current limit layer size clock charge count
    puts [format "clock_trunk net %-8s %-32s worst %.4f mA against %.4f mA (%.1f%%) on %s %s, %.3f pF beyond" \
      $clock $name $current $limit [expr {100 * $share}] $layer $size $charge]
  }
}
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "CLOCK TRUNK FAIL: [llength $misses] segments over the limit"
  exit 1
}
puts "CLOCK TRUNK PASS: every trunk segment under the limit ($source)"
exit 0
