r4: routability-driven placement
================================

Global placement with ``-routability_driven`` added to ``-timing_driven``,
everything else as in r3. The placer swells cells where its route estimate
is crowded, which could have spread the channel mouths.

.. list-table::
   :header-rows: 1

   * - run
     - link_clk WNS at global route (ns)
     - out_clk WNS (ns)
     - overflow (gcells / tracks)
   * - r3
     - +0.388
     - +1.058
     - 23 / 23
   * - r4
     - +0.319
     - +1.008
     - 29 / 32

Nothing was gained. The estimate at placement sees only 6 overflowing
gcells, so the placer has no reason to move anything, and the overflow
appears only with the tree and repair buffers. Stream 2's packer stayed in
the east strip. The option was taken out again.

Placement without timing weights was also tried, to see whether the timing
weights drew the packer east. Stream 2's packer was still placed in the
east strip (349 of 390 cells), so that run was stopped after placement.
