Mutants and coverage at 10 lanes
================================

The sign-off run's mutant check draws 30 mutants over all modules and 20 more in control logic. The first 10-lane run caught enough over all modules but only 12 of the 20 control mutants (60%, the bar is 70%).

Two causes were found. First, the per-warp state in the sequencer and the per-group state in the texel port were unpacked register arrays, which were read as memories. The proofs that replace a mutant with no effect on any output cannot model memories, so no survivor was tried. Packing the arrays let the proofs run, and three control mutants were then shown to have no effect. Second, the bench printed the full-load throughput without judging it, and tried the late-return case on one warp only. Mutants that forced a seven-cycle hold on every instruction, or held one warp waiting for texels, changed only the timing. The full-load run now fails above 3.0 cycles a hit scaled to 8 lanes, and the late-return case runs once on each of the eight warps.

The survivors of the default draw and of a ``--seed 2`` draw were then taken one at a time. Each was applied by hand to a copy of the RTL, and each new test below was seen to fail on its mutant and to pass on the RTL. Reruns of both draws on the bench before these tests (``build/signoff/mut_base_default`` and ``build/signoff/mut_base_seed2``) gave the figures and survivors recorded before. Both draws were then rerun unchanged on the new bench (``build/signoff/mut_default`` and ``build/signoff/mut_seed2``)::

   PASS  mutants      2 of 2 items passed, 218 s
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   75 % (at least 70), 15 of 20 caught (3 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 198 s
   all       96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - All modules
     - Control logic
   * - first 10-lane RTL
     - default
     - 26 of 29 (89.7%)
     - 12 of 20 (60%)
   * - packed arrays
     - default
     - 27 of 29
     - 12 of 20, 3 proved equivalent and redrawn
   * - throughput and late-return checks
     - default
     - 29 of 30 (96.7%)
     - 14 of 20 (70%)
   * - second draw on the RTL of ``l10_regions_released``
     - ``--seed 2``
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - drain order, step limit in every warp, both microcode banks through core resets (``mut_default``)
     - default
     - 29 of 30 (96.7%)
     - 15 of 20 (75%)
   * - the same bench (``mut_seed2``)
     - ``--seed 2``
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)

Line and branch coverage passed at the first run and still passes on the new bench (``build/signoff/mut_bench_check``, with the design and bench checks).

