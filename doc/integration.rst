=============================================
Muon segment refit block: integration notes
=============================================

``muon_refit`` is a hard block in IHP SG13G2 that refits the muon candidates of
three sector links at 143 MHz. Candidates come in from the west, results leave
to the east, and the AHB-Lite, JTAG and scan ports are on the north edge. The
south-east corner is left empty for the chip's process and temperature monitor.

Every figure below comes from the layout of release 1.1 (commit
``eee0f73``), which its whole sign-off run rebuilt from a clean checkout and
signed off (run record "Closing sign-off"), except in "Release 1.2: station
mask", which gives the figures of the ECO's layout, in "Release 2.0: the
160 MHz grade", which gives those of the grade's layout, and in "Release
2.1: spare islands". Each table names the
part of the run or the script that it is taken from. The function, the ports
and the registers are defined in the design plan and the interface
specification.


Outline
=======

The origin is the south-west corner of the die, and every coordinate below is
in um from it. The abstract has no ``ORIGIN`` or ``SYMMETRY`` statement. Place
the block unrotated (R0), since the pin sides, the keep-out and the supply taps
are given for that orientation.

=========  ====================  ============================  =============
Box        Width x height (um)   South-west corner (um)        Area (mm2)
=========  ====================  ============================  =============
Die        2,319.36 x 1,939.14   (0, 0)                        4.498
Core       2,299.20 x 1,916.46   (10.08, 11.34)                4.406
=========  ====================  ============================  =============

The sizes come from ``build/views/muon_refit.lef`` and the final DEF. The
core is 4,790 sites of 0.48 um by 507 rows of 3.78 um. The cells and macros
fill 53.1% of the core less the keep-out, by the floorplan check.


Pins
====

The 691 signal pins stand on the west, east and north edges, and the two
supplies have their pins at the north and south edges (see "Supply taps" below). West
and east pins are 0.72 by 0.20 um rectangles on Metal3 at a pitch of 0.84 um
or more. North pins are 0.20 by 0.72 um rectangles on Metal2 at a pitch of
0.96 um or more. Within each group the pin placer has set the order of the
bits, which does not follow the bit index, so take each bit's place from the
abstract. The tables give the span that each group takes.

West edge (Metal3), north to south:

=====================  ====================  ==================================
Pins                   y (um)                Note
=====================  ====================  ==================================
``link0_valid``        1,668.66
``link0_data[111:0]``  1,379.70 to 1,598.10
``link1_data[111:0]``  884.10 to 1,131.06    ``link1_valid`` at 1,093.26
``rst_n``, ``clk``     1,019.34, 1,018.50    Within the span of ``link1_data``
``link2_valid``        575.82
``link2_data[111:0]``  139.86 to 553.14
=====================  ====================  ==================================

East edge (Metal3), north to south:

=====================  ====================  ==================================
Pins                   y (um)                Note
=====================  ====================  ==================================
``res0_data[63:0]``    1,524.18 to 1,686.30  ``res0_valid`` at 1,592.22
``res1_data[63:0]``    871.50 to 1,131.06    ``res1_valid`` at 959.70
``res2_data[63:0]``    501.06 to 575.82      ``res2_valid`` at 548.10
=====================  ====================  ==================================

North edge (Metal2), west to east:

=================================  ====================  ========================
Pins                               x (um)                Note
=================================  ====================  ========================
AHB-Lite, every pin                338.40 to 1,432.80    ``hclk`` at 1,030.56,
                                                         ``hresetn`` at 1,041.12
``jtag_tdo``, ``jtag_tdo_en``,     1,488.48 to 1,492.32  In this order, 0.96 um
``jtag_tms``, ``jtag_tdi``,                              apart
``jtag_trst_n``
``jtag_tck``                       1,523.04
``scan_mode``                      1,652.64
``scan_in[23:0]``,                 1,653.60 to 2,198.88  ``scan_out`` between
``scan_out[23:0]``, ``scan_en``                          1,671.84 and 1,693.92,
                                                         ``scan_en`` at 2,137.44
=================================  ====================  ========================

The places come from ``build/views/muon_refit.lef``.
The AHB bits
are mixed along their span, so ``haddr``, ``hwdata`` and ``hrdata`` do not
each take a span of their own.


Keep-out
========

The keep-out is the south-east corner of the block, from x 1,849.48 um to the
east edge and from the south edge to y 490.44 um (469.88 by 490.44 um). In the
core it is 459.8 by 479.1 um, a fifth of the core's width by a quarter of its
height. The block has no cell, pin, signal wire or via in it, and no shape on
Metal1 to TopMetal1.

=============  ===========================================================
Layer          In the keep-out
=============  ===========================================================
Metal1 to      Free for the chip. The process and temperature monitor and
TopMetal1      its wiring go here, with their vias up to TopVia1.
TopMetal2      The block's. Its east-west supply straps, 10 um wide at a
               pitch of 75 um for each rail, cross the keep-out to the
               east end of the grid. Put no TopVia2 or TopMetal2 of the
               chip there.
=============  ===========================================================

The abstract opens the keep-out on Metal1 to TopMetal1 and blocks it on
TopMetal2 alone, with two obstruction rectangles on each of those six layers,
(0, 0) to (1,849.48, 1,939.14) and (1,849.48, 490.44) to (2,319.36,
1,939.14).


Layers
======

The block uses every routing layer of the kit, so the chip routes over it on
none of them.

==========  ===============================  ===================================
Layer       Signals                          Supply grid
==========  ===============================  ===================================
Metal1      Pins inside the cells only       Rails on every row, 0.44 um
Metal2      Routed (836 mm), north pins      Links from the first rail above
                                             the keep-out to the grid
