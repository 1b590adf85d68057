# Goji-SFRX

Goji-SFRX is a SpaceFibre receiver chip in IHP SG13G2. It terminates the receive side of one
2.0 Gbaud lane between a radiation-tolerant SerDes and a payload FPGA: it captures 16 data bits and
two K flags per cycle of the 100 MHz recovered clock, checks frames with CRC-16 and CRC-8 and their
sequence numbers, holds data frames per virtual channel in eight 1024 x 32 two-port SRAMs, and drains
them to a 32-bit host bus at 53 MHz with ACK, NACK and flow-control requests as sideband words. The
core runs at 106 MHz. Registers and the memory BIST are reached over SPI. The chip is one flat level,
`sfrx_chip`, with 88 pads.

![Routed layout, run R12](runs/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the routed DEF of run R12, without fill
cells: standard cells coloured by unit (clock-tree and repair cells in grey), the SRAMs outlined,
the top-metal straps faint and the keep-out hatched at the northeast. The logic sits between the
two SRAM columns. `runs/density.png` (by `scripts/density_picture.py`) shows the standard-cell area
per 20 um bin of the same run.

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review
findings in `doc/design_review.rst` and notes for chip integration in `doc/integration.rst`.

## Status

**RTL freeze** was declared at commit `6a32f3e`. The RTL has changed once since, with a failing test as
its reason: the BIST controller now raises `BIST_EN` one cycle earlier (commit `6dae9ba`), because
the SRAM enable check of design review R4 found the march's first write in the cycle after the
change. That netlist holds 426,515 um2 of standard cells without synthesis buffers and the eight
SRAMs 2,113,338 um2. A square core at 52% starting utilization is 2,210.1 um on a side, and with the
400 um margin per side the die is 3,010.1 um on a side. The floorplan keeps the 2,205 um core and
3,006 um die of the specification (section 3.1), 9,036,036 um2 against the freeze's goal of at most
9,060,100 um2, at a starting utilization of 52.3%.

The closing run **R12** is `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit
`4bcdc16` with an empty build folder, built to the routed database. Its ECO stage and every later
stage were built again in a second clone of commit `e8f5fd2` from that routed database, after the
first sign-off of the layout found two clock pins over the fanout limit and one ECO net without a
wire; make's content stamps rebuilt only the stages whose inputs had changed. Sign-off judged it
with the pending list of commit `d71cc40`, which did not yet hold the setup rows. Its verdict is

    SIGNOFF FAIL sfrx_chip (not signed off): 27 passed; failed: slack; open: routing, drc; not applicable: frozen, rebuilt, levels, record

The chip is **not signed off**. Every check passes but three. The slow corner's setup misses by
0.019 ns on one endpoint in modes func and bist. The DRC finds 15 TopVia2 cuts (TV2.a, TV2.b) where one
pad strap's via array overlaps a stripe's; `flow/pdn.tcl` is fixed since (commit `d71cc40`) but
R12's layout predates the fix. The routing top layer is a fault of the command (`tool:`). Figures
below are R12's unless a row names another run.

The targets are listed in the following table. The current-density figures are shares of the
allowed current, which is 70% of the 60%-derated LEF DC limit, with the share of the LEF DC limit
itself beside them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup, slow corner | 9.434 ns, slack >= 0 | -0.019 ns on 1 of 11,390 endpoints (func and bist); shift +17.53 ns | R12 | missed, see pending |
| Hold, every mode and corner | >= 0 | +0.033 ns (slow, host_chan[0] output); +0.084 ns (fast) | R12 | met |
| Slew, capacitance, fanout | Liberty and SDC | none over | R12 | met |
| Clock insertion delay, core_clk | <= 3.5 ns (plan's margin 3.0) | 2.563 to 3.039 ns over all 4,683 sinks with the SRAM clock pins (slow, own check); sign-off latency 2.118 ns | R12 | met, above the plan's margin |
| Clock skew, core_clk | <= 0.6 ns (plan's margin 0.45) | 0.476 ns (slow, own check; 0.557 in R10); sign-off skew 0.238 ns | R12 | met, above the plan's margin |
| Flow's extraction against sign-off's | within 0.1 ns | setup -0.089 against -0.019 ns, hold +0.004 against +0.033 ns (slow) | R12 | met |
| Global-route overflow, router markers, opens | 0 | 0, 0, none | R12 | met |
| DRC (kit decks, density included) | clean | 30 markers: TV2.a and TV2.b, 15 TopVia2 cuts at u_pad_vss_4 | R12 | missed, fixed in pdn.tcl since, see pending |
| LVS | clean | clean | R12 | met |
| Antennas | clean | clean | R12 | met |
| Signal routing layers | Metal1 to Metal5 | highest routed layer Metal5 (own check `signal-layers`); sign-off counts the 68 bond pads on TopMetal2 | R12 | met by the own check; sign-off item `tool:` |
| Keep-out, nothing below TopMetal2 | empty | 0 shapes (own check `keepout-gds` on the final GDS) | R12 | met |
| Link throughput of the sustained run | >= 49.5 Mwords/s | 50.0 | bench `workload` | met |
| Retry latency | <= 20 core cycles | 13.6 | bench `retry` | met |
| Memory BIST on the final netlist | passes | passes (sign-off gate simulation) | R12 | met |
| SRAM enables around BIST_EN | quiet one cycle before and after | passes in `bist` and `hazards` | R12 | met |
| Scan shift through 8 chains | every chain | 8 chains shift on the final netlist (775, 380 and 117 registers) | R12 | met |
| Four-state reset, control outputs | known after reset | all 6 known, on RTL and on the final netlist | R12 | met |
| Static IR drop, sustained window | <= 1.6% | 0.32% (3.8 mV), fed at the 10 supply pads (114.7 mW, 73.3 mW of it in the pads) | R12 | met |
| Static IR drop, BIST window | <= 1.6% | 0.41% (4.9 mV), fed at the pads (86.6 mW, 23.1 mW in the pads) | R12 | met |
| Grid current density | < 100% of the allowed current | Metal1 rail 38.6% (16.2% of the LEF limit) sustained, 36.5% in the BIST window | R12 | met |
| Pad straps and their vias | < 100% of the allowed current | TopMetal2 10.0%, TopMetal1 9.2%, TopVia2 6.4% in the BIST window (13.4 mA on one strap) | R12 | met |
| Clock trunk charging current | < 100% of the allowed current | 24.8% (10.4% of the LEF limit) at worst, lane_clk on Metal3 | R12 | met |
| Starting utilization | 52% | 52.3% (core 2,205 um, die 3,006 um) | R12 | met |
| Die area | <= 9,060,100 um2 | 9,036,036 um2 | R12 | met |
| Pads | 88 | 88 (86 bond pads; the 2 unconnected monitor pads have none) | R12 | met |
| Instances | about 31,000 | 27,185 at synthesis, 34,562 placed | R12 | met |
| Mutants | 26/30 and 14/20 | 27/30 and 19/20 | R12 | met |
| Coverage | 90% lines and branches | 100% and 99.3% | R12 | met |


## Closed and open

Closed (run R12 unless named):

* Supply pads. Each VDD and VSS pad has its own 20 um strap to the core ring with TopVia2 arrays
  (50 to 90 cuts), and sign-off's IR run is fed at the pads from points that
  `scripts/power_sources.tcl` writes from the database into `signoff/sfrx_chip.sources.toml`. The
  current-density check judges the straps and their vias in both windows.
* Keep-out. Every fill step leaves it empty below TopMetal2 and cells keep a 1 um halo.
  `scripts/check_keepout_gds.py` passes on the final GDS.
* Signal layers. `scripts/check_signal_layers.tcl` stands in for sign-off's top-layer count and
  passes. No signal or clock wire, via or pin is above Metal5 but the ports' bond pads and the pad
  cells' pins.
* Extraction correlation. The flow's extraction now scales capacitance per corner as sign-off
  does. After the ECO it reads setup -0.089 ns (sign-off -0.019 ns) and hold +0.004 ns
  (sign-off +0.033 ns) at the slow corner. In R10 it read +0.639 ns against sign-off's +0.252 ns.
* Clock fanout. The ECO holds every clock net to the library's fanout of 8.
* Review rows. R4, M1, M2 and M5 to M8 have their tests (bench run `hazards`, the bound SRAM enable
  check), and R17 to R19 enter the review of the changed plan.
* Layout and density pictures without fill, in `runs/`.

Open:

* Setup at the slow corner: -0.019 ns on one endpoint, listed in `signoff/pending`. The ECO repairs
  on the extraction of the routed database, and the clock changes and rerouting that follow take
  that path 0.28 ns; a repair pass on the final extraction is still to be added.
* TV2.a and TV2.b at `u_pad_vss_4`, listed in `signoff/pending`. Fixed in `flow/pdn.tcl`, which now
  also stops on overlapping via arrays, but the layout has not been rebuilt since.
* Clock-tree margin. The own check reads 0.476 ns of `core_clk` skew and insertion up to 3.039
  ns at the slow corner, within the limits of 0.6 and 3.5 ns but above the plan's margin of 0.45 and
  3.0 ns. One gated branch (channel 5, queue entry 7) is clocked last: its leaf buffer was left far
  from its gate when the leaf was split. The same flow on run R11's routed database reached 0.403
  and 2.968 ns.
* Routing top layer: sign-off counts each port's bond pad on TopMetal2 as a net above Metal5. The
  row in `signoff/pending` starts with `tool:`, and the own signal-layer check stands in.
* R9 and R19: the ten-channel floorplan is derived on paper (specification, section 3.5) and not
  run.

Noticed and left alone: the logic packs into a block of about 830 x 1,100 um between the SRAM
columns (placement density 0.60), leaving the core around it nearly empty; the ECO still routes the
trunk nets afresh, which moved the extremes of the clock arrivals by less than 0.02 ns in R10; the
SRAM enable check is built with the pad and SRAM models that sign-off's bench run writes, because
the sign-off bench refuses a bench that reaches inside the design; bench mutants that change only
scan or test-mode behaviour cannot be caught with those inputs held at 0 (listed in `tb/README.rst`).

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
