# ============================================================================
# host_hold.tcl : host output hold against the forwarded clock
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

# host_clk is judged with the slow corner alone, as sign-off does, because
# with both corners loaded its fast view takes the slow latency up to the
# divider. The tree stage's two-corner repair leaves the host outputs out,
# so their hold is repaired here in a session of its own. A delay cell only
# adds hold at the fast corner, where the host outputs have more of it.
set build $::env(BUILD)
open_stage $build/7_cts.odb
set_layer_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

proc port_slack {port delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -to [get_ports $port]] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set host_ports [lsort -dictionary [lmap port [get_ports {host_data[*] host_chan[*] host_eop host_side host_valid}] \
  {get_full_name $port}]]

# ============================================================================
# host_clk source
# ============================================================================
# The divider flop drives the test-mode multiplexer and its side buffer, and
# the multiplexer drives the pad. At their smallest sizes they take about
# 2.4 ns at the slow corner, which delays host_clk against the data and
# costs the hold margin. Both take the sizes of the configuration.
set source_pins [host_clk_source_pins]
set divider [lindex [split [lindex $source_pins 0] /] 0]
set sizes [list $divider $::host_clk_divider_cell scan_out_mux_host_clk $::host_clk_mux_cell]
set report [open $build/reports/cts_host_hold.rpt w]
puts $report [format "host_clk source before sizing: hold %.3f ns, setup %.3f ns" \
  [port_slack $host_ports min] [port_slack $host_ports max]]
foreach {name cell} $sizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name on the host_clk source path"
  }
  puts $report "[$inst getName]: [[$inst getMaster] getName] -> $cell"
  replace_cell $name $cell
}
estimate_parasitics -placement

# ============================================================================
# Delay cells in front of the pads
# ============================================================================
# Each step puts one delay cell between the pad's core input and its
# driver, beside the driver, until hold reaches its margin. A step is taken
# only while the setup left after its cost stays above the kept margin.
puts $report [format "%-14s %10s %10s %10s %10s %6s" port "hold in" "setup in" "hold out" "setup out" cells]
set inserted 0
foreach port $host_ports {
  set hold_before  [port_slack $port min]
  set setup_before [port_slack $port max]
  set cells 0
  while {$cells < $::host_hold_steps && [port_slack $port min] < $::host_hold_margin} {
    if {[port_slack $port max] - $::host_hold_setup_cost < $::host_setup_keep} {
      puts "host_hold: $port keeps [format %.3f [port_slack $port max]] ns of setup, no further delay cell"
      break
    }
    set pad   [pad_of_port $port]
    set input [$pad findITerm c2p]
    set net   [$input getNet]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $::host_hold_delay -net [get_nets [$net getName]] \
      -load_pins [get_pins [$pad getName]/c2p] -buffer_name host_hold_$inserted \
      -net_name host_hold_net_$inserted -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    incr inserted
    incr cells
  }
  puts $report [format "%-14s %10.3f %10.3f %10.3f %10.3f %6d" $port $hold_before $setup_before \
    [port_slack $port min] [port_slack $port max] $cells]
}
close $report
puts "host_hold: $inserted delay cells on the host outputs"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set worst_hold 1e9
foreach port $host_ports {
  set worst_hold [expr {min($worst_hold, [port_slack $port min])}]
}
if {$worst_hold < 0} {
  error "host output hold still [format %.3f $worst_hold] ns after $inserted delay cells"
}
puts [format "host_hold: worst host output hold %.3f ns at the slow corner" $worst_hold]

write_stage $build/7_cts.odb