Metal3      Routed (1,929 mm), west and      None
            east pins
Metal4      Routed (1,149 mm)                Supply pins of the macros
Metal5      Routed (2,055 mm)                Straps across each macro, 2 um at
                                             a pitch of 20 um
TopMetal1   None                             North-south straps, 10 um at a
                                             pitch of 75 um for each rail
TopMetal2   None                             East-west straps, 10 um at a
                                             pitch of 75 um for each rail, and
                                             the supply pins
==========  ===============================  ===================================

The wire lengths are the sign-off's layout figures.
The abstract blocks Metal1 to TopMetal2 over the whole block, less the
keep-out below TopMetal2 as described above.


Supply taps
===========

Each rail enters at five taps, three on the north edge and two on the south
edge, west of the keep-out. A tap is a TopMetal2 pin of 28 by 10 um at the
die edge, under the 30 um above which the kit asks for slits in the top
metals. The taps are the only supply sources of the sign-off's IR
analysis, so connect the chip's ring to all ten of them, on TopMetal2 from
outside the outline.

=====  ===============  ==========  ==========  =============
Rail   Tap              x (um)      y (um)      Current (mA)
=====  ===============  ==========  ==========  =============
VDD    north, west      364.6       1,934.1     35.4
VDD    north, middle    1,189.6     1,934.1     36.6
VDD    north, east      1,939.6     1,934.1     35.3
VDD    south, west      439.6       5.0         39.2
VDD    south, east      1,414.6     5.0         40.5
VSS    north, west      402.6       1,934.1     35.1
VSS    north, middle    1,151.6     1,934.1     35.1
VSS    north, east      1,901.6     1,934.1     34.5
VSS    south, west      477.6       5.0         40.3
VSS    south, east      1,376.6     5.0         41.9
=====  ===============  ==========  ==========  =============

The positions are the pins' centres. The currents were summed by
``scripts/ir_hotspots`` over the edges of each pin in the current table of
the sign-off IR analysis, at the virus power of 224.4 mW (typical corner).
Each rail carries 187.0 mA in all, and 233.8 mA at 1.25 times the virus
power.

The VSS pins sit on stubs from the outermost VSS straps. The VDD straps lie
inside those, so each VDD pin is joined through a 28 um piece of TopMetal1
laid over a VDD TopMetal1 strap, which passes under the outermost VSS strap
to the outermost VDD strap. Each VSS pin stands 38 um beside its VDD pin.
Keep the chip's TopMetal2 to the pins' width as it reaches them, no wider
than 30 um unless slotted as the kit asks, and keep 5 um from the block's
straps.

Release 1.0 had taps of 40 um, on which its DRC found the kit's slit rules
broken; the VDD pins kept their places when the taps narrowed.


Clocks and port budgets
=======================

The three clocks are mutually asynchronous, and each has its own tree inside
the block. The ``clk`` tree has a designed trunk: a root beside the ``clk``
pin, a driver for each lane in the passage west of the row A macros, and a
hub for each lane at its clock gates (design plan, "Clock tree").

======================  ========  ===================================
Clock (port)            Period    Drives
======================  ========  ===================================
``clk``                 7.0 ns    Links, lanes, results, BIST engines
``hclk``                20.0 ns   AHB slave and register file
``jtag_tck``            100.0 ns  TAP and the IEEE 1687 network
======================  ========  ===================================

Each port budget counts from the mean clock arrival at the port registers of
its clock, not from the clock pin. The block's own constraints set every
input and output delay against the clock at a port register whose arrival
lies nearest that mean. The spread of the port registers about the mean is
already inside the block's timing, so you do not budget it again.

===================================  ============  ============  ==========  ===========
Ports                                Clock         Input, max    Input, min  Output, max
===================================  ============  ============  ==========  ===========
Sector links                         ``clk``       2.8 ns        0.1 ns
``rst_n``                            ``clk``       2.8 ns        0.0 ns
Results                              ``clk``                                 3.5 ns
AHB-Lite                             ``hclk``      9.0 ns        0.1 ns      9.0 ns
JTAG                                 ``jtag_tck``  45.0 ns       0.1 ns      45.0 ns
``scan_en``, ``scan_mode``           ``clk``       2.8 ns        0.0 ns
``scan_in``, ``scan_out`` in shift   ``clk``,      16.0 ns       0.0 ns      16.0 ns
                                     ``hclk``
===================================  ============  ============  ==========  ===========

Output minimums are 0 ns. Chain 23 of the scan is timed on ``hclk`` and the
other chains on ``clk``. The budgets are those of the func and shift
constraints.

The insertion delay and the mean arrival at the port registers change with
the corner:

============  ======  =========  ==========  =======  ==============  ==============
Clock         Corner  Earliest   Insertion   Skew     Mean at port    Farthest port
                      sink (ns)  delay (ns)  (ns)     registers (ns)  register from
                                                                      the mean (ns)
============  ======  =========  ==========  =======  ==============  ==============
``clk``       slow    1.848      2.124       0.276    1.893           0.098
``clk``       typ     1.234      1.435       0.202    1.217           0.097
``clk``       fast    0.867      1.043       0.176    0.837           0.106
``hclk``      slow    0.924      1.035       0.112    0.959           0.067
``hclk``      typ     0.614      0.666       0.052    0.600           0.026
``hclk``      fast    0.427      0.457       0.030    0.397           0.020
``jtag_tck``  slow    1.441      1.627       0.186    1.478           0.120
``jtag_tck``  typ     1.007      1.121       0.114    0.978           0.073
``jtag_tck``  fast    0.756      0.845       0.089    0.691           0.060
============  ======  =========  ==========  =======  ==============  ==============

