Viburnum-AHE interface specification
====================================

Viburnum-AHE is the any-hit engine of one ray-tracing unit. Traversal offers it candidate hits, the engine runs a short program from its microcode store on each hit, fetches texels from the texture L1 where the program asks for them, and returns one verdict for every hit back to traversal. This document gives everything that can be seen at the ports and through the registers. A testbench written from it, together with the reference model, must be able to judge every transfer.

The engine is built with the parameter ``LANES`` (6, 8 or 10): the block ``ahe`` at 10, its default, and the derivative ``ahe_l8`` at 8. A warp holds ``LANES`` threads, one hit per thread, and there are always eight warps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - Core clock, 850 MHz (1.176 ns). Every link but AXI4-Lite is synchronous to its rising edge.
   * - ``ctl_clk``
     - Control clock at half the core frequency (2.352 ns). It is divided from the core clock upstream, and its rising edges coincide with rising edges of ``core_clk``. The AXI4-Lite port is synchronous to it.
   * - ``core_rst_n``
     - Core reset, active low, synchronous to ``core_clk``.
   * - ``ctl_rst_n``
     - Control reset, active low, synchronous to ``ctl_clk``.
   * - ``scan_en``
     - Scan shift enable. It must be held low in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Scan chains. In shift mode both clock ports carry the 100 MHz scan clock. ``scan_out`` is low in the RTL, and the chains exist only in the netlist.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - 1, 1
     - core
     - Hit link handshake
   * - ``hit_data``
     - in
     - 144
     - core
     - Hit record
   * - ``vrd_valid``, ``vrd_ready``
     - out, in
     - 1, 1
     - core
     - Verdict link handshake
   * - ``vrd_data``
     - out
     - 26
     - core
     - Verdict
   * - ``tex_req_valid``, ``tex_req_ready``
     - out, in
     - 1, 1
     - core
     - Texel request handshake
   * - ``tex_req_data``, ``tex_req_tag``
     - out
     - 64, 8
     - core
     - Texel request and its tag
   * - ``tex_rsp_valid``, ``tex_rsp_ready``
     - in, out
     - 1, 1
     - core
     - Texel return handshake
   * - ``tex_rsp_data``, ``tex_rsp_tag``
     - in
     - 64, 8
     - core
     - Returned texel and the tag of its request
   * - ``axi_*``
     - 
     - 114
     - ctl
     - AXI4-Lite slave with 16-bit byte addresses and 32-bit data, without AxPROT

Every link uses the usual valid and ready rules. A transfer takes place on a rising clock edge at which both valid and ready are high. Once valid is asserted, it stays high with its data unchanged until the transfer. Ready may depend on valid. Every output of the engine is driven from a register.

Hit link
--------

.. list-table:: Hit record
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [23:0]
     - ray ID
     - unsigned
   * - [55:24]
     - primitive ID
     - unsigned
   * - [79:56]
     - instance ID
     - unsigned
   * - [111:80]
     - hit distance
     - IEEE single
   * - [127:112]
     - barycentric u
     - unsigned 0.16 fraction
   * - [143:128]
     - barycentric v
     - unsigned 0.16 fraction

Traversal keeps at most one hit of a ray in the engine, so the ray ID identifies the hit. The engine gives exactly one verdict for every hit that it accepts, in any order.

While ``ENABLE`` is set, an accepted hit is given to the next free thread of the warp that is being filled. A warp starts running when all ``LANES`` of its threads hold a hit, or 96 core cycles after the edge that accepted its first hit, whichever comes first. A hit accepted at the 96th core edge after that edge still joins the warp. The threads that received no hit stay inactive for the whole run of the warp. ``hit_ready`` is low when no warp is free for filling or when the load buffers of the warp's lane pairs are full.

While ``ENABLE`` is clear, an accepted hit runs no program and is answered with a defer verdict. Such a hit is accepted only while the verdict queue is empty, so that warps which are still resident can always reserve room for their own verdicts.

Verdict link
------------

.. list-table:: Verdict
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - ray ID of the hit
   * - [25:24]
     - code: 0 accept, 1 ignore, 2 terminate, 3 defer

Verdicts leave in no specified order. The ray ID is always the one that arrived with the hit, because the program cannot write register ``r0``.

Texel links
-----------

A texel fetch instruction sends one request for each active thread of its warp. The requests of one instruction, and those of different warps, leave in no specified order.

