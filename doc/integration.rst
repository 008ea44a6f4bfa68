Integration notes
=================

Viburnum-AHE is delivered as one hardened block, ``ahe``, for the ray-tracing unit. These notes give what the unit around it must provide and what it can rely on. The interface specification gives the behaviour at every port. Every figure below is of the routed layout ``l10_regions_released``, the one that is handed over, and names the check or record that measured it.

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
     - ``ahe_func.sdc``, ``ahe_shift.sdc``
     - the constraints of each mode, resolved on the routed layout

The SDC files of the views stand alone and are the only constraints to be handed over. The files in ``constraints/`` source a helper of the sign-off installation that sets each port budget against the register nearest the mean clock arrival, and they cannot be read without it. ``make views`` reads them on the routed layout with both corners loaded and writes what the timer then holds. Each port budget names its reference register (``-reference_pin``), and no file is sourced. The SDC files name registers inside the block, so they belong with the netlist and SPEF of the same run.

Each Liberty view is written in a session with its own corner alone loaded, from ``constraints/ahe_views.sdc``, which sets no port driver, so that no driver's delay is counted into the arcs. The views hold the block's own derates (5% on cells and nets, 10% on the macros) in their setup and hold checks, and give clock-to-output delays without derate. A level above must apply its usual cell-delay derate to the ``ahe`` cell and no check derate. The Liberty views hold ``scan_en`` at 0. Shift mode is timed with the netlist, the SPEF and ``ahe_shift.sdc``.

The SPEF is extracted by the open extractor with the kit's cut resistances, as in sign-off. ASAP7 has one set of extraction rules, so the two SPEF files are the same.

The kit's clock gates make the clock arc depend on the enables, and OpenSTA then passes no clock edge through a gate whose test enable is held at 1. In shift mode every register behind a gate then has no clock, and the timer read the views of ``l10_regions_released`` at 9,390 ps of setup slack and 238 ps of hold slack at SS, where sign-off gives 6,418 and 14.2 ps. ``make views`` writes copies of the kit's sequential Liberty files without that condition into ``build/flow/gate_liberty/``, and the block must be timed with these in place of the kit's own.

``make views-check`` reads the views back in a shell with an empty home folder and fails where they disagree with the floorplan, with sign-off's slack of the same layout (by more than 2 ps) or with the netlist at the pins (a Liberty view more than 1 ps better or 15 ps worse). The run and its figures are in ``runs/views.rst``.

Outline and pins
----------------

The block is a rectangle of 178.035 by 112.082 um (19,954.5 um\ :sup:`2`) of class BLOCK, with its origin at the lower-left corner. Every signal pin is a 0.024 by 0.084 um shape on the edge. The block uses M1 to M9 over its whole area, so the LEF blocks all nine layers over the outline and nothing can be routed across the block.

.. list-table:: Pins (LEF of ``l10_regions_released``)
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
     - y = 1.25 to 98.33
   * - ``vrd_*``
     - 28
     - west
     - M4
     - y = 1.34 to 78.17
   * - ``tex_req_*``
     - 74
     - east
     - M4
     - y = 1.15 to 52.06
   * - ``tex_rsp_*``
     - 74
     - east
     - M4
     - y = 13.82 to 50.71
   * - ``axi_*``
     - 114
     - south
     - M5
     - x = 59.23 to 94.10
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - south
     - M5
     - x = 7.20 to 19.61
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

``VDD`` and ``VSS`` are block pins on M9 alone, 14 straps of each net, 1.6 um wide, that run north to south from y = 1.071 to 110.979 um. Each VDD strap lies 1.0 um east of a VSS strap, and the pairs repeat every 12 um. M8 carries straps of the same pattern from west to east inside the block, which are not pins.

.. list-table:: M9 supply straps (LEF of ``l10_regions_released``)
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

Clocks
------

``core_clk`` and ``ctl_clk`` must come from one source. ``ctl_clk`` is ``core_clk`` divided by two upstream, with its rising edges aligned with rising edges of ``core_clk`` at the block's pins within the core clock's skew budget. Paths between the two domains are timed as single-cycle paths at the core period, so a phase error between the two clocks at the pins comes straight out of their slack. In shift mode both pins carry the 100 MHz scan clock.

Each clock pin drives its own tree. The insertion delay and skew are within the limits of the specification (Clock tree).

