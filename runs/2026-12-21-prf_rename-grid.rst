Rename partition: grid, drop and slew
=====================================

The rename partition's first whole sign-off run (tree of ``bd51573``) was
open on three items: one gap between map macros whose VDD rails had no
strap, a VSS drop of 1.74% against 1%, and 21 pins over the 320 ps slew
limit at SS. These runs were made from commit ``922b1d2`` on, at eight
threads.

Straps
------

The sixteen map macros stand at one pitch of 14.73 um along the core, and
their halos leave 4.6 um of rows between each pair. With M5 straps every
5.4 um, a VDD and VSS pair fell into most of those gaps, but into one only
the VSS strap. The drop was worst at the macros: each takes 1 mW through
the M4 bars of its supply pins, and the current of a macro flows along
those bars to the nearest strap. A macro whose nearest strap lay at its edge
saw 12.2 mV, one with a strap across its middle 6.6 mV.

``pdn.tcl`` now gives the rename partition a strap pitch of a quarter of the
macro pitch (3.682 um), so that a pair crosses every macro at its centre
and lies in every gap. A trial on the pin-placed database with only the
macros drawing power (OpenROAD's own grid check and drop analysis, not
sign-off) gave:

.. code-block:: text

   5.4 um pitch    VDD: 1,106 unconnected shapes (x = 73.5 to 78.1 um)
                   VSS: worst drop at g_map[10], the others 6.6 to 12.2 mV in sign-off's run
   3.682 um pitch  VDD and VSS: all shapes connected
                   every macro at the same drop, 34% of the worst one at 5.4 um

Patches lost
------------

The first run with the new straps met timing as routed (+3.9 ps setup,
+5.0 ps hold), so the repair stage wrote its database unchanged. It wrote
it after extracting parasitics, which drops the detailed router's patches,
and sign-off's router check then found 13,984 corner-spacing markers on
M2 to M4 and five M2 shapes missing from the GDS. The repair stage now
copies the routed database when nothing needs repair.

Slew
----

The flow's stages now repair the rename partition to 280 ps
(``set_max_transition`` in the constraints, only when the flow reads
them). On extracted parasitics the routed partition still had 71 pins over
280 ps, the worst at 465.8 ps on a map write-data net driven from 118 um
away, which the global route's estimate had put under the target. The
repair stage now also runs when any pin is over its slew target, so the
partition was repaired and routed again from its guides.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - slew pins over 280 ps
     - DRC after detailed route
   * - straps at 3.682 um, as routed
     - +3.9
     - +5.0
     - 26,517
     - 71
     - 0
   * - repaired and routed again
     - +12.8
     - +10.8
     - 26,637
     - see the sign-off run
     - 0

The sign-off run of the repaired partition is in ``runs/signoff.csv``
and ``runs/runs.csv``.
