Release 1.4: the 8-lane derivative (``l8_derivative_first`` to ``l8_derivative_shift_inputs``)
==============================================================================================

Release 1.4 is a second part, ``ahe_l8``: release 1.3's function at eight lanes with the 12 macros of the first plan, laid out from synthesis on an outline of its own (the plan, Release 1.4: the 8-lane derivative). ``make release-1.4`` builds it in ``build/l8`` from a copy of ``rtl/`` and ``tb/`` with the patches of releases 1.1 and 1.3 and ``eco/lanes8_rtl.patch``, which sets the top's ``LANES`` default to 8. Its sign-off configuration is ``signoff/ahe_l8.toml`` with the locked ``signoff/ahe_l8.limits.toml``, and its design description ``eco/l8_design.json``. The flow is release 1.2's in every stage but the outline, which the floorplan sizes from the derivative's own scan netlist, the pins, which the flow places on their sides as in release 1.0, and the tree step (``flow/l8/cts_post.tcl``, below). Release 1.3's 10-lane layout is not touched.

The lane count
--------------

Sign-off elaborates the top with its parameter defaults, and its gate-level runs replace the RTL with the synthesized and routed netlists, which have no ``LANES`` parameter. The locked bench instantiates ``ahe #(.LANES(`AHE_LANES))`` when ``AHE_LANES`` is defined, and the simulator stops on that override when the instance is a netlist (a parameter not found on the module). The derivative's copy of the RTL therefore carries the lane count as the top's default, and its bench is the locked bench without ``AHE_LANES``, which reads the lane count from the ``LANES`` register. Synthesis, sign-off's RTL checks, its gate-level runs and the project's own simulations all see the same eight lanes.

Sign-off's bench on the 8-lane sources reads ``bench_lanes`` = 8 and 2.898 cycles a hit in the full-load run, measured at eight lanes, against the goal of 3.0. The 10-lane block's 2.346 at ten lanes is 2.933 scaled to eight; the derivative has two warp slots a pair where the 10-lane block has one, and the drain hand-over that brought the 10-lane figure down leaves the 8-lane one where the first RTL had it (2.898, the lane-count record). No RTL change was needed for throughput or timing.

Coverage and mutants, sign-off on the 8-lane bench (``build/signoff/l8``)::

   PASS  coverage     3 of 3 items passed
   lines 100 % (at least 90), 616 of 616 covered; branches 100 % (at least 90), 262 of 262 covered
   PASS  mutants      2 of 2 items passed
   all       90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control   70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

The control draw passes at its bar exactly. Its six survivors and the three over all modules are listed below as release 1.4 first signed them off. The derivative's bench patch ``eco/l8_tb.patch`` later killed three of them and explained five more, and release 1.4 was signed off again on that bench (``l8_mutants.rst``).

.. list-table:: Surviving mutants of the 8-lane draw (``build/signoff/l8/mutants/mutants.csv``)
   :header-rows: 1

   * - Draw
     - Mutant
     - Note
   * - all
     - ``u_verdict.verdict_count[27]`` stuck at 0
     - a high bit of the verdict counter, as in the 10-lane draw
   * - all
     - ``u_sequencer.slot[5]`` stuck at 1 in ``~slot[warp]``
     - the warp-slot logic, which only a block with two slots a pair (eight lanes) has
   * - all
     - ``g_pair[3].u_pair.context_read_a`` stuck at 1 in the context clock gate's enable
     - a clock-gate enable
   * - control
     - ``waiting[...]`` stuck at 1 in ``u_texel.next_group``
     - not traced further
   * - control
     - bit 1 of the constant in ``hold_next = '0`` of warp 4
     - not traced further
   * - control
     - ``~forced`` stuck at 1 in ``decoded & ~forced`` of ``u_sequencer.remaining``
     - not traced further
   * - control
     - ``g_pair[0].u_pair.rst_n`` stuck at 1 in the reset of ``u_sequencer.r_writes``
     - not traced further
   * - control
     - ``~rst_n`` stuck at 0 in ``g_pair[1].u_pair.pair_enable``
     - a clock-gate enable in reset
   * - control
     - ``u_sequencer.g_warp[0].decoded`` stuck at 1 in ``decoded & is_texel``
     - the warp-slot logic, as above

