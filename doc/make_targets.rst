Make targets
============

Every result goes to ``build/``, and stages redo when their inputs change in content. The release targets build the releases that they start from, and each ``*-signoff`` target builds its release first. Targets without a release in their name work on release 1.0's build in ``build/flow``.

.. csv-table::
   :header: "Command", "Result"

   "``make``", "releases 1.0 to 1.8 with their hand-off views"
   "``make release-1.0``", "release 1.0 alone: synthesis through GDS, and its views in ``build/flow/views/``"
   "``make release-1.1``", "the ECO of release 1.1 on the routed database of 1.0, and its views in ``build/eco/views/``"
   "``make release-1.2``", "release 1.1's sources laid out anew on release 1.0's die and pins, through GDS, and its views in ``build/respin/views/``"
   "``make release-1.3``", "``TEX_DEFER`` by metal alone on release 1.2's routed layout, through GDS, and its views in ``build/metal/views/``"
   "``make release-1.4``", "the 8-lane derivative ``ahe_l8`` from synthesis through GDS on its own outline, and its views in ``build/l8/views/``"
   "``make release-1.5``", "the 950 MHz grade ``ahe_l8_950`` from synthesis through GDS on release 1.4's die and pins, and its views in ``build/l8_950/views/``"
   "``make release-1.6``, ``release-1.7``, ``release-1.8``", "the write served first, by metal alone on the routed layout of release 1.3, 1.4 or 1.5, through GDS, and its views in ``build/write_first/ahe/views/``, ``build/write_first/ahe_l8/views/`` or ``build/write_first/ahe_l8_950/views/``"
   "``make ci``", "the test command of continuous integration: bench, mutants, the flow through placement, equivalence, the early sign-off and the quick own checks, the lock, design and bench checks of the ECO and its mutants, release 1.2's flow through placement with its floorplan and spare rules and its early sign-off, the lock, design and bench checks of release 1.3 with the mutants of its new logic, the lock, design and bench checks of the 8-lane derivative with its flow through placement, its floorplan and outline checks and its early sign-off, the same for the 950 MHz grade, and the lock, design and bench checks of releases 1.6 to 1.8 with the mutants of the write-first term"
   "``make place``", "synthesis, floorplan, scan and placement"
   "``make route``", "clock tree, routing and the routed database"
   "``make gds``, ``make views``", "GDS, and the LEF, Liberty, netlist, SPEF and SDC views"
   "``make checks``", "the own checks of the targets that sign-off does not measure"
   "``make signoff``", "``make signoff-1.0``, ``make eco-signoff``, ``make respin-signoff``, ``make metal-signoff``, ``make l8-signoff``, ``make l8-950-signoff`` and ``make write-first-signoff``"
   "``make signoff-1.0``", "release 1.0 from a clean checkout to GDS, then the whole sign-off run, the proof of the routed netlist against the RTL, the own checks and their self-test, the views read back and the power runs"
   "``make eco-signoff``", "the same for release 1.1 with ``signoff/ahe_eco.toml`` and the patched RTL, and the mutants of the ECO's new logic"
   "``make respin-signoff``", "the same for release 1.2 with ``signoff/ahe_respin.toml``, the spare rules on the routed layout, the views held to release 1.0's abstract and the hold buffers by class"
   "``make metal-signoff``", "the same for release 1.3 with ``signoff/ahe_metal.toml``, the spare rules with the spares in use, the mutants of the new logic and the views held to release 1.0's abstract"
   "``make l8-signoff``", "the same for release 1.4 with ``signoff/ahe_l8.toml``: the proof against the patched 8-lane RTL, the own checks with the derivative's outline tolerance of 0.5 point and its clock-tree goals, the spare rules on its routed layout, the views, the power runs and the hold buffers by class"
   "``make l8-950-signoff``", "the same for release 1.5 with ``signoff/ahe_l8_950.toml``, the checks at its period of 1.052 ns, and the views held to release 1.4's abstract"
   "``make write-first-signoff``", "``make ahe-write-first-signoff``, ``ahe_l8-write-first-signoff`` and ``ahe_l8_950-write-first-signoff``: the release with its configuration ``signoff/PART_write_first.toml``, then ``make PART-write-first-own-checks``"
   "``make PART-write-first-own-checks``", "for ``ahe``, ``ahe_l8`` or ``ahe_l8_950``: the proof of the routed netlist against the patched RTL, the own checks and their self-test, the spare rules, the mutants of the new term, the views read back against the sign-off report of the same layout and held to the release's abstract, the power runs and the hold buffers by class"
   "``make PART-write-first-paths``", "setup at SS and hold at FF through each spare cell in use, with sign-off's constraints and parasitics of the same layout"
   "``make PART-write-first-check-spares``, ``make PART-write-first-mutants``", "the spare rules with the spares in use and two bad copies that they must reject, and nine mutants of the write-first term, each of which the bench must kill at each of seeds 1 to 4, with an equivalent rewrite that must survive"
   "``make l8-950-grid-trial``", "a power grid (``L950_GRID_PDN``) drawn anew on release 1.4's routed layout, and sign-off's drop analysis of it by region"
   "``make path-classes``", "the worst slack by class of path at 1.052 ns on a routed layout (``PATH_CLASSES_DEF``, ``PATH_CLASSES_SPEF``)"
   "``make l8-check-spares``", "the spare rules on the derivative's routed layout, and a copy with one spare resized, which must fail"
   "``make l8-950-check-spares``", "the same on the grade's routed layout"
   "``make metal-equiv``", "the proof of release 1.3's routed netlist against the patched RTL"
   "``make metal-check-spares``", "the spare cells in use by name and place, every other spare on its ties, size and place, the reach to the complete sets left, and two bad copies that it must reject"
   "``make metal-mutants``", "16 mutants of release 1.3's new logic, each of which the patched bench must kill at each of seeds 1 to 4"
   "``make check-spares``", "the spare rules on release 1.2's routed layout, and a copy with one spare resized, which must fail"
   "``make grid-trial``", "a power grid (``GRID_PDN``) drawn anew on release 1.0's routed layout, and sign-off's drop analysis of it by region"
   "``make texel-report``", "the texel port's cells, the nets that pull its west cells and the buffers on its nets, in any layout (``TEXEL_DEF``)"
   "``make eco-mutants``", "18 mutants of the ECO's new response logic, each of which the patched bench must kill at each of seeds 1 to 4"
   "``make views-check``", "the hand-off views read back in a shell with an empty home and held to the floorplan and to sign-off's slack"
   "``make power-report``", "the full-load, quarter-load and idle power runs on the routed netlist, by class of cell"
   "``make hold-classes``", "the hold buffers of the routed layout by the class of their worst path"
   "``make layout-image``, ``make clock-image``, ``make respin-layout-image``, ``make metal-layout-image``, ``make l8-layout-image``, ``make l8-950-layout-image``, ``make PART-write-first-image``", "the pictures of the placed units and of the clock tree in ``runs/``, of release 1.2's units, of release 1.3's spare cells and changed wires, of the derivative's units, of the grade's, and of the spare cells and changed wires of releases 1.6 to 1.8"

The views check of release 1.0 compares against ``build/signoff/views_timing/report.json``, which ``signoff run signoff/ahe.toml --only slack --out build/signoff/views_timing`` writes. The other releases pass their build folders to it as their ``*-signoff`` targets do, with the variables ``ECO_VIEWS``, ``RESPIN_VIEWS``, ``METAL_VIEWS``, ``L8_VIEWS``, ``L950_VIEWS`` and ``PART_VIEW_VARS`` of ``flow/``, and the README gives release 1.4's commands.
