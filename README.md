# Laoag-MSTRX

Laoag-MSTRX is the DisplayPort 1.4 multi-stream main-link receiver of a
monitor daisy-chain hub. It takes four HBR lanes from the PHY, decodes,
deskews and descrambles them, recovers the 64-slot MTP framing, steers every
slot to one of four streams and hands each stream to the hub as 64-bit words
paced at the stream's own rate. It is one flat block, `mstrx`, in IHP SG13G2,
with eight 256x32 two-port SRAMs, at a 135 MHz link clock and a 140 MHz
output clock.

![Routed layout of mstrx](doc/mstrx_layout.png)

The routed layout of the frozen database of run r29 (1635 x 2126 um), with
signal wires hidden: the SRAM column east of centre, four facing pairs with
stream 0 at the north, link-domain logic in the west, the output logic in
the east strip, and the 100 spare cell clusters in magenta. The picture is
drawn by `make picture_routed`.

## Read side and regenerator repair

After release 1.2 three faults of the stream read side and the rate
regenerator were found by simulation at the ports. A stream stopped for
good after a line cut for want of space, because the read side looked for
the next line's end only at the head of the mark queue. A trim larger than
the step stopped a stream's credits while words waited. A step larger than
the modulus overflowed the accumulator. The RTL is repaired at commit
c18d67a. The read side starts a line on any queued line end whose word is
readable, or while the link side discards, and the increment is bounded to
step - step / 8 and the modulus (`doc/interface.rst`, Stream FIFOs and Rate
regeneration, which also close eleven gaps and one error of the note). The
testbench's rate run has pacing phases that fail on the RTL before the
repair and pass after it.

The design was laid out again from synthesis, and the kit update ECO was
run on the new frozen database (run r29, `runs/r29_read_side_repair.rst`).
No ECO or metal-only change was made for the repair, so no script or patch
of one exists. The first layout stopped at the global route gate, because
the FIFO write halves of streams 0 and 1 settled north-east of the column
and drew their packers north of it. The write halves now stand at their
channel mouths through global placement (`doc/floorplan.rst`, Placement and
checks). Both databases give SIGNOFF PASS in whole runs of run r29 (29 and
30 checks passed), and after the testbench's last change the bench,
gate-level, mutant and coverage checks passed again on both. Four of the
project's own targets against release 1.1 are missed (Status below). DRC with
the kit's extra rules finds no marker on either database. No release run
or hand-off record has been made on them, so release 1.2 stays the last
release.

The floorplan check in CI fails again above the 54% utilization of RTL
freeze, and `make utilization-fault` shows it failing on the design built
with 32 deskew entries a lane (55.64%). The repaired netlist fills 53.26%
of the frozen core.

## Release 1.2

Release 1.2 is commit 31be78d. Its RTL is still the one frozen at commit
7bc22c7, and the locked testbench passes with the same figures. Against
release 1.1 it changes:

- spare cells in the base layers for a later metal-only fix: 102 clusters
  of 26 cells each, 2,652 cells and 36,273 um2 (2.7% of the routed
  standard-cell area), placed by a stage of their own after scan
  stitching, tied off, kept out of the clock trees and the scan chains, and
  held unchanged by every later stage and by the ECO (`doc/floorplan.rst`,
  Spare cells; `doc/integration.rst`, Spare cells);
- one extraction: every stage after placement reads the technology LEF's
  via resistance, and every routed database, the ECO's included, is
  extracted by the extractor that sign-off runs (run r25);
- the ECO's guard on the configuration crossing is gone, because its cause
  (the layout tool's extraction) is gone, and its setup margin is 0.18 ns;
- global placement's buffering of the tie nets is held off, so constants
  reach their pins from tie cells (run r26);
- `make spread`, which sets each stage's timing against sign-off's end by
  end, and `make spare-fault`, which shows the spare reach check failing on
  a database with one cluster taken out.

The release run (run r27, `runs/r27_release_1_2.rst`) followed release 1.1's
procedure from a clean clone with an empty build folder. Both levels gave
SIGNOFF PASS with the release bars (`signoff run signoff/mstrx.toml
--release` and `signoff run signoff/mstrx_eco.toml --release`), and DRC
with the kit's extra rules found no marker on either database. The scan
shift check of the release commit counted the 102 spare scan flops as
missing from the chains and failed; it was corrected after the release
commit (commit 49c2253) and passes on both of the release's netlists. The
hub top integrates release 1.2's ECO database (`make handoff-eco`, views
and the spare list `mstrx_spares.txt` in `build/mstrx/eco/handoff/`).

