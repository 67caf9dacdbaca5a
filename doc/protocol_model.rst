Protocol models
===============

The ACT switchover and the pending-table update are the ordering rules that
the block exists to keep, so we checked them in two small Murphi models before
the framer RTL was written. The message model covers the configuration
handshake between the two clock domains, ACT, MTP boundaries and both resets.
The pipeline model covers the table read, the fetch register and the stream
select cycle by cycle, with both banks and the held write. Both run under
``make model`` (Rumur, outside CI), and ``make model-faults`` builds each
known fault into them and expects it to be found. A third model, in C++,
replays the stream FIFO's write ports against the latency bound.

Message model
-------------

``model/act_messages.m`` follows the register-transfer structure of the
reset-state exchange, the request and acknowledge handshake and the link-side
register block, one clock edge per rule firing. It holds one table entry, two
payload IDs, two ACTs, two packets (write or read of the pending entry), two
link resets and one output reset beyond the reset at power-up. These are the
smallest sizes at which a packet meets an ACT, a reset meets a packet in
flight, and a second reset meets the exchange of the first.

- Each domain has its own reset state, its flush and its echo register, as in
  the specification's section on resets and flush. A reset may be asserted at
  any edge and released after any number of edges, and its release takes two
  edges of its own clock.
- Every crossing is a two-stage synchronizer seen as one view register. A view
  may lag its source by one extra receiver edge, because two synchronizers of
  one source can resolve a cycle apart.
- The clocks keep the ratio of 135 MHz to 140 MHz: the link clock never gives
  two edges without an output edge between them, and the output clock never
  gives three.
- The request fields have no reset and change only at an issue. The read data
  register has no reset.
- A write waits in the link-side register block while a flip is due. Reads are
  never held.

The checks are:

- Outcome: an access is performed at most once, never after its answer, and
  never with fields other than the ones it was issued with. An access answered
  OK was performed, and an access answered with status 011 was either not
  performed or performed and then cleared by a link reset.
- Data: the active and pending banks equal a reference that applies each write
  when it is performed, swaps at each boundary and clears on a link reset. A
  read returns the entry as it stood when the read was performed.
- Order: the pending bank that an ACT finds is the bank that becomes active at
  the boundary.
- Unexpected messages: an acknowledge seen high with no request outstanding,
  outside flush, and a request withdrawn before its acknowledge by anything but
  an output reset, are errors.
- Deadlock: from every state, once the stimulus stops, a state is reachable in
  which both domains are out of reset and flush, no access is open and no flip
  is due. Without stimulus the synchronizers take each new value at once, which
  loses nothing, because every such run is also open to the stimulus side.

Pipeline model
--------------

``model/act_pipeline.m`` runs the link clock alone, one pair per cycle, with
three stages: the bank read, the fetch register and the select register. In
the RTL the bank read is made from the slot count one cycle before the pair
reaches L2, the fetch register is at L2 and the select register at L3, beside
the bytes. ACT is detected from the header in the fetch register's stage, as
the framer sees it at L2. The flip is at the edge that loads the fetch register
with the last pair of the MTP in which ACT was detected.

The MTP is cut to 8 slots (4 pairs). At 4 pairs the detection, the flip and the
first read of the new MTP still fall on three different edges, as at 32 pairs.
Only slots 1, 2, 6 and 7 are written, the two pairs on either side of the
boundary. There are two streams and payload IDs 1 and 2, four writes and four
ACTs. Each stream's payload ID is banked like the table and written through
the same handshake, so a write is either a table entry or a stream ID, and the
IDs used in the compare are loaded with the fetch register from the bank
selected at that edge. The held write uses the handshake of the RTL: the
register block holds ``table_write`` until it sees ``table_done`` and drops it
at that edge.

A byte is modelled by its MTP number (modulo 2) and its slot. The checks are:

- Steering: every slot of the select register selects exactly the streams
  that the table and stream IDs in force for its MTP give, so no byte is lost
  or sent to a second stream. The table and IDs in force for MTP ``k+1`` are
  the reference's active banks after the swap of an ACT in MTP ``k``.
- Order: the pending bank at ACT detection is the bank that becomes active.
- A write is never performed at the flip edge, and each held write is
  performed once.
- Deadlock: every held write completes.

What the models leave out
-------------------------

- Lock, alignment, bad headers and SR. The framer's handling of lock loss
  with a swap due is an RTL decision below, and a bench test covers it.
