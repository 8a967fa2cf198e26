=================
Power grid work
=================

The first grid met the IR drop limit with little to spare. At 1.25 times the
virus power the third whole sign-off (clean checkout of ``683ec56``) gave
21.48 mV on VDD and 21.19 mV on VSS against 24 mV. The hot spots were at lane
2's east end above the keep-out on VDD, and at the output formatter and the
clock leaves beside it on VSS. This record tells where that drop was spent,
what was changed because of it, and what it cost.

Where the drop was spent
========================

``scripts/ir_hotspots`` splits the power lost in the grid by layer. It takes
the current of each resistor from the sign-off run's current table, and the
resistance from the technology LEF with the strap widths and via arrays of
the final DEF. The lost power over the total current is the load-weighted
mean drop, and it agrees with the run's own average drop to within 0.4 mV.
On the first grid:

=====================================  ==================  ==================
Part of the grid                       VDD (mV, share)     VSS (mV, share)
=====================================  ==================  ==================
TopMetal2 straps (5 um)                4.21, 32%           3.95, 30%
TopVia2 arrays (2 by 2 cuts)           2.63, 20%           2.60, 19%
TopMetal1 straps (4 um)                5.80, 44%           6.19, 46%
TopVia1 and Via1 to Via4 stacks        0.47, 4%            0.47, 4%
Metal1 rails and macro straps          0.14, 1%            0.14, 1%
Load-weighted mean                     13.24               13.36
=====================================  ==================  ==================

The drop was spent along the two top metals and in the TopVia2 arrays
between them, which the 4 by 5 um crossings held to four cuts. The stacks
down to the rails and the rails themselves took under 5%. The drop is mostly
global: the mean over all pins was 12.85 mV on VDD against a worst of
17.18 mV. The five taps of each rail carry 34 to 42 mA each, 187 mA in all.

Changes
=======

Both top straps were widened from 4 and 5 um to 10 um at the same 75 um
pitch. The crossings then take 5 by 5 TopVia2 arrays. TopMetal1 and TopMetal2
carry no signals, so the wider straps take no routing tracks. The stacks from
the rails to TopMetal1 were held to five cut columns, 2 um wide, where the
first grid had 4 um stacks. They carry little of the drop, and narrower
stacks leave more Metal2 to Metal5 tracks free.

A first trial with 10 um straps also let the stacks widen to 10 columns. Its
TopVia1 pads on Metal5 grew to 10 um, global routing overflowed on 24 gcell
edges, and detailed routing left 19 violations. Those violations were all in
the grid, where a 10 um TopMetal1 strap straddled the west edge of the
momentum tables (x 408 um). There the rail stacks' TopVia1 arrays overlapped
the arrays that tie the macro straps to TopMetal1. TopMetal1 now sits 3 um
further west, clear of every macro edge.

The VDD taps sat on the outermost VDD TopMetal2 straps, which lie inside the
outermost VSS straps on both edges. The chip ring could not reach them on
TopMetal2, the top layer, without crossing VSS. Every tap is now a 40 by 10 um
TopMetal2 pin at the die edge. VSS pins sit on stubs from their outermost
strap. Each VDD pin is joined through a 40 um piece of TopMetal1 laid over a
VDD TopMetal1 strap, which passes under the VSS strap to the outermost VDD
strap, with TopVia2 arrays at both ends. The VDD pin takes the VDD strap
nearest the planned site, and the VSS pin stands 50 um beside it, both within
40 um of the plan.

Core Metal5 straps
------------------

The plan gave the grid Metal5 straps in the core, but Metal5 runs parallel to
the rails and can join them only at the TopMetal1 stacks. A trial run laid
1.6 um Metal5 straps between the rails at a pitch of 75.6 um, tied to
TopMetal1, on the first grid and the signed-off netlist:

================================  ==================  ==================
Figure                            First grid          With core Metal5
================================  ==================  ==================
Worst drop VDD                    17.18 mV            17.32 mV
Worst drop VSS                    16.95 mV            16.91 mV
Global route overflow             12 gcell edges      29 gcell edges
Router violations                 0                   0
================================  ==================  ==================

The straps changed the drop by less than the run-to-run spread of the
layout, since everything below TopMetal1 carried under 5% of it. They more
than doubled the overflow, most of it in lane 2's strip above the keep-out
(the tightest area stayed near x 1,858, y 562 um). A placement of the
straps over the rails, which would join them, stopped in the grid generator,
which cut the rails under the straps and left channels it could not repair.
The grid therefore keeps Metal5 over the macros only, and the plan says so.

Results
=======

The release layout adds two more changes to the grid of ``1df69ea``. The
generator ends the TopMetal1 straps above the keep-out one VDD rail short,
since a stack on the first rail would come within spacing of the keep-out,
so that rail (y 491.4 um) was fed along Metal1 from west of the keep-out.
Its row ran 2 mV worse than any other, 11.6 mV at the virus power on a
working build. A 1.84 um Metal2 link under each such strap now joins the
rail to the stack on the next VDD rail (``eb415ee``); carrying the TopMetal1
strap itself down over the rail broke its spacing to the keep-out's
obstruction.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid (``683ec56``)
     - Trial A: 10 um straps, 10-column stacks, taps on the straps
     - Grid of ``1df69ea``, trial on the signed-off netlist and tree
     - Release 1.0 layout, working build
     - Closing layout, 28 um taps (``eee0f73``, closing run)
   * - Worst drop VDD, at 1 and 1.25 times
     - 17.18, 21.48 mV
     - 8.51, 10.63 mV
     - 9.79, 12.23 mV
     - 9.81, 12.26 mV
     - 11.34, 14.18 mV
   * - Worst drop VSS, at 1 and 1.25 times
     - 16.95, 21.19 mV
     - 7.12, 8.90 mV
     - 7.73, 9.66 mV
     - 7.61, 9.51 mV
     - 7.87, 9.83 mV
   * - Mean over the pins, VDD and VSS
     - 12.85, 13.01 mV
     - 5.03, 5.08 mV
     - 6.79, 5.31 mV
     - 6.82, 5.34 mV
     - 8.23, 5.55 mV
   * - Global route overflow
     - 12 gcell edges
     - 24 gcell edges
     - 10 gcell edges
     - 1 gcell edge
     - 1 gcell edge
   * - Router violations
     - 0
     - 19, all in the grid
     - 0
     - 0
     - 0