.. list-table:: Texel request
   :header-rows: 1

   * - Field
     - Content
   * - ``tex_req_data[31:0]``
     - operand a of the fetch instruction
   * - ``tex_req_data[63:32]``
     - operand b of the fetch instruction
   * - ``tex_req_tag[3:0]``
     - thread within the warp
   * - ``tex_req_tag[6:4]``
     - warp
   * - ``tex_req_tag[7]``
     - slot (always 0 at ``LANES`` = 10)

The texture L1 returns every request exactly once, with the request's tag, in any order and after any delay. ``tex_rsp_ready`` is high whenever the core domain is out of reset. A return whose tag has no pending request is discarded and counted in ``STRAY_COUNT``. The texture L1 tracks the engine's requests under ``core_rst_n``: every return that is owed when a core reset is applied is dropped by the L1, whenever it would have come.

Each thread has two texel slots at 6 and 8 lanes and one at 10 lanes. A warp's first fetch uses slot 0, and each later fetch the next slot in turn. A fetch whose slot still holds a pending or undrained return in any active thread of its warp is not executed, and the warp issues it again later. A warp is not freed for new hits until every return owed to it has arrived and has been written to its registers or discarded.

Program model
-------------

Each thread has eight 32-bit registers, ``r0`` to ``r7``. When a warp starts, each active thread holds its hit record as shown below. Registers ``r5`` to ``r7`` hold whatever an earlier thread left there, so a program must write them before it reads them. ``r0`` can be written by no instruction.

.. list-table:: Registers at thread start
   :header-rows: 1

   * - Register
     - Content
   * - ``r0``
     - ray ID, zero-extended (read only)
   * - ``r1``
     - primitive ID
   * - ``r2``
     - instance ID, zero-extended
   * - ``r3``
     - hit distance
   * - ``r4``
     - ``{v, u}``, with u in bits [15:0]

All threads of a warp run the same instruction, starting at ``ENTRY_PC``. The program counter is 9 bits wide and wraps from 511 to 0.

