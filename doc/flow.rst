====================================
Muon segment refit block: flow guide
====================================

``muon_refit`` is built flat, from the RTL to a GDS that the sign-off
command judges, by the ``Makefile`` at the root of the checkout. Synthesis
writes one netlist, and seven layout stages follow, each of which turns the
database of the stage before into its own. Release 1.2 is a functional ECO
on the final layout of release 1.1 and has stages of its own. Release 2.0,
the 160 MHz grade, is laid out by the same stages with one more, chosen by a
grade setting. Run every command below from the root of the checkout.


Building the block
==================

Each target builds what it needs of the stages before it. A stage reruns
only when the content of its inputs changes, because make compares a hash of
the inputs and not their dates. Every stage runs on four threads, whatever
``THREADS`` says, because the layout stages can give other results on
another thread count. A build from a clean checkout gives the same final
DEF, netlist and timing models as the working build.

=======================  ============================  =========================  =================================
Command                  Stage                         Script                     Result
=======================  ============================  =========================  =================================
``make synth``           Synthesis                     ``tools/synth.tcl``        ``build/synth/muon_refit.v`` and
                                                                                  the cell count by unit
``make floorplan``       Floorplan, scan swap, power   ``flow/floorplan.tcl``     ``build/flow/2_floorplan.odb``
                         grid                                                     and ``.def``
``make global_place``    Global placement              ``flow/global_place.tcl``  ``build/flow/3_global.odb`` and
                                                                                  ``.def``
``make place``           Scan stitching, placement     ``flow/place.tcl``         ``build/flow/3_place.odb``,
                                                                                  ``.def`` and ``.v``
``make cts``             Clock trees                   ``flow/cts.tcl``           ``build/flow/4_cts.odb`` and
                                                                                  ``.def``
``make route``           Routing, antenna repair       ``flow/route.tcl``         ``build/flow/5_route.odb`` and
                                                                                  ``.def``
``make eco``             Port buffer ECO               ``flow/eco.tcl``           ``build/flow/5_eco.odb`` and
                                                                                  ``.def``
``make macro_clocks``    Macro clock ECO, only with    ``flow/macro_clock_eco``   ``build/grade_160/flow/5_clocks``
                         ``GRADE=160``                 ``.tcl``                   ``.odb`` and ``.def``
``make final``           Fill and final checks         ``flow/finish.tcl``        ``build/flow/6_final.odb``,
                                                                                  ``.def``, ``.v`` and ``.gds``
=======================  ============================  =========================  =================================

Synthesis logs to ``build/synth/synth.log``, and each layout stage to
``build/flow/STAGE.log`` (``build/flow/3_place.log``, for example). With
``GRADE=160`` each of these targets builds the 160 MHz grade's stage in
``build/grade_160/`` instead ("The 160 MHz grade").

The other targets check the layout, build the hand-off and run the sign-off:

=========================  ===================================================
Command                    Result
=========================  ===================================================
``make check_flow``        The checks of the placed database and its
                           equivalence with the RTL
``make grade_160``         The 160 MHz grade's final layout, as ``make
                           GRADE=160 final``
``make grade_160_spares``  Release 2.1's final layout, the grade with spare
                           islands, as ``make GRADE=160 SPARES=1 final``
``make views``             The hand-off views of release 1.1 in
                           ``build/views/``, of the ECO in
                           ``build/station_mask/views/`` and of the 160 MHz
                           grade in ``build/grade_160/views/``, each read
                           back, and the abstracts of the ECO and the grade
                           compared with release 1.1's
``make handoff``           The views and the IR report of each set's last
                           sign-off run
``make signoff``           Everything above from a clean checkout, then the
                           whole sign-off runs of release 2.1, the 160 MHz
                           grade, release 1.1 and the ECO, two side by
                           side, and the project's own checks on the four
                           final layouts
``make layout_image``      ``doc/images/placed.png``
``make routed_image``      ``doc/images/routed.png``
=========================  ===================================================

