Integration notes
=================

Viburnum-AHE is delivered as one hardened block, ``ahe``, for the ray-tracing unit. These notes give what the unit around it must provide and what it can rely on. The interface specification gives the behaviour at every port. Every figure below is of the routed layout ``l10_scan_by_leaf``, the one that is handed over, and names the check or record that measured it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Unmapped AXI4-Lite address, ``CTRL`` bit 1
     - Views
   * - 1.0
     - ``l10_scan_by_leaf``
     - ``SLVERR``, ignored
     - ``make release-1.0``, in ``build/flow/views/``
   * - 1.1
     - ``l10_decerr_eco``, a functional ECO on the routed layout of 1.0
     - ``DECERR``, ignored
     - ``make release-1.1``, in ``build/eco/views/``
   * - 1.2
     - ``l10_respin_eco_margin``, release 1.1's function laid out anew on the die and signal pins of 1.0
     - ``DECERR``, ignored
     - ``make release-1.2``, in ``build/respin/views/``
   * - 1.3
     - ``l10_texdefer_metal``, a change of metal alone on the routed layout of 1.2
     - ``DECERR``, ``TEX_DEFER``
     - ``make release-1.3``, in ``build/metal/views/``
   * - 1.4
     - ``l8_derivative_shift_inputs``, the 8-lane derivative ``ahe_l8``, a part of its own on its own die
     - ``DECERR``, ``TEX_DEFER``
     - ``make release-1.4``, in ``build/l8/views/``
   * - 1.5
     - ``l8_950_synth_1176``, the 950 MHz grade ``ahe_l8_950`` of the 8-lane part, on release 1.4's die and pins
     - ``DECERR``, ``TEX_DEFER``
     - ``make release-1.5``, in ``build/l8_950/views/``
   * - 1.6
     - ``l10_write_first_metal``, ``ahe`` with the write served first, a change of metal alone on the routed layout of 1.3
     - ``DECERR``, ``TEX_DEFER``
     - ``make release-1.6``, in ``build/write_first/ahe/views/``
   * - 1.7
     - ``l8_write_first_metal``, ``ahe_l8`` with the write served first, a change of metal alone on the routed layout of 1.4
     - ``DECERR``, ``TEX_DEFER``
     - ``make release-1.7``, in ``build/write_first/ahe_l8/views/``
   * - 1.8
     - ``l8_950_write_first_metal``, ``ahe_l8_950`` with the write served first, a change of metal alone on the routed layout of 1.5
     - ``DECERR``, ``TEX_DEFER``
     - ``make release-1.8``, in ``build/write_first/ahe_l8_950/views/``

Release 1.1 carries one change. A read or write of an unmapped address completes with ``DECERR``, so that a driver can tell a hole in the address map from a refused access, which still answers ``SLVERR``. The interface specification gives the response of every access (AXI4-Lite registers). The ECO keeps the outline, the pins and their order, the power grid, the clock tree and the place of every cell of release 1.0. It adds 49 cells and removes 2, all in the control unit's response logic and the busy signal that it reads, and reroutes 138 nets. Sign-off found the outline, the pins and their order unchanged, and its worst slacks of release 1.1 differ from those of 1.0 by less than 1 ps (``runs/eco_decerr.rst``). The figures below are of release 1.0 and hold for release 1.1 unless a figure of ``l10_decerr_eco`` is given beside them.

Release 1.2 has the function of release 1.1 in a new layout with the die, every signal pin and the pin order of release 1.0, so its abstract can replace 1.0's in place. Its supply straps on M9 are wider and twice as many (Supplies), its placement, clock tree and routing are new, and it carries 32 sets of spare cells for metal-only fixes. The figures in the rest of these notes are of release 1.0. The main figures of release 1.2 are below, and its Liberty views, written by ``make release-1.2``, give its port timing. A level above must take its clock arrivals from those views, since they differ from release 1.0's. Its scan chains have the same lengths, 1,103 or 1,104 flops, but another order, which the stitch report of its own flow (``scan_chains.txt`` among the reports in ``build/respin``) gives.

