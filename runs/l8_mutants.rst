Mutants of the 8-lane bench (``l8_mutants``)
============================================

Release 1.4 signed off its 8-lane bench with 27 of 30 mutants caught over all modules and 14 of 20 in control logic, at the control bar exactly, and nine survivors (the record of release 1.4, section The lane count). The bench came from the 10-lane block, where a warp has one texel slot. It never checked the slot bit of the request tag at 8 lanes, and it drained slot-1 groups only in traffic, with no case that held the drain on one of them. Three survivors of the default draw changed the slot logic or the time a warp is freed, and a ``--seed 2`` draw on the same bench left two more in the slot logic. Each survivor was applied by hand to a copy of the RTL in ``build/l8tb``, its effect was found, and a test was written that fails on it and passes on the RTL. The survivors that no port shows were traced over every bench run and through a directed run that reaches the state they change.

The tests are a patch of the derivative's bench, ``eco/l8_tb.patch``, which ``make l8-src`` applies after ``eco/lanes8_rtl.patch``. The RTL in ``build/l8/source`` stayed byte for byte the same (sha256 of its 14 sources before and after). The new test ``slots`` runs after ``hazards`` in one run (``+test=hazards,slots`` in ``eco/l8_design.json``), because sign-off's design check takes at most 12 bench runs and failed on a 13th (``fail bench/runs: 13 runs (at most 12)``). It adds 8,706 core cycles, so the twelve runs take 91,978.

Both draws were then run on the new bench (``build/signoff/l8tb_mut_default`` and ``build/signoff/l8tb_mut_seed2``), and the ``--seed 2`` draw also on the old bench (``build/signoff/l8tb_base_seed2``). The lines below are those of the default draw and then of the ``--seed 2`` draw on the new bench::

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 354 s
   all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control   80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 323 s
   all       96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - All modules
     - Control logic
   * - release 1.4 bench (``build/signoff/l8``)
     - default
     - 27 of 30 (90%)
     - 14 of 20 (70%)
   * - release 1.4 bench (``l8tb_base_seed2``)
     - ``--seed 2``
     - 27 of 30 (90%)
     - 20 of 20 (100%), 1 set aside
   * - slot and free tests (``l8tb_mut_default``)
     - default
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
   * - the same bench (``l8tb_mut_seed2``)
     - ``--seed 2``
     - 29 of 30 (96.7%)
     - 20 of 20 (100%), 1 set aside

Line and branch coverage stayed at 616 of 616 lines and 262 of 262 branches in all three runs.

Survivors killed by the new test
--------------------------------

The failure lines are those of sign-off's mutant runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Test that kills it, and its failure on the mutant
   * - default 17: ``slot[5]`` stuck at 1 in ``~slot[warp]``
     - Warp 5 takes slot 0 for every fetch, so its second fetch carries tag bit 7 at 0 and waits for the returns of the first.
     - ``slots``, fetches in turn: ``request 5900000000aa09d2 of fetch 1 of warp 5 has slot 0 in tag 50``
   * - default 106: ``decoded`` of warp 0 stuck at 1 in ``decoded & is_texel``
     - The slot of warp 0 also turns when its branch resolves while the decode register holds a ``TEX`` of any warp, so its next fetch takes the wrong slot.
     - ``slots``, fetches in turn: ``request 58000000012fccb2 of fetch 2 of warp 0 has slot 1 in tag 80``
   * - default 94: bit 1 of the constant in ``hold_next = '0`` at the verdict decode of warp 4
     - Warp 4 is freed two cycles later than the others after its verdict, so a waiting hit enters two cycles later.
     - ``slots``, free time in every warp: ``warp 4 takes its next hit 0 cycles after its first verdict, warp 0 after -2``
   * - ``--seed 2`` 3: ``slot[1]`` stuck at 1 in ``~slot[warp]``
     - As default 17, in warp 1.
     - ``slots``, fetches in turn: ``request 5900000000513d6a of fetch 1 of warp 1 has slot 0 in tag 10``
   * - ``--seed 2`` 34: ``~(|pending[group])`` stuck at 1 in ``complete`` of group 9 (slot 1 of warp 1)
     - A partly returned slot-1 group of warp 1 counts as complete, so the drain takes it ahead of a complete group and waits there for its last return.
     - ``slots``, slot-1 drain order: ``the complete slot-1 group of warp 7 waits behind a partly returned one``

