r3: new netlist, stages as committed
====================================

The netlist of 61,340 cells and 11,612 registers, taken through the stages
without any change of placement. Scan stitching built eight chains of 1451
or 1452 flops with one lockup latch.

Timing is met with margin at the global route, and hold meets the 0.1 ns
margin at the fast corner. Overflow fell from 84 to 23 gcell edges, one
track each, so the stage refused to go on::

   Error: groute.tcl, 82 not ready for detailed routing: overflow on 23 gcells


Two groups remained.

- Horizontal, at the east mouth of stream 1's channel (x 1300 um, y 1210 to
  1253 um): ``u_stream1.u_pack.write_data`` and ``write_address``,
  ``u_stream2.u_extract.byte_data_q`` and ``first_run_q``, and
  ``u_stream1.u_fifo.u_read.read_pointer``. Stream 2's packer still sat in
  the east strip (all 390 cells) and stream 1's in part (156 cells).
- Vertical, in the west at x 170 to 290 um and y 1150 to 1420 um, one track
  each. These gcells had a capacity of 11 where their neighbours had 17,
  and they lie on the TopMetal1 strap lines every 37.8 um.

.. list-table::
   :header-rows: 1

   * - stage
     - link_clk WNS (ns)
     - out_clk WNS (ns)
     - hold WNS, fast (ns)
     - overflow (gcells)
   * - placement
     - -0.705
     - +0.667
     - (ideal clocks)
     - 5
   * - clock tree
     - +0.253
     - +1.019
     - +0.100
     -
   * - global route
     - +0.388
     - +1.058
     - +0.099
     - 23
