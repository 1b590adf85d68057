.. ============================================================================
.. r33_r34_stop_mend.rst : run record of runs R33 and R34
.. ============================================================================

===================================================
Run Record R33 and R34: Stop Held Through the Reset
===================================================

1 Purpose
=========

With ``host_stop`` held high through the release of ``rst_n``, as the reset sequence of the
Goji-SFRX Integration Notes (section 6) asks, release 1.5 transferred one word before the bus
stopped: the FCT_REQ of channel 0 (``host_data`` 0x30000000, ``host_side`` 1, ``host_chan`` 0) at
the first launch edge, after every ``rst_n`` pulse. The stop synchronizer ``u_stop_sync`` in
``host_tx`` was cleared by ``rst_n`` to 0, which ``host_tx`` reads as not stopped, and shows the pin
two ``core_clk`` cycles after the core leaves reset, while the FCT_REQ of channel 0 is pending within
four cycles (Goji-SFRX Interface Specification, section 4.5). The synchronizer now carries the
inverted pin, so that its reset state reads as stopped (commit badca4f).

The other synchronizers were read for the same fault. The FIFO pointer synchronizers and the SPI
request and answer toggles reset to the value to which their source resets, and the lane alignment
synchronizer resets to not aligned, so none of them lets logic act before its input has been seen.
``scan_en`` and ``test_mode`` are static and pass no synchronizer.

The mend changes the RTL, so both configurations were laid out again from it: run R33 at eight
channels and run R34 at ten.

2 Build
=======

Both runs started at 4c8ff7c (the mend is badca4f) in fresh clones with empty build folders, side
by side, every stage on eight threads, and were brought forward to b717753 (the bench) before their
sign-off runs, which changed no stage's inputs. The eight-channel run's sign-off failed the
electrical check at the slow corner, and so did the ten-channel one's, on one net each::

  R33  fail slew/func/slow_1p08V_125C: 1 pins over; worst gen_pad_lane_data[7].u_pad.u_cell/p2c 1.224 ns (at most 1.2)
  R34  fail slew/func/slow_1p08V_125C: 2 pins over; worst wire542/A 2.785 ns (at most 2.507), _40422_/Y 2.782 ns (at most 2.507)

In R33 the detailed router took the core-side net of the ``lane_data[7]`` pad 2,134 um round the
west pin channel (Metal5 1,347 um, Metal4 705 um, Metal3 83 um) to a repair buffer 330 um from the
pad, with 0.438 pF of wire; in R32 the same net ran 357 um with 0.064 pF. In R34 a gate in the
logic drove a long wire to a repair buffer. The ECO rounds' ``repair_design`` left both. Flow stage
14_slew (``flow/slew_eco.tcl``, c738dcb and 0c2e07f) reads the slew violators on sign-off's
extraction of the arm stage, leaves out the pads' bond-side pins, gives each net a buffer at its
driver and routes the changed nets and the clock-rule nets afresh, with the antenna passes. Both
sign-off runs were stopped, R33's build was brought to 0c2e07f and rebuilt from the stage on, and
R34's build was copied into a clone at 0c2e07f and rebuilt there from the arm stage on (the arm
stage copies its input and keeps the input's date, so make ran it again in both). The stage's
reports read::

  R33  gen_pad_lane_data\[7\].u_pad.core   gen_pad_lane_data[7].u_pad.u_cell/p2c   slew 1.224 ns, limit 1.200 ns
       slew_buffer_0 legalized at 489.60 1349.46 um; 2 nets changed, overflow 0; 0 DRC markers
  R34  _11938_                             _40422_/Y                               slew 2.782 ns, limit 2.507 ns
       slew_buffer_0 legalized at 977.28 1791.72 um; 2 nets changed, overflow 0; 0 DRC markers

The pad of R33 has no row near it, so its buffer was legalized into the pin channel beside the
repair buffer, and the new route of the pad's net, 0.046 pF, is what mends its slew. In R34 the
buffer stands at its driver. Neither run needed an antenna pass after the stage.

3 Test
======

The ``host_stop`` run of the testbench now starts with the integration notes' reset sequence:
``host_stop`` high from time zero, ``rst_n`` released 100 ns after both clocks start, and six more
``rst_n`` pulses of 100 to 500 ns under ``host_stop`` at six phases of the core cycle. After each
release it allows no transfer for 2 us and counts the ``host_clk`` edges, then drops ``host_stop``
and wants exactly 16 FCT_REQ words per channel in round robin from channel 0. A separate run was
tried first and dropped, because sign-off's design check allows twelve bench runs. On the RTL of
release 1.5 (``git checkout 74c610e -- rtl``) the run fails at both counts, and every other run
passes::

  FAIL  bench        16 of 17 items passed
  BENCH FAIL 2104.717 ns: power-up: transfer of 30000000 chan 0 side 1 at 150.944 ns under host_stop, 1 in all

