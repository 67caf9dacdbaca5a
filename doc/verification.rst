Laoag-MSTRX verification
========================

The testbench drives ``mstrx`` only at its ports and judges it against a
transaction-level reference model. Both were written from the interface note
and the latency definition of the specification, without the RTL. One bench
top, ``mstrx_tb``, holds every run. A run is chosen by plusargs, and the bench
prints ``BENCH PASS`` as its last line only when no check failed.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/mstrx_code_pkg.sv``
     - 8b/10b encoder with running disparity, invalid code groups, the LFSR scrambler
   * - ``tb/mstrx_tx_pkg.sv``
     - stream sources (lines, BS with VB-ID, Mvid and Maud, BE, SS with the MSA and SE, SF fill, data bytes in blanking, gaps, stuffing, dropped control symbols) and the lane transmitter (MTPs, SR every N MTPs, ACT, bad headers, lane skew in symbol times, code and disparity errors)
   * - ``tb/mstrx_model.sv``
     - reference model: descrambling per lane, MTP lock and headers, both table banks and both stream-ID banks with the swap, the fresh start of a stream whose ID changes, stream extraction, lines dropped inside a link cycle, word packing with SOF and EOL, MSA capture, discarding until a frame start, bounds on the FIFO space and the mark entries as the write side sees them, a bound on the packer's queue, counters
   * - ``tb/mstrx_check_pkg.sv``
     - memory-port checker (latency, throughput, the memory and address of every half) and stream-port scoreboard
   * - ``tb/mstrx_probe_pkg.sv``, ``tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv``
     - a model of the SRAM macro that reports every port A write to the bench
   * - ``tb/mstrx_tb.sv``
     - clocks, lane driver, configuration driver, output monitor, the runs
   * - ``tb/models/sg13g2_slgcp_1.sv``
     - clock-gate cell model for the project's own simulations only

The transmitter builds each MTP as logical symbols, scrambles and encodes
every lane with its own LFSR and disparity, and then delays each lane by its
skew. A slot is handed to the model at the edge at which the last of the four
lanes presents its symbol. The model sees the code groups as the receiver's
decoder would (a code error as data 00h with its flag) and descrambles them
itself, so the effect of an error on an SR, on the header and on the bytes
after it, is predicted rather than assumed.

The model groups the slots of a stream by link cycle (slots 2p and 2p+1)
and releases a cycle's new words only when the cycle is complete. When
three or more lines have pixel bytes in one cycle, the words of every line
but the first and the last are dropped and added to the expected
``OVERFLOW``. A stream discards from a link reset, and from a line cut short
or refused for want of space, until a frame-start line arrives while it
holds an MSA taken since the link reset. A line dropped inside a cycle
starts no discarding. Discarded words are added to the expected
``OVERFLOW`` and never expected at the ports, and ``DISCARDING`` is
compared with the model's bits at moments when these have not changed for
16 link cycles.

The model bounds the FIFO space and the mark entries as the write side sees
them, for a stream that reads nothing (an MSA without bits per pixel) and
for a stream whose leaves the bench reports. A line starts with four free
words and six free mark entries, and a further word of a line needs four
free words.

- The lower bounds count every word and mark begun as taken, and free only
  the words that left at least 16 link cycles earlier.
- The upper bounds add the words begun in the last 16 link cycles, the marks
  of words that the packer may not have settled yet, the leaves not yet
  counted and 8 more for the read side's prefetch.
- Within a line, a word is sure to be written while the lower bound leaves
  four words free, and the line is sure to be cut once the upper bound leaves
  none. The words between are in doubt. The memory-port checker lets them be
  missing, the scoreboard accepts any leading part of them, and the words
  that it skips are added to the expected ``OVERFLOW``.
- A line start between the bounds puts the whole line in doubt. If it was
  refused, the stream discards until a frame start, so every later line is
  in doubt too, up to a frame start with an MSA held that surely finds room.
  The scoreboard passes over such lines whole, but only up to a frame start
  that matches the word that left, and adds their words to the expected
  ``OVERFLOW``.

The memory-port checker tells the model which words in doubt were written,
and the space of those that were not is given back. The cut-line phase fails
if the bounds cannot settle the space at a line start or a line end.

A stream whose ``START_LEVEL`` exceeds what the FIFO holds reads nothing
until its line is cut, and then frees space about as fast as the line brings
words, so the bounds never settle the cut. A word in doubt of the open line
that the memory-port checker finds missing settles it instead: the model
drops the rest of the line and discards from there.

The packer holds at most four words waiting for the memory port, and gives
up at most one a cycle. Where a run asks for it, the model keeps a lower
bound on the words waiting, which grows by the words begun in a cycle less
one. Once the bound exceeds four, a word has surely been lost, and the
stream discards from the next cycle. The loss can come earlier, so every
word begun while the bound is above 0 is in doubt. The scoreboard takes any
leading part of the words in doubt, across lines, and the words that it
skips are added to the expected ``OVERFLOW``. It stops passing over them at
a frame start, which ends the discard if it found room in the queue. A frame
start that was lost as well is passed over in the same way when the next
word differs from it.

The bound assumes that the queue gives up a word in every cycle. Lines of
five bytes separated by BE alone hold their words longer, because each
word takes both write ports, so the queue can be fuller than the bound
says. One run of 12 to 18 such lines before each frame start left whole
lines that the model held for certain unwritten on the unchanged RTL. The
phase that sends them keeps to 14 to 16 lines, where every word lost lies
among the words in doubt.

Every expected word goes to two checkers. The memory-port checker follows the
writes of both SRAM models of every stream and finds a word by its halves.
Its first half (bytes 0 to 3) must hold all those bytes in the memory that
the write rule gives the word's line, and its second half the rest, at the
same address in the other memory. The word's write is the later of the two.
The rule is the interface note's: the first line after a reset begins in
``u_sram_lo``, every word of a line has its first half in the line's
memory, and a line's first half goes into the memory that did not take the
last half written before it. A line refused at its start writes nothing,
and a line cut short ends on a full word, so neither moves the rule. After
any other loss the checker takes the rule up again from the next line that
it finds. It also fails

- a first half in the other memory, which it looks for once the word is 40
  edges late,
- a second half written before its first,
- a write into the other memory at the address of a last word of at most
  four bytes, from the word's first byte until 40 edges after it was found,
- a word at any address but the one after the previous word's.

A word of one to three bytes can equal the start of another word, so a write
to an address at which one of the last 16 words was found is passed over,
and a reset clears that list. A word that is not in memory at the bound, or
that is in doubt, is looked for until 40 edges after its last byte, so that
its latency is measured and not only flagged. Every run prints, for each
stream, the halves placed and the last words without a second half. The
scoreboard compares every word
that leaves a stream port with the next expected word, in data, SOF and EOL.
When the word that left matches one further on, the words before it fail the
run as never sent and the comparison goes on from there, so that a loss
gives one error and not a failure of every later word. While ``strN_valid``
is low the other stream outputs must be 0. Register reads are compared with
the model or with values the run knows.

After an output reset the scoreboard drops the words still queued and
accepts, once, a word further on in the expected order. That word must carry
SOF, and no frame start whose BE reached the lane pins more than 40 link
cycles after the reset ended (or after the set-up that follows it) may lie
between the reset and that word. ``OVERFLOW`` must grow by the words skipped,
within 8 for the words written just before the writes stopped. A word
written before the reset matches nothing and fails the run, which is how "no
word before fresh data" is checked. After a link reset the model itself
discards, so the scoreboard accepts no look-ahead, and again the first word
must carry SOF.

The rate checks count a stream's words against step and modulus over 1000
output cycles, with the trim at the ends of its range, but only over the
cycles that begin inside a line, since after every line end a stream may
drop credits until its fill is back at ``START_LEVEL``. Each stretch of a
line may gain or lose one credit at either end, and fewer than 300 cycles
inside lines fail the check.

Some runs hold a line's last word to the next BE: it must have left its
stream port before the edge at which the slot holding the next line's BE is
complete on all four lanes. Others bound the spacing of words inside a line
to the credit interval, from step and modulus with a trim of at least 0, plus
one cycle.

The pacing phases at the end of ``+test=rate`` watch the credits of stream 0
in every output cycle while a word waits. A word counts as readable 16 link cycles after both its write
and the byte or control symbol that settles it. The increment lies between
step - step / 8 and the modulus, so credits come at least every modulus /
(step - step / 8) output cycles, rounded up, and at least every cycle when
step exceeds the modulus.

- While the last word out had no EOL, a readable next word must leave within
  that interval.
- Between lines it must leave within one cycle more once the start rule
  surely holds: some queued line's last word is readable, or the model's
  stream has discarded for 16 link cycles.
- A line counts as ended once the FIFO may have run empty while the link
  side discarded. Words in doubt that were not written are passed over.

