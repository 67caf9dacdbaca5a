r28: clock buffers spread over the rails
========================================

Release 1.2 (run r27) missed two of its targets against release 1.1: static
drop (0.133% on VDD and 0.157% on VSS for the frozen database, against
0.113% and 0.116%) and current density (0.359 of the DC limit, against
0.279). Both limits held. r28 finds the cause and makes five attempts at
it. Each attempt rebuilt both databases from the floorplan on, from release
1.2's synthesized netlist, in a build folder of its own, and was judged
by sign-off's ``power`` and ``ir`` checks
(``--only power,ir``, one run for each database) and by
``scripts/current_density.py`` on those runs' current files, and from
attempt 2 on also by sign-off's ``slack`` check. No whole sign-off run,
extra-rule DRC or release run was made on them.

Cause
-----

The grid's Metal1 rails reach TopMetal1, which sign-off holds at the
supply, only through the via stacks at the strap crossings. A stack has
about 42 ohm: Via1 to Via4 in arrays of two 20 ohm cuts, and TopVia1. The
drop at a cell is therefore mostly its nearest stacks' current times
42 ohm. The ``ir`` runs' current files give the stack currents:

.. list-table::
   :header-rows: 1

   * - database
     - largest VDD stack current
     - largest VSS stack current
     - worst drop VDD / VSS
   * - release 1.1, frozen
     - 32.1 uA
     - 32.8 uA
     - 1.360 / 1.389 mV
   * - release 1.2, frozen
     - 34.4 uA, at (1384.48, 619.92)
     - 37.2 uA, at (1573.48, 1220.94)
     - 1.598 / 1.884 mV

Three spots made release 1.2's figures, and clock buffers make all three:

- VSS, 1.884 mV: ``clkbuf_0_out_clk`` (``buf_8``, 32 uW) stands at the east
  edge, 43 um beyond the last VSS strap, with an output buffer and a hold
  buffer on the same rail end. Release 1.1 had the same buffer with the
  same power there, but its rail sent part of the current west to the next
  stack, while release 1.2's rail brought 10.5 uA more from the west.
- VDD, 1.598 mV, and the worst current density: east of the column, in
  x = 1335 to 1394 um and y = 597 to 624 um, seventeen ``buf_8`` of the
  output clock's tree stand together, most of them on rail ends that have
  no VDD stack for their first 50 um. Seven of them, of levels 1 to 6,
  drive a single buffer a few microns away.
- VSS, 1.70 mV: ``clkbuf_0_link_clk`` stands at x = 13.4 um, 48 um west of
  the first VSS strap.

The trees differ between the releases, as their placements do. Release
1.1's output tree had 8 levels and 25 buffers of fanout one, release 1.2's
has 10 levels and 71. The output tree's clock power rose by 0.735 mW.

To judge changes before sign-off, ``flow/rails.tcl`` models each rail as a
chain of 42 ohm stacks joined by 0.307 ohm/um of rail. Loaded with
sign-off's own power of each instance from r27, it put the worst drops at
the same four spots as sign-off, 0 to 25% above sign-off's values. It is
a guide for the flow, not a check.

Attempts
--------

1. After the tree is balanced, the clock tree stage spreads the tree's
   buffers over the rails. With the timer's power of each buffer, a rail
   span between two stacks may carry 14 uA of clock-buffer current, or one
   buffer alone with under a third of the budget beside it, and a rail end
   beyond its last stack 5 uA. A buffer on a span over budget moves to the
   nearest free site within 60 um and 16 rows. 290 buffers moved and 7 of
   the cluster's found no room. The drop fell below release 1.1's on both
   databases, but the moves lengthened the trees' wire by 1.7% (half
   perimeter), power rose over the 2% target, and current density stayed
   above release 1.1's at the cluster.
2. As attempt 1, but each buffer moves to the free site within 90 um and
   24 rows that adds the least clock wire (half perimeter of its input and
   output nets, and a quarter of the distance). 291 buffers moved, by
   49 um on average, none stayed over budget, and the trees' wire fell by
   0.5%. Drop and power met their targets on both databases. The worst
   current density moved away from the clock trees: a landing of the VDD
   stack at (250.48, 839.16), where two repeaters of 11 uW each and an
   ``inv_2`` of 7.8 uW stand on the rail of the lane front ends, and the
   landing of the VSS stack at (1497.88, 1583.82) beside a leaf buffer.
