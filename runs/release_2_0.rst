===========
Release 2.0
===========

Release 2.0 is the 160 MHz grade: release 1.2's function at a ``clk`` of
6.237 ns, laid out anew from synthesis, with release 1.1's abstract. Its
first closing run (record "160 MHz grade") ended ``SIGNOFF OPEN`` on one
line of the bench's patch set. This run signs it off.

The closing run of commit ``06d3e19`` was::

    make signoff SIGNOFF_OPTIONS="--record -j 6" SIGNOFF_RELEASE=signoff/muon_refit_160.toml

in a clean checkout with an empty build folder. make built release 1.1, the
ECO, the grade and the three hand-off sets, then ran the three sign-offs,
at most two side by side, the grade first, then the grade again at the
release bars (``signoff run signoff/muon_refit_160.toml --release -j 6
--out build/signoff/muon_refit_160_release``) once its recorded run had
passed, in the same checkout; the command takes ``--release`` and
``--record`` only in runs of their own. The project's own checks ran
alongside. make took 56 minutes of wall time. The three layouts and
hand-off sets took six. The recorded runs of the grade and release 1.1 then
went side by side and ended 24 and 25 minutes later; the ECO's recorded run
started as the grade's ended, and the grade's release run as release 1.1's
ended, and they took 28 and 14 minutes. The own checks ended five minutes
into the sign-offs. The grade's DRC, its longest check, took 1,428 s.

An earlier try of this closing run, of ``5d830d7``, which differs from
``06d3e19`` in documents only, was cut off when its machine was shut down,
after its grade and release 1.1 runs had passed and while the ECO's and the
release run went on. None of its results is used here; this run was made
anew from an empty build folder.

The three final DEFs equal those of the earlier closing runs: release 1.1
``096a9307af8bcf3b``, the ECO ``fce33eb8dce1d261`` and the grade
``c34049761d902142``.

Verdicts, from ``build/signoff_logs/``:

- Release 1.1: ``SIGNOFF PASS muon_refit: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record``.
- The ECO: ``SIGNOFF PASS muon_refit_station_mask: 30 passed; not
  applicable: rebuilt, levels, faults, record``.
- The grade, recorded: ``SIGNOFF PASS muon_refit_160: 30 passed; not
  applicable: rebuilt, levels, faults, record``, with no row in
  ``signoff/pending``.
- The grade at the release bars: ``SIGNOFF PASS muon_refit_160: 31 passed;
  not applicable: rebuilt, levels, faults``. Its ``goals`` check passed 4 of
  4 (3,000 candidates per 1,000 cycles against at least 2,520, latency 13
  cycles against at most 16, die area 4.4976 mm2 within its two bounds),
  and its ``record`` check 19 of 19: every figure listed and measured, and
  each of the 17 figures in ``runs/signoff.csv`` within its tolerance.
- The own checks: 36 runs, all passed (below).

``--record`` rewrote ``runs/signoff.csv`` with the figures it holds: the
clean checkout showed no change to it after the run.

The bench change
================

The bench's ``mask_resets`` run let ``rst_n`` fall 0.4, 2.0 and 6.6 ns
before an edge of ``clk`` by waiting the period less that time after an
edge; at 6.237 ns the third wait was -0.363 ns and the simulator stopped
(review case GR-6). The third point is now the period less 0.4 ns, 0.4 ns
after an edge: 6.6 ns at 7.0 ns as before, 5.837 ns at 6.237 ns, which the
run prints as 5.8 ns. ``git diff 01616b7 -- eco/station_mask/tb.patch``:

.. code-block:: diff

    @@ -798,7 +798,7 @@ index c75b8ac..54ea50a 100644
     +
     +      // A clear of the mask at the fall of rst_n would move the fit-table address of a read already enabled
     +      for (int point = 0; point < 3; point++) begin
    -+        before_edge_ns = point == 0 ? 0.4 : point == 1 ? 2.0 : 6.6;
    ++        before_edge_ns = point == 0 ? 0.4 : point == 1 ? 2.0 : clk_period - 0.4;
     +        progress($sformatf("mask resets: core reset in mid-traffic falling %0.1f ns before an edge of clk, masks set",
     +                           before_edge_ns));
     +        @(posedge clk);

Release 1.2's bench at 7.0 ns runs the same case as before: its log prints
"falling 6.6 ns before an edge of clk", and the wait after the edge is
0.4 ns either way. The five rows of ``signoff/pending`` for the grade went
with the change, and so did ``scripts/mask_resets_at_period``, which had run
the case on a copy. Before the closing run, ``signoff run --only
bench,coverage,mutants,gatesim`` passed on the grade (bench 17 of 17,
gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2) and on the ECO (the same
counts), in the working checkout.

