Laoag-MSTRX floorplan
=====================

The block is one rectangle, 1.3 times as tall as it is wide, with the eight
stream FIFO SRAMs in a single column east of centre. Link-domain logic fills
the west, output-domain logic fills a strip between the column and the east
edge, and configuration sits in the band below the column. Lanes enter on
the west edge, streams leave on the east edge, and nothing but pointers,
MSA values and resets has to cross the column.

Outline
-------

The die is 1635.0 x 2125.5 um (3,475,192 um2). It is the outline frozen at
RTL freeze with run r14, and the specification's locked limits hold it as a
die area of at most 3,475,200 um2. The floorplan stage takes the die from
the settings (``die_width``, ``die_height``) and no longer sizes it from the
netlist, so a later netlist changes the utilization, not the outline.

The core is inset from the die by a margin of 21 sites (10.08 um) on the
west and east and 3 rows (11.34 um) on the north and south, which leaves
room for the pin wires and keeps the core on the routing tracks. There is
no power ring, because the block's supply pins are its TopMetal1 straps and
the top joins them from above. The core is 1614.72 x 2101.68 um.

At RTL freeze the outline was derived from 54% utilization, counted as
synthesized cell area plus macro area over the core, with the die 1.3 times
as tall as it is wide. With a die width *W* the core had to satisfy

.. math::

   (W - 2 \cdot 10.08)(1.3 W - 2 \cdot 11.34) = (A_{cells} + A_{macros}) / 0.54

and *W* was rounded up to a whole micron, with the height exactly 1.3 *W*.
Before the first synthesis the outline was sized from the plan's estimate
of 31,000 cells at about 28 um2 each.

.. list-table::
   :header-rows: 1

   * - quantity
     - plan estimate
     - at RTL freeze (run r14)
     - current RTL (run r29)
   * - cell area
     - 875,000 um2
     - 1,063,062 um2
     - 1,037,470 um2
   * - macro area
     - 770,133 um2
     - 770,133 um2
     - 770,133 um2
   * - core needed at 54%
     - 3,046,543 um2
     - 3,394,806 um2
     - 3,347,413 um2
   * - core
     - 1529.76 x 1992.06 um
     - 1614.72 x 2101.68 um
     - 1614.72 x 2101.68 um (frozen)
   * - die
     - 1550.0 x 2015.0 um
     - 1635.0 x 2125.5 um
     - 1635.0 x 2125.5 um (frozen)
   * - utilization at the floorplan
     -
     - 54.02%
     - 53.26%

The current cell area is synthesis on the views that sign-off reads (see
Timing views below), 59,805 cells against 62,795 at freeze. The floorplan
stage writes the die, its area, the core, both areas and the utilization to
``floorplan.rpt`` in its build folder. The floorplan check holds the die to
the frozen outline and to the locked area, and the utilization to at most
54%. On the frozen core one point is about 34,000 um2 of cells, so a rework
of the RTL that adds more than the headroom fails the check in CI.

The macro area is eight times 702.83 x 136.97 um.

SRAM column
-----------

Each stream's two SRAMs form a pair. The SRAM's pins all lie on one long
edge (its bottom edge in the LEF, on Metal2), so the upper macro of a pair
is placed R0 and the lower one MX, and both pin rows face one channel
between them. The channel holds the stream's write bus and read capture
flops, and the write registers stand at its west mouth. Its height is 13
rows (49.14 um), so both pin edges fall on row boundaries.

- A pair is 2 x 136.97 + 49.14 = 323.08 um tall.
- Pairs repeat every 94 rows (355.32 um), which leaves 32.24 um between
  pairs and keeps every pair on the row grid.
- The column is 3 x 355.32 + 323.08 = 1389.04 um tall and 702.83 um wide,
  centred on the core's height, with stream 0 at the north.
- Its east edge lies 300 um west of the core's east edge, on a site
  boundary.

Macros are found by their cell name and assigned to streams by instance
name (``u_streamN`` and ``u_sram_lo`` or ``u_sram_hi``). The low half is the
upper, R0 macro of its pair. All positions are on the 5 nm manufacturing
grid.

East strip
----------

The strip east of the column carries each stream's read side: FIFO read
control, mark queue, rate regenerator and output registers, about 650
flops and 55,000 um2 per stream after scan, clock tree and repair. A band
at the height of one pair is 355.32 um tall. At the 55% density that keeps
the band routable next to its 67 output pins, a band needs

.. math::

   55000 / (0.55 \cdot 355.32) = 281 \text{ um}

