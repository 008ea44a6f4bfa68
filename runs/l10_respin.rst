Release 1.2: a new layout on release 1.0's die and pins (``l10_grid_stock`` to ``l10_respin_eco_margin``)
=========================================================================================================

Release 1.2 lays out the sources of release 1.1 anew, with the die, the core and every signal pin of release 1.0 taken from its routed layout (``make frozen-outline`` writes them into ``flow/respin/``). Three things change against release 1.0: a power grid with more margin, the placement of the texel port looked at and explained, and spare cells for metal-only fixes. The flow is release 1.0's in every other setting, in its own folder ``build/respin`` (``make release-1.2``).

Power grid
----------

``scripts/drop_map.py`` splits sign-off's drop files of ``l10_scan_by_leaf`` into 24 regions. The north row of regions, 40 um and more from the bump rows at y = 24 and 72 um, holds the worst drop of both nets, 16.4 mV on VDD at the context macro of pair 0 and 16.2 mV on VSS at the even staging macro. Near a bump the drop is 6 to 7 mV. The current into the worst regions arrives laterally on M8 and M9:

::

   VDD: worst drop 16.36 mV (2.34%) at g_pair\[0\].u_pair.u_context_a.u_macro (36.6, 96.9)
   region (30 to 59, 84 to 112 um): 3.20 mA crosses its edges
     M6      0.32 mA    9.9%
     M8      2.20 mA   68.7%
     M9      0.58 mA   18.3%
   VSS: worst drop 16.19 mV (2.31%) at u_texel.u_stage_even.u_macro (172.7, 96.9)
   region (148 to 178, 84 to 112 um): 2.08 mA crosses its edges
     M7      0.67 mA   32.5%
     M8      0.63 mA   30.1%
     M9      0.51 mA   24.6%

M8 allows straps of 2.0 um at most (``MAXWIDTH`` in the technology LEF) and M7 of 0.544 um, so more metal means more straps rather than wider ones. ``make grid-trial`` draws a grid anew on the routed layout of release 1.0 and runs sign-off's drop analysis on it alone. Release 1.0's own grid drawn that way gave sign-off's figure again, so the trial reads the same as sign-off.

.. list-table:: Grid trials on ``l10_scan_by_leaf`` (``make grid-trial``)
   :header-rows: 1

   * - Run
     - Grid
     - VDD / VSS drop
     - Widest M8 / M9 segment current, VSS
   * - ``l10_grid_stock``
     - release 1.0 (``GRID_PDN=flow/pdn.tcl``)
     - 2.34% / 2.31%
     - 3.96 / 6.85 mA
   * - ``l10_grid_pairs_6um``
     - 2.0 um M8 and M9 straps, pairs every 6 um (``flow/respin/pdn.tcl``)
     - 1.52% / 1.51%
     - 2.50 / 4.29 mA
   * - ``l10_grid_m7_dense``
     - the same with M7 straps every 5.4 um
     - 1.35%
     - not read

The second grid was taken. The third would take another 12% of the M7 tracks, which signals use over the macros, for 0.17 points. The goal set before the run was 2.16% on each rail. On release 1.2's own layout sign-off reads 1.21% on VDD and 1.20% on VSS, against 2.34% and 2.31% on release 1.0, with the same worst points. The trial on release 1.0's layout read higher than release 1.2's own layout, and the cause was not traced.

.. list-table:: Worst drop by region, north row (mV, sign-off)
   :header-rows: 1

   * - Layout
     - Net
     - x 0
     - x 30
     - x 59
     - x 89
     - x 119
     - x 148
   * - ``l10_scan_by_leaf``
     - VDD
     - 15.3
     - 16.4
     - 14.0
     - 15.8
     - 13.6
     - 10.8
   * - ``l10_respin_eco_margin``
     - VDD
     - 7.3
     - 8.5
     - 7.5
     - 8.2
     - 7.1
     - 5.9
   * - ``l10_scan_by_leaf``
     - VSS
     - 9.5
     - 13.2
     - 15.0
     - 14.7
     - 14.1
     - 16.2
   * - ``l10_respin_eco_margin``
     - VSS
     - 4.8
     - 6.5
     - 7.9
     - 7.6
     - 7.4
     - 8.4

