# ============================================================================
# config.tcl : floorplan, grid and placement settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Outline. The core follows from 52% starting utilization, counted as
# standard cells and SRAMs over the whole core, keep-out included. The first
# synthesis gave 414,812 um2 of cells without its buffers, and the SRAMs take
# 8 x 685.49 x 385.37 = 2,113,338 um2:
#   core side = sqrt((414,812 + 2,113,338) / 0.52) = 2,205 um
#   die side  = 2,205 + 2 x 400 = 3,006 um
# The floorplan stage prints the same derivation for the current netlist.
set ::utilization_target 0.52
set ::core_side          2205

# The pad rows stand 140 um in from the die edge (70 um seal-ring offset and a
# 70 um bond pad) and the pad cells are 180 um deep. With the core ring and its
# clearance in the remaining 80 um, the core starts 400 um in.
set ::sealring_offset 70
set ::bondpad_size    70
set ::pad_depth       180
set ::core_margin     400

# Placement grid of the core cells
set ::site_width 0.48
set ::row_height 3.78

# Keep-out at the core's northeast corner, side in um
set ::keepout_size 300
set ::keepout_cell_halo 1.0

# ----------------------------------------------------------------------------
# Pads, listed from the die's lower left corner along each edge
# ----------------------------------------------------------------------------
# An entry is a top-level port, whose pad is found on it, or the instance name
# of a supply or monitor pad. "-" is an empty slot. The slots of an edge share
# its length evenly.
set ::pads(west) {
  u_pad_iovss_0
  lane_data[0] lane_data[1] lane_data[2] lane_data[3]
  lane_data[4] lane_data[5] lane_data[6] lane_data[7]
  u_pad_vdd_2 lane_clk u_pad_vss_2
  lane_k[0] lane_k[1]
  lane_data[8] lane_data[9] lane_data[10] lane_data[11]
  lane_data[12] lane_data[13] lane_data[14] lane_data[15]
  u_pad_iovdd_0
}
set ::pads(south) {
  spi_miso spi_mosi spi_cs_n spi_sclk
  u_pad_iovdd_1 u_pad_vdd_0 core_clk u_pad_vss_0 u_pad_iovss_1
  rst_n scan_en test_mode
  host_data[0] host_data[1] host_data[2] host_data[3] host_data[4]
  u_pad_vdd_1 u_pad_vss_1
  host_data[5] host_data[6] host_data[7] host_data[8] host_data[9]
}
set ::pads(east) {
  host_data[10] host_data[11] host_data[12] host_data[13] host_data[14] host_data[15]
  u_pad_vdd_3 u_pad_vss_3
  host_data[16] host_data[17] host_data[18] host_data[19] host_data[20]
  host_clk
  host_data[21] host_data[22] host_data[23] host_data[24] host_data[25]
  host_stop u_pad_iovdd_2 u_pad_iovss_2
  host_data[26] host_data[27] host_data[28] host_data[29] host_data[30]
}
set ::pads(north) {
  - u_pad_iovss_3 - u_pad_vdd_4 - u_pad_vss_4 - - u_pad_iovdd_3 - -
  host_data[31] host_chan[0] host_chan[1] host_chan[2] host_chan[3]
  host_eop host_side host_valid
  u_pad_monitor_0 u_pad_monitor_1
  -
}

# Largest first, so that each gap takes few fillers
set ::io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Two columns of four, flush with the core's west and east edges, so that the
# logic between them is one region, 835 um wide and as tall as the core, in
# which vertical routes run freely. An SRAM blocks Metal2 to Metal4 and only
# Metal5 crosses it, so a stack in the middle of the core leaves vertical
# routes no way past it but the gap between the columns.
# Rows 1 and 3 are mirrored so that their pins face up into the channel
# above them, and rows 2 and 4 face down into the same channel. Each channel
# opens on the logic region. Core coordinates in um of each macro's lower
# left corner: the east column ends at the core's east edge (2,205 - 685.49,
# on the site grid), its top row stays 34 um below the keep-out, and the rows
# stand on the cell rows (multiples of 3.78 um). The strip under row 1 takes
# the south pads' routes to the logic region.
set ::sram_columns {0 1519.2}
set ::sram_rows {
  {37.8    MX}
  {555.66  R0}
  {971.46  MX}
  {1485.54 R0}
}
set ::sram_halo 5

