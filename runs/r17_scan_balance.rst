r17: top scan chains balanced
=============================

Cause
-----

The top stitched its own ``clk`` registers into three chains of 2,651,
while the partitions' sixteen chains ran straight to the top's ports with
1,296 to 1,297 registers each. The top's chains set test time at 2,651 shift
cycles, twice what the partitions need.

Fix
---

``flow/prd_top/scan.tcl`` now runs each partition chain on through a lockup
latch and a segment of the top's ``clk`` registers. The top's registers are
ordered in upright 15 um bands across the spine, and the segments are taken
in that order from west to east, so a segment of about 220 registers stays
within about 90 um. The top's three own ``clk`` chains take the two ends of
the spine, and the ``pclk`` chain is unchanged. Every ``clk`` chain gets the
same total of partition and top registers, within one.

The lockup latch is an sg13g2_dllrq_1 on ``clk`` with its reset tied high.
It is open while the clock is low, so it holds the partition's last bit
through the high phase, and a top register clocked later than the partition's
tree still takes the right bit. The partition's registers and the top's share
one clock and one edge, so one latch a chain is enough.

``scripts/check_floorplan.py`` follows a chain through the partition, using
the partition's own chain lengths from its placed DEF, and fails a chain
through a partition that has no lockup latch or more than one.
``scripts/scan_shift.py`` counts the top segment behind each partition chain
from the stitch's log.

Result
------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - before
     - after
   * - 0 to 2 (top only)
     - ``clk``
     - 2,651
     - 1,519 to 1,520
   * - 4 to 19 (through a partition)
     - ``clk``
     - 1,296 to 1,297
     - 1,519 to 1,520 (partition chain plus 222 to 224 top registers)
   * - 3
     - ``pclk``
     - 120
     - 120
   * - lockup latches
     - ``clk``
     - 0
     - 16

The longest chain fell from 2,651 to 1,520 shift cycles. It is still 17%
above the partition's chains, because the top's registers have to go
somewhere and the port count is fixed. From the checks::

  note: chains on clk: [1519, 1520, 1520, 1519, 1520, 1520, 1519, 1520, 1520, 1519, 1520, 1520, 1519, 1520, 1520, 1519, 1520, 1520, 1520] registers
  selftest: lockup latch bypassed: caught, chain 10 has no lockup latch between u_ant1 and the top's registers
  check_floorplan prd_top selftest: PASS
  scan-shift prd_ant: 4 chains of 1296 to 1297 registers, pass, 1.2 s
  scan-shift prd_top: 20 chains of 120 to 1520 registers, pass, 3.3 s
  scan-shift selftest prd_top: scan input on \u_combine.beat_data[244] tied low, caught on chain 1

Open points
-----------

The shift simulation runs the routed netlist without delays, so it proves the
chain order and the latch's function but not the hold margin that the latch
buys. That margin is covered by the shift mode of the timing checks (hold
0.064 ns at the fast corner in the flat timing). The floorplan check takes
the partition's chain lengths from its placed DEF, and if that file is
missing the chains through the partitions fail rather than pass.
