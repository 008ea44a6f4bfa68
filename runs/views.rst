Hand-off views read back (``l10_regions_released``)
===================================================

The views of the routed layout ``l10_regions_released``, rebuilt on this machine, were written by ``make views`` and read back by ``make views-check`` as a new user would read them: from a shell started by ``env -i`` with an empty home folder and the standard path alone, with nothing but the kit's files and the views. A sign-off run of slack alone on the rebuilt layout (``signoff run signoff/ahe.toml --only slack -j 4 --out build/signoff/views_timing``) gave the recorded figures again, so it is the layout that was signed off.

::

   PASS  slack        36 of 36 items passed, 479 s
   figures: period_ns=1.176 setup_slack_ns=0.055466 hold_slack_ns=0.004469

Views as the rule first wrote them
----------------------------------

The rule already wrote each corner's Liberty view in a session of its own, from ``constraints/ahe_views.sdc``, which sets no port driver, and its SDC files sourced nothing. Read back, the netlist, SPEF and SDC missed sign-off's setup slack by up to 9.3 ps, and the timer with the kit's own libraries lost most of shift mode.

The SPEF came from the layout tool's own extractor, which read setup at SS 9.3 ps worse than sign-off. The open extractor, which sign-off uses, read it 4.2 ps better (59.7 ps) and hold 3.2 ps worse (11.0 ps) when run as the flow's ECO runs it, because the technology LEF gives the cuts no resistance and sign-off sets them from the kit. The views now take the open extractor with the cut resistances of the kit's RC settings, and their SPEF equals sign-off's in all but its date line.

The kit's clock gates make the clock arc depend on the enables, and OpenSTA passes no edge through a gate whose test enable is held at 1. With the kit's libraries, shift mode at SS read 9,390.2 ps of setup slack and 237.6 ps of hold slack, against sign-off's 6,417.5 and 14.2 ps. ``make views`` now writes copies of the sequential libraries without that condition into ``gate_liberty/``, and the views are made and read with them. The integration notes tell the user to do the same.

The SDC files were written before the parasitics were read, with the slow corner alone. They are now written after the SPEF is read, with both corners loaded, so that each port budget counts from the register nearest the mean arrival at both corners. That moved setup in shift mode at SS from 0.6 ps under sign-off's to 0.5 ps over it, since sign-off picks its register at each corner alone, which one file cannot do. With both corners loaded, the writer named the slow library of the port driver, and a session of the fast corner stopped on it:

::

   [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.
   Error: ahe_func.sdc, 1082 STA-0115

The rule now drops the library name from ``set_driving_cell``, so that each corner takes its own driver.

.. list-table:: Slack read back from the netlist, SPEF and SDC of the views (ps), against sign-off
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

The old views are read here with the copies of the sequential libraries. The worst paths read back are sign-off's own. In functional mode setup at SS ends in the multiply-accumulate of lane 1 in pair 1 (``g_lane[1].u_lane.a[10]`` to ``partial_high[23]``), and hold at FF runs from ``u_sequencer.r_mask[9]`` to ``u_sequencer.pc[38]`` in both modes. In shift mode setup at SS runs from ``core_rst_n`` to ``u_texel.u_queue.out_data[36]``, a port path, which is why the choice of reference register shows there.

Liberty views against the netlist
---------------------------------

The check times the ports against the clock pins twice at each corner, once on the netlist with its SPEF and once on the Liberty view inside a wrapper, with the clocks, case analysis, loads and derates of the functional SDC and no port budget. The first comparison read every output 5% better on the Liberty view, 25 ps at SS on the traversal outputs. The Liberty views hold the block's derates in their setup and hold checks and give clock-to-output delays without derate, so a level above must apply its cell-delay derate to the ``ahe`` cell as to any other cell. The check now applies the global derates in both sessions. The integration notes state the rule.

Every interface then agreed within 1 ps but two, where the Liberty view is the more pessimistic:

.. list-table:: Port slack with no budget, netlist against Liberty view (ps)
   :header-rows: 1

   * - Ports and check
     - Netlist at SS
     - Liberty at SS
     - Netlist at FF
     - Liberty at FF
   * - traversal inputs, setup (``hit_valid``)
     - 966.8
     - 953.0
     - 1,053.4
     - 1,045.5
   * - AXI inputs, hold
     - -234.1
     - -238.2
     - -128.3
     - -131.9
   * - traversal outputs, setup
     - 642.8
     - 642.5
     - 873.4
     - 873.2
   * - texel inputs, setup
     - 1,085.9
     - 1,086.0
     - 1,131.2
     - 1,131.2

The check allows a Liberty view to be 1 ps better or 15 ps worse than the netlist at each interface. A fast view that carried the slow corner's clock-to-output, or a view written with a driver on the clock pins, would be far better than the netlist at hold and fail it.

The check on the final views
----------------------------

::

   CHECK views_files PASS 9 of 9 views (limit every view)
   CHECK views_gds PASS 1 top cells (ahe), 178.035 x 112.082 um (limit one top cell ahe on the die of ahe.def)
   CHECK views_sdc func PASS no outside file (limit the file alone)
   CHECK views_sdc shift PASS no outside file (limit the file alone)
   CHECK views_lef PASS 178.035 x 112.082 um, 457 signal pins on M4 M5 on their sides, VDD 14 and VSS 14 straps on M9, M1 to M9 blocked
   CHECK views_timing PASS 8 slacks within the tolerance (limit 2.0 ps of sign-off's in build/signoff/views_timing/report.json)
   CHECK views_liberty PASS 48 port slacks agree (limit the Liberty view's slack at the pins 1.0 ps better to 15.0 ps worse than the netlist's)

The LEF is held to the routed DEF's die, to the pin sides of the floorplan (traversal west, texel east, AXI south, clocks, resets and scan pins on the south edge within 20 um of the west edge), to M1 to M7 for signals and M8 and M9 for supplies, and to blockages on M1 to M9 over the whole block. ``make views-check-bad`` gave each part a bad view, and each failed:

::

   CHECK views_gds FAIL 212 top cells (OA331x2_ASAP7_75t_R NOR2xp33_ASAP7_75t_R OAI22x1_ASAP7_75t_R) (limit one top cell ahe on the die of ahe.def)
   CHECK views_sdc func FAIL line 1: source /opt/signoff/sdc.tcl (limit the file alone)
   CHECK views_lef FAIL hit_valid at (177.95, 1.63) on ['east'], not west (limit die of ahe.def, sides of the floorplan, signals on M1 to M7, supplies on M8 and M9)
   views check rejected every bad view, as it must

A whole ``make views`` took 1 minute 40 seconds, and ``make views-check`` 3 minutes, with two sessions of two threads at a time.

Not checked
-----------

- No level above exists, so no router has reached the pins from outside, no flat timing across the hierarchy has been run with these views, and the clock-tree arcs of the Liberty views have not been balanced against another tree.
- The LEF carries no antenna figures, and none were checked. The GDS is read for its top cell and outline alone, and its DRC and LVS are sign-off's.
- The Liberty views are of functional mode only, and no typical-corner views are written.
- The two SPEF files are one extraction, since ASAP7 has one set of rules.
- ``make views-check`` is not part of CI, because it needs the routed layout and a sign-off run of slack on it.
- The timing sessions find 51 drivers without parasitics. Each drives no load: the unread ``axi_wstrb`` inputs, eight tie cells, unused carry outputs of the adders, and two clock leaf buffers below the root gate (``clkbuf_leaf_3__0132_`` and ``clkbuf_leaf_4__0132_``) that clock nothing.
- The flow's ECO extraction (``flow/extract.tcl``) and the clock-tree check extract without the kit's cut resistances. On this layout that extraction read setup at SS 4.2 ps better and hold 3.2 ps worse than sign-off, and its effect on the clock-tree check's insertion and skew was not measured.