Release 1.3 adds ``TEX_DEFER``, ``CTRL`` bit 1, with which software stops new texel fetches (interface specification, Texel deferral). It changes only wires on M1 to M7 and the vias between them: every cell, tap and filler of release 1.2 keeps its place and size, and the supply straps and their vias on V7 to M9 are unchanged, so release 1.2's LEF, pins and grid serve release 1.3 as they are. Fourteen spare cells of the sets ``spare_4_0`` and ``spare_6_0`` now carry logic, and 30 complete sets are left for a later fix. The spare flop that holds the bit is a sink of the control clock and sits on scan chain 4, as its 724th flop, between ``u_ctl.w_data[5]`` and ``u_ctl.w_data[4]``, so the chain order of release 1.2 changes at that hop alone. Release 1.3's Liberty views give its port timing.

Release 1.4 is a second part, the 8-lane derivative ``ahe_l8``, with release 1.3's function and registers, eight lanes (the ``LANES`` register reads 8) and 12 macros. It is not a replacement for the 10-lane block: its die, pins, grid, clock arrivals and scan chains are its own, and the section on the derivative below gives them. Its hand-off views, written by ``make release-1.4``, give its port timing.

Release 1.5 is the 8-lane part at 950 MHz, ``ahe_l8_950``, which can take release 1.4's place: its die, core, signal pins and pin order are release 1.4's, and the section on the grade below gives what differs.

Releases 1.6, 1.7 and 1.8 replace releases 1.3, 1.4 and 1.5 in place. Each serves a write ahead of a read that waited with it, as the interface specification requires (AXI4-Lite registers). The earlier releases serve the read first, and return the register's old value, when the port comes back from a write while the pair waits, so that a driver that posts a write and reads the register back may read the old value on them. Each of the new releases changes only wires on M1 to M7 and the vias between them, on four cells of one spare set: every cell, tap and filler keeps its place and size, the clock tree and the scan chains are unchanged, and the supply straps and their vias on V7 to M9 are those of the release before, so its LEF, pins, grid and scan order serve as they are. The Liberty views of each new release give its port timing, in which ``axi_awvalid`` and ``axi_wvalid`` now reach the control unit's read registers as well.

.. list-table:: Release 1.2 against release 1.0 (sign-off)
   :header-rows: 1

   * - Figure
     - ``l10_scan_by_leaf`` (1.0)
     - ``l10_respin_eco_margin`` (1.2)
   * - mean clock arrival at SS, ``core_clk`` and ``ctl_clk``
     - 288 and 286 ps
     - 300 and 300 ps
   * - skew between registers
     - 56 ps
     - 64 ps
   * - worst setup at SS, worst hold at FF (both modes), estimates at the macro pins
     - +44.3 ps, +13.7 ps
     - +58.4 ps, +11.9 ps
   * - static drop at full load, VDD and VSS
     - 2.34% and 2.31%
     - 1.21% and 1.20%
   * - power at full load, TT
     - 34.32 mW
     - 34.56 mW

Views
-----

``make views`` writes every view into ``build/flow/views/`` from the routed layout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``ahe.gds``
     - the merged layout with the cells' own layouts
   * - LEF abstract
     - ``ahe.lef``
     - outline, signal and supply pins, blockages
   * - Liberty
     - ``ahe_slow.lib``, ``ahe_fast.lib``
     - one cell ``ahe`` in functional mode, at SS (0.63 V, 100 C) and at FF
   * - netlist
     - ``ahe.v``
     - flat, without taps, fillers and decaps
   * - SPEF
     - ``ahe_slow.spef``, ``ahe_fast.spef``
     - parasitics of every routed net
   * - SDC
     - ``ahe_func_slow.sdc``, ``ahe_func_fast.sdc``, ``ahe_shift_slow.sdc``, ``ahe_shift_fast.sdc``
     - the constraints of each mode at each corner, resolved on the routed layout

