r21: release sign-off of the top
================================

What was run
------------

On the build of r20 (``make flow`` from an empty build folder at commit
7689ee9), after the partition's release run had passed:

1. ``signoff run signoff/prd_top.toml -j 6 --record --only
   bench,size,placement,routing,power,slack,exceptions,constrained,goals``,
   which wrote the top's figures to ``runs/signoff.csv``. The partition's
   run had passed by then, so the power figure counts each ``prd_ant`` with
   the 22.51 mW of r20.
2. ``signoff run signoff/prd_top.toml -j 6 --release``.
3. ``make own-checks trace check-floorplan`` and ``make fill-timing`` on the
   same build.

Result
------

The release run ends in ``SIGNOFF PASS prd_top: 31 passed; not applicable:
frozen, rebuilt, faults``. ``rtl``, which failed in r13, passes since the
combiner's arrays were made packed (r18), and ``levels`` passes against the
partition's run r20. The log and selected figures are in
``runs/reports/prd_top_signoff.txt``, and the project's own scripts in
``runs/reports/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r21
   * - standard cells after synthesis
     - 30,992
     - 32,078
   * - setup slack, worst mode and corner (ns)
     - 0.222
     - 0.132
   * - hold slack, worst mode and corner (ns)
     - 0.082
     - 0.132
   * - power, partitions included (mW)
     - 114.1
     - 114.3
   * - static drop, worst rail
     - 0.118%
     - 0.075%
   * - clock insertion and skew, ``clocks`` check (ns)
     - 2.693 and 0.410
     - 2.175 and 0.234
   * - line and branch coverage
     - 98.01%, 97.08%
     - 98.07%, 97.21%
   * - mutants killed, all and control
     - 93.3%, 90%
     - 93.3%, 90%
   * - DRC markers
     - 0, no fill
     - 0, fill and density rules included
   * - verdict
     - FAIL (``rtl``)
     - PASS, release bars

The static drop now comes from the release run, in which the top reads the
partitions' power from r20. The setup slack is lower than in r13 because the
balance table of review finding S3 added about a thousand cells on the
register file's read path, which the routed ECO of r19 brought back to
0.132 ns. The mutant survivors are those of r10: 17 (a write's read enable),
22 (start frame bit 1 in the enable check), 98 (the link's hold timer) and
103 (the lane's accumulate valid stuck at 1).

Timing with fill
----------------

``make fill-timing`` on this build extracts the final database with every
fill piece added as one grounded net, which bounds the fill's coupling from
above, and times it one mode and corner a session. Slack in ns, from the
flow's own extraction, which reads the top's worst setup path 0.063 ns lower
than sign-off does:

.. list-table::
   :header-rows: 1

   * - level, mode and corner
     - setup without fill
     - setup, grounded fill
     - hold without fill
     - hold, grounded fill
   * - ``prd_ant``, func, slow
     - 0.379
     - 0.177
     - 0.222
     - 0.233
   * - ``prd_ant``, func, fast
     - 2.576
     - 2.514
     - 0.080
     - 0.080
   * - ``prd_top``, func, slow
     - 0.069
     - -0.124
     - 0.385
     - 0.350
   * - ``prd_top``, func, fast
     - 2.374
     - 2.370
     - 0.078
     - 0.095
   * - ``prd_top``, shift, slow
     - 0.428
     - 0.297
     - 0.385
     - 0.350

The bound takes at most 0.202 ns of setup in the partition and 0.193 ns at
the top, and no hold slack at the fast corner. The partition keeps
0.177 ns with it. The top's worst path (``u_combine.record_back[1]`` to
``u_regs.access_read_data[2]``) misses by 0.124 ns under the bound. Real
fill floats and couples less, and sign-off reads the layout without fill,
so we have no figure between the two. This is listed as open.

What was not run
----------------

* The sign-off command leaves the kit's extra DRC rules out of a release run
  of over 10,000 cells. They ran on the same GDS of both levels in r22, and
  passed.
* ``make signoff`` as one target was not run with this run. It ran later on
  the same build (r24).
