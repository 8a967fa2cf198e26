===========
Release 2.2
===========

Release 2.2 is release 2.1 with the core reset's crossings repaired (plan,
"Release 2.2: reset crossings"), laid out anew with spare islands at the
same limits. Releases 1.1 to 2.1 carry the two faults that it repairs,
design review RC-1 and RC-2.

The faults and their tests
==========================

In releases 1.1 to 2.1 the AHB slave's state machine, request,
``hreadyout``, ``hresp`` and read data read the core reset flag, which
``rst_n`` sets asynchronously, without a synchronizer. The BIST engine
cleared its status with ``DONE`` on the asynchronous core reset, while the
BIST register qualified the status by a ``jtag_tck`` copy of ``DONE``. An
RTL simulation moves every flop at once and shows neither fault at the
ports, so two tests were written against the interface specification before
the repair was judged, and were run on release 2.1's RTL:

- ``eco/reset_crossing/core_reset_flag_tb.sv`` runs two copies of the
  register unit, whose core reset falls 0.1 ns before and 0.1 ns after an
  ``hclk`` edge, and lets every subset of the slave's registers take the
  late copy's value at that edge.
- The bench's ``bist`` run scans the status of a passed run with ``rst_n``
  falling at six times from before Select-DR to the capture edge.

``scripts/reset_crossings --damage`` on release 2.1's RTL, with release
2.2's bench, in the working checkout:

.. code-block:: text

    reset_crossings: flag testbench on release 2.1's RTL: 112 of 224 trials failed; the write with request late wedged the next BEAMSPOT read; 32 trials at the completing edge gave a one-cycle ERROR; other reasons: none; simulator exit 1
    reset_crossings: bench on release 2.1's RTL: BENCH FAIL 12 misses, first: bist: lane 0 captured DONE 1 MACRO_DONE 00000 MACRO_FAIL 00000 FAIL_ADDR 0 with rst_n falling 72.0 ns into the scan, neither the run's status nor the reset state; 12 captures showed DONE 1 with the status cleared (rst_n falling [72.0, 150.0, 200.0, 249.9] ns into the scan); 0 other misses; simulator exit 0

