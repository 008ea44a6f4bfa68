Viburnum-AHE specification
==========================

Viburnum-AHE is the any-hit engine of one ray-tracing unit of the GPU. It runs short, restricted any-hit programs (alpha tests, instance masks) on candidate hits next to traversal, so that those hits skip the round trip to the shader array. A program that does not fit returns a defer verdict, and the hit then goes to the shader array. The GPU has 96 ray-tracing units with one engine each.

The engine is one flat block, ``ahe``, built in ASAP7 at 850 MHz with 12 SRAM macros and about 50,000 placed cells. What is seen at the ports and through the registers is specified in the interface specification, which also gives the instruction set. This document gives the structure, the budgets and the physical plan. The units' internals are described in the microarchitecture chapter.

Units
-----

Data flows from west to east. Hit records enter on the west edge and are loaded into the lane pairs, the lanes run the program that the sequencer broadcasts, texel requests and returns pass through the texel port on the east edge, and verdicts leave on the west edge. The texel queue's slices for the operand bits that verdicts share stand beside the verdict queue (Floorplan).

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
     - Planned cells
   * - ``ahe_intake``
     - hit link, warp fill and start, one two-record load buffer in each lane pair
     - core
     - 4,000
   * - ``ahe_sequencer``
     - warp state, warp select, PC, microcode fetch and decode, instruction broadcast, queue reservation
     - core
     - 5,000
   * - ``ahe_lane_pair`` (``LANES``/2 copies)
     - two context macros, two ``ahe_lane`` instances, load and drain buffers
     - core
     - 6,750 each
   * - ``ahe_lane``
     - 32-bit integer ALU, 16x16 multiply-accumulate, texel request and verdict formation for one thread
     - core
     - inside the pair
   * - ``ahe_texel_port``
     - request queue, tags, pending bits, two staging macros, drain into the lane pairs
     - core
     - 5,000
   * - ``ahe_verdict_port``
     - verdict queue and link
     - core
     - 1,500
   * - ``ahe_ctl``
     - AXI4-Lite slave, control and status registers, microcode load path
     - ctl
     - 2,000
   * - clock gates and tree
     - root gate, lane-pair gates, bank gates, tree buffers
     - 
     - 1,500
   * - hold and repair buffers
     - mostly on macro inputs
     - 
     - 4,000