of placeable width. With the 10 um halo beside the column this gives the
300 um from the column to the core edge, and 290 um of rows, for a planned
band density of 53%. The design review found that a 200 um strip ran at
about 80%, which this width removes.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - keep-out
     - size
     - kind
   * - column halo, west, east, north and south
     - 10 um
     - hard placement blockage
   * - gaps between pairs
     - 32.24 um
     - hard placement blockage
   * - pin edge inside a channel
     - 2 um, one row
     - rows cut
   * - channels
     - 49.14 um
     - partial blockage, 35%
   * - west corners of the halo
     - an L of two 80 um arms
     - partial blockage, 30%

The gaps carry only wires, since no pin faces them. The channels keep a
partial blockage through global placement, so that the capture flops settle
there but leave tracks for the buses. Every channel has about 117 tracks on
each of Metal3 and Metal5 against some 170 nets.

Every net between the west and the logic north or south of the column turns
at one of the column's west corners, because no wire below Metal5 crosses
the macros. Each of those corners therefore gets an L of partial blockage
around the halo's corner, one arm of 80 x 160 um beside the column and one
of 80 x 80 um beyond its end, so that fewer cells compete there with the
turning wires. In run r15 the south-west corner was the most crowded spot
of global routing without them.

The detailed placer treats a partial blockage as a full one and would move
the capture flops out of the channel, so the placement stage removes all
partial blockages after global placement.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - order
   * - west
     - ``lane0_sym`` .. ``lane3_sym``, ``link_clk``, ``link_rst_n``
     - 82
     - Metal3
     - lanes north to south in quarters of the edge, clock and reset at the middle
   * - east
     - ``strN_*``, ``out_clk``, ``out_rst_n``
     - 270
     - Metal3
     - each stream's 67 pins within 80% of its band, clock and reset between bands 1 and 2
   * - south
     - ``cfg_*``
     - 36
     - Metal2
     - below the column
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - Metal2
     - west of the column

The north edge has no pins. Pins keep 30 um from the corners. Each stream's
band spans 284 um of edge for its 67 pins, about 4 um a pin, so pin pitch
never limits the east edge.

Layers and tracks
-----------------

Signals route on Metal1 to Metal5 and clocks on Metal2 to Metal5. The kit's
site is 0.48 x 3.78 um and its cells' pins lie on that grid, so tracks on
Metal1 to Metal5 use a pitch of 0.48 um in x and 0.42 um in y, from the
die's origin. TopMetal1 carries only the supply straps, and TopMetal2 is
never used.

Power grid
----------

The grid has three levels.

- Metal1 rails, 0.44 um wide, follow the cell rows.
- TopMetal1 straps run north to south, 2.2 um wide, with one VDD and one
  VSS strap every 75.6 um. They reach the die edge and are the block's
  supply pins. Where they cross a rail, a via stack joins Metal1 to
  TopMetal1. Its Via1 to Via4 arrays have two columns of cuts, not the
  five that the strap's width allows, because a stack sits in every row and
  each cut column takes an upright track of Metal2 and Metal4 out of use
  along the whole strap line. With five columns a strap line lost about
  five of the 17 upright tracks of a routing cell, and global routing
  overflowed along the strap lines.
- Over each SRAM, Metal5 straps run east to west, 2 um wide, with one VDD
  and one VSS strap every 40 um, 20 um apart. They join the macro's
  Metal4 supply pins below and the TopMetal1 straps above.

The macro straps must reach three pin sets on every macro, in both
orientations. ``VSS!`` pins run the full macro height. ``VDDARRAY!`` pins
span 83.56 um at the far side from the pin edge, and 32 of the 40 ``VDD!``
pins span only the 47.05 um next to the pin edge. A strap of width *w* at
pitch *p* lies wholly inside every window longer than *p* + *w*, so a
40 um pitch with 2 um straps puts at least one VDD strap on each 47.05 um
``VDD!`` pin and two on each ``VDDARRAY!`` pin, whatever the macro's
position or orientation. The pdn stage was checked this way: all 896
supply pin shapes of the eight macros have a Via4 to a strap of their net.
``VDDARRAY!`` joins VDD, as the SRAM's bit cells share the core supply.

The straps take 4 um of every 40 um of Metal5 over the column, so 90% of
its tracks stay free for wires that cross the macros. Metal5 outside the
column carries no supply at all. The kit needs no well taps.

Scan flops
----------

