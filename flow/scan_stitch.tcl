# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

# Sourced by the global placement stage, or run alone from STITCH_DB to
# STITCH_OUT
set alone [expr {[info commands channel_srams] eq ""}]
if {$alone} {
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/config.tcl
  open_stage $::env(STITCH_DB)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set build $::env(BUILD)

# ============================================================================
# Flops by clock
# ============================================================================
set rising  [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  lassign [clock_source [$inst findITerm CLK]] clock inverted
  if {$inverted} {
    dict lappend falling $clock $inst
  } else {
    dict lappend rising $clock $inst
  }
}

# ============================================================================
# Scan pins
# ============================================================================
# Chains are numbered through the clocks in this order. Chain N starts at the
# core pin of the lane_data[N] pad and ends towards the host_data[N] pad.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clocks {core_clk lane_clk spi_sclk}
set scan_in  [dict create]
set scan_out [dict create]
set index 0
foreach clock $clocks {
  for {set chain 0} {$chain < $::scan_chains($clock)} {incr chain} {
    dict set scan_in  $index [pin_center [[pad_of_port "lane_data\[$index\]"] findITerm p2c]]
    dict set scan_out $index [pin_center [[pad_of_port "host_data\[$index\]"] findITerm c2p]]
    incr index
  }
}

# ============================================================================
# Chains
# ============================================================================
# The chains of a clock run side by side from their scan-in pins to their
# scan-out pins. Each chain first takes its two ends, a flop near its scan-in
# pin and one near its scan-out pin, in the assignment of least total
# distance over the clock's chains. The other flops are then shared out. A
# flop lies at distance a from the mean scan-in pin and b from the mean
# scan-out pin of its clock's chains. Slices of a - b are taken from the
# scan-in side, each slice is split along a + b among the chains in
# proportion to the flops that each still takes, and a share snakes through
# every slice. The shares go to the chains in the cheapest assignment
# between their ends.
#
# Falling-edge flops, the host_clk divider among them, close the last chain,
# whose last rising-edge flop is then the one nearest the divider. A chain
# never ends on a synchronizer's first stage.
set slice_width [expr {25 * $dbu}]

# A flop that the scan-in pad already drives counts this much nearer, because
# its scan input then shares the pad net's wire. Run R20 routed chain 6's scan
# input over 3,298 um against 1,479 um pin to pin, since the lane_data[6] net
# also reaches the lane capture flops.
set shared_net_margin [expr {100 * $dbu}]

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc euclidean {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match *sync*stage1* $name] || [string match *_meta* $name]}]
}

# One end flop per chain, measured at the flop's pin named by terminal, in
# the assignment of least total distance. The nearest flops of each chain, as
# many as there are chains, hold that assignment.
proc end_flops {flops points terminal nets excluded} {
  set count [llength $points]
  set cost [dict create]
  set chain 0
  foreach point $points net $nets {
    set loads [dict create]
    if {$net ne ""} {
      foreach iterm [$net getITerms] {
        dict set loads [$iterm getInst] 1
      }
    }
    set distances {}
    foreach inst $flops {
      if {[dict exists $excluded $inst]} {
        continue
      }
      set distance [manhattan [pin_center [$inst findITerm $terminal]] $point]
      if {[dict exists $loads $inst]} {
        set distance [expr {max(0, $distance - $::shared_net_margin)}]
      }
      lappend distances [list $distance $inst]
    }
    foreach item [lrange [lsort -integer -index 0 $distances] 0 [expr {$count - 1}]] {
      dict set cost $chain [lindex $item 1] [lindex $item 0]
    }
    incr chain
  }
  return [lindex [cheapest_assignment $cost $count] 1]
}

# Every assignment of shares or end flops to chains is tried, which is quick
# for six
proc cheapest_assignment {cost count {taken {}}} {
  set chain [llength $taken]
  if {$chain == $count} {
    return {0 {}}
  }
  if {![dict exists $cost $chain]} {
    return {}
  }
  set best {}
  foreach share [dict keys [dict get $cost $chain]] {
    if {$share in $taken} {
      continue
    }
    set rest [cheapest_assignment $cost $count [concat $taken $share]]
    if {$rest eq ""} {
      continue
    }
    set total [expr {[dict get $cost $chain $share] + [lindex $rest 0]}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [concat $share [lindex $rest 1]]]
    }
  }
  return $best
}