# Channels between facing rows, core y span, over each column's width.
# Global placement keeps other logic out of them, so that the read data
# registers and hold buffers find room at the pins.
set ::sram_channels {
  {423  556}
  {1357 1486}
}
set ::channel_density 0.35

# ----------------------------------------------------------------------------
# SRAM places by channel count
# ----------------------------------------------------------------------------
# Each SRAM in channel order as core x, y and orientation, and each channel
# as the x of the SRAM whose width it spans and its y range. Eight channels
# take the columns and rows above.
set ::channels [expr {[info exists ::env(CHANNELS)] ? $::env(CHANNELS) : 8}]
switch -- $::channels {
  8 {
    set ::sram_places {}
    foreach column_x $::sram_columns {
      foreach row $::sram_rows {
        lappend ::sram_places [list $column_x {*}$row]
      }
    }
    set ::channel_places {}
    foreach channel $::sram_channels {
      foreach column_x $::sram_columns {
        lappend ::channel_places [list $column_x {*}$channel]
      }
    }
  }
  10 {
    # Core of 2,452 um for 483,454 um2 of cells and ten SRAMs at 52%. Five
    # rows stand in the west column and four in the east one, since a fifth
    # east row would reach into the keep-out. The tenth SRAM stands at the
    # south edge of the logic region, centered between the columns, with
    # its pins up at the height of channel A.
    set ::core_side 2452
    set ::sram_places {
      {0       37.8    MX}
      {0       555.66  R0}
      {0       971.46  MX}
      {0       1485.54 R0}
      {0       1901.34 MX}
      {1765.92 37.8    MX}
      {1765.92 555.66  R0}
      {1765.92 971.46  MX}
      {1765.92 1485.54 R0}
      {883.2   37.8    MX}
    }
    set ::channel_places {
      {0       423  556}
      {1765.92 423  556}
      {883.2   423  556}
      {0       1357 1486}
      {1765.92 1357 1486}
      {0       2287 2453}
    }
  }
  6 {
    # The 52% core of 1,938 um leaves the east pad row a pitch of 77 um,
    # below the 80 um pad cell. The core is widened until that pitch is
    # 81 um, so that a filler still parts the abutting supply pads.
    set ::core_side 2027
    set ::sram_places {
      {0       37.8   MX}
      {0       555.66 R0}
      {0       971.46 MX}
      {1341.12 37.8   MX}
      {1341.12 555.66 R0}
      {1341.12 971.46 MX}
    }
    set ::channel_places {
      {0       423  556}
      {1341.12 423  556}
      {0       1357 1486}
      {1341.12 1357 1486}
    }
  }
  default {
    error "no SRAM floorplan for $::channels channels"
  }
}

# ============================================================================
# Routing layers and tracks
# ============================================================================
set ::signal_layers   {Metal2 Metal5}
set ::track_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set ::track_pitch_x   0.48
set ::track_pitch_y   0.42
set ::keepout_routing {Metal1 Metal2 Metal3 Metal4 Metal5 TopVia1 TopMetal1}

# ============================================================================
# Scan
# ============================================================================
set ::scan_chains(core_clk) 6
set ::scan_chains(lane_clk) 1
set ::scan_chains(spi_sclk) 1
# Latch between a chain's last flop and its scan output when that flop
# takes the falling edge (open while the clock is high)
set ::scan_lockup_latch sg13g2_dlhq_1
set ::scan_lockup_delay sg13g2_dlygate4sd3_1
# Tester's earliest scan input time after the shift clock's edge, as the
# shift mode's port budget gives it
set ::scan_input_min_ns 0.8

# ============================================================================
# Placement
# ============================================================================
set ::place_density 0.60

# Largest move of a cell when repaired cells are legalized, sites and rows
set ::legalize_displacement {300 600}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster per tile of the logic region, at the tile's centre. A tile
# belongs to the region if the globally placed cells cover this share of it.
set ::spare_pitch        150
set ::spare_tile_density 0.25

# Cluster mix, from the synthesized netlist's use of each function
set ::spare_mix {
  sg13g2_dfrbpq_1 4
  sg13g2_nand2_1  3
  sg13g2_nor2_1   2
  sg13g2_a21oi_1  2
  sg13g2_o21ai_1  2
  sg13g2_inv_1    1
  sg13g2_xor2_1   1
  sg13g2_nand4_1  1
  sg13g2_nor4_1   1
  sg13g2_mux2_1   1
}

