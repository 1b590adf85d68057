# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one
2.0 Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and
two K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and drains
them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband words. The
core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one flat level,
`sfrx_chip`, with 88 pads.

![Routed layout, run R06](runs/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the routed DEF of run R06 (fill cells
shown in green). The SRAM columns stand at the core's west and east edges, and the logic and the
pin channels lie between them.

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review
findings in `doc/design_review.rst` and notes for chip integration in `doc/integration.rst`.

## Status

The chip is placed, its clock trees are built, and it is routed with no global-route overflow, no
router violation and no antenna violation after the ECO stage (run R07). It is **not signed off**:
sign-off's extraction of the routed database gives -0.610 ns of setup on the drain's read
multiplexer (24 endpoints), and two scan-port paths of mode shift miss. No whole `signoff` run
exists yet, and RTL freeze is not declared. The figures below come from commit `c495a25` (bench,
mutants, coverage), `f50810e` (run R06) and `1b143cb` (run R07) unless a row names another.

The targets against measured results are listed in the following table.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, slow corner, func | 9.434 ns, setup slack >= 0 | -0.610 ns, sign-off extraction (-6.59 ns in R06) | R07 | open |
| Hold, slow and fast corners | >= 0 | func met; shift -0.58 ns (slow, scan input from lane_data[0]) | R07 | open |
| Scan output budget, mode shift | >= 0 | -4.71 ns (divider scan output to host_data[5]) | R07 | open |
| Placed timing within 5% of the period | WNS >= -0.47 ns | +0.078 ns, ideal clocks, calibrated wire estimate | R07 | met |
| Clock insertion delay, core_clk | <= 3.5 ns | 1.961 to 2.323 ns (slow, flow extraction) | R07 | open: own check not run |
| Clock skew, core_clk | <= 0.6 ns | 0.362 ns (slow, flow extraction); lane_clk 0.733 ns | R07 | open |
| Global-route overflow | 0 | 0 (from 1,730 in R04) | R06, R07 | met |
| Detailed-route violations | 0 | 0 | R07 | met by the router; sign-off not run |
| Link throughput of the sustained run | >= 49.5 Mwords/s | 50.0 | bench `workload` | met on RTL |
| Retry latency | <= 20 core cycles | 13.6 | bench `retry` | met on RTL |
| Starting utilization | 52% | 52.3% (core 2,205 um, die 3,006 um) | R06 | met |
| Pads | 88 | 88 | R01 | met |
| Instances | about 31,000 | 26,871 at synthesis, 32,910 routed | R01, R07 | met |
| Static IR drop at the workload's power | <= 1.6% | VDD 0.60%, VSS 0.36% (sustained run, 113.7 mW with pads); BIST window 0.85% and 0.48% | R07 | met |
| Grid current density | < 42% of the LEF DC limit | 41.0% worst (Metal1), own check on sign-off's currents; 37.1% in a BIST window | R07 | met, little margin |
| Clock trunk charging current | < 42% of the LEF DC limit | 7.5% worst (core_clk), estimate | R03 database | open: not routed |
| Memory BIST on the final netlist | passes | passes on RTL (bench `bist`) | bench | open: no final netlist |
| Scan shift through 8 chains | every chain | 8 chains shift on the placed netlist | own check | open: no final netlist |
| Mutants | 26/30 and 14/20 | 27/30 and 19/20 | signoff mutants | met |
| Coverage | 90% lines and branches | 100% and 99.3% | signoff coverage | met |
| DRC, LVS, antennas | clean | GDS written; decks not run; check_antennas clean after the ECO | R07 | open |

## Closed and open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review table, the two
Murphi protocol models (`make model`, about five minutes, no error, liveness holds), the full-size
RTL at 8 channels, the self-checking testbench with 11 runs that pass on the RTL, the constraints of
the three modes, the floorplan with the SRAM columns at the core's edges (review finding R16), and
the flow through detailed routing, the ECO stage (hold, setup and antenna repair on the route
stage's extraction) and GDS (`make gds`, seal ring and fill, about 4 minutes).
`signoff --early` passes its lock, sdc, constrained and exceptions checks on the placed database.

Open, each listed in `signoff/pending`:

* Setup on extracted wires: -0.610 ns in sign-off (run R07), from -6.59 ns in R06 once the wire
  estimate was calibrated to the extraction (`flow/parasitics.tcl`). The flow's own extracted
  report reads +0.018 ns for the same database, so sign-off sees 0.63 ns more. The misses are the
  drain's read multiplexer. Global routing with scaled layer values read -31.9 ns and its repair
  crashed, so the global-route estimate still uses the LEF's layer values.
* Mode shift: the divider flop's scan output misses the host output budget by 4.71 ns, and the
  scan input from lane_data[0] misses hold by 0.58 ns.
* Sign-off finds 66 clock nets without full parasitics in R07.
* DRC, LVS, the whole `signoff` run and the clock, trunk and scan-shift own checks on a routed database.
* The VDD pads have no connection of their own to the core ring in `flow/pdn.tcl`. Their feed
  points for the IR run lie on the ring's nearest VDD connection, 90 to 200 um away, and their
  coordinates follow the 3,006 um die.
* The BIST-window current density has been judged on a window typed in by hand. The committed
  `bist-power` run reads the window that the bench now prints, and has not been run.
* RTL freeze is not declared.

Noticed and left alone: the pad placement spreads each edge's pads evenly rather than on the
80 um slot grid; bench mutants that change only scan or test-mode behaviour cannot be caught with
those inputs held at 0 (listed in `tb/README.rst`); OpenROAD's in-session extraction leaves some
nets without wire load, so the flow reads its SPEF back instead.

## Tools

The project needs the tools installed on the design machine: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from
`signoff run signoff/sfrx_chip.toml` signs the chip off.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff` on the lock, design, bench, mutants and coverage checks, the flow through global
placement with its constraint, macro and supply checks, `signoff --early` on the placed database, and
the floorplan and scan check. Other targets:

| Target | Result |
|---|---|
| `make synth` .. `make place` | flow stages, checkpoints in `build/chip/` |
| `make cts`, `make groute`, `make route`, `make eco`, `make gds` | clock tree, global and detailed routing, ECO repair, GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout, `signoff run`, and the own checks |
| `make own-checks` | current density, clock trunks, clock tree, scan shift, four-state reset |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |

`build/` is a link to a cache folder on the design machine and is not committed. Stages rebuild when
the content of their inputs changes.