set chains {}
set index 0
foreach clock $clocks {
  if {![dict exists $rising $clock]} {
    error "no rising-edge scan flop is clocked by $clock"
  }
  set flops   [dict get $rising $clock]
  set closing [expr {[dict exists $falling $clock] ? [dict get $falling $clock] : {}}]
  set count   $::scan_chains($clock)
  set ids {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend ids [expr {$index + $chain}]
  }
  set length  [expr {int(ceil(double([llength $flops] + [llength $closing]) / $count))}]
  set lengths [concat [lrepeat [expr {$count - 1}] $length] [expr {[llength $flops] - ($count - 1) * $length}]]
  if {[lindex $lengths end] < 2} {
    error "[llength $flops] rising-edge flops of $clock cannot fill $count chains"
  }

  # Ends at the scan pins
  set into [lmap id $ids {dict get $scan_in $id}]
  set pad_nets [lmap id $ids {[[pad_of_port "lane_data\[$id\]"] findITerm p2c] getNet}]
  set firsts [end_flops $flops $into SCD $pad_nets {}]
  set towards [lmap id $ids {dict get $scan_out $id}]
  if {[llength $closing]} {
    lset towards end [pin_center [[lindex $closing 0] findITerm SCD]]
  }
  set excluded [dict create]
  foreach inst $flops {
    if {[first_stage $inst]} {
      dict set excluded $inst 1
    }
  }
  foreach inst $firsts {
    dict set excluded $inst 1
  }
  set lasts [end_flops $flops $towards Q [lrepeat $count ""] $excluded]
  if {[llength $lasts] != $count} {
    error "no $clock flop outside the synchronizer first stages can end a chain"
  }
  set ends [dict create]
  foreach inst [concat $firsts $lasts] {
    dict set ends $inst 1
  }

  # Slices from the scan-in side
  set entry [mean_point $into]
  set exit  [mean_point [lmap id $ids {dict get $scan_out $id}]]
  set slices [dict create]
  foreach inst $flops {
    if {[dict exists $ends $inst]} {
      continue
    }
    set location [$inst getLocation]
    set a [euclidean $location $entry]
    set b [euclidean $location $exit]
    dict lappend slices [expr {int(floor(($a - $b) / $slice_width))}] [list [expr {$a + $b}] $inst]
  }

  # Shares of each slice, largest remainders first
  set shares [lrepeat $count {}]
  set needed [lmap length $lengths {expr {$length - 2}}]
  set reverse 0
  foreach key [lsort -integer [dict keys $slices]] {
    set members [lmap item [lsort -real -index 0 [dict get $slices $key]] {lindex $item 1}]
    set size [llength $members]
    set remaining [tcl::mathop::+ {*}$needed]
    set counts {}
    set remainders {}
    for {set share 0} {$share < $count} {incr share} {
      set product [expr {$size * [lindex $needed $share]}]
      lappend counts [expr {$product / $remaining}]
      lappend remainders [list [expr {$product % $remaining}] $share]
    }
    set extra [expr {$size - [tcl::mathop::+ {*}$counts]}]
    foreach item [lrange [lsort -integer -decreasing -index 0 $remainders] 0 [expr {$extra - 1}]] {
      lset counts [lindex $item 1] [expr {[lindex $counts [lindex $item 1]] + 1}]
    }
    set first 0
    for {set share 0} {$share < $count} {incr share} {
      set part [lrange $members $first [expr {$first + [lindex $counts $share] - 1}]]
      if {$reverse} {
        set part [lreverse $part]
      }
      lset shares $share [concat [lindex $shares $share] $part]
      lset needed $share [expr {[lindex $needed $share] - [lindex $counts $share]}]
      incr first [lindex $counts $share]
    }
    set reverse [expr {!$reverse}]
  }

  # Shares between the ends
  set cost [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [[lindex $firsts $chain] getLocation]
    set last  [[lindex $lasts $chain] getLocation]
    for {set share 0} {$share < $count} {incr share} {
      set members [lindex $shares $share]
      if {[llength $members] != [lindex $lengths $chain] - 2} {
        continue
      }
      if {[llength $members]} {
        dict set cost $chain $share [expr {[manhattan $first [[lindex $members 0] getLocation]]
          + [manhattan [[lindex $members end] getLocation] $last]}]
      } else {
        dict set cost $chain $share [manhattan $first $last]
      }
    }
  }
  set assignment [lindex [cheapest_assignment $cost $count] 1]
  if {[llength $assignment] != $count} {
    error "no assignment of the $clock flops to $count chains"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set members [concat [lrange $firsts $chain $chain] [lindex $shares [lindex $assignment $chain]] \
      [lrange $lasts $chain $chain]]
    if {$chain == $count - 1} {
      set members [concat $members $closing]
    }
    if {[first_stage [lindex $members end]]} {
      error "chain [lindex $ids $chain] of $clock ends on the synchronizer stage [[lindex $members end] getName]"
    }
    lappend chains [list $clock $members]
  }
  incr index $count
}

