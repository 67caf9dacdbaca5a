Laoag-MSTRX specification
=========================

Laoag-MSTRX is the DisplayPort 1.4 multi-stream main-link receiver of the
monitor hub. It decodes, deskews and descrambles four HBR lanes, recovers the
64-slot MTP framing, steers every slot to one of four streams and hands each
stream to the hub as 64-bit words at the stream's own rate. It is one flat
block, ``mstrx``, in IHP SG13G2, with eight 256x32 two-port SRAMs. What is
seen at the ports and registers is given in the interface note, and the
floorplan in the floorplan note.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``link_clk``
     - PHY, half the symbol rate
     - 7.407 ns (135 MHz)
     - 220 ps
     - 50 ps
   * - ``out_clk``
     - hub stream clock
     - 7.142 ns (140 MHz)
     - 210 ps
     - 50 ps

The two clocks are asynchronous in mode ``func``. In mode ``shift`` the
tester drives both clock pins from one 25 MHz clock, so the two are timed as
one phase at 40 ns. ``scan_en`` and ``test_mode`` are held at 0 in ``func``
and at 1 in ``shift``. Timing is signed off at the slow corner (1.08 V,
125 C) for setup and at the fast corner (1.32 V, -40 C) for hold, with 5%
on-chip variation.

Every port delay counts from the mean clock arrival at the block's
registers. Lanes arrive 2.6 ns after ``link_clk``, configuration inputs
3.2 ns after ``out_clk``, and configuration and stream outputs must be valid
3.2 ns and 3.6 ns before the next ``out_clk`` edge. Ports are driven by
``sg13g2_buf_4`` and loaded with 20 fF. In mode ``shift`` every port has
25% of the period.

Each clock has its own reset. Assertion is asynchronous and release is
synchronized inside, except in test mode, where the tester owns the reset.

Units
-----

Every unit is one module, with the prefix ``mstrx_``. Stages are numbered
link-clock edges. The lane pins are sampled at L1, straight into the deskew
ring, so the block has no separate input register (see Latency). Signals
named below are registered at the stage given, unless marked combinational.
Every register group with an enable is clocked through ``mstrx_clock_gate``,
whose ``scan_en`` input comes from the port of that name.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - L1
     - ``mstrx_lane`` x4
     - deskew ring write from the pins, SR detect on the raw code groups
   * - L2
     - ``mstrx_lane``, ``mstrx_align``
     - deskew read at the lane's offset, two 8b/10b decodes with the disparity chain, errors, descramble, control decode
   * - L3
     - ``mstrx_framer``
     - slot count, lock, ACT, payload IDs fetched at L2, per-stream slot select
   * - L4
     - ``mstrx_extract`` x4
     - classify the eight bytes, MSA places, VB-ID capture
   * - L5
     - ``mstrx_extract``
     - compact the kept bytes, MSA capture
   * - L6
     - ``mstrx_pack`` x4
     - append to the residue, write the word being filled
   * - L7
     - ``mstrx_stream_fifo`` x4
     - SRAM write (the SRAM samples the L6 registers directly)

Instances in ``mstrx``: ``u_reset`` (``mstrx_reset_ctrl``),
``g_lane[0..3].u_lane``, ``u_align``, ``u_framer``, ``u_stream0`` to
``u_stream3`` (``mstrx_stream``, each holding ``u_extract``, ``u_pack``,
``u_fifo`` with its ``u_sram_lo`` and ``u_sram_hi``, and ``u_regen``),
``u_cfg`` and ``u_cfg_link``.

Resets and flush
~~~~~~~~~~~~~~~~

``mstrx_reset_ctrl`` holds both reset synchronizers and the exchange of reset
states.

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - meaning
   * - ``link_reset_n``
     - link
     - synchronized link reset, asynchronous assertion, active low
   * - ``out_reset_n``
     - out
     - synchronized output reset, likewise
   * - ``link_flush``
     - link
     - the link halves of all crossings are held empty
   * - ``out_flush``
     - out
     - the output halves of all crossings are held empty
   * - ``out_in_reset``
     - link
     - the output domain is in reset, as the link domain sees it
   * - ``link_in_reset``
     - out
     - the link domain is in reset, as the output domain sees it

A domain raises its reset state while its reset is asserted and holds it
until the other domain has echoed it back. Its flush ends only once the echo
of the cleared state has returned too. ``link_flush`` is therefore high while
``link_reset_n`` is low, while ``out_in_reset`` is high, and through both
round trips after either reset.

Lane front end
~~~~~~~~~~~~~~

