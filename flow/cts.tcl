# ============================================================================
# cts.tcl : clock trees, trunk rule and post-tree repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

set build $::env(BUILD)
open_corners_stage $build/6_place.odb
set_layer_parasitics
set ::test_pins_free 1
read_sdc_strict $::env(SDC)
protect_ports_and_gates

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# host_clk source
# ============================================================================
# The divider drives the host_clk pad (through its test-mode multiplexer),
# its own toggle and sample logic and the lockup latch at the end of its
# scan chain. Every load but the pad's path is put behind one buffer beside
# the divider, so that the pad sees a sharp edge and host_clk keeps close
# to the host data at the board.
set source_pins [host_clk_source_pins]
set divider    [$block findInst [lindex [split [lindex $source_pins 0] /] 0]]
set source_net [[$divider findITerm Q] getNet]
set pad_path   [lindex $source_pins 2]
set side_loads {}
foreach iterm [$source_net getITerms] {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && $pin ne $pad_path} {
    lappend side_loads [get_pins $pin]
  }
}
# A buffer and its output net get different names here, since a net named
# like an instance loses its parasitics in sign-off's extraction.
if {[llength $side_loads]} {
  lassign [[[$source_net getFirstOutput] getInst] getLocation] x y
  insert_buffer -buffer_cell $::divider_load_buffer -net [get_nets [$source_net getName]] \
    -load_pins $side_loads -buffer_name host_clk_divider_loads -net_name host_clk_divider_side \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ============================================================================
# Trees
# ============================================================================
# The divider's clock inverter is cloned next to its flop, so that the tree
# sees one more sink and no inverted branch
repair_clock_inverters

source $::env(FLOW_DIR)/clock_top.tcl

# The builder makes the levels below each core_clk branch and the whole
# lane_clk and spi_sclk trees. The library's fanout limit of 8 binds the
# leaves through the cluster size. Tree buffers are kept off the SRAMs, since
# legalizing them out afterwards lengthens their branches unevenly.
set roots $::clock_branch_roots
foreach clock {lane_clk spi_sclk} {
  lappend roots [[[[pad_of_port $clock] findITerm p2c] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets                     $roots \
  -obstruction_aware \
  -root_buf                     $::cts_root_buffer \
  -buf_list                     $::cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $::cts_cluster_size \
  -sink_clustering_max_diameter $::cts_cluster_diameter \
  -distance_between_buffers     $::cts_buffer_distance \
  -apply_ndr                    none \
  -repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock-gate leaves
# ----------------------------------------------------------------------------
# The builder clusters the 200 clock gates in fours over long distances, and
# a leaf that drives 0.5 pF of wire clocked its gates 0.3 ns after the others
# (run R10: the latest entry registers at 3.01 ns, skew 0.557 ns). Such a
# leaf is split along its longer side, and each far half gets a copy of the
# leaf buffer on the same input net, so the tree keeps its depth.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [lsearch -exact $gate_leaves $net] < 0} {
      lappend gate_leaves $net
    }
  }
}

proc load_span {loads} {
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {($dx + $dy) / double($::dbu)}] [expr {$dx >= $dy ? 1 : 2}]]
}

