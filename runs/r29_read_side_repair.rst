r29: read side and regenerator repair, one layout
=================================================

Three faults of the stream read side and the rate regenerator were found by
simulation at the ports after release 1.2: a stream that stopped for good
after a line cut for want of space, a trim that stopped the credits while
words waited, and an accumulator that overflowed when the step exceeded the
modulus. r29 repairs the RTL, adds the testbench's pacing phases, lays the
design out again from synthesis, runs the kit update ECO on the result and
signs off both databases. No ECO or metal-only change was made for the
repair, so no script or patch of one exists.

Tests first
-----------

The pacing phases (at the end of ``+test=rate``, also ``+test=pacing``
alone) were written from the interface note's rules and run on the RTL
before the repair, where every case failed:

.. code-block:: text

   ERROR at 97030.0 ns: cut restart: 0 of the 114 stored words of cut line B left
   ERROR at 164753.9 ns: full start: 254 of the 254 words written to the FIFO never left
   ERROR at 185329.1 ns: trim floor, reset trim: stream 0 gave 0 of 3 words in 2079 output cycles after the first line's last word was written, all expected within 79
   %Error: mstrx_regen.sv:361: Assertion failed in mstrx_tb.dut.u_stream0.u_regen.accumulator_every_cycle

A thirteenth bench run was refused by sign-off's design check (twelve runs
at most), so the phases follow the rate phases in one run of 1.5 s.

RTL
---

The first repair met every rule but cost 71,318 um2 of synthesized area:
sixteen parallel compares of the queued EOL marks, a registered 34-bit
increment and a delayed copy of the modulus in each stream. With the eight
SRAMs that is 54.66% of the frozen core, above the 54% of RTL freeze that
the floorplan check holds. The repair that was kept finds the oldest EOL
mark with a search pointer that shares the head register's multiplexer, and
bounds the increment with 25-bit compares and one flop a stream.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area with the SRAMs (um2)
     - utilization of the frozen core
   * - before the repair (commit 6fb206f)
     - 57,388
     - 1,783,798
     - 52.57%
   * - first repair
     - 63,864
     - 1,855,116
     - 54.66%
   * - repair kept (commit c18d67a)
     - 59,805
     - 1,807,222
     - 53.26%

Layout
------

The first layout of the kept netlist stopped at the global route gate:

.. code-block:: text

   Error: groute.tcl, 77 not ready for detailed routing: overflow of 48 tracks on 38 gcells, 3 on one edge

The overflow lay at the north-west corner of the column's halo (x = 511 to
626 um, y = 1728 to 1757 um), on vertical tracks, among the nets of stream
0's extractor. The write halves of the FIFOs of streams 0 and 1
(``u_fifo.u_write``) had settled north-east of the column (median 1147,
1945 um and 1379, 1949 um) and drawn the packers of streams 0 and 1 north of
it (median y 1943 and 1860 um, against channels at 1569 to 1618 and 1214 to
1263 um), so the write buses ran down the column's west side. This is the
fault that the write registers' anchors were made for in run r14. The
write halves' 56 registers a stream now stand with the 82 write registers
at their channel's west mouth through global placement.

.. list-table::
   :header-rows: 1

   * - stage
     - write halves free
     - write halves at the mouths
   * - placement, global-route overflow (gcells / tracks)
     - 24 / 26
     - 2 / 2
   * - global route after repair (gcells / tracks, worst edge)
     - 38 / 48, 3 (refused)
     - 6 / 6, 1
   * - packers of streams 0 and 1, median y (um)
     - 1943, 1860
     - 1788, 1463

The rest of the flow is unchanged. The placement's congestion report is now
always written, since the router leaves none when no edge is over capacity
and the spare stage stopped on the missing file.

Results
-------

Both databases were signed off in whole runs with ``--record``, side by
side (``signoff run signoff/mstrx.toml --record`` and ``signoff run
signoff/mstrx_eco.toml --record``, each with its own output folder, 7 jobs
each, about 65 minutes):

.. code-block:: text

   SIGNOFF PASS mstrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mstrx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Their mutant draws left one new survivor, in the read side's discard start:

.. code-block:: text

   109,control,survived,,"rtl/mstrx_fifo_read.sv:303: 'fill != '0' stuck at 1, in the logic of u_stream1.u_fifo.u_read.discard_ready"

With that term stuck, the discard level alone sets a stream's started bit
while its FIFO is empty. The errors run now reads every stream's
``STREAM_STATUS`` right after reset, while all four discard with nothing
written, and expects 0; on a copy of the RTL with the term stuck at 1 the
errors and frames runs fail. The bench, gate-level, mutant and coverage
checks were then run again on both databases with ``--record``
(``--only lock,design,bench,gatesim,mutants,coverage``):

.. code-block:: text

   SIGNOFF PARTIAL mstrx (not signed off): 6 passed; not applicable: record; not run: size, equiv, ...
   SIGNOFF PARTIAL mstrx_eco (not signed off): 6 passed; not applicable: record; not run: size, equiv, ...

