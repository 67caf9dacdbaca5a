r25: one extraction for every stage
===================================

r25 gives every routed stage the parasitics that sign-off reads, and takes
out the configuration crossing's guard in the kit update ECO. It builds on
r24 (spares, the LEF's via resistance in every stage).

Cause of the crossing's difference
----------------------------------

Release 1.1's ECO repaired setup with the bound of the configuration
crossing (``u_cfg.access_address`` to ``u_cfg_link.access_read_data``)
0.11 ns shorter than its constraint, because its stage read that path up to
0.105 ns faster than sign-off (run r22). We timed release 1.1's ECO database
end by end in the layout tool's timer and in an OpenROAD session set up as
sign-off's, each on either SPEF, and removed one difference at a time.

.. list-table::
   :header-rows: 1

   * - comparison, 389 crossing ends, slow corner
     - worst difference
   * - stage against sign-off (release 1.1)
     - +0.108 ns (``access_read_data[1]``), median -0.064
   * - same SPEF, the stage's session order against sign-off's
     - 0.0000 at register ends
   * - sign-off's SPEF, layout tool's timer against OpenROAD's
     - 2.7 ps
   * - layout tool's timer on sign-off's SPEF, against sign-off
     - 1.8 ps

The timers and the session agree, and the SPEFs do not. On the worst path
three single-drive gates (two ``nor2_1`` and an ``a22oi_1``) drive 217 to
267 um of Metal4 at 0.8 to 1.1 ns slew. The layout tool's extractor gives
these nets 2.5 to 3.4 fF (3.6 to 5.4%) less capacitance than sign-off's,
with the same resistance within 1%, and at that slew each fF costs 9 to
15 ps: -23, -34 and -44 ps. Over nets of 100 um or more on one layer, the
layout tool's capacitance against sign-off's is 1.045 on Metal2, 1.000 on
Metal3, 0.981 on Metal4 and 1.021 on Metal5 (medians), the same on the
frozen database, so register paths read slower than sign-off and this
crossing faster. None of the layout tool's extraction options or versions
changed the capacitance of these nets. Upsizing the crossing's drivers above
a slew of 0.5 or 0.3 ns (79 or 155 cells) left 66 to 77 ps, so a slew or
capacitance limit speeds the path but leaves the error, and was not used.

Fix
---

Every routed database is extracted from its DEF by OpenROAD's OpenRCX,
which sign-off runs, with the same rules and the LEF's via resistance
(``flow/extract.tcl``, a make step after detailed routing, after the final
stage, before and after the ECO). Recovery, the ECO, the timing reports
(``flow/stage_timing.tcl``) and the hand-off SPEF read it. The ECO lost its
guard, and its setup margin rose from 0.13 to 0.18 ns, since the stage no
longer reads register paths 0.06 ns low. Recovery keeps 0.23 ns instead of
0.2 for the same reason. A trial of the ECO alone on release 1.1's frozen
database, timed in a session set up as sign-off's, agreed within 3 ps on
387 of the 389 crossing ends, 3.4 and 3.1 ps on the other two.

Results
-------

The whole flow and the ECO ran (8 threads). Both databases then had a
whole sign-off run, each in an output folder of its own; the frozen one was
stopped after its layout, timing, power and IR checks had passed, once r26
had replaced it.

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (the layout tool's extraction)
     - r25
   * - spare clusters, cells
     - 95, 2,470
     - 103, 2,678
   * - frozen setup, stage / sign-off (ns)
     - +0.193 / +0.252
     - +0.231 / +0.2309
   * - ECO setup, stage / sign-off (ns)
     - +0.123 / +0.146
     - +0.182 / +0.1824
   * - ECO hold, stage / sign-off (ns)
     - +0.104 / +0.104
     - +0.103 / +0.1050
   * - ECO cells added, resized, moved
     - 162, 182, 10
     - 8, 280, 24
   * - frozen power (sum of sign-off's instance table, mW)
     - not run
     - 47.35

Stage against sign-off, end by end
----------------------------------

``make spread`` times each stage's database as the stage judged it and sets
every end against sign-off's tables of r25's frozen database (ends under
0.4 ns of setup or 0.3 ns of hold on either side; stage minus sign-off, ns)::

   stage    check  ends      compared  median      p5     p95   worst
   place    setup  register       137  +0.249  +0.159  +0.425  +0.692
   place    hold   register      5136  -0.007  -0.312  +0.123  -0.532
   cts      setup  register       137  +0.268  +0.111  +0.378  +0.809
   cts      hold   register     15932  +0.005  -0.014  +0.042  -0.410
   groute   setup  register       137  +0.307  +0.205  +0.398  +1.372
   groute   hold   register     16283  +0.004  -0.037  +0.049  -0.288
   recover  setup  register       147  +0.295  -0.017  +0.424  +0.549
   recover  hold   register     15791  +0.000  -0.001  +0.000  -0.200
   final    setup  register       137  -0.000  -0.001  +0.000  -0.001
   final    hold   register     15735  +0.000  -0.000  +0.000  -0.025
   final    hold   port           285  -0.043  -0.050  -0.036  -0.050

On the final database, which sign-off judges, the stage's setup agrees
within 1 ps at every compared end and its hold within 25 ps at the worst.
On release 1.1's build the same measure gave a final setup median of
-0.050 ns with the layout tool's extraction. The earlier stages' setup
reads 0.25 to 0.31 ns more than sign-off, most of which is not estimation
but the netlist that changes after them: recovery sizes every path down to
its margin, and the setup ends that sign-off reads lowest are those that
recovery slowed. The table does not separate the two. Placement hold is
read with ideal clocks and has 11,455 scan data pins that are stitched only
later, counted as unmatched. Port hold is read 36 to 50 ps low at every
stage, because a stage times both corners in one session and its port
budgets count from one reference register for both, where sign-off picks
one at each corner (32 ps of it on ``cfg_in_ready``, the rest not traced).
The stages are pessimistic there, and no port end is near its limit.
