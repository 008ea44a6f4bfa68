Power runs and full-load drop (``l10_scan_by_leaf``)
=====================================================

The power of ``l10_scan_by_leaf``, the layout that is handed over, is read in two ways. ``make power-report`` simulates the full-load, quarter-load and idle runs of the testbench on its routed netlist and splits the power of each run's window by cell class, and sign-off reads power and static drop over the sustained window of the full-load run. The standard cells draw 15.381 mW at full load, 4.449 mW (28.9%) at a quarter of the full hit rate and 0.129 mW (0.8%) when idle. Both ratios and the drop pass.

Power runs
----------

The three runs were simulated on the routed netlist of ``l10_scan_by_leaf`` with the testbench of commit ``af36121``, within ``make signoff``, which runs ``make power-report`` after the sign-off. The netlist is written from the final DEF without fill, decap and tap cells, and runs with the kit's cell models and no cell delays. Each run dumps every net of the netlist as VCD. The window that the testbench prints for the run is cut out of the dump and written as SAIF on the pins of every cell, and the cycles, the hits taken at the intake and the macro selects of the same window are counted from the dump. The timer reads the final DEF, extracts the routed wires with the kit's RC rules and reports power at the typical corner (TT, 0.70 V, 25 C) in functional mode, with the core clock at 1.176 ns and propagated clocks.

``make power-report`` does all of this in ``build/power_work`` and writes ``report.txt`` there. Every figure from here to the drop analysis comes from that report. Each run passed the testbench on the netlist, for example the full-load run:

::

   FIGURE cycles_per_hit 2.346
   FIGURE window_start_ns 763.812
   FIGURE window_end_ns 1823.388
   SUMMARY full_load: 6069 checks, 576 hits, 576 verdicts (306 accept, 270 ignore, 0 terminate, 0 defer), 1152 texel requests, 1152 returns, 0 stray returns, 0 transfers dropped by resets, 0 failures
   BENCH PASS

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cycles
     - Hits
     - Cycles a hit
     - Share of the full rate
   * - full load (``+test=full_load``)
     - 763.8 to 1823.4
     - 901
     - 384
     - 2.346
     - 100%
   * - quarter load (``+test=quarter_load``)
     - 2654.8 to 4089.5
     - 1,220
     - 130
     - 9.385
     - 25.0%
   * - idle (``+test=idle``)
     - 599.2 to 2951.2
     - 2,000
     - 0
     - none
     - 0

The full-load window runs from hit 128 to hit 512 of a stream offered every cycle, with every warp resident and texel fetches in flight. The quarter-load run first measures the full-load rate and then offers hits at four times that interval, in gaps of 9 and 10 cycles, and its window holds 13 warps of 10 hits. The idle window is 2,000 cycles with a program loaded, the engine enabled and no hit offered.

The SAIF gives the activity of 183,463 pins, 98.5% of the pins that the timer reads. On ``l10_regions_released`` the pins left over were the 2,720 bus pins of the 14 macros, whose escaped names match no pin, and the macros have not changed. The timer books the switching of the nets that the macros drive to the macros, so it is left out of the standard-cell figures, and the specified macro power stands for it.

Standard cells
~~~~~~~~~~~~~~

The cells fall into four classes:

- Sequential cells are the timer's sequential group, the 8,825 flip-flops.
- The clock network is the 1,097 cells traced from the clock ports through buffers, inverters, delay cells and clock gates. These are 100 clock gates and 997 buffers and inverters. Their sum by instance must equal the timer's clock group, or the check stops.
- Hold buffers are the 5,735 cells that the hold repair names ``hold<N>``. Each is checked to be a buffer or an HB delay cell outside the clock network. They are summed by instance and taken out of the timer's combinational group. Counted by master in the routed netlist, 5,681 of them are delay cells (4,981 ``HB1xp67``, 339 ``HB2xp67``, 286 ``HB3xp67`` and 75 ``HB4xp67``) and 54 are ``BUFx2``.
- Combinational cells are the rest of that group, which holds the logic, the repair and port buffers, and the tie cells.

.. list-table:: Standard-cell power at TT (mW)
   :header-rows: 1

   * - Run
     - Sequential
     - Combinational
     - Clock network
     - Hold buffers
     - Standard cells
   * - full load
     - 5.469
     - 6.478
     - 2.755
     - 0.680
     - 15.381
   * - quarter load
     - 1.636
     - 1.434
     - 1.220
     - 0.160
     - 4.449
   * - idle
     - 0.030
     - 0.029
     - 0.067
     - 0.003
     - 0.129

