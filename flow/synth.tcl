# ============================================================================
# synth.tcl : Yosys synthesis of the chip to sg13g2 cells
# ============================================================================

yosys -import
source $::env(FLOW_DIR)/common.tcl

set top    $::env(TOP)
set build  $::env(BUILD)
set period_ps 9434

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------
foreach lib [concat $::stdcell_slow_lib $::io_slow_lib $::sram_slow_lib] {
  read_liberty -lib $lib
}

set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach define [split $::env(RTL_DEFINES)] {
  if {$define ne ""} { lappend slang_args -D $define }
}
foreach dir [split $::env(RTL_INCLUDES)] {
  if {$dir ne ""} { lappend slang_args -I $dir }
}
read_slang {*}$slang_args {*}[split $::env(RTL_FILES)]
hierarchy -check -top $top

# Pads, SRAMs and the RTL's clock gates stay as instantiated
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_* t:sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------
synth -top $top -flatten -noabc

# Flops take the names of the registers that they hold, before the purge
# drops the register wires.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach cell $::dont_use_cells {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $::stdcell_slow_lib {*}$dont_use
opt

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

# Mapping for delay at the core period. Buffering stops at a fanout of 8,
# the library's limit.
set abc_steps {
  strash
  ifraig
  dch -f
  map {D} -B 0.9
  topo
  stime -c
  buffer -c -N 8
  upsize -c {D}
  dnsize -c {D}
  stime -p
}
set abc_script "+[join [lmap step [split [string trim $abc_steps] \n] {string map {" " ,} [string trim $step]}] \;]"

setundef -zero
abc -script $abc_script -liberty $::stdcell_slow_lib {*}$dont_use -constr $constraints -D $period_ps
opt_clean -purge

# ----------------------------------------------------------------------------
# Readable names and ties
# ----------------------------------------------------------------------------
# Every constant input gets a tie cell of its own, placed beside it, so that
# no tie net needs a buffer tree
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> number
  return $number
}
proc area {report} {
  regexp {Chip area for module [^:]*: ([0-9.]+)} $report -> value
  return $value
}

set cells_all   [tee -q -o $build/reports/synth_stat.txt -s result.string stat -liberty $::stdcell_slow_lib]
set cells_logic [tee -q -o $build/reports/synth_logic_stat.txt -s result.string \
  stat -liberty $::stdcell_slow_lib t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d t:RM_IHPSG13_* %d]

set instances [count t:*]
set pads      [count t:sg13g2_IOPad*]
set macros    [count t:RM_IHPSG13_*]
set buffers   [count t:sg13g2_buf_*]
set ties      [count t:sg13g2_tie*]

set summary [open $build/reports/synth_summary.txt w]
puts $summary [format "%-36s %10d" "instances" $instances]
puts $summary [format "%-36s %10d" "pads" $pads]
puts $summary [format "%-36s %10d" "SRAMs" $macros]
puts $summary [format "%-36s %10d" "buffers" $buffers]
puts $summary [format "%-36s %10d" "tie cells" $ties]
puts $summary [format "%-36s %10d" "flip-flops" [count t:sg13g2_dfrbp*]]
puts $summary [format "%-36s %10d" "cells without buffers and ties" [expr {$instances - $pads - $macros - $buffers - $ties}]]
puts $summary [format "%-36s %10.0f um2" "standard-cell area" [area $cells_all]]
puts $summary [format "%-36s %10.0f um2" "area without buffers and ties" [area $cells_logic]]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
