DECERR for unmapped addresses as a functional ECO (``l10_decerr_eco``, release 1.1)
===================================================================================

Release 1.0 answered every AXI4-Lite access to an unmapped address with ``SLVERR``, the same response as a write to a read-only register or a microcode access while ``ENABLE`` or ``BUSY`` is set. AXI defines ``DECERR`` for an address that decodes to no slave register, and a driver's error log can then tell a hole in the address map from a refused access. Release 1.1 answers unmapped addresses with ``DECERR`` and keeps ``SLVERR`` for the two refusals. A read still returns zero and a write still changes nothing.

The change was made as an ECO on the routed database of ``l10_scan_by_leaf``, with the RTL and bench of release 1.0 left as they are. ``eco/decerr_rtl.patch`` changes the write and read response chains of ``ahe_ctl.sv``, and ``eco/decerr_tb.patch`` adds the bench test ``responses`` (run as ``+test=axi,responses``, since the configuration takes at most 12 bench runs). It tries every row of the response table in the interface specification on B and R, with AW before W, W before AW and both together, every address one bit away from a register, the refusals while enabled and while busy, and a read and a write in the first control cycle after each of the control reset, the core reset and both. Since commit ``a64168c`` every unmapped address and every address one bit away from a register is written with all ones, all zeros and random words, one pattern in each write order, and the control registers are read back after each pattern; the holding register and the microcode are read back after each pattern while microcode may be written. Of two writes of all ones and all zeros, each checked before the other, one changes some bit of any register that the address reaches, whatever it holds. Before that commit most unmapped writes carried ``FFFF_FFFF``. ``make eco-src`` applies both patches to a copy of ``rtl/`` and ``tb/`` under ``build/eco/src``.

The ECO stage
-------------

``make eco-gds`` runs these steps from the committed files, each under a content stamp:

#. The patched copy is synthesized with the script and constraints of release 1.0.
#. The synthesized netlists of release 1.0 and of the patched copy are compared register by register. Of 19,979 compare points, exactly two registers' data inputs differ, ``u_ctl.axi_bresp[0]`` and ``u_ctl.axi_rresp[0]``, the low bits of the two responses.
#. ``flow/eco_cone.py`` walks the fan-in of those two data inputs in the new netlist back to registers, macros and ports, and stops at every net that the routed netlist already has. A net counts as present when its structure back to registers and ports is the same, buffers aside (60 nets), or when both depend on the same 20 or fewer registers and ports and agree on the full truth table (18 nets). The cone holds 49 cells, and it leaves 2 gates of release 1.0 driving nothing.
#. ``flow/logic_eco.tcl`` reads the routed database, creates the 49 cells and their nets, moves the two data pins onto the new cones and removes the 2 dead gates. Every cell of release 1.0 is then locked and marked don't-touch, and so is every net that the edits did not change. The new cells start at the mean of the pins that they connect to and are legalized into free sites, and the repairs for slew, setup (30 ps margin) and hold (15 ps margin) act on the new cells and the changed nets alone. The global route runs as an incremental session, the wires of the 131 changed nets are removed, and the detailed router wires them again while every other wire stays. Antennas are checked, the rows are filled again, and the database, DEF and netlist are written.
#. The make flow's merge writes the GDS from the DEF.

The goals were set in ``signoff/ahe_eco.toml`` from the cone before this run: no cell moved, at most 59 cells added (the 49 of the cone and a fifth more for repairs), at most 2 removed, and at most 150 nets rerouted (49 new nets, 79 nets of release 1.0 that gain loads, and the replaced data nets). The removed gates stand under ``[frozen] except`` with their reason.

Two wrong first cones
---------------------

The first cone matched nets by structure alone, and copied 91 cells. 49 of them rebuilt the texel unit's busy signal, which the new synthesis had shaped differently. Matching by the values of 256 random patterns then cut the cone to 6 cells, but sign-off's equivalence check failed on both registers and the bench failed on the ECO netlist::

   FAIL  equiv        5 of 6 items passed, 460 s
           fail registers: 2 of 8834 registers' next states differ from the synthesised netlist: u_ctl.axi_bresp[0], u_ctl.axi_rresp[0]