The write whose request saw the flag late ended with ERROR and left the
request high, and the next ``BEAMSPOT`` read waited past its bound of 300
``hclk`` cycles. On release 2.2's RTL all 448 trials of the flag testbench
pass (the sixth register there is the first of the flag's two flops), and
the 18 captures show either the run's status (15) or the reset state (3).

The repair reads the flag through two ``hclk`` flops and takes the engine's
status flops off the reset. The review of the plan's section (RC-3) then
showed that a write taken in the two edges before the slave sees the flag
raises a request after a short core reset has ended, which the core served
while the slave answered ERROR. The core now waits until it has seen the
slave's view of the flag set and clear. The bench's ``resets`` run writes
``STATION_MASK`` and ``BEAMSPOT`` at edges 1 and 2 after a 2 ns core reset,
and ``scripts/reset_crossings --damage`` runs it on a copy of release 2.2's
RTL whose core does not wait:

.. code-block:: text

    reset_crossings: bench's +test=resets run on the repaired RTL arming without waiting for the flag: BENCH FAIL 2 misses, first: resets: STATION_MASK write of lane 1 taken at edge 1 after a short core reset took effect: read 00000006 after the flag cleared, expected 0; 2 of 4 writes after a short core reset took effect (BEAMSPOT at edge 1, STATION_MASK at edge 1), all answered ERROR; 0 other misses; simulator exit 0

The writes taken at edge 2 pass on every RTL, because the slave raises
their request at edge 3, the first edge that sees the flag. They check the
outcome but cannot catch this fault.

The synchronized flag moves the edges that the interface specification's
"Resets" gives, and the bench's ``resets`` run follows them. On release
2.1's RTL the run with release 2.2's bench fails on exactly those edges:

.. code-block:: text

    MISS resets: STATUS read at edge 2 after rst_n falls gave 00000001 OKAY, expected 00000000
    MISS resets: STATUS read at edge 5 after rst_n rises gave 00000000 OKAY, expected 00000001
    MISS resets: STATUS read at edge 5 after hresetn, with the flag set when it fell, gave 00000000 OKAY

Layouts
=======

Each layout is a whole run of release 2.2's setting from its synthesis, on
four threads, judged by sign-off's slack check and the project's own
checks in the working checkout:

=============================  ====================  ===========  ==========  =========  ==============================
RTL and flow                   Final DEF             Utilization  Setup (ns)  Hold (ns)  Outcome
=============================  ====================  ===========  ==========  =========  ==============================
Flag and status repaired,      ``14e638116a04f99a``  in band      +0.061      +0.048     superseded by the core's wait
release 2.1's flow                                                                       (RC-3)
The core waits for the flag,   ``5822e02358b7076c``  53.60%       +0.270      +0.046     utilization outside 52.5% to
release 2.1's flow                                                                       53.5%, one macro lead 0.197 ns
The same, inverters at the     ``6d4277a7cf6ec66f``  53.34%       +0.145      +0.048     kept, release 2.2
``clk`` leaves
=============================  ====================  ===========  ==========  =========  ==============================

The second layout's cells took 17,600 um2 more than release 2.1's. By the
names that the flow gives its cells, 13,000 um2 of it were the leaf cells of
the lanes' ``clk`` branches, which the tree builder had made ``buf_4`` and
``buf_8`` where release 2.1's tree has ``inv_4`` and ``inv_8``. The area
recovery after the tree then took back nothing, where it took back
4,119 um2 in release 2.1. Naming the two inverters as the leaf drivers of
the ``clk`` branches, in release 2.2's setting alone, gave 819 ``inv_4`` and
90 ``inv_8`` leaves, a recovery of 6,247 um2, 53.34% and every macro lead
between 0.220 and 0.289 ns. The setup slack fell from +0.270 ns to +0.145
ns, since the recovery gives back the slack beyond 0.12 ns.

Closing run
===========

The closing run of commit ``b5faf3f`` was::

    make signoff SIGNOFF_OPTIONS="--record -j 6" SIGNOFF_RELEASE=signoff/muon_refit_reset_crossing.toml

in a clean checkout with an empty build folder. make built release 1.1's
layout, whose outline and pins release 2.2 keeps, release 2.2's layout and
both hand-off sets in 8 minutes, and then ran release 2.2's recorded
sign-off from 06:32 to 07:18 and its run at the release bars from 07:18 to
07:36, one at a time, with the project's own checks alongside. make ended
with exit code 0 after 71.5 minutes::

    signoff: own checks run: 18
    signoff: the sign-off runs and the project's own checks passed: muon_refit_reset_crossing

The final DEFs: release 1.1 ``096a9307af8bcf3b``, as in its earlier closing
runs, and release 2.2 ``6d4277a7cf6ec66f``, the same as the working
checkout's layout that the table above keeps. Release 2.1's layout, built
again in the working checkout with the same flow scripts, gave its own
closing DEF ``0fd3af57406568ba``.

Verdicts, from ``build/signoff_logs/``:

- Recorded: ``SIGNOFF PASS muon_refit_reset_crossing: 30 passed; not
  applicable: rebuilt, levels, faults, record``, with no row in
  ``signoff/pending``. Its ``record`` check wrote 17 figures to
  ``runs/signoff.csv``. DRC took 2,766 s, the kit's main and extra rules.
- At the release bars: ``SIGNOFF PASS muon_refit_reset_crossing: 31
  passed; not applicable: rebuilt, levels, faults``. ``goals`` passed 4 of
  4 (3,000 candidates per 1,000 cycles against at least 2,520, latency 13
  cycles against at most 16, die area 4.4976 mm2 within its two bounds) and
  ``record`` 19 of 19.

Two earlier starts of the closing run were stopped and are not used. The
one of ``81856b5`` failed the own check ``scripts/reset_crossings
--damage``, since a clean checkout that builds release 2.2 alone had not
applied the station mask's patch set that the check runs as release 2.1's
RTL; ``966186b`` makes ``make signoff`` apply it. The one of ``966186b``
failed ``scripts/clock_tree_report --damage``, which found no buffer at the
``clk`` leaves to slow, since release 2.2's leaves are inverters; its
recorded sign-off had passed 28 checks, DRC not yet among them, when it was
stopped. ``b5faf3f`` makes the damaged run slow a buffer a level up.

Coverage gave 98.8% of lines and 97.9% of branches. The mutant check
caught 29 of the 30 drawn mutants and 20 of 20 control mutants, against
bars of 85% and 70%. The survivor is the core's synchronized copy of the
AHB side's flag view inverted (``u_reset_seen_sync.stage2``), with which the
core arms its handshake once it sees the view set, instead of waiting for
it to clear. In a zero-delay simulation the stale request reaches the core
at the same ``clk`` edge as the view, so no test at the ports sees the
difference. ``eco/reset_crossing/request_skew_tb.sv``, added after the
closing run, holds the core's request synchronizer at its old value for one
and two ``clk`` edges: release 2.2 keeps the register at its reset value in
all six trials, and the mutant lets the write take effect under ERROR when
the request is two edges late, not when it is one. ``scripts/reset_crossings``
with and without ``--damage`` passed at ``da63553``.

Figures
=======

``scripts/signoff_paths`` on the recorded run:

.. code-block:: text

    mode   check corner           slack (ns)  kind                     start -> end
    func   setup slow_1p08V_125C      +0.145  register unit            u_ahb_registers/u_ahb_slave.request_addr[4]$_DFF_P_/Q -> u_ahb_registers/u_core_registers.response_data[5]$_DFF_P_/D
    func   hold  fast_1p32V_m40C      +0.062  BIST                     u_lane2/u_bist.memory_enable[3]$_SDFF_PP0_/Q -> u_lane2/u_mom_table.u_sram/A_BIST_MEN
    shift  setup slow_1p08V_125C     +16.175  port                     rst_n -> u_lane2/u_bist.memory_enable[3]$_SDFF_PP0_/D
    shift  hold  fast_1p32V_m40C      +0.048  port                     link2_data[0] -> u_link_receiver/port_data[224]$_DFF_P_/D

The worst setup path is the register handshake's request address into the
core's read data, a crossing bounded by the core period. The IR report of
``make handoff`` in the same checkout:

.. code-block:: text

    VDD: 232540 pins, worst drop 12.28 mV at (1090, 840) um on clkbuf_leaf_31_clock_lane1_registers_net, 15.35 mV at 1.25 times the power; mean over the pins 9.09 mV
    VSS: 232525 pins, worst drop 8.98 mV at (883, 835) um on FILLER_217_1815, 11.23 mV at 1.25 times the power; mean over the pins 6.13 mV

=====================================  ===========  ===========
Figure                                 Release 2.1  Release 2.2
=====================================  ===========  ===========
Synthesized cells                      58,709       58,792
Setup slack, slow (ns)                 +0.247       +0.145
Hold slack, fast, shift (ns)           +0.043       +0.048
Utilization, core less keep-out        53.17%       53.34%
Hold cells, share of cell area         1.58%        1.52%
``clk`` insertion delay, slow (ns)     2.162        2.025
``clk`` skew, slow (ns)                0.499        0.462
``clk`` skew over registers (ns)       0.329        0.351
Port registers about their mean (ps)   198          171
Macro leads, slow (ns)                 0.217-0.282  0.220-0.289
Macro leads, fast (ns)                 0.098-0.164  0.097-0.139
Virus power, typical (mW)              247.5        248.2
IR drop at 1.25 x, VDD / VSS (mV)      15.06/11.14  15.35/11.23
Spare reach (um)                       246          246
=====================================  ===========  ===========

Release 2.1's figures come from its closing run of ``80c8f2e``, release
2.2's from this run and its own checks, and the clock figures from
``scripts/clock_tree_report`` on the final DEF. ``make handoff`` wrote
release 2.2's hand-off set and IR report, each read back, and its LEF
equals release 1.1's but for the antenna figures of 597 of 683 pins.

What was not run
================

- Releases 1.1, 1.2, 2.0 and 2.1 were not signed off again. Their sources
  and layouts are unchanged, and releases 1.1 and 2.1 were rebuilt to their
  closing DEFs this session.
- No fix in metal was tried; release 2.2 is a new layout.
- The sign-off's mutant check was not run again after
  ``request_skew_tb.sv`` was added, since that testbench is the project's
  own and not the sign-off bench, which the check counts.
- The edges of a core reset shorter than two ``hclk`` periods (interface
  specification, "Resets") are not checked one by one.
