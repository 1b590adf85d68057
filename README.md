# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one 2.0
Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and two
K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and
drains them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband
words. The core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one
flat level, `sfrx_chip`, with 88 pads on a 3,006 um die. A ten-channel derivative, `sfrx_chip_c10`,
with ten SRAMs on a 3,254 um die, is built and judged beside it as a configuration of its own.


![Routed layout, run R33](runs/r33/layout.png)

![Routed layout of the ten-channel derivative, run R34](runs/r34/layout.png)

The pictures are drawn by `scripts/layout_picture.py` from the final DEFs of runs R33 (eight
channels) and R34 (ten channels), without fill cells: standard cells coloured by unit (clock-tree
and repair cells in grey, spare cells black, each spare cluster framed), the SRAMs outlined, the
top-metal straps faint and the keep-out hatched at the northeast. `runs/r33/density.png` and
`runs/r34/density.png` (by `scripts/density_picture.py`) show the standard-cell area per 20 um bin.

## Layouts of this commit

The layouts that this commit builds are runs R33 (eight channels) and R34 (ten channels). They lay
both configurations out again after the mend of the stop synchronizer (Closed and open, below), in
fresh clones with empty build folders, side by side, every stage on eight threads. Both first
sign-off runs failed the electrical check at the slow corner on one net each: in R33 the router took
the core-side net of the `lane_data[7]` pad 2,134 um round the west pin channel, so the pad's output
saw a 1.224 ns slew against 1.2 ns, and in R34 a gate in the logic drove a long wire at 2.78 ns
against 2.51 ns. Flow stage 14_slew (`flow/slew_eco.tcl`, `make slew`) now follows the arm stage:
each net with a pin over its slew limit on sign-off's extraction gets a buffer at its driver and is
routed afresh, and where none is over the database is copied. Both builds were brought to `0c2e07f`
and rebuilt from the stage on, R34's in a copy of its build. The run record is
`runs/r33_r34_stop_mend.rst`. Every figure below comes from these runs at `0c2e07f`; the commits
after it add their hand-off views, rows, run files and documents. The verdicts:

    R33, eight channels, signoff run --record:   SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
    R33, eight channels, signoff run --release:  SIGNOFF FAIL sfrx_chip (not signed off): 30 passed; failed: routing, record; not applicable: frozen, levels
    R34, ten channels, signoff run --record:     SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
    R34, ten channels, signoff run --release:    SIGNOFF FAIL sfrx_chip_c10 (not signed off): 30 passed; failed: routing, record; not applicable: frozen, levels

Neither configuration is **signed off**. In the recording runs every check of the sign-off command
passes but the routing top-layer count, which counts the 68 signal bond pads on TopMetal2 as nets
above Metal5, a fault of the command (`tool:` rows in `signoff/pending`), for which the own check
`signal-layers` stands in. The release bars allow no open item, so that item fails there. Each
release run ran beside its count's recording run, before that run wrote its rows, so its record
check compared the new figures with the rows of R32 and R31 in `runs/signoff.csv` and failed on one
figure: R33's total wire length (2,450,852 um, 2.3% below R32's) and R34's excepted endpoints
(13,604 against 13,602). No release run was made after the rows were written. Every own check
passes at both counts (`runs/r33/own_checks.txt`, `runs/r34/own_checks.txt`), run as make targets
beside and after the recording runs, and the SRAM enable check passes on both runs' bench models.

Release 1.5 is commit `74c610e` (release notes in `doc/release.rst`), with layouts R30 and R31; run
R32 (`7a7d76d`) added the arm stage to R30's layout. This commit is not a release, and its layouts
replace those of release 1.5 and R32 for integration. Release 1.4.1, the error counters that stop
at 0xFFFF as a metal-only ECO on release 1.4's spares, is **not released**; its patches, benches,
flow stages and sign-off configurations stay in the tree, outside `make signoff` and CI, and run at
commit `49c47e2` on release 1.4's bases.

## Targets and results

Every figure is from runs R33 (eight channels) and R34 (ten channels) unless the row names a bench
run. Timing and clock figures are at the slow corner unless named. The current-density figures are
shares of the allowed current (70% of the 60%-derated LEF DC limit).

