=====================================
Muon segment refit block: design plan
=====================================

The ``muon_refit`` block refits muon candidates for the barrel Level-1 trigger
with a vertex constraint. Each of twenty chips serves three sectors. Candidates
arrive on three sector links from the west, are refitted in three parallel
lanes and leave as 64-bit result words to the east. Tables are loaded over
AHB-Lite from the north, and the memories are tested by an at-speed March C-
BIST reached from a JTAG TAP through IEEE 1687 segment insertion bits. The
block is implemented flat in IHP SG13G2 at 143 MHz (7.0 ns) as one sign-off
level. Release 2.0 adds a second grade of the same block at 160.32 MHz
(6.237 ns), given in "The 160 MHz grade". Release 2.1 is that grade with
islands of spare cells for fixes in metal alone, given in "Release 2.1: spare
islands".

This document is the specification. The ports and registers, and the outcome
wherever requests meet, are given in the interface specification. The design
review's findings are in the design review table.


Function
========

Link `i` feeds lane `i` in every cycle. A sector sends at most one candidate
per cycle, so a lane never sees two at once and the latency is the same for
every candidate. Three candidates per sector per 25 ns bunch crossing is 0.84
per 7.0 ns cycle, so a lane has spare capacity. The sustained rate of the
block is three candidates per cycle, 3,000 per 1,000 cycles, against the
required 2,520.

Candidate word
--------------

A candidate is a 112-bit link word, sampled at a rising edge of ``clk`` when
its ``valid`` is high. Station `s` (0 to 3) occupies bits ``26s+25`` to
``26s``.

=====================  =====  ========  =====================================
Bits                   Width  Type      Field
=====================  =====  ========  =====================================
``26s+12 : 26s``       13     signed    position of station `s`
``26s+22 : 26s+13``    10     signed    bending angle of station `s`
``26s+25 : 26s+23``    3      unsigned  quality of station `s`; 0 means no
                                        segment
``107:104``            4      unsigned  eta bin
``111:108``            4      unsigned  phi bin
=====================  =====  ========  =====================================

Station `s` is present when its quality is not 0 and bit `s` of the lane's
``STATION_MASK`` register is 0 ("Station mask" below). The station pattern is
the 4-bit vector with bit `s` set for each present station.

Refit arithmetic
----------------

All values are two's complement. ``>>>`` is an arithmetic shift right, and
``sat16(x)`` clamps `x` to the range -32,768 to 32,767. Every intermediate
below is exact at the width given, so no other rounding occurs.

1. Alignment. The alignment word gives a 10-bit signed position offset and a
   6-bit signed bending offset for each station. The aligned position is
   ``apos[s] = pos[s] + poff[s]`` (14 bits) and the aligned bending angle is
   ``abend[s] = bend[s] + boff[s]`` (11 bits).
2. Beamspot. The lane's beamspot phi `b` (13-bit signed register) is taken
   once per candidate, at edge 4, and carried with it. The relative position
   is ``x[s] = apos[s] - b`` (15 bits) for a present station and 0 for an
   absent one.
3. Fit. With the curvature weights ``wc[s]`` and phi weights ``wp[s]``
   (16-bit signed), the sums are ``Sc = x[0]*wc[0] + ... + x[3]*wc[3]`` and
   ``Sp`` likewise (33 bits). The curvature is
   ``c = sat16((Sc + 2^13) >>> 14)`` and the vertex phi is
   ``v = sat16(((Sp + 2^13) >>> 14) + b)``.
4. Momentum. With the gain `g` and offset `o` of the momentum word (16-bit
   signed each), ``q = sat16(((c*g + 2^11) >>> 12) + o)`` is q/pT. The
   momentum bin is ``m = min(|q| >> 11, 15)``.
5. Residual windows. With the four lever-arm registers ``L[s]`` (8-bit
   unsigned), the predicted bending angle is
   ``p[s] = (c*L[s] + 2^9) >>> 10`` (14 bits), and the residual is
   ``r[s] = abend[s] - p[s]`` (15 bits). With the half-widths ``h[s]`` of the
   window word (8-bit unsigned), station `s` passes when it is present and
   ``|r[s]| <= h[s]``.

The beamspot enters the fit as a point. It is subtracted from every aligned
position before the sums and added back to the vertex phi. A rotation moves
every point, the beamspot included, and changes only the vertex phi, so the
weight of the beamspot follows from the station weights and this form is
exact. The fit weights are computed offline for each eta bin and station
pattern and are outside this block.

Result word
-----------