| target of release 1.2 | release 1.1 (r23) | release 1.2 (r27) | where |
|---|---|---|---|
| spare cells, 1.5% to 3% of the routed standard-cell area | none | 2,652 cells, 36,273 um2, 2.70% | `make targets` |
| every register within 150 um of a cluster with a spare register and four spare gates | none | worst 139.2 um | `make targets` |
| the ECO keeps every spare (type, name and place) | none | 2,652 spares, 0 changed | `make eco-targets` |
| utilization at the floorplan as in release 1.1 | 52.57% | 52.57% | floorplan check, `make targets` |
| setup slack, frozen / ECO, at least +0.202 / +0.154 ns | +0.222 / +0.174 ns | +0.211 / +0.175 ns | sign-off, slack |
| hold slack, frozen / ECO, at least +0.066 / +0.098 ns | +0.077 / +0.103 ns | +0.086 / +0.106 ns | sign-off, slack |
| power, frozen / ECO, within 2% of release 1.1 | 47.49 / 48.56 mW | 48.34 / 49.43 mW (+1.8% each) | sign-off, power |

Throughput, latency, chain balance, mutants and coverage are no worse than
in release 1.1. Static IR drop and current density are worse, though far
inside their limits. The frozen database drops 0.133% on VDD and 0.157% on
VSS against 0.113% and 0.116%, and its worst Metal1 rail carries 0.359 of
the DC limit against 0.279. The ECO database drops 0.134% and 0.165%
against 0.116% and 0.120%, at 0.361 of the limit against 0.284. Release
1.1 stays buildable from commit ba8207e and release 1.0 from commit
6e1f068.

### After release 1.2

Run r28 (`runs/r28_rail_spread.rst`) found the cause of release 1.2's drop
and current density: a rail reaches the supply only through its via stacks
of about 42 ohm, and the worst stacks lay under 8x clock buffers. The clock
tree stage spreads the trees' buffers, and after hold repair also the busy
repeaters, over the rails (`doc/floorplan.rst`, Clock trees). Run r29's
databases, built with it, meet release 1.1's drop and current density.

## Release 1.1

Release 1.1 is commit ba8207e. It holds the same kinds of files as release
1.0, with the RTL frozen again at commit 7bc22c7 for the area and power
recovery below. Against release 1.0 it changes:

- the RTL of the extractors, the packers and a few registers elsewhere,
  which the locked testbench passes with the same figures, and an MSA that
  an SS restarts is now counted in `MSA_ERRORS`, as the interface note
  has always said;
- the flow: synthesis at high effort, shared SRAM tie cells, clock trees for
  a 0.2 ns slew, regenerators held in their bands through global placement,
  and a recovery stage after routing;
- the ECO: it extracts with the technology LEF's via resistance, as sign-off
  does, guards the configuration crossing during setup repair and buffers
  each register pin still short of the hold target (run r22);
- `make account`, `make size`, `make unit` and `make drc-extra`.

The release run (run r23, `runs/r23_release_1_1.rst`) followed release 1.0's
procedure from a clean clone with an empty build folder: `make signoff`,
then `signoff run signoff/mstrx.toml --release` and
`signoff run signoff/mstrx_eco.toml --release`. Both levels gave SIGNOFF
PASS with the release bars, and the project's own checks passed. The hub top
integrates release 1.1's ECO database (`make handoff-eco`, views in
`build/mstrx/eco/handoff/`), and `doc/integration.rst` gives its figures.

## Release 1.0