| Target | Limit | R33, eight channels | R34, ten channels | State |
|---|---|---|---|---|
| Setup, every mode and path group | slack >= 0 | +0.220 ns (func and bist), shift +17.363 ns | +0.252 ns (func and bist), shift +16.454 ns | met |
| Hold, every mode and corner | >= 0 | +0.055 ns (fast) | +0.051 ns (fast) | met |
| Host outputs with the 45% to 55% duty term | slack >= 0 | setup +3.225, hold +0.367 ns (slow); +4.187, +1.277 ns (fast) | setup +3.329, hold +0.269 ns (slow); +4.277, +1.229 ns (fast) | met |
| Slew, capacitance, fanout | Liberty and SDC | none over, after the slew stage | none over, after the slew stage | met |
| core_clk insertion delay | specification 2.5 ns; requirements 3.5 ns | 2.098 to 2.396 ns on sign-off's extraction (typical 1.334 to 1.580, fast 0.897 to 1.106); 2.408 to 2.976 ns on the magic-derived rules | 2.427 to 2.751 ns on sign-off's extraction (typical 1.549 to 1.788, fast 1.055 to 1.252); 2.815 to 3.407 ns on the magic-derived rules | limit met; target missed at the slow corner at ten channels |
| core_clk skew | specification 0.3 ns; requirements 0.6 ns | 0.299 ns on sign-off's extraction (typical 0.246, fast 0.209); 0.568 ns on the magic-derived rules (typical 0.434, fast 0.324) | 0.324 ns on sign-off's extraction (typical 0.239, fast 0.197); 0.592 ns on the magic-derived rules (typical 0.416, fast 0.289) | limit met, by 8 ps at ten channels on the magic-derived rules; target met on sign-off's extraction at eight channels and missed at ten |
| Flow's timing against sign-off's | within 0.1 ns | equal in every mode at the slow and fast corners (`make flow-gap`) | equal in every mode at the slow and fast corners | met |
| Clock-rule vias and tapers | two cuts from Via2 to Via4; tapers on Metal3 to Metal5 at most 3 um | 0 single cuts on 166 rule nets, no taper over 3 um | 0 single cuts on 173 rule nets, no taper over 3 um | met |
| Clock trunk and tap currents, followed through the buffers | < 100% | tap net 25.2% (Via2, 2 cuts); `lane_clk` 18.5% (Metal4 of its first tree net) | `core_clk` 7.1% (Via2, 2 cuts, first trunk net); `lane_clk` 19.8% (Metal2 of its pad net) | met |
| Global-route overflow, router markers, opens | 0 | 0, 0, none | 0, 0, none | met |
| DRC (kit decks, density included), LVS, antennas | clean | clean | clean | met |
| Signal routing layers | Metal1 to Metal5 | Metal5 (own check `signal-layers`); sign-off counts the bond pads | Metal5 (own check `signal-layers`); sign-off counts the bond pads | own check met; sign-off `tool:` |
| Keep-out, nothing below TopMetal2 | empty | 0 shapes (`keepout-gds`) | 0 shapes | met |
| Link throughput, bench `workload` | >= 49.5 Mwords/s | 50.0 | 50.0 | met |
| Retry latency, bench `retry` | <= 20 core cycles | 13.6 | 13.61 | met |
| Bench time, twelve runs on the RTL | < 40 s | 46.8 s as the sum of the runs' wall times, with two sign-off runs beside them; sign-off gave no note | 82.0 s as the sum of the runs' wall times, with two sign-off runs and own checks beside them; sign-off gave no note | met by sign-off's measure; over 40 s as the runs' wall times under load |
| Memory BIST on the final netlist | passes | passes | passes, ten SRAMs | met |
| Scan shift, four-state reset | every chain; controls known | 8 chains; 6 of 6 known | 8 chains; 6 of 6 known | met |
| Static IR drop, sustained and BIST windows | <= 1.6% | 0.32%, 0.41% | 0.40%, 0.50% | met |
| Grid current density | < 100% | Metal1 35.6% (sustained) | Metal1 38.2% (sustained) | met |
| Pad straps and their vias | < 100% | TopMetal2 10.0%, TopVia2 6.4% (BIST) | TopMetal2 11.2%, TopVia2 7.2% (BIST) | met |
| Die area | <= 9,060,100 / 10,627,600 um2 | 9,036,036 um2 | 10,588,516 um2 | met |
| Cells | about 31,000 / 35,000 | 27,063 at synthesis, 35,139 placed (900 spares and ties) | 30,857 at synthesis, 40,963 placed (1,075 spares and ties) | met |
| Spare cells | 1 to 3% of the logic cells | 648 (2.8%) and 252 tie cells in 36 clusters, all free | 774 (3.0%) and 301 tie cells in 43 clusters, all free | met |
| Mutants; coverage | 26/30 and 14/20; 90% | 27/30 and 19/20; 100% and 99.3% | 27/30 and 19/20; 100% and 99.3% | met |
| Hand-off views rebuilt equal | equal | 13 of 13 | 13 of 13 | met |

