Micro-architecture
==================

The engine core issues one warp instruction a cycle from eight warps of ``LANES`` threads. Each lane pair holds the context of its two threads for all eight warps in two identical register-file macros, one for each operand, and every lane pair executes the same instruction in the same cycle. The hit intake loads records into the context stores through a small buffer in each lane pair, and the texel and verdict ports collect whole warp instructions in rows and send them one entry a cycle. The control domain holds the AXI4-Lite registers and writes the microcode through a handshake into the core domain.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``ahe``
     - top level, root clock gate, core reset status
     - core, control
   * - ``ahe_intake``
     - hit link, warp fill and timeout, record stage, warp start
     - core
   * - ``ahe_sequencer``
     - warp state, warp select, microcode store and access, decode, execution control, branch resolution
     - core
   * - ``ahe_lane_pair``
     - two context macros, control pipeline, hit load buffer, texel drain buffer, write port
     - lane-pair gate
   * - ``ahe_lane``
     - operand registers, ALU, multiply-accumulate, request and verdict entries
     - lane-pair gate
   * - ``ahe_texel_port``
     - request queue, pending and staged bits, staging macros, drain engine, stray count
     - texel gate
   * - ``ahe_verdict_port``
     - verdict queue, verdict and defer counts
     - core
   * - ``ahe_row_queue``
     - rows of ``LANES`` entries with a valid mask, ring allocation and the link register
     - core or texel gate
   * - ``ahe_ctl``
     - AXI4-Lite slave, ``CTRL``, ``ENTRY_PC``, ``STEP_LIMIT``, holding register, control half of the microcode handshake
     - control gate
   * - ``ahe_ucode_ram``, ``ahe_ctx_ram``, ``ahe_stage_ram``, ``ahe_clock_gate``
     - wrappers of ``fakeram_256x64``, ``fakeregfile_64x64`` and ``ICGx1_ASAP7_75t_L``
     -

Pipeline
--------

Cycle 0 is the cycle in which the warp select picks the warp.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
     - Registers loaded at the end of the cycle
   * - 0
     - S
     - round-robin pick among the registered ready flags, PC of the picked warp onto the microcode address pins, chip select of bank PC[8] only
     - warp and bank of the fetch, round-robin pointer, hold counter of the warp set to 7
   * - 1
     - F
     - microcode read data from the selected bank
     - instruction register, hold counter from ``STALL``
   * - 2
     - D
     - decode, unsupported and step-limit checks, slot and queue-room checks, row reservation, context read addresses ``{warp, RA}`` and ``{warp, RB}`` (``{warp, 0}`` for ``VRD`` and forced defers) with read enables only in lane pairs with an active thread
     - control of the instruction in each active lane pair, pending bits of a fetch, PC and step count of the warp
   * - 3
     - R
     - context read data, ``IMM`` in place of operand b when ``BIMM`` is set
     - operands a and b of every lane
   * - 4
     - E1
     - ALU, two 8 x 16 partial products of the multiply, equality for ``BEQ``, request entry ``{b, a}`` and verdict entry ``{code, b[23:0]}`` written into the reserved row
     - partial products, ALU result or addend, equality bit
   * - 5
     - E2
     - sum of the partial products, branch resolution in the sequencer
     - product (zero unless ``MAC``) and value, and the PC or defer flag of a branching warp
   * - 6
     - E3
     - value plus product
     - result of every lane
   * - 7
     - W1
     - write port selection among write-back, texel drain and hit load
     - write address, data and lane mask of each lane pair
   * - 8
     - W2
     - context write, the same word into both copies
     - context macros

A producer issued in cycle 0 writes its result at the end of cycle 8. A dependent instruction issued in cycle 7 presents its read address in cycle 9, so the read follows the write by one edge and never meets it in the same cycle. The longest logic path is the 8 x 16 partial product in E1.

Warp state
----------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Entered
     - Left
   * - free
     - available to the intake
     - reset, or the end of finishing
     - the intake opens a fill on it
   * - filling
     - receives hits, one thread at a time
     - allocation by the intake
     - all threads hold a hit, or 96 cycles after the first hit
   * - loading
     - waits until its records are in the context store
     - end of the fill
     - the last load write of every lane pair
   * - running
     - issues instructions
     - start, with PC = ``ENTRY_PC`` and the step count = ``STEP_LIMIT``
     - ``VRD`` or a forced defer decoded
   * - finishing
     - all threads ended
     - ``VRD`` or a forced defer decoded
     - in the next cycle at the earliest, once no return is owed to the warp or waits in staging

Threads have no state of their own beyond the active mask of their warp, which is set at the start from the number of hits the warp received. An active thread ends with its warp, because every instruction runs on all active threads and a ``BEQ`` that would split them defers the whole warp.

A running warp is ready when its hold counter is zero and it does not wait for texels. The hold counter is set to 7 at issue and loaded at F with ``STALL`` - 2 (``STALL`` 0 to 2 count as 3, and ``BEQ`` always loads 5), then counts down each cycle, so that the warp issues again exactly ``STALL`` cycles after the previous issue. A squashed instruction changes neither the PC nor the step count, and the warp issues it again when its hold counter runs out. The wait flag is set when an executed instruction has ``WAIT`` and is cleared at the edge that registers the last drain write of the warp's returns.

