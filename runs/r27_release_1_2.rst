r27: Release 1.2
================

r27 is the release run of Release 1.2, commit 31be78d. It was made from a
fresh clone of that commit, with ``build/`` a link to a new, empty cache
folder, by release 1.1's procedure:

1. ``make signoff``, which builds both databases from synthesis, writes and
   checks their hand-off views, runs the whole sign-off of the frozen and of
   the ECO database, and then the project's own checks. It took 231
   minutes, beside the two release runs, and ended with exit 2: both
   sign-off runs passed, and the own checks failed on the scan shift of
   both databases and on both targets tables (below).
2. ``signoff run signoff/mstrx.toml --release``
3. ``signoff run signoff/mstrx_eco.toml --release``

Each release run had its own output folder. The runs overlapped, so that
the release could land within the working day. The frozen database's
release run was started
about 50 minutes into step 1's whole sign-off of that database, when cores
were idle, and the ECO database's release run 15 minutes later. Step 1 had
built both databases and written and checked their GDS and hand-off views
by then, and every run read the same files. The release runs therefore
came before the end of step 1, not after it as release 1.1's procedure
has them.

Commit 31be78d holds the RTL frozen at 7bc22c7, the flow with the spare
stage and one extraction (runs r24 and r25), and the tie nets kept from
global placement's buffering (run r26). Both databases are the ones of
r26: the routed DEFs have the same SHA-256 (frozen ``0c0e228ed98cc7d3``,
ECO ``8139ceee5f68bc16``). ``runs/signoff.csv`` was recorded on r26's build
before the release commit, with ``--record`` runs of the placement,
routing, constraint, slack and power checks of both databases, because the
sign-off command records nothing in a release run. The figures that those
checks do not make (the bench's and the synthesized cells) are release
1.1's, which the same RTL gives again.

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
       (7,512 s, six cores)
   * - ``mstrx_eco``, ECO database on the updated kit
     - SIGNOFF PASS, 31 passed, 3 not applicable
     - SIGNOFF PASS with the release bars, 31 passed, 3 not applicable
       (7,075 s, six cores)

The checks that are not applicable are ``rebuilt`` (no committed view),
``levels`` (one flat level), ``faults`` (none listed), and ``frozen`` for the
frozen database, whose configuration freezes nothing. From the logs::

   SIGNOFF PASS mstrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mstrx_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release reports mark the run as a release with no check left out, and
their record checks passed with all 17 figures. Both note that the kit's
extra rules were not run, as the command does in a release above 10,000
cells, so ``make drc-extra`` ran them (below).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - frozen database
     - ECO database
   * - four-state run, no control output unknown after reset
     - BENCH PASS
     - (same RTL)
   * - scan shift through every chain
     - failed at commit 31be78d: 12,039 scan flops in the netlist against
       11,937 in the chains; with the check corrected (commit 49c2253):
       11,937 in chains, 102 spares left out, 8 chains (one of 1,493,
       seven of 1,492), 2,986 shifts, 11,959 bits, 0 errors
     - the same
   * - current density against the technology LEF's DC limits
     - worst 0.359 of the limit (VDD, a Metal1 rail)
     - worst 0.361 (VDD, a Metal1 rail)
   * - targets table
     - 3 of 26 missed: IR drop on VDD and VSS and current density, each
       against release 1.1
     - 3 of 26 missed, the same three
   * - no banned cell, SRAMs unchanged
     -
     - 0 banned instances, 8 macros, 0 changed
   * - netlist equivalent to the RTL
     -
     - equivalent, with ``scan_en`` at 0 and ``scan_out`` left out
   * - hand-off views written and checked
     - LEF, netlist, SPEF and Liberty at three corners: PASS
     - the same, on the updated kit's technology LEF

The scan shift check compared every scan flop of the routed netlist with
the stitch report's count, so the spare scan flops, which stay out of the
chains by design, failed it. The check now sets aside the flops named with
the spare prefix and fails on a netlist with one chain flop renamed as a
spare. It was corrected after the release commit and run on the release's
netlists by hand. The frozen database's checks and the ECO database's
banned-cell, macro and equivalence checks were also started by hand on the
release build while step 1 was still running, and step 1 then ran them
again: the four-state run, both current density checks, the banned-cell
and macro check passed, the equivalence of the ECO's netlist was up to date
from the run by hand, and the two scan shift runs and the two targets
tables failed as above.

DRC with the kit's extra rules (``make drc-extra``, 862 KLayout rules)
found 0 markers on both databases, in runs of their own on r26's build
(4,042 s and 3,986 s, beside other runs), each on a GDS merged from a DEF
with the release's SHA-256.

Stages against sign-off
-----------------------

``make spread`` timed each stage's database as the stage judged it and set
every end against sign-off's tables of the frozen database (the slack
check of r26's recording run, the same DEF; ends under 0.4 ns of setup or
0.3 ns of hold on either side; stage minus sign-off, ns; the port lines of
the middle stages left out)::

   stage    check  ends      compared  median      p5     p95   worst
   place    setup  register       155  +0.401  +0.298  +0.499  +1.027
   place    hold   register      5389  +0.001  -0.365  +0.127  -0.527
   place    hold   port           269  -0.145  -0.174  -0.106  -0.186
   cts      setup  register       155  +0.337  +0.158  +0.472  +0.573
   cts      hold   register     16142  +0.005  -0.012  +0.046  +0.219
   groute   setup  register       155  +0.311  +0.232  +0.377  +0.414
   groute   hold   register     16277  +0.004  -0.018  +0.028  -0.194
   recover  setup  register       156  +0.348  +0.141  +0.433  +0.471
   recover  hold   register     16130  +0.000  -0.001  +0.000  -0.190
   final    setup  register       156  -0.001  -0.001  +0.000  +0.002
   final    hold   register     16079  +0.000  -0.001  +0.000  -0.025
   final    hold   port           284  -0.054  -0.065  -0.035  -0.065