Columns 3 to 5 and the last come from ``scripts/clock_tree_report`` on the
final DEF, with ``--corner typ`` and ``--corner fast`` for the typical and
fast corners. They are late latencies of the rising edge with the
constraints' late derate of 1.05, over the register and macro clock pins,
with the wires as extracted. The mean at the port registers comes from the
sign-off clock check, which takes each latency midway between early and late
and scales the wire capacitance by 1.12, 1.0 and 0.88. The corners are slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the
SRAM views at -55 C).

The budgets therefore assume that the chip's register at the other end of a
port path is clocked at the block's mean arrival, which comes 1.893 ns
(slow) to 0.837 ns (fast) after the edge at the ``clk`` pin. When you build
the chip's clock tree, give each clock pin of the block that mean arrival as
its insertion delay at each corner, so that the pin is fed that much earlier
than the neighbouring registers. The change of the mean arrival across the
corners, 1.056 ns on ``clk``, must be tracked by your own tree or budgeted as
skew between the block and its neighbours.


Resets
======

Each clock domain has its own reset, and a reset of one domain leaves the
other two running. The resets may be released in any order.

=================  ============  =======================================================
Reset              Clock         Assertion and release
=================  ============  =======================================================
``rst_n``          ``clk``       Asserted asynchronously. Two flops release it at the
                                 second rising edge of ``clk`` after ``rst_n`` rises,
                                 and the SRAM controls one cycle later. The first
                                 candidate taken is the one at the fourth rising edge
                                 after ``rst_n`` rises. The pin is timed by a maximum
                                 delay of 7.0 ns.
``hresetn``        ``hclk``      Asserted asynchronously and released synchronously to
                                 ``hclk``, as AHB-Lite requires, so you synchronize it
                                 in the chip. Its release is timed by recovery and
                                 removal checks. The first address phase after it is
                                 taken.
``jtag_trst_n``    ``jtag_tck``  Asserted asynchronously. Release it with ``jtag_tms``
                                 high. Its release is timed by recovery and removal
                                 checks.
=================  ============  =======================================================

After a core reset every lane is held with ``TABLES_INVALID`` set, and AHB
accesses to the core domain end with ERROR while ``STATUS.CORE_RESET`` reads
1. To bring the block up, start the clocks, run ``hclk`` for at least two
cycles with ``rst_n`` low, release the three resets, wait for
``CORE_RESET`` to read 0, load each lane's tables, write ``0x3`` and then
``0x0`` to its ``LANE_CTRL``, and set ``SECTOR``, ``BEAMSPOT`` and ``LEVER``.
The SRAM contents survive every reset. What each reset does alone is given in
the design plan, "Clocks, resets and modes", and the interface specification,
"Resets" and "When requests meet". The AHB slave sees the core reset flag
through two ``hclk`` flops. ``CORE_RESET`` therefore reads 1 from the third
``hclk`` edge after ``rst_n`` falls, so wait three ``hclk`` cycles after a
core reset starts before you poll it. An AHB reset leaves the flag as it is,
and the flag still reads 1 for the first five ``hclk`` edges after either
reset ends.


Modes
=====

=======  ===============================================  ===============================
Mode     How you enter it                                 Clocks
=======  ===============================================  ===============================
func     ``scan_en`` 0, ``scan_mode`` 0                   ``clk`` 7.0 ns, ``hclk`` 20 ns,
                                                          ``jtag_tck`` 100 ns
shift    ``scan_en`` 1, ``scan_mode`` 1, ``rst_n`` and    ``clk`` and ``hclk`` 40 ns,
         ``hresetn`` held high                            ``jtag_tck`` 100 ns
mbist    As func, with a run started through the TAP      As func
         (see "Memory BIST" below)
=======  ===============================================  ===============================

Tie ``scan_en`` and ``scan_mode`` low in functional use. ``scan_mode`` bypasses
the core reset synchronizers, so in shift mode ``rst_n`` resets the core flops
directly. ``scan_en`` opens every clock gate.


Scan chains
===========

=========  ========  ========================  ==================================
Chains     Clock     Flops per chain           Ports
=========  ========  ========================  ==================================
0 to 21    ``clk``   358                       ``scan_in[n]`` to ``scan_out[n]``
22         ``clk``   338                       ``scan_in[22]`` to ``scan_out[22]``
23         ``hclk``  166                       ``scan_in[23]`` to ``scan_out[23]``
=========  ========  ========================  ==================================

The lengths come from the scan shift check (``scripts/scan_shift``), which
flushed every chain of the final netlist at a 40 ns period. The chains hold 8,380 flops of the
type ``sg13g2_sdfrbpq_1``, and each stays in one clock domain. The 173 flops
of the TAP and the IEEE 1687 network on ``jtag_tck`` are not scanned. Shift at
25 MHz with both ``clk`` and ``hclk`` running.


Memory BIST
===========

