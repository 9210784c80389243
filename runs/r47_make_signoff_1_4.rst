r47: make signoff of release 1.4 with the release bars from a clean clone
=========================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 FLOW_THREADS=8`` ran
in a fresh clone of commit 44956da with an empty build folder. It built both
levels from the RTL to the filled GDS, signed off the partition and then the
top, and ran the project's own checks. Excerpts are in
``runs/reports/prd_ant_signoff_r47.txt`` and
``runs/reports/prd_top_signoff_r47.txt``.

::

  SIGNOFF PASS prd_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS prd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check reads N/A in a clone outside the project's own folder, as in
r42, and ``signoff lock`` passes in the project's folder. The record check
passed at both levels against the figures of r46 (23 of 23 items at the top),
and both power goals passed: 16.231 mW for the partition and 76.765 mW for
the block. The bench took 35.3 s at the partition and 35.9 s at the top
(``rtl_simulation_s``), with gate simulation of every run on the final
netlists. The mutant draws gave 29/16 and 27/17.

The own checks then passed: scan shift, four-state reset and flat timing,
the trace comparison (identical, 8 words at cycles 34,584 to 34,591), the
floorplan check, the spare report with the revision cells reading 0x0104,
``make pin-check`` (218 and 318 pins as in release 1.3), the Activ check at
both levels, and ``make checksums``, whose rebuild equals
``runs/checksums_1_4.txt`` in all four files. The flow, both sign-offs and
these checks took 43 minutes.

``make signoff`` then stopped at ``mutant-equivalence-s0_105``, whose patch no
longer applied to the partition input of release 1.4. A CI dry run stopped at
the same place. The patches of s0_105, s0_107 and s1_99 were written again
against the current RTL, and the mutant copy now fails on any hunk that does
not apply (the old s1_99 patch had applied only in part and came out not
equivalent). The clone was fast-forwarded to fb0e600, which changes only
``tests/formal`` and documents, and the rest of ``make signoff`` ran there:
``make mutant-equivalence mutant-proofs mutant-proof-selftest mask-r128
unit-power-bench``.

The mutant equivalence gave equivalent for the three input mutants and the
register file's two and not equivalent for both planted ones, sby proved the
five input mutants and found the self-test's counterexamples, and the whole
bench with the bound power checks passed all eleven runs (133.5 s of runs).
The ``REPS`` code 7 replay passed the bench (4,189,024 cycles, ``BENCH
PASS``), but its recipe failed, because the simulator printed a warning
summary after the bench's last line::

  rtl/prd_ant.sv:242: warning: tone_read_issued is used ahead of its declaration [row 171]
  [the simulator's summary line: three more warnings like it]

The recipe now requires the ``BENCH PASS`` line and no failure line, and a
log with an ``ERROR`` line and ``BENCH FAIL`` still fails it. The replay's
check and the bound bench were then run again in the clone at the fixed
commit and passed. The warning itself stands: the two read flags of
``prd_ant`` are declared below the bank instances that use them. Moving the
declarations changes no logic, but the RTL is frozen and signed off, so it
waits for the next RTL change.

A CI dry run of ``.ci/run`` with an empty HOME at fb0e600 passed in 1,890 s
(31.5 minutes), with the last steps of this run on the same machine. An
earlier dry run at 0082201 had stopped at the mutant equivalence after 1,133
s.