===========  =====  ========================================================
Bits         Width  Field
===========  =====  ========================================================
``15:0``     16     q/pT, ``q``
``31:16``    16     vertex phi, ``v``
``35:32``    4      pass mask, bit `s` set when station `s` passes
``39:36``    4      station pattern
``43:40``    4      eta bin
``47:44``    4      phi bin
``51:48``    4      momentum bin, ``m``
``54:52``    3      number of passing stations (0 to 4)
``60:55``    6      sector number (the lane's ``SECTOR`` register)
``61``       1      curvature saturated: ``sat16`` clamped ``c``
``62``       1      q/pT saturated: ``sat16`` clamped ``q``
``63``       1      vertex phi saturated: ``sat16`` clamped ``v``
===========  =====  ========================================================

The result port carries all zeros in every cycle in which its ``valid`` is
low.

Tables
------

Each lane owns five tables, each in its own SRAM macro. Every table is read
once per candidate. Four are addressed from the candidate itself and read
together, and only the window table waits for the momentum result.

=============  ===================================  ====================  ==================================================
Table          Macro                                Address               Word
=============  ===================================  ====================  ==================================================
alignment      ``RM_IHPSG13_1P_64x64_c2_bm_bist``   eta[3:2], phi[3:0]    station `s` at bits ``16s+15:16s``: position
                                                                          offset in ``16s+9:16s``, bending offset in
                                                                          ``16s+15:16s+10``
fit_curvature  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  eta[3:0], pattern     ``wc[s]`` at bits ``16s+15:16s``
fit_phi        ``RM_IHPSG13_1P_256x64_c2_bm_bist``  eta[3:0], pattern     ``wp[s]`` at bits ``16s+15:16s``
momentum       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  eta[3:0], phi[3:0]    gain in ``15:0``, offset in ``31:16``
window         ``RM_IHPSG13_1P_256x32_c2_bm_bist``  eta[3:0], m           ``h[s]`` at bits ``8s+7:8s``
=============  ===================================  ====================  ==================================================

In each address the first field named is the upper part. SRAM contents
survive every reset. A table is written and read over AHB only while its lane
is held, and a table access waits until the held lane has drained, so it never
meets a candidate's read.


Pipeline and latency
====================

The IHP SRAMs give read data 5.15 ns after the clock at the slow corner. Each
macro output is therefore registered with no logic in between, by flops
placed at its pins. No stage holds more than one multiply, one carry-propagate
add or one macro access.

======  ======================================================================
Edge    Stage
======  ======================================================================
1       Link port registers
2       Lane input registers and tag; the alignment, fit and momentum
        tables take their addresses from the link port registers, and the
        station pattern of the fit address and the tag is masked by
        ``STATION_MASK``
3       Table outputs registered at the macro pins
4       Aligned positions and bending angles, beamspot subtracted
5       Wire stage: aligned values move east to the multipliers
6       Partial products of the fit (each weight split into its low and high
        byte)
7       Products completed and summed; curvature and vertex phi clamped; the
        lever arms taken into the lane
8       Partial products of the momentum and of the predicted bending angles
9       q/pT, momentum bin and residuals
10      The window table takes its address from the momentum bin
11      Window word registered at the macro pins
12      Window compare, pass mask and count
13      Result word in the output formatter
14      East port registers
======  ======================================================================

A candidate sampled at rising edge `n` leaves the east port registers at edge
``n + 13``: the result is on the port from just after edge ``n + 13`` until
edge ``n + 14``, where the receiver samples it. The latency is 13 cycles for
every candidate and every lane, against the limit of 16.

Station mask
------------

Each lane has its own ``STATION_MASK`` register, which leaves chosen
stations out of the lane's refit, for example the station of a noisy
chamber. Bit `s` of ``STATION_MASK`` enters between the link port registers
and edge 2, where the lane's input takes a masked station's quality as 0,
which is how the lane tells an absent station. The quality field has no
other reader than the station's quality-not-zero term, so the netlist ANDs
that term with the inverted bit. Edge 2 samples the masked pattern into the
lane's tag register and the address of the fit macros. A candidate therefore uses exactly one value
of the register, the value that it holds at the candidate's edge 2. A masked
station is absent everywhere that the pattern reaches:

==================================  ==========================================
Use of the pattern                  Masked station `s`
==================================  ==========================================
fit_curvature and fit_phi address   Read at ``{eta, pattern}`` with bit `s` at 0
Relative position ``x[s]``          0, so it adds nothing to ``Sc`` or ``Sp``
Pass mask                           Bit `s` is 0
Number of passing stations          Not counted
Result word, station pattern        Bit `s` is 0
==================================  ==========================================

The alignment, momentum and window tables are not addressed by the pattern
and read as before. The latency and the rate do not change.

A candidate whose present stations are all masked leaves as a candidate with
pattern 0 does, with ``valid`` high at the usual edge. Both sums are 0, so
``c = 0`` and ``v = b``. The q/pT is then the offset of the momentum word,
``q = o``, and the momentum bin is ``m = min(|o| >> 11, 15)``. The pass mask,
the station pattern and the count are 0, no saturation bit is set, and the
eta, phi and sector fields are filled as usual.


Memories and table load
=======================

Each lane owns its five macros, 15 in all. Their functional port serves the
lane's reads and the table accesses. ``A_DLY`` is tied to 1 in every wrapper.

Tables are written and read over AHB while the lane is held. The hold bit is
set and cleared by software in ``LANE_CTRL``. A held lane drops the candidates
that arrive and counts them in ``DROP_COUNT``. The candidates already inside
the lane finish and leave as usual. A candidate near a change of hold is
either refitted completely or dropped and counted, never anything in between.

The AHB slave, its register file and the table-load unit run on ``hclk``. The
core-side registers (lane control, beamspot, sector, lever arms, drop
counters) live in the ``clk`` domain and are reached by a four-phase request
and acknowledge handshake:

* The address, data and write flag of a request sit in ``hclk`` registers
  that have no reset and change only while request and acknowledge are both
  low. A reset of either side never changes them under a request that the
  core may be taking.
* The ``hclk`` side raises a request only while the synchronized acknowledge
  is low. The core side acts only on a rising request that it has seen low
  since its own reset ended.
* The core returns its read data and error status in ``clk`` registers that
  have no reset and change only while its acknowledge is low, so a core reset
  can never change them under an acknowledge that the ``hclk`` side is
  sampling.
* Each side's reset returns its own handshake level to 0.

A core reset sets a flag in the ``hclk`` domain asynchronously, however short
the pulse. The flag clears once the core is out of reset (``rst_n`` seen high
through a synchronizer in ``hclk``) and the synchronized acknowledge is low.
The ``hclk`` side reads the flag only through a two-flop synchronizer, so
that its state machine, its request and its read data all see one value. The
flag's set is asynchronous, and registers that read it directly would each
see it on their own side of an edge: a request could rise while the state
machine ends the access with ERROR, and stay high with no access pending.
While the synchronized flag is set, the ``hclk`` side ends any pending core
access with ERROR, drops its request, and answers every new core access with
ERROR. An access that the core answered before the reset ends with OKAY.

The synchronized flag lags the reset by two ``hclk`` edges, and an access
taken in that time still raises a request. A short core reset can end
before that request rises, and the core would then serve it while the
``hclk`` side ends it with ERROR. After its reset the core therefore serves
no request until it has seen the synchronized flag, brought back into
``clk`` through two flops, set and then clear. The ``hclk`` side drops its
request at the first edge at which it sees the flag, and raises none while
the flag is set, so every request raised before then is gone.

A 64-bit table word is written as two 32-bit halves. The write of the low
half (address offset 0) is kept in a staging register of the table-load unit,
and the write of the upper half (offset 4) writes the whole word, with the
last low half staged. A read of either half reads the macro.

SRAM pins and resets
--------------------

No reset may move a macro's pins inside its setup window:

* The address, data and mask flops that reach macro pins have no reset.
* The flops that drive macro enables and write enables, and every flop that
  selects an address source, are reset synchronously from a core reset whose
  assertion is also synchronized to ``clk`` (``rst_sram_n`` below). The hold
  bits and the link valid flops are among them, since they gate the enables
  of the stage-2 reads. So are the ``STATION_MASK`` flops, since they reach
  the fit-table address through the station pattern.
* An access cut by a reset of either domain may or may not take effect. No
  other entry changes.


Clocks, resets and modes
========================

======================  ========  ================================================
Clock (port, SDC name)  Period    Domain
======================  ========  ================================================
``clk``                 7.0 ns    Links, lanes, formatter, BIST engines, core-side
                                  registers
``hclk``                20.0 ns   AHB slave, register file, table-load unit
``jtag_tck``            100.0 ns  TAP and IEEE 1687 network
======================  ========  ================================================

The three clocks are mutually asynchronous. Every crossing is a two-flop
synchronizer, or data held stable and qualified by one. The asynchronous
assertion of a reset counts as a crossing too, wherever another domain reads
a flop that it clears (section "Release 2.2: reset crossings"). Each is bounded in the
constraints by ``set_max_delay -ignore_clock_latency`` of one period of the
faster clock with ``set_false_path -hold``, never by clock groups.

Resets
------

``rst_n`` (core)
    Asserted asynchronously. Two flops (``reset_sync``) release it on the
    second rising edge of ``clk`` after ``rst_n`` rises, as ``rst_core_n``.
    A third flop without reset gives ``rst_sram_n``, which is asserted and
    released one cycle after ``rst_core_n`` and is used as a synchronous
    reset by the SRAM control flops, the link valid flops and the
    ``STATION_MASK`` flops. The first candidate accepted is the one sampled
    at the fourth rising edge of ``clk`` after ``rst_n`` rises (with
    ``rst_n`` meeting setup to the first edge). Candidates presented earlier
    are ignored and not counted.
``hresetn`` (AHB)
    Asserted asynchronously and released synchronously to ``hclk``, as
    AMBA AHB-Lite requires. It resets the AHB slave directly, without a
    synchronizer, and its release is timed by recovery and removal checks.
    The first address phase after the release is taken.
``jtag_trst_n`` (TAP)
    Resets the TAP and the 1687 network directly and asynchronously. The host
    releases it with ``jtag_tms`` high, and its release is timed by recovery
    and removal checks against ``jtag_tck``. The TAP leaves Test-Logic-Reset
    at the first ``jtag_tck`` edge with ``jtag_tms`` low.

A reset of one domain leaves the other two running:

* Core reset alone. Candidates in flight are lost and no result appears for
  them. The result ports carry zeros with ``valid`` low. Every lane is held
  with ``TABLES_INVALID`` set, the beamspot, station mask, sector, lever-arm
  and counter registers take their reset values, and every BIST engine
  returns to idle with the macros on their functional port. SRAM contents
  survive, except a word cut in mid-write or the words of a BIST run in
  progress. A pending core access over AHB ends with ERROR, unless the core
  had answered it before the reset, and new core accesses end with ERROR
  until the flag clears (interface specification, "Resets"). The TAP is untouched, and a ``RUN`` bit left at 1 does
  not start a new run.
* AHB reset alone. The AHB slave returns to idle and its response is OKAY
  with ``hreadyout`` high. A core access in flight may still complete in the
  core. The core side and the lanes run on.
* TAP reset alone. The TAP goes to Test-Logic-Reset with IDCODE selected,
  every SIB closes and every ``RUN`` bit clears, so a BIST run in progress
  stops within six ``clk`` cycles and returns the macros to their functional
  port, leaving hold and ``TABLES_INVALID`` set.

Modes
-----

=======  ==========================================  ===============================
Mode     Clocks                                      Settings
=======  ==========================================  ===============================
func     ``clk`` 7.0 ns, ``hclk`` 20 ns,             ``scan_en`` 0, ``scan_mode`` 0
         ``jtag_tck`` 100 ns
shift    ``clk`` and ``hclk`` 40 ns,                 ``scan_en`` 1, ``scan_mode`` 1
         ``jtag_tck`` 100 ns
mbist    as func                                     lanes held, BIST engines
                                                     driving the macros' BIST ports
=======  ==========================================  ===============================

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns on every clock in
every mode, with 5% OCV derates at every corner.


Test access
===========

Scan
----

Full scan uses ``sg13g2_sdfrbpq_1``. The flow swaps the flops after the
floorplan and stitches 24 chains by placement after the first global
placement. Each chain stays in one clock domain and holds at most 400 flops,
and none ends on a synchronizer's first stage. ``scan_mode`` bypasses the reset
synchronizers, and ``scan_en`` drives the test enable of every clock gate
(``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper). The TAP and the 1687
network are not scanned.

Memory BIST
-----------

Each lane has a March C- engine on ``clk`` that drives its five macros
through their BIST ports in parallel. The elements are, with `D` the
background pattern and `~D` its complement:

#. ascending: write `D`
#. ascending: read `D`, write `~D`
#. ascending: read `~D`, write `D`
#. descending: read `D`, write `~D`
#. descending: read `~D`, write `D`
#. ascending: read `D`

One address counter runs over 0 to 255. The 64-word alignment macro takes part
only at addresses below 64, so each macro is tested to its own depth in the
same order. The read data are compared in the registers at the macro pins
(stage 3, and stage 11 for the window table). A run takes 2,560 access cycles plus the drain and the enable
guards, about 2,600 cycles.

=================  =====================================
``BACKGROUND``     `D`
=================  =====================================
0                  all zeros
1                  ``0x5555...`` (bit 0 is 1)
2                  ``0x3333...``
3                  ``0x0F0F...``
=================  =====================================

A 32-bit macro takes the lower 32 bits of the pattern. Macro `k` of
``MASK`` is: 0 alignment, 1 fit_curvature, 2 fit_phi, 3 momentum, 4 window. A
masked macro gets no access but is switched to its BIST port with the others.

Run sequence:

#. The engine starts on a rising ``RUN`` (synchronized into ``clk``) that it
   has seen low since the core reset ended. The run synchronizer flops reset
   to 1, so their reset value can never count as that low. A start sets the
   lane's hold bit and ``TABLES_INVALID``, clears ``DONE`` and the status, and
   sets ``BUSY``.
#. The engine waits until the lane has drained, then keeps both memory enables
   low for one cycle, raises ``A_BIST_EN``, keeps both enables low for one more
   cycle, and runs the six elements.
#. It then keeps both enables low for one cycle, drops ``A_BIST_EN``, keeps
   both enables low for one more cycle, and sets ``DONE`` with the status.
   Every word of a tested macro then holds `D`.
#. If ``RUN`` falls during a run (the host clears it, or a TAP reset), the
   engine stops within six cycles through the same exit guard and leaves
   ``DONE`` at 0.

A failing read sets the macro's ``MACRO_FAIL`` bit. ``FAIL_ADDR`` holds the
address of the first failing read. Hold and ``TABLES_INVALID`` stay set after
the run, and only software clears them, after it has reloaded the tables.

The TAP has BYPASS, IDCODE and the instruction ``MBIST`` that puts the 1687
network between ``jtag_tdi`` and ``jtag_tdo``: one segment insertion bit (SIB)
for each lane, each opening that lane's BIST register, as in "3D Test: You
Tell Me and We'll Both Know" (A. Crouch, 2011), slides 22 and 23, "The
Segment-Insertion-Bit (SIB)". The block's TAP is an embedded one: it has no
boundary-scan register, since the chip's boundary register lies at chip
level. The registers and the shift order are given in the interface
specification.

``RUN`` is synchronized into ``clk``. ``BUSY`` and ``DONE`` are synchronized
back into ``jtag_tck``. The per-macro status and ``FAIL_ADDR`` are captured
only when the synchronized ``DONE`` is 1, and read as 0 otherwise. Their
flops take no reset and change only from a start to the edge that sets
``DONE``. A core reset clears ``DONE`` at once, while the synchronized
``DONE`` still reads 1 for up to two ``jtag_tck`` edges, so a capture in that
window shows the status of the run that set it. The engine
clears ``DONE`` within four ``clk`` cycles of the update of ``RUN``. The update
takes place on the falling edge of ``jtag_tck`` in Update-DR, and the
earliest next capture is two and a half ``jtag_tck`` cycles later, after the
synchronized ``DONE`` has fallen. The clear reaches the first flop of the
``DONE`` synchronizer at most 31.2 ns after the update (35 ns at 7.0 ns):
one period of crossing delay, two synchronizer cycles and the start edge,
and one more period of crossing delay back. With ``jtag_tck`` low for at
least 40 ns, a capture therefore never shows a stale ``DONE`` with changing
status at ``jtag_tck`` up to 10 MHz.


Sizes and margins
=================

Cell count
----------

The planned size is 57,262 cells at three lanes, as the trial synthesis
measured it (run record "Trial synthesis"), against the requirement's
estimate of 9,000 cells per lane and 6,000 shared, 33,000 in all. A lane
comes to about 17,950 cells, 8,950 over its estimate, and the excess lies in
its multipliers. The estimate left out the carry arrays of their partial
products (stages 6 and 8) and the adder trees that sum them in stage 7. The
shared logic, 3,382 cells, is under its estimate. The lane count is fixed at
three, the only value that gives the 15 SRAMs of the target.

Each lane holds 13 multipliers: eight of 15 by 16 bits for the fit, one of 16
by 16 bits for the momentum and four of 16 by 8 bits for the predicted bending
angles. The operand widths are the exact widths of the arithmetic above.

Release 1.2
-----------

The station mask adds 12 flops (four a lane) and a few tens of gates: the
address decode and write enables, the read-back into the core's response,
and four AND terms a lane. Each lane's mask flops and AND terms are placed
beside its input logic at the west end of its channel, where the quality
fields are decoded, on the path from the link port registers to the
fit-table address. The shared register logic stays in the north strip, so
these nets cross the die beside the register paths that ``BEAMSPOT``
already uses:

============  ==========================================  ====
Net           Path                                        Nets
============  ==========================================  ====
Write strobe  Register logic to one lane                  3
Write data    Register logic to all three lanes, shared   4
Read-back     One lane to the register logic, four bits   12
Total                                                     19
============  ==========================================  ====

These nets are among those that the ECO routes anew. The bound on rerouted
nets in the ECO's sign-off comes from the ECO's own count of its layout,
which also holds the nets whose pins it moved and the neighbours that the
router changed (run record "Station mask ECO").

Area and utilization
--------------------

============================  ==================================  ==============
Item                          Derivation                          Area (mm2)
============================  ==================================  ==============
Core                          2,100 x 1,750 um                    3.675
Keep-out (south-east)         420 x 438 um                        0.184
Core less keep-out                                                3.491
256x64 macros                 6 x 784.48 x 118.78 um              0.559
256x32 macros                 6 x 416.64 x 118.78 um              0.297
64x64 macros                  3 x 784.48 x 64.36 um               0.151
Macros                                                            1.007
Cells at 53% utilization      0.53 x 3.491 - 1.007                0.843
============================  ==================================  ==============

The outline is fixed at RTL freeze from the measured cell area. The routed
cells took 1.210 mm2, so the core became 2,299.2 x 1,916.5 um (4.406 mm2) with
a keep-out of 459.8 x 479.1 um (0.220 mm2), which keeps its share of a fifth of
the width by a quarter of the height. The core less the keep-out is then
4.186 mm2, and cells and macros fill 53% of it.

SRAM read slack
---------------

The macro gives read data 5.15 ns after its clock at the slow corner. With a
flop at the pins (setup about 0.15 ns and 0.1 ns of wire), 0.21 ns of
uncertainty and 5% derate on 5.4 ns, the slack is about
``7.0 - 5.15 - 0.25 - 0.21 - 0.27 = 1.1 ns``. The macro clock pins may be
clocked up to 0.3 ns early, since the address and data inputs have about 5 ns
to spare.

Scan chains
-----------

The latency table fixes about 2,300 flops a lane, so ``clk`` has about 7,800
flops in 20 chains of at most 400, and ``hclk`` takes the other four. The
trial synthesis recounts them.

IR drop budget
--------------

The limit is a static drop of 24 mV (2% of 1.20 V) per rail at 1.25 times the
virus power. The drop is linear in the current, so sign-off holds it as 1.6%
(19.2 mV) at the virus power itself. A first estimate of the virus power is
85 mW for the macros (about 50 pJ a read of a 256x64 macro at 143 MHz) and 70
to 100 mW for the logic, at the typical corner. The drop is expected to peak
in lane 2 above the keep-out, which only long straps reach, and in the
channels where clock buffers crowd.


Floorplan
=========

The core is 2,299.2 by 1,916.5 um (1.2 to 1). The south-east corner, 459.8 by
479.1 um, is kept out below TopMetal2 for the chip's process and temperature
monitor. Each lane is a horizontal band, so its data moves west to east as the
pipeline does. The macros stand in two rows per band with their pins (all on
one long edge, Metal2) facing the lane's logic channel between them. The
fit_curvature and fit_phi macros face each other within 80 um in x, so the
four station fields of both words lie above and below that station's
multipliers.
The alignment macro lies west of them and the window macro at the east end.
Row A starts about 110 um in from the west edge, which leaves north-south
wires a passage past the macros. The alignment macro is 55 um shorter than its row
and stands at the row's back, so the rows in front of it open onto the
channel. Neighbouring macros stand about 5 um apart, since the kit's well,
buried-layer and Metal1 spacing rules do not hold across an abutted seam.
The seams are closed to Metal2 and Metal4, so that no route tries to pass
through them.
The registers behind each macro output are placed at its pins.

========  ================================================================
Row       Macros (x from the core's west edge, um)
========  ================================================================
A         alignment 109 to 894, fit_curvature 899 to 1,684
B         momentum 398 to 815, fit_phi 819 to 1,604, window 1,609 to 2,026
========  ================================================================

=================  ===========================================
y (um)             Content
=================  ===========================================
1,799 to 1,916     Shared AHB, register and TAP logic; north
                   pins
1,675 to 1,794     Lane 0 row B, pins down
1,368 to 1,675     Lane 0 channel
1,249 to 1,368     Lane 0 row A, pins up
1,120 to 1,239     Lane 1 row A, pins down
813 to 1,120       Lane 1 channel
694 to 813         Lane 1 row B, pins up
565 to 684         Lane 2 row B, pins down
119 to 565         Lane 2 channel
0 to 119           Lane 2 row A, pins up
=================  ===========================================

Lanes 0 and 2 are mirrored, so that rows of one kind stand back to back.
Metal2 and Metal4 are blocked over every macro, so north-south wiring uses the
gaps that this leaves. The link pins sit on the west edge at the height of
their lane's channel, and the result pins likewise on the east edge (lane 2
between y 485 and 565). AHB, JTAG and scan pins are on the north edge.

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, TopMetal1
straps north to south and TopMetal2 straps east to west, each 10 um wide at a
pitch of 75 um for each rail. Metal5 straps cross each macro to tie its
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to TopMetal1. The core has
no Metal5 straps: Metal5 runs parallel to the rails and could join them only
at the TopMetal1 stacks, and a trial run showed no gain in drop for twice
the routing overflow (run record "Power grid work"). The stacks from the
rails to TopMetal1 have five cut columns. Only TopMetal2 crosses the
keep-out.

Each rail enters at five taps from the chip ring, three on the north edge
(planned near x 383, 1,150 and 1,916 in core coordinates) and two on the
south edge west of the keep-out (near x 460 and 1,380). Each tap is a 28 by
10 um TopMetal2 pin at the die edge, under the 30 um above which the kit asks
for slits in TopMetal1 and TopMetal2. VSS has the outermost straps, and its
pins sit on stubs from them. VDD pins are joined through TopMetal1 laid over a
VDD strap, which passes under the outermost VSS strap. These pins are the only
power sources in sign-off.

Clock tree
----------

``clk`` reaches about 7,800 flops and 30 macro clock pins (``A_CLK`` and
``A_BIST_CLK`` of each macro). The targets at the slow corner are an
insertion delay of 3.0 ns or less and a skew of 0.6 ns or less over all
sinks, the macro pins included, with the fanout limit of 8 on clock nets too.
The registers on the port paths of each clock lie within 300 ps of their mean
arrival, so the tree balances the west link registers against the east result
registers, 2,000 um apart. Port budgets count from that mean arrival.

The ``clk`` tree is laid out from the floorplan rather than left to the
builder. A ``sg13g2_buf_16`` root stands beside the ``clk`` pin on the west
edge. It drives three lane drivers (``sg13g2_buf_16``) in the passage west of
the row A macros, one at the middle height of each lane channel. Each driver
runs east along its channel to a repeater and then to the lane's hub, which
stands at the mean place of the lane's clock gates. The trunk nets are routed
at twice the width and spacing of their layers. The hub drives the lane's
clock gates directly, and one buffer for the lane's ungated registers and
macro clock pins, so the gates are reached at about 0.6 ns and a gated
subtree does not sit below a full-depth tree. The builder then builds each of
the 14 branches below the hubs on its own, with leaves of at most eight sinks
and a skew bound of 0.15 ns. It does not balance the branches against each
other, so the flow puts ``sg13g2_buf_4`` cells in front of each early branch,
one for each whole 0.13 ns of its lag behind the latest branch, 40 um apart to
the west of it. ``hclk`` and ``jtag_tck`` are built first, by the builder
alone, with their small trees in the north strip.


The 160 MHz grade
=================

The trigger processors on the neighbouring boards run on four times the LHC
bunch clock of 40.079 MHz, which is 160.32 MHz. Release 2.0 is a second grade
of the block on that clock. Its ``clk`` period is 6.237 ns, so the core takes
exactly four cycles a crossing. A period of 6.25 ns would be 12 ps
optimistic against the boards' clock. The grade has the function of release
1.2 and the abstract of release 1.1, so the chip can take either grade in the
same place. Its layout is built anew from synthesis. Releases 1.1 and 1.2
stay as they are and are still built and signed off from the same checkout.

What stays and what changes
---------------------------

============  ===============================================================
Item          160 MHz grade
============  ===============================================================
Function      Release 1.2's, station mask included. The registers, result
              words and cycle behaviour at every port are the same, and the
              latency is 13 cycles (81.1 ns).
Sources       Release 1.1's RTL with release 1.2's patch set applied, as
              release 1.2's reference synthesis takes them. A change for
              timing would be a patch of its own on top, made only where a
              path report shows the need and keeping the latency and the port
              behaviour. None is planned.
Testbench     Release 1.2's bench and model. Sign-off runs them with
              ``+period_ns=6.237``, the ``clk`` period of the grade's own
              design file ``grade_160/design.json``. Every wait inside a
              clock cycle is taken from the period, so that it stays inside
              a cycle at 6.237 ns and is the same as before at 7.0 ns. The
              one line that this changed is the ``mask_resets`` run's third
              reset point, now 0.4 ns after an edge (review case GR-6).
Clocks        ``clk`` 6.237 ns in func and mbist. ``hclk`` 20 ns,
              ``jtag_tck`` 100 ns and the 40 ns shift clocks as before.
Budgets       The same uncertainties and derates. The port delays stay the
              same in ns: link input 2.8 ns, result output 3.5 ns, AHB 9 ns
              and JTAG 45 ns.
Abstract      Release 1.1's outline, pins, pin order, supply taps, keep-out
              and layers. The keep-out is 459.8 by 479.1 um on the frozen
              core (420 by 438 um was the first core's).
Utilization   53% of the core less the keep-out, as release 1.1's 53.1%, held
              between 52.5% and 53.5%. Cell area added on critical paths is
              recovered on paths with slack. A miss after three different
              attempts is listed with its figure, and the outline stays,
              since the chip places either grade in it.
Floorplan     The same lane bands and macro rows. A macro may move along its
              row where a path report shows the need.
Clock tree    The same root, trunk and branches. Each macro's ``A_CLK`` and
              ``A_BIST_CLK`` hang on one net and are clocked 0.2 to 0.3 ns
              ahead of the registers at its read-data pins at the slow
              corner, where the read is timed. The lead is made of cell
              delays and about halves at the fast corner, where it is
              listed; there the early clock bears only on the hold of the
              macro's outputs, which sign-off's hold check judges ("Macro
              clocks" below, review case GR-1).
Layout        Its own synthesis at 6.237 ns, scan, placement, clock tree,
              routing, repair and fill, in ``build/grade_160``.
Constraints   ``grade_160/constraints/func.sdc``, ``mbist.sdc``,
              ``shift.sdc`` and ``flow.sdc``. Each sets the grade's periods
              and sources the locked ``constraints/clocks.sdc``,
              ``ports.sdc`` and ``crossings.sdc``.
Sign-off      ``signoff/muon_refit_160.toml``, which includes the
              specification's limits for the grade
              (``signoff/muon_refit_160.limits.toml``) unchanged. Its
              ``[frozen]`` table holds the outline, pins and pin order of
              release 1.1's final layout. The floorplan check and the
              abstract comparison hold the supply taps, keep-out and layers.
============  ===============================================================

The grade's limits are those of release 1.1 except the ``clk`` period in
func and mbist.

Release 1.2 at 6.237 ns
-----------------------

Release 1.2's final layout, timed by sign-off at 6.237 ns, misses setup at
the slow corner by 0.267 ns in func and in mbist alike. 68 of its 18,825
endpoints miss, with -6.18 ns in all. Of the worst 50 endpoints, 40 are SRAM
reads into the read-data registers and 10 are lane stage paths in the fit and
momentum units. No port, crossing, BIST or register-unit path is among them.

===========  ========  ===================================================
Path         Slack     Start and end
===========  ========  ===================================================
SRAM read    -0.267    ``u_lane0/u_mom_table.u_sram/A_DOUT[17]`` to
                       ``u_lane0/u_mom_table.read_data[17]``
Lane stage   -0.077    ``u_lane0/u_fit.phi_high_6[79]`` to
                       ``u_lane0/u_fit.vertex_phi_7[14]``
Crossing     +0.181    ``request_addr`` to ``response_data``
===========  ========  ===================================================

On the SRAM read, the macro's ``A_CLK`` arrives at 2.046 ns late-derated
and the clock of the read-data register at 1.820 ns early-derated, so as
timed, the macro is clocked 0.226 ns after its register rather than ahead of
it. The access takes 5.416 ns, a repair buffer and its wire add 0.37 ns, and
the register's setup is 0.42 ns at a slew of 0.35 ns. The miss is therefore to be
recovered by the clock schedule, with each macro clock 0.2 to 0.3 ns early,
and by synthesis and repair at 6.237 ns. It does not come from the RTL, and
no RTL change is planned.

Synthesized at 6.237 ns, the grade has 58,724 cells, against 57,735 for the
same sources synthesized at 7.0 ns.

Budgets at 6.237 ns
-------------------

The figures at 6.237 ns are estimates from the 7.0 ns figures and the macro's
Liberty, and they stand until the grade's own layout is signed off. At 7.0 ns
the setup slack, power, IR drop and rate are release 1.1's closing sign-off
figures, and the SRAM read is an estimate.

================  =========================  ==================================
Path or figure    At 7.0 ns                  At 6.237 ns (estimate)
================  =========================  ==================================
Worst path        6.50 ns, +0.50 ns slack    Must shorten by about 0.26 ns
                                             (4%)
SRAM read         About +0.8 ns              About +0.06 ns with the macro
                                             clock balanced, +0.26 to +0.36 ns
                                             with it 0.2 to 0.3 ns early
Link input        3.99 ns                    3.23 ns
Result output     3.29 ns                    2.53 ns
Crossing bound    7.0 ns                     6.237 ns
Virus power       224.4 mW                   About 252 mW
IR drop at 1.25x  14.18 mV                   About 15.9 mV, against 24 mV
Sustained rate    3,000 per 1,000 cycles     3,000 per 1,000 cycles, against
                                             2,520
================  =========================  ==================================

The worst path is its derated delay plus the 0.21 ns of setup uncertainty.
Release 1.2's worst slack at 7.0 ns, +0.496 ns, lies exactly 0.763 ns (the
change of period) above the -0.267 ns of its SRAM read at 6.237 ns, so the
worst path at 7.0 ns is that read. Its worst lane stage path misses by only
0.077 ns at 6.237 ns, so the logic has less to recover than the worst path.

Link input is the time from the link pin to the port register after 2.8 ns
outside, and result output the time from the port register to the result pin
before 3.5 ns outside, both counted from the mean arrival at the port
registers. A crossing is bounded by one period of the faster clock, which is
now 6.237 ns for every crossing with ``clk``.

The SRAM read counts the access of the 256x64 macro at the tree's 0.19 ns
slew and 10 fF (5.24 ns, 5.50 ns derated), 0.25 ns of setup and wire, the
0.21 ns uncertainty and about 0.22 ns of derate on the unshared clock paths
(5% of about 2.2 ns on each side). With the macro clock balanced against its
registers the slack is ``6.237 - 5.50 - 0.25 - 0.21 - 0.22 = 0.06 ns``, and
every ns by which the macro clock leads adds to it. Release 1.2's layout falls
about 0.32 ns short of this estimate at either period, since its macro clock
is late and its read carries a repair buffer ("Release 1.2 at 6.237 ns").

Power scales with the frequency at the typical corner, and the static drop
with the current, both by 7.0 / 6.237. Nine candidates a crossing at four
cycles a crossing need 2,250 per 1,000 cycles. The grade is held to the 2,520
of release 1.1, and its three lanes give 3,000.

Macro clocks
------------

The SRAM read is the structural limit of the grade, since no logic lies
between a macro and the registers at its read-data pins. The tree therefore
clocks each macro ahead of those registers. The macro's address and data
inputs keep about 4 ns to spare, and an early macro clock only eases hold
there. The read data leaves the macro on an arc from ``A_CLK`` alone, while a
BIST read is started by ``A_BIST_CLK``. Both pins of every macro are therefore
on one net, so that sign-off's mbist timing of the read is the real one. Hold,
shift, the scan chains and the BIST are otherwise unchanged in kind.

The lead of a macro is the mean clock arrival of its read-data registers less
the arrival at its ``A_CLK``. It is to lie between 0.2 and 0.3 ns at the
slow and the fast corner on the routed layout. The grade meets the range at
the slow corner only, as the end of this section explains, and the fast
corner stays an open item. The macro pins remain sinks of
``clk``, so the lead counts in the skew target of 0.6 ns.

With the grade setting, the clock tree stage leaves both clock pins of every
macro out of the tree that it builds, and ``flow/macro_clocks.tcl`` then
drives them:

#. One new buffer is placed beside the macro's clock pins, outside its halo,
   and drives ``A_CLK`` and ``A_BIST_CLK`` on a net of their own.
#. The buffer taps the clock net of the macro's read-data registers at the
   lowest level that gives the lead, moving one level up the tree at a time.
#. Where the lead is then too long, a padding buffer is put in front of it,
   and up to four are used while the lead is still too long. Each padding
   cell, and then the macro's buffer, is sized for the lead nearest the
   middle of the range.

The stage estimates the lead before routing and aims at 0.22 to 0.28 ns. The
routed wires move the leads by up to 0.1 ns either way, so a second stage,
``5_clocks``, runs on the routed database after the port buffer ECO
(``flow/macro_clock_eco.tcl``). It reads each macro's routed lead from the
clock tree report of the database before it, which extracts and times as
sign-off does, and where a lead lies outside 0.21 to 0.29 ns it resizes the
macro's buffer and padding, or adds or removes a padding cell. Its own timing
is used only for how much a change moves the lead. The changed cells are
legalized with every other cell locked, and their nets are routed again.

At the fast corner the cells are about twice as fast, and every lead is made
of cell delays, so the fast lead is about half the slow one. A lead of 0.2 ns
at the fast corner would need about 0.4 ns at the slow corner, outside its
range. The lead is therefore bounded at the slow corner only, where the read
is timed tight. At the fast corner the leads are listed without a bound: an
early macro clock there bears only on the hold of the macro's outputs, which
start after the macro's access time, and sign-off's hold check in func and
mbist judges them. Setup at the fast corner has about 2 ns to spare.

The clock tree report lists each macro's clock pins with their nets and
arrivals, the mean arrival of its read-data registers and its lead. With
``--macro-lead 0.2 0.3`` it fails a macro whose lead lies outside that range
or whose two clock pins are on two nets. ``make signoff`` runs it on the grade's final
layout with the bound at the slow corner, and lists the fast corner::

    scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --macro-lead 0.2 0.3 build/grade_160/flow/6_final.def
    scripts/clock_tree_report --sdc grade_160/constraints/func.sdc --corner fast build/grade_160/flow/6_final.def

On releases 1.1 and 1.2 the two clock pins of 13 of the 15 macros are on
different leaf nets. The report lists them there, and those layouts are not
changed.

Building the grade
------------------

The flow builds either grade, chosen by a make setting. ``make GRADE=160
TARGET`` builds TARGET for the grade in ``build/grade_160``, and the default,
``GRADE=143``, builds releases 1.1 and 1.2, which rebuild to the same final
DEFs as before. For example, ``make GRADE=160 final`` builds the grade's
final layout.

* The grade's floorplan copies every signal pin from release 1.1's
  floorplan, which make builds first, so that the pins and their order are
  release 1.1's. The outline, taps, keep-out, lane bands and macro rows come
  from the same settings.
* make applies release 1.2's patch set to copies of the RTL, model and bench
  in ``build/station_mask/src``, as it does for the ECO. The grade is
  synthesized from those copies at 6.237 ns, with
  ``grade_160/constraints/func.sdc``.
* The lock holds the files that build and judge release 1.1 (RTL,
  constraints, ``design.json`` and its sign-off configuration), release 1.2's
  patch set and configuration, the testbench, the model, the benches of the
  own checks and the limits files of both grades. The flow scripts are not
  locked, so that one flow serves both grades by the setting, but their
  default must never change what releases 1.1 and 1.2 build.
* ``make signoff`` rebuilds and signs off every configuration, two
  runs side by side so that they fit the machine's memory, and runs the own
  checks on every final layout.
* The grade's hand-off set is built in ``build/grade_160/views`` and read back
  as release 1.1's is, and its LEF is compared with release 1.1's.


Release 2.1: spare islands
==========================

Releases 1.1 to 2.0 hold no spare cells, so a functional fix found after the
masks are made would need every layer again. Release 2.1 is the 160 MHz grade
laid out again with islands of spare cells in its base layers, so that such a
fix can be made by changing metal and vias alone. Its function, clocks, port
budgets, abstract and sign-off limits are release 2.0's, and releases 1.1,
1.2 and 2.0 stay as they are.

Island contents
---------------

Each island holds the cells of a small register-level fix, a repeater and
the two repairs that a fix in metal may need, and the tie cells of their
inputs:

==================  ========================  =====  =============================
Cell                Master                    Count  Inputs
==================  ========================  =====  =============================
Scan flop           ``sg13g2_sdfrbpq_1``      1      ``D``, ``SCD``, ``SCE`` low,
                                                     ``RESET_B`` high, ``CLK`` on
                                                     the clock tree
NAND2               ``sg13g2_nand2_1``        2      low
NOR2                ``sg13g2_nor2_1``         2      low
Inverter            ``sg13g2_inv_1``          2      low
MUX2                ``sg13g2_mux2_1``         1      low
XOR2                ``sg13g2_xor2_1``         1      low
AOI21               ``sg13g2_a21oi_1``        1      low
OAI21               ``sg13g2_o21ai_1``        1      low
Buffer              ``sg13g2_buf_4``          1      low
Delay cell          ``sg13g2_dlygate4sd3_1``  1      low
Antenna diode       ``sg13g2_antennanp``      1      pin unconnected
Tie low             ``sg13g2_tielo``          4      26 loads, 8 at most a cell
Tie high            ``sg13g2_tiehi``          1      the flop's ``RESET_B``
==================  ========================  =====  =============================

An island is 19 cells, 60.0 um of row (226.8 um2), fixed in two rows about
31 um wide. Every spare input is on a tie cell of its own island, never
straight on a rail, and every spare output is unconnected. The delay cell
mends a hold miss that a fix creates, and the diode an antenna on a new long
route, since no repair that inserts cells can run once the base layers are
frozen. Cells are named ``spare_<island>_<kind>_<n>``, for example
``spare_r19c05_nand2_1``. The island is named by the row and column of the
50 um grid cell that holds its centre, counted from the core's south-west
corner, so that every spare is found by ``spare_*``.

Reach
-----

Every standard-cell site outside the macros, their 4 um halos and the
keep-out lies within 250 um of an island. The distance is measured as a
Manhattan path that goes round macros, halos and the keep-out, since no
north-south wire crosses a macro row. Measured as x plus y alone, a site just
under lane 0's row B would count as 175 um from an island in the north strip,
while its route runs round the row for about 1,800 um.

The islands stand on lines along the bands of free rows. A line along the
middle of a band of height h reaches both edges of the band with h/2 of its
reach and leaves the rest along the row, so islands on the line stand
2 (R - h/2) apart. The flow searches sites on a 10 um raster with R = 240 um,
a raster step inside the 250 um that the layout is held to:

========================  ============  =====  =========  =======
Band                      Height        Lines  Spacing    Islands
========================  ============  =====  =========  =======
Lane 0 channel            307 um        1      173 um     13
Lane 1 channel            307 um        1      173 um     13
Lane 2 channel            446 um        2      257 um     7 + 7
North strip               117.5 um      1      363 um     7
========================  ============  =====  =========  =======

A band taller than 400 um gets two lines, each at the middle of its half, so
lane 2's channel has two rows of islands. Where the lines leave sites out of
reach, in the west passage, the east edge strip, the gaps between the macro
rows and the rows in front of the shorter macros, the flow adds islands one
by one, each at the site that reaches most of what is still unreached, and
then drops any of those that the others make needless. On the frozen core
this gives 47 islands on lines and 22 in the gaps, 69 in all. Islands stay
out of the channel mouths, whose density limit a fixed cell may not break.

Clocks and scan
---------------

Each spare flop is a sink of the ungated net of its domain's clock, above
every clock gate. A flop behind a lane's clock gate would get no edge while
the lane is held, which is when a control bit is written, and a flop whose
clock pin is tied off is an unclocked register. The flow connects the flop's
``CLK`` to the port net of ``clk`` before the clock tree is built, and the
tree stage puts every ``clk`` sink that is not a clock gate on its lane's
register branch, which hangs above the lane's gates. In the north strip an
island takes ``clk`` or ``hclk`` by region, the clock of most registers
within 150 um of it. On the frozen core one island takes ``hclk``.

Spare flops are on no scan chain, since their ``SCD`` and ``SCE`` are tied low
and their ``Q`` is unconnected. A later fix can put one on a chain in metal,
with the island's delay cell where the new shift hop needs hold.

Flow
----

The islands are added in the placement stage, after global placement and
design repair and before the first legalization, at fixed places
(``flow/spares.tcl``). Legalization moves the other cells round them. The
spare gates, buffers, delay cells, diodes and tie cells, and the tie nets,
are kept from sizing, buffering and removal (``dont_touch``) through every
later stage. The spare flops are left free of it, because the clock tree
builder must move their clock pins onto its leaf nets, and are held by their
fixed placement status alone. Sign-off needs no entry for the spares.

``make GRADE=160 SPARES=1 TARGET`` builds TARGET for release 2.1 in
``build/grade_160_spares``, from the grade's synthesis. Without the setting
the flow rebuilds releases 1.1, 1.2 and 2.0 to their final DEFs. Release
2.1 is signed off with ``signoff/muon_refit_160_spares.toml``, which
includes the grade's limits unchanged and holds release 1.1's outline, pins
and pin order.

Cost and utilization
--------------------

The 69 islands are 1,311 cells and 15,649 um2. The core less the keep-out is
4.186 mm2, so a point of utilization is 41,860 um2 and the spares take 0.374
points. Release 2.0's 53.27% would rise to 53.65%, outside the band of 52.5%
to 53.5% that the grade's floorplan keeps. Release 2.1 is aimed at 53.4% or
less, so at least 0.25 points, about 10,300 um2, must come back from release
2.0's own cells. The spares are not cut to make room.

Release 2.0's final layout spent its cell area as follows:

========================================  ============
Cells (by the name the flow gives them)   Area (um2)
========================================  ============
Synthesized logic and its scan flops      1,007,188
Buffers of placement and setup repair     102,622
Clock tree                                31,761
Hold cells                                32,169
Tie cells                                 19,908
Buffers for fanout and slew               20,746
Port buffers                              8,130
========================================  ============

Two of these were larger than their paths needed:

* Hold cells. Hold repair pads every end below its margin of 0.1 ns, and
  unless told otherwise it also pads ends that already meet it. On a trial
  layout of release 2.1 it put 1,421 hold buffers on the extracted wires
  where 24 ends missed the margin. Release 2.1 keeps the margin of 0.1 ns and
  pads only the ends that miss it. Routing repairs the extracted wires until
  hold meets the margin, as releases 1.1 and 2.0 happened to do.
* Setup slack. Release 2.0 signed off with 0.309 ns of setup slack, and the
  cells that setup repair had sized up on paths with that slack stayed
  large. After the clock tree, release 2.1 gives the setup slack beyond
  0.12 ns at the slow corner back as smaller cells, before hold repair.

Sharing tie cells between nearby macro pins was tried first and dropped,
because placement's own tie repair gives each macro pin its own tie cell
again, and the count of tie cells rose. The recovered area and the
utilization of the final layout are in the run record "Release 2.1".

What a fix in metal can do
--------------------------

The spares serve the usual fixes of a block after its masks: a few register
bits and a dozen gates in any region, a route of up to about 2 mm with spare
buffers as repeaters, an antenna on such a route mended with a spare diode
or a move to a higher layer, and a hold miss mended with a spare delay cell.
About eight repeater stages at island spacing fit a register-to-register path
at 6.237 ns. The function of the first fix in metal is chosen, planned and
reviewed as a release of its own, and is judged against release 2.1's final
layout with its base layers frozen.


Release 2.2: reset crossings
============================

Releases 1.1 to 2.1 let the asynchronous assertion of the core reset reach
the logic of another domain in two places without a synchronizer:

* The AHB slave's state machine, request, ``hreadyout``, ``hresp`` and read
  data read the core reset flag directly. Each register can see the flag's
  set on its own side of an ``hclk`` edge. A request can then rise while the
  access ends with ERROR, and stay high with no access pending, after which
  every core-domain access waits for ever. At the edge that completes an
  access, the same split gives a one-cycle ERROR.
* The core reset cleared each BIST engine's ``MACRO_DONE``, ``MACRO_FAIL``
  and ``FAIL_ADDR`` at the same instant as ``DONE``, while the BIST register
  qualified them by ``DONE`` synchronized into ``jtag_tck``. For up to two
  ``jtag_tck`` edges after a core reset, a capture showed ``DONE`` 1 with the
  status cleared, and a capture edge that met the clear could show a failing
  lane as passing.

Release 2.2 is release 2.1 with both repaired, laid out anew with spare
islands at the same limits. The slave reads the flag through two ``hclk``
flops, the core serves no request after its reset until it has seen that
view of the flag set and clear, and the engine's status flops take no reset
(sections "Memories and table load" and "Memory BIST" above). The repair is
a patch set on release 2.1's sources, as the station mask was on release
1.1's, and releases 1.1 to 2.1 stay as they are. A fix in metal on release
2.1's spares was not chosen. The status flops would have to lose their
reset pins, every reader of the flag in the AHB slave would need new wiring
through two spare flops on ``hclk``, of which the islands hold one, and the
core's handshake would need four more flops on ``clk``. A new run of the
same flow gives the same floorplan, island plan and limits.

The synchronized flag moves three edges of the interface specification,
"Resets". After ``rst_n`` falls, transfers taken at the first two rising
edges of ``hclk`` still see the flag clear, and an access already waiting
ends with OKAY if the core had answered it before the reset. The flag is
seen clear from the sixth edge after ``rst_n`` rises, not the fourth, and a
flag still set when ``hresetn`` rises is seen for five edges, not three.

The first layout of release 2.2 had the same flow as release 2.1 and ended
at 53.60% utilization, outside the grade's band. The clock tree builder had
driven the lane leaves of ``clk`` with buffers, where release 2.1's tree has
inverters, at about 13,000 um2 more. Release 2.2's setting names the
inverters ``sg13g2_inv_4`` and ``sg13g2_inv_8`` as the leaf drivers of the
``clk`` branches, which gives 53.34%.

Every place where one domain's reset reaches another domain's logic is
listed below, with what makes it safe in release 2.2.

==================  ==============================  ==========================================
Reset               Signal and reader               Why it is safe
==================  ==============================  ==========================================
``rst_n``           Core reset flag, AHB slave      Read through two ``hclk`` flops (repaired).
                                                    The core serves no request until it has
                                                    seen them set and clear, through two
                                                    ``clk`` flops
``rst_n``           ``rst_n`` synchronizer in       Read only by the flag, which the reset
                    ``hclk``                        holds set while it is low
``rst_n``           Core acknowledge, AHB slave     Two-flop synchronizer
``rst_n``           Core read data and error        No reset; change only while the
                                                    acknowledge is low
``rst_n``           Engine's ``DONE`` and busy,     Two-flop synchronizers
                    BIST register
``rst_n``           Engine's status, BIST register  No reset; change only from a start to
                                                    the edge that sets ``DONE`` (repaired)
``hresetn``         Request, core registers         Two-flop synchronizer
``hresetn``         Acknowledge synchronizer, the   The flag is read only through its two
                    flag's clear                    flops, so an AHB reset that meets the
                                                    flag's clearing edge only decides whether
                                                    it clears at that edge
``hresetn``         Request address, data, write    No reset; change only while request
                                                    and acknowledge are both low
``jtag_trst_n``     ``RUN``, engine                 Two-flop synchronizer
``jtag_trst_n``     ``BACKGROUND`` and ``MASK``,    Taken at a start. A clear that meets it
                    engine                          falls with ``RUN``, which stops the run
                                                    in its entry guard, before any memory
                                                    access. Bits only fall, so no macro
                                                    outside the host's ``MASK`` is enabled
==================  ==============================  ==========================================
