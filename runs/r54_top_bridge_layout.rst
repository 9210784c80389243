r54: the top laid out again for the bridge and the crossing bound
=================================================================

Cause
-----

Three faults of the top needed new RTL, and one its constraints:

* ``prd_apb`` cleared its held read data and error flag with the core reset
  while the acknowledge still crossed to ``pclk``, so a read met by
  ``rst_n`` near its end could complete without ``apb_pslverr`` and return 0
  (r52, 10 of 84 reset times).
* The ``pclk`` state machine read the core's reset state straight from a
  reset synchronizer that ``rst_n`` clears at any time, so its registers
  could take different values in one cycle and leave the request high or an
  access without ``apb_pready`` until ``presetn`` (r52, unit test).
* The link's pace assertion looked back across a core reset (r53). This
  changes no netlist, since only the assertion reads the new count.
* ``constraints/prd_top.sdc`` bounded each direction of the ``clk`` and
  ``pclk`` crossing to 8.0 ns, which lets a global register access take nine
  ``pclk`` cycles instead of eight.

Fix
---

The bridge takes the core reset through ``prd_reset_seen``: its first flop
is cleared at once by ``rst_n``, and its second flop, which no reset clears,
is the only one that samples that level, so the state machine sees one value
a cycle and a pulse of any length. A core reset ends an access in flight
with an error even when its acknowledge arrives in the same cycle. The
``clk`` side keeps its read data and error flag through a core reset and no
longer answers a stale request, which the ``pclk`` side ends by itself.
Two earlier versions were replaced before any layout was kept. Two more
flops behind the old reset synchronizer released two edges later, so the
bench's accesses in the first cycle after each reset were refused (``apb``,
``reset_core``, ``reset_apb`` and ``errors`` failed). A plain two-flop
synchronizer of ``rst_n`` missed a reset pulse that fell between two
``pclk`` edges and left the access without ``apb_pready`` (r52).

The crossing bound is now 3.3 ns each way, from 2 x 25.0 - 5 x 8.0 = 10.0 ns
for request and acknowledge together, as at 6.666 ns, and the held address
and data get two core periods. In the flow's view without a mode,
``scan_en`` and ``test_mode`` reached the bridge's registers as clk-timed
inputs under the new bound and left -2.42 ns at the first layout::

  Startpoint: test_mode (input port clocked by clk)
  Endpoint: u_apb.apb_prdata[28]$_DFF_PP0_
  ...
                                 -2.42   slack (VIOLATED)

Both sign-off modes hold them constant, so the flow's view gives them one
core period, and the layout then met at +0.61 ns.

Layout
------

Only the top changed. The partition rebuilt from the same files repeats
release 1.4's DEF and GDS checksums. The top kept its outline, pins (``make
pin-check``), floorplan, grid and flow settings (``make flow
FLOW_THREADS=8``). Synthesis gave 29,658 cells and 708,414 um2 (29,716 in
release 1.4), and the floorplan 63.3% (63.4%).

.. list-table::
   :header-rows: 1

   * - stage, router's parasitics
     - setup (ns)
     - hold (ns)
   * - placement, ideal clocks
     - +0.01
     - -0.61
   * - clock tree
     - +0.13
     - +0.15
   * - global route
     - +0.23
     - +0.08
   * - final
     - +0.41
     - +0.15

No stage left an overflow or a routing violation. The worst path at
sign-off's extraction runs from the combiner's batch fetch state through
the register file's shared carrier port into its read data (+0.290 ns),
the path that the 150 MHz trial named (r50).

Routed crossings
----------------

``make crossing-report`` times the crossings on the final database with its
extracted slow-corner parasitics, counting from the launching clock edge as
the bound does:

.. list-table::
   :header-rows: 1

   * - crossing
     - bound (ns)
     - worst delay (ns)
     - slack (ns)
   * - request, ``pclk`` to ``clk``
     - 3.3
     - 0.485
     - +2.431
   * - acknowledge, ``clk`` to ``pclk``
     - 3.3
     - 0.402
     - +2.534
   * - read data and error flag, 33 paths
     - 3.3
     - 0.686
     - +2.264
   * - held address and data, 3,497 paths
     - 16.0
     - 9.784
     - +5.783

Request and acknowledge together take 0.89 ns of the 10.0 ns. ``make
handoff`` writes both bounds into the hand-off constraints of each mode
(``prd_top_func.sdc``: 3.3 ns from ``clk`` to ``pclk`` and back, 16.0 ns
from the held access registers).

Other timing
------------

Flat timing of the top with its four partitions (``make flat-timing``)
gives +0.322 / +0.102 ns in functional mode and +0.929 / +0.102 ns in shift
mode, slow setup and fast hold. ``clk`` reaches the registers and SRAMs
2.046 to 2.473 ns after the pin at the slow corner and ``pclk`` spreads
0.047 ns. With every metal fill piece grounded (``make fill-timing``), an
upper bound, the top keeps +0.168 ns of setup in functional mode, against
+0.322 ns without fill.

Not done: the top's power by group and unit (r45's breakdown) was not run
again, and the 150 MHz trial was not repeated on the new bridge.
