r00: first placement of both levels
===================================

The first complete RTL was synthesized and placed at both levels on the plan's
floorplan. The partition came to 26,613 cells and placed with 0.57 ns of setup
slack before the clock tree, its worst paths being the bank reads into their
read-data registers. The top came to 44,043 cells against the 18,000 planned,
9,189 of them registers, and placed with 0.25 ns of slack::

  prd_top   44043   869668.346 cells
            9173   449374.263   sg13g2_dfrbpq_1
            9237   100208.522   sg13g2_a22oi_1

At 62% and 64% utilization that outline needed a die of 3365.28 x 2128.14 um,
7.16 mm2, over the specification's 7 mm2. Half of the top's area was
registers, mostly the combiner's records and pipelines and the slot
registers, and the many a22oi cells were the wide selects in front of them.

That count came from a version of the top RTL that was still being written.
The completed top synthesized to 31,088 cells, and the outline derived from
that synthesis is 3337.44 x 2067.66 um (run r01 and later). The top is still
well over the plan's 18,000 cells, which the size check allows (at most 1.5
times the 36,000 of the top's limits).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed setup (ns)
     - die
   * - ``prd_top`` before
     - 44,043
     - 0.25
     - 7.16 mm2
   * - ``prd_top`` after
     - 31,088
     - 0.199 (routed, r05)
     - 6.90 mm2

Hold was not judged here, since placement comes before the clock tree and hold
repair.
