r21: the recovered RTL and flow, signed off
============================================

r21 builds both databases from the RTL frozen for release 1.1 (commit
7bc22c7) with the flow of run r20 and the regenerator anchors below, and
signs them off. The account of release 1.0 (run r20) put 43% of the routed
area in the extractors and packers, 49% of the power in registers and 22% in
the clock trees, so the RTL changes went there first.

RTL
---

- Extractor: the MSA is taken at L5 from the registered pair, each of 24
  shadow places written by one of eight lanes instead of decoding every
  byte's place against all 24, so no path runs from the slot pair into the
  held values. Runs are compacted over their gaps in steps of 1, 2 and 4
  bytes, the first run is placed at the residue by a one-hot select, the
  pair's two halves, ``append_data`` and ``start_data`` are clocked only when
  they carry the stream's bytes, and registers that were constant or equal
  to another went.
- Packer: each write port picks its queue entry and half once, bytes are
  merged once per entry, and the entries keep no address: a rewrite counts
  back from the next address.
- Clean-ups: the regenerator's live modulus keeps 27 bits (the low 7 were
  always 0), the lanes read one later-load flag from the alignment unit, the
  FIFO pointers' top bits come from their Gray registers, the packet status
  is 2 bits, and the FIFO read side's stream data is clocked only to take or
  clear a word.
- An MSA that an SS starts again is now counted in ``MSA_ERRORS``, as the
  interface note has always said. The extractor's new unit test found it.

Each change kept every bench run passing with the same figures (7,869 bytes
per 1000 link cycles, latency 7). A review of the changed extractor and
packer from the requirements and the specification found R37 to R40
(``doc/design_review.rst``), and the unit test (``make unit``) covers them.

Synthesized at high effort, the whole design has 57,388 cells and 11,937
registers against 70,250 and 11,954, and 1,013,664 um2 of standard cells
against 1,143,016.

First attempt
-------------

With the r20 flow, global route stopped at its gate: 45 tracks over on 40
gcell edges, 2 on one, in the west at y of about 1,250 and 630 um, all
vertical. The nets in those edges were mostly MSA held values of streams 0,
2 and 3 and the packers' write data. The regenerators had settled south of
the column beside the configuration unit, and each extractor sat about one
band south of its channel, pulled by its MSA values. Each regenerator's 36
accumulator registers now stand in the east strip at the height of their
channel through global placement. The regenerators then sit in their bands
(densities 0.55 to 0.58), and global route ended with 4 single tracks over
on 4 edges.

Results
-------

Both databases give SIGNOFF PASS in whole runs with ``--record``: the frozen
one with 29 checks passed, the ECO database on the updated kit with 30 (its
figures below). The project's own checks pass on both: the four-state run,
scan shift through all eight chains of 1,492 and 1,493 flops on both
netlists, current density (0.279 of the DC limit at worst, a Metal1 rail),
no banned instance, the SRAMs unchanged, the ECO netlist equal to the RTL,
and ``make targets`` with 24 of 24 met.


.. list-table:: Release 1.0 (r19) against r21, frozen database unless noted
   :header-rows: 1

   * - figure
     - r19
     - r21
     - target of the recovery
   * - utilization at the floorplan
     - 56.39%
     - 52.57%
     - at most 54.0%
   * - synthesized cells
     - 70,250
     - 57,388
     -
   * - routed standard-cell area (``cell_area_um2``)
     - 1,458,776 um2
     - 1,300,299 um2 (-10.9%)
     - at most 1,342,000 um2
   * - power at the sustained workload
     - 62.49 mW
     - 47.49 mW (-24.0%)
     - at most 59.4 mW
   * - setup / hold slack
     - +0.058 / +0.066 ns
     - +0.222 / +0.077 ns
     - no less than r19

The whole sign-off run of the frozen database in ``make signoff`` gave
SIGNOFF FAIL on the ``record`` check alone (29 passed), because the figures
moved from the recorded ones::

   fail cell_area_um2: 1.3003e+06, recorded as 1.4588e+06 (within 2.92e+04)
   fail power_mw: 47.493, recorded as 62.493 (within 1.25)
   fail setup_slack_ns: 0.22192, recorded as 0.058063 (within 0.148)
   fail synth_cells: 57380, recorded as 70242 (within 1.4e+03)