Both passed lock, design, bench, gate-level simulation, mutants and
coverage. Mutant 109 is caught, and the draws leave 13, 92, 93 and 106 as
before: 29 of 30 and 17 of 20 (control mutants 85%, release 1.1's figure).

.. list-table::
   :header-rows: 1

   * - figure, frozen / ECO
     - release 1.2 (r27)
     - r29
   * - synthesized cells
     - 57,388
     - 59,805
   * - utilization at the floorplan
     - 52.57%
     - 53.26%
   * - routed cell area (um2)
     - 1,341,988 / 1,343,699
     - 1,399,813 / 1,401,829
   * - setup slack (ns)
     - +0.211 / +0.175
     - +0.239 / +0.151
   * - hold slack (ns)
     - +0.086 / +0.106
     - +0.066 / +0.105
   * - power (mW)
     - 48.34 / 49.43
     - 51.50 / 52.72
   * - static drop VDD, VSS
     - 0.133%, 0.157% / 0.134%, 0.165%
     - 0.104%, 0.100% / 0.107%, 0.102%
   * - current density (of the DC limit)
     - 0.359 / 0.361
     - 0.221 / 0.227
   * - ECO cells added, resized, moved
     - 131, 274, 8
     - 65, 462, 42
   * - spares
     - 102 clusters, 2,652 cells
     - 100 clusters, 2,600 cells, 2.54% of the routed cell area
   * - coverage, lines / branches
     - 99.2% / 98.4%
     - 99.2% / 98.5%

Power by kind of cell, frozen database (mW):

.. code-block:: text

   kind                release 1.2   r29
   clock tree               11.476    12.905
   registers                25.007    25.230
   combinational             8.115     9.601
   memories                  3.742     3.766
   total                    48.340    51.502

The project's own checks pass (four-state run, scan shift through all eight
chains, current density, the floorplan check, the equivalence of the spare
stage's netlist), except ``make targets`` and ``make eco-targets``, which
miss 4 of 26 each. Those targets hold the design to release 1.1's figures:

.. code-block:: text

   utilization at floorplan, unchanged   52.57% as release 1.1, within 0.005   53.26%     FAIL
   hold_slack                            at least +0.066 ns                     +0.066 ns  FAIL   (frozen, +0.0659)
   power at the sustained workload       at most 48.44 mW                       51.50 mW   FAIL   (frozen)
   setup_slack                           at least +0.154 ns                     +0.151 ns  FAIL   (ECO)
   power at the sustained workload       at most 49.53 mW                       52.72 mW   FAIL   (ECO)
   control_mutants_percent, no worse     at least 85 (release 1.1)              80         FAIL   (whole runs; 85 in the rerun)

The first four stand in ``signoff/pending``; the mutant figure is the
whole runs', before the errors run's new check, and the rerun meets it. The power rise is in the clock trees
(+1.43 mW) and the combinational logic (+1.49 mW). The flow was rebuilt from
the RTL before the repair (commit 6fb206f, its own build folder) and only
sign-off's power check run on it: 48.425 mW, as in run r28. Summed from the
two runs' per-instance power:

.. code-block:: text

   cells                        before (6fb206f)        r29          change
   named cells of the changed units   5.63 mW        5.77 mW      +0.14 mW
   clock tree buf_8               855   4.931 mW   1,158   6.456 mW   +1.525 mW
   clock tree buf_4               429   2.095 mW     433   1.664 mW   -0.431 mW
   clock tree buf_2             1,131   3.006 mW   1,090   3.332 mW   +0.325 mW
   repair's remapped gates      2,755   0.664 mW   7,149   1.657 mW   +0.994 mW
   repair's rebuffer cells      9,665   2.798 mW  10,627   3.425 mW   +0.627 mW
   other synthesized gates     40,736   3.938 mW  40,939   3.536 mW   -0.402 mW

So the new logic itself takes little. The rest is a tree built with more 8x
buffers and more gates remapped and rebuffered by the layout's timing repair
across the design (the synthesized netlist has none of these names). No attempt to
win it back was made in this run.

DRC with the kit's extra rules (``signoff/mstrx_drc.toml`` and
``signoff/mstrx_eco_drc.toml``, ``--only drc``, side by side) found no
marker on either database, in 1,734 s each. Not run on r29's databases:
the release runs, the hand-off hash record and ``make spread``. The floorplan
check's bar was seen failing on the design at ``DESKEW_DEPTH`` 32 (``make
utilization-fault``: 55.64%) and passing on the repaired netlist (53.26%).

A CI dry run of commit f98bdc1 (a fresh clone, an empty build folder,
``HOME`` pointing at a folder that did not exist, ``.ci/run``) passed in
1,487 s on an otherwise idle machine, over the 20-minute aim. The function
checks took 1,326 s of it (bench 934 s, mutants to 1,157 s, coverage to
1,326 s on 12 jobs), the flow through global placement, the floorplan
check, equivalence and the early sign-off the rest.
