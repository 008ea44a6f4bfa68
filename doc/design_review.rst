Design review
=============

The plan was reviewed against the requirements before design work began, in readings for ordinary operation, for limits, errors and mode changes, and for budgets. Each reading worked concrete cases through the plan and recomputed its budgets. A second reading of the plan added the cases S1 to S5. Every finding below was fixed in the plan or the specification, and each names the test or run that covers it. Test names are runs of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Write-back uses every lane pair's write port in the same cycle. With one load buffer the intake loads one pair at a time, and a program with 12 writes reaches 4.0 cycles a hit.
     - high
     - A two-record load buffer in each lane pair, so all pairs load in the same free cycle. W + 5 + D writes fit in 24 cycles.
     - ``full_load``, which fails above the specified rate
   * - R2
     - Two hits with equal barycentrics on different primitives must sample different texels, but no input carries texture coordinates.
     - high
     - The alpha test fetches a texture-coordinate record by primitive ID over the texel link.
     - reference model comparison in every run, ``full_load``
   * - R3
     - The root gate closes with verdicts still queued, during a microcode write, or in reset, so verdicts are lost and registers miss the reset.
     - high
     - The root gate is open while reset is low, a hit is offered or held, a warp is resident, a stage is valid, a queue holds an entry, a texel is owed or a microcode access is under way.
     - ``axi`` (load from idle), ``backpressure`` (verdict link held after the last warp), four-state reset simulation
   * - R4
     - With a link's ready held low, eight warps produce 64 queue entries.
     - high
     - A queue row is reserved at decode, and an instruction without room is squashed and issued again.
     - ``backpressure``
   * - R5
     - The throughput rested on an unstated texel latency.
     - medium
     - Stall counts in every instruction and a 24-cycle L1 model in the full-load run, with the budget derived in the specification.
     - ``full_load``
   * - R6
     - A toggle handshake at rest after an odd number of commits lets a control reset alone write the microcode.
     - high
     - A four-phase handshake that returns to zero, and the core side clears its half while ``ctl_rst_n`` is low.
     - ``reset_ctl`` (odd commits, reset in each cycle of a commit, read back)
   * - R7
     - A return owed before a core reset answers a new request with the same tag.
     - high
     - The L1 drops every return owed at a core reset, and the engine discards and counts a return with no pending request.
     - ``stray``, L1 model in the reset runs
   * - R8
     - 80 threads with two slots do not fit one staging macro or the tag at 10 lanes.
     - medium
     - Two slots a thread at 6 and 8 lanes and one at 10, tag of slot, warp and thread.
     - short runs at 6 and 10 lanes outside sign-off
   * - R9
     - A registered ready that is still high on the edge that first samples reset completes a transfer that is then lost.
     - low
     - The specification drops a transfer that completes on a reset's first edge, and the integration notes say so for each link.
     - reset runs with a transfer on that edge
   * - R10
     - With ``scan_en`` fixed in the layout flow, hold repair never sees the shift paths.
     - medium
     - One layout SDC with both functional clocks and ``scan_en`` free. Only the sign-off mode SDCs set it.
     - shift-mode hold at sign-off
   * - R11
     - The unit table added up to 40,000 cells, so the lane rule would have picked 10 lanes.
     - high
     - The table counts load buffers, queues, the clock tree and hold buffers, and ``LANES`` is set from the placed count.
     - first synthesis and placement counts in the run records
   * - R12
     - The insertion budget had 5 ps of margin and left out the east-edge sinks, and the root gate stood where a macro was.
     - medium
     - The corner is kept clear, the trunk uses SLVT repeaters, and the budget is made for the latest sink with 25 ps of margin.
     - clock insertion and skew script on every tree
   * - R13
     - An LVT register's fast clock-to-output misses the macros' 50 ps hold on hundreds of nets.
     - medium
     - The macro clock pins are tapped 30 to 40 ps early, and the control tree is built to the core tree's latency.
     - fast-corner hold at sign-off, hold buffer count in the run records
   * - R14
     - The macros have typical views only, and 5% derate on them fails the sign-off constraint check.
     - low
     - The SDC sets a 10% cell derate on the macros.
     - sign-off ``sdc`` check
   * - S1
     - A fetch without ``WAIT`` followed by an early verdict frees the warp while its return is owed, and the late return lands in the next hit's thread.
     - high
     - A warp is not freed until every return owed to it is written or discarded, and a fetch whose slot is still busy is issued again.
     - ``hazards`` (late returns after early verdicts, on every warp)
   * - S2
     - No rule starts a partly filled warp, so the last hits of traversal can wait forever, and the clock gate and microcode lock ignore held hits.
     - high
     - A warp starts when full or 96 cycles after its first hit, and held hits count as busy for the root gate and the microcode lock.
     - ``partial``
   * - S3
     - A disabled engine's defers take every freed verdict queue entry, so a resident warp's verdict never finds room.
     - high
     - A defer of a disabled engine enters the verdict queue only while the queue is empty.
     - ``hazards`` (disabled engine with a waiting warp and the verdict link held)
   * - S4
     - Staging feeds one lane pair a cycle, so the drain needs 12 free cycles a warp at 8 lanes and the write budget fails.
     - high
     - A drain buffer in each lane pair, filled from staging ahead of time, so all pairs drain in the same free cycle.
     - ``full_load`` throughput figure
   * - S5
     - A program can overwrite the register that holds the ray ID, so a later defer goes to the wrong ray.
     - high
     - ``r0`` is read only, and an instruction that names it as a destination is unsupported and ends in defer.
     - ``programs`` (``r0`` as destination, step limit)