.. list-table:: Clock trees as built (``make check-clock-tree`` on ``l10_regions_released``, SS with the late derate)
   :header-rows: 1

   * - Pin
     - Sinks
     - Earliest register
     - Latest sink
     - Skew between registers
   * - ``core_clk``
     - 8,663 registers, 14 macros
     - 278.9 ps
     - 324.1 ps
     - 45.1 ps
   * - ``ctl_clk``
     - 162 registers
     - 310.6 ps
     - 312.5 ps
     - 1.9 ps

Sign-off puts the mean arrival at the core registers at 297 ps (``runs/l10_release.rst``), and the port budgets count from that mean. The Liberty views give the insertion as the clock-tree arcs of each clock pin, for a sharp edge from 234 to 310 ps at SS and from 155 to 202 ps at FF on ``core_clk``, and from 278 to 295 ps and from 152 to 162 ps on ``ctl_clk``. A level above balances its own tree to these figures.

Port timing
-----------

The port budgets of the specification (Timing budgets) count from the mean clock arrival at the registers. At the pins, the Liberty views give the figures below, with the clock edge taken at the clock pin and no uncertainty. An input must settle the setup time before the capturing edge and stay for the hold time after it. An output changes no earlier than the minimum clock-to-output delay after the launching edge and settles by the maximum. Each row gives its worst pin. ``ctl_rst_n`` is launched on ``ctl_clk`` and captured on ``core_clk``. Every other row stays on its own clock.