It passes on this commit's RTL at both counts. Sign-off's fault ``stop_reset_clear`` restores the
old synchronizer and must make the ``host_stop`` run fail; both sign-off runs below judge it.

4 Results
=========

The figures of R33 and R34 against the runs that they replace, R32 (eight channels) and R31 (ten),
are given in the following table, at the slow corner unless named, from sign-off's timing reports
and extraction and from the own checks.

=============================================== ================ ================ ================ ================
Figure                                          R32              R33              R31              R34
=============================================== ================ ================ ================ ================
Setup, func and bist (ns)                       +0.192           +0.220           +0.209           +0.252
Hold, every mode and corner (ns)                +0.073 (fast)    +0.055 (fast)    +0.016 (slow)    +0.051 (fast)
Host outputs, setup and hold, slow (ns)         +3.118, +0.121   +3.225, +0.367   +3.081, +0.016   +3.329, +0.269
Insertion, sign-off's extraction (ns)           2.071 to 2.284   2.098 to 2.396   2.381 to 2.669   2.427 to 2.751
Skew, sign-off's extraction (ns)                0.213            0.299            0.288            0.324
Insertion, magic-derived rules (ns)             2.411 to 2.762   2.408 to 2.976   2.816 to 3.333   2.815 to 3.407
Skew, magic-derived rules (ns)                  0.351            0.568            0.516            0.592
Tap or first trunk net, worst segment           52.7%, Via1      25.2%, Via2      8.1%, Via2       7.1%, Via2
Spare cells, clusters                           666, 37          648, 36          810, 45          774, 43
Cells placed, cell area (um2)                   35,279, 646,004  35,139, 641,167  40,885, 739,876  40,963, 738,624
=============================================== ================ ================ ================ ================

The host output hold at ten channels, 16 ps in R31, is now 0.269 ns, and the tap net's worst
segment at eight channels is a double Via2 cut again. The trees keep their limits with less to
spare: on the magic-derived rules the skew is 0.568 ns at eight channels and 0.592 ns at ten
against 0.6 ns, and the insertion at ten is 3.407 ns against 3.5 ns. At eight channels the arm
stage found the east column's north branch 0.209 ns after the register median, 11 ps inside its
rule, and copied the database, so the east arm stays where the tree stage put it.

5 Verdicts
==========

The verdicts are::

   R33  signoff run --record           SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R33  signoff run --release          SIGNOFF FAIL sfrx_chip (not signed off): 30 passed; failed: routing, record; not applicable: frozen, levels
   R34  signoff run --record           SIGNOFF OPEN sfrx_chip_c10 (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R34  signoff run --release          SIGNOFF FAIL sfrx_chip_c10 (not signed off): 30 passed; failed: routing, record; not applicable: frozen, levels

Each recording run ran ``signoff run signoff/NAME.toml --record`` in its clone at 0c2e07f, with the
hand-off views that 6565b6a (R33) and 26fed7e (R34) commit (``rebuilt`` 13 of 13), and wrote its
count's rows of ``runs/signoff.csv``. Each release run ran beside it in a second clone whose build
folder was the run's, at 6565b6a and 26fed7e, so its record check compared the new figures with
R32's and R31's rows and failed on one each::

  R33  fail wire_length_um: 2.4509e+06, recorded as 2.5083e+06 (within 5.02e+04)
  R34  fail excepted_endpoints: 13604, recorded as 13602 (within 0.02)

No release run was made after the rows were written. Every other check of the command passed in
all four runs but the routing top-layer count (``tool:`` row of ``signoff/pending``). The own checks
were run as make targets beside and after the recording runs, and all pass at both counts
(``own_checks.txt`` in ``runs/r33`` and ``runs/r34``, with ``clock_tree.txt``, ``path_groups.txt``,
``flow_gap.txt``, ``scan_nets.txt``, ``spare_cells.txt``, ``slew_nets.rpt``, ``arm_chains.rpt``,
``clock_rule_vias.txt``, ``clock_rule_tracks.txt`` and ``clock_trunk_tree.txt``); the SRAM enable
check passes on both runs' bench models.

6 Not Covered
=============

* Both release runs compared their figures with the rows of the layouts that they replace, and no
  release run followed the recording runs.
* The slew stage judges the slow corner only, where the limits bind, and takes its buffer from one
  cell (``sg13g2_buf_8``). At eight channels the buffer stands beside the repair buffer, since the
  pad has no row near it, and the new route mends the slew.
* R34's stages from the arm stage on ran in a copy of its build; the stages before it are the
  fresh clone's.
* The bench's twelve runs took 46.8 s (eight channels) and 82.0 s (ten) in wall time, with other
  sign-off runs beside them; sign-off gave no note on their time.