On the release layout (working build, partial sign-off run) and on the
closing layout (closing run) the drop is spent as follows:

=====================================  ==================  ==================  ==================  ==================
Part of the grid                       VDD, release        VSS, release        VDD, closing        VSS, closing
                                       (mV, share)         (mV, share)         (mV, share)         (mV, share)
=====================================  ==================  ==================  ==================  ==================
TopMetal2 straps (10 um)               0.90, 13%           1.70, 31%           0.79, 9%            1.79, 32%
TopVia2 arrays                         1.40, 20%           0.67, 12%           2.16, 25%           0.60, 11%
TopMetal1 straps (10 um)               3.96, 56%           2.61, 47%           4.76, 55%           2.64, 47%
TopVia1 and Via1 to Via4 stacks        0.70, 10%           0.52, 9%            0.80, 9%            0.53, 9%
Metal1 rails and macro straps          0.16, 2%            0.09, 2%            0.19, 2%            0.09, 2%
Load-weighted mean                     7.12                5.59                8.71                5.64
=====================================  ==================  ==================  ==================  ==================

The closing layout has the 28 um taps that the slit rules ask for
(``b1c9b8d``). The TopMetal1 piece under each VDD pin now holds one TopVia2
array at the outermost VDD strap instead of three, so the whole tap current
crowds through fewer cuts: VDD spends 0.76 mV more in TopVia2 and 0.80 mV more
in TopMetal1, and its worst drop rose by 1.53 mV. VSS, whose pins sit on
stubs of their own strap, changed by 0.26 mV.

The VDD pins at the die edge cost about 1.3 mV on VDD against trial A, whose
taps sat on the straps: the TopMetal1 piece under each VDD pin and its
TopVia2 arrays carry a whole tap's current, which is why VDD spends more in
TopVia2 and TopMetal1 than VSS does. The stacks, at five columns, take twice
their first-grid share and still under 10%.

The named hot spots are no longer the worst by far. The worst VDD pin is now
at the west edge by the ``clk`` and link pins (9.81 mV), lane 2's east end
above the keep-out follows within 0.4 mV, and some 30 tiles of 100 um lie
within 1.1 mV of the worst. The worst VSS pin is in lane 1's channel
(7.61 mV), and the five worst VSS tiles all lie along that channel, within
0.1 mV of each other. At
1.25 times the virus power the drop is 12.26 mV on VDD and 9.51 mV on VSS,
49% and 60% under the 24 mV limit and well inside the aim of 19.2 mV.

On the closing layout the worst VDD pin is still at the west edge by the
``clk`` and link pins (11.34 mV), lane 2's east end above the keep-out
follows within 0.5 mV (10.89 mV), and the worst VSS pins lie along lane 1's
channel (7.87 mV) within 0.1 mV of each other. At 1.25 times the virus
power the closing run gives 14.18 mV on VDD and 9.83 mV on VSS, 41% and 59%
under the limit and inside the aim of 19.2 mV.

Cost
====

The top straps carry no signals, so the grid took no routing from them.
Global routing overflowed on one gcell edge in the release layout, against
12 on the first grid, most of the difference from the tie nets that are no
longer buffered across the die; the narrower stacks freed Metal2 to Metal5
tracks. Setup slack at the slow corner was +0.531 ns against +0.378 ns,
hold +0.016 ns against +0.056 ns (both in shift mode at the fast corner),
and the ``clk`` insertion delay 2.032 ns against 2.919 ns, which the new clock
trunk made ("The clk tree design"). Power was 223.2 mW against 224.4 mW.
The closing run, on the 28 um taps, gave +0.496 ns setup (func, slow),
+0.059 ns hold (shift, fast), one gcell edge of overflow and 224.4 mW.

Drop maps
=========

``scripts/ir_hotspots --maps`` draws each rail's drop with 10 um pixels, blue
at 0 and red at 19.2 mV:

======  ==========================================  ==========================================  ========================================
Rail    First grid (``683ec56``)                    Release 1.0 layout, working build           Closing layout (``eee0f73``)
======  ==========================================  ==========================================  ========================================
VDD     ``doc/images/ir_drop_vdd_first_grid.png``   ``doc/images/ir_drop_vdd_release.png``      ``doc/images/ir_drop_vdd_closing.png``
VSS     ``doc/images/ir_drop_vss_first_grid.png``   ``doc/images/ir_drop_vss_release.png``      ``doc/images/ir_drop_vss_closing.png``
======  ==========================================  ==========================================  ========================================

Not run
=======

The trials were judged by ``signoff run --only power,ir`` on their own
layouts; the release layout's working build by the partial run named above,
and the closing layout by the closing run ("Closing sign-off").
No dynamic drop was analysed, since sign-off analyses the static drop only.
