r20: where release 1.0's area and power go, and recovery in the flow
====================================================================

Release 1.0 (run r19) sits at 56.39% utilization at the floorplan against
the 54% planned, and the flow adds 27.6% of standard-cell area between
synthesis and the routed database. Before any change we accounted for the
routed database of r19 with ``make account`` (``scripts/area_account.py``).
It reads each stage's ``area.rpt``, which every layout stage now writes after
each of its steps, and sign-off's per-instance power file. Rebuilt with that
logging, the flow gave the same DEF for every stage as r19 (frozen
``087bea66...``, ECO ``204c269d...``), so the account is of the released
database. Its totals equal sign-off's ``cell_area_um2`` (1,458,775.79 um2 on
86,609 cells) and ``power_mw`` (62.4927 mW). The table by unit is in the
specification's Size section.

Area by step
------------

.. code-block:: text

   step                                cells   area_um2  registers  clock_buffers  total_um2
   synthesis                          70,242  1,143,460                            1,143,460
   scan flop swap                         +0   +173,515         +0             +0  1,316,975
   timing-driven global placement     +9,518    +59,561         +0             +0  1,376,536
   placement, repair_design           +2,470    +19,354         +0             +0  1,395,890
   placement, setup repair            -1,080       +513         +0             +0  1,396,404
   scan stitch and test-port buffers  +1,055     +9,761         +1             +0  1,406,165
   clock tree                         +2,393    +43,342         +0         +2,393  1,449,508
   SRAM clock taps                       +10       +236         +0            +10  1,449,744
   tree balance buffers                   +4        +36         +0             +4  1,449,780
   clock tree, repair_design             +38       +336         +0             +0  1,450,116
   clock tree, setup repair              -32     -5,157         +0             +0  1,444,959
   clock tree, hold repair              +502     +3,792         +0             +0  1,448,751
   global route, repair_design          +655     +5,231         +0             +0  1,453,982
   global route, setup repair             +6     -1,308         +0             +0  1,452,674
   global route, hold repair            +822     +6,069         +0             +0  1,458,743
   global route, antenna diodes           +4        +22         +0             +0  1,458,765
   detailed route                         +2        +11         +0             +0  1,458,776
   ECO (kit update): +86 cells, +726 um2, to 1,459,502

The synthesis line counts the netlist by the LEF, which puts
``sg13g2_a22oi_1`` at 10.8864 um2 against the Liberty's 10.8486 um2, 444
um2 over synthesis's own report.

Power by kind
-------------

.. code-block:: text

   kind               mW  share_pct
   clock tree     13.977       22.4   (12.860 in tree buffers, 1.118 in clock gates)
   registers      30.514       48.8
   combinational  14.255       22.8
   memories        3.747        6.0
   total          62.493      100.0

By unit, the extractors and packers take 20.5 mW (12.4 mW in their
registers), the lane front ends 11.1 mW, the FIFO control 8.6 mW and the
regenerators 2.7 mW. The largest register groups are the lanes' deskew
rings (4.43 mW for 1,440 flops, whose D pins see every new symbol), the
extractors' ``append_data`` (2.98 mW, 480 flops) and ``byte_data_q`` (2.56
mW, 256 flops at 10 uW each), which load scrambled bytes in every cycle in
all four extractors whether or not the slot pair holds a byte of their
stream.

What the account shows
----------------------

- The scan flop swap (+173,515 um2, 14.5 um2 a flop) is the largest step and
  follows the register count. Every register removed saves 63.5 um2 routed.
- Timing-driven global placement adds 9,518 cells (+59,561 um2), buffering
  and sizing at an overflow of 0.34, and repair after it 19,354 um2 more. Of
  that, 2,032 tie cells (14,747 um2) serve the tied SRAM pins, one each.
- The clock trees take 43,342 um2, mostly 8x buffers, and 22% of the power.
- Hold repair adds 1,338 buffers, 939 of them in front of output ports with
  a minimum output delay of 0, and 8 at SRAM inputs.
- Synthesis plans for its own estimate, whose worst slack is -0.937 ns in
  the packer while the placed design meets timing with +0.365 ns to spare.

Trials
------

Ideas were judged at placement or at the tree stage, on release 1.0's
netlist unless a row says otherwise, four threads, from the same floorplan.
Placed area is cells and SRAMs.