Floorplan and first layout (``l8_derivative_first``)
----------------------------------------------------

The first synthesis gave 29,730 cells (29,718 by sign-off's count), 4,501 um\ :sup:`2` of standard cells and 5,034 um\ :sup:`2` with every flop at its scan twin's area. With the 12 macros' 3,745 um\ :sup:`2` the floorplan made a core of 162.756 by 101.520 um and a die of 164.954 by 103.906 um, 17,140 um\ :sup:`2` against the specification's 17,600. The outline check reads 53.21% of the floorplan's scan netlist, within 0.5 point of 53%, and a die ratio of 1.588, within 1% of 1.6; the floorplan check reads the core's aspect as 1.600.

The columns, macros, pins, regions, spare sets and chains came out as the plan's section gives them: four pair columns of 30.9 um, 32 spare sets (four points dropped on pair 2's context stack and the east microcode bank, twelve moved by 0.7 to 3.1 um), the farthest flop 17.5 um from a set at placement, and eight chains of 912 or 913 flops. The texel pins came out packed toward the top of their window, as the review foresaw (y = 0.88 to 43.88 um for ``tex_req_*``). The global route had no overflow. Its eight hot edges, seven tracks on six, lay over the context stacks of pairs 0 and 1 on the horizontal layers, not at the texel pin mouth nor at the corner between a microcode bank and a context stack. Setup at global route was +59.5 ps with the flow's 15 ps of hold margin met. The layout ran from synthesis to the views in under four minutes at eight threads.

Sign-off (``build/signoff/l8``, then the first layout) passed every check but two, and the project's clock-tree check read the skew at its limit::

   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/SS/core_clk: 0.058819 ns (at most 0.0588), u_intake.run_mode$_SDFF_PP0_/CLK at 0.2233, mean 0.2821; 3 of 1400 port registers over
   FAIL  goals        7 of 8 items passed
         fail hold_slack_shift_FF_ns: 0.009954 (at least 0.01)

   goal clock_tree missed: insertion 317.5 ps against 335 ps, skew 79.8 ps against 70 ps
   CHECK clock_tree PASS insertion 318 ps, skew 80 ps, extracted (limit 350 ps, 80 ps)

The arrivals of the core clock's registers at SS on extracted wires showed the cause. All but four registers saw the clock between 280.9 and 317.5 ps. ``u_intake.run_mode``, ``core_in_reset`` and ``u_intake.hit_ready`` on ``clknet_leaf_2_core_clk`` saw it at 237.7 ps, and ``u_texel.tex_rsp_ready`` on ``clknet_leaf_1_core_clk`` at 244.7 ps. These registers see every cycle, so they hang on leaves of the core clock ahead of the root gate, next to the clock pins. On release 1.2 the trunk behind the root gate was long enough that the rest of the tree lay within 75 ps of them; on the derivative's shorter trunk it was not, and sign-off's port skew of the hit link failed by 0.02 ps on the same registers.

Root leaves delayed (``l8_derivative_root_leaves``)
---------------------------------------------------

The derivative's tree step (``flow/l8/cts_post.tcl``) runs release 1.2's and then delays, at its driver, each leaf of the core clock whose registers see the clock 10 ps or more before the first percentile of the others, one cell at a time until they are within 5 ps of it, and repairs timing again. On the placement's estimate both leaves took one ``HB2xp67`` cell. The routed layout then read::

   core_clk: flop arrivals 282.0 ps at u_texel.rsp_valid$_SDFF_PP0_/CLK to 318.6 ps at g_pair[0].u_pair.g_record[1].stored[0]$_DFF_P_/CLK, skew 36.5 ps
   goal clock_tree met: insertion 318.6 ps against 335 ps, skew 36.5 ps against 70 ps
   CHECK clock_tree PASS insertion 319 ps, skew 37 ps, extracted (limit 350 ps, 80 ps)

Sign-off's port skew of the core clock fell to 21.1 ps, every sign-off check passed, and the hold of shift mode at FF rose to +11.0 ps, from a path of ``axi_bready`` into ``u_ctl.axi_bvalid``. The views check then failed on this layout alone::

   CHECK views_liberty FAIL slow texel out setup 577.4 on the netlist, 578.5 on the Liberty view (limit the Liberty view's slack at the pins 1.0 ps better to 15.0 ps worse than the netlist's)

