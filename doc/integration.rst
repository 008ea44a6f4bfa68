Integration notes
=================

Viburnum-AHE is delivered as one hardened block, ``ahe``, for the ray-tracing unit. These notes give what the unit around it must provide. The interface specification gives the behaviour at every port.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS
     - ``make gds``
   * - LEF abstract
     - ``make views``
   * - Liberty, one file for each corner
     - ``make views``
   * - netlist
     - ``make views``
   * - SPEF, one file for each corner
     - ``make views``
   * - SDC, one file for each mode
     - ``constraints/``

None of the views is kept in the repository. ``make`` rebuilds every one of them from the RTL.

Clocks
------

``core_clk`` and ``ctl_clk`` must come from one source. ``ctl_clk`` is ``core_clk`` divided by two upstream, with its rising edges aligned with rising edges of ``core_clk`` at the block's pins within the core clock's skew budget. Paths between the two domains are timed as single-cycle paths at the core period, so a phase error between the two clocks at the pins comes straight out of their slack. In shift mode both pins carry the 100 MHz scan clock.

The clock insertion delay from each clock pin to the registers is at most 350 ps at the slow corner, so that the block balances with the traversal unit. The figure of the routed block is in the run records.

The routed block meets hold by 4.5 ps at the fast corner and by 14.2 ps at the slow one (run ``l10_regions_released``), with the 10 ps hold uncertainty and the 5% derates applied. A level that times the block flat, with its own clock tree ahead of the pins, should expect a few picoseconds less and keep its tree's skew between the two clock pins within that.

Resets
------

Each reset must be held for its minimum length (4 core cycles for ``core_rst_n``, 2 control cycles for ``ctl_rst_n``) and released in step with its own clock. Each reset may be applied alone or together with the other.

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
-----

The block has one supply pair on M9, fed from bumps on a 48 um grid. The static drop within the block is held to 2.4% at full-load power, which is 3% at 1.25 times full load. The idle and quarter-load power figures of the routed netlist are in the run records, as shares of full-load power.
