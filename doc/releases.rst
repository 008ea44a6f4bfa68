Releases
========

Viburnum-AHE has been released nine times. Releases 1.0 to 1.3 are the 10-lane block ``ahe`` on one die, release 1.4 is the 8-lane part ``ahe_l8`` on a die of its own, and release 1.5 is its 950 MHz grade ``ahe_l8_950`` on release 1.4's die and signal pins. Releases 1.6, 1.7 and 1.8 serve the AXI4-Lite write ahead of a read that waited with it on those three parts, as a change of metal alone on the layouts of releases 1.3, 1.4 and 1.5. They are the current parts, and the README gives their figures. Each release rests on a run of ``make signoff SIGNOFF_ARGS=--release`` that passed as a whole in a fresh clone with an empty home, and the clean builds of ``runs/README.rst`` list every such run and the continuous-integration runs beside them. Releases 1.2 to 1.5 were declared on the run that the table names.

.. csv-table::
   :header: "Release", "Part", "Run", "Record", "Sign-off configuration", "Make target", "First release run in a fresh clone of"

   "1.0", "``ahe``", "``l10_scan_by_leaf``", "``runs/hold_repair.rst``, ``runs/l10_release.rst``", "``signoff/ahe.toml``", "``make release-1.0``", "``afff289``"
   "1.1", "``ahe``", "``l10_decerr_eco``", "``runs/eco_decerr.rst``", "``signoff/ahe_eco.toml``", "``make release-1.1``", "``6bdd8ab``"
   "1.2", "``ahe``", "``l10_respin_eco_margin``", "``runs/l10_respin.rst``", "``signoff/ahe_respin.toml``", "``make release-1.2``", "``9bf7a4a``"
   "1.3", "``ahe``", "``l10_texdefer_metal``", "``runs/l10_metal.rst``", "``signoff/ahe_metal.toml``", "``make release-1.3``", "``3438c3f``"
   "1.4", "``ahe_l8``", "``l8_derivative_shift_inputs``", "``runs/l8_derivative.rst``", "``signoff/ahe_l8.toml``", "``make release-1.4``", "``3f13fe0``"
   "1.5", "``ahe_l8_950``", "``l8_950_synth_1176``", "``runs/l8_950.rst``", "``signoff/ahe_l8_950.toml``", "``make release-1.5``", "``7dc1640``"
   "1.6", "``ahe``", "``l10_write_first_metal``", "``runs/write_first.rst``", "``signoff/ahe_write_first.toml``", "``make release-1.6``", "``c74b9ca``"
   "1.7", "``ahe_l8``", "``l8_write_first_metal``", "``runs/write_first.rst``", "``signoff/ahe_l8_write_first.toml``", "``make release-1.7``", "``c74b9ca``"
   "1.8", "``ahe_l8_950``", "``l8_950_write_first_metal``", "``runs/write_first.rst``", "``signoff/ahe_l8_950_write_first.toml``", "``make release-1.8``", "``c74b9ca``"

The last whole release run, in a fresh clone of ``7dc1640``, rebuilt and signed off the six releases 1.0 to 1.5 in 199 minutes, with the routed DEFs of releases 1.0, 1.2, 1.3, 1.4 and 1.5 byte for byte those of their runs. The release run of all nine in a fresh clone of ``c74b9ca`` rebuilt every routed DEF byte for byte and passed the nine sign-off targets, each with its own checks, in three streams side by side in 287 minutes, and releases 1.6 to 1.8 are declared on it (``runs/README.rst``, Clean builds).

Release 1.0
-----------

.. image:: ../runs/ahe_layout.png
   :width: 400

Release 1.0 is the routed layout of run ``l10_scan_by_leaf``, built by ``make release-1.0`` into ``build/flow``, whose RTL has been frozen since commit ``6b5e85a``. It was declared in commit ``52337e0``. The first run of ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone that the runs record, of ``afff289``, passed in 66 minutes, beside a continuous-integration run. In a fresh clone of ``802cc63``, ``make signoff SIGNOFF_ARGS=--record`` passed release 1.0 in 63 minutes with nothing beside it and then stopped at the ECO's register comparison. The picture shows the standard cells coloured by unit, with the macros and the port sides, on the die of 178.035 by 112.082 um.

