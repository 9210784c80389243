r50: 150 MHz trial of the top and flat timing
=============================================

The release 1.4 RTL of the top went through synthesis, floorplan, placement,
clock tree and global route with ``clk`` at 6.666 ns, in the trial workspace
that ``flow/trial150/trial.mk`` prepares (``make trial-route-prd_top
FLOW_THREADS=8``). The release scripts ran unchanged on the grade's
constraints, with release 1.4's outline, pins, partition placement, spine,
FIFO place, scan flops, clock gates, 5% OCV and the 240 ps setup and 50 ps
hold uncertainty. The top was laid out three times: first on release 1.4's partition abstract
and chain lengths (copied with ``make trial-partition-views
PARTITION_VIEWS=...`` from the release 1.4 build), then on two versions of
the trial partition, which the same workspace builds from the partition
trial's scripts, with its abstract written from its global route. The first
version (d8f398c) has the banks' clock 1.2 ns ahead of their read registers
and its port budgets at half the period as in release 1.4, and the second
(c988b04) a 1.3 ns lead and port budgets re-derived for 6.666 ns. The second
is reported unless stated.
The tops on both trial partitions were routed and finished with the release
route and final scripts (``make trial-final-prd_top``), so that sign-off's
own extraction and timing could read them (``signoff run
signoff/prd_top_150.toml --only slack,electrical -j 4 --out
build/ci/trial-top-slack``).