Later findings
--------------

These came from the runs and the testbench after the layout was first signed off. They changed the flow, the testbench and the sign-off configuration, not the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A scan hop from ``QN`` to the next ``SI`` has no logic, and at the fast corner its hold slack is about the repair's margin whatever the skew, so the repair buffered 3,204 of the 8,825 hops.
     - medium
     - Chains stitched again by clock leaf after the tree, and the kit's delay cells freed for hold repair.
     - ``make hold-classes`` and sign-off ``slack`` on ``l10_scan_by_leaf``
   * - L2
     - The macro clock lead of 35 ps was set at the slow corner and left 15 to 20 ps at the fast corner against a 50 ps hold requirement, so each macro input took two or three hold buffers.
     - medium
     - A lead of up to 80 ps at the slow corner where the inputs' setup slack allows it.
     - ``make hold-classes`` on ``l10_scan_by_leaf``
   * - L3
     - The repair after placement fixed hold under ideal clocks and left about 1,000 buffers that the built tree did not need.
     - low
     - Setup alone is repaired after placement, and hold once the tree exists.
     - ``runs/hold_repair.rst``
   * - L4
     - Seven core chains of 1,237 or 1,238 flops and one control chain of 162 made the longest chain 12% above the balanced length, and test time follows the longest chain.
     - medium
     - Eight chains of equal count over both clocks, which ``scan_clk`` drives alike in shift mode.
     - floorplan check, and its case of unequal chains
   * - L5
     - Sign-off read full-load power over the whole ``full_load`` run, reset, program load and drain included, and judged the drop at 29.9 mW where the sustained stream draws about 35 mW.
     - medium
     - Power and drop are read over the window that the run prints.
     - sign-off ``power`` and ``ir``
   * - L6
     - The quarter-load run offered a hit every 12 cycles, a fifth of the full rate at 10 lanes, so its power ratio was understated.
     - medium
     - The run measures the full rate first and offers a quarter of it, and fails if the rate in its window is more than 2% off.
     - ``quarter_load``
   * - L7
     - The microcode bank-select mutant stuck at 1 was taken for a power-only change, but it overwrites bank 1 at a core reset that follows a microcode write.
     - low
     - ``reset_core`` keeps a program in both banks and reads bank 1 back after the resets.
     - ``reset_core``, sign-off ``mutants``

