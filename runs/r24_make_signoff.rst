r24: make signoff
=================

``make signoff`` at commit 79a6fad, on the build of r20 (the flow found every
stage's inputs unchanged and rebuilt nothing), ran the whole sign-off of
both levels without the release bars, partition first, and then the
project's own scripts. It ended with exit status 0::

  SIGNOFF PASS prd_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS prd_top: 31 passed; not applicable: frozen, rebuilt, faults
  scan-shift prd_ant: 4 chains of 1296 to 1297 registers, pass, 0.9 s
  scan-shift prd_top: 20 chains of 120 to 1520 registers, pass, 1.8 s
  flat timing: PASS
  traces identical: 8 words, cycles 34584 to 34591
  check_floorplan prd_ant selftest: PASS
  check_floorplan prd_top selftest: PASS

Without the release bars the DRC check runs the kit's extra rules too, and
passed at both levels (1089 s and 2430 s), as in r22. The figures are those
of r23. The runs shared the machine with a CI check of a clean clone, so
their times are not comparable with earlier runs.