The interface specification does not give the cycle at which a warp is freed, so the free-time case pins no figure. It holds every warp on a held return, keeps a warp of hits waiting at the link and releases one warp at a time. The cycles from that warp's first verdict to the next accepted hit must be the same for all eight warps (-2 on the RTL, since the hit is taken before the verdict leaves). A change that frees every warp at another time passes.

Tests of the two slots a thread
-------------------------------

With ``LANES`` = 8 the sequencer has two texel slots a thread where the 10-lane block has one. Each warp keeps a slot bit, cleared when the warp starts and turned by each ``TEX`` that is executed. The bit goes out as tag bit 7 and picks the slot whose owed returns the fetch waits for. The texel port keeps 16 groups of pending and staged returns, one for each slot and warp, and stages each return at an address that holds the slot. The test ``slots`` pins this logic in the phases below, and skips the cases of two slots at 10 lanes. Each phase was seen to fail on a fault made by hand in that logic, or on the sign-off mutant named, and to pass on the RTL. The failures are those of ``+test=hazards,slots`` on the faulty copies.

.. list-table::
   :header-rows: 1

   * - Phase
     - What it pins
     - Fault and failure line
   * - fetches take the slots in turn in all eight warps
     - 192 hits in three rounds of eight warps run a loop of five fetches, and every request of fetch k carries slot k mod 2. Each warp therefore starts at slot 0 and turns once for each fetch it executes.
     - ``d_slot`` tied to 0: ``request 5900000000513d6a of fetch 1 of warp 1 has slot 0 in tag 10``. Slot cleared only by the core reset, not at the start: ``request 5800000000513d6a of fetch 0 of warp 1 has slot 1 in tag 90``. Slot turned by a squashed decode: ``request 58000000002fccb2 of fetch 0 of warp 0 has slot 1 in tag 80``
   * - the same with ``tex_req_ready`` at random
     - The same check while fetches are squashed for lack of queue room, which must not turn the slot.
     - as above
   * - third fetch waits for the slot of the first
     - With every return held, each warp sends its first two fetches, one in each slot, and not its third. The returns of the second fetch do not release the third, and those of the first release it within 200 cycles.
     - slot of the other parity checked: ``with every return held, warp 0 sent 8, 0 and 0 requests of its three fetches, expected 8, 8 and 0``. Slot never waited for: ``texel request with tag 10 while its return is owed``
   * - both slots of a warp staged at once
     - A lone return holds the drain on one warp while the next warp returns both fetches, and its verdict depends on both texels.
     - staging address without the slot bit: ``ray df2472 accepted at cycle 8889 got ignore, the model expects accept``
   * - slot 1: drain held on warp 0, then on warp 7
     - The complete-first drain order of the stray test, on slot-1 groups, with the partly returned groups at every offset from the drained one.
     - ``--seed 2`` 34, and the same change in every group: ``the complete slot-1 group of warp 7 waits behind a partly returned one``
   * - a warp is freed as quickly in every warp
     - The same free time in all eight warps, as above.
     - default 94

The old bench caught four of the six faults, the tied slot, the other parity and the missing wait in the texel-deferral test's case that holds both slots, and the slot cleared only by the reset in the stray test. It passed with the slot turned by a squashed decode and with the staging address that lacks the slot bit.

Survivors that no port sees
---------------------------

