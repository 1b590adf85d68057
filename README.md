# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one 2.0
Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and two
K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and
drains them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband
words. The core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one
flat level, `sfrx_chip`, with 88 pads on a 3,006 um die. A ten-channel derivative, `sfrx_chip_c10`,
with ten SRAMs on a 3,254 um die, is built and judged beside it as a configuration of its own.


![Routed layout, run R35](runs/r35/layout.png)

![Routed layout of the ten-channel derivative, run R36](runs/r36/layout.png)

The pictures are drawn by `scripts/layout_picture.py` from the final DEFs of runs R35 (eight
channels) and R36 (ten channels), without fill cells: standard cells coloured by unit (clock-tree
and repair cells in grey, spare cells black, each spare cluster framed), the SRAMs outlined, the
top-metal straps faint and the keep-out hatched at the northeast. `runs/r35/density.png` and
`runs/r36/density.png` (by `scripts/density_picture.py`) show the standard-cell area per 20 um bin.

## Layouts of this commit

The layouts that this commit builds are runs R35 (eight channels) and R36 (ten channels). They lay
both configurations out again after the mend of the pad straps (Closed and open, below), from empty
build folders, side by side, every stage on eight threads, with the flow inputs of `93f2bd6`; the
commits after it change no stage's inputs. The power grid now draws no TopVia2 array over a VDD
pad's own cuts. The figures that sign-off records (`runs/signoff.csv`) are those of R33 and R34, and
the hand-off views differ from theirs in the supply reports alone (static drop 0.31% and 0.40% at
eight channels, against 0.32% and 0.41%). The arm stage found no late arm at either count, and the
slew stage buffered the same nets as in R33 and R34. The run record is `runs/r35_r36_pad_vias.rst`.
Every figure below comes from these runs; the recording runs ran at `2a3f174` (R35) and `785609a`
(R36), the commits of their hand-off views, and R36's first recording run was killed for want of
memory and made again. The verdicts:

    R35, eight channels, signoff run --record:   SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
    R35, eight channels, signoff run --release:  SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
    R36, ten channels, signoff run --record:     SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record

