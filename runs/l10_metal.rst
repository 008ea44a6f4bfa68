TEX_DEFER by metal alone (``l10_texdefer_metal``, release 1.3)
==============================================================

Release 1.3 adds ``CTRL`` bit 1, ``TEX_DEFER``, with which software stops new texel fetches: while it is set, a ``TEX`` is unsupported and its warp ends with the defer verdict (interface specification, Texel deferral). The change is made in metal alone on the routed layout of release 1.2 (``l10_respin_eco_margin``), with its spare cells, as the plan's section on release 1.3 describes. The RTL, model and bench of release 1.2 stay as they are. ``eco/texdefer_rtl.patch`` and ``eco/texdefer_tb.patch`` go on top of release 1.1's two patches, and ``make metal-src`` applies all four to a copy in ``build/metal/src``.

The ECO stage
-------------

``make release-1.3`` builds release 1.2 and the patched copy, then runs these steps under content stamps:

#. The patched copy is synthesized with the script and constraints of release 1.0 (``build/metal/synth``), for sign-off's equivalence check and as the proof's hints.
#. ``flow/metal/eco.tcl`` reads release 1.2's routed database. It finds the nets of the new logic by query (the select and the reset input of the ``ENABLE`` register's data gate, the inverted outputs of ``w_data[1]``, ``ar_addr[4:2]`` and ``instr[28]``, the read mux's decode of the other address bits, the select of a read served in ``IDLE``, the decode of ``OP != TEX``, the AND5 that takes the reserved bits, and the leaf of the ``ENABLE`` register), picks the complete spare set nearest the ``ENABLE`` register and the one nearest that AND5, and connects 14 of their cells. It breaks the scan hop between the two nearest flops on the same leaf and puts the spare flop between them. The wires of the nets whose pins changed are removed, routed again on M2 to M7, and checked for antennas and opens.
#. The make flow's merge writes the GDS, and the views are written as for the other releases.

.. list-table:: Spare cells in use (``build/metal/routed/spares_used.txt``, places from ``make metal-check-spares``)
   :header-rows: 1

   * - Cells
     - Place (um)
     - Function
   * - ``spare_4_0_flop0``
     - (89.640, 14.850)
     - ``TEX_DEFER``, on ``clknet_leaf_9`` of the control clock gate, scan chain 4 between ``u_ctl.w_data[5]`` and ``u_ctl.w_data[4]``
   * - ``spare_4_0_andor0``, ``spare_4_0_nor0``
     - (89.316, 15.120), (87.858, 15.120)
     - its data, ``ctl_rst_n & (write of CTRL ? WDATA[1] : TEX_DEFER)``
   * - ``spare_4_0_nand0``, ``spare_4_0_nand1``, ``spare_4_0_nor1``
     - (87.534, 15.120), (87.480, 14.850), (87.912, 14.850)
     - read of ``CTRL`` (``ar_addr`` = 0)
   * - ``spare_4_0_inv0``, ``spare_6_0_nand0``, ``spare_6_0_nor0``, ``spare_6_0_inv0``, ``spare_6_0_nor1``, ``spare_6_0_inv1``, ``spare_6_0_nand1``
     - (88.236, 14.850), (125.928, 14.580), (126.846, 14.850), (126.576, 14.850), (126.252, 14.850), (127.170, 14.850), (125.928, 14.850)
     - read-back into ``axi_rdata[1]``
   * - ``spare_6_0_andor0``
     - (129.384, 14.850)
     - the defer decision, ``~r28 & ~(TEX & TEX_DEFER)`` into the reserved-bit input of the decode

Set ``spare_4_0`` lies 8.7 um from the ``ENABLE`` register and ``spare_6_0`` 14.6 um from the decode gate. Taking the read-back's seven cells from a third set would have left 809 flops farther than 20 um from a complete set. With two sets it leaves 339, and the farthest, ``u_intake.hit_ready``, lies 33.1 um from one. The 30 unused sets, their 340 cells other than the ties, and every spare cell's size and place are held by ``make metal-check-spares``, which also rejects a copy with one spare gate resized and a list of used spares with one left off.

The first mapping
-----------------

The first layout (``l10_texdefer_first_map``) took the read-back's load from the enable that every ``axi_rdata`` bit shares. Sign-off's equivalence check rejected it::

   FAIL  equiv        5 of 6 items passed, 77 s
           fail registers: 1 of 8835 registers' next states differ from the synthesised netlist: u_ctl.axi_rdata[1]

That enable also completes a microcode read. In ``STATE_UCODE`` with a read and ``ar_addr`` = 0, which no run reaches but the check compares, the first mapping loaded ``TEX_DEFER`` in place of the microcode word. The read-back now takes the select of a read served in ``IDLE`` and joins the control reset to it through one more ``NOR2`` and inverter of ``spare_6_0``. That added two nets to the cone, and the goal of 34 rerouted nets, set from the first cone of 29 before the first run, was kept.

