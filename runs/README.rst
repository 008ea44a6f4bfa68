Layout runs
===========

Each row is one run of the layout flow, named by the design and what changed in it. Setup figures are at the slow corner with the late derate, and hold is the worse of the two corners, both from the router's own timer unless marked (s) for the sign-off run. Insertion and skew of the core clock are read by ``make check-clock-tree`` on the routed DEF with extracted wires. Cells count standard cells without fillers, taps included. Area is standard-cell area. Setup and hold are estimates at the macro pins, since the macros have typical views only.

``make metal-layout-image`` draws ``ahe_metal_layout.png`` from release 1.3's routed layout in ``build/metal/routed``: the spare cells in use in red, the other spare cells in black and the wires of the nets that the ECO changed, coloured by layer, over the strip of the die that they cross. It held ``l10_texdefer_metal`` when the picture was drawn. ``make respin-layout-image`` draws ``ahe_respin_layout.png`` from release 1.2's routed layout in ``build/respin/final``, with the spare cells in black. It held ``l10_respin_eco_margin`` when the picture was drawn. ``make layout-image`` draws ``ahe_layout.png`` (the standard cells coloured by unit, with the macros and the port sides) and ``make clock-image`` draws ``ahe_clock_tree.png``, both from the routed layout in ``build/flow/final``, which held ``l10_scan_by_leaf`` when they were drawn.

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
   * - ``l10_leaf_order``
     - routing
     - +9.0
     - 0
     - +15.0 at global route
     - 0
     - 0
     - 49,449
     - 7,083
   * - ``l10_leaf_order_unbuffered``
     - routing
     - +22.9
     - 0
     - +15.0 at global route
     - 0
     - 0
     - 48,805
     - 6,987
   * - ``l10_delay_cells_10``
     - GDS, sign-off of timing
     - +58.3 (s)
     - 0 (s)
     - -1.8 (s)
     - 0
     - 0
     - 45,812
     - 6,714
   * - ``l10_delay_cells_15``
     - GDS, sign-off of timing
     - +44.1 (s)
     - 0 (s)
     - +12.0 (s)
     - 0
     - 0
     - 48,378
     - 6,863
   * - ``l10_clusters_20``
     - GDS
     - +62.4
     - 0
     - +15.0 at global route
     - 0
     - 0
     - 48,677
     - 6,916
   * - ``l10_clusters_16``
     - GDS, sign-off of timing
     - +63.9 (s)
     - 0 (s)
     - +13.0 (s)
     - 0
     - 0
     - 49,711
     - 6,952
   * - ``l10_scan_by_leaf``
     - GDS, sign-off
     - +44.3 (s)
     - 0 (s)
     - +13.7 (s)
     - 0
     - 0
     - 49,705
     - 6,946
   * - ``l10_decerr_eco``
     - functional ECO on ``l10_scan_by_leaf``, GDS, sign-off; ``make signoff`` of both releases in 57 minutes (78 before the bench change of ``a64168c``)
     - +44.2 (s)
     - 0 (s)
     - +13.7 (s)
     - 0
     - 0
     - 49,752
     - 6,950
   * - ``l10_grid_stock``
     - drop analysis of release 1.0's grid drawn anew on ``l10_scan_by_leaf``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``l10_grid_pairs_6um``
     - the same with release 1.2's grid, drop 1.52%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``l10_grid_m7_dense``
     - the same with M7 straps every 5.4 um, drop 1.35%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``l10_respin_place``
     - placement
     - +75.6
     - 0
     - n/a
     - n/a
     - n/a
     - 38,809
     - n/a
   * - ``l10_respin_spares``
     - GDS, sign-off
     - +64.1 (s)
     - 0 (s)
     - -2.9 (s)
     - 0
     - 0
     - 49,261
     - 6,936
   * - ``l10_respin_texel_east``
     - placement
     - +55.5
     - 0
     - n/a
     - n/a
     - n/a
     - 40,013
     - n/a
   * - ``l10_respin_fixed_spares``
     - GDS, sign-off
     - +39.6 (s)
     - 0 (s)
     - +11.0 (s)
     - 0
     - 0
     - 49,797
     - 6,983
   * - ``l10_respin_trunk``
     - GDS
     - +47.5 at global route
     - 0
     - +15.0 at global route
     - 0
     - 0
     - n/a
     - n/a
   * - ``l10_respin_trunk_loads``
     - GDS
     - +65.0 at global route
     - 0
     - +15.0 at global route
     - 0
     - 0
     - n/a
     - n/a
   * - ``l10_respin_slvt_tree``
     - GDS, sign-off of timing
     - +58.4 (s)
     - 0 (s)
     - +4.0 (s)
     - 0
     - 0
     - n/a
     - n/a
   * - ``l10_respin_eco_margin``
     - release 1.2: GDS, sign-off
     - +58.4 (s)
     - 0 (s)
     - +11.9 (s)
     - 0
     - 0
     - 49,062
     - 6,918
   * - ``l10_texdefer_first_map``
     - metal-only ECO, sign-off of equivalence, frozen layers and timing
     - +58.4 (s)
     - 0 (s)
     - +11.9 (s)
     - n/a
     - 0
     - 49,062
     - 6,918
   * - ``l10_texdefer_metal``
     - release 1.3: metal-only ECO, GDS, sign-off
     - +58.4 (s)
     - 0 (s)
     - +11.9 (s)
     - n/a
     - 0
     - 49,062
     - 6,918
   * - ``l8_derivative_first``
     - 8 lanes, own outline: GDS, sign-off
     - +57.4 (s)
     - 0 (s)
     - +9.95 (s)
     - 0
     - 0
     - 41,427
     - 5,699 (s)
   * - ``l8_derivative_root_leaves``
     - root leaves delayed: GDS, sign-off
     - +64.2 (s)
     - 0 (s)
     - +11.0 (s)
     - 0
     - 0
     - 41,441
     - 5,690 (s)
   * - ``l8_derivative_port_buffers``
     - outputs buffered at their pins: GDS, sign-off (the tree-gap run gave the same layout)
     - +62.3 (s)
     - 0 (s)
     - +9.9 (s)
     - 0
     - 0
     - n/a
     - 5,696 (s)
   * - ``l8_derivative_shift_inputs``
     - release 1.4: control inputs held as shift mode times them; GDS, sign-off
     - +62.3 (s)
     - 0 (s)
     - +10.9 (s)
     - 0
     - 0
     - 41,484
     - 5,698 (s)
   * - ``l8_950_first``
     - the 950 MHz grade, synthesis at 1.052 ns; global route
     - -30.5
     - -66
     - +15.0
     - not read
     - n/a
     - not read
     - not read
   * - ``l8_950_texel_return``
     - the texel return register on the free clock; global route
     - +11.4
     - 0
     - +15.0
     - not read
     - n/a
     - not read
     - not read
   * - ``l8_950_margin``
     - repairs kept at 30 ps; GDS, sign-off (outline check failed)
     - +45.2 (s)
     - 0 (s)
     - +13.7 (s)
     - 0
     - 0
     - not read
     - not read
   * - ``l8_950_synth_1176``
     - release 1.5: synthesis at 1.176 ns, layout at 1.052 ns; GDS, sign-off
     - +60.2 (s)
     - 0 (s)
     - +12.6 (s)
     - 0
     - 0
     - 42,011
     - 5,741 (s)
   * - ``l10_write_first_metal``
     - release 1.6: write first, metal-only ECO on release 1.3; GDS, sign-off
     - +58.4 (s)
     - 0 (s)
     - +11.9 (s)
     - n/a
     - 0
     - 49,076
     - 6,796 (s)
   * - ``l8_write_first_metal``
     - release 1.7: write first, metal-only ECO on release 1.4; GDS, sign-off
     - +62.3 (s)
     - 0 (s)
     - +11.1 (s)
     - n/a
     - 0
     - 41,484
     - 5,698 (s)
   * - ``l8_950_write_first_metal``
     - release 1.8: write first, metal-only ECO on release 1.5; GDS, sign-off
     - +60.2 (s)
     - 0 (s)
     - +12.6 (s)
     - n/a
     - 0
     - 42,011
     - 5,741 (s)

