=================
160 MHz grade
=================

Release 2.0 is the 160 MHz grade: release 1.2's function at a ``clk`` of
6.237 ns, laid out anew from synthesis, with release 1.1's abstract. The
closing run of commit ``1427b7f`` built and signed off all three
configurations side by side with ``make signoff SIGNOFF_OPTIONS="--record
-j 5"`` in a clean checkout with an empty build folder, and then ran the
project's own checks on the three final layouts, in 138
minutes.

The three DEFs of the run were those of the working build: release 1.1
``096a9307af8bcf3b`` and the ECO ``fce33eb8dce1d261``, as in their own
closing runs, and the grade ``c34049761d902142``.

- The grade ended ``SIGNOFF OPEN``, with 26 checks passed and four open,
  each on a row of ``signoff/pending``: bench (16 of 17 runs), coverage and
  mutants (not judged), and gatesim (22 of 24). All four stop on one cause,
  the bench's ``mask_resets`` run (below). DRC on the kit's main and extra
  rules, LVS, frozen, slack, IR, ``equiv`` and ``rtl`` passed.
- Release 1.1 ended ``SIGNOFF PASS`` with 29 checks passed, as before.
- The ECO's sign-off process was stopped by the kernel for lack of memory
  after 17 checks had passed (``dmesg``: "Out of memory: Killed process
  ... (python3) ... anon-rss:8776160kB"), while the three runs' DRC jobs of
  the extra rules ran side by side. ``make signoff`` listed that run as
  failed and nothing else. The ECO's sign-off was then made again alone in
  the same checkout, ``signoff run signoff/muon_refit_station_mask.toml
  --record -j 8`` (94 minutes), and ended ``SIGNOFF PASS`` with 30 checks
  passed, DRC of the main and extra rules, LVS, ``equiv`` and the frozen
  goals among them, with the same figures as its own closing run.
- The project's own checks passed on all three final layouts, each failing
  on its damaged input (34 runs).

.. code-block:: text

    OPEN  bench        16 of 17 items passed, 459 s
    OPEN  coverage     1 of 2 items passed, 460 s
    PASS  frozen       3 of 3 items passed, 766 s
    PASS  slack        63 of 63 items passed, 990 s
    OPEN  mutants      0 of 1 items passed, 1127 s
    PASS  ir           2 of 2 items passed, 1851 s
    PASS  lvs          12 of 12 items passed, 1920 s
    OPEN  gatesim      22 of 24 items passed, 1948 s
    PASS  drc          3 of 3 items passed, 6107 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN muon_refit_160 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The bench's ``mask_resets`` run lets ``rst_n`` fall 0.4, 2.0 and 6.6 ns
before an edge of ``clk`` by waiting ``clk_period`` less that time after an
edge. At 6.237 ns the third wait is -0.363 ns, and the simulator stops
("Missed a time slot"). The offsets come from ``eco/station_mask/tb.patch``,
which is locked, so the run cannot pass at this period until that file
bounds the offset by the period. Coverage and the mutant check need every
run to pass, so neither is judged for the grade. A script of the time,
``scripts/mask_resets_at_period``, ran the case on a copy whose third offset
is ``clk_period - 0.4`` ns (6.6 ns at 7.0 ns): it passed on the grade's RTL
and final netlist at 6.237 ns and failed, as it must, with the masks left
set by the core reset (run in the working checkout on the same netlist,
SHA-256 ``6adc2e6ec9b28ffb``). The bench's patch set now takes that offset
from the period, and the script was removed (run record "Release 2.0").

How the grade was closed
========================

Release 1.2's layout missed setup by 0.267 ns at 6.237 ns, 40 of its 50
worst endpoints being SRAM reads ("160 MHz baseline"). The grade took the
time from the macro clock schedule and from synthesis at the period, in
three layouts, each judged by sign-off's timing:

=====================  ==========  ===============  ===========================  ==============
Layout                 Setup (ns)  Hold (ns)        Macro leads, slow (ns)       Frozen pins
=====================  ==========  ===============  ===========================  ==============
First, macro clocks    +0.216      +0.076 (shift)   not measured on the routed   not run
set before routing                                  layout
Padding and buffer     +0.274      +0.075 (shift)   0.183 to 0.371, 5 of 15      647 pins moved,
sized (``ec0c1f9``)                                 outside 0.2 to 0.3           609 out of order
Pins copied, macro     +0.309      +0.069 (shift)   0.228 to 0.288               equal
clock ECO
(``59ab1e5``)
=====================  ==========  ===============  ===========================  ==============

- Synthesis at 6.237 ns and the flow's repair met every logic path: the
  worst lane stage path of the baseline (-0.077 ns) left the worst 50 at
  once. No RTL patch was needed.
- The clock tree stage leaves the macros' clock pins out of the tree and
  drives both pins of each macro from a buffer of its own, tapped on the tree
  of its read-data registers and padded for a lead of 0.22 to 0.28 ns as
  estimated before routing. The routed wires moved the leads by up to
  0.1 ns either way, so a stage on the routed database (``5_clocks``) now
  resizes the macro's buffer and padding from the leads that the clock tree
  report measures there.
- The grade first placed its own pins, which sign-off's frozen check failed;
  its floorplan now copies every signal pin from release 1.1's floorplan.

Worst paths
===========

``scripts/signoff_paths`` on each run's report gives the worst setup path at
the slow corner and the worst hold path at the fast corner of each mode.

.. code-block:: text

    signoff_paths: muon_refit_160, verdict OPEN
    mode   check corner           slack (ns)  kind            start -> end
    func   setup slow_1p08V_125C      +0.309  SRAM read       u_lane0/u_phi_table.u_sram/A_DOUT[5] -> u_lane0/u_phi_table.read_data[5]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.097  SRAM input      u_lane0/table_write_access$_SDFF_PP0_/Q -> u_lane0/u_phi_table.u_sram/A_REN
    mbist  setup slow_1p08V_125C      +0.309  SRAM read       u_lane0/u_phi_table.u_sram/A_DOUT[5] -> u_lane0/u_phi_table.read_data[5]$_DFF_P_/D
    mbist  hold  fast_1p32V_m40C      +0.097  SRAM input      u_lane0/table_write_access$_SDFF_PP0_/Q -> u_lane0/u_phi_table.u_sram/A_REN
    shift  setup slow_1p08V_125C     +17.507  port            rst_n -> u_lane2/table_access[0]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.069  port            hwrite -> u_ahb_registers/u_ahb_slave.access_write$_DFF_P_/D

    signoff_paths: muon_refit, verdict PASS
    mode   check corner           slack (ns)  kind            start -> end
    func   setup slow_1p08V_125C      +0.496  SRAM read       u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.118  BIST            u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    mbist  setup slow_1p08V_125C      +0.496  SRAM read       u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    mbist  hold  fast_1p32V_m40C      +0.118  BIST            u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    shift  setup slow_1p08V_125C     +16.410  port            rst_n -> u_lane2/table_access[2]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.059  port            hwdata[29] -> u_ahb_registers/u_ahb_slave.request_data[61]$_DFF_P_/D

.. code-block:: text

    signoff_paths: muon_refit_station_mask, verdict PASS
    mode   check corner           slack (ns)  kind            start -> end
    func   setup slow_1p08V_125C      +0.496  SRAM read       u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.118  BIST            u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    mbist  setup slow_1p08V_125C      +0.496  SRAM read       u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    mbist  hold  fast_1p32V_m40C      +0.118  BIST            u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    shift  setup slow_1p08V_125C     +16.405  port            rst_n -> u_lane2/table_access[2]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.060  port            hwdata[29] -> u_ahb_registers/u_ahb_slave.request_data[61]$_DFF_P_/D

The grade's worst setup path is the read of the macro with the shortest
lead (lane 0's phi table, 0.228 ns), and its worst hold path in func and
mbist a table input of the same macro. The shift mode's setup paths are
timed at 40 ns.

Macro clock schedule
====================

``scripts/clock_tree_report --sdc grade_160/constraints/func.sdc`` on the
grade's final DEF, at the slow corner with ``--macro-lead 0.2 0.3`` and at
the fast corner without a bound. Each macro's ``A_CLK`` and ``A_BIST_CLK``
are on one net (``clock_macro_N_net``). The lead is the mean late arrival
of the macro's read-data registers less the late arrival at ``A_CLK``.

============================  ==========  ==========  ==========  ==========
Macro                         ``A_CLK``,  Registers,  Lead,       Lead,
                              slow (ns)   slow (ns)   slow (ns)   fast (ns)
============================  ==========  ==========  ==========  ==========
``u_lane0/u_align_table``     1.650       1.938       0.288       0.154
``u_lane0/u_curv_table``      1.762       2.019       0.257       0.119
``u_lane0/u_mom_table``       1.704       1.944       0.241       0.139
``u_lane0/u_phi_table``       1.777       2.005       0.228       0.088
``u_lane0/u_win_table``       1.708       1.977       0.269       0.167
``u_lane1/u_align_table``     1.702       1.964       0.262       0.119
``u_lane1/u_curv_table``      1.740       1.986       0.246       0.113
``u_lane1/u_mom_table``       1.706       1.983       0.278       0.128
``u_lane1/u_phi_table``       1.735       1.982       0.247       0.111
``u_lane1/u_win_table``       1.663       1.921       0.258       0.113
``u_lane2/u_align_table``     1.559       1.816       0.257       0.117
``u_lane2/u_curv_table``      1.583       1.847       0.264       0.129
``u_lane2/u_mom_table``       1.571       1.820       0.249       0.119
``u_lane2/u_phi_table``       1.586       1.861       0.275       0.130
``u_lane2/u_win_table``       1.608       1.858       0.250       0.115
============================  ==========  ==========  ==========  ==========

The fast leads, 0.088 to 0.167 ns, lie below the 0.2 ns that the design
plan asks for at the fast corner. The leads are made of cell delays, which
about halve at the fast corner, so 0.2 ns there would need about 0.4 ns at
the slow corner, outside its range. Setup at the fast corner keeps about
2 ns. This stood as an open item until the plan was corrected to bound the
lead at the slow corner only (review case GR-1, run record "Release 2.0").

Releases 1.1 and 1.2
====================

Release 1.1 rebuilt to ``096a9307af8bcf3b`` and ended ``SIGNOFF PASS``
with 29 checks passed; the ECO rebuilt to ``fce33eb8dce1d261`` and, in its
run made alone after the first was stopped for memory, ended ``SIGNOFF
PASS`` with 30. Their figures in ``runs/signoff.csv`` are unchanged.

``scripts/clock_tree_report`` lists the macros of both final layouts without
a bound. On both, ``A_CLK`` and ``A_BIST_CLK`` of 13 of the 15 macros are on
different leaf nets (lane 0's and lane 1's phi tables excepted), with leads
of 0.000 to 0.099 ns at the slow corner. Release 1.1's listing:

.. code-block:: text

    macro                        clock    shared     A_CLK A_BIST_CLK  regs regs_mean    lead
    u_lane0/u_align_table.u_sram clk          no     1.901      1.904    64     1.945   0.044
    u_lane0/u_curv_table.u_sram  clk          no     1.887      1.910    64     1.950   0.064
    u_lane0/u_mom_table.u_sram   clk          no     1.993      1.939    32     1.993   0.000
    u_lane0/u_phi_table.u_sram   clk         yes     1.949      1.949    64     1.973   0.024
    u_lane0/u_win_table.u_sram   clk          no     1.900      1.908    32     1.949   0.050
    u_lane1/u_align_table.u_sram clk          no     1.870      1.870    64     1.938   0.068
    u_lane1/u_curv_table.u_sram  clk          no     1.892      1.891    64     1.962   0.070
    u_lane1/u_mom_table.u_sram   clk          no     1.853      1.852    32     1.953   0.099
    u_lane1/u_phi_table.u_sram   clk         yes     1.916      1.916    64     1.953   0.038
    u_lane1/u_win_table.u_sram   clk          no     1.915      1.919    32     1.968   0.052
    u_lane2/u_align_table.u_sram clk          no     1.886      1.885    64     1.948   0.062
    u_lane2/u_curv_table.u_sram  clk          no     1.918      1.921    64     1.972   0.054
    u_lane2/u_mom_table.u_sram   clk          no     1.911      1.912    32     1.966   0.055
    u_lane2/u_phi_table.u_sram   clk          no     1.944      1.940    64     1.994   0.050
    u_lane2/u_win_table.u_sram   clk          no     1.941      1.940    32     2.003   0.062

Release 1.2's listing has the same nets, its arrivals 1 to 3 ps later. On
sign-off's own parasitics of release 1.1's run, ``scripts/macro_clock_spread.tcl``
gives the spread of the two pins as -0.064 to +0.025 ns, and the worst mbist
read of a macro, less a later ``A_BIST_CLK``, keeps +0.496 ns at 7.0 ns
(lane 0's momentum table, whose ``A_BIST_CLK`` comes early). The weakness is
listed in the README, and the two releases are not changed for it.

Before and after
================

Release 1.2 at 7.0 ns against the grade at 6.237 ns. Sign-off's figures
come from the two runs' reports (release 1.2's from its run made alone in the same checkout),
the clock figures, hold share and utilization from the own checks.

=========================================  ========================  ========================
Figure                                     Release 1.2 (7.0 ns)      Grade (6.237 ns)
=========================================  ========================  ========================
Setup, worst (func and mbist, slow)        +0.496 ns                 +0.309 ns
Hold, worst (shift, fast)                  +0.060 ns                 +0.069 ns
Hold, worst (func and mbist, fast)         +0.118 ns                 +0.097 ns
``clk`` insertion delay, slow              2.131 ns                  2.085 ns
``clk`` skew, slow                         0.281 ns                  0.526 ns
Port registers about their mean, slow      98 ps                     156 ps
Macro leads, slow                          0.000 to 0.099 ns         0.228 to 0.288 ns
IR at 1.25 x virus power, VDD / VSS        14.11 / 9.78 mV           15.06 / 11.04 mV
Hold cells, share of cell area             3.27%                     2.63%
Cell area                                  1,218,781 um2             1,222,525 um2
Cells, synthesized                         57,262 and 158 added      58,709
Utilization, core less keep-out            53.2%                     53.27%
Wire length                                6,005,720 um              5,980,650 um
Virus power, typical corner                223.2 mW                  247.9 mW
=========================================  ========================  ========================

The grade's skew counts the macro pins, which are early on purpose.

Power and IR drop
=================

The virus workload ran at 6.237 ns. Power at the typical corner is
247.9 mW, 10.5% over release 1.1's 224.4 mW, against the clock's ratio of
12.2%. ``scripts/ir_hotspots --maps`` on both runs' drop tables:

=====================  =================  =================  ==================
Rail                   Release 1.1        160 MHz grade      At 1.25 x, grade
=====================  =================  =================  ==================
VDD worst drop         11.34 mV           12.05 mV           15.06 mV
VDD mean over pins     8.23 mV            9.08 mV
VSS worst drop         7.87 mV            8.83 mV            11.04 mV
VSS mean over pins     5.55 mV            6.12 mV
Current a rail         187.0 mA           206.6 mA           258 mA
=====================  =================  =================  ==================

Release 1.1's figures at 1.25 times the power were 14.18 mV and 9.83 mV.
Both grades stay well inside 24 mV a rail.

Release 1.1's worst VDD point was a port buffer at the west edge, at
(11, 1073) um, followed by tiles at the east edge at 600 to 700 um. The
grade's worst VDD tiles lie in the middle of the die, at x 900 to 1400 and
y 800 to 900 um (lane 1's south macro row and the channel below it), with
12.0 mV, and the east tile at 600 to 700 um follows at 12.01 mV. The middle
of the die is the farthest point from both tap rows, and the grade's own
placement puts more of the power there: summed over 200 um bands from the
instance powers of both runs (``scripts/power_bands``), the bands from y 800 to 1,200 um draw 67.6 mW
in the grade against 59.8 mW in release 1.1 (13% more), while the whole die
draws 10.5% more. The VSS hot spots stay where they were, along y 800 to
900 um. TopMetal1 and the TopVia2 arrays carry 79% of the VDD drop, as in
release 1.1, and no tile comes near the limit, so no strap or via was added:
the grid is as designed.

.. image:: ../doc/images/ir_drop_vdd_160.png
   :width: 240
   :alt: VDD drop map of the 160 MHz grade at the virus power, red at 19.2 mV

.. image:: ../doc/images/ir_drop_vss_160.png
   :width: 240
   :alt: VSS drop map of the 160 MHz grade at the virus power, red at 19.2 mV

Not run or not judged
=====================

- The grade's bench ``mask_resets`` run, its gate-level runs, coverage and
  the mutant check (above).
- The fast corner's macro lead has no bound in the own checks: the leads are
  0.088 to 0.167 ns against the plan's 0.2 to 0.3 ns there.
- ``scripts/address_hold`` (review case ER-1) runs on the ECO's layout
  only, not on the grade's.
- ``signoff run signoff/muon_refit_160.toml --release`` was not run: the
  grade's open rows fail the release bars.
- The DRC leaves out density, and the SRAMs are black boxes in DRC and LVS,
  as for releases 1.1 and 1.2.