The flow's own reports are checkpoints and not specification targets.
Release 1.1's final stage gave +0.378 ns setup and +0.102 ns hold in its own
timing, with one gcell edge of global routing overflow and no router
violation, and the ECO's final stage gave +0.377 ns and +0.103 ns.


Checking the placed design
==========================

``make check_flow`` checks the placed database for constraints that match
nothing, unconstrained endpoints, illegal macros and unconnected supplies.
It then proves the placed netlist, with its scan chains stitched, equal to
the RTL, and holds the placement and the flow's settings to the floorplan
and scan targets with ``scripts/check_floorplan`` (utilization, keep-out,
pin sides, supply taps, macro rows, chains and routing layers). The database
checks and the floorplan check also run on a copy with planted faults, and
pass there only if every fault fails. CI runs the same checks after it has
built the flow through placement.


Sign-off
========

The installed command ``signoff`` judges what the flow has built, and its
verdict ``SIGNOFF PASS`` is the only sign-off. Each release has a
configuration of its own in ``signoff/``:

========================================  =====================  ==============================================
Configuration                             Release                Reports in
========================================  =====================  ==============================================
``signoff/muon_refit.toml``               1.1                    ``build/signoff/muon_refit/``
``signoff/muon_refit_station_mask.toml``  1.2, the ECO           ``build/signoff/muon_refit_station_mask/``
``signoff/muon_refit_160.toml``           2.0, 160 MHz grade     ``build/signoff/muon_refit_160/``
``signoff/muon_refit_160_spares.toml``    2.1, spare islands     ``build/signoff/muon_refit_160_spares/``
========================================  =====================  ==============================================

The first judges ``build/synth/muon_refit.v`` and ``build/flow/6_final.def``
and ``.gds``. The second judges the patched RTL's own synthesis and the
ECO's final layout in ``build/station_mask/``, with the same limits, a
``[frozen]`` table that holds the ECO to the outline, pins, placement and
clock tree of release 1.1's final layout, and goals of its own for what the
ECO may disturb. The third is described in "The 160 MHz grade", and the
fourth in "Release 2.1: spare islands".

``make signoff`` builds every stage, the ECO, the grade, release 2.1 and the
views, then runs the four configurations, release 2.1 and the grade first,
at most ``SIGNOFF_SLOTS`` (2) of them side by side, the next starting when
one ends. The project's own checks on the four final layouts run one after
another alongside.
``SIGNOFF_OPTIONS`` passes options such as ``--record -j 6`` to every run.
``SIGNOFF_RELEASE`` names configurations to run again at the release bars
(``--release``, with ``SIGNOFF_OPTIONS`` less ``--record``) once their
recorded run has passed, in a folder of their own such as
``build/signoff/muon_refit_160_release/``; the command refuses ``--release``
and ``--record`` in one run, and the release bars compare the figures with
the record. The logs are in ``build/signoff_logs/``. The target runs every
check even when one fails, lists those that failed, and fails if any did.
The release 2.1 closing run was::

    make signoff SIGNOFF_OPTIONS="--record -j 6" SIGNOFF_RELEASE=signoff/muon_refit_160_spares.toml

Memory, not cores, limits the runs side by side. Each run's own process
holds 6.5 to 8.8 GB once its layout checks have read the design, and each of
its jobs up to 6 GB. In the first closing run of release 2.0, three runs at
``-j 5`` each on a machine of 47 GB took all of it (46.6 GB at the kernel's
stop: 22.7 GB in the three runs' processes, 17.2 GB in DRC and LVS jobs,
5.2 GB in timing jobs), and the kernel stopped the ECO's run 21 minutes in.
Two runs at ``-j 7`` each had fitted in release 1.2's closing run. Hence two
slots of ``-j 6``, which leave two cores and some memory for the own checks.
In release 2.1's closing run a third run at ``-j 4`` took free memory under
3 GB within ten minutes.

The DRC sets the length of a run. On the machine of release 2.1's closing
run, the DRC of a 160 MHz layout took about 85 minutes, most of it in one
single-threaded job of the kit's extra rules, against 24 minutes in release
2.0's closing run. With four configurations and a release run, ``make
signoff`` then takes over four hours, so start it early.
Run ``make signoff`` without ``GRADE``, since it covers every grade and
refuses ``GRADE=160``.

