r03: top with the final RTL, vias and antennas
==============================================

The first layout of the top on the final RTL and the new outline passed
placement, grid, macros, electrical, routing and clocks, and failed two
checks::

  FAIL  antenna  3 nets break an antenna rule: net1235 on Metal4 at
        u_ant0/rd_carrier[3] (ratio 215.12, at most 200.00),
        u_combine.rd_carrier[3] on Metal4 at u_ant1/rd_carrier[3] (ratio 314.74),
        u_link[2].u_core.in_action[44] on Metal4 at u_ant2/in_action[44] (ratio 244.66)
  FAIL  slack    setup/func/slow_1p08V_125C: -0.07583 ns,
        u_combine.preamble[4]$_DFFE_PP0P_/Q to u_combine.detections[2][2]$_DFFE_PP0P_/D;
        7 of 16888 endpoints miss, by 0.2088 ns in all

Slack. The flow's own final report gave +0.16 ns on the same database. The
platform's RC script sets every via to 2 ohm, a tenth of the technology
LEF's 20 ohm, and that script also changes the database that extraction
reads. Sign-off extracts with the LEF's values, so every via on the combiner's
long wires counted ten times more there. The worst path has a sg13g2_a21oi_1
driving 108 fF with a 1.39 ns slew, which repair had left alone. The flow now
sets the vias back to the LEF's resistance right after the platform's script,
so repair and the final extraction see the same wires as sign-off.

Antennas. The three nets end on partition inputs whose own Metal4 wire inside
the partition already takes most of the allowed ratio, which the abstract
states only in part. The flow's check after detailed routing found nothing.
The top now puts a diode beside every partition input and beside every gate
that a partition output drives (817 in all) before the antenna repair.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - antenna nets
   * - ``prd_top``
     - before
     - -0.076
     - -0.209
     - 0.078
     - 3
   * - ``prd_top``
     - after
     - 0.199
     - 0
     - 0.088
     - 0
   * - ``prd_ant``
     - before
     - 0.172
     - 0
     - 0.073
     - 0
   * - ``prd_ant``
     - after
     - 0.496
     - 0
     - 0.087
     - 0

The partition gained as well, because its repair now works on the right via
resistance. Both runs covered slack, electrical, clocks, placement, macros,
grid, routing and antenna only. The stricter copy of the kit's antenna deck,
which judges the GDS, was not run.
