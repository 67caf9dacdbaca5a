r12: shift mode timed and repaired in the flow
==============================================

r11 left one sign-off miss, removal at the link reset synchronizer in shift
mode at the fast corner (-0.013 ns, 2 endpoints). The flow had repaired hold
with the functional constraints alone, in which the reset pins have no hold
check and scan paths rode only on ``scan_en`` left free.

From the clock tree on, the stages now read both modes: functional mode at
the slow and fast corners, and shift mode in two scenes of its own
(``shift_slow``, ``shift_fast``). ``scan_en`` keeps its case analysis in
each mode, as at sign-off. Shift mode's scenes are made before its
constraints are read, because the port budgets take the mean clock arrival
from a timed scene. Read the other way round, every shift input counted
from time 0 and the flow saw 5,005 false hold misses, up to -2.24 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - link_clk / out_clk setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - shift hold WNS, slow / fast (ns)
     - other
   * - clock tree
     - +0.261 / +0.922
     - +0.100
     - +0.282 / +0.100
     -
   * - global route
     - +0.212 / +0.970
     - +0.100
     - +0.318 / +0.100
     - overflow 10 gcells, 10 tracks
   * - final, extracted
     - +0.167 / +1.086
     - +0.067
     - +0.240 / +0.063
     - 0 router violations

Global routing again stopped at the gate on single-track overflow (10
gcells), and the database was taken past it by hand as in r9. Cell and
macro area is 2,170,990 um2, 15,500 um2 more than r11 for the extra hold
buffers.

Sign-off of the layout (slack, electrical, clocks, placement, routing,
antenna, macros and grid) passed all eight checks, with setup slack
+0.288 ns and hold slack +0.080 ns over both modes and three corners::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed

The routing check notes that the router's checker skips some LEF58
enclosure rules and holds nets with a non-default rule to the LEF's
spacing. A run of the structure and crossings checks on the same layout passed the
crossings (shift mode only shifts chains, so sign-off does not search it)
and failed structure on the lockup latch alone::

   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_5_0

The sign-off configuration still needs that entry. DRC and LVS of the GDS,
IR drop, power, equivalence and the other logic checks were not run on this
layout.
