r36: make signoff from a clean checkout, releases 1.2 and 1.3
=============================================================

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` ran in a fresh clone of
commit 0d1efbf with an empty build folder. It rebuilt release 1.2 at both
levels, signed off the partition and the 1.2 top, ran the own checks and the
checksum check of release 1.2, built the release 1.3 change, signed off the
1.3 top and ran its own checks, its trace, the ``REPS`` code 7 replay and the
checksum check of release 1.3.

::

  SIGNOFF PASS prd_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS prd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  checksums: PASS
  SIGNOFF PASS prd_top_1_3: 31 passed; not applicable: lock, rebuilt, faults
  traces identical: 8 words, cycles 34584 to 34591
  FIGURE cycles 4189049
  BENCH PASS
  checksums: build/prd_top_1_3/5_final.def 76c1a174242a9c83 equals the record 76c1a174242a9c83
  checksums: build/prd_top_1_3/5_final.gds 4d611d3d25d1a824 equals the record 4d611d3d25d1a824
  checksums: PASS

``lock`` reads N/A in a clone outside the project's own folder, as in r33;
it passes in the project's folder (r35). The top's DRC took 2,784 s (1.2) and 2,729 s (1.3) here, against 1,600 s
in r35.

Every own script passed at both releases (scan shift, four-state reset with
the mask bits, flat timing at +0.299 / +0.117 ns for 1.3, the floorplan
check reading 0x0103, the spare report against the mapping), both trace
comparisons gave identical traces, and the comparison below Metal1 passed
for the 1.3 top. The final DEF and GDS of both releases equal their recorded
checksums, so the change stage repeats exactly on a rebuilt base. The whole
run took 127 minutes and ended with exit status 0.