Survivors killed by new tests
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Test that kills it, and its failure on the mutant
   * - default 109: ``issue & (fetch_pc[8] == 1'(bank))`` stuck at 1 for bank 1
     - Bank 1 is selected whenever its clock runs. During a core reset after a microcode write, the write enable is still set, so bank 1 stores the held AXI data at the address of the last AXI write (instruction 256 after a write of ``CTRL``). The microcode must be kept through a core reset.
     - ``reset_core`` now keeps the alpha test in both banks, reads bank 1 back after the resets in traffic and runs its last traffic from 256: ``instruction 256 reads 00000001000030c3, expected 0001000000060db3``
   * - ``--seed 2`` 5: staged bit of thread 8 of warp 5 left out of the group's returning flag
     - A lone return of that thread does not attach the idle drain, so a warp that returns everything afterwards is drained first.
     - ``stray``, lone return of each thread of each warp while another warp returns all its texels: ``warp 4 was drained while the drain held warp 5 for thread 8 (verdict at 12223, rest released at 12264)``
   * - ``--seed 2`` 30: ``forced`` stuck at 1 in ``~forced``, warp 6
     - Warp 6 never counts its steps, so the step limit never ends it.
     - ``programs``, step limit 40 on a loop in all eight warps at once: ``10 hits still lack a verdict``
   * - ``--seed 2`` 112: ``complete`` stuck at 1 at offset 14 of the drain's pick
     - A partly returned group two warps below the last drained one is taken ahead of a complete group one warp below it. The drain then waits for that group's last return.
     - ``stray``, drain held on warp 7 while warps 0 to 5 return all but one texel and warp 6 returns all: ``complete warp 6 waits behind a partly returned one``

The drain cases hold every return in the bench's texture L1 and release them in a chosen order. The complete-first case runs twice, with the drain first held on warp 0 and on warp 7, so that the partly returned groups lie at every offset from the drained group below the complete one, in both directions. The lone-return case runs for every thread of every warp. Note that it pins a wait that the microarchitecture implies: a lone early return attaches the drain to its warp until that warp's last return, and a warp that returns everything in the meantime waits for it. A change to that policy will fail the case.

The step-limit case fetches once before its loop, so that the request tags show all eight warps in use, and fails if one is missing (seen on a copy of the bench that sent seven warps).

Survivors
---------

These mutants survive both reruns, and no bench can catch them, so the default draw's control figure stays at 75%. Each was applied by hand to a copy of the RTL, and the engine's outputs were traced in every cycle of all twelve bench runs, with the same trace as the RTL's. The reset mutants were also traced through a separate run (not part of the bench) of 228 core resets of minimum length, at every fill position of a warp and in mid-execution, again with the same trace. Probes inside that run confirmed that the states below occurred: a buffer of pair 1 holding a record with its gate shut at 6 first reset edges, and a register write at decode at 43.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Why no port sees it
   * - default 11 (all modules): ``verdict_count[27]`` stuck at 0
     - ``VERDICT_COUNT`` is wrong from the 2\ :sup:`27`\ th verdict
     - The counter has no preset and is cleared only by the core reset. At one verdict a cycle it takes 134 million cycles, about 2,500 times the twelve bench runs together (about 53,000 core cycles).
   * - default 112: bit 31 of ``verdict_count + 1`` stuck at 0
     - ``VERDICT_COUNT`` wraps at 2\ :sup:`31`
     - As above, after 2\ :sup:`31` verdicts.
   * - ``--seed 2`` 9 (all modules): bit 18 of ``defer_count + 1`` stuck at 0
     - ``DEFER_COUNT`` is wrong from the 2\ :sup:`18`\ th defer
     - 262,144 defers take at least as many cycles, about five times the whole bench, and every gate-level and mutant run would repeat them. It is left to the bar's allowance for long counters.
   * - default 93: ``waiting`` stuck at 1 at offset 4 of the drain's complete-group pick
     - none
     - Equivalent. ``waiting`` differs from the returning flag only for the group being drained, which is always the last group picked (offset 0), and a complete group is always returning. The sign-off proof needs that invariant and gave up in time.
   * - default 98: a forced defer counts against the step limit, warp 3
     - the step count of a warp that ends in the same decode
     - A forced defer is decoded only when it enters the verdict queue, and it ends the warp. The count is loaded from ``STEP_LIMIT`` at the next start, and nothing reads it in between.
   * - default 102: ``r_writes`` in the sequencer loses its reset
     - ``r_writes`` keeps a decode's write flag for one reset edge
     - At the second reset edge it takes the decode of an empty stage (``d_valid`` was cleared at the first), and ``e1_writes`` is held clear by its own reset meanwhile. Every core reset lasts at least 4 edges, so no write-back reaches the context store. The earlier record gave this one a wrong effect.
   * - default 110: the clock gate of lane pair 1 is not held open in reset
     - the pair keeps its state at the first reset edge if no other enable is up
     - The only state that the pair can then hold is a load buffer that waits for the second record of its pair. From the first reset edge the intake's fill points at thread 0, so the buffer of pair 1 is no longer open for loading, its load-ready term opens the gate, and the second reset edge clears it.

The first record took default 109 as a change of power only and the ``--seed 2`` survivor 30 as the same as default 98. Both were wrong: 109 corrupts the other microcode bank at a core reset, and 30 stops one warp's step count.

Select check
------------

The project's select check (``make check-idle-selects``) runs the bench's idle test with a monitor on every macro's select. It fails default 109, with 8,000 microcode selects in the idle window. It also counts the microcode macros that one hit selects, which must be exactly one, so that a milder change in which a fetch reads both banks, but only while a warp issues, fails as well (2 microcode macros for one hit). Both changes were applied by hand to a copy of the RTL and failed the check. The count is seen to fail on its own bad input, a microcode write to the other bank inside the hit's window (``CHECK_IDLE_POKE=BANK_POKE``), in ``make checks-selftest``.

Gate level and what was not checked
-----------------------------------

Sign-off's gate-level runs passed with the new bench on the synthesized and routed netlists in ``build/flow`` (``build/signoff/mut_gatesim``, 24 of 24 runs, 262 s). Default 93 is shown equivalent by the argument above and by its trace, not by a proof. The long counters were not run to their wrap.
