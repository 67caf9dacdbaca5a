r11: both trees balanced for shift mode
=======================================

Sign-off of r10's layout passed placement, grid, antennas, macros and the
electrical limits, and met every functional check at all three corners.
Shift mode failed at every corner::

   fail hold/shift/slow_1p08V_125C: -0.35454 ns (at least 0), u_stream2.u_fifo.u_read.leave_gray[7]$_DFF_PP0_/Q to u_stream2.u_fifo.u_leave_sync.u_sync.stage1[7]$_DFF_PP0_/D; 79 of 23999 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.060482 ns (at least 0), u_stream2.u_fifo.u_read.str_data[46]$_DFF_PP0_/Q to str2_data[46]; 259 of 294 endpoints miss
   fail removal/shift/fast_1p32V_m40C: -0.051393 ns (at least 0), link_rst_n to u_reset.u_link_reset_sync.stage1$_DFF_PN0_/RESET_B; 2 of 9263 endpoints miss

In shift mode one tester clock drives both clock pins. The link tree
(8,716 registers) reached its registers at 2.35 ns on average and the output
tree (2,929) at 1.66 ns, so every path from the output domain into the
link domain lost 0.7 ns of hold, the stream outputs launched 0.5 ns before
the mean arrival of both trees that the port budgets count from, and the
link reset synchronizer sat after that mean.

The clock tree stage now measures the mean register arrival of each tree
and puts ``sg13g2_buf_2`` buffers at the root of the earlier one until the
two agree within 0.08 ns. Five buffers brought the output tree from 1.777
to 2.427 ns against 2.483 ns for the link tree (placement estimates).

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r10
     - r11
   * - hold/shift, slow / typical / fast
     - -0.355 / -0.243 / -0.191 ns
     - met
   * - output_hold/shift, slow / typical / fast
     - -0.028 / -0.046 / -0.060 ns
     - met
   * - removal/shift, slow / typical / fast
     - -0.045 / -0.053 / -0.051 ns
     - met / met / -0.013 ns
   * - functional setup and hold
     - met
     - met
   * - out_clk setup WNS, extracted (flow)
     - +1.157 ns
     - +0.977 ns

The last miss, removal at the link reset synchronizer's first stage in
shift mode at the fast corner, is a path that the flow did not time: it
repaired hold with the functional constraints only. r12 adds shift mode.
