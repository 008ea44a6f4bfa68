Clock tree of the 8-lane design (``l8_tree_stock`` to ``l8_gds``)
=================================================================

The first tree was built by the stock clock step on the placed 8-lane design, with the tree builder's defaults and LVT cells. The placer had pulled the root gate to (136.8, 37.3) um, next to its enable logic and 117 um east of the clock pins. Read at the slow corner with the late derate and wires estimated from placement, the core registers saw the clock between 287 and 491 ps, and the hold repair that followed stopped at its buffer limit.

::

   [INFO CTS-0901]  Latency 309.2 - 449.0 ps, skew 139.8 ps, largest slew at a register 133.6 ps
   [INFO RSZ-0032] Inserted 7641 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7641 buffers

Three causes were found. The trunk ran from the east back to the clock corner, every gate was an x1 LVT cell (about 60 ps a level, with three levels in series to the lane registers), and wide leaf clusters let a BUFx24 drive 28 registers over 112 ps of slew. The hold buffers sat mostly on scan inputs (2,600 loads) and on the write-data pins of all ten register-file macros, which the builder clocked up to 81 ps after the registers that feed them. The control tree's registers saw the clock about 210 ps before the core registers' mean.

The fixes are in the clock-tree hooks. The gates driven from the clock ports are moved beside them before the tree is built. Gates that feed other gates become ICGx4 SLVT, the rest ICGx2 SLVT, and the buffers between the port and each gate are swapped to SLVT after the tree. Leaf clusters are held to 24 sinks and 25 um, with an 80 ps slew limit. The control root gets delay cells until its registers' mean arrival is within 10 ps of the core registers'. Gates that clock only macros are placed beside the macros, the branch that the builder made below them is removed, and each macro gets its own BUFx12f, with delay cells ahead of it until the macro clock arrives 30 to 40 ps before the registers that drive its inputs. The hold margin went from 15 to 5 ps.

.. list-table:: Tree figures at the slow corner (router's estimate on placement)
   :header-rows: 1

   * - Run
     - Register arrivals
     - Context macros against their input registers
     - Hold buffers after the tree
   * - ``l8_tree_stock``
     - 287 to 491 ps
     - +8 to +81 ps
     - 7,641, stopped at the limit
   * - ``l8_tree_corner`` (corner, sizes, SLVT trunk, clusters)
     - 263 to 331 ps
     - not measured, macros at 280 to 339 ps
     - 7,140
   * - ``l8_gds`` (macro branches, 5 ps margin)
     - not measured
     - -33 to -28 ps
     - 3,384

On the routed 8-lane layout ``make check-clock-tree`` read the registers between 175 and 224 ps with extracted wires, so 224 ps of insertion and 49 ps of skew against the limits of 350 and 80 ps.

The router's estimates on placement put the mean register arrival about one and a half times as late as the extracted layout does, so the figures above compare runs and not limits. The project's clock-tree check, run on a placed DEF, sets propagated clocks only after estimating wires, which leaves the clock nets without wire load and reads the tree too early. On routed layouts it extracts the wires and is not affected.
