.. ============================================================================
.. r32_clock_arm.rst : run record of run R32
.. ============================================================================

=============================================
Run Record R32: The East Arm Moved Into Logic
=============================================

1 Purpose
=========

Run R30, the eight-channel layout of release 1.5, misses the requirements' ``core_clk`` skew limit
of 0.6 ns on the kit's magic-derived rules (0.805 ns at the slow corner, ``make clock-tree``) and the
specification's 0.3 ns target on sign-off's extraction (0.497 ns). The cause, the east arm's wire
routed round the east column's outer edge, and six repairs tried on R30's routed database are given
in the run record of release 1.5 (R30 and R31: Three Mends in a New Layout), section 5. The sixth
repair routed the arm directly. R32 is R30's layout with that repair as a flow stage,
``flow/clock_arm.tcl`` (``make arm``, stage 13_arm), which runs after the sizing round.

2 Build
=======

R32 was built in a fresh clone holding the files of 18a6bc8 (the flow change was committed while
its stage ran, with the same content), whose build folder was a copy of R30's. The content
stamps of the stages from synthesis to the sizing round matched, so those stages were not run
again, and ``make gds`` ran the new stage, its sign-off extraction and corner reports, and the GDS.
Every stage ran on eight threads. The stage's report ``arm_chains.rpt`` reads::

  Branch chains of the core_clk arms on sign-off's extraction of 12_eco.odb, slow corner
  register median 2.143 ns; late beyond the tolerance (0.10 ns, SRAM leaves 0.06) and a step of 0.12 ns
  west  core_clk_delay_174915      core_clk_west_north_gap      latest 2.170 ns, +0.028 ns on the median
  west  core_clk_delay_144912      core_clk_west_south_gap      latest 2.103 ns, -0.039 ns on the median
  west  core_clk_delay_34901       core_clk_sram_2              latest 2.120 ns, -0.022 ns on the median
  west  core_clk_delay_24900       core_clk_sram_3              latest 2.116 ns, -0.027 ns on the median
  west  core_clk_delay_14899       core_clk_sram_0              latest 2.196 ns, +0.053 ns on the median
  west  core_clk_delay_04898       core_clk_sram_1              latest 2.198 ns, +0.055 ns on the median
  east  core_clk_delay_234921      core_clk_east_north_gap      latest 2.464 ns, +0.321 ns on the median, late
  east  core_clk_delay_204918      core_clk_east_south_gap      latest 2.287 ns, +0.145 ns on the median
  east  core_clk_delay_74905       core_clk_sram_6              latest 2.536 ns, +0.394 ns on the median, late
  east  core_clk_delay_64904       core_clk_sram_7              latest 2.557 ns, +0.415 ns on the median, late
  east  core_clk_delay_54903       core_clk_sram_4              latest 2.377 ns, +0.235 ns on the median, late
  east  core_clk_delay_44902       core_clk_sram_5              latest 2.392 ns, +0.250 ns on the median, late

and its log::

  leg core_clk_east_north_leg at 1902.72 1821.40 um drives 3 branch heads
  leg core_clk_east_south_leg at 1902.72 891.52 um drives 3 branch heads
  arm east: 36 diodes out, moved by -146.40 um
  core_clk_east_north_leg legalized at 1893.60 1821.96 um
  core_clk_east_south_leg legalized at 1902.72 892.08 um
  core_clk_east_arm legalized at 1756.32 1368.36 um
  [INFO GRT-0012] Found 1 antenna violations.
  antenna violations left: 0 nets after 1 rounds
  core_clk_east_arm drives 2: core_clk_east_north_leg core_clk_east_south_leg
  clock arms: 1 moved with 2 legs, 0 DRC markers

The arm's wire is 1,307 um (Metal2 518, Metal3 167, Metal4 459, Metal5 162 um) against R30's
2,880 um, and carries no diode; each leg's wire runs along its pin channel (545 and 502 um). The
stage put the legs and the arm where the sixth trial of release 1.5's run record had put them, and
its clock arrivals on the magic-derived rules equal the trial's, although the trial routed on four
threads and the stage on eight.

3 Results
=========

The figures of R32 against R30 are given in the following table, at the slow corner unless named,
from sign-off's timing reports and extraction and from the own checks.

