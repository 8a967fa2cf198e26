================
Closing sign-off
================

The closing whole ``signoff run`` ended ``SIGNOFF PASS``. It was made by
``make signoff SIGNOFF_OPTIONS="--record -j 12"`` in a clean checkout of
commit ``eee0f73`` with an empty build folder, so synthesis, every layout
stage, the hand-off views with their read-backs, the sign-off run and the
project's own checks were all rebuilt from committed files. The own checks
all passed, each also failing on its damaged input as it should. The run's
figures are in ``runs/signoff.csv``. It closes the grid, clock tree and
mutant work against the third sign-off (``683ec56``), and it is release 1.1.

The same command had run first on commit ``9f98b5c`` and also ended
``SIGNOFF PASS``. Reading its output, the own clock tree report was found
to read back its extraction with most pins unmatched ("The clk tree design",
"The report's read of the wires"). The report was fixed in ``eee0f73``, which
changes nothing else, and the whole run was made again on that commit. Both
runs built the same final DEF and netlist, byte for byte.

Changes since release 1.0
=========================

- The supply taps are 28 um wide, under the 30 um above which the kit asks
  for slits in TopMetal1 and TopMetal2, and the grid script stops if a tap is
  set wider (``b1c9b8d``). The VSS pins stand 38 um beside the VDD pins.
- The two slit rules left the pending list, which is now empty.
- ``scripts/clock_tree_report`` reads every pin's wires and stops if a
  driver with wires has no parasitics.

Results
=======

The report's last lines:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 5897 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS muon_refit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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
slack           pass       63 of 63, worst setup +0.496 ns (func, slow),
                           worst hold +0.059 ns (shift, fast)
electrical      pass       28 of 28
clocks          pass       33 of 33
sdc,            pass
constrained,
exceptions
corners         pass
power           pass       224.4 mW at the virus workload, typical corner
ir              pass       11.34 mV worst (0.95% against 1.6%)
lvs             pass       12 of 12, the SRAM macros as black boxes
drc             pass       main and extra rules, no marker
goals           pass       die area 4,497,564 um2 among them
record          n/a        17 figures written to ``runs/signoff.csv``
==============  =========  ===================================================

Hold at the fast corner is +0.118 ns in func and mbist and +0.059 ns in
shift.

Own checks:

.. code-block:: text

    scan_shift: passed, 24 chains of 166 to 358 flops, 8380 flops in all
    scan_shift: the damaged copy failed as it should, on chains [7, 23] alone in simulation and on chain 5 alone at its end
    reset_states: passed on the rtl and the netlist: every control output known after each reset
    reset_states: the damaged rtl and netlist failed as they should, on res0_valid alone
    hold_share: passed, 3.27% against the limit of 10%
    hold_share: the damaged copy failed as it should: hold cells take 15.00% of the cell area, not under the limit of 10%
    check_floorplan: all passed
    check_floorplan: the damaged copy failed as it should, on each of its 5 faults
    clock_tree_report: all clocks within limits, table in build/flow/6_final_clock_tree.rpt
    clock_tree_report: the damaged run failed as it should, on the skew of clk

Before and after
================

=====================================  ======================  ======================
Figure                                 Third sign-off          Closing sign-off
                                       (``683ec56``)           (``eee0f73``)
=====================================  ======================  ======================
Worst setup, slow corner               +0.378 ns (func)        +0.496 ns (func)
Worst hold, fast corner                +0.056 ns (shift)       +0.059 ns (shift)
clk insertion delay, slow              2.948 ns                2.124 ns
clk skew, slow                         0.348 ns                0.276 ns
Port registers about their mean, clk   0.211 ns                0.098 ns
clk skew by sign-off's clock check     0.346 ns                0.310 ns
IR drop VDD, at 1 and 1.25 times       17.18, 21.48 mV         11.34, 14.18 mV
IR drop VSS, at 1 and 1.25 times       16.95, 21.19 mV         7.87, 9.83 mV
Global route overflow                  12 gcell edges          1 gcell edge
Cell area, fill aside                  1,223,370 um2           1,216,426 um2
Hold cells, share of cell area         3.70%                   3.27%
Wire length                            6,752 mm                5,970 mm
Virus power                            224.4 mW                224.4 mW
Control mutants caught                 18 of 20                20 of 20
DRC markers                            0                       0
=====================================  ======================  ======================

The clock figures of both columns come from ``scripts/clock_tree_report`` as
fixed in ``eee0f73``, run on each layout's final DEF; the third sign-off's
own record has the figures of the report before the fix (2.919 ns, 0.340 ns
and 0.196 ns). The IR figures at 1.25 times come from
``scripts/ir_hotspots`` on each run's folder.

Setup slack grew by 0.118 ns with the shorter clock tree and the tie nets
gone from the channels. Hold in shift mode at the fast corner is about as
before. The IR drop at 1.25 times the virus power fell by a third on VDD and
by more than half on VSS, and both rails are inside the aim of 19.2 mV.
Global routing overflow fell from 12 gcell edges to one, mostly because the
tie nets no longer cross the die as buffered trees.

What was not run
================

- The run was a ``--record`` run, which writes the figures and runs the
  kit's extra DRC rules. The release bars were run after it (below).
- The sign-off's own notes stand: density was not checked in DRC, the SRAM
  macros are black boxes in DRC and LVS, the IR drop is static with ideal
  sources at the taps, glitch power is left out, 1,306 of 29,340 compare
  points of the RTL equivalence rest on 20,000 random cycles, the
  equivalence holds scan_en and scan_mode at 0 and leaves out the
  ``scan_out`` ports, the shift mode was not searched for crossings,
  ``rst_n`` is timed by ``set_max_delay`` alone, and nets with a non-default
  rule (the ``clk`` trunk) were held to the LEF's spacing.
- The hand-off views are checked by the project's own read-backs, not by the
  sign-off.

The release bars
================

After the record was committed, ``make signoff SIGNOFF_OPTIONS="--release
-j 12"`` ran in a clean checkout of commit ``e8ac208``, which changes only
the records and documents since ``eee0f73``, with an empty build folder. It
ended ``SIGNOFF PASS`` with 30 checks passed, among them ``record`` (19 of
19 figures within 2% of ``runs/signoff.csv``), and the own checks passed. It
built the same final DEF as the closing run, byte for byte. As at every
release of over 10,000 cells, its DRC left out the kit's extra rules, which
the closing run had passed.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1385 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS muon_refit: 30 passed; not applicable: frozen, rebuilt, levels, faults
