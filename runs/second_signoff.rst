===================================
Second whole sign-off of the layout
===================================

The second whole ``signoff run`` was made on the routed layout of commit
``2aa341c``, whose macros stand 5 um apart with their seams closed to the
vertical routing layers, and whose row A starts 100 um in from the west
edge. It ran with ten sign-off jobs.

Routing
=======

Two layouts were tried on the way, each taken to global routing. With the
macros only moved apart, the global router counted every seam as a passage
and overfilled it, and the west passage of lanes 0 and 1 overflowed: 276
gcell edges, and with the seams closed but the passage still 60 um wide,
the global router gave up. At 100 um the global routes left 17 gcell edges,
all gcells of no capacity at macro pin edges, and detailed routing ended
with 0 violations.

===========================  ==================  ==================
Figure, flow's own reports   ``f2b3cf7``         ``2aa341c``
===========================  ==================  ==================
Placed func worst slack      -0.090 ns           +0.540 ns
Global route overflow        1,601 gcell edges   17 gcell edges
Routed setup, slow corner    0.000 ns            +0.016 ns
Routed hold, fast corner     +0.112 ns           +0.114 ns
Hold cells                   4.40%               3.50%
clk insertion delay, skew    2.418, 0.401 ns     2.612, 0.434 ns
Router violations            0                   0
===========================  ==================  ==================

Results
=======

==============  =========  ===================================================
Check           Verdict    Figure or first line
==============  =========  ===================================================
lock, design    pass
bench           pass       3,000 candidates per 1,000 cycles, latency 13
coverage        pass
mutants         pass       30 of 30 caught, 18 of 20 in control logic
gatesim         pass       16 of 16: every run, BIST through the TAP among
                           them, on the synthesized and the routed netlist
                           from three random starts and from all ones
size            pass
structure       pass       8 unread AHB inputs, listed with their reason
equiv, rtl      pass
crossings       pass       12 of 12
placement       pass
macros, grid    pass
antenna         pass
routing         pass       no router marker, open or short
parasitics      pass
slack           pass       63 of 63 items, every mode at every corner
electrical      fail       27 of 28: ``jtag_trst_n`` meets logic with no
                           buffer
clocks          pass       33 of 33
sdc,            pass
constrained,
exceptions
corners         pass
power           pass       223 mW at the virus workload, typical corner
ir              pass       16.7 mV on VDD, 17.4 mV on VSS
lvs             pass       the macros are black boxes
drc             pass       3 of 3 items, the kit's whole deck with its extra
                           rules, no waiver; the seam rules of the first run
                           hold now
goals           pass       candidates per 1,000 cycles and latency
record          error      ``runs/signoff.csv`` has no row yet
==============  =========  ===================================================

The run took 83 minutes, most of them in DRC, and ended::

    SIGNOFF FAIL muon_refit (not signed off): 28 passed; failed: electrical, record;
    not applicable: frozen, rebuilt, levels, faults

Its figures include a worst setup slack of +0.265 ns and a worst hold slack
of +0.114 ns over every mode and corner, 57,262 synthesized cells,
1,209,700 um2 of cell area and 223.08 mW at the virus workload.

The port-buffer miss comes from placement: the port buffering leaves out
``jtag_trst_n`` and ``scan_mode``, and in the earlier layout a hold buffer
happened to stand on ``jtag_trst_n``. Commit ``f864039`` had placement
insert a buffer on every signal input still without one. That layout routed
with 0 violations, setup +0.186 ns and hold +0.037 ns, but ``--only
electrical,slack`` on it still found ``jtag_trst_n`` unbuffered, since a
later repair had removed the inserted buffer, and found 75 pins of the tie
trees behind the registers without reset over the slew limit (3.348 ns
against 2.507 ns at ``rebuffer19/A``). The change was taken back (commit
``bf2c934``), and the miss stays in the pending list. A buffer placed at
the port and kept from the repairs is the next try.

Static IR drop
==============

==========  ===============  ================  =====================================
Rail        Worst, virus     At 1.25 times     Hot spots (x, y in um)
==========  ===============  ================  =====================================
VDD         16.73 mV         20.91 mV          west edge at lanes 0 and 1 (0 to 200,
                                               700 to 1,100)
VSS         17.41 mV         21.76 mV          east end of lane 2 above the keep-out
                                               (2,000 to 2,200, 600 to 900)
==========  ===============  ================  =====================================

Both rails stay under the specification's 24 mV at 1.25 times the virus
power, with 2.2 mV to spare on VSS. This is still the first grid, without
added straps or vias. The west-edge spot lies farthest from the five taps,
and the east-end spot is the lane fed past the keep-out, where the plan
expected the drop to peak.
