The 950 MHz grade (``l8_950``)
==============================

Release 1.5 is the 8-lane part at 1.052 ns, laid out anew on release 1.4's die and signal pins in ``build/l8_950`` (``make release-1.5``). Four layouts were built. Each one changed a single thing, for a cause read in the reports of the one before. The last, ``l8_950_synth_1176``, is the grade. Every layout ran at eight threads, taking two to three minutes from synthesis to the global route and about twelve minutes to the views. Each sign-off run took about 16 minutes at eight threads.

Release 1.4 at the new period (``l8_950_start``)
------------------------------------------------

Release 1.4's routed layout was timed at 1.052 ns with its own parasitics and propagated clocks (``make path-classes PATH_CLASSES_DEF=build/l8/final/ahe.def PATH_CLASSES_SPEF=build/l8/ahe_eco.spef``)::

   class root_gate_texel          -28.4 ps  tex_rsp_valid -> u_root_gate.u_icg/ENA
   class input_traversal          -43.9 ps  hit_valid -> u_intake.hit_count[30]$_SDFFE_PP0P_/D
   class input_texel              -40.8 ps  tex_req_ready -> u_texel.u_queue.count[1]$_SDFF_PP0_/D
   class input_reset              -61.0 ps  ctl_rst_n -> u_sequencer.g_bank[0].u_ucode.u_macro/ce_in
   class gate_enable              -35.9 ps  core_rst_n -> g_pair[1].u_pair.u_context_gate.u_icg/ENA
   class multiply                 -70.5 ps  g_pair[3].u_pair.g_lane[1].u_lane.a[10]$_DFF_P_/QN -> ...partial_high[23]$_DFF_P_/D
   class result                   -51.7 ps  g_pair[3].u_pair.g_lane[0].u_lane.e3_value[0]$_DFF_P_/QN -> ...result[31]$_DFF_P_/D
   endpoints: 256 under +30 ps, 119 failing
   wns max -70.52

The plan's section on the grade gives the budget of each class from these figures. Only the root gate's enable lacked room for repair. It has 77 ps from the texel pins at the east edge to the root gate near the centre, since that gate sees the clock about 255 ps before the registers' mean.

Power grid (``l8_950_grid_base``, ``l8_950_grid_m7``)
-----------------------------------------------------

``make l8-950-grid-trial`` draws a grid anew on release 1.4's routed layout and runs sign-off's drop analysis on it alone, at release 1.4's power of 28.87 mW. Release 1.4's own grid drawn that way (``L950_GRID_PDN=flow/respin/pdn.tcl``) gave sign-off's figures again, 1.99% on VDD and 1.72% on VSS. With a second set of M7 pairs halfway between release 1.4's the worst drop fell to 1.57% on VDD and 1.24% on VSS. The grade takes that grid. On ``l8_950_synth_1176`` the global route used 22.95% of M7 and 48.08% of M6, against release 1.4's 22.8% and 47.2%, and the readiness check read no overflow (``global route: overflow 0, setup slack 46.1 ps, hold slack 15.0 ps``). Its 21 edges over the adjusted capacity all had free tracks, the tightest at (35.3, 96.9) um over pair 0's context stack.

First layout (``l8_950_first``)
-------------------------------

The first synthesis at 1.052 ns had read only its clocks, because synthesis could not read the shared port files from the grade's constraint folder. With those files read it gave 8,203.2 um\ :sup:`2`, 53.42% of the fixed core. The layout repaired every class but one. After the tree and the global route the router's timer read 3 failing endpoints, all on the texel return into the clock gates::

   final |  0 |  0 |  0 |  0 |  0 | +0.0% | -30.461 | -66.0 | 3 | u_root_gate.u_icg/ENA

   u_root_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)          1031.9  1069.7  -37.9 (VIOLATED)
   u_texel.u_port_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)  1078.4  1090.8  -12.4 (VIOLATED)

The path went from the pin through an input buffer (19 ps), an ``OR5`` (41 ps), a buffer for the wire (27 ps) and 26 ps of wire to the gate at (82.4, 53.2) um, against a required time set by the gate's clock at 60.6 ps and the budget's reference at 314.9 ps.