=============================================== ================== ==================
Figure                                          R30                R32
=============================================== ================== ==================
Setup, func and bist (ns)                       +0.202             +0.192
Setup, shift (ns)                               +17.312            +17.312
Hold, every mode and corner (ns)                +0.088 (fast)      +0.073 (fast)
Host outputs, setup and hold, slow (ns)         +3.154, +0.284     +3.118, +0.121
Host outputs, setup and hold, fast (ns)         +4.118, +1.227     +4.137, +1.193
Insertion, sign-off's extraction (ns)           2.060 to 2.557     2.071 to 2.284
Skew, sign-off's extraction (ns)                0.497              0.213
Insertion, magic-derived rules (ns)             2.364 to 3.169     2.411 to 2.762
Skew, magic-derived rules (ns)                  0.805              0.351
Skew, magic-derived rules, typical, fast (ns)   0.603, 0.448       0.245, 0.180
Tap net, worst segment (share of allowed)       15.2%, Via2 2 cuts 52.7%, Via1 1 cut
Clock-rule vias, single cuts from Via2 to Via4  0 of 172 nets      0 of 174 nets
Cells placed, cell area (um2)                   35,312, 646,104    35,279, 646,004
=============================================== ================== ==================

Setup lost 10 ps and the host outputs' hold at the slow corner 0.163 ns: the registers of the
northern pin channel, among them nine ``host_data`` bits, are now clocked 0.2 to 0.3 ns earlier,
and ``host_data[22]`` is now the host output with the least hold. The tap net's worst segment is
the tap buffer's output via: with the east arm moved, the tap net was routed afresh and reaches its
loads, 0.632 pF, through one Via1 cut at the driver's pin, which carries 52.7% of the allowed
current; in R30 the worst was a double Via2 at 15.2%. The SRAMs of channels 4 to 7 are clocked at
2.260 to 2.284 ns on sign-off's extraction, against 2.377 to 2.557 ns in R30. The clock-rule via check covers Via2 to
Via4, and Via1 keeps the cells' single-cut pin access (specification section 5.5).

4 Verdicts
==========

The verdicts are::

   R32  make signoff --record          SIGNOFF OPEN sfrx_chip (not signed off): 30 passed; open: routing; not applicable: frozen, levels, record
   R32  signoff run --release          SIGNOFF FAIL sfrx_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, levels

Every check of the command passes but the routing top-layer count, which counts the signal bond
pads on TopMetal2 (``tool:`` row of ``signoff/pending``). The recording run ran ``make signoff
SIGNOFF_FLAGS=--record`` at 7a7d76d, after the hand-off views were committed (``rebuilt`` 13 of 13).
The release run ran at 7a7d76d in a second clone on a copy of R32's build, started a few minutes
after the recording run, so its record check compared R32's figures with R30's rows (20 of 20 within 2%);
the recording run then wrote R32's rows. The command's clock skew figure is 0.194 ns (R30: 0.384 ns),
its IR drop 0.31%, its power 113.7 mW in the sustained window.

The own checks were run as make targets on the recorded build, beside the recording run where
their inputs were ready and after it for the rest (``em-grid``, ``flow-gap``); the recording
target's own-check phase was stopped after its first check, which passed. All pass
(``runs/r32/own_checks.txt``, with ``clock_tree.txt``, ``path_groups.txt``, ``flow_gap.txt``,
``scan_nets.txt``, ``spare_cells.txt``, ``clock_rule_vias.txt``, ``clock_rule_tracks.txt`` and
``clock_trunk_tree.txt``). The 666 spare cells are all free.

5 Ten Channels
==============

No arm of R31 is late (``runs/r31/arm_chains.rpt``), so the stage copies its database unchanged.
R31's build, brought to 18a6bc8 and rebuilt with ``make CHANNELS=10 gds``, ran the stage, its
extraction and corner reports, and the GDS again: ``final.odb`` and ``final.gds`` equal R31's byte
for byte (MD5 a59d2dda1578a9d0f6ca00d49cfbc6c3 and 7573f808b7833376c28dcbf7a63723dd). R31's verdicts
stand for the ten-channel derivative at this commit.

6 Not Covered
=============

* R32 was not built from an empty build folder: its stages before 13_arm are R30's, reused by their
  content stamps.
* The stage's rule for a late arm (leg buffers at the arm's place, 305 sites towards the tap) was
  drawn from R30's layout and tried on it alone.
* The tap net's worst segment is now a single Via1 cut at 52.7% of the allowed current.