Flat timing ran on both trial levels after global route (``make
trial-flat``), on the routed trial top with the four trial partitions, and on
the routed release 1.4 layouts with the grade's constraints. The trial
partition is not routed, so its side of every flat figure rests on the
router's global-route estimates, with the capacitance scaled by 1.11 at slow
and 0.89 at fast as the release flow scales extraction. The top's figures
before routing rest on the router's estimates too, and sign-off's extraction
has read the top 0.1 to 0.3 ns below them before (r19).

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
   * - ``rst_n``, ``presetn`` from the pins to the synchronizers (func and
       the flow's mode)
     - 8.0 ns
     - 8.0 ns, kept
     - The pin delay only moves the whole reset. The bridge must release
       after the core, and its synchronizer of ``rst_n`` releases 25 to 50 ns
       after the edge reaches it against 6.7 to 13.3 ns for the core's, so
       the two may differ by up to 11.7 ns. That does not follow the core
       clock, so the chip keeps the bound of the integration notes.
   * - ``rst_n``, ``presetn`` from the pins to every register, shift mode
     - 8.0 ns
     - 30.0 ns
     - The resets bypass the synchronizers and reach every register, the
       partitions' too. The tester drives them like the scan inputs, so they
       have the shift period less the tester's quarter. The partition's own
       constraints leave ``rst_n`` half the shift period outside.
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
   * - ``test_mode`` in the flow's own mode
     - free, timed at the core period
     - false path from the port, in that mode only
     - ``test_mode`` is static in both modes that sign-off times (0 in func,
       1 in shift), so its own paths exist in neither. Timed at 6.666 ns
       into the partitions' ``rst_n``, whose re-derived budget leaves 2.0 ns
       outside, they failed by 1.4 ns in the flow's mode, and the route
       stage's repair was then taken back as a whole.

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

Synthesis at 6.666 ns met its own estimate with 0.09 ns to spare. Worst
slack of each stage in the flow's own mode, which leaves ``scan_en`` free
(setup at slow, hold at fast, ns), then sign-off's and flat:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4 at 8.0 ns (r44, r46)
     - trial, 1.4 partition view
     - trial, partition d8f398c
     - trial, partition c988b04
   * - placement, ideal clocks
     - +0.31 / -0.51
     - +0.04 / -0.62
     - +0.18 / -0.62
     - +0.31 / -0.55
   * - clock tree and repair
     - +0.22 / +0.15
     - -0.11 / +0.15
     - +0.04 / +0.15
     - -0.08 / +0.15
   * - global route, before repair
     - +0.47 / -0.03
     - -0.03 / -0.02
     - -0.07 / -0.11
     - -0.15 / -0.03
   * - detailed route, repaired
     - +0.47 / +0.14
     -
     - +0.14 / +0.15
     - +0.11 / +0.14
   * - final, repaired on extracted routes
     - +0.56 / +0.15
     -
     - +0.21 / +0.15
     - +0.06 / +0.15
   * - sign-off's slack, top with the partition's view
     - +0.512 / +0.143
     -
     - +0.114 / +0.144
     - -0.050 / +0.140
   * - flat, functional mode
     - +0.524 / +0.102
     -
     - +0.114 / +0.074
     - -0.050 / +0.044
   * - flat, shift mode
     - +0.732 / +0.102
     -
     - +2.680 / +0.074
     - +1.889 / +0.044 (-1.157 against an 8.0 ns reset bound)

The flow's mode still timed ``test_mode``'s own paths in the first two
trial columns, where they reached -0.39 ns after the tree on the 1.4 view
(the figure shown leaves them out). With the second partition's budgets they
failed by 1.4 ns, the route stage's repair was taken back because of them,
and the top ended at -0.87 ns in the flow's mode and -0.079 ns at sign-off.
The constraints now cut them in that mode, which gave the last column. Sign-off's check on the last routed top::

  PASS  electrical   19 of 19 items passed, 188 s
  FAIL  slack        44 of 45 items passed, 189 s
  figures: period_ns=6.666 setup_slack_ns=-0.049763 hold_slack_ns=0.13963

(``--out build/ci/trial-top-slack2``). The run before it still bounded the
resets in shift mode at 8.0 ns and failed there too, by 0.040 ns (43 of 45
items), which the re-derived bound of 30 ns clears (+1.888 ns on the same
layout). Functional mode is unchanged. On the first
partition the same check passed (``setup_slack_ns=0.11388``,
``hold_slack_ns=0.1443``). The detailed routes left no violation. Placed
timing is within 5% of the period. The worst enable of a clock gate after
the tree is -0.08 ns (release 1.4 at 8.0 ns: +1.16 ns).

Path classes
------------

Endpoints under 0.3 ns at slow on the last trial, with failing ones in
brackets, after global route on the router's estimates and on the routed
top at sign-off. Flat adds no path between the levels in functional mode.

.. list-table::
   :header-rows: 1

   * - class
     - global route, top / flat
     - routed top, sign-off / flat
     - cause read from the path
     - planned fix at cause
     - cells
   * - slot write decode into the slot gates' enables, the slot enables and
       the scheduler's slot state (the carrier port)
     - 527 (1), -0.002 / 30 failing, -0.128 ns
     - 923 (11), -0.050 / 923 (11), -0.050 ns
     - The slot write's select and its refusal drive all 144 slot gate
       enables across the spine. The refusal reads the slot configuration
       through the shared carrier port, whose select comes from the
       combiner's or the scheduler's request register or the bridge's
       ``access``. A slot write performs only while the port is free, but
       the timer follows every select. On the first partition the class
       passed at +0.114 ns, so it moves by about 0.16 ns with the layout.
     - In the RTL, the slot registers take their write in the cycle after
       the perform from one register (``slot_write``), so that the refusal
       ends there. The acknowledge and the APB timing do not change, and
       whether the scheduler then sees an enable one cycle later in any
       case the bench or the model checks is still to be shown. Measured
       below.
     - 1 flop; synthesis -1,834 um2
   * - resets in shift mode (``rst_n`` through the bypass to every
       register)
     - not in the flow's report
     - against 8.0 ns: top 483 (46), -0.040 / flat 318 failing, -1.157 ns;
       against 30 ns: +1.888 / +1.889 ns
     - The top takes ``rst_n`` from the south pin to the bypass and on to
       the partitions' pins through a chain of about 30 repair buffers,
       mostly buf_1 and buf_2 (5.2 ns to the partition pin), and the
       partition's own tree adds about 4 ns. The 8.0 ns bound of release
       1.4 was one core period, which shift mode does not have.
     - The bound re-derived from the shift period (above). A buffered trunk
       up the south channel would shorten the chain if the 1.5 layout needs
       it.
     - 0
   * - report link, ``rpt_ready`` into the skid buffer, its gate and
       ``rpt_data``
     - 121 (62), -0.149 / 57 failing, -0.139 ns
     - 98 (0), +0.146 / 106 (0), +0.095 ns
     - 4.0 ns outside leave 2.43 ns less setup. After global route the path
       is a hold delay cell at the pin, the input buffer and nine gates of
       the take, refill and skid selects. The skid registers sit within
       150 um of the pin, and their clock arrives 0.23 ns before the mean
       arrival that the budget counts from.
     - None needed after the route stage. If the 1.5 layout reads it short:
       the output stage's 131 registers on a branch at the mean arrival,
       with hold at the pin checked again, and then ``rpt_ready`` as the
       last select of next states computed from registers, which keeps
       every port's cycle.
     - 1 or 2 clock buffers; RTL about 130 mux2, about 2,400 um2
   * - register file reads across the spine (r19's path)
     - over +0.3 ns / +0.216 ns
     - 21 (0), +0.032 / +0.033 ns
     - the same carrier port into ``access_read_data``
     - as the slot write decode
     -
   * - combiner and CORDIC
     - +0.299 / +0.219 ns
     - 2 (0), +0.273 / +0.272 ns
     - Two 20-bit add-subtract iterations a stage. Synthesis at 6.666 ns
       built them faster (+3,304 um2 in the combiner at the floorplan).
     - None. Splitting the stages would cost about 670 flops, far over the
       room.
     - 0
   * - scheduler, hop table build
     - on the first partition only: -0.065 / -0.109 ns
     - over +0.3 ns
     - Two hold delay cells (0.64 ns each at slow) that the tree stage's
       hold repair put at an endpoint shared with a 4.9 ns setup path. The
       route stage mended it.
     - none beyond the release flow
     - 0
   * - report FIFO
     - read +0.340, write hold -0.021 ns / write hold -0.043 ns
     - read +0.223, write hold +0.184 ns / read +0.223 ns
     - See below. The hold misses before the route stage are on the
       combiner's word into ``A_DIN``.
     - None: no skew needed, hold mended by the release flow.
     - 0
   * - links, APB crossings, partition ports and flat paths between levels
     - over +0.3 ns
     - over +0.3 ns
     -
     -
     - 0
   * - inside the partition, flat: lane MACs, flush and differencing, bank
       reads
     - +0.081, +0.096, +0.292 ns
     - the same
     - the partition trial's record has the causes
     -
     -

Hold at fast on the routed top is +0.140 ns at sign-off, and +0.044 ns flat,
where the partitions' trial stops before the route stage's hold repair.

The slot write registered
-------------------------

The fix was measured on a patched copy of the RTL in a workspace of its own
(``make TRIAL=build/trial150_slot
TRIAL_RTL_PATCH=flow/trial150/prd_top_slot_write.patch
trial-final-prd_top``), on the same trial partition, and timed by sign-off
with a scratch configuration that names that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - last trial
     - with the slot write registered
   * - cells, registers, area at synthesis
     - 30,126, 8,129, 713,852 um2
     - 30,037, 8,130, 712,018 um2
   * - utilization at the floorplan
     - 63.7%
     - 63.6% (738,395 um2)
   * - final stage, flow's mode
     - +0.06 / +0.15 ns
     - +0.19 / +0.16 ns
   * - sign-off's slack, func setup / hold
     - -0.050 / +0.140 ns
     - -0.030 / +0.138 ns
   * - sign-off's slack, shift setup
     - +1.888 ns
     - +0.491 ns
   * - slot gate enables under 0.3 ns
     - 117, 11 failing
     - none (``slot_write`` itself +0.172 ns)

The slot gates leave the list, and the write decode needs fewer gates than
before. One endpoint still fails, by 0.030 ns: the register file's read of a
slot register through the carrier port into ``access_read_data``, r19's
path, here started by the scheduler's ``request_q``. It has the same cause,
and its fix is the same kind: place the read multiplexer between the port's
owners, or take the slot read a cycle after the port read, which moves the
acknowledge by one ``clk`` cycle and stays on the fourth ``pclk`` edge at
6.666 ns while the two synchronized paths take under 10 ns.

Report FIFO and its skew
------------------------

The two-port 256x32 macro reads in 5.25 ns, and no skew was built for it.
The tree builder put its clock pin 0.03 to 0.04 ns ahead of the mean of its
32 read registers before routing, and 0.020 ns ahead on the routed top (slow
corner, without derates).

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - after global route
     - routed top, sign-off
   * - read, ``B_DOUT`` to ``read_data`` (slow)
     - +0.253 ns
     - +0.340 ns
     - +0.223 ns
   * - read hold (fast)
     - +1.756 ns
     - +1.781 ns
     - +1.790 ns
   * - write enables ``A_MEN``, ``A_WEN`` (slow)
     - +1.989 ns
     - +2.131 ns
     - +1.921 ns
   * - write data and address (slow)
     - over +4.9 ns
     - over +5.0 ns
     - over +4.8 ns
   * - write enables, data and address hold (fast)
     - +0.151 ns
     - -0.021 ns
     - +0.184 ns

Skew needed: none. A lead of up to about 1.9 ns would be allowed by the write
enables, and each 0.1 ns of lead would add 0.1 ns to the write side's hold
margin and take it from the read side's, which has 1.8 ns.

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r43, r44)
     - trial at 6.666 ns
   * - cells at synthesis, registers
     - 29,721, 8,129
     - 30,126, 8,129
   * - area at synthesis, with the FIFO macro
     - 709,288 um2
     - 713,852 um2
   * - utilization at the floorplan, spares counted (limit 64.0%)
     - 63.4% (735,656 of 1,161,159 um2)
     - 63.7% (740,215 um2)
   * - room under 64.0%
     - 7,486 um2
     - 2,927 um2
   * - utilization after placement
     - 67.5%
     - 68.9%

By unit at the floorplan (``scripts/area_table.py``), the combiner grew by
3,304 um2, the register file by 902 and the scheduler by 417. The registered
slot write takes one flop and makes the synthesis 1,834 um2 smaller, so the
top needs no offset and keeps its spare islands. The report link's RTL
fallback, about 2,400 um2, would still fit in the 4,747 um2 left with it.

Early sign-off
--------------

``signoff run signoff/prd_top_150.toml --early
build/trial150/build/prd_top/2_place.def -j 4 --out build/ci/trial-top-early``
on the trial partition's abstract (first partition; the same four checks
passed again with ``-j 2`` on the last one, where ``max_delays_ns`` reads
57.998 with the shift-mode reset bound)::

  PASS  constrained  19 of 19 items passed, 38 s
          note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  exceptions   3 of 3 items passed, 38 s
  PASS  sdc          21 of 21 items passed, 38 s
  figures: timed_endpoints=43693 exceptions=11 excepted_endpoints=30760 max_delays_ns=27.998
  SIGNOFF PARTIAL prd_top_150 (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Every one of the 11 exceptions matches a path, the held-data bound included.
At the floorplan the router drops the held-data bound once with a warning,
because the scan swap has just replaced the registers that it names. The
later stages read the constraints again and keep it.

Power at 150 MHz
----------------

The release power flow ran on the trial netlists after the clock tree, with
their placement-estimated typical SPEFs and the grade's constraints, and the
testbench of the grade ran the workload at ``+period_ns=6.666`` on each
(``make trial-power``: the partition's netlist in ``u_ant0``, the top's with
the partitions as RTL). Every run passed (``BENCH PASS``, latency 384 cycles
min = max). Power at the typical corner by the timer's groups, in mW, on the
last trial and, for the partition and the block, on the first:

.. list-table::
   :header-rows: 1

   * - level
     - registers with their clock pins
     - combinational
     - clock tree and gates
     - SRAM
     - total, release 1.4 (r45)
     - total, first trial
     - total, last trial
     - goal
   * - ``prd_ant``
     - 8.671
     - 7.265
     - 3.837
     - 0.890
     - 16.202
     - 20.167
     - 20.663
     - at most 20.5
   * - top's own cells
     - 7.999
     - 0.328
     - 5.870
     - 0.000
     - 11.839
     - 14.002
     - 14.197
     -
   * - block, own cells and four partitions
     -
     -
     -
     -
     - 76.65
     - 94.67
     - 96.85
     - 50 to 96

On the last trial both goals are missed, by 0.16 mW in the partition and
0.85 mW in the block. The first trial met them by 0.33 and 1.33 mW. Against
release 1.4 the partition's clock tree and gates rose by 42% (2.707 to
3.837 mW) and its combinational power by 31% (5.530 to 7.265 mW), both more
than the clock ratio of 1.2, while the top's own groups rose by 11 to 21%.

