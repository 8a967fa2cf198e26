====================================
Muon segment refit block: flow guide
====================================

``muon_refit`` is built flat, from the RTL to a GDS that the sign-off
command judges, by the ``Makefile`` at the root of the checkout. Synthesis
writes one netlist, and seven layout stages follow, each of which turns the
database of the stage before into its own. Release 1.2 was a functional
ECO on the final layout of release 1.1. Release 2.0, the 160 MHz grade, is
laid out by the same stages with one more, chosen by a grade setting, and
releases 2.1 and 2.2 are settings of their own on the grade. Run every
command below from the root of the checkout.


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
``make reset_crossing``    Release 2.2's final layout, as ``make GRADE=160
                           SPARES=1 RESET_CROSSING=1 final``
``make views``             The hand-off views of release 1.1 in
                           ``build/views/`` and of each configuration in
                           ``SIGNOFF_CONFIGS`` in its own folder, each read
                           back, and each abstract compared with release
                           1.1's
``make handoff``           The views and the IR report of each set's last
                           sign-off run
``make signoff``           Release 1.1's final layout, the final layout and
                           views of each configuration in
                           ``SIGNOFF_CONFIGS``, then their whole sign-off
                           runs, two side by side, and the project's own
                           checks on their final layouts
``make layout_image``      ``doc/images/placed.png``
``make routed_image``      ``doc/images/routed.png``
=========================  ===================================================

The flow's own reports are checkpoints and not specification targets.
Release 1.1's final stage gave +0.378 ns setup and +0.102 ns hold in its own
timing, with one gcell edge of global routing overflow and no router
violation, and the final stage of release 1.2's ECO gave +0.377 ns
and +0.103 ns.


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


Continuous integration
======================

``scripts/ci`` runs on every landing and logs each step in ``build/ci/``. It
first applies both patch sets, because the 160 MHz grade builds on the
station mask's sources and release 2.2 on both. The two function checks of
release 1.1 and release 2.2 run beside the other steps, which run one after
another:

============================  ================================================
Step                          Content
============================  ================================================
``sources``                   ``make eco_sources fix_sources``
``function``                  ``signoff run signoff/muon_refit.toml --only
                              lock,design,bench,coverage,mutants``
``function_reset_crossing``   The same checks of
                              ``signoff/muon_refit_reset_crossing.toml``
``flow``                      ``scripts/ci_flow.sh 143``: release 1.1's
                              synthesis and layout through placement, and the
                              checks of "Checking the placed design"
``flow_160``                  ``scripts/ci_flow.sh 160``: the same for the
                              160 MHz grade in ``build/grade_160/``, proved
                              against the station mask's RTL
``flow_reset_crossing``       ``scripts/ci_flow.sh reset_crossing``: the same
                              for release 2.2 in ``build/reset_crossing/``,
                              and the spare check with its damaged copies on
                              the placed DEF
``reset_crossings``           ``scripts/reset_crossings`` (see "Own checks")
``reset_crossings_damage``    ``scripts/reset_crossings --damage``
``early``                     ``signoff run signoff/muon_refit.toml --early``
                              on ``build/flow/3_place.def``
``early_160``                 ``signoff run signoff/muon_refit_160.toml
                              --early`` on ``build/grade_160/flow/3_place.def``
``early_reset_crossing``      ``signoff run
                              signoff/muon_refit_reset_crossing.toml --early``
                              on ``build/reset_crossing/flow/3_place.def``
``function_160``              ``signoff run signoff/muon_refit_160.toml --only
                              lock,design,bench``, with the bench at 6.237 ns
============================  ================================================

In CI the floorplan check holds every placement within three points of 53%.
The 160 MHz grade's band (``--utilization-band 52.5 53.5``) applies to its
final layouts alone. Release 2.1's placement is not built in CI, but
``scripts/ci_flow.sh 160_spares`` runs the same checks on it.


Sign-off
========

The installed command ``signoff`` judges what the flow has built, and its
verdict ``SIGNOFF PASS`` is the only sign-off. Each release has a
configuration of its own in ``signoff/``:

==========================================  =====================  ================================================
Configuration                               Release                Reports in
==========================================  =====================  ================================================
``signoff/muon_refit.toml``                 1.1                    ``build/signoff/muon_refit/``
``signoff/muon_refit_160.toml``             2.0, 160 MHz grade     ``build/signoff/muon_refit_160/``
``signoff/muon_refit_160_spares.toml``      2.1, spare islands     ``build/signoff/muon_refit_160_spares/``
``signoff/muon_refit_reset_crossing.toml``  2.2, reset crossings   ``build/signoff/muon_refit_reset_crossing/``
==========================================  =====================  ================================================

The first judges ``build/synth/muon_refit.v`` and ``build/flow/6_final.def``
and ``.gds``. The second is described in "The 160 MHz grade", the third in
"Release 2.1: spare islands" and the fourth in "Release 2.2: reset
crossings". Release 1.2's configuration is described in "Release 1.2:
station mask ECO".

``make signoff`` takes the configurations in ``SIGNOFF_CONFIGS``, by default
release 2.2's alone. You can name any of the four, in the order in which
they should start::

    make signoff SIGNOFF_CONFIGS="signoff/muon_refit_reset_crossing.toml signoff/muon_refit.toml"

The target always builds release 1.1's final layout, because the other
configurations freeze its outline and pins. It builds the final layout of
each configuration named and the views, then runs the configurations, at
most ``SIGNOFF_SLOTS`` (2) of them side by side, the next starting when one
ends. The project's own checks on their final layouts run one after another
alongside.
``SIGNOFF_OPTIONS`` passes options such as ``--record -j 6`` to every run.
``SIGNOFF_RELEASE`` names configurations to run again at the release bars
(``--release``, with ``SIGNOFF_OPTIONS`` less ``--record``) once their
recorded run has passed, in a folder of their own such as
``build/signoff/muon_refit_160_release/``. The command refuses ``--release``
and ``--record`` in one run, and the release bars compare the figures with
the record. Because a release run waits for its recorded run, a
configuration in ``SIGNOFF_RELEASE`` must be in ``SIGNOFF_CONFIGS`` too.
The logs are in ``build/signoff_logs/``. The target runs every check even
when one fails, lists those that failed, and fails if any did.
The release 2.1 closing run, when ``make signoff`` ran the configurations of
releases 2.1, 2.0, 1.1 and 1.2, was::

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
2.0's closing run. With several 160 MHz configurations and a release run,
``make signoff`` then takes hours, so start it early.
Run ``make signoff`` without ``GRADE``, since ``SIGNOFF_CONFIGS`` picks the
configurations and the target refuses ``GRADE=160``.

While you work, run a part of the sign-off with ``--only`` and a folder of
its own, because every run empties its folder first::

    signoff run signoff/muon_refit.toml --only lock,design,bench --out build/signoff_bench

To judge an earlier stage of release 1.1, name it with ``-D
layout=3_place``. A miss that is accepted for a while stands in
``signoff/pending`` with its figure, and the run then ends ``SIGNOFF OPEN``
instead of ``SIGNOFF PASS``.


Own checks
==========

``make signoff`` runs these scripts on the final layout of each
configuration that it takes, alongside the sign-off runs. ``address_hold``
runs on the 160 MHz layouts, ``spare_islands`` on those of releases 2.1 and
2.2, and ``reset_crossings`` for release 2.2 alone. ``make views`` runs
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
``scripts/address_hold``       Review case ER-1 on a 160 MHz final netlist
                               and the RTL with the station mask. A core
                               reset in mid-traffic with a station masked
                               must leave both fit macros' address pins still
                               from the fall of ``rst_n`` to the next ``clk``
                               edge while the read is enabled.
``scripts/spare_islands``      The spare islands of releases 2.1 and 2.2: each
                               island's mix, the reach round macros, the
                               tie-offs, the spare flops' clocks and scan,
                               their places, and the spare area
