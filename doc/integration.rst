Integration notes
=================

``mstrx`` is handed to the hub top as a hard block. These notes give what the
top needs beyond the interface note: views, clocks, resets, timing budgets,
supplies and layers. Figures are from run r18 and its sign-off runs.

The hub top integrates the ECO database, which is closed on the updated kit
(``make handoff-eco``, views in ``build/mstrx/eco/handoff/``). The frozen
database's views (``make handoff``) stand beside it for comparison, with the
same ports, pins, outline and macros.

Views
-----

``make handoff`` builds every view into ``build/mstrx/handoff/`` from the
routed database, then checks each one. The target fails when a check fails
or cannot run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - check
   * - layout
     - ``mstrx.gds``, a copy of the merged GDS
     - the only top cell is ``mstrx``
   * - abstract
     - ``mstrx.lef``
     - reads with the technology LEF that sign-off reads (the kit update's
       copy for the ECO database), has every RTL port bit with its
       direction and no other signal pin, VDD and VSS on TopMetal1 only,
       obstructions on Metal1 to Metal5 and nothing on TopMetal2
   * - gate-level netlist
     - ``mstrx.v``, written from the routed database without fill cells
     - read and linked against the kit's Liberty in the parasitics check
   * - parasitics
     - ``mstrx_slow.spef``, ``mstrx_typ.spef``, ``mstrx_fast.spef``
     - each reads against ``mstrx.v`` with every loaded net annotated
   * - timing model
     - ``mstrx_slow.lib``, ``mstrx_typ.lib``, ``mstrx_fast.lib``, mode
       ``func``, each written in a session with that corner alone
     - each reads in OpenSTA and has every RTL port bit with its direction
   * - constraints
     - ``mstrx_func.sdc``, ``mstrx_shift.sdc`` and ``mstrx_common.sdc``,
       copied from ``constraints/``
     - none

The abstract closes every layer that the block routes (Metal1 to Metal5, and
TopMetal1 apart from the supply straps) over the whole die, so the top reaches
only the edge pins and the straps.

Parasitics are extracted once with the kit's reference rules
(``IHP_rcx_patterns.rules``), which are nominal and give the typical file. The
kit's minimum, nominal and maximum rule sets are not used directly, because
on this layout the nominal set gave 2.6 times the reference's total
capacitance. They serve only for the spread. The maximum set gave 11.5% more
than the nominal set and the minimum set 11.9% less. The slow file is
therefore the typical one with a capacitance unit of 1.12 pF, and the fast
file with 0.88 pF. Wire resistance is the same in all three.

The timing models are written from ``constraints/mstrx_views.sdc``, which reads
the functional constraints without the port drivers, because a model that
counted a driver would add its delay to every arc, the clock ports' included.
The models leave out exceptions given with ``-through`` or ``-to``. In these
constraints those are the bounds on paths between the two clocks, which start
and end inside the block. Mode ``shift`` has no model.

The 256 read data outputs of the SRAMs' write ports drive no load and have no
wire, so they are the only nets without parasitics.


Clocks and resets
-----------------

- ``link_clk`` comes from the PHY at 135 MHz and ``out_clk`` from the hub at
  140 MHz. The two are asynchronous. The exchange of reset states assumes that
  ``link_clk`` never gives two edges between two ``out_clk`` edges.
- Both clocks must run while either reset is released, because each domain
  waits for the other to echo its reset state.
- ``link_rst_n`` and ``out_rst_n`` may be asserted at any time for any length.
  Release is synchronized inside, except in test mode, where the tester owns
  both resets.
- In scan shift the tester drives both clock pins from one 25 MHz clock, with
  ``scan_en`` and ``test_mode`` at 1.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, so the
top's clock tree must deliver ``link_clk`` and ``out_clk`` to the block pins
balanced to its own registers at that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``lane*_sym``
     - ``link_clk``
     - input valid 2.6 ns after the edge
   * - ``cfg_in_*``, ``cfg_out_ready``
     - ``out_clk``
     - input valid 3.2 ns after the edge
   * - ``cfg_in_ready``, ``cfg_out_*``
     - ``out_clk``
     - output needed 3.2 ns before the edge
   * - ``str*``
     - ``out_clk``
     - output needed 3.6 ns before the edge
   * - every port, mode ``shift``
     - tester clock
     - 25% of 40 ns

Drivers are taken as ``sg13g2_buf_4`` and loads as 20 fF.

Supplies and layers
-------------------

- The supply pins are the TopMetal1 straps, VDD and VSS, running north to
  south across the block. The top joins them from TopMetal2.
- Signals use Metal1 to Metal5. TopMetal2 is left to the top, with no
  obstruction from the block.
- The straps are 2.2 um wide and run the die's full height. Each net's
  straps repeat every 75.6 um, VDD's first centred 23.68 um from the die's
  west edge, and the abstract gives every one. The top's TopMetal2 grid lands
  on them by vias wherever it crosses.
- The requirements allow 3% of static drop on each rail for the whole chip,
  and the two levels' drops add. The block's own drop, with every TopMetal1
  strap pin held at the supply, is 0.14% on VDD and 0.16% on VSS for the ECO
  database on the updated kit (0.12% and 0.16% for the frozen database), so
  the top may spend up to 2.86% on VDD and 2.84% on VSS up to the straps.
- The block has no metal fill and its sign-off ran without the density
  rules. Fill and the density check are done at the top.

Configuration
-------------

- After either reset, read ``LINK_STATUS`` until the lanes are aligned and
  the framer is locked, then load ``STREAM_ID``, the pending table and each
  stream's set-up registers, and send ACT on the link. Stream IDs take
  effect at the ACT's boundary, as the table does. The ACT swaps the banks,
  so write every ``STREAM_ID`` and the whole pending table before each ACT:
  the pending bank holds the allocation from before the last swap.
- After start-up, clear a stream's ``OVERFLOW`` once its ``DISCARDING`` bit
  reads 0, because the lines discarded while it waits for its first frame are
  counted. A stream whose ID is 0 never leaves discarding, since it has no
  frame to wait for.
- An access cut by an output reset may or may not have been performed, so
  read the register back after an output reset.

Scan
----

``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` sit on the
south edge, west of the column. The eight chains hold 11,954 flops, 1,494 or
1,495 each, with one lockup latch where chain 6 passes from the link domain
to the output domain (``doc/scan.rst``). In shift mode both clock pins take
the tester's 25 MHz clock, and ``scan_en`` and ``test_mode`` are 1.

Timing models and constraints
-----------------------------

The Liberty models are for mode ``func`` only and go with
``mstrx_func.sdc`` (which reads ``mstrx_common.sdc``). The slow model goes
with the slow corner (1.08 V, 125 C), the typical with 1.2 V, 25 C, and the
fast with 1.32 V, -40 C. Mode ``shift`` has no model, so the top times scan
shift from ``mstrx.v`` with the SPEF of each corner and ``mstrx_shift.sdc``.
