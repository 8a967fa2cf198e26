====================
Third whole sign-off
====================

The third whole ``signoff run`` ended ``SIGNOFF PASS``. It was made by
``make signoff SIGNOFF_OPTIONS="--record -j 12"`` in a clean checkout of
commit ``683ec56`` with an empty build folder, so synthesis, every layout
stage, the hand-off views, the sign-off run and the project's own checks
were all rebuilt from committed files. The layout is the one on the frozen
outline (see the record "Layout on the frozen outline"). The run's figures
are in ``runs/signoff.csv``.

Changes since the second run
============================

- A scripted ECO stage on the routed database buffers every signal input
  whose net still reaches a cell other than a buffer or hold delay cell,
  with the buffer at the port and kept from later repair. On the layout of
  ``2aa341c`` it buffered ``jtag_trst_n`` and ``scan_mode``, and sign-off's
  port-buffer item passed with slack unchanged. On the frozen outline only
  ``scan_mode`` needed it.
- The layout moved to the outline of 53% utilization.
- ``make views`` builds the LEF, the SPEF and a timing model at each corner,
  and ``make signoff`` builds them first.
- The scan shift check also fails a chain that ends on a synchronizer's
  first stage. Seven first stages are chained, none at a chain's end.

Results
=======

==============  =========  ===================================================
Check           Verdict    Figure or first line
==============  =========  ===================================================
lock, design    pass
bench           pass       3,000 candidates per 1,000 cycles, latency 13
coverage        pass       lines 99.7%, branches 98.3%
mutants         pass       30 of 30 caught, 18 of 20 in control logic
gatesim         pass       16 of 16: every run, BIST through the TAP among
                           them, on the synthesized and the routed netlist
                           from three random starts and from all ones
size            pass       56,258 cells, buffers and ties aside
structure       pass
equiv, rtl      pass       rtl: 1,306 of 29,340 compare points rest on
                           20,000 random cycles, not a full proof
crossings       pass       12 of 12
placement       pass
macros, grid    pass
antenna         pass
routing         pass       no router marker, open or short
parasitics      pass
slack           pass       63 of 63, worst setup +0.378 ns (func, slow),
                           worst hold +0.056 ns (shift, fast)
electrical      pass       28 of 28, port buffers among them
clocks          pass       33 of 33
sdc,            pass
constrained,
exceptions
corners         pass
power           pass       224.4 mW at the virus workload, typical corner
ir              pass       17.2 mV on VDD, 16.9 mV on VSS
lvs             pass       the macros are black boxes
drc             pass       862 rules of the kit's deck with its extra rules,
                           no marker, in 6,233 s; density not checked
goals           pass       rate and latency
record          n/a        17 figures written to ``runs/signoff.csv``
rebuilt         n/a        no view is committed
frozen, levels  n/a        nothing frozen, no hardened block
faults          n/a        no project fault listed
==============  =========  ===================================================

The last lines of the run::

    PASS  drc          3 of 3 items passed, 6233 s
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS muon_refit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks that followed in the same ``make signoff`` all
passed: the scan shift through all 24 chains (166 to 358 flops), the
four-state reset check on the RTL and the netlist, the hold cell share
(3.70%), the floorplan check (53.3% utilization) and the clock tree report,
each damaged copy failing as it should. The damaged run of the clock tree
report joined ``make signoff`` after this run (commit ``c1c9393``) and was
run by hand on the same final DEF: a slow leaf of clk gave a skew of
0.994 ns, and the report failed as it should.

Static IR drop
==============

``scripts/ir_hotspots`` on the run's folder, on the first grid:

==========  ===============  ================  =====================================
Rail        Worst, virus     At 1.25 times     Hot spots (x, y in um)
==========  ===============  ================  =====================================
VDD         17.18 mV         21.48 mV          2,000 to 2,400, 400 to 500: lane 2's
                                               east end just above the keep-out
VSS         16.95 mV         21.19 mV          2,000 to 2,400, 600 to 700: the
                                               output formatter and clock leaves
                                               of lane 2's east end
==========  ===============  ================  =====================================

The limit is 24 mV at 1.25 times the virus power, so 2.5 mV (VDD) and
2.8 mV (VSS) are left. The hot spots are where the plan expected them, above
the keep-out, which only the TopMetal2 straps cross.

Reproducibility
===============

The clean checkout's synthesized netlist, final DEF and slow timing model
are byte for byte those of the working build of the same commit, made
earlier at the same four threads.

Left open
=========

- Control mutants 92 and 101 survive. Mutant 92 reports a lane drained during
  the one cycle of a table access, which lets a BIST start two cycles sooner
  but leaves the access itself intact. Mutant 101 leaves the acknowledge
  synchronizer's second stage out of the AHB reset, which shows only when
  ``hresetn`` falls in the hclk cycle before the core reset flag would
  clear. The specification defines neither the BIST start's cycle nor what
  an AHB reset does to that flag, so neither has a test yet.
- The abstract that this run built blocked the keep-out on every layer.
  Since commit ``5a118a3`` the views leave it open below TopMetal2;
  the sign-off run does not judge the views.
- clk's insertion delay is 2.919 ns against the target of 3.0 ns.