Sign-off's grid, routing and DRC checks pass with the new straps. The M9 straps are the block's supply pins, so the LEF and the integration notes give the new ones.

Texel port
----------

``make texel-report`` lists the texel port's cells, the cells west of the lane-pair columns by register and kind, the far ends of their nets and the repair buffers on the unit's nets. On ``l10_scan_by_leaf`` 1,664 of the unit's 7,403 cells lie west of x = 15.1 um. They are 472 row registers ``u_texel.u_queue.g_row[*].data[64L+32 .. 64L+55]``, bits 32 to 55 of every lane's request in both rows, 21 of the 24 link registers ``out_data[55:32]``, and their fill and drain muxes. A lane's texel request is {b, a} and its verdict {code, b[23:0]} (``ahe_lane``), so the fill muxes of both queues load the same 240 operand nets. 923 fill-mux inputs of the west cells share their nets with the verdict queue's muxes, at a mean x of 7.7 um. No scan hop, clock gate, reset or reservation signal holds them there. The placement is sound and the picture shows it correctly, and it was the plan that did not describe it.

A region that holds every texel-port cell in the east column was tried at placement (``l10_respin_texel_east``, a copy of the flow with this floorplan hook added):

::

   source $::env(FLOW_DIR)/regions.tcl
   source $::env(FLOW_DIR)/columns.tcl
   set left [expr {$core_x + (1.0 - $east_share) * $core_width}]
   set region [odb::dbRegion_create $block texel]
   $region setRegionType INCLUSIVE
   odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_y * $dbu)}] \
     [expr {round(($core_x + $core_width) * $dbu)}] [expr {round(($core_y + $core_height) * $dbu)}]
   set group [odb::dbGroup_create $region texel]
   foreach inst [$block getInsts] {
     if {[string match u_texel* [$inst getName]] && ![[$inst getMaster] isBlock]} { $group addInst $inst }
   }

