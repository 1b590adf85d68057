# ============================================================================
# path_groups.tcl : worst slack of each path group on sign-off's extraction
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set mode   $::env(PATHS_MODE)
set timing $::env(PATHS_TIMING)
set report $::env(PATHS_REPORT)

# Sign-off's libraries, database, extraction and SDC, as its timing session
# of this mode and corner lists them
set channel [open $timing/sta.tcl]
set session [read $channel]
close $channel
foreach name {odb libs spef sdc} {
  if {![regexp "\nset ::so::$name (\[^\n\]+)\n" $session -> value]} {
    error "$timing/sta.tcl sets no ::so::$name"
  }
  regexp {^\[list (.*)\]$} $value -> value
  set signoff($name) [lmap item $value {string trim $item \"}]
}

set_thread_count 4
foreach lib $signoff(libs) {
  read_liberty $lib
}
read_db $signoff(odb)
read_spef $signoff(spef)
set ::clock_tree_built 1
foreach sdc $signoff(sdc) {
  read_sdc_strict $sdc
}

# ============================================================================
# Groups
# ============================================================================
# The crossing bounds are one path group in the sign-off report, so each
# bound is taken apart by its clocks here. Scan-data pins (SCD) are listed
# apart from the functional pins, since scan_en holds them in every mode but
# shift.
set host_outputs {host_data[*] host_chan[*] host_eop host_side host_valid}
set groups [list \
  "core_clk to core_clk"        {-from [get_clocks core_clk] -to [get_clocks core_clk]} \
  "lane_clk to core_clk bound"  {-from [get_clocks lane_clk] -to [get_clocks core_clk]} \
  "spi_sclk to core_clk bound"  {-from [get_clocks spi_sclk] -to [get_clocks core_clk]} \
  "core_clk to lane_clk bound"  {-from [get_clocks core_clk] -to [get_clocks lane_clk]} \
  "core_clk to spi_sclk bound"  {-from [get_clocks core_clk] -to [get_clocks spi_sclk]} \
  "host_stop, rst_n bound"      {-from [get_ports {host_stop rst_n}]} \
  "host outputs"                "-to \[get_ports {$host_outputs}\]" \
  "SPI inputs and registers"    {-from [get_clocks spi_sclk] -to [get_clocks spi_sclk]} \
  "SPI output"                  {-to [get_ports spi_miso]} \
  "lane inputs"                 {-from [get_ports {lane_data[*] lane_k[*]}] -to [get_clocks lane_clk]} \
  "lane_clk to lane_clk"        {-from [get_clocks lane_clk] -to [get_clocks lane_clk]} \
]

# With PATHS_SRAM_READ set, each SRAM's read data on its way to the host
# pins as well: from the macro to its read data register, and from that
# register on
if {[info exists ::env(PATHS_SRAM_READ)] && $::env(PATHS_SRAM_READ)} {
  foreach sram [lsort -dictionary [lmap cell [get_cells -hierarchical *u_sram.u_macro] {get_full_name $cell}]] {
    regexp {gen_channel\[(\d+)\]} $sram -> number
    set buffer [string map {.u_sram.u_macro ""} $sram]
    lappend groups "SRAM $number read" "-from \[get_cells {$sram}\]"
    lappend groups "SRAM $number register onward" "-from \[get_cells {$buffer.read_data_q*}\]"
  }
}

# Worst path of a selection, split into scan-data and other endpoints
proc worst_paths {delay selection} {
  set found [dict create]
  set paths [eval find_timing_paths -path_delay $delay -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 $selection]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set kind [expr {[string match */SCD $end] ? "scan data" : "functional"}]
    if {![dict exists $found $kind]} {
      dict set found $kind [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
    }
  }
  return $found
}

# ============================================================================
# Report
# ============================================================================
set lines [list "# Worst paths by group, mode $mode, [file tail $signoff(spef)]" \
  [format "%-28s %-5s %-10s %9s  %s" group check endpoints "slack ns" "start -> end"]]
set reported 0
foreach {group selection} $groups {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set found [worst_paths $delay $selection]
    if {![dict size $found]} {
      lappend lines [format "%-28s %-5s %-10s %9s" $group $check - "no path"]
      continue
    }
    dict for {kind worst} $found {
      lassign $worst slack start end
      lappend lines [format "%-28s %-5s %-10s %9.3f  %s -> %s" $group $check $kind $slack $start $end]
      incr reported
    }
  }
}
if {!$reported} {
  error "no timing path in any group"
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "path_groups: $mode, $reported worst paths"
