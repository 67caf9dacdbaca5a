r23: Release 1.1
================

r23 is the release run of Release 1.1, commit ba8207e. It was made from a
fresh clone of that commit, with ``build/`` a link to a new, empty cache
folder, by release 1.0's procedure:

1. ``make signoff``, which builds both databases from synthesis, writes and
   checks their hand-off views, runs the whole sign-off of the frozen and of
   the ECO database, and then the project's own checks. It took 120 minutes
   and ended with exit 0.
2. ``signoff run signoff/mstrx.toml --release``
3. ``signoff run signoff/mstrx_eco.toml --release``

Each release run had its own output folder. The frozen database's release
run was started once step 1 had finished that database's sign-off, beside
the ECO's sign-off, and the ECO's once step 1 had ended. The sign-off
command does not record figures in a release run, so ``runs/signoff.csv``
was recorded again for the ECO database by a whole run with ``--record`` on
the build in the working copy at the same commit, whose routed DEFs have the
same SHA-256 as the release's. The frozen database's recorded figures are
those of r21, and its record check passed with all 17 figures.

Commit ba8207e holds the RTL frozen at 7bc22c7, the flow of r21 and the
ECO of run r22. The frozen database is the one of r21: its routed DEF has
the same SHA-256 (``b08b70d642926c1c``). The ECO database's DEF is
``73837c0d0e485fc6``, the same as in r22's trial D.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - whole run (``make signoff``)
     - release run
   * - ``mstrx``, frozen database
     - SIGNOFF PASS, 30 passed, 4 not applicable
     - SIGNOFF PASS with the release bars, 30 passed, 4 not applicable
   * - ``mstrx_eco``, ECO database on the updated kit
     - SIGNOFF PASS, 31 passed, 3 not applicable
     - SIGNOFF PASS with the release bars, 31 passed, 3 not applicable

The checks that are not applicable are ``rebuilt`` (no committed view),
``levels`` (one flat level), ``faults`` (none listed), and ``frozen`` for the
frozen database, whose configuration freezes nothing. ``signoff/pending``
holds no row. From the logs of step 1::

   SIGNOFF PASS mstrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mstrx_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs gave the same lines and the same figures as the whole
runs, and each report marks the run as a release with no check left out.
They took 6,614 s (four cores, beside the other runs) and 3,853 s (six
cores). Both note that the kit's extra rules were not run, as the command
does in a release above 10,000 cells, so ``make drc-extra`` ran them (below).
The recording run of the ECO database also gave SIGNOFF PASS with the same
figures (setup +0.174495 ns, hold +0.102857 ns, 48.563 mW, 1,302,556 um2).

Own checks
----------

Every own check passed in step 1.

.. list-table::
   :header-rows: 1

   * - check
     - frozen database
     - ECO database
   * - four-state run, no control output unknown after reset
     - BENCH PASS
     - (same RTL)
   * - scan shift through every chain
     - 8 chains (one of 1,493, seven of 1,492), 2,986 shifts, 11,959 bits,
       0 errors
     - the same
   * - current density against the technology LEF's DC limits
     - worst 0.279 of the limit (a Metal1 rail)
     - worst 0.284 (VDD, a Metal1 rail)
   * - targets table
     - 0 of 24 missed or unreadable
     - 0 of 24 missed or unreadable
   * - no banned cell, SRAMs unchanged
     -
     - 0 banned instances, 8 macros, 0 changed
   * - netlist equivalent to the RTL
     -
     - equivalent, with ``scan_en`` at 0 and ``scan_out`` left out
   * - hand-off views written and checked
     - LEF, netlist, SPEF and Liberty at three corners: PASS
     - the same, on the updated kit's technology LEF

DRC with the kit's extra rules (``make drc-extra``, 862 KLayout rules)
found 0 markers on both databases: on the frozen database in r21 (1,860 s)
and on the ECO database in r22's build (1,829 s), each on a GDS merged from
a DEF with the same SHA-256 as the release's. The GDS files differ from the
release's only in the dates of their structure records.

Release 1.0 and release 1.1
---------------------------

