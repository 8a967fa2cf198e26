===========
Release 2.1
===========

Release 2.1 is the 160 MHz grade laid out again with 69 islands of spare
cells in its base layers, so that a later functional fix needs new metal and
via masks only (plan, "Release 2.1: spare islands"). Its function, clocks,
budgets, abstract and limits are release 2.0's. The islands need about 0.37
points of utilization, so release 2.1 also takes back cell area that
release 2.0 spent beyond what its paths needed.

The closing run of commit ``80c8f2e`` was::

    make signoff SIGNOFF_OPTIONS="--record -j 6" SIGNOFF_RELEASE=signoff/muon_refit_160_spares.toml

in a clean checkout with an empty build folder. make built release 1.1, the
ECO, the grade, release 2.1 and the four hand-off sets, then started the
recorded sign-offs, at most two side by side, release 2.1 and the grade
first. The project's own checks ran alongside and all passed.

make built the four layouts and hand-off sets in 24 minutes; the recorded
runs of release 2.1 and the grade then went side by side from 19:34 and
passed at 21:04 and 20:58. Their DRC took 5,373 s and 5,002 s, most of
it in one single-threaded job of the kit's extra rules (about 4,100 s on
either layout). Release 2.0's DRC had taken 1,428 s in its own closing run
on the same layout, so this machine, not the spares, made the run long.
Release 1.1's recorded run started at 20:58 and the ECO's at 21:04.

At that pace the release run, which make starts only when a slot frees,
would have started at about 22:30 and ended after midnight. At 21:17 the make recipe's loop was
therefore stopped, with its two runs going on, and the release run was
started by hand in the same checkout as a third run, at ``-j 4`` rather
than 6 to spare memory::

    signoff run signoff/muon_refit_160_spares.toml --release -j 4 --out build/signoff/muon_refit_160_spares_release

A memory guard, a loop outside the project, was set to stop the ECO's run
if the machine's free memory fell under 3 GB. At 21:27, with three runs
side by side, it did: the ECO's recorded run ended with 24 checks passed
and none failed, and its remaining checks (DRC and LVS among them) were
not run. make itself therefore ended with exit code 2 and printed no
summary; the verdicts below are the runs' own.

The four final DEFs: release 1.1 ``096a9307af8bcf3b``, the ECO
``fce33eb8dce1d261`` and the grade ``c34049761d902142``, as in their
earlier closing runs, and release 2.1 ``0fd3af57406568ba``.

Verdicts, from ``build/signoff_logs/``:

- Release 2.1, recorded: ``SIGNOFF PASS muon_refit_160_spares: 30 passed;
  not applicable: rebuilt, levels, faults, record``, with no row in
  ``signoff/pending``. Its ``record`` check wrote 17 figures to
  ``runs/signoff.csv``.
- Release 2.1 at the release bars, ended 22:13: ``SIGNOFF PASS
  muon_refit_160_spares: 31 passed; not applicable: rebuilt, levels,
  faults``. Its ``goals`` check passed 4 of 4 (3,000 candidates per 1,000
  cycles against at least 2,520, latency 13 cycles against at most 16, die
  area 4.4976 mm2 within its two bounds), and its ``record`` check 19 of 19.
- The grade: ``SIGNOFF PASS muon_refit_160: 30 passed; not applicable:
  rebuilt, levels, faults, record``.
- Release 1.1: ``SIGNOFF PASS muon_refit: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record``.
- The ECO: stopped by the memory guard after 24 checks had passed and none
  had failed; not signed off in this run. Its final DEF equals the one that
  release 2.0's closing run signed off (``SIGNOFF PASS``, 30 checks).
- The own checks: 52 runs, all passed (below).

Coverage gave 98.8% of lines and 97.8% of branches on release 2.1, and the
mutant check 100% of the drawn and the control mutants. ``--record``
added release 2.1's 17 figures to ``runs/signoff.csv`` and left the other
configurations' rows unchanged.

Spare islands
=============

``scripts/spare_islands --placed`` on release 2.1's final layout, in the
own checks of this run:

.. code-block:: text

    spare_islands: 1311 spare cells in 69 islands; an island takes 14 spare cells, 4 tielo for their 26 low inputs at fanout 8 and 1 tiehi for 1 high
    spare_islands: island r37c22 at (1144.8, 1863.5) um, 30.7 by 7.6 um: sdfrbpq 1, nand2 2, nor2 2, inv 2, mux2 1, xor2 1, aoi21 1, oai21 1, buf4 1, dlygate 1, antenna 1, tielo 4, tiehi 1
    spare_islands: reach: 763945 site cells, the farthest at (2299.0, 481.0) um core, 246 um from island r10c41, target 250 um
    spare_islands: ties: 1863 spare inputs, 345 tie nets of 1 to 8 loads; outputs and diode pins checked open
    spare_islands: clocks: 68 flops on clk, 1 flop on hclk
    spare_islands: scan: 69 spare flops with SCD and SCE tied low and Q open, on no chain
    spare_islands: placement: 1311 spares in both layouts, 0 changed, 0 missing, 0 added
    spare_islands: passed, 69 islands, 69 spare flops, 15649.2 um2 of spare cells
    spare_islands: island_removed.def failed as it should, on reach alone
    spare_islands: flop_on_gated_clock.def failed as it should, on clocks alone

The 69 islands are 47 on lines (13 along lane 0's channel, 13 along lane
1's, 7 and 7 on lane 2's two lines, 7 along the north strip) and 22 in the
gaps, 1,311 cells and 15,649 um2 of cell area. Each island holds 1
``sg13g2_sdfrbpq_1``, 2 NAND2, 2 NOR2, 2 inverters, 1 MUX2, 1 XOR2, 1 AOI21,
1 OAI21, 1 ``sg13g2_buf_4``, 1 ``sg13g2_dlygate4sd3_1``, 1
``sg13g2_antennanp``, 4 ``sg13g2_tielo`` and 1 ``sg13g2_tiehi``. The
farthest standard-cell site, at the core's east edge just north of the
keep-out, lies 246 um from island ``r10c41`` along a path round macros,
halos and keep-out, on a 2 um raster. That is 4 um inside the reach of
250 um; the flow searches on a 10 um raster with a reach of 240 um from an
island's centre, and the check measures from the island's cells. 68 spare
flops are on ``clk`` through 10 or 11 buffer and inverter stages and one,
``spare_r37c22_sdfrbpq_0``, on ``hclk`` through 4, all above every clock
gate. The check's damaged copies failed as they must: without island
``r10c41`` the reach became 266 um, and with ``spare_r01c02_sdfrbpq_0``'s
clock moved onto the output of the clock gate ``u_lane2/u_front_gate`` the
clock trace stopped at the gate.

Room for the spares
===================

