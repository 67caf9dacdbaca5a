r10: sign-off could not read the routed DEF
===========================================

The first sign-off run on r9's DEF stopped in every layout check::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads a layout with the flow platform's technology LEF, and the
flow used the kit's. The two differ in the Metal5 to TopMetal1 via rule
(``viaTop1Array`` in the kit, ``viagen56`` in the platform, with other
enclosures), in TopMetal1's pitch and in TopMetal2's spacing table. The
power grid's via stacks were therefore written with a rule that sign-off
does not know. The same holds for every DEF since the power grid stage, the
placed DEF of the early check included.

The flow now reads the platform's technology and cell LEF, which differ from
the kit's cell LEF only in the bus bit characters. Everything was run again
from the floorplan. Placement, timing and overflow came out as in r9, and
the grid's stacks now use ``viagen56``. The GDS merge reads the same LEF.
