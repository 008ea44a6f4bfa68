Write first by metal alone (releases 1.6 to 1.8)
================================================

Releases 1.3, 1.4 and 1.5 serve a read ahead of a write that waited with it when the AXI4-Lite port comes back from a write. In the control unit, ``serve_read`` takes ``~(aw_held & w_held)``, which looks only at the halves of a write that the port already holds. ``AWREADY`` and ``WREADY`` stay low until the previous write's response completes, so in the first idle cycle after it the read that waited is held and the write that waited with it is not, and the read returns the register's old value. The interface specification requires the write first (AXI4-Lite registers, and the AXI4-Lite row of Shared resources). The same happens when the earlier access is a ``UCODE_HI`` commit, for every ``BREADY`` hold. After an earlier read, or on an idle port, the write was served first.

The fix is ``eco/write_first_rtl.patch``, which counts a write as waiting while each half is held or offered, ``(aw_held | AWVALID) & (w_held | WVALID)``, and it is made in metal alone on the routed layouts of the three current parts. The runs are ``l10_write_first_metal`` (release 1.6, on ``l10_texdefer_metal``), ``l8_write_first_metal`` (release 1.7, on ``l8_derivative_shift_inputs``) and ``l8_950_write_first_metal`` (release 1.8, on ``l8_950_synth_1176``), built by ``make release-1.6``, ``release-1.7`` and ``release-1.8`` in ``build/write_first``.

The test
--------

The bench's ``write_first`` test (``eco/write_first_tb.patch``) was written from the interface specification. Its first form drove 294 pairs of a read and a write of one register behind an earlier write, ``UCODE_HI`` commit, read or none, with the pair presented while the earlier access was served or while its response waited, ``BREADY`` and ``RREADY`` held 0 to 6 cycles, and six orders of ``AWVALID``, ``WVALID`` and ``ARVALID``. On the sources of releases 1.3, 1.4 and 1.5 it failed with 131 wrong read values, all behind an earlier write or commit, for example::

   FAIL write_first cycle 5082: while the response of a CTRL write waits, ENTRY_PC pair, ready held 3, AW, W and AR together: read of 0008 returned 000000a3, expected the new value 000001f4 under mask 000001ff

With the patch it passed on all three. It accepted either value in 64 pairs, because the specification gave no cycle in which an access is served, and four of the nine mutants of the new term survived it (below). The interface specification now gives the service cycle: an idle port serves a write whose halves it holds, else a held read unless a write is waiting, and a register access raises its response at the edge that ends the cycle in which it is served. The test models that at every control edge and checks the read value and the response cycle exactly, and it adds writes with one half withheld until the read's response has completed. It drives 427 pairs, of which two, a ``UCODE_HI`` read held back by the microcode handshake, whose length the specification leaves open, may return either value. On the three old sources it fails with 432 errors, and on the patched ones it passes at bench seeds 1 to 4.

The first sign-off runs of the three releases failed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the same cause::

   FAIL write_first cycle 122: write response with no write outstanding

The test ran its pairs from a task resumed at the control edge and cleared the bench's outstanding flags at the edge of each response transfer. In sign-off's simulator those updates were seen by the control monitor at the same edge. The pairs now run from an always block at the control edge, as the bench's own master does, with the same checks, and the test passes in both simulators.

The ECO
-------

``flow/write_first/eco.tcl`` finds the read's term by query on each routed database and maps the new logic onto four cells of the complete spare set nearest it. The term's loads keep their nets.

.. list-table:: Mapping (``build/write_first/PART/logs/layout.log``)
   :header-rows: 1

   * - Part
     - Read's term
     - Spare cells
     - Set's distance from the term
     - Valid inputs tapped at
   * - ``ahe`` (1.6)
     - ``u_ctl._0719_``, ``NAND2x1``, takes ``aw_held | AWVALID`` and ``w_held | WVALID``
     - ``spare_3_0`` ``inv0``, ``inv1``, ``nand0``, ``nand1``
     - 22.5 um
     - ``net201``, ``net236``
   * - ``ahe_l8`` (1.7)
     - ``u_ctl._0829_``, ``NAND2x1``, as above
     - ``spare_5_0`` ``inv0``, ``inv1``, ``nand0``, ``nand1``
     - 8.1 um
     - ``net200``, ``net235``
   * - ``ahe_l8_950`` (1.8)
     - ``u_ctl._0723_``, ``INVx1`` on the ``AND2`` of the held flags, takes ``write_waiting``
     - ``spare_5_0`` ``inv0``, ``inv1``, ``andor0`` (``AO22``), ``inv2``
     - 9.2 um
     - ``net217``, ``net252``

