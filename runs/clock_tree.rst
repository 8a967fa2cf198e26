===================
The clk tree design
===================

The third whole sign-off (clean checkout of ``683ec56``) had a ``clk``
insertion delay of 2.919 ns at the slow corner against the target of 3.0 ns.
That tree was the builder's own, from the pin on the west edge, shaped only
by cluster size, skew and slew settings. This record tells why it was deep,
what replaced it, and what that cost.

Cause
=====

The old tree ran to 16 levels. Chains of buffers with a fanout of one
zig-zagged through its first eight levels (about 1.8 ns), and its root net
was 1,066 um long with 214 ps of slew. The builder treated each lane's clock
gates (``sg13g2_slgcp_1``) as leaves, so they were reached at 1.86 to
2.36 ns, as late as any register, and up to four buffer levels of each gated
subtree stood below them. About 6,000 of the 8,229 ``clk`` registers sit
behind those gates.

Design
======

``flow/cts.tcl`` builds the trunk itself, then lets the builder build the
branches below it:

- A ``sg13g2_buf_16`` root stands beside the ``clk`` pin on the west edge.
- The root drives three lane drivers (``sg13g2_buf_16``) at x 40 um, in the
  passage west of the row A macros, each at the middle height of its lane
  channel. Each driver runs east along its channel to a repeater halfway to
  the lane's hub, which stands at the mean place of the lane's clock gates.
- The trunk nets have a non-default rule of twice the width and spacing.
- The hub drives the lane's clock gates directly, and one ``sg13g2_buf_16``
  for the lane's ungated registers and macro clock pins. The north strip's
  two gates hang on lane 0's hub.
- The builder builds each of the 14 branches below the hubs on its own, with
  at most eight sinks to a leaf and a skew bound of 0.15 ns.
- The builder does not balance the branches against each other. The flow
  measures each branch's mean arrival and puts a ``sg13g2_buf_4`` in front
  of an early branch for each whole 0.13 ns of its lag behind the latest
  one, 40 um apart to the west of it, so that the padding does not crowd the
  hub. Three rounds left every branch mean within 0.1 ns of the others.
- ``hclk`` and ``jtag_tck`` are built first by the builder alone, so that it
  still balances their gated branches.

The hubs are reached at about 0.6 ns. The trunk's routed nets are 1,237 um
from the root and 632 to 1,904 um from the drivers and repeaters, with up to
0.16 ns of slew at the hubs.

What did not work
=================

- One builder call over all branch nets did not balance the gated branches
  of ``hclk``, whose skew reached 1.1 ns.
- Leaving ``clk`` out of the first build with ``set_cts_config -skip_nets``
  did not leave it out. The clock is deleted for that build instead.
- ``repair_clock_tree -max_skew 0.3`` after the branch builds did not even
  the branches out (skew at placement 0.85 ns to 0.65 ns).
- Rounding the padding count up made each round's latest branch the next
  round's early one. Only whole steps are padded.
- A branch skew bound of 0.10 ns built deeper branches, with 2.28 ns of
  insertion delay and 3.0% hold cells.

Results
=======

These trials ran in scratch copies of the flow on the signed-off netlist
and grid, so that only the tree changed. ``scripts/clock_tree_report`` gives
insertion delay, skew and the farthest port register at the slow corner;
sign-off's slack and clocks checks gave the rest.

==================================  ======================  ======================
Figure                              Builder's tree          Designed trunk
                                    (``683ec56``)           (trial)
==================================  ======================  ======================
clk earliest, insertion delay       2.579, 2.919 ns         1.702, 2.120 ns
clk skew, farthest port register    0.340, 0.196 ns         0.417, 0.127 ns
hclk insertion delay, skew          0.974, 0.069 ns         0.980, 0.082 ns
jtag_tck insertion delay, skew      1.405, 0.100 ns         1.280, 0.096 ns
Setup, slow, func and mbist         +0.378 ns               +0.438 ns
Hold, fast, func and shift          +0.113, +0.056 ns       +0.110, +0.064 ns
Hold cells                          3.70%                   2.73%
Clock buffers, lanes 0, 1, 2        475, 496, 445           467, 463, 391
Clock buffers elsewhere             367                     354
Most clock buffers in 100 um        17                      15
Global route overflow               12 gcell edges          17 gcell edges
==================================  ======================  ======================

The leaves must stand with their registers, which fill the channels, so the
clock buffers in the channels fell by only 8%. The trial's first variant,
with the padding stacked at the hubs, put 19 buffers into one 100 um square;
spacing the padding 40 um apart took that to 15.

The layout of the release commit, with the new grid and the tie-cell fix
beside this tree, is recorded in "Release 1.0".

Slew on the routed wires
========================

The first variant failed sign-off's electrical check on 29 reset pins. The
routed repair loop stopped as soon as setup and hold were met, so it never
repaired slew on the routed wires; the earlier layouts had passed only
because a hold miss happened to start a repair round. The loop now also
goes on while any pin is over its slew limit. The reset pins' slew itself
came from tie nets buffered across the die, which the release layout no
longer has ("Release 1.0").

The report's read of the wires
==============================

``scripts/clock_tree_report`` reads the final DEF and reads back the SPEF of
its own extraction. Until ``eee0f73`` it read that file with '/' as the
divider, while many flat instance names hold a '/' from the design's
hierarchy. The pins of those instances were not found, so 133,298 drivers,
the clock leaf nets among them, lost the wire delay to their loads. The
report now reads the file with a divider that no name holds, and stops
unless every driver with wires has its parasitics. The figures in "Results"
above were measured before the fix, both columns alike. Measured again with
the fixed report, at the slow corner:

==================================  ======================  ======================
Figure                              Third sign-off          Closing sign-off
                                    (``683ec56``)           (``eee0f73``)
==================================  ======================  ======================
clk earliest, insertion delay       2.600, 2.948 ns         1.848, 2.124 ns
clk skew, farthest port register    0.348, 0.211 ns         0.276, 0.098 ns
hclk insertion delay, skew          1.024, 0.101 ns         1.035, 0.112 ns
jtag_tck insertion delay, skew      1.412, 0.097 ns         1.627, 0.186 ns
==================================  ======================  ======================

The closing layout meets the aims of 2.7 ns or less of insertion delay and
0.6 ns or less of skew over every ``clk`` sink with the macro clock pins, and
every clock's port registers lie within 300 ps of their mean arrival.
Sign-off's own clock check on the closing run gave a ``clk`` skew of
0.310 ns and a mean arrival at the port registers of 1.893 ns; it takes each
latency midway between early and late and scales the wire capacitance by
1.12 at the slow corner, so its figures differ from the report's.
