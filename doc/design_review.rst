=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, working concrete cases through it. A second review of the plan worked
further cases through the resets, the handshake and the BIST start. Each
finding below holds for the plan as it stood, and the specification now
carries the fix. The last column names the bench run (``+test=NAME``) or the
flow run that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``hresetn`` asserts while the core is taking a table write request; the bundle clears under the core's sampling and a wrong word is written into a held lane's table
     - high
     - Request address, data and write flag sit in ``hclk`` registers with no reset that change only while request and acknowledge are both low. An access cut by an AHB reset may complete, and the specification says so.
     - ``test=resets``
   * - DR-2
     - A BIST run on a lane that software has not held ends with every word at the background and the lane refits live candidates with it; candidates in flight read their window table after ``A_BIST_EN`` rises; a table write during the run gets OKAY and is lost
     - high
     - A run sets hold and ``TABLES_INVALID``; only software clears them. The engine waits for the drain and guards every change of ``A_BIST_EN`` with one idle cycle on either side. Table accesses during a run end with ERROR.
     - ``test=bist``
   * - DR-3
     - With two lanes, the alignment table has no sector in its address and the links carry no slot marker, so sectors mix
     - high at two lanes
     - The lane count is fixed at three, the only value that gives the 15 SRAMs of the target.
     - trial synthesis record
   * - DR-4
     - A core reset clears the acknowledge of a write that took effect (ERROR for a changed word); a 15 ns pulse between ``hclk`` edges hangs the bus; an asynchronous reset moves SRAM pins inside their setup window
     - high
     - A core reset sets an ``hclk`` flag asynchronously that aborts the pending transfer with ERROR and drops the request. SRAM enable flops are reset synchronously. An access cut by a reset may or may not take effect.
     - ``test=resets``
   * - DR-5
     - Sixteen scan chains of 400 flops cannot hold the 7,800 ``clk`` flops and the ``hclk`` flops
     - medium
     - 24 chains, each in one clock domain, none over 400 flops
     - scan check in the flow
   * - DR-6
     - A beamspot write between edges 4 and 8 gives a candidate a vertex phi off by the change
     - high
     - The value is taken at edge 4 and carried with the candidate
     - ``test=beamspot``
   * - DR-7
     - East output budget against 3.0 ns of insertion delay
     - rejected
     - Port budgets count from the mean clock arrival at the port registers, so the insertion delay cancels; the port registers of each clock must lie within 300 ps of their mean arrival
     - placed and routed timing


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - ``hresetn`` released through a synchronizer leaves the slave in reset for the first address phase, which is then lost but answered OKAY. The TAP likewise ignores its first two TCK edges.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` by the system and resets the slave directly, with recovery and removal timed. The TAP is reset directly by ``jtag_trst_n``.
     - ``test=resets``
   * - SR-2
     - A core reset with ``RUN`` left at 1 restarts a March run that overwrites good tables
     - high
     - The engine starts only on a rise of the synchronized ``RUN`` seen low since core reset; the synchronizer resets to 1.
     - ``test=bist``
   * - SR-3
     - An asynchronous core reset in the setup window of synchronously reset address flops sends a write to a wrong entry
     - high
     - Address, data and mask flops have no reset; enable and address-select flops reset from a core reset whose assertion is synchronized to ``clk`` (``rst_sram_n``).
     - ``test=resets``, with core resets at six points of a table write. Simulation moves all bits at once, so the setup-window case itself rests on the reset structure.
   * - SR-4
     - Software clears hold while BIST owns the memories; the lane refits with March data and stays released
     - high
     - A ``LANE_CTRL`` write during a run, or one that clears hold while ``TABLES_INVALID`` is set, ends with ERROR. A BIST start wins a same-cycle collision.
     - ``test=bist``, ``test=errors``
   * - SR-5
     - A core reset just before the ``hclk`` side samples returned data gives zeros with OKAY
     - medium
     - Returned data and error status sit in ``clk`` registers with no reset that change only while the acknowledge is low.
     - ``test=resets``
   * - SR-6
     - The state of hold and ``TABLES_INVALID`` after a core reset is not defined
     - medium
     - A core reset sets hold and ``TABLES_INVALID`` for every lane.
     - ``test=resets``



Power grid work
===============

The changes to the grid were checked the same way, by working the chip
ring's connection and the plan's strap layers through the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PG-1
     - The VDD taps sit on the outermost VDD TopMetal2 straps, which lie inside the outermost VSS straps on both edges. The chip ring reaches them on TopMetal2, the top layer, only across a VSS strap.
     - high
     - Every tap is a TopMetal2 pin at the die edge. VDD pins are joined through TopMetal1 laid over a VDD strap, which passes under the VSS strap.
     - floorplan check (taps), IR drop in sign-off
   * - PG-2
     - The plan's core Metal5 straps run parallel to the rails and join them only at the TopMetal1 stacks, so they add no path where the drop is spent, and they take Metal5 tracks in lane 2's strip above the keep-out
     - medium
     - The core has no Metal5 straps; Metal5 stays over the macros. A trial run gave no gain in drop and 29 overflowing gcell edges against 12.
     - run record "Power grid work"


Release 1.2 review
==================

The station mask of release 1.2, added as a functional ECO on release 1.1,
changes the architecture, so its plan was reviewed in the same way. Resets,
AHB errors, table loads, BIST, scan, mid-traffic writes and the budgets were
worked through it. One serious fault was shown, and the other cases held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - Lane 0 runs with bit 0 of ``STATION_MASK`` set, and a four-station candidate puts pattern 1110 on the fit macros' address with the read enabled for the next edge. ``rst_n`` falls 0.4 ns before that edge. A mask flop cleared asynchronously drops at once and moves address bit 0 of both fit macros inside their setup window, while the enable flops still hold the read enabled, so table contents do not survive the reset.
     - high
     - The mask flops are reset synchronously on ``rst_sram_n``, with the flops that drive the SRAM enables, so the mask clears at the second ``clk`` edge after ``rst_n`` falls.
     - ``scripts/address_hold`` on the patched RTL and on the final netlists of the ECO and of the 160 MHz grade, which has the station mask too. It resets the core in mid-traffic with a ``STATION_MASK`` bit set and asserts that the fit-table address pins hold still from the fall of ``rst_n`` to the next ``clk`` edge while the read is enabled.
   * - ER-2
     - Each lane's BIST register already has a macro mask field, ``MASK``, so "bit `s` of the mask" is ambiguous to whoever verifies from the specification
     - low
     - The register is named ``STATION_MASK`` wherever its bits are named.
     - None; the register map of the interface specification
   * - ER-3
     - The plan counted only the write strobe and four data bits as crossing the die, but each lane's four read-back bits also return to the register logic
     - low
     - The read-back bits are counted among the crossing nets, so the ECO's bound on rerouted nets is set from the right count.
     - The ECO sign-off's frozen figures against its own goals


Release 2.0 review
==================

The 160 MHz grade of release 2.0 is laid out anew at a shorter period, so its
plan was reviewed in the same way, with the grade's budgets and modes worked
through it. Four faults were shown, and the plan now carries their fixes. One
more finding was a stale figure in the plan's text alone. After the grade's
first closing run, GR-1's fix was corrected and one more fault, GR-6, was
found in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The 256x64 macro's slow-corner access of 5.15 ns holds only at 8 ps of clock slew and no load. At the tree's 0.19 ns slew and 10 fF it is 5.24 ns, 5.50 ns derated. With 0.25 ns of setup and wire and 0.21 ns of uncertainty, 6.25 ns leaves +0.29 ns, and the 5% derate on about 2.2 ns of unshared clock path on each side takes another 0.22 ns. A macro clock 0.1 ns after its read-data registers, inside the skew target, then misses by 0.03 ns. Every macro has the path, and no logic on it can be repaired.
     - high
     - The budget counts the clock derates. Each macro's clock arrives 0.2 to 0.3 ns before the registers at its read-data pins at the slow corner, where the read is timed, from a buffer of its own that the clock tree stage taps into those registers' tree. Corrected after the first closing run: the plan had bounded the lead at the fast corner too, but the lead is made of cell delays, which about halve there, so 0.2 ns at the fast corner would need about 0.4 ns at the slow one, outside the range that the read allows. At the fast corner the leads are listed, and the early clock bears only on the hold of the macro's outputs, which start after the access time and which sign-off's hold check judges.
     - ``scripts/clock_tree_report --macro-lead 0.2 0.3`` on the grade's final layout at the slow corner (0.228 to 0.288 ns in the closing runs of ``1427b7f`` and of release 2.0), the same report at the fast corner, listed (0.088 to 0.167 ns), sign-off's setup slack in func and mbist at the slow corner (+0.309 ns) and its hold slack at the fast corner in func and mbist (+0.097 ns)
   * - GR-2
     - The macro's Liberty has one arc to ``A_DOUT``, from ``A_CLK``, but a BIST read is started by ``A_BIST_CLK``, which is a sink of its own. With ``A_CLK`` 0.25 ns early and ``A_BIST_CLK`` left 0.1 ns late, sign-off's mbist timing shows +0.32 ns where the real read misses by 0.03 ns, and netlist simulation has no delays to show it.
     - high
     - Both clock pins of each macro hang on one net, so the timed arc is the one that starts the read. The grade's clock tree stage drives both from one buffer, so this holds by construction.
     - The clock tree report with ``--macro-lead``, which lists both pins of every macro with their nets and arrivals and fails a macro with its pins on two nets, and sign-off's mbist slack at the slow corner
   * - GR-3
     - The core less the keep-out is fixed, so any cell area added for the faster clock raises utilization above the required 53%. 5% more cell area gives 54.5%, and the plan only reported the figure.
     - medium
     - The grade holds 53% between 52.5% and 53.5%, as release 1.1's 53.1% does, and recovers cell area on paths with slack. A miss after three different attempts is listed with its figure, and the outline stays, since the chip places either grade in it.
     - ``scripts/check_floorplan --utilization-band 52.5 53.5`` on the grade's final layout
   * - GR-4
     - The plan unlocked the flow scripts and the constraints, so that one flow serves both grades. A grade setting with a wrong default in a shared SDC file changes the constraints that sign-off reads for release 1.1, while its final DEF stays the same byte for byte. The rebuild comparison then passes, and CI's lock check no longer covers the file.
     - medium
     - The constraints stay locked. The grade has its own SDC files in ``grade_160/constraints``, which set its periods and source the locked clock, port and crossing files. Only the flow scripts are unlocked.
     - The lock check that CI runs in sign-off, and the closing run's DEF comparison and sign-off of releases 1.1 and 1.2
   * - GR-5
     - The plan gave the keep-out as 420 by 438 um, a fifth by a quarter of the first 2,100 by 1,750 um core. On the frozen core the requirement gives 459.8 by 479.1 um, which the floorplan already uses, so only the plan's text was stale.
     - text only
     - The plan gives both figures.
     - ``scripts/check_floorplan``, whose keep-out is 459.8 by 479.1 um, on the grade's final layout too
   * - GR-6
     - The bench's ``mask_resets`` run lets ``rst_n`` fall 0.4, 2.0 and 6.6 ns before an edge of ``clk`` by waiting the period less that time after an edge. At 6.237 ns the third wait is -0.363 ns and the simulator stops, so the grade's bench, gate-level runs, coverage and mutant check cannot be judged. The plan called the bench unchanged, and nothing checked its waits against the shorter cycle.
     - high
     - The third point is taken as 0.4 ns after an edge, the period less 0.4 ns before the next one, which is 6.6 ns at 7.0 ns as before and 5.837 ns at 6.237 ns. No other bench line changes: the patch set's diff against release 1.2's is that one line.
     - The bench's ``mask_resets`` run at both periods, on the RTL and on the synthesized and final netlists, in the sign-off of release 1.2 (7.0 ns) and of the grade (6.237 ns), in the closing run of release 2.0

A minor point of the same review: four times the 40.079 MHz bunch clock is
160.32 MHz, so a period of 6.25 ns would be 12 ps optimistic against the
boards' clock. The grade is constrained at 6.237 ns, which the grade's limits
set for ``clk`` in func and mbist.


Release 2.1 review
==================

The plan's section on release 2.1 was reviewed by working cases through it,
with the requirements and the plan alone. Four faults and one fault of a
later release's plan were shown, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The islands are placed before the clock tree and every spare is kept from change. The tree builder must move each spare flop's clock pin from the clock net to a leaf buffer's net, which a ``dont_touch`` instance refuses, so the flow stops at the clock tree and there is no layout.
     - high
     - ``dont_touch`` holds the spare gates, buffers, delay cells, diodes, tie cells and tie nets. The spare flops are left free of it and held by their fixed placement status. The spare check confirms each flop's name, master, place and tie-offs on the final layout against the placement stage.
     - Release 2.1's layout reaching its final stage; ``scripts/spare_islands --placed`` on the final layout in ``make signoff``
   * - SR-2
     - A spare flop hung on the nearest leaf in a lane channel lies below a stage clock gate. A later fix that makes it a control bit writes it while the lane is held, as tables are loaded, so the gate is closed and the write is lost. Scan opens every gate in shift and timing passes through the gate, so only a gate-level run of the fixed netlist would show it.
     - high
     - Every spare flop is a sink of the ungated net of its domain's clock, above every clock gate.
     - ``scripts/spare_islands`` traces each spare flop's clock to its port through buffers and inverters alone, and fails on a copy with one spare flop moved behind a clock gate
   * - SR-3
     - A route of about 1.5 mm with spare buffers at island spacing leaves gate-side runs of 250 to 300 um. A drive-4 buffer's input takes about 315 um of minimum-width wire before the antenna ratio of 200 is broken, and a flop's input about 226 um. Antenna repair inserts diodes, and a layout with frozen base layers takes no new cell. A spare flop put on a scan chain makes a new shift hop, the usual hold-critical path, with only a buffer or an inverter pair to slow it.
     - high
     - Each island holds one antenna diode, its pin unconnected, and one delay cell, its input tied low. A fix in metal mends an antenna with a spare diode or a move to a higher layer, and a hold miss with a spare delay cell, and runs no repair that inserts cells.
     - ``scripts/spare_islands`` counts both kinds in every island
   * - SR-4
     - The plan's next release added a per-lane result enable, to stop a lane's results after a failed field BIST. After a failing BIST, software keeps the lane held, and a held lane already drops every candidate, so the enable would change an output only while the lane's tables are taken as good, and its cells would serve no function.
     - high, for the next release
     - The plan names no function for the first fix in metal. It gives the kinds of fix that the spares serve, and the fix is chosen, planned and reviewed as a release of its own.
     - None in release 2.1; the next release's own review
   * - SR-5
     - The island count and reach were set on the first core of 2,100 by 1,750 um, where about 75 islands reached 200 um. On the frozen 2,299.2 by 1,916.5 um core that reach needs 85 to 91. Reach taken as x plus y counts a site just under lane 0's row B as 175 um from an island in the north strip, while its route runs round the row for about 1,800 um. One line of islands cannot reach both edges of lane 2's channel, which is over 400 um tall, and 85 islands would leave utilization at 53.49% even after the planned recovery.
     - medium
     - The count follows from the frozen core. The reach is 250 um along a path round macros, halos and the keep-out, lane 2's channel gets two lines of islands, and islands stand in every strip and gap. Utilization is aimed at 53.4% or less, with at least 0.2 points of cell area recovered.
     - ``scripts/spare_islands``'s reach round macros, which fails on a copy with one island taken out; ``scripts/check_floorplan --utilization-band 52.5 53.5`` on the final layout

The review also worked through the cost of an island, the power and IR drop
of the spares (the spare flops' clock pins add about 0.3 mW against about
250 mW) and a route of about eight repeater stages at 6.237 ns as a
register-to-register path, and found them sound.


Release 2.2 review
==================

Releases 1.1 to 2.1 let the assertion of the core reset reach the logic of
another domain without a synchronizer in two places, RC-1 and RC-2, which a
simulation with a model of the spread between registers showed after release
2.1. The plan's section on release 2.2 was then reviewed by working cases
through it, with the requirements and the plan alone. Six more faults were
shown, and the plan and the interface specification carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - A core-domain write is taken, and ``rst_n`` falls 0.1 ns before the edge at which the request would rise. The AHB slave's request sees the flag clear and rises, while its state machine sees it set and ends the write with ERROR. Only the wait for the core clears the request, so it stays high, the core leaves reset not armed, and every later core-domain access waits with ``hreadyout`` low until an AHB reset. The same split at the completing edge gives a one-cycle ERROR.
     - high
     - The slave reads the flag only through two ``hclk`` flops, so its registers see one value.
     - ``scripts/reset_crossings``: two copies of the register unit whose registers take the flag on either side of the edge, every subset of them, at the taking, launching and completing edges; its damaged run shows the hang and the one-cycle ERROR on release 2.1's RTL
   * - RC-2
     - After a passed run, the host scans the BIST registers while ``rst_n`` falls between the sampling of ``DONE`` and the capture. The core reset clears ``DONE`` and the status together, and the BIST register still sees the synchronized ``DONE`` at 1, so every lane captures ``DONE`` 1 with ``MACRO_DONE`` 0, a failing lane. A clear that meets the capture edge can show a failing lane as passing.
     - high
     - The engine's ``MACRO_DONE``, ``MACRO_FAIL`` and ``FAIL_ADDR`` flops take no reset and change only from a start to the edge that sets ``DONE``.
     - The bench's ``bist`` run, six fall times of ``rst_n`` from before Select-DR to the capture edge; ``scripts/reset_crossings`` shows it failing on release 2.1's RTL
   * - RC-3
     - With the flag read through two flops, a write taken at the first or second edge after a 2 ns core reset raises its request after the core is already out of reset. The core serves it, and the slave then sees the flag and answers ERROR, so a register such as ``STATION_MASK`` changes under an ERROR response.
     - high
     - After its reset the core serves no request until it has seen the slave's view of the flag, brought into ``clk`` through two flops, set and then clear. The slave drops its request at the first edge that sees the flag and raises none while it is set.
     - The bench's ``resets`` run, writes at edges 1 and 2 after a 2 ns core reset; ``scripts/reset_crossings`` on a copy whose core does not wait
   * - RC-4
     - The "Resets" rows gave the flag as set for edges 1 to 5 after ``rst_n`` rises, while a pulse shorter than two ``hclk`` periods leaves edges 1 and 2 after the rise, which are also edges 1 and 2 after the fall, seeing it clear.
     - medium
     - The rows give the short pulse's edges, and the access rows give ERROR for every core-domain access taken in the first five edges after the rise.
     - The bench's ``resets`` run checks the edges of a long pulse (edges 2 and 3 after the fall, 5 and 6 after the rise); the short pulse's edges are not checked one by one
   * - RC-5
     - The plan's "Core reset alone" still said that a pending core access ends with ERROR, while the slave may now answer OKAY for an access that the core had answered before the reset.
     - low
     - The plan says so and points to the interface specification's "Resets".
     - The bench's ``resets`` run accepts OKAY only with the value from before the reset and a data phase ended by edge 2 after the fall
   * - RC-6
     - A capture reads the ``DONE`` synchronizer's first flop at the rising ``jtag_tck`` edge after the Update-DR that starts a run. The engine's clear of ``DONE`` reaches that flop up to 31.2 ns after the update, so a ``jtag_tck`` at 10 MHz with a 30% duty cycle can capture the old ``DONE`` with the status just cleared.
     - low
     - The interface specification requires ``jtag_tck`` low for at least 40 ns of each cycle, and the plan derives it.
     - Reasoning only; the bench's test clock is low for 50 ns
   * - RC-7
     - An AHB reset sets the acknowledge synchronizer at once, which feeds the flag's clear, so an ``hresetn`` fall that meets the flag's clearing edge decides whether it clears there.
     - low
     - The plan's table of reset crossings lists it, and the flag is read only through its two flops, so the outcome is one of the two edges. The interface specification states the AHB reset case for a flag that is set when ``hresetn`` falls with setup to that edge.
     - The bench's ``resets`` run, STATUS at edges 1, 3 and 5 after ``hresetn`` rises with the flag set
   * - RC-8
     - The flag's two ``hclk`` flops have no reset. If ``hclk`` starts only when ``hresetn`` is released at power-up, a ``STATUS`` read at the first edge returns an unknown value.
     - low
     - The interface specification requires ``hclk`` to run for at least two cycles with ``rst_n`` low before ``hresetn`` is released, and the integration notes' bring-up does so.
     - ``scripts/reset_states``, whose power-up reset runs the clocks with the resets low