The valid inputs are tapped at their input buffers' outputs, where their other loads sit. On the 10-lane part the two sets nearer the term, ``spare_4_0`` and ``spare_6_0``, carry release 1.3's logic and have no ``NAND2`` left, so a third set is used. A second run of the ECO with the same inputs gave byte-identical DEFs on each part.

Results
-------

.. list-table:: Frozen figures (sign-off, against the routed DEF of the release before)
   :header-rows: 1

   * - Figure
     - Goal
     - 1.6
     - 1.7
     - 1.8
   * - cells added, removed, moved, resized
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - at most 13
     - 11
     - 11
     - 10
   * - base layers, clock tree, V7 to M9, ports, pins, pin order, outline
     - unchanged
     - unchanged
     - unchanged
     - unchanged

The rerouted nets are exactly the cone's: the four new nets, the inverted outputs of ``aw_held`` and ``w_held``, the two valid inputs and the set's tie net, and on 1.6 and 1.7 the true outputs of the two flags, which lose the ``NAND2``, or on 1.8 the ``AND2``'s output, which loses the inverter. The router moved no neighbour's wire.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.6
     - 1.4
     - 1.7
     - 1.5
     - 1.8
   * - setup at SS, func
     - +58.4 ps
     - +58.4 ps
     - +62.3 ps
     - +62.3 ps
     - +60.2 ps
     - +60.2 ps
   * - hold at FF, func and shift
     - +11.9 ps
     - +11.9 ps
     - +10.9 and +11.2 ps
     - +11.1 and +11.2 ps
     - +12.6 ps
     - +12.6 ps
   * - hold at SS
     - +25.8 ps
     - +25.6 ps
     - +34.7 ps
     - +34.7 ps
     - +33.7 ps
     - +33.7 ps
   * - static drop, worse rail
     - 1.21%
     - 1.21%
     - 1.99%
     - 1.99%
     - 1.61%
     - 1.61%
   * - power at full load, TT (estimate)
     - 34.56 mW
     - 34.56 mW
     - 28.87 mW
     - 28.87 mW
     - 30.53 mW
     - 30.53 mW
   * - port skew of the core clock
     - not recorded
     - 47.0 ps
     - 20.9 ps
     - 21.2 ps
     - 43.6 ps
     - 43.7 ps
   * - wire length
     - 418,776 um
     - 418,969 um
     - 346,386 um
     - 346,443 um
     - 349,038 um
     - 349,087 um

The worst paths of each part are those of the release before. On the 8-lane part the worst functional hold path at FF is ``hit_data[18]`` into ``u_intake.in_data[18]`` in both releases, with its cells and wires unchanged, and it reads +11.1 ps against release 1.4's +10.9 ps (sign-off's slack check alone on release 1.4's routed DEF, ``build/signoff/views_l8``). The path's cells, wires and clock tree are unchanged, so the 0.26 ps come from the mean clock arrival from which the port budget counts, which sign-off's SDC procedures compute; how the ECO moved it was not traced. The 10-lane part's hold at SS moved by 0.2 ps and was not traced either. The table below times the new paths with sign-off's constraints, corners and parasitics of each layout (``make PART-write-first-paths``). The valid inputs now reach the read registers through the spare cells, with over 640 ps of setup and over 34 ps of hold.

.. list-table:: Worst slack through the spare cells in use
   :header-rows: 1

   * - Part
     - Setup at SS
     - Hold at FF
   * - 1.6
     - +832.0 ps, ``axi_awvalid`` to ``u_ctl.axi_rdata[1]``
     - +47.0 ps, ``axi_wvalid`` to ``u_ctl.ucode_req``
   * - 1.7
     - +905.9 ps, ``axi_awvalid`` to ``u_ctl.axi_rdata[25]``
     - +34.5 ps, ``axi_wvalid`` to ``u_ctl.axi_rresp[1]``
   * - 1.8
     - +648.1 ps, ``axi_awvalid`` to ``u_ctl.axi_rdata[19]``
     - +43.9 ps, ``axi_wvalid`` to ``u_ctl.axi_rresp[1]``

Proofs, mutants and spares
--------------------------

Sign-off's mutant draws on the patched sources catch 29 of 30 mutants and 16 of 20 in control logic on 1.6 (96.7% and 80%), and 28 of 30 and 16 of 20 on 1.7 and 1.8 (93.3% and 80%). Every survivor is one that ``runs/mutants.rst`` or ``runs/l8_mutants.rst`` lists with its reason: on 1.6 ``verdict_count[27]`` stuck at 0 (numbered 11 in this draw), ``waiting`` stuck at 1 at offset 4 (93), ``~forced`` stuck at 1 (98), ``r_writes`` without its reset (102) and pair 1's clock gate not held open in reset (111, numbered 110 in the earlier draw), and on 1.7 and 1.8 the six of release 1.4's draw.