The runs are recorded in ``l8_trial`` (the lane-count trial, in the record of the lane count), ``clock_tree.rst`` (the three ``l8_tree`` runs), ``l8_route_grid.rst``, ``l10_signoff.rst`` and ``l10_release.rst``. ``hold_repair.rst`` records the runs from ``l10_leaf_order`` on, ``power.rst`` the power runs and ``views.rst`` the hand-off views read back. ``l10_scan_by_leaf`` is the layout that is handed over, and ``signoff.csv`` holds the figures of its sign-off run with ``--record``. ``make signoff SIGNOFF_ARGS=--release`` then ran in a fresh clone of commit ``afff289`` with an empty home: it rebuilt the same layout from the committed files, and the whole sign-off with the release bars, the proof of the routed netlist against the RTL, every own check and its self-test, the views check and the power runs passed in 66 minutes, with a continuous-integration run beside it for part of that time. ``.ci/run`` passed in a fresh clone in 9.6 minutes. ``l10_decerr_eco`` is release 1.1, the functional ECO on the routed database of ``l10_scan_by_leaf`` (``eco_decerr.rst``), and ``signoff.csv`` also holds the figures of its sign-off run, under ``ahe_eco``. ``make signoff SIGNOFF_ARGS=--release`` then ran as a whole in a fresh clone of commit ``6bdd8ab`` with an empty home and nothing beside it, and exited 0 in 78 minutes: 39 for release 1.0 (``l10_scan_by_leaf`` rebuilt, its whole sign-off, the proof, the own checks and their self-test, the views check and the power runs) and 39 for release 1.1 (the ECO, its whole sign-off with the release bars, the same own scripts on the ECO layout and the mutants of the new logic). Both sign-offs gave SIGNOFF PASS with the figures of ``signoff.csv``. An earlier ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit ``802cc63`` had passed release 1.0 in 63 minutes and stopped at the ECO's register comparison, which commit ``347b9e3`` runs again when it leaves points undecided. The area of ``l10_decerr_eco`` in the table is the router's measure, as in the other rows; sign-off reads 6,828.4 um\ :sup:`2` without taps. ``.ci/run`` passed in a fresh clone of commit ``8a4826f`` in 6.3 minutes, with nothing beside it (12.6 minutes in a clone of commit ``347b9e3``, beside a sign-off run). Commit ``a64168c`` then changed the patched bench's unmapped writes and ran the mutants of the new logic at four bench seeds, with no change to any layout. ``.ci/run`` passed in a fresh clone of it in 4.9 minutes, and ``make signoff SIGNOFF_ARGS=--release`` in another fresh clone with an empty home and nothing beside it exited 0 in 57 minutes: 30 for release 1.0 and 27 for release 1.1, each sign-off with SIGNOFF PASS and the figures of ``signoff.csv``.

