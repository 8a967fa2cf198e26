===========
Release 1.0
===========

Release 1.0 is commit ``f5e12c4``. Its whole sign-off run
was made by ``make signoff SIGNOFF_OPTIONS="--record -j 12"`` in a clean
checkout of that commit with an empty build folder, so synthesis, every layout
stage, the hand-off views with their read-backs, the sign-off run and the
project's own checks were all rebuilt from committed files. The run ended
``SIGNOFF FAIL``, and the own checks all passed, each also failing on its damaged input as it should. The run's figures are in
``runs/signoff.csv``. This run is also the closing run of the grid, clock
tree and mutant work against the third sign-off (``683ec56``).

A first try of the same command with ``--release`` added built every stage
and then stopped at the sign-off run, which keeps ``--release`` for a run
that compares its figures with a record written before it. The build folder
was emptied and the command run again with ``--record`` alone; this record is
of that second run. Its final DEF and netlist equal the working build's byte
for byte, which the figures in the README and the integration notes come
from.

Changes since the third sign-off
================================

- The grid has 10 um top straps, five-column rail stacks, a Metal2 link to
  the first rail above the keep-out, and every supply tap as a TopMetal2 pin
  at the die edge (run record "Power grid work").
- ``clk`` has a designed trunk from a root beside its pin to a hub at each
  lane's clock gates (run record "The clk tree design").
- The tie nets stay whole through the timing-driven global placement, so
  each tie load gets a tie cell of its own instead of a buffered tree across
  the die, and the routed repair also runs on slew misses.
- The interface specification settles a BIST start that meets a table
  access and what an AHB reset does to the core reset flag, and the bench
  checks both at the ports.
- The hand-off set holds one SDC a mode, and every view is read back.

Results
=======

The report's last lines:

.. code-block:: text

    FAIL  drc          3 of 5 items passed, 5723 s
            fail rule/Slt.c.TM1: 5 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (439.58, 31.92) in muon_refit, (1414.58, 31.92) in muon_refit, (364.58, 1896.49) in muon_refit and 2 more
            fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (364.58, 1922.74) in muon_refit, (1189.58, 1922.74) in muon_refit, (414.58, 1915.24) in muon_refit and 3 more
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL muon_refit (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

==============  =========  ===================================================
Check           Verdict    Figure or first line
==============  =========  ===================================================
lock, design    pass
bench           pass       3,000 candidates per 1,000 cycles, latency 13
coverage        pass       lines 99.7%, branches 98.3%
mutants         pass       30 of 30 caught, 20 of 20 in control logic
gatesim         pass       16 of 16: every run, BIST through the TAP among
                           them, on the synthesized and the routed netlist
                           from three random starts and from all ones
size            pass       57,262 cells
structure       pass
equiv, rtl      pass       rtl: 1,306 of 29,340 compare points rest on
                           20,000 random cycles, not a full proof
crossings       pass       12 of 12
placement       pass
macros, grid    pass
antenna         pass
routing         pass       no router marker, open or short
parasitics      pass
slack           pass       63 of 63, worst setup +0.531 ns (func, slow),
                           worst hold +0.016 ns (shift, fast)
electrical      pass       28 of 28
clocks          pass       33 of 33
sdc,            pass
constrained,
exceptions
corners         pass
power           pass       223.2 mW at the virus workload, typical corner
ir              pass       9.81 mV worst (0.82% against 1.6%)
lvs             pass       12 of 12, the SRAM macros as black boxes
drc             FAIL       11 markers: Slt.c.TM1 (5) and Slt.c.TM2 (6),
                           the 40 um supply tap shapes
goals           pass       die area 4,497,564 um2 among them
record          n/a        17 figures written to ``runs/signoff.csv``
==============  =========  ===================================================

Own checks:

.. code-block:: text

    scan_shift: passed, 24 chains of 166 to 358 flops, 8380 flops in all
    scan_shift: the damaged copy failed as it should, on chains [7, 23] alone in simulation and on chain 5 alone at its end
    reset_states: passed on the rtl and the netlist: every control output known after each reset
    reset_states: the damaged rtl and netlist failed as they should, on res0_valid alone
    hold_share: passed, 2.05% against the limit of 10%
    hold_share: the damaged copy failed as it should: hold cells take 15.00% of the cell area, not under the limit of 10%
    check_floorplan: all passed
    check_floorplan: the damaged copy failed as it should, on each of its 5 faults
    clock_tree_report: all clocks within limits, table in build/flow/6_final_clock_tree.rpt
    clock_tree_report: the damaged run failed as it should, on the skew of clk

Before and after
================

=====================================  ======================  ======================
Figure                                 Third sign-off          Release 1.0
                                       (``683ec56``)           (``f5e12c4``)
=====================================  ======================  ======================
Worst setup, slow corner               +0.378 ns (func)        +0.531 ns (func)
Worst hold, fast corner                +0.056 ns (shift)       +0.016 ns (shift)
clk insertion delay, slow              2.919 ns                2.032 ns
clk skew, slow                         0.340 ns                0.313 ns
Port registers about their mean, clk   0.196 ns                0.183 ns
IR drop VDD, at 1 and 1.25 times       17.18, 21.48 mV         9.81, 12.26 mV
IR drop VSS, at 1 and 1.25 times       16.95, 21.19 mV         7.61, 9.51 mV
Global route overflow                  12 gcell edges          1 gcell edge
Cell area, fill aside                  1,223,370 um2           1,200,960 um2
Hold cells, share of cell area         3.70%                   2.05%
Wire length                            6,752 mm                5,951 mm
Virus power                            224.4 mW                223.2 mW
Control mutants caught                 18 of 20                20 of 20
DRC markers                            0                       11 (slit rules)
=====================================  ======================  ======================

Setup slack grew with the shorter clock tree and the tie nets gone from the
channels. Hold at the fast corner in shift mode is thinner than before, at
+0.016 ns, and still met. The IR drop at 1.25 times the virus power fell by
about half on both rails. Global routing overflow fell from 12 gcell edges
to one, mostly because the tie nets no longer cross the die as buffered
trees.

The DRC miss
============

The kit asks for slits in TopMetal1 and TopMetal2 wider than 30 um. The
supply taps of this layout are 40 um wide. The markers are the TopMetal1
piece under each of the five VDD pins, and on TopMetal2 the three north VDD
pins and the three north VSS stubs, which are more than 30 um long too; the
south pins and stubs are shorter than 30 um. No earlier grid had a top-metal shape wider than 10 um, and
the trials were judged by the IR check alone, so this was first seen here.
The taps are now 28 um wide (commit ``b1c9b8d``), the VSS pins stand
38 um beside the VDD pins, and the grid script stops if a tap is set wider
than the slit limit. That layout has not yet been through a whole sign-off,
so release 1.0 is not signed off, and the miss stands in ``signoff/pending``
until a run of the fix passes.

A partial sign-off of the fix's working build (placement, grid, routing,
antennas, electrical, slack, clocks, power and IR) passed:

====================================  ======================  ======================
Figure                                Release 1.0             ``b1c9b8d``, working
                                      (``f5e12c4``)           build
====================================  ======================  ======================
Worst setup, slow corner              +0.531 ns               +0.496 ns
Worst hold, fast corner               +0.016 ns               +0.059 ns
IR drop VDD, at 1 and 1.25 times      9.81, 12.26 mV          11.34, 14.18 mV
IR drop VSS, at 1 and 1.25 times      7.61, 9.51 mV           7.87, 9.83 mV
clk insertion delay and skew, slow    2.032, 0.313 ns         2.001, 0.282 ns
Global route overflow                 1 gcell edge            1 gcell edge
Virus power                           223.2 mW                224.4 mW
====================================  ======================  ======================

The narrower TopMetal1 under each VDD pin, with one TopVia2 array at the
outer VDD strap instead of three, costs 1.5 mV on VDD; both rails stay under
the aim of 19.2 mV at 1.25 times the virus power.

What was not run
================

- The run was not a ``--release`` run, since that needs a record written
  before it. A later ``--release`` run would compare its figures with this
  record.
- The sign-off's own notes stand: density was not checked in DRC, the SRAM
  macros are black boxes in DRC and LVS, the IR drop is static with ideal
  sources at the taps, glitch power is left out, 1,306 of 29,340 compare
  points of the RTL equivalence rest on 20,000 random cycles, the shift mode
  was not searched for crossings, and nets with a non-default rule (the
  ``clk`` trunk) were held to the LEF's spacing.
- The hand-off views are checked by the project's own read-backs, not by the
  sign-off.

Afterwards
==========

The 28 um taps passed both slit rules in the closing sign-off of
``eee0f73`` (run record "Closing sign-off"), and the two rows left the
pending list before that run.
