r20: release sign-off of the partition
======================================

What was run
------------

The build folder started empty. ``make flow`` built both levels from the
RTL to the filled GDS with the committed scripts at commit 7689ee9, at the
pinned thread count of 8. Then, on that layout:

1. ``signoff run signoff/prd_ant.toml -j 6 --record --only
   bench,size,placement,routing,power,slack,exceptions,constrained,goals``,
   which wrote the partition's figures to ``runs/signoff.csv``. A release run
   compares the figures with that file and does not write it, so the figures
   are recorded in a run of their own on the same layout.
2. ``signoff run signoff/prd_ant.toml -j 6 --release``, the whole sign-off
   with the release bars.

Result
------

The release run ends in ``SIGNOFF PASS prd_ant: 30 passed; not applicable:
frozen, rebuilt, levels, faults``. Its log, with selected figures from its
report, is ``runs/reports/prd_ant_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (frozen RTL, no fill)
     - r20
   * - standard cells after synthesis
     - 26,607
     - 26,607
   * - setup slack, worst mode and corner (ns)
     - 0.496
     - 0.476
   * - hold slack, worst mode and corner (ns)
     - 0.087
     - 0.076
   * - power on the bench's workload, typical corner (mW)
     - 22.26
     - 22.51
   * - static drop, worst rail
     - 0.095%
     - 0.090%
   * - clock skew, ``clocks`` check (ns)
     - not read
     - 0.272
   * - line and branch coverage
     - 99.03%, 97.33%
     - 99.03%, 97.33%
   * - mutants killed, all and control
     - 100%, 90%
     - 96.7%, 90%
   * - DRC markers
     - 0
     - 0, density rules included

The partition's RTL has not changed since r12. The layout differs by the
rebuild with the committed flow at 8 threads and by the metal fill, which is
drawn in the GDS only; the routed database and the extraction do not see
it, so the timing figures above leave the fill out. The grounded-fill
bound of r21, on this build, gives what the fill can take.

The mutant that survives in all logic (22, bit 0 of the sample count in
``prd_ant_input``) is new. r12 killed every mutant of its draw on the same
RTL, and the testbench has changed since (the review's S1 reset test and the
faster bench). The two control survivors (105, ``burst_copy`` never reset;
106, ``sequence_last`` inverted) had not been traced to a cause. The bars
passed in both runs. r23 adds a test for the first and traces the other two.

What the release run did not cover
----------------------------------

* The sign-off command leaves the kit's extra DRC rules out of a release run
  of over 10,000 cells, as its DRC note says. They ran on the partition in
  r08, before the fill, and in the non-release run of r22.
* ``levels`` is not applicable at the partition, which holds no hardened
  block.
