r16: top clock trunk and latency
================================

Cause
-----

In the first sign-off the top's ``clk`` tree was 2.7 ns deep with 0.41 ns of
skew. The root comes up the south channel, and the tree builder reached the
partitions' clock pins through the same levels of buffers as the top's own
registers. The partitions' own trees then add about 1.6 ns behind their pins
at the slow corner, so the tree builder delayed the whole top to meet them.
It also buffered long spans far too often, because the platform's clock wire
estimate has about four times the resistance that extraction gives on Metal4
and Metal5.

Fix
---

``flow/prd_top/clock.tcl`` now places a fixed trunk before the tree is built.
A root sg13g2_buf_16 at the channel mouth drives one sg13g2_buf_8 beside each
partition clock pin and a second sg13g2_buf_16 at the spine centre, which
roots the top's own tree. The trunk runs on TopMetal1 and TopMetal2 and its
cells are kept through repair. The tree is built on estimates from the
extraction rules, and repair keeps 0.2 ns of setup margin. The two estimate
switches and the trunk's layer setting are the layout tool's own commands,
so they sit in ``tools/hooks/`` and the clock script sources them from there.

The flow ran with ``make flow FLOW_THREADS=4`` on the current RTL. The tree
report after the clock stage reads::

  Total number of Clock Roots: 2.
  Total number of Buffers Inserted: 3115.
     0.91         network latency u_ant2/clk
             2.88 network latency u_sched.mode[3][1][0]$_DFFE_PP0P_/CLK

These are estimates before routing. The extracted figures follow.

Result
------

Clock arrivals from the flat timing script (``build/flat/clock_tree.txt``),
func mode, without OCV derates, in ns. The earlier clock figures are from the
top laid out on the earlier RTL, and the earlier slacks from the current RTL
before this change.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slow, top registers
     - 2.289 to 2.644
     - 2.228 to 2.469
   * - slow, partition registers
     - about 2.29 to 2.56
     - 2.051 to 2.320
   * - slow, spread over the block
     - 0.358
     - 0.418
   * - fast, spread over the block
     - 0.142
     - 0.165
   * - ``pclk`` spread, slow and fast
     - 0.019
     - 0.027 and 0.018
   * - sign-off setup slack
     - 0.22
     - 0.139
   * - sign-off hold slack
     - 0.07
     - 0.062

The deepest arrival fell by 0.175 ns and the top's own spread from 0.355 to
0.241 ns at the slow corner. The partitions now come about 0.15 ns ahead of
the top's registers, so the spread over the whole block grew by 0.06 ns at
the slow corner and 0.02 ns at the fast. The trunk reaches the partitions
earlier than the tree builder's target for the top, and the top tree was not
pulled in to match. That is the next thing to try.

Flat timing (``build/flat/summary.txt``)::

  mode   corner    setup     hold  setup_tns  hold_tns  seconds  result
  func   slow      0.084    0.190      0.000     0.000     17.6  pass
  func   fast      2.472    0.064      0.000     0.000     14.6  pass
  shift  slow      0.531    0.190      0.000     0.000     17.5  pass
  shift  fast      4.958    0.064      0.000     0.000     18.6  pass

Sign-off (``signoff run signoff/prd_top.toml --only
slack,clocks,electrical,crossings,sdc,constrained -j 4``)::

  FAIL  electrical   17 of 19 items passed, 145 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_link[2].u_core.in_data[1]$_DFF_P_/Q 302.5 fF (at most 300)
  PASS  slack        45 of 45 items passed, 145 s
  figures: period_ns=8 setup_slack_ns=0.1387 hold_slack_ns=0.06191 timed_endpoints=43951

Open points
-----------

Setup and hold stay positive at both corners in both modes. The electrical
check fails on one data pin 2.5 fF over the capacitance limit. That net is
not on the clock, but it moved with this layout and was not repaired. The
earlier clock arrivals were taken on the earlier RTL and were not measured
again without the trunk. Parasitics, exceptions, corners and the layout checks of
sign-off were not run on this layout.
