# Laoag-MSTRX

Laoag-MSTRX is the DisplayPort 1.4 multi-stream main-link receiver of a
monitor daisy-chain hub. It takes four HBR lanes from the PHY, decodes,
deskews and descrambles them, recovers the 64-slot MTP framing, steers every
slot to one of four streams and hands each stream to the hub as 64-bit words
paced at the stream's own rate. It is one flat block, `mstrx`, in IHP SG13G2,
with eight 256x32 two-port SRAMs, at a 135 MHz link clock and a 140 MHz
output clock.

![Routed layout of mstrx](doc/mstrx_layout.png)

The routed layout of run r18 (1635 x 2126 um): the SRAM column east of
centre, four facing pairs with stream 0 at the north, link-domain logic in
the west and the output logic in the east strip. The picture is drawn by
`make picture_routed`.

## Targets and results

All figures come from the sign-off runs of run r18 (`runs/r18_two_write_ports.rst`),
recorded in `runs/signoff.csv`. Run r18 was built and signed off from
commit 1b8dd83, and later commits change only documents and the targets
table, so `make signoff` rebuilds it from this commit. The ECO database on the updated kit is covered below the table.

| target | specification | measured | where |
|---|---|---|---|
| link clock | 135 MHz (7.407 ns), 220 ps setup uncertainty | setup slack +0.058 ns at the slow corner | sign-off, slack |
| output clock | 140 MHz (7.142 ns), 210 ps setup uncertainty | met, worst path on the link clock | sign-off, slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.066 ns (fast corner) | sign-off, slack |
| modes | `func` and scan `shift` at 25 MHz | both timed at three corners, all met | sign-off, slack |
| port budgets | lanes 2.6 ns, configuration 3.2 ns, streams 3.6 ns | met, port registers within 0.14 ns of the mean arrival | sign-off, sdc and clocks |
| throughput | at least 7,850 payload bytes per 1000 link cycles | 7,869 | bench, `+test=workload` |
| latency | at most 8 link cycles beyond lane skew | 7 at worst in every bench run, short lines at the shortest blanking included (R14); 6 at best | bench, all runs; write-port model |
| scan | eight balanced chains | 1,494 or 1,495 flops each, one lockup latch, shifted clean | `make scan-shift` |
| outline | west and east edges 1.3 times north and south | 1635.0 x 2125.5 um, frozen at RTL freeze, within the locked die area | `make targets` |
| utilization at RTL freeze | 54% | 54.02% at freeze (run r14); 56.39% at the floorplan with the two-port RTL on the frozen outline, 65.7% routed | floorplan check, sign-off placement |
| pins | lanes west, streams east, configuration south | all on their sides | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no wire on TopMetal1 or TopMetal2, grid on TopMetal1 | sign-off routing, `make targets` |
| static IR drop | within 3% per rail | 0.12% on VDD, 0.16% on VSS, fed at every TopMetal1 strap pin | sign-off, ir |
| current density | the kit's DC limits | at most 0.32 of the limit (a Metal1 rail) | `make current-density` |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS clean | sign-off, drc and lvs |
| mutants | 85% of the general draw, 70% of the control draw | 27 of 30, 17 of 20 | sign-off, mutants |
| coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches | sign-off, coverage |
| size | about 31,000 cells planned | 70,250 synthesized; the plan is corrected in the specification's Size section | synthesis |

The latency bound is held for lines separated by at least the shortest legal
blanking (BS, VB-ID, Mvid, Maud, BE). Lines separated by BE alone are
outside the DisplayPort format, and the write-port model finds them up to 11
cycles late (design review R36).

## Status

Both databases are signed off. The frozen design (`signoff/mstrx.toml`)
gives SIGNOFF PASS with 29 checks and the ECO database on the updated kit
(`signoff/mstrx_eco.toml`) SIGNOFF PASS with 30, in the sign-off runs of
run r18. The project's own checks pass on both, and nothing stands in
`signoff/pending`.

The RTL was frozen at commit d8d56b9, opened again for the stream-ID banks,
the discard state and the line hold (design review R20 to R24), and frozen
again at commit 67c8987. It was opened once more for design review R14,
because a stream of short lines at the shortest blanking missed the latency
bound by one or two cycles. Each FIFO memory now has its own write port, a
stream's halves alternate between the two memories, and up to two words
start in a cycle (the specification's Latency section, and the write-port
model in `doc/protocol_model.rst`). The RTL is frozen again at commit
7b4c081, the last that changed it, and both databases were rebuilt from
synthesis with it (run r18).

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
ECO of r18 found none to replace. On the updated kit the frozen database
missed setup by 0.334 ns, and after the ECO it signs off (SIGNOFF PASS, 30
checks, every `[frozen]` item unchanged) with setup slack +0.101 ns and
hold slack +0.098 ns. It added 86 cells, resized 48 and moved 10.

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
  9 in r18, in the lane and extractor logic of the west and at the column's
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
- Surviving mutants within the bars, and the reasons where no test can
  catch one, are listed in `doc/verification.rst`.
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
checks, the
flow from synthesis through global placement with the floorplan check, the
equivalence of the placed netlist with the RTL, and the early sign-off on
the placed DEF.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in the simulator |
| `make bench-deep` | the deskew run at `DESKEW_DEPTH` 32, outside sign-off |
| `make xcheck` | the four-state run: no control output unknown after reset |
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
