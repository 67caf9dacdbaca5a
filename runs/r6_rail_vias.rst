r6: narrower rail via stacks, channel capacity
==============================================

Two changes, each aimed at one group of r3's overflow.

- The vertical overflow in the west lay on the TopMetal1 strap lines. Every
  crossing of a Metal1 rail and a strap had a via stack of five cuts across
  the strap's 2.2 um, on every layer from Via1 to Via4. One such stack sits
  in every row (3.78 um), so each strap line took about five upright tracks
  of Metal2 and of Metal4 out of use for its whole length: gcells on a strap
  line had a capacity of 11, their neighbours 17. The power grid now holds
  these arrays to two columns of cuts (``rail_via_columns``). Two cuts still
  carry far more than a rail's current.
- At the east mouth of stream 1's channel, Metal3 was given back part of
  its reserve inside the channels with ``set_global_routing_region_adjustment``
  at 0.2.

Placement and timing were unchanged. The via change did its part: strap
lines went from a capacity of 11 to 14, and the vertical group shrank from
17 gcells to 6. The region adjustment did the opposite of what was meant.
It cuts capacity on top of the layer's own adjustment instead of replacing
it, so the channel mouths lost tracks (capacity 37 to 30 at x 1303 um), and
overflow there rose to 29 of the 35 overflowing gcells, with 62 tracks over
capacity in all.

The region adjustment was removed, and r7 keeps only the via change.