The planned cells add up to 50,000 at ``LANES`` = 8, with 27,000 in the lanes. ``LANES`` may be 6, 8 or 10, and is set to the allowed value whose placed cell count comes nearest 50,000. The trial netlist placed at 34,265 cells at 8 lanes, with lanes of about 1,630 cells instead of the 3,375 planned, so ``LANES`` is 10, with 14 macros (the lane count record in ``runs/``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - microcode
     - ``fakeram_256x64``, single port
     - 2
     - 512 instructions of 64 bits, bank selected by PC[8]
   * - context
     - ``fakeregfile_64x64``, one read and one write port
     - ``LANES``
     - two copies per lane pair with equal contents, word = warp x 8 + register, bits [31:0] for lane 2p and [63:32] for lane 2p+1
   * - texel staging
     - ``fakeregfile_64x64``
     - 2
     - even threads in one macro and odd threads in the other, word = {slot, warp, thread/2}

The two copies of a lane pair's context store are written together, and each gives one operand read a cycle, so every thread reads two operands an instruction. The per-bit write mask lets one lane's half be written alone. The macros are reached only through the wrappers ``ahe_ucode_ram``, ``ahe_ctx_ram`` and ``ahe_stage_ram``, which hold every select and enable low unless an access is made. The behavioural models in ``models/`` give read data after the clock edge and an undefined result for a read and a write of one address in the same cycle. The design never makes such an access.

Pipeline
--------

The sequencer issues one warp instruction a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - S
     - round-robin pick of a ready warp, its PC muxed onto the microcode address pins
   * - 1
     - F
     - microcode read into the instruction register
   * - 2
     - D
     - decode, queue reservation, context read addresses broadcast to every lane pair
   * - 3
     - R
     - context read into the operand registers
   * - 4 to 6
     - E1 to E3
     - ALU in E1, multiply-accumulate over E1 to E3
   * - 7
     - W1
     - write-back mux and arbitration with the intake and the texel drain
   * - 8
     - W2
     - context write at the end of the cycle

A warp is ready when it is resident, is not waiting for texels, and its stall count has run out. The stall count is loaded from the instruction in F, so a warp issues at most every third cycle, and with eight warps resident the engine can issue every cycle without a scoreboard. A dependent instruction issued 7 cycles after its producer sends its read address in cycle 9, one edge after the producer's write, so no read and write of one address meet.

Texel and verdict instructions write into queues that drain one entry a cycle onto their links. The sequencer reserves a row of ``LANES`` entries when such an instruction decodes. An instruction that finds no free row is squashed and its warp issues it again after its stall count, so holding a link's ready low stalls the warps and never overflows a queue. The defers of a disabled engine enter the verdict queue only while it is empty, so a resident warp always finds a row within a bounded time.

Write-back has priority on the context write port of every lane pair. In a cycle without write-back each lane pair writes one word from its drain buffer, or else from its load buffer. Because write-back uses all pairs in the same cycle, each pair has its own two-record load buffer and its own drain buffer, which the texel port fills from staging ahead of time.

Workload and throughput
-----------------------

The planned workload is a 16-instruction alpha test. It fetches the primitive's 64-bit texture-coordinate record by primitive ID, masks the instance ID, interpolates the two texture coordinates with four multiply-accumulates, fetches one texel, compares its alpha with a threshold and returns accept or ignore.

.. list-table::
   :header-rows: 1

   * - PC
     - Instruction
     - Stall
     - Note
   * - 0
     - ``TEX r5, PAIR, a = r1, b = 0x10000``
     - 3
     - coordinate record {dv_t, du_t, dv_s, du_s}
   * - 1
     - ``AND r2 = r2 & mask``
     - 7
     - 
   * - 2
     - ``SLTU r2 = r2 < 1``, ``WAIT``
     - 3
     - 1 when the instance is masked out
   * - 3
     - ``PKLO r7 = {r5[15:0], r4[15:0]}``
     - 3
     - {du_s, u}
   * - 4
     - ``PKHI r3 = {r5[31:16], r4[31:16]}``
     - 3
     - {dv_s, v}
   * - 5
     - ``PKLO r5 = {r6[15:0], r4[15:0]}``
     - 3
     - {du_t, u}
   * - 6
     - ``PKHI r6 = {r6[31:16], r4[31:16]}``
     - 3
     - {dv_t, v}
   * - 7
     - ``MAC r7 = r7 product + 0``
     - 3
     - 
   * - 8
     - ``MAC r5 = r5 product + 0``
     - 4
     - 
   * - 9
     - ``MAC r7 = r3 product + r7``
     - 3
     - s
   * - 10
     - ``MAC r5 = r6 product + r5``
     - 7
     - t
   * - 11
     - ``TEX r6, a = r7, b = r5``, ``WAIT``
     - 3
     - texel, alpha in [31:24]
   * - 12
     - ``SHR r6 = r6 >> 24``
     - 7
     - 
   * - 13
     - ``SLTU r6 = r6 < threshold``
     - 7
     - 1 when transparent
   * - 14
     - ``OR r6 = r6 | r2``
     - 7
     - 
   * - 15
     - ``VRD r6``: ignore if nonzero, else accept
     - 3
     - 

The program makes W = 13 register writes and drains D = 3 returned words a thread, and sends two requests a hit.

The goal of one hit every 3 cycles at 8 lanes scales with the lane count, so at 10 lanes it is one hit every 2.4 cycles. Either way each warp has 24 cycles, and each warp slot must turn over in 8 x 24 = 192 cycles. The budget for each shared resource at 10 lanes follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Load per warp of 10 hits
     - Available
   * - issue slots
     - 16 instructions
     - 24 cycles
   * - context write port of each lane pair
     - W + 5 + D = 13 + 5 + 3 = 21 writes
     - 24 cycles
   * - texel request and return links
     - 20 transfers each
     - 24 cycles
   * - verdict link
     - 10 transfers
     - 24 cycles

The turnover of a warp slot is the fill time, the load of the last record, and the run of the program. With the texture L1 answering 24 cycles after it accepts a request, a fetch's round trip is about 38 cycles: 8 cycles from issue to the link, 24 in the L1, and 6 for staging, the drain buffer and two context writes. The program's run is then about 3 + 7 + 38 (first fetch) + 29 (PC 3 to 10) + 38 (second fetch) + 21 (PC 12 to 14) + 8 (the verdict reaches its queue) = 144 cycles. With 24 cycles of fill and 6 of load the slot turns over in about 174 cycles, 18 cycles inside the 192 available, which covers lost issue cycles when several warps are ready at once and writes that wait for a free port cycle. The full-load run of the testbench measures the result as ``cycles_per_hit``. Its trace shows a turnover of 179.7 cycles at 10 lanes, of which 18 go to loading the last lane pair, because the context write ports are about 90% busy.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``core_clk``
     - port ``core_clk``, south-west corner
     - 1.176 ns
     - main clock
   * - ``ctl_clk``
     - port ``ctl_clk``, beside it
     - 2.352 ns
     - divided upstream, rising edges aligned with ``core_clk``, timed as synchronous
   * - ``scan_clk``
     - ports ``core_clk`` and ``ctl_clk`` in shift mode
     - 10.0 ns
     - asynchronous to both, defined only in shift mode

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clocks
   * - ``func``
     - ``constraints/ahe_func.sdc``
     - ``scan_en`` = 0
     - ``core_clk``, ``ctl_clk``
   * - ``shift``
     - ``constraints/ahe_shift.sdc``
     - ``scan_en`` = 1
     - ``scan_clk``

Transfers between the control and core domains are timed as single-cycle paths at 1.176 ns. Event transfers (microcode accesses) use a four-phase request and acknowledge, so neither side needs to know the phase of the slower clock, and no synchronizer is used. The layout flow uses ``constraints/ahe_flow.sdc``, with both functional clocks and ``scan_en`` left free, so that placement and hold repair see the shift paths too. Only the two sign-off mode files set ``scan_en`` by case analysis.

Both resets are active low and synchronous. Each clears its own domain at the first edge that samples it low, and every clock gate of a domain is held open while its reset is low, so every register sees the reset. The minimum lengths are 4 core cycles for ``core_rst_n`` and 2 control cycles for ``ctl_rst_n``. One edge clears every core register, and the other three cycles make sure that the control domain samples ``CORE_RESET`` at one of its own edges. Two control cycles give the core side at least four of its edges with ``ctl_rst_n`` low, so it clears its half of the microcode handshake whatever the phase.

Clock gating
------------

The core clock passes a root gate at the south-west corner, then one gate for each lane pair and one for the texel port, and then register-bank gates. The control clock has a root gate of its own. Every gate is an ICG cell of the kit behind the wrapper ``ahe_clock_gate``, with its test enable on ``scan_en``.

The root gate is open while ``core_rst_n`` is low, a hit is offered or held, any warp is resident, any pipeline stage is valid, a queue holds an entry, a texel is owed or a microcode access is under way. It closes only when all of these are false, which keeps idle power low. A lane pair's gate is open only while that pair has an active thread in the pipeline or a word in its load or drain buffer. Only the link handshake registers and the wake and reset logic see every cycle, so at least 92% of the flops sit behind a gate.

Scan
----

Full scan is inserted after synthesis with ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, which stand in the RTL with the outputs tied low. The eight chains hold all 8,825 scan flops, 1,103 or 1,104 each, so the longest chain is within 0.1% of the mean and test time is set by 1,104 shift cycles. The chains are first stitched by location after global placement, in eight vertical stripes of equal count. Once the clock tree exists they are stitched again within the same stripes (``flow/scan_order.tcl``): each clock leaf's flops shift in one run, in nearest-neighbour order, and the leaves follow each other from later to earlier arrival where the stripe allows. A chain begins and ends on a ``core_clk`` flop, so the functional constraints time every scan port on ``core_clk``. No chain ends on a synchronizer stage, since the design has none.

A chain may hold flops of both functional clocks, because ``scan_clk`` drives both clock pins in shift mode. The control tree is delayed at its root to within 10 ps of the core tree's mean arrival, so a hop from a control leaf to a core leaf is no different from a hop between two core leaves, and no lockup latch is used. The hold repair takes up what remains at those hops.

A hop from one flop's ``QN`` to the next flop's ``SI`` has no logic, and at the fast corner the SDFH scan input's hold requirement plus the 10 ps hold uncertainty is about as long as the clock-to-output delay. Such a hop therefore sits within a few ps of zero hold slack even where both flops share a leaf, and the hold repair buffers many of them whatever the order (the hold repair record in ``runs/``).

Floorplan
---------

The core is a 1.6:1 rectangle at 53% utilization of standard cells and macros. The plan's first estimate is 5,300 um\ :sup:`2` of standard cells (about 5,000 scan flops at 0.33 um\ :sup:`2` and 45,000 other cells at 0.08 um\ :sup:`2`) and 3,745 um\ :sup:`2` of macros (two 16.72 x 42.0 um microcode macros and ten 8.36 x 28.0 um register files). That gave a first core of 17,070 um\ :sup:`2`, about 165 by 103 um, at 8 lanes. The 8-lane derivative of release 1.4 measured less: its swapped scan netlist holds 5,034 um\ :sup:`2` of standard cells, so its core is 162.8 by 101.5 um and its die 165.0 by 103.9 um (17,140 um\ :sup:`2`), and the routed layout holds 41,484 cells with taps and 29,963 of logic against the estimate of 50,000 (run ``l8_derivative_shift_inputs``). The lanes came in at about 1,630 cells each against the estimate's 3,375. The flow sizes the core from the scan netlist itself. At 10 lanes the swapped scan netlist holds 6,046 um\ :sup:`2` of standard cells and the 14 macros 4,213 um\ :sup:`2`, so the core is 175.8 by 109.9 um (19,321 um\ :sup:`2`) and the die, with its 1.1 um margin, 178.0 by 112.1 um (19,955 um\ :sup:`2`). Taps, the clock tree and repair raise the placed utilization to 57.8% (run ``l10_scan_by_leaf``).

::

   north
   +---------+-------+-------+-------+-------+-------+---------+
   | intake  | pair 0| pair 1| pair 2| pair 3| pair 4| [stage] |
   | verdict |  [ctx]|  [ctx]|  [ctx]|  [ctx]|  [ctx]| [stage] |
   |         |  [ctx]|  [ctx]|  [ctx]|  [ctx]|  [ctx]|         |
   |         |       |       |       |       |       | texel   |
   | root    |  [ucode] sequencer, ctl [ucode]       | port    |
   +---------+---------------------------------------+---------+
    clock corner (SW)          AXI4-Lite (south)

The lane pairs are five columns in the middle of the die at 10 lanes. Each has its two context macros stacked, pins facing the pair's lane logic, and is kept together through placement by a region, with channels between the regions. The regions are removed before the clock tree is built, so that the tree's buffers are legalized beside their sinks. The microcode macros stand on the south side below the lane pairs, one in R0 and one in MY, with their pin edges facing the sequencer between them, so that the warp-select path is short and the instruction broadcast reaches every pair. The control unit and the AXI4-Lite pins also sit between the two banks, so that the microcode write bus reaches both pin edges without crossing a macro. The south-west corner holds no macro within 20 um, to leave room for the root buffer and gate. The staging macros stand on the east edge beside the texel port with their pins facing west. Macros are placed in R0 or MY only, since their pins are on M4 on one edge. Macros block M1 to M4, so signals cross them on M5 to M7.

Most of the texel port stands in the east column, but not all of it. A lane's texel request is its operands {b, a} and its verdict is {code, b[23:0]}, so the same 24 operand bits of every lane feed a row of the texel request queue and a row of the verdict queue. The lane-pair regions keep other units out of the pair columns, and the placer puts the texel queue's slices for these bits, about 465 row registers with their fill and drain muxes (1,641 cells in run ``l10_respin_eco_margin``), beside the verdict queue in the west column. The 240 operand nets then end in the west, and only the 24 bits of the queue's output word cross the die to the east. A region that held the whole texel port in the east column (run ``l10_respin_texel_east``) made the placed wire 6.7% longer, 405.9 mm against 380.4 mm, and placement added 627 cells and took 7.6% SLVT cells against 4.0%, for 11 ps more setup slack. Release 1.2 therefore keeps these slices in the west column, as releases 1.0 and 1.1 do. The queue's link registers for these bits stand with them, so the crossing lies on the output path to the texel pins, about 165 um long. On ``l10_respin_eco_margin`` the hand-off views at SS give ``tex_req_data[55:32]`` 185 ps of setup slack against their 640 ps output budget, where the other bits keep 210 ps or more. Link registers in the east column would move the crossing onto the drain path into them, which keeps only 100 to 120 ps. The layout picture colours every cell by its unit, so they show in the texel port's colour beside the verdict port.

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
   * - ``hit_*``, ``vrd_*``
     - west
   * - ``tex_req_*``, ``tex_rsp_*``
     - east
   * - ``axi_*``
     - south
   * - clocks, resets, ``scan_*``
     - south-west corner

Power grid and IR drop
----------------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps over the cells and across the macros' M4 supply pins, M7 straps, and wide M8 and M9 straps that join the bumps. Bumps lie on a 48 um grid over the block with VDD and VSS alternating in both directions. The grid's origin is the die's lower-left corner offset by 24 um in x and y, so the first VDD bump sits at (24, 24) um. The sign-off run takes the bump footprints on M9 as the power sources.

Static IR drop is linear in current, so the limit of 3% at 1.25 times full-load power is held as 2.4% at the full-load power that the sign-off run measures. The block is one level with its own bumps, so the whole budget belongs to its grid. The kit's macro views carry a placeholder clock-pin energy of 1.345 pJ an edge, about 2.3 mW for each clock pin at 850 MHz, and the sign-off run adds the specified 2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``. A script of the flow writes a run-time copy of each macro view with its internal power removed and its timing unchanged, which the sign-off configuration names.

Releases 1.0 and 1.1 have one VSS and one VDD strap of 1.6 um on M8 and on M9 for every 12 um, so each net holds 13% of either layer. Sign-off read 2.34% of drop on VDD and 2.31% on VSS on ``l10_scan_by_leaf``, 0.06 points inside the limit. ``scripts/drop_map.py`` splits sign-off's drop files into 24 regions of 29.7 by 28.0 um. The bumps stand in two rows, at y = 24 and 72 um, so the north row of regions, 40 um and more from a bump row, holds the worst drop of both nets. Near a bump the drop is 6 to 7 mV, the part that the vertical stack and the rails take, and the rest is lateral.

.. list-table:: Worst drop by region on ``l10_scan_by_leaf`` (mV, north row first)
   :header-rows: 1

   * - Net
     - y (um)
     - x 0
     - x 30
     - x 59
     - x 89
     - x 119
     - x 148
   * - VDD
     - 84 to 112
     - 15.3
     - 16.4
     - 14.0
     - 15.8
     - 13.6
     - 10.8
   * - VDD
     - 0 to 28
     - 6.1
     - 11.6
     - 11.8
     - 11.4
     - 8.1
     - 8.1
   * - VSS
     - 84 to 112
     - 9.5
     - 13.2
     - 15.0
     - 14.7
     - 14.1
     - 16.2
   * - VSS
     - 0 to 28
     - 10.2
     - 10.4
     - 8.0
     - 13.3
     - 10.7
     - 6.8

The worst VDD point is the context macro of pair 0 at (36.6, 96.9) um. Of the 3.20 mA that enter its region, 69% arrive on M8, 18% on M9 and 10% on M6. The worst VSS point is the even staging macro at (172.7, 96.9) um, and of the 2.08 mA that enter its region 33% arrive on M7, 30% on M8 and 25% on M9. The M8 and M9 straps carry the lateral current, and the widest segments of them carry up to 3.7 mA on M8 and 6.9 mA on M9. The kit's technology LEF gives no current-density limit, so these currents are given for comparison only.

Release 1.2 puts more metal where the current flows, within the rules of the technology LEF. M8 allows straps of 2.0 um at most, and straps of 1.0 um and wider need 1.0 um between them. Release 1.2 therefore keeps the strap pair of each bump line, VSS on the south or west side and VDD on the other, widens every strap to 2.0 um and repeats the pairs every 6 um on M8 and on M9. Each net then holds 33% of either layer, 2.5 times as much as before. A bump line still runs along the gap of a pair, so every bump and every supply point of the sign-off configuration lands on a strap of its own net. M7 keeps its straps of 0.544 um every 10.8 um, the widest that its width table allows, because M7 also carries signals over the macros.

The grid was judged on the routed layout of release 1.0 before any layout of release 1.2 (``make grid-trial``): the power grid is drawn anew on that layout and sign-off's drop analysis is run on it alone, with the power of ``l10_scan_by_leaf``. The grid of release 1.0 drawn the same way gives sign-off's figure again.

.. list-table:: Drop on the routed layout of release 1.0 (``make grid-trial``)
   :header-rows: 1

   * - Run
     - Grid
     - Worst drop
     - Widest M8 / M9 segment current
   * - ``l10_grid_stock``
     - release 1.0
     - 2.34% (VDD), 2.31% (VSS)
     - 3.96 / 6.85 mA
   * - ``l10_grid_pairs_6um``
     - 2.0 um M8 and M9 straps, pairs every 6 um
     - 1.52% (VDD), 1.51% (VSS)
     - 2.50 / 4.29 mA
   * - ``l10_grid_m7_dense``
     - the same, and M7 straps every 5.4 um
     - 1.35%
     - not read

The second grid keeps 37% of the budget as margin, beyond the goal of 2.16% that keeps a tenth. The third gains 0.17 points more for twice the M7 straps, which would take another 12% of the M7 tracks from signals, and was not taken. With the new grid the worst regions stay where they were, but the north row drops to 9.6 to 10.7 mV on VDD and 6.5 to 10.6 mV on VSS.

On release 1.2's own layout (``l10_respin_eco_margin``) sign-off reads 1.21% on VDD and 1.20% on VSS at 34.56 mW, lower than the trial on release 1.0's layout. The trial drew the grid over finished signal wiring, and the difference was not traced further. The worst points are the same two macros as before.

.. list-table:: Worst drop by region on ``l10_respin_eco_margin`` (mV)
   :header-rows: 1

   * - Net
     - y (um)
     - x 0
     - x 30
     - x 59
     - x 89
     - x 119
     - x 148
   * - VDD
     - 84 to 112
     - 7.3
     - 8.5
     - 7.5
     - 8.2
     - 7.1
     - 5.9
   * - VDD
     - 0 to 28
     - 2.9
     - 5.5
     - 5.4
     - 5.2
     - 3.9
     - 3.8
   * - VSS
     - 84 to 112
     - 4.8
     - 6.5
     - 7.9
     - 7.6
     - 7.4
     - 8.4
   * - VSS
     - 0 to 28
     - 4.3
     - 5.2
     - 3.7
     - 7.6
     - 5.6
     - 3.2

Spare cells
-----------

Release 1.2 carries spare cells, so that a later logic fix changes only metal. The flow places them once global placement is done and before detailed placement (``flow/respin/spares.tcl``), in sets on a grid of 9 by 4 points over the core, 19.54 um apart in x and 27.47 um in y. On an empty core every point then lies within 16.9 um of a set. A point that falls on a macro or its 2 um halo moves to the nearest spot 1 um clear of the halo, if one lies within 4 um, and the set is dropped otherwise. Four sets are dropped, two under the microcode banks and two on the context stack of pair 2, and ten move by 1.0 to 3.8 um, which leaves 32 sets.

.. list-table:: One spare set
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``
     - 2
     - gates
   * - ``NOR2x1``
     - 2
     - gates
   * - ``INVx2``
     - 3
     - inverters, and the select of the mux
   * - ``BUFx2``
     - 2
     - buffers
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one of the inverters, since the kit has no mux cell
   * - ``SDFHx1``
     - 1
     - a scan flip-flop
   * - ``TIELOx1``
     - 1
     - ties every input of the set

A set takes 1.21 um\ :sup:`2`, and the 32 sets 38.7 um\ :sup:`2`, 0.60% of the standard-cell area. Utilization at the outline is counted before they are added and does not change. All cells are LVT. Every input of a set, the flop's clock, scan input and scan enable included, is tied low by the set's tie cell, and no output has a net. Cells and nets are named ``spare_C_R_*`` for column C and row R of the grid. Every spare cell but the flop and every tie net is marked dont-touch, so no repair of the flow resizes or removes them. The flops are left free, because the clock tree builder stops on a dont-touch register. With their clocks tied they are no sinks of the tree and lie on no timing path, so no repair touches them either. Once detailed placement is done every spare cell is fixed in place, so that the legalization of the clock tree and of the repairs moves none of them.

A fix that uses a spare flop joins its clock pin to a leaf net of the same clock, behind the same clock gate as the registers that it works with, since the nearest leaf may belong to the other clock or to a lane pair's gate. It puts the flop on a chain by breaking the nearest hop of that chain in metal, and the clock-tree, hold, crossing and scan checks are run again.

The floorplan check holds the plan on the placed layout: 32 complete sets, every input tied to its own tie cell, no output with a load, every flop of the block within 20 um of a set, and a spare area under 1% of the cell area. ``make check-spares`` holds the same rules on the routed layout, and every spare cell to its size and place after detailed placement. On the routed layout of ``l10_respin_eco_margin`` the farthest flop lies 18.3 um from a set. A case with the sets clustered in one corner fails the check (``make check-floorplan-clustered``).

Sign-off and the project's own checks see the spare cells as follows. A spare that a fix has wired is an ordinary cell to every check.

.. list-table::
   :header-rows: 1

   * - Check
     - Unused spare cells
   * - equivalence (sign-off's and the project's proof)
     - they drive nothing, so no compared point depends on them
   * - gated flops
     - the unused spare flops count as flops without a gate
   * - scan chains
     - the unused spare flops are scan flops on no chain. The chain check of the routed netlist leaves out the flops whose clock is on a tie cell, and the floorplan check of the placed layout leaves out cells named ``spare_*``
   * - clock tree and timing
     - the unused spare flops have their clock on a tie cell, and the project's clock-tree check leaves out the registers whose clock is on a tie cell. The setup check of the placed layout in continuous integration leaves out the clock pins of ``spare_*`` flops
   * - LVS
     - the kit has no LVS deck, and sign-off's layout-versus-netlist comparison traces the tie nets like any other net

Release 1.3: texel deferral by metal alone
------------------------------------------

Release 1.3 adds ``CTRL`` bit 1, ``TEX_DEFER`` (interface specification, Texel deferral), as a change of metal alone on the routed layout of release 1.2 (run ``l10_respin_eco_margin``). Its patch ``eco/texdefer_rtl.patch`` adds one control register, its read-back, and one more unsupported case in the decode: ``(OP == TEX) & TEX_DEFER``. The layout keeps every cell where it is, and the logic is mapped by hand onto 14 spare cells of two sets, ``spare_4_0`` beside the control unit and ``spare_6_0`` beside the decode. ``flow/metal/eco.tcl`` finds each net by a query on the routed database (the data pin of a named register, the output of a named gate, a leaf of the control clock gate) rather than by its generated name alone, and stops if a query finds a cell or pin other than the plan expects.

.. list-table:: Mapping of the new logic (release 1.2 layout)
   :header-rows: 1

   * - Function
     - Spare cells
     - Inputs from the routed netlist
   * - ``TEX_DEFER`` register, its data ``ctl_rst_n & (write of CTRL ? WDATA[1] : TEX_DEFER)``
     - ``spare_4_0_flop0`` (``SDFHx1``), ``spare_4_0_andor0`` (``AO22``, the mux on inverted data), ``spare_4_0_nor0`` (the reset)
     - the write select of ``ENABLE`` and its complement, ``w_data[1]``'s inverted output, the inverted control reset
   * - read of ``CTRL``: ``ar_addr`` = 0
     - ``spare_4_0_nand0``, ``spare_4_0_nand1``, ``spare_4_0_nor1``
     - the decode of bits [15:5] and [1:0] = 0 that the read mux already has, and the inverted outputs of ``ar_addr[4:2]``
   * - read-back, ``axi_rdata[1]`` loads ``TEX_DEFER`` on a read of ``CTRL``
     - ``spare_4_0_inv0``, ``spare_6_0_nand0``, ``spare_6_0_nor0``, ``spare_6_0_inv0``, ``spare_6_0_nor1``, ``spare_6_0_inv1``, ``spare_6_0_nand1``
     - the old data of ``axi_rdata[1]``, the select of a read served in ``IDLE``, the inverted control reset
   * - defer decision: ``TEX`` with ``TEX_DEFER`` is unsupported
     - ``spare_6_0_andor0`` (``AO22``)
     - ``instr[28]``'s inverted output and the decode of ``OP != TEX``, both in the sequencer

The decode of release 1.2 reads the reserved bits of the instruction only in its unsupported check, through one gate input for bit 28, and a nonzero reserved field makes an instruction unsupported whatever its other fields hold. Feeding that input ``~reserved[0] & ~(OP == TEX & TEX_DEFER)`` in place of ``~reserved[0]`` therefore adds exactly the new case, and it is one ``AO22`` whose inputs the netlist already has: ``(~r28 & ~tex) | (~r28 & ~TEX_DEFER)``. The register keeps its true value, as every register of the netlist does, so that both equivalence proofs can match it to the RTL.

* **Clock.** The spare flop is clocked from ``clknet_leaf_9`` of the control clock gate, the leaf of the ``ENABLE`` register, whose buffer stands 7.6 um from it. One more load on a leaf of 13 sinks moves its arrival by about a picosecond, and the clock tree changes by that leaf's wire alone.
* **Scan.** The flop joins the chain that runs through ``u_ctl.w_data[5]`` and ``u_ctl.w_data[4]``, the nearest hop whose two flops sit on the same leaf, 10.6 um of detour in all: ``w_data[5]``'s output feeds the spare's scan input, and the spare's output feeds ``w_data[4]``'s. Its scan enable is the one of ``w_data[4]``. That chain grows by one flop, from 1,103 to 1,104, so the eight chains still hold 1,103 or 1,104 flops. Since ``SDFHx1`` has only an inverted output, the rest of that chain shifts inverted once more, and the shift simulation follows the chain as traced from the layout.
* **Timing into the defer decision.** The new value leaves the spare flop at a control edge, which is a core edge, and must reach the decode's capture flops in one core cycle, launched on the control tree and captured on the core tree. The control leaf of the spare flop arrives 321.0 ps after the clock pin at SS and 191.9 ps at FF, against 325.5 and 205.9 ps for ``instr[28]``, so the launch is early by 5 to 14 ps rather than late. The ``ENABLE`` register on the same leaf arrives 1.5 ps later at SS than in release 1.2, from the one added load. The run record of release 1.3 (``runs/l10_metal.rst``) gives the slack of the paths through the ``AO22`` and the other changed points before and after the ECO, from sign-off's parasitics of each layout, with sign-off's constraints and corners.
* **Hold and slew.** The spare flop's data comes through two gates from control registers on the same leaf, and the decode's new input keeps over 100 ps of hold at FF. No hold or slew fix was needed, so the spare buffers stay unused.
* **Routing.** Only the nets whose pins change are routed again: 14 new nets, the 15 nets of release 1.2 that gain or lose a load, and the two tie nets whose loads leave. Wires stay on M1 to M7, so that V7, M8, V8 and M9 are those of release 1.2. The router also moves the wires of a neighbour where it makes way, and dont-touch does not hold them.

The read-back first took its load from the enable that every ``axi_rdata`` bit shares. That enable also holds the completion of a microcode read, and sign-off's equivalence check found the state in which it differs: in ``STATE_UCODE`` with ``ar_addr`` = 0, which no run reaches, the first mapping loaded ``TEX_DEFER`` in place of the microcode word. The read-back now takes the select of a read served in ``IDLE``, which the shared enable joins to the control reset, and joins the reset itself through one more ``NOR2`` and inverter of ``spare_6_0``.

Release 1.4: the 8-lane derivative
----------------------------------

Release 1.4 is a second part, ``ahe_l8``: the function of release 1.3 at eight lanes, with the 12 macros of the first plan (two microcode ``fakeram_256x64``, eight context ``fakeregfile_64x64`` for four lane pairs and two staging ``fakeregfile_64x64``), laid out from synthesis on an outline of its own. Release 1.3's 10-lane layout stays as it is. The derivative's sources are release 1.3's: a copy of ``rtl/`` with the patches of releases 1.1 and 1.3 and ``eco/lanes8_rtl.patch``, which sets the default of the top's ``LANES`` to 8. The top's default carries the lane count rather than an override at the instance, because sign-off elaborates the top with its defaults, and the gate-level runs replace the RTL with a netlist that has no parameter to override. ``rtl/`` and ``tb/`` stay as they are, and the bench reads the lane count from the ``LANES`` register. The flow is release 1.2's in its own folder, ``build/l8`` (``make release-1.4``), with the floorplan, pins and macro placement of release 1.0, which place everything by query from the core box and the netlist's pair count.

**Outline.** The floorplan sizes the core from the scan netlist, each plain flop counted at its scan twin's area, at 53% and 1.6:1, with the 1.08 um die margin of release 1.0. The first synthesis of the derivative gives 29,730 cells, 4,501 um\ :sup:`2` of standard cells and 5,034 um\ :sup:`2` with scan, and the 12 macros take 3,745 um\ :sup:`2`. The core is then about 162.8 by 101.7 um and the die about 165.0 by 103.9 um, 17,140 um\ :sup:`2` against the specification's 17,600. The die's ratio is then 1.588, 0.8% from 1.6, since the margin adds the same 2.16 um to both sides. The outline check holds the utilization of the floorplan's scan netlist to 53.0 +/- 0.5% and the die's ratio to 1.6 within 1%, and the floorplan check holds the core's aspect and the placed utilization as for the 10-lane block.

::

   north
   +---------+--------+--------+--------+--------+---------+
   | intake  | pair 0 | pair 1 | pair 2 | pair 3 | [stage] |
   | verdict |   [ctx]|   [ctx]|   [ctx]|   [ctx]| [stage] |
   |         |   [ctx]|   [ctx]|   [ctx]|   [ctx]|         |
   |         |        |        |        |        | texel   |
   | root    |     [ucode] sequencer, ctl [ucode]| port    |
   +---------+-----------------------------------+---------+
    clock corner (SW)          AXI4-Lite (south)

**Floorplan.** The column plan is release 1.0's: a west column of 8% of the core width for the intake and verdict port, an east column of 16% for the texel port, and four lane-pair columns of equal width between them, each about 30.9 um wide. Each pair's two context macros stand stacked against the north edge on the east side of its column, pins facing west to the pair's lanes, and a placement region holds the pair's cells in its column through global placement, with 2 um channels between the regions. The microcode banks stand on the south edge, flush with it, one west of pair 1's context stack and one east of pair 2's, the west one mirrored, pin edges facing the sequencer and the control unit between them. On a core about 101.7 um tall the banks' tops (42 um) lie 3.25 um below the feet of the context stacks (45.25 um), and each bank's inner corner stands 2 um beside the nearest stack's. The two macros' 2 um halos overlap in that corner, so no cell stands there, and pair 1's region is split by the west bank into a large part above it and a small part beside it. The 8-lane layout of the lane-count trial had the same 3 um channel and routed with no overflow (run ``l8_gds``); the M6 cells of the global route at that corner (x 62 to 68 um, y 42 to 47 um) are read before detailed routing. The staging macros stand stacked in the north-east corner, pins facing west to the texel port. No macro lies within 20 um of the south-west corner.

**Pins.** The pins keep their sides: the traversal links on the west edge, the texel links on the east edge, AXI4-Lite on the south edge between the microcode banks, and clocks, resets and scan pins within 20 um of the south-west corner. At 1.6:1 the west and east edges are the shorter ones, about 104 um. The 174 traversal-link pins spread over the whole west edge, about 0.6 um apart on M4. The 148 texel-link pins stand on the east edge below the staging stack, in a window that ends 4 um below its foot, about 43 um long against 52 um on release 1.2. On average that is 0.29 um a pin, but the pin placer packs them at two M4 tracks (0.096 um) where it can, as on release 1.0's pins, which release 1.2 keeps, so the cluster may press against the top of the window, 2.4 um under the stack's foot and 0.4 um under its halo. The global route is judged at their mouth (x 150 to 165 um, y 30 to 46 um) before detailed routing, and a minimum pin distance of 0.288 um is the fix held ready if it runs hot there. The 114 AXI pins take the span between the microcode banks, about 39 um.

**Clock trunk and pair gates.** The core clock enters in the south-west corner, passes the root gate there, and runs on a trunk of BUFx12f SLVT repeaters to the four pair gates, the texel-port gate and the other unit gates, as in release 1.2. The farthest sinks are the staging macros and the texel port in the north-east corner, about 165 + 104 um of Manhattan distance from the clock pins against 178 + 112 um on release 1.2, so the trunk is 13 um shorter in x and 8 um in y. At the trunk's 0.27 ps/um that saves about 6 ps, so the derivative's latest register is expected near 338 ps where release 1.2's saw the clock at 344 ps, with 74 ps of skew (75 ps by the project's check on the routed layout). The derivative aims for 335 ps and 70 ps, 15 and 10 ps under the specification's limits of 350 and 80 ps. Registers that see every cycle hang on leaves of the core clock ahead of the root gate, and on the shorter trunk they saw the clock 37 to 44 ps before all others, so the derivative's tree step delays such leaves by a cell at their driver; the routed layout then reads 319 ps and 38 ps (run ``l8_derivative_shift_inputs``). The project's clock-tree check holds the limits and reports the goals beside them, so that a goal missed by a few ps stays visible without failing the check; the goals ask for about 3 ps more than the shorter trunk gives, from fewer pair gates on the trunk and shorter branches. The trunk repeaters with at most four loads are made BUFx12f and every tree buffer SLVT, as in release 1.2; the pair gates keep the ``ICGx4`` SLVT cell of the trunk gates, and the macros' clock pins hang on their bank gates through drivers of their own.

