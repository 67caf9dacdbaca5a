r19: Release 1.0
================

r19 is the release run of Release 1.0, commit 6e1f068. It was made from a
fresh clone of that commit, with ``build/`` a link to a new, empty cache
folder, in three steps:

1. ``make signoff``, which builds both databases from synthesis, writes and
   checks their hand-off views, runs the whole sign-off of the frozen and of
   the ECO database, and then the project's own checks. It took 117 minutes
   and ended with exit 0.
2. ``signoff run signoff/mstrx.toml --release``
3. ``signoff run signoff/mstrx_eco.toml --release``

The two release runs ran side by side, each with its own output folder.
Commit 6e1f068 differs from commit 1b8dd83, from which run r18 was built,
only in documents and the targets table, and the flow repeats exactly at its
fixed thread counts. The routed DEF of the frozen and of the ECO database
has the same SHA-256 as in r18 (``087bea66...`` and ``204c269d...``), and so
has the routed picture.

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
holds no row. From the logs::

   SIGNOFF PASS mstrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mstrx_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs gave the same lines and the same figures as the whole
runs, and each report marks the run as a release with no check left out.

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
     - 8 chains (1,495, 1,495, then six of 1,494), 2,990 shifts, 11,974
       bits, 0 errors
     - the same
   * - current density against the technology LEF's DC limits
     - worst 0.317 of the limit (VSS, a Metal1 rail)
     - worst 0.323 (VSS, a Metal1 rail)
   * - targets table
     - 0 of 10 missed or unreadable
     -
   * - no banned cell, SRAMs unchanged
     -
     - 0 banned instances, 8 macros, 0 changed
   * - netlist equivalent to the RTL
     -
     - equivalent, with ``scan_en`` at 0 and ``scan_out`` left out
   * - hand-off views written and checked
     - LEF, netlist, SPEF and Liberty at three corners: PASS
     - the same, on the updated kit's technology LEF

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen database
     - ECO database, updated kit
   * - setup slack, slow corner
     - +0.058 ns
     - +0.101 ns
   * - hold slack, worst corner and mode
     - +0.066 ns (fast, ``shift``)
     - +0.098 ns (fast)
   * - static IR drop, VDD / VSS
     - 0.125% / 0.158%
     - 0.138% / 0.162%
   * - power, sustained workload
     - 62.5 mW
     - 64.0 mW
   * - port register arrivals, spread
     - 0.135 ns
     - 0.152 ns
   * - clock slew at registers, typical corner
     - 67.1 ps
     - 70.2 ps
   * - synthesized cells / placed cells
     - 70,242 / 86,609
     - 70,242 / 86,695
   * - routed utilization
     - 65.7%
     - 65.7%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - mutants caught, general / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.2% / 98.2%
     - 99.2% / 98.2%
   * - throughput, worst latency
     - 7,869 bytes per 1000 link cycles, 7 cycles
     - the same

The worst setup path of the frozen database is the MSA capture, from the
framer's slot register to stream 0's held register::

   setup/func/slow_1p08V_125C 0.058063 ns (at least 0), u_framer.slot_data[54]$_DFF_PP0_/Q to u_stream0.u_extract.held_q[168]$_DFF_PP0_/D

Hand-off views
--------------

The hub top integrates the ECO database's views, which ``make all`` writes
into ``build/mstrx/eco/handoff/``. Their SHA-256 prefixes in this run:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 prefix
   * - ``mstrx.gds`` (115,361,812 bytes)
     - ``75a606489e978726``
   * - ``mstrx.lef``
     - ``51b62e4538165f88``
   * - ``mstrx.v``
     - ``864bda92db8d0dd4``
   * - ``mstrx_slow.lib``, ``mstrx_typ.lib``, ``mstrx_fast.lib``
     - ``ea43a8395cc09531``, ``adf2494ed24a0e6b``, ``35331c66102f3b2e``
   * - ``mstrx_slow.spef``, ``mstrx_typ.spef``, ``mstrx_fast.spef``
     - ``fc728cc705e5758c``, ``e1914e02ed81d831``, ``adb2941ab912e678``

The frozen database's GDS and netlist begin ``2cd994e0801bf403`` and
``3875a02c3ad13907``. Both databases have the same abstract.

Not checked, and open
---------------------

- The sign-off DRC ran without the kit's extra rules, as the command allows
  above 10,000 cells, and without the density rules. The block has no metal
  fill.
- The static drop was computed with every TopMetal1 strap pin as an ideal
  source, so the hub top's own drop comes on top of it.
- Two mutants of the general draw (13 and 31) and three of the control draw
  (92, 103 and 107) survive in the release run. Three change no output, for
  the reasons in the verification note. The other two (31, stream 1's
  search position 2, and 103, stream 3's frame-start flag of queue entry 3)
  change outputs, and tests that catch them were added to the bench after
  the release commit (see below).
- Global routing ends with single tracks over the adjusted capacity on 9
  gcell edges, as in r18.

After the release
-----------------

The bench of commit 944ec51 holds every word to 7 edges from the slot pair
of its last byte, as the interface note's write-port rule gives, and adds
two phases that catch the two surviving packer mutants. Its function run
(``signoff run signoff/mstrx.toml --only lock,design,bench,mutants,coverage``
on the RTL of the release) passed::

   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Coverage was 99.2% of lines and 98.4% of branches. Mutants 13, 92 and 107
survive, and change no output. Commits d03be86 and 812fa00 then moved the
set-up of those phases into shared tasks, and every run's log stayed byte
for byte the same. The release run itself used the bench of commit 6e1f068.