# A tie cell drives at most the library's fanout limit
set ::spare_tie_loads 8

# Setup repair
set ::place_setup_margin    0.1
set ::place_repair_tns      100
set ::place_max_utilization 70
set ::rebuffer_chain_length 4

# ============================================================================
# Clock tree
# ============================================================================
# core_clk's trunk and branches are drawn from the floorplan, with a buffer
# at least every trunk segment (um). The builder makes the levels below each
# branch, in leaf clusters of at most 8 sinks for the library's fanout limit.
set ::clock_top_buffer     sg13g2_buf_16
set ::clock_trunk_segment  800
set ::cts_root_buffer      sg13g2_buf_16
set ::cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::cts_cluster_size     8
set ::cts_cluster_diameter 60
set ::cts_buffer_distance  300

# Clock rules: width and spacing (um) by layer, and one double-cut via a cut
# layer. The long nets of the core_clk top and the pad nets take the wide
# rule, whose spacing leaves the third track on either side free; the other
# nets above the last buffer level take the top rule, which leaves the
# second track free. Metal2 joins the cell pins and keeps the default rule,
# as Via1 keeps the cells' single-cut pin access.
set ::clock_wide_rule {
  Metal2 0.20 0.21
  Metal3 0.40 0.94
  Metal4 0.40 1.12
  Metal5 0.40 0.94
}
set ::clock_top_rule {
  Metal2 0.20 0.21
  Metal3 0.20 0.62
  Metal4 0.20 0.74
  Metal5 0.20 0.62
}
set ::clock_rule_vias    {Via2_DC2B Via3_DC2L Via4_DC2L}
set ::clock_rule_min_span 60

# Branches are balanced to within the tolerance (ns), one delay buffer a
# step, and sinks to within theirs of the median. A clock net of the tree
# keeps to the library's fanout limit.
set ::clock_delay_buffer      sg13g2_buf_4
set ::clock_gate_buffer       sg13g2_buf_8
set ::clock_balance_tolerance 0.06
set ::sink_balance_tolerance  0.07
set ::clock_balance_steps     8
set ::clock_max_fanout        8

# Repair after the tree
set ::cts_setup_margin        0.05
set ::cts_hold_margin         0.05
set ::cts_hold_buffer_percent 20

# Host output hold at the slow corner, on the estimated tree: the host_clk
# source's sizes, then delay cells in front of the pads up to the margin,
# while the setup kept stays above its own (ns)
set ::host_clk_divider_cell sg13g2_sdfrbpq_2
set ::host_clk_mux_cell     sg13g2_mux2_2
set ::host_hold_delay       sg13g2_dlygate4sd3_1
set ::host_hold_margin      0.30
set ::host_hold_steps       3
set ::host_setup_keep       1.00
set ::host_hold_setup_cost  1.80

# SRAM clock pins, and the ECO's buffer for clock pins that routing left
# early
set ::sram_clock_pins        {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set ::sram_balance_buffer    sg13g2_buf_4
set ::sram_balance_tolerance 0.06
set ::balance_group_span     60
set ::divider_load_buffer    sg13g2_buf_2

# Largest spread (half perimeter, um) of one leaf's clock gates, and how far
# ahead of the median a register may be clocked after routing, ns
set ::gate_leaf_span       150
set ::early_sink_tolerance 0.10

# Delay of one balancing buffer on a clock pin after routing, slow corner, ns
set ::clock_buffer_step 0.12

# ============================================================================
# Routing
# ============================================================================
set ::clock_layers {Metal3 Metal5}

# Global-route capacity held back per layer
set ::global_route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set ::global_route_iterations 30

# Repair on global-route parasitics
set ::route_setup_margin 0.05
set ::route_electrical_margin 40
set ::route_max_wire_length   400
set ::route_hold_margin  0.05

# Repair on sign-off's extraction of the routed chip: slew and capacitance
# in per cent of their limits, setup in ns
# (run R08: with 10% and 0.05 ns the rerouted wires left 8 slew, 7
# capacitance and 4 setup misses, worst -0.143 ns, in sign-off)
set ::eco_electrical_margin 20
set ::eco_setup_margin      0.25

set ::antenna_diode        sg13g2_antennanp
set ::antenna_ratio_margin 10

set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
