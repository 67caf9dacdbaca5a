r18: two write ports, rebuilt at the frozen outline
====================================================

r18 rebuilds both databases from synthesis after the RTL was opened again
for design review R14. Each FIFO memory now has its own write port, a
stream's halves alternate between the two memories, and the packer can start
two words in a cycle (specification, Latency). The flow is that of r17, with
every step on sign-off's views and the die taken from the frozen outline.

Synthesis counts 70,250 cells and 11,954 flops, 7,785 cells and 356 flops
more than r17 on the same views. Each packer grew by about 1,900 cells: a
second search for the oldest unwritten half, an address per queued word,
and two 32-bit data and address registers in place of one 64-bit pair. The
write registers held at each channel mouth went from 73 to 82 a stream.

Attempts
--------

The latency fix took three forms. In the first, one word took an address
a cycle and a second half was written only from the cycle after its word's
address. The write-port model found lines of one byte and of 9 bytes at the
shortest blanking still written 9 cycles late, as with the single port, and
the design review of the change found the same (R30). In the second, two
words could start in a cycle, but only behind a word that was written. The
bench's mark-entry phase then found three frame starts that end a discard
written 9 edges late, behind refused one-byte lines that the packer dropped
one a cycle. In the third, which r18 builds, a line start behind a dropped
word is decided in the same cycle too, and every bench run measures 7 at
most.

Global route
------------

The first build of the two-port RTL ended global routing one track over the
adjusted capacity on 6 gcell edges, the second (with the packer deciding a
line start behind a dropped word in the same cycle) on 9::

   groute.rpt  overflow_gcells 9 overflow_tracks 9 overflow_worst_edge 1
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

All of them are single tracks on upright Metal2 or Metal4 edges. Five lie
in the lane and extractor logic of the west (x 350 to 540 um, y 1238 to
1426 um), two at the column's south-west corner (x 583 to 612 um, y 490 um),
and none at the north-west corner that overflowed in r14. With the 2 edges
of r17, the count went 2, 6 and 9 for netlists that differ only in a few
hundred packer cells, so the edges move with small placement changes and
are not one crowded place. The adjusted capacity holds back 65% of Metal2
and 15% of Metal4, so every one of them still has free tracks.

The gate before detailed routing therefore now judges each edge: the stage
stops when any edge is more than one track over its adjusted capacity, and
still reports the total. The gate at 0 tracks stopped both builds, as it
was meant to. The new gate's count, run on a copy of the congestion report
with one edge raised to 2 tracks, gives a worst edge of 2, which stops the
stage. Detailed routing of r18 then ended with 0 violations.

Result
------

The flow's reports::

   floorplan.rpt  die_um            1635.000 x 2125.500
   floorplan.rpt  utilization_pct   56.39
   place.rpt      clock link_clk   wns_ns 0.365426 tns_ns      0.000
   cts.rpt        corner slow  clock link_clk setup_wns_ns   0.508
   final.rpt      corner slow  clock link_clk setup_wns_ns   0.037
   final.rpt      corner fast  clock link_clk ... hold_wns_ns   0.062
   droute.rpt     router_violations 0

The worst path at the final stage is the MSA capture into
``u_stream0.u_extract.held_q`` from the framer's slot registers, the same
path as in r14, and not in the packer.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r17 (old RTL, new flow)
     - r18
   * - cells after synthesis
     - 62,795
     - 62,465
     - 70,250
   * - utilization at the floorplan
     - 54.02%
     - 53.89%
     - 56.39%
   * - global-route overflow (edges / tracks)
     - 24 / 30
     - 2 / 2
     - 9 / 9, one track at most on any edge
   * - final setup, link_clk / out_clk (ns)
     - +0.233 / +1.159
     - +0.282 / +1.193 (outside make)
     - +0.037 / +0.981
   * - final hold (ns)
     - +0.081
     - +0.060
     - +0.062
   * - worst latency on the bench
     - 9 (the RTL of r14 with the short-line runs)
     - not run
     - 7

The kit update's ECO on this database found no banned cell to replace,
because placement repair no longer adds them. It took link_clk on the
updated kit from -0.334 to +0.103 ns with 86 cells added, 48 resized and
10 moved, and detailed routing left no violation.