Each case prints the output cycles with a word waiting and the longest wait
without a word.

Latency and throughput
----------------------

Edges are counted on ``link_clk``. The lanes change on the falling edge, so a
pair driven there is sampled at the next rising edge. A word's latency is the
number of edges from the one that samples the slot holding its last byte on
the latest lane to the later of the two that write its halves. The checker
fails any word that is not in memory 8 edges after its last byte, and
each run that measures latency prints ``FIGURE latency_cycles`` with the
largest value seen.

The interface note also has every half written in the cycle in which it
gains bytes or in the next. A slot pair reaches the write ports six edges
after the edge at which it is complete on all four lanes, so the checker
fails a word written more than 7 edges after the pair of its last byte was
complete. With the latest lane at pair phase 0 this is 7 edges from the last
byte. At pair phase 1 it is 7 for a last byte in the later slot of its pair
and 8 for one in the earlier slot, whose pair is complete an edge after the
byte is sampled. The check holds wherever the bound of 8 does.

A line's last cycle can complete two words, one filled and the line's short
last word. The latency runs send a stream on all 63 slots whose 2,700-byte
lines end on the last byte of slot 63, so that 8 bytes meet a residue of 4,
and 2,698-byte lines that end on the last byte of slot 62, where 4 bytes
meet a residue of 6. The model counts the lines whose last cycle completed
two words, and every line of the phase must. The halves that such a cycle
fills lie in different memories, whose ports write them in the same cycle.
Every word of
``+test=pair_words +phase=0`` measures 6 edges, and ``+phase=1`` measures 7
at most.

Short lines at the shortest blanking complete two words in many cycles. The
latency runs send lines of 1 to 4 bytes and of 8k + 1 and 8k + 2 bytes up to
89 (9, 10, 17, 18 and so on to 81, 82 and 89), with only BS, VB-ID, Mvid,
Maud and BE between one line's last pixel byte and the next line's first.
Each slot range is run in turn, slots 1 to 63 and then slots 1 to 16. On 63
slots such lines need more than one word a link cycle, more than the read
side takes at one word an output cycle, so endless traffic of this kind would
overflow any FIFO. Each length therefore goes in two bursts, each its own
frame, with 64 link cycles' worth of fill after it.

- A burst holds six lines or 40 words, whichever is fewer. A burst is one
  frame, so its lines take seven of the 16 mark entries at most, and the
  sixth line still finds the six free that a line start needs even if
  nothing is read. 40 words fit the FIFO many times over.
- The model's lower bound on the packer's queue must stay at 4 or below, or
  the run fails on its own traffic. It reaches 2 on 63 slots and 1 on 16.
- The first burst of a length begins on an odd byte of a slot pair and the
  second on an even one. From an odd byte every line of 8k + 1 bytes
  completes two words in its last cycle.
- Mvid 1040 and Nvid 768 at 24 bpp pace the read side at 0.98 credits an
  output cycle. ``START_LEVEL`` is 12, the words of the longest line, so
  every line waits until its last word is readable and no credit finds the
  FIFO empty inside a line.

Every word is checked against the model at the memory port and at the stream
port. Every line must leave, and ``OVERFLOW``, ``UNDERRUNS`` and
``DISCARDING`` must read 0 after each slot range. For each length and slot
range the run prints a latency line with the worst latency, the cycles that
completed two words, the words not written and the lines not out. Every line
leaves, and the worst latencies, in edges, are these.

.. list-table:: Short lines at the shortest blanking, ``+test=latency``
   :header-rows: 1

   * - line bytes
     - slots 1 to 63, ``+phase=0``
     - slots 1 to 63, ``+phase=1``
     - slots 1 to 16, ``+phase=0``
     - slots 1 to 16, ``+phase=1``
   * - 1, 2, 3, 4
     - 6
     - 7
     - 6
     - 7
   * - 9 to 89, 8k + 1
     - 7
     - 7
     - 7
     - 7
   * - 10 to 82, 8k + 2
     - 7 (6 for 34, 50 and 58)
     - 7
     - 7
     - 7

Both runs print ``FIGURE latency_cycles 7``.

The workload fills all 63 payload slots: four streams on 16, 16, 16 and 15
slots, with 5,760-byte lines and no fill. ``FIGURE payload_bytes_per_kcycle``
is the number of pixel bytes in words written within a window of 128 whole
MTPs (4,096 link cycles), times 1000 over the window. Words are counted when
their last byte is written, so the figure can be off by up to seven bytes per
stream at each end of the window, about 7 in the figure.

Realignment
-----------

The lanes are decoded after the deskew ring, so a realignment that moves a
lane's read offset decides which of its symbols are decoded. A lane whose
delay grows by k symbols reads the aligning SR and the k - 1 symbols after
it a second time. A lane whose delay shrinks by k symbols never reads the k
symbols before that SR. The realignment phase uses k of 2 and 1.

- From aligned lanes, lane 2 is made two symbols later. Lanes 0, 1 and 3 then
  repeat the SR and slot 1 of the MTP that realigns them.
- Lanes 0, 1 and 3 are then made one symbol later. Their delay shrinks by one,
  and they skip slot 63 of the MTP before the realigning SR.

