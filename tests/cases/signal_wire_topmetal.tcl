# ============================================================================
# signal_wire_topmetal.tcl : host_valid net with a TopMetal1 segment
# ============================================================================

# Input of the signal-layer check's self-test. SOURCE_DB is copied to BAD_DB
# with a 20 um TopMetal1 segment added to the net that drives the host_valid
# pad, at the pad's core-side pin.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(SOURCE_DB)

set block [ord::get_db_block]
set pin   [[pad_of_port host_valid] findITerm c2p]
set net   [$pin getNet]
if {$net eq "NULL"} {
  error "the host_valid pad's c2p pin has no net"
}

set box   [$pin getBBox]
set x     [$box xMin]
set y     [$box yMin]
set dbu   [$block getDbUnitsPerMicron]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] $x $y [expr {$x + 20 * $dbu}] [expr {$y + 2 * $dbu}] NONE
puts "[$net getName]: TopMetal1 segment at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"

write_stage $::env(BAD_DB)
