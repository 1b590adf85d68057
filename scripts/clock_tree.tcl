# ============================================================================
# clock_tree.tcl : insertion delay, skew and clock slew
# ============================================================================

# openroad -no_init -exit scripts/clock_tree.tcl, for one mode and corner:
# TREE_DB the database, TREE_MODE and TREE_SDC the mode and its constraints,
# TREE_CORNER slow, typ or fast, TREE_SPEF the parasitics of that corner
# (extracted with the kit's rules into this file when it is missing or older
# than the database, or read as it is when TREE_SPEF_GIVEN is 1, as for
# sign-off's own extraction) and TREE_REPORT the sink report. An unrouted
# database is read with the placement estimate only when ALLOW_ESTIMATE is 1.

set insertion_limit  3.5
set skew_limit       0.6
set insertion_target 2.5
set skew_target      0.3
set clocks           {core_clk lane_clk spi_sclk}

proc fail {message} {
  puts "CLOCK TREE ERROR: $message"
  exit 2
}

foreach name {TREE_DB TREE_MODE TREE_SDC TREE_CORNER TREE_SPEF TREE_REPORT FLOW_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source $::env(FLOW_DIR)/common.tcl
set mode   $::env(TREE_MODE)
set corner $::env(TREE_CORNER)
file mkdir [file dirname $::env(TREE_REPORT)]

# ============================================================================
# Views of the corner
# ============================================================================
if {![dict exists $::corner_views $corner]} {
  fail "unknown corner $corner"
}
set libraries [dict get $::corner_views $corner]
set rules [dict get {slow max typ nom fast min} $corner]

if {![file readable $::env(TREE_DB)]} {
  fail "no database $::env(TREE_DB)"
}
if {[catch {
  set_thread_count 2
  read_db $::env(TREE_DB)
  foreach library $libraries {
    read_liberty $library
  }
} message]} {
  fail "cannot read the inputs: $message"
}
set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================
# A routed database is extracted once a corner and the SPEF is reused by the
# other modes. An unrouted one gets the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed && !([info exists ::env(ALLOW_ESTIMATE)] && $::env(ALLOW_ESTIMATE))} {
  fail "$::env(TREE_DB) is not routed, and ALLOW_ESTIMATE is not set"
}
set spef $::env(TREE_SPEF)
set given [expr {[info exists ::env(TREE_SPEF_GIVEN)] && $::env(TREE_SPEF_GIVEN)}]
if {$given && !([file readable $spef] && [file size $spef] > 0)} {
  fail "no parasitics $spef"
}
if {$routed && !$given && (![file exists $spef] || [file mtime $spef] < [file mtime $::env(TREE_DB)])} {
  define_process_corner -ext_model_index 0 $rules
  if {[catch {
    extract_parasitics -ext_model_file $::kit/../libs.tech/librelane/openrcx/ihp-sg13g2.$rules.magic.rules
    file mkdir [file dirname $spef]
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
  } message]} {
    fail "extraction failed: $message"
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(TREE_SDC)} message]} {
  fail "cannot read $::env(TREE_SDC): $message"
}
if {$routed} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set source [expr {$given ? "given extraction [file tail $spef]" : "extracted, $rules RC"}]
} else {
  source $::env(FLOW_DIR)/parasitics.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}

# Arrivals are read as pin properties, which need the timing graph searched
sta::find_timing

# ============================================================================
# Clock trees
# ============================================================================
# Each tree is traced from its pad through buffers, inverters, delay cells
# and clock gates. A clock pin of a register or SRAM ends a branch as a sink,
# and each sink remembers whether an odd number of inverters lies before it.
proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dly|dlygate|slgcp|lgcp)} $master]
}