A wide address decode is 0 in nearly every random pattern, so two different decodes had the same values. Each match by values now needs the full truth table. That version still failed on ``u_ctl.axi_rresp[0]``. The matches were made against the synthesized netlist of release 1.0 and then looked up by name in the routed one, and the layout flow's repairs had replaced an inverter pair there: the routed net ``u_ctl._0301_`` keeps its name and its driver, an inverter, but that inverter now reads the register output that the pair inverted twice, so the net carries the opposite value. The cone is now matched against the routed netlist itself, and sign-off's equivalence check passed on the result.

Results
-------

.. list-table:: Frozen figures (sign-off)
   :header-rows: 1

   * - Figure
     - Goal
     - ``l10_decerr_eco``
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 59
     - 49
   * - cells removed
     - at most 2
     - 2 (``u_ctl._1049_``, an AND3, and ``u_ctl._1052_``, an AND2)
   * - cells resized
     - none set
     - 0
   * - nets rerouted
     - at most 150
     - 138

The 49 cells are 28 in the control unit's response logic, 20 that rebuild the texel unit's busy signal and one gate at the top level of that signal. The busy signal of release 1.0 is still in place, but its tree depends on more than 160 registers, which is beyond the truth-table proof, and its shape differs from the new synthesis, so it was copied.

.. list-table:: Timing before and after (sign-off, both modes)
   :header-rows: 1

   * - Figure
     - Goal
     - ``l10_scan_by_leaf`` (1.0)
     - ``l10_decerr_eco`` (1.1)
   * - setup at SS, func
     - at least +30 ps
     - +44.3 ps
     - +44.2 ps
   * - setup at FF, func
     - none
     - +237.4 ps
     - +237.5 ps
   * - setup at TT, func
     - none
     - +177.8 ps
     - +177.1 ps
   * - hold at SS, func and shift
     - none
     - +31.3 ps
     - +31.1 ps
   * - hold at FF, func and shift
     - at least +10 ps
     - +13.7 ps
     - +13.7 ps
   * - setup at SS, shift
     - none
     - +6,367.9 ps
     - +6,367.2 ps

The whole ``signoff run signoff/ahe_eco.toml --release`` ran on this layout within ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit ``a64168c``, with an empty home and nothing else running, after the same run had rebuilt release 1.0 and passed its whole sign-off. It took 12 minutes with eight jobs (excerpt; the notes of the other checks are left out):

::

   signoff 1.6d: ahe_eco (block, asap7); logs in build/signoff/eco
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       11 of 11 items passed, 114 s
           note: placement: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  bench        16 of 16 items passed, 417 s
   PASS  gatesim      24 of 24 items passed, 529 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  ir           2 of 2 items passed, 586 s
   PASS  mutants      2 of 2 items passed, 627 s
   PASS  rtl          7 of 7 items passed, 670 s
           note: not a full proof: 390 of 28505 compare points rest on 20000 random cycles ...
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ahe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The bench ran the strengthened ``responses`` test. The same sign-off had passed with the same figures in a fresh clone of commit ``6bdd8ab``, before the bench change (16 minutes). Its figures equal those of the earlier ``--record`` run in a clone of commit ``347b9e3`` (24 minutes, beside a continuous-integration run), which wrote the ``ahe_eco`` rows of ``runs/signoff.csv``; the ``record`` check compared them. The bench ran on the patched RTL and on the ECO netlist, and the mutants on the patched RTL. The lock comparison had nothing to read in the clone and was not applicable there. It passed in the working checkout (``signoff lock``, and ``signoff run signoff/ahe_eco.toml --only lock,design,bench``). The figures of release 1.0 in the tables are those of the same clone's sign-off of ``l10_scan_by_leaf``, which equal ``runs/signoff.csv``.

.. list-table:: Other figures (sign-off)
   :header-rows: 1

   * - Figure
     - ``l10_scan_by_leaf`` (1.0)
     - ``l10_decerr_eco`` (1.1)
   * - synthesized cells
     - 35,178
     - 35,229 (the patched synthesis)
   * - logic cells on the layout
     - 35,111
     - 35,157
   * - standard-cell area
     - 6,824.1 um\ :sup:`2`
     - 6,828.4 um\ :sup:`2`
   * - wire length
     - 417,267 um
     - 418,090 um
   * - power at full load, TT (estimate)
     - 34.322 mW
     - 34.323 mW
   * - static drop, VDD and VSS (estimate)
     - 2.34% and 2.31%
     - 2.34% and 2.31%
   * - mutants caught, all and control
     - 96.7% and 75%
     - 96.7% and 75%

