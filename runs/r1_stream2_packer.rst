r1: stream 2's packer in the east strip
=======================================

First pass of the new stages (scan stitch, clock tree, global route) on the
netlist of 61,866 cells and 11,400 registers, with the floorplan, power grid
and placement as committed.

Timing closed at every stage, but global routing ended with 84 gcell edges
over their adjusted capacity, by 106 tracks in all. Of the 77 overflowing
gcells in the report, 50 lay at x 1300 to 1400 um and y 800 to 900 um, the
east mouth of stream 2's channel, and the router named the area at
(1353.6, 820.8) to (1382.4, 849.6) um, 103% full, as its tightest. The
first entry of the congestion report reads::

   violation type: Horizontal congestion
        comment: capacity:20 usage:22 congestion:2
        bbox = (1310.4000, 849.6000) - (1317.6000, 856.8000) on Layer -

The nets there were ``u_stream2.u_extract.byte_data_q`` and
``u_stream2.u_pack.write_data``. All 389 cells of stream 2's packer and 237
of its extractor had been placed in the east strip, beside the stream's
output logic. The extractor's bytes then crossed the channel eastwards and
the packer's write bus came back into it from the east end, on top of the
read side's address and the clock trunks. The other packers sat north or
south of the column, since the rows west of each channel mouth were full.

.. list-table::
   :header-rows: 1

   * - stage
     - link_clk WNS (ns)
     - out_clk WNS (ns)
     - hold WNS, fast (ns)
     - overflow (gcells)
   * - placement
     - +0.106
     - +0.613
     - (ideal clocks)
     - 47
   * - clock tree
     - +0.194
     - +0.713
     - +0.100
     -
   * - global route
     - +0.277
     - +0.725
     - +0.099
     - 84

Detailed routing was not started. Before the cause could be worked on, the
RTL changed (61,340 cells, 11,612 registers), so later runs use that
netlist, kept frozen in the run folder so that the comparisons hold.
