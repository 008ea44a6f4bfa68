Hold repair and scan chains (``l10_leaf_order`` to ``l10_scan_by_leaf``)
=========================================================================

``l10_regions_released`` passed sign-off with 5,926 hold buffers, about an eighth of its 49,752 cells, and still only +4.5 ps of hold at the fast corner. Its scan chains held 1,237 or 1,238 core flops each and 162 control flops in the last, so the longest chain was 12% above the balanced length. This record classifies the endpoints that the repair buffered, fixes the largest classes at their cause, and balances the chains. The targets were +10 ps of hold at the fast corner in both modes with at most 4,000 hold and repair buffers together, and +30 ps of setup at the slow corner.

Classes before the change
-------------------------

``make hold-classes`` reads a routed layout at the fast corner with the flow's constraints (``scan_en`` free), extracts the routed wires and takes the worst hold path through each buffer that the repair named ``hold<N>``. It sorts the path by its endpoint and gives the late clock arrivals at both registers, whose difference is the skew between them.

.. list-table:: ``l10_regions_released``, fast corner, extracted
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Launch (ps)
     - Capture (ps)
     - Skew (ps)
   * - scan ``QN`` to ``SI``, between leaves
     - 3,204
     - 3,537
     - 194.6
     - 195.6
     - +0.7
   * - macro write data
     - 483
     - 1,077
     - 191.1
     - 175.9
     - -17.6
   * - macro address and enables
     - 52
     - 96
     - 195.3
     - 175.6
     - -19.7
   * - input ports
     - 309
     - 881
     - 
     - 185.9
     - 
   * - functional, between leaves
     - 221
     - 239
     - 185.9
     - 201.9
     - +15.6
   * - functional, within one leaf
     - 13
     - 15
     - 189.9
     - 189.9
     - 0
   * - between ``ctl_clk`` and ``core_clk``
     - 45
     - 81
     - 169.7
     - 189.9
     - +20.3

The scan hops are 60% of the buffers, but their median skew is 0.7 ps, so a systematic skew between leaves is not the cause. A hop from one flop's ``QN`` to the next flop's ``SI`` has no logic, and at the fast corner the SDFH scan input's hold requirement with the 10 ps hold uncertainty and the OCV derate is about as long as the clock-to-output delay. Such a hop sits a few ps either side of the repair's margin wherever it runs. Macro inputs are the second class. The 35 ps macro lead was set at the slow corner, and at the fast corner the macros were clocked only 15 to 20 ps ahead of their input registers, against the 50 ps hold requirement of their typical views, so each input took two or three buffers. Input ports took almost three buffers each, because their minimum input delay is zero at the registers' mean arrival. A further 1,020 of the buffers were placed after placement, under ideal clocks, on macro inputs and ports, before any tree existed.

Attempts
--------

``l10_leaf_order`` stitched the chains again once the tree was built (``flow/scan_order.tcl``), so that each leaf's flops shift in one run and the chain passes from later leaves to earlier ones. The macro lead became up to 80 ps at the slow corner where the inputs' setup slack allows it (``flow/cts_post.tcl``), the hold repair after placement was dropped and the margin rose to 15 ps. It took 5,065 hold buffers. 2,265 of them sat on hops within one leaf, with no skew at all, which confirmed that the scan hops are short paths and not skew. Dropping the placement repair also dropped its setup sizing, and setup at global route fell to +9.0 ps on the root gate's enable. No sign-off was run.

``l10_leaf_order_unbuffered`` also discarded the buffers that timing-driven global placement keeps (3,411 named ``rebuffer``, set for this run alone with ``GPL_KEEP_OVERFLOW`` = 0 in the environment). The repair after placement put 1,806 back for slew and the repair after the tree 1,732 more for setup, and hold took 5,269. Those buffers serve the design's wide buses, so the setting was not kept. No sign-off was run.

``l10_delay_cells_10`` and ``l10_delay_cells_15`` repair setup alone after placement (``flow/place_repair.tcl``), which restored the sizing, and free the kit's HB delay cells for hold repair, which the flow's exclusion of the weak ``xp`` cells had barred. A delay cell gives two to three times the delay of a ``BUFx2``. With a 10 ps margin the repair placed 1,948 delay cells, but sign-off found one scan input port path 1.8 ps short of hold at the fast corner, 12 ps worse than the router's timer had it. With the 15 ps margin, ``l10_delay_cells_15`` met both timing targets at sign-off. Its tree builder had also taken 50 delay cells as tree buffers, though, and the latest register saw the clock at 361 ps against the limit of 350 ps.

``l10_tree_without_delay_cells`` kept the delay cells out of the tree and freed them again for the repair after it. Its latest register still saw the clock at 354 ps with sign-off's extraction. The own clock-tree check had read 343 ps on the same layout, because its extraction gave the cuts no resistance, and it now takes them from the kit's RC settings as sign-off does. The path to that register passed the root gate, the lane-pair gate and a bank gate, and its last leaf buffer, a ``BUFx8`` driving a cluster of up to 24 registers within 25 um, took 40 ps. ``l10_clusters_20`` (clusters of 20 within 25 um) reached 352 ps. ``l10_clusters_16`` builds the leaves from clusters of 16 within 20 um and reached 334 ps with 60 ps of skew, at the cost of about 100 more leaf buffers and of more hops between leaves, which took about 1,100 more hold buffers.

