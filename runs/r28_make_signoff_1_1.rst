r28: make signoff of release 1.1 from a clean checkout
======================================================

``make signoff`` rebuilds both levels from a clean checkout with an empty
build folder, runs the whole sign-off of the partition and then of the top
without the release bars, so the kit's extra DRC rules run too, and then the
own scripts, the trace comparison and the floorplan check.

First attempt
-------------

The first run, in a clone of commit 5181775, failed at the top::

  FAIL  record       21 of 23 items passed, 0 s
          fail synth_cells: 30493, recorded as 32078 (within 642)
          fail wire_length_um: 2.7282e+06, recorded as 2.7985e+06 (within 5.6e+04)
  SIGNOFF FAIL prd_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top's figures of r27 had been written to ``runs/signoff.csv`` but were
committed only after the clone was made, so the run compared the new layout
with release 1.0's figures. Every other check passed at both levels, the
partition with ``SIGNOFF PASS prd_ant: 29 passed``, and the top's DRC with
the extra rules in 2,303 s.

Second attempt
--------------

The second run, in a clone of commit a5084a5 with the recorded figures,
took 67 minutes and ended with every step passing::

  PASS  drc          3 of 3 items passed, 1279 s
  SIGNOFF PASS prd_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 2236 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS prd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  scan-shift prd_top: 20 chains of 120 to 1514 registers, pass, 1.5 s
  reset-x prd_top netlist: 7 control outputs, pass, 0.3 s
  flat timing: PASS
  traces identical: 8 words, cycles 34584 to 34591
  note: floorplan utilization 63.5% (736476 of 1159984 um2 of rows)

Neither DRC run notes the kit's extra rules as left out, so both levels pass
them on their filled GDS. The figures equal those of r27 (setup +0.233 ns and
hold +0.148 ns at the top, flat +0.253 ns and +0.077 ns). ``lock`` is not
applicable in a run without the release bars.
