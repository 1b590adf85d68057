# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one
2.0 Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and
two K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and drains
them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband words. The
core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one flat level,
`sfrx_chip`, with 88 pads on a 3,006 um die. A ten-channel derivative, `sfrx_chip_c10`, with ten
SRAMs on a 3,254 um die, is built and judged beside it as a configuration of its own.

![Routed layout, run R26](runs/r26/layout.png)

![Routed layout of the ten-channel derivative, run R25](runs/r25/layout.png)

The pictures are drawn by `scripts/layout_picture.py` from the final DEFs of runs R26 (eight
channels) and R25 (ten channels), without fill cells: standard cells coloured by unit (clock-tree
and repair cells in grey), the SRAMs outlined, the top-metal straps faint and the keep-out hatched
at the northeast. `runs/r26/density.png` and `runs/r25/density.png` (by
`scripts/density_picture.py`) show the standard-cell area per 20 um bin.

## Release 1.3

Release 1.3 is commit `b0192f0` (release notes in `doc/release.rst`, run record in
`runs/r25_r26_release13.rst`); the commits after it change documents and run records only. It
times every stage of the flow with the views and the extraction that sign-off reads, routes the
clock nets above the last buffer level on two rules of their own with double-cut vias, gives the
ten-channel tree a leg for channel C and a trunk-fed arm for the tenth SRAM, adds a sizing round
after the ECO rounds, chooses the scan chains' end flops at their pins, and bounds the far end to
128 unacknowledged items. Both layouts changed.

Each configuration was built from a fresh clone with an empty build folder on eight threads, then
`make signoff SIGNOFF_FLAGS=--record` and `signoff run ... --release` once on the same build:

    R26, eight channels, make signoff --record:  SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
    R26, eight channels, signoff run --release:  SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
    R25, ten channels, make signoff --record:    SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
    R25, ten channels, signoff run --release:    SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Neither configuration is **signed off**. Every check of the sign-off command passes but one: it
counts the 68 signal bond pads on TopMetal2 as nets above Metal5, a fault of the command (`tool:`
rows in `signoff/pending`), for which the own check `signal-layers` stands in and passes. The
release bars allow no open item, so that item fails there. Every own check passes at both counts,
the clock-tree limits on both extractions included, so the pending row `clock_tree_c10` is closed.

## Targets and results

Every figure is from runs R26 (eight channels) and R25 (ten channels) unless the row names a bench
run; timing and clock figures are at the slow corner unless named. The current-density figures are
shares of the allowed current (70% of the 60%-derated LEF DC limit).