.. list-table:: Placement with and without the texel region (router's timer, slow corner)
   :header-rows: 1

   * - Run
     - Placed wire (half-perimeter)
     - Cells
     - SLVT share
     - Worst setup slack
   * - ``l10_respin_spares``
     - 380.4 mm
     - 39,386
     - 4.0%
     - +44.3 ps
   * - ``l10_respin_texel_east``
     - 405.9 mm
     - 40,013
     - 7.6%
     - +55.5 ps

The region lengthened the placed wire by 6.7%, added 627 cells and nearly doubled the SLVT share for 11 ps of setup slack, so release 1.2 keeps the slices beside the verdict queue and the plan now says so (Floorplan). The crossing then lies on the output path of ``tex_req_data[55:32]``, which keep 185 ps of setup slack at SS on the hand-off views of ``l10_respin_eco_margin`` against 210 ps or more on the other bits.

.. list-table:: Texel port before and after (routed, ``make texel-report``)
   :header-rows: 1

   * - Figure
     - ``l10_scan_by_leaf``
     - ``l10_respin_eco_margin``
   * - cells, box and mean (um)
     - 7,403, (1.9, 1.2) to (175.1, 107.3), mean (116.6, 40.3)
     - 7,357, (4.3, 1.2) to (176.0, 107.3), mean (116.7, 41.1)
   * - cells west of the pair columns, mean
     - 1,664, (9.2, 46.3)
     - 1,641, (9.6, 45.4)
   * - routed signal wire on the unit's nets
     - 116.3 mm
     - 115.9 mm
   * - repair, hold and clock buffers on the unit's nets
     - 1,900
     - 1,745

Spare cells
-----------

``flow/respin/spares.tcl`` places 32 sets before detailed placement on a grid of 9 by 4 points, 19.54 by 27.47 um apart. Four points fall on macros with no free spot within 4 um and ten move 1.0 to 3.8 um. A set holds two NAND2x1, two NOR2x1, three INVx2, two BUFx2, an AO22x1 that serves as a mux, an SDFHx1 and a TIELOx1, 1.21 um\ :sup:`2`. All 32 take 38.7 um\ :sup:`2`, 0.60% of the standard-cell area. The design review of release 1.2 changed two things after ``l10_respin_spares``. The flop was a ``DFFHQNx1``, which no fix could put on a scan chain, and detailed placement after the clock tree moved 87 spare cells by up to 3 um. ``l10_respin_fixed_spares`` and the runs after it use a scan flop and fix every spare cell once detailed placement is done.

::

   spares: 32 sets, 384 cells, 38.7 um2, 0.60% of 6467 um2 of standard cells
   pass 32 spare sets, 32 planned
   pass 32 spare sets complete, each with nand, nor, inverter, buffer, and-or, flop and tie cells
   pass every spare input tied to its set's tie cell
   pass no spare output has a load
   pass every flop within 20 um of a complete spare set, the farthest at 18.3 um
   pass spare cells 38.7 um2, 0.56% of 6918 um2 of standard cells, limit 1%
   pass 384 spare cells with the sizes and places of ahe_place.def
   spare check rejected the resized spare gate, as it must

These lines are ``make check-spares`` on the routed layout of ``l10_respin_eco_margin``. The floorplan check in CI holds the same rules on the placed layout and rejects ``tests/cases/spares_clustered``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``l10_respin_place``
     - frozen die and pins, the new grid, no spares
     - placed, sign-off's frozen check passed on the placed layout, setup +75.6 ps under ideal clocks
   * - ``l10_respin_spares``
     - spare sets with plain flops
     - routed and signed off: every check but slack passed, hold at FF -2.9 ps on ten hops between ``core_clk`` and ``ctl_clk`` registers
   * - ``l10_respin_texel_east``
     - a region for the texel port in the east column
     - placed only, not taken (Texel port)
   * - ``l10_respin_fixed_spares``
     - scan spare flops, spare cells fixed after detailed placement
     - SIGNOFF PASS, but the project's clock-tree check read 399 ps of insertion and 94 ps of skew against 350 and 80
   * - ``l10_respin_trunk``
     - trunk repeaters below BUFx12f made BUFx12f after the tree is built
     - routed, 361 ps and 73 ps
   * - ``l10_respin_trunk_loads``
     - every trunk repeater with at most four loads made BUFx12f, the BUFx24 before the root gate too
     - routed, 353 ps and 74 ps
   * - ``l10_respin_slvt_tree``
     - every buffer and inverter of the tree made SLVT
     - routed, 344 ps and 74 ps, but sign-off read +4.0 ps of hold at FF on a path from a lane pair to the control unit
   * - ``l10_respin_eco_margin``
     - the hold repair after the control tree's trim keeps 15 ps of margin
     - SIGNOFF PASS with every goal, release 1.2

The tree builder's settings are release 1.0's, but it built another tree on the new placement: BUFx4 repeaters between the root gate and four unit gates, one of them 75 ps long, and a BUFx24 before the root gate that drove 2.7 fF and loaded the buffer before it. The plan's trunk is built of BUFx12f repeaters, so the first two fixes size the trunk to it. The latest register still lay 3 ps beyond the limit, behind three levels of LVT buffers in pair 3, and the third fix made every cell of the tree SLVT, which moved every register earlier by about the same share.

On the routed layout the flow trims the control tree to the core tree's latency on extracted wires and then repairs hold with no margin. That trim was 1.4 ps on release 1.0, but 32 to 34 ps on ``l10_respin_spares`` and ``l10_respin_slvt_tree``, and the paths between the two trees took it in full. On release 1.2 that repair now keeps the 15 ps margin of the tree step, which added 25 hold buffers and rerouted 53 nets. Release 1.0's flow still passes no margin, and its routed layout came out byte for byte the same after the change.

Sign-off of ``l10_respin_eco_margin`` (``signoff run signoff/ahe_respin.toml --record``):

::

   PASS  frozen       4 of 4 items passed, 91 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  clocks       13 of 13 items passed, 654 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ahe_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

On the same layout the routed netlist was proved equal to the patched RTL (EQUIVALENT), every own check of ``make checks`` passed, ``make check-spares`` passed and rejected its resized spare, and the views check passed with the abstract held to release 1.0's:

::

   CHECK clock_tree PASS insertion 344 ps, skew 75 ps, extracted (limit 350 ps, 80 ps)
   CHECK scan_shift PASS 8 chains of 1103 to 1104 flops, 64 bits each (limit every chain shifts)
   CHECK power_ratios PASS full 15.615 mW, quarter 4.621 mW, idle 0.178 mW, quarter 29.6%, idle 1.1% (limit idle 15%, quarter 40% of full load)
   CHECK views_lef_reference PASS size and 457 signal pins unchanged, supplies VDD 14 to 29 shapes, VSS 14 to 29 shapes

Sign-off's report of the same layout reads 35,157 logic cells, 29 of 30 mutants caught and 15 of 20 in control logic (96.7% and 75%), and the clock pins' slew at TT at most 20.7 ps::

   clocks slew/func/TT 20.684 ps (at most 60), g_pair[3].u_pair.g_lane[1].u_lane.b[26]$_DFF_P_/CLK; 0 of 8825 pins over

.. list-table:: Release 1.0 and release 1.2 (sign-off, except where named)
   :header-rows: 1

   * - Figure
     - Goal for 1.2
     - ``l10_scan_by_leaf``
     - ``l10_respin_eco_margin``
   * - static drop, VDD / VSS
     - at most 2.16%
     - 2.34% / 2.31%
     - 1.21% / 1.20%
   * - setup at SS, ``func``
     - at least +30 ps
     - +44.3 ps
     - +58.4 ps
   * - hold at FF, both modes
     - at least +10 ps
     - +13.7 ps
     - +11.9 ps
   * - hold buffers (``make hold-classes``)
     - at most 5,735
     - 5,735
     - 4,710
   * - repair buffers (``rebuffer`` and ``load_slew`` cells)
     - at most 3,357
     - 3,357
     - 3,314
   * - insertion and skew (``make check-clock-tree``)
     - at most 350 ps and 80 ps
     - 334 ps and 60 ps
     - 344 ps and 75 ps
   * - SLVT share (``make check-vt-share``)
     - at most 35%
     - 1.7%
     - 4.5%
   * - idle and quarter-load power ratios
     - at most 15% and 40%
     - 0.8% and 28.9%
     - 1.1% and 29.6%
   * - cells with taps, standard-cell area (router)
     - 
     - 49,705, 6,946 um\ :sup:`2`
     - 49,062, 6,918 um\ :sup:`2`
   * - power at full load
     - 
     - 34.32 mW
     - 34.56 mW
   * - mean clock arrival at SS, skew (sign-off)
     - 
     - 288 ps, 56 ps
     - 300 ps, 64 ps

The repair-buffer count moves by about 80 between runs of the same design: 3,305 on ``l10_respin_spares``, 3,383 on ``l10_respin_fixed_spares`` and 3,314 on the release. Most repair buffers are placed by timing-driven global placement for slew and wire length on the wide buses, as in release 1.0 (the hold repair record), and 3,314 keeps 43 of them in hand.

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit ``9bf7a4a``, with an empty home and nothing beside it, rebuilt release 1.2 in ``build/respin`` with the same routed DEF, byte for byte, and exited 0 in 89 minutes, 32 of them for release 1.2:

::

   SIGNOFF PASS ahe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ahe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ahe_respin: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not run or not checked here: a trial of a fix that uses a spare cell, so the metal-only route of a fix is planned and not shown, and the cause of the lower drop on release 1.2's own layout than in the grid trial.
