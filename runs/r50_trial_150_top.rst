r50: 150 MHz trial of the top and flat timing
=============================================

The release 1.4 RTL of the top went through synthesis, floorplan, placement,
clock tree and global route with ``clk`` at 6.666 ns, in the trial workspace
that ``flow/trial150/trial.mk`` prepares (``make trial-route-prd_top
FLOW_THREADS=8``). The release scripts ran unchanged on the grade's
constraints, with release 1.4's outline, pins, partition placement, spine,
FIFO place, scan flops, clock gates, 5% OCV and the 240 ps setup and 50 ps
hold uncertainty. The top was laid out twice: first on release 1.4's
partition abstract and chain lengths (copied with ``make
trial-partition-views PARTITION_VIEWS=...`` from the release 1.4 build), then
on the trial partition, which the same workspace builds from the partition
trial's scripts (its banks' clock 1.2 ns ahead of their read registers).
Flat timing ran on both trial levels after global route (``make
trial-flat``), and on the routed release 1.4 layouts with the grade's
constraints.

Neither level is routed, so every trial figure rests on the router's
placement or global-route estimates. The flat sessions scale the estimated
capacitance by 1.11 at slow and 0.89 at fast, as the release flow scales
extraction. Sign-off's extraction has read the top's worst path 0.1 to
0.3 ns below the flow's estimates before (r19), so a class within 0.3 ns
here is at risk at sign-off.

Constraints of the grade
------------------------

``constraints/prd_top_150.sdc`` was re-derived from release 1.4's, not
scaled. The port budgets keep their ns, so inside the block the samples and
strobe have 6.666 - 3.2 = 3.47 ns and the reports 2.67 ns, less the 0.24 ns
uncertainty.

.. list-table::
   :header-rows: 1

   * - constraint
     - release 1.4
     - grade
     - reason
   * - ``clk`` period (func, flow)
     - 8.0 ns
     - 6.666 ns
     - the grade
   * - request and acknowledge into their synchronizers (``set_max_delay``
       between the clocks)
     - 8.0 ns
     - 6.666 ns
     - The access performs in the third ``clk`` cycle after the first stage
       captures the request and acknowledges two cycles later, so
       ``apb_pready`` stays on the fourth ``pclk`` edge after the request
       while both paths together take at most 2 x 25.0 - 5 x 6.666 =
       16.7 ns. One core period each leaves 3.4 ns for clock-to-output and
       setup.
   * - held address, direction and write data into ``clk`` (from
       ``u_apb.access_address*`` and ``u_apb.access_write*``)
     - 8.0 ns
     - 13.332 ns (two core periods)
     - They leave on the ``pclk`` edge that raises the request, and no
       ``clk`` register takes them before the perform cycle, three ``clk``
       cycles after the request is captured. Two periods keep one period
       for the spread of the ``clk`` tree.
   * - ``rst_n``, ``presetn`` from the pins
     - 8.0 ns
     - 8.0 ns, kept
     - The pin delay only moves the whole reset. The bridge must release
       after the core, and its synchronizer of ``rst_n`` releases 25 to 50 ns
       after the edge reaches it against 6.7 to 13.3 ns for the core's, so
       the two may differ by up to 11.7 ns. In shift mode the release must
       settle within a fifth of the 40 ns shift period. Neither follows the
       core clock, so the chip keeps the bound of the integration notes.
   * - ``scan_*``, ``test_mode`` outside shift mode
     - 2.0 ns (a quarter of 8.0 ns)
     - 2.0 ns
     - The tester's side is a board and wire delay. A quarter of 6.666 ns
       (1.67 ns) would also have broken the 2.0 ns entries of
       ``signoff/prd_top_150.common.toml``, which stay.
   * - scan ports in shift mode
     - 10.0 ns
     - 10.0 ns
     - a quarter of the 40 ns shift period, unchanged

With the first constraints of the grade (every bound at 6.666 ns), the held
APB data alone would have failed at 1,055 endpoints by the estimate from
release 1.4's sign-off below: their paths run from
``u_apb.access_address`` through the register file's decode and the carrier
port into the scheduler and the slot registers, 7.28 ns long in release 1.4.

