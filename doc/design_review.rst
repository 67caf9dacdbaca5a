Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements, the plan and the locked limits. Each finding below has its
failing case, its severity, the fix now in the specification, and the test
or run that covers it. A finding stays open until that test passes. R13 was
found after the review, when the packer was checked against the latency
bound, and changes the plan's stage table. A second review, given only the
requirements and the specification, then worked cases through R13 and
found R14 to R17. A third review of the plan worked six cases through it
(R18 to R23). Three of them changed the specification, and a review of those
three rules, given only the requirements and the specification, found R24 to
R29. The write side that fixes R14 changes the architecture, and a review of
it, given only the requirements and the specification, found R30 to R36.
Area and power recovery moved the extractor's MSA capture to L5 and rebuilt
its compaction and the packer's queue data path. A review of those changes,
given only the requirements and the specification, found R37 to R40; its
exhaustive checks of every slot pair against every carried MSA state and of
every compaction mask found no other fault. The read side and regenerator
repair after release 1.2 changed the start rule and the rate arithmetic. A
review of it, given the requirements, the specification and the two
changed modules, worked the rules through their limits and found R41 to
R47, with no hang and no lost or misrouted word.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An ACT that moves slot 1 from stream 0 to stream 1 sent slot 1's bytes (up to twelve, for slots 1 to 3) to stream 0, because the new table was loaded when slot 0 was at L3 while payload IDs are fetched at L2.
     - high
     - The select flips at the edge that captures the fetch for slots 62 and 63, so the fetch for slots 0 and 1 reads the new table.
     - bench run ``+test=act`` (slots 1 to 3 moved, byte by byte); pipeline model
   * - R2
     - Two ACTs with no write between them left the second allocation in force, because ACT copied pending into active instead of swapping.
     - high
     - Two banks and a select flop. A write waits from ACT detection to the flip.
     - bench run ``+test=act`` (two ACTs, read-back after each, a write after the ACT header); both models
   * - R3
     - At 32 symbol times of skew the leading lane's SR was overwritten and the link never aligned, because 16 entries held only 29 or 30 symbol times.
     - high
     - The ring holds ``DESKEW_DEPTH`` + 2 entries, and ``DESKEW_DEPTH`` counts the skew absorbed.
     - bench run ``+test=deskew`` (29 to 32 symbol times, SR in each position)
   * - R4
     - With the latest lane's SR in the later position, a word's last byte is written at edge 8, not 7.
     - medium
     - The bound is stated as 8 with no spare cycle, and no stage may be added.
     - bench runs ``+test=latency +phase=0`` and ``+phase=1``
   * - R5
     - A stream on slots 1 to 7 with 1,372-pixel lines at 24 bpp ended each line with a 4-byte word that waited about 36 cycles for BE before it was written.
     - high
     - The packer writes the word being filled in every cycle in which it grows, and publishes it once its marks are settled.
     - bench run ``+test=short_lines``
   * - R6
     - With the FIFO empty at the end of blanking, the data pointer could be seen before the mark pointer, so a frame's first word left without SOF.
     - medium
     - A word's mark is pushed at least two link cycles before the data pointer that publishes it.
     - bench run ``+test=frames`` (output clock moved at every frame)
   * - R7
     - Blanking credits (about 37,000 a frame at 1080p60) counted as underruns and wound the trim down.
     - medium
     - A credit on an empty FIFO counts only inside a line. Between lines it is dropped and the trim is held.
     - bench runs ``+test=frames`` and ``+test=underrun`` (gap counted)
   * - R8
     - A 3 ns ``out_rst_n`` pulse restarted the read side on the old write pointer, and a 3 ns ``link_rst_n`` pulse let a table write be performed and reported as failed.
     - medium
     - Each domain keeps its crossing halves flushed until its reset state has come back from the other domain. The link side serves a request only after seeing it low since its own reset. An access cut by a link reset is not performed.
     - bench runs ``+test=link_reset`` and ``+test=out_reset``; message model
   * - R9
     - After an output reset, step and modulus were zero until the next MSA, so a credit was issued in every cycle, and a new MSA fed a half-built step to the accumulator.
     - medium
     - No credit until step and modulus come from an MSA taken since the later reset. The link side resends its MSA when the output domain leaves reset. Shadow registers load together.
     - bench runs ``+test=out_reset`` and ``+test=rate``
   * - R10
     - One bit error on lane 2's SR cleared alignment until the next SR, 512 MTPs later.
     - medium
     - An SR position with a code or disparity error counts as unknown, and alignment clears only after two misses in a row or a loss of lock.
     - bench run ``+test=errors`` (a code error and then a disparity error on lane 2's SR, lane 2 shifted by one symbol)
   * - R11
     - Each stream's read side, about 55,000 um2, ran at about 80% density in a 200 um east strip.
     - medium
     - The strip is about 300 um wide, derived from its area in the floorplan note.
     - per-band density and overflow in the placement report, held by the floorplan check
   * - R12
     - The locked ``cells = 62000`` lets synthesis reach 93,000 cells before the size check fails.
     - medium
     - No change to the locked file. The planned 31,000 cells are held by the project's own size figure, with ``DESKEW_DEPTH`` set to come nearest.
     - the cell count of the first synthesis, reported in the README
   * - R13
     - The packer writes one word a cycle. When a word fills and the line's short last word ends in the same cycle, the second write slips a cycle, and with the latest lane's SR in the later position a byte of the earlier slot then reached the SRAM 9 cycles after it was sampled.
     - high
     - The lane pins are sampled straight into the deskew ring, so the block has no separate input register and the worst case is 8 with the slip included. This changes the plan's stage table.
     - bench runs ``+test=latency +phase=1`` and ``+test=short_lines``
   * - R14
     - The one-cycle slip of R13 stacks. A stream on slots 1 to 63 with 9-byte lines and the shortest blanking (BS, VB-ID, Mvid, Maud, BE) completes two words in every line's last cycle and one in every other, so the FIFO's backlog grows by a word a line and a word's last byte reaches the SRAM 9 or 10 cycles after it was sampled. Lines of 8k+1 or 8k+2 bytes up to 89 bytes do the same.
     - medium
     - Each FIFO memory has its own write port and takes one 32-bit half a cycle. A stream's halves alternate between the memories, a word's second half can go with its first, and two words can take addresses in one cycle. Every byte of legal traffic is then written within one cycle of reaching the packer.
     - bench runs ``+test=latency +phase=0`` and ``+phase=1`` (lines of 1 to 4, 8k + 1 and 8k + 2 bytes up to 89 at the shortest blanking on slots 1 to 63 and 1 to 16); write-port model
   * - R15
     - Decoding after the deskew ring means that symbols skipped by a realignment are never decoded, so a code error among them is not counted, and symbols repeated by it are counted twice.
     - low
     - The interface note now says so.
     - bench run ``+test=deskew`` (one realignment repeats a code error and one skips one, counters exact)
   * - R16
     - At ``DESKEW_DEPTH`` = 32 a lane's delay reaches 64 or 65 symbol times, beyond the 6-bit ``DESKEW`` field.
     - low
     - The field saturates at 63, which the interface note now states. The default depth of 16 needs at most 33.
     - ``make bench-deep``, outside sign-off (``DESKEW_DEPTH`` 32, 62 to 64 symbol times of skew, ``DESKEW`` capped at 63)
   * - R17
     - Each lane pin bit drives ``DESKEW_DEPTH`` + 2 ring flops, beyond the kit's fanout limit of 8.
     - low
     - The flow buffers every port and repairs fanout after placement. Sign-off's electrical check holds every net to 8.
     - sign-off, electrical
   * - R18
     - A receiver that closes a line at BE holds its last word through horizontal blanking and a frame's last word through vertical blanking, counts blanking credits as underruns and can pack VB-ID, Mvid, Maud and fill after BS as pixels.
     - high
     - None needed. BS ends the line and settles its last word, and BE starts the next line. The bench's sources send lines as DisplayPort does.
     - bench run ``+test=frames`` (150 data bytes and 150 fill symbols after each BS, every EOL word out before the next BE reaches the pins)
   * - R19
     - With 4 bytes of a word in the residue, a line's last pair fills that word and puts 4 bytes in the next, and one write a cycle leaves the second word for the next cycle.
     - high
     - Already handled by R13: the slipped word is written at edge 8 at worst. The stacked form stays open as R14.
     - bench runs ``+test=latency +phase=0`` and ``+phase=1`` (2,700-byte and 2,698-byte lines on 63 slots)
   * - R20
     - A source that replaces payload 4 by payload 5 in the same slots with one ACT lost bytes at any time of the ``STREAM_ID`` write, because the stream ID was one set-up register.
     - high
     - Stream IDs are banked with the tables and swapped by the same select. The compare uses IDs loaded with the fetch. A stream whose ID changes restarts at the boundary.
     - bench run ``+test=act``; pipeline model (fault 6)
   * - R21
     - After a link reset early in a frame the streams wrote lines that no credit read until the next MSA, so a FIFO filled in about 260 cycles and the next frame's first lines were refused.
     - medium
     - A stream discards its lines after a reset or a loss for want of space until a frame start with an MSA held. ``DISCARDING`` shows it, and the words count in ``OVERFLOW``.
     - bench runs ``+test=link_reset``, ``+test=out_reset``, ``+test=underrun`` and ``+test=short_lines``
   * - R22
     - A stream on slots 1 to 16 receives eight words an MTP in one burst. Once blanking had emptied the FIFO, the next frame's first word left at once and about six credits found the FIFO empty inside the line, in every frame.
     - medium
     - After each EOL word the next line waits for ``START_LEVEL`` again, or for its own EOL word to be readable.
     - bench run ``+test=underrun`` (slots 1 to 16, four frames, a 5-word last line)
   * - R23
     - A bit error on lane 2's SR alone would leave that lane's LFSR one byte ahead until the next SR, 1024 MTPs later.
     - medium
     - Already handled: SR on some lane with SR or an error on every other lane resets every lane's LFSR.
     - bench run ``+test=errors`` (the words with lane 2 bytes between the damaged SR and the next one are counted and compared)
   * - R24
     - A line cut short by a full FIFO has no EOL, so once its words had left, every credit of the discard would count as an underrun, and the next frame would begin with no words buffered.
     - medium
     - The discard state crosses to the read side. An empty FIFO while the link side discards is between lines and holds for ``START_LEVEL``.
     - bench run ``+test=underrun`` (a line cut while credits flow, ``UNDERRUNS`` 0, the next frame held for ``START_LEVEL``)
   * - R25
     - An ID change starts no discard, so a new payload that is in mid-frame at the boundary is written without SOF until its next frame start.
     - medium
     - None. The requirements ask that no byte is lost at the switchover, so those lines are written, and the hub finds the frame by SOF.
     - bench run ``+test=act`` (payload 5's early lines without SOF)
   * - R26
     - A restart after the old payload's BS in slot 63 could keep the three bytes owed after BS, so the new payload's first pixel byte would be taken as a VB-ID and could mark a frame start.
     - medium
     - A restart clears all parsing state but the held MSA.
     - bench run ``+test=act`` (the old payload's BS last before the boundary, the new payload's first byte 81h)
   * - R27
     - The interface note and the specification disagreed on which drops start a discard and on the mark entries a line needs.
     - medium
     - Both now say: drops for want of space, and four free mark entries.
     - documents
   * - R28
     - Discarded lines count in ``OVERFLOW``, so a stream that starts in mid-frame can saturate the counter.
     - low
     - None. The integration notes ask the hub to clear ``OVERFLOW`` once ``DISCARDING`` falls.
     - bench run ``+test=link_reset`` (``OVERFLOW[2]`` saturated by discarded words, cleared once ``DISCARDING`` reads 0, then counting from 0)
   * - R29
     - The ACT swaps stream IDs, so a hub that writes only the ID it changes leaves the others at the values from before the last swap.
     - low
     - None, to keep one rule for the table and the IDs. The integration notes ask for every ID and the whole pending table before each ACT.
     - bench run ``+test=act`` (a second ACT returns to ID 4)
   * - R30
     - The first form of the two-port write side let one word take an address a cycle and wrote a second half only from the cycle after its word's address. Lines of 9 bytes at the shortest blanking on 63 slots then still reached 9 cycles, and so did lines of one byte, four of which start in three cycles.
     - high
     - Two words can take addresses in one cycle, through different ports, when the older has no second half and the younger starts a line, and a second half goes with its first.
     - write-port model (faults 5 and 6 are the first form); bench runs ``+test=latency +phase=0`` and ``+phase=1``
   * - R31
     - Marks are pushed when words settle, but a line start counted only the marks already queued. With 12 marks unread and three words in the packer still owing marks, a new line could take the queue to 17 entries.
     - medium
     - A line starts only with six free mark entries, which covers the marks owed by the packer's other words and the line's own two.
     - bench run ``+test=short_lines``, mark-entry phase (164 one-byte lines with a frame start every eighth, read one word in 32 output cycles, no EOL lost)
   * - R32
     - A stream of lines of six words or fewer with ``START_LEVEL`` at its reset value of 64 never started, because the mark queue refused lines before the fill reached the start level.
     - medium
     - A stream also starts when a line's last word is readable.
     - bench run ``+test=short_lines``, start phase (eight lines of 1 to 48 bytes with ``START_LEVEL`` at 64, every line out)
   * - R33
     - The interface note and the specification disagreed on when a half is written.
     - low
     - Both state the rule of the specification, and the interface note gives its outcome (a half is written in the cycle in which it gains bytes or the next).
     - documents; write-port model
   * - R34
     - The interface note put the longest line that outruns the stream port at about 150 bytes. At the shortest blanking on 63 slots it is 25 bytes.
     - low
     - Corrected.
     - documents
   * - R35
     - The documents did not say whether an ACT restart changes which memory takes the next line's first half.
     - low
     - The choice follows the halves written, and a restart does not change it.
     - bench run ``+test=act``, last phase (two swaps with the open line's last half in ``u_sram_lo``, the next line in ``u_sram_hi``)
   * - R36
     - The latency bound is stated for lines with at least the shortest legal blanking, a condition that the requirements' target does not have.
     - low
     - Lines separated by BE alone are outside the DisplayPort format, which always begins blanking with BS. The interface note states the condition and the README lists it with the latency target.
     - write-port model (lines separated by BE alone reach 11 cycles)
   * - R37
     - A stream on 63 slots sends MSA A ending with SE, then SS and MSA B, whose SE comes three link cycles later. B is whole but is not taken or counted, and the interface note did not allow that.
     - medium
     - The behaviour is the design's since the first RTL: the held values stay still for four cycles after every change. The interface note now states that such an MSA is not taken, and why it does not arise in DisplayPort traffic.
     - documents; ``make unit``, two MSAs three cycles apart
   * - R38
     - A pair holding A's last bytes, SE, SS and B's first bytes writes B's bytes into shadow places 0 to 5 at the edge that takes A. The change did not say where the held copy takes those places, and taken from the pair A would be held with B's first bytes.
     - medium
     - The held copy takes places 17 to 23 from the pair and all others from the shadow before the edge, as the RTL does; the specification now says so.
     - ``make unit``, accept and restart in one pair
   * - R39
     - The change said ``msa_held`` rises at the first flip. After ``out_rst_n`` alone with no MSA yet, the resend flip would raise it, and a frame start would end the discard with no MSA held.
     - high, as written
     - The RTL raises ``msa_held`` at the first accept only; the specification now says so.
     - ``make unit``, resend before any MSA
   * - R40
     - One pair can discard several MSAs (an MSA in progress and SS repeated), and the single error pulse counts one.
     - low
     - The behaviour is the design's since the first RTL. The interface note now states at most one count a link cycle.
     - documents; ``make unit``, several discards in one pair
   * - R41
     - Inside a line the FIFO runs dry, then one word is published, with a credit in every cycle. The credit of the cycle in which ``FILL`` first reads 1 finds no word ready to leave and counts in ``UNDERRUNS``, which the note's rule does not say.
     - medium
     - Open. Shown in a simulation of the read side alone, not yet at the ports. Either the note says that a word counted in ``FILL`` can leave one output cycle later, or the read side keeps that credit.
     - none yet
   * - R42
     - A cut line's words leave while the link side discards, the FIFO runs empty, and the discard ends with the FIFO still empty. The note's underrun rule then counted later empty credits, but the read side stays between lines and counts none.
     - medium
     - The interface note's rule now includes the case: no credit counts once the FIFO has run empty while the link side discarded, until a word leaves.
     - documents; bench ``+test=rate``, pacing phases (``UNDERRUNS`` 0 after cut lines)
   * - R43
     - ``FILL_TARGET`` 511 with ``TRIM_SHIFT`` 12 on a stream of 0.68 word an output cycle: the fill never reaches the target, so the trim slows the reads below the write rate, and lines are cut every frame. The note bounded only ``START_LEVEL``.
     - medium
     - The interface note bounds ``FILL_TARGET`` at 237, as ``START_LEVEL``, less what the fill gains within a line, and says that a higher value keeps the trim negative and cuts lines wherever the data comes faster than the slowed reads. The regenerator does not clamp it.
     - documents
   * - R44
     - An EOL word leaves while the next line is already readable. The credit of the next cycle is dropped, which the start rule did not say.
     - low
     - The interface note now says that the rule is tested from the cycle after the EOL word leaves.
     - documents
   * - R45
     - A cut line's words drain while the link side discards. The trim takes one more update at fill 0 before it holds, so it holds one step of ``1 << TRIM_SHIFT`` below its last value.
     - low
     - Open. Hold the trim also while the read side is about to mark the stream between lines, or state the extra step.
     - none yet
   * - R46
     - After a load whose step reaches the new modulus, ``acc`` above the modulus never falls; the note said it falls by modulus - increment.
     - low
     - The note now says it falls by 0 while the increment is the modulus. Every cycle still gives a credit, the rate the step asks for.
     - documents; the regenerator's accumulator assertion
   * - R47
     - The specification said that a line cut for want of space has no marks. One that opens a frame carries its SOF mark.
     - low
     - The specification now says that it has no EOL mark. The search steps over the SOF mark.
     - documents
