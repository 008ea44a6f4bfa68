Hand-off views read back (``l10_scan_by_leaf``)
===============================================

The views of the routed layout ``l10_scan_by_leaf`` were written by ``make views`` and read back by ``make views-check``, both within ``make signoff``, as a new user would read them: from a shell started by ``env -i`` with an empty home folder and the standard path alone, with nothing but the kit's files and the views. The check compares them with the report of the full sign-off of the same layout (``build/signoff/full/report.json``), whose inputs hold the hash of the final DEF that the views were written from. That sign-off passed:

::

   PASS  slack        36 of 36 items passed, 281 s
   figures: ... period_ns=1.176 setup_slack_ns=0.044333 hold_slack_ns=0.013688 ...
   SIGNOFF PASS ahe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rules that write and check the views were set on the previous layout, ``l10_regions_released``, and its figures are kept below as the before.

Views as the rule first wrote them
----------------------------------

These faults were found on ``l10_regions_released``, against a sign-off run of slack alone on it (``signoff run signoff/ahe.toml --only slack -j 4 --out build/signoff/views_timing``), which gave 55.5 ps of setup slack and 4.5 ps of hold slack.

The rule already wrote each corner's Liberty view in a session of its own, from ``constraints/ahe_views.sdc``, which sets no port driver, and its SDC files sourced nothing. Read back, the netlist, SPEF and SDC missed sign-off's setup slack by up to 9.3 ps, and the timer with the kit's own libraries lost most of shift mode.

The SPEF came from the layout tool's own extractor, which read setup at SS 9.3 ps worse than sign-off. The open extractor, which sign-off uses, read it 4.2 ps better (59.7 ps) and hold 3.2 ps worse (11.0 ps) when run as the flow's ECO runs it, because the technology LEF gives the cuts no resistance and sign-off sets them from the kit. The views now take the open extractor with the cut resistances of the kit's RC settings, and their SPEF equals sign-off's in all but its date line.

The kit's clock gates make the clock arc depend on the enables, and OpenSTA passes no edge through a gate whose test enable is held at 1. With the kit's libraries, shift mode at SS read 9,390.2 ps of setup slack and 237.6 ps of hold slack, against sign-off's 6,417.5 and 14.2 ps. ``make views`` now writes copies of the sequential libraries without that condition into ``gate_liberty/``, and the views are made and read with them. The integration notes tell the user to do the same.

The SDC files were written before the parasitics were read, with the slow corner alone. They were then written after the SPEF is read, with both corners loaded, so that each port budget counts from the register nearest the mean arrival at both corners. That moved setup in shift mode at SS from 0.6 ps under sign-off's to 0.5 ps over it, since sign-off picks its register at each corner alone, which one file cannot do. With both corners loaded, the writer named the slow library of the port driver, and a session of the fast corner stopped on it:

::

   [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.
   Error: ahe_func.sdc, 1082 STA-0115

The rule then dropped the library name from ``set_driving_cell``, so that each corner took its own driver. The files are now written for each corner alone in the open timer, which writes no library name there (Mode constraints per corner, in the open timer).

.. list-table:: Slack read back from the netlist, SPEF and SDC of the views of ``l10_regions_released`` (ps), against sign-off
   :header-rows: 1

   * - Mode and corner
     - Rule as it was, setup / hold
     - Rule now, setup / hold
     - Sign-off, setup / hold
   * - func, SS
     - 46.2 / 15.8
     - 55.5 / 14.2
     - 55.5 / 14.2
   * - func, FF
     - 247.3 / 4.7
     - 253.0 / 4.5
     - 252.7 / 4.5
   * - shift, SS
     - 6,412.6 / 15.8
     - 6,418.0 / 14.2
     - 6,417.5 / 14.2
   * - shift, FF
     - 6,625.2 / 4.7
     - 6,632.5 / 4.5
     - 6,632.4 / 4.5

The old views are read here with the copies of the sequential libraries. The worst paths read back were sign-off's own. In functional mode setup at SS ended in the multiply-accumulate of lane 1 in pair 1 (``g_lane[1].u_lane.a[10]`` to ``partial_high[23]``), and hold at FF ran from ``u_sequencer.r_mask[9]`` to ``u_sequencer.pc[38]`` in both modes. In shift mode setup at SS ran from ``core_rst_n`` to ``u_texel.u_queue.out_data[36]``, a port path, which is why the choice of reference register showed there.

The views of ``l10_scan_by_leaf``
---------------------------------

The same rules read the new layout within 0.3 ps of sign-off in every mode and corner:

.. list-table:: Slack read back from the views (ps), against sign-off of the same layout
   :header-rows: 1

   * - Mode and corner
     - ``l10_regions_released``, views / sign-off, setup and hold
     - ``l10_scan_by_leaf``, views / sign-off, setup and hold
   * - func, SS
     - 55.5 / 55.5 and 14.2 / 14.2
     - 44.0 / 44.3 and 31.3 / 31.3
   * - func, FF
     - 253.0 / 252.7 and 4.5 / 4.5
     - 237.6 / 237.4 and 13.7 / 13.7
   * - shift, SS
     - 6,418.0 / 6,417.5 and 14.2 / 14.2
     - 6,368.0 / 6,367.9 and 31.3 / 31.3
   * - shift, FF
     - 6,632.5 / 6,632.4 and 4.5 / 4.5
     - 6,629.9 / 6,630.1 and 13.7 / 13.7

Setup at SS is now a port path in both modes, from ``hit_valid`` to ``u_intake.hit_count[30]``. Hold at FF runs from ``g_pair[0].u_pair.e1_rd[0]`` to ``g_pair[0].u_pair.g_lane[1].u_lane.b[31]`` in both modes, and hold at SS from ``g_pair[1].u_pair.g_lane[1].u_lane.partial_high[13]`` to ``u_ctl.holding[12]``. Against the before, hold gained 9.2 ps at FF and 17.1 ps at SS, and setup at SS lost 11.2 ps in functional mode.

Every scan chain of ``l10_scan_by_leaf`` begins and ends on a ``core_clk`` flop, and the functional constraints time every scan pin on ``core_clk``. The view's own SDC follows, and the check reads ``scan_in[7]`` and ``scan_out[7]`` from ``core_clk`` to ``core_clk``:

::

   VIEWS port func fast scan_control in setup 512.0 hold 34.8 from core_clk to core_clk
   VIEWS port func fast scan_control out setup 524.6 hold 90.8 from core_clk to core_clk

The ports step of the check, which times the pins with no budget, still sets ``scan_in[7]`` and ``scan_out[7]`` against ``ctl_clk`` as for the old chain of control flops, and reads the input from ``ctl_clk`` to ``core_clk`` and the output from ``core_clk`` to ``ctl_clk``. Both clocks rise together at the pins and the paths between them are timed at the core period, so these figures equal a reading against ``core_clk``, and the integration notes fold them into the rows of the other scan pins.

Liberty views against the netlist
---------------------------------

The check times the ports against the clock pins twice at each corner, once on the netlist with its SPEF and once on the Liberty view inside a wrapper, with the clocks, case analysis, loads and derates of the functional SDC and no port budget. On ``l10_regions_released`` the first comparison read every output 5% better on the Liberty view, 25 ps at SS on the traversal outputs. The Liberty views hold the block's derates in their setup and hold checks and give clock-to-output delays without derate, so a level above must apply its cell-delay derate to the ``ahe`` cell as to any other cell. The check now applies the global derates in both sessions. The integration notes state the rule.

Every interface then agrees within 1 ps but two, the traversal and AXI inputs, where the Liberty view is the more pessimistic:

.. list-table:: Port slack with no budget, netlist against Liberty view (ps)
   :header-rows: 1

   * - Ports and check
     - Layout
     - Netlist at SS
     - Liberty at SS
     - Netlist at FF
     - Liberty at FF
   * - traversal inputs, setup
     - ``l10_regions_released``
     - 966.8
     - 953.0
     - 1,053.4
     - 1,045.5
   * - traversal inputs, setup
     - ``l10_scan_by_leaf``
     - 893.4
     - 893.5
     - 1,038.0
     - 1,033.5
   * - traversal inputs, hold
     - ``l10_scan_by_leaf``
     - -206.5
     - -213.9
     - -134.0
     - -137.7
   * - AXI inputs, hold
     - ``l10_regions_released``
     - -234.1
     - -238.2
     - -128.3
     - -131.9
   * - AXI inputs, hold
     - ``l10_scan_by_leaf``
     - -217.1
     - -217.1
     - -133.3
     - -137.1
   * - traversal outputs, setup
     - ``l10_scan_by_leaf``
     - 651.2
     - 651.0
     - 889.6
     - 889.4
   * - texel inputs, setup
     - ``l10_scan_by_leaf``
     - 1,047.4
     - 1,047.4
     - 1,104.7
     - 1,104.7

The check allows a Liberty view to be 1 ps better or 15 ps worse than the netlist at each interface. The largest gap on ``l10_scan_by_leaf`` is 7.4 ps, on the hold of the traversal inputs at SS. A fast view that carried the slow corner's clock-to-output, or a view written with a driver on the clock pins, would be far better than the netlist at hold and fail it.

The check on the final views
----------------------------

::

   CHECK views_files PASS 9 of 9 views (limit every view)
   CHECK views_gds PASS 1 top cells (ahe), 178.035 x 112.082 um (limit one top cell ahe on the die of ahe.def)
   CHECK views_sdc func PASS no outside file (limit the file alone)
   CHECK views_sdc shift PASS no outside file (limit the file alone)
   CHECK views_lef PASS 178.035 x 112.082 um, 457 signal pins on M4 M5 on their sides, VDD 14 and VSS 14 straps on M9, M1 to M9 blocked
   CHECK views_timing PASS 8 slacks within the tolerance (limit 2.0 ps of sign-off's in build/signoff/full/report.json)
   CHECK views_liberty PASS 48 port slacks agree (limit the Liberty view's slack at the pins 1.0 ps better to 15.0 ps worse than the netlist's)

The LEF is held to the routed DEF's die, to the pin sides of the floorplan (traversal west, texel east, AXI south, clocks, resets and scan pins on the south edge within 20 um of the west edge), to M1 to M7 for signals and M8 and M9 for supplies, and to blockages on M1 to M9 over the whole block. The outline, pin counts and sides and the supply straps are those of ``l10_regions_released``. ``make views-check-bad`` gave each part a bad view, and each failed:

::

   CHECK views_gds FAIL 212 top cells (OA331x2_ASAP7_75t_R NOR2xp33_ASAP7_75t_R OAI22x1_ASAP7_75t_R) (limit one top cell ahe on the die of ahe.def)
   CHECK views_sdc func FAIL line 1: source /opt/signoff/sdc.tcl (limit the file alone)
   CHECK views_lef FAIL hit_valid at (177.95, 4.42) on ['east'], not west (limit die of ahe.def, sides of the floorplan, signals on M1 to M7, supplies on M8 and M9)
   views check rejected every bad view, as it must

The first views of ``l10_scan_by_leaf`` kept the GDS of the build before it, because the final GDS was a target without a recipe of its own in ``flow/flow.mk``. Make kept the time that it had read before the final DEF was rebuilt and took the copy in the views as up to date, and ``views_gds``, which reads only the top cell and the outline, passed on it. The final GDS now has a recipe of its own (commit ``df1022d``), and the views take the new GDS. ``build/flow/views/ahe.gds`` of the current build is identical to ``build/flow/final/ahe.gds`` (68,366,896 bytes).

``make views`` took about a minute on ``l10_scan_by_leaf``, and ``make views-check`` about three and a half minutes, with two sessions of two threads at a time.

Mode constraints per corner, in the open timer
----------------------------------------------

The mode SDC files were written with both corners in one session of the layout tool. Each port budget then counted from the register nearest the mean clock arrival at both corners at once, while sign-off resolves the same files in one session of the open timer for each mode and corner. In the fresh clone of ``e452b4c`` the views of release 1.3 (``l10_texdefer_metal``) missed sign-off's shift-mode setup slack at SS by 2.5 ps, over the 2.0 ps tolerance, and ``make signoff`` failed on it (``runs/l10_metal.rst``).

The first change wrote one file per mode and corner, each in a session of the layout tool with its corner alone. That was not enough: on release 1.3 the shift-mode file at SS still counted from ``g_pair[4].u_pair.g_lane[1].u_lane.e3_value[3]``, where sign-off's own constraints as read (``timing/shift/SS/effective.sdc`` of its report folder) count from ``u_ctl.w_data[31]``, and release 1.2 now missed by 2.1 ps. The open timer, given the same routed DEF, SPEF, libraries and SDC, picked ``u_ctl.w_data[31]``, as sign-off does; the layout tool reading the DEF instead of its own database still picked the other register. The two registers lie 0.03 ps apart in the open timer's arrivals (300.21 and 300.18 ps against a mean of 300.35 ps at SS), so a small difference between the two timers' clock arrivals turns the pick. The mode files are therefore written by the open timer from the routed DEF, one session for each mode and corner: ``ahe_func_slow.sdc``, ``ahe_func_fast.sdc``, ``ahe_shift_slow.sdc`` and ``ahe_shift_fast.sdc``. The views check reads each corner's timing with its own file.

Every reference register of the new files, two per functional file and one per shift file, is sign-off's, in all four releases. Against a sign-off run of slack alone on each layout (``signoff run CONFIG --only slack -j 4``), with the tolerance left at 2.0 ps:

.. list-table:: Slack read back from the views against sign-off (ps): layout tool per corner (trial) / open timer per corner (now) / sign-off
   :header-rows: 1

   * - Mode and corner, setup
     - ``l10_scan_by_leaf`` (1.0)
     - ``l10_decerr_eco`` (1.1)
     - ``l10_respin_eco_margin`` (1.2)
     - ``l10_texdefer_metal`` (1.3)
   * - func, SS
     - 44.3 / 44.3 / 44.3
     - 44.9 / 44.2 / 44.2
     - 58.4 / 58.4 / 58.4
     - 58.4 / 58.4 / 58.4
   * - func, FF
     - 238.0 / 237.4 / 237.4
     - 237.6 / 237.5 / 237.5
     - 238.3 / 238.4 / 238.4
     - 238.6 / 238.5 / 238.5
   * - shift, SS
     - 6,368.4 / 6,367.9 / 6,367.9
     - 6,368.2 / 6,367.2 / 6,367.2
     - **6,359.4** / 6,357.3 / 6,357.3
     - 6,273.1 / 6,275.0 / 6,275.0
   * - shift, FF
     - 6,629.9 / 6,630.1 / 6,630.1
     - 6,627.4 / 6,627.4 / 6,627.4
     - 6,607.3 / 6,606.8 / 6,606.8
     - 6,566.5 / 6,566.4 / 6,566.4

Hold agreed to 0.1 ps in every case (1.0: 31.3 at SS and 13.7 at FF; 1.1: 31.1 and 13.7; 1.2: 26.2 and 11.9; 1.3: 25.8 and 11.9). The bold figure failed the check. ``make views-check views-check-bad`` then passed on all four releases, with the SDC bad case now on ``ahe_func_slow.sdc``::

   CHECK views_sdc func slow PASS no outside file (limit the file alone)
   CHECK views_sdc func fast PASS no outside file (limit the file alone)
   CHECK views_sdc shift slow PASS no outside file (limit the file alone)
   CHECK views_sdc shift fast PASS no outside file (limit the file alone)
   CHECK views_timing PASS 8 slacks within the tolerance (limit 2.0 ps of sign-off's in build/signoff/metal_slack_v/report.json)
   CHECK views_liberty PASS 48 port slacks agree (limit the Liberty view's slack at the pins 1.0 ps better to 15.0 ps worse than the netlist's)
   views check rejected every bad view, as it must

The Liberty views, the abstract and the netlist are still written by the layout tool; their figures did not change. The functional reference register of ``ctl_clk`` at FF on release 1.3 is the spare flop that holds ``TEX_DEFER`` (``spare_4_0_flop0``), as in sign-off.

Failed and not checked
----------------------

- No level above exists, so no router has reached the pins from outside, no flat timing across the hierarchy has been run with these views, and the clock-tree arcs of the Liberty views have not been balanced against another tree.
- The LEF carries no antenna figures, and none were checked. The GDS is read for its top cell and outline alone, and its DRC and LVS are sign-off's.
- The Liberty views are of functional mode only, and no typical-corner views are written.
- The two SPEF files are one extraction, since ASAP7 has one set of rules.
- ``make views-check`` is not part of CI, because it needs the routed layout and a sign-off report of it. ``make signoff`` runs it after sign-off.
- The timing sessions find 55 drivers without parasitics on ``l10_scan_by_leaf``, each of which drives no load: the four unread ``axi_wstrb`` inputs, eight tie cells, 37 unused carry outputs of the adders, and six ``INVx1`` repair inverters (``rebuffer645``, ``rebuffer646``, ``rebuffer647``, ``rebuffer1973``, ``rebuffer1976`` and ``rebuffer4022``) whose outputs have no load. The two clock leaf buffers that clocked nothing on ``l10_regions_released`` are gone.
- The flow's ECO extraction (``flow/extract.tcl``) still extracts without the kit's cut resistances. On ``l10_regions_released`` that extraction read setup at SS 4.2 ps better and hold 3.2 ps worse than sign-off. The clock-tree check now takes the cut resistances, and its 334.2 ps to the latest sink of ``l10_scan_by_leaf`` is read with them.