``mstrx_lane`` (parameter ``DESKEW_DEPTH``) and ``mstrx_align`` are
connected between themselves as their author chooses. ``mstrx_align``
presents the aligned lanes at L2, decoded and descrambled.

.. list-table:: ``mstrx_align`` outputs, registered at L2
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``lanes_data``
     - 64
     - byte 4p + l is lane l's byte at position p (p = 0 earlier, 1 later), descrambled
   * - ``lanes_control``
     - 8
     - the byte is a control symbol
   * - ``lanes_error``
     - 8
     - the position had a code or disparity error
   * - ``lanes_aligned``
     - 1
     - alignment in force
   * - ``code_error_event``, ``disparity_error_event``
     - 8, 8
     - one bit per lane and position, pulses counted by ``mstrx_cfg_link``
   * - ``align_lost_event``
     - 1
     - pulse when alignment is cleared
   * - ``deskew_l0`` .. ``deskew_l3``
     - 6 each
     - each lane's delay in symbol times

Framer
~~~~~~

.. list-table:: ``mstrx_framer``
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``lanes_*``
     - in
     -
     - from ``mstrx_align``
   * - ``table_write``, ``table_stream``, ``table_slot``, ``table_id``
     - in
     - 1, 1, 6, 6
     - a write of the pending bank, held until ``table_done``; with ``table_stream`` set it writes stream ``table_slot[1:0]``'s pending ID
   * - ``table_read_slot``, ``table_read_stream``, ``table_read_active``
     - in
     - 6, 1, 1
     - a read of either bank, of a slot or of a stream's ID
   * - ``table_read_id``
     - out
     - 6
     - the entry read, one cycle after the address
   * - ``table_done``
     - out
     - 1
     - pulse when the held write has been performed
   * - ``slot_data``, ``slot_control``
     - out
     - 64, 8
     - the pair at L3, in the order of ``lanes_data``
   * - ``slot_select_0`` .. ``slot_select_3``
     - out
     - 2 each
     - bit p: the slot at position p belongs to that stream (one register copy per stream)
   * - ``slot_restart_0`` .. ``slot_restart_3``
     - out
     - 1 each
     - at L3, with the first pair steered by the new bank: the swap changed that stream's ID (also while unlocked, when lock loss forced the swap)
   * - ``locked``, ``lock_lost_event``, ``act_event``
     - out
     - 1 each
     - lock, and pulses for lock loss and for each swap

``slot_select`` is 0 for slot 0, while unlocked, and for a stream whose ID
is 0.

The stream IDs are banked beside the tables and swapped by the same select
flop. They are registered with the fetch, from the bank selected at that
edge, so the compare at L3 uses the IDs of the same bank as the slot entries.

Stream extraction and packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mstrx_extract`` and ``mstrx_pack`` are connected between themselves as
their author chooses. ``mstrx_extract`` takes ``slot_data``,
``slot_control`` and its own ``slot_select``, and holds the stream's MSA.

.. list-table:: ``mstrx_extract`` MSA outputs
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``msa_mvid``, ``msa_nvid``
     - 24 each
     - held MSA values
   * - ``msa_htotal``, ``msa_vtotal``, ``msa_hstart``, ``msa_vstart``, ``msa_hsync``, ``msa_vsync``, ``msa_hwidth``, ``msa_vheight``
     - 16 each
     - held MSA values
   * - ``msa_misc0``, ``msa_misc1``
     - 8 each
     - held MSA values
   * - ``msa_toggle``
     - 1
     - flips after the held values change, and again after ``out_in_reset`` falls, once no MSA is partly received
   * - ``msa_error_event``
     - 1
     - pulse for each discarded MSA
   * - ``msa_held``
     - 1
     - to ``mstrx_pack``: an MSA has been taken since the link reset

The held values only change when ``msa_toggle`` flips, at the same edge, and
stay stable for at least four link cycles after it.

We take the MSA at L5, one cycle after its bytes are classified, so that no
path runs from the slot pair into the held values or the toggle.

- At L4 we register, for each byte of the pair, whether it is an MSA byte
  for a place below 24 and its place, and whether an MSA of 24 bytes ended in
  the pair.
- At L5 the 24 shadow bytes are written from the registered pair. They are
  kept as three rows of eight lanes (place = 8 x row + lane), so each lane
  picks one byte of the pair and the row only selects the register. The bytes
  of one MSA have consecutive places, so two bytes of a pair share a lane only
  when an SS restarts the MSA inside the pair, and the later byte is kept.
  The earlier MSA is then either discarded or accepted. If it is accepted,
  its bytes in the pair end at place 23 and those of the new MSA begin at
  place 0, and with SE and SS they fit in eight bytes, so no lane is shared.
