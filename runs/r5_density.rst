r5: lower placement density
===========================

The west rows near the extractors run at a local density of 0.60 to 0.75
per 100 um bin, mostly cells with generated names, which is the byte
steering of the four extractors. Global placement at a target density of
0.55 instead of 0.60 was tried, to spread it.

.. list-table::
   :header-rows: 1

   * - run
     - link_clk WNS at global route (ns)
     - out_clk WNS (ns)
     - overflow (gcells / tracks)
   * - r3 (0.60)
     - +0.388
     - +1.058
     - 23 / 23
   * - r5 (0.55)
     - +0.251
     - +0.897
     - 23 / 27

The same gcells overflowed at the channel mouth, and the vertical group in
the west moved but did not shrink. Density was not the cause, and the
setting stayed at 0.60.