Output buffers at the pins (``l8_derivative_port_buffers``)
-----------------------------------------------------------

Port by port, only ``tex_req_data[40]`` was over, by 0.13 ps, and ``tex_req_data[36]`` came next at 0.83 ps. Its last driver, a repair inverter, stood about 100 um from the pin, so the port's net carried 23.1 fF of wire. The Liberty view's table of that output starts its load index at the pin's own wire, 23.1 fF, and takes only the points 46.08 and 92.16 fF above it, so the 10 fF pin load was interpolated over a wire whose delay is not linear in load, 1.1 ps better than the netlist. The tree step now also puts a buffer 2 um inside each output pin whose driver stands more than 15 um from it, held against removal by the repairs: 54 outputs took one. No interface of the Liberty view then reads more than 0.1 ps better than the netlist, and the views check passes. Setup at SS fell to +62.3 ps and the texel outputs' slack with no budget from 577.4 to 551.8 ps, but hold of shift mode at FF fell to +9.9 ps on the same ``axi_bready`` path, 0.09 ps under the goal.

Control tree trim (``l8_derivative_tree_gap``)
----------------------------------------------

In shift mode sign-off times every input from the register at the mean arrival of all registers of ``scan_clk``, which the core tree sets (``g_pair[1].u_pair.w_data[62]`` at 161.5 ps at FF), while the AXI inputs' capturing registers on the control tree see the clock at 190.9 ps; functional mode times them from the control tree's own reference register. The routed layout's ECO trims the control tree to within 10 ps of the core tree's mean on extracted wires, and it read the control tree 9.6 ps late afterwards. A limit of 3 ps in place of 10 gave the same layout: the trim adds its delay cells on the placement's estimate of their wires, which had already read within 3 ps. The change was taken back.

Control inputs held as shift mode times them (``l8_derivative_shift_inputs``)
-----------------------------------------------------------------------------

The routed layout's ECO now takes a part's own constraints for its repair alone (``ECO_REPAIR_TCL``, unset for the 10-lane releases, whose routed DEFs came out byte for byte the same). The derivative's (``flow/l8/eco_shift_inputs.tcl``) gives each minimum input delay on ``ctl_clk`` again on ``core_clk`` from the core tree's reference register, as shift mode times it, so that the hold repair with its 15 ps margin holds the 74 control inputs in both modes. Shift-mode hold at FF rose to +11.2 ps, now on ``hit_data[18]``, and every sign-off check and goal passed. The flow of the committed files then built ``build/l8`` from an empty folder with the same routed DEF as the run, byte for byte (sha256 ``38ccf0fd...``), and this is release 1.4.

