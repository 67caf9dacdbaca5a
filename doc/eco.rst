Laoag-MSTRX kit update ECO
==========================

After first sign-off the kit release bans some cells and raises the wire
capacitance of the signal layers. We absorb it by an ECO on the frozen
routed database of ``mstrx``. The RTL, constraints and flow stages stay as
they are, so ``make`` still rebuilds that database, and one more stage turns
it into a database that signs off on the updated kit. Outline, pins and
macros do not change.

The release
-----------

The release has two parts.

- Banned cells: the three delay cells, the tri-state buffers, and the 16x
  buffer and inverter.
- Wire capacitance of Metal1 to Metal5 is 15% higher, in the layer RC that
  placement and repair estimate with and in the extraction rules that
  sign-off extracts with. TopMetal1, TopMetal2, vias and every resistance
  are unchanged.

The kit itself is not changed. ``scripts/kit_update.py`` (``make kit``)
reads the installed kit and the flow platform at build time and writes
updated copies to ``build/kit``, which is never committed. It finds the
banned cells in the Liberty by function rather than by a list.

.. list-table::
   :header-rows: 1

   * - family
     - rule in the Liberty
     - cells found
   * - delay cells
     - ``sg13g2_dlygate*``, exactly three
     - ``sg13g2_dlygate4sd1_1``, ``_sd2_1``, ``_sd3_1``
   * - tri-state buffers
     - one output, with ``three_state``, function a plain input
     - ``sg13g2_ebufn_2``, ``_4``, ``_8``
   * - 16x buffers and inverters
     - buffer or inverter function, drive 16
     - ``sg13g2_buf_16``, ``sg13g2_inv_16``

The tri-state inverters (``sg13g2_einvn_*``) are not banned by the release.
The flow keeps them out of every stage anyway, together with the banned
cells. Synthesis maps to none of them, and every layout stage marks them
``dont_use`` when it starts, placement included. Up to run r14 the
placement stage repaired without that list, and its setup repair left delay
cells and 16x inverters in the frozen database (four delay cells in r14),
which the ECO then had to replace. From run r15 on the frozen database
holds no banned instance, so the ECO's replacement step finds nothing to do
and only the repair for the raised capacitance remains.

The generator writes these views.

.. list-table::
   :header-rows: 1

   * - view
     - source
     - change
   * - Liberty, slow, typical and fast
     - flow platform
     - ``dont_use : true`` on each banned cell
   * - technology LEF
     - flow platform
     - ``CPERSQDIST`` and ``EDGECAPACITANCE`` of Metal1 to Metal5 times 1.15
   * - layer RC script
     - flow platform
     - capacitance of Metal1 to Metal5 and of both ``set_wire_rc`` lines
       times 1.15
   * - extraction rules
     - kit (OpenRCX rules of its LibreLane set)
     - coupling and ground capacitance of every Metal1 to Metal5 table
       times 1.15, resistance tables unchanged
   * - banned list
     - the Liberty
     - one cell a line, for the ECO and its check

The generator stops with an error if a layer, value, table or cell family
that it expects to change is missing, or if the three Liberty corners
disagree on the banned set.

Three choices need a word.

- The Liberty copies start from the flow platform's Liberty, which sign-off
  times with and every step of the flow reads (see *Laoag-MSTRX floorplan*,
  Timing views). The kit's own ``libs.ref`` copy is a later revision (0.1.4
  against 0.1.3) that no step reads. Up to run r14 the layout stages read
  it, and on the frozen database of r14 it made the worst link path 0.32 ns
  slower than the platform's (+0.07 ns against +0.39 ns at the slow corner,
  kit RC), so timing was closed on one model and signed off on another.
- The updated rules keep the kit's file name ``IHP_rcx_patterns.rules``.
  Sign-off takes that file as nominal and scales its capacitance by 1.12
  for maximum RC and 0.88 for minimum RC, and it recognizes the file by
  name. The updated rules are nominal too, so they get the same spread.
- The platform's layer RC gives Metal1 a placeholder capacitance of 1e-10.
  It is scaled like the rest, so estimates still see almost no Metal1
  capacitance. Extraction does, and every timing figure below is extracted.

Extracted on the frozen database, the updated rules give 873.4 pF of wire
capacitance against 759.5 pF with the kit's, a ratio of 1.150.

The ECO stage
-------------