Texel return on the free clock (``l8_950_texel_return``)
--------------------------------------------------------

``eco/texel_return_rtl.patch`` puts ``rsp_valid`` and the gate of the return data on ``core_clk``, as ``tex_rsp_ready`` already is, and takes ``tex_rsp_valid`` out of the root and texel-port gate enables (plan, Release 1.5). The bench passed unchanged with 2.898 cycles a hit. The gates' enables then come from the registered return, and after the global route no endpoint failed (+11.4 ps by the router's timer). The repair worked to a margin of 0, however, and several paths stood between 0 and 30 ps: the queue's count from ``tex_req_ready`` (-1.0 ps on the placement estimate), the link gate (+19.3 ps) and the multiply (+25.8 ps).

Repair to the goal (``l8_950_margin``)
--------------------------------------

The repairs after the tree and after the global route now keep 30 ps (``SETUP_SLACK_MARGIN``). The router's timer read +38.1 ps after the global route. The layout was routed and signed off. Every sign-off check passed but ``record``, with +45.2 ps of setup and +13.7 ps of hold at FF in both modes. The project's outline check failed, however::

   CHECK outline FAIL ratio 1.588, utilization 53.74% (limit 1.6 within 1%, 53% within 0.5 point)

With the return patch, synthesis at 1.052 ns had built 8,266.6 um\ :sup:`2`, 63 um\ :sup:`2` more than before and over the 8,840 um\ :sup:`2` that 53.5% of the core allows.

Synthesis at 1.176 ns (``l8_950_synth_1176``)
---------------------------------------------

The plan's fallback synthesizes the grade with release 1.4's constraints, whose ports are the grade's and whose clock is 1.176 ns, and leaves 1.052 ns to the layout. That gave 8,177.3 um\ :sup:`2` and 53.25%. The repair after placement started from -11.5 ps and ended at +29.3 ps, the tree's repair ended at +43.4 ps and the global route's at +46.1 ps. Sign-off then passed every check but ``record``, which needs the committed row (``build/signoff/l8_950_r4``). Once the bench patch of ``l8_mutants.rst`` was in, the sign-off run with ``--record`` (``build/signoff/l8_950``) gave SIGNOFF PASS with the same figures, 28 of 30 and 16 of 20 mutants caught, and wrote the ``ahe_l8_950`` rows of ``signoff.csv``. From the first run::

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   port_skew/func/SS/core_clk: 0.043603 ns (at most 0.0526), 0 of 1400 port registers over

The classes on the routed layout with the open extractor's parasitics (``make path-classes``)::

   class ucode_address            148.0 ps  u_sequencer.round_robin[0]$_SDFFE_PP0P_/QN -> ...u_macro/addr_in[6]
   class input_traversal           69.7 ps  hit_valid -> u_intake.hit_ready$_SDFF_PP0_/D
   class input_texel               62.9 ps  tex_req_ready -> u_texel.u_queue.count[1]$_SDFF_PP0_/D
   class input_reset               83.4 ps  core_rst_n -> u_texel.u_queue.out_data[39]$_SDFF_PP0_/D
   class gate_enable               67.0 ps  tex_req_ready -> u_texel.u_queue.u_link_gate.u_icg/ENA
   class multiply                  59.6 ps  g_pair[2].u_pair.g_lane[0].u_lane.a[4]$_DFF_P_/QN -> ...partial_low[23]$_DFF_P_/D
   class result                    52.1 ps  g_pair[3].u_pair.g_lane[1].u_lane.product[0]$_DFF_P_/QN -> ...result[30]$_DFF_P_/D
   class control_to_core          102.7 ps  ctl_rst_n -> u_sequencer.g_bank[1].u_ucode.u_macro/we_in
   endpoints: 0 under +30 ps, 0 failing

