r2: packer regions
==================

To hold each packer at the west mouth of its channel, one region of
220 x 200 um per stream was defined west of the column for global placement
only, with the packer's cells as its group, and removed before
legalization.

The placer treats every region as closed to all other cells, whatever the
region's type. Only the packers' registers carry the packer's name, so their combinational
cells, which have generated names, were kept outside the regions. The
packers' logic was torn apart, and placement got worse on every count.

.. list-table::
   :header-rows: 1

   * - placement
     - link_clk WNS (ns)
     - out_clk WNS (ns)
     - overflow (gcells)
   * - without regions (r3)
     - -0.705
     - +0.667
     - 5
   * - with packer regions
     - -1.065
     - -0.824
     - 260

The new overflow lay in and around the regions of streams 0 and 3. A first
attempt without regions, which mirrored stray packer cells to the west of
the column and placed again incrementally, also failed: the incremental pass
moved 377 of stream 2's 389 packer cells back east, and mirroring without a
further pass gave 71,455 tracks of overflow on the first routes. Regions and
moves were removed.

A second try grouped each packer with the whole cone of logic that feeds
only it (about 2,440 cells and 44,000 um2 per stream), in a region of
293 x 300 um at each channel's west mouth, again for global placement only.
Link setup at placement fell to -2.02 ns and global routing ended with 71
overflowing gcell edges, as the extractors and framer were pushed away from
the regions. Both region variants were dropped.