The runs from ``l10_grid_stock`` to ``l10_respin_eco_margin`` are recorded in ``l10_respin.rst``. ``l10_respin_eco_margin`` is release 1.2, and ``signoff.csv`` holds the figures of its sign-off run under ``ahe_respin``. ``make signoff SIGNOFF_ARGS=--release`` then ran in a fresh clone of commit ``9bf7a4a`` with an empty home and nothing beside it, and exited 0 in 89 minutes: 28 for release 1.0, 29 for release 1.1 and 32 for release 1.2, whose routed DEF equalled that of ``l10_respin_eco_margin`` byte for byte. All three sign-offs gave SIGNOFF PASS, and their ``record`` checks against ``signoff.csv`` passed. The runs from ``l10_respin_fixed_spares`` on were built in a second build folder (``make release-1.2 RESPIN_BUILD=build/respin_r3``) while sign-off read the first, with the same commands. Cells and area of the ``l10_respin`` rows are counted from the routed DEF as in the rows above, and the grid runs are sign-off's drop analysis alone.

``l10_texdefer_first_map`` and ``l10_texdefer_metal`` are recorded in ``l10_metal.rst``. ``l10_texdefer_metal`` is release 1.3, the change of metal alone on the routed layout of ``l10_respin_eco_margin``, and ``signoff.csv`` holds the figures of its sign-off run under ``ahe_metal``. Their cells and area are those of release 1.2, since the ECO adds, removes and resizes no cell, and their overflow is n/a, since only the changed nets were routed globally.

``l8_derivative_first`` to ``l8_derivative_shift_inputs`` are recorded in ``l8_derivative.rst``. They lay out the 8-lane derivative ``ahe_l8`` from synthesis on its own outline in ``build/l8`` (``make release-1.4``), and ``l8_derivative_shift_inputs`` is release 1.4, whose sign-off run with ``--record`` gives the ``ahe_l8`` rows of ``signoff.csv``. Their cells are counted from the routed DEF by ``scripts/cell_counts.py``, taps included and fill left out, and their area is sign-off's standard-cell area. ``make l8-layout-image`` draws ``ahe_l8_layout.png`` from the routed layout in ``build/l8/final``, which held ``l8_derivative_shift_inputs`` when it was drawn. Release 1.4 was signed off again with ``--record`` on the derivative's new bench (``l8_mutants.rst``), with its routed DEF unchanged, and that run gives the ``ahe_l8`` rows of ``signoff.csv`` now.