Each lane has a March C- engine that tests its five SRAM macros at speed on
``clk``. You reach the engines from the TAP, and no AHB access is needed. The
instruction codes, the SIB order and the register fields are defined in the
interface specification, "Test access" ("TAP", "IEEE 1687 network" and "BIST
register"), and the run sequence in the design plan, "Test access", "Memory
BIST".

======================  ====================================================
Item                    Value
======================  ====================================================
Instruction register    4 bits, shifted least significant bit first,
                        captures ``0101``
``MBIST``               ``0100``
``IDCODE``              ``0001``, value ``0x14D52001``, selected in
                        Test-Logic-Reset
``BYPASS``              ``1111`` and every other code
Network under MBIST     ``jtag_tdi``, SIB 0, SIB 1, SIB 2, ``jtag_tdo``
BIST register           28 bits per lane, bit 0 nearest ``jtag_tdo``
======================  ====================================================

=======  ================  =================================================
Bits     Field             Use
=======  ================  =================================================
0        ``RUN``           Write 1 to start a run, 0 to stop it
2:1      ``BACKGROUND``    Background pattern, 0 to 3
7:3      ``MASK``          Bit ``3+k`` selects macro `k` (0 alignment,
                           1 fit_curvature, 2 fit_phi, 3 momentum, 4 window)
8        ``BUSY``          A run is in progress
9        ``DONE``          The last run ended without a stop
14:10    ``MACRO_DONE``    Macro `k` was tested
19:15    ``MACRO_FAIL``    Macro `k` failed a read
27:20    ``FAIL_ADDR``     Address of the first failing read
=======  ================  =================================================

To test every macro of the three lanes:

#. Reset the TAP with ``jtag_trst_n`` or five cycles of ``jtag_tms`` high, and
   keep ``clk`` running in func mode.
#. Load ``0100`` (``MBIST``) into the instruction register.
#. Scan 3 bits of 1 into the data register. This opens the three SIBs from
   the next Capture-DR on, and the path becomes 87 bits long.
#. Scan 87 bits that keep every SIB at 1 and write ``RUN`` 1, ``BACKGROUND``
   and ``MASK`` ``11111`` into each lane's register. The bits go in, first to
   last, as SIB 2, lane 2's bits 0 to 27, SIB 1, lane 1's bits 0 to 27, SIB 0,
   lane 0's bits 0 to 27, and come out in the same order.
#. Wait at least 2,600 ``clk`` cycles (about 18 us), then scan the same 87
   bits again, with ``RUN`` still 1, until ``DONE`` reads 1 in every lane.
   A lane whose ``BUSY`` and ``DONE`` both read 0 has not started: write
   ``RUN`` 0 and then 1 for it.
#. A lane passes when ``DONE`` is 1, ``MACRO_DONE`` equals ``MASK`` and
   ``MACRO_FAIL`` is 0. Bits 27:10 read 0 while ``DONE`` is 0.
#. Write ``RUN`` 0 before the next run, since only a rising ``RUN`` starts one.

A run sets the lane's hold bit and ``TABLES_INVALID``, and leaves every word
of the tested macros holding the background. Software must reload the tables
and release the lanes afterwards, as after a reset. The manufacturer field of
``IDCODE`` is a parameter of the TAP, and the hardened block has it at 0, so
another value needs a new build of the block. BIST through the TAP passes in
simulation of the routed netlist in the sign-off's gate-level runs, from three
random starts and from all ones.


Timing models and hand-off files
================================

``make views`` writes the hand-off views of the final layout to
``build/views/``, and reads each one back with the tool that would take it
in. ``make handoff``, after a sign-off run, adds that run's IR report. They
are built, not kept in the repository.

====================================  ==============================================  ==============================
File                                  Content                                         Read back by
====================================  ==============================================  ==============================
``muon_refit.gds``                    Final layout with the cells' and macros'        KLayout: one top cell, the
                                      layouts                                         abstract's outline, each macro
``muon_refit.lef``                    Abstract with every pin, the supply pins and    Static timing, with the models
                                      the layer blockages                             and each mode's constraints
``muon_refit.v``                      Final netlist, fill cells left out              The GDS check (macro count)
``muon_refit_slow.lib``,              Timing model of the func mode at the slow,      Static timing, fresh sessions,
``muon_refit_typ.lib``,               typical and fast corners                        also with planted faults
``muon_refit_fast.lib``
``muon_refit_slow.spef``,             Extracted parasitics, with the capacitance      The models' own sessions
``muon_refit_typ.spef``,              scaled by 1.12, 1.0 and 0.88
``muon_refit_fast.spef``
``muon_refit_func.sdc``,              Each mode's constraints on the built trees,     Static timing, with the
``muon_refit_shift.sdc``,             with the port budgets counted from the clock    abstract and the models at
``muon_refit_mbist.sdc``              ports                                           three corners
``muon_refit_ir.txt``                 ``scripts/ir_hotspots`` on the sign-off run     A check that the run judged
                                      that judged this GDS                            this GDS
====================================  ==============================================  ==============================

The constraints that the top reads count the port budgets from the clock
ports, because a timing model has no inner pins to refer to. The models carry
each tree's latency in their clock-to-output and setup and hold arcs, so
your tree brings the block's registers level with its own as "Clocks and
port budgets" describes. The mbist constraints equal the func ones, since
the two modes differ only in what the BIST engines do.

The timing models leave out every exception with ``-to`` or ``-through``
points. Those are the bounds on the clock-domain crossings
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), so a
model can be tighter than the block on those paths. The models were made from
a copy of the constraints without ``set_driving_cell``, because a model counts
an input's driving cell into every arc from that input. Apply the chip's own
drivers to the block's inputs.

The check of the models gave these examples:

=====================================  =========  =========  =========
Arc from the clock pin                 Slow (ns)  Typ (ns)   Fast (ns)
=====================================  =========  =========  =========
Setup of ``link0_valid`` to ``clk``    -0.770     -0.549     -0.417
Hold of ``link0_valid`` to ``clk``     1.265      0.867      0.643
``clk`` to ``res0_valid``              2.837      1.806      1.233
``hclk`` to ``hrdata[0]``              1.852      1.136      0.733
``jtag_tck`` to ``jtag_tdo``           1.808      1.204      0.855
Minimum period of ``clk``              6.622      4.242      2.886
=====================================  =========  =========  =========