Release 1.2
-----------

The plan's sections on the power grid, the texel port's placement and the spare cells of release 1.2 were reviewed against the requirements, the interface specification and the integration notes before release 1.2 was signed off. The reading worked cases through the three sections, recomputed their figures against the flow scripts and the first routed layout, and stopped at five findings. Each was fixed in the plan, the integration notes or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Every spare flop was a ``DFFHQNx1``, which has no scan input, so a metal fix that used one would add a register outside every chain and break full scan.
     - medium
     - The spare flop is an ``SDFHx1`` with its scan input and enable tied low, which a fix can put on a chain by breaking one hop in metal. The chain checks leave unused spare flops out by name.
     - floorplan check (set kinds), ``make check-scan-shift`` and the chain count of ``scripts/check_scan_chains.py`` on the routed netlist
   * - N2
     - The plan said a fix joins a spare flop's clock to the nearest leaf net. No spare flop has a control register as its nearest register, so a fix in the control unit would run at the core clock, and a leaf inside a lane pair stops with the pair's gate.
     - medium
     - A fix joins a leaf net of the same clock behind the same gate as the registers that it works with, and the clock-tree, hold and crossing checks run again.
     - the plan (Spare cells), sign-off's ``crossings`` and ``make check-clock-tree`` after any such fix
   * - N3
     - Release 1.2's supply pins are 2.0 um straps every 6 um, but the integration notes still gave 1.6 um straps every 12 um. Straps of 1.805 um and wider also need two cuts for a via from above (``MINIMUMCUT 2`` in the technology LEF), which a single-cut via of the chip would break.
     - medium
     - The integration notes give release 1.2's straps and the two-cut rule. The views check prints the supply shapes against release 1.0's abstract.
     - sign-off's ``grid``, ``routing`` and ``drc`` on release 1.2, ``views_lef_reference`` of the views check
   * - N4
     - The texel queue's link registers for bits 55 to 32 stand in the west column with the queue's slices, so these bits cross the die on the output path to the east pins, which the plan did not budget.
     - low
     - The plan gives the crossing and its port slack. Moving the link registers east would put the crossing on the drain path into them, which has less slack.
     - sign-off's ``slack`` on the ``tex_req_data`` outputs, the views check
   * - N5
     - The legalizer moved 87 spare cells after detailed placement, by up to 3 um, and the floorplan check matched spare cells by name prefix and by the place of their tie cell, so a moved or resized spare passed.
     - low
     - Spare cells are fixed once detailed placement is done. ``make check-spares`` holds every spare cell of the routed layout to its size and place after detailed placement, and rejects a copy with one spare gate resized.
     - ``make check-spares``

Release 1.3
-----------

