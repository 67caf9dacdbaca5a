r14: stream-ID banks, discard and line hold
===========================================

r14 rebuilds everything from synthesis after three RTL changes that a review
of the plan asked for (design review R20 to R24 and R26): stream IDs banked
with the slot tables and a restart of a stream whose ID changes, a discard
state that keeps a stream from writing the rest of a damaged frame, and a
read side that holds each line for the start level. Synthesis counts 62,795
cells (971 more than r13) and 11,598 flops. At 54% the die grows to
1635.0 x 2125.5 um.

Global route
------------

Placement met both clocks with ideal clocks (+0.425 / +0.702 ns), but
global routing ended with 30 tracks over the adjusted capacity on 24 gcell
edges, beyond the gate of 16 that detailed routing started from in r9 to
r13::

   [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (518.4, 1728.0) (547.2, 1756.8) um: 99% of what detailed routing can fill

The crowded gcells lie on Metal2 and Metal3 around (583 to 626, 1742 to
1807) um, at the north-west corner of the SRAM column. Their nets are
stream 1's write bus (``u_stream1.u_pack.write_data``) and packer clock
branches. The placer puts stream 1's packer at about (856, 1706) um, north
of the column, and its bus runs down the column's west side to the channel
at 1240 um. This is the cause listed as open since r9.

We tried once more to hold each stream's extractor, packer and FIFO write
side west of its channel, and its read side, mark queue and regenerator in
the east strip, with inclusive regions. As in r2, the placer kept every
other cell out of the regions and did not pull the groups in: the east
strip bands fell to 0.7% density, link_clk missed by 0.21 ns at placement
and global routing overflowed by 306 tracks. The regions were dropped.

With the regions gone and the gate raised to 32 tracks for one trial,
detailed routing cleared all 30 tracks with no violation in 31 s, so the
gate in ``flow/settings.tcl`` now stands at 32. The packer placement stays
open.

.. list-table::
   :header-rows: 1

   * - stage
     - link_clk / out_clk setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - other
   * - placement, after repair (ideal clocks)
     - +0.425 / +0.702
     - not timed
     - stream bands at 0.51 to 0.59 density
   * - placement with inclusive regions (dropped)
     - -0.212 / +0.563
     - not timed
     - east bands at 0.007 density, 306 tracks over at placement
   * - global route
     - +0.364 / +1.067
     - +0.100 / +0.102
     - 24 gcell edges, 30 tracks over, 0 antenna faults
   * - final, extracted by the flow
     - +0.233 / +1.159
     - +0.081 / +0.096
     - 0 router violations

Sign-off
--------

The first whole sign-off of this layout failed only on mutants: 25 of 30
general mutants were caught, below the bar of 85%. Two survivors were in the
new discard logic (``loss_pending_q`` of stream 0's packer stuck at 0, and
stream 3's frame-start flag for the queue's entry 3 held at 1), because no
run lost a word in the packer's queue and then watched the stream discard.
The bench gained that case in ``+test=underrun``, and the second whole run,
recorded with ``--record``, passed::

   PASS  slack        42 of 42 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS mstrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=63.775 period_ns=7.407 setup_slack_ns=0.42188 hold_slack_ns=0.09321

Setup slack is +0.422 ns and hold slack +0.093 ns. Static drop is 0.20% on
VDD and 0.15% on VSS with every TopMetal1 strap pin as an ideal source.
Mutants: 27 of 30 general, 17 of 20 control. Coverage: 99.0% of lines,
97.7% of branches. The drc check ran without the kit's extra rules and
without density rules.

The project's own checks on the recorded run's reports passed: the four-state
check, the scan shift simulation (8 chains, 2,900 shifts, 11,610
``scan_out`` bits), current density (worst 0.35 of the limit, on a Metal1
rail of VSS) and the targets table (9 of 9).