- In the cycle of an accept the held values take places 17 to 23 from the
  pair where the pair writes them, and every other place from the shadow as
  it stood before the edge. An accepted MSA has at most its last seven bytes
  in the pair, and the bytes of an MSA that an SS starts after the SE in the
  same pair fall in places 0 to 5, which the held copy never takes from the
  pair.
- The accept, the resend after ``out_in_reset`` falls and the four-cycle
  spacing between flips are decided at L5 as well. Two whole MSAs that end
  three cycles apart still leave the second one untaken, as the interface
  note states. ``msa_held`` rises at the edge of the first accept. A resend
  flip does not raise it, so a frame start before any MSA still leaves the
  stream discarding. A line after the SE has its first pixel
  byte in the pair of the SE or later, so its first word reaches the packer
  after ``msa_held`` has risen.
- The carried MSA count reads as 25 once it is past 24, and this bound is
  taken where the count is read rather than before its register. The resend
  is judged from the carried state at L5, so neither lengthens the path from
  the pair.
- The resend after ``out_in_reset`` falls waits while an MSA is partly
  received, that is while 1 to 24 data bytes have come since its SS, and for
  four cycles after the last flip, because a flip would
  keep that MSA from being taken if it ended within four cycles. An MSA
  taken while the resend waits sends the new values and serves as the
  resend. On a stream of one slot the wait can last one MSA, about 220 link
  cycles.
- An SS in the pair leaves room for at most seven MSA bytes after it, so an
  MSA can only be complete at an SE with no other event before it in the
  pair. We test for 24 bytes on the carried count and the data bytes before
  the SE alone, and any byte after an SS in the pair is always below place
  24.

At L5 each run of pixel bytes is compressed over its gaps in steps of 1, 2
and 4 bytes, driven by each byte's count of gaps below it. Each byte of
``append_data`` then takes its byte of the first run through a select on
the decoded residue, which comes from registers.

.. list-table:: ``mstrx_pack`` to ``mstrx_stream_fifo``, link domain
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``write_enable``, ``write_address``, ``write_data``
     - pack to FIFO
     - 2, 2 x 8, 2 x 32
     - one write port for each memory (index 0 for ``u_sram_lo``): the half that gained bytes, at its word's address (L6 registers, sampled by the SRAM at L7)
   * - ``word_start``
     - pack to FIFO
     - 1
     - a word took the next address in this cycle's writes; at most one a cycle
   * - ``close``, ``close_sof``, ``close_eol``, ``close_short``
     - pack to FIFO
     - 1 each
     - the oldest open word is settled, with its marks (SOF, EOL, no second half); at most one a cycle
   * - ``line_space``
     - FIFO to pack
     - 1
     - a line may start: four free words and six free mark entries, counting the words whose start is in flight
   * - ``word_space``
     - FIFO to pack
     - 1
     - a further word may be started within the line: four free words
   * - ``drop_count``
     - pack to ``mstrx_cfg_link``
     - 2
     - words dropped this cycle
   * - ``discarding``
     - pack to ``mstrx_cfg_link`` and the read side
     - 1
     - the stream discards its lines until a frame start (``DISCARDING`` bit), registered

Word addresses count from 0 after ``link_flush``. Both space signals are 0
during ``link_flush``. Words take their addresses and close in address
order. Each memory's port takes the oldest half that has gained bytes and
is not yet written. A word takes the next address through the first write
of its first half, when every older word had an address or was dropped at
the start of the cycle. Its second half can go through the other port in
the same cycle. A line start behind the oldest word without an address is
decided in the same cycle, through the other port when the oldest is written
without a second half, or through the port that the line's memory gives when
the oldest is dropped, so up to two words are written or dropped in a cycle.
Refused lines of one byte arrive four in three cycles as well, and a frame
start behind them must not wait for them one a cycle.
The packer chooses a line's memory when its first word takes an address,
from the newest word that has one, and the extractor tells it which halves
gain bytes in each cycle.

The packer holds its words in a queue of four entries, each with 64 data
bits and its flags. We keep the data path narrow in two ways.

- Each entry's next word is its stored word, cleared when a word begins in
  the entry, with the bytes that reach it in the cycle ORed in. A write port
  settles its entry and half first and then takes that half of the entry's
  next word, so the bytes are merged once per entry and not again per port.
- Words with an address hold consecutive addresses in queue order, and the
  newest of them holds the one below the next address. The entries keep no
  address. A rewrite of a half takes the next address less the number of
  words with an address from the rewritten word to the newest, which the
  port's search for the oldest half still to be written counts as it goes.