A ``BEQ`` resolves in E2. If the equality bits of the active threads all agree, the PC becomes ``TARGET`` or PC + 1; otherwise the warp gets a pending defer, and its next issue is decoded as a forced defer. Forced defers (pending defer, step count at zero, unsupported instruction) read ``r0`` through copy B and enter the verdict queue with code 3. In release 1.3 the unsupported check also takes a ``TEX`` while ``TEX_DEFER`` is set. The bit comes straight from the control register, whose edges are core edges, so a decode sees the value of its own cycle, and a forced defer waits for verdict-queue room alone, never for a slot or request-queue room.

Context write port
------------------

Each lane pair has one write register that drives both context copies. In W1 it takes, in this order:

#. the write-back of an instruction at W1 that writes a register and has an active thread in the pair;
#. the current drain word, when the sequencer has no write-back at W1 in any pair and the pair holds returned words;
#. the next load word of the pair's hit buffer, when the buffer is complete or the fill has moved past the pair.

Drain words are written by every pair in the same cycle, because the sequencer's write-back uses the port of every active pair at once. The first word of the last pair read from staging is written straight from the staging output in the cycle it arrives, so the drain does not wait for that pair's buffer. The hit buffer writes ``r0`` to ``r4`` in five cycles, both records in one word when both are present, with the lane mask selecting the present records.

Queues
------

The verdict queue and the texel request queue are ``ahe_row_queue`` instances with two rows each. A row holds one entry for every lane, a valid mask, and for requests the slot and warp of the tag. Rows are allocated in ring order at D and filled at E1 by the whole instruction at once. The oldest row is drained one valid entry a cycle, lowest lane first, into the link register that drives ``vrd_valid`` or ``tex_req_valid``. An instruction that finds no free row at D is squashed. While ``ENABLE`` is clear, ``hit_ready`` is raised only when the verdict queue and its link register will be empty after the edge, and an accepted hit writes its defer entry directly into a free row. When D reserves a row at the same edge, D takes the first free row and the defer the next one, so both always find room.

Texel returns
-------------

Each slot, warp and thread has a pending bit, set for the active threads when a fetch decodes, and a staged bit, set when its return has been written to staging. A fetch is squashed when its slot still holds a pending or staged bit. The return register checks the pending bit, writes the data into the even or odd staging macro at address ``{slot, warp, thread / 2}`` (``{warp, thread / 2}`` at 10 lanes), and moves the bit from pending to staged. A return whose tag has no pending bit is discarded and counted.

The drain engine attaches to one slot and warp at a time, preferring groups whose returns are all in. Each lane pair is read from staging into its drain buffer as soon as its active threads have returned, so only the last pair waits for the last return. When no return of the group is pending and every pair is loaded or being loaded, the drain writes ``RD`` and, with ``PAIR``, ``RD`` + 1 in free cycles, and clears the staged bits with the last write. The next group attaches in the cycle of that last write, so its staging reads start at the next edge. A warp is owed texels while any of its pending or staged bits is set.

Hit intake
----------

One warp is open for filling at a time. When no fill is open, the lowest free warp is opened at the next edge, and a warp that is being freed in that cycle counts as free. Accepted hits pass through a record register to the load buffer of lane pair thread / 2. ``hit_ready`` is a register computed from the state after the edge: it is high when a fill will be open and the buffer of the next thread's pair holds no records of another warp. A closed warp starts in the cycle after the last load word of its records has entered the write register, so its first read comes three edges after that write.

Throughput
----------

With the 24-cycle L1 of the full-load run and ``LANES`` = 10, a warp slot turns over in about 180 cycles. The fill and the load of the last lane pair take about 30 of them, the two fetch round trips about 46 each from issue to the last drain write, and the rest of the program about 58. The context write port of each pair is busy in about 90% of the cycles, with write-back first, then the drain, then the load. Giving the load of a closed warp precedence over the drain was found to delay the waiting warps more than it advances the starting ones, so the drain keeps its place.

Microcode access
----------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Control domain
     - Core domain
   * - 1
     - raises ``ucode_req`` with the PC, direction and data after checking ``ENABLE`` and ``BUSY``
     - sees ``ucode_req`` with ``ucode_ack`` low
   * - 2
     - holds the request
     - in a cycle without a fetch, selects the bank, writes or reads, then sets ``ucode_ack`` and captures read data
   * - 3
     - sees ``ucode_ack``, drops ``ucode_req`` and sends the response
     - holds ``ucode_ack``
   * - 4
     - starts no new access until ``ucode_ack`` is low
     - clears ``ucode_ack`` when ``ucode_req`` is low

The core clears ``ucode_ack`` and starts no access while ``ctl_rst_n`` is low, and the control reset clears ``ucode_req``, so a control reset ends the handshake at rest and leaves a write either done or not started. The core takes no access while ``core_rst_n`` is low, so the control side waits without a response.