.. list-table:: Instruction format (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - ``STALL``
     - cycles from this instruction's issue to the next issue of the same warp, 3 to 7 (0 to 2 are taken as 3)
   * - [3]
     - ``WAIT``
     - after this instruction, the warp waits until every texel it has requested has been written to its registers
   * - [7:4]
     - ``OP``
     - operation
   * - [10:8]
     - ``RD``
     - destination register
   * - [13:11]
     - ``RA``
     - first source register, operand a
   * - [16:14]
     - ``RB``
     - second source register, operand b
   * - [17]
     - ``BIMM``
     - operand b is ``IMM`` instead of register ``RB``
   * - [18]
     - ``PAIR``
     - texel fetch only: the return fills ``RD`` and ``RD``\ +1
   * - [27:19]
     - ``TARGET``
     - branch target
   * - [31:28]
     - reserved
     - must be zero
   * - [63:32]
     - ``IMM``
     - immediate

.. list-table:: Operations
   :header-rows: 1

   * - ``OP``
     - Name
     - Result
   * - 0
     - ``ADD``
     - rd = a + b (modulo 2\ :sup:`32`)
   * - 1
     - ``SUB``
     - rd = a - b (modulo 2\ :sup:`32`)
   * - 2
     - ``AND``
     - rd = a & b
   * - 3
     - ``OR``
     - rd = a | b
   * - 4
     - ``XOR``
     - rd = a ^ b
   * - 5
     - ``SHL``
     - rd = a << b[4:0]
   * - 6
     - ``SHR``
     - rd = a >> b[4:0], logical
   * - 7
     - ``SLTU``
     - rd = 1 if a < b as unsigned numbers, else 0
   * - 8
     - ``PKLO``
     - rd = {b[15:0], a[15:0]}
   * - 9
     - ``PKHI``
     - rd = {b[31:16], a[31:16]}
   * - 10
     - ``MAC``
     - rd = a[15:0] x a[31:16] + b, unsigned, modulo 2\ :sup:`32`
   * - 11
     - ``TEX``
     - request {b, a} from the texture L1, return data [31:0] to ``RD`` and, with ``PAIR``, data [63:32] to ``RD``\ +1
   * - 12
     - ``VRD``
     - verdict code ``IMM[1:0]`` if a is not zero, else ``IMM[3:2]``, and the thread ends
   * - 13
     - ``BEQ``
     - the next instruction is ``TARGET`` if a equals b, else the next in order
   * - 14, 15
     - 
     - unsupported

The verdict of ``VRD`` carries the ray ID from ``r0``. ``RD`` is ignored by ``VRD`` and ``BEQ``, and ``RB`` and ``BIMM`` by ``VRD``. A ``BEQ`` holds its warp for at least 7 cycles, whatever its ``STALL`` field says.

A warp issues an instruction only when its previous instruction's stall count has run out and it is not waiting for texels. A result is ready for a later instruction of the same warp that issues at least 7 cycles after its producer. Texel data is ready for an instruction that issues after a ``WAIT`` that follows the fetch. A program that reads a register earlier than that, or reads ``r5`` to ``r7`` before it writes them, is in error and its results are undefined. The reference model reports such a program. A write to a register that an owed fetch will fill, before the ``WAIT`` that follows the fetch, leaves either value in it.

Defer verdicts
--------------

The engine ends every active thread of a warp with the defer verdict, keeping the ray ID, in these cases:

* an instruction is unsupported: ``OP`` 14 or 15, nonzero reserved bits, a destination of ``r0`` for an operation that writes a register (``OP`` 0 to 11), ``TEX`` with ``PAIR`` and ``RD`` of 7, or, from release 1.3, any ``TEX`` decoded while ``TEX_DEFER`` is set (below);
* the warp is about to execute one more instruction than ``STEP_LIMIT`` allows (``STEP_LIMIT`` instructions are executed, and the next is replaced by the defer);
* a ``BEQ`` whose condition differs between the warp's active threads.

The instruction that causes the defer has no other effect. A fetch that is issued again for lack of a slot or of queue room is not counted by the step limit.

Texel deferral
~~~~~~~~~~~~~~

``CTRL`` bit 1, ``TEX_DEFER``, stops new texel fetches. While it is set, a ``TEX`` is unsupported, so its warp's active threads end with the defer verdict, and nothing is sent on the texel request link for it. Such a ``TEX`` takes no slot, sets no pending bit and sends no request. Every other instruction, and every program that fetches nothing, runs as before. Releases 1.0 to 1.2 ignore the bit: a write to ``CTRL`` there changes ``ENABLE`` alone, and ``CTRL`` reads bit 1 as 0. Release 1.3 implements it.

* **When a new value applies.** The write to ``CTRL`` is served at a control edge, and at that edge ``TEX_DEFER`` takes the written value and ``BVALID`` rises. Control edges coincide with core edges. A ``TEX`` decoded in the core cycle that begins at the edge that raises ``BVALID``, or in any later cycle, sees the new value. A ``TEX`` decoded in an earlier core cycle sees the old value. Every decode sees exactly one of the two values, because the bit reaches the decode on the core edge itself. The timing of the core up to that edge does not depend on the write.
* **Decode cycle at the ports.** A decode is not visible at the ports, but with its queue empty and the link ready, an instruction decoded in core cycle D presents its first entry in cycle D + 4: a fetch its first request on ``tex_req_valid``, and a deferred instruction its first verdict on ``vrd_valid``.
* **Order against the other waits.** While ``TEX_DEFER`` is set, a ``TEX`` is deferred whatever the state of its slot and of the request queue. Like every defer, it waits only for room in the verdict queue.
* **A fetch issued again.** A ``TEX`` that is squashed for lack of a slot, of request-queue room or of verdict-queue room changes nothing, and the warp issues it again. Each decode takes the value of its own cycle. A fetch that was squashed while the bit was clear and is decoded again after it is set ends with the defer. A ``TEX`` that found no verdict-queue room while the bit was set, and is decoded again after it is cleared, runs as a fetch if its slot and the request queue have room, and is squashed again otherwise.
* **Requests and returns already under way.** Requests of fetches decoded before the new value applies still leave on the link, whenever ``tex_req_ready`` lets them, and their returns are still owed. A warp deferred by the bit may be owed returns of fetches that it executed before. They are accepted as always, written to the warp's registers and not counted in ``STRAY_COUNT``, and the warp is freed for new hits only after the last of them has been written, as for every warp. Its defer verdicts may leave before those returns arrive. The link is quiet once ``BUSY`` reads 0 after the bit was set, so software that must take the texture L1 away sets ``TEX_DEFER``, clears ``ENABLE`` and waits for ``BUSY`` to clear.
* **Control reset.** ``ctl_rst_n`` clears ``TEX_DEFER`` at the first control edge that samples it low, so a ``TEX`` decoded in the core cycle that begins at that edge, or later, sees 0. An access in the first control cycle after the reset is served as usual and reads ``CTRL`` as 0.
* ``TEX_DEFER`` acts whether ``ENABLE`` is set or clear, since resident warps run to their end when ``ENABLE`` is cleared. Its defers count in ``DEFER_COUNT`` like every defer verdict.

AXI4-Lite registers
-------------------

The port serves one access at a time, and may take the address and data of the next access while it serves one. A read is waiting from the cycle in which ``ARVALID`` is asserted, and a write from the cycle in which both ``AWVALID`` and ``WVALID`` have been asserted, whether or not the port has taken the address or data yet. When a read and a write are both waiting, the write is served first, and a read that meets only one half of a write is served ahead of it. ``AWVALID`` and ``WVALID`` may arrive in either order, and the write starts once both are present. ``WSTRB`` is ignored, so every write replaces the whole register.

Each channel takes its address or data at a control edge at which its valid and ready are both high, and the port holds it until the access completes. ``AWREADY``, ``WREADY`` and ``ARREADY`` are high while the port holds nothing of their channel. The port is idle from the edge at which the previous access's response completes. In each control cycle in which it is idle, the port serves a write whose address and data it holds. Otherwise it serves a read whose address it holds, unless a write is waiting in that cycle. A microcode transfer (an allowed write of ``UCODE_HI``, or an allowed read of ``UCODE_LO`` or ``UCODE_HI``) is also held back until the handshake of the previous transfer with the core domain has ended, and its response rises once the core domain has answered. Every other access that is served in a cycle raises ``BVALID`` or ``RVALID`` at the edge that ends that cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: run programs on accepted hits; bit 1 ``TEX_DEFER``: defer every texel fetch (release 1.3; read as 0 before)
   * - 0x0004
     - ``STATUS``
     - RO
     - 
     - bit 0 ``BUSY``: a hit is held, a warp is resident, an instruction is in the pipeline, a queue holds an entry or a texel is owed; bit 1 ``CORE_RESET``: the core domain is in reset
   * - 0x0008
     - ``ENTRY_PC``
     - RW
     - 0
     - bits [8:0]: first instruction of every thread
   * - 0x000C
     - ``STEP_LIMIT``
     - RW
     - 64
     - bits [7:0]: instructions that a warp may execute
   * - 0x0010
     - ``HIT_COUNT``
     - RO
     - 0
     - hits accepted (wraps at 2\ :sup:`32`)
   * - 0x0014
     - ``VERDICT_COUNT``
     - RO
     - 0
     - verdicts sent
   * - 0x0018
     - ``DEFER_COUNT``
     - RO
     - 0
     - defer verdicts sent
   * - 0x001C
     - ``STRAY_COUNT``
     - RO
     - 0
     - texel returns discarded
   * - 0x0020
     - ``LANES``
     - RO
     - 
     - the ``LANES`` parameter
   * - 0x1000 + 8 x pc
     - ``UCODE_LO``
     - RW
     - 
     - instruction bits [31:0]
   * - 0x1004 + 8 x pc
     - ``UCODE_HI``
     - RW
     - 
     - instruction bits [63:32]

Bits that the table does not name read as 0 and ignore writes.

``CTRL``, ``ENTRY_PC`` and ``STEP_LIMIT`` belong to the control domain and are cleared by ``ctl_rst_n``. The counters belong to the core domain and are cleared by ``core_rst_n``. A new value of ``CTRL``, ``ENTRY_PC`` or ``STEP_LIMIT`` applies to every hit accepted, and every warp started, after the write response. A written ``ENABLE`` applies to hits accepted from the second core edge after the edge that raises ``BVALID``, and a hit accepted earlier sees the old value. A warp takes ``ENTRY_PC`` and ``STEP_LIMIT`` when it starts, so a warp that starts after a control reset uses their reset values. Hits accepted from the first control edge that samples ``ctl_rst_n`` low are deferred, and a hit accepted at the core edge before it still runs.

A write to any ``UCODE_LO`` address stores the word in a holding register. A write to ``UCODE_HI`` for pc commits ``{WDATA, holding register}`` as instruction pc. The holding register keeps its word until the next ``UCODE_LO`` write or a control reset. A read of ``UCODE_LO`` or ``UCODE_HI`` returns that half of instruction pc. The microcode can be written or read only while ``ENABLE`` is clear and ``BUSY`` is clear, and the table below calls this state allowed. An allowed ``UCODE_HI`` write or microcode read waits, with no response, while the core domain is in reset, and completes once the reset ends. A ``UCODE_LO`` write and a refused access are answered at once.

An address is unmapped when its bits [1:0] are not zero, or when it is neither a register in the table above nor in the microcode window from 0x1000 to 0x1FFF. Every access is answered as shown below.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Address
     - Condition
     - Response
     - Effect
   * - read
     - ``CTRL``, ``STATUS``, ``ENTRY_PC``, ``STEP_LIMIT``, the counters, ``LANES``
     - any
     - ``OKAY``
     - returns the register
   * - write
     - ``CTRL``, ``ENTRY_PC``, ``STEP_LIMIT``
     - any
     - ``OKAY``
     - replaces the register
   * - write
     - ``STATUS``, the counters, ``LANES``
     - any
     - ``SLVERR``
     - changes nothing
   * - write
     - ``UCODE_LO``
     - any
     - ``OKAY``
     - stores the word in the holding register
   * - write
     - ``UCODE_HI``
     - allowed
     - ``OKAY``
     - commits the instruction
   * - write
     - ``UCODE_HI``
     - ``ENABLE`` or ``BUSY`` set
     - ``SLVERR``
     - changes nothing
   * - read
     - ``UCODE_LO``, ``UCODE_HI``
     - allowed
     - ``OKAY``
     - returns that half of the instruction
   * - read
     - ``UCODE_LO``, ``UCODE_HI``
     - ``ENABLE`` or ``BUSY`` set
     - ``SLVERR``
     - returns zero
   * - read
     - unmapped (bits [1:0] not zero, 0x0024 to 0x0FFF, 0x2000 to 0xFFFF)
     - any
     - ``DECERR``
     - returns zero
   * - write
     - unmapped (bits [1:0] not zero, 0x0024 to 0x0FFF, 0x2000 to 0xFFFF)
     - any
     - ``DECERR``
     - changes nothing

An address in the microcode window with bits [1:0] not zero is unmapped, so it is answered with ``DECERR`` even while the microcode is refused. Release 1.0 answered every unmapped address with ``SLVERR``, and release 1.1 answers ``DECERR``.

Resets
------

A reset takes effect at the first rising edge of its clock that samples it low. A transfer that completes on that edge is dropped together with everything else in flight in that domain. From that edge on, and for as long as the reset is sampled low, every ready output of the domain is low and every valid output is low. The first edge that samples the reset high may raise ready again, so a transfer can complete in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 core cycles
     - Every hit, warp, instruction, queue entry, owed texel and counter is cleared without a verdict. Accepted hits without a verdict are lost. The microcode and the control registers are kept. An allowed ``UCODE_HI`` write or microcode read waits until the reset ends.
   * - ``ctl_rst_n``
     - 2 control cycles
     - ``CTRL``, ``ENTRY_PC``, ``STEP_LIMIT``, the holding register and the AXI4-Lite port are cleared, and an access in progress gets no response. ``ENABLE`` falls, so later hits are deferred, and resident warps run to their end. A microcode write that is in progress is either completed whole or not made at all, and no other instruction changes.
   * - both
     - 4 core cycles
     - Both of the above.

The minimum lengths let the reset reach every register through the gated clocks and let the other domain see it at one of its own edges. A reset must be released in step with its own clock.

Throughput
----------

With ``LANES`` = 8, every warp resident, the planned 16-instruction alpha test, the verdict link always ready and a texture L1 that returns each request 24 core cycles after it is accepted, the engine sustains one hit every 3 core cycles. The throughput scales with ``LANES``.

Shared resources
----------------

Requests can meet on these resources. The outcome is given for each, and none of them is visible at the ports except through timing.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - context write port of a lane pair
     - write-back of an instruction, the hit load buffer, the texel drain buffer
     - Write-back always wins. In a cycle without write-back, the drain buffer writes if it has a word, else the load buffer. All lane pairs write in the same cycle.
   * - microcode port
     - instruction fetch, AXI4-Lite read or write
     - No conflict is possible, because a microcode access is refused while the engine is enabled or busy.
   * - one AXI4-Lite register
     - a read and a write waiting together
     - The write is served first, and the read returns the new value.
   * - verdict queue
     - ``VRD`` and defers of resident warps, defers of a disabled engine
     - A disabled engine's defer enters only while the queue is empty. Otherwise the order is free.
   * - texel request queue
     - fetches of different warps
     - Order is free. A fetch that finds too little room is issued again later.
   * - texel slot
     - a new fetch, an owed return
     - The fetch waits until the slot's return is written or discarded.