Which SR realigns depends on when two misses clear the alignment, so a code
error is placed on lane 0's slot 1 in each of the six SR MTPs after the first
shift, and on lane 1's slot 63 before each of the six SRs after the second.
Every error is counted once, but the one that the realignment repeats or
skips, so the counters must read exactly one more and one fewer than were
sent. The model counts each error once, and the run adds or takes away that
one.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
   * - ``+test=workload``
     - four streams on all 63 slots with lane skew and SR in one MTP of 16, so that most headers are data 00h; throughput and latency figures, every word, counters and event flags at 0, MSA registers, stream status, the rate of every stream against step/modulus; gives the activity for power
   * - ``+test=act``
     - lane 1 alone latest, in the later symbol position; ``STREAM_ID`` and ``ACTIVE_STREAM_ID`` read back before and after the first ACT; an ACT moving slots 1 to 3 from stream 0 to stream 1, checked byte by byte across the boundary; two ACTs with no write between them, with table and stream-ID read-back after each; a table write issued after the ACT header, which must be answered after the boundary and land in the bank pending after the swap; a table read in the same window, answered before the boundary from the bank pending before the swap; two streams on one payload ID from an ACT that keeps the allocation; ``ACT_COUNT`` and the ACT flag. Then four streams on IDs 1 to 4, where one ACT replaces payload 4 by payload 5 in stream 3's slots 13 to 20 while a line of payload 4 is open: every byte of both payloads checked across the boundary, the open line ending there with EOL, payload 5's two lines before its first vertical blanking without SOF, the held MSA kept until payload 5's own, and read-back of both ID banks before and after. A second ACT with no write returns to payload 4 while payload 5 has a frame start pending, which payload 4's next line must not take. A ``STREAM_ID`` write issued after a third ACT header must be answered after the boundary and land in the bank pending after the swap. That third ACT gives the slots back to payload 5 right after a BS that payload 4 sends as the last byte of its slots before the boundary, and payload 5 resumes in mid-line data that begins with 81h, followed by a BE and a 160-byte line: the restart must clear the three bytes owed after the BS, so the 20 words of that line leave without SOF and the first SOF is on the frame start after payload 5's own VB-ID. Last, stream 0 changes payload at two ACTs, each while a line is open whose last half lies in ``u_sram_lo`` (a 19-byte line with its first halves there, then a 24-byte line with its first halves in ``u_sram_hi``): the line after each swap must begin in ``u_sram_hi``, every byte must leave in order, and ``OVERFLOW`` stays 0
   * - ``+test=deskew``
     - lane 0 leading lane 3 by 29, 30, 31 and 32 symbol times, with the latest SR in each symbol position; ``DESKEW``, error counters at 0, lock, traffic and latency after each. Then two realignments with code errors placed on the symbols that they repeat and skip (see Realignment): ``CODE_ERRORS[0]`` one above the errors sent, ``CODE_ERRORS[1]`` one below, and ``DESKEW`` after each
   * - ``+test=latency +phase=0``, ``+test=latency +phase=1``
     - latency with the latest lane's SR in the earlier and in the later symbol position, four streams on 1, 2, 7 and 20 slots; then one stream on all 63 slots whose lines end with two words completed in their last cycle (three 2,700-byte and three 2,698-byte lines, described above), every line counted as such and every word within 8 edges. Then short lines at the shortest blanking (lines of 1 to 4, 8k + 1 and 8k + 2 bytes up to 89, in bursts of six lines or 40 words, described above), on slots 1 to 63 and on slots 1 to 16: every word within 8 edges and byte for byte at both ports, every line out, ``OVERFLOW``, ``UNDERRUNS`` and ``DISCARDING`` at 0, and the worst latency of each length printed. Last, stream 1 on slots 1 to 63 sends lines of 9 or 17 bytes in turn with lines of 33 or 41 bytes at the shortest blanking, six lines to a frame, each pair of lengths from every byte of a slot pair: a short line from an odd byte leaves three words in the packer while the long line behind it fills a word every cycle. Every word within 7 edges of its slot pair, every line out, ``OVERFLOW[1]``, ``UNDERRUNS[1]`` and ``DISCARDING`` at 0, and the worst time from the slot pair printed for each pair of lengths
   * - ``+test=short_lines``
     - a stream on slots 1 to 7 with 1,372-pixel lines at 24 bpp, each ending with a 4-byte word in slot 7, and a stream on one slot; latency at most 8 and every EOL on the right word. Then four streams on 16, 16, 16 and 15 slots with lines of 1 to 24 bytes that read whenever a word is readable, so that every mark entry and pointer value of each stream is used: every word, ``MSA_ERRORS``, ``OVERFLOW`` and the MSA registers, a 400-symbol gap inside a line of each stream counted in ``UNDERRUNS``, and a 1,800-cycle output reset after which every stream must resume at a frame start, with ``OVERFLOW`` grown by the words dropped and discarded up to it within 8. Then four streams, each on every fourth slot pair, send BE-separated lines of one to six pixel bytes in every arrangement of BEs and pixel bytes that a cycle can hold (86 patterns, twice in two orders), so that two and three lines share a cycle and lines end at every byte position: every word, SOF and EOL, and ``OVERFLOW`` equal to the lines dropped inside cycles (74 a stream), after which the stream must not discard. Then each stream sends random patterns of that set on three adjacent slot pairs, which fills the packer's queue of four words, with every word and ``OVERFLOW`` checked but latency not bound. Then 164 lines of one pixel byte at the shortest blanking on slots 1 to 16, with a frame start every eighth line, to a stream that reads one word in 32 output cycles, so that the packer still owes marks when lines start and the mark queue fills: every line must leave whole with its EOL or be refused whole and counted in ``OVERFLOW``, only a frame start may leave after a refused line, at least 10 lines must wait in the FIFO at once, every word is bound to 8 edges, and a last frame sent after the drain must leave complete. Then a frame of eight lines of 1 to 48 bytes with ``START_LEVEL`` at its reset value of 64: every line must leave, each only after its own last word was written and within 64 link cycles of it. Last, a restart with ``test_mode`` high, where both reset pins act directly, with traffic and stream status checked
   * - ``+test=frames``
     - short frames with blanking that empties the FIFO, the output clock moved by 7/16 of its period at every frame of a stream that reads whenever it can; SOF and EOL on every word; a second stream paced at half its slot rate, with no underrun and each EOL word leaving within one line time of its write. Then three frames of 256-byte lines on 16 slots, each line followed by 150 data bytes and 150 fill symbols after VB-ID, Mvid and Maud, and each frame by two blanking lines with the same bytes, the MSA and 200 fill symbols: every line's last word must leave before the next line's BE reaches the lane pins (8 line ends), no byte of blanking may appear in a word, all 9 lines and 3 frames must arrive, and ``UNDERRUNS`` and ``OVERFLOW`` stay 0. Last, stream 3 holds an MSA after a link reset and discards, and two cycles of two short lines leave words waiting in the packer's queue when a frame start follows with its VB-ID, Mvid, Maud, BE and first four pixel bytes in one cycle and a full word in the next. It is run with none to three one-word lines ahead, so that the waiting words take every queue entry: no line before the frame start may leave, the frame must arrive whole with one SOF, ``OVERFLOW[3]`` exact and ``DISCARDING`` clear. Then stream 3 on slots 1 to 63 sends 14, 15 and 16 lines of five pixel bytes separated by BE alone, which overrun its packer's queue, each group followed at the shortest blanking by a frame start of 24 bytes and two lines, from every byte of a slot pair (24 groups). The frame start waits in the queue while its own line begins its next word. Every word is checked in order, with the words in doubt described above, latency is not bound, at least one word must be lost, and ``OVERFLOW[3]`` must be exact and ``DISCARDING`` clear at the end
   * - ``+test=underrun``
     - frames with blanking and no underrun, then a 900-symbol gap inside a line that must be counted. A stream on 32 slots with no bits per pixel, whose FIFO overflows in the sixth line of the first frame: the cut line's words stay without EOL, the rest of the frame and the second frame (which finds no space) are discarded, and a valid MSA in the horizontal blanking of the second frame lets the FIFO drain while the lines after it are still discarded; ``OVERFLOW`` equal to the model's 344 words and those of the three words in doubt before the FIFO filled that were not written (a further word needs four free words as the write side sees them, so 253 to 256 words are stored), ``DISCARDING`` set and then clear, the stored words and the third frame complete (11 line ends, 2 frame starts), and ``UNDERRUNS`` 0. Then a stream on all 63 slots reads at about a third of its write rate (Mvid 372, Nvid 768, 24 bpp, ``FILL_TARGET`` and ``TRIM_SHIFT`` 0, ``START_LEVEL`` 32), so that its FIFO fills inside a 3,600-byte line, which is cut while credits flow. The cut line's words leave up to the cut, with the words in doubt described above, and credits then find the FIFO empty for at least 200 link cycles while the stream discards: ``FILL`` 0, ``DISCARDING`` set, ``UNDERRUNS`` 0 then and after the next frame, whose first word must carry SOF and leave only after ``START_LEVEL`` words (or its line's EOL word) have been written, ``OVERFLOW`` equal to the words cut, and ``DISCARDING`` clear at the end. Last, a stream on slots 1 to 16 gets eight words in every MTP in bursts, with ``START_LEVEL`` 24, over four frames whose vertical blanking empties the FIFO and whose last line has 5 words: ``UNDERRUNS`` 0, no gap inside a line beyond the credit interval, and each frame's short last line leaving before the next frame's first BE. Then stream 0, on slots 2 to 17, begins two words in each of eight adjacent cycles, twice, with lines of three pixel bytes begun by a BE in byte 0 or 4 (in the second burst, every other cycle from the fourth continues the last line with six bytes, so that a line whose first word was lost goes on to a second word). After each burst ``DISCARDING`` must show stream 0 set, the four lines that follow make no memory write, the next frame's first word carries SOF, at least one word of each burst is lost, and ``OVERFLOW[0]`` equals the words discarded and lost. Stream 3, on slots 24 to 39, holds an MSA but no frame start after the link reset, and sends cycles of two lines and of one line in turn, so that a line begun in byte 0 waits in the packer's queue at every entry: no memory write until its frame start, 12 words discarded, and ``OVERFLOW[3]`` exact. Last, every stream's line stops for 16,800 fill symbols after 20 pixel bytes, with ``FILL_TARGET`` and ``TRIM_SHIFT`` 0, so that the trim is 0 while the FIFO is empty and every credit between the line's second and third word is an underrun: ``UNDERRUNS[N]`` within 2 of the credits that step and modulus give over those output cycles (about 9,300). Stream 3 takes a credit in every cycle, passes 8192 and is read six times while it counts. Stream 1 runs at 16 bpp (YCbCr 4:2:2 at 8 bits) with Mvid and Nvid 1, a step of 432 against a modulus of 896
   * - ``+test=link_reset``
     - a long link reset (stream status and 011 answers), then 3 ns and one-cycle pulses at eight phases against ``out_clk`` with a table write in flight, whose status must match its read-back, and pulses followed by an access in the first output cycle after the reset ends; traffic is restored after each, and each stream's first word after it must carry SOF. Then a 3 ns pulse in the third line of a 10-line frame: after tables, IDs and ACT are restored, ``DISCARDING`` reads 000Fh and ``FILL`` 0, no word is written until the next frame start, the lines before it are discarded and counted exactly in ``OVERFLOW``, and ``DISCARDING`` reads 000Ch once both streams have started. Then 3 ns link reset pulses at eight phases against ``out_clk`` with ``test_mode`` high, where the pin acts directly, so that the link domain's reset state is set for less than an output cycle: traffic restored after each, every word checked and each stream's first word with SOF. Last, stream 2 comes up in mid-frame after a link reset with no MSA, on slots 2 to 63, and sends lines of two, two and one pixel bytes in every cycle, three words a cycle, for 22,000 cycles: ``OVERFLOW[2]`` equal to the model's 36,000 at a pause on the way and FFFFh after 66,000, still FFFFh once the frame start has cleared ``DISCARDING``, then 0 after a clear and 8 after eight lines dropped inside cycles
   * - ``+test=out_reset``
     - 3 ns and one-cycle ``out_rst_n`` pulses at eight phases against ``link_clk`` in mid-frame with a table write in flight, whose register must read back the same twice; an access in the first cycle after each; no word before fresh data; the stream resuming at the first frame start after the reset, with ``OVERFLOW`` grown by the words dropped up to it; no burst when the stream starts again; the rate against step/modulus within the trim range. Then a 3 ns pulse in the first line of a frame, with ``DISCARDING`` set after it, no word written until the next frame start and clear after
   * - ``+test=rate``
     - the rate against step/modulus across three frames whose Mvid and bits per pixel change (24 bpp full and half density, 20 bpp from 4:2:2 at 10 bits); MSA registers; MSAs of 20 and 25 bytes counted and ignored. Then the pacing phases: stream 0 alone, with its credits watched while words wait (see above). A 150-word line read at 0.1 word an output cycle with ``START_LEVEL`` 200 on 63 slots, a 600-word line cut when the FIFO fills behind it, then six frames of three 8-word lines each followed by 3,000 fill symbols: every stored word of the cut line leaves, followed by the first slow line as one line, every word checked, 19 line ends and 7 frame starts, ``OVERFLOW`` exact, ``UNDERRUNS`` and ``FILL`` 0. Then ``START_LEVEL`` 300 on 60 slots at 0.92 word an output cycle over three frames, whose first lines of 2,304 to 4,000 bytes are cut at a full FIFO: every word written leaves while the link side discards, 3 frame starts and no line end, ``STREAM_STATUS`` started, ``OVERFLOW`` exact, ``UNDERRUNS`` and ``FILL`` 0. Then trims far below the step, at 18 bpp with Mvid 1 and Nvid 2 and the reset ``FILL_TARGET`` and ``TRIM_SHIFT`` (one 3-word line on 20 slots), and at 640 x 480 and 25.175 MHz with ``TRIM_SHIFT`` 15 (three 50-word lines on 8 slots): every word out within 64 output cycles plus one credit interval a word after the first line's last word is written, no fewer words from the first to the last than 7/8 of step/modulus less one a line, ``UNDERRUNS`` and ``FILL`` 0. Last, Mvid 8,388,608 and Nvid 4,194,304 at 24 bpp on 32 slots, a step above the modulus, in a frame with ``START_LEVEL`` 16 and lines of 200 to 800 bytes, and then one with ``START_LEVEL`` 128, in which every line starts on its own last word and leaves one word an output cycle, with a word waiting in at least 200 output cycles and ``UNDERRUNS`` unchanged. The run must end without the regenerator's assertion stopping it
   * - ``+test=errors``
     - a code error and then a disparity error on lane 2's SR with alignment kept and no word lost, where the words holding lane 2 bytes between the damaged SR and the next SR are counted (14) and must all match; code and disparity errors on every lane; a code error, a disparity error and a data byte in place of the SR on each lane in turn, with every word checked; invalid groups one step from a valid code (the other 3b/4b form of D.x.7, control codes with one bit flipped) and every data byte and control code other than SR, each in both symbol positions and in the column that the disparity forbids, against the error counters; counters and W1C flags; ``DISCARDING``, ``STREAM_STATUS`` and ``ACTIVE_STREAM_ID`` at reset, read-only and within block reads; lane 2 moved by one symbol, with ``ALIGN_LOST`` and ``LOCK_LOST`` raised and the lanes realigned; four bad headers losing lock; illegal opcodes, unmapped and read-only addresses, packets that continue past an address error, field widths, reset values