Five survivors of the default draw change no output in any bench run. Each was applied by hand, and every output of the engine was compared in every core cycle of the twelve bench runs (91,978 cycles) with the RTL's. The traces were the same. Probes bound to the RTL counted the states that each mutant changes, over the twelve runs and over a directed run outside the bench. The directed run applies 362 core resets of minimum length (4 edges) under the bench's own checks: 162 at every fill position of a warp, with hits 1, 4 and 7 cycles apart and every delay up to the spacing plus one, 160 in full load 23 to 83 cycles apart, and 40 more 150 to 399 cycles apart, so that warps end between them (2,011 verdicts). Its trace was the same for all five mutants as for the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Why no port sees it
   * - default 27: ``context_read_a`` of pair 3 stuck at 1 in its context clock gate
     - The two context macros of pair 3 are clocked in every cycle.
     - The gated clock reaches only those two macros. In every cycle that the mutant adds, their read enables (``context_read_a``, ``context_read_b``) and write enable (``w_valid``) are low, and a macro changes neither its contents nor its read data on an edge without an enable. The selects are unchanged, so only the macros' clock power differs. The probe counted 33,641 such edges in the twelve runs.
   * - default 93: ``waiting`` stuck at 1 at offset 4 of the drain's complete-group pick
     - none
     - ``waiting`` differs from ``returning`` only for ``drain_group`` while a drain is active, and a complete group is always returning. ``drain_group`` and ``last_group`` are written together with ``next_group`` at every attach, and ``drain_active`` is clear after a reset, so an active drain always holds the last group picked, at offset 0 and never at offset 4. The probe found the drained group equal to the last one picked at every edge, 945 attaches in the cycle that a drain finished (the only cycles in which the pick is taken during a drain) and no edge with a complete group at offset 4 that was not waiting.
   * - default 97: ``~forced`` stuck at 1 in ``decoded & ~forced`` of ``remaining``
     - A forced defer counts against the step limit.
     - A forced decode that goes ahead is a verdict and ends the warp, and no other instruction of the warp is in fetch or decode at that time. The count is loaded from ``STEP_LIMIT`` at the next start, and nothing reads it in between. The probe counted 234 forced decodes in the twelve runs, none followed by a decode of the same warp before it started again.
   * - default 101: ``r_writes`` in the sequencer loses its reset
     - ``r_writes`` keeps a decode's write flag at the first reset edge.
     - At the second reset edge it takes the decode of an empty stage (``d_valid`` was cleared at the first), and ``e1_writes`` is held clear by its own reset meanwhile. Every core reset lasts at least 4 edges. The probe counted 5 first reset edges with a writing decode in the twelve runs and 87 in the directed run.
   * - default 104: the clock gate of lane pair 1 is not held open in reset
     - The pair keeps its state at the first reset edge when no other enable term is up.
     - Every state register of the pair but the load buffer has an enable term of its own that opens the gate, and the reset then clears it. The load buffer can hold a record with the gate shut only while the fill points into the pair (threads 2 and 3). From the first reset edge the intake's fill points at thread 0 and ``in_valid`` is low, so the buffer is no longer open for loading, its load-ready term opens the gate and the second reset edge clears it. The probe counted 17 first reset edges at which pair 1 held a record with its gate shut, all in the directed run.

The same directed run with resets of one edge also gave the RTL's trace for default 101 and 104. It shows no case in which the reset length matters, and the arguments above need two edges.

Long counters
-------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Why the bench does not catch it
   * - default 10: ``verdict_count[27]`` stuck at 0
     - ``VERDICT_COUNT`` is wrong from the 2\ :sup:`27`\ th verdict.
     - The verdict link carries at most one verdict a cycle, so it takes at least 134,217,728 core cycles, about 1,460 times the twelve runs together. The twelve runs send 8,974 verdicts.
   * - ``--seed 2`` 9: bit 18 of ``defer_count + 1`` stuck at 0
     - ``DEFER_COUNT`` is wrong from the 2\ :sup:`18`\ th defer.
     - A directed run outside the bench, with an unsupported instruction at the entry and 262,208 hits, fails on it in 295,142 core cycles and passes on the RTL: ``after 2^18 defers DEFER_COUNT: read of 0018 gave 00000040, expected 00040040 under mask ffffffff``. Sign-off's gate-level runs simulate about 5 us a second (``axi,responses``, 30 us, in 5.6 to 6.7 s), so these 347 us would take about 70 s against the 40 s that a run is given.

What was not done
-----------------

Default 10 and ``--seed 2`` 9 are not killed by the bench. Both are visible in their counter registers after 2\ :sup:`27` verdicts and 2\ :sup:`18` defers, which no bench run can reach within its time, and they are left to the bar's allowance for long counters, as at 10 lanes. Default 27, 93, 97, 101 and 104 rest on the arguments and traces above, not on proofs. The equivalence tool was run on the whole design, the RTL against the synthesized mutant, with two threads. It gave no answer for mutant 97 in the project's mode (755 s of search), with the resets named and held for 4 cycles (564 s), and with registers that no reset sets chosen after the reset as well (550 s), nor for mutant 93 with the resets named (600 s). Each time it found no relation between the registers. The new bench was not run on the netlists, and the gate-level time of the new phases is an estimate from the rates above (about 2 s).
