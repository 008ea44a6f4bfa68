Layout runs
===========

Each row is one run of the layout flow, named by the design and what changed in it. Setup figures are at the slow corner with the late derate, and hold is the worse of the two corners, both from the router's own timer unless marked (s) for the sign-off run. Insertion and skew of the core clock are read by ``make check-clock-tree`` on the routed DEF with extracted wires. Cells count standard cells without fillers, taps included. Area is standard-cell area.

``make layout-image`` draws ``ahe_layout.png`` (the standard cells coloured by unit, with the macros and the port sides) and ``make clock-image`` draws ``ahe_clock_tree.png``, both from the routed layout in ``build/flow/final``, which held ``l10_regions_released`` when they were drawn.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cells
     - Area (um2)
   * - ``l8_trial``
     - placement
     - +58
     - 0
     - n/a
     - n/a
     - n/a
     - 34,265
     - n/a
   * - ``l8_tree_stock``
     - clock tree
     - n/a
     - n/a
     - not repaired
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``l8_tree_corner``
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``l8_route_grid``
     - detailed route
     - +13
     - 0
     - +7.2
     - 0
     - 21
     - 42,491
     - 6,000
   * - ``l8_gds``
     - GDS
     - +38.7
     - 0
     - +4.1
     - 0
     - 0
     - 42,584
     - 6,002
   * - ``l10_gds``
     - GDS
     - +54.7
     - 0
     - +1.1
     - 0
     - 0
     - 53,673
     - 7,458
   * - ``l10_packed_gds``
     - GDS
     - +55.8
     - 0
     - +5.1
     - 0
     - 0
     - 51,542
     - 7,279
   * - ``l10_macro_taps``
     - GDS, sign-off
     - +62.2 (s)
     - 0 (s)
     - +4.3 (s)
     - 0
     - 0
     - 51,905
     - 7,300
   * - ``l10_clock_eco``
     - GDS, sign-off of timing and routing
     - +62.1 (s)
     - 0 (s)
     - +3.3 (s)
     - 0
     - 0
     - 52,087
     - 7,316
   * - ``l10_regions_released``
     - GDS, sign-off
     - +55.5 (s)
     - 0 (s)
     - +4.5 (s)
     - 0
     - 0
     - 49,752
     - 6,950
   * - ``l10_hold_15``
     - GDS
     - +66.0
     - 0
     - +15.0 at global route
     - 0
     - 0
     - 53,642
     - 7,295

The runs are recorded in ``l8_trial`` (the lane-count trial, in the record of the lane count), ``clock_tree.rst`` (the three ``l8_tree`` runs), ``l8_route_grid.rst``, ``l10_signoff.rst`` and ``l10_release.rst``. ``l10_regions_released`` is the layout that is handed over, and ``signoff.csv`` holds the figures of its sign-off run.
