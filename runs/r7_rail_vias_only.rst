r7: narrower rail via stacks alone
==================================

r3 with only the power grid's rail via stacks held to two columns of cuts.

.. list-table::
   :header-rows: 1

   * - run
     - link_clk WNS at global route (ns)
     - out_clk WNS (ns)
     - hold WNS, fast (ns)
     - overflow (gcells / tracks)
   * - r3
     - +0.388
     - +1.058
     - +0.099
     - 23 / 23
   * - r7
     - +0.424
     - +1.059
     - +0.100
     - 14 / 16

Six gcells remain at the east mouth of stream 1's channel, from the same
nets as in r3 (stream 2's extractor bytes, stream 1's packer write bus and
stream 1's read address), and eight in one row of gcells at y 1375 um, x 187
to 274 um, in the extractors' byte steering. The placement is unchanged, so
the packer of stream 2 still sits in the east strip. The router's check
passes at the layer adjustments, and the gate still refused detailed
routing.
