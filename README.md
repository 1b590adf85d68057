# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one
2.0 Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and
two K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and drains
them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband words. The
core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one flat level,
`sfrx_chip`, with 88 pads.

![Routed layout, run R10](runs/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the routed DEF of run R10, without fill
cells: standard cells coloured by unit (clock-tree and repair cells in grey), the SRAMs outlined,
the top-metal straps faint and the keep-out hatched at the northeast. The logic sits between the
two SRAM columns. `runs/density.png` (by `scripts/density_picture.py`) shows the standard-cell area
per 20 um bin of the same run.

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review
findings in `doc/design_review.rst` and notes for chip integration in `doc/integration.rst`.

## Status

The closing run R12 (`make signoff` from a fresh clone of commit `4bcdc16`) is under way. Until it
is recorded, the figures below are those of runs R10 and R10b (commits `af78605` and `f76c49f`),
which predate the fixes since: each supply pad's own strap to the core ring with IR fed at the
pads, the empty keep-out, the clock-tree balancing, the corner scaling of the flow's extraction
and the BIST enable fix (`rtl/mbist.sv`, found by the SRAM enable check of design review R4).

**RTL freeze** is declared at commit `6a32f3e` (the RTL under `rtl/` has not changed since). Later RTL
changes need a reason from a report, a review or a failing test. At freeze the synthesized netlist
holds 426,406 um2 of standard cells without synthesis buffers and the eight SRAMs 2,113,338 um2.
A square core at 52% starting utilization is 4,884,123 um2, 2,210.0 um on a side, and with the
400 um margin per side the die is 3,010.0 um on a side, 9,060,100 um2. The floorplan keeps the
2,205 um core and 3,006 um die of the specification (section 3.1), which this netlist fills to a
starting utilization of 52.3%, inside the 50% to 54% band.

The chip is placed, clock-tree built, routed and streamed to GDS with seal ring and fill, and
`make signoff` has run every sign-off check in the modes func, shift and bist at the slow, typical
and fast corners from a fresh clone (run R10, commit `af78605`). It is **not signed off**: in R10
every timing, electrical, extraction, LVS, gate-simulation and power check passes. R10b is the
same build with the GDS of commit `f76c49f` (metal fill spacing fixed), judged by a whole
`signoff run --record` and followed by the own checks: DRC is clean there, and the only open item
is the routing top layer, which counts the signal ports' bond pads on TopMetal2 (`signoff/pending`).
Figures come from runs R10 and R10b (commits `af78605` and `f76c49f`, same database) unless a row
names another. The grid and trunk figures are fractions of the specification's derated limit
(42% of the technology LEF's DC limit).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup, slow corner | 9.434 ns, slack >= 0 | +0.252 ns (func and bist); shift +17.6 ns | R10 | met |
| Hold, every mode and corner | >= 0 | +0.095 ns (fast) | R10 | met |
| Host outputs against host_clk | 8.5 / -2.0 ns at the board | setup +0.448 ns, hold +1.13 ns (slow) | R10 | met |
| Scan ports, mode shift | 20 ns strobe, 0.8 ns input | outputs met (lockup latch), inputs' hold met | R10 | met |
| Slew, capacitance, fanout | Liberty and SDC | none over | R10 | met |
| Placed timing within 5% of the period | WNS >= -0.47 ns | +0.081 ns, ideal clocks | R10 | met |
| Clock insertion delay, core_clk | <= 3.5 ns | 2.453 to 3.010 ns over all 4,683 sinks with the SRAM clock pins (slow, own check); sign-off latency 2.117 ns | R10 | met, little margin at slow |
| Clock skew, core_clk | <= 0.6 ns | 0.557 ns (slow; 0.24 to 0.37 ns at fast and typical, own check); sign-off skew 0.297 ns | R10 | met, little margin at slow |
| Global-route overflow | 0 | 0 | R10 | met |
| Detailed-route violations, opens | 0 | 0 router markers, no open net in sign-off | R10 | met |
| DRC (kit decks, density included) | clean | 0 (94 in R10, metal fill spacing) | R10b | met |
| LVS | clean | clean | R10 | met |
| Antennas | clean | clean (sign-off and check_antennas) | R10 | met |
| Signal routing layers | Metal1 to Metal5 | router's top layer Metal5; sign-off counts the 68 bond pads on TopMetal2 | R10 | open, see pending |
| Link throughput of the sustained run | >= 49.5 Mwords/s | 50.0 | bench `workload` | met |
| Retry latency | <= 20 core cycles | 13.6 | bench `retry` | met |
| Memory BIST on the final netlist | passes | passes (sign-off gate simulation) | R10b | met |
| Scan shift through 8 chains | every chain | 8 chains shift on the final netlist (775, 380 and 117 registers) | R10 | met |
| Four-state reset, control outputs | known after reset | all 6 known from reset release, on RTL and on the final netlist | R10 | met |
| Static IR drop at the workload's power | <= 1.6% | 0.61% (114.4 mW, 73.3 mW of it in the pads) | R10 | met |
| Grid current density | < 42% of the LEF DC limit | 42.1% of the derated limit at worst (Metal1 rail, sustained); 40.0% in the BIST window | R10 | met |
| Clock trunk charging current | < 42% of the LEF DC limit | 22.0% of the derated limit at worst (lane_clk, Metal3) | R10 | met |
| Starting utilization | 52% | 52.3% (core 2,205 um, die 3,006 um) | R10 | met |
| Pads | 88 | 88 (86 bond pads; the 2 unconnected monitor pads have none) | R10 | met |
| Instances | about 31,000 | 27,079 at synthesis, 34,469 routed | R10 | met |
| Mutants | 26/30 and 14/20 | 27/30 and 19/20 | R10 | met |
| Coverage | 90% lines and branches | 100% and 99.3% | R10 | met |

## Closed and open

Closed: the specification, the review table, the two Murphi protocol models, the full-size RTL
at 8 channels (frozen), the self-checking testbench, the constraints of the three modes, the
floorplan, scan (eight chains, a lockup latch behind the falling-edge divider), clock trees with
the trunk rule, global and detailed routing, the ECO stage on sign-off's own extraction, GDS with
seal ring and fill, and a whole `make signoff` run from a fresh clone in all three modes, recorded in
`runs/signoff.csv` (R10b).

Open, each listed in `signoff/pending` with its figure:

* Routing top layer: sign-off counts a port's bond pad as a net above Metal5. The requirements put
  signals on Metal1 to Metal5, and the kit's bond pads are TopMetal2, so no padded chip meets the
  limit as the command applies it; no routed wire is above Metal5.
* Margins: setup +0.252 ns and hold +0.095 ns are met with little to spare, and the own clock-tree
  check reads 0.557 ns of `core_clk` skew at the slow corner against 0.6 (the plan's target was
  0.3 ns).
* Design review rows that still have no covering test are listed as open in
  `doc/design_review.rst` (R4, R9 and the protocol-model rows M1, M2 and M5 to M8).

Noticed and left alone: the VDD pads reach the core ring through the pad ring's VDD rail and the
nearest VDD connection (90 to 200 um away), and the IR run's feed points are typed for the
3,006 um die; the keep-out takes the kit's top-metal fill and the own Metal1 to Metal5 fill is
kept out of it only by having no rows there; the ECO routes all 273 trunk nets afresh, which moves
clock arrivals by up to about 0.2 ns; the pad placement spreads each edge's pads evenly rather than
on the 80 um slot grid; bench mutants that change only scan or test-mode behaviour cannot be caught
with those inputs held at 0 (listed in `tb/README.rst`); OpenROAD's in-session extraction leaves
some nets without wire load, so the flow reads a SPEF back instead.

## Tools

The project needs the tools installed on the design machine: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from
`signoff run signoff/sfrx_chip.toml` signs the chip off.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff` on the lock, design, bench, mutants and coverage checks, the flow through global
placement with its constraint, macro and supply checks, `signoff --early` on the placed database, the
floorplan and scan check, and the SRAM enable check of design review R4. Other targets:

| Target | Result |
|---|---|
| `make synth` .. `make place` | flow stages, checkpoints in `build/chip/` |
| `make cts`, `make groute`, `make route`, `make eco`, `make gds` | clock tree, global and detailed routing, ECO repair, GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout, the IR feed points (`power-sources`), `signoff run`, the own checks and the SRAM enable check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | current density (grid and pad straps), clock trunks, clock tree, scan shift, four-state reset, signal layers, keep-out in the GDS, floorplan |
| `make own-selftests` | each own check on a planted fault, which it must report |
| `make sram-enable-check` | the bound SRAM enable assertions in the bench runs `bist` and `hazards` |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

`build/` is a link to a cache folder on the design machine and is not committed. Stages rebuild when
the content of their inputs changes.