proc trace_tree {port} {
  set sinks {}
  set pins {}
  set start [[pad_of_port $port] findITerm p2c]
  lappend pins $start
  set queue [list [list [$start getNet] 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[tree_cell $master]} {
        if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
          if {$pin ne "CLK"} {
            continue
          }
          set output [$inst findITerm GCLK]
        } else {
          set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        }
        lappend pins $iterm $output
        if {$output ne "" && [$output getNet] ne "NULL"} {
          set flip [string match *inv* $master]
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      } elseif {($master eq $::sram_master && [string match *_CLK $pin])
                || ([string match sg13g2_*df* $master] && $pin eq "CLK")
                || ([string match sg13g2_dl* $master] && $pin in {GATE GATE_N})} {
        lappend pins $iterm
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return [list $sinks $pins]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    fail "the timer does not know [pin_name $iterm]"
  }
  return $pin
}

# ============================================================================
# Clock-path slew limits of the SDC
# ============================================================================
# The constraints as read are written back, so that limits set by variables
# or loops are seen as the timer holds them
set written [file rootname $::env(TREE_REPORT)].written.sdc
write_sdc $written
set slew_limits [dict create]
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
    if {![regexp {(\S+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $arguments -> value names]} {
      close $channel
      fail "cannot read \"$line\" in the written constraints"
    }
    foreach name $names {
      dict set slew_limits $name $value
    }
  }
}
close $channel

# ============================================================================
# Measurement
# ============================================================================
set misses {}
set report [open $::env(TREE_REPORT) w]
puts $report "Clock arrivals, mode $mode, corner $corner, $source"
puts $report "database $::env(TREE_DB)"

foreach clock $clocks {
  if {[catch {get_clocks $clock} object] || $object eq ""} {
    fail "$::env(TREE_SDC) defines no clock $clock"
  }
  set waveform [lmap edge [$object waveform] {sta::time_sta_ui $edge}]
  set fall_edge [lindex $waveform 1]
  lassign [trace_tree $clock] sinks pins
  if {![llength $sinks]} {
    fail "no sink found behind the $clock pad"
  }

  # Insertion delay from the clock's own edge at the port
  set arrivals {}
  puts $report ""
  puts $report [format "%-8s %-70s %9s" $clock sink "arrival"]
  foreach entry $sinks {
    lassign $entry iterm inverted
    set pin [sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [pin_name $iterm] in $mode"
    }
    if {$inverted} {
      set arrival [expr {$arrival - $fall_edge}]
    }
    lappend arrivals [list $arrival [pin_name $iterm]]
    puts $report [format "%-8s %-70s %9.3f" $clock [pin_name $iterm] $arrival]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set srams [llength [lsearch -all [lmap entry $sinks {[[[lindex $entry 0] getInst] getMaster] getName}] $::sram_master]]
  puts [format "clock_tree %-5s %-4s %-8s insertion %.3f to %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d sinks with %d SRAM clock pins (%s)" \
    $mode $corner $clock $earliest $latest $insertion_limit $skew $skew_limit [llength $sinks] $srams $source]
  if {$clock eq "core_clk"} {
    puts [format "clock_tree %-5s %-4s %-8s against the specification's targets: insertion %.3f ns (%s %.1f), skew %.3f ns (%s %.1f)" \
      $mode $corner $clock $latest [expr {$latest <= $insertion_target ? "within" : "over"}] $insertion_target \
      $skew [expr {$skew <= $skew_target ? "within" : "over"}] $skew_target]
  }
  if {$latest > $insertion_limit} {
    lappend misses [format "%s %s %s: insertion delay %.3f ns at %s, limit %.1f" $mode $corner $clock $latest $latest_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s %s %s: skew %.3f ns from %s to %s, limit %.1f" $mode $corner $clock $skew $earliest_pin \
      $latest_pin $skew_limit]
  }

  # Slew at every pin of the tree
  if {![dict exists $slew_limits $clock]} {
    puts [format "clock_tree %-5s %-4s %-8s slew not judged: the SDC sets no -clock_path max_transition" $mode $corner $clock]
    continue
  }
  set limit [dict get $slew_limits $clock]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach iterm $pins {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no slew at [pin_name $iterm] in $mode"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [pin_name $iterm]
    }
    if {$slew > $limit} {
      incr over
      puts $report [format "slew %-8s %-70s %9.3f over %.3f" $clock [pin_name $iterm] $slew $limit]
    }
  }
  puts [format "clock_tree %-5s %-4s %-8s slew %.3f ns at %s over %d tree pins (limit %.3f)" $mode $corner $clock \
    $worst $worst_pin [llength $pins] $limit]
  if {$over} {
    lappend misses [format "%s %s %s: %d tree pins over the %.3f ns clock slew limit, worst %.3f ns at %s" $mode \
      $corner $clock $over $limit $worst $worst_pin]
  }
}
close $report

# ============================================================================
# Verdict
# ============================================================================
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "CLOCK TREE FAIL: [llength $misses] misses in $mode at $corner"
  exit 1
}
puts "CLOCK TREE PASS: $mode at $corner ($source)"
exit 0
