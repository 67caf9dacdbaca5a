r22: the ECO's timing brought in line with sign-off
====================================================

r22 redoes the kit update ECO on the frozen database of r21, which is
unchanged. In r21 the ECO database signed off, but at +0.094 ns of setup and
+0.085 ns of hold, below release 1.0's ECO figures of +0.101 and +0.098 ns.
Both misses came from the ECO stage reading some paths with more slack than
sign-off does, so we first measured where the two disagree.

Where the stage and sign-off disagree
-------------------------------------

We timed r21's ECO database in the layout tool's timer, ends under 0.4 ns of
slack, and compared each end with sign-off's timing tables of the same
database (slow corner for setup, fast corner for hold, ends under 0.3 ns).
Sign-off extracts with the via resistance of the technology LEF (20 ohm a
cut, 22 ohm a contact). The database carries the layer RC script's values,
a tenth of that, and the ECO stage extracted with them.

.. code-block:: text

   stage minus sign-off (ns)       vias as in the database   vias from the LEF
   hold, func, 15,827 ends         -0.012 .. +0.016          -0.002 .. +0.003
                                   (5th .. 95th percentile, worst +0.053)
   setup, func, 197 ends           median -0.047             median -0.072
   setup, configuration crossing   up to +0.108              up to +0.105

With the LEF's via resistance, the stage reads hold within 3 ps of
sign-off, apart from output ports, which it reads up to 0.06 ns lower. Setup
on register paths is read lower than sign-off, but the configuration
crossing (``u_cfg.access_address`` to ``u_cfg_link.access_read_data``,
bounded by ``set_max_delay``) is read up to 0.105 ns higher. That path runs
through single-drive gates with slews up to 1.1 ns and loads up to 350 fF,
and sign-off's own extraction, in its own session, gives it more delay. The
stage's extraction gives the same result from the database and from the DEF
that sign-off reads, so the difference is in the extraction, not in the
database.

Fix
---

``flow/eco.tcl`` now sets each cut layer's resistance from the technology
LEF before it extracts, and repairs setup with the crossing's bound
shortened by 0.11 ns, which is restored before the stage's timing reports.
The frozen database's stages are unchanged.

For hold, a larger hold margin is not a cure. With a margin of 0.105 ns the
repair found 108 ends under it but inserted 1,824 buffers at about 1,500
pins (781 scan inputs, 550 data inputs, 204 output ports), 1.08% of the
area. The stage now keeps the hold margin at 0.03 ns and then gives each
register pin that is still under 0.105 ns one buffer of its own, placed at
the pin, if its setup slack is at least 0.3 ns. Output ports are left out,
since the stage reads them lower than sign-off.

Trials on r21's frozen database, each on the updated kit (stage timing
except the last column):

.. list-table::
   :header-rows: 1

   * - trial
     - setup margin (ns)
     - hold
     - cells added
     - area added (um2)
     - setup, link_clk (ns)
     - hold, fast (ns)
   * - r21
     - 0.13
     - margin 0.03
     - 59
     - 1,221 (0.09%)
     - +0.121
     - +0.093 / +0.102
   * - A
     - 0.10
     - margin 0.105
     - 1,824
     - 13,991 (1.08%)
     - +0.088
     - +0.134 / +0.135
   * - B
     - 0.13
     - margin 0.105
     - 1,824
     - 14,165 (1.09%)
     - +0.120
     - +0.134 / +0.135
   * - C
     - 0.10
     - margin 0.03, then 27 pins
     - 188
     - 2,083 (0.16%)
     - +0.088
     - +0.105 / +0.108
   * - D, kept
     - 0.13
     - margin 0.03, then 27 pins
     - 188
     - 2,257 (0.17%)
     - +0.121
     - +0.105 / +0.108

All trials routed with no violation. In D the hold repair at its margin
added 161 buffers (73 at output ports) and the pin buffers 27, mostly on
the extractors' ``held_q`` registers. D keeps the setup margin of r21
because the stage reads register paths lower than sign-off by a spread of
its own, and C's +0.088 ns leaves less in hand.

Sign-off of D
-------------

A slack-only sign-off run of D's ECO database (``--only slack``, its own
output folder, 175 s)::

   PASS  slack        42 of 42 items passed, 174 s
   figures: period_ns=7.407 setup_slack_ns=0.1745 hold_slack_ns=0.10286

Both meet release 1.0's ECO figures, so the two rows of
``signoff/pending`` went. The whole sign-off of this ECO is the release run
of release 1.1.

Not done
--------

- The frozen flow's stages (final, recovery) still extract with the
  database's via resistance, since the frozen scripts stay as they are. By
  the comparison above their hold figures can be up to 0.05 ns high at
  single ends, and sign-off is the judge of the frozen database.
- The crossing's guard is a measured figure on one database. A new frozen
  database needs the comparison again.