set leaf_copies 0
set work {}
foreach net $gate_leaves {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend work [list $net [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  }
}
while {[llength $work]} {
  set work [lassign $work entry]
  lassign $entry net loads
  lassign [load_span $loads] span axis
  if {[llength $loads] < 2 || $span <= $::gate_leaf_span} {
    continue
  }
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far  [lrange $sorted $half end]

  set leaf [[$net getFirstOutput] getInst]
  set input [[$leaf findITerm A] getNet]
  set copy [odb::dbInst_create $block [$leaf getMaster] clock_gate_leaf_$leaf_copies]
  set copy_net [odb::dbNet_create $block clock_gate_leaf_net_$leaf_copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr leaf_copies
  lappend work [list $net $near] [list $copy_net $far]
}
global_connect
estimate_parasitics -placement
puts "clock-gate leaves: $leaf_copies leaf buffers copied"

# ----------------------------------------------------------------------------
# Clock-gate outputs
# ----------------------------------------------------------------------------
# The builder makes no level below a clock gate, and a gate drives 8 to 12
# registers through a weak output (run R18: 8 gates over the fanout limit,
# 1,230 clock pins over 150 ps of slew at the typical corner). Each gate's
# registers are put behind buffers beside it, at most 8 to a buffer.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  set groups [expr {([llength $loads] + $::clock_max_fanout - 1) / $::clock_max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}}}} $loads]
  lassign [$inst getLocation] x y
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set buffer [odb::dbInst_create $block [$db findMaster $::clock_gate_buffer] clock_gate_out_$gate_buffers]
    set net [odb::dbNet_create $block clock_gate_out_net_$gate_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    foreach iterm [lrange $sorted $first [expr {$first + $size - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr gate_buffers
  }
}
global_connect
estimate_parasitics -placement
puts "clock-gate outputs: $gate_buffers buffers"

# ----------------------------------------------------------------------------
# Late sinks
# ----------------------------------------------------------------------------
# Arrival of a core_clk sink, or nothing for the divider behind its inverter
proc sink_arrival {iterm} {
  lassign [clock_source $iterm] source inverted
  if {$inverted} {
    return ""
  }
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Sink pins below a net with their arrivals, a clock gate's clock pin
# standing for its registers with the latest of theirs
proc sink_nodes {root} {
  set nodes [dict create]
  foreach iterm [dict get [clock_tree_walk $root] sinks] {
    set arrival [sink_arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    set node $iterm
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clock_gate_out_* [$driver getName]]} {
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      set node [$driver findITerm CLK]
    }
    if {![dict exists $nodes $node] || [dict get $nodes $node] < $arrival} {
      dict set nodes $node $arrival
    }
  }
  return $nodes
}

# A clock gate with many registers clocks them late. Each sink that is
# later than its branch's median by more than the tolerance is moved up to
# the input net of the buffer that drives it, where the builder's upper nets
# leave room under the fanout limit.
set late_moves 0
for {set step 0} {$step < $::clock_balance_steps} {incr step} {
  set moved 0
  foreach name [dict keys $::clock_branches] {
    set nodes [sink_nodes [[[[$block findInst $name] findITerm X] getNet] getName]]
    set arrivals [lsort -real [dict values $nodes]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    dict for {node arrival} $nodes {
      if {$arrival - $median <= $::sink_balance_tolerance} {
        continue
      }
      set driver [[[$node getNet] getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver getName] eq $name} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      if {[llength [$upper getITerms]] > $::clock_max_fanout} {
        continue
      }
      $node disconnect
      $node connect $upper
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  incr late_moves $moved
  estimate_parasitics -placement
}
puts "late sinks: $late_moves moved up one level"

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# Where the builder's branches are shorter than its buffer distance, one
# buffer drives a whole level (16 to 32 buffers below a small branch's root,
# 32 below spi_sclk's), and a copied gate leaf can add a ninth load. Such
# nets are split before the branches are balanced.
set fanout_buffers [split_clock_fanout clock_fanout]
estimate_parasitics -placement
puts "clock fanout: $fanout_buffers buffers added"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
proc branch_mean {name} {
  set net [[[$::block findInst $name] findITerm X] getNet]
  set sum 0.0
  set count 0
  foreach iterm [dict get [clock_tree_walk [$net getName]] sinks] {
    set arrival [sink_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# A delay buffer in front of the given pins of a clock net, beside the first
proc delay_pins {net pins name} {
  set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
  insert_buffer -buffer_cell $::clock_delay_buffer -net [get_nets [$net getName]] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net \
    -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# Each branch is brought to the latest branch's mean arrival, counted at the
# registers behind the clock gates for the gate branches, by delay buffers
# in front of its top buffer. The target stays that of the tree as it stands
# at the call, so that padded branches do not overtake each other.
set ::delay_buffers 0
proc balance_branches {} {
  set means [dict create]
  foreach name [dict keys $::clock_branches] {
    dict set means $name [branch_mean $name]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  for {set step 0} {$step < $::clock_balance_steps} {incr step} {
    set inserted 0
    dict for {name mean} $means {
      if {$target - $mean > $::clock_balance_tolerance} {
        set top [$::block findInst $name]
        delay_pins [[$top findITerm A] getNet] [get_pins $name/A] core_clk_delay_$::delay_buffers
        incr ::delay_buffers
        incr inserted
      }
    }
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
    foreach name [dict keys $::clock_branches] {
      dict set means $name [branch_mean $name]
    }
  }
  puts [format "core_clk branches balanced to %.3f ns, %d delay buffers so far" $target $::delay_buffers]
  dict for {name mean} $means {
    puts [format "  %-36s %-9s %.3f ns" $name [dict get $::clock_branches $name] $mean]
  }
  return $target
}
set target [balance_branches]

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
# After the branches, every sink pin (or a gate's clock pin, counted by the
# latest of its registers) that is still ahead of the median by more than
# the tolerance is put behind a delay buffer on its net
set early_buffers 0
for {set step 0} {$step < $::clock_balance_steps} {incr step} {
  set nodes [sink_nodes [$pad_net getName]]
  set arrivals [lsort -real [dict values $nodes]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set early [dict create]
  dict for {node arrival} $nodes {
    if {$median - $arrival > $::sink_balance_tolerance} {
      dict lappend early [[$node getNet] getName] [get_pins [[$node getInst] getName]/[[$node getMTerm] getName]]
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net pins} $early {
    delay_pins [$block findNet $net] $pins core_clk_early_$early_buffers
    incr early_buffers
  }
  estimate_parasitics -placement
}
puts [format "early sinks: %d delay buffers, median arrival %.3f ns" $early_buffers $median]

# The early sinks' buffers move the branch means, so the branches are
# brought to the latest one once more
set target [balance_branches]

# ----------------------------------------------------------------------------
# host_clk divider
# ----------------------------------------------------------------------------
# The divider toggles on the falling edge, which leaves the clock pad about
# 0.6 ns later than the rising one, so at a leaf it is clocked well behind
# the flops. Its inverter is moved up the tree to the buffer level whose
# falling edge brings it nearest to the flops' mean arrival.
set inverter [[[[$divider findITerm CLK] getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
  error "the host_clk divider is clocked through [[$inverter getMaster] getName], not an inverter"
}
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
proc divider_latency {} {
  return [expr {[get_property [get_pins [$::divider getName]/CLK] arrival_max_rise] - $::half_period}]
}
proc fall_at {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_fall]
}

set tap [[$inverter findITerm A] getNet]
set inverter_delay [expr {[divider_latency] - ([fall_at $tap] - $half_period)}]
set best $tap
set best_error [expr {abs([divider_latency] - $target)}]
set net $tap
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {[llength [$net getITerms]] > 8} {
    continue
  }
  set error [expr {abs([fall_at $net] - $half_period + $inverter_delay - $target)}]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
}
set before [divider_latency]
if {$best ne $tap} {
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $best
  estimate_parasitics -placement
}
puts [format "host_clk divider clocked at %.3f ns, was %.3f ns, from %s" [divider_latency] $before [$best getName]]

set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
drop_free_test_pairings
time_scan_inputs
drop_host_outputs
estimate_parasitics -placement
detailed_placement

# ============================================================================
# Repair against the propagated clocks
# ============================================================================
estimate_parasitics -placement
repair_timing -setup -setup_margin $::cts_setup_margin -repair_tns 100 \
  -max_utilization $::place_max_utilization
remove_rebuffer_chains
repair_timing -hold -hold_margin $::cts_hold_margin -max_utilization $::place_max_utilization \
  -max_buffer_percent $::cts_hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Clock rules
# ============================================================================
# Every clock net from a clock pad down to the last buffer level carries the
# charging current of the tree below it and sets the arrival of every sink.
# The pad nets and the core_clk trunk, tap, arms and legs take the wide rule
# and the other such nets the top rule (specification, clock-top rule). The
# rules are assigned after repair, which can stop on a net that carries one
# (ODB-0445).
foreach {rule layers} [list clock_wide $::clock_wide_rule clock_top $::clock_top_rule] {
  set widths   {}
  set spacings {}
  foreach {name width spacing} $layers {
    lappend widths   $name $width
    lappend spacings $name $spacing
  }
  create_ndr -name $rule -width $widths -spacing $spacings -via $::clock_rule_vias
}

# Nets whose pins span less than a leaf cluster's diameter keep the default
# rule. The delay buffers in front of a branch stand side by side at its top
# buffer, and with the rule on their short nets global routing read the edges
# at the SRAM leaves up to 14 times over their capacity.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

set wide_nets [lmap net $::clock_wide_nets {$net getName}]
set rule_count [dict create clock_wide 0 clock_top 0 short 0]
foreach clock {core_clk lane_clk spi_sclk} {
  set pad_net [[[[pad_of_port $clock] findITerm p2c] getNet] getName]
  lappend wide_nets $pad_net
  foreach name [clock_trunk_nets $pad_net] {
    if {$name in $wide_nets} {
      set rule clock_wide
    } elseif {[pin_span [$block findNet $name]] < $::clock_rule_min_span} {
      dict incr rule_count short
      continue
    } else {
      set rule clock_top
    }
    assign_ndr -ndr $rule -net $name
    dict incr rule_count $rule
  }
}
foreach name $wide_nets {
  set rule [[$block findNet $name] getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_wide"} {
    error "wide clock net $name is not on the tree's top"
  }
}
puts "clock rules: [dict get $rule_count clock_wide] nets wide, [dict get $rule_count clock_top] top,\
  [dict get $rule_count short] short nets on the default rule"

# ============================================================================
# Reports
# ============================================================================
set reports $build/reports
report_cts -out_file $reports/cts_tree.rpt
report_clock_tree $reports/cts_clocks.rpt

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_constrained $reports/cts_check_setup.rpt

report_corner_summary $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_path_groups max $reports/cts_groups.rpt

write_figures cts [corner_figures]

check_supply_pins
write_stage $build/7_cts.odb
