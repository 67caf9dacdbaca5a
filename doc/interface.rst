Laoag-MSTRX interface
=====================

``mstrx`` receives the four main-link lanes of a DisplayPort 1.4 multi-stream
link from the PHY, recovers the 64-slot MTP framing and hands up to four
streams to the hub as 64-bit words, each paced at its own pixel rate. This
note gives everything that can be seen at the ports and registers. The
testbench and the reference model are written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``link_clk``
     - in
     - 1
     -
     - link clock from the PHY, half the symbol rate (135 MHz)
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link-domain reset, active low
   * - ``lane0_sym`` .. ``lane3_sym``
     - in
     - 20
     - link_clk
     - two 10-bit code groups per lane and cycle
   * - ``out_clk``
     - in
     - 1
     -
     - hub stream clock (140 MHz), asynchronous to ``link_clk``
   * - ``out_rst_n``
     - in
     - 1
     - async
     - output-domain reset, active low
   * - ``strN_data`` (N = 0..3)
     - out
     - 64
     - out_clk
     - stream word, first byte in bits [7:0]
   * - ``strN_valid``
     - out
     - 1
     - out_clk
     - one word per cycle in which it is high
   * - ``strN_sof``
     - out
     - 1
     - out_clk
     - word is the first of a frame
   * - ``strN_eol``
     - out
     - 1
     - out_clk
     - word is the last of a line
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``
     - in, in, out
     - 16, 1, 1
     - out_clk
     - configuration requests
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``
     - out, out, in
     - 16, 1, 1
     - out_clk
     - configuration responses
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - held low in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains (``scan_out`` reads 0 in the RTL)

All outputs are registered. While ``strN_valid`` is low, ``strN_data``,
``strN_sof`` and ``strN_eol`` are 0. A transfer on a configuration port
happens at a rising ``out_clk`` edge at which valid and ready are both high.

Lane symbols
------------

In ``laneL_sym`` bits [9:0] hold the earlier code group and bits [19:10] the
later one. Within a code group bit 0 holds ``a``, the first bit on the wire,
so a code group reads ``{j,h,g,f,i,e,d,c,b,a}`` from bit 9 down to bit 0.
Code groups follow the 8b/10b code of ANSI X3.230 (Fibre Channel, clause 11).
A decoded byte holds ``A`` in bit 0 and ``H`` in bit 7.

Each lane keeps its own running disparity. It starts negative after reset,
runs from the earlier code group into the later one, and after every code
group takes the value that the received group leaves, whether or not that
group was in error. A code group that is in neither column of the tables is a
code error, and is taken as the data byte 00h before descrambling. A valid
group of the wrong column for the current running disparity is a disparity
error, and still decodes as its code says. Both errors are counted.

Control symbols
---------------

.. list-table::
   :header-rows: 1

   * - name
     - code
     - byte
     - where it is recognized
   * - SR (scrambler reset)
     - K28.0
     - 1Ch
     - MTP header
   * - ACT (allocation change trigger)
     - K28.3
     - 7Ch
     - MTP header
   * - BS (blanking start)
     - K28.5
     - BCh
     - stream slots
   * - BE (blanking end)
     - K27.7
     - FBh
     - stream slots
   * - SS (secondary-data start)
     - K28.2
     - 5Ch
     - stream slots
   * - SE (secondary-data end)
     - K29.7
     - FDh
     - stream slots
   * - SF (stream fill)
     - K30.7
     - FEh
     - stream slots

Any other control symbol in a stream slot is dropped.

Scrambler
---------

Data symbols are scrambled with the LFSR x^16 + x^5 + x^4 + x^3 + 1.
Control symbols are never scrambled. Each lane has its own LFSR. SR sets it
to FFFFh, so the symbol after SR is descrambled with FFFFh. Every other
symbol, data or control, advances it by eight steps, and a data byte ``d`` is
descrambled as below, bit 0 first (``s`` is the 16-bit state).

.. code-block:: text

   for i in 0..7:
       d[i] = d[i] xor s[15]
       s    = (s << 1) xor (s[15] ? 0039h : 0000h)