Release 1.0 is commit 6e1f068. It holds the RTL, the testbench and its
reference model, the constraints by mode, the synthesis, scan, floorplan,
grid, placement, clock tree, routing and ECO scripts, the sign-off
configurations and the documents. `make all` builds both databases from it
and writes their hand-off views (GDS, LEF, netlist, SPEF and Liberty per
corner, and the SDC by mode), each checked. The hub top integrates the ECO
database on the updated kit (`make handoff-eco`, views in
`build/mstrx/eco/handoff/`) of that release, and the frozen database's views
(`make handoff`) stand beside it. `doc/integration.rst` tells the top how to
use them.

The release run (run r19, `runs/r19_release.rst`) was made from a clean
clone of that commit with an empty build folder: `make signoff`, then
`signoff run signoff/mstrx.toml --release` and
`signoff run signoff/mstrx_eco.toml --release`. Both levels gave SIGNOFF
PASS with the release bars, and the project's own checks passed. Release
1.0 stays buildable from its commit.

## Area and power recovery

After release 1.0 the block was brought back to its planned density and its
power cut, without changing what it does (the locked testbench passes with
the same figures). An account of release 1.0's routed database by unit, by
layout step and by kind of power (`make account`, run r20) showed where the
area and power went, and the changes follow it.

- RTL: the extractors take the MSA at L5, one byte lane to each shadow
  place, compact their runs over the gaps, and clock their pair and packer
  data only when the pair carries their stream's bytes. The packers merge
  bytes once per queue entry and count their addresses instead of storing
  them. Constant and duplicate registers went. The RTL is frozen again at
  commit 7bc22c7 (the specification's Size section and design review R37
  to R40).
- Flow: synthesis at high effort, SRAM tie cells shared by neighbouring
  pins, clock trees built for a 0.2 ns slew, each regenerator held in its
  band through global placement, and a recovery stage after routing that
  sizes cells down on paths with more than 0.2 ns of slack
  (`doc/floorplan.rst`).

| target of the recovery | release 1.0 (r19) | release 1.1 (r23) | where |
|---|---|---|---|
| utilization at the floorplan, at most 54.0% | 56.39% | 52.57% | floorplan check, `make targets` |
| routed cell area, at most 1,342,000 um2 | 1,458,776 um2 | 1,300,299 um2 (-10.9%) | sign-off `cell_area_um2` |
| power at the sustained workload, at most 59.4 mW | 62.49 mW | 47.49 mW (-24.0%) | sign-off `power_mw` |
| ECO database power, below 64.0 mW | 64.02 mW | 48.56 mW | sign-off on the updated kit |
| ECO growth over the frozen database, at most 0.2% | +726 um2 (0.05%) | +2,257 um2 (0.17%) | `make eco-targets` |
| setup slack, frozen / ECO, no less than release 1.0 | +0.058 / +0.101 ns | +0.222 / +0.174 ns | sign-off, slack |
| hold slack, frozen / ECO, no less than release 1.0 | +0.066 / +0.098 ns | +0.077 / +0.103 ns | sign-off, slack |
| mutants and coverage, no less than release 1.0 | 28 of 30, 17 of 20; 99.2%, 98.2% | 29 of 30, 17 of 20; 99.2%, 98.4% | sign-off, mutants and coverage |

Throughput (7,869), worst latency (7), chain balance, IR drop and current
density are no worse (`make targets` and `make eco-targets`, 24 of 24 each,
table below). The ECO's setup and hold first missed release 1.0's figures
(+0.094 and +0.085 ns in r21). The second attempt found the cause in the
ECO's extraction and met both (run r22).

## Targets and results

All figures come from run r29 (`runs/r29_read_side_repair.rst`): the
whole sign-off runs of the repaired design's frozen and ECO databases, and
the bench, mutant and coverage checks run again after the last testbench
change. Release 1.2's figures are in `runs/r27_release_1_2.rst`, release
1.1's in `runs/r23_release_1_1.rst` and release 1.0's in
`runs/r19_release.rst`. The hub top integrates the ECO database; the frozen
database is the one that the specification's targets were first signed off
on.