Neither configuration is **signed off**. In the recording runs every check of the sign-off command
passes but the routing top-layer count, which counts the 68 signal bond pads on TopMetal2 as nets
above Metal5, a fault of the command (`tool:` rows in `signoff/pending`), for which the own check
`signal-layers` stands in. The release bars allow no open item, so that item fails there.
The release run of R35 ran after its rows were written, and its record check passed. R36 has no
release run: its first recording run was stopped by the machine's memory running out while other
runs shared it, and the second ended too late in the session for one. Sign-off's drc reads the kit's
pads and SRAMs as black boxes and passed R33 and R34 with TopVia2 arrays over the VDD pads' own
cuts, so `signoff/pending` also holds a `tool:` row under drc, and the own checks `macro-cuts` (the
kit's main and maximal decks on windows around the pads and SRAMs) and `check-pad-vias` stand in;
the drc check passes and notes that row. Every other own check passes at both counts
(`runs/r35/own_checks.txt`, `runs/r36/own_checks.txt`), run as make targets beside and after the
recording runs, and the SRAM enable check passes on both runs' bench models; `macro-cuts` passes its
main deck and has no verdict on its maximal deck (Open, below).

Release 1.5 is commit `74c610e` (release notes in `doc/release.rst`), with layouts R30 and R31; run
R32 (`7a7d76d`) added the arm stage to R30's layout. This commit is not a release, and its layouts
replace those of release 1.5, R32, R33 and R34 for integration. Release 1.4.1, the error counters
that stop at 0xFFFF as a metal-only ECO on release 1.4's spares, is **not released**; its patches,
benches, flow stages and sign-off configurations stay in the tree, outside `make signoff` and CI,
and run at commit `49c47e2` on release 1.4's bases.

## Targets and results

Every figure is from runs R35 (eight channels) and R36 (ten channels) unless the row names a bench
run. Timing and clock figures are at the slow corner unless named. The current-density figures are
shares of the allowed current (70% of the 60%-derated LEF DC limit).

| Target | Limit | R35, eight channels | R36, ten channels | State |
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
| DRC (kit decks, density included), LVS, antennas | clean | clean; the pads and SRAMs read as black boxes | clean; the same | met |
| Kit decks (main and maximal) on windows around the pads and SRAMs | no marker | main deck 0 (own check `macro-cuts`); maximal deck: no verdict at this commit (run record, section 4); no supply array over a pad's cuts (`check-pad-vias`) | main deck 0; maximal deck: no verdict at this commit; `check-pad-vias` passes | main deck and pad vias met; maximal deck open |
| Signal routing layers | Metal1 to Metal5 | Metal5 (own check `signal-layers`); sign-off counts the bond pads | Metal5 (own check `signal-layers`); sign-off counts the bond pads | own check met; sign-off `tool:` |
| Keep-out, nothing below TopMetal2 | empty | 0 shapes (`keepout-gds`) | 0 shapes | met |
| Link throughput, bench `workload` | >= 49.5 Mwords/s | 50.0 | 50.0 | met |
| Retry latency, bench `retry` | <= 20 core cycles | 13.6 | 13.61 | met |
| Bench time, twelve runs on the RTL | < 40 s | 36.6 s of simulation by sign-off's measure, with other runs beside it | 47.8 s of simulation by sign-off's measure, with three other runs beside it; sign-off noted it | met at eight channels; over 40 s at ten under load |
| Memory BIST on the final netlist | passes | passes | passes, ten SRAMs | met |
| Scan shift, four-state reset | every chain; controls known | 8 chains; 6 of 6 known | 8 chains; 6 of 6 known | met |
| Static IR drop, sustained and BIST windows | <= 1.6% | 0.31%, 0.40% | 0.39%, 0.48% | met |
| Grid current density | < 100% | Metal1 35.6% (sustained) | Metal1 38.2% (sustained) | met |
| Pad straps and their vias | < 100% | TopMetal2 10.0%, TopVia2 6.4% (BIST) | TopMetal2 11.2%, TopVia2 7.2% (BIST) | met |
| Die area | <= 9,060,100 / 10,627,600 um2 | 9,036,036 um2 | 10,588,516 um2 | met |
| Cells | about 31,000 / 35,000 | 27,063 at synthesis, 35,139 placed (900 spares and ties) | 30,857 at synthesis, 40,963 placed (1,075 spares and ties) | met |
| Spare cells | 1 to 3% of the logic cells | 648 (2.8%) and 252 tie cells in 36 clusters, all free | 774 (3.0%) and 301 tie cells in 43 clusters, all free | met |
| Mutants; coverage | 26/30 and 14/20; 90% | 27/30 and 19/20; 100% and 99.3% | 27/30 and 19/20; 100% and 99.3% | met |
| Hand-off views rebuilt equal | equal | 13 of 13 | 13 of 13 | met |

The worst setup and hold path of each path group, timed by `scripts/path_groups.tcl` with
sign-off's own libraries, database, extraction and SDC, are in `runs/r35/path_groups.txt` and
`runs/r36/path_groups.txt`. The figures of R33 and R34, which R35 and R36 replace, are in their run
record (`runs/r33_r34_stop_mend.rst`).

## Closed and open

Closed at this commit: the pad straps' TopVia2 arrays over the VDD pads' own cuts, which broke the
kit's TV2.a and TV2.b at the five VDD pads of R33 and R34 while sign-off's drc, reading the pads as
black boxes, passed them. A strap on TopMetal2 that ends on a VDD pad's own plate now has no array
there (`flow/pdn.tcl`; specification, section 4.3). The own checks `check-pad-vias`
(in CI on the power grid, and on the final database) and `macro-cuts` (the kit's main and maximal
decks on windows around the pads and SRAMs of the final GDS) fail on the previous grid and on their
planted cases. On R35 and R36 `check-pad-vias` passes and the main deck finds nothing; the maximal
deck has no verdict at this commit (Open, below). Also closed: a boundary queue whose read index the
clear at the end of a memory BIST sets to all ones passed every bench run. The bench's `bist` run
now queues three frames per channel and a broadcast behind `host_stop` after the march and wants
them whole and in order after the release (testbench document, section 3.6); sign-off's fault
`queue_read_reset_ones` plants the fault, which fails that run, and CI now runs sign-off's faults
check.

Closed in the runs before: `host_stop` held high through the release of `rst_n` keeps every word
back (runs R33 and R34, whose figures R35 and R36 repeat).

Closed in earlier runs and releases: the eight-channel `core_clk` arm (flow stage
`flow/clock_arm.tcl`, run R32), and in release 1.5 the broadcast order at a frame boundary, `rst_n`
released inside an SPI frame and the host output timing at the documented duty cycle. Release 1.4
closed the spare cells (H15), the clock-rule widths (H17) and one repair script (H18). The release
notes at each release's commit say more.

Open:

* Routing top layer (both configurations): sign-off counts each signal port's bond pad on TopMetal2
  as a net above Metal5 (tried again in R35 and R36 with signoff 1.6d). The rows in
  `signoff/pending` start with `tool:`, and the own check `signal-layers` stands in.
* DRC inside the kit's cells (both configurations): sign-off's drc reads the pads and SRAMs as black
  boxes and cannot judge the layout's shapes against their inside. The `tool:` rows under drc in
  `signoff/pending` stand open, with `macro-cuts` and `check-pad-vias` standing in; `macro-cuts`
  leaves out markers within 2 um of a window's edge and markers that the kit's cells make alone
  (run record, section 6).
* `macro-cuts`, maximal deck: on R35 it found 12 Pad.kR markers on a bond pad's own TopVia2 cuts,
  and on R36 24, which the cut of the kit's cells did not show because it lacked the seal ring.
  With the seal ring added to that cut, its maximal deck had not ended at this commit at either
  count, so the check has no verdict on the maximal deck.
* R36 has no run under the release bars (above).
* The `core_clk` trees of R35 and R36, as those of R33 and R34, keep their limits with little to spare on the magic-derived
  rules at the slow corner: skew 0.568 ns at eight channels and 0.592 ns at ten against 0.6 ns, and
  at ten an insertion of 3.407 ns against 3.5 ns. At eight channels no arm was late by the arm
  stage's rule (the east column's north branch came 0.209 ns after the median, 11 ps inside the
  rule), so the stage copied the database. The specification's targets on sign-off's extraction: at ten channels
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
and fill lie. Noticed at this commit and left alone: release 1.4.1's testbench patch
(`eco/tb.patch`) no longer applies to the testbench document, whose run table it edits (its
`host_stop` row failed to apply before, and the `bist` row now fails too); release 1.4.1's sign-off
configurations do not list the fault `queue_read_reset_ones`; the bench's model checks FCT_REQ words
against committed frames, not delivered ones, so the queue fault's early token returns pass until
the missing words are counted; the testbench document's section 4.2 gives the power windows as
26,070 to 56,070 ns and 31,250 to 61,250 ns, and sign-off measures 26,120 to 56,120 ns at eight
channels; the kit's cells alone give Pad.fR, Pad.d1R and Pad.kR markers where the bond pads meet
their I/O cells, and M2.c1 markers inside the SRAM under the maximal deck.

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

It runs `signoff` on the lock, design, bench, mutants, coverage and faults checks, the flow through
global placement with its constraint, macro and supply checks and the pad via check on the power
grid, `signoff --early` on the placed database, the `core_clk` duty-cycle check on the placed
database and its self-test, the self-tests of the floorplan and scan check and of the pad via check,
the self-tests of the flow-gap and clock-rule checks, the SRAM enable check of design review R4, the
self-test of the LEF abstract check, and the lock, design, bench, mutant, coverage and faults checks
and the SRAM enable check of the ten-channel derivative (about 17 minutes). Other targets:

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
| `make own-checks` | current density (grid and pad straps), clock trunks (pads' nets, and followed through their buffers: `clock-trunk-tree`), clock tree (kit's magic-derived rules: `clock-tree`; sign-off's extraction: `clock-tree-signoff`), scan shift, four-state reset, signal layers, keep-out in the GDS, the kit's main and maximal decks on windows around the pads and SRAMs (`macro-cuts`, about an hour), supply vias over a pad's own cuts (`check-pad-vias`), floorplan |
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