Clock gates
-----------

Every gate is an ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``, and every enable includes the inverted reset of its domain. The macro gates take the root clock directly, so the macros are clocked only when they are accessed, and the clock tree can tap their clock pins ahead of the registers that drive their inputs.

.. list-table::
   :header-rows: 1

   * - Gate
     - Input clock
     - Enable besides reset
     - Registers behind it
   * - root
     - ``core_clk``
     - ``hit_valid``, ``tex_rsp_valid``, ``BUSY``, no open fill, microcode request or acknowledge
     - the core domain
   * - lane pair (one each)
     - root
     - an instruction for the pair, a valid control stage, a write, a record arriving, a complete load buffer, a drain word arriving or held
     - valid bits, load state, drain lanes, and the bank gates below
   * - pair stage banks R, E1, E2, E3, W1 (five per pair)
     - lane pair
     - an instruction entering the stage (for E3 and W1, one that writes a register)
     - control fields of the stage, operands, partial products, product and result of both lanes
   * - write register (one per pair)
     - lane pair
     - a write-back at W1, a drain word arriving or held, a complete load buffer
     - address, data and lane mask of the context write
   * - context (one per pair)
     - root
     - a context read or write in the pair
     - both context macros of the pair
   * - record bank (two per pair), drain bank (one per pair)
     - lane pair
     - a record or drain word written into the bank
     - 144-bit records, 128-bit drain words
   * - texel port
     - root
     - a fetch decode, queue activity, a return offered or registered, a drain attached or to attach
     - texel port, request queue
   * - return register
     - texel port
     - a return accepted
     - return data and tag
   * - texel group (one per slot and warp)
     - texel port
     - a fetch decoded, a return or the last drain write of the group
     - pending and staged bits, ``RD`` and ``PAIR`` of the group
   * - staging
     - root
     - a registered return or a staging read
     - both staging macros
   * - queue row (two per queue)
     - queue clock
     - a fill or direct write into the row
     - row entries and tag
   * - link data (one per queue)
     - queue clock
     - an entry taken into the link register
     - link data, tag and lane
   * - microcode bank (two)
     - root
     - a ready warp whose PC is in the bank, a microcode request for the bank
     - ``fakeram_256x64``
   * - sequencer stage banks F, D, R, E1, E2
     - root
     - an issue, an instruction fetched, decoded or at R, a branch at E1
     - warp and bank of the fetch, instruction register, execution control fields
   * - warp program state (one per warp)
     - root
     - a start, a decode or a branch resolution of the warp
     - PC, step count, active mask, texel slot
   * - microcode access (two)
     - root
     - an access started, read data returned
     - direction and bank of the access, read data
   * - record stage
     - root
     - a hit accepted for a running engine
     - 144-bit record register
   * - control
     - ``ctl_clk``
     - an AXI valid, a held address or data, a busy state, a ready output still low
     - the control domain

Only ``hit_ready``, its mode bit, ``tex_rsp_ready`` and the core reset status see every clock edge.

Resets
------

Both resets are synchronous and act at the first edge that samples them low. Because every gate of a domain is open during the cycle in which its reset is low, that edge clears every register of the domain, and ready and valid outputs are low from it. The core domain clears every fill, warp, pipeline stage, queue row, pending and staged bit, drain and counter, and ``hit_ready`` and ``tex_rsp_ready`` rise at the first edge that samples the reset high. The minimum of 4 core cycles is more than the single edge the core needs and lets the control domain sample ``CORE_RESET`` at one of its own edges. The control reset clears the AXI4-Lite state, the registers and the request half of the handshake at its first control edge, while the core sees it at two or more of its own edges and clears the acknowledge half, which the minimum of 2 control cycles covers. The intake takes ``ENABLE & ctl_rst_n`` into its mode register at every core edge, so a hit accepted at the first core edge that samples ``ctl_rst_n`` low still runs, and hits from the first control edge on are deferred. Warps that are resident or filling keep running, and those started after the reset take the cleared ``ENTRY_PC`` and ``STEP_LIMIT``. Data registers of the datapath have no reset and are never used without a valid bit.

Cell count
----------

The flow's synthesis at the slow corner with the low-threshold cells, before scan, clock tree and hold repair, gives the counts below at ``LANES`` = 10 (run ``l10_macro_taps``). Macros count as one cell each.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Cells
   * - ``ahe_lane_pair`` with its two lanes
     - 5
     - 4,309 to 4,337
     - 21,606
   * - ``ahe_texel_port``
     - 1
     - 7,320
     - 7,320
   * - ``ahe_verdict_port``
     - 1
     - 2,423
     - 2,423
   * - ``ahe_sequencer``
     - 1
     - 2,272
     - 2,272
   * - ``ahe_intake``
     - 1
     - 863
     - 863
   * - ``ahe_ctl``
     - 1
     - 686
     - 686
   * - top level
     - 1
     - 22
     - 22
   * - total
     -
     -
     - 35,192

Scan adds a multiplexer to each register, and the clock tree and hold repair follow in layout, which places 47,729 cells in all.
