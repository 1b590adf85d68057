# ============================================================================
# check_duty_term.tcl : core_clk duty-cycle term in the mode constraints
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl

# The board may give core_clk 45% to 55% duty (Goji-SFRX Integration Notes,
# section 4). Every path between its rising and falling edges, and every host
# output against host_clk, must then carry 5% of the period on top of the
# mode's own uncertainty, at setup and at hold. The check reads the
# uncertainty that timing applies to the worst path of each kind in one
# mode.
set duty_share  0.05
set base_setup  0.30
set base_hold   0.05
set report_file $::env(DUTY_REPORT)
set mode        $::env(DUTY_MODE)

read_views
read_db $::env(DUTY_DB)
set_layer_parasitics

# The applied uncertainty of the worst path, as the full report prints it
proc path_uncertainty {delay selection} {
  set file [file join [file dirname $::report_file] duty_path.rpt]
  report_checks -path_delay $delay {*}$selection -format full_clock_expanded -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock uncertainty|clock uncertainty)\s*$} $text -> value kind]} {
    return ""
  }
  return [list [expr {abs($value)}] $kind]
}

set misses 0
set report [open $report_file w]
puts $report [format "%-6s %-13s %-6s %10s %10s  %s" mode path check "applied" "needed" kind]
read_sdc constraints/sfrx_chip.$mode.sdc
set period [get_property [get_clocks core_clk] period]
set core [get_clocks core_clk]
set kinds [list \
  "host output"    [list -from $core -to [get_clocks host_clk]] \
  "rise to fall"   [list -rise_from $core -fall_to $core] \
  "fall to rise"   [list -fall_from $core -rise_to $core]]

foreach {kind selection} $kinds {
  foreach {delay check base} [list max setup $base_setup min hold $base_hold] {
    set needed [expr {$base + $duty_share * $period}]
    set found [path_uncertainty $delay $selection]
    if {$found eq ""} {
      puts "MISS $mode $kind $check: no path, or no uncertainty line in its report"
      incr misses
      continue
    }
    lassign $found applied source
    puts $report [format "%-6s %-13s %-6s %10.4f %10.4f  %s" $mode $kind $check $applied $needed $source]
    if {$applied < $needed - 0.0005} {
      puts [format "MISS %s %s %s: uncertainty %.4f ns, needs %.4f ns" $mode $kind $check $applied $needed]
      incr misses
    }
  }
}
close $report

if {$misses} {
  puts "DUTY TERM FAIL: $mode, $misses checks without the duty-cycle term"
  exit 1
}
puts "DUTY TERM PASS: $mode, host outputs and both half-cycle directions, setup and hold"