The grade's recorded run, from ``build/signoff_logs/muon_refit_160.log``
(a short excerpt, checks in order of their time):

.. code-block:: text

    PASS  bench        17 of 17 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  slack        63 of 63 items passed, 144 s
    PASS  frozen       3 of 3 items passed, 179 s
    PASS  power        5 of 5 items passed, 319 s
    PASS  lvs          12 of 12 items passed, 392 s
    PASS  ir           2 of 2 items passed, 413 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 584 s
    PASS  rtl          7 of 7 items passed, 717 s
    PASS  drc          3 of 3 items passed, 1428 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS muon_refit_160: 30 passed; not applicable: rebuilt, levels, faults, record

Coverage gave 98.8% of lines and 97.8% of branches, and the mutant check
100% of the drawn mutants and of the control mutants. The IR items read
12.05 mV on VDD and 8.83 mV on VSS at the virus power (1.00% and 0.74% of
1.2 V, against 1.6%), 247.9 mW at the typical corner.

Worst paths
===========

``scripts/signoff_paths`` on each run's report gives the worst setup path at
the slow corner and the worst hold path at the fast corner of each mode.

The three configurations, from ``scripts/signoff_paths`` on
``build/signoff/NAME``; the grade's release run gave the grade's lines
again.

.. code-block:: text

    muon_refit (release 1.1), verdict PASS
    mode   check corner           slack (ns)  kind         start -> end
    func   setup slow_1p08V_125C      +0.496  SRAM read    u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.118  BIST         u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    mbist  setup slow_1p08V_125C      +0.496  SRAM read    u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    mbist  hold  fast_1p32V_m40C      +0.118  BIST         u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    shift  setup slow_1p08V_125C     +16.410  port         rst_n -> u_lane2/table_access[2]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.059  port         hwdata[29] -> u_ahb_registers/u_ahb_slave.request_data[61]$_DFF_P_/D

    muon_refit_station_mask (release 1.2, the ECO), verdict PASS
    func   setup slow_1p08V_125C      +0.496  SRAM read    u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.118  BIST         u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    mbist  setup slow_1p08V_125C      +0.496  SRAM read    u_lane0/u_mom_table.u_sram/A_DOUT[17] -> u_lane0/u_mom_table.read_data[17]$_DFF_P_/D
    mbist  hold  fast_1p32V_m40C      +0.118  BIST         u_bist_tdr0/u_busy_sync.stage1$_DFF_PN0_/Q -> u_bist_tdr0/u_busy_sync.stage2$_DFF_PN0_/D
    shift  setup slow_1p08V_125C     +16.405  port         rst_n -> u_lane2/table_access[2]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.060  port         hwdata[29] -> u_ahb_registers/u_ahb_slave.request_data[61]$_DFF_P_/D

    muon_refit_160 (release 2.0, the grade), verdict PASS
    func   setup slow_1p08V_125C      +0.309  SRAM read    u_lane0/u_phi_table.u_sram/A_DOUT[5] -> u_lane0/u_phi_table.read_data[5]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.097  SRAM input   u_lane0/table_write_access$_SDFF_PP0_/Q -> u_lane0/u_phi_table.u_sram/A_REN
    mbist  setup slow_1p08V_125C      +0.309  SRAM read    u_lane0/u_phi_table.u_sram/A_DOUT[5] -> u_lane0/u_phi_table.read_data[5]$_DFF_P_/D
    mbist  hold  fast_1p32V_m40C      +0.097  SRAM input   u_lane0/table_write_access$_SDFF_PP0_/Q -> u_lane0/u_phi_table.u_sram/A_REN
    shift  setup slow_1p08V_125C     +17.507  port         rst_n -> u_lane2/table_access[0]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.069  port         hwrite -> u_ahb_registers/u_ahb_slave.access_write$_DFF_P_/D

Shift mode's setup slack is large because that mode times ``clk`` at
40 ns. The grade's worst hold in func and mbist is now at an SRAM input,
0.097 ns at the fast corner, where release 1.1's is at a synchroniser.

Macro clock schedule
====================

``scripts/clock_tree_report --sdc grade_160/constraints/func.sdc`` on the
grade's final DEF, in the own checks of this run: at the slow corner with
``--macro-lead 0.2 0.3``, which judges, and at the fast corner, which lists.
Each macro's ``A_CLK`` and ``A_BIST_CLK`` are on one net
(``clock_macro_N_net``) at both corners. The lead is the mean late arrival
of the macro's read-data registers less the late arrival at ``A_CLK``.