The hold time at the link inputs comes from the insertion delay of ``clk``,
and it is met when the chip clocks the block early, as "Clocks and port
budgets" describes.


IR drop
=======

The specification limits the static IR drop to 24 mV (2% of 1.20 V) per rail
at 1.25 times the virus power. The drops of the chip's grid and of the block
add, so this limit is the budget of the whole path from the chip's pads to
the block's cells.

======  =================  =====================  ==============  ==================
Rail    Worst drop, virus  At 1.25 times          Share of the    Left for the chip
        power              the virus power        24 mV budget
======  =================  =====================  ==============  ==================
VDD     11.34 mV           14.18 mV               59.1%           9.82 mV
VSS     7.87 mV            9.83 mV                41.0%           14.17 mV
======  =================  =====================  ==============  ==================

The drops come from the sign-off IR analysis at 224.4 mW (typical corner),
and the scaled figures from ``scripts/ir_hotspots`` on its folder. The
analysis is static and takes the ten taps as ideal sources. The worst VDD
drop lies at the west edge by the ``clk`` and link pins (x 0 to 100, y 1,000
to 1,100 um), within 0.5 mV of lane 2's east end above the keep-out. The worst
VSS drop lies in lane 1's channel. The first grid gave 21.48 and 21.19 mV at
1.25 times the virus power; run record "Power grid work" tells what changed.

The chip's grid must therefore bring 233.8 mA per rail at 1.25 times the
virus power to the taps with no more than 9.82 mV (VDD) and 14.17 mV (VSS)
of drop, about 42 mOhm (VDD) and 61 mOhm (VSS) of resistance in common
between the pads and the five taps of a rail.


Release 1.2: station mask
=========================

Release 1.2 adds one register for software and changes nothing that the
chip sees of the block. It is built as a functional ECO on the final layout
of release 1.1: no cell of release 1.1 moved, was removed or changed size,
and the clock tree keeps every buffer where it was. The figures below come
from the closing run of the ECO (run record "Station mask ECO").

For software, each lane has a ``STATION_MASK`` register at ``0x0110 +
0x20L``. A set bit `s` leaves station `s` out of that lane's refit. The
interface specification gives its fields, its reset and the cases where a
write meets a candidate. The three addresses ended with ERROR in release 1.1
and are now served. Every other address behaves as before, and with every
mask at 0, its reset value, the results equal release 1.1's.

For the chip, the abstract does not change. ``make views`` builds release
1.1's set in ``build/views/`` and release 1.2's in
``build/station_mask/views/``, and compares the two LEF files statement by
statement. They are equal, the antenna figures of every pin included, so the
outline, pins, pin order, keep-out, supply taps and layers are release 1.1's.
The timing models are built anew from the ECO's layout. Their largest change
is on the AHB address inputs: the slave's decode now also tells the
``STATION_MASK`` addresses apart, and the setup arcs of ``haddr`` against
``hclk`` grow by up to 2.1 ns at the slow corner (``haddr[2]``, from 2.02 to
4.11 ns at the slowest input slew). They stay well inside the 9.0 ns input
budget of the AHB ports. Other arcs move by the small changes of wiring that
the rerouted nets bring.

The ECO's figures, beside release 1.1's:

======================================  ===========================  ===========================
Figure                                  Release 1.1                  Release 1.2
======================================  ===========================  ===========================
Cells added, moved, removed, resized    n/a                          158, 0, 0, 0
Setup, worst of every mode and corner   +0.496 ns (func, slow)       +0.496 ns (func, slow)
Hold, worst of every mode and corner    +0.059 ns (shift, fast)      +0.060 ns (shift, fast)
``clk`` insertion delay and skew, slow  2.124 ns, 0.276 ns           2.131 ns, 0.281 ns
Port registers about their mean         98 ps                        98 ps
IR drop at 1.25 x virus power           14.18 mV VDD, 9.83 mV VSS    14.11 mV VDD, 9.78 mV VSS
Virus power, typical corner             224.4 mW                     223.2 mW
Cell area, macros and fill aside        1,216,426 um2                1,218,781 um2
======================================  ===========================  ===========================

The supply taps carry the same currents to within 1%, so the chip's grid
budget of "IR drop" holds for release 1.2 too. The ECO is signed off: its
sign-off run ended ``SIGNOFF PASS`` (run record "Station mask ECO").


Release 2.0: the 160 MHz grade
==============================

Release 2.0 is a second grade of the block for a ``clk`` of 160.32 MHz, four
times the 40.079 MHz bunch clock, so that the core runs exactly four cycles a
crossing. It has the function of release 1.2 and the abstract of release 1.1,
so the chip can place either grade in the same outline. Its layout is built
anew from synthesis at the shorter period. The figures below come from the
grade's final layout (DEF SHA-256 ``c34049761d902142...``) in the closing
run of commit ``1427b7f``.

What changes
------------

The ``clk`` period is 6.237 ns in func and mbist. The latency stays 13
cycles, which is now 81.1 ns. Shift mode keeps its 40 ns clocks, and
``hclk`` and ``jtag_tck`` keep their periods of 20 ns and 100 ns.

The constraints give ``rst_n``, ``scan_en`` and ``scan_mode`` 40% of the
``clk`` period as their input budget, so these three inputs have 2.495 ns
in func and mbist instead of 2.8 ns. The core reset is bounded by a maximum
delay of 6.237 ns. Every other budget of "Clocks and port budgets" stays as
it is.

The clock trees are built anew on the grade's layout, the ``clk`` tree with
the same root, trunk and branches as release 1.1's. Their insertion delays
and mean arrivals at the port registers therefore differ from release 1.1's
at each corner:

============  ======  =========  ==========  =======  ==============  ==============
Clock         Corner  Earliest   Insertion   Skew     Mean at port    Farthest port
                      sink (ns)  delay (ns)  (ns)     registers (ns)  register from
                                                                      the mean (ns)
============  ======  =========  ==========  =======  ==============  ==============
``clk``       slow    1.559      2.085       0.526    1.845           0.156
``clk``       typ     1.046      1.413       0.367    1.235           0.115
``clk``       fast    0.756      1.039       0.283    0.886           0.113
``hclk``      slow    0.964      1.052       0.088    1.033           0.069
``hclk``      typ     0.646      0.687       0.042    0.681           0.035
``hclk``      fast    0.469      0.486       0.018    0.478           0.009
``jtag_tck``  slow    1.336      1.417       0.081    1.378           0.042
``jtag_tck``  typ     0.921      0.974       0.053    0.946           0.028
``jtag_tck``  fast    0.680      0.721       0.041    0.698           0.023
============  ======  =========  ==========  =======  ==============  ==============

Every column of this table, the mean included, comes from
``scripts/clock_tree_report`` on the grade's final DEF with the grade's func
constraints (``--sdc grade_160/constraints/func.sdc``), and with ``--corner
typ`` and ``--corner fast`` for those corners. The figures are late latencies
with the late derate of 1.05, on the wires as extracted and without a scale
on their capacitance. The mean in release 1.1's table comes instead from the
sign-off clock check, which takes each latency midway between early and late
and scales the capacitance. The block's constraints count the port budgets
from that check's mean, for the grade as for release 1.1. Give each clock
pin of the grade the mean arrival of this table as its insertion delay at
each corner, as "Clocks and port budgets" describes. On ``clk`` the mean
moves by 0.959 ns between the slow and the fast corner.

The ``clk`` skew of 0.526 ns at the slow corner includes the clock pins of
the 15 macros; over the registers alone it is 0.384 ns. Each macro's ``A_CLK`` and ``A_BIST_CLK`` share a net of their
own and are clocked on purpose 0.23 to 0.29 ns ahead of the registers at the
macro's read-data pins, because the SRAM read has no logic that repair could
shorten. The earliest ``clk`` sink is one of these pins. At the fast corner
the leads are 0.09 to 0.17 ns: every lead is made of cell delays, and these
roughly halve there. The design plan bounds the lead at the slow corner,
where the read is timed; at the fast corner the early clock bears only on
the hold of the macros' outputs, which sign-off's hold check passes
(+0.097 ns in func and mbist). Setup at the fast corner has about 2 ns to
spare.

The scan chains, as the grade's placement stitches them, hold 8,392 flops,
12 more than release 1.1's. Chain 22 holds 350 flops instead of 338, and the
other chains keep the lengths of "Scan chains". The BIST run of "Memory
BIST" takes the same number of ``clk`` cycles, so the wait of 2,600 cycles
is about 16.2 us.

Use the grade's hand-off set, which ``make views`` builds in
``build/grade_160/views/`` as it builds release 1.1's ("Timing models and
hand-off files"). Release 1.1's and 1.2's models and constraints are made
for a ``clk`` of 7.0 ns and for another tree, so they do not fit the grade.

====================================  ==============================================
File in ``build/grade_160/views/``    Content
====================================  ==============================================
``muon_refit_slow.lib``,              Timing models of the func mode at the slow,
``muon_refit_typ.lib``,               typical and fast corners, from the grade's
``muon_refit_fast.lib``               layout and its func constraints
``muon_refit_func.sdc``,              Each mode's constraints on the grade's trees,
``muon_refit_mbist.sdc``,             written from the grade's mode files in
``muon_refit_shift.sdc``              ``grade_160/constraints/``
``muon_refit.lef``                    The abstract, compared with release 1.1's
``muon_refit.v``, ``muon_refit.gds``  The grade's final netlist and layout
``muon_refit_slow.spef``,             The grade's extracted parasitics
``muon_refit_typ.spef``,
``muon_refit_fast.spef``
``muon_refit_ir.txt``                 The IR report of the grade's sign-off run,
                                      added by ``make handoff``
====================================  ==============================================

The models leave out the same exceptions as release 1.1's, and their clock
arcs carry the grade's latencies.

What stays
----------

The outline, pins, pin order, supply taps, keep-out and layers of the
abstract are release 1.1's. The grade's floorplan copies the shape and place
of every signal pin from release 1.1's floorplan and uses the same outline,
keep-out, supply taps and layers. Sign-off holds the grade's
outline, pins and pin order to release 1.1's final layout, and the floorplan
check holds its keep-out, taps and layers. ``make views`` compares the
grade's LEF with release 1.1's statement by statement, apart from the
pins' antenna figures: those follow the wiring of each pin inside the block,
which the grade lays out anew, so 609 of the 683 pins with figures differ
there. Take the antenna figures of the grade's own LEF for the chip's
antenna check. "Outline", "Pins",
"Keep-out" and "Layers" and the tap positions of "Supply taps" therefore
hold for the grade.

The function is release 1.2's, with ``STATION_MASK`` ("Release 1.2: station
mask"). The registers, the result words and the cycle behaviour at every
port are the same, and so are the resets, the modes, the TAP with its
``IDCODE`` and the BIST registers. The budgets of the links, the results,
AHB-Lite and JTAG stay the same in ns, and ``hclk`` and ``jtag_tck`` keep
their periods.

The grade's figures beside release 1.2's:

=======================================  ===========================  ===========================
Figure                                   Release 1.2                  160 MHz grade
=======================================  ===========================  ===========================
``clk`` period in func and mbist         7.0 ns                       6.237 ns
Setup, worst at the slow corner          +0.496 ns (func)             +0.309 ns (func and mbist)
Hold, worst at the fast corner           +0.060 ns (shift)            +0.069 ns (shift),
                                                                      +0.097 ns (func)
``clk`` insertion delay and skew, slow   2.131 ns, 0.281 ns           2.085 ns, 0.526 ns
``clk`` skew of the registers alone      0.281 ns                     0.384 ns
Port registers about their mean, slow    98 ps                        156 ps
=======================================  ===========================  ===========================

The setup and hold figures are sign-off's, and the clock figures are the
clock tree report's. Every run of the bench passes at 6.237 ns, on the RTL
and on both netlists; the ``mask_resets`` run lets ``rst_n`` fall 0.4 ns,
2.0 ns and the period less 0.4 ns before a ``clk`` edge.

The grade's sign-off run (closing run of ``1427b7f``) draws 206.6 mA a
rail at the virus power, against release 1.1's 187.0 mA, since power grows
with the clock. Its worst static drop is 12.05 mV on VDD and 8.83 mV on VSS,
and 15.06 mV and 11.04 mV at 1.25 times the virus power, inside the block.
At 1.25 times the power a rail's five taps carry 258 mA, which leaves the
chip's grid 8.9 mV (VDD) and 13.0 mV (VSS) of the 24 mV budget, about
35 mOhm (VDD) and 50 mOhm (VSS) in common between the pads and the taps.
The tap currents of each rail lie between 37.6 and 46.2 mA at the virus
power, the south taps carrying the most, as in release 1.1.


Release 2.1: spare islands
==========================

Release 2.1 is the 160 MHz grade laid out again with 69 islands of spare
cells in its base layers, so that a functional fix found after the masks are
made needs new metal and via masks only. Its function, ports, budgets,
modes and abstract are release 2.0's, and "Release 2.0: the 160 MHz grade"
holds for it except for the figures below, which come from release 2.1's
own layout. Use release 2.1's hand-off set, which ``make views`` builds in
``build/grade_160_spares/views/`` with the same files as the grade's. Its LEF
equals release 1.1's but for the pins' antenna figures, as the grade's does.

Where the spares are
--------------------

Each island holds a scan flop, two NAND2, two NOR2, two inverters, a MUX2,
an XOR2, an AOI21, an OAI21, a buffer of drive 4, a delay cell and an
antenna diode, with four tie-low cells and one tie-high cell for their
inputs. The islands stand on lines along the middle of lane 0's and lane 1's
channels (13 islands each), on two lines in lane 2's channel (7 each) and
along the north strip (7), and 22 more stand in the west passage, the east
edge strip, the gaps between the macro rows and the rows in front of the
shorter macros. Every standard-cell site lies within 250 um of an island
along a path round the macros, halos and keep-out. Every spare is named
``spare_<island>_<kind>_<n>``, the island by the row and column of its 50 um
grid cell from the core's south-west corner, so ``spare_r19c05_*`` is the
island in lane 1's channel about 250 um from the west edge. The plan's
section "Release 2.1: spare islands" lists the cells, and the spare check
lists every island with its place.

The spare flops are sinks of the ungated ``clk`` tree, or of the ``hclk``
tree for the one island in the north strip that stands among the AHB
registers (``r37c22``), above every clock gate. Their ``RESET_B`` is tied
high, and their scan input, scan enable and data are tied low. The spares
switch nothing but their flops' clock pins.

A fix in metal
--------------

A fix uses the spares nearest the logic it changes. Each input that the fix
uses is taken off its tie net and joined to the new net, and the spare
outputs that it uses are joined to their loads. Spares that the fix leaves
unused stay tied. A spare flop becomes a register of its domain as it
stands: its clock pin is already on the tree, and its ``RESET_B`` can be
moved from its tie cell to the domain's synchronized reset. A new route of
more than about 250 um takes the island's buffer as a repeater. An antenna
on a new long route is mended with the island's diode or by a move to a
higher layer, and a hold miss with the island's delay cell, because no cell
can be added once the base layers are frozen. The fixed layout keeps
release 2.1's outline, pins and base layers, so the chip takes the new GDS,
netlist, timing models and parasitics, and the antenna figures of the
abstract's pins where the fix rewires them. The fix itself is
a release of its own, judged against release 2.1's final layout with its
base layers frozen.

Figures of release 2.1's layout
-------------------------------

The clock trees are built anew, with the spare flops among their sinks:

============  ======  =========  ==========  =======  ==============  ==============
Clock         Corner  Earliest   Insertion   Skew     Mean at port    Farthest port
                      sink (ns)  delay (ns)  (ns)     registers (ns)  register from
                                                                      the mean (ns)
============  ======  =========  ==========  =======  ==============  ==============
``clk``       slow    1.663      2.162       0.499    1.917           0.198
``clk``       typ     1.086      1.436       0.350    1.275           0.137
``clk``       fast    0.760      1.037       0.278    0.909           0.113
``hclk``      slow    0.998      1.070       0.073    1.046           0.048
``hclk``      typ     0.680      0.699       0.019    0.690           0.010
``hclk``      fast    0.467      0.496       0.029    0.477           0.019
``jtag_tck``  slow    1.189      1.357       0.167    1.266           0.090
``jtag_tck``  typ     0.829      0.945       0.117    0.882           0.063
``jtag_tck``  fast    0.612      0.709       0.097    0.657           0.052
============  ======  =========  ==========  =======  ==============  ==============

