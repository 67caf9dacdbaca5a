r24: spare cell clusters and the LEF's via resistance in every stage
=====================================================================

r24 is the first build with spare cells in the base layers, on the RTL and
netlist of release 1.1. It adds the spare stage after scan stitching
(``flow/spares.tcl``, planned in the floorplan note, Spare cells) and gives
every stage the technology LEF's via resistance: each stage's
``read_layer_rc`` takes the layer RC script's wire values and the LEF's cut
values, for its estimates and for the database that the extraction reads.
Until then only the kit update ECO did so (run r22), and the frozen stages
extracted with a tenth of the LEF's via resistance.

Spare stage trials
------------------

The stage was first tried on release 1.1's stitched database, where it
takes about a minute. A checkerboard lattice of clusters at a 125 um
pitch, each moved to the nearest free spot, with clusters added where a row
point was still farther than 125 um from every cluster, gave 117 to 119
clusters. The east strip (290 um of rows) and the channels (13 rows) are
too narrow for a lattice, and points inside the column fell in no free spot.
A greedy choice over every row point instead still gave 100 to 123 clusters,
because the last 30 picks each served fewer than five points. The stage now
serves registers, not every row point: free spots on a 40 um grid, each
time the spot that brings the most registers not yet served within the
planned reach of the cluster's outline, and afterwards the clusters whose
registers are all served by others are dropped.

.. list-table::
   :header-rows: 1

   * - trial on release 1.1's stitched database
     - clusters
     - worst register (um)
   * - lattice 125 um, rows within 125 um
     - 117
     - 125.7
   * - lattice 150 um, rows within 140 um
     - 95
     - 149.3
   * - greedy over row points within 130 um, 20 um samples
     - 110
     - 135.9
   * - greedy over registers within 140 um of the outline
     - 96
     - 139.9 (to the outline)

In r24 the stage measured reach to the cluster's outline, and the targets
measure it from the register's cell centre to the nearest spare's centre.
On r24's final database the targets found one register at 151.1 um against
the outline's 139.8. The planned reach is now 132 um to the outline, which
gives about 137 um by the targets' measure at the spare stage, and the stage
itself reports the targets' measure.

Results
-------

The whole flow and the ECO ran (8 threads), and sign-off's slack, clocks
and electrical checks ran on both databases, each in an output folder of
its own.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r23)
     - r24 frozen
     - r24 ECO
   * - clusters, spare cells, area
     - none
     - 95, 2,470, 33,784 um2 (2.52%)
     - unchanged
   * - routed cell area (um2)
     - 1,300,299
     - 1,338,530
     - 1,340,219
   * - setup slack, sign-off (ns)
     - +0.222 / +0.174
     - +0.252
     - +0.146
   * - hold slack, sign-off (ns)
     - +0.077 / +0.103
     - +0.097
     - +0.104
   * - setup slack, stage's own timing (ns)
     - +0.181 / +0.121
     - +0.193
     - +0.123
   * - ECO cells added, resized, moved
     - 188, 293, 10
     -
     - 162, 182, 10

Every later stage held the spares unchanged (2,470 listed, 0 faults in each
``spares.rpt``). Equivalence of the spare stage's netlist with the RTL
passed, with the spare registers left unpaired, and the early sign-off run
on the spare stage's DEF passed its constraint checks: the spare registers'
tied clock pins are not an unclocked endpoint there. The stage's own
``check_setup`` lists them as unclocked, so the stage only stops on spare
pins that are unconstrained endpoints.

The ECO missed its setup target of +0.154 ns. Its stage read +0.123 ns
with the guard of 0.11 ns on the configuration crossing, and sign-off read
+0.146 ns. The frozen stages read setup 0.06 ns lower than sign-off.
Both point at the extraction that the stages run, which run r25 takes up.
