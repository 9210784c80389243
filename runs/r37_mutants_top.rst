r37: mutant draws of the top, and a stronger bench
===================================================

Before the bench is frozen for the next release, the mutant check of
``prd_top`` ran at sign-off's own draw and at seeds 1, 2 and 3, each with
``signoff run signoff/prd_top.toml --only lock,design,bench,mutants`` and its
own ``--out`` folder (``-j 4`` for the first draw before the work, ``-j 3``
for the others while a proof ran beside them, which changes no verdict). The
draw at seed 3 before the work ran on an export of the starting commit
(17aa175), because a first attempt in the worktree compiled a bench that was
already partly changed and was stopped. The RTL is release 1.2's and did not
change. Two of the four draws missed the bar of 26 of 30::

  seed 2  FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  seed 3  FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Each survivor was read at its changed line for the port behaviour that it
breaks, and the bench got new checks inside its existing runs. No run was
added.

What the bench now checks
-------------------------

* The hold of the bank wheel. ``python3 -m model.gen_holds`` lists, from the
  model's scheduler, the last sample of every burst that starts a
  differencing job and of the carrier's next correlated burst
  (``tests/cases/*/holds.txt``). Each link must take the second at least
  ``HOLD_CYCLES`` after the first, and the last sample of every burst no more
  than one cycle after the latest of its offer, ``CPS`` cycles after the
  seventh sample and the end of the hold. The specification's link section
  now states the second rule, which the RTL meets in every run.
* The batch with every threshold at zero. ``python3 -m model.gen_open``
  writes the model's batch of the trace case with all thresholds at zero
  (``tests/cases/trace/open.hex``), and ``errors`` compares its first plain
  replay with it word by word, 48 preambles of metric and timing advance,
  most of them noise.
* The fine estimate of saturated sums. Slot 0 of the ``staggered`` case now
  has ``FINE_ALWAYS`` set. ``model/gen_cases.py`` wrote the case again, which
  changed one ``SLOT_SET`` word and one detection word.
* Enable limits, the hop table restart and slot register writes. The ``apb``
  run first tries the last start frame and the most repetitions that fit each
  ``PERIOD`` code, and one more of either, then writes ``CELL_ID`` late in a
  build and requires ``HOP_BUSY`` to stay set as long as after a reset (2,923
  and 2,896 cycles in the RTL, 64 allowed). Each slot register is followed by
  a write to another register of its slot before it is read back.
* Slot registers in traffic. The ``workload`` reads every slot register in
  turn while its traffic runs (17,708 reads) and compares it with what the
  case wrote.
* Link 3's stamps. In the fast part of the ``workload`` link 3 offers the
  last sample of each completing burst only once the other links have taken
  it, so the latency of nine batches in a row counts from link 3.

Each check was seen to fail on the RTL of one of sign-off's own mutants,
rebuilt with this bench from the draw's ``mutated.v`` (the bench notes give
the faults).

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - control, before
     - all, after
     - control, after
   * - sign-off's own
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - ``--seed 1``
     - 27 of 30
     - 16 of 20
     - 29 of 30
     - 19 of 20
   * - ``--seed 2``
     - 24 of 30
     - 17 of 20
     - 26 of 30
     - 18 of 20
   * - ``--seed 3``
     - 24 of 30
     - 17 of 20
     - 26 of 30
     - 17 of 20

Every draw now meets both bars. The command's own proof replaced the same
mutants before and after the work, one at sign-off's draw and at seed 3 and
two at seeds 1 and 2, and it set none aside.

The survivors that the new checks kill, each caught in the draw after the
work (the run named first) and all but 101 of seed 2 seen failing before on
the draw's mutated RTL rebuilt with the new bench:

.. list-table::
   :header-rows: 1

   * - draw, number
     - change
     - now caught by
   * - seed 1, 2
     - hop table's repetition count kept over a ``CELL_ID`` write
     - ``apb``, restart (build ended 1,631 cycles after the restart)
   * - seed 1, 25
     - ``PERIOD`` codes 2 and 3 swapped in the enable check
     - ``apb``, enable limits
   * - seed 1, 96
     - link 3's stamp counter stuck in bit 1
     - ``workload``, latency of the batches that link 3 stamps
   * - seed 1, 102
     - link 0's hold timer loaded during the differencing burst
     - ``trace`` and ``reset_apb``, release bound (43 cycles late)
   * - seed 1, 105
     - one slot's threshold loaded by every write to its slot
     - ``apb``, slot register order
   * - seed 2, 9
     - link 1's hold matched against the wrong carrier
     - ``reset_apb``, hold pairs (101 cycles)
   * - seed 2, 16
     - one bit of the outer CORDIC stuck at 0
     - ``reset_apb``, fine estimate of saturated sums
   * - seed 2, 101
     - link 0 marks the wrong bursts as starting a differencing job
     - ``reset_apb``, hold checks
   * - seed 3, 25
     - one bit of partition 2's differential product stuck at 1
     - ``errors``, batch with every threshold at zero
   * - seed 3, 30
     - APB let onto the carrier port while the scheduler holds it
     - ``workload``, slot registers read in traffic

The survivors left standing are listed with their causes in the bench notes
(Mutants left standing). Two of them are proved unobservable by a tool:
``make mutant-equivalence`` proves the register file with mutant 22 of
sign-off's draw (start frame bit 1) and with mutant 30 of seed 2 (occurrence
length bit 3) equal to the RTL, with the equivalence checker after a reset,
and shows a planted mutant (start frame bit 2) not equal. The same claim was
first made with Yosys's register-paired equivalence check, which gave the
same three results (5,465 and 5,455 cells proven, 1 unproven for the planted
one), and which the equivalence checker now replaces::

  regs_start_frame_bit1: Verdict: EQUIVALENT (exit 0)
  regs_occurrence_bursts_bit3: Verdict: EQUIVALENT (exit 0)
  regs_start_frame_bit2_planted: Verdict: NOT-EQUIVALENT (exit 1)

The four survivors that r10 judged unobservable came back as 17, 22, 98 and
103 of sign-off's draw, with new numbers at seeds 1 to 3 for the same kinds
of change. 22 is now proved. 98 and the hold survivors of seeds 2 and 3 pass
the new hold checks on every link, so each is taken to sit in a link's second
hold entry, which serves a second carrier and never binds at four lanes. 17
and 103 got no new test and no proof.

Mutant 24 of sign-off's draw
----------------------------

Mutant 24 holds ``!issue_fetch`` at 1 in the condition that takes the
combiner's batch sequence from ``BACK_FETCH`` to ``BACK_READY``. It is in
sign-off's current draw and survived before and after this work. It changes
a report only if a batch waits in its fetch while the readout of a later
record, with another carrier, is issued. No test can kill it, and no proof
finished.

``tests/formal`` holds a proof environment with the combiner, partition 0's
readout and bank wheel, the action queue, the scheduler and the register
file as RTL. Every other input is free: the links' requests, the occurrence
ends, the differencing jobs, the APB side and the bank data. Clock gates are
held open, so that every gated register loads in every cycle, and whether
the jobs are finished and the record write pointer are cut free as well.
Each of these is a superset of what the RTL can do. The assumptions are a
single core reset at the start, which the partitions share with the top, and
a non-empty slot set on the occurrence inputs, which the scheduler gives by
construction. The properties are that a batch in its fetch meets only the
fetch of its own readout (``record_issue == record_back + 1``), which names
the batch's own carrier, and that readout beats reach the header stage only
while the batch sequence waits for them. Neither needs an assumption that
the bench could state at the ports.

* ``abc bmc3`` found no counterexample in the first 301 cycles after reset
  (``make formal-fetch-bmc``, stopped at 900 s), which holds about four
  readout spacings.
* ``abc pdr`` did not finish. A first run without the cut points was
  stopped by its limit of 50 minutes of wall time, part of it paused, and a
  second with them reached frame 463 in about 35 minutes before it was
  stopped to free the core.
* The first attempt had no slot-set assumption. It found a trace in which a
  record with an empty slot set leaves the batch sequence in its trailers
  for ever, which the scheduler cannot produce.

The mutant survives every bench run of the draws before and after the work
(``mutants/runs/24.log.cmd`` of sign-off's draw, with the new bench in the
draw after it). It stays open in the design review (M1).

Bench time and cycles
---------------------

The cycles are each run's ``FIGURE cycles``. The seconds are sign-off's
``rtl_simulation_s`` of each draw's bench check, measured while the other
checks of the run, and other work, loaded the machine.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``workload``
     - 503,543
     - 503,571
   * - ``trace``
     - 35,258
     - 35,258
   * - ``reset_core``
     - 54,668
     - 54,668
   * - ``reset_frame``
     - 56,702
     - 56,702
   * - ``reset_apb``
     - 38,413
     - 38,413
   * - ``apb``
     - 37,272
     - 49,235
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
     - 127,849
   * - ``r10``
     - 66,024
     - 66,024
   * - all runs
     - 1,247,075
     - 1,259,066 (+0.96%)

.. list-table::
   :header-rows: 1

   * - draw
     - ``rtl_simulation_s`` before
     - after
   * - sign-off's own
     - 33.2
     - 31.1
   * - ``--seed 1``
     - 39.0
     - 28.0
   * - ``--seed 2``
     - 33.4
     - 26.0
   * - ``--seed 3``
     - 34.9
     - 27.1

``tests/run_bench.sh verilator`` passes all eleven runs on the final bench.
The cycles grow by 0.96%, within the 4% allowed, almost all of it in
``apb``. The
seconds vary more with the machine's load than with the bench, and every
figure stays under 40 s. After the work the bench check of the partition's
configuration took 31.4 s and that of the release 1.3 top 32.6 s, both
passing. ``make source-1_3`` still applies the release 1.3 patch with no
fuzz. One context line of its hunk for the bench notes, the ``apb`` run's
cycle count, was changed from 37,000 to 49,000 in ``eco/release_1_3.patch``.

Not done
--------

* Mutant 24 is neither killed nor proved unreachable. The bounded search
  covers 301 cycles, and the unbounded proof did not finish.
* 17 of sign-off's draw, 103 of sign-off's draw and of seed 1, the hold
  entries, and the survivors of seeds 2 and 3 other than the two proved ones
  rest on reading the changed line. The cause of 24 of seed 3 was not traced.
* 22 of seed 1 and 107 of seed 2 change the combiner's rounding offset for
  one block, and no case completes slots of different ``REPS`` codes in the
  blocks concerned. A case for them was not written.
* The model's unit tests (``make model-test``) were not run, because pytest
  is not installed on this machine. The cases were written again by the
  model, and only the ``staggered`` case changed.
* The bench was not run on the netlists. It uses only the top's ports.
