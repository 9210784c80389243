r08 and r09: DRC and LVS of both levels
=======================================

Both levels ran the kit's KLayout deck with its extra rules, and LVS, on the
GDS of r04 and r05. The partition ran first, since the top takes it as a
black box on the strength of that run::

  prd_ant  PASS  lvs  10 of 10 items passed, 322 s
           PASS  drc  3 of 3 items passed, 1108 s
  prd_top  PASS  lvs  11 of 11 items passed, 581 s
                 black boxes, not checked inside: prd_ant (passed in .../prd_ant-decks/report.json)
           PASS  drc  3 of 3 items passed, 2603 s

The top's run of the extra rules logged one marker that the verdict does not
count, ``M4.d`` (Metal4 area at least 0.144 um2) at (1343.0, 1226.6) um. It
lies 1.5 um inside ``u_ant0``, on the Metal4 jog of ``rd_data[41]`` between a
Via3 and a Via4, in the band of the partition that the top's check keeps.
The copy that the check read has lost the Via3's landing there and measures
0.136 um2. In the GDS that we stream, the polygon is 0.145 um2 and the
partition's own run found no fault, so we changed nothing. The jog is only
just legal, though, so the next reroute of the partition should be looked at
for the same rule.

We also ran the stricter copy of the kit's antenna deck (the one that counts
no driver joined only from a higher metal) on the top's GDS. It found no
marker in 21 minutes, so the diodes beside the partition pins hold in the
GDS as well.

.. list-table::
   :header-rows: 1

   * - level
     - DRC markers
     - LVS
     - run time
   * - ``prd_ant``
     - 0
     - pass
     - 24 minutes
   * - ``prd_top``
     - 0 counted, 1 in the partition's band
     - pass
     - 53 minutes

The density rules were not checked, because the configuration does not ask
for them and no metal fill is streamed yet.
