=================
Station mask ECO
=================

Release 1.2 adds a ``STATION_MASK`` register to each lane as a functional ECO
on release 1.1's final layout. The closing run of commit ``867d9e9`` made
both sign-off runs side by side with ``make signoff SIGNOFF_OPTIONS="--record
-j 7"`` in a clean checkout with an empty build folder. It rebuilt release
1.1 to the same final DEF (SHA-256 ``096a9307af8bcf3b``), applied the patch
set, synthesized the patched RTL, ran the ECO's stages on release 1.1's
final database, built both sets of hand-off views, and ran the project's own
checks on both final layouts.

Release 1.1 rebuilt to the same final DEF and its run ended ``SIGNOFF
PASS`` with 29 checks passed. The ECO's run ended ``SIGNOFF OPEN``: 29 checks
passed, the DRC with the kit's main and extra rules and LVS among them, and
one stands open, ``equiv``, whose row in ``signoff/pending`` gives the
command's fault (below). The project's own checks passed on both final
layouts, each also failing on its damaged input as it should. Release 1.2 is
therefore not signed off. ``runs/signoff.csv`` holds the figures of both
runs.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 6341 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN muon_refit_station_mask (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The netlist change
==================

The patch set in ``eco/station_mask/`` changes five RTL files: the AHB
slave decodes ``0x0110 + 0x20L``, the core-register unit holds the three
masks with their write, read-back and synchronous reset, and each lane ANDs
the inverted mask bit into each station's quality-not-zero term. The ECO
makes the same change on the routed database, cell by cell, in two stages
(``eco/station_mask/edit.tcl`` and ``repair.tcl``), and the flow's own
finish stage fills, streams the GDS and writes the final views.

==========================  =====  ====================================================
Cells                       Count  Where and why
==========================  =====  ====================================================
Mask flops                  12     Scan flops beside each lane's pattern gates at the
                                   west end of its channel, stitched ahead of the
                                   nearest ``clk`` scan flop
Tie cells                   12     The reset pins of the mask flops, whose reset is
                                   synchronous
Mask next state             24     A multiplexer for the write enable and an AND for
                                   the synchronous SRAM reset, per flop
Pattern gates               12     One NOR with an inverted input per station, after
                                   the OR of the station's quality bits; its output
                                   takes the tag flop and both fit-table address
                                   multiplexers
Write decode                11     The access decode of a ``STATION_MASK`` access,
                                   the write strobe of each lane, and the gate that
                                   shows such an access to the other registers as a
                                   read
AHB decode                  7      ``haddr[4]`` as the slave's decode sees it, low at
                                   the three new addresses
Read-back                   8      A four-way multiplexer of the lanes' masks and a
                                   multiplexer into each of ``response_data[3:0]``
Buffers of the ECO          13     Write data, lane select and the SRAM reset of
                                   each lane
Clock leaves                2      New leaf buffers for the mask flops of lanes 0
                                   and 1 (below)
Repair buffers              49     Slew and capacitance of the long new nets
Hold cells                  10     Shift-mode hold on the new scan connections
==========================  =====  ====================================================

The ECO takes every signal that it needs from a net behind a port's buffer,
never from a port's own net, so the abstract, antenna figures included,
stays as it was. It finds each object by query: registers by the synthesis
record of release 1.1 (``build/synth/registers.tsv``), the pattern gate as
the driver of each tag flop's data pin, checked to be an OR of the quality
bits. The request synchronizer resets to 1, so its last flop holds the
complement of the request, which the record says and the ECO inverts.

New cells are placed only on fill: each goes to the nearest run of fill
cells that takes it, that fill is removed, and the rest of the removed cells
is filled again. 284 fill cells came out and 235 went in. Every existing
cell kept its place and size. Repair ran with every existing cell and net
held, so it buffered only the new nets. Every free site holds fill, so the
resizer finds no room for hold cells; the repair stage places its own,
named as the flow names hold cells, ahead of each new-net endpoint whose
hold slack was under the flow's 100 ps margin, and routes them.

The mask flops of lane 2 hang on three leaves of lane 2's ungated tree that
had fanout to spare, 38 to 82 um away. No leaf within 120 um of the mask
flops of lanes 0 and 1 had a free sink without a macro among its sinks, so
each of those lanes got one leaf buffer, of its neighbour leaves' master, on
a branch net that drives only leaf buffers and had fanout to spare (53 and
36 um away). Each chain stays on one clock with 166 to 361 flops.

Frozen figures
==============

The sign-off's frozen check compared the ECO's final DEF with release
1.1's. The outline, pins, pin order and placement did not change, and the
clock tree changed only by the 14 exceptions that the configuration names
(the 12 mask flops as new sinks and the two new leaf buffers). The goals are
the ECO's own count of this layout, set before the run:

================  =============  ===============
Figure            Goal, at most  Closing run
================  =============  ===============
cells_added       158            158
cells_removed     0              0
cells_moved       0              0
cells_resized     0              0
nets_rerouted     292            292
================  =============  ===============

The ECO's record (``build/station_mask/flow/*_reports/record.tsv``) lists
every cell added and placed, every fill cell removed and added, every pin
moved and every net rerouted, by step. Of the 292 nets, 231 were rerouted
because their pins changed and 61 are neighbours that the router changed on
its own.

Before and after
================

Release 1.1's figures are from its run in the same closing run (the same
figures as its own closing sign-off), the ECO's from the ECO's run, and the
clock figures from ``scripts/clock_tree_report``.