On ``slot_restart`` the extractor ends an open line with EOL before the pair's
bytes and clears the rest of its parsing state as at reset, keeping only the
held MSA. It drops an MSA in progress without an error pulse, and waits for a
VB-ID with bit 0 set before it marks a frame start. The discard state of the
interface note is held in ``mstrx_pack``. It is set by ``link_flush`` and by
every word that the packer drops for want of space, and is cleared when a line marked as a frame start begins while an MSA
received since the link reset is held and the line is given space.

Stream FIFO, regenerator and outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mstrx_stream_fifo`` holds both halves of one stream's FIFO, its mark queue,
its two SRAMs, its read side and its output registers, which drive the
``strN_*`` ports. ``mstrx_regen`` takes the MSA crossing and paces the reads.
The two are connected between themselves as their author chooses.

.. list-table:: Output-domain register fields
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``start_level``, ``fill_target``, ``trim_shift``
     - ``mstrx_cfg`` to stream
     - 9, 9, 4
     - set-up registers of the interface note
   * - ``fill``
     - stream to ``mstrx_cfg``
     - 9
     - readable words
   * - ``rate_loaded``, ``started``, ``link_side_reset``
     - stream to ``mstrx_cfg``
     - 1 each
     - ``STREAM_STATUS`` bits
   * - ``underrun_event``
     - stream to ``mstrx_cfg``
     - 1
     - pulse for each counted underrun

The read side reads both memories at a word's address into one prefetch
slot. It keeps the memory of the current line's first halves, starting from
the low memory after a flush, and changes it after every EOL word whose
mark says it has no second half. The halves are put in order between the
slot and the output register, and such a last word leaves with bytes 4 to 7
at 0. A mark queue entry holds the word address, SOF, EOL and the
no-second-half flag.

The read side holds its output after a word with EOL has left until the fill
reaches ``start_level``, the last word of some queued line is readable, or
the link side discards and the fill is not 0. An EOL word is known to be
readable from a full prefetch slot that holds EOL, or from the oldest EOL
mark when its address lies below the synchronized write pointer, since a
mark can be seen up to a few cycles before its word. Marks and words are
published in address order, so the oldest EOL mark's word is readable
whenever any queued line's last word is. The head mark is the mark of the
oldest word whose SRAM read has not been issued. Behind it a search pointer
steps through the queue, inside the synchronized mark pointer's window, over
one non-EOL mark a cycle, and rests on the first EOL mark until the head
takes it. It shares the head register's entry multiplexer in the cycles in
which the head does not load. Behind a line cut for want of space, which
has no EOL mark, the head holds the next frame's SOF mark and the search finds
that frame's first line end. The stream's ``discarding`` level crosses to
the read side through ``mstrx_sync``. While it is high and the fill is 0,
the read side is between lines and holds.

The regenerator's increment is step plus trim, bounded as the interface note
says. The floor is decided a cycle ahead from the next cycle's trim and
step, and a floored increment enters the accumulator's carry-save add as
step plus the complement of step / 8 with a carry-in. Each compare with the
trim is 25 bits wide, because where step / 8 or step - modulus lies outside
the trim's range the bound binds either always or never. When the cap binds
the accumulator keeps its value and issues a credit, which equals adding and
taking away the modulus.

Configuration
~~~~~~~~~~~~~

``mstrx_cfg`` (output domain) parses the port and holds the output-domain
registers. ``mstrx_cfg_link`` (link domain) holds the link-domain registers,
counters and event flags, and serves one request at a time. The request and
acknowledge between them are the only signals that cross, each through
``mstrx_sync``, with the address and data held.

Every event pulse and status signal named above reaches ``mstrx_cfg_link``
(link domain) or ``mstrx_cfg`` (output domain) directly.

Latency
-------

The specification bounds the time from the edge that samples a word's last
byte on the latest lane to the edge that writes the word into the SRAM at 8
link cycles. Three effects add up.

- A byte sampled at L1 is written at L7, six cycles later, when the latest
  lane's SR arrives in the earlier symbol position.
- When it arrives in the later position, that lane's pair waits one cycle for
  its second symbol, so the earlier symbol of the pair is written seven
  cycles after it was sampled.
- Each of the FIFO's two memories takes one half a cycle. Consecutive halves
  of a stream are in different memories, so with the shortest legal blanking
  at most three halves gain bytes in a cycle and at most two of them share a
  memory. Lines of one byte can start four in three cycles, so two words
  must be able to take addresses in one cycle, and a word whose halves fill
  in one cycle must be able to write both. With both, the write-port model
  of the protocol model note replays every line length from 1 to 200 bytes
  at every offset and both pair phases and finds no half written later than
  the cycle after it gained bytes.