Release 1.0 left these open. The plan's budget of about 4,000 hold and repair buffers is missed. Each scan hop from one flop's output to the next flop's scan input sits within the repair's 15 ps margin at the fast corner even with no skew, and the wide buses need about 3,300 repair buffers for slew and setup. Three different attempts and their figures are in ``runs/hold_repair.rst``. The bench misses one mutant over all modules and five in control logic, each listed with its reason in ``runs/mutants.rst``. Four of the control survivors can be seen at no port, and the other two survivors are high bits of the verdict counter, which a run would reach only after 2\ :sup:`27` and 2\ :sup:`31` verdicts. Sign-off's RTL comparison leaves some compare points to random simulation, which the project's equivalence job covers by a full proof of the routed netlist against the RTL with ``scan_en`` held at 0. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no devices. Flat timing across a hierarchy does not apply, because the block is flat. Figures of power and IR drop rest on the macros' typical-only views and the specified macro power, so they are estimates.

Release 1.1
-----------

Release 1.1, run ``l10_decerr_eco``, built by ``make release-1.1`` into ``build/eco``, is a functional ECO on the routed database of release 1.0 that answers an access to an unmapped address with ``DECERR``. Its RTL and bench changes stay as patches in ``eco/``, which make applies to a copy. It was declared in commit ``6bdd8ab`` on its ``--record`` sign-off (``runs/eco_decerr.rst``), and ``make signoff SIGNOFF_ARGS=--release`` then passed for releases 1.0 and 1.1 in a fresh clone of ``6bdd8ab`` in 78 minutes, and again in a fresh clone of ``a64168c`` in 57 minutes after the bench's unmapped writes were strengthened.

Release 1.1 leaves open what release 1.0 left open and adds one weakness. 20 of the ECO's 49 cells rebuild the texel unit's busy signal, which the routed layout already has, because the resynthesized tree has another shape and depends on too many registers for the cone's truth-table proof (``runs/eco_decerr.rst``). The proof of the ECO's routed netlist against the patched RTL needs the patched synthesis's stages as hints. With the stages of release 1.0 it was inconclusive after 9 minutes.

Release 1.2
-----------

.. image:: ../runs/ahe_respin_layout.png
   :width: 400

Release 1.2, run ``l10_respin_eco_margin``, built by ``make release-1.2`` into ``build/respin``, is release 1.1's function laid out anew on the die, signal pins and pin order of release 1.0, with 2.0 um supply straps every 6 um on M8 and M9, which halve the static drop, and 32 sets of spare cells for metal-only fixes, two of which release 1.3 uses. Its sign-off configuration holds the die and pins to release 1.0's routed DEF. ``make signoff SIGNOFF_ARGS=--release`` passed for releases 1.0 to 1.2 in a fresh clone of ``9bf7a4a`` in 89 minutes. The picture shows its units and spare cells (black), and release 1.3 keeps its cells and their places.

Release 1.2 adds these weaknesses. Its clock tree keeps 6 ps under the insertion limit and 5 ps under the skew limit, and only after the flow's own trunk sizing and SLVT tree, since the tree builder alone gave 399 ps on the new placement. Its repair-buffer count moves by about 80 between runs of the same design, so it stays under release 1.0's by less than that (``runs/l10_respin.rst``). The grid trial on release 1.0's layout read a higher drop than sign-off reads on release 1.2's own layout, and the cause was not traced.

Release 1.3
-----------

.. image:: ../runs/ahe_metal_layout.png
   :width: 400

Release 1.3 is the 10-lane block ``ahe`` with texel deferral, run ``l10_texdefer_metal``, built by ``make release-1.3`` into ``build/metal``. It adds ``TEX_DEFER``, ``CTRL`` bit 1, with which software stops new texel fetches (interface specification, Texel deferral), as a change of metal alone on release 1.2's routed layout. 14 spare cells of two sets carry the new logic, no cell is added, removed, moved or resized, and 32 nets are routed again on M2 to M7. Its sign-off configuration holds the base layers, ports, pins, pin order and outline to release 1.2's routed DEF. Sign-off's clock skew is 63.8 ps. ``make signoff SIGNOFF_ARGS=--release`` passed for releases 1.0 to 1.3 in a fresh clone of ``3438c3f`` in 104 minutes. The picture shows the spare cells in use (red), the other spare cells (black) and the wires that the ECO changed.

