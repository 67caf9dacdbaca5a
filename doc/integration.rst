Integration notes
=================

``mstrx`` is handed to the hub top as a hard block. These notes give what the
top needs beyond the interface note: views, pins, clocks, resets, the
configuration handshake, timing budgets, supplies and layers. Figures are
from run r27, the release run of Release 1.2, and its sign-off runs.

The hub top integrates the ECO database, which is closed on the updated kit
(``make handoff-eco``, views in ``build/mstrx/eco/handoff/``). The frozen
database's views (``make handoff``, in ``build/mstrx/handoff/``) stand beside
it for comparison, with the same ports, pins, outline and macros.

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
(``IHP_rcx_patterns.rules``), which are nominal and give the typical file.
The slow file is the typical one with a capacitance unit of 1.12 pF and the
fast file with 0.88 pF, the spread that sign-off puts on its own extraction.
Wire resistance is the same in all three. In run r27 sign-off read 783.2,
699.3 and 615.4 pF of wire capacitance on the frozen database at the slow,
typical and fast corners, and 901.6, 805.0 and 708.4 pF on the ECO
database. The ECO database is extracted with the updated
kit's rules, whose Metal1 to Metal5 capacitance is 15% higher
(*Laoag-MSTRX kit update ECO*, The release), and spread in the same way.

The timing models are written from ``constraints/mstrx_views.sdc``, which reads
the functional constraints without the port drivers, because a model that
counted a driver would add its delay to every arc, the clock ports' included.
The models leave out exceptions given with ``-through`` or ``-to``. In these
constraints those are the bounds on paths between the two clocks, which start
and end inside the block. Mode ``shift`` has no model.

The 256 read data outputs of the SRAMs' write ports drive no load and have no
wire, so they are the only nets without parasitics.


Pins
----

Every signal pin is a 0.2 um wide rectangle at the die's edge, on Metal3 on
the west and east edges and on Metal2 on the south edge. No pin is on the
north edge. Positions are measured from the die's south-west corner on the
ECO database's abstract, and the frozen database has the same pins.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span along the edge (um)
     - clock
     - budget in mode ``func``
   * - ``lane0_sym``
     - west
     - Metal3
     - y 1901.3 to 2018.9
     - ``link_clk``
     - input valid 2.6 ns after the edge
   * - ``lane1_sym``
     - west
     - Metal3
     - y 1471.3 to 1487.2
     - ``link_clk``
     - input valid 2.6 ns after the edge
   * - ``link_clk``, ``link_rst_n``
     - west
     - Metal3
     - y 1072.3 and 1052.9
     -
     - reset asynchronous
   * - ``lane2_sym``
     - west
     - Metal3
     - y 940.4 to 956.3
     - ``link_clk``
     - input valid 2.6 ns after the edge
   * - ``lane3_sym``
     - west
     - Metal3
     - y 237.3 to 419.6
     - ``link_clk``
     - input valid 2.6 ns after the edge
   * - ``str0_*`` (67 pins)
     - east
     - Metal3
     - y 1487.2 to 1663.6
     - ``out_clk``
     - output needed 3.6 ns before the edge
   * - ``str1_*``
     - east
     - Metal3
     - y 1221.8 to 1320.9
     - ``out_clk``
     - output needed 3.6 ns before the edge
   * - ``out_clk``, ``out_rst_n``
     - east
     - Metal3
     - y 1051.3 and 1050.4
     -
     - reset asynchronous
   * - ``str2_*``
     - east
     - Metal3
     - y 741.3 to 796.7
     - ``out_clk``
     - output needed 3.6 ns before the edge
   * - ``str3_*``
     - east
     - Metal3
     - y 386.0 to 495.2
     - ``out_clk``
     - output needed 3.6 ns before the edge
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - south
     - Metal2
     - x 623.5 to 642.7
     - ``out_clk``
     - input valid 3.2 ns after the edge
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
     - south
     - Metal2
     - x 626.4 to 749.3
     - ``out_clk``
     - output needed 3.2 ns before the edge
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - Metal2
     - x 31.2 to 611.0
     - tester clock in mode ``shift``
     - 25% of the period in both modes

Budgets count from the mean clock arrival at the block's registers, so the
top's clock tree must deliver ``link_clk`` and ``out_clk`` to the block pins
balanced to its own registers at that arrival. In the release run the
port registers' clock arrivals lie within 0.186 ns of each other on the
ECO database and within 0.166 ns on the frozen one. Drivers are
taken as ``sg13g2_buf_4`` and loads as 20 fF. In mode ``shift`` every port
gets 25% of the 40 ns period.

Clocks
------