**Power grid and bumps.** The grid is release 1.2's: 2.0 um straps on M8 and M9, a VSS and a VDD strap side by side every 6 um, placed from the bump lines of the 48 um grid whose first bump stands 24 um from the die's south-west corner. On a die of about 165 by 104 um the bumps that lie on the die with their whole 16 um pad are those at x = 24, 72 and 120 um and y = 24 and 72 um, three VDD bumps, at (24, 24), (120, 24) and (72, 72), and three VSS bumps, at (72, 24), (24, 72) and (120, 72). Each feeds the M9 strap of its net beside its bump line at five points over the pad, the same strap positions as release 1.2's, since the straps are placed from the die corner. The bumps at x = 168 um that release 1.2 had fall off the die, so the east column has no bump column of its own. The staging macros lie 54 to 76 um from the nearest VDD bump, (120, 24), and the north-east corner 89 um, where release 1.2's worst VDD point, the context macro of pair 0, lay 43 um from its bump. Six bumps carry the derivative's current, against eight for release 1.2's, about 12% more a bump. The last strap pairs do not fit: the VDD strap of the M8 pair at y = 102.5 um and of the M9 pair at x = 162.5 um would end past the core, so the grid generator leaves them out or cuts them, which takes metal from the same corner. A simple resistive-sheet model of M8 and M9 puts the worst lateral VDD drop in the north-east corner at about 1.6 times release 1.2's, about 1.7 to 1.9% against the goal of 2.16% on each rail. The bump grid's origin stays at 24 um from the die's corner, as the plan fixes it for chip integration. The drop is mapped by region with ``scripts/drop_map.py``, given the derivative's die.