After reset the LFSR holds FFFFh. Scrambling at the transmitter is the same
operation. While the lanes are aligned, a position at which some lane shows
SR and every other lane shows SR or an error sets the LFSR of every lane, so
a lane whose SR was corrupted still descrambles the data that follows.

Lane alignment
--------------

Every lane absorbs up to ``2 x DESKEW_DEPTH`` symbol times of skew against the
other lanes (32 symbol times at the default ``DESKEW_DEPTH`` of 16, which is
a synthesis parameter from 8 to 32). Skew is taken at symbol granularity.

- While the lanes are not aligned, each SR seen on a lane is held for
  ``2 x DESKEW_DEPTH`` symbol times. When SR has been seen on all four lanes
  within that window, the lanes are aligned so that those four SRs leave
  together, in the earlier symbol position.
- Once aligned, every SR that leaves any lane is checked. SR on all four
  lanes is a hit. A position that holds a code or disparity error on a lane
  that lacks SR is unknown and changes nothing. Anything else is a miss.
- Two misses in a row, with no hit between them, or a loss of MTP lock clear
  the alignment and set the event flag ``ALIGN_LOST``. Until the lanes align
  again, the old alignment stays in use.
- When the lanes align, each lane's running disparity restarts from the
  column of its SR, so the alignment itself counts no disparity error.
  Symbols that the new alignment repeats are decoded and counted again, and
  symbols that it skips are neither decoded nor counted.
- ``LINK_STATUS`` shows the lanes aligned from the cycle in which the aligning
  SRs leave, and locked one link cycle later.

MTP framing and the slot tables
-------------------------------

After alignment, a link cycle carries a slot pair: slot ``2p`` in the earlier
symbol position and slot ``2p+1`` in the later, each one symbol on every lane.
An MTP is 64 slots (32 cycles). Slot 0 is the MTP header. Within a slot, the
byte order is lane 0, 1, 2, 3.

- A valid MTP header carries the same symbol on all four lanes: SR, ACT, or
  a data byte that descrambles to 00h. Any other header is bad.
- Lock is gained at the first SR that leaves the aligned lanes, and that pair
  becomes slots 0 and 1. Four bad headers in a row, or a loss of alignment,
  clear lock and set ``LOCK_LOST``. A new SR relocks. While locked, the slot
  count runs freely from 0 to 63. An SR elsewhere than slot 0 is dropped.
- No byte is steered to a stream while unlocked. A loss of alignment or lock
  ends no line or MSA and starts no discard, so after relock a stream's bytes
  continue the line or MSA that was open at the loss, unless a swap made at
  the loss restarts the stream.
- The payload-ID tables are two banks of 64 entries of 6 bits. One is
  active, the other pending. Entry 0 of both is always 0. Payload ID 0 means
  unallocated.
- An ACT header in MTP ``k`` swaps the two banks at the boundary between MTP
  ``k`` and ``k+1``. Every byte of MTP ``k`` is steered by the old active
  table and every byte of MTP ``k+1`` by the new one. After the swap the
  pending bank holds the allocation that was active before, so two ACTs with
  no write between them return to the first allocation.
- ACT is recognized only while locked, in slot 0, with K28.3 on all four
  lanes. If lock is lost between an ACT and its boundary, the swap is made at
  once.
- Each stream's payload ID is banked in the same way, as a pending
  ``STREAM_ID[N]`` and an active ``ACTIVE_STREAM_ID[N]``, and the ACT swaps
  them at the same boundary as the tables. A source can therefore replace one
  payload by another in the same slots with a single ACT: every byte of MTP
  ``k`` goes to the stream that served the old ID, and every byte of MTP
  ``k+1`` to the stream that serves the new one.
- The configuration port writes only the pending banks. A write that reaches
  the link domain between the ACT header and the boundary is held and
  performed just after the swap, into the bank that is then pending. Its
  response is sent only after it has been performed.

Streams
-------

Stream ``N`` serves the payload ID in ``ACTIVE_STREAM_ID[N]``. A slot
belongs to the stream if the active table holds that ID for the slot and the
ID is not 0. Two streams given the same ID both receive its slots. The bytes
of a stream are the bytes of its slots in arrival order. A stream's bytes are
read as below, in any state.