The interface specification's texel deferral and the plan's section on release 1.3, with the spare-cell plan, were reviewed against the requirements before the ECO was run. The reading worked cases through the two documents alone and stopped at five findings. Each was fixed in the specification, the plan or the checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The clock-tree and chain checks left out every cell named ``spare_*``. Once ``spare_4_0_flop0`` holds ``TEX_DEFER``, joins a control leaf and becomes the 1,105th flop of a chain, those checks would skip exactly the register that the ECO adds, and ``make check-spares`` would fail on the two sets that the ECO uses.
     - high
     - The checks leave out a spare flop because its clock is on a tie cell, not because of its name, so the wired flop is a sink and a chain member like any other. The ECO stage writes the list of spare cells that it wires, and the spare check of release 1.3 reports them by name and place, holds every other spare to its ties, size and place, and measures the reach to the complete sets that are left. Sign-off's equivalence check pairs the flop with the RTL register by itself, and the project's proof gives it the patched synthesis's register name in its copy of the netlist (``flow/metal/proof_names.txt``), without which it was inconclusive.
     - ``make metal-check-spares`` and its two bad cases, ``make checks`` on the ECO layout (clock tree, chains, shift), sign-off's ``equiv`` and the project's proof
   * - T2
     - A ``TEX`` decoded with ``TEX_DEFER`` set while its slot still waits for a return could be read either as deferred at once or as squashed and issued again, and a later clear of the bit would then turn it into a fetch. The verdict codes differ between the two readings.
     - high
     - The specification states that a ``TEX`` is deferred whatever the state of its slot and of the request queue, and waits only for verdict-queue room. The decode of release 1.2 already gives an unsupported instruction that order, and the mapping feeds the new case into the unsupported check itself.
     - bench test ``texdefer`` (a fetch issued again for lack of a slot, of request-queue room and of verdict-queue room while the bit changes), the proofs of the routed netlist against the patched RTL
   * - T3
     - The plan estimated the slack into the defer decision from a path between core registers. The new path is launched on the control tree and captured on the core tree, and the ``AO22`` also lengthens two paths of release 1.2. No hold figure was given.
     - medium
     - The plan gives the measured leaf arrivals, and the run record the setup and hold slack of every changed path before and after the ECO, from sign-off's parasitics.
     - ``runs/l10_metal.rst``, sign-off's ``slack`` on the ECO layout
   * - T4
     - The sentence "No decode can see either value" read as a contradiction of the rule before it, and a wrong defer near the write could not be told at the ports from a right one, since only a fetch had a stated latency.
     - medium
     - The specification says that every decode sees exactly one of the two values, that the core's timing up to the write's edge does not depend on the write, and that a deferred instruction decoded in cycle D presents its first verdict in cycle D + 4 with the verdict queue empty.
     - bench test ``texdefer`` (a ``TEX`` decoded at the edge that raises ``BVALID`` and one in the cycle before, for a set, a clear and a control reset, with the first request or defer verdict taken at edge D + 5)
   * - T5
     - The purpose given for the bit, to keep every fetch off the texture L1 link, does not hold: requests of fetches decoded before the write still leave, and software could not tell when the link was quiet.
     - medium
     - The specification says that the bit stops new fetches, that queued requests still leave and their returns are still owed, and that software which must take the L1 away also clears ``ENABLE`` and waits for ``BUSY`` to clear.
     - bench test ``texdefer`` (the bit set while ``tex_req_ready`` holds queued requests, which still leave, and no request after ``BUSY`` reads 0)

Release 1.4
-----------