The final stage, on the extraction that sign-off runs, agrees with sign-off
within 2 ps of setup at every compared end and within 25 ps of hold. Port
hold is read 35 to 65 ps low after routing. The earlier stages read setup
0.3 to 0.4 ns high, because they time before the extracted wiring and
before recovery spends its margin; placement leaves 11,540 hold ends
unmatched because it has no clock tree yet. In release 1.1's build the same
measure gave a final setup median of -0.050 ns with the layout tool's
extraction (run r25).

Release 1.1 and release 1.2
---------------------------

Release 1.1 is run r23, on the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 frozen
     - 1.2 frozen
     - 1.1 ECO
     - 1.2 ECO
   * - utilization at the floorplan
     - 52.57%
     - 52.57%
     -
     -
   * - synthesized / placed cells
     - 57,380 / 70,799
     - 57,380 / 74,244
     - 57,380 / 70,987
     - 57,380 / 74,375
   * - spare clusters, cells, area
     - none
     - 102, 2,652, 36,273 um2 (2.70%)
     - none
     - unchanged
   * - worst register to its nearest spare (Manhattan)
     -
     - 139.2 um
     -
     - 139.2 um
   * - routed cell area (um2)
     - 1,300,299
     - 1,341,988 (+3.2%)
     - 1,302,556
     - 1,343,699 (+3.2%)
   * - routed cell area without the spares (um2)
     - 1,300,299
     - 1,305,715 (+0.4%)
     - 1,302,556
     - 1,307,426 (+0.4%)
   * - routed utilization
     - 61.0%
     - 62.2%
     - 61.1%
     - 62.3%
   * - power, sustained workload (mW)
     - 47.49
     - 48.34 (+1.8%)
     - 48.56
     - 49.43 (+1.8%)
   * - setup slack, slow corner (ns)
     - +0.222
     - +0.211
     - +0.174
     - +0.175
   * - hold slack, fast corner (ns)
     - +0.077
     - +0.086
     - +0.103
     - +0.106
   * - static IR drop, VDD / VSS
     - 0.113% / 0.116%
     - 0.133% / 0.157%
     - 0.116% / 0.120%
     - 0.134% / 0.165%
   * - current density, worst of the DC limit
     - 0.279
     - 0.359
     - 0.284
     - 0.361
   * - wire capacitance, slow corner (pF)
     - 778.8
     - 783.2
     - 896.2
     - 901.6
   * - mutants caught, general / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - the same
     - the same
   * - coverage, lines / branches
     - 99.2% / 98.4%
     - 99.2% / 98.4%
     - the same
     - the same
   * - throughput, worst latency
     - 7,869, 7 cycles
     - 7,869, 7 cycles
     - the same
     - the same

