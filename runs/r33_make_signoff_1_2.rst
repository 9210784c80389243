r33: make signoff of release 1.2 from a clean checkout
======================================================

``make signoff`` ran in a clone of commit 4fc8ca4 with an empty build folder.
It rebuilt both levels, ran the whole sign-off of the partition and then of
the top without the release bars, so the kit's extra DRC rules ran too, and
then the own scripts, the trace comparison, the floorplan check and, new in
this release, ``make spares``, ``make activ-check`` and ``make checksums``.
The recorded figures and the checksums of r32 were committed before the
clone was made. It took 58 minutes and every step passed::

  PASS  drc          3 of 3 items passed, 905 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS prd_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 2127 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS prd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  scan-shift prd_top: 20 chains of 124 to 1503 registers, pass, 1.2 s
  flat timing: PASS
  traces identical: 8 words, cycles 34584 to 34591
  note: floorplan utilization 61.8% (534564 of 865075 um2 of rows)
  note: floorplan utilization 63.8% (740331 of 1161159 um2 of rows)
  spare_report prd_top: PASS
  activ_check: PASS
  checksums: build/prd_ant/5_final.def feb329591a9367bf equals the record feb329591a9367bf
  checksums: build/prd_ant/5_final.gds a0812926f123d572 equals the record a0812926f123d572
  checksums: build/prd_top/5_final.def 8a5b1007698ac986 equals the record 8a5b1007698ac986
  checksums: build/prd_top/5_final.gds 5b46b2d038c83804 equals the record 5b46b2d038c83804
  checksums: PASS

The clean build therefore gives the same final DEF and GDS at both levels,
byte for byte, as the release build of r32, and every figure within the
record's 2%. The flat timing equals r32's (+0.503 ns setup and +0.117 ns hold
in functional mode). ``lock`` is not applicable in a run without the release
bars. Neither DRC run notes the kit's extra rules as left out.
