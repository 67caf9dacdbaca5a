r17: placement optimizer and a full route after repair
=======================================================

The overflow left after r16 grew in the global-route stage itself: 5 tracks
on the first route, 17 after repair and the incremental route. Repair on
routes adds about 600 buffers for slew and load and about 360 for hold,
and the incremental route leaves every net that repair did not touch where
it was. Two changes followed.

- Placement and the clock tree stage end with the detailed placement
  optimizer (``improve_placement``) after legalization, which shortens
  wires and makes room for routes where the legalizer left them.
- The global-route stage routes the repaired netlist again as a whole
  before it judges overflow, timing and antennas.

.. list-table::
   :header-rows: 1

   * - step
     - first route
     - after repair, incremental
     - judged
   * - r16
     - 5 / 5
     - 16 / 17
     - 16 / 17
   * - optimizer after placement
     - 5 / 5
     - 13 / 13
     - 13 / 13
   * - and a full route after repair
     - 5 / 5
     - 13 / 13
     - 8 / 8
   * - and the optimizer after the tree stage's repair (r17)
     - 6 / 6
     - 12 / 12
     - 2 / 2

Figures are gcell edges / tracks over the adjusted capacity. Placing the
tree stage's optimizer before its repair instead gave 10 / 10, and adding it
after the repair on routes as well gave 6 / 6, so that one was taken out.
On the database of r16 with a full route after repair, doubling the
router's congestion iterations changed nothing (8 / 8), and skipping the
setup repair on routes when no endpoint misses its margin gave 9 / 9. The residual is therefore at the level at which small changes of
placement move it by a few tracks either way.

Result
------

The flow's reports::

   floorplan.rpt  die_um            1635.000 x 2125.500
   floorplan.rpt  utilization_pct   53.89
   place.rpt      clock link_clk   wns_ns -0.00229 tns_ns     -0.002
   place.rpt      clock out_clk    wns_ns 0.700569 tns_ns      0.000
   groute.rpt     corner slow  clock link_clk setup_wns_ns   0.344
   groute.rpt     corner fast  clock link_clk ... hold_wns_ns   0.072
   groute.rpt     overflow_gcells 2 overflow_tracks 2

Two edges are left, each one track over on an upright layer:

- x 604.8 to 612.0 um, y 360.0 to 367.2 um, against the halo at the
  column's south-west corner, carrying held MSA values of streams 1 and 2 to
  their regenerators south of the column;
- x 331.2 to 338.4 um, y 741.6 to 748.8 um, in the extractors' byte steering
  below the framer's slot registers.

The gate stands at 0 tracks, so ``make groute`` refuses this route.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 flow, rerun
     - r17
   * - cells after synthesis
     - 62,795
     - 62,465
   * - utilization at the floorplan
     - 54.02%
     - 53.89%
   * - link_clk / out_clk setup WNS at placement, ideal clocks (ns)
     - +0.425 / +0.702
     - -0.002 / +0.701
   * - link_clk / out_clk setup WNS at global route (ns)
     - +0.364 / +1.067
     - +0.344 / +1.253
   * - link_clk / out_clk hold WNS at global route, fast (ns)
     - +0.100 / +0.102
     - +0.072 / +0.097
   * - overflow after global route (gcell edges / tracks)
     - 24 / 30
     - 2 / 2
   * - cells and macros (um2)
     - 2,147,718 at final
     - 2,150,447 at global route

Hold at global routing is below the 0.1 ns margin because the full route
after the hold repair moves some wires. It stays positive at every corner.

Beyond the gate
---------------

To see whether the refused route is sound, a copy of its database was taken
through the later stages outside make, in a scratch folder: detailed routing
ended with 0 violations in 21 s, and the final stage's extraction with
sign-off's spread gave setup +0.282 / +1.193 ns (slow) and hold +0.078 /
+0.060 ns (fast), +0.055 ns in shift mode. The kit update ECO on that
database found no banned instance to replace, raised link_clk from +0.026
to +0.114 ns on the updated kit with 401 cells added and 33 resized, and
routed with no violation. The hand-off views of both databases passed their
checks, and the fast timing model's clock-to-output on ``str0_valid``
(0.89 ns) differs from the slow one's (2.21 ns). None of this was signed
off.

Not checked
-----------

No sign-off ran on r17, and the README's results remain those of r14. The
placement's reset recovery path is still negative with ideal clocks.
