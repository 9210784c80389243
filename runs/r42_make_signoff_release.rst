r42: make signoff with the release bars from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 FLOW_THREADS=8`` ran
in a fresh clone of the project with an empty build folder. The clone was
made at commit a9a7690, where ``make flow change source-1_3
synth-prd_top_1_3`` rebuilt both releases while the figures of r41 were being
recorded; it was then fast-forwarded to commit 3571495, which adds only
``runs/signoff.csv``, ``runs/runs.csv`` and the r41 record, and ``make
signoff`` found every layout stage up to date by its content stamps and went
straight to the sign-off runs. The change stage checked release 1.2's
checksums before it ran. ::

  SIGNOFF PASS prd_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS prd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS prd_top_1_3: 31 passed; not applicable: lock, rebuilt, faults
  scan-shift prd_top: 20 chains of 124 to 1503 registers, pass
  flat timing: PASS
  traces identical: 8 words, cycles 34584 to 34591
  checksums: PASS                                  (releases 1.2 and 1.3)
  Verdict: EQUIVALENT (exit 0) ... NOT-EQUIVALENT (exit 1)   (mutant equivalence, as expected)
  FIGURE cycles 4189024                            (REPS code 7 replay)

Every own script of both releases passed (scan shift, four-state reset, flat
timing, floorplan check, spares, Activ check), as did the mutant
equivalence, the mutant proofs and their self-test. The whole make took 73
minutes and ended with exit status 0.

``lock`` reads N/A in a clone outside the project's own folder, as in r33
and r36; it passed in the project's folder in r41. Each run's ``record``
check passed against the figures of r41, and ``gatesim`` ran the hardened
bench on every final netlist (20 runs for the partition, 22 for the top).
Excerpts are in ``runs/reports/*_signoff_r42.txt``.

A dry run of ``.ci/run`` with an empty HOME, in another clone of 3571495,
ran beside the first two sign-off runs and passed in 28 minutes.

Bench time
----------

Sign-off's ``rtl_simulation_s`` is wall-clock time, and it follows the
machine's load:

.. list-table::
   :header-rows: 1

   * - configuration
     - r41 (``--record``)
     - r42 (``--release``)
   * - ``prd_ant``
     - 23.5 s
     - 38.6 s
   * - ``prd_top``
     - 26.2 s
     - 36.4 s (the CI dry run beside it)
   * - ``prd_top_1_3``
     - 39.9 s (two seed draws beside it)
     - 30.0 s (alone on the machine)

Every figure is under the 40 s that the bench must keep to, but with the
machine shared the margin is small. The partition's 38.6 s came from its
own run at 12 cores with the power breakdown's activity build beside it.