| target | specification | frozen database | ECO database, updated kit | where |
|---|---|---|---|---|
| link clock | 135 MHz (7.407 ns), 220 ps setup uncertainty | setup slack +0.239 ns at the slow corner | +0.151 ns | sign-off, slack |
| output clock | 140 MHz (7.142 ns), 210 ps setup uncertainty | met, worst path on the link clock | met | sign-off, slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.066 ns (fast corner, mode shift) | +0.105 ns | sign-off, slack |
| modes | `func` and scan `shift` at 25 MHz | both timed at three corners, all met | all met | sign-off, slack |
| port budgets | lanes 2.6 ns, configuration 3.2 ns, streams 3.6 ns | met, port registers within 0.229 ns of each other | met, within 0.254 ns | sign-off, sdc and clocks |
| throughput | at least 7,850 payload bytes per 1000 link cycles | 7,869 | same RTL | bench, `+test=workload` |
| latency | at most 8 link cycles beyond lane skew | 7 at worst in every bench run, short lines at the shortest blanking included (R14) | same RTL | bench, all runs; write-port model |
| scan | eight balanced chains | 1,495 or 1,496 flops each, one lockup latch, shifted clean | shifted clean | `make scan-shift`, `make eco-scan-shift` |
| outline | west and east edges 1.3 times north and south | 1635.0 x 2125.5 um, frozen at RTL freeze, within the locked die area | unchanged | `make targets`, sign-off frozen |
| utilization at RTL freeze | 54% | 53.26% at the floorplan with the repaired RTL (commit c18d67a), 63.9% routed with the spares; 52.57% at the freeze before it (commit 7bc22c7); 56.39% at commit 7b4c081, missed | 64.0% routed | floorplan check, `make targets`, sign-off placement |
| pins | lanes west, streams east, configuration south | all on their sides | unchanged | floorplan check, sign-off frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no wire on TopMetal1 or TopMetal2, grid on TopMetal1 | the same | sign-off routing, `make targets` |
| static IR drop | within 3% per rail | 0.104% on VDD, 0.100% on VSS, fed at every TopMetal1 strap pin | 0.107%, 0.102% | sign-off, ir |
| current density | the kit's DC limits | at most 0.221 of the limit (a Metal1 rail) | 0.227 | `make current-density` |
| DRC and LVS | no marker, every pin on its net | 0 markers, with the kit's extra rules too, LVS clean | 0 markers, with the kit's extra rules too, LVS clean | sign-off, drc and lvs; `make drc-extra` |
| mutants | 85% of the general draw, 70% of the control draw | 29 of 30, 17 of 20 | same RTL and bench | sign-off, mutants |
| coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | same RTL and bench | sign-off, coverage |
| size | about 31,000 cells planned | 59,805 synthesized; the plan is corrected in the specification's Size section | 65 cells added, 462 resized, 42 moved by the ECO | sign-off, size; ECO report |

The latency bound is held for lines separated by at least the shortest legal
blanking (BS, VB-ID, Mvid, Maud, BE). Lines separated by BE alone are
outside the DisplayPort format, and the write-port model finds them up to 11
cycles late (design review R36).

## Status

The repaired design is signed off by the sign-off command: both databases
of run r29 give SIGNOFF PASS in whole runs, the frozen design
(`signoff/mstrx.toml`, 29 checks passed) and the ECO database on the
updated kit (`signoff/mstrx_eco.toml`, 30 passed). The bench, gate-level,
mutant and coverage checks were run again on both after the testbench's
last change, and passed again (mutants 29 of 30 and 17 of 20). No release run has been made on them, and release
1.2 (run r27) stays the last release. Every own check passes but `make
targets` and `make eco-targets`, which each miss 4 of their 26 targets on
run r29's whole-run reports. Those targets hold the design to release 1.1's
figures. Both tables miss utilization at the floorplan and power, the
frozen one hold slack by 0.1 ps and the ECO one setup slack by 3 ps. Both
also miss 16 of 20 control mutants, a figure of the whole runs: with the
errors run's new check the rerun catches 17 of 20, release 1.1's figure.
The limits all hold, and each remaining miss stands in `signoff/pending`
with its figure.

The RTL was frozen at commit d8d56b9, opened again for the stream-ID banks,
the discard state and the line hold (design review R20 to R24), and frozen
again at commit 67c8987. It was opened once more for design review R14,
because a stream of short lines at the shortest blanking missed the latency
bound by one or two cycles, and frozen at commit 7b4c081 (56.39% utilization
at the floorplan, which missed the 54% of freeze). It was opened for the
area and power recovery above and frozen at commit 7bc22c7, and opened a
last time for the read side and regenerator repair, at commit c18d67a, the
last that changed it.

