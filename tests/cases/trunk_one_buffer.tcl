# ============================================================================
# trunk_one_buffer.tcl : one buffer between the core_clk pad and its registers
# ============================================================================

# Input of the followed clock-trunk check's self-test. SOURCE_DB, the
# database of trunk_unbuffered.tcl with the core_clk registers on the pad's
# net, is copied to BAD_DB with one buffer put between the pad and that net.
# The pad's own net then charges one input pin, and only a check that follows
# the trunk through the buffer finds the thousands of clock pins behind it.
source $::env(FLOW_DIR)/common.tcl
set_thread_count 2
read_views
read_db $::env(SOURCE_DB)

set block [ord::get_db_block]
set pad_pin [[pad_of_port core_clk] findITerm p2c]
set trunk [$pad_pin getNet]
set loads [llength [$trunk getITerms]]
if {$loads < 1000} {
  error "only $loads pins on [$trunk getName]"
}

set master [[ord::get_db] findMaster sg13g2_buf_16]
if {$master eq "NULL"} {
  error "no sg13g2_buf_16"
}
set buffer [odb::dbInst_create $block $master case_trunk_buffer]
lassign [$pad_pin getAvgXY] found x y
set core [$block getCoreArea]
$buffer setLocation $x [$core yMin]
$buffer setPlacementStatus PLACED

set pad_net [odb::dbNet_create $block case_trunk_pad]
$pad_pin disconnect
$pad_pin connect $pad_net
[$buffer findITerm A] connect $pad_net
[$buffer findITerm X] connect $trunk
puts "case_trunk_buffer between the core_clk pad and [$trunk getName] ($loads pins)"

write_stage $::env(BAD_DB)