``flow/eco.tcl`` (``make eco``) reads the frozen database
(``build/mstrx/final/mstrx.odb``), the updated Liberty at the slow and fast
corners, the updated layer RC, and both modes' constraints. Every object is
found by query, so the stage runs unchanged on a new frozen database.

1. Set each cut layer's resistance from the technology LEF, as sign-off
   extracts with it, then extract with the updated rules and read the
   result at the slow and fast corners, in both modes, with the capacitance
   unit scaled by 1.12 and 0.88 as sign-off does. Repair therefore sees the
   wires that sign-off will see. The final stage and the hand-off scale their extraction the
   same way, through the same procedure.
2. Record every instance's master, place and status, and remove the fill.
3. Open an incremental global route.
4. Replace each banned instance in place by the allowed cell of the same
   function and pins whose output drive resistance is nearest. A banned
   cell with no allowed equivalent (a tri-state buffer) stops the stage,
   because it needs a logic change.
5. Repair slew, capacitance and fanout, then setup with a margin of 0.18 ns
   and hold with a margin of 0.03 ns, at both corners and in both modes.
   Setup repair removes no buffer and clones or restructures no gate, so
   the logic keeps its form.
6. Give each register pin whose hold slack is still under 0.105 ns one
   buffer of its own, placed at the pin, where its setup slack is at least
   0.3 ns.
7. Lock every cell that kept its master, legalize, and restore the status,
   so that only new and resized cells move.
8. Close the incremental global route and route in detail. Only the nets
   whose pins changed lose their wires.
9. Fill, connect supplies, hold every spare cell to the frozen database's
   list (the stage stops on any change), and write the ODB, DEF and netlist
   to ``build/mstrx/eco``. The extraction step then writes the SPEF from the
   DEF, and the timing step reports on it. ``make eco-gds`` merges the GDS
   from the DEF.

The stage reports timing before and after, the instances replaced, added,
resized and moved, and the router and antenna counts. It fails on a routing
violation or a banned instance left.

The stage times on the parasitics that sign-off reads. The frozen
database is extracted from its DEF with the updated rules by the open
extractor that sign-off runs (``flow/extract.tcl``), with the technology
LEF's via resistance, and read at each corner with sign-off's spread. In
run r22 the stage still used the layout tool's own extraction with the layer
RC script's via resistance, a tenth of the LEF's, and read hold up to
0.053 ns higher than sign-off at single ends. With the LEF's via resistance
hold agreed within 3 ps, but the configuration crossing was read up to
0.105 ns faster, and a guard of 0.11 ns on that bound stood in. Run r25
found the cause: the layout tool's extractor gives long Metal4 nets 2 to 5%
less capacitance than sign-off's, and three single-drive gates at about
1 ns slew on the crossing turned that into 0.1 ns. With sign-off's
extraction the crossing agrees within 3.4 ps at every end, and the guard is
gone. Since the stage no longer reads register paths 0.06 ns low, the setup
margin of 0.18 ns is close to the slack that sign-off reads. A hold margin as
large as the target buffered about 1,800 pins to repair about 100 ends
(run r22), so the stage meets the hold target end by end. Output ports are
left out of the per-pin step.

Running
-------

``make eco`` builds the frozen database first if it is missing or out of
date, then the kit update and the ECO. On a routed database that is already
in place, ``make -o build/mstrx/final/mstrx.def eco eco-gds eco-check``
keeps make from rebuilding it. ``make signoff-eco`` runs the ECO's sign-off
alone, into ``build/signoff/mstrx_eco``. ``make handoff-eco`` writes the ECO
database's hand-off views (GDS, abstract LEF, netlist, SPEF and a timing
model for each corner, with the constraints) to ``build/mstrx/eco/handoff``,
extracted with the updated rules and characterized on the updated Liberty,
and checks them as the frozen database's are checked.

No functional change
--------------------

The release changes no function, so the ECO needs no RTL or test change
and ``eco/`` holds no patch. The synthesized netlist of the frozen database
remains the reference for equivalence.

Sign-off
--------

``signoff/mstrx_eco.toml`` includes the same locked limits as the frozen
database's configuration, and both include ``signoff/mstrx_common.toml``,
which holds the modes, the macro, the inserted scan ports, the crossings,
the allowances and the deck setting. The ECO's configuration differs in
these points.

- Each of the three corners takes the updated Liberty and the updated
  extraction rules.