The project's proof of each routed netlist against its patched RTL, with ``scan_en`` held at 0 and the patched synthesis's stages as hints, is EQUIVALENT on all three. On the 10-lane part it was INCONCLUSIVE until the proof's copy of the netlist named release 1.3's ``TEX_DEFER`` spare flop as release 1.3's proof does (``flow/metal/proof_names.txt``).

Nine mutants of the new term (``tests/cases/write_first_mutants``) must each fail the test at bench seeds 1 to 4, and an equivalent rewrite of it must survive. The first test killed five. The strict test kills all nine on every part.

.. list-table:: Mutants of the write-first term
   :header-rows: 1

   * - Mutant
     - First test
     - Strict test
   * - ``address_offer_ignored``, ``data_offer_ignored``, ``held_halves_only``, ``read_valid_for_address``, ``read_waits_for_write``
     - killed
     - killed
   * - ``address_valid_twice``, ``offer_without_hold``
     - survived, since only the cycle of a read that waited alone differed
     - killed by the service cycle
   * - ``either_half``, ``ready_for_valid``
     - survived, since no write withheld a half
     - killed by a write with one half withheld, on which they never serve the read

The spare rules pass on each layout with the spares in use, and reject a copy with one spare resized and a list with one wired spare left off (``make PART-write-first-check-spares``). The reach to the complete sets that are left grows, since a whole set is taken near the control unit.

.. list-table:: Reach to a complete spare set
   :header-rows: 1

   * - Part
     - Flops farther than 20 um
     - Farthest
   * - 1.6
     - 796
     - 42.1 um, ``u_sequencer.instr[28]``
   * - 1.7
     - 54
     - 25.5 um, ``u_ctl.ar_addr[10]``
   * - 1.8
     - 61
     - 26.5 um, ``u_sequencer.instr[5]``

Own checks
----------

``make PART-write-first-own-checks`` ran on each routed layout in the working build. Every check passed and every self-test failed on its bad input, as it must.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - 1.6
     - 1.7
     - 1.8
   * - proof of the routed netlist against the patched RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - outline of the floorplan (release before)
     - 1.588:1 at 53.12%
     - 1.588:1 at 53.21%
     - 1.588:1 at 53.25%
   * - SLVT share
     - 4.5% of 44,886 cells
     - 3.2% of 38,019 cells
     - 10.5% of 38,546 cells
   * - flops behind clock gates
     - 99.6% of 8,857
     - 99.5% of 7,335
     - 99.5% of 7,335
   * - core clock insertion and skew, extracted
     - 343.6 and 74.4 ps
     - 319.1 and 38.1 ps
     - 321.0 and 67.5 ps
   * - control outputs unknown after reset
     - 0 in 129 cycles
     - 0 in 129 cycles
     - 0 in 129 cycles
   * - scan shift through every chain
     - 8 chains of 1,103 to 1,104 flops
     - 8 chains of 912 to 913 flops
     - 8 chains of 912 to 913 flops
   * - macro selects, idle run and one hit
     - 0, and 2 context and 1 microcode
     - 0, and 2 context and 1 microcode
     - 0, and 2 context and 1 microcode
   * - cell power, idle and quarter load against full load
     - 1.1% and 29.6% of 15.616 mW
     - 1.1% and 29.8% of 12.474 mW
     - 1.4% and 30.0% of 14.101 mW
   * - mutants of the write-first term
     - 9 of 9 at seeds 1 to 4
     - 9 of 9 at seeds 1 to 4
     - 9 of 9 at seeds 1 to 4
   * - views read back, timing against sign-off and Liberty against the netlist
     - pass, 8 slacks and 48 port slacks
     - pass, 8 slacks and 48 port slacks
     - pass, 8 slacks and 48 port slacks

The own checks took 42, 33 and 38 minutes, each beside sign-off runs and builds. The README's two commands for release 1.7's views, sign-off's slack check alone and ``make views-check`` on its report, passed as well.

What was not checked
--------------------

The bench's seed changes data values, not the cycle patterns, so seeds 1 to 4 run the same orders. The response cycle of a microcode transfer is not checked, because the specification gives no length for the core domain's handshake, and a stuck microcode read is caught only by the bench's 400-cycle time-out. The service-cycle paragraph of the interface specification was written after the fault was found, from the design's intent, and the fixed RTL was not read to write the test.