The outline stays the one frozen at RTL freeze: a die of 1635.0 x 2125.5 um
(3.48 mm2), which the locked limits hold as a die area. The synthesized
cells take 1,037,470 um2 and the eight SRAMs 770,133 um2, so the core is at
53.26% utilization, within the 54% of freeze.

Every layout step, the kit update, the ECO and the hand-off read the views
that sign-off reads: the flow platform's cell Liberty and LEF, the kit's
SRAM views and the kit's extraction rules with sign-off's spread
(`doc/floorplan.rst`, Timing views).

### Late kit update

The kit release that bans the delay cells, the tri-state buffers and the 16x
buffers and inverters, and raises Metal1 to Metal5 capacitance by 15%, is
absorbed by an ECO on the frozen routed database (`doc/eco.rst`). `make kit`
writes the updated views from the installed kit at build time, `make eco`
repairs timing on the routed database, and `make handoff-eco` writes the
same hand-off views for it. The flow no longer places banned cells, so the
ECO found none to replace. On the updated kit the frozen database of run
r29 misses setup by 0.290 ns by the ECO's own timing, and after the ECO it
signs off (every `[frozen]` item and every spare cell unchanged) with setup
slack +0.151 ns and hold slack +0.105 ns. It adds 65 cells, resizes 462 and
moves 42, 2,016 um2 in all (run r29).

### Open points

None of these fails a sign-off check. Misses of the project's own targets
stand in `signoff/pending`.

- Every routed stage now times on sign-off's extraction. On the final
  database the stage's setup agrees with sign-off's within 2 ps at every
  end and its hold within 25 ps, but output-port hold is read 35 to 65 ps
  low after routing and up to 0.19 ns low at placement (`make spread`, run
  r27), so the stages repair some port hold that sign-off does not need.
- CI takes about 25 minutes, over its 20-minute aim: a dry run of commit
  f98bdc1 on an idle machine took 1,487 s, 1,326 s of it in the bench,
  mutant and coverage checks (run r29).
- Power is 51.50 mW frozen and 52.72 mW ECO, 3.1 mW over the same flow on
  the RTL before the repair (48.425 mW). The changed units' named cells
  take 0.14 mW of it, the clock trees 1.42 mW (more 8x buffers) and the
  gates that the layout's timing repair remapped and rebuffered across the
  design the rest (run r29). No
  attempt to win it back has been made.
- A review of the repair found R41 to R47 (`doc/design_review.rst`). Two
  stay open: a credit counted as an underrun in the cycle in which a word
  first shows in `FILL` after the FIFO ran dry (R41, shown only in a
  simulation of the read side alone), and one extra trim step when a cut
  line's words drain during a discard (R45).
- `START_LEVEL` is bounded at 237, and `FILL_TARGET` at 237 less what the
  fill gains within a line, in the interface note only (R43): the design
  takes any value up to 511. Above the bound a long line can be cut, or the
  trim stays negative and cuts lines wherever the data comes faster than the
  slowed reads.
- The rate run's pacing phases watch one stream's credits with a margin of
  16 link cycles, so a start or credit late by less is not seen, and they
  check neither how far the trim raises the rate above the step nor what
  the accumulator holds after a smaller modulus (`doc/verification.rst`,
  Not covered).
- Across a loss of alignment or lock, a line or MSA open at the loss is
  neither ended nor discarded, so the hub can receive the bytes before the
  loss and after relock joined in one line (interface note, MTP framing).
- Keeping the tie nets from global placement's buffering removed the
  constant trees, but the routed area did not fall measurably (run r26).
- The plan's size of 31,000 cells was missed by a factor of nearly two at
  every legal `DESKEW_DEPTH`. The specification's Size section gives the
  counts and where the area goes.