Release 1.3 adds these weaknesses. Its first mapping loaded ``TEX_DEFER`` into ``axi_rdata[1]`` on the completion of a microcode read in a state that no run reaches, and only sign-off's register comparison found it, which the bench cannot do for such a state. The project's proof of its routed netlist needs the spare flop renamed to the patched synthesis's register name in the proof's copy, and the patched synthesis's stages as hints (``runs/l10_metal.rst``). The router moved a short wire of one neighbouring net, which no setting held, so one of the 32 rerouted nets lies outside the cone. With two sets in use, 339 flops lie farther than 20 um from a complete spare set, the farthest 33.1 um. No hold or slew fix was needed, so a fix with the spare buffers is still not shown. In the bench's ``texdefer`` test, a hit whose run overlaps a change of the bit in traffic may end in more than one outcome, which the bench checks for consistency with its own requests and the bit's history but not across the threads of one warp. The exact cycle in which a new value applies is checked for one lone warp after a core reset, in one order of the write channels, and sign-off runs the bench at seed 1 alone. The hand-off views' port budgets count from a reference register that lies within fractions of a picosecond of others in clock arrival (0.03 ps on release 1.3 at SS), so a timer other than sign-off's may pick another and read the budgets a few picoseconds apart. The views' SDC files are therefore resolved in the open timer that sign-off uses, and integration should time them in the same (``runs/views.rst``).

Release 1.4
-----------

Release 1.4 is the 8-lane part ``ahe_l8``, run ``l8_derivative_shift_inputs``, built by ``make release-1.4`` into ``build/l8``. It has release 1.3's function with ``LANES`` = 8 and 12 macros, laid out from synthesis on a die of 164.954 by 103.906 um (17,140 um\ :sup:`2`, goal 17,600), with release 1.2's grid, spare rules and tree step. Sign-off's port skew of the core clock is 20.9 ps. There are 100.1 hold buffers and 62.5 repair buffers per thousand cells with taps, against release 1.2's 97.1 and 67.5. ``make signoff SIGNOFF_ARGS=--release`` passed for releases 1.0 to 1.4 in a fresh clone of ``3f13fe0`` in 143 minutes. Release 1.4 was signed off again with ``--record`` on the 8-lane bench of ``eco/l8_tb.patch``, on the same routed DEF (``runs/l8_derivative.rst``, and the mutant draws in ``runs/l8_mutants.rst``). The README shows its picture.

Release 1.4 adds these weaknesses. The 8-lane bench instantiates the top without ``AHE_LANES``. Its copy of the RTL sets the top's ``LANES`` default to 8 (``eco/lanes8_rtl.patch``), because sign-off elaborates the top with its defaults and its gate-level runs cannot take a parameter override on a netlist. Its first sign-off caught 90% of the mutants and passed those of control logic at their bar exactly, 70% (14 of 20). The bench patch ``eco/l8_tb.patch`` then killed three of the nine survivors and two of a ``--seed 2`` draw, and five more are traced with no port seeing them, without a proof, since the equivalence tool gave no answer. Two long-counter mutants, ``VERDICT_COUNT`` bit 27 and ``DEFER_COUNT`` bit 18, stay open misses, because no bench run can reach them in its time (``runs/l8_mutants.rst``). Hold at FF keeps +10.9 ps in functional mode and +11.2 ps in shift mode against the goal of 10 (estimates at the macro pins), and the shift-mode figure needs the ECO's hook that times the AXI inputs from the core tree's reference register. Six bumps feed the die, none in the east column (specification, Release 1.4: the 8-lane derivative), so the drop of 1.99% is 0.8 point above release 1.2's and 0.17 point under its goal. The tree step delays two root leaves by a cell each to keep the hit and reset registers within the skew goal. Each output whose driver stands far from its pin gets a buffer at the pin, because the layout tool's timing model interpolates a long output wire optimistically. The views check allows 1 ps of optimism, and the largest on the 8-lane part is 0.1 ps. The farthest free point of the core lies 18.5 um from a spare set (specification, Release 1.4: the 8-lane derivative).