- The FIFO, mark-queue and MSA crossings, which share the reset exchange but
  not the handshake.
- Packet parsing, multi-register packets, address errors, and reads of the
  active bank and of the stream IDs. The message model holds no stream ID,
  because an ID write takes the same handshake and hold as a table write.
- The extractor's restart when a stream's ID changes, which the bench covers.
- A stopped clock. If the link clock stops during an access, the output side
  waits for the acknowledge without limit.
- Metastability that resolves more than one cycle apart between two
  synchronizers of one source.
- In the message model, the time from ACT to boundary, which is any number of
  edges instead of at most 32.

Decisions for the specification
-------------------------------

Writing the models needed the following rules. The RTL keeps them, and they
belong in the specification's framer and configuration sections.

#. The bank read for a pair is made one cycle before the pair reaches L2, from
   the slot count, so that the select is registered at L3 with the bytes.
   While unlocked the read stays on pair 0, so the fetch register is correct
   when the locking SR arrives.
#. ACT takes effect for writes from the cycle in which its header is at L2
   (the detection cycle). A write performed at the edge that brings the header
   into L2 is before the ACT.
#. A write is held from the detection cycle up to and including the flip edge,
   and is performed at the earliest at the next edge, into the bank that is
   then pending. ``table_done`` is sent only after that.
#. The framer performs a held write only while ``table_done`` is low, because
   ``table_write`` is still high in the cycle after the write.
#. ACT is recognized only while locked, in slot 0, when all four lanes carry
   K28.3. Headers are judged on the decoded symbols alone, so a lane error
   flag does not change them.
#. If lock is lost while a swap is owed, the swap is made at the edge that
   clears lock, so a held write is released.
#. The stream IDs for the compare at L3 are registered with the fetch, from the
   bank selected before the flip at that edge. The first version of the
   extended pipeline model loaded them after the flip, and the check found the
   last pair of the old MTP compared with the new IDs.
#. Reads of either bank are never held. A read of the pending bank between ACT
   and flip returns the bank that is about to become active.
#. The link side serves a request only outside ``link_flush``. A flush drops
   any access of the link side, a held table write included.
#. An access cut by ``out_rst_n`` gets no response and may still be performed
   by the link side. The request fields have no reset, so what is performed is
   what was issued. The hub must read back after an output reset.
#. An access to a link register while ``link_in_reset`` is high is answered
   with status 011 at once and is never issued.
#. The reset exchange is correct for the clock ratio of the block: the link
   clock must not give two edges between output edges. At any ratio the model
   finds a read answered 011 that the link side performed (fault 6 below).

We also ran the message model once with the request synchronizer leaving reset
low, and once with the acknowledge synchronizer leaving reset low. Neither
fault was found, because the double round trip of the flush already keeps a
stale request or acknowledge out. The design keeps both reset values of 1 as a
second guard.

Results
-------

Both models run on four threads. Times are wall-clock on the build machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 4,011,464
     - 27,656,174
     - 136 to 155 s
     - no error
   * - pipeline
     - 10,301,416
     - 18,192,382
     - 136 s
     - no error

Every cover point of both models is reached, among them a write held for the
flip, an access cut by an output reset and then performed, an access performed,
cleared by a link reset and answered with status 011, a second ACT that
restores the first table, and a stream whose ID changes at the boundary.

Faults found
------------

Each fault is a constant in its model. The verifier runs on several threads,
so a fault can stop at any property of its group, and ``make model-faults``
accepts the group. For the same reason the state count at which a safety
fault is found changes from run to run, and the counts below are from one
run.

.. list-table:: Message model
   :header-rows: 1

   * - fault
     - change
     - found as
     - states
   * - 1
     - link side serves during its flush, request synchronizer leaves reset low (R8)
     - access answered as error but performed
     - 394,397
   * - 2
     - reset state clears without its echo
     - handshake never settles
     - 3,814,578
   * - 3
     - ACT copies pending into active (R2)
     - pending table differs from the reference
     - 395,645
   * - 4
     - write performed while a flip is due
     - pending table changed between ACT and flip
     - 559,594
   * - 5
     - link side arms only on a low request seen outside flush
     - handshake never settles
     - 3,555,266
   * - 6
     - clocks at any ratio
     - access answered as error but performed
     - 876,953

