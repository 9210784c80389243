r15: partition views from extracted parasitics, flat timing coverage
=====================================================================

Partition views
---------------

The partition's Liberty views were written from the routed database with
parasitics estimated from global routing, so the top was laid out and signed
off against clock-to-output and setup arcs that no extraction had seen. We
now write each view from the final database's SPEF of its own corner (slow at
1.11 times the nominal capacitance, typical at nominal, fast at 0.89), read in
a session that loads that corner alone. The session stops when the SPEF is
older than the database or a loaded net has no parasitics, and the fast
session stops when any output's clock-to-output is not under 75% of the slow
view's. Both checks were seen to fail in a scratch copy, once with a slow
view copied from the fast one and once with the partition's SPEF cut in
half::

  Error: abstract.tcl, 118 abstract: fast clock-to-output of job_done is 0.9153 ns against 0.9153 ns slow
  Error: abstract.tcl, 65 abstract: cfg_flush_shift[0] drives a load without parasitics

The extracted slow view is slower by 0.04 to 0.51 ns on every output
(``rd_data[44]`` the most). The estimate gave too little wire capacitance on
the upper clock tree and on the long nets toward the pin field. On the path to
``rd_data[0]`` at the slow corner, the clock arrives 0.095 ns later, and
``rebuffer1713`` drives 0.186 pF extracted against 0.122 pF estimated, which
adds 0.37 ns over it and the output buffer. The fast view moved by -0.10 to
+0.07 ns, and its clock-to-output is now 0.38 to 0.41 of the slow one on all
74 outputs (0.42 to 0.43 before). Figures are the first table entry
(smallest slew and load), in ns.

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - estimated
     - extracted
   * - ``clk`` to ``rd_data[0]``, rise
     - slow
     - 2.811
     - 3.249
   * - ``clk`` to ``rd_data[0]``, rise
     - typical
     - 1.797
     - 1.969
   * - ``clk`` to ``rd_data[0]``, rise
     - fast
     - 1.211
     - 1.244
   * - ``clk`` to ``rd_valid``, rise
     - slow
     - 2.781
     - 3.102
   * - ``clk`` to ``rd_valid``, rise
     - fast
     - 1.199
     - 1.188
   * - ``in_valid`` setup, rise
     - slow
     - -0.743
     - -0.844
   * - ``in_valid`` setup, rise
     - typical
     - -0.499
     - -0.532
   * - ``in_valid`` setup, rise
     - fast
     - -0.343
     - -0.342
   * - ``in_valid`` hold, rise
     - fast
     - 0.448
     - 0.447

Top against the new views
-------------------------

The top takes the views as inputs of every stage, so it was laid out again
from the floorplan (``make gds-prd_top FLOW_THREADS=4``, 78 s). The router
reported no violation and the layout gate passed. Sign-off timing ran on it
with ``signoff run signoff/prd_top.toml --only parasitics,slack,electrical,corners -j 4``::

  PASS  electrical   19 of 19 items passed, 147 s
  PASS  parasitics   3 of 3 items passed, 148 s
  PASS  corners      12 of 12 items passed, 149 s
  PASS  slack        45 of 45 items passed, 149 s
  figures: period_ns=8 setup_slack_ns=0.35907 hold_slack_ns=0.079688

The "before" column of sign-off and flat timing is the same subset run again
on the previous layout (the one of r13), whose whole run gave +0.222 and
+0.082 ns. The flow's figures come from the final database with the flow's
nominal extraction, reported by corner. Slack in ns.

.. list-table::
   :header-rows: 1

   * - source
     - figure
     - before
     - after
   * - flow
     - setup, slow
     - 0.292
     - 0.401
   * - flow
     - hold, slow
     - 0.281
     - 0.264
   * - flow
     - setup, fast
     - 2.420
     - 2.585
   * - flow
     - hold, fast
     - 0.087
     - 0.100
   * - sign-off, func
     - setup, slow
     - 0.222
     - 0.359
   * - sign-off, func
     - hold, slow
     - 0.284
     - 0.314
   * - sign-off, func
     - setup, fast
     - 2.477
     - 2.639
   * - sign-off, func
     - hold, fast
     - 0.082
     - 0.080
   * - sign-off, shift
     - setup, slow
     - 0.653
     - 0.755
   * - sign-off, shift
     - hold, fast
     - 0.082
     - 0.080
   * - flat, func
     - setup, slow
     - 0.132
     - 0.243
   * - flat, func
     - hold, fast
     - 0.088
     - 0.089
   * - flat, shift
     - setup, slow
     - 0.574
     - 0.692
   * - flat, shift
     - hold, fast
     - 0.088
     - 0.088

The worst paths stay inside the top (``u_combine.record_back`` into
``u_sched`` for setup, ``u_combine.word_data`` into the report FIFO for
hold), so the gain comes from the new placement and repair rather than from
the views. Flat, the paths through the partition pins keep at least 1.75 ns
of setup or recovery slack at the slow corner (the core reset into
``u_ant2``) and 0.226 ns of hold slack at the fast one (into
``u_ant1/u_input.action[5]``). Flat setup reads 0.116 ns below sign-off on
the same path (0.090 ns before). We have not traced that difference.