Release 1.0 is run r19, on the RTL frozen at 7b4c081.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 frozen
     - 1.1 frozen
     - 1.0 ECO
     - 1.1 ECO
   * - utilization at the floorplan
     - 56.39%
     - 52.57%
     -
     -
   * - synthesized / placed cells
     - 70,242 / 86,609
     - 57,380 / 70,799
     - 70,242 / 86,695
     - 57,380 / 70,987
   * - routed cell area (um2)
     - 1,458,776
     - 1,300,299 (-10.9%)
     - 1,459,502
     - 1,302,556 (-10.8%)
   * - routed utilization
     - 65.7%
     - 61.0%
     - 65.7%
     - 61.1%
   * - power, sustained workload (mW)
     - 62.49
     - 47.49 (-24.0%)
     - 64.02
     - 48.56 (-24.1%)
   * - setup slack, slow corner (ns)
     - +0.058
     - +0.222
     - +0.101
     - +0.174
   * - hold slack, fast corner (ns)
     - +0.066
     - +0.077
     - +0.098
     - +0.103
   * - static IR drop, VDD / VSS
     - 0.125% / 0.158%
     - 0.113% / 0.116%
     - 0.138% / 0.162%
     - 0.116% / 0.120%
   * - port register arrivals, spread
     - 0.135 ns
     - 0.154 ns
     - 0.152 ns
     - 0.154 ns
   * - clock slew at registers, typical corner
     - 67.1 ps
     - 101.4 ps
     - 70.2 ps
     - 106.0 ps
   * - mutants caught, general / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - the same
     - the same
   * - coverage, lines / branches
     - 99.2% / 98.2%
     - 99.2% / 98.4%
     - the same
     - the same
   * - throughput, worst latency
     - 7,869, 7 cycles
     - 7,869, 7 cycles
     - the same
     - the same

The clock slew is higher because the trees are built for a 0.2 ns slew
since run r20, where that aim cut the trees' estimated power from 14.3 to
12.0 mW on one placed database.

Area added by each layout step of the frozen database (``make account`` on
each release's database, um2):

.. code-block:: text

   step                                release 1.0    release 1.1
   synthesis                             1,143,460      1,014,028
   scan flop swap                         +173,515       +173,268
   timing-driven global placement          +59,561        +69,860
   placement, repair_design                +19,354         +4,180
   placement, setup repair                    +513         +1,065
   scan stitch and test-port buffers        +9,761         +9,174
   clock tree, taps and balance            +43,614        +37,012
   clock tree stage repairs                 -1,029         +1,003
   global route repairs and antennas       +10,014         -2,008
   detailed route                              +11             +5
   recovery after routing                        -         -7,288
   routed                                1,458,776      1,300,299

The ECO of release 1.1 then adds 136 um2 in its slew repair, 757 in setup
repair, 1,168 in hold repair (161 buffers) and 196 in the 27 buffers of its
hold target.

Power by kind of cell (mW):

.. code-block:: text

   kind                release 1.0   release 1.1
   clock tree               13.977        10.741
   registers                30.514        25.026
   combinational            14.255         7.987
   memories                  3.747         3.739
   total                    62.493        47.493

Hand-off views
--------------

The hub top integrates the ECO database's views, which ``make all`` writes
into ``build/mstrx/eco/handoff/``. Their SHA-256 prefixes in this run:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 prefix
   * - ``mstrx.gds`` (99,734,332 bytes)
     - ``b6c9f9210b0874f0``
   * - ``mstrx.lef``
     - ``b2ffadb1a696cb2f``
   * - ``mstrx.v``
     - ``693656049a4280fa``
   * - ``mstrx_slow.lib``, ``mstrx_typ.lib``, ``mstrx_fast.lib``
     - ``604c5a69bfdb99df``, ``cf9afe8c03bb9f3b``, ``b285bf00da42acd4``
   * - ``mstrx_slow.spef``, ``mstrx_typ.spef``, ``mstrx_fast.spef``
     - ``10015460624a166e``, ``380eea6ade27c4bb``, ``604d5dc99c484a86``

The frozen database's GDS, netlist and abstract begin
``b0b3603e507bdc5e``, ``dae501963df599a4`` and ``12eea42bfaec7d0a``. The two
abstracts have the same pins and differ only in the antenna figures of pins
whose nets the ECO routed again.

CI
--

A dry run of ``.ci/run`` in a fresh clone of commit 2576471 with an empty
``HOME`` and an empty build folder passed in 20.9 minutes (1,254 s): the
function checks, the extractor's unit test, the flow through global
placement with the floorplan check, the equivalence of the placed netlist
and the early sign-off.

Not checked, and open
---------------------

- The sign-off DRC runs without the density rules, and the block has no
  metal fill.
- The static drop was computed with every TopMetal1 strap pin as an ideal
  source, so the hub top's own drop comes on top of it.
- Sign-off's mutant draw leaves 13 and 92, which change no output, 93,
  which the extractor's unit test catches but the bench does not reach,
  and 106, a missing reset of ``append_high`` that changes no output
  (``doc/verification.rst``).
- Global routing of the frozen database ends with single tracks over the
  adjusted capacity on 4 gcell edges, as in r21.
- The ECO's guard on the configuration crossing is measured on this frozen
  database (run r22). A new frozen database needs the comparison again.