**Spare sets.** The spare sets follow release 1.2's rules: a grid of points at most 19.6 by 27.5 um apart, a point on a macro moved up to 4 um clear of its halo or dropped, every set complete, and every flop within 20 um of a complete set. On a core of about 162.8 by 101.7 um the grid has 9 by 4 points, 18.1 by 25.4 um apart. Four points fall on macros with no free spot within 4 um, two on pair 2's context stack and two on the east microcode bank, and twelve move by 0.65 to 3.14 um, which leaves 32 sets, the number that the flow settings hold the floorplan check to. By the review's reckoning the farthest free point lies 19.1 um from a set, above the east bank, so the 20 um reach holds with 0.9 um to spare, against 1.7 um on release 1.2's routed layout. The spare step measured 18.5 um for the farthest free point, and on the routed layout the farthest flop lies 17.3 um from a complete set (run ``l8_derivative_shift_inputs``). The spare script is release 1.2's and stays unchanged, so that release 1.2 builds the same layout as before.

**Scan chains.** Eight chains in eight vertical stripes of equal count, stitched by location after global placement and reordered by clock leaf after the tree, as in release 1.2. With 7,303 flops each chain holds 912 or 913, and the floorplan check holds every chain within 1% of the mean.

**Port budgets.** The locked limits of the derivative give the same port budgets as release 1.2: 500 ps on the traversal links, 640 ps on the texel links and 940 ps on AXI4-Lite, counted from the mean clock arrival at the registers. The texel queue's slices for the lanes' 24 operand bits sit beside the verdict queue in the west column as in release 1.2, so the texel request bits [55:32] cross the die on their output path, about 155 um on the derivative against 165 um on release 1.2, where the hand-off views gave them 185 ps of setup slack.

