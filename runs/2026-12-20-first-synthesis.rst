First synthesis and the choice of FINGERS
=========================================

Both levels were synthesized by ``make synth-stream synth-top`` (``flow/synth.tcl``, Yosys with ``read_slang``, the kit's slow Liberty and the delay script in ``flow/abc_delay.script``) at ``FINGERS`` = 8. Counts are from ``build/<level>/synth_cells.rpt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - buffers
     - cells without buffers
     - flip-flops
     - area (um2)
   * - ``afc_stream``, first RTL
     - 31,975
     - 5,896
     - 26,079
     - 4,252
     - 661,396
   * - ``afc_stream``, RTL of this commit
     - 26,299
     - 1,525
     - 24,774
     - 4,353
     - 604,267
   * - ``otaru_afc`` (partitions as black boxes)
     - 6,793
     - 243
     - 6,550
     - 946
     - 98,010

The partition area includes the two banks (186,361 um2). The estimates were 17,000 cells per partition and 13,000 at the top. Copies of the RTL synthesized with other finger counts gave:

.. list-table::
   :header-rows: 1

   * - ``FINGERS``
     - partition cells without buffers
     - partition flip-flops
     - top cells without buffers
   * - 6
     - 23,174
     - 3,584
     - 6,494
   * - 8
     - 24,353
     - 4,252
     - 6,494
   * - 10
     - 25,704
     - 4,920
     - 6,666

Each finger costs about 630 cells and 334 flip-flops in the partition, and almost nothing at the top, whose loops are stateless per finger. The fixed part of the partition (derotator with eight multipliers, two Farrow lanes, the discriminator and the per-finger code state) sets its size, so no finger count in the range comes near 17,000, and none comes near 13,000 at the top.

``FINGERS`` stays at 8. The sustained throughput target is at least 8 prompt chips per stream and chip period, and every active finger gives exactly one, so 6 or 7 fingers cannot meet it. Of 8, 9 and 10, 8 comes nearest to the cell estimates. The whole design is about 106,000 cells at 8 fingers against the 81,000 estimated, which stays inside the sign-off size bars (1.5 times 34,000 and 26,000).