The plan's section on the 8-lane derivative was read before its first layout by a reviewer with no part in writing it, against the requirements, the derivative's sign-off configuration and locked limits, and the flow scripts that it names. The reading recomputed the outline, columns, macro positions, pin spans, bumps, strap positions, spare grid and chain lengths from the scripts and the macro views, ran no tool, and stopped at six findings and one note. Each was fixed in the plan, the flow settings or the checks, and each names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The section said that the east column is fed from 45 um away, which is only the x distance to the bump column at x = 120 um. The staging macros lie 54 to 76 um from the nearest VDD bump and the north-east corner 89 um, against 43 um for release 1.2's worst VDD point; six bumps carry about 12% more current each than release 1.2's eight, and the last VDD straps of M8 and M9 do not fit the core. A resistive-sheet model puts the worst lateral drop at about 1.6 times release 1.2's, 1.7 to 1.9% against the goal of 2.16%.
     - medium
     - The plan gives the distances, the current a bump and the straps that do not fit, and keeps the bump origin of the plan, which chip integration holds. The drop is read by sign-off on the routed layout and mapped by region on the derivative's die.
     - sign-off's ``ir`` check and the ``ir_drop_pct`` goal, the drop map of the routed layout
   * - D2
     - The flow settings planned 24 spare sets, but the grid of 9 by 4 points with four dropped gives 32, and the floorplan check compares the count exactly, so continuous integration would fail at its first run.
     - medium
     - ``SPARE_SETS`` is 32, set before the first layout, and the plan gives the dropped and moved points.
     - the floorplan check in continuous integration (``make ci-l8``) and on the routed layout (``make l8-check-spares``)
   * - D3
     - The clock-tree goals of 335 and 70 ps were wired in as the check's limits. The shorter trunk saves about 6 ps, which gives about 338 ps, so the check would fail with the specification's 350 ps met; release 1.2's skew by the check was 75 ps, not 74.
     - medium
     - The check holds the specification's limits of 350 and 80 ps and reports the part's goals beside them, met or missed. The plan gives the expected insertion and the check's skew of release 1.2.
     - the project's clock-tree check on the routed layout (``make checks`` with the derivative's settings), its ``goal clock_tree`` line
   * - D4
     - The section gave average pin pitches, but the pin placer packs the texel pins at two M4 tracks, so the cluster may press against the top of its window, 2.4 um under the lower staging macro.
     - low
     - The plan describes the packing and the window, and names the area of the global route to read and the minimum pin distance held ready as the fix.
     - the congestion of the global route at placement and before detailed routing, the floorplan check's pin sides
   * - D5
     - ``scripts/drop_map.py`` takes release 1.0's die by default, so on the derivative its north row and east column would lie off the die.
     - low
     - The derivative's drop map is made with its own die size.
     - the drop map in the derivative's run record
   * - D6
     - The farthest free point lies 19.1 um from a spare set, above the east microcode bank, only 0.9 um inside the 20 um reach.
     - low
     - Kept: the spare script is release 1.2's and is left as it is, so that release 1.2 still builds the same layout, and the margin is stated in the plan.
     - the floorplan check on the placed layout and ``make l8-check-spares`` on the routed layout
   * - D7
     - Note: the halos of a microcode bank and the nearest context stack overlap in the 2 um corner between them, and pair 1's region is split by the west bank.
     - low
     - The plan cites the 8-lane layout of the lane-count trial, which had the same 3 um channel and routed with no overflow, and names the global-route cells to read.
     - the global route's overflow and congestion at that corner

Release 1.5
-----------