The worst case is therefore 8, with no spare cycle. The lane pins are
sampled by the deskew ring itself to make room for the third effect, and no
stage may be added between L1 and L7. Lane skew is absorbed in L1 and L2
only.

Deskew
------

``DESKEW_DEPTH`` is the skew that a lane absorbs, in entries of two symbols,
so the default of 16 absorbs 32 symbol times. The ring holds
``DESKEW_DEPTH`` + 2 entries, because the newest entry is read one cycle
after it is written and a pair taken at the later symbol position spans two
entries. It stores raw code groups. The running disparity is followed on the
deskewed stream of each lane, which is the lane's own symbol order.

Memories
--------

The eight memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x
136.97 um), each behind ``mstrx_sram_2p``. Port A writes on ``link_clk`` and
port B reads on ``out_clk``. The wrapper ties the BIST inputs off, enables
every byte and ties ``A_DLY`` and ``B_DLY`` to 1. The macro has no collision
handling, so the read side never reads the word being written. The Gray
pointers, which lag by two synchronizer stages, guarantee it.

At the slow corner the macro's clock-to-DOUT is 5.26 to 5.40 ns, which
leaves about 1.2 ns of the output period after uncertainty and on-chip
variation. The read capture flops therefore sit beside the DOUT pins, and
the memory clock pins are tapped early in both clock trees. Write data needs
up to 1.03 ns of hold at the slow corner against a negative setup, which the
same early tap pays for.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - FIFO data and mark pointers
     - Gray code through two-stage synchronizers
   * - mark-queue entries
     - held data, qualified by the synchronized mark pointer
   * - MSA values
     - held data, qualified by a synchronized toggle
   * - configuration request and acknowledge
     - two-stage synchronizers, with address and data held
   * - reset states
     - two-stage synchronizers
   * - raw resets
     - reset synchronizers

A word's mark is pushed at least two link cycles before the data pointer
that publishes it, so the read side never sees a word before its mark.

Size
----

The plan put the block at about 31,000 cells. The first synthesis of the
whole design counted twice that, and no legal ``DESKEW_DEPTH`` comes near
the plan, so the planned size is corrected here and nothing is padded or
cut. ``DESKEW_DEPTH`` stays at 16, which gives the 32 symbol times of skew
that the requirements plan for.

.. list-table:: Whole design, synthesized with the project's script (``make size``, RTL frozen for release 1.1)
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - cells
     - registers
     - area (um2, SRAMs included)
   * - 8
     - 55,509
     - 11,165
     - 1,732,998
   * - 16
     - 57,388
     - 11,937
     - 1,783,798
   * - 32
     - 61,668
     - 13,477
     - 1,887,664

Earlier counts of depths 8 and 32 were taken on older RTL and put depth 32
below depth 16. Release 1.0's RTL gave 70,250 cells at depth 16 with the
synthesis settings of that release (68,048 at 8 and 75,226 at 32).

The table below accounts for the routed standard-cell area by unit
(``make account`` on the routed database of each run). A combinational cell
counts with the unit that most of its loads one stage nearer to a register
belong to. Clock tree, clock gates, scan buffers and hold buffers have rows
of their own.

.. list-table:: Routed standard-cell area by unit
   :header-rows: 1

   * - unit
     - plan (cells)
     - release 1.0, run r19 (cells)
     - release 1.0, run r19 (um2)
   * - lane front ends and alignment
     - 5,200
     - 11,138
     - 211,755
   * - framer and slot tables
     - 2,000
     - 4,330
     - 90,056
   * - extractors and packers (four)
     - 7,000
     - 41,708
     - 629,698
   * - stream FIFO control and mark queues (four)
     - 3,200
     - 11,046
     - 241,079
   * - rate regenerators (four)
     - 2,600
     - 7,996
     - 134,307
   * - configuration and status
     - 1,500
     - 3,895
     - 66,721
   * - reset control
     -
     - 49
     - 1,459
   * - clock tree, clock gates, scan and hold buffers
     - 3,000 to 9,000
     - 6,447
     - 83,701
   * - total
     - 31,000
     - 86,609
     - 1,458,776

In release 1.0 the extractors and packers took 43% of the area. Each
extractor classified eight bytes in parallel, decoded every MSA byte's place
against all 24 places, and placed its runs by comparing every byte's place
with every output slot, and each packer merged the cycle's bytes into its
four-word queue once for each write port. The FIFO row held the 2,032 tie
cells of the SRAMs' tied pins. The RTL frozen for release 1.1 keeps the
function and takes the MSA by lane at L5, compacts each run over its gaps, merges bytes once per
queue entry and counts the packer's addresses instead of storing them.
