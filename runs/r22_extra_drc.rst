r22: the kit's extra DRC rules on the filled layouts
====================================================

The release runs r20 and r21 ran 590 of the kit's rules and the density
rules, and leave the extra rules out of a release of over 10,000 cells. So
the same GDS went through the DRC check alone, without the release bars, at
each level:

* ``signoff run signoff/prd_ant.toml -j 4 --only drc`` on the partition
* ``signoff run signoff/prd_top.toml -j 4 --only drc`` on the top, with the
  partitions as black boxes that passed in r20

Both ran 862 rules with density, and found no marker::

  prd_ant  PASS  drc  3 of 3 items passed, 798 s
  prd_top  PASS  drc  3 of 3 items passed, 2364 s

The top's run shared the machine with the CI checks of a clean clone, and
its time is not comparable with r09 (2603 s, before fill). The SRAMs inside
both levels are the kit's and are checked as black boxes, as in every DRC
run of the project.