While you work, run a part of the sign-off with ``--only`` and a folder of
its own, because every run empties its folder first::

    signoff run signoff/muon_refit.toml --only lock,design,bench --out build/signoff_bench

To judge an earlier stage of release 1.1, name it with ``-D
layout=3_place``. A miss that is accepted for a while stands in
``signoff/pending`` with its figure, and the run then ends ``SIGNOFF OPEN``
instead of ``SIGNOFF PASS``.


Own checks
==========

``make signoff`` runs these scripts on the four final layouts, release
1.1's, the ECO's, the 160 MHz grade's and release 2.1's, alongside the
sign-off runs (``address_hold`` on all but release 1.1's, ``spare_islands``
on release 2.1's alone), and ``make views`` runs
``compare_lef``. Each also runs with ``--damage`` on a copy or in a run with
planted faults, and passes there only if it catches every one.

=============================  ================================================
Script                         Check
=============================  ================================================
``scripts/scan_shift``         Flushes all 24 chains of the final netlist in
                               simulation, reports each chain's length, and
                               fails a chain that ends on a synchronizer's
                               first stage
``scripts/reset_states``       Four-state simulation in which no control output
                               is unknown after reset
``scripts/hold_share``         Hold cells under 10% of the cell area
``scripts/check_floorplan``    Utilization, keep-out, pin sides, supply taps,
                               macro rows, chains and routing layers
``scripts/clock_tree_report``  Insertion delay, skew and the spread of the port
                               registers of each clock, on its own extraction.
                               It stops if a driver with wires has no
                               parasitics.
``scripts/address_hold``       Review case ER-1 on the ECO's netlist and the
                               patched RTL. A core reset in mid-traffic with a
                               station masked must leave both fit macros'
                               address pins still from the fall of ``rst_n``
                               to the next ``clk`` edge while the read is
                               enabled.
``scripts/spare_islands``      The spare islands of release 2.1: each
                               island's mix, the reach round macros, the
                               tie-offs, the spare flops' clocks and scan,
                               their places, and the spare area
``scripts/compare_lef``        The abstract of the ECO, and that of the
                               160 MHz grade, equals release 1.1's, statement
                               by statement
=============================  ================================================

``make signoff`` calls them on release 1.1's layout as follows, on the
grade's as "The 160 MHz grade" shows, and on the ECO's with
``build/station_mask/flow/6_final``, ``--design
eco/station_mask/design.json`` and work folders in
``build/station_mask/checks/``::

    scripts/scan_shift --out build/checks/scan_shift build/flow/6_final.v
    scripts/scan_shift --damage --out build/checks/scan_shift_damage build/flow/6_final.v
    scripts/reset_states --design design.json --out build/checks/reset_states build/flow/6_final.v
    scripts/reset_states --design design.json --damage --out build/checks/reset_states_damage build/flow/6_final.v
    scripts/hold_share --out build/checks/hold_share build/flow/6_final.def
    scripts/hold_share --damage --out build/checks/hold_share_damage build/flow/6_final.def
    scripts/check_floorplan build/flow/6_final.def
    scripts/check_floorplan --damage build/flow/6_final.def
    scripts/clock_tree_report build/flow/6_final.def
    scripts/clock_tree_report --damage build/flow/6_final.def

``scripts/clock_tree_report`` measures the slow corner unless you add
``--corner typ`` or ``--corner fast`` ahead of the layout, and writes its
table beside the layout (``build/flow/6_final_clock_tree.rpt``).

``scripts/ir_hotspots`` lists each rail's worst drop and hot spots from a
sign-off run's folder, at the virus power and at 1.25 times it, sums each
tap's current, splits the drop by layer of the grid and, with ``--maps``,
draws a drop map of each rail::

    scripts/ir_hotspots build/signoff/muon_refit --maps build/ir_maps


Hand-off views
==============

``make views`` writes the views of the final layout to ``build/views/`` and
reads each back, and does the same for the ECO's and the grade's final
layouts in their own folders. The GDS is read in KLayout, the abstract and
the three corner models with each mode's constraints in static timing, and
the models alone with planted faults. ``make handoff`` adds the IR report of the
sign-off run that judged the GDS. Nothing built is committed. The files, the
pins and taps, the clocks' insertion delays at each corner, and what the
timing models leave out are given in the integration notes, "Timing models
and hand-off files".


Release 1.2: station mask ECO
=============================

The ECO leaves the RTL and the flow scripts of release 1.1 as they are, so
make still rebuilds release 1.1's final database. The changes to the RTL,
the model and the bench are a patch set in ``eco/station_mask/``, which make
applies to copies, and the ECO's stages edit a copy of release 1.1's final
layout.

==========================  ==================================================
Command                     Result
==========================  ==================================================
``make eco_sources``        The patch set applied to copies of the RTL, the
                            model and the bench in ``build/station_mask/src``
``make eco_synth``          The patched RTL synthesized on its own, in
                            ``build/station_mask/synth/``, as the reference
                            of equivalence
``make eco_edit``           ``eco/station_mask/edit.tcl`` on
                            ``build/flow/6_final.odb``, giving
                            ``build/station_mask/flow/1_edit.odb``
``make eco_repair``         ``eco/station_mask/repair.tcl``, giving
                            ``build/station_mask/flow/2_repair.odb``
``make eco_final``          The flow's own final stage on the repaired
                            database, giving
                            ``build/station_mask/flow/6_final.def``, ``.v``
                            and ``.gds``
``make eco_equivalence``    The proof of the ECO's netlist against the patched
                            RTL, in two steps through the patched RTL's own
                            synthesis
==========================  ==================================================

Note that ``make eco_final`` alone neither applies the patch set nor
synthesizes the patched RTL. ``make eco_equivalence`` and ``make signoff``
build both.


Build folders
=============

Everything is built under ``build/``, which is not committed.

==================================  ==========================================
Folder                              Content
==================================  ==========================================
``build/synth/``                    Release 1.1's netlist and synthesis
                                    records
``build/flow/``                     Release 1.1's stage databases, DEF,
                                    netlists, GDS and logs
``build/views/``                    Release 1.1's hand-off set
``build/checks/``                   Work folders of the own checks on
                                    release 1.1
``build/station_mask/src/``         The patched copies of the RTL, model and
                                    bench, which the 160 MHz grade also
                                    synthesizes
``build/station_mask/synth/``       The patched RTL's synthesis
``build/station_mask/flow/``        The ECO's stage databases and final
                                    layout
``build/station_mask/views/``       Release 1.2's hand-off set
``build/station_mask/checks/``      Work folders of the own checks on the ECO
``build/grade_160/synth/``          The 160 MHz grade's netlist and synthesis
                                    records
``build/grade_160/flow/``           The grade's stage databases, the clock
                                    tree report of ``5_eco``, its final
                                    layout and logs
``build/grade_160/views/``          Release 2.0's hand-off set
``build/grade_160/checks/``         Work folders of the own checks on the
                                    grade
``build/grade_160_spares/``         Release 2.1's stage databases, final
                                    layout, hand-off set and own checks, in
                                    ``flow/``, ``views/`` and ``checks/``
``build/signoff/``                  One folder for each sign-off
                                    configuration, with its report
``build/signoff_logs/``             The logs of ``make signoff``'s runs
``build/ci/``                       The logs of each CI step
==================================  ==========================================


Tools
=====

The project needs the installed sign-off command ``signoff`` and the tools
for synthesis, layout, simulation and equivalence checking. Synthesis builds
the netlist, the layout tool runs every stage from the floorplan to the
final one and builds the hand-off views, the simulator runs the scan shift,
reset-state and address-hold checks, and the equivalence checker proves the
netlists against the RTL. Everything that names those four tools stands in
``tools/``, and the notes there ("Tools") give their versions and the tool
of each step. OpenROAD draws the layout pictures and measures the clock
trees, KLayout merges the GDS, and Verilator runs the testbench inside
sign-off.


Known from release 1.1
======================

These are known from release 1.1 and left as they are:

- The design has 57,262 cells against the planned 33,000, all of the excess
  in the lanes' multipliers, as the trial synthesis found.
- Hold in shift mode at the fast corner is met by 59 ps, the thinnest margin
  of the block. The flow repairs hold with a 100 ps margin in its own
  analysis, which sign-off's extraction partly takes back.
- The clock buffers in the channels fell by only 8% with the designed trunk,
  since the leaves stand with their registers.
- Until ``eee0f73`` the clock tree report left out the wire delay to the
  pins of most instances (run record "The clk tree design"), so the clock
  figures of the earlier run records are low. The ``clk`` insertion delay
  is low by 0.03 ns on the third sign-off's layout and by 0.12 ns on the
  closing layout, whose first figures stand in the release 1.0 record.
  Those records keep the figures that their runs printed.

The timing models leave out the exceptions of the clock-domain crossings,
as the integration notes say in "Timing models and hand-off files".


The 160 MHz grade
=================

The 160 MHz grade runs ``clk`` at 6.237 ns in func and mbist. It is laid out
anew from synthesis of release 1.2's sources, by the same stages and one
more. The make setting ``GRADE`` chooses the grade. The default,
``GRADE=143``, builds releases 1.1 and 1.2 in ``build/`` as before, and
``GRADE=160`` builds the grade in ``build/grade_160/`` with its design file
``grade_160/design.json`` and its mode files in ``grade_160/constraints/``.
make passes the setting on to the layout scripts, whose own default is 143.
Either of these commands builds the grade's final layout::

    make GRADE=160 final
    make grade_160

``make grade_160`` runs the first in a make of its own. Leave ``GRADE``
unset for ``make layout_image`` and ``make routed_image``, because they
write the same pictures in ``doc/images/`` for either grade.

Stages
------

The grade's stages differ from release 1.1's in these points:

==================  ==========================================================
Stage               In the 160 MHz grade
==================  ==========================================================
Synthesis           Reads the copies of the RTL with release 1.2's patch set
                    applied in ``build/station_mask/src/``, which make
                    applies first, and synthesizes them at 6.237 ns with
                    ``grade_160/constraints/func.sdc``.
Floorplan           Copies the shape and place of every signal pin from
                    release 1.1's floorplan, ``build/flow/2_floorplan.def``,
                    instead of placing the pins. make builds that floorplan
                    first with ``GRADE=143``. The stage stops on a pin that it
                    cannot read or match.
Clock trees         Leaves both clock pins of every macro out of the tree.
                    ``flow/macro_clocks.tcl`` then drives them from a buffer
                    of their own beside the macro, which taps the tree of the
                    macro's read-data registers for a lead of 0.22 to 0.28 ns
                    at the slow corner, with padding cells where the lead is
                    too long.
Macro clock ECO     A stage of its own after ``5_eco``, which corrects the
(``5_clocks``)      leads on the routed database.
Final               Starts from ``5_clocks`` instead of ``5_eco``.
==================  ==========================================================

The leads estimated before routing move when the wires are routed, so the
macro clock ECO measures them again. make first runs
``scripts/clock_tree_report`` with the grade's func constraints on
``5_eco.def`` and keeps its table in
``build/grade_160/flow/5_eco_clock_tree.rpt``. The stage reads each macro's
lead from that table, because the report extracts and times the wires as
sign-off does, while the stage's own extraction gives other absolute leads.
For each macro whose lead lies outside 0.21 to 0.29 ns, the stage resizes
the macro's buffer and its first padding cell, and adds or takes out a
padding cell where sizing alone is not enough. It then legalizes the changed
cells with every other cell locked and routes their nets again. Run it alone
with ``make GRADE=160 macro_clocks``.

Sign-off and own checks
-----------------------

``signoff/muon_refit_160.toml`` judges ``build/grade_160/synth/muon_refit.v``
and ``build/grade_160/flow/6_final.def`` and ``.gds`` in the grade's three
modes. It takes the grade's design file, so the bench and the netlist
simulations run at 6.237 ns. It includes the specification's limits for the
grade (``signoff/muon_refit_160.limits.toml``) unchanged, which differ from
release 1.1's only in the ``clk`` period of func and mbist. Its ``[frozen]``
table holds the grade's outline, pins and pin order to release 1.1's final
DEF, so release 1.1's final layout must be built first. Name an earlier stage
with ``-D layout=3_place`` as for release 1.1, and give each partial run a
folder of its own::

    signoff run signoff/muon_refit_160.toml --only lock,design,bench --out build/signoff_bench_160

``make signoff`` runs these checks on the grade's final layout alongside the
sign-off runs::

    scripts/scan_shift --out build/grade_160/checks/scan_shift build/grade_160/flow/6_final.v
    scripts/scan_shift --damage --out build/grade_160/checks/scan_shift_damage build/grade_160/flow/6_final.v
    scripts/reset_states --design grade_160/design.json --out build/grade_160/checks/reset_states build/grade_160/flow/6_final.v
    scripts/reset_states --design grade_160/design.json --damage --out build/grade_160/checks/reset_states_damage build/grade_160/flow/6_final.v
    scripts/hold_share --out build/grade_160/checks/hold_share build/grade_160/flow/6_final.def
    scripts/hold_share --damage --out build/grade_160/checks/hold_share_damage build/grade_160/flow/6_final.def
    scripts/check_floorplan --utilization-band 52.5 53.5 build/grade_160/flow/6_final.def
    scripts/check_floorplan --utilization-band 52.5 53.5 --damage build/grade_160/flow/6_final.def
    scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --macro-lead 0.2 0.3 build/grade_160/flow/6_final.def
    scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --macro-lead 0.2 0.3 --damage build/grade_160/flow/6_final.def
    scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --corner fast build/grade_160/flow/6_final.def
    scripts/clock_tree_report --damage build/grade_160/flow/6_final.def
    scripts/address_hold --out build/grade_160/checks/address_hold build/grade_160/flow/6_final.v
    scripts/address_hold --damage --out build/grade_160/checks/address_hold_damage build/grade_160/flow/6_final.v

With ``--utilization-band 52.5 53.5`` the floorplan check holds the final
layout's utilization within that band, instead of within three points of
53%. With ``--macro-lead 0.2 0.3`` the clock tree report fails a macro whose
lead at the slow corner lies outside that range or whose two clock pins are
on two nets, and its damaged run moves one macro's ``A_BIST_CLK`` to another
leaf.
The run at the fast corner measures the trees and lists the leads without
judging them: the lead is bounded at the slow corner, where the read is
timed, and at the fast corner the hold of the macros' outputs is sign-off's
(plan, "Macro clocks"; review case GR-1). The last run slows a leaf of
``clk`` and must fail on its skew, as on release 1.1. Each table gives the
judged skew over registers and macro clock pins, and beside it
``reg_skew``, over the registers alone, since the grade's macro clocks are
early on purpose. ``scripts/address_hold`` (review case ER-1) runs on the
grade's final netlist as on the ECO's, since the grade has the station mask;
its bench runs at its own 7.0 ns period, a constant of the locked bench, and
every reset point it tries (0.1 to 5.5 ns before an edge) also lies inside
a cycle of 6.237 ns.

Views, hand-off and CI
----------------------

``make views`` builds the grade's hand-off set in ``build/grade_160/views/``
as it builds release 1.1's, with the timing models made from the grade's
func constraints, and reads each view back. It then compares the grade's LEF
with release 1.1's, statement by statement, and a damaged copy, which must
differ. ``make handoff`` adds the IR report of
``build/signoff/muon_refit_160/`` once that run is seen to have judged the
grade's GDS.

``scripts/ci`` applies the patch set first (``make eco_sources``), since the
ECO and the grade read the same patched copies. Beside release 1.1's and the
ECO's steps, it runs three for the grade:

================  ============================================================
Step              Content
================  ============================================================
``flow_160``      ``scripts/ci_flow.sh 160``: synthesis and layout through
                  placement in ``build/grade_160/``, the checks of the placed
                  database and their planted faults, the proof of the placed
                  netlist against the patched RTL, and the floorplan check
                  with its damaged copy
``early_160``     ``signoff run signoff/muon_refit_160.toml --early`` on
                  ``build/grade_160/flow/3_place.def``
``function_160``  ``signoff run signoff/muon_refit_160.toml --only
                  lock,design,bench``, with the bench at 6.237 ns
================  ============================================================

A fourth step, ``flow_160_spares``, runs ``scripts/ci_flow.sh 160_spares``:
release 2.1's layout through placement in ``build/grade_160_spares/``, the
same checks and proof as for the grade, and the spare check with its damaged
copies on the placed DEF.

In CI the floorplan check holds the grade's placement within three points of
53%, as it holds release 1.1's. The band applies to the final layout alone.

Pending rows
------------

``signoff/pending`` holds no row. The grade's bench runs every run at
6.237 ns, ``mask_resets`` included, since its third reset point became
0.4 ns after an edge (review case GR-6); before, its wait of the ``clk``
period less 6.6 ns was negative at 6.237 ns and five rows stood open.


Release 2.1: spare islands
==========================

Release 2.1 is the 160 MHz grade with islands of spare cells for fixes in
metal alone (plan, "Release 2.1: spare islands"). The make setting
``SPARES=1``, given with ``GRADE=160``, builds it from the grade's synthesis
in ``build/grade_160_spares/``. With ``SPARES=0``, the default, the flow
builds releases 1.1, 1.2 and 2.0 to their final DEFs. Either of these
commands builds release 2.1's final layout::

    make GRADE=160 SPARES=1 final
    make grade_160_spares

The setting changes three stages:

==================  ==========================================================
Stage               With ``SPARES=1``
==================  ==========================================================
Placement           ``flow/spares.tcl`` finds the island sites with
                    ``flow/spare_sites.py`` and adds the islands at fixed
                    places after design repair and before legalization. It
                    logs the islands' names and the clock of their flops.
Clock trees         After setup repair, gives the setup slack beyond 0.12 ns
                    back as smaller cells, and then repairs hold only at the
                    ends that miss the margin.
Routing             Repairs hold only at the ends that miss the margin.
==================  ==========================================================

``signoff/muon_refit_160_spares.toml`` judges release 2.1's final layout with
the grade's synthesis, design file and limits. ``make signoff`` runs it
first, and runs the grade's own checks on release 2.1's final layout, with
its folders in ``build/grade_160_spares/checks/``, together with the spare
check::

    scripts/spare_islands --placed build/grade_160_spares/flow/3_place.def build/grade_160_spares/flow/6_final.def
    scripts/spare_islands --damage --work build/grade_160_spares/checks/spare_islands_damage build/grade_160_spares/flow/6_final.def

The spare check measures the islands on the final layout. It gives each
island's mix, the reach of every site round macros, halos and the keep-out
on a 2 um raster with the worst site and its distance, every spare input on
a tie cell of its own island, every spare output open, each spare flop's
clock traced to its port through buffers and inverters alone, the spare
flops off the chains, and the spare cells' count and area. With
``--placed`` it holds every spare to the master, place and orientation of
the placement stage. Its damaged run takes out the island whose loss breaks
the reach, and moves one spare flop's clock behind a clock gate, and each
copy must fail for that cause. ``scripts/scan_shift`` and
``scripts/check_floorplan`` count the spare flops apart from the chains, as
flops with their scan input and enable tied low and their output open, and
fail any other flop that is off the chains.

``make views`` builds release 2.1's hand-off set in
``build/grade_160_spares/views/`` and compares its LEF with release 1.1's as
for the grade. ``make GRADE=160 SPARES=1 routed_image`` draws
``doc/images/routed_160_spares.png`` with the spare cells marked.
