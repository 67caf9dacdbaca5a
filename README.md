# Laoag-MSTRX

Laoag-MSTRX is the DisplayPort 1.4 multi-stream main-link receiver of a
monitor daisy-chain hub. It takes four HBR lanes from the PHY, decodes,
deskews and descrambles them, recovers the 64-slot MTP framing, steers every
slot to one of four streams and hands each stream to the hub as 64-bit words
paced at the stream's own rate. It is one flat block, `mstrx`, in IHP SG13G2,
with eight 256x32 two-port SRAMs, at a 135 MHz link clock and a 140 MHz
output clock.

![Routed layout of mstrx](doc/mstrx_layout.png)

The routed layout (1629 x 2118 um): the SRAM column east of centre, four
facing pairs with stream 0 at the north, link-domain logic in the west and
the output logic in the east strip.

## Targets and results

All figures come from the sign-off run recorded in `runs/signoff.csv`, on
the layout of run r13 (`runs/r13_rebuild.rst`), which `make signoff` rebuilds
from this commit.

| target | specification | measured | where |
|---|---|---|---|
| link clock | 135 MHz (7.407 ns), 220 ps setup uncertainty | setup slack +0.411 ns at the slow corner | sign-off, slack |
| output clock | 140 MHz (7.142 ns), 210 ps setup uncertainty | met, worst path on the link clock | sign-off, slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.074 ns (shift mode, fast corner) | sign-off, slack |
| modes | `func` and scan `shift` at 25 MHz | both timed at three corners, all met | sign-off, slack |
| port budgets | lanes 2.6 ns, configuration 3.2 ns, streams 3.6 ns | met, port registers within 0.11 ns of the mean arrival | sign-off, sdc and clocks |
| throughput | at least 7,850 payload bytes per 1000 link cycles | 7,869 | bench, `+test=workload` |
| latency | at most 8 link cycles beyond lane skew | 8 at worst, 6 at best, on the bench's traffic; not met for all legal traffic (R14) | bench, all runs |
| scan | eight balanced chains | 1,434 or 1,435 flops each, one lockup latch, shifted clean | `make scan-shift` |
| outline | west and east edges 1.3 times north and south | 1629.0 x 2117.7 um | `make targets` |
| utilization at RTL freeze | 54% | 54.03% at the floorplan, 64.5% routed | floorplan report, sign-off placement |
| pins | lanes west, streams east, configuration south | all on their sides | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no wire on TopMetal1 or TopMetal2, grid on TopMetal1 | sign-off routing, `make targets` |
| static IR drop | within 3% per rail | 0.14% on VDD, 0.15% on VSS, fed at every TopMetal1 strap pin | sign-off, ir |
| current density | the kit's DC limits | at most 0.30 of the limit (a Metal1 rail) | `make current-density` |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS clean | sign-off, drc and lvs |
| mutants | 26 of 30 general, 14 of 20 control | 26 of 30, 18 of 20 | sign-off, mutants |
| coverage | 90% of lines and branches | 98.9% of lines, 97.3% of branches | sign-off, coverage |
| size | about 31,000 cells planned | 61,824 synthesized; the plan is corrected in the specification's Size section | synthesis |

## Status

The design passes every check of the sign-off command (SIGNOFF PASS) and the
project's own checks, with nothing listed as pending. RTL is frozen as it stands
since commit d8d56b9, the last that changed it: later RTL changes need a
reason from a report, a review or a failing test, and coverage runs in CI
from here on.

At freeze the synthesized cells take 1,049,894 um2 and the eight SRAMs
770,133 um2. At 54% utilization this gives a core of 1608.5 x 2094.1 um and a
die of 1629.0 x 2117.7 um (3.45 mm2), with the west and east edges 1.3 times
the north and south ones.

Open points, none of which a check fails on:

- The late kit update and its ECO are not done yet.
- The plan's size of 31,000 cells was missed by a factor of two at every
  legal `DESKEW_DEPTH`. The specification's Size section gives the counts
  and the cause.
- The latency bound of 8 cycles is not met for every legal stream. The
  FIFO takes one word a cycle, and a stream whose lines end with two words
  completing in one cycle, back to back with the shortest blanking (9-byte
  lines, for example), builds a backlog and reaches 9 or 10 cycles. This is
  finding R14 of the design review; the interface note states the exact
  condition, and no bench run sends such traffic yet.
- Global routing ends with ten gcell edges one track over the adjusted
  capacity. The gate lets detailed routing start from there, and the router
  clears them (run records r9 to r13).
- The sign-off DRC ran without the kit's extra rules, as the command allows
  above 10,000 cells, and without the density rules (no metal fill yet).
- Four general and two control mutants survive within the bars, among them the packer's
  refused-line bookkeeping when its word queue is full, a regenerator adder
  bit, the reset-state exchange and a packer flag. `doc/verification.rst`
  lists them.
- The grid has Metal5 straps only over the SRAM column. Elsewhere the
  Metal1 rails climb to the TopMetal1 straps in via stacks, which keeps
  Metal5 free for signals (the floorplan note derives it). The static drop
  was computed with every TopMetal1 strap pin as an ideal source, so the hub
  top's own drop comes on top.
- The regenerators are placed west, beside the extractors, rather than in
  the east strip that the plan gives them; timing and the band densities
  are met as they stand.
- The flow's own timing extracts with one nominal rule set for both corners;
  sign-off's extraction is the one that counts.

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
| `make xcheck` | the four-state run: no control output unknown after reset |
| `make model` | both protocol models (outside CI, needs Debian's rumur) |
| `make all` | synthesis, equivalence, layout to GDS and the routed picture |
| `make signoff` | `make all`, then the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty for the hub top, each checked |
| `make -k own-checks` | the four-state check, the scan shift simulation, current density and the targets table |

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
- `doc/protocol_model.rst`: the Murphi models of the ACT switchover and the table handshake
- `doc/verification.rst`: the testbench and its runs
- `doc/integration.rst`: what the hub top needs
- `runs/`: the table of layout runs and a record of each run that decided something
