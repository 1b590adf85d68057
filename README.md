# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one
2.0 Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and
two K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and drains
them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband words. The
core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one flat level,
`sfrx_chip`, with 88 pads on a 3,006 um die. A ten-channel derivative, `sfrx_chip_c10`, with ten
SRAMs on a 3,254 um die, is built and judged beside it as a configuration of its own (release 1.2).

![Routed layout, run R20](runs/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the final DEF of run R20, the release run
of 1.1, without fill cells: standard cells coloured by unit (clock-tree and repair cells in grey),
the SRAMs outlined, the top-metal straps faint and the keep-out hatched at the northeast.
`runs/density.png` (by `scripts/density_picture.py`) shows the standard-cell area per 20 um bin of
the same run.

## Targets and results

Release 1.2 is commit `f84c52c` (release notes in `doc/release.rst`); the commits after it change
documents, run records and reports. It adds the ten-channel derivative (next section) and leaves
the eight-channel chip as release 1.1 built it. Run **R24** rebuilt the eight-channel chip from a fresh clone of `864bc46`
with an empty build folder after the derivative's changes to the define, the testbench, the
hand-off and IR feed steps and the sign-off configuration: its final DEF is byte-identical to R20's
(`cmp`), its GDS, netlist and SPEF sums are R20's, its 13 text views equal the committed ones, and
`make signoff` at `43a27c8` gave

    SIGNOFF OPEN sfrx_chip (not signed off): 31 passed; open: routing; not applicable: frozen, levels

with the record check passing on R20's rows (20 of 20). The sign-off command run again at
`f84c52c`, after the derivative's record rows, gave the same verdict, with the record check again
passing on 20 of 20 (`runs/r24/`).

Release 1.1 is commit `e13b974`; the commits after it change documents, run records and reports,
not the layout or the hand-off views. It draws the `core_clk` tree's trunk and branches from the
floorplan and balances it in the tree stage, and stitches the scan chains from their pins (release
notes in `doc/release.rst` at that commit, run record in `runs/r17_r20_clock_tree.rst`). Its figures come from
run **R20**: a fresh clone of `ab96497` with an empty build folder, built through both ECO rounds,
brought forward to `e13b974` (the hand-off views, the specification and the pending list), then
`make signoff SIGNOFF_FLAGS=--record`. The verdict of that run is

    SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

and `signoff run signoff/sfrx_chip.toml --release` on the same build gives

    SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

The chip is **not signed off**. Every check passes but one: sign-off counts the 68 signal bond pads
on TopMetal2 as nets above Metal5, a fault of the command (`tool:` in `signoff/pending`), for which
the own check `signal-layers` stands in and passes. The release bars allow no open item, so that
item fails there. The current-density figures are shares of the allowed current, which is 70% of
the 60%-derated LEF DC limit, with the share of the LEF limit itself beside them. Every figure in
the following table is R20's unless the row names a bench run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, slow corner, every path group | 9.434 ns, slack >= 0 | +0.284 ns (func and bist, core_clk register to register, see below); shift +17.544 ns | met |
| Hold, every mode and corner | >= 0 | +0.080 ns (shift, slow); +0.082 ns (fast) | met |
| Slew, capacitance, fanout | Liberty and SDC | none over | met |
| Clock insertion delay, core_clk, slow corner | specification 2.5 ns; requirements 3.5 ns | 2.144 to 2.373 ns over all 4,683 sinks with the 32 SRAM clock pins, on sign-off's extraction (typical 1.366 to 1.514, fast 0.922 to 1.030); 2.496 to 2.901 ns with the kit's magic-derived rules | target met on sign-off's extraction, missed on the magic-derived rules; limit met |
| Clock skew, core_clk, slow corner | specification 0.3 ns; requirements 0.6 ns | 0.229 ns on sign-off's extraction (typical 0.148, fast 0.108); 0.405 ns with the magic-derived rules | target met on sign-off's extraction, missed on the magic-derived rules; limit met |
| Flow's extraction against sign-off's | within 0.1 ns | setup +0.114 against +0.284 ns (slow), hold +0.055 against +0.082 ns (fast) | setup not met: the flow reads 0.170 ns below sign-off, on the safe side (1.0.1: 0.072 ns) |
| Global-route overflow, router markers, opens | 0 | 0, 0, none | met |
| DRC (kit decks, density included) | clean | clean | met |
| LVS | clean | clean | met |
| Antennas | clean | clean | met |
| Signal routing layers | Metal1 to Metal5 | highest routed layer Metal5 (own check `signal-layers`); sign-off counts the 68 bond pads on TopMetal2 | met by the own check; sign-off item `tool:` |
| Keep-out, nothing below TopMetal2 | empty | 0 shapes (own check `keepout-gds`) | met |
| Link throughput of the sustained run | >= 49.5 Mwords/s | 50.0 | met (bench `workload`) |
| Retry latency | <= 20 core cycles | 13.6 | met (bench `retry`) |
| Memory BIST on the final netlist | passes | passes (sign-off's gate simulation of bench run `bist`) | met |
| SRAM enables around BIST_EN | quiet one cycle before and after | passes in `bist` and `hazards` | met |
| Scan shift through 8 chains | every chain | 8 chains shift on the final netlist | met |
| Four-state reset, control outputs | known after reset | all 6 known, on RTL and on the final netlist | met |
| Static IR drop, sustained window | <= 1.6% | 0.31% (3.7 mV), fed at the 10 supply pads (112.9 mW, 73.3 mW of it in the pads) | met |
| Static IR drop, BIST window | <= 1.6% | 0.40% (4.8 mV), fed at the pads (84.9 mW, 23.1 mW in the pads) | met |
| Grid current density | < 100% of the allowed current | Metal1 rail 34.4% (14.4% of the LEF limit) sustained, 33.6% in the BIST window | met |
| Pad straps and their vias | < 100% of the allowed current | TopMetal2 9.9%, TopMetal1 8.2%, TopVia2 6.3% in the BIST window (13.3 mA on one strap) | met |
| Clock trunk charging current | < 100% of the allowed current | 22.7% at worst on the pads' nets (lane_clk on Metal3); 62.6% on the core_clk tap net's single-cut Via2 when the trunk is followed through its buffers (`make clock-trunk-tree`, after the release) | met |
| Starting utilization | 52% | 52.3% (core 2,205 um, die 3,006 um) | met |
| Die area | <= 9,060,100 um2 | 9,036,036 um2 | met |
| Pads | 88 | 88 (86 bond pads; the 2 unconnected monitor pads have none) | met |
| Instances | about 31,000 | 27,185 at synthesis, 34,034 placed | met |
| Mutants | 26/30 and 14/20 | 27/30 and 19/20 | met |
| Coverage | 90% lines and branches | 100% and 99.3% | met |
| Hand-off views rebuilt equal to the committed ones | equal | 13 of 13 | met |

The clock tree against release 1.0.1 (run R16), at the slow corner:

| Measurement | R16 (release 1.0.1) | R20 (release 1.1) |
|---|---|---|
| core_clk insertion, sign-off's extraction | 2.169 to 2.449 ns | 2.144 to 2.373 ns |
| core_clk skew, sign-off's extraction | 0.280 ns | 0.229 ns |
| core_clk insertion, magic-derived rules | 2.563 to 3.039 ns | 2.496 to 2.901 ns |
| core_clk skew, magic-derived rules | 0.476 ns | 0.405 ns |
| Sign-off's clock slew, worst | 122.8 ps | 87.9 ps |
| Setup, func and bist | +0.310 ns (scan data), +0.324 ns core_clk | +0.284 ns core_clk; scan data +1.818 ns |
| Hold, every mode and corner | +0.033 ns | +0.080 ns |
| Hold buffers | 389 | 239 |
| Clock power, sustained window | 20.89 mW | 19.18 mW |
| Scan-in wire, all chains, routed | 14,478 um (longest 3,530, chain 4) | 6,283 um (longest 3,298, chain 6) |
| Scan-out wire, all chains, routed | 15,790 um (longest 2,844, chain 5) | 10,774 um (longest 2,917, chain 5) |

The typical and fast corners, the trunk currents and the cell counts are in the release notes.

### Worst path of each path group

The following table gives the worst setup path of each group at the slow corner in R20, timed by
`scripts/path_groups.tcl` with sign-off's own libraries, database, extraction and SDC
(`runs/r20/path_groups.txt`). Func and bist give the same figures. The scan-data paths from the
lane pads to the first register of each chain, timed by the 9.434 ns bound from `lane_clk` to
`core_clk` because the library's SCD checks carry no condition, led that group in release 1.0.1 at
+0.310 ns; with the chains started at their pads they no longer do.

| Group | Slack (ns) | Start | End |
|---|---|---|---|
| core_clk to core_clk | +0.284 | `u_drain_scheduler.delay2_select_q[3]_reg` | `u_drain_scheduler.data_word_q[23]_reg/D` |
| lane_clk to core_clk bound, scan data | +1.818 | `lane_data[1]` | `gen_channel[0].u_channel_buffer.read_data_q[1]_reg/SCD` |
| lane_clk to core_clk bound, functional | +7.357 | `u_lane_fifo.storage_q[117]_reg` | `u_lane_fifo.read_data[9]_reg/D` |
| spi_sclk to core_clk bound | +8.168 | `u_spi_slave.hold_addr_q[5]_reg` | `u_spi_slave.reg_addr_q[5]_reg/D` |
| core_clk to lane_clk bound | +7.193 | `rst_n` | `u_lane_reset_sync.stage1_q_reg/RESET_B` |
| core_clk to spi_sclk bound, and `host_stop`, `rst_n` | +5.574 | `rst_n` | `u_spi_slave.hold_data_q[11]_reg/RESET_B` |
| Host outputs | +3.850 | `u_host_tx.host_data_q[7]_reg` | `host_data[7]` |
| SPI (`spi_sclk` to `spi_sclk`, `spi_miso`) | +17.545 | `u_spi_slave.miso_q[31]_reg` | `spi_miso` |
| Lane inputs | +2.695 | `lane_data[2]` | `u_lane_capture.sample_data_q[2]_reg/D` |

## Ten-channel derivative

![Routed layout of the ten-channel derivative, run R23](runs/r23/layout.png)

The derivative `sfrx_chip_c10` has ten channels and ten SRAMs on a 3,254 um die with the same 88
pads. It is its own configuration: `design_c10.json` sets the define `SFRX_CHANNELS` to 10, and
`make CHANNELS=10 ...` builds it in `build/chip_c10` and judges it with
`signoff/sfrx_chip_c10.toml`, which includes the locked `signoff/sfrx_chip_c10.limits.toml`. Its
hand-off views are in `handoff/c10/`. Its figures come from run **R23**: a fresh clone of `864bc46`
with an empty build folder, built through the GDS, brought forward to `43a27c8` (the hand-off
views of R23), then `make CHANNELS=10 signoff SIGNOFF_FLAGS=--record`.
The verdict of that run is

    SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

and `signoff run signoff/sfrx_chip_c10.toml --release` on the same build gives

    SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

The derivative is **not signed off**. Every check of the sign-off command passes but the same
routing top-layer count as at eight channels (its own `tool:` row in `signoff/pending`, with the
own check `signal-layers` standing in). Of the own checks, the clock-tree check on the kit's
magic-derived extraction rules misses the requirements' limits at the slow corner (own pending row
`clock_tree_c10`); every other own check passes. Every figure in the following table is R23's
unless the row names a bench run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, slow corner, every path group | 9.434 ns, slack >= 0 | +0.270 ns (func and bist, core_clk); shift +17.313 ns | met |
| Hold, every mode and corner | >= 0 | +0.073 ns (shift, fast) | met |
| Slew, capacitance, fanout | Liberty and SDC | none over | met |
| Clock insertion delay, core_clk, slow corner | specification 2.5 ns; requirements 3.5 ns | 2.457 to 2.784 ns over all 5,352 sinks with the 40 SRAM clock pins, on sign-off's extraction (typical 1.574 to 1.793, fast 1.064 to 1.228); 2.987 to 3.688 ns with the kit's magic-derived rules | target missed on sign-off's extraction; limit met on it, missed by 0.188 ns on the magic-derived rules |
| Clock skew, core_clk, slow corner | specification 0.3 ns; requirements 0.6 ns | 0.327 ns on sign-off's extraction (typical 0.220, fast 0.164); 0.700 ns with the magic-derived rules | target missed on sign-off's extraction; limit met on it, missed by 0.100 ns on the magic-derived rules |
| Global-route overflow, router markers, opens | 0 | 0, 0, none | met |
| DRC (kit decks, density included) | clean | clean | met |
| LVS | clean | clean | met |
| Antennas | clean | clean | met |
| Signal routing layers | Metal1 to Metal5 | highest routed layer Metal5 (own check `signal-layers`); sign-off counts the 68 bond pads on TopMetal2 | met by the own check; sign-off item `tool:` |
| Keep-out, nothing below TopMetal2 | empty | 0 shapes (own check `keepout-gds`) | met |
| Link throughput of the sustained run | >= 49.5 Mwords/s | 50.0, over all ten channels with broadcasts | met (bench `workload` at ten channels) |
| Retry latency | <= 20 core cycles | 13.53 | met (bench `retry` at ten channels) |
| Memory BIST on the final netlist | passes, ten SRAMs in parallel | passes (sign-off's gate simulation of bench run `bist`); every BIST_FAIL bit seen set by BIST_CHECK | met |
| SRAM enables around BIST_EN | quiet one cycle before and after | passes in `bist` and `hazards` on 10 SRAMs | met |
| Scan shift through 8 chains | every chain | 8 chains shift on the final netlist | met |
| Four-state reset, control outputs | known after reset | all 6 known, on RTL and on the final netlist | met |
| Static IR drop, sustained window | <= 1.6% | 0.36% (4.3 mV), fed at the 10 supply pads (118.5 mW, 72.9 mW of it in the pads) | met |
| Static IR drop, BIST window | <= 1.6% | 0.47% (5.6 mV), ten SRAMs in parallel (97.0 mW, 23.1 mW in the pads) | met |
| Grid current density | < 100% of the allowed current | Metal1 rail 36.7% sustained, 37.0% in the BIST window | met |
| Pad straps and their vias | < 100% of the allowed current | TopMetal2 11.4%, TopMetal1 9.9%, TopVia2 7.3% in the BIST window (15.4 mA on one strap) | met |
| Clock trunk charging current | < 100% of the allowed current | 24.8% at worst (lane_clk's first tree net); core_clk followed through its buffers: root 9.2%, trunk 14.2% and 18.5%, tap net 20.4% | met |
| Starting utilization | 52% | 52.0% (core 2,452 um, die 3,254 um) | met |
| Die area | <= 10,627,600 um2 | 10,588,516 um2 | met |
| Pads | 88 | 88 | met |
| Instances | about 35,000 (ceiling 70,000) | 30,863 at synthesis, 39,907 placed | met |
| Mutants | 26/30 and 14/20 | 27/30 and 19/20 | met |
| Coverage | 90% lines and branches | 100% and 99.3% | met |
| Hand-off views rebuilt equal to the committed ones | equal | 13 of 13 | met |

The worst setup and hold path of each group at the slow corner in R23, timed by
`scripts/path_groups.tcl` with sign-off's own libraries, database, extraction and SDC
(`runs/r23/path_groups.txt`), are given in the following table.

| Group | Setup slack, slow (ns) | Hold slack, slow (ns) |
|---|---|---|
| core_clk to core_clk | +0.270 (functional) | +0.272 (scan data) |
| lane_clk to core_clk bound | +1.377 (scan data) | no path |
| spi_sclk to core_clk bound | +8.167 (functional) | no path |
| core_clk to lane_clk bound | +6.131 (functional) | no path |
| core_clk to spi_sclk bound | +6.214 (functional) | no path |
| host_stop, rst_n bound | +6.130 (functional) | no path |
| host outputs | +4.021 (functional) | +0.165 (functional) |
| SPI inputs and registers | +17.313 (functional) | +0.448 (scan data) |
| SPI output | +17.313 (functional) | +10.914 (functional) |
| lane inputs | +2.890 (functional) | +0.808 (functional) |
| lane_clk to lane_clk | +2.890 (functional) | +0.380 (scan data) |

## Closed and open

Closed in release 1.2:

* The ten-channel derivative as a configuration of its own (define, design description, sign-off
  configuration, build, hand-off and record folders), taken through the whole flow and sign-off
  in run R23, with every check of the sign-off command passing but the routing top-layer count.
* Its register map (the interface specification, section 7.4) and its function at ten channels:
  every testbench run, throughput, retry latency, the BIST of all ten SRAMs in parallel, mutants
  and coverage, in CI as `ci-derivative`.
* Its floorplan: the floorplan check reads the places and channels of the count, the tenth SRAM's
  corridors and pin channel are reported (`make sram-surroundings`), its read paths timed, and the
  supply grid carries the ten SRAMs' BIST with no limit binding.
* `flow/clock_top.tcl` finds the columns, the SRAM off them, the trunk's corridor and the
  channels by query, and the clock fanout split leaves antenna diodes aside (found by run R21).
* The eight-channel chip unchanged by all of it (run R24).
* The extraction basis of the clock targets: two extracted Metal3 wire pairs show the
  magic-derived rules give 2.02 times magic's coupling (`runs/two_wires.txt`), so the
  specification's section 5.4 keeps judging the targets on sign-off's extraction.

Closed in release 1.1:

* The `core_clk` structure. Its top levels are drawn from the floorplan in `flow/clock_top.tcl`,
  and the tree stage balances the SRAM clock pins, the gated branches and the plain registers on a
  wire estimate taken from sign-off's extraction (the specification, sections 5.2 to 5.4). The
  first ECO round split no clock net and buffered 4 early clock pins.
* The causes seen in release 1.0: the late gated leaf is gone with the buffer level below each gate,
  and the early SRAM pins and registers with the balance in the tree stage. The trunk nets are still
  routed afresh in each ECO round, since keeping them stopped the second round's detailed router
  with DRT-0206 on 28 trunk nets (run R17, `runs/r17_r20_clock_tree.rst`).
* Scan chains ordered from their pins (the specification, section 6.1): scan-in wire 6,283 um
  against 14,478 um, and the shift-mode timing and the scan-shift simulation on the final netlist
  pass with eight chains.
* The clock-tree targets on sign-off's extraction, at every corner.

Closed in release 1.0.1: the LEF abstract's obstructions around the bond-pad pins, with a check in
`make handoff`; the Liberty models' area and scan-data arcs; reproducible GDS and SPEF; the worst
path of each path group; the list of mutant survivors in `tb/README.rst`.

Closed in release 1.0: setup with two ECO rounds, the pad strap TopVia2 spacing, the hand-off
views, the memory BIST on the final netlist, and other channel counts for floorplan studies (ten
channels, die 3,254 um, and six channels, die 2,828 um, placed and globally routed in run R13,
`runs/r13_channel_counts.rst`, not signed off).

Open:

* Routing top layer: sign-off counts each signal port's bond pad on TopMetal2 as a net above Metal5
  (tried again with signoff 1.6d in runs R14 to R16, R20, R23 and R24). The rows in `signoff/pending`
  (one for each configuration) start with `tool:`, and the own check `signal-layers` stands in.
* The derivative's clock tree at the slow corner: on sign-off's extraction it meets the limits but
  misses the specification's targets (2.784 ns, 0.327 ns), and on the kit's magic-derived rules it
  misses the requirements' limits too (3.688 ns against 3.5, 0.700 ns against 0.6; own pending row
  `clock_tree_c10`). The tree's far end, channel C at the top of the west column, lies about 900 um
  further from the clock pad than any sink at eight channels, and the magic-derived rules double the
  coupling on those long arm and trunk nets. Wider spacing on the arms and trunk, or a tap and arm
  for channel C of their own, are the next steps; neither was tried.
* Clock-tree targets on the kit's magic-derived extraction rules: 2.901 ns and 0.405 ns at the slow
  corner, listed in release 1.1 as the own pending item `clock_tree_targets`. After the release
  commit, `scripts/compare_rcx_rules.py` showed that these rules count each neighbour's coupling
  about twice (1.96 to 2.07 times the sidewall capacitance of the kit's magic deck they derive from,
  on Metal2 to Metal5, `runs/rcx_rules.txt`). The specification's section 5.4 on main now judges the
  targets on sign-off's extraction and keeps the magic-derived figures as a bound held to the
  limits, and main's pending list no longer holds the row.
* Scan chain ends of chains 5, 6 and 7: chain 6's scan input also reaches the lane capture flops
  (3,298 um routed), chain 5 ends at the `host_clk` divider (2,917 um), and the `lane_clk` and
  `spi_sclk` flops stand far from their pads.
* The flow's extraction against sign-off's: the flow's worst setup endpoint after the second ECO
  round in R20, `u_frame_checker.write_data_q[21]_reg` at +0.11 ns, lies 0.17 ns below sign-off's
  worst of +0.284 ns, against the project's own target of 0.1 ns (0.072 ns in release 1.0.1). On
  sign-off's worst endpoint, `data_word_q[23]_reg`, the flow reads +0.211 ns, 0.073 ns low, which
  matches the older standard-cell Liberty that sign-off reads. The larger gap on the frame
  checker's path is not analysed; the flow errs on the safe side.
* The six-channel outline starts at 47.5% utilization, below the plan's 52%, because the east pad
  row sets its die; placed in R13 only, with no design description and not signed off.

Noticed and left alone: the `core_clk` tap drives 0.752 pF of branches through a single-cut Via2,
62.6% of the allowed current on the magic-derived rules, where a double cut would give margin; both
extraction rule sets have tables for the minimum width only, so the 0.4 um trunk wires are charged
the resistance of a 0.2 um wire; sign-off's rules couple wires only at the minimum spacing of
0.21 um; the flow's `report_clock_tree` counts the antenna diodes on clock nets as sinks (4,719 in
R20), while the own check counts only registers, latches and SRAM pins; the clock-gate output split
in `flow/cts.tcl` and `split_clock_fanout` in `flow/timing.tcl` repeat one idea, left so that the
committed flow stays the one that R20 ran; the logic packs into a block of about 830 x 1,100 um
between the SRAM columns, leaving the core around it nearly empty; the SRAM enable check is built
with the pad and SRAM models that sign-off's bench run writes, because the sign-off bench refuses a
bench that reaches inside the design; the flow times with the kit's standard-cell Liberty and
sign-off with the flow scripts' copy of an older revision, which puts the flow's setup below
sign-off's; the LEF obstructions stop 70 um inside the die edge, where the seal ring and fill lie.
At ten channels: the receive credits allow 160 frames while an ACK covers 128 sequence numbers, so
a far end held back by `host_stop` for long can leave the sequence window (the interface
specification gives no bound; the bench's `queues` run releases the stop at 128); sign-off's
extraction couples two minimum-spaced Metal3 wires at 0.53 times magic's figure and not at all at
0.84 um, so it reads tightly spaced clock nets low; the `core_clk` tap net is split once at the tree
stage, because the tap has nine branches against the fanout limit of eight; no slot-table entry
names channel 8 or 9 in the bench's `scheduler` run; the derivative's GDS was streamed twice from
R23's final DEF to show it reproducible, and its SPEF views extracted twice.

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review
findings in `doc/design_review.rst`, notes for chip integration in `doc/integration.rst` and the
release notes in `doc/release.rst`.

## Tools

The project needs the tools installed on the design machine: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from
`signoff run signoff/sfrx_chip.toml` signs the chip off, and one from
`signoff run signoff/sfrx_chip_c10.toml` the ten-channel derivative.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff` on the lock, design, bench, mutants and coverage checks, the flow through global
placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the
floorplan and scan check, the SRAM enable check of design review R4 and the self-test of the LEF
abstract check, and then the lock, design, bench, mutant and coverage checks and the SRAM enable
check of the ten-channel derivative (about 7 minutes in all). Other targets:

| Target | Result |
|---|---|
| `make synth` .. `make place` | flow stages, checkpoints in `build/chip/` |
| `make cts`, `make groute`, `make route`, `make eco`, `make gds` | clock tree, global and detailed routing, three ECO rounds and a sizing round, GDS with seal ring and fill |
| `make CHANNELS=10 ...` | any target for the ten-channel derivative: its design description `design_c10.json`, configuration `signoff/sfrx_chip_c10.toml`, build folder `build/chip_c10`, hand-off views `handoff/c10/` |
| `make handoff` | the hand-off views in `build/handoff/` from the final database, with the check of the LEF abstract's pins against its obstructions; `make handoff-commit` copies the small text views into `handoff/` |
| `make signoff` | every stage from a clean checkout, the IR feed points (`power-sources`), the hand-off views, `signoff run`, the own checks, the path-group and scan-net reports and the SRAM enable check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | current density (grid and pad straps), clock trunks (pads' nets, and followed through their buffers: `clock-trunk-tree`), clock tree (kit's magic-derived rules: `clock-tree`; sign-off's extraction: `clock-tree-signoff`), scan shift, four-state reset, signal layers, keep-out in the GDS, floorplan |
| `make own-selftests` | each own check on a planted fault, which it must report |
| `make path-groups`, `make scan-nets` | worst path of each path group on sign-off's timing inputs; scan-in and scan-out wire of each chain |
| `make sram-enable-check` | the bound SRAM enable assertions in the bench runs `bist` and `hazards` |
| `make sram-surroundings` | routed wire over, beside and above each SRAM off the columns (the derivative's tenth SRAM) |
| `make two-wire-extraction` | two Metal3 wire pairs extracted with both OpenRCX rule sets and with magic (`runs/two_wires.txt`) |
| `scripts/compare_rcx_rules.py` | same-layer coupling per um of sign-off's extraction rules and of the kit's magic-derived rules, beside the kit's magic deck (`runs/rcx_rules.txt`) |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

`build/` is a link to a cache folder on the design machine and is not committed. Stages rebuild when
the content of their inputs changes.
