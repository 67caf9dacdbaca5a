Runs
====

One row per run that decided something. WNS is setup at the slow corner
(link_clk / out_clk), hold is the worst of both clocks at the fast corner,
overflow is gcell edges over their adjusted capacity / tracks, and area is
cells and macros. Setup TNS was 0 at every stage that had a clock tree. The
runs from r3 to r12 use one frozen netlist of 61,340 cells, so that they
compare. From r15 on every step reads sign-off's views, and the die is the
frozen outline.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - r1
     - first pass of the new stages (netlist of 61,866 cells)
     - global route
     - +0.277 / +0.725
     - 0
     - +0.099
     - 84 / 106
     - not run
     - 2,152,027
   * - r2
     - packer regions for global placement
     - placement
     - -1.065 / -0.824
     - -25.2 / -0.8
     - (ideal clocks)
     - 260 at placement
     - not run
     - not read
   * - r3
     - new netlist, stages as committed
     - global route
     - +0.388 / +1.058
     - 0
     - +0.099
     - 23 / 23
     - not run
     - 2,149,420
   * - r4
     - routability-driven placement
     - global route
     - +0.319 / +1.008
     - 0
     - +0.100
     - 29 / 32
     - not run
     - 2,148,123
   * - r5
     - placement density 0.55
     - global route
     - +0.251 / +0.897
     - 0
     - +0.100
     - 23 / 27
     - not run
     - 2,140,669
   * - r6
     - rail via stacks of two columns, Metal3 cut in the channels
     - global route
     - +0.454 / +1.042
     - 0
     - +0.100
     - 35 / 62
     - not run
     - not read
   * - r7
     - rail via stacks of two columns only
     - global route
     - +0.424 / +1.059
     - 0
     - +0.100
     - 14 / 16
     - not run
     - 2,146,129
   * - r8
     - scan walk by zone, SRAM trunks beside the column
     - global route
     - +0.219 / +1.066
     - 0
     - +0.100
     - 9 / 9
     - not run
     - 2,153,303
   * - r9
     - SRAM pair buffers at the channel mouths, routed past the gate
     - final, extracted
     - +0.255 / +1.157
     - 0
     - +0.067
     - 14 / 14
     - 0
     - 2,148,515
   * - r10
     - flow platform's LEF, so that sign-off reads the DEF
     - final, GDS, sign-off of the layout
     - +0.255 / +1.157
     - 0
     - +0.067
     - 14 / 14
     - 0
     - 2,148,515
   * - r11
     - both trees balanced at their roots for shift mode
     - final, GDS, sign-off of the layout
     - +0.169 / +0.977
     - 0
     - +0.069
     - 23 / 23
     - 0
     - 2,155,449
   * - r12
     - shift mode timed and repaired from the clock tree on
     - final, GDS, sign-off of the layout
     - +0.167 / +1.086
     - 0
     - +0.067 (shift +0.063)
     - 10 / 10
     - 0
     - 2,170,990
   * - r13
     - rebuilt from synthesis, lane pins into the deskew ring, repair at placement
     - final, GDS, whole sign-off
     - +0.200 / +1.275
     - 0
     - +0.064
     - 10 / 10
     - see r13
     - 2,171,536
   * - r14
     - stream-ID banks, discard and line hold in the RTL; rebuilt from synthesis (62,795 cells), overflow gate at 32 tracks
     - final, GDS, whole sign-off
     - +0.233 / +1.159
     - 0
     - +0.081
     - 24 / 30
     - see r14
     - 2,147,718
   * - r14 ECO
     - kit update: banned cells replaced, 15% more Metal1 to Metal5 capacitance, repaired on the routed database of r14
     - ECO, GDS, whole sign-off on the updated kit
     - +0.114 / +1.042
     - 0
     - +0.107
     - not run (incremental)
     - see r14
     - 2,147,816
   * - r15
     - sign-off's views in every step (62,465 cells), frozen die, write registers fixed at the channel mouths
     - global route, refused
     - +0.311 / +0.919
     - 0
     - +0.102
     - 23 / 25
     - not run
     - not read
   * - r16
     - partial blockages at the column's west corners, no scan chain starts on a synchronizer
     - global route, refused
     - +0.170 / +1.310
     - 0
     - +0.100
     - 16 / 17
     - not run
     - not read
   * - r17
     - placement optimizer after placement and after the tree stage's repair, full route after repair on routes, overflow gate at 0
     - global route, refused at the gate
     - +0.344 / +1.253
     - 0
     - +0.072
     - 2 / 2
     - 0 (routed outside make)
     - 2,150,447
   * - r18
     - two FIFO write ports in the RTL (design review R14); rebuilt from synthesis at the frozen outline (70,250 cells, 56.39%), routing gate judged per edge
     - final, GDS, whole sign-off
     - +0.037 / +0.981
     - 0
     - +0.062
     - 9 / 9
     - 0
     - 2,228,909
   * - r18 ECO
     - kit update on the routed database of r18: no banned cell left to replace, 15% more Metal1 to Metal5 capacitance repaired
     - ECO, GDS, whole sign-off on the updated kit
     - +0.103 / +0.915
     - 0
     - +0.099
     - not run (incremental)
     - 0
     - 2,229,635
   * - r19
     - Release 1.0: commit 6e1f068 rebuilt from a clean clone by ``make signoff``, then both release runs; databases identical to r18
     - final, ECO, hand-off views, whole sign-off and release runs of both databases
     - +0.037 / +0.981 (sign-off +0.058, ECO +0.101)
     - 0
     - +0.062 (sign-off +0.066, ECO +0.098)
     - 9 / 9
     - 0
     - 2,228,909
   * - r20a
     - release 1.0's RTL with synthesis at high effort, shared SRAM tie cells and recovery after routing
     - final, ECO
     - +0.202 / +0.574
     - 0
     - +0.089
     - 10 / 10
     - 0
     - 2,192,153
   * - r20b
     - and clock trees built for a 0.2 ns slew
     - final, ECO
     - +0.204 / +0.623
     - 0
     - +0.077
     - not kept
     - 0
     - 2,190,026
   * - r21, first attempt
     - recovered RTL (extractor, packer, clean-ups) on the r20b flow
     - global route, stopped by its gate
     - not judged
     - not judged
     - not judged
     - 40 / 45, 2 on one edge
     - not run
     - not judged
   * - r21
     - each regenerator's accumulator held in its band through global placement; RTL frozen for release 1.1 (57,388 cells, 52.57%)
     - final, ECO, hand-off views, whole sign-off of both databases, DRC with the kit's extra rules
     - +0.181 / +0.761 (sign-off +0.222)
     - 0
     - +0.070 (sign-off +0.077)
     - 4 / 4
     - 0 (extra rules too)
     - 2,070,432
   * - r22
     - ECO on r21's frozen database, extracted with the LEF's via resistance, the configuration crossing guarded and each register pin short of the hold target buffered (four trials)
     - ECO, sign-off's slack check
     - +0.121 / +0.566 on the updated kit (sign-off +0.174)
     - 0
     - +0.105 (sign-off +0.103)
     - 4 / 4 (frozen database)
     - 0 (extra rules too)
     - 2,072,689
   * - r23
     - release 1.1 from a clean clone of ba8207e
     - final, ECO, hand-off views, whole and release sign-off of both databases
     - +0.181 / +0.761 (sign-off +0.222; ECO +0.174)
     - 0
     - +0.070 (sign-off +0.077; ECO +0.103)
     - 4 / 4
     - 0 (extra rules too)
     - 2,070,432
   * - r24
     - spare clusters after scan stitching; every stage with the LEF's via resistance, extracted by the layout tool
     - final, ECO, sign-off's slack, clocks and electrical checks
     - +0.193 / not recorded (sign-off +0.252; ECO +0.146, target missed)
     - 0
     - not recorded (sign-off +0.097; ECO +0.104)
     - not recorded
     - not run
     - 2,108,663
   * - r25
     - every routed stage extracted by sign-off's extractor; the ECO's crossing guard removed
     - final, ECO, whole sign-off of the ECO database, layout, timing, power and IR checks of the frozen one
     - +0.231 (sign-off +0.2309; ECO +0.182, sign-off +0.1824)
     - 0
     - +0.089 (ECO sign-off +0.1050)
     - 7 gcells at global route
     - not run
     - 2,109,603
   * - r26
     - tie nets kept from global placement's buffering; the build of release 1.2
     - final, ECO, sign-off's record checks on both databases, DRC with the kit's extra rules
     - +0.210 / +0.558 (ECO +0.174 / +0.249)
     - 0
     - +0.086 (ECO +0.106)
     - 3 / 3
     - router 0
     - 2,112,121
   * - r27
     - release 1.2 from a clean clone of 31be78d
     - final, ECO, hand-off views, whole and release sign-off of both databases
     - +0.210 / +0.558 (sign-off +0.211; ECO +0.175)
     - 0
     - +0.086 (sign-off +0.086; ECO +0.106)
     - 3 / 3
     - 0 (extra rules too)
     - 2,112,121
   * - r28, attempt 1
     - clock-tree buffers spread over the rails' via stacks, nearest free site
     - final, ECO, sign-off's power and ir checks on both databases
     - +0.227 / +0.629 (ECO +0.183 / +0.370)
     - 0
     - +0.084 (ECO +0.106)
     - 10 / 10
     - router 0
     - 2,110,508
   * - r28, attempt 2
     - as attempt 1, at the free site that adds the least wire
     - final, ECO, sign-off's power, ir and slack checks on both databases
     - +0.217 / +0.614 (sign-off +0.218; ECO +0.157)
     - 0
     - +0.081 (sign-off +0.081; ECO +0.101)
     - 5 / 5
     - router 0
     - 2,109,937
   * - r28, attempt 3
     - as attempt 2 with tighter budgets, and busy repeaters spread after repair
     - final, ECO, sign-off's power, ir and slack checks on both databases
     - +0.377 / +1.200 (sign-off +0.378; ECO +0.184)
     - 0
     - +0.083 (sign-off +0.065 in shift mode; ECO +0.104)
     - 4 / 4
     - router 0
     - 2,110,367
   * - r28, attempt 4
     - attempt 2's budgets with attempt 3's second spread; the flow from r28 on
     - final, ECO, sign-off's power, ir and slack checks on both databases
     - +0.222 / +0.710 (sign-off +0.222; ECO +0.178)
     - 0
     - +0.078 (sign-off +0.079; ECO +0.103)
     - 5 / 5
     - router 0
     - 2,111,220
   * - r28, attempt 5
     - attempt 4 with a span budget of 12 uA
     - final, ECO, sign-off's power, ir and slack checks on both databases
     - +0.563 / +1.235 (sign-off +0.563; ECO +0.265)
     - 0
     - +0.085 (sign-off +0.072 in shift mode; ECO +0.105)
     - 5 / 5
     - router 0
     - 2,119,025
   * - r29, first layout
     - read side and regenerator repair (59,805 cells)
     - global route, refused: 48 tracks on 38 gcells, 3 on one edge
     - +0.476 / +0.917 (groute)
     - 0
     - +0.076
     - 38 / 48
     -
     -
   * - r29
     - as above, the FIFO write halves held at the channel mouths
     - final, ECO, whole sign-off of both databases
     - +0.239 / +0.363 (sign-off +0.239; ECO +0.151)
     - 0
     - +0.066 (sign-off, shift mode; ECO +0.105)
     - 6 / 6
     - router 0
     - 2,169,946