Release 1.5
-----------

.. image:: ../runs/ahe_l8_950_layout.png
   :width: 400

Release 1.5 is the 950 MHz grade of the 8-lane part, ``ahe_l8_950``, run ``l8_950_synth_1176``, built by ``make release-1.5`` into ``build/l8_950``. It has release 1.4's function with the texel return register on the free clock (``eco/texel_return_rtl.patch``), with ``core_clk`` at 1.052 ns and ``ctl_clk`` at 2.104 ns, laid out anew on release 1.4's die, core, signal pins and pin order, which sign-off's frozen check holds to release 1.4's routed DEF. A second set of M7 straps stands halfway between release 1.4's, every 5.4 um (integration notes, The 950 MHz grade). Sign-off's port skew of the core clock is 43.6 ps against a limit of 52.6 ps at 1.052 ns. There are 96.0 hold buffers and 75.3 repair buffers per thousand cells with taps. ``make signoff SIGNOFF_ARGS=--release`` passed for releases 1.0 to 1.5 in a fresh clone of ``7dc1640`` in 199 minutes, with the routed DEF byte for byte that of the run (sha256 ``fdaf84ec...``). The picture shows its units on release 1.4's die.

Release 1.5 adds these weaknesses. Its sources change the RTL of release 1.4 in one place (``eco/texel_return_rtl.patch``), and that the ports and registers behave as before is shown by the bench, the gate-level runs and the mutant draws in simulation, not by a sequential proof. Its synthesis runs at release 1.4's 1.176 ns, since at 1.052 ns the netlist filled 53.74% of the fixed core against the floorplan's 53.5%, so the repairs of the layout carry the faster clock, and the SLVT share rises from 3.2% to 10.5%, which adds 0.035 mW of leakage at TT. The skew of 67.5 ps keeps 2.5 ps under its goal of 70, between a root-leaf register and the latest multiply register, and sign-off's port skew of 43.6 ps stands under a limit that falls to 52.6 ps at 1.052 ns. Hold at FF keeps +12.6 ps in both modes against the goal of 10 (estimates at the macro pins). The grid adds M7 straps every 5.4 um for a drop that was planned for macro power that scales with the clock, which sign-off's fixed macro figure does not do.

Releases 1.6 to 1.8
-------------------

.. image:: ../runs/ahe_l8_write_first_layout.png
   :width: 400

Releases 1.6, 1.7 and 1.8 are the current releases of ``ahe``, ``ahe_l8`` and ``ahe_l8_950``, runs ``l10_write_first_metal``, ``l8_write_first_metal`` and ``l8_950_write_first_metal``, built by ``make release-1.6``, ``release-1.7`` and ``release-1.8`` into ``build/write_first``. Releases 1.3, 1.4 and 1.5 served a read ahead of a write that waited with it when the port came back from a write, and returned the register's old value (``runs/write_first.rst``). The new releases serve the write first, as the interface specification requires (AXI4-Lite registers), and change only metal on the routed layouts of releases 1.3, 1.4 and 1.5: four spare cells of one set carry the new term on each part, no cell is added, removed, moved or resized, the clock tree and the scan chains are kept, and 11, 11 and 10 nets are routed again on M2 to M7. Each sign-off configuration holds the base layers, the clock tree, the ports, pins, pin order and outline to the routed DEF of the release before. The picture shows release 1.7's spare cells in use (red), the other spare cells (black) and the changed wires. ``runs/ahe_write_first_layout.png`` and ``runs/ahe_l8_950_write_first_layout.png`` show the other two.

These releases add these weaknesses. On the 10-lane part the two sets nearest the control unit carry release 1.3's logic, so a third set 22.5 um from the read's term is used, and 796 flops now lie farther than 20 um from a complete set, the farthest 42.1 um. On the 8-lane parts 54 and 61 flops lie farther than 20 um, the farthest 25.5 and 26.5 um. The interface specification's service cycle was written after the fault was found, and the bench's ``write_first`` test checks it exactly except for the length of a microcode transfer, which it leaves open. The bench's seed changes data and not the order of the channels, so seeds 1 to 4 run the same cycle patterns.

