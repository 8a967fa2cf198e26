============================
Layout on the frozen outline
============================

At RTL freeze the routed cells took 1.210 mm2, which put the layout on the
planned outline at 63.5% utilization of the core less the keep-out. The
outline for 53%, a core of 2,299.2 by 1,916.5 um with a keep-out of 459.8 by
479.1 um, was derived then and is laid out here (commit ``ba6cc21``).

First try
=========

The first try scaled every place of the floorplan by the same 1.095, the
macros' west edges included. The macros of a row then stood 45 to 80 um
apart instead of 5 um, and the gaps were no longer closed as seams. Global
routing overflowed on 120 gcell edges, all of them vertical and almost all
in those gaps:

======================================  =====================  =====
Gap                                     x (um, die)            Edges
======================================  =====================  =====
momentum to fit_phi, row B, each lane   800 to 900             72
fit_phi to window, row B                1,600 to 1,750         34
alignment to fit_curvature, row A       900 to 1,000           14
======================================  =====================  =====

North-south wires that the closed seams had sent round the row ends crowded
into the open gaps, where cells also stood. The stage stopped before
detailed routing, over its limit of 30 edges.

Fix
===

The macros keep the 5 um seams of the planned floorplan within each row,
and the row's west end moves with the outline (row A at 109.44 um, row B at
397.92 um). The extra height goes to the channels, each 45 um higher, and
to the shared logic at the north edge. The pins, the supply taps and the
channel mouths follow the new places.

Results
=======

Both runs are clean builds of the layout at four threads; the final stage's
figures are on extracted wires.

=================================  =====================  =====================
Figure                             Planned outline        Frozen outline
                                   (``afe4c93``)          (``ba6cc21``)
=================================  =====================  =====================
Utilization, core less keep-out    63.5%                  53.3%
Global route overflow              17 gcell edges         12 gcell edges
Router violations                  0                      0
Setup WNS, final stage             +0.016 ns              +0.236 ns
Hold WNS, final stage              +0.114 ns              +0.113 ns
Cell area, fill aside              1,209,760 um2          1,223,370 um2
Hold cells                         4,174, 3.50%           4,531, 3.70%
clk insertion delay and skew       2.612 ns, 0.434 ns     2.919 ns, 0.340 ns
=================================  =====================  =====================

A partial sign-off of the same layout, built in a scratch copy at six threads
to the same routed DEF, passed placement, grid, electrical, slack, routing,
macros, power, IR and clocks. It gave 224.4 mW at the virus workload and a
static drop of 17.2 mV on VDD and 16.9 mV on VSS (1.43% and 1.41% against
1.6%), worst slack +0.378 ns for setup and +0.056 ns for hold.

The clk insertion delay rose by 0.3 ns with the longer rows of the larger
core and stands 0.08 ns under its target of 3.0 ns.