Area added by each layout step of the frozen database (``make account`` on
each release's database, um2). Release 1.2's spares are a step of their own,
and its clock tree line holds the SRAM taps, which release 1.1's counted in
the same line:

.. code-block:: text

   step                                release 1.1    release 1.2
   synthesis                             1,014,028      1,014,028
   scan flop swap                         +173,268       +173,268
   timing-driven global placement          +69,860        +67,095
   placement, repair_design                 +4,180         +9,591
   placement, setup repair                  +1,065         -5,919
   scan stitch and test-port buffers        +9,174         +8,847
   spare cells                                   -        +36,273
   clock tree, taps and balance            +37,012        +36,891
   clock tree stage repairs                 +1,003         +1,459
   global route repairs and antennas        -2,008         +6,295
   detailed route                               +5             +5
   recovery after routing                   -7,288         -5,844
   routed                                1,300,299      1,341,988

The ECO of release 1.2 adds 171 um2 in its slew repair, 597 in setup repair, 871 in hold repair (120 buffers) and 73 in the 10 buffers of its hold target, and it moves, resizes and removes no spare.

Power by kind of cell (mW):

.. code-block:: text

   kind                release 1.1   release 1.2
   clock tree               10.741        11.476
   registers                25.026        25.007
   combinational             7.987         8.115
   memories                  3.739         3.742
   total                    47.493        48.340

The spares take no power: their inputs are tied and their clock pins are
not on a tree. The rise of 0.85 mW is the clock tree's (+0.735 mW) with a
little of combinational logic, on a tree of about the same area (2,425
buffers).
Which part of the tree draws the rest was not found: the trees'
wire lengths and loads were not compared between the releases.

Static IR drop and current density
----------------------------------

Both rose against release 1.1 and miss the targets that they be no worse,
though both stay far inside their limits. To find where, release 1.1's
frozen database was built again from its commit (the same routed DEF,
``b08b70d642926c1c``) and sign-off's power and IR checks were run on it
(47.493 mW, 0.11% and 0.12%, as in r23).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - worst VSS node
     - 1.39 mV, link-domain logic at (349, 1629)
     - 1.88 mV, ``clkbuf_0_out_clk`` at (1620, 1221)
   * - ``clkbuf_0_out_clk`` (``sg13g2_buf_8``), place and power
     - (1618.6, 1202.0), 31.4 uW
     - (1616.6, 1220.9), 32.1 uW
   * - its VSS node / the rail at the last strap's via stack (x 1573.5)
     - 1.05 / 0.62 mV
     - 1.88 / 1.56 mV
   * - worst VDD node
     - 1.36 mV at (1553, 1444)
     - 1.60 mV at ``clkbuf_0__001059_`` and ``clkbuf_3_0_0_out_clk``,
       two 8x clock buffers side by side at (1335 to 1350, 616)
   * - worst current density
     - 0.279 (a Metal1 rail)
     - 0.359, the Metal1 VDD rail at (1366.4, 612.4) beside those two
       buffers

The root buffer of ``out_clk`` sits in both releases at the east edge,
about 45 um past the last VSS strap, with nearly the same power, and the
drop along its rail from the strap's via stack is 0.3 to 0.4 mV in both.
The difference is at the via stack: the rail there reads 1.56 mV in
release 1.2 against 0.62 mV, for a largest stack current on that strap of
37 uA against 29 uA. Why the stack reads that much more was not found.
The VDD side follows the placement of the clock tree's 8x buffers, two of
which ended up next to each other on one rail segment. No attempt to meet
the two targets has been made; both rows stand in ``signoff/pending``.

Hand-off views
--------------

The hub top integrates the ECO database's views, which ``make all`` writes
into ``build/mstrx/eco/handoff/``. Their SHA-256 prefixes in this run:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 prefix
   * - ``mstrx.gds`` (103,565,356 bytes)
     - ``ce28ad867c93fbdd``
   * - ``mstrx.lef``
     - ``d366de4ec08d5460``
   * - ``mstrx.v``
     - ``ce17c61517edc35e``
   * - ``mstrx_slow.lib``, ``mstrx_typ.lib``, ``mstrx_fast.lib``
     - ``da7381805cdea64d``, ``798dce7f571eb5bf``, ``744724d538afa122``
   * - ``mstrx_slow.spef``, ``mstrx_typ.spef``, ``mstrx_fast.spef``
     - ``94df6f8087c8ec9b``, ``fdaa534e6cc594e7``, ``05c34a8b23528338``
   * - ``mstrx_spares.txt`` (2,652 spares)
     - ``124f536ebf6286e1``

The frozen database's GDS, netlist and abstract begin
``63b0a0a69dc7ef6f``, ``d2675f27d69a56b8`` and ``3f638072a32e8461``, and
its spare list is the same file as the ECO database's.

CI
--

A dry run of ``.ci/run`` in a fresh clone of commit 31be78d with an empty
``HOME`` and an empty build folder passed in 2,253 s (37.6 minutes): the
function checks, the extractor's unit test, the flow through global
placement, scan stitching and the spare stage with the floorplan check, the
equivalence of the spare stage's netlist and the early sign-off. It ran
beside this release's ``make signoff`` and two extra-rule DRC runs on 15
cores, so its time is not a measure of CI's (the function checks alone took
1,794 s, against about 18 minutes for release 1.1's dry run on an idle
machine); no dry run on an idle machine was made.

Not checked, and open
---------------------

- Static IR drop and current density are worse than in release 1.1 on
  both databases (above), and stand in ``signoff/pending``. No attempt to
  meet them has been made.
- The clock tree's power rose by 0.735 mW on the frozen database, and
  which part of the tree draws it was not found.
- The scan shift check of commit 31be78d fails on both databases, because
  it counted the spare scan flops as missing from the chains (own checks,
  above). The corrected check passes on the release's netlists.
- The CI dry run shared the machine with this release's runs, so its 37.6
  minutes are not a measure of CI's time.
- The sign-off DRC runs without the density rules, and the block has no
  metal fill. The static drop was computed with every TopMetal1 strap pin
  as an ideal source.
- Sign-off's mutant draw leaves 13 and 92, which change no output, 93,
  which the extractor's unit test catches but the bench does not reach,
  and 106, a missing reset of ``append_high`` that changes no output.
- Global routing of the frozen database ends with single tracks over the
  adjusted capacity on 3 gcell edges.