| Target | Limit | R26, eight channels | R25, ten channels | State |
|---|---|---|---|---|
| Setup, every mode and path group | slack >= 0 | +0.221 ns (func and bist), shift +17.591 ns | +0.204 ns (func and bist), shift +16.721 ns | met |
| Hold, every mode and corner | >= 0 | +0.052 ns (fast) | +0.055 ns (shift, fast) | met |
| Slew, capacitance, fanout | Liberty and SDC | none over | none over | met |
| core_clk insertion delay | specification 2.5 ns; requirements 3.5 ns | 2.090 to 2.295 ns on sign-off's extraction (typical 1.328 to 1.499, fast 0.892 to 1.044); 2.353 to 2.841 ns on the magic-derived rules | 2.400 to 2.656 ns on sign-off's extraction (typical 1.537 to 1.737, fast 1.036 to 1.212); 2.830 to 3.256 ns on the magic-derived rules | limit met on both extractions at both counts; target met at eight channels, missed by 0.156 ns at ten |
| core_clk skew | specification 0.3 ns; requirements 0.6 ns | 0.205 ns on sign-off's extraction (typical 0.171, fast 0.152); 0.488 ns on the magic-derived rules | 0.256 ns on sign-off's extraction (typical 0.200, fast 0.176); 0.426 ns on the magic-derived rules | limit met on both extractions; target met on sign-off's extraction at both counts |
| Flow's timing against sign-off's | within 0.1 ns | equal in every mode at the slow and fast corners (`make flow-gap`) | equal | met |
| Clock-rule vias, Via2 to Via4 | two cuts | 0 single cuts on 178 rule nets | 0 single cuts on 196 rule nets | met |
| Clock trunk and tap currents, followed through the buffers | < 100% | tap net 13.5% (Via2, 2 cuts, and Metal3 0.40 um); trunk 6.0% | trunk 7.8% (Via2, 2 cuts); the check follows single buffers and stops at the first trunk net, which feeds the second trunk buffer and the tenth SRAM's arm | met |
| Global-route overflow, router markers, opens | 0 | 0, 0, none | 0, 0, none | met |
| DRC (kit decks, density included), LVS, antennas | clean | clean | clean | met |
| Signal routing layers | Metal1 to Metal5 | Metal5 (own check `signal-layers`); sign-off counts the bond pads | the same | own check met; sign-off `tool:` |
| Keep-out, nothing below TopMetal2 | empty | 0 shapes (`keepout-gds`) | 0 shapes | met |
| Link throughput, bench `workload` | >= 49.5 Mwords/s | 50.0 | 50.0 | met |
| Retry latency, bench `retry` | <= 20 core cycles | 13.6 | 13.53 | met |
| Memory BIST on the final netlist | passes | passes | passes, ten SRAMs | met |
| Scan shift, four-state reset | every chain; controls known | 8 chains; 6 of 6 known | 8 chains; 6 of 6 known | met |
| Static IR drop, sustained and BIST windows | <= 1.6% | 0.31%, 0.40% | 0.35%, 0.47% | met |
| Grid current density | < 100% | Metal1 rail 43.8% (sustained) | Metal1 rail 44.6% (BIST) | met |
| Pad straps and their vias | < 100% | TopMetal2 10.0%, TopVia2 6.4% (BIST) | TopMetal2 11.4%, TopVia2 7.3% (BIST) | met |
| Die area | <= 9,060,100 / 10,627,600 um2 | 9,036,036 um2 | 10,588,516 um2 | met |
| Cells | about 31,000 / 35,000 | 27,179 at synthesis, 34,011 placed | 30,856 at synthesis, 39,950 placed | met |
| Mutants; coverage | 26/30 and 14/20; 90% | 27/30 and 19/20; 100% and 99.3% | 27/30 and 19/20; 100% and 99.3% | met |
| Hand-off views rebuilt equal | equal | 13 of 13 | 13 of 13 | met |

The clock tree and the other figures that this release set out to move are compared with releases
1.1 (run R20) and 1.2 (run R23) in the following table.

| Figure | R20 | R26 | R23 | R25 |
|---|---|---|---|---|
| Insertion, sign-off's extraction | 2.144 to 2.373 ns | 2.090 to 2.295 ns | 2.457 to 2.784 ns | 2.400 to 2.656 ns |
| Skew, sign-off's extraction | 0.229 ns | 0.205 ns | 0.327 ns | 0.256 ns |
| Insertion, magic-derived rules | 2.496 to 2.901 ns | 2.353 to 2.841 ns | 2.987 to 3.688 ns | 2.830 to 3.256 ns |
| Skew, magic-derived rules | 0.405 ns | 0.488 ns | 0.700 ns | 0.426 ns |
| Setup (func, bist) | +0.284 ns | +0.221 ns | +0.270 ns | +0.204 ns |
| Hold | +0.080 ns | +0.052 ns | +0.073 ns | +0.055 ns |
| Hold buffers | 239 | 198 | 212 | 170 |
| Clock power, sustained window | 19.18 mW | 19.56 mW | 23.02 mW | 23.00 mW |
| Tap net, worst via | 62.6% (1 cut) | 13.5% (2 cuts) | 20.4% (1 cut) | not reached by the check |
| Flow's setup gap to sign-off | 0.170 ns | 0.000 ns | 0.225 ns | 0.000 ns |
| Scan-in wire, routed, total and longest | 6,283 and 3,298 um | 4,776 and 1,836 um | 5,160 and 1,318 um | 4,763 and 1,589 um |
| Scan-out wire, routed, total and longest | 10,774 and 2,917 um | 10,182 and 2,776 um | 11,856 and 3,050 um | 11,898 and 2,985 um |

The worst setup and hold path of each path group, timed by `scripts/path_groups.tcl` with
sign-off's own libraries, database, extraction and SDC, are in `runs/r26/path_groups.txt` and
`runs/r25/path_groups.txt`. Every group meets both at both counts; the tightest are core_clk to
core_clk (setup +0.221 ns at eight channels, +0.204 ns at ten) and the host outputs (hold +0.394
ns at eight channels).

## Closed and open

Closed in release 1.3:

* One timing view: every stage reads sign-off's libraries, routed stages read sign-off's
  extraction, and the flow's last figures equal sign-off's (`make flow-gap`, which also reads one
  path both ways). The gap of earlier releases came from the library revision and the extraction.
