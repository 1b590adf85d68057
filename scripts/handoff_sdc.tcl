# ============================================================================
# handoff_sdc.tcl : flat constraints of one mode
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set mode   $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)

open_final slow

# Propagated clocks, as on the routed chip
set ::clock_tree_built 1
read_sdc_strict constraints/sfrx_chip.$mode.sdc

write_sdc -no_timestamp -digits 4 $output.tmp
add_title $output "# [generated_by handoff_sdc.tcl], mode $mode"