Sign-off's equivalence check then failed on ``l10_clusters_16``: 17 result bits of one lane differed from the RTL. The second stitch had found each chain's tail by walking back from the ``scan_out`` port through repeaters, and reconnected the first one that a flop drove. On one chain that repeater was a repair buffer that also fed the lane's adder, and it was moved to another flop. Every run from ``l10_leaf_order`` on carried the fault, which changes a few nets and not the figures above. The stitch now gives each ``scan_out`` port a new driver of its own. ``l10_scan_by_leaf`` is ``l10_clusters_16`` with that fix, and it is the default build.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Hold buffers
     - Repair buffers
     - Setup (ps)
     - Hold at FF (ps)
     - Latest register (ps)
   * - ``l10_regions_released``
     - 5,926
     - 3,364
     - +55.5 (s)
     - +4.5 (s)
     - 324, cuts without resistance
   * - ``l10_leaf_order``
     - 5,065
     - 3,951
     - +9.0
     - not run
     - not read
   * - ``l10_leaf_order_unbuffered``
     - 5,269
     - 2,888
     - +22.9
     - not run
     - not read
   * - ``l10_delay_cells_10``
     - 1,948
     - 3,366
     - +58.3 (s)
     - -1.8 (s)
     - not read
   * - ``l10_delay_cells_15``
     - 4,514
     - 3,366
     - +44.1 (s)
     - +12.0 (s)
     - 361
   * - ``l10_tree_without_delay_cells``
     - 4,608
     - 3,425
     - +47.4
     - +15.0
     - 354
   * - ``l10_clusters_20``
     - 4,824
     - 3,351
     - +62.4
     - +15.0
     - 352
   * - ``l10_clusters_16``
     - 5,718
     - 3,381
     - +63.9 (s)
     - +13.0 (s)
     - 334
   * - ``l10_scan_by_leaf``
     - 5,735
     - 3,357
     - +44.3 (s)
     - +13.7 (s)
     - 334

Setup and hold marked (s) are sign-off's, the others the router's at global route. Repair buffers are the buffers and inverter pairs that the repairs name ``rebuffer``, ``load_slew`` and ``max_cap``, without the port buffers. The latest register is read by ``make check-clock-tree`` at the slow corner with the late derate.

Classes after the change
------------------------

.. list-table:: ``l10_scan_by_leaf``, fast corner, extracted
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Launch (ps)
     - Capture (ps)
     - Skew (ps)
   * - scan ``QN`` to ``SI``, within one leaf
     - 2,263
     - 2,263
     - 190.3
     - 190.3
     - 0
   * - scan ``QN`` to ``SI``, between leaves
     - 561
     - 610
     - 190.9
     - 190.9
     - +0.1
   * - macro write data
     - 796
     - 1,084
     - 189.7
     - 158.1
     - -33.2
   * - macro address and enables
     - 75
     - 111
     - 190.4
     - 157.6
     - -34.7
   * - input ports
     - 329
     - 791
     - 
     - 187.2
     - 
   * - functional, between leaves
     - 664
     - 769
     - 188.6
     - 192.8
     - +4.3
   * - functional, within one leaf
     - 41
     - 56
     - 205.6
     - 205.6
     - 0
   * - between ``ctl_clk`` and ``core_clk``
     - 40
     - 51
     - 181.4
     - 183.2
     - +2.0

Each scan hop now takes at most about one buffer, and 2,263 of the 2,824 buffered hops share a leaf, so their slack before repair lay between zero and the 15 ps margin with no skew at all. The macros are clocked 33 ps ahead of their input registers at the fast corner, in place of 15 to 20 ps, and an input takes 1.4 cells in place of 2.2. The input ports take 2.4 cells in place of 2.9. The functional class grew with the smaller leaf clusters and their 60 ps of skew.

Result
------

.. list-table:: Before and after (sign-off, except where named)
   :header-rows: 1

   * - Figure
     - ``l10_regions_released``
     - ``l10_scan_by_leaf``
   * - hold buffers
     - 5,926
     - 5,735
   * - repair buffers
     - 3,364
     - 3,357
   * - cells with taps
     - 49,752
     - 49,705
   * - standard-cell area
     - 6,949.8 um\ :sup:`2`
     - 6,824.1 um\ :sup:`2`
   * - hold at SS, func and shift
     - +14.2 ps
     - +31.3 ps
   * - hold at FF, func and shift
     - +4.5 ps
     - +13.7 ps
   * - setup at SS
     - +55.5 ps
     - +44.3 ps
   * - latest register, sign-off's extraction
     - not read
     - 334 ps
   * - longest scan chain
     - 1,238 flops
     - 1,104 flops
   * - full-load standard-cell power, TT (``make power-report``)
     - 16.09 mW
     - 15.38 mW

The hold target of +10 ps at the fast corner in both modes and the setup target of +30 ps are met. The target of at most 4,000 hold and repair buffers together is missed after three different attempts, by 5,735 and 3,357. The scan hops are the cause of the first figure: a hop from ``QN`` to ``SI`` has no logic, and about a third of the 8,825 hops lie within the 15 ps margin that sign-off needed to read +10 ps, however the chain is ordered. A lower margin buys buffers with hold slack, as ``l10_delay_cells_10`` showed. The second figure is the wide buses' need for slew and setup buffers, which ``l10_leaf_order_unbuffered`` showed to come back when the placement's buffers are discarded. Neither the scan cells nor the buses can change without a change of the RTL or the kit's cells, which is outside this work.

The scan shift simulation runs through all eight chains of the routed netlist in ``make checks``, and the floorplan check held the placed chains to 1% of their mean and rejected its case of unequal chains. No lockup latch is used, because the control tree is built to within 10 ps of the core tree's mean arrival and a hop between the two trees is timed like any other. The runs before ``l10_scan_by_leaf`` had no whole sign-off, and the attempts without (s) in the table had no sign-off at all.