* The clock rules (specification 5.5), derived from the two-wire figures on every clock layer and
  the tracks they take, with double-cut vias checked on the routed layout, and the design review of
  the rule and the ten-channel top (rows C1 to C10 in `doc/design_review.rst`).
* The ten-channel tree within the requirements' limits on both extractions at every corner
  (pending row `clock_tree_c10` removed).
* The tap net's current: 13.5% through double cuts at eight channels, against 62.6%.
* The far end's bound (interface specification 4.7) with replays at distances 128 and 129 in the
  `queues` run, and a fault for each ten-channel register and output check, each killed.

Closed in release 1.2: the ten-channel derivative as a configuration of its own. Closed in release
1.1: the `core_clk` structure drawn from the floorplan and balanced in the tree stage, and scan
chains ordered from their pins. Closed in releases 1.0 and 1.0.1: setup with the ECO rounds, the
hand-off views and their checks, the memory BIST on the final netlist. The release notes at each
release's commit say more.

Open:

* Routing top layer (both configurations): sign-off counts each signal port's bond pad on
  TopMetal2 as a net above Metal5 (tried again in R25 and R26 with signoff 1.6d). The rows in
  `signoff/pending` start with `tool:`, and the own check `signal-layers` stands in.
* The specification's clock targets on the magic-derived rules, which bound the tree from above
  and are held to the limits only (section 5.4): 2.841 ns and 0.488 ns at eight channels.
* The ten-channel tree's insertion delay on sign-off's extraction at the slow corner: 2.656 ns
  against the specification's 2.5 ns target (the requirements' 3.5 ns limit holds). Channel C lies
  about 980 um further from the clock pad than any eight-channel sink, and every branch is
  balanced to the latest one.
* Scan chain ends: chain 5 ends at the `host_clk` divider and the `lane_clk` and `spi_sclk` flops
  stand far from their pads, so chain 5's scan-out and the ends of chains 6 and 7 stay long (up to
  2,985 um routed).
* The six-channel outline is placed only (run R13) and has no design description.

Noticed and left alone: both OpenRCX rule sets charge a 0.40 um wire the resistance of a 0.20 um
wire, so both extractions read the wide clock nets high; the clock-rule spacing applies to wires,
and at a double-cut via the pad takes one more track, which global routing does not count; branch
nets to which balancing moved a sink, and nets under 60 um, keep the default rule (the router
stopped with the rule on them, GRT-0229); each ECO round routes the clock-rule nets afresh, and
rounds that swap or buffer time the changed nets with no wire, which is why the sizing round
exists; `flow/eco_size.tcl` repeats part of `flow/eco.tcl`, left so that the rounds that R25 and
R26 ran stay as they ran; the `queues` run now takes 3.4 to 6.9 s of wall time, over the bench's
3 s figure; the first sign-off run of R25 was stopped by the out-of-memory killer when four
sign-off runs shared the machine, and was run again; the flow's `report_clock_tree` counts antenna
diodes on clock nets as sinks; the logic packs into a block between the SRAM columns, leaving the
core around it nearly empty; the LEF obstructions stop 70 um inside the die edge, where the seal
ring and fill lie.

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
floorplan and scan check, the self-tests of the flow-gap and clock-rule via checks, the SRAM enable
check of design review R4 and the self-test of the LEF abstract check, and then the lock, design, bench, mutant and coverage checks and the SRAM enable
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
| `make flow-gap` | the flow's last figures against sign-off's in every mode and corner, and its worst path point by point |
| `make clock-rule-vias`, `make clock-rule-tracks` | cut count of every via on the clock-rule nets; the tracks those nets take around the tap and in the pin channels |
| `make fault-checks` | the bench at ten channels on each fault of `tests/faults/` (outside CI, about two and a half minutes) |
| `make sram-enable-check` | the bound SRAM enable assertions in the bench runs `bist` and `hazards` |
| `make sram-surroundings` | routed wire over, beside and above each SRAM off the columns (the derivative's tenth SRAM) |
| `make two-wire-extraction` | wire pairs at the minimum and the clock rules' spacings on Metal2 to Metal5, extracted with both OpenRCX rule sets and with magic (`runs/two_wires.txt`) |
| `scripts/compare_rcx_rules.py` | same-layer coupling per um of sign-off's extraction rules and of the kit's magic-derived rules, beside the kit's magic deck (`runs/rcx_rules.txt`) |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

`build/` is a link to a cache folder on the design machine and is not committed. Stages rebuild when
the content of their inputs changes.
