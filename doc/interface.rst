=======================================
Muon segment refit block: the interface
=======================================

This is what you see at the ports and registers of ``muon_refit``, with the
outcome wherever requests meet on one address or resource. The function, the
pipeline and the table formats are in the design plan.


Ports
=====

Every input is timed against its own clock. Port budgets count from the mean
clock arrival at the block's port registers.

Core clock, reset and sector links (west)
-----------------------------------------

================  =========  =====  =======================================
Port              Direction  Width  Description
================  =========  =====  =======================================
``clk``           in         1      Core clock, 7.0 ns
``rst_n``         in         1      Core reset, active low, asynchronous
``link0_valid``   in         1      Candidate on ``link0_data`` this cycle
``link0_data``    in         112    Candidate word (design plan, "Candidate
                                    word")
``link1_valid``   in         1      As ``link0_valid``, sector link 1
``link1_data``    in         112    As ``link0_data``, sector link 1
``link2_valid``   in         1      As ``link0_valid``, sector link 2
``link2_data``    in         112    As ``link0_data``, sector link 2
================  =========  =====  =======================================

The links are valid-only: the block never stalls them. Inputs arrive up to
2.8 ns after the clock.

Results (east)
--------------

================  =========  =====  =======================================
Port              Direction  Width  Description
================  =========  =====  =======================================
``res0_valid``    out        1      Result of lane 0 on ``res0_data``
``res0_data``     out        64     Result word (design plan, "Result
                                    word"); all zeros while ``res0_valid``
                                    is low
``res1_valid``    out        1      As ``res0_valid``, lane 1
``res1_data``     out        64     As ``res0_data``, lane 1
``res2_valid``    out        1      As ``res0_valid``, lane 2
``res2_data``     out        64     As ``res0_data``, lane 2
================  =========  =====  =======================================

Outputs leave east port registers and are due 3.5 ns before the next edge at
the receiver. A candidate sampled on link `i` at edge `n` gives its result on
``res<i>`` between edges ``n + 13`` and ``n + 14``, unless its lane was held
and the candidate was dropped.

AHB-Lite slave (north)
----------------------

================  =========  =====  =======================================
Port              Direction  Width  Description
================  =========  =====  =======================================
``hclk``          in         1      AHB clock, 20 ns
``hresetn``       in         1      AHB reset, active low, released
                                    synchronously to ``hclk``
``hsel``          in         1      Slave select
``haddr``         in         16     Byte address
``htrans``        in         2      IDLE, BUSY, NONSEQ, SEQ
``hwrite``        in         1      Write when high
``hsize``         in         3      Only ``3'b010`` (32 bits) is served
``hburst``        in         3      Not used: each beat is served alone
``hprot``         in         4      Not used
``hwdata``        in         32     Write data, in the data phase
``hready``        in         1      The bus's ready; a transfer is taken
                                    when ``hsel``, ``hready`` and
                                    ``htrans[1]`` are high
``hreadyout``     out        1      Low while this slave extends a data
                                    phase
``hrdata``        out        32     Read data, valid when ``hreadyout`` is
                                    high at the end of a read's data phase
                                    with OKAY; 0 otherwise
``hresp``         out        1      0 OKAY, 1 ERROR
================  =========  =====  =======================================

Inputs arrive up to 9 ns after ``hclk`` and outputs are due 9 ns before the
next edge.

JTAG (north)
------------

================  =========  =====  =======================================
Port              Direction  Width  Description
================  =========  =====  =======================================
``jtag_tck``      in         1      Test clock, 100 ns or slower, low
                                    for at least 40 ns of each cycle
``jtag_tms``      in         1      Test mode select
``jtag_tdi``      in         1      Test data in, sampled on the rising
                                    edge of ``jtag_tck``
``jtag_trst_n``   in         1      Test reset, active low; released with
                                    ``jtag_tms`` high
``jtag_tdo``      out        1      Test data out, changes on the falling
                                    edge of ``jtag_tck``
``jtag_tdo_en``   out        1      High while ``jtag_tdo`` carries data
                                    (Shift-IR and Shift-DR)
================  =========  =====  =======================================

Scan (north)
------------

================  =========  =====  =======================================
Port              Direction  Width  Description
================  =========  =====  =======================================
``scan_en``       in         1      Shift enable; opens every clock gate
``scan_mode``     in         1      Test mode; bypasses the reset
                                    synchronizers
``scan_in``       in         24     Chain inputs
``scan_out``      out        24     Chain outputs (0 until the chains are
                                    stitched in the layout)
================  =========  =====  =======================================

``scan_en`` and ``scan_mode`` are 0 in functional use.


AHB transfers
=============

A transfer to a register in the ``hclk`` domain completes with OKAY after one
data-phase cycle. A transfer to the core domain or to a table extends its
data phase (``hreadyout`` low) until the core's acknowledge returns, which
takes about four ``hclk`` cycles. An ERROR response takes two cycles, the
first with ``hreadyout`` low and ``hresp`` high, as AHB-Lite requires, and
changes nothing.

Every transfer below ends with ERROR and changes nothing:

* ``hsize`` other than 32 bits, or ``haddr[1:0]`` not 0.
* An address that the map below does not name.
* A write to a read-only register (``ID``, ``STATUS``).
* A core-domain or table access while the core reset flag is set ("Resets").
* A table access to a lane that is not held, or whose BIST engine is
  starting or busy.
* A ``LANE_CTRL`` write that ``LANE_CTRL`` below refuses.

In each lane's register window, ``0x0110 + 0x20L`` is decoded as
``STATION_MASK``, while ``0x0114 + 0x20L`` to ``0x011C + 0x20L`` are not named
and still end with ERROR. A ``STATION_MASK`` access is a core-domain access,
so it ends with ERROR while the core reset flag is set. A lane's hold, BIST
run or ``TABLES_INVALID`` never refuses it, and it never writes another
register.

BUSY and IDLE transfers get a zero-wait OKAY. ``hburst`` and ``hprot`` are not
used, so a burst is served beat by beat.


Register map
============

======================  ================  =====  ====================================
Address                 Register          Clock  Access
======================  ================  =====  ====================================
``0x0000``              ``ID``            hclk   RO, ``0x4D524631``
``0x0004``              ``STATUS``        hclk   RO
``0x0100 + 0x20L``      ``LANE_CTRL``     clk    RW, lane `L` (0 to 2)
``0x0104 + 0x20L``      ``BEAMSPOT``      clk    RW
``0x0108 + 0x20L``      ``SECTOR``        clk    RW
``0x010C + 0x20L``      ``DROP_COUNT``    clk    RO; a write clears it
``0x0110 + 0x20L``      ``STATION_MASK``  clk    RW
``0x0180 + 4s``         ``LEVER``         clk    RW, station `s` (0 to 3), shared
``0x4000 + 0x4000L``    tables            clk    Lane `L`, below
======================  ================  =====  ====================================

``STATUS``
    Bit 0, ``CORE_RESET``: the core reset flag. Other bits read 0.

``LANE_CTRL``
    ======  ==================  =======  ==================================
    Bit     Field               Reset    Access
    ======  ==================  =======  ==================================
    0       ``HOLD``            1        RW
    1       ``TABLES_INVALID``  1        read; write 1 to clear
    2       ``BIST_BUSY``       0        RO, the engine is starting or busy
    3       ``DRAINED``         1        RO, no candidate inside the lane
    31:4    0                            RO
    ======  ==================  =======  ==================================

    A write is refused with ERROR, changing nothing, when the lane's BIST
    engine is starting or busy, or when it has ``HOLD`` at 0 while
    ``TABLES_INVALID`` is 1 before the write. To release a lane after loading
    its tables, write ``0x3`` (clears ``TABLES_INVALID``), then ``0x0``. A BIST
    start that meets a ``LANE_CTRL`` write in the same ``clk`` cycle wins, and
    the write is refused.

``BEAMSPOT``
    Bits 12:0, the lane's beamspot phi, signed; reset 0. Bits 31:13 read 0.
    A candidate takes the value at edge 4 and keeps it, so a write in
    mid-traffic never mixes two values in one result.

``SECTOR``
    Bits 5:0, the sector number put into the lane's results; reset `L`.
    Bits 31:6 read 0 and are ignored on write.

``DROP_COUNT``
    Bits 15:0, candidates dropped while the lane was held; it stops at
    ``0xFFFF``. Reset 0. A write of any value clears it. A drop in the
    cycle of the clear counts, so the register then reads 1. Bits 31:16
    read 0.

``STATION_MASK``
    ======  ===========================================  =====  ======
    Bits    Description                                  Reset  Access
    ======  ===========================================  =====  ======
    3:0     Bit `s` of ``STATION_MASK`` set leaves       0      RW
            station `s` out of the lane's refit
    31:4    0; ignored on write                                 RO
    ======  ===========================================  =====  ======

    A masked station counts as absent (design plan, "Station mask"). Its
    bit of the result's station pattern is 0, and it takes no part in the
    fit-table address, the fit, the pass mask or the count of passing
    stations. A candidate takes the value at edge 2 and keeps it, so a
    write in mid-traffic never mixes two values in one result.

    The reset is synchronous, on the core reset as synchronized for the
    SRAM control flops (design plan, "Resets"). The register therefore
    clears at the second rising edge of ``clk`` after ``rst_n`` falls, not
    at once. Its bits reach the address pins of the two fit tables through
    the station pattern, and those pins must hold still while a read is
    enabled. An AHB or TAP reset leaves the register unchanged.

``LEVER``
    Bits 7:0, the lever arm of station `s`, unsigned; reset 0. Shared by
    the lanes. Bits 31:8 read 0 and are ignored on write.

``SECTOR`` and ``LEVER`` take effect at a ``clk`` edge. A candidate in flight
at that edge may carry either value of each register, so change them while
the lanes are held when every result must use one set.

Tables
------

The table window of lane `L` starts at ``0x4000 + 0x4000L``.

===================  =============  =======  =====================================
Offset               Table          Words    Entry address
===================  =============  =======  =====================================
``0x0000-0x07FF``    fit_curvature  256x64   ``(offset >> 3)``, half ``offset[2]``
``0x0800-0x0FFF``    fit_phi        256x64   ``(offset - 0x800) >> 3``
``0x1000-0x13FF``    momentum       256x32   ``(offset - 0x1000) >> 2``
``0x1400-0x17FF``    window         256x32   ``(offset - 0x1400) >> 2``
``0x1800-0x19FF``    alignment      64x64    ``(offset - 0x1800) >> 3``
===================  =============  =======  =====================================

Other offsets in the window end with ERROR. For the 64-bit tables, offset bit
2 selects the half: 0 is bits 31:0 and 1 is bits 63:32. A write of the low
half goes to the staging register of the table-load unit and leaves the
macro unchanged. It passes through the core like every table access, so it
is refused with ERROR, leaving the staging register unchanged, under the same
conditions, but it does not wait for the drain. A write of the upper half writes the whole entry, with the
last low half staged to any 64-bit table. A read of either half returns that
half of the entry. The staging register has no reset.

A table access to a held lane waits until the lane has drained
(``DRAINED``), so it never meets a candidate's read.

Once the lane has drained, the table-load unit issues the access to it, and
the access then takes four ``clk`` cycles on the lane's table port.

=====  ======================================================================
Cycle  Table port
=====  ======================================================================
1      The lane takes the access onto its macro pins
2      The macro is enabled, and it reads or writes the entry at the next
       edge
3      The read word stands in the registers at the macro pins
4      The word returns to the table-load unit, and the access ends at the
       next edge
=====  ======================================================================

The lane counts cycles 2 and 3 as not drained, so a BIST engine that waits
for the drain also waits until the word has reached the registers at the
macro pins.


Test access
===========

TAP
---

The TAP follows IEEE 1149.1 for its state machine, instruction register and
the BYPASS and IDCODE instructions. The instruction register is 4 bits, shift
order LSB first, and captures ``0101``.

==========  ===========  ======================================================
Code        Instruction  Data register between ``jtag_tdi`` and ``jtag_tdo``
==========  ===========  ======================================================
``0001``    IDCODE       32-bit ``0x14D52001`` (version 1, part ``0x4D52``,
                         manufacturer field 0, bit 0 is 1); selected in
                         Test-Logic-Reset
``0100``    MBIST        The IEEE 1687 network below
``1111``    BYPASS       1 bit, captures 0
other       BYPASS
==========  ===========  ======================================================

The manufacturer field of ``IDCODE`` is a parameter for chip integration.

IEEE 1687 network
-----------------

Under ``MBIST`` the path is ``jtag_tdi``, SIB 0, SIB 1, SIB 2, ``jtag_tdo``.
SIB `L` is one bit. When it is open, lane `L`'s BIST register is inserted
between the SIB's input and the SIB bit. With every SIB closed the path is 3
bits long, and the first bit shifted out is SIB 2's. A SIB captures its own
state, and its update in Update-DR opens or closes it from the next
Capture-DR on. Test-Logic-Reset and ``jtag_trst_n`` close every SIB.
Loading another instruction leaves the SIBs and the control bits as they are.

BIST register
-------------

28 bits, bit 0 nearest ``jtag_tdo``. In Capture-DR the control bits capture
their current value and the status bits the lane's status. In Update-DR, with
the segment inserted, the control bits take the shifted value. As in IEEE
1149.1, the instruction register, the SIB bits and the control bits update on
the falling edge of ``jtag_tck`` in Update-IR or Update-DR.

=======  ================  ======================================================
Bits     Field             Description
=======  ================  ======================================================
0        ``RUN``           Control. A rise starts a run; a fall stops one
2:1      ``BACKGROUND``    Control. Background pattern (design plan, "Memory
                           BIST"). Taken when a run starts.
7:3      ``MASK``          Control. Bit ``3+k`` tests macro `k`. Taken when a
                           run starts.
8        ``BUSY``          Status. A run is in progress
9        ``DONE``          Status. The last run ended without a stop. A core
                           reset clears it.
14:10    ``MACRO_DONE``    Status. Macro `k` was tested in the last run
19:15    ``MACRO_FAIL``    Status. Macro `k` failed a read
27:20    ``FAIL_ADDR``     Status. Address of the first failing read
=======  ================  ======================================================

Bits 27:10 read 0 unless ``DONE`` reads 1. A core reset leaves them as the
last run set them, so a capture that still reads ``DONE`` at 1 just after a
core reset shows that run's status. Test-Logic-Reset and ``jtag_trst_n``
clear the control bits.


Resets
======

Each reset acts on its own domain, and the design plan gives what each one
leaves running. Two parts of the AHB slave follow the core. The acknowledge
synchronizer is a pair of ``hclk`` flops that bring in the core's
acknowledge. The core reset flag is set by ``rst_n`` at once, however short
the pulse, and clears once the core is out of reset and the synchronized
acknowledge is low. The slave reads the flag through a second pair of
``hclk`` flops, so it sees each change two rising edges of ``hclk`` later,
and every part of it sees the same value, ``STATUS.CORE_RESET`` included.
While the slave sees the flag set, every core-domain or table access ends
with ERROR. The two flops take no reset, so at power-up ``hclk`` must run
for at least two cycles with ``rst_n`` low before ``hresetn`` is released.

A transfer is taken at the rising edge of ``hclk`` that samples its address
phase. Below, edge `n` is the `n`-th rising edge of ``hclk`` after the event,
with the event meeting setup to the first. An event that misses setup to the
first edge may be seen one edge later.

=================  ==========================  ==================================
Event              Acknowledge synchronizer    Core reset flag, as transfers see it
=================  ==========================  ==================================
``rst_n`` falls    Follows the core's          Clear for transfers taken at edges
                   acknowledge, which the      1 and 2, and set from edge 3
                   core reset clears
``rst_n`` rises    Follows the core's          Still set for transfers taken up
                   acknowledge                 to edge 5, and clear for
                                               transfers taken from edge 6, once
                                               the synchronized acknowledge is
                                               low. After a pulse shorter than
                                               two ``hclk`` periods, edges 1
                                               and 2 after the rise may still
                                               see it clear, as edges 1 and 2
                                               after the fall
``hresetn`` falls  Both flops set to 1 at      Unchanged, since an AHB reset
                   once, as if the core were   neither sets nor clears the flag
                   acknowledging               or the flops that read it
``hresetn`` low    Held at 1                   A set flag stays set
``hresetn`` rises  Takes the core's            A flag still set in the slave is
                   acknowledge at edge 1 and   seen set by transfers taken at
                   shows it from edge 2        edges 1 to 5
=================  ==========================  ==================================

A core-domain or table access taken at edge 1 or 2 after ``rst_n`` falls
still ends with ERROR and changes nothing. The slave sends it to the core,
but after a core reset the core serves no request until the flag has reached
it through the slave, set and cleared again, and the slave has dropped the
request by then. An access already waiting for the core when ``rst_n`` falls
ends with ERROR once the slave sees the flag, or with OKAY if the core had
answered it before the reset.

If the flag itself is still set when ``hresetn`` falls, even in the last
``hclk`` cycle before it would have cleared (``hresetn`` meeting setup to
that edge), you still see it set after the AHB reset.
A ``STATUS`` read taken at one of the first five edges after ``hresetn`` rises
then shows ``CORE_RESET`` at 1, and a core-domain or table access taken there
ends with ERROR. Until the synchronizer shows the core's acknowledge low, the
slave also starts no core request.


When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Candidate on a lane whose hold changes
     - Either refitted completely or dropped and counted
   * - Table access while the lane is held but not drained
     - The access waits until the lane has drained
   * - Table access to a lane that is not held
     - ERROR, nothing changes
   * - Table access during that lane's BIST run
     - ERROR, nothing changes
   * - BIST start on a lane that software has not held
     - The start sets hold and ``TABLES_INVALID``; the engine waits for the drain
   * - BIST start and ``LANE_CTRL`` write in one cycle
     - The start wins; the write ends with ERROR
   * - ``LANE_CTRL`` write clearing hold with ``TABLES_INVALID`` set, or during a run
     - ERROR, nothing changes
   * - Table access in flight when a BIST start arrives
     - The access was accepted first and completes. The engine starts its entry guard at the edge at which the access ends, or where it would on an idle lane if that is later (table below)
   * - ``BEAMSPOT`` write in mid-traffic
     - Each candidate uses one value, taken at edge 4
   * - ``STATION_MASK`` write in mid-traffic
     - Each candidate uses exactly one value, the one that the register holds at the candidate's edge 2. Its result's station pattern shows which stations it used
   * - ``STATION_MASK`` write to a held lane
     - OKAY, and the write takes effect. Candidates refitted after the lane is released use the new value
   * - ``STATION_MASK`` write during that lane's BIST run
     - OKAY, and the write takes effect. The run, hold and ``TABLES_INVALID`` are not changed
   * - ``SECTOR`` or ``LEVER`` write in mid-traffic
     - Each candidate uses the old or new value of each register
   * - Core reset in mid-transfer
     - The transfer ends with ERROR, or with OKAY if the core had answered it before the reset ("Resets"). A read answered OKAY returns the value from before the reset. Either way the access may or may not have taken effect before the reset, and a core register written by it takes its reset value
   * - Core-domain or table access taken at the first two rising edges of ``hclk`` after ``rst_n`` falls
     - ERROR, nothing changes. A ``STATUS`` read taken there shows ``CORE_RESET`` as it was before the fall
   * - Core reset in mid-traffic with a ``STATION_MASK`` bit set
     - Candidates in flight are lost, and the result ports carry zeros with ``valid`` low. The table contents survive, so a table read after the reset returns the words loaded before it. ``STATION_MASK`` clears at the second rising edge of ``clk`` after ``rst_n`` falls and reads 0 once the flag has cleared, even if a write to it was cut by the reset
   * - Core reset shorter than one ``hclk`` period
     - The same: the flag is set asynchronously, and the slave sees it from the third rising edge of ``hclk`` after the fall
   * - AHB access in the first ``hclk`` cycle after the core reset ends
     - A core-domain or table access taken at the first five rising edges of ``hclk`` ends with ERROR, and one taken from the sixth is served, once the synchronized acknowledge is low
   * - ``STATION_MASK`` access in the first ``hclk`` cycle after the core reset ends
     - As any core-domain access: ERROR while the flag is set. Once it has cleared, a read returns 0 and a write takes effect
   * - AHB reset in mid-transfer
     - The slave returns to idle; the core access may still take effect; no other word changes
   * - AHB reset while the core reset flag is set
     - The flag stays set through the reset and for transfers taken at the first five rising edges of ``hclk`` after ``hresetn`` rises
   * - AHB access in the first cycle after ``hresetn`` rises
     - Taken and served, except that a core-domain or table access ends with ERROR while the core reset flag is set ("Resets")
   * - ``STATION_MASK`` access in the first cycle after ``hresetn`` rises
     - Taken and served, unless the core reset flag is set. The register keeps the value that it had before the AHB reset
   * - Candidate in the first cycles after ``rst_n`` rises
     - Ignored up to edge 3 after ``rst_n`` rises; accepted from edge 4. It uses ``STATION_MASK`` at 0 unless a write has taken effect since the reset
   * - TAP reset during a BIST run
     - The run stops; hold and ``TABLES_INVALID`` stay set
   * - TAP access in the first ``jtag_tck`` cycle after ``jtag_trst_n`` rises
     - Taken: the TAP leaves Test-Logic-Reset on the first edge with ``jtag_tms`` low
   * - Core reset during a BIST run
     - The engine returns to idle; the tables are invalid, and ``RUN`` at 1 does not restart it
   * - Core reset as the BIST register captures, after a completed run
     - The capture shows either the run's status (``DONE`` 1 with its ``MACRO_DONE``, ``MACRO_FAIL`` and ``FAIL_ADDR``) or the reset state (``DONE`` 0, bits 27:10 at 0)
   * - ``RUN`` falling as a run ends
     - The run either ends with ``DONE`` at 1 or stops with ``DONE`` at 0
   * - ``RUN`` rising while ``rst_n`` is low, or before the third rising edge of ``clk`` after it rises
     - No run starts, and ``BUSY`` and ``DONE`` stay 0. Write ``RUN`` 0 and then 1

A BIST start that meets a table access on its own lane takes effect as below.
The cycles are those of the access on the lane's table port ("Tables"). On an
idle lane, an engine that starts in the ``clk`` cycle ending at edge `n` begins
its entry guard, with both memory enables low, at edge ``n + 1``.

=======================  =====================================================
Engine starts in         Outcome
=======================  =====================================================
A cycle before cycle 1   The engine is starting or busy when the table-load
                         unit would issue the access, so the access ends with
                         ERROR and changes nothing. The run begins as on an
                         idle lane.
Cycle 1                  The access completes, and the entry guard starts at
                         the edge at which it ends, two cycles later than on
                         an idle lane.
Cycle 2                  The access completes, and the entry guard starts one
                         cycle later than on an idle lane.
Cycle 3 or 4             The access completes, and the run begins as on an
                         idle lane.
=======================  =====================================================