- SF, and any control symbol that the table above does not list for stream
  slots, is dropped.
- BE starts a line. The data bytes that follow up to the next BS are the
  line's pixel bytes. A BE inside a line ends that line first.
- BS ends the line, if one is open. The next three data bytes are VB-ID,
  Mvid[7:0] and Maud[7:0]. Only VB-ID is used: when its bit 0 (vertical
  blanking) is 1, the next line starts a new frame. A BE, SS or SE before
  them ends this wait.
- SS starts the main stream attributes (MSA), which are the 24 data bytes up
  to SE, in the order of the table below. An MSA with any other length is
  discarded and counted in ``MSA_ERRORS``, at most one in a link cycle. An
  MSA that ends fewer than four link cycles after the held MSA was last taken
  or sent again to the output domain is not taken and not counted. A source
  sends one MSA a frame, in vertical blanking, so neither limit arises in
  DisplayPort traffic. An SS inside an MSA starts it again, and a BS or BE
  inside an MSA ends it, and the MSA is then discarded and counted in the
  same way. Bytes between SS and SE are never pixel bytes, and SS or SE inside a
  line end the line.
- All other data bytes outside a line are dropped.

After reset no line is marked as a frame start until a VB-ID with bit 0 set
has been received.

When a swap changes a stream's active ID, the stream starts afresh at the
boundary, since its bytes now come from another source. A line that is open
there ends at the boundary, and its last word carries EOL. All other parsing
state clears as at reset (an MSA being received is discarded without being
counted, and the three bytes owed after a BS are no longer expected), and no
line is marked as a frame start until a VB-ID with bit 0 set has been
received from the new payload. Only the held MSA stays, and it paces the
stream until the new payload's first MSA arrives. The restart also happens
when lock is lost with a swap due and the swap is made at once. A swap that
leaves a stream's ID as it was changes nothing in that stream.

A payload that a swap moves from one stream to another starts in the new
stream at its next BE, so the pixel bytes of a line in progress at the
boundary are dropped there as bytes outside a line. The new payload's lines
before its first frame start are written without SOF.

A link cycle carries at most eight bytes of a stream, and the receiver keeps
the first and the last line that have pixel bytes in one cycle. A line that
both starts and ends between them in the same cycle, which only BE-separated
lines of one to four pixel bytes can give, is dropped, and its word counts
in ``OVERFLOW``.

.. list-table:: MSA bytes, most significant byte first
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 2
     - Mvid
   * - 3, 4
     - Htotal
   * - 5, 6
     - Vtotal
   * - 7, 8
     - Hstart
   * - 9, 10
     - Vstart
   * - 11, 12
     - HSP and HSW
   * - 13, 14
     - VSP and VSW
   * - 15, 16
     - Hwidth
   * - 17, 18
     - Vheight
   * - 19 to 21
     - Nvid
   * - 22
     - MISC0
   * - 23
     - MISC1

The pixel bytes of a line are packed densely into 64-bit words, the line's
first byte in bits [7:0] of its first word. Every line begins a new word. A
line's last word may be short, and its unused bytes are 0. The first word of
the first line of a frame carries SOF, and the last word of every line carries
EOL. A one-word line carries both. A line without pixel bytes makes no word.

Bits per pixel
--------------

The regenerator takes bits per pixel from MISC0. MISC0[7:5] gives the bits
per component (000 6, 001 8, 010 10, 011 12, 100 16). MISC0[2:1] gives the
format (00 RGB and 10 YCbCr 4:4:4 at three components, 01 YCbCr 4:2:2 at
two). Any other code gives 0. Such an MSA, and one with Mvid or Nvid 0,
loads nothing, and the stream keeps the rate it has (none after a reset).

Stream FIFOs
------------

Every stream has a FIFO of 256 words written on ``link_clk`` and read on
``out_clk``, and a queue of 16 line and frame marks. The FIFO is two
memories of 256 x 32 bits, each with its own write port. A word is stored at
one address, with its first half (bytes 0 to 3) in one memory and its second
half (bytes 4 to 7) in the other.