Of the clock network, the clock gates take 0.166, 0.103 and 0.004 mW in the three runs, and the buffers and inverters 2.589, 1.116 and 0.063 mW.

Macros
~~~~~~

The specification gives 2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``. These are read as the power of a macro that is selected in every cycle. A macro counts as selected in a cycle when its clock pin rises with its chip enable (``ce_in``), or its read or write enable (``ren_in``, ``wen_in``), high, and each macro takes its figure times its share of selected cycles in the window. The selects are counted rather than taken as always on, because the engine keeps every select low in the idle run and disables the context macros of idle lane pairs, and a figure that ignores this would put 18.4 mW into an idle block that makes no access. The always-on sum is given as well, since sign-off adds the whole figure for every macro. The specified figures have no leakage part, so macro leakage counts as zero in the idle run. The kit's macro views are typical-only and carry placeholder power, so every macro figure is an estimate.

.. list-table:: Macro power (estimate)
   :header-rows: 1

   * - Run
     - 64x64 selected, mean of 12
     - 256x64 selected, mean of 2
     - By selects (mW)
     - Always on (mW)
   * - full load
     - 90.1%
     - 34.5%
     - 14.347
     - 18.4
   * - quarter load
     - 29.2%
     - 8.5%
     - 4.548
     - 18.4
   * - idle
     - 0
     - 0
     - 0
     - 18.4

Only microcode bank 0 holds the program in these runs, so the 256x64 mean is that of one macro at 68.9% and one at 0 in the full-load window.

Totals and ratios
~~~~~~~~~~~~~~~~~

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Run
     - Standard cells
     - Macros by selects (estimate)
     - Total (estimate)
     - Total with macros always on (estimate)
     - Standard cells against full load
     - Limit
   * - full load
     - 15.381
     - 14.347
     - 29.728
     - 33.781
     - 100%
     - none
   * - quarter load
     - 4.449
     - 4.548
     - 8.997
     - 22.849
     - 28.9%
     - 40%
   * - idle
     - 0.129
     - 0
     - 0.129
     - 18.529
     - 0.8%
     - 15%

::

   CHECK power_ratios PASS full 15.381 mW, quarter 4.449 mW, idle 0.129 mW, quarter 28.9%, idle 0.8% (limit idle 15%, quarter 40% of full load)

Against ``l10_regions_released``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same target on ``l10_regions_released``, the layout handed over before, with the same testbench, read the same windows, hits and macro selects. The standard cells of the new layout draw 0.712 mW less at full load, most of it in the hold buffers, which were ``BUFx2`` and ``BUFx4`` cells on ``l10_regions_released`` and are now mostly delay cells. The clock network has 162 more cells and draws 0.062 mW less.

.. list-table:: Standard-cell power at TT before and after (mW)
   :header-rows: 1

   * - Figure
     - ``l10_regions_released``
     - ``l10_scan_by_leaf``
   * - hold buffers (cells)
     - 5,926
     - 5,735
   * - clock network (cells)
     - 935
     - 1,097
   * - full load, sequential
     - 5.432
     - 5.469
   * - full load, combinational
     - 6.649
     - 6.478
   * - full load, clock network
     - 2.817
     - 2.755
   * - full load, hold buffers
     - 1.195
     - 0.680
   * - full load, standard cells
     - 16.093
     - 15.381
   * - quarter load, standard cells
     - 4.650 (28.9%)
     - 4.449 (28.9%)
   * - idle, standard cells
     - 0.157 (1.0%)
     - 0.129 (0.8%)

The first attempt at these runs on ``l10_scan_by_leaf`` stopped after the full-load simulation, because the second scan stitch gave each ``scan_out`` port a net of another name, written to the netlist as an ``assign`` that the activity script does not follow. The stitch now gives that net the port's name (commit ``df1022d``).

Full-load power in the drop analysis
------------------------------------

Sign-off's power check runs ``+test=full_load`` on the final netlist and adds the whole specified figure for every macro. Its ``power_mw`` is the full-load figure of the drop analysis. The locked limit of 2.4% on that figure stands for the specification's 3% at 1.25 times full load, since static drop is linear in current.

On ``l10_regions_released`` the configuration set no window, and the check averaged the whole run. A run of power and drop alone (``signoff run signoff/ahe.toml --only power`` and ``--only ir``) gave:

::

   PASS  power        4 of 4 items passed, 403 s
   figures: power_mw=29.935
   PASS  ir           2 of 2 items passed, 478 s
   drop/VDD  2.099 % (at most 2.4), 14.7 mV at g_pair[0].u_pair.u_context_a.u_macro (36.611, 96.864)
   drop/VSS  2.2139 % (at most 2.4), 15.5 mV at u_texel.u_stage_even.u_macro (172.724, 96.864)

Of the 29.935 mW, 18.613 mW was macro power (the specified 18.4 mW and the nets that the macros drive) and 11.32 mW standard cells, averaged over 2,322 ns from reset through program load, the sustained stream and its drain. In the sustained window the standard cells drew 16.09 mW, so the whole-run figure understated full load. A second run of drop alone, with ``from_ns = "window_start_ns"`` and ``to_ns = "window_end_ns"`` added to a copy of the configuration's ``[power]`` table, timed the same window at 35.07 mW (16.67 mW of standard cells in sign-off's own per-instance file and the 18.4 mW of the macros):

::

   FAIL  ir           0 of 2 items passed, 636 s
           fail drop/VDD: 2.4016 % (at most 2.4), 16.8 mV at g_pair[0].u_pair.u_context_a.u_macro (36.611, 96.864)
           fail drop/VSS: 2.4154 % (at most 2.4), 16.9 mV at u_texel.u_stage_even.u_macro (172.724, 96.864)

The full load of the specification is the testbench's sustained run, so ``signoff/ahe.toml`` now sets ``from_ns`` and ``to_ns`` in its ``[power]`` table to the window that the full-load run prints, and sign-off judges the drop at the sustained load. The full sign-off of ``l10_scan_by_leaf`` (``make signoff``, ``build/signoff/full``) counted activity over that window and passed both checks:

::

   PASS  power        4 of 4 items passed, 812 s
           note: activity is counted from 763.812 to 1823.39 ns of the run's 2322.01
   PASS  ir           2 of 2 items passed, 1196 s
   total     34.32 mW on the run test=full_load, mode func, corner TT
   drop/VDD  2.3367 % (at most 2.4), 16.4 mV at g_pair[0].u_pair.u_context_a.u_macro (36.611, 96.864)
   drop/VSS  2.3133 % (at most 2.4), 16.2 mV at u_texel.u_stage_even.u_macro (172.724, 96.864)

Of the 34.32 mW, 18.70 mW is macro power and 15.62 mW standard cells, which sign-off splits into 5.56 mW sequential, 7.31 mW combinational (with the hold buffers and delay cells) and 2.76 mW of clock network. The standard cells draw 1.05 mW less in the window than on ``l10_regions_released``. The worst points of both rails are the same two macros as before.

.. list-table:: Static drop at sign-off's full-load figure (estimate)
   :header-rows: 1

   * - Layout and workload
     - Power (mW)
     - VDD
     - VSS
     - At 1.25 times, worse rail
   * - ``l10_regions_released``, whole ``full_load`` run
     - 29.935
     - 2.099%
     - 2.214%
     - 2.77%
   * - ``l10_regions_released``, sustained window
     - 35.07
     - 2.402%
     - 2.415%
     - 3.02%, over the 3% limit
   * - ``l10_scan_by_leaf``, sustained window
     - 34.32
     - 2.337%
     - 2.313%
     - 2.92%

The drop of ``l10_scan_by_leaf`` keeps 0.06 points of margin on VDD against the locked 2.4%, which is 0.08 points at 1.25 times. That margin rests on every macro at its whole figure, which the selects of the window do not reach (14.347 mW by selects in the full-load run above), and on typical-only macro views, so the figures are estimates.

Not measured
------------

- Glitch power, since the activity comes from a simulation without cell delays.
- Power at the slow and fast corners. Every figure is at TT.
- The macros' own power beyond the specified figures, including their leakage in the idle run, and the switching of the nets that they drive.
- Scan shift, and program loads over AXI4-Lite outside the windows.

Refreshing this record
----------------------

When the layout changes, ``make signoff`` runs ``make power-report`` after the sign-off. It runs the three simulations again on the netlist of the new final DEF and rewrites ``build/power_work/power/report.txt``, from which the tables above are copied with the new run's name. The sign-off figures of power and drop over the window come from the same run's ``build/signoff/full`` (``report.json``), and ``signoff run signoff/ahe.toml --only ir`` repeats them alone, since it runs the power check on the way.