``+test=codes`` is not a sign-off run either. It sends every data byte and
control code on free slots of lane 1, in runs that visit both columns, and
prints any code or disparity error that the counters show.

The short-line phase can be run alone as ``+test=short_blanking +phase=N``.

``+test=xcheck`` is not a sign-off run. ``make xcheck`` runs it in the
four-state simulator, where the output monitor fails if any of ``strN_valid``,
``strN_sof``, ``strN_eol``, ``cfg_in_ready`` or ``cfg_out_valid`` is unknown
from one output cycle after reset is asserted.

The phases added to sign-off runs can also be run alone, as ``+test=blanking``,
``+test=bursts``, ``+test=overflow``, ``+test=cut_line``, ``+test=replace``,
``+test=link_discard``, ``+test=queue_loss``, ``+test=realign_counts``,
``+test=frame_after_pairs``, ``+test=long_gap``, ``+test=test_mode_pulses``,
``+test=overflow_saturation``, ``+test=restart_halves``, ``+test=mark_entries``,
``+test=short_start``, ``+test=frame_after_loss``, ``+test=pair_words +phase=N``,
``+test=line_pairs +phase=N``, ``+test=cut_restart``, ``+test=full_start``,
``+test=trim_floor`` and ``+test=step_above_modulus``. A run prints its
first 30 errors, and ``+error_limit=N`` prints more.

``make bench`` builds the bench with the two-state simulator and runs every
entry of the design description, and ``make bench-one TEST=...`` runs one.
The X check was seen to fail with ``cfg_out_valid`` left undriven in a copy
of the top. The checks added for short lines on every stream, the code
sweep and the test-mode restart were each seen to fail on RTL with one fault
put in (an SE missed on lane 3 of stream 3, the D.x.7 column rule, one bit of
an ``OVERFLOW`` counter, the reset inverted in test mode). The packed-line
phase was seen to fail with the extractor's run count stepping wrongly, with a
run restarted at byte 4 and with a run from byte 1 not counted, each through
``OVERFLOW``. The memory-port
and stream-port checks were seen to fail on earlier RTL (words not written,
lane 2 bytes descrambled wrongly).

The line-end, two-word and lane 2 checks were each seen to fail on a copy of
the RTL with one fault put in.

- With a line's last word published only once the next line's first word
  closes, which is about when its BE arrives, the blanking phase of
  ``+test=frames`` failed with "stream 0 word 31 of line 1 ... had not left
  when the next BE reached the lane pins" at all 8 line ends, and then with
  8 line ends of 9. In the whole run the first phase fails before it, on
  ``UNDERRUNS[1]`` and on a line end later than one line time.
- With the second of two words completed in one cycle written a cycle later,
  ``+test=latency +phase=1`` failed with "word 1382 of line 11 ... (2 bytes)
  written 9 edges after its last byte" on each 2,698-byte line. The earlier
  phase stays within the bound (8) with this fault, so only the later phase
  shows it.