The SDC files of the views stand alone and are the only constraints to be handed over. The files in ``constraints/`` source a helper of the sign-off installation that sets each port budget against the register nearest the mean clock arrival, and they cannot be read without it. ``make views`` reads them on the routed layout, one corner alone in each session as sign-off times it, and writes what the timer then holds, one file per mode and corner. Each port budget names its reference register (``-reference_pin``), and no file is sourced. The reference register may differ between corners, since the mean clock arrival does, so each corner's timing takes its own file. The SDC files name registers inside the block, so they belong with the netlist and SPEF of the same run.

Each Liberty view is written in a session with its own corner alone loaded, from ``constraints/ahe_views.sdc``, which sets no port driver, so that no driver's delay is counted into the arcs. The views hold the block's own derates (5% on cells and nets, 10% on the macros) in their setup and hold checks, and give clock-to-output delays without derate. A level above must apply its usual cell-delay derate to the ``ahe`` cell and no check derate. The Liberty views hold ``scan_en`` at 0. Shift mode is timed with the netlist, the SPEF and ``ahe_shift_slow.sdc`` or ``ahe_shift_fast.sdc``.

The SPEF is extracted by the open extractor with the kit's cut resistances, as in sign-off. ASAP7 has one set of extraction rules, so the two SPEF files are the same.

The kit's clock gates make the clock arc depend on the enables, and OpenSTA then passes no clock edge through a gate whose test enable is held at 1. In shift mode every register behind a gate then has no clock, and the timer reads shift mode thousands of picoseconds too optimistic (``runs/views.rst`` gives the figures). ``make views`` writes copies of the kit's sequential Liberty files without that condition into ``build/flow/gate_liberty/``, and the block must be timed with these in place of the kit's own.

``make views-check`` reads the views back in a shell with an empty home folder and fails where they disagree with the floorplan, with sign-off's slack of the same layout (by more than 2 ps) or with the netlist at the pins (a Liberty view more than 1 ps better or 15 ps worse). The run and its figures are in ``runs/views.rst``.

Outline and pins
----------------

The block is a rectangle of 178.035 by 112.082 um (19,954.5 um\ :sup:`2`) of class BLOCK, with its origin at the lower-left corner. Every signal pin is a 0.024 by 0.084 um shape on the edge. The pins are placed within their regions of the edge after the first global placement, so their spans can move when the placement changes. Against ``l10_regions_released``, the outline, the pin counts, layers and edges, and the AXI, clock and reset pins of ``l10_scan_by_leaf`` are unchanged, and the spans of the traversal, texel and scan pins have moved. The block uses M1 to M9 over its whole area, so the LEF blocks all nine layers over the outline and nothing can be routed across the block.

.. list-table:: Pins (LEF of ``l10_scan_by_leaf``)
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``hit_*``
     - 146
     - west
     - M4
     - y = 1.25 to 100.15
   * - ``vrd_*``
     - 28
     - west
     - M4
     - y = 4.32 to 83.35
   * - ``tex_req_*``
     - 74
     - east
     - M4
     - y = 30.62 to 52.06
   * - ``tex_rsp_*``
     - 74
     - east
     - M4
     - y = 10.75 to 51.58
   * - ``axi_*``
     - 114
     - south
     - M5
     - x = 59.23 to 94.10
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - south
     - M5
     - x = 8.16 to 19.61
   * - ``ctl_rst_n``, ``core_rst_n``
     - 2
     - south
     - M5
     - x = 19.68 and 19.87
   * - ``ctl_clk``, ``core_clk``
     - 2
     - south
     - M5
     - x = 19.78 and 19.97

Supplies
--------

``VDD`` and ``VSS`` are block pins on M9 alone, 14 straps of each net, 1.6 um wide, that run north to south from y = 1.071 to 110.979 um. Each VDD strap lies 1.0 um east of a VSS strap, and the pairs repeat every 12 um. M8 carries straps of the same pattern from west to east inside the block, which are not pins. The straps of ``l10_scan_by_leaf`` are unchanged from ``l10_regions_released``.

