# Laoag-MSTRX

Laoag-MSTRX is the DisplayPort 1.4 multi-stream main-link receiver of a
monitor daisy-chain hub. It takes four HBR lanes from the PHY, decodes,
deskews and descrambles them, recovers the 64-slot MTP framing, steers every
slot to one of four streams and hands each stream to the hub as 64-bit words
paced at the stream's own rate. It is one flat block, `mstrx`, in IHP SG13G2,
with eight 256x32 two-port SRAMs, at a 135 MHz link clock and a 140 MHz
output clock.

![Routed layout of mstrx](doc/mstrx_layout.png)

The routed layout of the release run (1635 x 2126 um): the SRAM column east
of centre, four facing pairs with stream 0 at the north, link-domain logic in
the west and the output logic in the east strip. The picture is drawn by
`make picture_routed`.

## Release 1.0

Release 1.0 is commit 6e1f068. It holds the RTL, the testbench and its
reference model, the constraints by mode, the synthesis, scan, floorplan,
grid, placement, clock tree, routing and ECO scripts, the sign-off
configurations and the documents. `make all` builds both databases from it
and writes their hand-off views (GDS, LEF, netlist, SPEF and Liberty per
corner, and the SDC by mode), each checked. The hub top integrates the ECO
database on the updated kit (`make handoff-eco`, views in
`build/mstrx/eco/handoff/`), and the frozen database's views
(`make handoff`) stand beside it. `doc/integration.rst` tells the top how to
use them.

The release run (run r19, `runs/r19_release.rst`) was made from a clean
clone of that commit with an empty build folder: `make signoff`, then
`signoff run signoff/mstrx.toml --release` and
`signoff run signoff/mstrx_eco.toml --release`. Both levels gave SIGNOFF
PASS with the release bars, and the project's own checks passed. Later
commits change only the bench, documents and run records, so the RTL,
constraints and flow of this checkout are those of the release.

## Targets and results

All figures come from the release run r19 of commit 6e1f068
(`runs/r19_release.rst`), whose databases are identical to those of run r18
(`runs/r18_two_write_ports.rst`). The hub top integrates the ECO database;
the frozen database is the one that the specification's targets were first
signed off on.

| target | specification | frozen database | ECO database, updated kit | where |
|---|---|---|---|---|
| link clock | 135 MHz (7.407 ns), 220 ps setup uncertainty | setup slack +0.058 ns at the slow corner | +0.101 ns | sign-off, slack |
| output clock | 140 MHz (7.142 ns), 210 ps setup uncertainty | met, worst path on the link clock | met | sign-off, slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.066 ns (fast corner) | +0.098 ns | sign-off, slack |
| modes | `func` and scan `shift` at 25 MHz | both timed at three corners, all met | all met | sign-off, slack |
| port budgets | lanes 2.6 ns, configuration 3.2 ns, streams 3.6 ns | met, port registers within 0.135 ns of each other | met, within 0.152 ns | sign-off, sdc and clocks |
| throughput | at least 7,850 payload bytes per 1000 link cycles | 7,869 | same RTL | bench, `+test=workload` |
| latency | at most 8 link cycles beyond lane skew | 7 at worst in every bench run, short lines at the shortest blanking included (R14) | same RTL | bench, all runs; write-port model |
| scan | eight balanced chains | 1,494 or 1,495 flops each, one lockup latch, shifted clean | shifted clean | `make scan-shift`, `make eco-scan-shift` |
| outline | west and east edges 1.3 times north and south | 1635.0 x 2125.5 um, frozen at RTL freeze, within the locked die area | unchanged | `make targets`, sign-off frozen |
| utilization at RTL freeze | 54% | 54.02% at freeze (run r14); 56.39% at the floorplan with the two-port RTL on the frozen outline, 65.7% routed | 65.7% routed | floorplan check, sign-off placement |
| pins | lanes west, streams east, configuration south | all on their sides | unchanged | floorplan check, sign-off frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no wire on TopMetal1 or TopMetal2, grid on TopMetal1 | the same | sign-off routing, `make targets` |
| static IR drop | within 3% per rail | 0.125% on VDD, 0.158% on VSS, fed at every TopMetal1 strap pin | 0.138%, 0.162% | sign-off, ir |
| current density | the kit's DC limits | at most 0.317 of the limit (a Metal1 rail) | 0.323 | `make current-density` |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS clean | 0 markers, LVS clean | sign-off, drc and lvs |
| mutants | 85% of the general draw, 70% of the control draw | 28 of 30, 17 of 20 | same RTL and bench | sign-off, mutants |
| coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | same RTL and bench | sign-off, coverage |
| size | about 31,000 cells planned | 70,242 synthesized; the plan is corrected in the specification's Size section | 86 cells added, 48 resized, 10 moved by the ECO | sign-off, size; ECO report |

The latency bound is held for lines separated by at least the shortest legal
blanking (BS, VB-ID, Mvid, Maud, BE). Lines separated by BE alone are
outside the DisplayPort format, and the write-port model finds them up to 11
cycles late (design review R36).

## Status