3. As attempt 2, with the budgets lowered to 10 uA and 4 uA, and a second
   spread at the end of the clock tree stage, after setup and hold repair,
   that takes the trees' buffers again and every data buffer and inverter
   whose power at the timer's default activity is 5 uW or more. The first
   spread moved 422 buffers and the second 104. Current density fell to
   0.225, far below release 1.1's, but the trees' wire grew by 1.4% over
   attempt 2's, power rose to 48.50 mW (frozen) and 49.54 mW (ECO), over
   the 2% target, and shift-mode hold at the fast corner came out at
   +0.065 ns, 1 ps under the target, on a crossing into the output domain.
4. Attempt 2's budgets (14 uA, 5 uA) with attempt 3's second spread. The
   first spread moved the same 291 buffers as attempt 2 and the second 72.
   Every target but one is met on both databases, with power 15 uW and
   29 uW inside the 2% target. The VDD side of current density fell to
   0.245 with the repeaters moved, but the VSS stack's landing at
   (1497.88, 1583.82) still carries 46.4 uA: two leaf buffers of the output
   tree (9.7 and 9.1 uW in sign-off, together 12.7 uA by the timer, under
   the 14 uA budget) stand on that span.
5. Attempt 4 with a span budget of 12 uA, which keeps two such leaf
   buffers apart. The first spread moved 358 buffers and the second 93.
   Current density fell to 0.249 and 0.251, but the trees' wire grew by
   0.6% over attempt 4's, repair added 7,800 um2 of cells, and power rose
   to 48.76 and 49.83 mW, 0.3 mW over the 2% target on both databases.

.. list-table::
   :header-rows: 1

   * - figure, frozen / ECO database
     - target (release 1.1)
     - release 1.2 (r27)
     - attempt 1
     - attempt 2
     - attempt 3
     - attempt 4
     - attempt 5
   * - static drop VDD (%)
     - 0.113 / 0.116
     - 0.133 / 0.134
     - 0.101 / 0.103
     - 0.108 / 0.111
     - 0.104 / 0.106
     - 0.109 / 0.112
     - 0.089 / 0.090
   * - static drop VSS (%)
     - 0.116 / 0.120
     - 0.157 / 0.165
     - 0.099 / 0.101
     - 0.101 / 0.103
     - 0.091 / 0.094
     - 0.101 / 0.103
     - 0.100 / 0.104
   * - current density (share of the DC limit)
     - 0.279 / 0.284
     - 0.359 / 0.361
     - 0.297 / 0.302
     - 0.292 / 0.306
     - 0.225 / 0.226
     - 0.290 / 0.294
     - 0.249 / 0.251
   * - power (mW)
     - 48.44 / 49.53 (release 1.1 + 2%)
     - 48.34 / 49.43
     - 48.55 / 49.62
     - 48.38 / 49.46
     - 48.50 / 49.54
     - 48.43 / 49.50
     - 48.76 / 49.83
   * - setup slack (ns)
     - +0.202 / +0.154
     - +0.211 / +0.175
     - +0.227 / +0.183 (flow)
     - +0.218 / +0.157
     - +0.378 / +0.184
     - +0.222 / +0.178
     - +0.563 / +0.265
   * - hold slack (ns)
     - +0.066 / +0.098
     - +0.086 / +0.106
     - +0.084 / +0.106 (flow)
     - +0.081 / +0.101
     - +0.065 / +0.104
     - +0.079 / +0.103
     - +0.072 / +0.105
   * - trees' wire, frozen, half perimeter (um)
     -
     - 293,958
     - 298,856
     - 292,519
     - 296,651
     - 292,347
     - 294,127

Attempt 4 is the flow from this run on (``flow/rails.tcl``, called twice by
the clock tree stage; ``doc/floorplan.rst``, Clock trees). The committed
flow, rebuilt in a fresh clone, gave attempt 4's final DEF again (SHA-256
``406eea344d0e8e9c``). Its worst drops are now at registers, not at clock
buffers: VDD 1.305 mV at ``g_lane[0].u_lane.pair_data[15]`` and VSS
1.217 mV at ``u_stream1.u_fifo.u_read.str_data[50]``.

Current density stays listed in ``signoff/pending`` with attempt 4's 0.290
and 0.294. Attempts 3 and 5 show that the figure can fall well below
release 1.1's, and what that costs: their extra moves lengthen the trees
(and in attempt 5 repair added cells), and the power target, which
attempt 4 meets by 15 uW, leaves no room for that.

What was not run
----------------

The attempts' databases had no whole sign-off run, no extra-rule DRC and no
hand-off views checked. Their detailed routing ended with no violation, and
sign-off's ``power``, ``ir`` and (attempts 2 to 5) ``slack`` checks passed.
Attempt 1's slacks are the flow's own final figures.