- The platform LEF list puts the updated technology LEF first, with the
  platform's cell LEF.
- Its files are the ECO's DEF and GDS, with the frozen synthesized netlist.
- Its ``[frozen]`` table compares with the frozen DEF and keeps ports,
  logic, clock tree, pin shapes, pin order and outline. Placement is not
  kept, since a resized cell may have to move to find room.

Sign-off does not look for banned cells or compare macro places, so
``scripts/check_eco.py`` (``make eco-check``) does. It fails if the ECO's
DEF holds any instance of a banned cell, or if any block macro differs in
name, master, place or orientation from the frozen DEF. It was seen to
fail on the frozen database of an earlier run, which held 8 banned
instances (seven ``sg13g2_dlygate4sd2_1`` and one ``sg13g2_inv_16``, all
added by setup repair at placement, which does not apply the flow's list of
cells kept out), and on a copy of the ECO's DEF with one SRAM moved by
0.48 um.

``make signoff`` runs the ECO's sign-off after the frozen database's, and
then the project's own checks, among them the banned-cell and macro check,
the equivalence of the ECO's netlist with the RTL, the current density
check on the ECO's sign-off run, and the scan shift simulation on the ECO's
netlist.

Results
-------

These figures are from run r27, the release run of release 1.2: the frozen
database built from the RTL frozen for it and the whole sign-off runs of
both databases. The first column is the frozen database's own sign-off on
the kit as shipped. The stage's figures are on the extraction that sign-off
runs, with sign-off's spread, and its setup figures are raw slack, before
the stage's margin of 0.18 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, shipped kit, sign-off
     - frozen, updated kit, stage
     - ECO, stage
     - ECO, updated kit, sign-off
   * - banned instances
     - 0
     - 0
     - 0
     - 0
   * - setup WNS, slow, link_clk / out_clk (ns)
     - +0.211 (worst)
     - -0.082 / +0.249
     - +0.174 / +0.249
     - +0.175 (worst)
   * - setup TNS, slow (ns)
     - 0
     - -0.354
     - 0
     - 0
   * - hold WNS, fast, link_clk / out_clk (ns)
     - +0.086 (worst)
     - +0.091 / +0.100
     - +0.106 / +0.107
     - +0.106 (worst)
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - spare cells, moved, resized or removed
     - 2,652
     -
     - 0
     -

With the 15% of extra wire capacitance the worst link path is 0.082 ns past
the limit on the updated kit. The ECO found no banned instance to replace,
added 131 cells (one by slew repair, 120 by hold repair and 10 at register
pins under the hold target), resized 274 and moved 8, removed none, held
every spare, and routed with no violation. The standard-cell area grew by
1,711 um2 (0.13%).

The release run of the ECO database's sign-off passed::

   PASS  frozen       6 of 6 items passed, 941 s
   PASS  slack        42 of 42 items passed, 3224 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mstrx_eco: 31 passed; not applicable: rebuilt, levels, faults

Every ``[frozen]`` item is unchanged. Static drop is 0.134% on VDD and
0.165% on VSS, and power 49.4 mW against 48.3 mW before the update.

On the database of r18 this ECO added 86 cells, resized 48 and moved 10,
and signed off at +0.101 ns of setup and +0.098 ns of hold.

On the database of r14, the first one closed by this ECO, it replaced four
banned delay cells, added 7 cells, resized 28 and signed off at +0.148 ns.
The first whole run of this configuration failed on ``crossings``, because
the discard-state crossing added to the frozen configuration had not been
copied here. The two files have since taken their shared part from one
included file, and ``signoff validate`` reads both to the same merged
configuration as before.

On the ECO database of run r27 the project's own checks found the spares
unchanged (2,652, none moved, resized or removed), current density at
0.361 of the limit on a Metal1 rail of VDD, and the scan shift simulation
clean (8 chains, 2,986 shifts) once the check set the spare scan flops
aside. Its targets table misses 3 of 26: the static drop and current
density that were to be no worse than release 1.1's (``signoff/pending``).
No banned instance is left and the eight SRAMs are unchanged, and the
ECO's netlist is equivalent to the RTL (with ``scan_en`` at 0 and
``scan_out`` left out). The sign-off DRC ran without the kit's extra rules and density
rules, as for the frozen database. ``make drc-extra`` ran the extra rules on
this ECO database (862 rules, 0 markers, 3,986 s, on r26's build of the
same DEF).

