# ============================================================================
# timing.tcl : repair helpers and run-table figures
# ============================================================================

# ----------------------------------------------------------------------------
# Two-corner sessions
# ----------------------------------------------------------------------------
# From the tree on, hold is repaired at the fast corner as well
proc open_corners_stage {checkpoint} {
  set_thread_count 8
  define_corners slow fast
  foreach lef [list $::tech_lef $::stdcell_lef $::io_lef $::sram_lef $::bondpad_lef] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib [dict get $::corner_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $checkpoint
}

# ----------------------------------------------------------------------------
# Flow-only constraints
# ----------------------------------------------------------------------------
# With the test pins left free for repair, every chain's scan output reaches
# host_data[0] to host_data[7] through its output multiplexer and is timed
# against host_clk. No mode has that pairing (host_clk exists only with
# test_mode at 0), so the flow drops it while it repairs.
proc drop_free_test_pairings {} {
  set_false_path -through [get_pins scan_out_mux_*/A1] -to [get_clocks host_clk]
  # host_clk itself leaves through a test-mode multiplexer, whose test
  # input must not give the forwarded clock a second source
  set_disable_timing -from A1 -to X [get_cells scan_out_mux_host_clk]
}

# Scan shift feeds lane_data[N] to the first flop of chain N, so its hold
# is timed against that chain's clock, with the shift mode's earliest input
# time. In the functional constraints the pin belongs to lane_clk, whose
# crossing into the other clocks has no hold check, so without this the
# flow never repairs the scan inputs' hold.
proc time_scan_inputs {} {
  set bit 0
  foreach clock {core_clk lane_clk spi_sclk} {
    for {set chain 0} {$chain < $::scan_chains($clock)} {incr chain} {
      set_input_delay -add_delay -min $::scan_input_min_ns -clock $clock [get_ports "lane_data\[$bit\]"]
      incr bit
    }
  }
}

# With both corners in one session, host_clk takes the slow corner's latency
# up to its divider at the fast corner too. The host pins then show misses
# that neither corner has alone, and repair stalls on them. The flow leaves
# them out of its two-corner sessions and judges them one corner at a time.
proc drop_host_outputs {} {
  set_false_path -to [get_ports {host_data[*] host_chan[*] host_eop host_side host_valid}]
}

# Every port is a pad's bond pin, so nothing may be buffered between a port
# and its pad. The clock gates are barred from use, so repair never swaps
# the RTL's own.
proc protect_ports_and_gates {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}

# ----------------------------------------------------------------------------
# host_clk source
# ----------------------------------------------------------------------------
# The pins from the divider's clock to the host_clk pad, through any buffers
# that repair put on the way and the test-mode multiplexer's functional input
proc host_clk_source_pins {} {
  set pad [pad_of_port host_clk]
  set pins [list [$pad getName]/pad [$pad getName]/c2p]
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  while {1} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set input A
    } elseif {[string match scan_out_mux_* [$inst getName]]} {
      set input A0
    } else {
      break
    }
    lappend pins [$inst getName]/X [$inst getName]/$input
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
  }
  set divider [$driver getInst]
  if {![string match sg13g2_sdf* [[$divider getMaster] getName]]} {
    error "host_clk is driven by [$divider getName], not a flop"
  }
  lappend pins [$divider getName]/Q [$divider getName]/CLK
  return [lreverse $pins]
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# Largest delay of the timing arcs between two pins, in ns
proc arc_delay {from to} {
  set delay 0.0
  foreach edge [get_timing_edges -from [get_pins $from] -to [get_pins $to]] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [expr {max($delay, [get_property $edge $property])}]
    }
  }
  return $delay
}

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------
# repair_timing can string long chains of rebuffer cells along a side path
# and then fail on it. Every run of at least rebuffer_chain_length such
# buffers in series is taken out again. Given no names, remove_buffers
# strips every buffer, the clock tree too, so it is never called with an
# empty list.
proc rebuffer_run {inst direction links} {
  set longest 0
  foreach next [expr {[dict exists $links $direction $inst] ? [dict get $links $direction $inst] : {}}] {
    set longest [expr {max($longest, [rebuffer_run $next $direction $links])}]
  }
  return [expr {$longest + 1}]
}