``scripts/reset_crossings``    Runs the flag testbench
                               (``eco/reset_crossing/core_reset_flag_tb.sv``),
                               the request testbench
                               (``eco/reset_crossing/request_skew_tb.sv``)
                               and the bench's bist run on release 2.2's
                               sources. The flag testbench holds two copies
                               of the register unit, whose slave registers
                               take the core reset flag's set on either side
                               of an ``hclk`` edge. The request testbench
                               makes the core's request synchronizer see a
                               write after a short core reset one or two
                               ``clk`` edges late. With ``--damage`` it runs
                               the flag testbench and the bist run on release
                               2.1's RTL, the resets run on a copy of release
                               2.2's RTL whose core does not wait for the
                               flag, and the request testbench on a copy
                               whose core sees the flag's view inverted, and
                               passes only if each fails for its own
                               reason.
``scripts/compare_lef``        The abstract of each 160 MHz layout equals
                               release 1.1's, statement by statement
=============================  ================================================

``make signoff`` calls them on release 1.1's layout as follows, on the
grade's as "The 160 MHz grade" shows, and on those of releases 2.1 and 2.2
as their own sections show::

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
reads each back, and does the same for the final layout of each
configuration in ``SIGNOFF_CONFIGS``, in its own folder. The GDS is read in
KLayout, the abstract and the three corner models with each mode's
constraints in static timing, and the models alone with planted faults.
``make handoff`` adds the IR report of the sign-off run that judged the GDS.
Nothing built is committed. The files, the pins and taps, the clocks'
insertion delays at each corner, and what the timing models leave out are
given in the integration notes, "Timing models and hand-off files".


Release 1.2: station mask ECO
=============================

Release 1.2 added a ``STATION_MASK`` register to each lane as a functional
ECO on release 1.1's final layout, and left the RTL and flow scripts of
release 1.1 as they are. Its changes to the RTL, the model and the bench
are a patch set in ``eco/station_mask/``. ``make eco_sources`` applies it to
copies in ``build/station_mask/src/``, on which the 160 MHz grade builds.

The ECO's own stages, its views, its own checks and its sign-off
(``signoff/muon_refit_station_mask.toml``) are no longer part of the build
or of CI. Their scripts stay in ``eco/station_mask/`` (``edit.tcl``,
``repair.tcl`` and ``eco_steps.tcl``). To rebuild or sign off the ECO, use
the ``Makefile`` and the make include of commit ``2d0cf0e``, with which they
run.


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
``build/station_mask/src/``         The copies of the RTL, model and bench
                                    with the station mask's patch set, which
                                    the 160 MHz grade synthesizes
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
``build/reset_crossing/``           Release 2.2's sources with both patch
                                    sets in ``src/``, its synthesis in
                                    ``synth/``, stage databases and final
                                    layout in ``flow/``, hand-off set in
                                    ``views/`` and ``views_work/``, and own
                                    checks in ``checks/``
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
reset-state, address-hold and reset crossing checks, and the equivalence
checker proves the netlists against the RTL. Everything that names those
four tools stands in ``tools/``, and the notes there ("Tools") give their
versions and the tool of each step. OpenROAD draws the layout pictures and
measures the clock trees, KLayout merges the GDS, and Verilator runs the
testbench inside sign-off.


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
``GRADE=143``, builds release 1.1 in ``build/synth/`` and ``build/flow/``,
and ``GRADE=160`` builds the grade in ``build/grade_160/`` with its design
file ``grade_160/design.json`` and its mode files in
``grade_160/constraints/``. make passes the setting on to the layout
scripts, whose own default is 143. Either of these commands builds the
grade's final layout::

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

When ``SIGNOFF_CONFIGS`` names the grade's configuration, ``make signoff``
runs these checks on the grade's final layout alongside the sign-off runs::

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
leaf. The run at the fast corner measures the trees and lists the leads
without judging them: the lead is bounded at the slow corner, where the read
is timed, and at the fast corner the hold of the macros' outputs is
sign-off's (plan, "Macro clocks"; review case GR-1). The last run slows a
leaf buffer of ``clk`` and must fail on its skew, as on release 1.1. Where
the leaves are inverters, as in release 2.2, it slows the first buffer of a
lane's register tree a level up instead. Each table
gives the judged skew over registers and macro clock pins, and beside it
``reg_skew``, over the registers alone, since the grade's macro clocks are
early on purpose. ``scripts/address_hold`` (review case ER-1) runs on the
grade's final netlist as it did on the ECO's, since the grade has the
station mask; its bench runs at its own 7.0 ns period, a constant of the
locked bench, and every reset point it tries (0.1 to 5.5 ns before an edge)
also lies inside a cycle of 6.237 ns.