- Global routing does not end at zero overflow. Single tracks stay over the
  adjusted capacity on a few edges, 6 in run r29, in the lane and
  extractor logic of the west, and their number moves with small placement
  changes.
  Detailed routing starts when no edge is more than one track over, and
  ends with no violation. The extra-rule DRC found no marker.
- The sign-off DRC runs without the density rules (no metal fill). The
  kit's extra rules run in `make drc-extra`, with no marker on either
  database of release 1.2 (run r27) or of run r29.
- The grid has Metal5 straps only over the SRAM column. Elsewhere the
  Metal1 rails climb to the TopMetal1 straps in via stacks, which keeps
  Metal5 free for signals (the floorplan note derives it). The static drop
  was computed with every TopMetal1 strap pin as an ideal source, so the hub
  top's own drop comes on top.
- Sign-off's mutant draw leaves 13 and 92, which change no output, 93,
  which the extractor's unit test catches but the bench does not reach, and
  106, a missing reset of ``append_high`` in the extractor
  (`doc/verification.rst`). Mutant 109 of run r29's draw, in the read side's
  discard start, survived the whole runs and is caught by the errors run
  since. Mutant 22 of release 1.0's draw was caught only
  through the seed (`doc/verification.rst`).
- The reference model does not model a BS or BE inside an MSA, and no bench
  run sends one; the extractor's unit test does.
- A swap that changes a stream's ID does not start a discard, so a new
  payload that is in mid-frame at the boundary is written without SOF until
  its next frame start (R25). Discarded lines count in `OVERFLOW`, which can
  saturate during start-up (R28, now tested).
- The placement stage's search for the registers behind the SRAM write pins
  and the scan stitch's search for a net's driver repeat a short loop.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the extractor's unit test, the flow from synthesis through global
placement, scan stitching and the spare stage with the floorplan check,
the equivalence of the spare stage's netlist with the RTL, and the early
sign-off on the placed DEF.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in the simulator |
| `make bench-deep` | the deskew run at `DESKEW_DEPTH` 32, outside sign-off |
| `make xcheck` | the four-state run: no control output unknown after reset |
| `make unit` | the extractor's MSA unit test in the four-state simulator (`tests/cases/extract_msa_tb.sv`) |
| `make size` | the whole design synthesized at `DESKEW_DEPTH` 8, 16 and 32, for the specification's Size section |
| `make account` | the routed area by unit and by layout step and the power by kind, of a sign-off run's database |
| `make spread` | each stage's timing of every end set against a sign-off run's tables of the routed database |
| `make spare-fault` | the spare reach check run on the final database with one cluster taken out, which it must fail |
| `make utilization-fault` | the floorplan check run on the design synthesized at `DESKEW_DEPTH` 32, whose utilization (55.64% in run r29) it must fail |
| `make drc-extra` | DRC with the kit's extra rules on both databases, each in a run of its own |
| `make model` | the two protocol models (outside CI, needs Debian's rumur) and the write-port model |
| `make all` | synthesis, equivalence, layout to GDS, the routed picture, the kit update ECO and both databases' hand-off views |
| `make signoff` | `make all`, then the whole sign-off run of the frozen and of the ECO database, and the project's own checks |
| `make handoff`, `make handoff-eco` | GDS, LEF, netlist, SPEF and Liberty of each database for the hub top, each checked |
| `make -k own-checks` | the four-state check, the scan shift simulation, current density and the targets table, and on the ECO database the banned-cell and macro check, its equivalence with the RTL, current density, the scan shift simulation and its targets table |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence programs named in
`tools/README.rst` with their versions and which one runs each step. OpenROAD
draws the pictures and extracts the routed databases, KLayout merges the
GDS, and the IHP SG13G2 PDK is read from `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the design, clocks, units, latency, memories, crossings and size
- `doc/interface.rst`: ports, codes, framing, streams, configuration and registers
- `doc/floorplan.rst`, `doc/scan.rst`: the layout's derivation and the scan chains
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/protocol_model.rst`: the Murphi models of the ACT switchover and the table handshake, and the FIFO write-port model
- `doc/verification.rst`: the testbench and its runs
- `doc/integration.rst`: what the hub top needs
- `doc/eco.rst`: the late kit update and its ECO
- `runs/`: the table of layout runs and a record of each run that decided something