.. list-table:: Placement
   :header-rows: 1

   * - trial
     - placed area (um2)
     - placed WNS link / out (ns)
     - decision
   * - release 1.0 flow
     - 2,166,537
     - +0.365 / +0.659
     -
   * - global placement leaves the netlist alone, repair after it
     - 2,179,719
     - -3.673 / +0.722
     - rejected, repair on the finished placement buffered 7,774 nets
   * - global placement keeps only its second repair pass
     - 2,167,433
     - +0.031 / +0.630
     - rejected
   * - setup repair spends slack beyond its target on area
     - 2,149,959
     - -0.074 / +0.177
     - not taken, see below
   * - power recovery after setup repair
     - 2,154,936
     - +0.109 / +0.326
     - moved after routing, where wires are known
   * - synthesis for area (default effort)
     - 2,164,336
     - +0.301 / +0.682
     - rejected, 6,500 um2 less at synthesis only
   * - synthesis at high effort
     - 2,155,257
     - +0.571 / +0.637
     - taken: 18,700 um2 less at synthesis
   * - high effort for area
     - 2,156,266
     - +0.539 / +0.664
     - no gain over high effort
   * - high effort, setup repair spending slack
     - 2,145,655
     - +0.257 / +0.270
     - not taken: at global route +0.130 ns against +0.409 ns, for 11,000 um2
   * - shared tie cells at the SRAMs
     - 2,154,156
     - +0.545 / +0.669
     - taken: 1,768 tie cells fewer

Global placement's own repair cannot simply be left out: without it, repair
on the finished placement buffered long nets by the thousand and the link
clock missed by 3.7 ns. Spending slack at placement bought area that global
routing then took back in slack, so the slack is instead given up after
routing, on extracted wires, by the new recovery stage.

.. list-table:: Clock trees, on the stitched database of the first run below
   :header-rows: 1

   * - trial
     - 2x / 4x / 8x tree buffers
     - largest register slew (ps)
     - clock power, estimate (mW)
     - setup link after repair (ns)
   * - libraries' slew (release 1.0)
     - 292 / 936 / 1,123
     - 102
     - 14.3
     - +0.465
   * - no 8x buffer but at the root
     - 1,625 / 1,565 / 473
     - 92
     - not run
     - +0.467, latency 2.6 ns
   * - 2x buffers at the clusters
     - 2,259 / 56 / 718
     - 181
     - 13.1
     - +0.355
   * - 0.2 ns slew aim
     - 1,318 / 263 / 885
     - 154
     - 12.0
     - +0.471, taken
   * - 0.25 ns slew aim
     - 1,309 / 222 / 674
     - 192
     - 12.1
     - +0.369

The clock power figures are the flow's vectorless estimate
(``report_power`` on placement parasitics), which is exact for the clock
nets and only a comparison for the rest.

Recovery after routing
----------------------

The new stage ``recover`` sizes cells down and removes buffers on paths
with more than a margin of setup slack, on extracted wires, legalizes only
the changed cells and routes them again. On release 1.0's routed database it
resized 3,118 cells for 9,000 um2 with 0 router violations and the worst
slack unchanged. On the high-effort netlist a margin of 0.2 ns resized 3,684
cells for 15,000 um2, and 0.3 ns 3,350 cells for 13,300 um2. A margin of 0.1
ns resized nothing; the repair gave no reason, and the stage keeps 0.2 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed cell area (um2)
     - flow WNS link (ns)
     - ECO
   * - r19
     - release 1.0
     - 1,458,776
     - +0.037
     - +726 um2, setup +0.103
   * - r20a
     - high effort, shared ties, recovery after routing
     - 1,422,020
     - +0.202
     - 4 added, 259 resized, +842 um2, setup +0.084
   * - r20b
     - and the 0.2 ns clock slew
     - 1,419,893
     - +0.204
     - 2,102 added, +24,360 um2, setup +0.193

In r20b the ECO's setup repair reached the end of its sizing steps 0.001 ns
over its margin with 131 cells resized, and its buffering step then put in
2,095 buffers to clear the last four endpoints, which were MSA shadow
registers. With buffering left out it stopped at +0.024 ns. The MSA capture
is being taken out of the critical paths in the RTL, so the ECO is judged
again on that netlist.

What was not run: no sign-off run was made on r20a or r20b, and the
power figures above are the flow's estimates, not sign-off's workload.