- Within a line, the first halves of all words are in the same memory.
- A line's first half goes into the memory that did not take the last half
  written before it, so the halves written into a stream's FIFO alternate
  between the two memories. Lines that are dropped write nothing and do not
  count. After a reset or a flush the first line begins in the low memory
  (``u_sram_lo``). A restart at an ACT boundary does not change the rule.
- A line's last word whose bytes all fit in its first half has no second
  half, and the other memory is not written at that address. The stream port
  gives its unused bytes as 0, as for every short word.

Each memory takes one half a cycle, the oldest that holds unwritten bytes.
Words take their addresses in order, up to two a cycle, and a word's second
half is never written before its first. With at least the shortest legal
blanking between lines (BS, VB-ID, Mvid[7:0], Maud[7:0] and BE, five stream
symbols), every half is written in the cycle in which it gains bytes or in
the next one.

A word's last byte is therefore written into the FIFO at most 8 link cycles
after the edge at which the last of the four lanes presents its symbol of the
slot holding that byte, for any stream whose lines are separated by at least
the shortest legal blanking. That write is at the memory port, so the
testbench measures it there. Lines separated by a BE alone, without BS, are
outside the DisplayPort format. The receiver takes them as described below,
but their words can be written later.

A word becomes readable once its marks are settled, which is when the
stream's next pixel byte, or the BS, SS, SE or BE that ends its line, has
been seen. The write side publishes a word 3 link cycles after settling it,
and the read side takes the pointer through two synchronizer stages and a
binary register, so ``FILL`` counts the word at most 3 link cycles and 5
output cycles after it is settled. Given a credit, the word can leave on
the stream port 2 output cycles after that. Words are settled one a cycle,
in address order, and the packer holds four words between their first byte
and their settling. Words that the FIFO refuses, and the words of discarded
lines, take places too, until each is the oldest and complete (eight bytes,
or the end of its line). Lines of 25 bytes or fewer at the shortest
blanking on 63 slots complete more words than the stream port can read, so
such lines can only come in bursts. A line that finds the packer's four
words taken is dropped for want of space, as below.

The mark of a line's last word also says whether the word has a second half.
The read side therefore knows, from the marks alone, that the next line
begins in the other memory exactly when a line ended with a word that has
no second half. A line cut short for want of space ends with a full word, so
it needs no mark for this.

- A line starts only if the FIFO has four free words and the mark queue six
  free entries, as the write side sees them. The entries allow for the
  marks still owed by the words that the packer holds. Otherwise the whole line is
  dropped. The write side sees reads a few link cycles late, so a FIFO can
  refuse a line with up to six words still free.
- A further word of a line also needs four free words as the write side
  sees them. A line that finds the FIFO full part way through loses its remaining
  bytes, and its EOL with them. The words it has already written stay in the
  FIFO and are read without EOL.
- A full FIFO is never written. A dropped word never pushes a mark, so words
  and marks are always dropped together.

A stream that has lost words waits for a frame start before it writes again,
so that the hub never receives the rest of a damaged frame. The stream
discards every line, and counts each of its words in ``OVERFLOW[N]``, from
the following events until the first line marked as a frame start that
arrives while the stream holds an MSA received since the link domain's last
reset:

- the end of a link-domain reset, which clears the held MSAs,
- the end of the flush that follows an output-domain reset, during which the
  FIFO is not written,
- any word dropped for want of space: a line refused at its start, a line
  cut short by a full FIFO, or a line that found the packer's queue full.

A line arrives when its first word is written, so a frame start whose first
word is written after the event ends the discard.

A line dropped because it was packed between two others in one cycle is
counted in ``OVERFLOW[N]`` but starts no discarding, because no space was
wanting.

While a stream discards, its bit in ``DISCARDING`` is set. A stream that
starts mid-frame after a link reset therefore writes nothing until the next
MSA and the frame start after it, and the first word that it writes carries
SOF. Discarded lines count in ``OVERFLOW[N]`` too, so the counter can
saturate during start-up and is best cleared once ``DISCARDING`` reads 0.

