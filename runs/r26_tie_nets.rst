r26: what timing-driven global placement adds, and tie nets kept from it
=========================================================================

The area account of release 1.1 gave the step "timing-driven global
placement" +9,235 cells and +69,860 um2, the largest step after the scan
flop swap and larger than in release 1.0. r26 explains that step and takes
out the part of it that does no work. Its routed databases are the ones of
release 1.2 (run r27 built the same DEFs from a clean clone).

What the step adds
------------------

We rebuilt release 1.1's placement stage from its commit (the same
database as its build) and compared the netlist before and after global
placement. The placer first takes out 2,279 buffers and inverters that
synthesis left inside nets (-17,587 um2), resizes 1,328 cells
(+3,077 um2), and then buffers again in two virtual repair passes, at an
overflow of 0.34 (+81,791 um2) and 0.18 (+660 um2), keeping the result:
11,514 new buffers and inverters (+84,370 um2), mostly ``buf_1`` (6,315)
and ``inv_1`` (3,074). Each new cell was booked to the net whose driver its
tree serves, and the nets were then timed without their trees.

.. list-table::
   :header-rows: 1

   * - cause, release 1.1
     - nets
     - cells
     - area (um2)
   * - fanout limit of 8: ``scan_en`` (12,441 pins), the two reset nets
       behind the test-mode muxes (9,520 pins) and 1,104 other nets
     - 1,107
     - 8,190
     - 58,054
   * - constants: trees behind the two tie cells (2,487 flop pins, 2,032
       SRAM pins)
     - 2
     - 984
     - 6,940
   * - within the fanout limit, slew or capacitance broken without the tree
     - 500
     - 619
     - 6,021
   * - within the fanout limit, every limit met without the tree
     - 1,437
     - 1,721
     - 13,356

The fanout limit, which the constraints set on every net, causes most of
the step. Release 1.0's second virtual pass took 7,435 um2 back where 1.1's
added 660 um2, which is most of the growth between the releases; release
1.0 put 19,354 um2 more into the following repair, so the two steps
together are smaller in 1.1. The trees on nets that meet every limit
without them are not idle: taken out, repair and setup repair bought back
all but 316 um2 of them, and link setup fell by 0.010 ns.

The constant trees do no work. repair_design takes back the 474 cells in
front of SRAM pins, but 506 cells that carry a constant 1 to flop pins
reach the routed database.

Change
------

The placement stage marks the tie cells' nets ``dont_touch`` through global
placement and releases them after it, so repair_design splits them among
tie cells of up to eight pins instead. The stage now logs the cells that
global placement adds and removes by master, and its trees by class and by
driver (``place/trees.rpt``), and the area account prints them under the
step and fails unless they add up to the step's line.

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r26
   * - global placement step (um2)
     - +67,904
     - +67,095, of it 0 in constant trees
   * - placed cell area after legalization (um2)
     - 1,256,358
     - 1,258,063
   * - tie cells in the design, spares left out
     - 266
     - 592
   * - placed setup, link / out (ns)
     - +0.422 / +0.632
     - +0.496 / +0.662
   * - overflowing gcells at placement / global route
     - 9 / 7
     - 3 / 3
   * - spare clusters
     - 103
     - 102
   * - routed cell area (um2)
     - 1,339,470
     - 1,341,988
   * - frozen setup / hold, stage (ns)
     - +0.231 / +0.089
     - +0.210 / +0.086
   * - ECO setup / hold, stage (ns)
     - +0.182 / +0.103
     - +0.174 / +0.106

The constant trees are gone, but the placed and routed area did not fall:
the placement that followed differs, and repair and recovery move the area
by a few thousand um2 on any small change. So the change removes cells that
do no work without a measurable saving in this run. The frozen setup of
+0.210 ns is 8 ps over the target of +0.202 ns; recovery stops at about its
margin of 0.23 ns less the rerouting of the sized nets.
