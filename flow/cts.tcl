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

# The library's fanout limit of 8 binds the tree too, at the leaves through
# the cluster size and along the trunk through the buffer distance. Tree
# buffers are kept off the SRAMs, since legalizing them out
# afterwards lengthens their branches unevenly.
clock_tree_synthesis \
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
# Early registers
# ----------------------------------------------------------------------------
# A few registers hang on a buffer above the leaf level and are clocked
# 0.15 ns ahead of the rest. Each is put behind a buffer of its own.
set early_buffers 0
for {set step 0} {$step < $::sram_balance_steps} {incr step} {
  set arrivals {}
  set flop_pins {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      lappend flop_pins [list $pin $arrival]
    }
  }
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set early [dict create]
  foreach entry $flop_pins {
    lassign $entry pin arrival
    if {$median - $arrival > $::early_sink_tolerance} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [[$iterm getNet] getName] $pin
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net pins} $early {
    set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
    insert_buffer -buffer_cell $::sram_balance_buffer -net [get_nets $net] -load_pins $pins \
      -buffer_name early_clock_balance_$early_buffers -net_name early_clock_net_$early_buffers \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr early_buffers
  }
  estimate_parasitics -placement
}
puts [format "early registers: %d buffers, median arrival %.3f ns" $early_buffers $median]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder clocks each SRAM ahead of the flops by the macro's own
# clock delay (about 0.45 ns at the slow corner). The skew target counts the
# SRAM clock pins as they are, so buffers are added in front of them until
# they meet the mean arrival at the flops. The builder's own mode is kept,
# since it balances the trees behind the clock gates.
set flop_sum   0.0
set flop_count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
    incr flop_count
  }
}
set flop_mean [expr {$flop_sum / $flop_count}]

set balance_buffers 0
for {set step 0} {$step < $::sram_balance_steps} {incr step} {
  set inserted 0
  foreach sram [channel_srams] {
    set name [$sram getName]
    set loads [dict create]
    foreach pin $::sram_clock_pins {
      dict lappend loads [[[$sram findITerm $pin] getNet] getName] $pin
    }
    dict for {net pins} $loads {
      set arrival [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $name/$pin] arrival_max_rise}]]
      if {$flop_mean - $arrival < $::sram_balance_tolerance} {
        continue
      }
      set box [[$sram findITerm [lindex $pins 0]] getBBox]
      insert_buffer -buffer_cell $::sram_balance_buffer -net [get_nets $net] \
        -load_pins [lmap pin $pins {get_pins $name/$pin}] \
        -buffer_name sram_clock_balance_$balance_buffers -net_name sram_clock_net_$balance_buffers \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      incr balance_buffers
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
puts [format "SRAM clock pins balanced to %.3f ns with %d buffers" $flop_mean $balance_buffers]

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
set best_error [expr {abs([divider_latency] - $flop_mean)}]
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
  set error [expr {abs([fall_at $net] - $half_period + $inverter_delay - $flop_mean)}]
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
# Trunk rule
# ============================================================================
# The nets above the leaf clusters, from each clock pad on, carry the
# charging current of the whole tree, so they are routed at double width and
# double spacing. The rule is set after repair, which can stop on a net
# that carries one (ODB-0445).
set widths   {}
set spacings {}
foreach name $::trunk_layers {
  set layer [$tech findLayer $name]
  lappend widths   $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

set trunks {}
foreach clock {core_clk lane_clk spi_sclk} {
  set net [[[[pad_of_port $clock] findITerm p2c] getNet] getName]
  foreach name [clock_trunk_nets $net] {
    assign_ndr -ndr clock_trunk -net $name
    lappend trunks $name
  }
}
puts "trunk rule on [llength $trunks] nets"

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