Flops are swapped for scan flops after the floorplan and before the power
grid, since the flow's own scan replacement fails on this kit once the grid
exists. Each flop is rebuilt under its own name with the same nets, its
``SCE`` pin joins ``scan_en``, and ``SCD`` stays open until the chains are
stitched by location after global placement. The chains are described in
*Laoag-MSTRX scan chains*.

.. list-table::
   :header-rows: 1

   * - flop
     - scan flop
   * - ``sg13g2_dfrbp_1``
     - ``sg13g2_sdfrbp_1``
   * - ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_2``
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_sdfrbpq_1``
   * - ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_2``

Placement and checks
--------------------

Before global placement the registers that drive each stream's SRAM write
port are fixed at the west mouth of the stream's channel. They are found
from the macros: the stage walks back from each macro's ``A_DIN``,
``A_ADDR``, ``A_MEN`` and ``A_WEN`` pins through buffers and inverters to
the register behind them, which on the current netlist gives the packer's
64 data, 16 address and two enable registers of each stream, since each
memory has its own write port. They fill the
channel's 13 rows just west of the halo at 50% density, the upper macro's
registers in the upper rows, the shared address and enable in the middle
and the lower macro's below, so that the write bus enters its channel from
the link domain's side. They are released before repair and legalization.
Left free (run r14), stream 1's packer settled north of the column, its
write bus ran down the column's west side, and global routing overflowed at
the column's north-west corner.

The 56 registers of each stream's FIFO write half (``u_fifo.u_write``: word
and mark pointers, publication and space) join them in the middle rows,
since only its pointers cross the channel, so 138 registers stand at each
mouth. Left free (run r29), the write halves of streams 0 and 1 settled
north-east of the column and drew their packers north of it, and global
routing overflowed at the halo's north-west corner by 48 tracks on 38
gcells.

The 36 accumulator registers of each stream's regenerator stand in the
middle of the east strip at the height of the stream's channel through
global placement in the same way, so that each regenerator settles in its
band as the east strip's plan gives it. Left free (run r21's first
attempt), the regenerators settled south of the column beside the
configuration unit, each extractor followed its MSA values a band south of
its channel, and the vertical tracks over the extractors overflowed.

Global placement is timing driven, at a target density of 0.6, and is
followed by repair, legalization and the detailed placement optimizer
(``improve_placement``). Repair gives each tied SRAM pin a tie cell of its
own, about 250 to a macro. Pins of one value along a macro's pin row then
share a tie cell in groups of eight, the fanout limit, and these nets are
kept from later repairs. The stage reports the worst and total setup slack
per clock at the slow corner with the functional constraints (5% derates),
the write registers placed for each stream, global-route overflow, and each
stream band's cell density and overflow. The floorplan check holds the
placed layout to this note: the frozen outline and its locked area, outline
aspect, utilization at most 54%, macro column, pair
orientation, keep-outs, channel and corner blockages, channel density, pin
edges and order, supply layers, band density at most 0.65, scan flops, and
in the stitched layout eight balanced chains that hold every scan flop once
and neither start nor end on a synchronizer's first stage.

Spare cells
-----------