.. list-table:: Inputs (Liberty views of ``l10_regions_released``, ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``hit_valid``, ``hit_data``, ``vrd_ready``
     - ``core_clk``
     - 223.0
     - 226.1
     - 130.5
     - 156.6
   * - ``tex_req_ready``, ``tex_rsp_*``
     - ``core_clk``
     - 90.0
     - 222.5
     - 44.8
     - 151.8
   * - ``axi_*``
     - ``ctl_clk``
     - 3.5
     - 238.2
     - 4.2
     - 131.9
   * - ``core_rst_n``
     - ``core_clk``
     - 224.0
     - 217.4
     - 128.5
     - 137.9
   * - ``ctl_rst_n``
     - ``core_clk``
     - 100.1
     - 199.9
     - 65.0
     - 120.0
   * - ``scan_en``, ``scan_in[6:0]``
     - ``core_clk``
     - -121.5
     - 245.5
     - -86.3
     - 153.7
   * - ``scan_in[7]``
     - ``ctl_clk``
     - -142.3
     - 222.4
     - -78.6
     - 123.4

.. list-table:: Outputs, clock-to-output delay (Liberty views of ``l10_regions_released``, ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum at SS
     - Minimum at SS
     - Maximum at FF
     - Minimum at FF
   * - ``hit_ready``, ``vrd_valid``, ``vrd_data``
     - ``core_clk``
     - 533.5
     - 349.4
     - 302.8
     - 215.4
   * - ``tex_req_valid``, ``tex_req_data``, ``tex_req_tag``, ``tex_rsp_ready``
     - ``core_clk``
     - 590.8
     - 374.6
     - 354.9
     - 223.7
   * - ``axi_*``
     - ``ctl_clk``
     - 461.9
     - 375.4
     - 245.8
     - 203.7
   * - ``scan_out[6:0]``
     - ``core_clk``
     - 682.8
     - 363.8
     - 402.3
     - 221.7
   * - ``scan_out[7]``
     - ``ctl_clk``
     - 513.9
     - 433.6
     - 271.0
     - 233.3

The Liberty views agree with the netlist and its parasitics within 1 ps at every row, except the setup of ``hit_valid``, which they read 13.8 ps worse at SS and 7.9 ps worse at FF, and the hold of the AXI inputs, which they read 4.1 and 3.6 ps worse.

Hold at the ports
-----------------

With the constraints of the views (a minimum delay of 0 at every port against the mean arrival, 10 ps of uncertainty, 5% derates), the port paths keep the hold slack below. The block's worst hold slack lies inside it, 4.5 ps at FF and 14.2 ps at SS in both modes, as sign-off reads it. A level that times the block flat, with its own clock tree ahead of the pins, should expect a few picoseconds less, and must keep the skew of its tree between the two clock pins within that.

.. list-table:: Worst hold slack at the ports in functional mode (views of ``l10_regions_released``, ``make views-check``, ps)
   :header-rows: 1

   * - Ports
     - Inputs at SS
     - Inputs at FF
     - Outputs at SS
     - Outputs at FF
   * - ``hit_*``, ``vrd_*``
     - 38.3
     - 8.9
     - 70.5
     - 33.0
   * - ``tex_*``
     - 40.5
     - 14.7
     - 95.7
     - 41.2
   * - ``axi_*``
     - 23.7
     - 8.8
     - 101.1
     - 48.2
   * - ``core_rst_n``
     - 47.8
     - 28.1
     - none
     - none
   * - ``ctl_rst_n``
     - 57.7
     - 17.0
     - none
     - none
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - 34.5
     - 17.8
     - 84.9
     - 39.2
   * - ``scan_in[7]``, ``scan_out[7]``
     - 39.1
     - 15.5
     - 159.6
     - 77.9

In shift mode the worst port hold slack is 8.8 ps, on the traversal inputs at FF, and 20.8 ps on the AXI outputs at FF.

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
     - Hits are still accepted. Hits accepted after the reset are deferred until software sets ``ENABLE``.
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
     - Microcode accesses wait until the reset ends. Other registers answer as usual, and the counters read zero.
     - The access in progress gets no response. A microcode write is made whole or not at all.

Traversal must therefore offer again, or send to the shader array, every hit that has no verdict when it resets the core domain.

Texture L1
----------

The L1 must return every request exactly once with its tag, in any order, and track the requests under ``core_rst_n``. ``tex_rsp_ready`` is high whenever the core domain is out of reset, so the L1 never needs to hold a return. Returns without a pending request are discarded and counted in ``STRAY_COUNT``, which helps find an L1 that breaks the reset rule.

Programs
--------

Software writes a program while ``ENABLE`` is clear and ``STATUS.BUSY`` is clear, one instruction as two writes (``UCODE_LO`` and then ``UCODE_HI``), and then sets ``ENTRY_PC``, ``STEP_LIMIT`` and ``ENABLE``. Microcode survives a core reset. A program must give every instruction a stall count that meets the dependency rule of the interface specification, and must put a ``WAIT`` between a fetch and the first read of its data. The reference model in ``tb/`` reports programs that break either rule.

Power
Scan
----

Full scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``. They shift while ``scan_en`` is high and both clock pins carry the 100 MHz scan clock. ``scan_en`` must be low in functional operation. Each stage passes its inverted output to the next scan input, so a chain of an odd number of flops returns its data inverted. Chain 7 holds the control-domain flops and is timed on ``ctl_clk`` in functional mode. The chains are stitched by location after placement, so the table below is copied from the stitch report of the layout flow (``scan_chains.txt`` among its reports) and must be copied again whenever the layout is rebuilt. In shift mode sign-off reads 6,418 ps of setup slack and 4.5 ps of hold slack.

.. list-table:: Scan chains (stitch report of ``l10_regions_released``)
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - At ``scan_out``
   * - 0
     - core
     - 1,237
     - inverted
   * - 1
     - core
     - 1,238
     - as shifted in
   * - 2
     - core
     - 1,237
     - inverted
   * - 3
     - core
     - 1,238
     - as shifted in
   * - 4
     - core
     - 1,237
     - inverted
   * - 5
     - core
     - 1,238
     - as shifted in
   * - 6
     - core
     - 1,238
     - as shifted in
   * - 7
     - control
     - 162
     - as shifted in

Power
-----

The block has one supply pair on M9, fed from bumps on a 48 um grid. The table gives the power of the routed netlist of ``l10_regions_released`` at the typical corner, from the activity of each run's window. Each macro takes its specified power times the share of cycles in which it is selected, and no select asserts when the engine is idle. Figures that include macros are estimates, since the macro views are typical-only.

.. list-table:: Power at TT
   :header-rows: 1

   * - Run
     - Standard cells
     - Macros
     - Total
   * - full load
     - 16.1 mW
     - 14.3 mW
     - 30.4 mW
   * - a quarter of the full hit rate
     - 4.65 mW (28.9% of full load)
     - 4.55 mW
     - 9.20 mW
   * - idle
     - 0.16 mW (1.0% of full load)
     - 0
     - 0.16 mW

The static drop within the block is held to 2.4% at sign-off's full-load power of 29.9 mW, which stands for 3% at 1.25 times full load. That figure averages the whole full-load run, with all 14 macros at their specified power. Over the sustained window with all macros on, the block draws 35.1 mW and the drop reaches 2.42%, which is 0.02 points over the allowance at 1.25 times. The split by cell class and the drop runs are in ``runs/power.rst``.