The plan's section on the 950 MHz grade was read before the grade's first layout by a reviewer with no part in writing it, against the requirements, the grade's locked limits, constraints and flow settings, and release 1.4's layout and sign-off figures. The reading timed release 1.4's routed layout at 1.052 ns with propagated clocks and its parasitics, read the synthesis log and the grid trial, and stopped at twelve findings. Each was fixed in the plan, the flow, the sources or the checks, and each names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The grade's synthesis read only its clocks. Its constraint file stands in ``constraints/l8_950``, and synthesis may read only that folder, so the port, reset and derate files were warnings and 455 port bits were built for area. The area and utilization in the section came from that netlist.
     - high
     - Synthesis may read the shared constraint folder too, and the flow stops after synthesis when a constraint line was not taken. The timed netlist gives 8,203.2 um\ :sup:`2` and 53.42%, and release 1.4's netlist is unchanged byte for byte.
     - the flow's test of the synthesis log, ``check-outline`` in ``make ci-l8-950``
   * - E2
     - On the fixed core the window of 53.0 +/- 0.5% is 8,675 to 8,840 um\ :sup:`2` of scan netlist, and the grade's netlist stands near its top with no fallback planned.
     - medium
     - The plan gives the window in um\ :sup:`2` and synthesis at 1.176 ns with the grade's ports as the fallback. The fallback was taken once the return patch brought the netlist to 53.74%, and gives 53.25%.
     - ``check-outline`` in continuous integration and in the grade's sign-off target
   * - E3
     - The port budgets left out the gap between the reference register, which counts the budget, and the capturing register, about 55 to 60 ps on release 1.4's tree, so they were 50 to 60 ps too generous (``tex_req_ready`` into the queue's count read -40.8 ps routed against -12 ps with ideal clocks).
     - high
     - The table gives each budget with that gap, and its right column is read on release 1.4's routed layout with propagated clocks and parasitics.
     - ``make path-classes`` on release 1.4's routed layout and on the grade's, sign-off's slack check
   * - E4
     - The table lacked failing classes: the reset inputs (``ctl_rst_n`` into bank 0's ``ce_in`` -61.0 ps), the clock gate enables (``core_rst_n`` into pair 1's context gate -35.9 ps), the texel port's inner paths, and the paths between the two clocks.
     - high
     - Rows for the resets, the gate enables and the crossings, each with its budget and worst path.
     - ``make path-classes``, whose classes include them, on both layouts
   * - E5
     - ``tex_rsp_valid`` into the root gate's enable had 77 ps for a 116 um crossing, an input buffer and an OR, and read -28.4 ps, so the +30 ps goal was out of reach by repair. The section said that no path needs a change of RTL.
     - high
     - ``eco/texel_return_rtl.patch`` puts the return register and the return data's gate on the free clock and takes ``tex_rsp_valid`` out of the root and texel-port gate enables. The bench passes with the same 2.898 cycles a hit, and no sequential proof between the two sources was made.
     - the locked bench and sign-off's gate-level, equivalence and mutant checks on the grade's sources, sign-off's setup check
   * - E6
     - The microcode banks lead the registers by 21 to 26 ps, not the 35 to 80 ps that the section assumed, since the lead is bounded by the banks' input slack, and the warp select into the address reads +23.2 ps routed, not +67 ps.
     - medium
     - The plan gives the measured leads and budgets the address from them.
     - the tree step's ``macro clocks`` lines, the ``ucode_address`` class, sign-off's hold check at FF
   * - E7
     - Hold cells stand on 43 of release 1.4's failing endpoints at 1.052 ns (82 ps of them on ``ctl_rst_n`` into bank 0's ``ce_in``, whose hold slack at FF is 133 ps).
     - medium
     - The grade's repairs after the tree and the global route keep a setup margin of 30 ps, which the hold repair may not break.
     - sign-off's setup check and the goal of +30 ps, ``make hold-classes`` with the grade's constraints
   * - E8
     - The cost of the second set of M7 straps was not measured: about 13% of the M7 tracks, where 15.8% of release 1.4's M7 wiring ran, while at sign-off's fixed macro power release 1.4's grid would read about 2.09%, under the goal.
     - medium
     - The plan states the 2.09% and the track cost, and keeps the straps for the case of macro power that scales with the clock. The first global route is read for M7 use and overflow.
     - the global route of the first layout, sign-off's routing and ``ir`` checks
   * - E9
     - The grid trial had no control run, was read at release 1.4's power, and the section put a quarter of the corner's lateral current on M7 where the drop map gives 16%.
     - low
     - The control trial with release 1.4's grid gives sign-off's 1.99% and 1.72% again, the figures are given with the power they were read at, and the share is corrected.
     - ``make l8-950-grid-trial`` with both grids, the drop map of the routed layout
   * - E10
     - Sign-off's port skew is limited to 5% of the period, 52.6 ps at 1.052 ns against 58.8 ps, which release 1.4's first layout missed by 0.02 ps.
     - low
     - The plan names the limit beside the clock-tree goals, and the return registers join the root leaves that the tree step delays.
     - sign-off's clocks check
   * - E11
     - Small errors: the texel input budget, a crossing labelled as AXI, the macros' specified power (16.0 mW against sign-off's 16.22), one SLVT cell among the address path's LVT levels, and the register setup times (17 to 31 ps).
     - low
     - Corrected in the table.
     - ``make path-classes``
   * - E12
     - The multiply row covered only the stages from the operands to the result, not the context read into the operands and the context write.
     - low
     - The row gives every stage from the context read to the write-back.
     - the ``multiply``, ``result``, ``macro_read`` and ``macro_input`` classes
