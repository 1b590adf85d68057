# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one
2.0 Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and
two K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and drains
them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband words. The
core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one flat level,
`sfrx_chip`, with 88 pads on a 3,006 um die. A ten-channel derivative, `sfrx_chip_c10`, with ten
SRAMs on a 3,254 um die, is built and judged beside it as a configuration of its own.

![Routed layout, run R32](runs/r32/layout.png)

![Routed layout of the ten-channel derivative, run R31](runs/r31/layout.png)

The pictures are drawn by `scripts/layout_picture.py` from the final DEFs of runs R32 (eight
channels) and R31 (ten channels), without fill cells: standard cells coloured by unit (clock-tree
and repair cells in grey, spare cells black, each spare cluster framed), the SRAMs outlined, the
top-metal straps faint and the keep-out hatched at the northeast. `runs/r30/density.png` and
`runs/r31/density.png` (by `scripts/density_picture.py`) show the standard-cell area per 20 um bin;
`runs/r32/density.png` shows R32's.

## At this commit: `host_stop` held through the reset

With `host_stop` held high through the release of `rst_n`, as the integration notes' reset
sequence (section 6) asks, release 1.5 transferred the FCT_REQ of channel 0 at the first launch
edge after every `rst_n` pulse, because the stop synchronizer was cleared to "not stopped". The
synchronizer now carries the inverted pin, so its reset state reads as stopped (`badca4f`). The
`host_stop` run of the testbench now starts under `host_stop`, with seven `rst_n` releases at six
phases of the core cycle, and allows no transfer for 2 us after each, then wants exactly the 16
FCT_REQ words of every channel once `host_stop` falls. It fails on release 1.5's RTL at both
counts and passes on this one; sign-off's fault `stop_reset_clear` restores the old synchronizer
and must make it fail.

The mend changes the RTL, so both configurations are being laid out again from fresh clones with
empty build folders on eight threads: run R33 at eight channels and run R34 at ten. R33's first
sign-off run failed the electrical check at the slow corner: the router took the core-side net of
the `lane_data[7]` pad 2,134 um round the west pin channel, and the pad's output saw a 1.224 ns
slew against 1.2 ns. A new flow stage, `flow/slew_eco.tcl` (`make slew`, after the arm stage),
buffers each net over its slew limit at its driver and routes it afresh; on R33's arm database it
gave that net 0.256 ns. R33 is being rebuilt through it, and R34's sign-off run is under way. Until
they are judged, the figures and verdicts below are those of release 1.5's layouts R30 and R31 and
of run R32, which this commit no longer builds, and the committed hand-off views are R33's before
the slew stage and R34's.

## Run R32: the eight-channel clock tree mended

The eight-channel layout of release 1.5 (run R30) misses the requirements' `core_clk` skew limit on
the kit's magic-derived rules, because the east arm of the tree was routed round the east column's
outer edge to the column's north half (Release 1.5 below). Commit `18a6bc8` adds a flow stage after
the sizing round, `flow/clock_arm.tcl` (`make arm`): an arm whose branches come later than the
registers' median by more than the first ECO round's tolerance and one buffer step, on sign-off's
extraction of the sizing round, gets a leg buffer for each column half at its place, at the height
of that half's branch heads, loses its antenna diodes and moves 146.4 um towards the tap, past the
corridor that the SRAMs' signal nets take; the clock-rule nets are then routed afresh and the
rounds' antenna passes follow. Where no arm is late the stage copies the database unchanged.

* Eight channels, run R32: R30's layout through the new stage, built in a fresh clone with the files
  of `18a6bc8` whose build folder was a copy of R30's (the content stamps of the earlier stages matched, so they
  did not run again). The east arm's wire is now 1,307 um against 2,880, and the `core_clk` skew
  at the slow corner is 0.213 ns on sign-off's extraction (insertion 2.071 to 2.284 ns, within the
  specification's 0.3 and 2.5 ns targets) and 0.351 ns on the magic-derived rules (insertion 2.411
  to 2.762 ns), against R30's 0.497 and 0.805 ns. R32's hand-off views are the committed ones
  (`7a7d76d`). Its verdicts:

      R32, eight channels, make signoff --record:  SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
      R32, eight channels, signoff run --release:  SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

