===========================================
Floorplan revision after the first routing
===========================================

The first placement of the whole design (commit ``da7b3ea``) met the trial
timing target, with a func worst slack of -0.076 ns at the slow corner and
ideal clocks. Its clock tree was built and global routing tried on a copy of
that database, and routing failed: 11% of the die was over capacity, at
worst 239% of what detailed routing can fill.

Cause
=====

The congestion map showed about 250 overflowing tracks per 100 um along
y 1,000 to 1,300 um and x 0 to 800 um of the die. Two things in the
floorplan made it.

- The 64x64 alignment macros are 55 um shorter than the other macros of
  their row. Placed against the channel, as the others are, each left a
  784 by 55 um pocket of rows behind it. Between lanes 0 and 1 that pocket
  held 3,112 cells and was closed on every side: the die edge to the west,
  the fit_curvature macros to the east and the two alignment macros, whose
  Metal2 and Metal4 are blocked, to the north and south.
- Row A began at the core's west edge, so no north-south passage crossed
  the lanes 0 and 1 rows there. Repair buffers of nets from the north edge
  to lane 2 stood along x 10 um, and 86 nets crossed the alignment macros at
  zero capacity.

A second look at the placement found 90 of the 768 registers behind the
macro outputs over 300 um from their macro's pins, against the plan.

Fix
===

Commit ``4e09d55`` changed the floorplan and global placement:

- the alignment macros stand at the back of their row, so the rows in front
  of them open onto the channel;
- row A starts 60 um in from the west edge, and that gap is held at 30%
  cell density like the other channel mouths;
- global placement is driven by congestion as well as timing;
- each register behind a macro output is pulled to the halo in front of its
  pin before legalization.

Setup from ``scan_en``, which changes only in shift mode, was also left out
of the layout's repair, where its 7 ns paths into the hclk scan flops had
been among the worst.

=============================  ===========================  ==================
Figure                         Before (``da7b3ea``)          After (``4e09d55``)
=============================  ===========================  ==================
Placed func worst slack        -0.076 ns                     +0.267 ns
Die area above 100% in global  11% (worst 239%)              2.9% (worst 145%)
routing, trial at placement
Global routing after the       failed                        no overflow
clock tree
Detailed routing               not started                   0 violations
=============================  ===========================  ==================

What remains of the congestion lies above the keep-out at lane 2's east end
(x 1,700 to 1,760 um, y 470 to 550 um), where lane 2's channel narrows to
82 um between the window macro and the keep-out. Detailed routing finished
there without a violation.