- ``link_clk`` comes from the PHY at 135 MHz, half the symbol rate, and
  ``out_clk`` from the hub's stream clock at 140 MHz. The two are
  asynchronous, and every path between them crosses in a synchronizer or is
  qualified by one (the specification's Crossings section).
- The exchange of reset states assumes that ``link_clk`` never gives two
  edges between two ``out_clk`` edges, which holds at these frequencies.
- Both clocks must run while either reset is released, because each domain
  waits for the other to echo its reset state.
- In scan shift the tester drives both clock pins from one 25 MHz clock,
  with ``scan_en`` and ``test_mode`` at 1.

Resets
------

``link_rst_n`` and ``out_rst_n`` may be asserted at any time for any length,
and each may be asserted alone. Assertion acts at once and release is
synchronized inside, except in test mode, where the tester owns both resets.
The interface note's Resets section gives the full behaviour. In short:

- ``link_rst_n`` alone clears the lanes, alignment, lock, both slot tables,
  both stream-ID banks, the MSAs and the link counters. The output domain
  flushes the FIFOs and keeps the stream outputs idle until the link domain
  is out of reset, and issues no credit until a new MSA arrives. The
  configuration port stays up. Accesses to link-domain registers report
  status 011 and are not performed, while output-domain registers stay
  accessible.
- ``out_rst_n`` alone clears the configuration port, the regenerators and
  the FIFO read sides, and holds ``cfg_in_ready`` low. The link domain
  keeps its alignment, lock and tables, drops FIFO writes (counted in
  ``OVERFLOW``) until the read side is back, and then lets each stream
  discard until its next frame start. An access in flight gets no response,
  so the hub reads the register back afterwards.
- No port accepts a transfer while the logic behind it is in reset, and the
  first access after either reset ends is served normally.

Configuration handshake
-----------------------

``cfg_in`` and ``cfg_out`` are 16-bit valid/ready ports on ``out_clk``. A
word moves at a rising edge at which valid and ready are both high, and the
block holds ``cfg_out_data`` and ``cfg_out_valid`` until ``cfg_out_ready``
takes the word. A packet is a header word (opcode, first register address,
count less one), followed for a write by one data word for each register.
The block answers every packet with the header, the read data and a status
word, and takes the next header only after the last response word has
left. ``cfg_in_ready`` is low while ``out_rst_n`` is asserted, while a
register access is in flight and while a response is being sent. Link-domain
registers are reached through one request and acknowledge handshake, one
access at a time, so an access to them takes a few cycles of each clock
(the interface note's Configuration port section).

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
  strap pin held at the supply, is 0.134% on VDD and 0.165% on VSS for the
  ECO database on the updated kit (0.133% and 0.157% for the frozen
  database), so the top may spend up to 2.83% on each rail up to the
  straps. The worst current density in the block is 0.361 of the
  technology LEF's DC limit, on a Metal1 rail.
- The block has no metal fill and its sign-off ran without the density
  rules. Fill and the density check are done at the top.

Start-up
--------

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

Scan
----

``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` sit on the
south edge, west of the column. The eight chains hold 11,937 flops, 1,492 or
1,493 each in the release run, with one lockup latch where chain 6 passes
from the link domain to the output domain (*Laoag-MSTRX scan chains*,
Chains). The scan
shift simulation shifts a pattern through every chain of both databases'
netlists. In shift mode both clock pins take
the tester's 25 MHz clock, and ``scan_en`` and ``test_mode`` are 1.

Spare cells
-----------

Both databases carry the same 102 clusters of spare cells for a later
metal-only fix, 2,652 cells and 36,273 um2 (2.7% of the routed standard-cell
area), placed as the floorplan note plans them (*Laoag-MSTRX floorplan*,
Spare cells). The ECO moved, resized and removed none of them. The hand-off
views list every spare with its cell, place and orientation in
``mstrx_spares.txt``. Instances are named ``spare_cNN_<cell>_<k>``.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in the block
   * - ``sg13g2_inv_2``
     - 2
     - 204
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - 102 each
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 204 each
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``, ``sg13g2_xor2_1``,
       ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - 102 each
   * - ``sg13g2_dfrbpq_1``, ``sg13g2_sdfrbpq_1``
     - 1 each
     - 102 each
   * - ``sg13g2_slgcp_1``
     - 1
     - 102
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - 612 and 102

Every spare input is tied to a tie cell of its own cluster: reset pins high
and all other inputs low, so spares neither switch nor load a clock tree,
and their outputs are open. The spare registers are in no scan chain. Every
register of the block is within 139.2 um (Manhattan, cell centre to the
nearest spare) of a cluster with two spare registers, 16 spare gates and a
clock gate. A fix in the block's metal that uses spares needs the block's
own sign-off again, and the top sees it only through new views.

Timing models and constraints
-----------------------------

The Liberty models are for mode ``func`` only and go with
``mstrx_func.sdc`` (which reads ``mstrx_common.sdc``). The slow model goes
with the slow corner (1.08 V, 125 C), the typical with 1.2 V, 25 C, and the
fast with 1.32 V, -40 C. Mode ``shift`` has no model, so the top times scan
shift from ``mstrx.v`` with the SPEF of each corner and ``mstrx_shift.sdc``.