* Ten channels: no arm of R31 is late (its stage report `arm_chains.rpt` is in `runs/r31/`). R31's
  build, brought to `18a6bc8` and rebuilt through the stage, gave a GDS equal to R31's byte for byte
  (MD5 `7573f808b7833376c28dcbf7a63723dd`), so R31 and its verdicts stand for the ten-channel
  derivative at this commit.

As in release 1.5, every check of the sign-off command passes but the routing top-layer count, a
fault of the command (`tool:` rows in `signoff/pending`), so R32 is not signed off. Its release run
ran at `7a7d76d` in a second clone on a copy of R32's build, side by side with the recording run,
and so compared R32's figures with R30's rows of `runs/signoff.csv`, within 2% of each; the
recording run then wrote R32's rows. Every own check passes on R32 (`runs/r32/own_checks.txt`): the
clock tree on both extractions in every mode and corner, the clock-rule vias and tracks, the clock
trunks, the grid and pad-strap currents in both windows, scan shift, four-state reset, floorplan,
signal layers, keep-out, duty term and flow gap (no gap over 0.1 ns). They were run as make targets
on the recorded build beside and after the recording run, whose own-check phase was stopped. The
run record is `runs/r32_clock_arm.rst`.

The figures of R32 against R30 are given in the following table; every figure that it does not
name is the same as R30's in the table of targets below or was not read for R32.