- With the reset of every lane's LFSR from the other lanes' SR removed,
  ``+test=errors`` counted 14 words with lane 2 bytes after the damaged SR,
  all 14 wrong ("14 words with lane 2 bytes between its damaged SR and the
  next SR differ"), before the regenerator's own assertion stopped the run.

The checks for banked stream IDs, for discarding after a loss and for the
start level at every line were seen to fail on RTL that did not have these
yet.

- ``+test=act`` failed with "replacement pending: ACTIVE_STREAM_ID[0] reads
  0, expected 1", after payload 4's words stopped as soon as ``STREAM_ID[3]``
  was written, and with the stream-ID write during the ACT MTP answered
  before the MTP ended.
- ``+test=link_reset`` failed with "stream 0 made 174 memory writes while
  discarding after a link reset", and on the first words after every pulse,
  which lacked SOF.
- ``+test=underrun`` failed with words of the damaged frame arriving once the
  FIFO drained ("was never sent"), and ``+test=out_reset`` and
  ``+test=short_lines`` with the first word after an output reset lacking
  SOF.
- The burst phase of ``+test=underrun`` failed with "gap of 25 output cycles
  inside a line, at most 6 expected" and ``UNDERRUNS`` at 12.

The pacing phases' checks were seen to fail on the RTL that had
neither the start on any queued line end or on the discard, nor the bounds
on the increment. The first lines of each case:

.. code-block:: text

   ERROR at 19299.0 ns: stream 0: no word left for 13 output cycles while word 150 of line 2: 2f5c9dfde4226c79 sof 0 eol 0 (8 bytes) was readable with a line's last word readable, at most 12 expected
   ERROR at 97030.0 ns: cut restart: 0 of the 114 stored words of cut line B left
   ERROR at 97030.0 ns: cut restart: the first slow line's last word (word 757 of line 3: 36b9c2c0e5fcdeb1 sof 0 eol 1 (8 bytes)) did not leave
   ERROR at 107031.3 ns: stream 0: no word left for 3 output cycles while word 894 of line 21: 806dcb623abf617b sof 1 eol 0 (8 bytes) was readable while the link side discarded, at most 2 expected
   ERROR at 164753.9 ns: full start: 254 of the 254 words written to the FIFO never left
   ERROR at 185329.1 ns: trim floor, reset trim: stream 0 gave 0 of 3 words in 2079 output cycles after the first line's last word was written, all expected within 79
   ERROR at 196456.3 ns: stream 0: no word left for 17 output cycles while word 4414 of line 31: f4ca9cb2445f01aa sof 0 eol 0 (8 bytes) was readable inside its line, at most 16 expected
   [233919655] %Error: mstrx_regen.sv:361: Assertion failed in mstrx_tb.dut.u_stream0.u_regen.accumulator_every_cycle: 'assert' failed.

The cut-line case also left 186 words unsent, and the second trim case gave
82 of its 150 words. The regenerator's assertion stopped the run in the last
case, so ``make bench`` reports its last line, ``Aborting...``, and no
``BENCH FAIL``. Built without assertions, as sign-off simulates,
``+test=step_above_modulus`` fails on the credit watch alone, with 8 credits
lost while words waited:

.. code-block:: text

   ERROR at 5964.9 ns: stream 0: no word left for 1 output cycles while word 38 of line 2: e480d612859b1b16 sof 0 eol 0 (8 bytes) was readable inside its line, at most 0 expected

The errors run's reading of ``STREAM_STATUS`` while every stream discards
with an empty FIFO, which must be 0, was seen to fail on a copy of the RTL
whose discard start ignores the fill (mutant 109 of run r29's draw, stuck
in all four streams), where every stream reads 0002.

The checks for a line cut while its stream reads and for a swap right after
a BS were each seen to fail on a copy of the RTL with one fault put in.

- With an empty FIFO no longer taken as between lines while the link side
  discards (in both the underrun pulse and the line state of the read side),
  ``+test=underrun`` failed with "UNDERRUNS[2] with credits on an empty FIFO
  while the stream discards (124) reads 005f, expected 0000", and with 006Dh
  after the next frame. The overflow phase of the same run passes with this
  fault, because its FIFO is not yet empty when the next frame starts.
- With the read side no longer held when its FIFO runs empty while the link
  side discards, the same phase failed with "the first word after the cut
  line left with 10 words written, START_LEVEL 32".
- With the restart no longer clearing the VB-ID wait after a BS in the
  extractor, ``+test=act`` failed with "stream 3 word 7eb5708402bfc1f7 sof 1
  eol 0, expected word 417 of line 12: ... sof 0 eol 0", on the first word
  of payload 5's line after the boundary.

The queue-loss phase of ``+test=underrun`` was seen to fail on copies of
the RTL with one mutant of the sign-off draw put in by hand.

- With the loss before the packer's queue never carried to the next line
  start (``loss_pending_q`` held at 0), the first burst failed with "stream
  0 word 00000000002dc82c sof 0 eol 1 was never sent" on the lines after the
  loss, "DISCARDING reads 0006, expected 0007" and "stream 0 made 60 memory
  writes while discarding after a loss in its packer's queue in burst 0"
  (31 errors in all). The second burst alone does not show it, because
  there the lost line's next word carries the loss in the same cycle.
- With the queue entry 3 of stream 3's packer taken as a frame start with an
  MSA held whenever a line's first word is begun there by the first run of a
  cycle, the phase failed with "stream 3 word 0000000000fa25f1 sof 0 eol 1
  was never sent" on 7 words, "stream 3 made 14 memory writes while
  discarding with an MSA held" and ``OVERFLOW[3]`` at 5 for 12.
- With a line whose first word found the queue full no longer marked as
  lost (``start_valid`` taken as 0 in ``lost_next``), the second burst failed
  with "stream 0 word 00000000000000ec sof 0 eol 1 was never sent", the
  lost line's second word, and ``OVERFLOW[0]`` one short (0041h for 0042h).
- With the search for the oldest unwritten word inverted at every entry of
  stream 0's packer, stream 0's first words were "not in memory 9 edges
  after its last byte", and no frame start left.

The memory-port checker for the two write ports, and the checks added with
it, were each seen to fail on a copy of the RTL with one fault put in.

- With every line's first halves put into ``u_sram_lo``, and the read side
  changed to match so that the stream ports stay right, ``+test=latency
  +phase=0`` failed with "stream 2 word 38 of line 2: cbb3ca0b656266d6 sof
  0 eol 0 (8 bytes) has its first half in u_sram_lo, but the line's first
  halves go into u_sram_hi".
- With a word's second half written whenever its first half is written
  new, ``+test=short_lines`` failed with "stream 0 word 1030 of line 3:
  00000000623abf61 sof 1 eol 1 (4 bytes) has no second half, but u_sram_hi
  was written at its address 0".
- With a line start allowed at four free mark entries, the mark-entry phase
  failed with "stream 0 word 0000000000000080 sof 0 eol 0, expected word 68
  of line 69: 0000000000000080 sof 0 eol 1 (1 bytes)", a line whose EOL
  mark was lost, and so it did at three and at two free entries. At five it
  passes.
- With the stream started only by its fill reaching ``START_LEVEL``, the
  short-start phase failed on all eight lines ("short start: stream 0 word
  3 of line 1: 000000007afb65fb sof 0 eol 1 (4 bytes) was not written or did
  not leave").
- With the first line after a swap put into ``u_sram_lo``, ``+test=act``
  failed with "stream 0 word 35 of line 6: 84cfea225cf3aa8d sof 0 eol 0 (8
  bytes) has its first half in u_sram_lo, but the line's first halves go
  into u_sram_hi", and the line's words left with their halves swapped.
- With a further word of a line allowed only down to eight free words, the
  overflow phase of ``+test=underrun`` failed with "stream 1 word 251 of
  line 6: ... not in memory 41 edges after its last byte" and
  ``OVERFLOW[1]`` at 00C6h for 00C5h.

The hand-made versions are broader than the mutants that the sign-off
draws, and the sign-off run of r14 caught 27 of its 30 general mutants and
17 of its 20 control mutants. We put each of the six survivors into a
scratch copy of the RTL, on its own instance only and without the RTL's
assertions, as sign-off simulates it, and ran the twelve runs on each. Four
are now caught, each by one run, and the unchanged RTL passes every run. A
sign-off run of the design, bench and mutant checks alone on this bench then
caught 29 of the same 30 general mutants and 19 of the 20 control mutants,
with the last two below as the only survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - survivor
     - what it does
     - caught by
   * - stream 1's regenerator, ``mstrx_regen.sv`` line 301, one term of the
       sum's prefix adder inverted (level 2, position 4)
     - the carry into bit 5 of acc + step + trim is inverted whenever bit 4
       generates none, so the accumulator is off by 32 in most cycles
       without a credit
     - ``+test=underrun``, credits over a long gap: "long gap: UNDERRUNS[1]
       reads 4655 for 4489.2 credits over 9311 output cycles"
   * - the link reset state, ``mstrx_reset_ctrl.sv`` line 44, stuck at 0
     - the state falls one link cycle after the reset ends instead of
       waiting for the echo. A 3 ns pulse in test mode then ends before the
       output domain samples it, and the read side keeps its pointers
     - ``+test=link_reset``, pulses in test mode: "stream 0 word
       d6d9ce3b7d2159ac eol 0 is the first after a reset or loss and lacks
       SOF", 392 errors in all
   * - stream 3's packer, ``mstrx_pack.sv`` line 241, bit 3 of the place
       select of the frame-start flag stuck at 1
     - every word begun by the first run of a cycle also writes its flag
       into queue entry 3. A waiting line ahead of a frame start then takes
       the frame start's flag and is written, or a waiting frame start takes
       0 from the word after it and is dropped
     - ``+test=frames``, frame start behind two-line cycles: "stream 3 word
       00000000000088cf sof 0 eol 1, expected word 4 of line 5 ... sof 1"
       with no line ahead, and "stream 3 gave 0 frame starts, expected 1"
       with three lines ahead
   * - stream 3's ``UNDERRUNS``, ``mstrx_cfg_counter.sv`` line 23, bit 13 of
       the adder input inverted
     - every event toggles bit 13 as it counts, so the count reads 8192 off
       after an odd number of underruns
     - ``+test=underrun``, credits over a long gap: "long gap:
       UNDERRUNS[3] reads 12697 between 4501 and 4511 output cycles into
       the gap"
   * - stream 0's packer, ``mstrx_pack.sv`` line 288, ``dirty_grown`` of
       queue position 3 inverted in the search for the oldest unwritten word
     - nothing that reaches a port, see below
     - not caught
   * - stream 2's regenerator, ``mstrx_regen.sv`` line 206, ``resolve_low``
       inverted as the condition for ``modulus_carry``
     - nothing, see below
     - not caught

The last two change no output.

- Position 3 is looked at only when the queue holds four words, and then
  decides the port only when positions 0 to 2 are all written or dropped. A
  word leaves the queue in the cycle after it is written once its line's end
  is known, and that is known for every word but the newest, so a full queue
  always has a waiting word among its three oldest. A bounded search with
  SymbiYosys over the extractor and the packer together, with every byte,
  control flag, slot select, restart, flush and space input left free,
  found no such state within 22 cycles of reset, though it reached a full
  queue in 6. The result holds only to that bound, and the search is not
  kept in the repository.
- ``modulus_carry`` is then written from ``modulus_low`` in every cycle of
  the shift-add sequence but the one in which it should be. ``modulus_low``
  depends only on the captured Nvid, which cannot change during a sequence
  because a new MSA abandons it, so the register already holds the right
  carry when the next cycle reads it, and that cycle overwrites it.

The sign-off run of the two-port design left six mutants. Three of them
change no output.

- With ``link_flush`` taken as 0 in stream 1's ``word_space``, the space
  stays asserted in the first cycle of a flush. The packer reads it only
  for a line's further words, and it takes no write or drop decision while
  ``link_flush`` is asserted.
- Stream 2's ``modulus_carry`` written outside ``resolve_low`` instead of in
  it is the survivor explained above, which the two-port design left as it
  was.
- With stream 2's ``append_high`` never reset, the flag holds its old value
  only until the first link edge after the reset ends. The packer uses it
  only together with ``append_valid``, which is reset, and that edge
  reloads it.

The run ``short_lines`` now catches stream 1's placement of byte 4 of a
first run into byte 3 of a word that already holds seven bytes. Its burst of
packed lines ends, on stream 1, with lines of 17 and 5 bytes in which a line
start waits a cycle for its address behind the word before it, so that the
next cycle grows a word that has no address yet past its eighth byte. The
mutant ORs the wrong byte into that word's first half before the half is
written, and the output check stops at the first such word with the line

.. code-block:: text

   ERROR at 167974.0 ns: stream 1 word ca359481fe02bd57 sof 0 eol 0, expected word 1458 of line 943: ca3594813002bd57 sof 0 eol 0 (8 bytes)

The other two are now caught. We put each into a scratch copy of the RTL
on its own instance, and also ran the bench on sign-off's own mutated
netlist with the mutant selected. The unchanged RTL passes every run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - survivor
     - what it does
     - caught by
   * - stream 1's packer, ``mstrx_pack.sv`` line 408, bit 0 of ``head_q`` +
       position stuck at 1 in the search for the oldest unwritten half
     - the search reads entry ``head_q`` + 3 for position 2 when the head
       is even. In the mutated netlist this adder serves only the port of
       ``u_sram_lo``
     - both latency runs, short and long lines in turn: 9 words written 8
       edges after their slot pair, in each run
   * - stream 3's packer, ``mstrx_pack.sv`` line 264, bit 3 of the place
       select of the frame-start flag stuck at 1 as the condition
     - every word begun by a cycle's first run also writes its flag into
       queue entry 3, over the flag of the word waiting there
     - ``+test=frames``, frame starts behind losses: 44 errors, 19 frame
       starts for 25 sent

Stream 1's mutant skips the second half of the word at position 2 when a
line's first halves are in ``u_sram_hi``, and the port takes a newer half
instead. A line that fills a word every cycle leaves the port no spare
cycle, so every later second half of that line waits a cycle. A second skip
at the next line start then puts a half two cycles after its bytes arrived.
The word measures 8 edges from its last byte at pair phase 0, which the
bound of 8 allows, so only the check from the slot pair sees it. The first
failing line of ``+test=latency +phase=0`` is

.. code-block:: text

   ERROR at 169561.7 ns: stream 1 word 131 of line 20: c171b94f572a813d sof 0 eol 0 (8 bytes) written 8 edges after its slot pair was complete, which is more than one cycle late

Stream 3's flag is used only for a line start that is decided after a cycle
in the queue while the stream discards or after a loss. After a reset or
flush the queue starts empty and no word is written until a frame start, so
both words begun in a cycle are decided at once and none waits. Lines of
five bytes separated by BE alone each need both write ports for their word,
so line starts queue up behind them and the queue overruns. A frame start
that then waits in entry 3 while its line begins its next word takes that
word's flag of 0 and is dropped, and the stream discards its frame. A short
line waiting there when the frame start is begun takes the frame start's
flag instead and is written, although a word was lost before it. The run
shows both:

.. code-block:: text

   ERROR at 144841.1 ns: stream 3 word 82 of line 47: df20df7e5374051e sof 1 eol 0 (8 bytes) and the 22 words after it never left
   ERROR at 146140.9 ns: stream 3 word 000000cc61384e65 sof 0 eol 1, expected word 174 of line 115: f910ef4ad1fc42bf sof 1 eol 0 (8 bytes)

A sign-off run of the lock, design, bench, mutant and coverage checks on
this bench, with the released RTL (run r19, after the release), caught 29
of the 30 general mutants and 18 of the 20 control mutants. Its survivors
are the three above that change no output.

Mutants of the recovered RTL
----------------------------

Sign-off's draw on the RTL frozen for release 1.1 (run r21) caught 29 of its
30 general mutants and 17 of its 20 control mutants, with the locked bench.
Four survive.

- 13 holds ``link_flush`` at 0 in a FIFO's free-space count, and 92 inverts
  the regenerator's choice of which carry to resolve first. Both survived
  release 1.0's draw too and change no output, for the reasons above.
- 93 drops the test for an MSA of more than 24 bytes from the condition
  under which the extractor sends its held MSA again after an output reset,
  so the resend waits for such an MSA to end. No bench run pulses
  ``out_rst_n`` while an over-long MSA is open. The extractor's unit test
  does: on a copy of the RTL with this change ``make unit`` failed with
  "resend: resend with 31 bytes open: toggle flipped at edges none from edge
  844 on, expected 845". The sign-off draw runs the bench alone.
- 106 leaves ``append_high`` without a reset. The register loads in every
  cycle, and the packer reads it only with ``append_valid``, which is reset,
  so the first value after reset is never read and no output changes.

Mutant 22 and the random ready
------------------------------

Mutant 22 of the sign-off draw holds bit a at 0 in lane 0's later decoder
(``g_lane[0].u_lane.u_decode_late``), in the compare for K28.6 at negative
disparity. The group 1BDh, K28.6 at negative disparity with bit a set, then
decodes as K28.6 instead of a code error. No other group is affected, and
only in the later symbol position of lane 0. Sign-off caught it in
``+test=errors`` at its fixed seed of 1:

.. code-block:: text

   ERROR at 37432.5 ns: near-valid groups and every code in both columns: CODE_ERRORS[0] reads 126, expected 127

The same mutated netlist passed ``+test=errors`` in the project's four-state
simulator at seed 1. We rebuilt sign-off's mutant bench from its own command
line (its mutated netlist, its renamed copy of the top and
``+signoff_mutant=22``) and got its log line for line. The plusarg selects
the mutant in both simulators, and the start state of the registers plays
no part: the two-state build fails from all zeros, all ones and random
values, and the four-state run passes from X, 0, 1 and random values.

The cause is the bench's random ready on the configuration response port,
drawn with ``$urandom`` at every falling edge of ``out_clk`` and low one time
in four. The two simulators draw different sequences from one seed. The
first response word at 411.965 ns sees ready low in one and high in the
other, so register accesses end at different times, and lane 0's injected
code error goes out one MTP apart (17,123.592 ns against 16,886.536 ns).
From there on lane 0 carries different groups. The near-valid sweep sends
each variant as a group and its complement, one from each column, so each
10-bit group goes out once per lane, in the symbol position that the lane's
running disparity gives it. At 32,191.464 ns the two-state run sent 242h
early and 1BDh late on lane 0, which reaches the mutant. The four-state run
sent 1BDh early and 242h late, where the unchanged early decoder counts it.

.. list-table:: ``+test=errors`` with mutant 22, bench of commit 944ec51
   :header-rows: 1

   * - seed
     - two-state (sign-off's build)
     - four-state
   * - 1
     - caught at 37,432.5 ns
     - passes
   * - 2
     - passes
     - caught at 37,425.4 ns
   * - 3, 4, 5
     - caught
     - passes
   * - 6, 7, 8
     - caught
     - caught

Without a mutant ``+test=errors`` passes in both simulators at seeds 1 and 2.
Sign-off therefore catches mutant 22 because of its seed, not because the
sweep reaches the later decoder with 1BDh. This is a weakness of the bench:
the description of ``+test=errors`` says every near-valid group goes out in
both symbol positions, which holds for each variant and not for each group.
A change that moves register timing in an earlier phase can turn this mutant
into a survivor. The bench is locked for the area and power recovery, so the
weakness stays listed here and under Not covered. Only the bench of commit
944ec51, which the mutant run of r19 built, was rebuilt against this mutant,
and only ``+test=errors`` was run.

The checks added for the review findings R15, R16 and R28 were each seen to
fail on a copy of the RTL with one fault put in.

- With no code error counted in the first pair read at new offsets, the
  realignment phase of ``+test=deskew`` failed with "a realignment that
  repeats a code error on lane 0: CODE_ERRORS[0] reads 6, expected 7".
- With ``DESKEW`` no longer capped at 63, ``make bench-deep`` failed with
  "DESKEW[0] reads 0, expected 63 for lane skew 64 and DESKEW[3] 0", and
  likewise at 63 symbol times in the later position.
- With the counters wrapping at FFFFh, the saturation phase of
  ``+test=link_reset`` failed with "OVERFLOW[2] after more than FFFFh
  discarded words (092) reads 01d0, expected ffff".

Deskew depth 32
---------------

Sign-off builds the design as it stands, with ``DESKEW_DEPTH`` at 16, and the
bench may not override parameters. The depth of 32, at which a lane's delay
reaches 65 symbol times and ``DESKEW`` is capped at 63, is therefore
simulated outside sign-off. ``make bench-deep`` copies ``rtl/mstrx.sv`` into
``build/tb_deep`` with the default changed to 32, builds the unchanged bench
against it and runs ``+test=deep_deskew``. The target fails unless the run
ends with ``BENCH PASS``, and also when the copy holds no such default.

The run puts lane 3 62, 63 and 64 symbol times behind lane 0, with its SR in
each symbol position, and checks every ``DESKEW`` against the skew from
lane 3's own value, capped at 63, then lock, traffic and latency. At 64
symbol times the link must align, which is the skew that the interface note
gives for this depth. The run takes about a second once built.

Extractor MSA unit test
-----------------------

The extractor takes the MSA at L5, from the pair registered at L4. We test
``mstrx_extract`` on its own as well, so that each case can put SS, SE and
the MSA bytes at chosen bytes of a pair and in chosen cycles. ``make unit``
builds ``tests/cases/extract_msa_tb.sv`` with the extractor,
``mstrx_clock_gate`` and the clock-gate cell model, runs it in the
simulator's four-state mode and writes ``build/tests/extract_msa.log``. The
target fails unless the simulator exits cleanly and the last line of the log
is ``UNIT PASS``. The run takes under a second. Like the bench, it was
written from the interface note and the specification without the
extractor's RTL.

The testbench stands in for the framer. In every link cycle it drives one
pair on ``slot_data``, ``slot_control``, ``slot_select`` and
``slot_restart`` as L3 registers. The stream's symbols go in the selected
positions, and the other positions carry random bytes and control symbols,
SS, SE, BS and BE among them. ``out_in_reset`` and the link reset are
driven directly, and ``scan_en`` is held low. Every case begins with a link
reset and checks that the held values read 0 and ``msa_held`` is low.

A monitor reads the outputs between edges. Outside a reset it fails a
change of the held values without a flip of ``msa_toggle``, two flips less
than four cycles apart, a fall of ``msa_held`` and any unknown MSA output.
At the end of each case a reference applies the MSA rules of the interface
note (Streams) to every pair sent, with the four-cycle rule counted from
the last take or resend. From this it expects:

- a flip at the L5 edge of each MSA that it takes, two edges after the SE
  pair, with all 24 places equal to that MSA,
- a resend flip for each fall of ``out_in_reset``, also before the first
  take, with the held values unchanged (see below),
- no other flip,
- ``msa_held`` rising at the first take and at no other edge,
- one ``msa_error_event`` pulse for each link cycle whose pair discards one
  MSA or more.

The resend follows the rule of the specification (Stream extraction and
packing) and the reset table of the interface note. It falls due at the
first edge that reads ``out_in_reset`` low, one edge after the testbench
drives it low. It flips at the first L5 edge from then on whose pair leaves
no MSA partly received and that is at least four cycles after the last take
or resend. The reference counts the data bytes since each SS, so an MSA
with only its SS or with more than 24 bytes does not hold the resend back.
An MSA taken while the resend is due is sent instead, and no second flip
follows. The documents give no delay from the fall to that first edge, so
the one edge is the testbench's reading of "after ``out_in_reset`` falls".

The cases also check the held values, the pulse count and the flip edges
after each step, so a failure names the step.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - traffic
     - expected
   * - ``basic``
     - one MSA of 24 bytes
     - taken at L5, ``msa_held`` rises at the same edge
   * - ``length``
     - MSAs of 23, 25 and 24 bytes with 0 to 7 of their bytes in the SE
       pair, then of 0, 1, 26, 40, 56 and 280 bytes
     - only the 24-byte ones taken, every other one counted
   * - ``three_cycles_apart``
     - two whole MSAs back to back, the first SE at each byte of its pair,
       so the second ends three (bytes 0 to 5) or four (6, 7) cycles later
     - second not taken and not counted at three cycles, taken at four
       (design review R37)
   * - ``split_pair``
     - a pair holding A's last 1 to 6 bytes, SE, SS and B's first 5 to 0
       bytes, then B's rest after four empty cycles
     - A held exactly, then B (R38)
   * - ``resend``
     - ``out_in_reset`` falling before any MSA, also across the end of a
       link reset, then an MSA, a resend with it held, MSAs whose L5 edge
       is three and four cycles after the first edge that reads
       ``out_in_reset`` low, a resend while an MSA is open that is then
       taken or discarded at its SE, a fall read low with an SS alone at
       the end of the pair at L5, the same with 31 bytes of an MSA open, a
       fall right after a take, two falls three cycles apart, and a resend
       while an MSA is open on one slot
     - ``msa_held`` stays low until the first take (R39), the resend flips
       once with the values unchanged, waits for an MSA partly received and
       is replaced by its take, and keeps four cycles from the last flip.
       With only the SS or 31 bytes it flips at once, then the MSA behind
       the SS is taken four cycles later and the long one is discarded
       without a flip
   * - ``one_pulse_a_cycle``
     - an SS that restarts an open MSA, a pair of SS SS SS d SS SS d d after
       an open MSA, the same with an SE, SS and BE in one pair, discards in
       two successive pairs, a take and a discard in one pair
     - one pulse for each cycle with a discard (R40)
   * - ``bs_be_inside``
     - BS after 12 and 24 MSA bytes, BE after 20 and 24, each followed by
       blanking or a line
     - each MSA discarded and counted, also at 24 bytes
   * - ``one_slot``
     - MSAs of 24, 24, 25 and 23 bytes on one slot (5, 8 or 63), four bytes
       every 32 cycles
     - the 24-byte ones taken at L5 of their last slot
   * - ``restart``
     - ``slot_restart`` on a pair that starts a new MSA while one is open,
       and on an empty pair
     - the open MSA dropped without a pulse
   * - ``burst``
     - 40 MSAs, one in five of 25 bytes, with 0 to 12 SF between them
     - taken or left as the four-cycle rule gives

Results on the RTL
~~~~~~~~~~~~~~~~~~

The first version of the test failed on the extractor of that time with 8
errors in two groups. All other checks passed.

- A discard caused by an SS inside an MSA was never counted, while discards
  ended by SE, BS or BE were. The interface note counts an MSA that an SS
  starts again in the same way. The pair of R40 therefore counted nothing
  unless an SE, BS or BE in it also discarded an MSA.
- The resend waited while an MSA was partly received, until that MSA ended.
  When it was taken, its take was the only flip. The specification then had
  the toggle flip again when ``out_in_reset`` falls, and the test allowed 8
  edges of its own for it. On a stream with one slot an MSA stays open for
  about 220 cycles, and the resend can wait as long.

.. code-block:: text

   ERROR at 5239.3 ns: resend: MSA ending 3 cycles after a resend: place 0 reads a3, expected 17 (24 of 24 places differ)
   ERROR at 5604.2 ns: resend: out_in_reset fell at edge 748 with an MSA open since edge 745, and the toggle did not flip by edge 756
   ERROR at 6091.2 ns: one_pulse_a_cycle: an SS restarts an open MSA: msa_error_event pulsed 0 times, expected 1
   ERROR at 6172.7 ns: one_pulse_a_cycle: five MSAs discarded by SS in one pair: msa_error_event pulsed 0 times, expected 1
   ERROR at 6439.4 ns: one_pulse_a_cycle: MSAs restarted by SS in two successive pairs: msa_error_event pulsed 1 times, expected 2

The other three lines were the end-of-case checks of the same steps. An MSA
that ends three cycles after a resend must have its SS at L5 by the
resend's edge, so on that RTL it always held the resend back and was taken.

The first group was a fault of the RTL. The extractor now counts an MSA
that an SS starts again, and those errors are gone. The second was a gap in
the documents, which gave no timing for the resend. The specification and
the interface note now state the wait that the extractor has always had,
and the resend case was brought to that rule. It now checks the wait for an
open MSA, the take that replaces the resend and the four cycles from the
last flip, and it has four more steps (see the table above).

The test now passes on the RTL:

.. code-block:: text

   case resend: 8 MSAs taken, 2 discarding cycles, 10 resend flips, 524 cycles
   case one_slot: 2 MSAs taken, 2 discarding cycles, 0 resend flips, 915 cycles
   case burst: 30 MSAs taken, 7 discarding cycles, 0 resend flips, 173 cycles
   10 cases, 377 checks, 0 errors
   UNIT PASS

The resend case gained two steps once the specification defined an MSA
partly received, one with an SS alone and one with 31 bytes open when
``out_in_reset`` is read low. The extractor already resent at once in both,
so they pass with the RTL unchanged. They also shift the random bytes of the
later cases, which is why ``burst`` differs from the earlier run.

Faults
~~~~~~

We put each fault below into a copy of ``rtl/mstrx_extract.sv`` outside the
repository and ran ``make unit UNIT_EXTRACT=copy UNIT_NAME=name`` with the
test as it stands now. Every run fails, against none on the unchanged RTL.
The last fault is the RTL as it was before the SS count was fixed.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - fault
     - errors
     - first lines
   * - held places 0 to 16 also taken from the pair in the cycle of a take
     - 26
     - ``three_cycles_apart: second MSA 3 cycles later, first SE at byte 0:
       place 0 reads b8, expected fc (6 of 24 places differ)``, and
       ``split_pair: A with 1 bytes in the pair of SE, SS and 5 bytes of B:
       place 0 reads fc, expected d4 (5 of 24 places differ)``
   * - ``msa_held`` raised by every flip, the resend included
     - 3
     - ``resend: out_in_reset fell before any MSA: msa_held reads 1,
       expected 0``, and ``resend: msa_held rose at edge 639, expected at
       the first take, edge 655``
   * - the 24-byte test also true at 25
     - 37
     - ``length: 23 and 25 bytes with 0 in the SE pair: msa_error_event
       pulsed 1 times, expected 2`` (for each of 0 to 7 bytes in the SE
       pair), and ``length: toggle flipped at edge 52 with no MSA to take
       and no resend due``
   * - the resend issued as soon as ``out_in_reset`` falls, also while an
       MSA is partly received
     - 14
     - ``resend: MSA ending 3 cycles after out_in_reset is read low: toggle
       flipped at edges 700 from edge 699 on, expected 703``, ``resend:
       resend while an MSA is open: toggle flipped at edges 749 from edge
       748 on, expected none``, and ``resend: MSA on one slot open across
       the resend: toggle flipped at edges 939 1097 from edge 938 on,
       expected 1097``
   * - the resend waiting for any open MSA (``resend_safe = !in_msa_q``),
       also one with only its SS or more than 24 bytes
     - 7
     - ``resend: resend with an SS alone at the end of its pair: toggle
       flipped at edges 831 from edge 826 on, expected 827 831``, and
       ``resend: resend with 31 bytes open: toggle flipped at edges none
       from edge 844 on, expected 845``
   * - an MSA that an SS starts again not counted (SS left out of the
       discard)
     - 4
     - ``one_pulse_a_cycle: an SS restarts an open MSA: msa_error_event
       pulsed 0 times, expected 1``

The first fault fails only where B's first bytes share A's SE pair, which is
the case of R38. With A's SE last in its pair it passes, as the ``length``
case shows.

Not checked by the unit test:

- the edge of each ``msa_error_event`` pulse (only the count of pulses)
- the reset value of ``msa_toggle`` and the pixel outputs
- a resend that falls due in the same cycle as a take, a take while
  ``out_in_reset`` is high, and ``out_in_reset`` rising again while a
  resend is due
- any seed but 1

Reset and start-up
------------------

Both resets rise before they first fall. A two-state simulator starts every
flop at 0, so the output of a reset synchronizer never falls unless it has
risen first, and registers behind it would keep 0 instead of their reset
values. The lanes carry D21.5 while the link domain leaves reset. It is the
same in both columns, so the receiver's running disparity and the
transmitter's agree whatever cycle the reset ends in.

After a link reset the stream-port checker accepts the words already queued
for eight more output cycles, while the reset crosses, and then exactly the
words that the model gives after the reset, the first of them with SOF.
After either reset the memory-port checker waits for the first word written
after the reset before it holds words to the latency bound again, because
the interface leaves open how long writes stay stopped.

Not covered
-----------

- A counter clear and a counted event in the same cycle, and a flag clear
  with its event in the same cycle, cannot be placed from the ports with
  certainty, so the outcomes "reads 1" and "stays set" are not checked.
- Counter saturation at FFFFh is reached only by ``OVERFLOW[2]``, in the
  link reset run. The other ``OVERFLOW`` counters reach 240 to 290, the
  ``UNDERRUNS`` counters about 9,300 and the error counters far less. Bits
  14 and 15 of ``UNDERRUNS`` are set by no run.
- The mark queue is filled only in the mark-entry phase, where the model
  cannot tell which lines are refused (149 of its 164 lines are in doubt at
  their start). That phase checks what every line must do, not which lines
  are refused.
- Lines between the first and the last of a cycle are only ever ended by a
  BE, since a BS, SS or SE would leave no room for a third line with pixel
  bytes in the cycle. A line dropped this way never carries SOF.
- A stream whose lines need more than one FIFO word per link cycle is sent
  for bursts of three cycles with every word checked, and for bursts of
  eight cycles in which the model places the loss only within its words in
  doubt (10 a burst). Their lines are separated by BE alone, for which the
  interface note does not claim the latency bound, so it is not held in
  either.
- ``DESKEW_DEPTH`` 32 is simulated only outside sign-off, as described
  above, and 8 not at all.
- The scan chains are held low, and ``test_mode`` is raised only for the
  test-mode restart and the test-mode link reset pulses described above. No
  output reset pulse is sent in test mode.
- A realignment is checked only for a delay that grows by two symbols and
  one that shrinks by one, and only with code errors, not disparity errors,
  on the symbols repeated or skipped.
- While a stream reads, the model places a cut only within its words in
  doubt (15 in the cut-line phase), so a cut a few words early or late
  within them goes unnoticed. A line refused at its start while the stream
  reads is not sent.
- The end of the flush after an output reset cannot be seen at the ports, so
  a frame start within 40 link cycles of the reset's end may be written or
  discarded.
- How long a stream holds after a line end is bounded only where a line's
  last word must leave before the next BE (the blanking and burst phases),
  and in the pacing phases. The rate checks leave out the cycles between
  lines.
- The credit watch runs only in the pacing phases, on stream 0. It gives the
  read side 16 link cycles to see a word, a line end or the discard, so a
  start or credit late by less goes unnoticed, and it never holds a start
  to the fill reaching ``START_LEVEL``. It takes an MSA with unchanged step
  and modulus, which the cut-line case sends in every frame, to leave the
  credits alone.
- The trim is checked against its floor of 7/8 of the step and, with a step
  above the modulus, against one credit a cycle. How far it raises the rate
  above the step, and what the accumulator holds after an MSA with a smaller
  modulus, are not checked.
- No swap is placed inside an MSA, or after the VB-ID that follows a BS but
  before Maud. A swap right after a BS is checked in ``+test=act``.
- An ACT whose boundary falls after a loss of lock, the absence of credits
  after a link reset until a new MSA arrives, and the cycle at which a credit's
  word leaves are not checked.
- A half's write is held to the cycle after it gains bytes only through its
  word, from the slot pair of the word's last byte. A first half written
  late goes unnoticed while the word's second half is written later still.
  Every run that prints ``FIGURE latency_cycles`` measures 7 at most.
- No run of the bench sends a BS or BE inside an MSA, and the reference
  model keeps collecting MSA bytes there, where the interface note ends and
  discards the MSA. The extractor's unit test sends both.
- Each near-valid group of ``+test=errors`` goes out once per lane, in the
  symbol position that the lane's running disparity gives it, so whether a
  group reaches a lane's later decoder depends on the seed (mutant 22 above).
- Short lines at the shortest blanking are sent in bursts of six lines at
  most. Endless streams of them cannot be served by any FIFO, and longer
  bursts run the mark queue out of entries, as the mark-entry phase does on
  purpose, or overrun the packer's queue.

Frame starts behind refused lines
---------------------------------

On the first RTL with two write ports, the mark-entry phase of
``+test=short_lines`` failed. Three frame starts that end a discard, each a
line of one pixel byte, were written 9 edges after their last byte.

.. code-block:: text

   ERROR at 174495.4 ns: stream 0 word 2450 of line 1027: 0000000000000093 sof 1 eol 1 (1 bytes) written 9 edges after its last byte
   latency all: 3893 words checked, edges:words 6:1988 7:1896 8:6 9:3

The packer decided one refused line a cycle, and refused lines of one byte
arrive four in three cycles, so up to four undecided words queued up and a
frame start waited behind them. The packer now decides a line start behind a
dropped word in the same cycle, and the whole bench passes with 7 edges at
most (``make bench`` on the RTL of that change). The short lines at the
shortest blanking of design review R14, on which both latency runs failed at
9 edges before each memory had its own write port, also measure 7 at most.
