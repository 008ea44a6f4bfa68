Mutants and coverage at 10 lanes
================================

The sign-off run's mutant check draws 30 mutants over all modules and 20 more in control logic. The first 10-lane run caught enough over all modules but only 12 of the 20 control mutants (60%, the bar is 70%).

Two causes were found. First, the per-warp state in the sequencer and the per-group state in the texel port were unpacked register arrays, which were read as memories. The proofs that replace a mutant with no effect on any output cannot model memories, so no survivor was tried. Packing the arrays let the proofs run, and three control mutants were then shown to have no effect. Second, the bench printed the full-load throughput without judging it, and tried the late-return case on one warp only. Mutants that forced a seven-cycle hold on every instruction, or held one warp waiting for texels, changed only the timing. The full-load run now fails above 3.0 cycles a hit scaled to 8 lanes, and the late-return case runs once on each of the eight warps.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - first 10-lane RTL
     - 26 of 29 (89.7%)
     - 12 of 20 (60%)
   * - packed arrays
     - 27 of 29
     - 12 of 20, 3 proved equivalent and redrawn
   * - throughput and late-return checks
     - 29 of 30 (96.7%)
     - 14 of 20 (70%)

Line and branch coverage passed at the first run and still passes.

Survivors
---------

These survivors of the last run are known weaknesses of the bench. None of them changes a verdict, a request or a register value that the bench can see, and the reason is given for each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Why the bench misses it
   * - ``verdict_count`` bit 27 stuck at 0, bit 31 of its increment stuck at 0
     - the counter is wrong after 2\ :sup:`27` verdicts
     - no run is that long
   * - drain group selection ignores whether a group is still waiting
     - the drain may pick groups in another order
     - the order of drain writes is free, and the bench sees only the results
   * - a forced defer counts against the step limit
     - the step count of a warp that is ending anyway
     - the warp ends on that instruction, so the count is never read again
   * - ``r_writes`` in the sequencer loses its reset
     - a write-back in flight at a core reset can still reach the context store in the cycle after
     - the write goes to a warp that the next load overwrites, or to ``r5`` to ``r7``, which programs write before they read
   * - the microcode bank term of a fetch stuck at 1
     - both microcode macros are selected in every cycle
     - only power changes, and the bench cannot look inside the engine. The project's select check catches it (see below).
   * - a lane pair's clock gate is not held open in reset
     - the pair's pipeline registers keep their state through a core reset
     - every such register is written before it is read after the reset

The project's select check (``make check-idle-selects``) runs the bench's idle test with a monitor on every macro's select. It fails this mutant, with 8,000 microcode selects in the idle window. It also counts the microcode macros that one hit selects, which must be exactly one, so that a milder change in which a fetch reads both banks, but only while a warp issues, fails as well (2 microcode macros for one hit). Both changes were applied by hand to a copy of the RTL and failed the check. The count is seen to fail on its own bad input, a microcode write to the other bank inside the hit's window (``CHECK_IDLE_POKE=BANK_POKE``), in ``make checks-selftest``.

Second draw
-----------

A run of the mutant check with ``--seed 2`` on the RTL of ``l10_regions_released`` drew other mutants from the same RTL. It caught 27 of 30 over all modules (90%, with 5 more proved equivalent and redrawn) and 19 of 20 in control logic (95%, with 2 proved equivalent and 1 set aside by rule as a change to a RAM's idle pins or scan mode only). Its survivors are of the kinds above.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Why the bench misses it
   * - ``defer_count`` bit 18 of its increment stuck at 0
     - the counter is wrong after 2\ :sup:`18` defers
     - no run defers that often
   * - a forced defer counts against the step limit
     - as in the first draw
     - as in the first draw
   * - a staged bit of thread 8 of warp 5 left out of the group's returning flag
     - the drain would not attach to a group whose only staged return is that thread's
     - threads fill from 0, so thread 8 is never the only active thread of a fetch
   * - the drain's pick ignores whether a group is complete
     - a partly returned group may be attached ahead of a complete one
     - only the drain's timing changes, and the full-load run stays under its throughput limit