proc remove_rebuffer_chains {} {
  set rebuffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set rebuffers [$inst getName] $inst
    }
  }

  set links [dict create up {} down {}]
  dict for {name inst} $rebuffers {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getName]
    if {[dict exists $rebuffers $driver]} {
      dict lappend links up $name $driver
      dict lappend links down $driver $name
    }
  }

  set names {}
  dict for {name inst} $rebuffers {
    set run [expr {[rebuffer_run $name up $links] + [rebuffer_run $name down $links] - 1}]
    if {$run >= $::rebuffer_chain_length} {
      lappend names $name
    }
  }
  puts "[dict size $rebuffers] rebuffer cells, [llength $names] of them in runs of $::rebuffer_chain_length or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# A tree is walked from its pad through buffers, inverters and clock gates.
# Each level is a list of nets, and a sink is any other pin on those nets.
proc clock_tree_node {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return [expr {$pin eq "A" ? [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] : ""}]
  }
  if {[string match sg13g2_slgcp_* $master]} {
    return [expr {$pin eq "CLK" ? [[$iterm getInst] findITerm GCLK] : ""}]
  }
  return ""
}

proc clock_tree_walk {root} {
  set nets [list [list [[ord::get_db_block] findNet $root] 1]]
  set trunk {}
  set sinks {}
  set buffers 0
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net above
      set upper $above
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set output [clock_tree_node $iterm]
        if {$output eq ""} {
          set upper 0
          lappend sinks $iterm
          continue
        }
        incr buffers
        set gate [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]
        if {$gate} {
          set upper 0
        }
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$above && !$gate}]]
        }
      }
      if {$upper} {
        lappend trunk [$net getName]
      }
    }
    set nets $next
    incr depth
  }
  return [dict create trunk $trunk sinks $sinks buffers $buffers depth $depth]
}

# Every clock net of the tree over the library's fanout limit has its loads
# split by position into groups behind new buffers named PREFIX_N. Returns
# the number of buffers added.
proc split_clock_fanout {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # Antenna diodes stay on the net and are not counted, as sign-off's
    # fanout check leaves them aside. Counted, the diodes on a long column
    # arm split it by x alone and sent one branch 1,300 um round (run R21).
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode ? $iterm : [continue]}
    }]
    if {[llength $loads] <= $::clock_max_fanout} {
      continue
    }
    set groups [expr {([llength $loads] + $::clock_max_fanout - 1) / $::clock_max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set sorted [lsort -command {apply {{a b} {
      lassign [$a getAvgXY] found ax ay
      lassign [$b getAvgXY] found bx by
      expr {$ax == $bx ? $ay - $by : $ax - $bx}}}} $loads]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
      }
      insert_buffer -buffer_cell $::cts_root_buffer -net [get_nets [$net getName]] \
        -load_pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -buffer_name ${prefix}_$split -net_name ${prefix}_net_$split \
        -location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      incr split
    }
  }
  return $split
}

# Nets whose loads are all tree buffers, from the pad net down to the leaf
# clusters and the clock gates. A net that also drives a sink keeps the
# default rule: with the rule on such nets global routing stopped at once
# (GRT-0229, a negative edge usage, in this release's first ten-channel run).
proc clock_trunk_nets {root} {
  return [dict get [clock_tree_walk $root] trunk]
}