The plan expected only the clock network to rise by the full fifth, because
the workload would be paced in real time. The workload test does not do
that: it offers 42,952 of each link's 43,136 samples as fast as they are
taken and paces only the last 184, so it covers 504,664 cycles at 6.666 ns
against 503,571 in release 1.4, and its data activity per second rises with
the clock as well. Scaled by group on the plan's assumption (clock network by
1.2, the rest by 1.0), release 1.4 would have given 17.13 and 82.42 mW.
A miss is recovered at its cause: in the partition the bank clock buffers
and the tree's growth, and the gates that synthesis sized up for 6.666 ns,
which the partition trial's record measures. Neither level is routed, so the
routed figures will differ, and the route stage's hold buffers come on top.

Checks of the trial's own scripts
---------------------------------

The first version of ``make trial-power`` held the benches' activity as it
stood, so that make also kept the scoped activity and the timer's results of
the run before. Its second run, on the last trial's netlists, gave the first
trial's figures to the last digit, which showed the fault. The target now
removes both before timing, and the last figures come from that.

The class table reads endpoint lists that end with their count. A list cut
before its count line failed (``prd_top_paths: ... lists 1 endpoints against
its count None``), and the same list with the line passed. The flat trial
session is a reduced copy of the release script: it prints the annotation
summary (888 drivers without parasitics, the same count as release 1.4's
flat run, where every one has no load) but does not hold each to that rule.