The core less the keep-out is 4.186 mm2, so a point of utilization is
41,860 um2. Release 2.0's cells with the spares added would stand at 53.65%,
outside the aim of 53.4%. Release 2.0's final layout was read by the names
that the flow gives its cells, and two causes were found (plan, "Cost and
utilization"): hold repair padded ends that already met its margin, and the
cells that setup repair had sized up stayed large on paths that signed off
with 0.309 ns to spare. The trial layouts, each from the working checkout's
placement onward, judged by sign-off's slack check alone:

==============================================  ===========  ============  ===========  ==========================
Setting of the spare islands layout             Utilization  Setup (ns)    Hold (ns)    Outcome
==============================================  ===========  ============  ===========  ==========================
Tie cells of nearby loads shared at placement   not routed   not timed     not timed    dropped: placement gave
                                                                                        each macro pin a tie cell
                                                                                        again, 3,045 tie cells
                                                                                        against 2,743
Setup slack beyond 0.15 ns given back after     53.47%       +0.147        +0.071       too little room
the tree
The same at 0.12 ns, hold margin 0.06 ns on     53.15%       +0.225        +0.030       the extracted wires were
the routes                                                                              not repaired to the margin
Hold margin 0.06 ns, repaired on the extracted  53.40%       not run       not run      1,421 hold buffers for 24
wires                                                                                   ends under the margin
Hold repaired only where it misses, 0.08 ns     53.13%       +0.286        +0.024       shift hold thinner than
on the routes                                                                           release 2.0's
Hold repaired only where it misses, 0.1 ns      53.17%       +0.247        +0.043       kept: release 2.1
==============================================  ===========  ============  ===========  ==========================

The first row was dropped because the placement stage's own tie repair,
after design repair, gives each macro pin its own tie cell. The last row
keeps release 2.0's hold margin of 0.1 ns everywhere and pads only the ends
that miss it, and gives the setup slack beyond 0.12 ns back after the clock
tree. Without the option, the repair on extracted wires of the fourth row
put 1,421 hold buffers on a layout where 24 ends missed the margin. With it,
release 2.1's routing repaired 665 ends under the margin on the global
routes, and 274 and then 1 on the extracted wires.

Where the area went, by the names that the flow gives its cells, on the two
final layouts:

========================================  ============  ============  ============
Cells                                     Release 2.0   Release 2.1   Change
                                          (um2)         (um2)         (um2)
========================================  ============  ============  ============
Synthesized logic and its scan flops      1,007,188     1,007,259     +71
Buffers of placement and setup repair     102,622       97,265        -5,357
Hold cells                                32,169        19,260        -12,909
Clock tree                                31,761        31,343        -418
Tie cells                                 19,908        19,908        0
Buffers for fanout and slew               20,746        20,538        -208
Port buffers                              8,130         7,158         -972
Spare islands                             0             15,649        +15,649
All cells                                 1,222,525     1,218,379     -4,146
========================================  ============  ============  ============

Without the spares, release 2.1's cells take 19,795 um2 less than release
2.0's, 0.47 points of utilization, against the 0.2 points asked. The
floorplan check gives 53.27% for release 2.0 and 53.17% for release 2.1,
with the spares counted as cells.

Worst paths
===========

``scripts/signoff_paths`` on the runs' reports:

.. code-block:: text

    muon_refit_160_spares (release 2.1), verdict PASS
    mode   check corner           slack (ns)  kind                     start -> end
    func   setup slow_1p08V_125C      +0.247  lane window, stage 12    u_lane0/u_win_table.read_data[15]$_DFF_P_/Q -> u_lane0/u_window.pass_count_12[1]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.091  SRAM input               u_link_receiver/port_data[330]$_DFF_P_/Q -> u_lane2/u_mom_table.u_sram/A_ADDR[6]
    mbist  setup slow_1p08V_125C      +0.247  lane window, stage 12    u_lane0/u_win_table.read_data[15]$_DFF_P_/Q -> u_lane0/u_window.pass_count_12[1]$_DFF_P_/D
    mbist  hold  fast_1p32V_m40C      +0.091  SRAM input               u_link_receiver/port_data[330]$_DFF_P_/Q -> u_lane2/u_mom_table.u_sram/A_ADDR[6]
    shift  setup slow_1p08V_125C     +16.831  port                     rst_n -> u_lane2/u_bist.memory_enable[3]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.043  port                     link1_data[103] -> u_link_receiver/port_data[215]$_DFF_P_/D

    muon_refit_160 (release 2.0), verdict PASS, as in its own closing run
    func   setup slow_1p08V_125C      +0.309  SRAM read                u_lane0/u_phi_table.u_sram/A_DOUT[5] -> u_lane0/u_phi_table.read_data[5]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.097  SRAM input               u_lane0/table_write_access$_SDFF_PP0_/Q -> u_lane0/u_phi_table.u_sram/A_REN
    shift  hold  fast_1p32V_m40C      +0.069  port                     hwrite -> u_ahb_registers/u_ahb_slave.access_write$_DFF_P_/D

Release 2.1's worst setup path is no longer an SRAM read: the macro clocks
lead their read-data registers as in release 2.0, and the setup slack that
the recovery gave back elsewhere leaves a lane stage path the worst. Its
worst hold is at a link port in shift mode, where the input budget falls to
0 ns, 0.043 ns against release 2.0's 0.069 ns, since hold repair no longer
pads ends that meet its margin.

Release 2.1 against release 2.0
===============================

Sign-off's figures come from the runs' reports, the clock figures, hold
share and utilization from the own checks.

=========================================  ========================  ========================
Figure                                     Release 2.0               Release 2.1
=========================================  ========================  ========================
Setup, worst (func and mbist, slow)        +0.309 ns                 +0.247 ns
Hold, worst (shift, fast)                  +0.069 ns                 +0.043 ns
Hold, worst (func and mbist, fast)         +0.097 ns                 +0.091 ns
``clk`` insertion delay, slow              2.085 ns                  2.162 ns
``clk`` skew, slow, all sinks              0.526 ns                  0.499 ns
``clk`` skew, slow, registers alone        0.384 ns                  0.329 ns
Port registers about their mean, slow      156 ps                    198 ps
Macro leads, slow                          0.228 to 0.288 ns         0.217 to 0.282 ns
Macro leads, fast                          0.088 to 0.167 ns         0.098 to 0.164 ns
IR at the virus power, VDD / VSS           12.05 / 8.83 mV           12.05 / 8.91 mV
IR at 1.25 x virus power, VDD / VSS        15.06 / 11.04 mV          15.06 / 11.14 mV
Hold cells, share of cell area             2.63%                     1.58%
Cell area                                  1,222,525 um2             1,218,379 um2
Spare cells                                none                      1,311 cells, 15,649 um2
Cells, synthesized                         58,709                    58,709
Cells placed in the final layout           78,872                    78,666
Utilization, core less keep-out            53.27%                    53.17%
Wire length                                5,980,651 um              6,029,112 um
Virus power, typical corner                247.9 mW                  247.5 mW
Sustained rate, per 1,000 cycles           3,000                     3,000
=========================================  ========================  ========================

The ``clk`` tree has 68 more sinks, the spare flops among the lanes'
ungated registers (8,294 registers against 8,226), and ``hclk`` one more. Its insertion delay grew by 0.08 ns and the port
registers spread by 42 ps more, inside the limits of 3.0 ns and 300 ps.
The IR drop is that of release 2.0 within 0.1 mV, as the plan expected:
the spares switch only their flops' clock pins, and the recovered cells
were hold buffers, which draw little at the virus workload.

Own checks
==========

The own checks ran 52 times alongside the sign-offs and all passed: 26 runs
on the four final layouts and 26 on damaged inputs, each of which failed as
it must (``build/signoff_logs/own_checks.log``). On release 2.1:

- ``spare_islands``: above.
- ``scan_shift``: 24 chains of 166 to 358 flops, 8,392 flops, flushed on the
  final netlist, and 69 spare flops counted off the chains; the damaged copy
  failed on chains 7 and 23 in simulation, on chain 5 at its end, and on
  spare flop ``spare_r01c02_sdfrbpq_0`` with its scan enable untied.
- ``reset_states``: every control output known after each reset, on the RTL
  and the netlist; the damaged copy failed on ``res0_valid``.
- ``hold_share``: 1,962 hold cells, 19,260 um2, 1.58% of the cell area
  (limit 10%); the damaged copy at 15.00% failed.
- ``check_floorplan --utilization-band 52.5 53.5``: 53.17%, 24 chains of
  8,392 registers and 69 spare flops off the chains; the damaged copy failed
  on each of its 7 faults.
- ``clock_tree_report --macro-lead 0.2 0.3``: every clock within its limits,
  every macro's pins on one net with a lead of 0.217 to 0.282 ns; the
  damaged runs failed on one ``A_BIST_CLK`` moved to a leaf and on a slowed
  ``clk`` leaf (skew 0.894 ns). At the fast corner the leads are 0.098 to
  0.164 ns, listed and not judged.
- ``address_hold``: the fit macros' addresses held in all 30 checks on the
  patched RTL and 30 on release 2.1's netlist; the damaged copies failed in
  every check.

The grade's, release 1.1's and the ECO's own checks gave the figures of
release 2.0's closing run. ``make views`` built the four hand-off sets of
``80c8f2e``, read each view back, and compared the LEFs with release 1.1's:
the ECO's equal, the grade's equal but for the antenna figures of 609 of its
683 pins with figures, release 2.1's equal but for those of 593, and each
damaged copy differing as it must.

Memory
======

The machine's used memory, sampled every 20 s by a loop outside the
project, peaked at 40.5 GB of 47 GB at 20:41 while the recorded runs of
release 2.1 and the grade went side by side. With the release run started
as a third run, the guard's samples every 5 s peaked at 45.4 GB at 21:27,
when free memory fell under 3 GB and the guard stopped the ECO's run. Two
runs at ``-j 6`` fit this machine; three do not, as the first closing run
of release 2.0 had shown.

Not run or not judged
=====================

- The DRC leaves out density, and the SRAMs are black boxes in DRC and LVS,
  as in every run of the block (sign-off's notes).
- Glitch power is left out: the activity comes from a run without cell
  delays (sign-off's note on power).
- The ``rtl`` check rests 1,305 of 29,376 compare points on 20,000 random
  cycles rather than a full proof (sign-off's note).
- The release bars were applied to release 2.1 alone. Releases 1.1 and
  2.0 passed them in their own releases and were signed off here with
  ``--record`` only.
- The ECO's sign-off ran 24 of its checks (all passed) and was then stopped
  by the memory guard; DRC, LVS and its other remaining checks were not run
  on it in this run. Its final DEF is byte for byte the one signed off in
  release 2.0's closing run.
- ``make signoff`` did not run to its end: its loop was stopped at 21:17 so
  that the release run could start by hand, and it printed no summary.
- ``make handoff`` was run for release 2.1 and the grade alone
  (``make release_handoff``), after their runs: each GDS was the one its
  sign-off judged, and the IR reports were written.
- CI ran on a clean clone of ``80c8f2e``, the closing commit, with an empty
  HOME: ``9 passed, 0 failed``. The commit that lands this record differs
  from it in documents and ``runs/signoff.csv`` only.
- No fix in metal was made or judged on the spares: the spare check shows
  that they stand ready, not that a given fix fits them.
- The trial layouts of "Room for the spares" were judged by sign-off's
  slack check alone, on the working checkout, and none of them is
  committed.