.. list-table:: Worst slack by class at 1.052 ns, SS, routed (``make path-classes``)
   :header-rows: 1

   * - Class
     - Release 1.4 (``l8_derivative_shift_inputs``)
     - Release 1.5 (``l8_950_synth_1176``)
     - What gained it
   * - texel return into the root gate
     - -28.4 ps
     - no such path
     - the return patch
   * - multiply stages
     - -70.5 ps
     - +59.6 ps
     - SLVT and sizing in the repairs
   * - product to result
     - -51.7 ps
     - +52.1 ps
     - SLVT and sizing
   * - traversal inputs
     - -43.9 ps
     - +69.7 ps
     - SLVT and sizing of the counters
   * - texel inputs
     - -40.8 ps
     - +62.9 ps
     - SLVT and sizing
   * - reset inputs
     - -61.0 ps
     - +83.4 ps
     - buffering and SLVT on the reset nets
   * - clock gate enables
     - -35.9 ps
     - +67.0 ps
     - the return patch, SLVT and sizing
   * - microcode address
     - +23.2 ps
     - +148.0 ps
     - SLVT and sizing
   * - endpoints under +30 ps, failing
     - 256, 119
     - 0, 0
     - 

.. list-table:: The grade beside release 1.4 (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.4
     - ``l8_950_margin``
     - ``l8_950_synth_1176``
   * - setup at SS, ``func``
     - at least +30 ps
     - +62.3 ps at 1.176 ns
     - +45.2 ps
     - +60.2 ps
   * - hold at FF, ``func`` / ``shift``
     - at least +10 ps
     - +10.9 / +11.2 ps
     - +13.7 / +13.7 ps
     - +12.6 / +12.6 ps
   * - outline (project's check)
     - 53.0 +/- 0.5%
     - 53.21%
     - 53.74%, failed
     - 53.25%
   * - insertion and skew (project's check)
     - at most 335 and 70 ps
     - 319.1 and 38.1 ps
     - not read
     - 321.0 and 67.5 ps
   * - port skew of ``core_clk`` at SS
     - at most 52.6 ps (58.8 ps at 1.176 ns)
     - 20.9 ps
     - not read
     - 43.6 ps
   * - static drop, VDD / VSS
     - at most 2.16%
     - 1.99% / 1.72%
     - 1.62%
     - 1.61% / 1.33%
   * - power at full load, TT
     - none
     - 28.87 mW
     - 30.68 mW
     - 30.53 mW
   * - leakage at TT
     - none
     - 0.068 mW
     - not read
     - 0.103 mW
   * - SLVT share (project's check)
     - at most 35%
     - 3.2%
     - not read
     - 10.5% of 38,546 cells
   * - idle and quarter-load cell power
     - 15% and 40% of full load
     - 1.1% and 29.8%
     - not read
     - 1.4% and 30.0%
   * - cells with taps, logic
     - about 50,000
     - 41,484, 29,963
     - not read
     - 42,011, 30,020

The skew of 67.5 ps lies between ``u_intake.hit_ready`` on a root leaf (253.5 ps) and the latest register of pair 2's multiply (321.0 ps). The tree step delays a root leaf only until it is within 10 ps of the first percentile of the other registers, and on this tree that percentile lies 25 ps under the latest register. The goal is met with 2.5 ps to spare.

The SLVT share rose from 3.2% to 10.5%. That is about 2,800 more SLVT cells, chosen by the repairs on the paths their reports named, and 35% is allowed. At TT they added 0.035 mW of leakage, from 0.068 to 0.103 mW. The idle ratio rose from 1.1% to 1.4%, where the idle run's cell power is 0.204 mW against 0.140 mW. The cells' power at full load rose from 12.47 to 14.10 mW, 13%, by the clock and the faster cells. The macros' power stays at their specified figure, so the block rose 5.7%.

Drop by region
--------------

The worst drop stays in the north-east quarter, now on VDD at pair 3's upper context macro. ``python3 -B scripts/drop_map.py build/signoff/l8_950_r4/ir --width 164.954 --height 103.906``::

   VDD: worst drop 11.27 mV (1.61%) at g_pair\[3\].u_pair.u_context_a.u_macro (132.5, 88.5)
                x 0    x 27    x 55    x 82   x 110   x 137
       y 78     6.0     8.4     7.9     7.7    11.3    10.8
       y 52     6.4     9.0     8.7     7.2    10.2     9.9
       y 26     4.3     6.0     8.6     5.8     7.0     7.6
        y 0     2.5     3.7     7.5     5.2     5.5     5.6
   VSS: worst drop 9.29 mV (1.33%) at FILLER_261_1141 (63.3, 71.8)
                x 0    x 27    x 55    x 82   x 110   x 137
       y 78     3.2     6.8     8.0     5.9     6.1     8.5
       y 52     3.8     6.6     9.3     6.7     6.5     8.9
       y 26     4.0     5.6     6.4     5.6     7.8     7.6
        y 0     4.1     4.2     4.6     6.0     7.6     7.4

Cells, spares and scan
----------------------

``python3 -B scripts/cell_counts.py`` on the routed DEF counts 42,011 cells with taps and 30,020 cells of logic. There are 4,033 hold buffers and 3,164 repair buffers, 96.0 and 75.3 per thousand cells with taps, against release 1.4's 100.1 and 62.5. Flops behind clock gates stay at 99.5% of 7,335. The spare check holds 32 complete sets, every flop within 20 um of one (the farthest at 18.4 um), 38.7 um\ :sup:`2` of spare cells, 0.66% of the 5,842 um\ :sup:`2` of standard cells that it counts, and every spare at its place and size from detailed placement. The eight chains hold 912 or 913 flops and shift in the simulation of the stitched netlist.

Own checks and sign-off figures
-------------------------------

``make l8-950-signoff`` runs the project's checks on the routed grade after sign-off. The own checks read::

   CHECK outline PASS ratio 1.588, utilization 53.25% (limit 1.6 within 1%, 53% within 0.5 point)
   CHECK vt_share PASS 10.5% SLVT of 38546 cells (limit 35%)
   CHECK gated_flops PASS 99.5% of 7335 flops gated (limit >= 92%)
   CHECK clock_tree PASS insertion 321 ps, skew 68 ps, extracted (limit 350 ps, 80 ps)
   CHECK reset_x PASS 0 unknown control outputs in 129 cycles (limit 0)
   CHECK scan_shift PASS 8 chains of 912 to 913 flops, 64 bits each (limit every chain shifts)
   CHECK idle_selects PASS 0 selects in the idle window, 2 context and 1 microcode macros for one hit (limit 0 selects in the idle window, at most 2 context macros and 1 microcode macro for one hit)

Sign-off's report (``build/signoff/l8_950``) gives these figures beside the tables above::

   slack hold/func/SS 0.033664 ns (at least 0), g_pair[1].u_pair.e1_lanes[0]$_DFF_P_/QN to g_pair[1].u_pair.e2_lanes[0]$_DFF_P_/D
   slack setup/shift/SS 6.4713 ns (at least 0), ctl_rst_n to u_ctl.axi_rdata[30]$_SDFFE_PP0P_/D
   clocks slew/func/TT 22.743 ps (at most 60), core_in_reset$_DFF_P_/CLK; 0 of 7303 pins over

Clean build
-----------

``make signoff SIGNOFF_ARGS=--release`` ran as a whole in a fresh clone of commit ``7dc1640`` with an empty home and exited 0 in 199 minutes. All six configurations gave SIGNOFF PASS with their ``record`` checks, every own check passed, and the grade's routed DEF was byte for byte that of the working build (sha256 ``fdaf84ec...``), as were those of releases 1.0, 1.2, 1.3 and 1.4. ``.ci/run`` passed beside it in 15.6 minutes.

What was not done
-----------------

No sequential proof shows that the return patch leaves the ports and registers as release 1.4 had them. The bench, sign-off's gate-level runs and its mutant draws show it in simulation. The hold-buffer budget of the plan stays missed, as in release 1.4. Power and drop are estimates on the macros' typical views and specified power, and sign-off reads no LVS deck for ASAP7.
