r38: partition mutants at four seeds, and proofs of the input's survivors
=========================================================================

Before the bench is frozen for the release, the partition's mutant check ran
at sign-off's own draw and at seeds 1 to 3, each with ``signoff run
signoff/prd_ant.toml --only lock,design,bench,mutants -j 4`` (and ``--seed
N``). Every draw met both bars before any change, but 17 mutants survived
across the four draws. The testbench notes list each one with what answers
it now.

Draws
-----

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - control, before
     - all, after
     - control, after
     - bench time before / after (s)
   * - default
     - 30 of 30
     - 17 of 20
     - 30 of 30
     - 17 of 20
     - 30.1 / 35.5
   * - seed 1
     - 28 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - 25.7 / 24.6
   * - seed 2
     - 27 of 30
     - 16 of 20
     - 28 of 30
     - 16 of 20
     - 43.8 / 27.8
   * - seed 3
     - 27 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
     - 28.5 / 32.0

The bars are 26 of 30 and 14 of 20. The bench time is the command's
``rtl_simulation_s`` for the ten runs together. The seed 2 run before the
change took 43.8 s while a proof of the whole partition (below) ran beside it
on a machine that other jobs loaded too, and the command noted it as over
40 s. Its bench verdict was still PASS. After the change every run stayed
under 40 s, and the highest was 35.5 s.

At seed 3 the command itself set aside mutant 24 in the run after the
change (by its rule for RAM pins, unused reads, order of words and scan mode, without proof), where
the run before had left it a survivor, and drew 30 in its place, which the
bench catches. No test or design change touched that mutant. The other
draws are the same mutants before and after. The command's own verdicts on
the default draw are unchanged, since it does not take the proofs below into
account.

Survivors
---------

The default draw leaves control mutants 104, 105 and 107 of ``u_input``, as
in r32. Seeds 1 and 3 add two more reset changes there (99 of seed 1,
``sequence_last`` never reset, and 17 of seed 3, ``accumulate_valid`` never
reset). The other survivors are in the differencing, the readout, one lane,
the flush and one bank's read enable.

Two were weak tests. Mutant 24 of seed 1 holds block 2's first-repetition
flag at 1, so block 2 restarts its sums at every repetition, and ``r8``, the
only run with four repetitions over block 2, had no preamble there. The
``r8_reps`` case now plants preamble 30 in block 2, with its own phases, and
the model wrote the case again. Only the files of ``r8_reps`` changed. The
run then fails on the mutant::

  ERROR [127192] r8: report word 3 is 97864803, expected 97864b0c
  1 errors in r8
  BENCH FAIL

The same change catches mutant 23 of seed 2 (bit 0 of the imaginary sample
stuck at 1 in one product of lane 1). Neither needs another cycle beyond the
three of the extra report word.

Proofs
------

``make mutant-proofs`` checks five survivors of ``prd_ant_input`` with sby
and ABC's PDR. Each job patches the mutation into a build copy of the RTL,
renames it and compares it with the original under the same free inputs,
every output in every cycle, from a start of zeros. The clock gates are
modelled as latch gates for the proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - check
     - result
   * - default 105, ``sequence_last`` inverted
     - any reset timing
     - PASS, 7 s
   * - default 107, ``sample_valid`` never reset
     - any reset timing
     - PASS, 7 s
   * - seed 1, 99, ``sequence_last`` never reset
     - any reset timing
     - PASS, 6 s
   * - default 104, ``burst_copy`` never reset
     - outputs while ``rst_n`` is high, release on a rising edge
     - PASS, 9 s
   * - seed 3, 17, ``accumulate_valid`` never reset
     - outputs while ``rst_n`` is high, release on a rising edge
     - PASS, 10 s
   * - ``burst_correlated`` never reset (self-test)
     - both
     - FAIL at steps 7 and 12, as required

The rest of the partition sees the input only through its outputs, so 105,
107 and 99 cannot change any output of the partition. For 104 the first try
compared every cycle and failed in the first reset cycle, where the mutant's
``burst_copy`` stays high. Compared only while ``rst_n`` is high it failed
again, on a reset released between two clock edges. The plan has the core
reset released by the synchronizer on a rising edge of ``clk`` in functional
mode, and with that rule as an assumption the proof passes. The new
``prd_tb_modes`` asserts in every run that the bench holds ``test_mode``
low, which keeps the synchronizer in the path. It was seen to fail on a
copy of the bench that drives ``test_mode`` high::

  [4000] %Error: prd_tb_modes.sv:10: Assertion failed in prd_tb.u_modes.functional_mode: test_mode driven other than low in a functional run
 What 104 and 17 do inside the
reset, one extra copy into the lanes' held sums or one extra load of a
running sum, is rewritten before the flush reads it. That step is by reading
only, so both stay open.

The equivalence checker was then run on the same copies
(``make mutant-equivalence``), after a reset held for two clocks and released
at a clock edge, with every output compared in every later cycle. It proves
105, 107 and 99 equivalent in about 10 s each, and gives not equivalent for
the observable mutation, as it must. For 104 and 17 it gives not equivalent
(``burst_copy`` in frame 38 and ``accumulate_valid`` in frame 14; the traces
were not read further). Its modes compare every output in every cycle, with
the reset free after the first, so the claim "equal while out of reset",
which the model checker proves, is beyond them::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free
  Verdict: NOT-EQUIVALENT (exit 1)      (observable)

A miter of two whole partitions, with the banks cut out and their read data
shared, had not finished 107 after 15 minutes of wall time (PDR at frame 41),
and a miter of input, lanes and flush for 104 was stopped after about 4
minutes with PDR at frame 39. Neither is committed.

Bench cycles
------------

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``workload``
     - 503,543
     - 503,543
   * - ``trace``
     - 35,258
     - 35,258
   * - ``reset_core``
     - 54,668
     - 54,668
   * - ``reset_apb``
     - 38,413
     - 38,413
   * - ``apb``
     - 37,272
     - 37,272
   * - ``errors``
     - 163,864
     - 163,864
   * - ``r3``
     - 91,124
     - 91,124
   * - ``r4``
     - 72,358
     - 72,358
   * - ``r8``
     - 127,849
     - 127,852
   * - ``r10``
     - 66,024
     - 66,024
   * - all ten
     - 1,190,373
     - 1,190,376

``tests/run_bench.sh verilator`` passed all eleven runs with the new assertion, and ``r8`` and ``reset_frame`` again after the case change (the other runs then passed in sign-off's bench check of each draw). ``make source-1_3``
still applies the release 1.3 patch with no fuzz (hunks 4 to 17 of
``tb/prd_tb.sv`` move by five lines), and the patched copy's bench passes
with the new ``r8`` case (``signoff run signoff/prd_top_1_3.toml --only
lock,design,bench``, 15 of 15 items). Its runs took 42 s there, against 32.4 s
in r35, with the machine at a load average of about 7 from other jobs, for
three more cycles. That figure should be measured again on a quiet machine.

Not done
--------

Mutants 104 and 17 are proved only up to the input's outputs. The hop
mutants (11 of seed 1 and 1 of seed 2), the readout's pending flag (99 of
seed 2) and the read enable of accumulator bank 2 (100 of seed 2) survive
with no cause traced. The other survivors are left standing on reading alone.
The model's unit tests were not run, since pytest is not installed here.
