r13: rebuilt from synthesis, repaired at placement
==================================================

r12 ran on a netlist frozen from an earlier RTL. r13 rebuilds everything from
the committed RTL with ``make all`` (synthesis, equivalence, early sign-off,
every layout stage, GDS, pictures), after two changes: the lane front end now
samples the pins straight into the deskew ring, and placement repairs slew,
load and setup before legalizing.

The first placement of this netlist, before the repair was added, missed
``link_clk`` with ideal clocks::

   clock link_clk   wns_ns -0.799713 tns_ns    -66.210
   clock out_clk    wns_ns 0.580376 tns_ns      0.000

The worst paths run from the lanes' SR flags through the aligner's acquire
logic, the deskew select, both decoders and the descrambler, about 48 cells
deep. The clock tree stage's repair already closed them in r9 to r12, so
the same repair now runs right after global placement, and the placed
database is judged after it.

.. list-table::
   :header-rows: 1

   * - stage
     - link_clk / out_clk setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - other
   * - placement, before repair (ideal clocks)
     - -0.800 / +0.580
     - not timed
     - TNS -66.2 ns on link_clk
   * - placement, after repair (ideal clocks)
     - +0.027 / +0.701
     - not timed
     - stream bands at 0.51 to 0.55 density, no overflow in them
   * - global route
     - within 2% of the period
     - +0.102
     - overflow 10 gcell edges of one track each, 0 antenna faults
   * - final, extracted by the flow
     - +0.200 / +1.275
     - +0.064 / +0.098
     - 0 router violations, 2,171,536 um2 of cells and macros (64% of the core)

Utilization at the floorplan is 54.03% (1,049,894 um2 of logic and
770,133 um2 of SRAM over the core of 1608.5 x 2094.1 um). The die is
1629.0 x 2117.7 um.

Sign-off
--------

``make signoff`` on this layout gave SIGNOFF PASS, recorded with
``--record``. Its summary lines::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mstrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=63.08 period_ns=7.407 setup_slack_ns=0.41105 hold_slack_ns=0.073611

Setup slack is +0.411 ns (slow corner, functional mode) and hold slack
+0.074 ns (fast corner, shift mode). Static drop is 0.14% on VDD and 0.15%
on VSS with every TopMetal1 strap pin taken as an ideal source, so the hub
top's own grid adds its share. The drc check ran without the kit's extra
rules and without density rules.

The project's own checks on the same run passed: the scan shift simulation
(8 chains, 2,870 shifts, 11,491 ``scan_out`` bits), current density (worst
0.30 of the limit, on a Metal1 rail) and the targets table.