| Figure | R30 | R32 |
|---|---|---|
| Setup, every mode and path group | +0.202 ns (func and bist), shift +17.312 ns | +0.192 ns (func and bist), shift +17.312 ns |
| Hold, every mode and corner | +0.088 ns (fast) | +0.073 ns (fast) |
| Host outputs with the duty term | setup +3.154, hold +0.284 ns (slow); +4.118, +1.227 ns (fast) | setup +3.118, hold +0.121 ns (slow, `host_data[22]`); +4.137, +1.193 ns (fast) |
| core_clk insertion, sign-off's extraction | 2.060 to 2.557 ns (typical 1.305 to 1.707, fast 0.875 to 1.207) | 2.071 to 2.284 ns (typical 1.317 to 1.465, fast 0.888 to 1.001) |
| core_clk skew, sign-off's extraction | 0.497 ns (typical 0.402, fast 0.332) | 0.213 ns (typical 0.148, fast 0.113) |
| core_clk insertion and skew, magic-derived rules | 2.364 to 3.169 ns, skew 0.805 ns (typical 0.603, fast 0.448) | 2.411 to 2.762 ns, skew 0.351 ns (typical 0.245, fast 0.180) |
| East arm's wire | 2,880 um, 36 antenna diodes | 1,307 um to two legs, no diode |
| Tap net, followed through the buffers | 15.2% of the allowed current (Via2, 2 cuts) | 52.7% (the tap buffer's single Via1 cut, 0.632 pF beyond it) |
| Clock-rule vias and tapers | 0 single cuts on 172 rule nets | 0 single cuts on 174 rule nets, no taper over 3 um |
| Static IR drop, sustained and BIST windows | 0.31%, 0.41% | 0.31%, 0.41% |
| Grid current, pad straps (BIST) | Metal1 31.6%; TopMetal2 10.0%, TopVia2 6.4% | Metal1 31.6%; TopMetal2 10.0%, TopVia2 6.4% |
| Cells placed, cell area | 35,312, 646,104 um2 | 35,279, 646,004 um2 |
| Own checks | all pass but `clock-tree` | all pass |

## Release 1.5

Release 1.5 is commit `74c610e` (release notes in `doc/release.rst`, run record in
`runs/r30_r31_release15.rst`); the commits after it change documents and run records only. It mends
three faults of release 1.4 and lays both configurations out again with them:

* A waiting broadcast went behind a ready data frame at a frame boundary when a broadcast's last word
  was still in the drain's pipeline. The drain now holds the frame start while a second broadcast
  waits (interface specification sections 5.4 and 10).
* `rst_n` released inside an SPI frame could apply the access to another address, because the SPI
  side of the handshake left reset asynchronously to `spi_sclk`. It now leaves reset through its own
  synchronizer on `spi_sclk`, and the crossing waiver that assumed otherwise is gone.
* The host outputs were timed at an exact 50% `core_clk` duty cycle. The constraints now add 5% of
  the period (0.472 ns) to the paths between the edges of `core_clk` and to the host outputs, at
  setup and hold, and the flow sizes the `host_clk` divider and its test-mode multiplexer up after
  the tree (`flow/host_hold.tcl`) to meet the hold.

Both layouts were built from fresh clones with empty build folders on eight threads, side by side
(runs R30 and R31), and judged by sign-off as follows:

    R30, eight channels, make signoff --record:  SIGNOFF OPEN sfrx_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, levels, record
    R30, eight channels, signoff run --release:  SIGNOFF FAIL sfrx_chip (not signed off): 30 passed; failed: routing, rebuilt; not applicable: frozen, levels
    R31, ten channels, make signoff --record:    SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
    R31, ten channels, signoff run --release:    SIGNOFF FAIL sfrx_chip_c10 (not signed off): 31 passed; failed: routing; not applicable: frozen, levels
    R30, eight channels, signoff run --release, again at 0e4f87e:  SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Neither configuration is **signed off**. At both counts every check of the sign-off command passes
but one: it counts the 68 signal bond pads on TopMetal2 as nets above Metal5, a fault of the command
(`tool:` rows in `signoff/pending`), for which the own check `signal-layers` stands in. The release
bars allow no open item, so that item fails there. R30's release run also failed the hand-off check:
the clone still held the views of `a520692`, whose first line named release 1.4's run, while its
build folder held them with R30's name (`386d1bc`, the header line only); `signoff run --only
rebuilt` after pulling `386d1bc` passes 13 of 13, and R30's release run was run again on the same
build at `0e4f87e` (last line above). R30's recording run found no lock copy beside the clone, so
its lock check was not applicable; the release runs' and R31's lock checks pass. R31's release run
ran at `db5c687` on the recording run's build, after its rows were written.

Of the own checks at eight channels, `make clock-tree` fails: the `core_clk` skew on the kit's
magic-derived rules is 0.805 ns at the slow corner, over the requirements' 0.6 ns (0.497 ns on
sign-off's extraction). Every other own check passes at eight channels, and every own check passes
at ten (`runs/r31/own_checks.txt`). The late sinks at eight channels are SRAMs 6 and 7 and the
registers of their pin channel, all below the east arm of the `core_clk` tree. That arm's wide-rule
wire runs 2,880 um for pins whose box has a half-perimeter of 1,417 um: its route to the north half
of the east column runs south, along the southern pin channel and up the column's outer edge, and
reaches the branch heads there through 2,235 ohm on the magic-derived rules (the west arm's
farthest head: 1,145 ohm), with a 1.04 ns slew. The first ECO round's antenna passes also hung 36
diodes on it. The corridor along the column's inner edge beside SRAM 6 carries the signal nets of
SRAMs 6 and 7 (86 Metal4 wires cross it at a height of 1,550 um); that the router avoids it for this
reason is read from the routed wires, not shown from the router's costs. Six repairs were tried on
R30's sizing-round database, each routing the clock-rule nets afresh as the ECO rounds do (run
record, section 5). Leg buffers at the centre of each half's branch heads, delay buffers taken out
of the late branches' chains, the narrower clock rule on the arm, and the arm buffer moved 146 um
into the logic each routed the arm round the column's outer edge again (2,876 to 3,121 um), with a
skew of 0.853 to 1.091 ns on the magic-derived rules. The sixth, a leg buffer for each half at the
arm's place and the arm moved 146 um into the logic, routed the arm in 1,307 um and gave 0.351 ns,
with setup +0.192 ns, hold +0.073 ns and host output hold +0.121 ns on sign-off's extraction. It is
not in R30's layout; run R32 (above) is R30's layout with it as a flow stage.

Release 1.4.1, the error counters that stop at 0xFFFF as a metal-only ECO on the spares of release
1.4 (interface specification 7.3, finding H16; specification section 3.8), is **not released**. Its
ECO was built on release 1.4's bases, which release 1.5 replaces. Its patches, benches, flow stages,
layer comparison and sign-off configurations stay in the tree, outside `make signoff` and CI, and
run at commit `49c47e2` on release 1.4's bases. Its two eight-channel trials (run R29) are described
in the release notes of that commit: the second routes clean but misses setup to the counters by
2.857 ns.

## Targets and results

Every figure is from release 1.5's runs R30 (eight channels) and R31 (ten channels) unless the row
names a bench run; R32's figures, where they differ from R30's, are in the table of the section on
run R32 above. Timing and clock figures are at the slow corner unless named. The current-density
figures are shares of the allowed current (70% of the 60%-derated LEF DC limit).

| Target | Limit | R30, eight channels | R31, ten channels | State |
|---|---|---|---|---|
| Setup, every mode and path group | slack >= 0 | +0.202 ns (func and bist), shift +17.312 ns | +0.209 ns (func and bist), shift +16.202 ns | met |
| Hold, every mode and corner | >= 0 | +0.088 ns (fast) | +0.016 ns (slow, `host_data[22]`), +0.054 ns (fast) | met |
| Host outputs with the 45% to 55% duty term | slack >= 0 | setup +3.154, hold +0.284 ns (slow); +4.118, +1.227 ns (fast) | setup +3.081, hold +0.016 ns (slow); +4.220, +1.140 ns (fast) | met |
| Slew, capacitance, fanout | Liberty and SDC | none over | none over | met |
| core_clk insertion delay | specification 2.5 ns; requirements 3.5 ns | 2.060 to 2.557 ns on sign-off's extraction (typical 1.305 to 1.707, fast 0.875 to 1.207); 2.364 to 3.169 ns on the magic-derived rules | 2.381 to 2.669 ns on sign-off's extraction (typical 1.530 to 1.696, fast 1.044 to 1.156); 2.816 to 3.333 ns on the magic-derived rules | limit met; target missed at the slow corner at both counts |
| core_clk skew | specification 0.3 ns; requirements 0.6 ns | 0.497 ns on sign-off's extraction (typical 0.402, fast 0.332); 0.805 ns on the magic-derived rules (typical 0.603, fast 0.448) | 0.288 ns on sign-off's extraction (typical 0.166, fast 0.112); 0.516 ns on the magic-derived rules (typical 0.341, fast 0.202) | **limit missed on the magic-derived rules at eight channels**; target missed on sign-off's extraction at eight channels |
| Flow's timing against sign-off's | within 0.1 ns | equal in every mode at the slow and fast corners (`make flow-gap`) | equal in every mode at the slow and fast corners | met |
| Clock-rule vias and tapers | two cuts from Via2 to Via4; tapers on Metal3 to Metal5 at most 3 um | 0 single cuts on 172 rule nets, longest taper 2.2 um | 0 single cuts on 181 rule nets, no taper over 3 um | met |
| Clock trunk and tap currents, followed through the buffers | < 100% | tap net 15.2% (Via2, 2 cuts); `lane_clk` 23.1% (Metal4 of its first tree net) | `core_clk` 8.1% (Via2, 2 cuts, first trunk net); `lane_clk` 17.4% (Metal3 of its pad net) | met |
| Global-route overflow, router markers, opens | 0 | 0, 0, none | 0, 0, none | met |
| DRC (kit decks, density included), LVS, antennas | clean | clean | clean | met |
| Signal routing layers | Metal1 to Metal5 | Metal5 (own check `signal-layers`); sign-off counts the bond pads | Metal5 (own check `signal-layers`); sign-off counts the bond pads | own check met; sign-off `tool:` |
| Keep-out, nothing below TopMetal2 | empty | 0 shapes (`keepout-gds`) | 0 shapes | met |
| Link throughput, bench `workload` | >= 49.5 Mwords/s | 50.0 | 50.0 | met |
| Retry latency, bench `retry` | <= 20 core cycles | 13.6 | 13.53 | met |
| Bench time, twelve runs on the RTL | < 40 s | 40.1 s, with R31's sign-off run beside it; 41 s in the second release run | 41.2 s, with R30's release run beside it; 44 s in the release run | over at both counts under load, which sign-off notes |
| Memory BIST on the final netlist | passes | passes | passes, ten SRAMs | met |
| Scan shift, four-state reset | every chain; controls known | 8 chains; 6 of 6 known | 8 chains; 6 of 6 known | met |
| Static IR drop, sustained and BIST windows | <= 1.6% | 0.31%, 0.41% | 0.34%, 0.46% | met |
| Grid current density | < 100% | Metal1 31.6% (BIST) | Metal1 41.9% (BIST) | met |
| Pad straps and their vias | < 100% | TopMetal2 10.0%, TopVia2 6.4% (BIST) | TopMetal2 11.3%, TopVia2 7.3% (BIST) | met |
| Die area | <= 9,060,100 / 10,627,600 um2 | 9,036,036 um2 | 10,588,516 um2 | met |
| Cells | about 31,000 / 35,000 | 27,102 at synthesis, 35,312 placed (925 spares and ties) | 30,819 at synthesis, 40,885 placed (1,125 spares and ties) | met |
| Spare cells | 1 to 3% of the logic cells | 666 (2.9%) in 37 clusters, all free | 810 (3.1%) and 315 tie cells in 45 clusters, all free | met at eight channels; 0.1 point over at ten |
| Mutants; coverage | 26/30 and 14/20; 90% | 27/30 and 19/20; 100% and 99.3% | 27/30 and 19/20; 100% and 99.3% | met |
| Hand-off views rebuilt equal | equal | 13 of 13 | 13 of 13 | met |

The worst setup and hold path of each path group, timed by `scripts/path_groups.tcl` with
sign-off's own libraries, database, extraction and SDC, are in `runs/r30/path_groups.txt` and
`runs/r31/path_groups.txt`. The figures of release 1.4 (R27, R28) against these are in the
release notes.

## Closed and open

Closed after release 1.5, in run R32: the eight-channel `core_clk` tree, whose east arm now runs in
the logic to two legs (flow stage `flow/clock_arm.tcl`): skew 0.213 ns on sign-off's extraction and
0.351 ns on the magic-derived rules at the slow corner, insertion within 2.5 ns on sign-off's.

Closed in release 1.5:

* Broadcast order at a frame boundary: every waiting broadcast goes ahead of a ready data frame.
  The scheduler run's case of four broadcasts under `host_stop` fails on release 1.4's RTL and
  passes on this one; the model checks the order in every run; sign-off's fault
  `bcast_behind_frame` takes the mend out and must make the scheduler run fail.
* `rst_n` released inside an SPI frame: the SPI side leaves reset through its own synchronizer on
  `spi_sclk`, and sign-off's crossing check covers it without a waiver (it fails on release 1.4's
  RTL). The reset_steps run releases `rst_n` at edges 15, 16 and 17 of a write and a read; those
  cases pass on both RTLs, since a zero-delay simulation cannot show the fault.
* Host output timing at the documented duty cycle: the constraints carry the 45% to 55% term at
  setup and hold, `make duty-term` reads it back (in CI, with a self-test), and both layouts meet
  it (table above).

Closed in release 1.4: spare cells in both bases (H15), the clock-rule widths (H17) and one repair
script (H18). Closed in release 1.3: one timing view for flow and sign-off, the clock rules, the
ten-channel tree within its limits, the tap net's current and the far end's bound. Closed in
release 1.2: the ten-channel derivative. Closed in release 1.1: the `core_clk` structure drawn from
the floorplan and scan chains ordered from their pins. Closed in releases 1.0 and 1.0.1: setup with
the ECO rounds, the hand-off views and their checks, the memory BIST on the final netlist. The
release notes at each release's commit say more.

Open:

* Release 1.5's eight-channel layout (R30) keeps its tree miss (0.805 ns on the magic-derived rules);
  the committed views are R32's, which meet the limits, and no release has been cut from R32.
* R32's host output hold at the slow corner with the duty-cycle term is 0.121 ns (R30: 0.284 ns),
  since the registers of the northern pin channel are now clocked earlier; the tap net's worst
  segment is the tap buffer's single Via1 cut at 52.7% of the allowed current.
* The ten-channel tree's insertion delay on sign-off's extraction at the slow corner against the
  specification's 2.5 ns target (2.381 to 2.669 ns; the requirements' 3.5 ns limit holds).
* The ten-channel hold margin of the host outputs at the slow corner with the duty-cycle term is
  16 ps (`host_data[22]`), met but thin.
* Release 1.4.1 (error counters that stop at 0xFFFF as a metal-only ECO): not released; its ECO
  runs at `49c47e2` on release 1.4's bases, and its second trial missed setup to the counters by
  2.857 ns.
* Routing top layer (all configurations): sign-off counts each signal port's bond pad on
  TopMetal2 as a net above Metal5 (tried again in R30, R31 and R32 with signoff 1.6d). The rows in
  `signoff/pending` start with `tool:`, and the own check `signal-layers` stands in.
* The specification's clock targets on the magic-derived rules, which bound the tree from above
  and are held to the limits only (section 5.4).
* Scan chain ends of chains 5, 6 and 7, which stay long because no flop of their clocks stands
  nearer to their pads.
* The six-channel outline is placed only (run R13) and has no design description.

Noticed and left alone: the testbench's order check bounds when a
broadcast counts as waiting by a reading of the specification (testbench document, section 6); the
global-route repair puts buffers between the `host_clk` divider and its multiplexer; the ID
register is the same in releases 1.4 and 1.5, so software cannot tell them apart; the spare
clusters pack their 25 cells into three rows, so the densest 20 um bins reach 100%; both OpenRCX
rule sets charge a 0.40 um wire the resistance of a 0.20 um wire, so both extractions read the wide
clock nets high; branch nets to which balancing moved a sink, and nets under 60 um, keep the
default rule (GRT-0229); `flow/clock_arm.tcl` repeats the ECO rounds' routing steps (the wire and
trunk clean-up, the antenna passes), since a shared procedure would change the inputs of every
earlier stage; the flow's `report_clock_tree` counts antenna diodes on clock nets as
sinks; the logic packs into a block between the SRAM columns; the LEF obstructions stop 70 um
inside the die edge, where the seal ring and fill lie.

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review
findings in `doc/design_review.rst`, notes for chip integration in `doc/integration.rst` and the
release notes in `doc/release.rst`.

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
placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the
`core_clk` duty-cycle check on the placed database and its self-test, the floorplan and scan check,
the self-tests of the flow-gap and clock-rule checks, the SRAM enable check of design review R4, the
self-test of the LEF abstract check, and the lock, design, bench, mutant and coverage checks and the
SRAM enable check of the ten-channel derivative (about 13 minutes in all). Other targets:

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