On the read side a stream whose FIFO is empty while the link side discards
is between lines. Its credits are dropped without counting as underruns, and
its next word waits by the start rule, as after an EOL (see Rate
regeneration). While the link side still discards, any readable word ends
that wait, so the words of a line cut short leave at the stream's rate and
do not leave the stream counting underruns until the next frame.

Rate regeneration
-----------------

Each stream's reads are paced by a credit accumulator on ``out_clk``. When an
MSA with non-zero Mvid, Nvid and bits per pixel has reached the output
domain, the regenerator loads step and modulus from it. The accumulator adds
an increment formed from them and the trim:

.. code-block:: text

   step      = Mvid x bpp x 27
   modulus   = Nvid x 896
   trim      = (fill - FILL_TARGET) << TRIM_SHIFT       (signed)
   increment = step + trim, at least step - (step >> 3), at most modulus

Step and modulus follow from the 270 MHz symbol rate, the 140 MHz output
clock and 64-bit words. ``fill`` is the number of readable words as the read
side sees them, words already taken into the read side's prefetch included.
``trim`` is saturated to plus or minus 2^23 - 1 before the bounds apply, and
``step >> 3`` is step divided by 8, rounded down. In every output cycle, once
the stream has started:

.. code-block:: text

   sum = acc + increment
   if sum >= modulus:  acc = sum - modulus, issue a credit
   else:               acc = sum

The accumulator is 36 bits wide and updates in every output cycle. The
increment never exceeds the modulus, so a stream issues at most one credit a
cycle, and ``acc``, which starts at 0, stays below the modulus. A load
leaves ``acc`` as it is, so after a load of a smaller modulus ``acc`` can
lie at or above the new modulus. It then issues a credit in every cycle and
falls by modulus - increment a cycle (0 while the increment is the modulus)
until it lies below. It never grows there, so the accumulator cannot
overflow for any MSA. The lower bound paces a stream whose words wait at no
less than 7/8 of its MSA's rate, so the trim corrects the rate but never
stops it. A credit reads one word, which leaves on the stream port at the
next ``out_clk`` edge.

Every line waits for the same start rule. After a flush, and after every
word with EOL has left, the next word leaves only once one of these holds,
tested from the output cycle after the EOL word left, so the credit of that
cycle is dropped:

- the fill has reached ``START_LEVEL``,
- the last word of any line in the FIFO is readable,
- the link side discards and the FIFO holds a readable word.

Until then credits are dropped and not counted, so a line that begins after
blanking with only a few words written does not run dry inside the line.
The second condition starts lines shorter than ``START_LEVEL`` words, and
the third lets the words of a line cut for want of space leave, since a
full FIFO may never reach ``START_LEVEL``. The words read per output cycle
over a stretch that holds a line end are therefore fewer than step and
modulus give, and the trim makes up for them over the following lines.

A credit that finds the FIFO empty counts in ``UNDERRUNS[N]`` if the last
word read did not carry EOL, the link side is not discarding, and the FIFO
has not run empty while the link side discarded since that word left.
Otherwise it is dropped, and ``trim`` is held at its last value while the
FIFO stays empty. The discard state reaches the read side through a two-
stage synchronizer. When the discard ends before the FIFO has run empty, the
next frame's first word follows the cut line's words, without an EOL between
them and without a wait for ``START_LEVEL``, and credits that then find the
FIFO empty count as underruns.

No credit is issued until step and modulus come from an MSA taken since the
later of the two resets. A new MSA loads step and modulus together, at one
edge. The load comes 17 output cycles after the MSA reaches the output
domain (the ``out_clk`` edge at which it leaves a two-stage synchronizer),
and the next accumulator update uses the new values. An MSA that arrives
meanwhile takes the place of the one being loaded, so MSAs that arrive
fewer than 17 output cycles apart leave the earlier rate in force until
they stop.

Configuration port
------------------

The hub's AUX controller sends packets on ``cfg_in`` and receives a response
for every packet on ``cfg_out``. A packet starts with a header word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [15:13]
     - opcode: 001 write, 010 read
   * - [12:4]
     - first register address
   * - [3:0]
     - number of registers less one