The table comes from ``scripts/clock_tree_report`` on release 2.1's final DEF
with the grade's func constraints, as for release 2.0. Over the registers
alone the ``clk`` skew at the slow corner is 0.329 ns. The macro leads are
0.217 to 0.282 ns at the slow corner and 0.098 to 0.164 ns at the fast
corner. Give each clock pin the mean arrival of this table as its insertion
delay at each corner.

Release 2.1's sign-off (closing run of ``80c8f2e``) gives +0.247 ns of
setup slack in func and mbist at the slow corner, and +0.043 ns of hold in
shift and +0.091 ns in func and mbist at the fast corner. Its worst static
drop is 12.05 mV on VDD and 8.91 mV on VSS at the virus power of 247.5 mW,
and 15.06 mV and 11.14 mV at 1.25 times that power, with 206.2 mA a rail
at the virus power, as for release 2.0 within 0.1 mV.



Release 2.2: reset crossings
============================

Release 2.2 is release 2.1 with the core reset's crossings repaired (design
plan, "Release 2.2: reset crossings"), laid out anew with spare islands in
the same places and the same mix. Its pins, outline and abstract are
release 1.1's, and the chip takes it in place of release 2.1 with no
change. What software sees differs at a core reset alone:

- ``STATUS.CORE_RESET`` reads 1 from the third ``hclk`` edge after
  ``rst_n`` falls, and 0 again from the sixth edge after ``rst_n`` rises.
  A core-domain or table access taken from the fall of ``rst_n`` to the
  fifth edge after its rise ends with ERROR and changes nothing, and one
  taken from the sixth edge is served.
- A core-domain access waiting for the core when ``rst_n`` falls may end
  with OKAY, if the core had answered it before the reset.
- A BIST capture just after a core reset shows either the last run's status
  or the reset state, never ``DONE`` at 1 with the status cleared.

Keep ``jtag_tck`` low for at least 40 ns of each cycle, and run ``hclk`` for
at least two cycles with ``rst_n`` low at power-up (interface
specification, "Ports" and "Resets").

Figures of release 2.2's layout
-------------------------------

============  ======  =========  ==========  =======  ==============  ==============
Clock         Corner  Earliest   Insertion   Skew     Mean at port    Farthest port
                      sink (ns)  delay (ns)  (ns)     registers (ns)  register from
                                                                      the mean (ns)
============  ======  =========  ==========  =======  ==============  ==============
``clk``       slow    1.563      2.025       0.462    1.792           0.171
``clk``       typ     1.028      1.378       0.350    1.202           0.101
``clk``       fast    0.729      1.012       0.284    0.865           0.077
``hclk``      slow    0.957      1.037       0.080    1.001           0.044
``hclk``      typ     0.643      0.747       0.104    0.672           0.067
``hclk``      fast    0.444      0.577       0.133    0.478           0.092
``jtag_tck``  slow    1.366      1.608       0.242    1.414           0.194
``jtag_tck``  typ     0.949      1.152       0.203    0.994           0.158
``jtag_tck``  fast    0.709      0.883       0.174    0.748           0.135
============  ======  =========  ==========  =======  ==============  ==============

The spare islands stand where release 2.1's do, with the same cells. The
one spare flop on ``hclk`` is island ``r37c35``'s, where release 2.1's is
``r37c22``'s, since the flow gives that flop the clock of most registers
within 150 um, and the registers moved.

The table comes from ``scripts/clock_tree_report`` on release 2.2's final
DEF (``6d4277a7cf6ec66f``) with the grade's func constraints. Over the
registers alone the ``clk`` skew at the slow corner is 0.351 ns. The macro
leads are 0.220 to 0.289 ns at the slow corner and 0.097 to 0.139 ns at the
fast corner. Give each clock pin the mean arrival of this table as its
insertion delay at each corner.

Release 2.2's sign-off (closing run of ``b5faf3f``) gives +0.145 ns of
setup slack in func and mbist at the slow corner, and +0.048 ns of hold in
shift and +0.062 ns in func and mbist at the fast corner. Its worst static
drop is 12.28 mV on VDD and 8.98 mV on VSS at the virus power of 248.2 mW,
and 15.35 mV and 11.23 mV at 1.25 times that power, with 206.8 mA a rail
at the virus power.

What was not checked
====================

These are the limits of what the sign-off checked, from the notes of its
report:

======================  ======================================================
Check                   Not checked
======================  ======================================================
DRC                     The density rules. The three SRAM macros are black
                        boxes and are not checked inside. The kit's main and
                        extra rules were both run.
LVS                     The inside of the three SRAM macros, which are black
                        boxes. Their edges and pins were checked.
IR drop                 Only the static drop with ideal sources at the taps.
                        No dynamic drop was analysed.
Power                   Glitch power, since the activity comes from a
                        simulation without cell delays.
Parasitics              An extraction at each corner. The rules are nominal,
                        and the slow and fast corners scale their capacitance
                        by 1.12 and 0.88.
Routing                 Some ``LEF58_ENCLOSURE`` rules, which the router's
                        checker skips. Nets with a non-default rule (the
                        ``clk`` trunk) were held to the LEF's spacing.
Equivalence             Only with ``scan_en`` and ``scan_mode`` at 0, without
                        the ``scan_out`` ports. From the RTL, 1,306 of 29,340
                        compare points rest on 20,000 random cycles rather
                        than a proof.
Crossings               The shift mode was not searched. The crossings are
                        checked for structure only, and ``rst_n`` is listed
                        with a reason and not verified.
Timing                  The scan capture (``scan_en`` 0 with ``scan_mode`` 1)
                        is not a timed mode. Only func, shift and mbist are.
Hand-off views          The sign-off does not judge the views. The project's
                        own read-back checks of them passed.
======================  ======================================================
