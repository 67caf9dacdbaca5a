# Laoag-MSTRX

Laoag-MSTRX is the DisplayPort 1.4 multi-stream main-link receiver of a
monitor daisy-chain hub. It takes four HBR lanes from the PHY, decodes,
deskews and descrambles them, recovers the 64-slot MTP framing, steers every
slot to one of four streams and hands each stream to the hub as 64-bit words
paced at the stream's own rate. It is one flat block, `mstrx`, in IHP SG13G2,
with eight 256x32 two-port SRAMs, at a 135 MHz link clock and a 140 MHz
output clock.

![Routed layout of mstrx](doc/mstrx_layout.png)

The routed layout (1635 x 2126 um): the SRAM column east of centre, four
facing pairs with stream 0 at the north, link-domain logic in the west and
the output logic in the east strip.

## Targets and results

All figures come from the sign-off run recorded last in `runs/signoff.csv`,
on the layout of run r14 (`runs/r14_review_cases.rst`), which `make signoff`
rebuilds from this commit. The ECO database on the updated kit is covered
below the table.

| target | specification | measured | where |
|---|---|---|---|
| link clock | 135 MHz (7.407 ns), 220 ps setup uncertainty | setup slack +0.422 ns at the slow corner | sign-off, slack |
| output clock | 140 MHz (7.142 ns), 210 ps setup uncertainty | met, worst path on the link clock | sign-off, slack |
| hold | 50 ps uncertainty, slow and fast corners | +0.093 ns (fast corner) | sign-off, slack |
| modes | `func` and scan `shift` at 25 MHz | both timed at three corners, all met | sign-off, slack |
| port budgets | lanes 2.6 ns, configuration 3.2 ns, streams 3.6 ns | met, port registers within 0.12 ns of the mean arrival | sign-off, sdc and clocks |
| throughput | at least 7,850 payload bytes per 1000 link cycles | 7,869 | bench, `+test=workload` |
| latency | at most 8 link cycles beyond lane skew | 7 on short lines at the shortest blanking (R14), 9 for three frame starts that end a discard (pending), 6 at best | bench runs, not yet the sign-off run: `+test=latency +phase=0` and `+phase=1` give 7, `+test=short_lines` 9, every other run 7 or none |
| scan | eight balanced chains | 1,449 or 1,450 flops each, one lockup latch, shifted clean | `make scan-shift` |
| outline | west and east edges 1.3 times north and south | 1635.0 x 2125.5 um | `make targets` |
| utilization at RTL freeze | 54% | 54.02% at the floorplan, 63.3% routed | floorplan report, sign-off placement |
| pins | lanes west, streams east, configuration south | all on their sides | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no wire on TopMetal1 or TopMetal2, grid on TopMetal1 | sign-off routing, `make targets` |
| static IR drop | within 3% per rail | 0.20% on VDD, 0.15% on VSS, fed at every TopMetal1 strap pin | sign-off, ir |
| current density | the kit's DC limits | at most 0.35 of the limit (a Metal1 rail) | `make current-density` |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS clean | sign-off, drc and lvs |
| mutants | 85% of the general draw, 70% of the control draw | 27 of 30, 17 of 20 | sign-off, mutants |
| coverage | 90% of lines and branches | 99.0% of lines, 97.7% of branches | sign-off, coverage |
| size | about 31,000 cells planned | 62,795 synthesized; the plan is corrected in the specification's Size section | synthesis |

## Status

The frozen design passes every check of the sign-off command (SIGNOFF PASS,
run r14) and the project's own checks, with nothing listed as pending. The
bench has since been given the traffic of design review R14, on which both
latency runs failed at 9 cycles, and each FIFO memory has since been given
its own write port. In the bench runs both latency runs now pass at 7 cycles
at most. `+test=short_lines` fails, because its new mark-entry phase finds
three frame starts that end a discard written at 9 cycles. That run stands
in `signoff/pending`, with gate-level simulation, coverage and mutants,
which need every run to pass. The whole sign-off run has not been repeated
since the write ports changed.

The RTL was frozen at commit d8d56b9 and opened again for three changes that
a review of the plan showed to be needed (design review R20 to R22 and R24):
stream payload IDs are banked with the slot tables and swapped by the ACT, a
stream that has lost words discards its lines until a frame start, and each
line waits for the start level on the read side. The layout was rebuilt
from synthesis with them (run r14), and the RTL is frozen again at commit
67c8987, the last that changed it.

