r48: the testbench at any core period
=====================================

Cause
-----

The 150 MHz grade runs the same bench with ``+period_ns=6.666``. Release
1.4's bench (commit d0e7f4c) passed ten runs there, and ``errors`` stopped
on the first ``ANTENNA_MASK`` write of ``mask_one``::

  ERROR [177249] errors: no pclk rise within 64 puts link 2 sample 867 72 ns before apb_pready

The bench placed each write's sample at the case's distance in whole ns,
68, 72 and 76 ns before the rise of ``apb_pready``, and judged the samples by
a window of 68 to 76 ns. Both hold at 8.0 ns only. We traced the window
through the bridge (``prd_apb``), its two ``prd_sync`` synchronizers and the
register file's perform cycle (``prd_regs``). The request is captured on the
first ``clk`` edge after the ``pclk`` edge that raises it, the write is
performed in the third cycle after that, and the acknowledge rises one cycle
later, 4T to 5T after the request. For T from 6.25 to 10 ns that falls
between the first and second ``pclk`` edges after the request, so
``apb_pready`` rises four ``pclk`` periods after it and the perform cycle
ends 4P - 4T to 4P - 3T before the rise: 68 to 76 ns at 8.0 ns and 73.3 to
80.0 ns at 6.666 ns. On the 3.333 ns grid no edge lies 72 ns before the
rise, and by the same count fixed bounds of 68 and 76 ns would let a mask
one cycle late pass there, since the first edge at 68 ns or less lies a
whole cycle after the perform cycle.

Fix
---

The interface description now gives the APB timing and the window in T and
P, with both periods as examples. The bench takes the window from the
period and from the four ``pclk`` periods that it really generates before
the rise, since ``pclk`` edges moved to the ``clk`` grid make them 99.99 or
103.323 ns at 6.666 ns. Each case distance is read as its place in the
window at 8.0 ns (last edge that keeps the old bit, edge inside, first edge
that takes the new bit), and the sample is put on the edge in the same place
at the running period. The pace of 7.68 Msps, the rate figure and the hop
restart tolerance now follow ``period_ns`` too, and every other time in the
bench was checked (the bench notes, Core period, list each with its fix and
each changed hunk). One new check was added: an ``ANTENNA_MASK`` read must
complete seven ``pclk`` rises after its start. No check was removed.

A cast of ``$realtime`` loses the fraction of a ns in Verilator, which no
edge had at 8.0 ns. At 6.666 ns the first version of the fix failed on it,
and the time now goes through a real variable::

  ERROR [177298] errors: apb_pready of the ANTENNA_MASK write rose at 1181828000 ps, 7 pclk rises after the start, expected 1181828472

Runs at both periods
--------------------

Every run passes on the release 1.4 RTL at 8.0 and 6.666 ns in sign-off's
bench check (``--only lock,design,bench -j 4``) of all four configurations,
in Verilator and in the simulator with the kit's cell models (``make
bench-periods`` and ``tests/run_bench.sh --period NS sim``, one run at a
time: 135.6 and 138.8 s in Verilator, 99.1 and 101.8 s in the simulator)
and, with the bound power checks, in ``make unit-power-bench-periods`` (142.3
and 141.8 s). ``run_bench.sh`` had marked every simulator run failed, since
the simulator prints a summary of its warnings after ``BENCH PASS``, and now
judges the bench's own last ``BENCH`` line. At 6.666 ns::

  ANTENNA_MASK 0100: link 2 sample 867 taken 76.659 ns before apb_pready (window 73.326 to 79.992 ns), ..., 867 may get either
  ANTENNA_MASK 0000: link 2 sample 1540 taken 76.659 ns before apb_pready (window 76.659 to 83.325 ns), ...
  ANTENNA_MASK 0100: link 2 sample 2211 taken 79.992 ns before apb_pready (window 73.326 to 79.992 ns), ...
  reports match the outcome with the free sample at its new bit
  FIGURE ksps_per_antenna 13032

At 8.0 ns all cycles and the lines but for the window are those of release
1.4. Per run, from
the two lowest sums of sign-off's bench check of the top (in the table after
this one, the first run at 8.0 ns and the second at 6.666 ns):

.. list-table::
   :header-rows: 1

   * - run
     - cycles, 8.0 ns
     - s, 8.0 ns
     - cycles, 6.666 ns
     - s, 6.666 ns
   * - workload
     - 503,571
     - 12.08
     - 504,664
     - 12.01
   * - trace
     - 35,258
     - 0.91
     - 35,350
     - 1.04
   * - reset_core
     - 54,768
     - 1.44
     - 54,987
     - 1.42
   * - reset_frame
     - 56,702
     - 1.31
     - 56,742
     - 1.27
   * - reset_apb
     - 38,569
     - 1.22
     - 38,701
     - 1.15
   * - apb
     - 49,879
     - 1.22
     - 57,051
     - 1.46
   * - errors
     - 265,308
     - 6.80
     - 265,761
     - 6.77
   * - r3
     - 91,124
     - 2.03
     - 91,163
     - 2.06
   * - r4
     - 72,358
     - 2.01
     - 72,452
     - 1.88
   * - r8
     - 127,852
     - 3.10
     - 127,916
     - 3.15
   * - r10
     - 66,024
     - 1.80
     - 66,091
     - 1.59
   * - all
     - 1,361,413
     - 33.9
     - 1,370,878
     - 33.8

``rtl_simulation_s`` of the four configurations, with the load of other jobs
on the machine at the time:

.. list-table::
   :header-rows: 1

   * - configuration
     - first run
     - second run
   * - ``prd_top`` (8.0 ns)
     - 33.9 s (load 0.0)
     - 42.9 s (load 0.9)
   * - ``prd_top_150`` (6.666 ns)
     - 40.0 s (a placement job of 8 threads started during it)
     - 33.8 s (load 2.9)
   * - ``prd_ant`` (8.0 ns)
     - 45.0 s (load about 5 to 6, two cores of it our own builds)
     - 45.6 s (load 4.1)
   * - ``prd_ant_150`` (6.666 ns)
     - 48.5 s (load 2 to 4 during it)
     - 39.0 s (load 4.4)

The load is the machine's one-minute load average when the run started,
unless given otherwise. The second runs of each level went back to back.
The bench check inside the mutant run below took 35.5 s at 6.666 ns.

Bench time
----------

The wall times move by a quarter with the machine's load and do not show a
difference between the periods, so we counted instructions of sign-off's own
bench build with callgrind, one run at a time:

.. list-table::
   :header-rows: 1

   * - run
     - instructions, 8.0 ns
     - instructions, 6.666 ns
     - cycles
   * - trace
     - 4.784e9
     - 4.791e9
     - +0.3%
   * - workload
     - 62.045e9
     - 62.066e9
     - +0.2%
   * - apb
     - 7.999e9
     - 8.762e9
     - +14.4%

A cycle costs the same at both periods, and a run grows only with its
cycles. Only ``apb``
grows, since its length is set by APB accesses, which take 30 ``clk`` cycles
at 6.666 ns instead of 25. All runs together have 0.7% more cycles. Release
1.4's bench at 6.666 ns has the same cycles in every run but ``workload``
(504,090, paced at 3125/192 cycles) and ``errors`` (stopped at 177,249), so
by the same count its runs were not a fifth slower either. Its sum in one
sign-off run under load was 38.8 s, with ``errors`` stopping early. We
found no cause in the bench for the fifth seen before, and the wall times
above move by as much with the load alone. No change of the bench was made
for time. The ``apb`` run's extra 0.2 s stays, because removing it would
take fewer accesses, that is fewer checks. The paced part of ``workload`` is
184 samples, so pacing in real time adds 574 cycles there.

Faults
------

``make mask-faults`` (Verilator, both periods): the RTL passes, and both
copies of r39 are caught on the report words with every sample placed as
planned::

  pass   clean 8.0 verilator: 3 mask writes placed, BENCH PASS
  pass   clean 6.666 verilator: 3 mask writes placed, BENCH PASS
  caught early 8.0 verilator: ERROR [198522] errors: report word 4 is a98ac207, expected a98ac507
  caught early 6.666 verilator: ERROR [198880] errors: report word 4 is a98ac207, expected a98ac507
  caught late 8.0 verilator: ERROR [198520] errors: report word 2 is 94c79096, expected 94c79116
  caught late 6.666 verilator: ERROR [198878] errors: report word 2 is 94c79096, expected 94c79116

The late copy also fails words 3 and 4 at both periods, as in r39. With
``MASK_SIMULATORS=sim`` the simulator gives the same six results and the
same words. ``make unit-power-faults-periods`` catches all sixteen planted
faults of the power tests at 8.0 and 6.666 ns, each with the line of the
fault table, at the same cycle in both. The new count of seven ``pclk``
rises fails at ``+period_ns=10.5``, where the read takes eight.

.. list-table::
   :header-rows: 1

   * - check at 6.666 ns
     - release 1.4 bench
     - this bench
   * - ``errors`` on the RTL
     - stops at the first mask write
     - passes
   * - mask one cycle early, late
     - not reached
     - caught, caught
   * - runs passing in sign-off's bench check of ``prd_top_150``
     - 10 of 11
     - 11 of 11
   * - ``FIGURE ksps_per_antenna``
     - 10,859 (counted at 125 MHz)
     - 13,032
   * - pace of the paced part
     - 16 and 17 cycles (9.2 Msps)
     - 19 and 20 cycles (7.68 Msps)

Mutants
-------

One draw of ``prd_ant_150`` at sign-off's seed, ``signoff run
signoff/prd_ant_150.toml --only lock,design,bench,coverage,mutants -j 4``,
ran with this bench at 6.666 ns::

  PASS  bench        13 of 13 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 110 s
  PASS  mutants      2 of 2 items passed, 437 s
  all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The five survivors are those of release 1.4's draws, listed in the bench
notes: a lane's ``product_owned`` stuck at 1 and a word gate's enable stuck at
1 (power only), ``burst_copy`` and ``sample_valid`` never reset and
``sequence_last`` inverted in the partition input. The bench check inside
this run took 35.5 s (``rtl_simulation_s``).

Not checked
-----------

* The mask copies ran with the kit's cell models of ``tb/prd_tb.f``, not in
  sign-off's own bench build.
* Only the bench's own ``pclk`` phases are run. In ``errors`` every ``pclk``
  edge lies on a ``clk`` edge, so the free edge is always in the middle of
  the window.
* At 6.666 ns the ``apb`` and ``reset_apb`` runs have ``pclk`` edges that
  meet a ``clk`` edge once in 3,333 edges, since both lie on the 1 ps grid.
  Both runs pass, and no check was made of which of their accesses meet one.
* No bench time was taken on a machine without other jobs. The sums of
  33.9 and 33.8 s are the lowest seen, and loaded runs reached 48.5 s.
* Mutant draws at four seeds and both periods are left to the runs that
  follow this bench, as is the lock of the new bench.