.. list-table:: Pipeline model
   :header-rows: 1

   * - fault
     - change
     - found as
     - states
   * - 1
     - flip one edge late (R1)
     - slot byte steered by the wrong table
     - 28,760
   * - 2
     - ACT copies pending into active (R2)
     - slot byte steered by the wrong table
     - 19,726
   * - 3
     - write let through in the detection cycle
     - pending table changed between ACT and flip
     - 17,843
   * - 4
     - wait ends at the flip edge
     - write meets the flip
     - 5,536
   * - 5
     - no ``table_done`` guard
     - write performed twice
     - 57
   * - 6
     - stream IDs compared from the bank selected now instead of with the fetch
     - slot byte steered by the wrong table
     - 82,652

Counterexamples
~~~~~~~~~~~~~~~

- Message fault 1: a ``link_rst_n`` pulse ends, and in the next output cycle a
  packet issues a pending-table access while ``link_in_reset`` is still low on
  the output side. One edge later the output side sees the reset state and
  answers 011, but the link side has already served the request.
- Message fault 2: two short link reset pulses meet the output side's exchange.
  The first write is answered 011, and the second packet raises its request
  before the link side has seen the request low since its reset, so the link
  side never serves it.
- Message fault 3: a write of ID 1, ACT, boundary, then the pending bank still
  holds ID 1 instead of the old active entry.
- Message fault 4: ACT, then a write arrives before the boundary and is
  performed into the bank that the flip activates.
- Message fault 5: a read is served, then a link reset arrives. The request is
  seen low only while the link side is flushed, so it is never armed, and the
  next read waits for ever.
- Message fault 6: with the output clock running many edges per link edge, a
  link reset interrupts the output side's reset exchange. A stale echo lets
  ``out_flush`` fall for one output cycle, a read is issued in that cycle, and
  the flush rises again and answers it 011 while the link side serves it. At
  the real clock ratio the reset synchronizer's two edges cover the stale
  echo.
- Pipeline fault 1: slot 1 of MTP ``k`` is given stream 0 and slot 1 of MTP
  ``k+1`` stream 1. With the flip one edge late, the fetch for slots 0 and 1 of
  MTP ``k+1`` still reads the old bank, and slot 1 goes to stream 0.
- Pipeline fault 2: two ACTs without a write between them. The second leaves
  the new allocation in force, and slot 1 of the third MTP is misrouted.
- Pipeline fault 3: ``table_write`` rises in the cycle in which the ACT header
  is at L2, and the write lands in the bank that becomes active.
- Pipeline fault 4: ``table_write`` rises while the last pair of the ACT's MTP
  is read, and the write lands at the flip edge.
- Pipeline fault 5: the write is performed, and performed again in the next
  cycle while ``table_write`` is still high.

Bench tests
-----------

Each counterexample becomes one test of the top-level testbench. Stream IDs
are 1, 2 and 3 for streams 0 to 2 unless stated.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - expected
   * - ACT moves slots 1 to 3 (pipeline 1, R1)
     - slots 1 to 3 at ID 1 in force, pending slots 1 to 3 at ID 2, ACT in MTP ``k``
     - every byte of slots 1 to 3 in MTP ``k`` on stream 0 and in MTP ``k+1`` on stream 1, checked byte by byte
   * - two ACTs (pipeline 2, message 3, R2)
     - two ACTs in consecutive MTPs with no write, pending read-back after each
     - the allocation returns to the first, and each read-back gives the other bank
   * - write in the detection cycle (pipeline 3)
     - ``table_write`` high in the cycle in which the ACT header is at L2
     - response after the boundary, the write in the new pending bank, active bank unchanged
   * - write at the flip (pipeline 4)
     - ``table_write`` high while slots 60 and 61 are at L2 in an ACT's MTP
     - written one edge after the flip, into the new pending bank
   * - single ``table_done`` (pipeline 5)
     - every pending write, with ACTs in its window
     - one ``table_done`` pulse per write
   * - access after a link reset (message 1, R8)
     - ``link_rst_n`` pulse of 3 ns and of one link cycle at eight phases, a pending-table write issued in the first output cycle in which ``cfg_in_ready`` is high
     - status 011 and the read-back unchanged, or status 000 and the read-back showing the write
   * - close link resets (message 2)
     - two ``link_rst_n`` pulses 0 to 20 link cycles apart, a write at each ``cfg_in_ready``
     - every packet answered within 200 output cycles, outcome matching the read-back
   * - write held over a flush (message 4)
     - ACT, then a write before the boundary, with ``out_rst_n`` pulsed while it is held
     - the next write and its read-back agree; the cut write may be present
   * - lock lost with a swap owed
     - ACT in MTP ``k``, a write issued after its header, then ``lane0_sym`` shifted by one symbol before the boundary
     - the swap made as lock clears (``ACT_COUNT`` up by one), the write answered and found in the new pending bank
   * - reset during a read (message 5)
     - ``link_rst_n`` pulsed while a read is acknowledged and its request still high, then a read at the first ``cfg_in_ready``
     - the second read answered within 200 output cycles
   * - overlapping resets (message 6)
     - ``out_rst_n`` pulse, then a ``link_rst_n`` pulse 1 to 10 output cycles after its release, a read and a write at each ``cfg_in_ready``
     - every outcome matching the read-back
   * - write ports, shortest counterexample
     - 1-byte lines at the shortest blanking on slots 1 to 63, the first pixel byte in slot 2 on lane 0, the latest lane at pair phase 1
     - every pixel byte at the memory port within 8 link cycles (the write rule as specified misses this in cycle 8)

