==================================
First whole sign-off of the layout
==================================

The first whole ``signoff run`` was made on the routed layout of commit
``f2b3cf7`` (``make final``, eight threads), with eight sign-off jobs. It
was stopped after 80 minutes, in the middle of DRC, once DRC had shown a
floorplan fault that needed a new layout. Every other check had finished.

Results
=======

==============  =========  ===================================================
Check           Verdict    Figure or first line
==============  =========  ===================================================
lock, design    pass
bench           pass       3,000 candidates per 1,000 cycles, latency 13
coverage        pass       5 branch arms left uncovered, listed below
mutants         pass       30 of 30 caught, 18 of 20 in control logic
size            pass       57,277 synthesized cells
structure       fail       8 unread inputs: ``hburst``, ``hprot``,
                           ``htrans[0]``
gatesim         fail       every run from a random start and from all
                           ones, with a miss at 0 ns, before any reset
equiv, rtl      pass       1,306 of 29,340 compare points rest on random
                           cycles, the rest are proved
crossings       pass       12 of 12
placement       pass
macros, grid    pass
antenna         pass
routing         pass       0 router violations, no open or short
parasitics      pass
slack           pass       63 of 63 items, every mode at every corner
electrical      pass       28 of 28
clocks          pass       33 of 33
sdc,            pass
constrained,
exceptions
corners         pass
power           pass       221 mW at the virus workload, typical corner
ir              pass       17.4 mV (1.45%) on VDD and on VSS
lvs             pass       the macros are black boxes
drc             stopped    seam markers, below
==============  =========  ===================================================

The branch arms that no run reaches are an AHB read of a local write
address (always a decode error first), a table access still waiting for the
drain (the AHB round trip outlasts the drain at the specified clocks), a
failing BIST read (no macro fault can be injected), and the two scan-mode
arms of the reset synchronizer.

Static IR drop
==============

The virus workload reads every macro in every cycle and feeds a full
four-station candidate on every link. ``scripts/ir_hotspots`` lists each
rail's worst drop and its worst 100 um tiles. The drop is static and linear
in the load current, so 1.25 times the virus power gives 1.25 times the
drop. Both rails stay under the specification's 24 mV at 1.25 times.

====  ===============  ================  ========================================
Rail  Worst, virus     At 1.25 times     Hot spots (x, y in um)
====  ===============  ================  ========================================
VDD   17.36 mV         21.70 mV          west edge at lanes 0 and 1 (0 to 100,
                                         900 to 1,100), east end of lane 2 above
                                         the keep-out (1,900 to 2,200, 500 to 700)
VSS   17.38 mV         21.72 mV          east end of lane 2 above the keep-out
                                         (2,000 to 2,200, 400 to 800)
====  ===============  ================  ========================================

This is the report on the first grid, before any grid work. The east-end hot
spot lies where the plan expected it, at the lane fed past the keep-out
through long straps. The west edge lies farthest from the five taps, which
stand at x 350, 1,050 and 1,750 north and 420 and 1,260 south.

Faults found and their fixes
============================

- DRC marked the kit's spacing rules NW.b1 (27), NBL.c (12), NBL.d (24)
  and M1.b (303) at every seam where two macros abutted, and nowhere else in
  the parts that had finished. Neighbouring macros now stand about 5 um apart
  (commit ``37faad6``).
- The structure check listed the AHB-Lite inputs that a single-word slave
  does not read. They are now allowed with their reason.
- Gate-level simulation failed from random starts because two bench monitors
  judged the ports in the time step where the reset first fell, before it had
  acted. The bench now judges a port from the first edge of its own clock
  that sees its reset low. With that, ``--only bench,gatesim`` passed on both
  netlists from all four starts.

Routing before this run had printed that global routing left no overflow,
which was not true: 1,601 gcell edges overflowed on Metal3 and Metal5 above
lane 2's strip by the keep-out. The routing stage now counts them and stops
above a limit, and the horizontal layers, which reach no pin, no longer keep
tracks free; the same placement then left 6 edges, and detailed routing
ended with 0 violations.