A later logic change must be possible in metal alone, after the base layers
are released, so the base carries clusters of spare cells. Every cluster
holds the same mix, chosen for the logic of this design and for any small
fix to it, not for one change.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - reason
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity fixes and a second stage of a buffer
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - repowering a net that a fix lengthens, or a hold delay
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - the most common two-input terms, and an enable or a clear added to
       a signal
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - three-input decodes, as in the configuration address and the
       framer's slot compares
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - the and-or forms that synthesis uses most in this design (the
       a22oi alone is some 9,700 cells), for a changed select or a merged
       condition
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - compares, parity and counter bits (disparity, Gray pointers, the
       regenerator's compare)
   * - ``sg13g2_mux2_1``
     - 1
     - a changed data source or a bypass
   * - ``sg13g2_dfrbpq_1``
     - 1
     - a register of the kind that every register of the design is
       (asynchronous reset, low active), where the fix needs no scan
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - the same register with scan, so that an added register can join a
       chain in the same metal change
   * - ``sg13g2_slgcp_1``
     - 1
     - the clock gate that every gated register bank uses, for a fix that
       adds an enable to a bank
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - the cluster's own constants

No spare is of a kind that the kit update bans (delay cells, tri-state
buffers, 16x buffers and inverters), so every spare stays usable on the
updated kit. Only one size of each gate is kept, because a metal fix that
needs more drive can use the buffers.

A cluster is two rows of 55.68 um, 19 spares and 7 tie cells, about 356 um2,
with one site between neighbouring cells so that every pin can be reached
from Metal2 without moving another cell. Every input is tied: reset pins to
the high tie, so a spare register is never held in reset, and every other
input, clock pins and scan enables included, to a low tie. A spare register
is therefore on no clock tree and no scan chain, and a spare clock gate
passes no clock. Each tie cell drives at most eight pins, the fanout limit,
and stands just east of the pins it drives, so that a fix cuts one short
Metal1 or Metal2 branch to free a pin. Outputs are left open.

Clusters are placed after global placement, legalization and scan
stitching, and before the clock tree, so that the tree and every repair see
them. The stage samples the free spots of the rows on a 40 um grid and takes
clusters one at a time, each time the spot that brings the most registers not
yet served within 132 um of the cluster's outline, and then drops any
cluster whose registers are all served by others. The target is 150 um from
a register's cell centre to the centre of the nearest spare, and the
difference is kept for cells that later stages move and for the cluster's
own extent. The east strip and the channels are narrow, so clusters there
serve less area than in the west. With the current placement this gives
about 100 clusters and 36,000 um2, about 2.7% of the routed standard-cell
area, inside the target of 1.5 to 3%.

Clusters go anywhere in the rows except:

- under the SRAMs and their halos, and in the hard blockages of the pair gaps,
  where no cell can stand;
- within 10 um of the two SRAM clock trunks, 30 um west and east of the
  column, where the tap buffers stand and the trunks run;
- in the regenerators' rows of the east strip at each channel's height, plus
  10 um above and below, where the accumulators and their one-cycle compare
  are placed;
- within 20 um of a gcell that global routing at placement found over
  capacity, so that each cluster has free tracks around it for the wires
  of a later fix;
- within 20 um of another cluster.

Clusters do go into the channels, a few to each, because a read capture
flop in the middle of a channel is some 350 um from the column's sides.

Every spare is named ``spare_cNN_<cell>_<k>``, is placed firm so that no
placer moves it, and is ``dont_touch``, as are its tie nets, so that no
repair resizes, removes or buffers it. The stage writes the list of spares
(name, cell, place, orientation), and the clock tree, global route,
detailed route, recovery, final and kit update ECO stages each compare
their spares with it and stop on any change, with the counts by cell in
the stage's ``spares.rpt``.

Clock trees
-----------

Each clock gets its own tree, built for the registers, clock gates and
lockup latch alone, with at most 8 sinks per leaf buffer (the kit's fanout
limit holds on clock nets too), a skew bound of 0.15 ns and a slew of
0.2 ns at the register clock pins. Buffers are ``sg13g2_buf_2``, ``_4``
and ``_8``. Built for the libraries' own slew limit, the trees were mostly
8x buffers and took 22% of the block's power (run r20). The 16x buffers and inverters are kept
out of every stage, together with the delay cells and tri-states, because
the kit update bans them.

The SRAM clock pins are taken off before the tree is built and joined to
it near the root, so that the memories are clocked well before their
registers. The early write clock covers the write port's hold of up to
1.03 ns, and the early read clock adds to the read margin after the
5.4 ns access.

- A trunk buffer per clock hangs on the net behind the tree's root buffer.
  It stands 20 um outside the column halo at mid height, west for
  ``link_clk`` and east for ``out_clk``, because no wire can cross the
  macros north to south.
- A pair buffer per stream and clock stands beside the trunk at the height
  of the stream's channel and drives that pair's two clock pins along the
  channel.

In shift mode the tester drives both clock pins from one clock, so the two
trees must reach their registers at the same time. The link tree, with
8,700 sinks, is about 0.7 ns later than the output tree. The clock tree
stage therefore puts ``sg13g2_buf_2`` buffers at the root of the earlier
tree, one at a time, until the mean register arrivals of the two trees lie
within 0.08 ns. Without this, shift mode failed hold on the crossings from
one domain to the other, hold at the stream outputs, and removal at the
link reset synchronizer.

Every clock buffer switches on every edge, so its current is steady and
large: 10 to 30 uW for an 8x buffer. A rail reaches the supply only
through its via stacks, and each stack from Metal1 to TopMetal1 has about
42 ohm (Via1 to Via4 in arrays of two 20 ohm cuts, and TopVia1), against
about 23 ohm for the 75.6 um of rail between two stacks. The drop at a
cell is therefore mostly its nearest stacks' current. Release 1.2's tree
stood seventeen 8x buffers within 60 by 30 um east of the column, most of
them on rail ends that have no VDD stack for 50 um, and both root buffers
at the die's edges, beyond the last VSS stack. Those spots gave the
block's worst drop and current density (run r28).

The clock tree stage therefore spreads buffers over the rails, by the
timer's power of each buffer over 1.2 V. A span of a rail between two
stacks may carry 14 uA of buffer current, or one buffer alone with less
than a third of that beside it, and a rail end beyond its last stack
5 uA. A buffer on a span over budget moves to the free site within 90 um
and 24 rows that adds the least wire to its nets, with a free site either
side so that legalization leaves it there. The first spread takes the
trees' buffers, after the trees are balanced and before repair, so that
repair times the trees where they stay. The second, after hold repair,
takes the trees' buffers again and every data buffer and inverter whose
power at the timer's default activity is 5 uW or more, since repeaters on
busy nets draw as much as a leaf buffer. In run r28 the first spread moved
291 of the 2,425 tree buffers, by 49 um on average, the second 72 more
buffers, and the trees' wire (half perimeter) fell by 0.5%. The stage's
``rail_drop.rpt`` gives the rail model's worst drops with every cell at the
timer's power. Data logic reads high there, because the timer takes a
default activity where sign-off simulates the bench.

At the slow corner on extracted wires the write clock reaches the SRAMs at
0.83 ns against a mean of 2.36 ns at the link registers, and the read
clock at 1.60 ns against 2.34 ns at the output registers.

After the tree both modes' constraints are read again, so that the port
budgets count from the tree's mean arrival. Setup and hold are then
repaired in functional mode at the slow and fast corners and in shift mode
at both corners, with a hold margin of 0.1 ns, and the placement is
legalized and optimized again.

Routing
-------

Global routing keeps part of each layer free for detailed routing: 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. Timing is repaired on
the routes, and the repaired netlist is then routed again as a whole,
because the incremental route leaves every net that repair did not touch
where it was. The stage refuses to hand a route to detailed routing while
any gcell edge is more than one track over that adjusted capacity, or while
setup misses by more than 2% of a period. An edge one track over still has
free tracks behind the adjustment. Antennas are repaired with ``sg13g2_antennanp``
diodes at a ratio margin of 20% before timing is judged. Detailed routing
uses Metal1 to Metal5. The recovery stage then extracts the routed wires,
sizes cells down and removes buffers on every path with more than 0.2 ns of
setup slack, legalizes only the changed cells and routes them again
(run r20). The rows are then filled with the plain
``sg13g2_fill`` cells, since the decap cells break the Metal1 spacing rule
next to some cells.

Single tracks stay over the adjusted capacity on a few edges, 2 on the RTL
of run r17, 6 and then 9 on the two-port RTL (run r18) and 4 on the RTL
frozen for release 1.1 (run r21), each in the lane and extractor logic of
the west or at the column's south-west corner. Small
changes of placement move them about, so they are judged edge by edge, and
the router has cleared every one with no violation.

Timing views
------------

Every step reads the views that sign-off reads for this kit and these
corners, so timing is closed on the model that it is signed off on. The
kit's own ``libs.ref`` copies of the standard cells (revision 0.1.4) are
read by no step.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - read by
   * - cell Liberty
     - flow platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``),
       ``sg13g2_stdcell_slow_1p08V_125C``, ``_typ_1p20V_25C`` and
       ``_fast_1p32V_m40C``, revision 0.1.3
     - synthesis and equivalence (slow), every layout stage (slow, with
       fast from the clock tree on), kit update (all three, as the source
       of its copies), hand-off (each corner in turn)
   * - SRAM Liberty
     - kit (``libs.ref/sg13g2_sram/lib``),
       ``RM_IHPSG13_2P_256x32_c2_bm_bist`` at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m55C``
     - the same steps but the kit update. The platform carries no two-port
       SRAM, so sign-off takes the kit's.
   * - technology and cell LEF
     - flow platform, ``lef/sg13g2_tech.lef`` and ``lef/sg13g2_stdcell.lef``
     - synthesis, every layout stage, the hand-off's LEF check, kit update
       (technology LEF)
   * - SRAM LEF
     - kit, ``libs.ref/sg13g2_sram/lef``
     - synthesis, every layout stage, the ECO's macro check
   * - extraction rules
     - kit, ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, nominal,
       with the capacitance scaled by 1.12 at the slow corner and 0.88 at
       the fast one
     - final stage, ECO, hand-off, kit update
   * - layer RC for estimates
     - flow platform, ``setRC.tcl``
     - placement to global routing, and the ECO through the kit update

The ECO and its hand-off read the kit update's copies of the cell Liberty,
the technology LEF, the layer RC and the extraction rules, which are made
from the same files.