.. list-table:: The layouts (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - Goal
     - ``first``
     - ``root_leaves``
     - ``port_buffers``
     - ``shift_inputs``
   * - setup at SS, ``func``
     - at least +30 ps
     - +57.4 ps
     - +64.2 ps
     - +62.3 ps
     - +62.3 ps
   * - hold at FF, ``func`` / ``shift``
     - at least +10 ps
     - +11.6 / +9.95 ps
     - +12.5 / +11.0 ps
     - +10.9 / +9.9 ps
     - +10.9 / +11.2 ps
   * - port skew of ``core_clk`` at SS
     - at most 58.8 ps (sign-off)
     - 58.82 ps
     - 21.1 ps
     - 20.9 ps
     - 20.9 ps
   * - insertion and skew (project's check)
     - at most 335 and 70 ps
     - 317.5 and 79.8 ps
     - 318.6 and 36.5 ps
     - not read
     - 319.1 and 38.1 ps
   * - Liberty view against the netlist at the pins, most optimistic
     - at most 1.0 ps
     - not read
     - 1.1 ps
     - 0.1 ps, SS alone read
     - 0.1 ps
   * - static drop, VDD / VSS
     - at most 2.16%
     - 1.99% / 1.72%
     - 1.99% / 1.71%
     - 1.99% / 1.72%
     - 1.99% / 1.72%
   * - power at full load, TT
     - 
     - 28.87 mW
     - 28.84 mW
     - 28.87 mW
     - 28.87 mW
   * - die area
     - at most 17,600 um\ :sup:`2`
     - 17,140 um\ :sup:`2`
     - 17,140 um\ :sup:`2`
     - 17,140 um\ :sup:`2`
     - 17,140 um\ :sup:`2`
   * - cells with taps (``scripts/cell_counts.py``)
     - 
     - 41,427
     - 41,441
     - not read
     - 41,484

Each layout was built with eight threads, from synthesis to the views in three to six minutes, and each sign-off run took about ten minutes at eight threads. The tree-gap run gave the port-buffer run's layout and is not a column of its own.

IR drop by region
-----------------

The worst drop lies where the plan's review put it, in the north-east corner farthest from a bump of each net: 13.95 mV (1.99%) on VDD at the even staging macro and 12.05 mV (1.72%) on VSS at the odd one, against release 1.2's 1.21% and 1.20% with eight bumps. ``python3 -B scripts/drop_map.py build/signoff/l8/ir --width 164.954 --height 103.906`` on ``l8_derivative_shift_inputs``::

   VDD: worst drop 13.95 mV (1.99%) at u_texel.u_stage_even.u_macro (159.7, 88.5)
                x 0    x 27    x 55    x 82   x 110   x 137
       y 78     6.0     9.4     8.6     8.4    11.7    14.0
       y 52     6.0     9.0     8.6     7.9    10.6    12.9
       y 26     4.4     6.5     7.8     7.2     8.5     9.2
        y 0     2.4     3.5     7.0     5.5     5.6     5.0
   VSS: worst drop 12.05 mV (1.72%) at u_texel.u_stage_odd.u_macro (159.7, 60.0)
                x 0    x 27    x 55    x 82   x 110   x 137
       y 78     3.2     7.9     9.5     6.5     6.4    11.9
       y 52     3.5     8.1     9.3     6.6     6.9    12.0
       y 26     4.2     6.1     7.8     6.6     8.5     9.3
        y 0     3.9     4.0     4.6     6.1     7.7     6.9

About half of the current into the VDD corner region arrives laterally on M9, the rest on M5, M7 and M8. The goal of 2.16% holds with 0.17 point to spare.

Cells and buffers beside release 1.2
------------------------------------

``python3 -B scripts/cell_counts.py`` counts the routed DEF's cells by kind, fill and decap left out. Against the plan's estimate of 50,000 cells the derivative holds 41,484 cells with taps and 29,963 cells of logic (registers, clock gates, macros and the gates of synthesis), where the plan's estimate had been made for eight lanes and the 10-lane block holds 49,076 and 35,285. The plan's size at eight lanes is corrected from this measurement (Floorplan), and no logic was added.

.. list-table:: Per thousand cells with taps (routed DEF; the own checks for SLVT share and gated flops)
   :header-rows: 1

   * - Figure
     - ``l10_respin_eco_margin`` (1.2)
     - ``l8_derivative_shift_inputs`` (1.4)
   * - cells with taps, without taps, logic
     - 49,076, 44,900, 35,285
     - 41,484, 38,031, 29,963
   * - taps
     - 4,176 (85.1)
     - 3,453 (83.2)
   * - hold buffers
     - 4,766 (97.1)
     - 4,151 (100.1)
   * - repair buffers (``rebuffer``, ``load_slew``, ``split``, ``wire``)
     - 3,314 (67.5)
     - 2,592 (62.5)
   * - clock tree buffers
     - 1,020 (20.8)
     - 788 (19.0)
   * - port buffers, the derivative's output buffers at the pins included
     - 131 (2.7)
     - 153 (3.7)
   * - spare cells
     - 384 (7.8)
     - 384 (9.3)
   * - SLVT share (``make check-vt-share``)
     - 4.5% of 44,886 cells
     - 3.2% of 38,019 cells
   * - flops behind a clock gate (``make check-gated-flops``)
     - 99.6% of 8,857
     - 99.5% of 7,335

The hold buffers per thousand cells are about the same as release 1.2's, since most of them sit on scan hops, whose number follows the flops; the plan's budget of about 4,000 hold and repair buffers for the 10-lane block stays missed, and the derivative's 6,743 are about the same share of its cells. By class (``make hold-classes``), 1,889 of its 4,095 hold buffers sit on scan hops within one leaf and 841 on input ports, as on release 1.2.

The own checks on the routed layout
-----------------------------------

``make l8-signoff`` runs sign-off and then the project's checks on the derivative: the proof of the routed netlist against the patched 8-lane RTL with ``scan_en`` at 0, the own checks with the derivative's outline tolerance and clock-tree goals and their self-test, the spare rules on the routed layout with a resized spare that must fail, the views read back and their bad views, the power runs and the hold buffers by class. Each of these was run on ``l8_derivative_shift_inputs`` in ``build/l8``, beside its sign-off run with ``--record``, and passed::

   SIGNOFF PASS ahe_l8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   proof of the routed netlist against the patched RTL: EQUIVALENT
   CHECK outline PASS ratio 1.588, utilization 53.21% (limit 1.6 within 1%, 53% within 0.5 point)
   CHECK vt_share PASS 3.2% SLVT of 38019 cells (limit 35%)
   CHECK gated_flops PASS 99.5% of 7335 flops gated (limit >= 92%)
   goal clock_tree met: insertion 319.1 ps against 335 ps, skew 38.1 ps against 70 ps
   CHECK clock_tree PASS insertion 319 ps, skew 38 ps, extracted (limit 350 ps, 80 ps)
   CHECK reset_x PASS 0 unknown control outputs in 129 cycles (limit 0)
   CHECK scan_shift PASS 8 chains of 912 to 913 flops, 64 bits each (limit every chain shifts)
   CHECK idle_selects PASS 0 selects in the idle window, 2 context and 1 microcode macros for one hit (limit 0 selects in the idle window, at most 2 context macros and 1 microcode macro for one hit)
   CHECK power_ratios PASS full 12.474 mW, quarter 3.720 mW, idle 0.140 mW, quarter 29.8%, idle 1.1% (limit idle 15%, quarter 40% of full load)
   checks-selftest: every check failed on its bad input
   pass every flop within 20 um of a complete spare set, the farthest at 17.3 um
   spare check rejected the resized spare gate, as it must
   CHECK views_timing PASS 8 slacks within the tolerance (limit 2.0 ps of sign-off's in build/signoff/l8/report.json)
   CHECK views_liberty PASS 48 port slacks agree (limit the Liberty view's slack at the pins 1.0 ps better to 15.0 ps worse than the netlist's)
   views check rejected every bad view, as it must

The quarter-load run offers a quarter of the full-load rate that the same run measures at eight lanes first (2.898 x 4 = 11.596 cycles a hit). The power figures of the own check are standard cells alone; sign-off's 28.87 mW adds the macros' specified power.

Sign-off's report of the same layout, from its run with ``--record`` on the 8-lane bench (``build/signoff/l8``), which read the same routed DEF (sha256 ``38ccf0fd...``), gives these figures beside the tables above::

   slack hold/func/SS 0.034701 ns (at least 0), u_texel.u_queue.out_lane[3]$_DFF_P_/QN to u_texel.pending[96]$_SDFFE_PP0P_/SI
   slack setup/shift/SS 6.3956 ns (at least 0), core_rst_n to u_intake.hit_count[30]$_SDFFE_PP0P_/D
   clocks slew/func/TT 32.39 ps (at most 60), u_intake.run_mode$_SDFF_PP0_/CLK; 0 of 7303 pins over

Clean build
-----------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit ``3f13fe0``, with an empty home and a continuous-integration run beside it for its first 11 minutes, rebuilt all five configurations from the committed files and exited 0 in 143 minutes. Release 1.4's routed DEF was byte for byte that of ``l8_derivative_shift_inputs`` (sha256 ``38ccf0fd...``), and releases 1.2 and 1.3 kept theirs (``ea60cacf...``, ``3747ecfb...``) with the ECO's new hook unset::

   SIGNOFF PASS ahe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ahe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ahe_respin: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ahe_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ahe_l8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The derivative's ``record`` check passed 22 of 22 items, and every own check of ``make l8-signoff`` passed with the figures above. ``lock`` is not applicable in a clone outside the project's folder; ``signoff lock`` in the working tree passes. ``.ci/run`` passed in another fresh clone of the same commit in 10.5 minutes, beside the sign-off run.

Not run or not checked here: a fix with the derivative's spare cells, and a level above that reads its views. The nine surviving mutants of the 8-lane draw are taken up in ``l8_mutants.rst``.
