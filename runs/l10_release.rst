Lane-pair regions released before the clock tree (``l10_regions_released``, ``l10_hold_15``)
============================================================================================

``l10_macro_taps`` missed the clock-pin slew at the typical corner by 0.13 ps on three pins of a pair 2 record gate. Its layout showed the cause. The leaf buffers of the upper record banks stood in the 2 um channels between the lane-pair columns, up to 60 um from the registers that they clock. The regions hold each pair's cells in its column through global placement. The tree builder and the repairs after it add cells that belong to no group, and the legalizer keeps every such cell out of every region, so it pushed the leaf buffers out into the channels.

The clock-tree stage now removes the groups and regions before the tree is built. The placed cells stay where global placement put them, so the columns keep their shape, and the new buffers are legalized beside their sinks. The run ``l10_regions_released`` is the default build of the flow with that change and is the layout that is handed over.

::

   PASS  clocks       13 of 13 items passed, 554 s
   clocks slew/func/TT pass 24.086 ps (at most 60), g_pair[1].u_pair.w_addr[4]$_DFFE_PP_/CLK; 0 of 8825 pins over
   clocks port_skew/func/SS/core_clk pass 0.029178 ns (at most 0.0588), u_texel.drain_active$_SDFFE_PP0P_/CLK at 0.2674, mean 0.2966

Clock-tree readings
-------------------

The project's clock-tree check had read ``l10_macro_taps`` at 220 ps of insertion and 47 ps of skew, against sign-off's mean core arrival of 292 ps. The check loaded the extracted parasitics before it set the clocks as propagated, and the clock nets were then timed without their wires. It now propagates the clocks first and passes the extracted wires to the timer through a SPEF. On ``l10_regions_released`` it reads 324 ps of insertion to the latest sink and 45 ps of skew between registers, and sign-off gives a mean core arrival of 297 ps and 43.7 ps of skew. The two readings now agree. The latest sink is 51 ps later than the plan's budget of 273 ps, and 26 ps under the 350 ps limit.

.. list-table:: Before and after (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - ``l10_macro_taps``
     - ``l10_regions_released``
   * - clock-pin slew at TT
     - 60.13 ps, failed
     - 24.09 ps
   * - setup at SS, func
     - +62.2 ps
     - +55.5 ps
   * - hold at SS and FF
     - +17.3 and +4.3 ps
     - +14.2 and +4.5 ps
   * - skew between registers (own check, extracted)
     - 47 ps, read without clock wires
     - 45 ps
   * - insertion to the latest sink (own check, extracted)
     - 220 ps, read without clock wires
     - 324 ps
   * - worst static drop
     - 2.43% (VSS, three points a bump)
     - 2.21% (VSS, five points a bump)
   * - power at full load, TT
     - 30.68 mW
     - 29.93 mW

Whole sign-off
--------------

The whole run on ``l10_regions_released`` took 10 minutes with eight jobs and wrote the figures into ``signoff.csv``:

::

   PASS  slack        36 of 36 items passed, 121 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  drc          3 of 3 items passed, 504 s
   PASS  clocks       13 of 13 items passed, 554 s
   PASS  mutants      2 of 2 items passed, 566 s
   N/A   antenna      the kit has no antenna rules
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=29.935 period_ns=1.176 setup_slack_ns=0.055466 hold_slack_ns=0.004469 ...
   SIGNOFF PASS ahe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second whole run with the release bars (``--release``) then compared the figures with that file and passed too, in the same time:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ahe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench then gained a self-test input for the select check, compiled only with its define. A last release run on that commit passed in the same way, with the same figures.

``make signoff`` in a fresh clone, with an empty home folder, rebuilt the layout from the committed files and ran the whole sign-off, the proof of the routed netlist, the own checks and their self-test in 26 minutes on eight cores. The layout came out the same, since every figure matched ``signoff.csv`` (``record``, 19 of 19) and the own checks gave the same figures. The lock comparison had nothing to read there and was not applicable.

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, since the block freezes nothing, keeps no committed view, holds no hardened block and lists no fault of its own. The router's own antenna check found no violation. The DRC deck ran on 44 of the die's 216 windows, which sign-off draws, and a second run with ``--seed 2`` drew other windows and found no violation either. ASAP7 has no LVS deck, so the metal and vias of the GDS were traced to the cells' pins and no device was extracted. Power and drop rest on the macros' typical-only views and the specified macro power, so they are estimates.

The RTL comparison proved 8,443 of 8,834 registers' next states, and 391 of its 28,505 compare points rest on 20,000 random cycles. The project's equivalence job proved the routed netlist of the same run equal to the RTL, with ``scan_en`` held at 0 and the 14 macros compared at their pins:

::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 14

Own checks on the routed layout
-------------------------------

::

   CHECK outline PASS ratio 1.588, utilization 53.1% (limit 1.6 within 1%, 53% within 1 point)
   CHECK vt_share PASS 2.1% SLVT of 45576 cells (limit 35%)
   CHECK gated_flops PASS 100.0% of 8825 flops gated (limit >= 92%)
   CHECK clock_tree PASS insertion 324 ps, skew 45 ps, extracted (limit 350 ps, 80 ps)
   CHECK reset_x PASS 0 unknown control outputs in 129 cycles (limit 0)
   CHECK scan_shift PASS 8 chains of 162 to 1238 flops, 64 bits each (limit every chain shifts)
   CHECK idle_selects PASS 0 selects in the idle window, 2 context and 1 microcode macros for one hit
   CHECK power_ratios PASS full 16.093 mW, quarter 3.860 mW, idle 0.157 mW, quarter 24.0%, idle 1.0%

The outline is judged on the floorplan, the other layout checks on the routed DEF, and the scan shift on the netlist written from it. The power ratios count standard cells only, at the typical corner, on the routed netlist's activity in each run's window. With the kit's placeholder macro power added they would be 29.7% and 2.7%. Each check failed on its bad input in ``make checks-selftest``.

Hold margin of 15 ps (``l10_hold_15``)
--------------------------------------

The fast-corner hold slack of 4.5 ps is thin for a block whose level above may time it flat. A run with the repair's hold margin at 15 ps in place of 5 ps reached GDS with +15.0 ps of hold at global route, but it took 8,923 hold buffers against 5,035, and 53,642 standard cells against 49,752 with taps. The plan allows about 4,000 hold and repair buffers, so the margin stays at 5 ps and the integration notes give the block's hold slack. This run had no sign-off.