# Insertion delay and skew of each pad clock over all its sinks, SRAM clock
# pins included, at the slow corner. A sink behind an odd number of
# inverters is measured from the falling edge at the pad.
proc report_clock_tree {file} {
  set channel [open $file w]
  puts $channel [format "%-10s %6s %8s %6s %10s %10s %10s %8s" \
    clock sinks buffers levels "min (ns)" "mean (ns)" "max (ns)" "skew"]
  foreach clock {core_clk lane_clk spi_sclk} {
    set root [[[[pad_of_port $clock] findITerm p2c] getNet] getName]
    set tree [clock_tree_walk $root]
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set minimum 1e9
    set maximum -1e9
    set sum 0.0
    set count 0
    foreach iterm [dict get $tree sinks] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [clock_source $iterm] source inverted
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set latency [expr {$inverted ? $arrival - $half_period : $arrival}]
      set minimum [expr {min($minimum, $latency)}]
      set maximum [expr {max($maximum, $latency)}]
      set sum [expr {$sum + $latency}]
      incr count
    }
    if {$count == 0} {
      error "no timed sink found on the $clock tree"
    }
    puts $channel [format "%-10s %6d %8d %6d %10.3f %10.3f %10.3f %8.3f" $clock $count \
      [dict get $tree buffers] [dict get $tree depth] $minimum [expr {$sum / $count}] $maximum \
      [expr {$maximum - $minimum}]]
  }
  close $channel
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# Worst path of each group that the floorplan is built around, with one path
# of every clock group first
proc report_path_groups {delay file} {
  set groups {
    worst       {}
    sram_read   {-through [get_pins {u_core.gen_channel*.u_channel_buffer.u_sram.u_macro/B_DOUT*}]}
    crc_loop    {-from [get_cells {u_core.u_frame_checker.crc_q*}] -to [get_pins {u_core.u_frame_checker.crc_q*/D}]}
    scheduler   {-to [get_pins {u_core.u_drain_scheduler.*/D}]}
    host_output {-to [get_ports {host_data[*] host_chan[*] host_eop host_side host_valid}]}
    lane_input  {-from [get_ports {lane_data[*] lane_k[*]}] -to [get_pins {u_core.u_lane_capture.*/D}]}
  }
  set summary {}
  close [open $file w]
  foreach {group selection} $groups {
    set channel [open $file a]
    puts $channel "==== $group"
    close $channel
    eval report_checks -path_delay $delay -format full_clock_expanded -digits 3 \
      -fields {{slew cap fanout}} $selection >> $file
    if {$group eq "worst"} {
      continue
    }
    set path [lindex [eval find_timing_paths -path_delay $delay -sort_by_slack $selection] 0]
    if {$path eq ""} {
      lappend summary [format "%-12s %8s" $group "no path"]
    } else {
      lappend summary [format "%-12s %8.3f ns  %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  set channel [open $file a]
  puts $channel "==== summary ($delay)"
  puts $channel [join $summary \n]
  close $channel
  puts [join $summary \n]
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
proc worst_slack_at {delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Setup at the slow corner, hold at both
proc corner_figures {} {
  return [dict create \
    setup_wns_ns [format %.3f [worst_slack_at max slow]] \
    hold_wns_ns  [format %.3f [expr {min([worst_slack_at min slow], [worst_slack_at min fast])}]] \
    hold_slow_ns [format %.3f [worst_slack_at min slow]] \
    hold_fast_ns [format %.3f [worst_slack_at min fast]]]
}

proc report_corner_summary {file} {
  set channel [open $file w]
  dict for {key value} [corner_figures] {
    puts $channel [format "%-16s %s" $key $value]
  }
  close $channel
  report_tns >> $file
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end >> $file
  report_checks -path_delay min -scenes slow -group_path_count 3 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $file
}

# ----------------------------------------------------------------------------
# Global-route overflow
# ----------------------------------------------------------------------------
# The sum of the overflow of every congested edge in global_route's report.
# The router writes no report when nothing overflows.
proc global_route_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set total 0
  foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr total $value
  }
  close $channel
  return $total
}

# ----------------------------------------------------------------------------
# Run-table figures
# ----------------------------------------------------------------------------

# One file a stage, reports/figures_STAGE.txt, with a line a figure. Figures
# that a stage does not reach are written as "-".
proc write_figures {stage figures} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area 0.0
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr instances
  }

  set values [dict create \
    stage           $stage \
    setup_wns_ns    [format %.3f [sta::worst_slack -max]] \
    setup_tns_ns    [format %.3f [sta::total_negative_slack -max]] \
    hold_wns_ns     [format %.3f [sta::worst_slack -min]] \
    gr_overflow     - \
    drc_markers     - \
    cell_area_um2   [format %.0f $area] \
    cell_instances  $instances]
  dict for {key value} $figures {
    dict set values $key $value
  }

  set file $::env(BUILD)/reports/figures_$stage.txt
  set channel [open $file w]
  dict for {key value} $values {
    puts $channel [format "%-16s %s" $key $value]
  }
  close $channel
  puts [exec cat $file]
}
