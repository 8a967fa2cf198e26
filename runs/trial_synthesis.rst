=================
Trial synthesis
=================

The first synthesis of the whole RTL, three lanes and 15 macros, was run on
the RTL of commit ``bd683cb`` with the scripts of commit ``1e0488c``, at the
slow corner with the technology LEF for wire estimates and every register
kept by name. It took 23 s on four threads.

Cell count by unit
==================

================================  ======  ==============  ======
Unit                              Cells   Cell area um2   Macros
================================  ======  ==============  ======
Lane 0 (``u_lane0``)              17,938  266,563         5
Lane 1 (``u_lane1``)              17,931  266,765         5
Lane 2 (``u_lane2``)              18,011  267,724         5
Link receiver                     342     16,634
Slot distributor                  236     4,064
Output formatter                  609     21,120
AHB registers and table load      1,340   27,389
TAP, three BIST TDRs, three SIBs  719     13,010
Core reset and top glue           136     1,060
Total                             57,262  884,329         15
================================  ======  ==============  ======

Of each lane's 17,950 cells, about 15,830 are the fit and momentum
arithmetic, which synthesis flattens to the lane's level, and 2,120 are the
registers and control of its units, table wrappers and BIST engine. The
design has 8,553 registers. With the 15 macros, which add 1,007,481 um2,
synthesis reports 57,277 instances and 1,891,810 um2.

Against the plan
================

The plan estimates 9,000 cells a lane and 6,000 shared, 33,000 in all. The
trial is 57,262, which is 24,262 cells or 74% over. The excess is all in the
lanes, at 8,950 cells each over the estimate. The shared logic is 3,382
cells, 2,618 under. A lane has 22 signed multipliers: 16 partial products in the fit
(a 13-bit coordinate by each byte of a curvature and a phi weight, at four
stations) and 6 in the momentum unit (the gain's two bytes and four lever
products). These carry arrays, with the adder trees of stage 7, are what the
estimate left out.

The function was neither cut nor padded to approach the estimate. The lane
count stays at three, since the review showed two lanes cannot carry the
required 2,520 candidates per 1,000 cycles. The specification's limits put
the size at 66,000 cells, and the synthesized netlist may hold 1.5 times
that, so the trial is within them.

Timing estimate
===============

Synthesis estimates the worst func slack at -1.00 ns with ideal clocks, on the
fit's stage 6 partial products (``u_lane1/u_fit.curvature_low_6[22]``, 7.57 ns
of arrival against 6.57 ns required). Layout repair is expected to close it,
and the placed timing is recorded in its own run.

What follows
============

At 57,262 cells the planned core of 2,100 by 1,750 um holds about 61%
utilization over the core less the keep-out, against the planned 53%. The
trial keeps the planned outline. The outline that gives 53% is settled at
RTL freeze from the routed cell area.