A write packet carries one data word for each register, which is written at
the address and those above it. A read packet carries no data word. Any other
opcode is illegal, and the packet is then taken to be the header alone.

The response echoes the header word, then for a read gives one data word for
each register, and then ends with a status word whose bits [2:0] are 000 for
success, 001 for an illegal opcode, 010 for an address error and 011 for an
access cut by a link-domain reset. Bits [15:3] are 0. When several errors
occur the first one is reported.

- Registers are accessed one at a time, in address order. The next packet's
  header is taken only after the previous response has been sent, so
  accesses never overlap and are performed in the order they arrive.
- ``cfg_in_ready`` is low while ``out_rst_n`` is asserted, while a register
  access is in flight and while a response is being sent.
- A write to a read-only or unmapped register writes nothing and reports an
  address error. A read of an unmapped register returns 0 and reports an
  address error.
- An access to a link-domain register while the link domain is in reset, or
  one that a link reset cuts, is not performed and reports 011. Such a read
  returns 0, and the packet's remaining registers are not accessed (reads of
  them return 0).
- An access cut by ``out_rst_n`` gets no response and may or may not have
  been performed, so the hub reads the register back after an output reset. A read then
  returns 0. The remaining registers of that packet are not accessed.

Registers
---------

Addresses are in 16-bit words. Counters saturate at FFFFh and are cleared by
a write of any value. A hardware event in the cycle of a clear counts after
it, leaving 1. Event flags are cleared by writing 1 to them, and an event in
the cycle of a clear keeps the flag set.

.. list-table:: Link domain (reached through the configuration handshake)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 000h + s
     - ``PENDING_TABLE[s]``
     - RW
     - 0
     - [5:0] payload ID of slot s in the pending bank; s = 0 reads 0 and ignores writes
   * - 040h + s
     - ``ACTIVE_TABLE[s]``
     - RO
     - 0
     - [5:0] payload ID of slot s in the active bank
   * - 080h + N
     - ``STREAM_ID[N]``
     - RW
     - 0
     - [5:0] payload ID of stream N in the pending bank, 0 for none
   * - 084h
     - ``LINK_STATUS``
     - RO
     - 0
     - [0] aligned, [1] locked
   * - 085h
     - ``LINK_EVENTS``
     - W1C
     - 0
     - [0] ``ALIGN_LOST``, [1] ``LOCK_LOST``, [2] ACT seen, [7:4] code error on lane 3..0, [11:8] disparity error on lane 3..0
   * - 086h
     - ``ACT_COUNT``
     - RO
     - 0
     - number of table swaps, modulo 2^16
   * - 087h
     - ``DISCARDING``
     - RO
     - 000Fh
     - [3:0] stream N discards its lines until a frame start
   * - 088h + L
     - ``CODE_ERRORS[L]``
     - counter
     - 0
     - code errors on lane L
   * - 08Ch + L
     - ``DISPARITY_ERRORS[L]``
     - counter
     - 0
     - disparity errors on lane L
   * - 090h + N
     - ``OVERFLOW[N]``
     - counter
     - 0
     - words dropped by stream N's FIFO
   * - 094h + N
     - ``MSA_ERRORS[N]``
     - counter
     - 0
     - MSAs of stream N discarded for their length
   * - 098h + L
     - ``DESKEW[L]``
     - RO
     - 0
     - [5:0] symbol times from lane L's SR to the symbol position in which the aligned SRs leave (0 or 1 on the lane whose SR came last), valid while aligned, saturating at 63
   * - 0A0h + N
     - ``ACTIVE_STREAM_ID[N]``
     - RO
     - 0
     - [5:0] payload ID served by stream N, 0 for none
   * - 0C0h + 16N + k
     - ``MSA[N][k]``
     - RO
     - 0
     - stream N's last MSA: k = 0 Mvid[23:16], 1 Mvid[15:0], 2 Htotal, 3 Vtotal, 4 Hstart, 5 Vstart, 6 HSP and HSW, 7 VSP and VSW, 8 Hwidth, 9 Vheight, 10 Nvid[23:16], 11 Nvid[15:0], 12 MISC1 in [15:8] and MISC0 in [7:0]; 13 to 15 unmapped