Views, hand-off and CI
----------------------

With ``signoff/muon_refit_160.toml`` in ``SIGNOFF_CONFIGS``, ``make views``
builds the grade's hand-off set in ``build/grade_160/views/`` as it builds
release 1.1's, with the timing models made from the grade's func
constraints, and reads each view back. It then compares the grade's LEF with
release 1.1's, statement by statement, and a damaged copy, which must
differ. ``make handoff`` adds the IR report of
``build/signoff/muon_refit_160/`` once that run is seen to have judged the
grade's GDS.

CI builds the grade through placement, runs the early check on its placed
DEF and checks its lock, design file and bench at 6.237 ns ("Continuous
integration").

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
builds releases 1.1 and 2.0 to their final DEFs. Either of these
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
the grade's synthesis, design file and limits. When ``SIGNOFF_CONFIGS``
names it, ``make signoff`` runs the grade's own checks on release 2.1's
final layout, with its folders in ``build/grade_160_spares/checks/``,
together with the spare check::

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

With release 2.1's configuration in ``SIGNOFF_CONFIGS``, ``make views``
builds its hand-off set in ``build/grade_160_spares/views/`` and compares
its LEF with release 1.1's as for the grade. ``make GRADE=160 SPARES=1
routed_image`` draws ``doc/images/routed_160_spares.png`` with the spare
cells marked.


Release 2.2: reset crossings
============================

Release 2.2 is release 2.1 with the core reset crossings repaired (plan,
"Release 2.2: reset crossings"). The make setting ``RESET_CROSSING=1``,
given with ``GRADE=160 SPARES=1``, builds it in ``build/reset_crossing/``.
``make fix_sources`` applies the station mask's patch set and then the
patch set ``eco/reset_crossing/*.patch`` to copies of the RTL, the model and
the bench in ``build/reset_crossing/src/``, and make runs it before
synthesis. Synthesis writes to ``build/reset_crossing/synth/`` and the
layout stages to ``build/reset_crossing/flow/``. Either of these commands
builds release 2.2's final layout::

    make GRADE=160 SPARES=1 RESET_CROSSING=1 final
    make reset_crossing

The flow differs from release 2.1's in one point. The clock tree stage
drives the leaf clusters of the ``clk`` branches with ``sg13g2_inv_4`` and
``sg13g2_inv_8``, which ``flow/settings_route.tcl`` names in
``clock_leaf_cells`` and ``flow/cts.tcl`` passes to the tree builder. The
plan gives the reason in "Release 2.2: reset crossings".

``signoff/muon_refit_reset_crossing.toml`` judges release 2.2's synthesis
and final layout with its design file ``eco/reset_crossing/design.json`` and
the grade's limits, and freezes release 1.1's outline and pins as the
grade's configuration does. It is the default of ``SIGNOFF_CONFIGS``.
``make signoff`` runs release 2.1's own checks on release 2.2's final
layout, with that design file and work folders in
``build/reset_crossing/checks/``, and adds the reset crossing check::

    scripts/reset_crossings --out build/reset_crossing/checks/reset_crossings
    scripts/reset_crossings --damage --out build/reset_crossing/checks/reset_crossings_damage

``make views`` builds release 2.2's hand-off set in
``build/reset_crossing/views/``, with its work files in
``build/reset_crossing/views_work/``, and compares its LEF with release
1.1's as for the grade. CI builds release 2.2 through placement with the
spare check, runs the early check on its placed DEF, checks its lock,
design file, bench, coverage and mutants, and runs the reset crossing check
("Continuous integration").