Write port model
----------------

Each stream FIFO memory has its own write port, and the specification bounds
the time from a byte's latest lane to its write at 8 link cycles. Before the
packer RTL was changed for the two ports, we replayed the write rule of the
specification's section on stream extraction and packing cycle by cycle in
``model/write_ports.cc``. The state is small but the traffic space is large,
so the model is plain C++ rather than Murphi.

The model runs one stream. In each link cycle the stream receives the symbols
of its slots in the pair, and slot 0 is never one of them. A line is a run of
pixel bytes, and the blanking between two lines is a count of other symbols,
because BS, VB-ID, Mvid, Maud, SF, dropped data and BE all look the same to
the packer. Bytes are packed into words and halves as in the interface note,
and a line's first halves go into the memory that did not take the previous
line's last half. In every cycle each port writes the oldest half that has
gained bytes and is eligible:

- the first half of the oldest word without an address, which gives the
  word the next address,
- the first half of the word behind it, which takes the following address,
  when the oldest word's first half goes through the other port in the same
  cycle (it then has no second half, and the word behind starts a line),
- a second half whose word had an address at the start of the cycle, or
  whose first half goes through the other port in the same cycle,
- a half that is written again, at any time.

A byte's latency is its write cycle less its pair's cycle at the packer, plus
6, plus 1 for a byte of the earlier slot when the latest lane is at pair
phase 1. The model checks every byte, not only a word's last one, and both
phases from the same run. It also checks that no second half is written
before its word has an address.

Every traffic pattern runs on slots 1 to 63, 1 to 16, 1 to 2, 1, 31 to 33 and
62 to 63, from every stream symbol of the MTP as the first line's first pixel
byte, and with fill from every fill phase. A case runs until it reaches a
state already followed. States with no half waiting are looked up in every
cycle and the others at MTP boundaries, with words and memories taken
relative to the current line, and the cases of one pattern share their
states. The results therefore hold for each periodic traffic without end, not
for a fixed number of lines. A case whose backlog reaches 16 words without an
address is stopped and counted as over the bound (column "grows" below).

.. list-table:: Traffic
   :header-rows: 1

   * - class
     - line lengths
     - between lines
   * - one length
     - 1 to 200
     - 5 to 12 symbols
   * - fill inside lines
     - 1 to 200
     - 5 symbols, and one SF in every 2 to 8 stream symbols throughout
   * - two lengths
     - every ordered pair from 1 to 24, alternating
     - 5 symbols
   * - short against long
     - 1, 2, 3, 4 or 9 alternating with 1 to 200, both orders
     - 5 symbols
   * - BE only, one length
     - 1 to 200
     - BE alone
   * - BE only, two lengths
     - every ordered pair from 1 to 24, alternating
     - BE alone
   * - BE after every other line
     - every ordered pair from 1 to 24, alternating
     - BE alone, then 5 symbols

Fill within the blanking is only longer blanking to the packer, so the
blanking of 6 to 12 symbols covers it. Lines separated by BE alone are outside
the DisplayPort format and the bound is not claimed for them. For them the
model drops a line that starts and ends between two others in one pair, as the
interface note states.

Results
~~~~~~~

The model runs in about 4 s on two threads (8.5 s of processor time), after
3 s to compile. Every byte of legal traffic is written at most one cycle
after it reached the packer, so the worst latency is 7, and at most one half
is left waiting in each memory after the writes.