============================  =========  =========  =========  =========  =========  =========
Macro                         ``A_CLK``  Registers  Lead       ``A_CLK``  Registers  Lead
                              slow (ns)  slow (ns)  slow (ns)  fast (ns)  fast (ns)  fast (ns)
============================  =========  =========  =========  =========  =========  =========
``u_lane0/u_align_table``     1.650      1.938      0.288      0.765      0.919      0.154
``u_lane0/u_curv_table``      1.762      2.019      0.257      0.853      0.972      0.119
``u_lane0/u_mom_table``       1.704      1.944      0.241      0.785      0.924      0.139
``u_lane0/u_phi_table``       1.777      2.005      0.228      0.883      0.971      0.088
``u_lane0/u_win_table``       1.708      1.977      0.269      0.840      1.006      0.167
``u_lane1/u_align_table``     1.702      1.964      0.262      0.827      0.946      0.119
``u_lane1/u_curv_table``      1.740      1.986      0.246      0.816      0.929      0.113
``u_lane1/u_mom_table``       1.706      1.983      0.278      0.825      0.953      0.128
``u_lane1/u_phi_table``       1.735      1.982      0.247      0.812      0.923      0.111
``u_lane1/u_win_table``       1.663      1.921      0.258      0.779      0.892      0.113
``u_lane2/u_align_table``     1.559      1.816      0.257      0.757      0.874      0.117
``u_lane2/u_curv_table``      1.583      1.847      0.264      0.756      0.885      0.129
``u_lane2/u_mom_table``       1.571      1.820      0.249      0.759      0.878      0.119
``u_lane2/u_phi_table``       1.586      1.861      0.275      0.758      0.888      0.130
``u_lane2/u_win_table``       1.608      1.858      0.250      0.768      0.883      0.115
============================  =========  =========  =========  =========  =========  =========

The leads are 0.228 to 0.288 ns at the slow corner, inside the plan's
bound, and 0.088 to 0.167 ns at the fast corner. The plan bounds the lead
at the slow corner only (review case GR-1, corrected after the first
closing run): the leads are cell delays, which about halve at the fast
corner, and there the early clock bears only on the hold of the macros'
outputs, which sign-off's hold check passes in func and mbist (above).

The tree tables of the same reports, with the skew over the registers alone
(``reg_skew``) beside the judged skew over registers and macro clock pins:

.. code-block:: text

    slow corner
    clock       regs macros  earliest insertion    skew reg_skew    mean  ports  port_off
    clk         8226     30     1.559     2.085   0.526    0.384   1.845    576     0.156
    hclk         166      0     0.964     1.052   0.088    0.088   1.033    120     0.069
    jtag_tck     173      0     1.336     1.417   0.081    0.081   1.378    173     0.042
    fast corner
    clk         8226     30     0.756     1.039   0.283    0.235   0.886    576     0.112
    hclk         166      0     0.469     0.486   0.018    0.018   0.478    120     0.009
    jtag_tck     173      0     0.680     0.721   0.041    0.041   0.698    173     0.023

The macros' ``A_CLK`` pins are edge-triggered in their Liberty, so the
report counted them among the registers before this release (8,241 then,
8,226 now); the mean arrival and the port register figure did not move.
Releases 1.1 and 1.2 have the same skew over the registers alone as over
all sinks, 0.276 and 0.281 ns.

The grade against release 1.2
=============================

Release 1.2 at 7.0 ns (its closing run's figures, which this run's
ECO sign-off repeats) against the grade at 6.237 ns. Sign-off's figures come
from the runs' reports, the clock figures, hold share and utilization from
the own checks.