The worst setup and hold path of each path group, timed by `scripts/path_groups.tcl` with
sign-off's own libraries, database, extraction and SDC, are in `runs/r33/path_groups.txt` and
`runs/r34/path_groups.txt`. The figures of the layouts that R33 and R34 replace (R32 and R31) are
in the run record.

## Closed and open

Closed at this commit: `host_stop` held high through the release of `rst_n` now keeps every word
back, as the integration notes' reset sequence (section 6) asks. The stop synchronizer's reset
state reads as stopped, and the other synchronizers were read for the same fault (run record,
section 1). The `host_stop` run of the testbench now starts under `host_stop` with seven `rst_n`
releases at six phases of the core cycle, and wants no transfer for 2 us after each and then exactly
the 16 FCT_REQ words of every channel. It fails on release 1.5's RTL at both counts and passes on
this one. Sign-off's fault `stop_reset_clear` restores the old synchronizer and must make that run
fail.

Closed in earlier runs and releases: the eight-channel `core_clk` arm (flow stage
`flow/clock_arm.tcl`, run R32), and in release 1.5 the broadcast order at a frame boundary, `rst_n`
released inside an SPI frame and the host output timing at the documented duty cycle. Release 1.4
closed the spare cells (H15), the clock-rule widths (H17) and one repair script (H18). The release
notes at each release's commit say more.

Open:

* Routing top layer (both configurations): sign-off counts each signal port's bond pad on TopMetal2
  as a net above Metal5 (tried again in R33 and R34 with signoff 1.6d). The rows in
  `signoff/pending` start with `tool:`, and the own check `signal-layers` stands in.
* Under the release bars both runs also failed the record check, because each ran before its count's
  rows were written and compared its figures with R32's and R31's; no release run was made after the
  recording runs.
* The `core_clk` trees of R33 and R34 keep their limits with little to spare on the magic-derived
  rules at the slow corner: skew 0.568 ns at eight channels and 0.592 ns at ten against 0.6 ns, and
  at ten an insertion of 3.407 ns against 3.5 ns. In R33 no arm was late by the arm stage's rule
  (the east column's north branch came 0.209 ns after the median, 11 ps inside the rule), so the
  stage copied the database. The specification's targets on sign-off's extraction: at ten channels
  the insertion of 2.427 to 2.751 ns and the skew of 0.324 ns miss 2.5 and 0.3 ns at the slow
  corner; eight channels meets both (2.396 and 0.299 ns).
* The specification's clock targets on the magic-derived rules, which bound the tree from above and
  are held to the limits only (section 5.4).
* Scan chain ends of chains 5, 6 and 7, which stay long because no flop of their clocks stands
  nearer to their pads.
* The bench's twelve runs can take over 40 s when the machine is loaded, which sign-off then notes.
* Release 1.5 (`74c610e`) keeps the stop synchronizer's fault, and no release has been cut from this
  commit. Release 1.4.1 (error counters that stop at 0xFFFF as a metal-only ECO) is not released;
  its ECO runs at `49c47e2` on release 1.4's bases, and its second trial missed setup to the
  counters by 2.857 ns.
* The six-channel outline is placed only (run R13) and has no design description.

Noticed and left alone: the testbench's order check bounds when a broadcast counts as waiting by a
reading of the specification (testbench document, section 6); the interface specification's section
4.5 gives "128 FCT_REQ words in all", which holds at eight channels only (160 at ten); only the
`host_stop` run sees the stop synchronizer's fault, since the other runs allow three words after a
stop and restart that count at each `rst_n`; the global-route repair puts buffers between the
`host_clk` divider and its multiplexer; the ID register is the same in releases 1.4 and 1.5 and at
this commit, so software cannot tell them apart; the spare clusters pack their 25 cells into three
rows, so the densest 20 um bins reach 100%; both OpenRCX rule sets charge a 0.40 um wire the
resistance of a 0.20 um wire, so both extractions read the wide clock nets high; branch nets to
which balancing moved a sink, and nets under 60 um, keep the default rule (GRT-0229);
`flow/clock_arm.tcl` copies its input with the input's date where no arm is late, so make runs the
stage again at each call (the slew stage sets the date of its copy); `flow/clock_arm.tcl` and
`flow/slew_eco.tcl` repeat the ECO rounds' routing steps (the wire and trunk clean-up, the antenna
passes), since a shared procedure would change the inputs of every earlier stage; the flow's
`report_clock_tree` counts antenna diodes on clock nets as sinks; the logic packs into a block
between the SRAM columns; the LEF obstructions stop 70 um inside the die edge, where the seal ring
and fill lie.

## Tools

