r16: west corner blockages, scan chains that start on no synchronizer
=====================================================================

Corners
-------

After r15 the crowded gcells sat at the column's south-west corner, where
every net between the west and the logic south of the column turns, and
r14's had sat at the north-west corner for the same reason. Each west
corner of the halo now gets an L of partial blockage (30%) for global
placement, one arm of 80 x 160 um beside the column and one of 80 x 80 um
beyond its end, lifted with the channel blockages before legalization.

The corner group shrank from 14 gcell edges to 2, and overflow after global
routing fell from 23 edges and 25 tracks to 16 and 16. Placement timing got
worse, -0.149 ns on link_clk with ideal clocks: the worst path is the link
reset's recovery into stream 3's write data registers, through a chain of
about 50 buffers from the reset synchronizer, which the placer put in the
east strip. The clock tree stage repairs it, and it is gone at global
routing.

A scan chain that started on a synchronizer
-------------------------------------------

The repair on routes spent all 30 of its passes on one endpoint::

   Startpoint: scan_in[7] (input port clocked by link_clk)
   Endpoint: u_stream2.u_fifo.u_write_sync.u_sync.stage1[3]$_DFF_PP0_
   Path Group: path delay
   -1.15   slack (VIOLATED)

With the new placement the stitch walk gave chain 7 a synchronizer's first
stage as its first flop. ``scan_in`` carries an input delay against both
clocks, so the path from it into that stage is a crossing from link_clk,
bounded by half the output period (3.57 ns), and the input delay alone
arrives at 3.99 ns. No repair can meet it. Meanwhile the repair rebuilt
3,019 cones, resized 6,037 cells and exchanged 1,440 buffers for 1,604. The
gate judges the clock groups only and let the path pass, but sign-off's
setup check in functional mode would fail on it.

The stitch now keeps a chain from starting on a first stage, as it already
kept one from ending on one, and the floorplan check looks at both ends.
That check read the synchronizer pattern through a Tcl list, which dropped
its backslashes, so its end check could match no real name and passed
whatever the chains held. It now reads each setting as a plain string. On
the stitched layout of the first run below it failed as it should::

   FAIL scan chain starts: 1 chains start on a synchronizer's first stage

With the stitch mended, chain 7 starts on ``stage2[3]``, the repair on
routes finds no setup endpoint to mend, and the check passes.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16, corners only
     - r16, corners and chain start
   * - link_clk / out_clk setup WNS at placement (ns)
     - -0.001 / +0.709
     - -0.149 / +0.698
     - -0.149 / +0.698
   * - link_clk / out_clk setup WNS at global route (ns)
     - +0.311 / +0.919
     - +0.360 / +1.021
     - +0.170 / +1.310
   * - hold WNS at global route, fast (ns)
     - +0.102
     - +0.102
     - +0.100
   * - overflow before repair on routes (gcell edges / tracks)
     - not read
     - 4 / 4
     - 5 / 5
   * - overflow after global route (gcell edges / tracks)
     - 23 / 25
     - 16 / 16
     - 16 / 17

The link slack at global routing is lower without the churn, since the
upsizing that came with it is gone. The overflow left is single tracks: two
edges at the south-west corner and the rest in the west under the framer's
slot registers, where the four extractors' byte steering is densest
(x 216 to 360 um, y 734 to 756 um).

Not checked
-----------

Detailed routing was not run. The placement's negative reset slack was not
chased, because the tree stage's repair meets it.