Own checks on the ECO layout
----------------------------

``make eco-signoff`` runs the own scripts on release 1.1 after its sign-off: the proof of the routed netlist against the patched RTL, ``make checks`` and its self-test on the ECO layout, the mutants of the new logic and their bad case, the views read back and their bad views, and the power runs. All passed in the run above, in a fresh clone of commit ``a64168c``, and the target exited 0. The lines below come from it:

::

   CHECK outline PASS ratio 1.588, utilization 53.1% (limit 1.6 within 1%, 53% within 1 point)
   CHECK vt_share PASS 1.7% SLVT of 45576 cells (limit 35%)
   CHECK gated_flops PASS 100.0% of 8825 flops gated (limit >= 92%)
   CHECK clock_tree PASS insertion 334 ps, skew 60 ps, extracted (limit 350 ps, 80 ps)
   CHECK reset_x PASS 0 unknown control outputs in 129 cycles (limit 0)
   CHECK scan_shift PASS 8 chains of 1103 to 1104 flops, 64 bits each (limit every chain shifts)
   CHECK idle_selects PASS 0 selects in the idle window, 2 context and 1 microcode macros for one hit
   CHECK power_ratios PASS full 15.382 mW, quarter 4.449 mW, idle 0.129 mW, quarter 28.9%, idle 0.8% (limit idle 15%, quarter 40% of full load)
   checks-selftest: every check failed on its bad input
   CHECK eco_mutants PASS 18 of 18 killed at seeds 1, 2, 3, 4 (limit every mutant killed)
   selftest eco_mutants: the check failed on its equivalent mutant
   selftest eco_mutants: the check failed on a bench held at one seed

The reset and select checks ran on the patched RTL and bench. The outline is judged on the floorplan of release 1.0, which the ECO keeps.

The proof of the ECO's routed netlist against the patched RTL, with ``scan_en`` held at 0 and the macros compared at their pins, takes the synthesis stages of the patched copy as its hints (commit ``be1dad8``). It passed in 30 seconds in the clone of commit ``6bdd8ab``, and again in the run above::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...

With the stages of release 1.0 as its hints, in an earlier run, it had ended inconclusive after 9 minutes, with no relation found between the registers.

``make eco-views`` wrote the views of release 1.1 into ``build/eco/views/``, each corner's timing view in a session of its own and from constraints without a port driver, and ``make views-check`` read them back against the sign-off report of the same layout::

   CHECK views_files PASS 9 of 9 views (limit every view)
   CHECK views_gds PASS 1 top cells (ahe), 178.035 x 112.082 um (limit one top cell ahe on the die of ahe.def)
   CHECK views_lef PASS 178.035 x 112.082 um, 457 signal pins on M4 M5 on their sides, VDD 14 and VSS 14 straps on M9, M1 to M9 blocked
   CHECK views_timing PASS 8 slacks within the tolerance (limit 2.0 ps of sign-off's)
   CHECK views_liberty PASS 48 port slacks agree
   views check rejected every bad view, as it must

The power report by cell class on the ECO layout gave 15.382 mW in the standard cells at full load (release 1.0: 15.381 mW), of which 2.755 mW in the clock network, and 0.129 mW idle.

Unchecked and open
------------------

The sign-off's own mutant draw put no mutant into the new lines of ``ahe_ctl.sv``. ``make eco-mutants`` therefore runs 18 hand-written mutants of those lines (``tests/cases/eco_mutants/``) through the patched bench at bench seeds 1 to 4. A mutant counts as killed only when the bench fails at every seed, and all 18 are killed at each. The check reads the seed back from the bench's first line and fails when it differs. ``make eco-mutants-bad`` shows that the check reports an equivalent rewrite as a survivor and fails, and that it fails on a bench held at one seed by a leading ``+seed=9``. Every one of the 18 fails the bench in the same test and cycle at each seed, so the four seeds show that no kill rests on a seed's draw, and add no other test. The mutants change only the response lines, so no mutant tries the data of the unmapped writes; the patterns of commit ``a64168c`` are argued above and were not seen to catch a fault that ``FFFF_FFFF`` missed. The 20 copied cells of the busy signal duplicate logic that release 1.0 already has.