.. list-table::
   :header-rows: 1

   * - class
     - patterns
     - worst, phase 0
     - worst, phase 1
     - over 8
   * - one length
     - 9,600
     - 7
     - 7
     - 0
   * - fill inside lines
     - 8,400
     - 7
     - 7
     - 0
   * - two lengths
     - 3,312
     - 7
     - 7
     - 0
   * - short against long
     - 12,000
     - 7
     - 7
     - 0
   * - BE only, one length
     - 1,200
     - 9
     - 10
     - 47
   * - BE only, two lengths
     - 3,312
     - 10
     - 11
     - 338
   * - BE after every other line
     - 3,456
     - 7
     - 8
     - 0

Lines separated by BE alone can still reach 11, which the interface note
allows for, since the bound is stated for the shortest legal blanking.

The rule was first written with one word taking an address a cycle and a
second half written only from the cycle after its word's address. That form
broke the bound on legal traffic exactly where the single 64-bit port had
(fault 5 below). The shortest counterexample has 1-byte lines at 5 symbols
of blanking on slots 1 to 63, with the first pixel byte in slot 2 on lane 0
(stream symbol 4 of the MTP) and the latest lane at pair phase 1. Line ``n``
is the ``n``-th line, and ``e`` marks a byte in the earlier slot.

.. list-table::
   :header-rows: 1

   * - cycle
     - pixel bytes of lines
     - write (line to memory, cycles waited)
     - halves waiting in memory 0, 1
   * - 1
     - 0e, 1
     - 0 to 0, 0
     - 0, 1
   * - 2
     - 2
     - 1 to 1, 1
     - 1, 0
   * - 3
     - 3e
     - 2 to 0, 1
     - 0, 1
   * - 4
     - 4e, 5
     - 3 to 1, 1
     - 1, 1
   * - 5
     - 6
     - 4 to 0, 1
     - 1, 1
   * - 6
     - 7e
     - 5 to 1, 2
     - 1, 1
   * - 7
     - 8e, 9
     - 6 to 0, 2
     - 1, 2
   * - 8
     - 10
     - 7 to 1, 2
     - 2, 1

Line 7's byte arrives in the earlier slot in cycle 6 and is written in cycle
8, at a latency of 2 + 6 + 1 = 9, because four lines arrive every three
cycles and only one word could start in each. The bench's latency runs send
this traffic (1-byte lines at the shortest blanking on slots 1 to 63, both
phases), and the specification now lets two words start in a cycle and a
second half go with its first.

Faults
~~~~~~

A fault counts as found when it goes over 8 on a pattern that the rule keeps
within 8, or breaks the order check. ``make model-faults`` runs each one
against the rule and expects the message below.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - found as
   * - 1
     - one 64-bit port, one word written a cycle
     - over 8 in 112 patterns of two lengths, the first with 1- and 2-byte lines on slots 1 to 63
   * - 2
     - every line's first halves in memory 0
     - over 8 in 30 patterns of one length, the first with 1-byte lines on slots 1 to 63
   * - 3
     - second halves written without their word's address, newest half first
     - second half written before its word had an address
   * - 4
     - each port takes the newest eligible half
     - over 8 in 3,060 patterns of one length, the first with 5-byte lines on slots 1 to 63
   * - 5
     - one word takes an address a cycle (the first form of the rule)
     - over 8 in 30 patterns of one length, the first with 1-byte lines on slots 1 to 63
   * - 6
     - a second half waits for the cycle after its word's address (the first form of the rule)
     - over 8 in 26 patterns of one length, the first with 9-byte lines on slots 1 to 63

What the write port model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Lines dropped for want of space: the packer's four-word queue, the space
  signals, a full FIFO and the discard state. The model counts a pattern
  whose backlog grows as over 8, and none of the legal patterns does.
- Settling, marks and the read side.
- The restart at a swap or on loss of lock. An MSA between lines only
  lengthens the blanking.
- Lane skew, which is absorbed before L2 and does not change the 6 cycles.
- Other streams, which have their own ports.
- Fill other than one SF in every few symbols, mixes of more than two line
  lengths, and blanking beyond 12 symbols.

Running
-------

``make model`` builds and runs the three models, and ``make model-faults``
runs each fault. Outputs and logs go to ``build/model``. Each verifier is
stopped after 300 s, and a verifier that is stopped, crashes or reports no
error where a fault is built in fails the target.
