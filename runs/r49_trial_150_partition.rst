r49: 150 MHz trial of the antenna partition
===========================================

The release 1.4 partition RTL was taken through synthesis, floorplan,
placement, clock tree and global route with ``clk`` at 6.666 ns, with scan
flops, the clock gates, 5% OCV and 240 ps of setup uncertainty, inside
release 1.4's outline, pins and spare islands. The trial runs the release
stage scripts unchanged in a workspace (``build/trial150``) whose
constraints are the grade's (``flow/trial150/trial.mk``). Only the clock tree
stage and the placement stage are trial scripts of their own, the first for
the banks' clock lead, the second to record the timing before repair. All
figures below come from the layout tool's own estimates (placement
parasitics, and route estimates at global route), at the slow corner for
setup and the fast corner for hold, with ``FLOW_THREADS=8``. Nothing was
routed in detail or extracted.

Bank clock lead
---------------

A 512x32 bank gives its read data 6.4 to 6.7 ns after its clock at the slow
corner, so with the bank on the common clock the read into its read register
can not meet 6.666 ns. We take the banks' clock pins off the clock net while
the tree is built, and afterwards hang each one on an earlier, ungated net of
the tree through an sg13g2_buf_8 beside that net's driver. The script tries
the eight tree nets whose arrival comes nearest to the read registers' mean
arrival less the lead, times each, and keeps the best
(``flow/trial150/prd_ant_clock.tcl``). Before the tree the lead is stated in
``constraints/prd_ant_150.sdc`` as a latency on the banks' clock pins, so that
synthesis and placement time the reads and the writes as they will be. A
latency on a pin would hide the built lead from the timer, so the clock stage
removes it first.

