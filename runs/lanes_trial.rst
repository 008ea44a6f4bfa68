Lane count from the trial netlist
=================================

The plan sets ``LANES`` from the first synthesis and placement, to the allowed value whose placed cell count comes nearest 50,000. The trial was made on the first complete RTL, with scan flops swapped in and the placement repaired at the slow corner.

.. list-table:: Cells by unit, trial synthesis at the slow corner
   :header-rows: 1

   * - Unit
     - 8 lanes, synthesis
     - 8 lanes, placed
     - 10 lanes, synthesis
   * - each lane pair
     - 4,303 to 4,375
     - 4,286 to 4,349
     - 4,316 to 4,366
   * - texel port
     - 6,482
     - 6,396
     - 7,346
   * - sequencer
     - 2,471
     - 2,451
     - 2,451
   * - verdict port
     - 2,056
     - 2,037
     - 2,410
   * - intake
     - 838
     - 813
     - 872
   * - control
     - 679
     - 676
     - 686
   * - total
     - 29,921
     - 34,265
     - 35,455

The placed total includes 4,599 buffers and top-level cells from repair. Scaled by the same ratio, 10 lanes places at about 40,600 cells, 9,400 short of 50,000, against 15,700 short at 8 lanes, so ``LANES`` was set to 10. The lanes came in smaller than the plan's estimate (about 1,630 cells each against 3,375), and no logic was added to reach a size. Six lanes would be further away still.

At 10 lanes the throughput goal asks for at most 2.400 cycles a hit. The first 10-lane bench run measured 2.490, with the lane pairs' context write ports about 90% busy and each warp slot turning over in 190.8 cycles against 192 available. The drain hand-over, the drain bypass from staging and an earlier warp free brought the turnover to 179.7 cycles and the full-load figure to 2.346.

.. list-table:: Full-load throughput
   :header-rows: 1

   * - Design
     - cycles_per_hit
     - x lanes / 8
   * - 8 lanes, first RTL
     - 2.898
     - 2.898
   * - 10 lanes, first RTL
     - 2.490
     - 3.113
   * - 10 lanes, drain hand-over and earlier free
     - 2.346
     - 2.933