# ============================================================================
# Stitching
# ============================================================================
# Chain N starts at the lane_data[N] pad and ends in a multiplexer in front
# of the host_data[N] pad, which test_mode switches to the chain.
#
# A chain that ends on a falling-edge flop would change its scan output in
# the middle of the tester's cycle, half a period before the strobe that the
# shift mode's output budget sets. A latch that is open while the clock is
# high holds that flop's value from the falling edge to the next rising
# edge, so that the output changes on the rising edge like every other
# chain's. The tester sees the same bit in each cycle's high phase, so the
# chain keeps its length.
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

set ::test_mode [[[pad_of_port test_mode] findITerm p2c] getNet]
set latch_master [$db findMaster $::scan_lockup_latch]

# A multiplexer in front of an output pad, which test_mode switches from the
# functional net to a test net. It starts at the core edge in front of its
# pad.
proc test_output_mux {pad name test_net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_mux2_1]
  set c2p [$pad findITerm c2p]
  set functional [$c2p getNet]
  $c2p disconnect
  set mux [odb::dbInst_create $block $master $name]
  set selected [odb::dbNet_create $block "${name}_out"]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $test_net
  [$mux findITerm S]  connect $::test_mode
  [$mux findITerm X]  connect $selected
  $c2p connect $selected
  set pin [$c2p getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-14s %8s %8s  %s" chain clock length "scan in" "in um" "out um" "last flop"]
set index 0
foreach entry $chains {
  lassign $entry clock members
  set previous [[[pad_of_port "lane_data\[$index\]"] findITerm p2c] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q "scan_chain_${index}_q_$position"]
    incr position
  }

  # A falling-edge flop at the chain's end reaches the scan output through
  # the lockup latch. If that flop also drives an output pad (the host_clk
  # divider does), the pad takes the latch's output in test mode as well,
  # since in shift it too would change in the middle of the tester's cycle.
  set last [lindex $members end]
  lassign [clock_source [$last findITerm CLK]] last_clock inverted
  if {$inverted} {
    # The latch closes on the same falling edge on which the divider
    # launches, from a clock tap chosen for host_clk, so a delay cell keeps
    # its hold (run R09: -0.045 ns at the fast corner without it). The data
    # has half a period to spare before the latch opens.
    set latch [odb::dbInst_create $block $latch_master "scan_out_lockup_$index"]
    set flop_net $previous
    set delay [odb::dbInst_create $block [$db findMaster $::scan_lockup_delay] "scan_out_lockup_${index}_hold"]
    [$delay findITerm A] connect $flop_net
    [$delay findITerm X] connect [odb::dbNet_create $block "scan_out_lockup_${index}_d"]
    [$latch findITerm D]    connect [[$delay findITerm X] getNet]
    $delay setLocation {*}[$last getLocation]
    $delay setPlacementStatus PLACED
    [$latch findITerm GATE] connect [[[pad_of_port $last_clock] findITerm p2c] getNet]
    set previous [output_net $latch Q "scan_out_lockup_${index}_q"]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    foreach iterm [$flop_net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "c2p" && [string match sg13g2_IOPadOut* [[$load getMaster] getName]]} {
        set port [[lindex [[[$load findITerm pad] getNet] getBTerms] 0] getName]
        test_output_mux $load "scan_out_mux_$port" $previous
      }
    }
  }

  test_output_mux [pad_of_port "host_data\[$index\]"] "scan_out_mux_$index" $previous

  set into    [manhattan [dict get $scan_in $index] [[lindex $members 0] getLocation]]
  set towards [manhattan [[lindex $members end] getLocation] [dict get $scan_out $index]]
  puts $report [format "%-6d %-9s %7d  %-14s %8.0f %8.0f  %s" $index $clock [llength $members] "lane_data\[$index\]" \
    [expr {$into / double($dbu)}] [expr {$towards / double($dbu)}] [[lindex $members end] getName]]
  incr index
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

global_connect

if {$alone} {
  write_stage $::env(STITCH_OUT)
}
