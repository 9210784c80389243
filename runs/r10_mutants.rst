r10: surviving mutants
======================

The first mutant runs (``signoff run --only mutants``) caught 21 of 30 at the
top and 24 of 30 in the partition, against 26 needed::

  FAIL  mutants  fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
  FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Each survivor got a better test, and the design was not changed. The workload
now holds eighteen batches, so the combiner's sixteen records wrap. In r3 the
last link leads, so that link alone asks for the frame-start actions. A new
staggered case saturates accumulators upward in every bank, and starts three
slots of one carrier at different bursts. Every pass offered as fast as it is
taken now checks the link rate, and r8 and r10 check that a slot's
configuration stays locked until its batch has been written.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, after
   * - ``prd_top``
     - 21 of 30
     - 28 of 30
     - 18 of 20
   * - ``prd_ant``
     - 24 of 30
     - 30 of 30
     - 18 of 20

Four survivors are judged unobservable at the ports. Top 17 (read enable
during a write) changes only read data that nothing uses. Top 22 (start frame
bit 1 in the enable check) cannot change the verdict, because every period is
a multiple of 4 frames. The hold of the bank wheel on link 0 (control 99) and
the lane's accumulate valid stuck at 1 (control 104) change no report at four
lanes. The bench now takes 36 s on a quiet machine and up to 48 s under load,
close to the 40 s that sign-off asks for.