**Goals.** Setup at SS at least +30 ps and hold at FF at least +10 ps in both modes, IR drop at most 2.16% on each rail, and from the locked limits eight lanes read by the bench, at most 3.0 cycles a hit in the full-load run measured at eight lanes, and a die of at most 17,600 um\ :sup:`2`. The cells are reported with taps and as logic against the plan's 50,000 estimate, and the SLVT share, the gated flops and the hold and repair buffers per thousand cells beside release 1.2's.

Release 1.5: the 950 MHz grade
------------------------------

Release 1.5 is the 8-lane part at 950 MHz, ``ahe_l8_950``, which chip integration can put in place of release 1.4. Its constraints in ``constraints/l8_950`` differ from release 1.4's in the functional clocks alone: ``core_clk`` at 1.052 ns and ``ctl_clk`` at 2.104 ns, divided upstream with aligned edges as before. Scan shift stays at 100 MHz, and the port budgets stay in picoseconds, 500 ps on the traversal links, 640 ps on the texel links and 940 ps on AXI4-Lite, since the neighbours' wires set them. The flow is release 1.4's in its own folder, ``build/l8_950`` (``make release-1.5``). The die, core and signal pins are taken from release 1.4's routed layout (``flow/l8_950/frozen_outline.tcl`` and ``frozen_pins.tcl``, written by ``make l8-950-frozen`` and committed), as release 1.2 took release 1.0's, and sign-off's frozen check holds the result to that layout.

