r8: scan walk by zone, SRAM trunks outside the column
=====================================================

The overflow left after r7 lay at the east mouth of stream 1's channel, and
its nets included the link clock's SRAM trunk and many flop outputs. Two
things put wires there that the design does not need.

- The scan walk ran in rows across the whole die, so a row jumped from the
  west rows across the column to the east strip and back. In r3 the stitch
  had 94 hops longer than 300 um, 78 mm of the 288 mm of scan wire, and a
  hop rides on the flop's functional net. The walk now covers the west
  side, the column and the east strip one after the other for each domain.
- The SRAM trunk buffers stood in the channel nearest the middle of the
  column. Wires cannot cross the macros upright (they block Metal1 to
  Metal4, and Metal5 runs east-west), so the trunk reached the other
  channels through the halos beside the channel mouths. The link trunk now
  stands west of the column and the output trunk east of it, at mid height.

.. list-table::
   :header-rows: 1

   * - run
     - scan wire (mm)
     - hops over 300 um
     - link_clk WNS at global route (ns)
     - out_clk WNS (ns)
     - overflow (gcells / tracks)
   * - r7
     - 288
     - 94
     - +0.424
     - +1.059
     - 14 / 16
   * - r8
     - 238
     - 28
     - +0.219
     - +1.066
     - 9 / 9

Five of the nine overflowing gcells were still at stream 1's channel mouth,
where the link trunk now arrived from its pair buffers in the middle of the
channels. Stream 2's packer still sits in the east strip.

A partial blockage of 55% over the east strip during global placement was
also tried, to leave the strip no room for link-side logic. Stream 2's
packer stayed east (344 of 390 cells), the strip's own logic was pushed out
to a band density of 0.33, and overflow rose to 55 gcells. It was dropped.