Figures of releases 1.0 to 1.2
------------------------------

The README gives the figures of releases 1.6, 1.7 and 1.8, and the run records and ``runs/signoff.csv`` those of releases 1.3, 1.4 and 1.5. Those of the earlier releases are below, from sign-off unless the figure names the project's own check or an estimate. Release 1.1's own checks ran on its ECO layout, which keeps release 1.0's placement and clock tree.

.. csv-table::
   :header: "Target", "Limit", "1.0, ``l10_scan_by_leaf``", "1.1, ``l10_decerr_eco``", "1.2, ``l10_respin_eco_margin``"

   "Setup at SS, 0.63 V, 100 C, 5% OCV (estimate at the macro pins)", "0 ps (1.1 and 1.2: +30 ps)", "+44.3 ps", "+44.2 ps", "+58.4 ps"
   "Hold at SS and FF, both modes (estimate at the macro pins)", "0 ps (1.1 and 1.2: +10 ps at FF)", "+31.3 and +13.7 ps", "+31.1 and +13.7 ps", "+26.2 and +11.9 ps"
   "Setup in shift mode (estimate at the macro pins)", "0 ps", "+6,368 ps", "+6,367 ps", "+6,357 ps"
   "Clock insertion from the pin (own check)", "350 ps", "334 ps", "334 ps", "344 ps"
   "Skew between registers (own check)", "80 ps", "60 ps (sign-off 56 ps)", "60 ps", "75 ps (sign-off 63.9 ps)"
   "Clock-pin slew at TT", "60 ps", "not recorded", "not recorded", "20.7 ps"
   "SLVT share (own check)", "35%", "1.7%", "1.7%", "4.5%"
   "Outline (own check)", "1.6:1 at 53%", "1.588:1 die at 53.1%", "1.588:1 die at 53.1%", "release 1.0's die"
   "Die area (goal)", "20,000 um2", "19,954.5 um2", "19,954.5 um2", "19,954.5 um2"
   "Static IR drop at full load, VDD and VSS (estimate)", "2.4% (1.2: 2.16%, goal)", "2.34%, 2.31%", "2.34%, 2.31%", "1.21%, 1.20%"
   "Power at full load, TT (estimate)", "none", "34.3 mW", "34.3 mW", "34.6 mW"
   "Flops behind clock gates (own check)", "92%", "not recorded", "100.0%", "99.6%, unused spare flops counted as ungated"
   "Idle and quarter-load cell power (own check)", "15% and 40%", "0.8% and 28.9%", "0.8% and 28.9%", "1.1% and 29.6%"
   "Throughput at 8 lanes", "3.0 cycles a hit", "2.346 x 10 / 8 = 2.933", "2.933", "2.933"
   "Scan chains (own check)", "eight, within 1% of their mean", "1,103 or 1,104 flops", "1,103 or 1,104 flops", "1,103 or 1,104 flops"
   "Cells with taps by the router's count, and sign-off's logic cells", "about 50,000, at most 100,000", "49,705 and 35,111", "49,752 and 35,157", "49,062 and 35,157"
   "Hold and repair buffers (plan's budget, ``make hold-classes``)", "about 4,000 (1.2: no more than 1.0, goal)", "5,735 and 3,357", "not recorded", "4,710 and 3,314"
   "Mutants caught, all and in control logic", "85% of 30, 70% of 20", "96.7% and 75%", "96.7% and 75%", "96.7% and 75%"
   "Cells moved, added and removed, nets rerouted (goal)", "0, 59, 2 and 150", "n/a", "0, 49, 2 and 138", "n/a"
   "Mutants of the ECO's new response logic (own check)", "every one killed", "n/a", "18 of 18 at bench seeds 1 to 4", "n/a"
   "Die, signal pins and pin order of 1.0", "unchanged", "n/a", "unchanged", "unchanged, the LEF's size and 457 signal pins equal 1.0's"
   "Spare sets within 20 um of every flop, at most 1% of cell area (own check, goal)", "32 sets", "n/a", "n/a", "32 sets, the farthest flop at 18.3 um, 0.56%"