First estimate from release 1.4
-------------------------------

Every setup endpoint of release 1.4's top sign-off (functional mode, slow
corner) with less than 1.334 ns of slack at 8.0 ns, by class
(``flow/trial150/prd_top_paths.py --signoff``): 2,547 endpoints, of which
1,055 were held APB data that the new bound clears. The flat session on the
routed release 1.4 layouts with the grade's constraints gives the same
picture directly, with 3,670 endpoints failing at 6.666 ns:

.. list-table::
   :header-rows: 1

   * - class
     - under 1.334 ns at 8.0 ns, top sign-off
     - flat at 6.666 ns on the 1.4 layouts, failing / worst
   * - clock gate enables (register file slot gates behind the carrier port)
     - 146
     - 158 / -0.810 ns
   * - scheduler (carrier port into the slot state)
     - 899
     - 895 / -0.641 ns
   * - register file, other (slot enables)
     - 60
     - 58 / -0.622 ns
   * - register file reads across the spine (r19's path)
     - 26
     - 26 / -0.386 ns
   * - combiner and CORDIC
     - 235
     - 232 / -0.779 ns
   * - report link (``rpt_ready`` into the skid buffer)
     - 113
     - 111 / -0.643 ns
   * - report FIFO read
     - 3
     - 3 / -0.069 ns
   * - links
     - 5
     - 3 / -0.115 ns
   * - scan lockup latches
     - 5
     - 0
   * - bank reads and writes, lane MACs, flush and differencing
     - (inside the partition)
     - 1,000 / -0.730, 1,020 / -0.758, 164 / -0.589 ns
   * - partition ports and flat paths between levels, APB crossings
     - 0
     - 0

Trial at 6.666 ns
-----------------

Synthesis at 6.666 ns met its own estimate with 0.12 ns to spare. Worst
slack of each stage in the flow's own mode, which leaves ``scan_en`` and
``test_mode`` free (setup at slow, hold at fast, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4 at 8.0 ns (r44)
     - trial, 1.4 partition abstract
     - trial, trial partition
   * - placement, ideal clocks
     - +0.31 / -0.51
     - +0.04 / -0.62
     - +0.18 / -0.62
   * - clock tree and repair
     - +0.22 / +0.15
     - -0.39 / +0.15 (-0.11 without test control)
     - +0.04 / +0.15
   * - global route, before repair
     - +0.47 / -0.03
     - -0.03 / -0.02
     - -0.07 / -0.11
   * - flat after global route, func
     - (+0.524 / +0.102 routed, r44)
     -
     - -0.109 / -0.059

Placed timing is within 5% of the period at the top. The worst enable of a
clock gate after the tree is +0.16 ns on the trial partition and -0.11 ns on
the 1.4 abstract (release 1.4 at 8.0 ns: +1.16 ns).

Path classes
------------

Counts and worst slack at slow after global route, top alone and flat with
the four trial partitions, for endpoints under 0.3 ns (failing in
brackets). Hold is at fast.

.. list-table::
   :header-rows: 1

   * - class
     - top, under 0.3 (failing), worst
     - flat, under 0.3 (failing), worst
     - cause read from the path
     - planned fix at cause
     - cells
   * - carrier port into the slot gates' enables, slot enables and the
       scheduler's slot state
     - 41, 3, 0 (0); +0.150 ns
     - 97, 20, 225 (0); +0.019 ns
     - The refusal of a slot write reads the slot configuration through
       the shared carrier port, whose select comes from the combiner's or
       scheduler's request register, and drives all 144 gate enables. A
       slot write performs only while the port is free, but the timer
       follows the select. On the 1.4 abstract the same class failed by
       0.107 ns at 58 gates after the tree.
     - Placement first: the slot registers and the port multiplexer as a
       region between the scheduler and the combiner. In the RTL, the
       refusal and the write select registered after the port read, one
       ``clk`` cycle more for a slot write, which stays on the fourth
       ``pclk`` edge at 6.666 ns and must be shown by the bench at both
       periods.
     - 0 (region); RTL about 3 flops and 10 gates, about 200 um2
   * - report link, ``rpt_ready`` into the skid buffer and ``rpt_data``
     - 104 (5); -0.036 ns
     - 102 (0); +0.029 ns
     - 4.0 ns outside leave 2.43 ns less setup. The path is a 0.26 ns hold
       delay cell at the pin, the input buffer and nine gates of the take,
       refill and skid selects. The skid registers already sit within
       150 um of the pin, and their clock arrives 0.23 ns before the mean
       arrival that the budget counts from.
     - The output stage's 131 registers on a tree branch at the mean
       arrival, with hold at the pin checked again. In the RTL, if that is
       short, ``rpt_ready`` as the last select of next states computed
       from registers, which keeps every port's cycle.
     - 1 or 2 clock buffers; RTL about 130 mux2, about 2,400 um2
   * - scheduler, hop table build (``u_hop_table.word`` to
       ``table_entry``)
     - 1 (1); -0.065 ns
     - 2 (2); -0.109 ns
     - Two hold delay cells (0.64 ns each at slow) that the tree stage's
       hold repair put at the endpoint, shared with the 4.9 ns setup path.
       Its short path now has +0.58 ns of hold at fast.
     - Hold repair after global route with setup protected, or the delay
       on the short branch only. No RTL change.
     - -2 cells
   * - combiner and CORDIC
     - 0; over +0.3 ns
     - 10 (0); +0.246 ns
     - Two 20-bit add-subtract iterations a stage. Synthesis at 6.666 ns
       built them faster (+3,361 um2 in the combiner at the floorplan).
     - None planned. Splitting the stages costs about 670 flops, far over
       the room.
     - 0
   * - report FIFO
     - read +0.296 ns, write data hold -0.036 ns (4)
     - read +0.282 ns, write data hold -0.059 ns (7)
     - See below. The hold misses are on the combiner's word into
       ``A_DIN``, before any repair on route estimates.
     - Hold repair after global route, as the release flow's route stage
       does.
     - a few hold buffers
   * - register file reads across the spine, links, APB crossings, resets,
       partition ports and flat paths between levels
     - 0
     - 0
     - over +0.3 ns
     -
     - 0
   * - bank reads and writes (inside the partition, with its lead)
     -
     - 52 (0); +0.184 ns
     - the partition trial's record has the cause
     -
     -
   * - test control, flow mode only (``test_mode`` into the reset bypass
       and the partitions' ``rst_n``)
     - 0 (up to -0.475 ns on the 1.4 abstract after the tree)
     -
     - ``test_mode`` is free in the flow's mode and timed at the core
       period, while sign-off holds it at 0 in func and at 1 in shift.
     - None for sign-off. The repair spends buffers on it.
     -

Report FIFO and its skew
------------------------

The two-port 256x32 macro reads in 5.25 ns, and no skew was built for it.
The tree builder put its clock pin 0.010 to 0.017 ns ahead of the mean of
its 32 read registers.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - after global route
   * - read, ``B_DOUT`` to ``read_data`` (slow)
     - +0.219 ns
     - +0.296 ns
   * - read hold (fast)
     - +1.748 ns
     - +1.774 ns
   * - write enables ``A_MEN``, ``A_WEN`` (slow)
     - +2.251 ns
     - +2.312 ns
   * - write data and address (slow)
     - over +4.9 ns
     - over +4.9 ns
   * - write data and address hold (fast)
     - +0.151 ns
     - -0.036 ns (4 endpoints)
   * - macro clock against its read registers' mean
     - 0.017 ns earlier
     - 0.010 ns earlier

Skew needed: none on these estimates. A lead of up to about 2.2 ns would be
allowed by the write enables, and each 0.1 ns of lead adds 0.1 ns to the
write side's hold margin.

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r43, r44)
     - trial at 6.666 ns
   * - cells at synthesis, registers
     - 29,721, 8,129
     - 30,159, 8,129
   * - area at synthesis, with the FIFO macro
     - 709,288 um2
     - 713,722 um2
   * - utilization at the floorplan, spares counted (limit 64.0%)
     - 63.4% (735,656 of 1,161,159 um2)
     - 63.7% (740,087 um2)
   * - room under 64.0%
     - 7,486 um2
     - 3,055 um2
   * - utilization after placement
     - 67.5%
     - 69.2%

By unit at the floorplan (``scripts/area_table.py``), the combiner grew by
3,361 um2, the register file by 537 and the scheduler by 444. The planned
fixes need no area beyond a few clock and hold buffers. If both RTL fallbacks
were taken, they would take about 2,600 of the 3,055 um2 left, so the top
needs no offset, and it keeps its spare islands.

Early sign-off
--------------

``signoff run signoff/prd_top_150.toml --early
build/trial150/build/prd_top/2_place.def -j 4 --out build/ci/trial-top-early``
on the trial partition's abstract::

  PASS  constrained  19 of 19 items passed, 38 s
          note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  exceptions   3 of 3 items passed, 38 s
  PASS  sdc          21 of 21 items passed, 38 s
  figures: timed_endpoints=43693 exceptions=11 excepted_endpoints=30760 max_delays_ns=27.998
  SIGNOFF PARTIAL prd_top_150 (not signed off): 4 passed; not applicable: placement

Every one of the 11 exceptions matches a path, the held-data bound included.
The router warns once at the floorplan that the held-data bound names
registers that the scan swap has just replaced (STA-3294). The later stages
read the constraints again and keep it.

Power at 150 MHz
----------------

This is an estimate, scaled by group from release 1.4's breakdown on the
workload (run r45). The workload is paced in real time, so the data activity
per second stays, and only the clock network's power rises with the clock,
by the full 1.2:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.4, clock network / rest (mW)
     - 150 MHz estimate (mW)
     - goal (mW)
   * - ``prd_ant``
     - 4.647 / 11.554
     - 17.13
     - at most 20.5
   * - top's own cells
     - 10.275 / 1.565
     - 13.90
     -
   * - block, own cells and four partitions
     - 28.863 / 47.781
     - 82.42
     - 50 to 96

Upsizing is left out: the top's synthesis at 6.666 ns grew by 0.6% of its
cell area, and the partition's growth and its bank clock buffers are in the
partition trial's record.

Checks of the trial's own scripts
---------------------------------

The class table reads endpoint lists that end with their count. A list cut
before its count line failed (``prd_top_paths: ... lists 1 endpoints against
its count None``), and the same list with the line passed. The flat trial
session is a reduced copy of the release script: it prints the annotation
summary (888 drivers without parasitics, the same count as release 1.4's
flat run, where every one has no load) but does not hold each to that rule.

Verdict
-------

At the top and flat, 6.666 ns is reachable with the memories and the outline
as they are. After global route the top fails at 6 endpoints by at most
0.065 ns and the flat hierarchy at 2 by 0.109 ns, all from a hold delay cell
on a shared endpoint or at the report port, and the worst gate enable has
+0.16 ns. The top needs no RTL change on this evidence. Two classes sit
within 0.03 ns flat, the carrier port into the slot gates and the report
link, and they decide the clock at sign-off, since extraction has read up to
0.3 ns below these estimates. Their RTL fallbacks above keep every port's
cycle, and together fit in the 3,055 um2 of room.

What went unchecked
-------------------

* No detailed route, extraction or sign-off timing of a trial layout. Hold
  was not repaired after global route.
* The top on the trial partition used the abstract that this workspace built
  from the partition trial's scripts at d8f398c, not a copy of that task's
  own build.
* The RTL fallbacks were not written or simulated, and the slot write's
  extra cycle has not met the bench.
* Shift mode was timed flat (+3.557 ns setup, -0.053 ns hold at slow), but
  no scan shift simulation ran on the trial netlists.
