r53: the link's pace check after a core reset at one lane
=========================================================

Cause
-----

The link's pace check fails when the link takes a sample less than
``CYCLES_PER_SAMPLE`` cycles after a sample of a correlated burst. Up to
commit 9e45390 it looked back with ``$past(correlated_take, gap)`` and was
guarded by ``$past(rst_n)``, which covers the previous cycle only. At one
lane (``CYCLES_PER_SAMPLE`` 48) a core reset shortly after a correlated take
therefore fails the check on legal input: after the reset the link discards
the samples that the DFE keeps offering, and the first discarded take lies
inside the window that the check looks back over. Commit bdd9fbc puts a
count of the cycles since the reset, saturating at ``CYCLES_PER_SAMPLE``, in
the check's antecedent, so each gap is looked at only once that many cycles
have passed since the reset. No run of the bench could show the fault. It
runs at four lanes, where the check looks back 11 cycles, and each of its
core resets lasts 20 cycles.

Test
----

The bench has a new run, ``+test=reset_pace``, for a package of one lane
(the bench notes, Core resets at one lane). It takes the ``trace`` case through
248 core resets, every length of 1 to 8 cycles with every fall of 1 to 31
cycles after a correlated take of link 0 (sample 33, the second of the first
correlated burst), with every link offering through the reset. Each reset
must put the first take after it less than ``CYCLES_PER_SAMPLE`` cycles after
the correlated one, and after the last reset the whole case must match the
model word for word. ``make link-reset-lanes1`` runs it in the unit test group
of ``make test`` on the RTL and on two copies of the link, ``lookback`` (the
antecedent of 9e45390) and ``pacing`` (correlated samples two cycles short).

The commands::

  make link-reset-lanes1
  PACE_JOBS=2 make link-reset-lanes1 PACE_SIMULATORS="sim verilator"

and, on a scratch copy of ``prd_link.sv`` from ``git show 9e45390``, ahead of
``rtl/`` in the file list with the package of one lane, the whole run in the
simulator and in Verilator, once as built and once with
``+verilator+error+limit+100000`` so that it runs to the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - link of 9e45390
     - link of bdd9fbc
   * - simulator, whole run
     - fails, exit status 1, 1,984 errors of the pace check in 248 of 248
       resets, on all four links, at gaps of 7 to 47 cycles
     - passes, 976,274 cycles, 24 to 26 s
   * - Verilator, as built
     - stops at the first error, 27,308,000 ps
     - passes, 976,274 cycles, 70.8 and 71.9 s
   * - Verilator, error limit raised
     - 1,984 failures in 248 of 248 resets, gaps 7 to 47
     - not run
   * - ``lookback`` copy in ``make link-reset-lanes1``
     - not applicable
     - caught in both simulators at 27,308,000 ps
   * - ``pacing`` copy in ``make link-reset-lanes1``
     - not applicable
     - caught in both simulators at 27,236,000 ps, before the first reset

The first failure before the mend, in Verilator (the simulator's lines are in
``tools/logs/link_pace_reset.txt``)::

  [27308000] %Error: prd_link.sv:319: Assertion failed in prd_tb.dut.u_link[0].u_core.g_pace_check[7]: correlated samples closer than CYCLES_PER_SAMPLE

It comes 4.5 cycles after ``rst_n`` rose, at the first take after the reset
(the bench's own line for that reset: ``core reset of 1 cycles, 1 cycles
after link 0 took correlated sample 33: the next one 7 cycles after it``). A
second take three cycles later fails again at a gap of 10, so every reset
gives eight failures. With the error limit raised, Verilator runs to the end
with exit status 0 and ``BENCH PASS``, and only the ``%Error`` lines fail
the run. The bench's own line also reads ``BENCH PASS`` in the simulator,
because the errors are the design's.

After the mend, both simulators print::

  248 core resets of 1 to 8 cycles, 1 to 31 cycles after a correlated sample: the next sample 7 to 44 cycles after it
  links took the case in up to 123024 cycles, at most 124740 allowed
  BENCH PASS

and ``make link-reset-lanes1 PACE_SIMULATORS="sim verilator"`` gives::

  pass   clean sim: 248 core resets of 1 to 8 cycles, 1 to 31 cycles after a correlated sample: the next sample 7 to 44 cycles after it, BENCH PASS
  pass   clean verilator: 248 core resets of 1 to 8 cycles, 1 to 31 cycles after a correlated sample: the next sample 7 to 44 cycles after it, BENCH PASS
  caught lookback sim: prd_link.sv:331: correlated samples closer than CYCLES_PER_SAMPLE
  caught lookback verilator: [27308000] %Error: prd_link.sv:331: Assertion failed in prd_tb.dut.u_link[0].u_core.g_pace_check[7]: correlated samples closer than CYCLES_PER_SAMPLE
  caught pacing sim: prd_link.sv:331: correlated samples closer than CYCLES_PER_SAMPLE
  caught pacing verilator: [27236000] %Error: prd_link.sv:331: Assertion failed in prd_tb.dut.u_link[0].u_core.g_pace_check[46]: correlated samples closer than CYCLES_PER_SAMPLE

The mended check thus still fails on a real pace violation, at a gap of 46
in steady traffic. Run to the end, the ``pacing`` copy also trips the
partition input's own spacing check four cycles later. The simulator's part
of the target took 24.3 to 25.2 s, and each Verilator build 244 to 355 s on a
machine with other jobs. The runs were made on this change at commit 32a3b31
and repeated, with the same results and cycles, after it was moved onto
d9ea3c6, which changes the APB bridge: the target in both simulators and the
link of 9e45390 in the simulator. The link of 9e45390 in Verilator and the
checks on bad input below were run at 32a3b31 only.

Sign-off's design and bench checks of the top pass with the changed bench
(``signoff run signoff/prd_top.toml --only design,bench -j 4``: 14 of 14 and
16 of 16 items, ``rtl_simulation_s`` 38.2 s), since ``reset_pace`` is not
among its runs.

The checks were seen to fail on bad input. With the RTL's count reset to
``CYCLES_PER_SAMPLE`` instead of 0 (a scratch copy of the tree), the target
fails with ``FAIL clean sim: the RTL does not pass`` and 1,984 errors. A copy
of the bench with falls up to 45 cycles at a length of 1 fails at falls of
42 to 45 with ``link 0 took its first sample after the core reset 48 cycles
after the correlated one, not within 48``. At four lanes the run stops at
once (``the reset_pace run is one of one lane, the package gives 4``).

Not checked
-----------

* Only one place in a burst: the second sample of the first correlated burst
  of ``trace``, timed on link 0. Resets near an eighth sample, in the hold of
  the bank wheel, in a differencing burst or in later bursts are not run, and
  the other links' spacings are not measured.
* ``rst_n`` changes on falling edges of ``clk`` only, so the release always
  meets the reset synchronizer in the same phase.
* The report words are checked after the last reset only (31 cycles after
  the take, 8 cycles long). The passes after the other 247 resets stop about
  34 samples in, before any report.
* The largest spacing, 44 cycles, leaves three cycles to the end of the
  window. A change that delays the first take after a reset by four cycles
  fails the run's own check, not the RTL.
* Four lanes and the other lane counts are not run. Sign-off's bench does not
  run ``reset_pace``, because it needs another package, so its coverage and
  mutants do not see it.
* Verilator is not in CI, since its three builds take 5 to 6 minutes each.
  No netlist was run.
* The CI time of the unit test group with the new target was not measured
  in a dry run.