``l8_950_first`` to ``l8_950_synth_1176`` are recorded in ``l8_950.rst``. They lay out the 950 MHz grade ``ahe_l8_950`` on release 1.4's die and pins in ``build/l8_950`` (``make release-1.5``), and ``l8_950_synth_1176`` is release 1.5, whose sign-off run with ``--record`` gives the ``ahe_l8_950`` rows of ``signoff.csv``. The first two rows give the router's timer at global route. The later layouts of a run overwrote the logs of the earlier, so their overflow and cells were not read. ``make l8-950-layout-image`` draws ``ahe_l8_950_layout.png`` from the routed layout in ``build/l8_950/final``, which held ``l8_950_synth_1176`` when it was drawn.

``l10_write_first_metal``, ``l8_write_first_metal`` and ``l8_950_write_first_metal`` are recorded in ``write_first.rst``. They are releases 1.6, 1.7 and 1.8, the write served first as a change of metal alone on the routed layouts of releases 1.3, 1.4 and 1.5 in ``build/write_first`` (``make release-1.6``, ``release-1.7`` and ``release-1.8``), and their sign-off runs with ``--record`` give the ``ahe_write_first``, ``ahe_l8_write_first`` and ``ahe_l8_950_write_first`` rows of ``signoff.csv``. Their cells are counted from the routed DEF by ``scripts/cell_counts.py``, their area is sign-off's standard-cell area, and their overflow is n/a, since only the changed nets were routed globally. ``make PART-write-first-image`` draws ``ahe_write_first_layout.png``, ``ahe_l8_write_first_layout.png`` and ``ahe_l8_950_write_first_layout.png`` from the routed layouts in ``build/write_first/PART/routed``, which held those runs when they were drawn: the spare cells in use in red, the other spare cells in black and the wires of the changed nets, coloured by layer.

Clean builds
------------