The first tries built 0.85 ns, where a reach of 300 um around each bank
found only late tree nets for two banks, and then 1.0 ns, where one tone
bank missed its read by 0.026 ns after the tree. Over those runs and one at
1.2 ns the reads needed 0.82 to 1.10 ns and the write data allowed 1.5 to
2.3 ns, so the lead is now 1.3 ns. The table gives the worst bank of
each kind (``reports/*_banks.rpt``). "Needed" is the built lead less the read
slack, and "allowed" is the lead plus the least slack of the paths into the
bank.

.. list-table:: Banks at 6.666 ns, worst of three, in ns
   :header-rows: 1

   * - kind, stage
     - lead built
     - needed
     - allowed
     - read
     - write data
     - enables
     - address
     - hold into bank (fast)
     - hold at read register (fast)
   * - tone, placement
     - 0.87
     - 0.38
     - 1.69
     - +0.49
     - +0.82
     - +3.98
     - +4.73
     - +0.87
     - +0.94
   * - accumulator, placement
     - 0.87
     - 0.49
     - 1.63
     - +0.38
     - +0.76
     - +3.88
     - +4.32
     - +0.91
     - +0.94
   * - tone, after the tree
     - 1.29 to 1.31
     - 1.01
     - 1.66
     - +0.30
     - +0.38
     - +4.16
     - +4.88
     - +0.12
     - +1.64
   * - accumulator, after the tree
     - 1.30
     - 1.11
     - 1.80
     - +0.20
     - +0.50
     - +4.01
     - +4.75
     - +0.17
     - +1.61
   * - tone, global route
     - 1.20 to 1.32
     - 0.96
     - 1.95
     - +0.36
     - +0.67
     - +4.08
     - +4.64
     - +0.23
     - +1.67
   * - accumulator, global route
     - 1.24 to 1.34
     - 1.02
     - 1.98
     - +0.29
     - +0.67
     - +3.95
     - +4.77
     - +0.22
     - +1.64

Before the tree the layout tool times the clocks with an estimate of the
tree, in which the stated 1.3 ns becomes a lead of 0.87 ns, so the placement
rows understate what the reads will need. After the tree both kinds need
about 1.0 to 1.1 ns, more than the 0.77 ns that release 1.4's read
(+0.564 ns at 8.0 ns, r46) alone would suggest, because the read registers
sit 2.0 to 2.1 ns deep in the tree and the 5% derate acts on that
depth. The upper bound is the write data, not the enables: it is formed within
the cycle from the read register and the increment, through the saturating
add and the fresh select, straight into ``A_DIN``, whose setup is 0.75 ns,
and the worst (``u_flush.increment`` to
``u_tone_bank0.u_macro/A_DIN[0]``) keeps +0.38 ns at a lead of 1.29 ns. The
enables and the address keep about 4 ns. Hold into the banks improves by the
lead, and hold at the read registers stays above 1.6 ns at the fast corner.
The tree itself has 2,440 buffers, 1.98 to 2.12 ns of insertion delay and
0.14 ns of skew (release 1.4: 2,368, 1.77 to 1.92 ns, 0.15 ns), and the six
bank drivers add 141.5 um2 in the tree stage.

Path classes
------------

The placement stage records every setup endpoint under zero before repair
(``reports/2_place_unrepaired_failing.tsv``), and the report stage every
endpoint within 5% of the period (0.333 ns) at each later stage, sorted into
classes by ``flow/trial150/prd_ant_classes.py``.

.. list-table:: Setup by class, release 1.4 RTL, slow corner (count / worst slack in ns)
   :header-rows: 1

   * - class
     - placed, before repair
     - after the tree, within 5%
     - global route, within 5%
     - cause
     - planned fix
   * - lane MACs
     - 454 / -1.198
     - 272 / +0.010
     - 21 / +0.194
     - ``accumulate_tone`` drives a 12:1 read mux, a 16-bit add and then the
       first-term select into each running sum; and the twiddle times the
       sample, two 16x8 products and their sum, into ``term_re``
     - one-hot read select, registered in the link input, with the first
       term read as zero (below)
   * - differencing
     - 0
     - 23 / +0.098
     - 4 / +0.198
     - the product multipliers into ``re_high`` and ``im_high``
     - none
   * - bank reads
     - 0
     - 16 / +0.195
     - 8 / +0.292
     - read access of 6.4 to 6.7 ns
     - the 1.3 ns lead above
   * - bank write data
     - 0
     - 0
     - 0
     - loses the lead, 0.75 ns setup at ``A_DIN``
     - none, +0.38 ns
   * - partition inputs
     - 0
     - 9 / +0.068
     - 5 / +0.317
     - recovery from ``rst_n`` through the reset buffer chain
     - none
   * - flush
     - 0
     - 6 / +0.263
     - 0
     - ``step`` into the increment
     - none
   * - clock gate enables
     - 0
     - 2 / +0.283
     - 0
     - ``u_diff.step[1]`` into the pending-address gate beside its sinks
     - none

No setup endpoint fails after the placement repair, the tree or global
route, and no hold endpoint fails after the tree. The stage figures are
+0.31 ns setup at placement, +0.01 / +0.10 ns setup and hold after the tree
and +0.19 / +0.05 ns at global route, against +0.55, +0.59 / +0.10 and
+0.60 / -0.11 ns for release 1.4 at 8.0 ns (r44). The worst clock gate
enable after the tree has +0.28 ns, where release 1.4 had +0.97 ns. Global
route left one gcell edge at its adjusted capacity, as in release 1.4.
Repair closes the lanes by sizing only, and that is where the area goes.

The lane fix keeps every cycle. ``u_input`` registers a one-hot
``accumulate_select`` beside ``accumulate_tone`` from the same
``product_tone``, each lane reads its running sum through that select, and
the burst's first term reads a zero word, so that only the 16-bit adder
stands between the read and the write. The word gates take their enables from
the same one-hot bits. It was measured on a patched copy of the RTL
(``flow/trial150/prd_ant_accumulate_select.patch``, workspace
``build/trial150_select``):

.. list-table:: Lane fix, slow corner
   :header-rows: 1

   * - figure
     - release 1.4 RTL
     - with the fix
   * - placed, before repair
     - 454 endpoints, -1.198 ns
     - 23 endpoints, -0.209 ns (lane products)
   * - placement / after the tree / global route
     - +0.31 / +0.01 / +0.19 ns
     - +0.46 / +0.25 / +0.30 ns
   * - hold after the tree
     - +0.10 ns
     - +0.10 ns
   * - cell area after the tree
     - 1,095,526 um2
     - 1,081,636 um2 (release 1.4 at 8.0 ns: 1,080,711)

The testbench (``signoff run --only design,bench`` on a configuration that
names the patched files, ``+period_ns=6.666``) gives the same figures on the
patched and on the release RTL: 10,859 ksps per antenna, report latency 384
cycles at minimum and maximum, 504,090 cycles, and every run passes but
``errors``, which fails on both with "no pclk rise within 64 puts" because the
bench does not yet run at 6.666 ns. Equivalence, coverage and mutants were
not run on the patch.

Area
----

Synthesis at 6.666 ns sizes the lanes, the differencing and the banks'
write-data logic up. The floorplan figure counts synthesis, the scan swap and
the spare islands (``scripts/check_floorplan.py``, ``scripts/area_table.py``).
The room under 62.0% is 269 um2.

.. list-table:: Partition area at the floorplan
   :header-rows: 1

   * - netlist
     - synthesis cells
     - synthesis area (um2, with banks)
     - cell area at the floorplan (um2)
     - utilization
     - against the room
   * - release 1.4, 8.0 ns
     - 26,588
     - 936,612
     - 536,077
     - 61.97%
     - 269 under
   * - release 1.4 RTL, 6.666 ns, lead 1.3 ns
     - 27,074
     - 942,124
     - 541,591
     - 62.6%
     - 5,245 over
   * - the same without the stated lead
     - 27,009
     - 940,949
     - not laid out
     -
     -
   * - with the lane fix, 6.666 ns
     - 26,997
     - 941,334
     - 540,971
     - 62.5%
     - 4,625 over
   * - the lane fix, without ``accumulate_tone``
     - 27,058
     - 942,565
     - 542,143
     - 62.7%
     - 5,797 over
   * - the lane fix at 8.0 ns
     - 26,613
     - 937,454
     - not laid out
     -
     -

By unit at the floorplan, synthesis at 6.666 ns adds 4,151 um2 in the lanes,
359 in the differencing and 1,099 in the six banks' write-data logic, and
takes 101 from the flush. With the lane fix the lanes add 2,059, the link
input 1,052 (the 12 select flops and their decode), the differencing 812 and
the banks 1,342. Stating the lead costs about 1,200 um2 in synthesis (942,124
against 940,949 um2). The last variant, which only drops the four
``accumulate_tone`` flops that the fix leaves unread, came out 1,172 um2
larger and 0.5 ns worse after the tree, so a single synthesis varies by
about 1,200 um2 and a few tenths of a nanosecond with small changes. The fix
alone costs 842 um2 at 8.0 ns.

.. list-table:: Planned fixes against the room
   :header-rows: 1

   * - fix
     - cells
     - area at the floorplan
   * - bank clock lead
     - 6 sg13g2_buf_8, added in the tree stage
     - 0 (141.5 um2 after the tree)
   * - lane one-hot read select
     - 12 flops and the decode in the link input
     - -620 um2 net, within the spread
   * - synthesis at 6.666 ns
     - +409 to +486 cells
     - +4,894 to +5,514 um2

The trial found no offset at cause that brings the partition back under
62.0%. About 4,600 to 5,300 um2 at the floorplan, plus the spread, would
have to come out of the 1.5 RTL. Release 1.2 already took the registers
wider than their values and the duplicated pipeline copies (r29), and the
lanes' multipliers and running sums can not shrink, so no candidate of that
size is known.

Constraints
-----------

The partition's budgets were re-derived from the flat paths. The top's side
was measured on the release 1.4 layouts of both levels timed flat with the
grade's top constraints (``make trial-boundary-prd_ant
BOUNDARY_RELEASE=...``), as the time from the partition's mean register
clock arrival to the first cell inside for inputs, and from the last cell
inside to the top's register, with setup and uncertainty, for outputs. The
partition's side is the trial's own port slack after the tree, with the
grade's first budgets.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - ports
     - top's side measured
     - partition's side measured
     - budget outside (8.0 ns)
     - budget outside (6.666 ns)
   * - ``in_*``, ``rd_req``, ``rd_carrier``, ``cfg_*``, ``spare_in``
     - up to 3.09 ns (``cfg_flush_shift``), 2.77 ns (``in_data``)
     - up to 1.4 ns
     - 4.0 ns
     - 3.6 ns
   * - ``job_*``, ``rd_valid``, ``rd_data``, ``spare_out``
     - up to 1.97 ns (``rd_data``)
     - up to 2.0 ns
     - 4.0 ns
     - 3.6 ns
   * - ``rst_n``
     - up to 1.23 ns
     - about 2.8 ns with recovery
     - 4.0 ns
     - 2.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 2.83 ns (``scan_in``)
     - up to 2.9 ns (``scan_en`` tree)
     - 3.2 ns
     - 3.2 ns

The boundary ports keep 3.6 ns outside, since the top's longest measured
path is 3.09 ns, through the register file's weak drivers on a top laid out
at 8.0 ns, and the partition needs about 2.0 ns of the remaining 2.83 ns.
``rst_n`` gets 2.0 ns outside, since it leaves the top's reset synchronizer
next to the pin field and its tree inside must reach every register. The
scan ports keep 3.2 ns in functional mode: a quarter of the period on the
tester side (1.67 ns) and about 1.2 ns of wire down the north channel. Shift
mode keeps 16 ns (scan) and 20 ns (the rest) of its unchanged 40 ns period.
``signoff/prd_ant_150.toml`` carries the same figures. The partition has no
crossings of its own, so its other bounds do not change. The flat path from
``scan_out`` into the top's lockup latch, which opens on the falling edge,
keeps +0.277 ns at 6.666 ns on the release layouts.

Early sign-off
--------------

``signoff run signoff/prd_ant_150.toml --early build/trial150/build/prd_ant/2_place.def -j 4
--out build/ci/trial-prd_ant-early``, first on the grade's first constraints
(half the period on the boundary, 40% on scan)::

  FAIL  sdc          18 of 20 items passed, 25 s
          fail input_delay/func: cfg_flush_shift[0], ... and 131 more: [0, 3.333] ns as written
          at slow_1p08V_125C (min at most 0, max at least 4); scan_in[0], ... and 1 more: [0, 2.666] ns
          as written at slow_1p08V_125C (min at most 0, max at least 3.2)
          fail output_delay/func: job_carrier[0], ... and 67 more: [0, 3.333] ns ... (max at least 4);
          scan_out[0], ... and 1 more: [0, 2.666] ns ... (max at least 3.2)
  SIGNOFF FAIL prd_ant_150 (not signed off): 3 passed; failed: sdc

The configuration still held release 1.4's budgets. With the budgets above in
both files::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  exceptions   3 of 3 items passed, 24 s
  PASS  constrained  19 of 19 items passed, 24 s
  PASS  sdc          20 of 20 items passed, 24 s
  SIGNOFF PARTIAL prd_ant_150 (not signed off): 4 passed; not applicable: placement

Netlist for power
-----------------

``make trial-views-prd_ant`` leaves the release 1.4 RTL's trial netlist after
the tree and its typical-corner placement parasitics in
``build/trial150/build/prd_ant/3_clock.v`` and ``3_clock_typ.spef``. The
partition's views for the top's trial, one corner a session from the global
route, are in ``build/trial150/build/prd_ant/abstract/``.

Verdict
-------

6.666 ns is reachable in the partition with the banks as they are: a clock
lead of 1.3 ns, built on the tree, sits inside the window of 1.1 to 1.7 ns
that the reads and the write data leave, and every class meets after the
tree. The lane fix takes the placed timing before repair to within 5% of the
period and leaves +0.25 ns after the tree. The outline does not hold the
netlist: synthesis at 6.666 ns puts the floorplan at 62.5% to 62.6%, about
4,600 to 5,300 um2 over the 62.0% limit, and no recovery of that size was
found at cause. Area limits the grade in the partition, not the clock, so the
outline has to be decided again with these figures.

Not checked
-----------

No detailed route, extraction or sign-off timing was run, so the slack
figures are the layout tool's estimates, and sign-off read release 1.4's
partition about 0.04 ns worse than its flow. Only one placement seed and one
synthesis per netlist were run, against a spread of about 1,200 um2 and a
few tenths of a nanosecond. The top's side of the budgets comes from release
1.4's top at 8.0 ns, not from the top's trial. The lane fix was not proved
equivalent, and coverage, mutants and gate-level simulation were not run on
it. Hold was judged on placement and route estimates only, and the power
estimate was not run. ``flow/trial150/prd_ant_classes.py`` was seen to stop on a file with a
wrong header ("classes: unexpected header ['slack', 'start']") and on a
short line ("classes: line 2 has 2 fields").