The project needs the tools installed on the design machine: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from
`signoff run signoff/sfrx_chip.toml` signs the chip off, and one from
`signoff run signoff/sfrx_chip_c10.toml` the ten-channel derivative. Release 1.4.1 will be judged by
`signoff/sfrx_chip_eco1.toml` and `signoff/sfrx_chip_c10_eco1.toml`.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff` on the lock, design, bench, mutants and coverage checks, the flow through global
placement with its constraint, macro and supply checks, `signoff --early` on the placed database,
the `core_clk` duty-cycle check on the placed database and its self-test, the floorplan and scan
check, the self-tests of the flow-gap and clock-rule checks, the SRAM enable check of design review
R4, the self-test of the LEF abstract check, and the lock, design, bench, mutant and coverage checks
and the SRAM enable check of the ten-channel derivative (about 13 minutes in all). Other targets:

| Target | Result |
|---|---|
| `make synth` .. `make place` | flow stages, checkpoints in `build/chip/` |
| `make cts`, `make groute`, `make route`, `make eco`, `make arm`, `make slew`, `make gds` | clock tree, global and detailed routing, three ECO rounds and a sizing round, legs for a `core_clk` arm that routing left late with the arm moved into the logic (a copy where none is late), a buffer at the driver of each net over its slew limit (a copy where none is), GDS with seal ring and fill |
| `make CHANNELS=10 ...` | any target for the ten-channel derivative: its design description `design_c10.json`, configuration `signoff/sfrx_chip_c10.toml`, build folder `build/chip_c10`, hand-off views `handoff/c10/` |
| `make handoff` | the hand-off views in `build/handoff/` from the final database, with the check of the LEF abstract's pins against its obstructions; `make handoff-commit` copies the small text views into `handoff/` |
| `make signoff` | every stage from a clean checkout, the IR feed points (`power-sources`), the hand-off views, `signoff run`, the own checks, the path-group, scan-net and spare reports and the SRAM enable check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make ECO=eco1 ...` | release 1.4.1's ECO on a count's base, to be run at commit `49c47e2`, whose bases are release 1.4's (see Release 1.4.1 below): the base is brought up to date in its own folder, then the ECO's stages run in `build/chip_eco1` (`build/chip_c10_eco1` with `CHANNELS=10`), with `design_eco1.json`, `signoff/sfrx_chip_eco1.toml` and hand-off views `handoff/eco1/` |
| `make eco-rtl`, `make eco-tb`, `make eco-unit-bench`, `make eco-unit-bench-base`, `make compare-layers` | release 1.4.1's patched copies of `rtl/` and `tb/`, its register file unit bench on the patched and the base RTL, and the comparison of an ECO's GDS with its base's outside Metal1 to Metal5 and Via1 to Via4 (`make compare-layers-selftest` plants changes); outside `make signoff` and CI, run at commit `49c47e2` |
| `make duty-term` | the uncertainty that timing gives the host outputs and the paths between the edges of `core_clk`, against the 45% to 55% duty cycle, in modes func and bist; `make duty-term-selftest` strips the term from a copy of the constraints |
| `make spare-cells` | each spare cluster's place and mix, free and used, with the totals per function |
| `make own-checks` | current density (grid and pad straps), clock trunks (pads' nets, and followed through their buffers: `clock-trunk-tree`), clock tree (kit's magic-derived rules: `clock-tree`; sign-off's extraction: `clock-tree-signoff`), scan shift, four-state reset, signal layers, keep-out in the GDS, floorplan |
| `make own-selftests` | each own check on a planted fault, which it must report |
| `make path-groups`, `make scan-nets` | worst path of each path group on sign-off's timing inputs; scan-in and scan-out wire of each chain |
| `make flow-gap` | the flow's last figures against sign-off's in every mode and corner, and its worst path point by point |
| `make clock-rule-vias`, `make clock-rule-tracks` | cut count of every via on the clock-rule nets and their wire length by layer at the rule's width and in pin tapers; the tracks those nets take around the tap and in the pin channels |
| `make fault-checks` | the bench at ten channels on each fault of `tests/faults/` (outside CI, about two and a half minutes) |
| `make sram-enable-check` | the bound SRAM enable assertions in the bench runs `bist` and `hazards` |
| `make sram-surroundings` | routed wire over, beside and above each SRAM off the columns (the derivative's tenth SRAM) |
| `make two-wire-extraction` | wire pairs at the minimum and the clock rules' spacings on Metal2 to Metal5, extracted with both OpenRCX rule sets and with magic (`runs/two_wires.txt`) |
| `scripts/compare_rcx_rules.py` | same-layer coupling per um of sign-off's extraction rules and of the kit's magic-derived rules, beside the kit's magic deck (`runs/rcx_rules.txt`) |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

`build/` is a link to a cache folder on the design machine and is not committed. Stages rebuild when
the content of their inputs changes.
