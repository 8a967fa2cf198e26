====
Runs
====

Each row is a run of the flow from a clean build of the commit named. Setup
slack is at the slow corner in func mode, hold at the fast corner, both as
the flow's own reports give them (ideal clocks before the clock tree). Area
is the standard-cell area, macros aside. The records beside this table tell
what each run decided.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Global route overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``bd683cb``
     - synthesis
     - -1.00 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 884,329
     - trial_synthesis
   * - ``da7b3ea``
     - placement, then a trial route
     - -0.076
     - -0.084
     - -0.505 (ideal)
     - 11% of the die over capacity
     - not routed
     - 1,128,887
     - floorplan_revision
   * - ``4e09d55``
     - placement
     - +0.267
     - 0.000
     - -0.571 (ideal)
     - 2.9% of the die above 100%
     - not routed
     - not recorded
     - floorplan_revision
   * - ``f2b3cf7``
     - GDS
     - 0.000
     - 0.000
     - +0.112
     - 1,601 gcell edges
     - 0 by the router, 366 seam markers in sign-off's DRC
     - 1,220,199
     - first_signoff
   * - ``37faad6``
     - routing stopped
     - n/a
     - n/a
     - n/a
     - 276 gcell edges, the global router gave up
     - not routed
     - n/a
     - first_signoff
   * - ``2aa341c``
     - GDS
     - +0.016
     - 0.000
     - +0.114
     - 17 gcell edges
     - 0
     - 1,209,742
     - second_signoff
   * - ``f864039``
     - GDS
     - +0.186
     - 0.000
     - +0.037
     - 14 gcell edges
     - 0
     - 1,199,395
     - second_signoff
   * - ``afe4c93``
     - GDS, with the port buffer ECO
     - +0.016
     - 0.000
     - +0.114
     - 17 gcell edges
     - 0
     - 1,209,760
     - frozen_outline
   * - ``ba6cc21``, macros at scaled places, not committed
     - routing stopped
     - n/a
     - n/a
     - n/a
     - 120 gcell edges
     - not routed
     - 1,133,203 (placed)
     - frozen_outline
   * - ``ba6cc21``
     - GDS
     - +0.236
     - 0.000
     - +0.113
     - 12 gcell edges
     - 0
     - 1,223,370
     - frozen_outline
   * - ``683ec56``, clean checkout
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.236
     - 0.000
     - +0.113
     - 12 gcell edges
     - 0, and no marker in sign-off's DRC
     - 1,223,370
     - third_signoff
   * - ``683ec56`` netlist, trial grid A (10 um straps, 10-column stacks), scratch copy
     - GDS
     - +0.227
     - 0.000
     - +0.009
     - 24 gcell edges
     - 19, all in the grid
     - not recorded
     - power_grid
   * - ``683ec56`` netlist, first grid with core Metal5 straps, scratch copy
     - GDS
     - +0.274
     - 0.000
     - +0.117
     - 29 gcell edges
     - 0
     - not recorded
     - power_grid
   * - ``683ec56`` netlist, grid of ``1df69ea``, scratch copy
     - GDS
     - +0.095
     - 0.000
     - +0.035
     - 10 gcell edges
     - 0
     - 1,202,104
     - power_grid
   * - ``683ec56`` netlist and grid, designed clk trunk, scratch copy
     - GDS
     - +0.354
     - 0.000
     - +0.110
     - 17 gcell edges
     - 0
     - not recorded
     - clock_tree
   * - ``f5e12c4`` (release 1.0), working build
     - GDS, with a partial sign-off
     - +0.319
     - 0.000
     - +0.014
     - 1 gcell edge
     - 0
     - 1,200,960
     - release_1_0
   * - ``f5e12c4`` (release 1.0), clean checkout
     - GDS and a whole sign-off, ``SIGNOFF FAIL`` on DRC alone
     - +0.319
     - 0.000
     - +0.014
     - 1 gcell edge
     - 0 by the router, 11 slit markers in sign-off's DRC
     - 1,200,960
     - release_1_0
   * - ``b1c9b8d``, working build
     - GDS, with a partial sign-off
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0 by the router, sign-off's DRC not run
     - 1,216,426
     - release_1_0
   * - ``9f98b5c``, clean checkout
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC
     - 1,216,426
     - closing_signoff
   * - ``eee0f73`` (release 1.1), clean checkout
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC
     - 1,216,426
     - closing_signoff
   * - ``e8ac208``, clean checkout
     - GDS and a whole sign-off at the release bars, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC without the extra rules
     - 1,216,426
     - closing_signoff
   * - ``867d9e9`` (release 1.2), clean checkout, release 1.1's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC
     - 1,216,426
     - station_mask_eco
   * - ``867d9e9`` (release 1.2), clean checkout, the ECO's configuration
     - the ECO on release 1.1's final layout, GDS and a whole sign-off,
       ``SIGNOFF OPEN`` on ``equiv``
     - +0.377
     - 0.000
     - +0.103
     - not rerouted as a whole (292 nets rerouted)
     - 0, and no marker in sign-off's DRC
     - 1,218,781
     - station_mask_eco
   * - ``0fd8024`` (release 1.2), clean checkout, release 1.1's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC
     - 1,216,426
     - station_mask_eco
   * - ``0fd8024`` (release 1.2), clean checkout, the ECO's configuration
     - the same ECO layout with the patch that closes ``equiv``, GDS and a
       whole sign-off, ``SIGNOFF PASS``
     - +0.377
     - 0.000
     - +0.103
     - not rerouted as a whole (292 nets rerouted)
     - 0, and no marker in sign-off's DRC
     - 1,218,781
     - station_mask_eco
   * - ``0fd8024`` (release 1.2), the same checkout, the ECO's configuration
     - a whole sign-off at the release bars, ``SIGNOFF PASS``
     - +0.377
     - 0.000
     - +0.103
     - not rerouted as a whole (292 nets rerouted)
     - 0, and no marker in sign-off's DRC
     - 1,218,781
     - station_mask_eco
   * - ``0fd8024`` (release 1.2's layout), timed at 6.237 ns
     - sign-off's timing only, with the 160 MHz grade's mode files
     - -0.267 (sign-off's)
     - -6.182 (sign-off's)
     - met (sign-off's)
     - not rerouted
     - not run
     - 1,218,781
     - baseline_160
   * - 160 MHz grade, first layout, before ``0b1894f``
     - GDS, sign-off's timing
     - +0.028 (sign-off's +0.216)
     - 0.000
     - +0.111
     - 0 gcell edges
     - 0
     - 1,222,218
     - grade_160
   * - ``ec0c1f9``, 160 MHz grade
     - GDS and a sign-off run, stopped in the DRC's extra rules; frozen pins and the bench's ``mask_resets`` had failed
     - +0.033 (sign-off's +0.274)
     - 0.000
     - +0.111
     - 0 gcell edges
     - 0, and no marker in sign-off's main DRC rules; the extra rules were stopped
     - 1,224,749
     - grade_160
   * - ``59ab1e5``, 160 MHz grade
     - GDS, sign-off's timing and frozen checks
     - +0.074 (sign-off's +0.309)
     - 0.000
     - +0.069
     - 0 gcell edges
     - 0
     - 1,222,525
     - grade_160
   * - ``1427b7f`` (release 2.0), clean checkout, the 160 MHz grade's configuration
     - GDS and a whole sign-off, ``SIGNOFF OPEN`` on the bench's ``mask_resets`` run
     - +0.074 (sign-off's +0.309)
     - 0.000
     - +0.069
     - 0 gcell edges
     - 0, and no marker in sign-off's DRC
     - 1,222,525
     - grade_160
   * - ``1427b7f`` (release 2.0), the same run, release 1.1's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC
     - 1,216,426
     - grade_160
   * - ``1427b7f`` (release 2.0), the same checkout, the ECO's configuration
     - a whole sign-off, stopped for memory in the closing run and made again alone, ``SIGNOFF PASS``
     - +0.377
     - 0.000
     - +0.103
     - not rerouted as a whole (292 nets rerouted)
     - 0, and no marker in sign-off's DRC
     - 1,218,781
     - grade_160
   * - ``06d3e19`` (release 2.0), clean checkout, the 160 MHz grade's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``, and ``SIGNOFF PASS`` at the release bars
     - +0.074 (sign-off's +0.309)
     - 0.000
     - +0.069
     - 0 gcell edges
     - 0, and no marker in sign-off's DRC
     - 1,222,525
     - release_2_0
   * - ``06d3e19`` (release 2.0), the same run, release 1.1's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC
     - 1,216,426
     - release_2_0
   * - ``06d3e19`` (release 2.0), the same run, the ECO's configuration
     - a whole sign-off, ``SIGNOFF PASS``
     - +0.377
     - 0.000
     - +0.103
     - not rerouted as a whole (292 nets rerouted)
     - 0, and no marker in sign-off's DRC
     - 1,218,781
     - release_2_0

   * - ``80c8f2e`` (release 2.1), clean checkout, release 2.1's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``, and ``SIGNOFF PASS`` at the release bars
     - +0.005 (sign-off's +0.247)
     - 0.000
     - +0.100 (sign-off's +0.043)
     - 0 gcell edges
     - 0, and no marker in sign-off's DRC
     - 1,218,379
     - release_2_1
   * - ``80c8f2e`` (release 2.1), the same run, the 160 MHz grade's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.074 (sign-off's +0.309)
     - 0.000
     - +0.069
     - 0 gcell edges
     - 0, and no marker in sign-off's DRC
     - 1,222,525
     - release_2_1
   * - ``80c8f2e`` (release 2.1), the same run, release 1.1's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``
     - +0.378
     - 0.000
     - +0.102
     - 1 gcell edge
     - 0, and no marker in sign-off's DRC
     - 1,216,426
     - release_2_1
   * - ``80c8f2e`` (release 2.1), the same run, the ECO's configuration
     - a sign-off stopped by a memory guard after 24 checks passed, not signed off in this run
     - +0.377
     - 0.000
     - +0.103
     - not rerouted as a whole (292 nets rerouted)
     - 0, and no marker in sign-off's DRC
     - 1,218,781
     - release_2_1

   * - Working checkout with the sources of ``9fbeeb7``, release 2.2's first layout: the flag and the status repaired
     - GDS, and sign-off's slack check alone (``SIGNOFF PARTIAL``)
     - +0.001 (sign-off's +0.061)
     - 0.000
     - +0.100 (sign-off's +0.048)
     - not kept
     - 0 routing violations
     - not kept
     - release_2_2
   * - Working checkout with the sources of ``5cc0199``, the core waits for the flag, release 2.1's flow
     - GDS, and sign-off's slack check alone (``SIGNOFF PARTIAL``)
     - +0.008 (sign-off's +0.270)
     - 0.000
     - +0.078 (sign-off's +0.046)
     - 2 gcell edges, repaired before detailed routing
     - 0 routing violations
     - 1,236,036
     - release_2_2
   * - Working checkout with the sources of ``7e1eb3a``, inverters at the ``clk`` leaves
     - GDS, and sign-off's slack, timing and structure checks (``SIGNOFF PARTIAL``)
     - +0.005 (sign-off's +0.145)
     - 0.000
     - +0.052 (sign-off's +0.048)
     - 1 gcell edge, repaired before detailed routing
     - 0 routing violations
     - 1,225,364
     - release_2_2
   * - ``b5faf3f`` (release 2.2), clean checkout, release 2.2's configuration
     - GDS and a whole sign-off, ``SIGNOFF PASS``, and ``SIGNOFF PASS`` at the release bars
     - +0.005 (sign-off's +0.145)
     - 0.000
     - +0.052 (sign-off's +0.048)
     - 1 gcell edge, repaired before detailed routing
     - 0, and no marker in sign-off's DRC
     - 1,225,364
     - release_2_2