The project's own proof of the routed netlist against the patched RTL was inconclusive at first, with the hints of either synthesis and with both. With release 1.2's hints it paired the spare flop with no register and took the RTL's ``ENTRY_PC[1]`` as merged, since under random stimulus ``TEX_DEFER`` and ``ENTRY_PC[1]`` behave alike: both reset to 0 and load ``WDATA[1]`` on one address in 65,536. With the patched synthesis's hints it found no relation between the registers either. A run with both resets named was stopped after 18 minutes without an answer. The proof's copy of the netlist now gives the spare flop the patched synthesis's register name (``flow/metal/proof_names.txt``), which changes no connection, and the proof is EQUIVALENT in 23 seconds with the patched synthesis's hints.

Results
-------

.. list-table:: Frozen figures (sign-off, against release 1.2's routed DEF)
   :header-rows: 1

   * - Figure
     - Goal
     - ``l10_texdefer_first_map``
     - ``l10_texdefer_metal``
   * - cells added, removed, moved, resized
     - 0
     - 0
     - 0
   * - nets rerouted
     - at most 34
     - 33
     - 32
   * - base layers, V7 to M9, ports, pins, pin order, outline
     - unchanged
     - unchanged
     - unchanged

Of the 32 nets, 31 are the cone's: 14 new nets, 15 nets of release 1.2 that gain or lose a load (among them ``clknet_leaf_9_u_ctl__0163_`` and the scan enable ``net3313``), and the tie nets of the two sets. The router also moved a short wire of one neighbour, ``u_sequencer._0582_``, to make way; the first mapping moved four. It offers no way to hold other nets' wires, and marking them dont-touch changed nothing. ``runs/ahe_metal_layout.png`` shows the spare cells in use and the wires of the 31 nets.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Goal
     - ``l10_respin_eco_margin`` (1.2)
     - ``l10_texdefer_metal`` (1.3)
   * - setup at SS, func
     - at least +30 ps
     - +58.4 ps
     - +58.4 ps
   * - hold at FF, func and shift
     - at least +10 ps
     - +11.9 ps
     - +11.9 ps
   * - static drop
     - at most 2.16%
     - 1.21%
     - 1.21%
   * - power at full load, TT (estimate)
     - none
     - 34.56 mW
     - 34.56 mW
   * - clock skew, sign-off
     - none
     - 63.9 ps
     - 63.8 ps
   * - wire length
     - none
     - 418,353 um
     - 418,775 um

The worst paths of the block are those of release 1.2. The table below times the changed paths with sign-off's constraints, corners and parasitics of each layout, in a timing session of the project's own: the decode keeps over 100 ps of setup and hold, the register's data over 60 ps of hold and the scan hop 19.5 ps.

.. list-table:: Slack of the changed paths
   :header-rows: 1

   * - Path
     - Check
     - ``l10_respin_eco_margin`` (1.2)
     - ``l10_texdefer_metal`` (1.3)
   * - ``instr[28]`` through the reserved-bit input (``spare_6_0_andor0`` A1 in 1.3)
     - setup, SS
     - +287.0 ps
     - +217.7 ps
   * - ``OP != TEX`` decode, worst path through its driver
     - setup, SS
     - +206.5 ps
     - +196.0 ps
   * - ``TEX_DEFER`` into the decode (``spare_6_0_andor0`` B2)
     - setup, SS
     - none
     - +227.3 ps
   * - ``instr[28]`` through the reserved-bit input
     - hold, FF
     - +122.0 ps
     - +151.3 ps
   * - ``TEX_DEFER`` into the decode
     - hold, FF
     - none
     - +107.5 ps
   * - ``TEX_DEFER`` data (``spare_4_0_flop0`` D)
     - hold, FF
     - none
     - +64.7 ps
   * - scan hop ``w_data[5]`` to ``w_data[4]`` (to and from the spare flop in 1.3), shift mode
     - hold, FF
     - +16.9 ps
     - +19.5 and +39.3 ps
   * - ``axi_rdata[1]`` data, worst path
     - hold, FF
     - +22.9 ps
     - +70.0 ps
   * - whole block, sign-off
     - setup SS and hold FF
     - +58.4 and +11.9 ps
     - +58.4 and +11.9 ps

The whole ``signoff run signoff/ahe_metal.toml --record`` first ran in the working build, on a layout whose ECO script still held the other nets dont-touch and routed with the router's own layer option, and wrote the ``ahe_metal`` rows of ``runs/signoff.csv``. The figures above are those of the layout that the committed script writes, from the ``--release`` run in a fresh clone of commit ``e452b4c`` with an empty home, whose routed DEF equalled the working build's. That run took 12 minutes with eight jobs (excerpt; the notes of the other checks are left out):

::

   signoff 1.6d: ahe_metal (block, asap7); logs in build/signoff/metal
   PASS  frozen       9 of 9 items passed, 97 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  bench        16 of 16 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  rtl          7 of 7 items passed, 700 s
           note: not a full proof: 392 of 28508 compare points rest on 20000 random cycles ...
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ahe_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults


.. list-table:: Own checks on the ECO layout
   :header-rows: 1

   * - Check
     - Result
   * - clock tree (``make checks``)
     - insertion 344 ps, skew 74 ps (limits 350 and 80 ps), the spare flop among the sinks
   * - scan chains and shift simulation
     - eight chains of 1,103 or 1,104 flops, within 1% of their mean, the spare flop on chain 4, and every chain shifts
   * - gated flops, SLVT share
     - 99.6% of 8,857 flops, 4.5% of 44,886 cells
   * - reset simulation, idle selects, power ratios
     - pass, with idle 1.1% and quarter load 29.6% of full-load power
   * - proof of the routed netlist against the patched RTL
     - EQUIVALENT with ``scan_en`` held at 0
   * - spare rules
     - pass, as above
   * - mutants of the new logic
     - 16 of 16 killed at each of bench seeds 1 to 4, and both equivalent rewrites reported as survivors
   * - views read back, held to release 1.0's abstract
     - pass in the fresh clone of ``3438c3f``: every view present, the LEF's size and 457 signal pins equal to release 1.0's, the port slacks of the Liberty views within their tolerance, and the eight slacks of the netlist, SPEF and per-corner SDC equal to sign-off's (shift-mode setup at SS 6,275.0 ps against 6,275.0 ps). In the fresh clone of ``e452b4c``, with one SDC per mode resolved at both corners at once, it read 6,272.5 ps against 6,275.0 ps and failed (Clean build)

Clean build
-----------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit ``e452b4c`` with an empty home and exited 2 after 117 minutes. It gave SIGNOFF PASS with the ``record`` check for each of the four releases, release 1.2's routed DEF was byte for byte that of ``l10_respin_eco_margin``, and every own check of every release passed but one, the views check of release 1.3::

   CHECK views_timing FAIL shift slow setup 6272.5 ps against sign-off 6275.0 ps (limit 2.0 ps of sign-off's in build/signoff/metal/report.json)

The worst shift-mode path runs from ``ctl_rst_n`` through the read-back's long wires into ``axi_rdata[1]``, and the delays along it are the same in both timers. The gap lies in the port budget's reference, from which the data arrival counts. The shift SDC counts the input budget from the register nearest the mean arrival of the scan clock (``at_mean_arrival``). The view's SDC is resolved in one session with both corners loaded, where the register nearest the mean at both is ``g_pair[4].u_pair.w_addr[4]``, at 323.2 ps at SS. Sign-off times one corner at a time and picks ``u_ctl.w_data[31]``, at 320.6 ps at SS. The spare flop's one more sink moved the mean enough to change sign-off's pick, and on release 1.2 the two picks lay 0.6 ps apart. Release 1.3 is therefore not declared. Resolving each mode's SDC once for each corner, in sessions of their own, would follow sign-off's pick, and was not done.

After that run the mode SDC files were written once for each mode and corner (``runs/views.rst``, Mode constraints per corner, in the open timer). With its corner alone, the layout tool's timer still counted the shift-mode budgets at SS from ``g_pair[4].u_pair.g_lane[1].u_lane.e3_value[3]`` and read 6,273.1 ps, and on release 1.2 it now missed by 2.1 ps. The open timer, which sign-off uses, picked ``u_ctl.w_data[31]`` from the same inputs, so it now writes the mode files. In the working build the views of release 1.3 then read 6,275.0 ps against sign-off's 6,275.0 ps, and the views check and its bad cases passed on all four releases.

``make signoff SIGNOFF_ARGS=--release`` then ran in a fresh clone of commit ``3438c3f`` with an empty home and exited 0 after 104 minutes, beside a continuous-integration run for its first 7 minutes. Each of the four releases gave SIGNOFF PASS with its ``record`` check, release 1.2's routed DEF was byte for byte that of ``l10_respin_eco_margin`` (``ea60cacf…``) and release 1.3's that of the working build (``3747ecfb…``), and every own check of every release passed, with each self-test's bad case failing; the proof of release 1.3's routed netlist against the patched RTL ended EQUIVALENT with exit 0. The lines of release 1.3::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ahe_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   CHECK eco_mutants PASS 16 of 16 killed at seeds 1, 2, 3, 4 (limit every mutant killed)
   pass 32 spare sets, 32 planned
   VIEWS timing shift slow setup 6275.0 against 6275.0
   CHECK views_timing PASS 8 slacks within the tolerance (limit 2.0 ps of sign-off's in build/signoff/metal/report.json)

Release 1.3 is declared on this run. Sign-off's slack check alone on the same routed DEF (``build/signoff/metal_slack_v``, which the views check reads) gives +25.8 ps of hold at SS and +11.9 ps at FF in both modes, and +6,275.0 ps of shift-mode setup at SS. Sign-off's mutant draw on the same patched RTL and bench (``build/signoff/metal``, the ``--record`` run in the working build described above) caught 29 of 30 mutants and 15 of 20 in control logic, 96.7% and 75%, as on release 1.0.
