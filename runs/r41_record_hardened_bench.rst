r41: the hardened bench at every draw, and the recorded figures
===============================================================

With the bench changes of r37 to r39 merged (commit a9a7690), each
configuration was signed off whole with ``--record``, one run at a time,
on the rebuilt layouts of releases 1.2 and 1.3, whose final DEF and GDS equal
``runs/checksums_1_2.txt`` and ``runs/checksums_1_3.txt`` (``make checksums``
and ``make checksums-1_3`` on this build). Beside them, the mutant check ran
at seeds 1, 2 and 3 of every configuration with ``--only
lock,design,bench,mutants -j 2``, two at a time::

  SIGNOFF PASS prd_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS prd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS prd_top_1_3: 31 passed; not applicable: rebuilt, faults, record

Mutants
-------

The draw of the whole run is sign-off's own. Every draw meets both bars, 26
of 30 over all modules and 14 of 20 in control logic. "Proved" counts the
mutants that the command's own proof replaced.

.. list-table::
   :header-rows: 1

   * - configuration, draw
     - all caught
     - control caught
     - proved
     - ``rtl_simulation_s``
   * - ``prd_ant``, sign-off's
     - 30 of 30
     - 17 of 20
     - 1
     - 23.5
   * - ``prd_ant``, seed 1
     - 29 of 30
     - 19 of 20
     - 1
     - 29.6
   * - ``prd_ant``, seed 2
     - 28 of 30
     - 16 of 20
     - 2
     - 31.8
   * - ``prd_ant``, seed 3
     - 28 of 30
     - 19 of 20
     - 0
     - 32.9
   * - ``prd_top``, sign-off's
     - 27 of 30
     - 18 of 20
     - 1
     - 26.2
   * - ``prd_top``, seed 1
     - 29 of 30
     - 19 of 20
     - 2
     - 23.9
   * - ``prd_top``, seed 2
     - 26 of 30
     - 18 of 20
     - 2
     - 24.7
   * - ``prd_top``, seed 3
     - 26 of 30
     - 17 of 20
     - 1
     - 31.7
   * - ``prd_top_1_3``, sign-off's
     - 27 of 30
     - 18 of 20
     - 1
     - 39.9
   * - ``prd_top_1_3``, seed 1
     - 29 of 30
     - 19 of 20
     - 2
     - 26.7
   * - ``prd_top_1_3``, seed 2
     - 26 of 30
     - 19 of 20
     - 2
     - 30.1
   * - ``prd_top_1_3``, seed 3
     - 26 of 30
     - 17 of 20
     - 1
     - 33.6

The seed runs shared the machine with a whole sign-off run and with each
other, and the whole run of ``prd_top_1_3`` shared it with the last two seed
runs, so these bench times are upper bounds. The 39.9 s of ``prd_top_1_3``
is under the limit of 40 s with little room; the release runs of r42, on a
machine without other jobs, give the figure that counts. The survivors are the ones
that r37 to r39 list, and every one is in the testbench notes with its
cause or its proof. ``prd_top`` keeps control mutant 107 of seed 2 (one
block's set bit in the combiner's repetition count), which ``prd_top_1_3`` catches at the same seed in its ``errors`` run, the run
that replays the mask cases in release 1.3 (``mutants.csv`` of both draws).

Recorded figures
----------------

Only bench and power figures moved. The workload now reads every slot
register during its traffic and lets link 3 set nine stamps, which adds
28 cycles and APB activity:

.. list-table::
   :header-rows: 1

   * - figure
     - before (r35)
     - r41
   * - ``bench_cycles``, every configuration
     - 503,543
     - 503,571
   * - ``prd_ant`` ``power_mw``
     - 22.379
     - 22.378
   * - ``prd_top`` ``power_mw``
     - 113.574
     - 113.630
   * - ``prd_top_1_3`` ``power_mw``
     - 113.58
     - 113.633

Timing, area, drop and every layout figure are those of r35 to the last
digit, since the layouts are the same files.