Both databases are signed off. The frozen design (`signoff/mstrx.toml`)
and the ECO database on the updated kit (`signoff/mstrx_eco.toml`) give
SIGNOFF PASS in run r19, in the whole sign-off run of `make signoff` and
again with the release bars. The project's own checks pass on both, and
nothing stands in `signoff/pending`.

The RTL was frozen at commit d8d56b9, opened again for the stream-ID banks,
the discard state and the line hold (design review R20 to R24), and frozen
again at commit 67c8987. It was opened once more for design review R14,
because a stream of short lines at the shortest blanking missed the latency
bound by one or two cycles. Each FIFO memory now has its own write port, a
stream's halves alternate between the two memories, and up to two words
start in a cycle (the specification's Latency section, and the write-port
model in `doc/protocol_model.rst`). The RTL is frozen again at commit
7b4c081, the last that changed it.

The outline stays the one frozen at RTL freeze: a die of 1635.0 x 2125.5 um
(3.48 mm2), which the locked limits hold as a die area. The synthesized
cells of the two-port RTL take 1,143,460 um2 and the eight SRAMs 770,133
um2, so the core is at 56.39% utilization, against 54% at freeze.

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
ECO found none to replace. On the updated kit the frozen database missed
setup by 0.334 ns, and after the ECO it signs off (every `[frozen]` item
unchanged) with setup slack +0.101 ns and hold slack +0.098 ns. It added 86
cells, resized 48 and moved 10.

### Open points

None of these fails a check.

- The plan's size of 31,000 cells was missed by a factor of two at every
  legal `DESKEW_DEPTH`. The specification's Size section gives the counts
  and the cause.
- The frozen database meets setup by 0.058 ns. Its worst path is the MSA
  capture into the extractors' held registers from the framer's slot
  registers, as in r14, and the ECO database keeps 0.101 ns.
- Global routing does not end at zero overflow. The cause recorded in r14,
  stream 1's write bus at the column's north-west corner, is gone (runs
  r15 to r17): each stream's write registers stand at its channel mouth
  through global placement and the column's west corners carry partial
  blockages. Single tracks stay over the adjusted capacity on a few edges,
  9 in r18 and the release run, in the lane and extractor logic of the west and at the column's
  south-west corner, and their number moves with small placement changes.
  Detailed routing starts when no edge is more than one track over, and
  ends with no violation.
- The regenerators of streams 1 to 3 are placed south of the column and
  stream 0's in the east strip, rather than each in its band of the east
  strip as the plan gives them. Timing and the band densities are met.
- The sign-off DRC ran without the kit's extra rules, as the command allows
  above 10,000 cells, and without the density rules (no metal fill).
- The grid has Metal5 straps only over the SRAM column. Elsewhere the
  Metal1 rails climb to the TopMetal1 straps in via stacks, which keeps
  Metal5 free for signals (the floorplan note derives it). The static drop
  was computed with every TopMetal1 strap pin as an ideal source, so the hub
  top's own drop comes on top.
- The release run leaves mutants 13 and 31 of the general draw and 92, 103
  and 107 of the control draw. Three change no output, with the reasons in
  `doc/verification.rst`. The bench after the release catches the other two
  (stream 1's search position 2 and stream 3's frame-start flag of queue
  entry 3): its function run on the released RTL caught 29 of 30 and 18 of
  20, as recorded in `runs/r19_release.rst`.
- The reference model does not model a BS or BE inside an MSA, and no run
  sends one.
- A swap that changes a stream's ID does not start a discard, so a new
  payload that is in mid-frame at the boundary is written without SOF until
  its next frame start (R25). Discarded lines count in `OVERFLOW`, which can
  saturate during start-up (R28, now tested).
- The placement stage's search for the registers behind the SRAM write pins
  and the scan stitch's search for a net's driver repeat a short loop, left
  as it is so as not to change the released flow.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the extractor's unit test, the
flow from synthesis through global placement with the floorplan check, the
equivalence of the placed netlist with the RTL, and the early sign-off on
the placed DEF.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in the simulator |
| `make bench-deep` | the deskew run at `DESKEW_DEPTH` 32, outside sign-off |
| `make xcheck` | the four-state run: no control output unknown after reset |
| `make unit` | the extractor's MSA unit test in the four-state simulator (`tests/cases/extract_msa_tb.sv`) |
| `make model` | the two protocol models (outside CI, needs Debian's rumur) and the write-port model |
| `make all` | synthesis, equivalence, layout to GDS, the routed picture, the kit update ECO and both databases' hand-off views |
| `make signoff` | `make all`, then the whole sign-off run of the frozen and of the ECO database, and the project's own checks |
| `make handoff`, `make handoff-eco` | GDS, LEF, netlist, SPEF and Liberty of each database for the hub top, each checked |
| `make -k own-checks` | the four-state check, the scan shift simulation, current density and the targets table, and on the ECO database the banned-cell and macro check, its equivalence with the RTL, current density and the scan shift simulation |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence programs named in
`tools/README.rst` with their versions and which one runs each step. OpenROAD
draws the pictures, KLayout merges the GDS, and the IHP SG13G2 PDK is read
from `$PDK_ROOT`.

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
