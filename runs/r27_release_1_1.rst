r27: release sign-off of release 1.1
====================================

What was run
------------

``make flow spef fill-timing`` from an empty build folder at commit c0ccd8c
built both levels to the filled GDS in 7.6 minutes at 8 threads. The
partition's netlist, DEF and GDS came out byte-identical to those of the
build before it, whose partition had not been rebuilt since release 1.0, so
the partition's layout is 1.0's. Its Liberty views differ, because they are
now written from OpenROAD's extraction (r26). Then, one at a time:

1. ``signoff run signoff/prd_ant.toml -j 8 --release`` (10 minutes). The
   partition did not change, so its figures were not recorded again.
2. ``signoff run signoff/prd_top.toml -j 8 --record --only
   bench,size,placement,routing,power,slack,exceptions,constrained,goals``,
   which wrote the top's figures to ``runs/signoff.csv``.
3. ``signoff run signoff/prd_top.toml -j 8 --release`` (22 minutes).
4. ``make own-checks trace check-floorplan`` and ``make handoff``.

Result
------

Both release runs end in SIGNOFF PASS: ``prd_ant: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` and ``prd_top: 31 passed; not
applicable: frozen, rebuilt, faults``. The logs and selected figures are in
``runs/reports/prd_ant_signoff.txt`` and ``runs/reports/prd_top_signoff.txt``,
and the own scripts in ``runs/reports/own_checks.txt``. Every own script
passes, and the sky130 and IHP traces are identical (8 words, cycles 34,584
to 34,591, as in 1.0).

.. list-table::
   :header-rows: 1

   * - figure, top
     - 1.0 (r21, r23)
     - 1.1 (r27)
   * - standard cells after synthesis
     - 32,078
     - 30,493
   * - registers
     - 8,246
     - 8,124
   * - utilization at the floorplan and placed
     - 65.4%, 70.0%
     - 63.5%, 67.2%
   * - setup slack, worst mode and corner (ns)
     - 0.132
     - 0.233
   * - hold slack, worst mode and corner (ns)
     - 0.132
     - 0.148
   * - flat setup and hold (ns)
     - 0.069, 0.080
     - 0.253, 0.077
   * - grounded-fill bound, func slow setup (ns)
     - -0.124
     - +0.058
   * - power on the workload, partitions included (mW)
     - 114.3
     - 114.3 (114.27)
   * - static drop, worst rail
     - 0.075%
     - 0.095%
   * - clock insertion and skew, ``clocks`` check (ns)
     - 2.175 and 0.234
     - 2.237 and 0.212
   * - line and branch coverage
     - 98.07%, 97.21%
     - 98.08%, 97.21%
   * - mutants killed, all and control
     - 93.3%, 90%
     - 90%, 90%
   * - DRC markers
     - 0
     - 0

Latency stays 384 cycles with minimum equal to maximum, and the rate
10,859 ksps per antenna. The hold slack of flat timing is 3 ps below 1.0's.
Its worst path lies inside the partition, from ``u_flush.increment[92]`` to
the tone bank SRAM of ``u_ant0``, on the partition's unchanged layout, whose
own sign-off reads +0.076 ns. The 1.0 figure was taken on the same
partition layout with the router's extraction (r26). Flat timing of 1.0's
top netlist and partition at the fast corner, with both SPEFs from
OpenROAD's extractor, also reads +0.077 ns, so the 3 ps come from the
extraction, not from a change of design. The partition was left as it is.

Notes of the top's run
----------------------

* ``rtl`` passes, but 3 of 25,287 compare points rest on 20,000 random cycles
  rather than a proof: ``u_combine.inner_turn[1]``, ``outer_turn[1]`` and
  ``outer_turn[2]``, which the new phase sum feeds.
* The mutant draw changed with the RTL. Survivors 17, 22, 98 and 103 are the
  changes that r10 judged unobservable. Survivor 24 is new: ``!issue_fetch``
  in the combiner's fetch condition held at 1, which lets a batch take its
  configuration in the cycle that an issued readout's fetch is granted. A
  scratch copy of the combiner counted such cycles in all eleven bench runs
  and found none, so the bench never reaches the case. When the batch belongs
  to the readout just issued, both fetches name the same carrier and the
  mutant changes nothing. It changes a report only if a batch's fetch waits
  while a later readout of another carrier is issued, which the readout
  spacing of 76 cycles makes unlikely but which was not proved impossible.
  The testbench is locked for this release, so no test was added. Both bars
  pass.
* The static drop rises to 0.095% with the new placement, far within the
  top's share of 1.0%.

What was not covered
--------------------

The release runs leave out the kit's extra DRC rules above 10,000 cells.
``make signoff`` runs them (r28).
