=================
Station mask ECO
=================

Release 1.2 adds a ``STATION_MASK`` register to each lane as a functional ECO
on release 1.1's final layout. The closing run of commit ``0fd8024`` made
both sign-off runs side by side with ``make signoff SIGNOFF_OPTIONS="--record
-j 7"`` in a clean checkout with an empty build folder. It rebuilt release
1.1 to the same final DEF (SHA-256 ``096a9307af8bcf3b``), applied the patch
set, synthesized the patched RTL, ran the ECO's stages on release 1.1's
final database (final DEF ``fce33eb8dce1d261``), built both sets of
hand-off views, and ran the project's own checks on both final layouts, in
120 minutes.

Both runs ended ``SIGNOFF PASS``: release 1.1 with 29 checks passed, as
before, and the ECO with 30, the DRC of the kit's main and extra rules,
LVS, ``equiv`` and the frozen figures against their goals among them.
``signoff/pending`` is empty. The project's own checks passed on both final
layouts, each also failing on its damaged input as it should.
``runs/signoff.csv`` holds the figures of both runs.

.. code-block:: text

    PASS  lvs          12 of 12 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 6041 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS muon_refit_station_mask: 30 passed; not applicable: rebuilt, levels, faults, record

A run of the ECO's configuration at the release bars, ``signoff run
signoff/muon_refit_station_mask.toml --release -j 12`` in the same checkout
after the closing run, ended ``SIGNOFF PASS`` with 31 checks passed in 25
minutes, the ``record`` check among them, which compared its 19 figures
with ``runs/signoff.csv``.

An earlier closing run, of commit ``867d9e9``, had ended ``SIGNOFF OPEN`` on
``equiv`` with the same layout; "Equivalence" below gives the cause and the
change of the patch that closed it.

The netlist change
==================

The patch set in ``eco/station_mask/`` changes four RTL files: the AHB
slave decodes ``0x0110 + 0x20L``, the core-register unit holds the three
masks with their write, read-back and synchronous reset, and the top takes a
masked station's quality as 0 where it hands the candidate to its lane. The
quality field's only reader in the lane is the station's quality-not-zero
term, so the ECO ANDs that term with the inverted mask bit. The ECO makes
the change on the routed database, cell by cell, in two stages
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

``equiv`` compares the ECO's netlist register by register with the patched
RTL synthesized on its own (``files.synth``), and passed. The ``rtl`` check
compared the ECO's netlist with the patched RTL and passed: 1,306 of 29,376
compare points rest on 20,000 random cycles, as they do for release 1.1.
The gate-level bench passed on the ECO's netlist (24 of 24 runs, the four
runs of the station mask among them), and the address-hold bench of review
case ER-1 passed on it (30 checks).

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 816 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  rtl          7 of 7 items passed, 1625 s
            note: not a full proof: 1306 of 29376 compare points rest on 20000 random cycles (u_lane0.u_fit.curvature_7[0], ...)

In the run of ``867d9e9``, ``equiv`` had ended with 8 registers that differ
and 357 undecided, for two causes that the patch then removed.

- The register unit reads its lane registers and the table read word by a
  lane index that can be 3 in the RTL, where there is no lane. No access
  reaches lane index 3, since the AHB side ends those addresses with ERROR,
  but ``equiv`` compares next states from any state. Synthesis takes such a
  read as free, with a warning, and the second synthesis chose other values
  in ``response_data[7:0]`` than release 1.1's gates, found by evaluating the
  next-state functions of both netlists at lane index 3. The patch now gives
  those reads the values of release 1.1's gates (lanes 1 and 2 ORed, and
  lane 1 for three of the four ``LANE_CTRL`` bits), so that any synthesis of
  the patched RTL has them. Coverage lists the two ``default`` items as not
  reached.
- The patch had added the mask inside ``refit_lane``, so the second
  synthesis built the lanes anew, and 357 stage-6 products of the fit
  multipliers came out in another structure that ABC's bounded search left
  undecided. The patch now masks the quality where the top hands the
  candidate to its lane, and ``refit_lane.sv`` stays as release 1.1 has it.
  Synthesis then builds the lanes' products as before. Guiding the second
  synthesis by release 1.1's operator choices, with the mask in the lane,
  had left 285 undecided.

The ECO's netlist did not change with the patch, since it already masked
the quality-not-zero term and kept release 1.1's gates at lane index 3.

The project's proof (``make eco_equivalence``, run on commit ``1d563e7``)
goes in two steps that meet at the patched RTL's synthesis. It proved that
synthesis equal to the patched RTL, with its stages as hints, and the ECO's
final netlist equal to that synthesis, with the stages of both syntheses as
hints, each in about a minute on four threads. A copy of the ECO's netlist
with one NAND in the register unit made a NOR failed the second step: the
search used up its budget with ``response_data[0]`` differing under a
guessed pairing, and only a proof passes. A direct proof of the ECO's
netlist against the patched RTL, with release 1.1's synthesis stages among
the hints, was still undecided after 1,800 s with 2,142 compare points open,
as it had been after 3,600 s in the earlier run. Release 1.1's final netlist
proves against its RTL in 23 s, since its names are those of its own
synthesis. The ECO's first netlist took the request synchronizer's output
as it stands; that flop holds the complement of the request, because it
resets to 1, and the equivalence proof found the difference (a write taken
before the request was synchronized). The bench had passed on it.

What was not run
================

- The timing models of release 1.2 were built and read back, but, as for
  release 1.1, sign-off does not judge the views. Their ``haddr`` setup arcs
  grow by up to 2.1 ns at the slow corner (integration notes).
- The DRC left out the density rules and the inside of the SRAM macros, as
  in release 1.1.
