Run 2: choice of LANES
======================

The RTL was synthesised at each legal LANES value with the project's flow (``make synth count``, 8 threads), the default changed in a copy of ``woad_tpr.v`` only.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers and ties
     - Flops
     - Area um2
   * - 16
     - 63,003
     - 59,886
     - 15,199
     - 8,510.3
   * - 32
     - 69,596
     - 66,055
     - 16,271
     - 9,324.1
   * - 64
     - 81,706
     - 77,482
     - 18,415
     - 10,933.5

LANES 16 comes nearest the planned 50,000 cells, so it is the block's setting.
The collars' 10,600 flops and their inverters do not scale with LANES, which is why the count stays above the estimate.
At LANES 16 the bench measured a prior latency of 2,084 cycles against the bound of 2,080, so the latency path was shortened in the RTL in the same change.
