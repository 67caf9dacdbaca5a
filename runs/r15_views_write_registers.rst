r15: sign-off's views, frozen die, write registers at the channel mouths
========================================================================

r15 runs the RTL of r14 through the flow to global routing after three
changes to the flow. Run first with the flow as committed, the layout of r14
came back exactly (+0.425 / +0.702 ns at placement, 24 gcell edges and 30
tracks over the adjusted capacity after global routing), so the differences
below come from the flow alone.

- Every step reads the views that sign-off reads: the flow platform's cell
  Liberty and LEF, the kit's SRAM views, and the kit's nominal extraction
  rules with sign-off's spread of 1.12 and 0.88. Synthesis on them gives
  62,465 cells (330 fewer) and 1,058,741 um2, and the placement stage now
  keeps the banned cells out like the later stages.
- The die is the frozen outline, 1635.0 x 2125.5 um. Utilization at the
  floorplan is 53.89%.
- The registers that drive each stream's SRAM write port stand fixed at
  the west mouth of the stream's channel through global placement.

Cause
-----

Read by register names, the placement of r14 had each stream's packer and
write side wherever the placer's wire length balanced out, and not at the
channel. Stream 1's packer had its median at (906, 1777) um, north of the
column, and its 64 write data registers spread from x 595 to 1166 um at
about the same height. Its FIFO write side and mark queue had gone to the
south-east corner (median y 276 um), which drew its write address registers
to (1335, 881) um. Stream 0's packer stood north-east of the column and
stream 2's in the east strip. Each write bus therefore ran from wherever its
packer stood to its channel, and stream 1's came down the column's west
side past the north-west corner, where r14 overflowed.

Fix
---

The placement stage walks back from each macro's ``A_DIN``, ``A_ADDR``,
``A_MEN`` and ``A_WEN`` pins through buffers to the registers behind them,
73 per stream, and fixes them in the 13 rows at the west mouth of the
stream's channel, at 50% density, until global placement is done. No name
of the packer is used, so the query carries over to a reworked write side
with the same SRAMs.

A first version took only the rows that the column cuts, the two beside the
pin edges, and laid each stream's registers in two rows across most of the
west. That run is not counted.

Result
------

The flow's reports::

   place.rpt   stream 1 write_registers 73
   place.rpt   clock link_clk   wns_ns -0.001134 tns_ns     -0.001
   groute      not ready for detailed routing: overflow of 25 tracks on 23 gcells

The north-west corner had no overflow left. The largest group moved to the
column's south-west corner (x 475 to 600 um, y 374 to 396 um, vertical),
where the held MSA values of streams 1 to 3 run down to their regenerators,
which the placer put south of the column, together with stream 2's packer.
The rest were single edges in the west, under the framer's slot registers.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 flow, rerun
     - r15
   * - link_clk / out_clk setup WNS at placement, ideal clocks (ns)
     - +0.425 / +0.702
     - -0.001 / +0.709
   * - link_clk / out_clk setup WNS at global route (ns)
     - +0.364 / +1.067
     - +0.311 / +0.919
   * - hold WNS at global route, fast (ns)
     - +0.100 / +0.102
     - +0.102 / +0.104
   * - overflow after global route (gcell edges / tracks)
     - 24 / 30
     - 23 / 25
   * - of these at the column's north-west corner
     - 20
     - 0

Not checked
-----------

The repair on routes of this run spent all its passes on one path that it
could not mend (see r16), so its figures at global routing include that
churn. Detailed routing was not run.
