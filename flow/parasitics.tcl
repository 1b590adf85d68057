# ============================================================================
# parasitics.tcl : wire estimates for placement and global routing
# ============================================================================

# The technology LEF's capacitance leaves out the coupling to neighbouring
# wires. Extraction of the routed chip of run R06 gave 0.161 fF/um and
# 2.51 ohm/um (vias included) on signal nets and 0.141 fF/um and
# 2.82 ohm/um on clock nets, against 0.092 fF/um from the LEF. Placement
# takes those averages. Global routing keeps the LEF's layer values, since
# the same layer values scaled by 1.76 gave -31.9 ns of setup there.
set_wire_rc -signal -resistance 2.51e-3 -capacitance 1.61e-4
set_wire_rc -clock  -resistance 2.82e-3 -capacitance 1.41e-4
