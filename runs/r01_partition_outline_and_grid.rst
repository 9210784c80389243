r01 and r02: partition on the final RTL and its power grid
===========================================================

The final RTL synthesizes to 26,613 cells in the partition and 31,088 in the
top, against 44,043 at the top's first synthesis. We derived the outline
again from these counts (see the layout flow's description, section
Outline). The partition became 1648.80 x 842.94 um (221 core rows instead of
219), so that the die comes out at 1.61:1 rather than 1.64:1. The die shrank
from 3365.28 x 2128.14 um (7.16 mm2) to 3337.44 x 2067.66 um (6.90 mm2).

The partition then passed every layout check that was run (slack,
electrical, clocks, placement, macros, grid, routing, antenna)::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      5 of 5 items passed
  figures: utilisation_pct=78.9 setup_slack_ns=0.17189 hold_slack_ns=0.07341

The worst setup paths are the accumulator banks' reads into their read-data
registers, as planned.

Power grid. The grid has Metal1 rails, TopMetal1 straps at a 75.6 um pitch
and Metal5 straps over the banks. We expected it to be short of the 2.0% that
the partition may drop, but the power and IR run on the workload shows
otherwise::

  PASS  power  power_mw=21.956
  PASS  ir     ir_drop_pct=0.0953 ir_drop_mv=1.144
        VDD over its 21 pin shapes on TopMetal1; VSS over its 22 pin shapes on TopMetal1

The lowest VDD node is 1.198862 V at the east edge (x = 1642 um, y = 181 um),
36 um beyond the last strap, where the Metal1 rails alone carry the current.
At 22 mW for 1.39 mm2 the grid has a margin of twenty, so we added no straps.
After the via fix of r03 the figures were 22.265 mW and 0.095%.

.. list-table::
   :header-rows: 1

   * - figure
     - before (first outline)
     - after
   * - die
     - 7.16 mm2, 1.58:1
     - 6.90 mm2, 1.61:1
   * - partition
     - 1662.72 x 835.38 um
     - 1648.80 x 842.94 um
   * - partition utilization (rows)
     - 62.1%
     - 62.0%
   * - top utilization (rows)
     - 63.7%
     - 63.8%
   * - partition static drop
     - not run
     - 0.095%

The drop is static and at the typical corner, with ideal supplies on the
TopMetal1 pins. The top's share of 1.0% covers the path from its own straps
down to those pins.
