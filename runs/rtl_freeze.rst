==========
RTL freeze
==========

The RTL is frozen at commit ``2d3ea94``, whose last change decoded the LEVER
write per station. No report, review case or failing test calls for another
change. The bench passes on the RTL and, from random starts, on the
synthesized and the routed netlists, and the mutant check catches 30 of 30
mutants over all modules and 18 of 20 in control logic. From the freeze on,
CI also runs the coverage check, and a later RTL change needs a reason from
a report, a review or a failing test.

Areas at the routed database
============================

The figures come from the routed database of commit ``2aa341c`` on the
planned outline, whose core is 2,100 by 1,750 um.

===================================  ===========
Item                                 Area (um2)
===================================  ===========
Standard cells, fill aside           1,209,742
Macros: six 256x64, six 256x32,      1,007,482
three 64x64
Cells and macros                     2,217,224
Core less the keep-out               3,491,334
Utilization                          63.5%
===================================  ===========

The cells include the clock trees, the repair buffers, the port buffers and
4,174 hold cells (3.5% of the cell area).

Outline for 53%
===============

At 53% utilization the cells and macros need 4,183,441 um2 of core less the
keep-out. The keep-out is a fifth of the width by a quarter of the height,
which is 5% of the core, so the core needs 4,403,622 um2. At 1.2 to 1 that is
2,298.8 by 1,915.6 um, and on the site and row grid the core becomes
4,790 sites by 507 rows.

==============================  ====================
Item                            Value
==============================  ====================
Core                            2,299.2 by 1,916.5 um
Keep-out at the south-east      459.8 by 479.1 um
Die, with the present margins   2,319.4 by 1,939.1 um
==============================  ====================

This outline is to replace the planned one in the specification's limits.
The layout on it, with the lanes, channels and taps scaled to the new
height, is the next step of the flow; the figures above still come from the
planned outline.