======================================  ========================  ========================
Figure                                  Release 1.1               Release 1.2 (ECO)
======================================  ========================  ========================
Setup, worst of every mode and corner   +0.496 ns (func, slow)    +0.496 ns (func, slow)
Hold, worst of every mode and corner    +0.059 ns (shift, fast)   +0.060 ns (shift, fast)
``clk`` insertion delay, slow corner    2.124 ns                  2.131 ns
``clk`` skew, slow corner               0.276 ns                  0.281 ns
Port registers about their mean         98 ps                     98 ps
IR drop, VDD, virus power (1.25x)       11.34 mV (14.18 mV)       11.29 mV (14.11 mV)
IR drop, VSS, virus power (1.25x)       7.87 mV (9.83 mV)         7.82 mV (9.78 mV)
Hold cells, share of cell area          3.27%                     3.27%
Cell area, macros and fill aside        1,216,426 um2             1,218,781 um2
Wire length                             5,969,601 um              6,005,724 um
Virus power, typical corner             224.4 mW                  223.2 mW
======================================  ========================  ========================

The ECO adds 2,355 um2 of cells (0.19%) and 36 mm of wire (0.6%), most of it
in the write strobes, data and read-back that cross from the register unit
on the north edge to the west end of each lane. Every slack stays where it
was: the new paths have several nanoseconds of setup slack, and their hold
cells bring the new scan connections to the flow's 100 ps margin. The power
is 1.2 mW lower because the patched bench's workload run starts its window
462 ns later, after three more register reads at reset, so the activity
differs slightly.

Equivalence
===========

The ``rtl`` check compared the ECO's netlist with the patched RTL and
passed: 1,307 of 29,376 compare points rest on 20,000 random cycles, as
1,306 do for release 1.1. The gate-level bench passed on the ECO's netlist
(24 of 24 runs, the four runs of the station mask among them), and the
address-hold bench of review case ER-1 passed on it (30 checks).

``equiv`` compares the ECO's netlist with the patched RTL synthesized on its
own (``files.synth``), register by register, and ended with 8 registers
that differ and 357 undecided:

.. code-block:: text

    OPEN  equiv        5 of 6 items passed, 1146 s
            fail registers: 8 of 8565 registers' next states differ from the synthesised netlist: u_ahb_registers.u_core_registers.response_data[0], ...

The 8 are ``response_data[7:0]``. The RTL reads ``table_rdata[table_lane]``,
which is x at ``table_lane`` 3, a lane number that no table access can set,
and the two syntheses gave that x different values in these bits (found by
evaluating both netlists' next-state functions with ``table_lane`` at 3).
The 357 undecided registers are stage-6 products of the lanes' fit
multipliers, which the second synthesis built anew: ABC's bounded search
leaves them open, and the check fails an undecided point. Guiding the second
synthesis by release 1.1's operator choices (``-like``) cut them to 285,
and with the mask applied in the top instead of the lane to 107, but not to
none. The row stands in ``signoff/pending`` as a fault of the command, and
the ``rtl`` check stands in.

The project's proof of the ECO's netlist against the patched RTL
(``make eco_equivalence``, eqcheck) is also open. With the stages of both
syntheses as hints it leaves 237 compare points of the same multiplier
registers undecided after 3,600 s; with the patched synthesis's stages
alone 6,309 were left after 600 s. Release 1.1's final netlist proves
against its RTL in 23 s, since its names are those of its own synthesis.
The ECO's first netlist took the request synchronizer's output as it
stands; that flop holds the complement of the request, because it resets to
1, and eqcheck found the difference (a write taken before the request was
synchronized). The bench had passed on it.

What was not run
================

- ``make eco_equivalence`` did not finish a proof (above), and ``equiv``
  is open.
- The timing models of release 1.2 were built and read back, but, as for
  release 1.1, sign-off does not judge the views. Their ``haddr`` setup arcs
  grow by up to 2.1 ns at the slow corner (integration notes).
- The DRC left out the density rules and the inside of the SRAM macros, as
  in release 1.1.
- No run at the release bars (``--release``) was made for the ECO.