Flat timing coverage
--------------------

The flat run listed 36 drivers without parasitics and without a load. Each
net has the driver alone in the netlist and no wire in the DEF:

* ``u_report.u_fifo.u_macro/A_DOUT[0]`` to ``A_DOUT[31]``, the read data of
  the FIFO's write port, which the top leaves open
* ``u_ant0/rebuffer26/X`` to ``u_ant3/rebuffer26/X``, the open end of a
  chain of 44 buffers and inverters (``rebuffer1`` to ``rebuffer26``) that
  timing repair strung from a tie-low cell (``_42956_``) in the partition

None lies on the partition boundary, at a tie that drives a load, or on a scan
output. The 19 partition outputs that the top leaves open (``job_carrier`` of
every copy, ``rd_valid`` of ``u_ant1`` to ``u_ant3``) are routed inside the
partition and were annotated from its SPEF all along.

Looking for boundary nets turned up a gap in the check itself. The timer
joins the top's and the partition's pieces of a boundary net at the
partition's pin, and when the partition's piece is missing it times the top's
piece alone without a word. With all 210 port nets taken out of the
partition's SPEF, the old run passed with the same slack (0.243 and
0.273 ns). The old load count also took a partition output for an open one,
because the driver's own net stops at the port. The script now counts loads
on the flat net, and requires every port of each level to have its net in
that level's SPEF. The self-test plants three faults::

  flat-timing selftest: partition SPEF cut after half of its nets: caught, 67320 loaded nets without parasitics, first u_ant0/_39711_/Y
  flat-timing selftest: partition SPEF without its 210 port nets: caught, 210 ports of prd_ant whose net is missing from build/flat/selftest/prd_ant_no_ports.spef, first cfg_flush_shift[0]
  flat-timing selftest: top netlist with the clock of u_ant0 open: caught, 5193 register clock pins without a clock

Clock arrival across the hierarchy
----------------------------------

Arrival of the rising edge at register and SRAM clock pins, without the OCV
derates, in func mode on this layout (``build/flat/clock_tree.txt``). Each
partition has 5,193 registers and its six banks, the top 7,955 registers on
``clk`` with the FIFO's two clock pins, and 120 on ``pclk``. Times in ns.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - group
     - earliest
     - latest
     - spread
     - SRAM pins
   * - ``clk``
     - slow
     - top
     - 2.289
     - 2.644
     - 0.355
     - 2.345
   * - ``clk``
     - slow
     - ``u_ant0``
     - 2.286
     - 2.530
     - 0.244
     - 2.286 to 2.384
   * - ``clk``
     - slow
     - ``u_ant1``
     - 2.292
     - 2.535
     - 0.243
     - 2.292 to 2.389
   * - ``clk``
     - slow
     - ``u_ant2``
     - 2.318
     - 2.562
     - 0.244
     - 2.318 to 2.416
   * - ``clk``
     - slow
     - ``u_ant3``
     - 2.318
     - 2.561
     - 0.243
     - 2.318 to 2.416
   * - ``clk``
     - slow
     - all
     - 2.286
     - 2.644
     - 0.358
     - 2.286 to 2.416
   * - ``pclk``
     - slow
     - top
     - 0.805
     - 0.824
     - 0.019
     - none
   * - ``clk``
     - fast
     - top
     - 0.907
     - 1.049
     - 0.142
     - 0.927
   * - ``clk``
     - fast
     - ``u_ant0``
     - 0.919
     - 1.028
     - 0.109
     - 0.919 to 0.963
   * - ``clk``
     - fast
     - ``u_ant1``
     - 0.921
     - 1.030
     - 0.109
     - 0.921 to 0.965
   * - ``clk``
     - fast
     - ``u_ant2``
     - 0.928
     - 1.038
     - 0.110
     - 0.928 to 0.972
   * - ``clk``
     - fast
     - ``u_ant3``
     - 0.927
     - 1.037
     - 0.110
     - 0.927 to 0.971
   * - ``clk``
     - fast
     - all
     - 0.907
     - 1.049
     - 0.142
     - 0.919 to 0.972
   * - ``pclk``
     - fast
     - top
     - 0.317
     - 0.323
     - 0.006
     - none

The top's tree reaches the four partitions within 32 ps of each other at the
slow corner, and their sinks lie inside the top's own range but for 3 ps, so
the spread of all ``clk`` sinks together (0.358 ns) is hardly more than the
top's alone (0.355 ns). The earliest sink of each partition is a tone bank's clock
pin, and the latest of the top a register of ``u_regs``.

Not run or left open
--------------------

* Sign-off ran the four timing groups only. The other checks, the scan
  shift, the four-state reset and the equivalence check were not run on the
  new top layout, and its DRC, LVS and power figures are those of r13.
* The dead chain of 44 cells in each partition is left in place, since the
  partition is signed off and its flow is unchanged here. It should go with
  the partition's next layout.
* The typical view has no comparison of its own, and the clock figures are
  from func mode only.

To reproduce: ``make abstract-prd_ant gds-prd_top FLOW_THREADS=4``, then
``make flat-timing flat-timing-selftest`` and the sign-off command above.