.. list-table:: Output domain, stream N at 100h + 16N
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0
     - ``START_LEVEL``
     - RW
     - 64
     - [8:0] fill at which reading starts and each line restarts; at most 237, since a word needs 4 free words as the write side sees them and on 63 slots up to 15 words are written while the fill crosses to the read side and the first read crosses back; above it a line longer than the FIFO can be cut while the reads keep up
   * - 1
     - ``FILL_TARGET``
     - RW
     - 128
     - [8:0] fill that the trim steers to; at most 237, as for ``START_LEVEL``, less what the fill gains within a line; above that the fill cannot safely reach the target, so the trim holds the reads below the MSA's rate (down to 7/8) and lines are cut where the data comes faster
   * - 2
     - ``TRIM_SHIFT``
     - RW
     - 4
     - [3:0] trim gain as a left shift
   * - 3
     - ``STREAM_STATUS``
     - RO
     - 0
     - [0] rate loaded, [1] started, [2] link side in reset
   * - 4
     - ``UNDERRUNS``
     - counter
     - 0
     - credits that found the FIFO empty inside a line
   * - 5
     - ``FILL``
     - RO
     - 0
     - [8:0] readable words as the read side sees them

Addresses from 140h up, offsets 6 to 15, and all addresses not listed are
unmapped.

Resets
------

Each domain has its own reset. Either may be asserted at any time and for any
length, including a pulse shorter than a clock period. Assertion takes effect
at once, and release is synchronized inside.

.. list-table::
   :header-rows: 1

   * - event
     - link domain
     - output domain
   * - ``link_rst_n`` alone
     - lanes, alignment, lock, both tables, both stream-ID banks, MSAs and counters clear; every stream discards until its next MSA and frame start
     - the FIFOs flush, outputs stay idle from at most 6 output cycles after ``link_rst_n`` falls until the link domain is out of reset, and streams wait by the start rule again; no credit is issued until a new MSA arrives; link-domain accesses report 011
   * - ``out_rst_n`` alone
     - FIFO writes stop and dropped words count in ``OVERFLOW`` until the read side is back, then every stream discards until its next frame start; the held MSAs are sent to the output domain again, each once its stream has no MSA partly received (1 to 24 data bytes since its SS) and four link cycles have passed since its held MSA was last taken or sent (an MSA taken meanwhile is sent instead)
     - configuration, regenerators and read sides clear; ``cfg_in_ready`` is low

The exchange of reset states below relies on the link clock never giving two
edges between two edges of the output clock, which holds at 135 and 140 MHz.
A domain leaving reset keeps its half of every crossing flushed until its own
reset state has come back from the other domain, so the two halves of a FIFO
always restart together. No word leaves a stream port before fresh data has
been written after the flush. The first access after either reset ends is
served normally. Link-domain accesses report 011 until the output domain has
seen the link reset end, which is a few cycles of each clock after
``link_rst_n`` rises. Output-domain registers stay accessible during a link
reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - pending-table write and the ACT swap
     - the write waits for the swap and lands in the bank that is pending after it
   * - configuration write and read of one register
     - never overlap; performed in packet order
   * - pending-table read and the ACT swap
     - the read is served at once and returns the bank pending before the swap
   * - counter clear and a counted event in one cycle
     - the counter reads 1
   * - flag clear and its event in one cycle
     - the flag stays set
   * - stream-ID write and the ACT swap
     - the write waits for the swap and lands in the bank that is pending after it
   * - write into a full FIFO
     - the word is dropped and counted in ``OVERFLOW``, and the stream discards until a frame start
   * - line start without six free mark entries
     - the line is dropped and its words counted in ``OVERFLOW``, and the stream discards until a frame start
   * - frame start and the end of discarding
     - the frame's first line is written if the stream holds an MSA received since the link reset and the FIFO has space
   * - credit on an empty FIFO
     - counted in ``UNDERRUNS`` inside a line, dropped between lines
   * - two streams with one payload ID
     - both receive the slots
