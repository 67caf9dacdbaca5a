Laoag-MSTRX scan chains
=======================

Every flop of ``mstrx`` is a scan flop and sits on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. The chains are stitched in the layout,
after global placement, so the synthesized netlist has none. The RTL ties
``scan_out`` low, and the stitch stage removes those constant drivers and
connects each port to the last flop of its chain.

Shift mode
----------

In shift mode ``scan_en`` and ``test_mode`` are held at 1 and the tester
drives ``link_clk`` and ``out_clk`` from one 25 MHz clock. Every scan flop
then takes ``SCD``, every clock gate is open through its ``SCE`` pin (tied
to ``scan_en`` in the RTL), and both resets come straight from their pins.
A pattern is shifted in through all eight chains at once, so a load takes
as many cycles as the longest chain holds flops.

Chains
------

The stitch stage counts the scan flops, traces each one's clock pin back
through clock gates and buffers to ``link_clk`` or ``out_clk``, and orders
them as follows.

- Each domain is walked in east-west rows 30.24 um high (eight cell rows),
  turning at the end of each row, from the south edge to the north edge.
  The rows west of the SRAM column, over the column and east of it are
  walked one zone after the other. A row across the whole die would hop
  over the column, and its hops would ride on functional nets through the
  channel mouths, the most crowded places of the layout.
- The walk of the link domain is followed by the walk of the output domain,
  and the combined sequence is cut into eight pieces of equal length.
- The first chains therefore hold only link-domain flops, the last only
  output-domain flops, and exactly one chain passes from one domain to the
  other.

Lengths differ by one flop at most. With the netlist of run r18 the stage
reports the following for its 11,954 scan flops.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - domains
     - lockup latches
   * - 0, 1
     - 1495
     - link
     - 0
   * - 2 to 5
     - 1494
     - link
     - 0
   * - 6
     - 1494
     - link, then output
     - 1
   * - 7
     - 1494
     - output
     - 0

The chain that changes domain may move from build to build, as the counts
of the two domains change. ``scan.rpt`` in the stitch stage's folder lists
every chain with its length, domains, first and last flop, and each lockup
latch with the flop that precedes it.

Lockup latches
--------------

Where a chain passes from one clock domain to the other, a lockup latch
(``sg13g2_dllrq_1``, named ``scan_lockup_CHAIN_N``) is placed between the
last flop of the first domain and the first flop of the second. Its
``GATE_N`` pin is on the clock net of the flop before it, so it is open
while that clock is low and holds through the high phase. The next domain's
rising edge then always samples the value launched one cycle earlier, even
with the two trees skewed against each other. ``RESET_B`` is tied high by
its own ``sg13g2_tiehi`` cell.

In functional mode ``scan_en`` is 0, so the latch output reaches only an
``SCD`` pin that is not selected, and the latch is not a functional path.

Rules
-----

- No chain ends on the first stage of a synchronizer (a register named
  ``stage1``). Its output would otherwise reach a port, and a synchronizer's
  first stage must feed only the second. Where the cut puts such a flop
  last, the nearest other flop of the chain is moved to the end.
- A chain may pass through synchronizer stages in its middle, because
  ``SCD`` is not selected in functional mode.
- Every scan port has a buffer next to its pin.
- ``scan_en`` and ``test_mode`` reach their loads through buffer trees with
  a fanout of 8 at most. The stage reports the largest fanout it finds in
  both trees.

Timing
------

From the clock tree on, the flow times shift mode beside functional mode,
with its own constraints at the slow and fast corners. Hold is repaired in
both modes with the same 0.1 ns margin, which covers the hops from each
``Q`` to the next ``SCD`` and the functional paths that shift mode times
between the two domains. In shift mode both clock pins carry one clock, so
the clock tree stage balances the two trees at their roots, as described
in *Laoag-MSTRX floorplan*, section Clock trees.

Checks
------

The floorplan check traces every chain in the stitched layout from its
``scan_in`` port through buffers, inverters and lockup latches to its
``scan_out`` port. It fails unless there are eight chains that together hold
every scan flop once, their lengths differ by one flop at most, and none
ends on a synchronizer's first stage. ``make scan-shift`` simulates the routed netlist in shift
mode and shifts a pattern through every chain, checking each ``scan_out``
bit against the stitch report's order.