**Sources.** The grade's sources are release 1.4's with one more patch, ``eco/texel_return_rtl.patch``, for the one path that sizing, threshold and placement cannot close. The root clock gate's enable took ``tex_rsp_valid`` straight from the east pins, so the texel return had to cross 116 um from its pin to the root gate near the centre of the die within its own cycle. That gate sees the clock about 255 ps before the registers' mean arrival, from which the 640 ps budget counts, so the path had 1,052 - 640 - 35 - 46 (the gate's setup) - 255 = 77 ps for the input buffer, the wire and the enable's OR, and took 106 ps on release 1.4's routed layout (-28.4 ps). The patch puts the return register and the return data's gate on the free-running core clock, as the return ready already is, and takes ``tex_rsp_valid`` out of the root and texel-port gate enables. The registered return is already part of the texel port's busy term, so both gates open for the cycle after a return as before. A return that meets an idle block is captured at the same edge as before, and every other register that the two gates clock holds its value in that cycle, since none of them reads the return pins. The ports and every register that the interface specification gives are meant to behave cycle for cycle as in release 1.4. The bench passes on the grade's sources with the same 2.898 cycles a hit, which shows it in simulation, and no sequential proof between the two sources was made. Both fixed rules are untouched. The floorplan check allows 53.0 +/- 0.5% of the scan netlist on the fixed core of 16,523 um\ :sup:`2`, 8,675 to 8,840 um\ :sup:`2`. Synthesis at 1.052 ns gave 8,203.2 um\ :sup:`2` (53.42%) before the return patch and 8,266.6 um\ :sup:`2` (53.74%) with it, over the window, so the grade is synthesized with release 1.4's constraints, whose ports are the grade's and whose clock is 1.176 ns. That gives 8,177.3 um\ :sup:`2` and 53.25% (``check-outline``), and the layout's repair closes 1.052 ns with the grade's constraints.

**Budgets at 1.052 ns.** Setup is read at SS with the derates and uncertainty of release 1.4, and a register's setup time is 17 to 31 ps. A port budget counts from the mean clock arrival at the registers, so a port path also loses the gap between that reference and its own register's clock, about 55 to 60 ps for a register on release 1.4's tree and about 255 ps for the root gate. The right column reads release 1.4's routed layout (``l8_derivative_shift_inputs``) at the new period with propagated clocks and its extracted parasitics (``make path-classes``), before any repair for it. It has a worst slack of -70.5 ps, a total of -3,214 ps, 119 failing endpoints and 256 under the goal of +30 ps.

.. list-table:: Path classes at 1.052 ns
   :header-rows: 1

   * - Class
     - Budget
     - Release 1.4's routed layout at 1.052 ns
   * - macro read to a register
     - 1,052 - 35 - 28 = 989 ps from the macro's edge, of which the 218 ps clock-to-output with its 10% derate takes 240 ps; the read gains the macro's clock lead
     - +359 ps (staging into a pair's write data)
   * - register to a macro input
     - 1,052 - 35 - 50 (the macros' setup) = 967 ps, less the macro's clock lead
     - +23.2 ps
   * - warp select into the microcode address
     - 967 ps less the banks' lead of 21 to 26 ps, in one cycle (the fixed rule)
     - +23.2 ps, from ``round_robin`` through 16 levels and an ``OR4x1`` that drives both banks' address pins
   * - input port to a register
     - 1,052 - 500 - 35 - 28 - 55 = 434 ps on the traversal links, 294 ps on the texel links
     - ``hit_valid`` into ``hit_count[30]`` -43.9 ps, ``tex_req_ready`` into the queue's count -40.8 ps
   * - reset inputs
     - as the traversal links, and 1,052 - 500 - 35 - 50 - 90 = 377 ps from ``ctl_rst_n`` into a microcode bank, whose clock leads the control tree's reference by about 90 ps
     - ``ctl_rst_n`` into bank 0's ``ce_in`` -61.0 ps, ``core_rst_n`` reaches 99 of the 256 endpoints under the goal
   * - clock gate enables
     - as the register paths, with the gates' setup of 44 to 59 ps at their own, earlier clock
     - ``core_rst_n`` into pair 1's context gate -35.9 ps, ``tex_rsp_valid`` into the root gate -28.4 ps
   * - register to an output port
     - 1,052 - 500 - 35 = 517 ps on the traversal links, 377 ps on the texel links, less the launching register's gap to the reference
     - ``hit_ready`` +273.7 ps, ``tex_req_data[54]`` +43.2 ps
   * - context read through the multiply to write-back
     - context read into the operands 989 ps plus the context macros' lead of 55 to 80 ps less 240 ps; 989 ps a stage from the operands to the partial products, the product and the result; the write into the context macro 967 ps less that lead
     - ``a`` into ``partial_high[23]`` -70.5 ps, ``e3_value`` into ``result[31]`` -51.7 ps
   * - between the two clocks
     - one core period, 1,052 ps
     - core to control +159.4 ps, control to core -61.0 ps (the ``ctl_rst_n`` path above)
   * - AXI4-Lite
     - 2,104 - 940 - 35 - 28 = 1,101 ps
     - +749.5 ps

The lanes' multiply stages, whose ripple of ``FAx1`` cells is all LVT, the event counters that count on a handshake input, the resets and the gate enables are the failing classes. Each gains 15 to 19% of its cell delay in SLVT, which with sizing covers all but the texel return into the root gate, whose budget is spent in wire. The microcode banks lead the registers by only 21 to 26 ps, since the tree step's lead is bounded by their inputs' slack, and at FF the banks' hold relies on a lead of about 35 ps. Hold cells stand on 43 of release 1.4's failing endpoints, so the grade's repairs keep a setup margin of the goal's 30 ps (``SETUP_SLACK_MARGIN``) and the hold repair may not break it.

**Thresholds.** Logic stays LVT, and the repair after placement and after the tree swaps cells to SLVT on the paths that its timing report names, together with sizing and buffering. No cell class or unit is made SLVT as a whole. The tree's buffers are SLVT as in release 1.4. The SLVT share is reported with the leakage it adds at TT and SS and its effect on the idle ratio, beside release 1.4's 3.2%, 0.068 mW of leakage at TT and 1.1% idle ratio. The specification allows 35%. About 2,000 cells on failing paths (7% of the logic) is the expectation, and a share over 15% would show that the repair is spending threshold where sizing would do. The routed grade holds 10.5% SLVT cells, 0.103 mW of leakage at TT and an idle ratio of 1.4% (``l8_950_synth_1176``).

**Power and drop.** Dynamic power of the cells scales with the clock, by 1.052 / 1.176, 11.8% more. Release 1.4's 28.87 mW holds 12.65 mW in the cells and 16.22 mW in the macros, 16.0 mW of it their specified power. With the macros' figure fixed in the limits, the grade should read about 30.4 mW at full load, 5% more, and release 1.4's grid about 2.09% of drop. If the macros' power also scaled with the clock, as a real macro's would, the block would read 32.3 mW, 12% more, and release 1.4's 1.99% of drop on VDD would become about 2.23%, over the goal of 2.16%. The grid is planned for that case. M8 and M9 are full already (2.0 um straps, the widest M8 allows, in pairs every 6 um), and the bump origin is fixed, so the grade adds M7 straps: a second set of M7 pairs halfway between release 1.4's, every 5.4 um (``flow/l8_950/pdn.tcl``). On release 1.0's routed layout the same M7 straps took the worst drop from 1.52% to 1.35%, 11% less (``l10_grid_m7_dense``), for about 12% of the M7 tracks. Release 1.4's drop map has its worst regions in the north-east corner, 11.7 to 14.0 mV on VDD, where M7 carries 16% of the lateral current. The new straps take about 13% of the M7 tracks, and 15.8% of release 1.4's M7 wiring lay where they go, so the first layout's global route is read for M7 use and overflow over the context stacks beside release 1.4's. The grid was judged before the first layout on release 1.4's routed layout, with the grid drawn anew and sign-off's drop analysis at release 1.4's power (``make l8-950-grid-trial``). Release 1.4's own grid drawn that way gives sign-off's figures again, 1.99% on VDD and 1.72% on VSS (``l8_950_grid_base``). With the second set of M7 pairs the worst drop is 1.57% on VDD, at pair 3's upper context macro, and 1.24% on VSS (``l8_950_grid_m7``), 21% and 28% less at release 1.4's power of 28.87 mW, which leaves room for the 12% of the worst case. The drop is mapped by region with ``scripts/drop_map.py``.

**Clock tree, spares and scan.** These are release 1.4's: the trunk of BUFx12f SLVT repeaters, the pair and unit gates, the delayed root leaves, every tree buffer SLVT, and the control tree trimmed to the core tree's latency. Release 1.4 read 319 ps and 38 ps, so the goals of 335 ps and 70 ps are met if the grade's tree comes within 16 ps and 32 ps of it. Sign-off's port skew is limited to 5% of the period, 52.6 ps at 1.052 ns against 58.8 ps at 1.176 ns, which release 1.4's first layout missed by 0.02 ps before its root leaves were delayed. The return register and its data, now ahead of the root gate, are among the registers that the tree step may delay as root leaves. On the routed grade the earliest register, ``u_intake.hit_ready``, sees the clock at 253.5 ps and the latest at 321.0 ps, 67.5 ps of skew (``l8_950_synth_1176``). The spare sets follow release 1.2's rules on the same core, 32 sets with every flop within 20 um of a complete set, and eight chains of 912 or 913 flops.

**Goals.** Setup at SS at least +30 ps, hold at FF at least +10 ps in both modes, and IR drop at most 2.16% on each rail, set in ``signoff/ahe_l8_950.toml`` before the first run, and from the locked limits eight lanes, at most 3.0 cycles a hit, and a die of at most 17,600 um\ :sup:`2`. If 950 MHz is missed after three attempts, each for a cause read in the reports, the best routed layout stays listed with its figure, and the grade is not signed off.

Releases 1.6 to 1.8: write first by metal alone
-----------------------------------------------

Releases 1.3, 1.4 and 1.5 serve a read ahead of a write that waited with it when the port comes back from a write. The read's term in the control unit, ``~(aw_held & w_held)``, looks only at the halves that the port holds, and the port takes a waiting write's address and data only in the first idle cycle after the previous write's response, when a read that arrived with them is already held. Releases 1.6, 1.7 and 1.8 correct this on the three current parts, ``ahe``, ``ahe_l8`` and ``ahe_l8_950``, as a change of metal alone on the routed layouts of releases 1.3, 1.4 and 1.5. The patch ``eco/write_first_rtl.patch`` counts a write as waiting while each half is held or offered at the port, ``(aw_held | AWVALID) & (w_held | WVALID)``, and the interface specification gives the service cycle that the bench's ``write_first`` test checks (interface specification, AXI4-Lite registers). The sources of each part take the patch after their own, and ``make release-1.6``, ``release-1.7`` and ``release-1.8`` build them in ``build/write_first``.

``flow/write_first/eco.tcl`` runs unchanged on each part and finds every net by query: the inverted outputs of the ``aw_held`` and ``w_held`` registers and the inverters that give their true values, the valid inputs after their input buffers, and the read's term, which synthesis builds in one of two ways. It stops if the term is neither, or if a load of the term does not also take ``ar_held``. The complete spare set nearest the term carries the new logic.

.. list-table:: Mapping of the new term
   :header-rows: 1

   * - Read's term in the routed netlist
     - New logic
     - Spare cells
   * - a ``NAND2`` of ``aw_held`` and ``w_held`` (``ahe``, ``ahe_l8``)
     - the ``NAND2`` takes ``aw_held | AWVALID`` and ``w_held | WVALID`` in place of the held flags, each a ``NAND2`` of the register's inverted output and the inverted valid input
     - ``inv0``, ``inv1``, ``nand0``, ``nand1``
   * - an inverter on the ``AND2`` of ``aw_held`` and ``w_held``, whose other load is the write's select (``ahe_l8_950``)
     - the inverter takes ``write_waiting`` in place of the ``AND2``, from an ``AO22`` of the inverted held flags and valid inputs, ``(~aw_held & ~AWVALID) | (~w_held & ~WVALID)``, and one more inverter
     - ``inv0``, ``inv1``, ``inv2``, ``andor0``

The term's loads keep their nets, so no gate of release 1.3, 1.4 or 1.5 is left without a load. No flop is used, so the clock tree and the scan chains are unchanged, and the frozen check keeps the clock tree as well as every cell, tap and filler, the grid's layers above M7, the ports, pins, pin order and outline. The nets whose pins change are the new nets, the true and inverted outputs of the two held flags, the two valid inputs and the set's tie net: 11 on ``ahe`` and ``ahe_l8``, 10 on ``ahe_l8_950``. The goal of 13 rerouted nets was set from that cone before the first run. The valid inputs gain a load in the control domain, whose budget of 2,352 - 940 - 35 - 28 = 1,349 ps (1,101 ps at 950 MHz) is far above the two gates and the wire to the set. The new paths from the valid inputs into the read's registers are new hold paths as well, and the run record gives their slack at both corners.

Clock tree
----------

The clock enters at the south-west corner, and most sinks sit in the lanes and context macros to the east, so the latest sinks are the staging macros and texel port on the east edge. The first budget aimed at 25 ps of margin under the 350 ps limit, read at the slow corner with the late derate, and the tree as built keeps 16 ps.

The trunk from the root gate to the lane-pair gates and the texel port runs on M6 and M7 with SLVT repeaters. By the delay model of buffered global wires (Performance optimization of global interconnect based on dual supply and dual threshold voltages, section 2.1) the best repeater spacing is h = sqrt(2 r_s (c_0 + c_p) / (r c)). For an SLVT BUFx12f at the slow corner the Liberty tables give r_s of about 0.55 kohm and an effective c_0 + c_p of about 31 fF, and M6 has r = 11.9 ohm/um and c = 0.176 fF/um, so h is about 130 um and the delay about 0.27 ps/um. The same paper's section 3 shows that a lower threshold on the repeaters buys delay for leakage. With one supply, SLVT on the few trunk repeaters is the only part of it that applies here.

The first budget gave 273 ps to the east edge: 45 ps for the port buffer and root gate, 85 ps of trunk, 40 ps for a lane-pair or texel-port gate, 90 ps for two leaf levels and 13 ps of derate. The tree as built is deeper below the unit gates, because each bank gate drives hundreds of registers and the tree builder gives it three or four buffer levels of its own. The table follows the latest register of run ``l10_scan_by_leaf``, a texel-queue register behind the texel-port gate and a queue-row gate, at the slow corner with the late derate and sign-off's extraction.

.. list-table:: Insertion to the latest register as built (``l10_scan_by_leaf``)
   :header-rows: 1

   * - Part
     - Cells
     - Delay
   * - port to the root gate
     - two SLVT buffers
     - 57 ps
   * - root gate
     - ``ICGx4`` SLVT
     - 17 ps
   * - trunk to the unit gate
     - one SLVT repeater and its wire
     - 42 ps
   * - unit gate (texel port or lane pair)
     - ``ICGx4`` SLVT
     - 26 ps
   * - branch to the bank gate
     - one SLVT buffer
     - 30 ps
   * - bank gate
     - ``ICGx2`` SLVT
     - 20 ps
   * - leaf levels below the bank gate
     - three buffers and a leaf buffer of a 16-register cluster
     - 142 ps
   * - total
     - 
     - 334 ps, 16 ps under the limit

The leaf levels are the largest part. Leaf clusters of 24 registers within 25 um gave a 40 ps leaf buffer and put the latest register at 354 ps, so the tree builder takes clusters of 16 within 20 um. The earliest register sees the clock at 274 ps, so the skew between registers is 60 ps, within the 80 ps limit.

The sinks near the root get added delay, so that the skew between registers stays within 80 ps. The macros' clock pins are taken off the macro tree and hung on their bank gate through a driver of their own, ahead of the registers that drive their inputs, because their typical-only views keep a 50 ps hold requirement at the fast corner that a register launching on the same edge cannot meet without many hold buffers. The lead is up to 80 ps at the slow corner, where the inputs' setup slack allows it, and at least 35 ps, and the read paths gain what the inputs give. The latest macro, a microcode bank, sees the clock at 273 ps: 74 ps to the root gate's output, 165 ps of trunk, buffers and its bank gate, and 34 ps in its driver. The control clock's tree is built to the core tree's latency, so that paths between the two domains need no padding.

In release 1.2 the same tree builder settings left BUFx4 repeaters between the root gate and four of the unit gates, and a BUFx24 that drove only the root gate and slowed the buffer before it. The latest register, in the multiply bank of pair 3, then saw the clock at 399 ps and the skew was 94 ps (run ``l10_respin_fixed_spares``). The flow of release 1.2 therefore makes every trunk repeater with at most four loads the planned BUFx12f once the tree is built, which gave 353 ps, and then makes every buffer and inverter of the tree SLVT, 1,044 cells, so that every register sees the clock earlier by about the same share. The latest register then sees the clock at 344 ps, 6 ps under the limit, with 74 ps of skew (run ``l10_respin_eco_margin``). The SLVT share of the block rises to about 5%.

Once the layout is routed, the control tree is trimmed on extracted wires to the core tree's latency, which moved it by 32 ps on release 1.2 and left a path between the two trees with 4 ps of hold at sign-off. The hold repair after that trim keeps the same 15 ps margin as the tree step in release 1.2, and none in releases 1.0 and 1.1, whose trim was small.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``hit_*``, ``vrd_*``
     - ``core_clk``
     - 500 ps
   * - ``tex_req_*``, ``tex_rsp_*``
     - ``core_clk``
     - 640 ps
   * - ``axi_*``
     - ``ctl_clk``
     - 940 ps
   * - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 500 ps in ``func``, 3 ns in ``shift``
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - 500 ps in ``func``, 3 ns in ``shift``

Setup is met at SS, 0.63 V, 100 C with 5% OCV on cells and nets (10% on the macros, which have typical views only) and 35 ps of uncertainty. Hold is met at SS and FF with 10 ps of uncertainty. Port budgets count from the mean clock arrival at the registers. Every output comes from a register, so an output path has the register's clock-to-output and the wire to the pin, within 1.176 - 0.5 = 0.676 ns on the traversal links and 0.536 ns on the texel links. Every input goes to a register through at most one level of handshake logic. Logic is LVT by default, with SLVT on critical paths up to 35% of the cells.