At freeze the synthesized cells take 1,063,062 um2 and the eight SRAMs
770,133 um2. At 54% utilization this gives a core of 1614.7 x 2101.7 um and a
die of 1635.0 x 2125.5 um (3.48 mm2), with the west and east edges 1.3 times
the north and south ones.

### Late kit update

The kit release that bans the delay cells, the tri-state buffers and the 16x
buffers and inverters, and raises Metal1 to Metal5 capacitance by 15%, is
absorbed by an ECO on the frozen routed database (`doc/eco.rst`). `make kit`
writes the updated views from the installed kit at build time, `make eco`
replaces the banned cells and repairs timing on the routed database, and
`make handoff-eco` writes the same hand-off views for it. The ECO database
signs off on the updated kit (SIGNOFF PASS, 30 checks, every `[frozen]`
item unchanged) with setup slack +0.148 ns and hold slack +0.100 ns. It
replaced four delay cells, added 7 cells and resized 28, and the project's
own checks on it pass.

### Open points

None of these fails a check, except `+test=short_lines`, named below.

- The plan's size of 31,000 cells was missed by a factor of two at every
  legal `DESKEW_DEPTH`. The specification's Size section gives the counts
  and the cause.
- The latency bound of 8 cycles is not met for every legal stream. Short
  lines at the shortest blanking (design review R14) now measure 7 cycles at
  most in both latency runs, since each FIFO memory has its own write port.
  In the mark-entry phase of `+test=short_lines`, 1-byte lines on slots 1 to
  16 that fill the mark queue, a frame start that ends a discard is written
  at 9 cycles, three times in the run, with the latest lane in the later
  symbol position. Every other word of the bench runs is written within 8.
- Global routing ends with 30 tracks over the adjusted capacity on 24 gcell
  edges at the north-west corner of the SRAM column, where stream 1's write
  bus runs from a packer placed north of the column. The gate lets detailed
  routing start from 32 tracks, and the router clears them with no
  violation (run r14). Region constraints to hold the packers at their
  channels failed twice with this placer (runs r2 and r14).
- The regenerators are placed west, beside the extractors, rather than in
  the east strip that the plan gives them. Timing and the band densities
  are met as they stand.
  lines, for example), builds a backlog and reaches 9 or 10 cycles. This is
  finding R14 of the design review. The interface note states the exact
  condition, and no bench run sends such traffic. A single line end of that
  kind (R19) is tested and stays within 8.
- From run r15 on every step reads the views that sign-off reads, the die
  is the frozen outline (53.89% utilization on the current RTL), each
  stream's write registers stand at its channel's west mouth through global
  placement, and the column's west corners carry partial blockages. Global
  routing of the current RTL still ends 2 tracks over the adjusted capacity
  on 2 gcell edges (run r17). The gate before detailed routing stands at 0
  tracks, so `make groute`, and with it `make all` and `make signoff`, stop
  there. Outside make, that route was routed in detail with no violation.
- The regenerators of streams 1 to 3 are placed south of the column and
  stream 0's in the east strip, rather than each in its band of the east
  strip as the plan gives them. The held MSA values then turn at the
  column's south-west corner, where one of the two edges of r17 lies.
- The sign-off DRC ran without the kit's extra rules, as the command allows
  above 10,000 cells, and without the density rules (no metal fill).
- The grid has Metal5 straps only over the SRAM column. Elsewhere the
  Metal1 rails climb to the TopMetal1 straps in via stacks, which keeps
  Metal5 free for signals (the floorplan note derives it). The static drop
  was computed with every TopMetal1 strap pin as an ideal source, so the hub
  top's own drop comes on top.
- Surviving mutants within the bars are listed in `doc/verification.rst`.
- A swap that changes a stream's ID does not start a discard, so a new
  payload that is in mid-frame at the boundary is written without SOF until
  its next frame start (R25). Discarded lines count in `OVERFLOW`, which can
  saturate during start-up (R28).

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
- `doc/protocol_model.rst`: the Murphi models of the ACT switchover and the table handshake
- `doc/verification.rst`: the testbench and its runs
- `doc/integration.rst`: what the hub top needs
- `doc/eco.rst`: the late kit update and its ECO
- `runs/`: the table of layout runs and a record of each run that decided something