.. list-table:: M9 supply straps (LEF of ``l10_scan_by_leaf``)
   :header-rows: 1

   * - Net
     - Strap centres (um)
     - Width
   * - ``VSS``
     - x = 10.7 + 12 k, k = 0 to 13
     - 1.6 um
   * - ``VDD``
     - x = 13.3 + 12 k, k = 0 to 13
     - 1.6 um

Release 1.2 widens every strap to 2.0 um and repeats the pairs every 6 um, on M8 and on M9, so that each net holds a third of either layer and the drop stays well inside its limit (the plan, Power grid and IR drop). Each VDD strap still lies 1.0 um east of a VSS strap, and the bump lines still run along the gaps of pairs. Straps of 1.805 um and wider need at least two cuts in any via that lands on them from above (``MINIMUMCUT 2`` in the kit's technology LEF), so a via of the level above onto a release 1.2 strap must have two cuts or more.

.. list-table:: M9 supply straps (LEF of ``l10_respin_eco_margin``, release 1.2)
   :header-rows: 1

   * - Net
     - Strap centres (um)
     - Width
   * - ``VSS``
     - x = 4.5 + 6 k, k = 0 to 28
     - 2.0 um
   * - ``VDD``
     - x = 7.5 + 6 k, k = 0 to 28
     - 2.0 um

Bumps stand on a 48 um grid over the block whose first bump is 24 um from the lower-left corner in both directions. A bump is VDD where its column and row numbers add up to an even number and VSS elsewhere. Every bump column runs along the 1.0 um gap of a strap pair, so each bump lands on the M9 strap of its own net.

.. list-table:: Bumps over the block
   :header-rows: 1

   * - Row
     - x = 24 um
     - x = 72 um
     - x = 120 um
     - x = 168 um
   * - y = 72 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 24 um
     - VDD
     - VSS
     - VDD
     - VSS

The 8-lane derivative
---------------------

``ahe_l8`` is a block of class BLOCK, 164.954 by 103.906 um (17,139.7 um\ :sup:`2`), with its origin at the lower-left corner, built by ``make release-1.4`` from the layout ``l8_derivative_shift_inputs`` (``runs/l8_derivative.rst``). Its pins keep the sides of the 10-lane block on a shorter west and east edge, and every signal pin is a 0.024 by 0.084 um shape on the edge, as on the 10-lane block. The pin placer packs the texel pins toward the top of their window below the staging macros. Each output whose driver stands more than 15 um from its pin is driven by a buffer 2 um inside the pin.

.. list-table:: Pins (LEF of ``l8_derivative_shift_inputs``)
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``hit_*``
     - 146
     - west
     - M4
     - y = 1.26 to 95.34
   * - ``vrd_*``
     - 28
     - west
     - M4
     - y = 1.74 to 81.90
   * - ``tex_req_*``
     - 74
     - east
     - M4
     - y = 0.88 to 43.88
   * - ``tex_rsp_*``
     - 74
     - east
     - M4
     - y = 6.16 to 43.02
   * - ``axi_*``
     - 114
     - south
     - M5
     - x = 66.54 to 105.61
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - south
     - M5
     - x = 5.87 to 19.60
   * - ``ctl_rst_n``, ``core_rst_n``
     - 2
     - south
     - M5
     - x = 19.69 and 19.88
   * - ``ctl_clk``, ``core_clk``
     - 2
     - south
     - M5
     - x = 19.79 and 19.98

``VDD`` and ``VSS`` are block pins on M9 alone, 27 straps of each net, 2.0 um wide, from y = 1.071 to 102.609 um: VSS at x = 4.5 + 6 k and VDD at x = 7.5 + 6 k, k = 0 to 26, the pattern of release 1.2 from the same die corner. M8 carries straps of the same pattern from west to east inside the block. The bumps follow the same 48 um grid from 24 um off the lower-left corner, and six of them lie on the die with their whole 16 um pad:

.. list-table:: Bumps over the derivative
   :header-rows: 1

   * - Row
     - x = 24 um
     - x = 72 um
     - x = 120 um
   * - y = 72 um
     - VSS
     - VDD
     - VSS
   * - y = 24 um
     - VDD
     - VSS
     - VDD

The east column, beyond x = 120 um, has no bump of its own, and the worst static drop lies in the north-east corner at the staging macros: 1.99% on VDD and 1.72% on VSS at full load (sign-off, estimates on the macros' typical views and specified power), within the limit of 2.4% and the derivative's goal of 2.16%. A unit that places the derivative with a denser or shifted bump array should feed that corner first.

.. list-table:: The derivative (sign-off of ``l8_derivative_shift_inputs``)
   :header-rows: 1

   * - Figure
     - ``ahe_l8``
   * - mean clock arrival at SS, ``core_clk`` and ``ctl_clk``
     - 283 and 295 ps
   * - port skew at SS, ``core_clk``
     - 20.9 ps
   * - worst setup at SS, worst hold at FF (``func``, ``shift``), estimates at the macro pins
     - +62.3 ps, +10.9 and +11.2 ps
   * - static drop at full load, VDD and VSS
     - 1.99% and 1.72%
   * - power at full load, TT
     - 28.87 mW
   * - scan chains
     - eight, of 912 or 913 flops, in the order of its own flow (``scan_chains.txt`` among the reports in ``build/l8``)
   * - throughput at full load, eight lanes
     - 2.898 cycles a hit

The 950 MHz grade
-----------------

``ahe_l8_950`` is release 1.4's part with ``core_clk`` at 1.052 ns and ``ctl_clk`` at 2.104 ns, built by ``make release-1.5`` from the layout ``l8_950_synth_1176`` (``runs/l8_950.rst``). Its LEF equals release 1.4's in size, 164.954 by 103.906 um, and in every signal pin's name, layer, shape and place, which sign-off's frozen check holds against release 1.4's routed layout, so a level that holds release 1.4's abstract can place the grade in its stead. The supply pins are release 1.4's M9 straps. Inside the block a second set of M7 straps stands halfway between release 1.4's, every 5.4 um, and the bumps, their grid and its origin are unchanged.

The grade has its own Liberty views at SS and FF and its own SDC files for each mode and corner, written from the grade's constraints at 1.052 ns (``constraints/l8_950``). The port budgets are the same in picoseconds as release 1.4's: 500 ps on the traversal links, 640 ps on the texel links and 940 ps on AXI4-Lite, counted from the registers' mean clock arrival. A level above must take the grade's clock arrivals and pin timing from its own views, since its clock tree and cells differ from release 1.4's. Scan shifts at 100 MHz as before, in eight chains of 912 or 913 flops, in an order of the grade's own that the stitch report of its flow (``scan_chains.txt`` in ``build/l8_950``) gives.

One change of RTL is inside the block. The texel return register and the gate of the return data run on the free-running core clock, as ``tex_rsp_ready`` already did, and ``tex_rsp_valid`` no longer opens the root clock gate. The texture L1 sees the same behaviour at the pins: ``tex_rsp_ready`` is high whenever the core domain is out of reset, and a return is taken at the edge at which it is valid.

.. list-table:: The grade beside release 1.4 (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - core and control clocks
     - 1.176 and 2.352 ns
     - 1.052 and 2.104 ns
   * - setup at SS, hold at FF (``func`` / ``shift``), estimates at the macro pins
     - +62.3 ps, +10.9 / +11.2 ps
     - +60.2 ps, +12.6 / +12.6 ps
   * - power at full load, TT
     - 28.87 mW
     - 30.53 mW, of which 16.24 mW in the macros at their specified power
   * - leakage at TT
     - 0.068 mW
     - 0.103 mW
   * - static drop at full load, VDD / VSS
     - 1.99% / 1.72%
     - 1.61% / 1.33%
   * - idle and quarter-load cell power (own check, TT)
     - 0.140 and 3.720 mW
     - 0.204 and 4.228 mW

Clocks
------

``core_clk`` and ``ctl_clk`` must come from one source. ``ctl_clk`` is ``core_clk`` divided by two upstream, with its rising edges aligned with rising edges of ``core_clk`` at the block's pins within the core clock's skew budget. Paths between the two domains are timed as single-cycle paths at the core period, so a phase error between the two clocks at the pins comes straight out of their slack. In shift mode both pins carry the 100 MHz scan clock.

Each clock pin drives its own tree. The insertion delay and skew are within the limits of the specification (Clock tree).

.. list-table:: Clock trees as built (``make check-clock-tree`` on ``l10_scan_by_leaf``, SS with the late derate)
   :header-rows: 1

   * - Pin
     - Sinks
     - Earliest register
     - Latest sink
     - Skew between registers
   * - ``core_clk``
     - 8,663 registers, 14 macros
     - 273.8 ps
     - 334.2 ps
     - 60.4 ps
   * - ``ctl_clk``
     - 162 registers
     - 303.9 ps
     - 306.5 ps
     - 2.5 ps

Sign-off's clock check on ``l10_scan_by_leaf`` puts the mean arrival at SS at 288 ps for the core registers and at 286 ps for the control registers, and reads 56 ps of skew. The port budgets count from these means. The Liberty views give the insertion as the clock-tree arcs of each clock pin, for a sharp edge from 195 to 310 ps at SS and from 130 to 199 ps at FF on ``core_clk``, and from 275 to 287 ps and from 165 to 172 ps on ``ctl_clk``. A level above balances its own tree to these figures.

Port timing
-----------

The port budgets of the specification (Timing budgets) count from the mean clock arrival at the registers. At the pins, the Liberty views give the figures below, with the clock edge taken at the clock pin and no uncertainty. An input must settle the setup time before the capturing edge and stay for the hold time after it. An output changes no earlier than the minimum clock-to-output delay after the launching edge and settles by the maximum. Each row gives its worst pin. ``ctl_rst_n`` is launched on ``ctl_clk`` and captured on ``core_clk``. Every other row stays on its own clock. Every scan chain begins and ends on a ``core_clk`` flop, so every scan pin is timed on ``core_clk``.

.. list-table:: Inputs (Liberty views of ``l10_scan_by_leaf``, ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``hit_valid``, ``hit_data``, ``vrd_ready``
     - ``core_clk``
     - 282.5
     - 213.9
     - 142.5
     - 137.7
   * - ``tex_req_ready``, ``tex_rsp_*``
     - ``core_clk``
     - 128.6
     - 176.2
     - 71.3
     - 127.1
   * - ``axi_*``
     - ``ctl_clk``
     - 77.7
     - 217.1
     - 28.8
     - 137.1
   * - ``core_rst_n``
     - ``core_clk``
     - 253.3
     - 187.9
     - 127.7
     - 128.0
   * - ``ctl_rst_n``
     - ``core_clk``
     - 103.9
     - 180.0
     - 59.6
     - 105.1
   * - ``scan_en``, ``scan_in[7:0]``
     - ``core_clk``
     - -14.3
     - 215.2
     - -45.2
     - 140.1

.. list-table:: Outputs, clock-to-output delay (Liberty views of ``l10_scan_by_leaf``, ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum at SS
     - Minimum at SS
     - Maximum at FF
     - Minimum at FF
   * - ``hit_ready``, ``vrd_valid``, ``vrd_data``
     - ``core_clk``
     - 525.0
     - 361.5
     - 286.6
     - 215.6
   * - ``tex_req_valid``, ``tex_req_data``, ``tex_req_tag``, ``tex_rsp_ready``
     - ``core_clk``
     - 667.8
     - 379.2
     - 370.8
     - 216.3
   * - ``axi_*``
     - ``ctl_clk``
     - 516.9
     - 373.6
     - 285.6
     - 216.5
   * - ``scan_out[7:0]``
     - ``core_clk``
     - 491.3
     - 363.3
     - 305.3
     - 216.0

The Liberty views agree with the netlist and its parasitics within 1 ps at every row, except at the traversal inputs, whose hold they read 7.4 ps worse at SS and 3.7 ps worse at FF and whose setup they read 4.5 ps worse at FF, and the hold of the AXI inputs at FF, which they read 3.8 ps worse.

Hold at the ports
-----------------

With the constraints of the views (a minimum delay of 0 at every port against the mean arrival, 10 ps of uncertainty, 5% derates), the port paths keep the hold slack below. The block's worst hold slack lies inside it, 13.7 ps at FF and 31.3 ps at SS in both modes, as sign-off reads it, estimates at the macro pins. A level that times the block flat, with its own clock tree ahead of the pins, should expect a few picoseconds less, and must keep the skew of its tree between the two clock pins within that.

.. list-table:: Worst hold slack at the ports in functional mode (views of ``l10_scan_by_leaf``, ``make views-check``, ps)
   :header-rows: 1

   * - Ports
     - Inputs at SS
     - Inputs at FF
     - Outputs at SS
     - Outputs at FF
   * - ``hit_*``, ``vrd_*``
     - 49.9
     - 22.3
     - 92.9
     - 43.3
   * - ``tex_*``
     - 75.4
     - 26.8
     - 110.5
     - 44.2
   * - ``axi_*``
     - 38.4
     - 15.5
     - 101.3
     - 48.6
   * - ``core_rst_n``
     - 68.4
     - 28.3
     - none
     - none
   * - ``ctl_rst_n``
     - 73.7
     - 43.6
     - none
     - none
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 51.5
     - 21.0
     - 94.5
     - 43.6

In shift mode the worst port hold slack is 21.0 ps, on ``scan_en`` and the scan inputs at FF, and the worst output keeps 42.9 ps, on the AXI outputs at FF.

Resets
------

Both resets are active low and synchronous to their own clocks. Each must be held for its minimum length from the interface specification (Resets), which is 4 core cycles for ``core_rst_n``, 2 control cycles for ``ctl_rst_n`` and 4 core cycles when both are applied together, and must be released in step with its own clock. Each reset may be applied alone or together with the other. Their timing at the pins is given under Port timing.

.. list-table:: What each link sees at a reset
   :header-rows: 1

   * - Link
     - ``core_rst_n``
     - ``ctl_rst_n``
   * - hit
     - A hit accepted on the edge that first samples the reset low is lost, as are all hits without a verdict. ``hit_ready`` is low during the reset.
     - Hits are still accepted. Hits accepted from the first control edge that samples the reset low are deferred until software sets ``ENABLE``.
   * - verdict
     - A verdict accepted on the reset's first edge was sent. Queued verdicts are lost. ``vrd_valid`` is low during the reset.
     - No effect. Resident warps finish and send their verdicts.
   * - texel request
     - A request accepted on the reset's first edge belongs to the cleared state. The texture L1 must drop every return owed at the reset.
     - No effect.
   * - texel return
     - A return completed on the reset's first edge is discarded. ``tex_rsp_ready`` is low during the reset.
     - No effect.
   * - AXI4-Lite
     - An allowed ``UCODE_HI`` write or microcode read waits until the reset ends. A ``UCODE_LO`` write, a refused access and every other register are answered at once, and the counters read zero.
     - The access in progress gets no response. A microcode write is made whole or not at all.

Traversal must therefore offer again, or send to the shader array, every hit that has no verdict when it resets the core domain.

Texture L1
----------

The L1 must return every request exactly once with its tag, in any order, and track the requests under ``core_rst_n``. ``tex_rsp_ready`` is high whenever the core domain is out of reset, so the L1 never needs to hold a return. Returns without a pending request are discarded and counted in ``STRAY_COUNT``, which helps find an L1 that breaks the reset rule.

Programs
--------

Software writes a program while ``ENABLE`` is clear and ``STATUS.BUSY`` is clear, one instruction as two writes (``UCODE_LO`` and then ``UCODE_HI``), and then sets ``ENTRY_PC``, ``STEP_LIMIT`` and ``ENABLE``. Microcode survives a core reset. A program must give every instruction a stall count that meets the dependency rule of the interface specification, and must put a ``WAIT`` between a fetch and the first read of its data. The reference model in ``tb/`` reports programs that break either rule.

Scan
----

Full scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``. They shift while ``scan_en`` is high and both clock pins carry the 100 MHz scan clock. ``scan_en`` must be low in functional operation. Each stage passes its inverted output to the next scan input, so a chain of an odd number of flops returns its data inverted. The 8,825 flops of both clocks are split into chains of 1,103 or 1,104, so a chain may hold control flops among core flops, and every chain begins and ends on a ``core_clk`` flop. Every scan port is therefore timed on ``core_clk`` in functional mode (Port timing). The chains are stitched by location after placement and stitched again by clock leaf once the clock tree exists, so the table below is copied from the stitch report of the layout flow (``scan_chains.txt`` among its reports) and must be copied again whenever the layout is rebuilt. In shift mode sign-off reads 6,368 ps of setup slack and 13.7 ps of hold slack, estimates at the macro pins.

.. list-table:: Scan chains (stitch report of ``l10_scan_by_leaf``)
   :header-rows: 1

   * - Chain
     - Flops
     - Control flops among them
     - At ``scan_out``
   * - 0
     - 1,103
     - 0
     - inverted
   * - 1
     - 1,103
     - 0
     - inverted
   * - 2
     - 1,103
     - 0
     - inverted
   * - 3
     - 1,103
     - 63
     - inverted
   * - 4
     - 1,103
     - 57
     - inverted
   * - 5
     - 1,103
     - 42
     - inverted
   * - 6
     - 1,103
     - 0
     - inverted
   * - 7
     - 1,104
     - 0
     - as shifted in

The scan shift simulation (``make check-scan-shift``) shifts 64 bits through every chain of the routed netlist of ``l10_scan_by_leaf`` and passes.

Power
-----

The block has one supply pair on M9, fed from bumps on a 48 um grid. Sign-off reads power and static drop over the sustained window of the full-load run (763.8 to 1823.4 ns), which ``signoff/ahe.toml`` sets in its ``[power]`` table, at the typical corner, and adds the whole specified figure for every macro. On ``l10_scan_by_leaf`` it gives 34.32 mW, of which 18.70 mW is macro power and 15.62 mW standard cells. The locked limit of 2.4% on that figure stands for the specification's 3% at 1.25 times full load, since static drop is linear in current. Figures that include macros are estimates, since the macro views are typical-only.

.. list-table:: Static drop within the block at sign-off's full-load power (``l10_scan_by_leaf``, estimate)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
     - At 1.25 times
   * - ``VDD``
     - 2.34% (16.4 mV)
     - ``g_pair[0].u_pair.u_context_a.u_macro``
     - 2.92%
   * - ``VSS``
     - 2.31% (16.2 mV)
     - ``u_texel.u_stage_even.u_macro``
     - 2.89%

The table below gives the power of the routed netlist of ``l10_scan_by_leaf`` at the typical corner, from the activity of each testbench run's window. Each macro takes its specified power times the share of cycles in which it is selected, and no select asserts when the engine is idle. The specification's idle and quarter-load limits apply to the standard-cell ratios in the table, and both are met.

.. list-table:: Power at TT (``make power-report`` on ``l10_scan_by_leaf``)
   :header-rows: 1

   * - Run
     - Standard cells
     - Macros (estimate)
     - Total (estimate)
   * - full load
     - 15.38 mW
     - 14.35 mW
     - 29.73 mW
   * - a quarter of the full hit rate
     - 4.45 mW (28.9% of full load)
     - 4.55 mW
     - 9.00 mW
   * - idle
     - 0.13 mW (0.8% of full load)
     - 0
     - 0.13 mW

The split by cell class, the macro selects and the drop runs are in ``runs/power.rst``.