Verdict
-------

At the top and flat, 6.666 ns is reachable with the memories and the outline
as they are, but not yet with margin. On the first trial partition the
routed top passed sign-off's slack and electrical checks at +0.114 ns setup
and +0.144 ns hold, and flat timing read +0.114 and +0.074 ns. On the last
one it misses by 0.050 ns at 11 slot gate enables in functional mode, and
passes shift mode with the reset bound re-derived from the shift period.

The 1.5 RTL of the top should take the slot registers' write one cycle after
the perform from one register, since the slot gate class moved by 0.16 ns
between two layouts of the same RTL. Measured on a patched copy, that
clears the slot gates, saves 1,834 um2 at synthesis and leaves the top
0.030 ns short at one endpoint of the register file's read through the same
carrier port, whose fix is of the same kind. The bench has not run on it.
The top's synthesis at 6.666 ns leaves 2,927 um2 of room without the patch
and 4,747 um2 with it, so the top takes no offset. What limits the clock at
the top is the shared carrier port of the register file: the slot write
decode into the 144 slot gates, then the reads across the spine and the
scheduler's slot state behind it (+0.032 ns before the patch). The report
link (+0.146 ns) and the FIFO read (+0.223 ns) follow, and the FIFO needs no
skew.

Power rather than timing is the tighter limit of the grade on this evidence.
On the last trial's netlists the workload at 150 MHz takes 20.66 mW a
partition and 96.85 mW for the block, over both goals by 0.16 and 0.85 mW,
and the plan's premise that only the clock network's power rises does not
hold for the workload test, which runs as fast as samples are taken.

What went unchecked
-------------------

* The trial partitions were not routed, and the top was timed with their
  views from the partition's global route. Their side of the flat figures,
  and the views' arcs, rest on estimates.
* On the routed tops only sign-off's slack and electrical checks ran, without
  fill. Routing, antennas, DRC, LVS, the grid and drop were not judged.
* The tops on the trial partition used views that this workspace built from
  the partition trial's scripts at d8f398c and c988b04, not copies of that
  task's own builds.
* Sign-off never reads the flow's own mode, so the cut of ``test_mode``'s
  paths there was judged only by the flow's results, and by the early run
  passing on the other two modes.
* Power rests on netlists after the clock tree with placement-estimated
  parasitics, before routing, the route stage's repair and fill.
* The registered slot write was measured for timing and area only. No bench,
  mutant draw or equivalence ran on it, and the read's fix and the slot
  register region were not tried.
* The layout of the last column was made before the shift-mode reset bound
  changed. The flow's own mode keeps 8.0 ns, so the layout is the same, and
  only sign-off's timing and flat timing ran again.
* No scan shift or four-state simulation ran on the trial netlists.