Each release was built and signed off by ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty home, and continuous integration (``.ci/run``) ran in another. The times below had nothing else running unless noted.

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Result
   * - ``afff289``
     - ``make signoff SIGNOFF_ARGS=--release`` (release 1.0)
     - passed in 66 minutes, beside a continuous-integration run
   * - ``802cc63``
     - ``make signoff SIGNOFF_ARGS=--record`` (releases 1.0 and 1.1)
     - release 1.0 passed in 63 minutes with nothing beside it, and the ECO then stopped at its register comparison, which commit ``347b9e3`` runs again when it leaves points undecided. ``make eco-signoff SIGNOFF_ARGS=--record`` then passed release 1.1 and wrote its rows of ``signoff.csv`` (``eco_decerr.rst``)
   * - ``6bdd8ab``
     - ``make signoff SIGNOFF_ARGS=--release`` (releases 1.0 and 1.1)
     - exit 0 in 78 minutes (39 and 39)
   * - ``a64168c``
     - ``make signoff SIGNOFF_ARGS=--release`` (releases 1.0 and 1.1)
     - exit 0 in 57 minutes (30 and 27), after the bench's unmapped writes were strengthened
   * - ``a64168c``
     - ``.ci/run``
     - passed in 4.9 minutes, with the lock, design and bench checks of ``signoff/ahe_eco.toml`` and the mutants of release 1.1's new logic
   * - ``9bf7a4a``
     - ``make signoff SIGNOFF_ARGS=--release`` (releases 1.0 to 1.2)
     - exit 0 in 89 minutes (28, 29 and 32), release 1.2's routed DEF byte for byte that of ``l10_respin_eco_margin``
   * - ``9bf7a4a``
     - ``.ci/run``
     - passed in 7.0 minutes, with release 1.2's flow through placement, its floorplan and spare rules, the clustered-spares case and its early sign-off
   * - ``1deb802``
     - ``.ci/run``
     - passed in 9.7 minutes, with the lock, design and bench checks of ``signoff/ahe_metal.toml`` and the mutants of release 1.3's new logic, beside the project's own checks of the ECO layout
   * - ``e452b4c``
     - ``make signoff SIGNOFF_ARGS=--release`` (releases 1.0 to 1.3)
     - exit 2 after 117 minutes: SIGNOFF PASS with the ``record`` check for all four releases, release 1.2's routed DEF byte for byte that of ``l10_respin_eco_margin`` and release 1.3's that of the working build, every own check passed but the views check of release 1.3 (``l10_metal.rst``, Clean build). The project's own checks of the working build ran beside it for its first minutes
   * - ``3438c3f``
     - ``make signoff SIGNOFF_ARGS=--release`` (releases 1.0 to 1.3)
     - exit 0 in 104 minutes, beside a continuous-integration run for its first 7 minutes: SIGNOFF PASS with the ``record`` check for all four releases, release 1.2's routed DEF byte for byte that of ``l10_respin_eco_margin`` and release 1.3's that of the working build, every own check passed, the views now with per-corner SDC files from the open timer (``views.rst``, ``l10_metal.rst``). Release 1.3 is declared on it
   * - ``3438c3f``
     - ``.ci/run``
     - passed in 7.2 minutes, beside the sign-off run above
   * - ``3f13fe0``
     - ``make signoff SIGNOFF_ARGS=--release`` (releases 1.0 to 1.4)
     - exit 0 in 143 minutes, beside a continuous-integration run for its first 11 minutes: SIGNOFF PASS with the ``record`` check for all five configurations, the routed DEFs of releases 1.2, 1.3 and 1.4 byte for byte those of ``l10_respin_eco_margin``, ``l10_texdefer_metal`` and ``l8_derivative_shift_inputs``, every own check passed (``l8_derivative.rst``, Clean build). Release 1.4 is declared on it
   * - ``3f13fe0``
     - ``.ci/run``
     - passed in 10.5 minutes, beside the sign-off run above, with the lock, design and bench checks of ``signoff/ahe_l8.toml``, the derivative's flow through placement, its floorplan and outline checks and its early sign-off
   * - ``9b59aa6``
     - ``.ci/run``
     - passed in 9.1 minutes, with nothing beside it; release 1.4 is declared in this commit
   * - ``7dc1640``
     - ``make signoff SIGNOFF_ARGS=--release`` (releases 1.0 to 1.5)
     - exit 0 in 199 minutes, beside a continuous-integration run for its first 16 minutes: SIGNOFF PASS with the ``record`` check for all six configurations, the routed DEFs of releases 1.0, 1.2, 1.3, 1.4 and 1.5 byte for byte those of the working builds (``l10_scan_by_leaf``, ``l10_respin_eco_margin``, ``l10_texdefer_metal``, ``l8_derivative_shift_inputs`` and ``l8_950_synth_1176``), every own check passed (``l8_950.rst``). Release 1.5 is declared on it
   * - ``7dc1640``
     - ``.ci/run``
     - passed in 15.6 minutes, beside the sign-off run above, with the lock, design and bench checks of ``signoff/ahe_l8_950.toml``, the grade's flow through placement, its floorplan and outline checks and its early sign-off
   * - ``231b58f``
     - the README's steps for a new user: ``make release-1.4``, release 1.4's views check after sign-off's slack check, and ``make ci``
     - passed in 20 minutes with nothing beside it: release 1.4 in 3 minutes with its routed DEF byte for byte that of ``l8_derivative_shift_inputs``, the slack check and the views check, every view passing, in 4 minutes, and ``make ci`` in 12 minutes. The README then named the packages that ``.ci/run`` installs
   * - ``f36f321``
     - ``.ci/run``
     - passed in 12.9 minutes, with nothing beside it, after the README was cut to the three current parts and the history moved to ``doc/releases.rst``
   * - ``c74b9ca``
     - ``make all``, then the nine release sign-off targets with ``SIGNOFF_ARGS=--release SIGNOFF_THREADS=5`` in three streams side by side: ``signoff-1.0``, ``eco-signoff``, ``respin-signoff``; ``metal-signoff``, ``l8-signoff``, ``l8-950-signoff``; ``ahe-write-first-signoff``, ``ahe_l8-write-first-signoff``, ``ahe_l8_950-write-first-signoff``
     - ``make all`` exit 0 in 67 minutes, beside the working build's own checks, with the routed DEFs of all nine releases byte for byte those of the working builds. Each of these targets then exited 0, with SIGNOFF PASS and the ``record`` check and every own check passed: release 1.0 in 62 minutes, 1.3 in 67, 1.6 in 77, 1.1 in 61 and 1.4 in 63. Release 1.7 then passed whole in 67 minutes. Releases 1.2 and 1.5 passed whole in 81 and 72 minutes. Release 1.8 passed whole in 72 minutes. Every target exited 0, and the run took 287 minutes in all. Releases 1.6 to 1.8 are declared on it

Each whole sign-off in these runs gave SIGNOFF PASS (the slack check alone in the new user's run is not a sign-off and reports SIGNOFF PARTIAL), and from ``a64168c`` on each ``record`` check against ``signoff.csv`` passed. Every ``make signoff`` also ran the proof of each routed netlist against its RTL, the own checks and their self-tests, the views check with its bad views and the power runs of each release. The cell count of 35,178 that the README once gave as logic cells is the synthesized netlist's, and sign-off reads 35,111 logic cells on the layout of release 1.0.
