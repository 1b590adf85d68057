# ============================================================================
# route.tcl : detailed route and the final database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/timing.tcl

set build $::env(BUILD)
open_corners_stage $build/8_groute.odb
set_layer_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
drop_host_outputs

set block   [ord::get_db_block]
set reports $build/reports

# ============================================================================
# Detailed route
# ============================================================================
# The signal layers were set at the floorplan, Metal1 serving pin access
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

global_connect
check_antennas -report_file $reports/route_antennas.rpt

# The database is written before any extraction, which would drop the
# router's patches
write_stage $build/8_route.odb

# ============================================================================
# Reports
# ============================================================================
set channel [open $reports/route_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $channel]]
close $channel

estimate_parasitics -placement
set overflow [odb::dbIntProperty_find $block global_route_overflow]
write_figures route [dict merge [corner_figures] [dict create \
  gr_overflow [expr {$overflow eq "NULL" ? "-" : [$overflow getValue]}] drc_markers $drc_markers]]