=========================================  ========================  ========================
Figure                                     Release 1.2 (7.0 ns)      Grade (6.237 ns)
=========================================  ========================  ========================
Setup, worst (func and mbist, slow)        +0.496 ns                 +0.309 ns
Hold, worst (shift, fast)                  +0.060 ns                 +0.069 ns
Hold, worst (func and mbist, fast)         +0.118 ns                 +0.097 ns
``clk`` insertion delay, slow              2.131 ns                  2.085 ns
``clk`` skew, slow, all sinks              0.281 ns                  0.526 ns
``clk`` skew, slow, registers alone        0.281 ns                  0.384 ns
Port registers about their mean, slow      98 ps                     156 ps
Macro leads, slow                          0.000 to 0.099 ns         0.228 to 0.288 ns
Macro leads, fast                          not bounded               0.088 to 0.167 ns
IR at the virus power, VDD / VSS           11.29 / 7.82 mV           12.05 / 8.83 mV
IR at 1.25 x virus power, VDD / VSS        14.11 / 9.78 mV           15.06 / 11.04 mV
Hold cells, share of cell area             3.27%                     2.63%
Cell area                                  1,218,781 um2             1,222,525 um2
Cells, synthesized                         57,262 and 158 added      58,709
Utilization, core less keep-out            53.2%                     53.27%
Wire length                                6,005,720 um              5,980,651 um
Virus power, typical corner                223.2 mW                  247.9 mW
Sustained rate, per 1,000 cycles           3,000                     3,000
Latency                                    13 cycles (91.0 ns)       13 cycles (81.1 ns)
=========================================  ========================  ========================

Own checks
==========

The own checks ran 36 times, alongside the sign-offs, and all passed: 18
runs on the three final layouts and 18 on damaged inputs, each of which
failed as it must (``build/signoff_logs/own_checks.log``). On the grade:

- ``scan_shift``: 24 chains of 166 to 358 flops, 8,392 flops, flushed on
  the final netlist; the damaged copy failed on chains 7 and 23 in
  simulation and on chain 5 at its end.
- ``reset_states``: every control output known after each reset, on the RTL
  and the netlist; the damaged copy failed on ``res0_valid``.
- ``hold_share``: 3,579 hold cells, 2.63% of the cell area (limit 10%); the
  damaged copy at 15.00% failed.
- ``check_floorplan --utilization-band 52.5 53.5``: 53.27%; the damaged
  copy, at 55.09% among its faults, failed.
- ``clock_tree_report --macro-lead 0.2 0.3``: every clock within its limits
  and every macro's pins on one net with its lead in range (above); the
  damaged run, with one ``A_BIST_CLK`` moved to a leaf, failed on it, and
  the run with a slowed ``clk`` leaf failed on skew (1.036 ns).
- ``address_hold`` (review case ER-1), new on the grade: the fit macros'
  addresses held from the fall of ``rst_n`` to the next edge in all 30
  checks on the patched RTL and 30 on the grade's final netlist; the
  damaged copies, whose mask flops clear at once, failed in every check.
  Its bench runs at its own ``clk`` of 7.0 ns, a constant of the locked
  bench; the reset points that it tries, 0.1 to 5.5 ns before an edge,
  fall inside a 6.237 ns cycle too.

Release 1.1's and the ECO's own checks gave the figures of their earlier
closing runs: hold cells 3.27% on both, utilization 53.1% and 53.2%, clk
insertion delay 2.124 and 2.131 ns with skew 0.276 and 0.281 ns, port
registers 98 ps, and ``address_hold`` passing on the ECO.

``make views``, a prerequisite of ``make signoff``, built the three hand-off
sets of ``06d3e19``, read each view back, and compared the ECO's and the
grade's LEF with release 1.1's: the ECO's equal, the grade's equal but for
the antenna figures of 609 of its 683 pins with figures, and each damaged
copy differing as it must.

Memory
======

The first closing run of release 2.0 ran three sign-offs side by side at
``-j 5`` each and ran out of the machine's 47 GB 21 minutes in; its ECO run
counted as failed and was made again alone. This run kept two sign-offs
side by side at ``-j 6`` each, with the own checks alongside. The machine's used memory,
sampled every 20 s by a loop outside the project, peaked at 36.7 GB of
47 GB, 13 minutes into the sign-offs, while the grade's and release 1.1's
recorded runs went side by side. No run was stopped.

Not run or not judged
=====================

- The DRC leaves out density, and the SRAMs are black boxes in DRC and LVS,
  as in every run of the block (sign-off's notes).
- Glitch power is left out: the activity comes from a run without cell
  delays (sign-off's note on power).
- The ``rtl`` check rests 1,305 of 29,376 compare points on 20,000 random
  cycles rather than a full proof, as in the first closing run (sign-off's
  note).
- The release bars were applied to the grade alone. Releases 1.1 and 1.2
  passed them in their own releases and were signed off here with
  ``--record`` only.
- No mutant survived, so no miss is listed for the new period.
- ``make handoff`` ran after the closing run, in the same checkout: it
  checked each configuration's GDS against the one its sign-off judged
  (verdict PASS for all three) and wrote the IR reports.
- CI ran on a clean clone of the commit that lands this record, not of
  ``06d3e19``; the two differ in documents only.