The ECO database's run was stopped before its end, since it would fail in
the same way, and both databases were then signed off again in whole runs
with ``--record``.

ECO database
------------

On the updated kit the frozen database missed setup by 0.243 ns by the ECO
stage's extraction. With the stage's setup margin of 0.1 ns the repair
stopped at +0.099 ns, and a first whole sign-off of that ECO database read
+0.092 ns setup and +0.085 ns hold. The margin was raised to 0.13 ns: the
stage then ended at +0.121 ns, adding 59 cells, resizing 266 and moving 6
(1,221 um2, 0.09%). The whole sign-off with ``--record`` gave SIGNOFF PASS
(30 passed, every ``[frozen]`` item unchanged), power 48.54 mW and static
drop 0.116% and 0.120%, but setup +0.094 ns and hold +0.085 ns, below
release 1.0's ECO figures of +0.101 and +0.098 ns.

- The worst setup path is a configuration crossing bounded by
  ``set_max_delay`` (``u_cfg.access_address`` to
  ``u_cfg_link.access_read_data``), which the stage reads with more slack
  than sign-off.
- The worst hold path runs from an extractor's MSA shadow register to its
  held register, each behind its own clock gate. In a trial, a hold margin of
  0.11 ns in the ECO stage gave +0.137 ns by the stage's timing but added
  1,885 cells (13,800 um2, 1.06%), against the 0.2% growth that the ECO may
  add, so it was not kept.

``make eco-targets`` therefore meets 22 of its 24 targets, and
``signoff/pending`` lists the two misses with their figures. Both are
attempts one of three.

DRC with the kit's extra rules
------------------------------

``make drc-extra`` ran the kit's whole deck, the extra rules included, on
both databases with ``--only drc``, each in its own output folder, four
cores each: 862 KLayout rules, 0 markers on the frozen database (1,860 s)
and 0 on the ECO database (1,992 s). The ECO database's run was made on the
ECO with the stage's earlier setup margin of 0.1 ns, before the last ECO
above, and was not repeated. On release 1.0's frozen database the same run
also found 0 markers (2,399 s, on a loaded machine).

Area by step
------------

.. code-block:: text

   step                                r19 area_um2   r21 area_um2
   synthesis                              1,143,460      1,014,028
   scan flop swap                          +173,515       +173,268
   timing-driven global placement           +59,561        +69,860
   placement, repair_design                 +19,354         +4,180
   placement, setup repair                     +513         +1,065
   scan stitch and test-port buffers         +9,761         +9,174
   clock tree, taps and balance             +43,614        +37,012
   clock tree stage repairs                  -1,029         +1,003
   global route repairs and antennas        +10,014         -2,008
   detailed route                               +11             +5
   recovery after routing                         -         -7,288
   routed                                 1,458,776      1,300,299

The routed area by unit is in the specification's Size section. The
extractors and packers fell from 629,698 to 512,630 um2, the FIFO control
from 241,079 to 226,539 um2 (1,768 of its 2,032 SRAM tie cells went), and the
hold buffers from 1,338 cells to 757.

Power by kind
-------------

.. code-block:: text

   kind                r19 mW   r21 mW
   clock tree          13.977   10.741
   registers           30.514   25.026
   combinational       14.255    7.987
   memories             3.747    3.739
   total               62.493   47.493

By unit the extractors and packers fell from 20.5 to 10.3 mW, and the
clock tree buffers from 12.9 to 9.6 mW.

CI
--

A dry run of ``.ci/run`` in a fresh clone with an empty ``HOME`` passed in
21.3 minutes: the function checks (design, bench, mutants and coverage) in
17 minutes on 12 cores, then the extractor's unit test, the flow through
global placement with the floorplan check, the equivalence of the placed
netlist and the early sign-off.

Not run
-------

No release run was made from these databases. The release of this RTL is
left for release 1.1, which repeats the release procedure from a clean
clone.
