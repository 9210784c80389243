Bank protocol
=============

The six banks of a partition are shared by three jobs on the four-cycle wheel
of the specification (The bank wheel): the flush adds each burst's partial sums
into the tone banks, differencing reads two groups' tone sums and accumulates
their products, and readout returns the accumulators to the top. The order in
which these jobs hand words to each other is the memory protocol of the block.
We check it with two Murphi models in ``model/murphi``:

* ``job_handoff.m``, the hand-offs as messages, without time;
* ``bank_wheel.m``, the wheel cycle by cycle, with every table and pipeline of
  the partition and the link's pacing and hold.

``make model`` runs both with Rumur (generated C built with ``gcc -O2
-mcx16``, two threads) and fails on any error, on a deadlock and on a run
longer than five minutes. The cycle model takes ``LANES`` and ``HOLD_CYCLES``
from ``prd_pkg``. Both models are then run once more with the hold removed or
one cycle short, and must fail.

Size
----

Both models use the smallest case in which requests meet:

* two carriers, each with one slot whose subcarrier set is block 3, and both
  using the same partition and jobs;
* one repetition, that is four groups, plus the CP and first symbol burst of
  the next group, whose flush is the one that can overtake differencing;
* two symbol bursts a group (the first, which writes, and the group end),
  standing for the 80;
* one partition and the top's request path.

This gives each carrier three differencing jobs (inner fresh, outer fresh,
inner add), one readout and nine flushes. Only the words of block 3 carry
contents. The other blocks' requests are still made in their slots, so bank
conflicts are checked for all 48 tones and preambles.

Message model
-------------

Each unit is a small state machine, and each hand-off is a one-place message.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - meaning
   * - burst done
     - lanes, flush
     - a burst's sums are in the lanes' copy, for this carrier, group and burst
   * - flush done
     - flush, differencing
     - the group's last burst is written, the job may read
   * - last read
     - differencing, link
     - the job has read every tone sum, the carrier's next burst may end
   * - job done
     - differencing, top
     - every product is written
   * - readout request
     - top, readout
     - the occurrence has ended, return its sums
   * - readout response
     - readout, top
     - one window of three preambles, inner and outer

A receiver that gets a message its state does not expect fails the check:
burst done while flushing, flush done while differencing or out of group order,
job done out of order or after the occurrence ended, a request while reading,
a response without a request or out of preamble order, last read while the link
holds nothing. The model checks:

* ownership: a tone sum belongs to the flush until its group's last burst is
  written, then to differencing until every job that reads it has done so
  (once as the current group of one job, once as the earlier group of the
  next). An accumulator belongs to differencing until the occurrence's last
  job is done, then to readout until read. The lanes' copy belongs to the
  flush from burst done to the flush's end;
* data: every tone sum that differencing reads holds all bursts of its group
  and of no other, every product is formed from two reads of the right groups,
  the first update of each class writes and the later one adds onto it, and
  every word that readout returns holds all products of the occurrence;
* order, by the messages above;
* deadlock: no state without a move before both carriers are read out, and
  from every state the end is reachable.

The model has no time, so it takes three facts from the cycle model as guards:
a burst ends only while the flush is idle, a flush of a group end finishes only
while differencing is idle, and the top requests a readout only while readout
is idle. Each says that a job is shorter than a correlated burst. The hold is
modelled as the link waiting for the last read before the carrier's next burst
ends.

Cycle model
-----------

One step of the model is one burst, run cycle by cycle to its last sample,
because nothing is chosen inside a burst. The link accepts a CP sample every
cycle and a correlated sample every ``CPS`` cycles, and holds the last sample of
a carrier's next correlated burst until ``HOLD_CYCLES`` after the last sample of
a burst that started a differencing job. Between bursts the model chooses
which carrier comes next and a pause of 0 to 3 cycles before a correlated burst,
which puts the acceptance in every wheel slot. Each carrier's CP is 4 or 16
bursts, chosen at the start.

The partition's timing follows the RTL. With ``a`` the cycle in which the last
sample of a burst is accepted, at four lanes:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - burst done, lanes copy their sums in the next cycle
     - ``a + 18``
   * - first flush read ``F``, tones 0 to 2
     - first slot 0 from ``a + 21``
   * - flush window ``w``
     - read ``F + 4w``, lanes' copy read ``F + 4w``, write ``F + 4w + 2``
   * - differencing start ``D0``
     - ``F + 64``
   * - differencing tone reads
     - slots 1 and 3 of windows 0 to 15, the last at ``D0 + 63``
   * - accumulator read-modify-writes
     - windows 3 to 18, the last write and ``job_done`` at ``D0 + 74``
   * - first readout window ``R0``
     - ``D0 + 80``, reads in slots 1 and 3 of 16 windows

Differencing reads each unit of the specification's table in half units of
three tones, one in each tone bank. A half is given as offsets of the earlier
group's tone:

.. list-table::
   :header-rows: 1

   * - ``g mod 4``
     - unit 0, first half
     - unit 0, second half
     - unit 1, first half
     - unit 1, second half
   * - 1 and 3
     - 0, 2, 4
     - 1, 3, 5
     - 6, 8, 10
     - 7, 9, 11
   * - 2
     - 0, 2, 4
     - 6, 8, 10
     - 1, 3, 5
     - 7, 9, 11

The unit's first window reads the first half in slot 1 and the second in slot 3
from the earlier group, its second window reads their partners (the tones the
preambles hop to) in the same slots from the current group. The first half's
three products are read, added and written in the second window after the unit
and the second half's in the third. Readout window ``w`` reads the inner words
of preambles ``3w`` to ``3w + 2`` in slot 1 and their outer words in slot 3.

The cycle model checks, in every cycle:

* no tone or accumulator bank is asked twice;
* a flush never writes a tone sum that differencing has still to read, the
  words of the slot's block being tracked as in the message model;
* a flush of a carrier never writes while that carrier's differencing has a
  tone read to come (the order stated for the link's hold in the interface
  document, Where requests meet);
* a flush never writes a block whose differencing reads are pending (the
  partition's own assertion);
* readout starts after the last differencing write of its carrier;
* every job ends before the next job of its class is due: one flush pending at
  a time and idle when due, the lanes' copy free when written, differencing
  idle when due, readout idle when requested, and never a request inside the
  top's spacing of 76 cycles;
* the data checks of the message model, on the same words;
* deadlock: no state without a move before the end, and no burst or drain
  that waits more than 1,000 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - message model
     - 77,659
     - 5 s
     - pass
   * - message model without the hold
     - 250 to 550
     - under 1 s
     - fails as expected (counterexample 1)
   * - cycle model, four lanes, ``HOLD_CYCLES`` = 128
     - 592,172
     - 115 s
     - pass
   * - cycle model, four lanes, ``HOLD_CYCLES`` = 127
     - about 3,100
     - under 1 s
     - fails as expected (counterexample 2)

Times are on two threads, which also make the state count at the first error
vary from run to run. These four runs are ``make model``. We also ran the
cycle model at the other lane counts (``make model MURPHI_LANES=N`` repeats the
first column) and with the hold and the job order check changed by hand:

.. list-table::
   :header-rows: 1

   * - lanes
     - ``HOLD_CYCLES`` = 128
     - ``HOLD_CYCLES`` = 127
     - no hold, without the job order check
   * - 1
     - pass, 311,150 states, 112 s
     - pass
     - not run
   * - 4
     - pass
     - fails
     - pass, 567,983 states, 98 s
   * - 5
     - pass, 736,079 states, 134 s
     - fails
     - not run
   * - 6
     - pass, 717,002 states, 131 s
     - fails
     - pass, 683,177 states, 119 s

The hold
--------

``HOLD_CYCLES`` = 128 is the smallest value at which the flush's first write
comes after the last tone read of the carrier's differencing job, at every
lane count that needs a hold. Every flush starts at the first slot 0 at least
21 cycles (at four lanes) after its burst's last sample. The job's last read
comes 127 cycles after the start of its group-end burst's flush, and the next
flush writes 2 cycles after its own start, so the two flushes must start at
least 128 cycles apart. Last samples 128 cycles apart give that in every phase
of the wheel. At 127, a group-end burst whose last sample is accepted in slot 0
waits 3 cycles for its flush while the next burst waits none, and the flushes
start only 124 cycles apart (counterexample 2). At one lane the link's own
pacing already spaces the two last samples by 369 cycles.

At word level no hold is needed. The flush and differencing both walk the
blocks in order at three tones a window, and differencing reads a block's tone
sums within 16 cycles of reaching it. Without a hold, a carrier's next flush
starts at least 52 cycles after its differencing job at four lanes (36 at six),
so it reaches each block long after that block's reads. Neither the word check
nor the partition's block assertion fails without a hold, which also means that
the partition's assertion cannot detect a hold that is too short. The hold
keeps the simpler job order that the interface document states, at a cost
of at most 11 cycles of link time per group end at four lanes when input comes
faster than real time.

Decisions
---------

* Both carriers' slots use block 3. Flush and differencing cover the blocks in
  the same order at the same rate, so the relative timing of a block's reads
  and writes is the same for every block, and block 3 is the last one before
  ``job_done`` and readout.
* The hop offset is 0, as in a first repetition. Any offset moves every
  preamble of a block by the same amount, so the three products of a half
  still fall in three different accumulator banks, and only the addresses
  inside a bank change.
* Word contents are abstract. A tone sum holds its group, the number of bursts
  added and the differencing reads still owed. An accumulator holds the set of
  group ends whose products it contains.
* The link is as fast as the specification allows: one CP sample a cycle with
  no pause at a burst boundary, and the DFE pauses only before correlated
  bursts. Longer pauses only spread the jobs further apart.
* The top's request path is a fixed delay of 6 cycles from ``job_done`` to the
  readout's start at the next slot 0, as in the RTL.

What the models leave out
-------------------------

* Several slots of one carrier sharing a differencing job, sets of more than
  one block, and hold entries of more than two carriers.
* More than one repetition, the 40 ms gap, and occurrences that follow each
  other, so a readout is never raced by the next occurrence's first write.
* The other 78 symbol bursts of a group, and any hop offset but 0.
* Four partitions with skewed links, resets, APB changes, the report path
  beyond the readout request, and the arithmetic of the sums.
* The RTL link's own pauses. It spends two cycles at every burst boundary and
  waits out the correlated pacing before the first sample of the next burst,
  so it is slower than the model. From reading the RTL, the last samples of a
  four-lane carrier's group-end burst and of its next correlated burst in
  format 0 are then at least 136 cycles apart (120 at five and six lanes), so
  the hold should engage only at five and six lanes. No simulation has checked
  this yet.

Counterexamples and tests
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - id
     - counterexample
     - test for the testbench
   * - 1
     - Message model without the hold (finding R5 of the design review). One
       carrier: the group-1 end burst is flushed, and before differencing
       reads, the first burst of group 2 ends and its flush writes the
       block's first three tones of parity 0, which the job still has to
       read.
     - One carrier in format 0, input offered as fast as accepted through a
       whole occurrence, at six lanes (build variant) and at four. Reports
       must match the model, and a bench assertion must see no flush write of
       the carrier while its differencing has a tone read to come.
   * - 2
     - Cycle model with ``HOLD_CYCLES`` = 127. The group-1 end burst's last
       sample is accepted at ``a`` in slot 0, so its flush starts at ``a +
       24`` and differencing at ``a + 88``, with the last read at ``a +
       151``. The next correlated burst's last sample is held to ``a + 127``
       (slot 3), its flush starts at ``a + 148`` and writes at ``a + 150``.
     - As test 1 at six lanes, with a DFE pause of 0, 1, 2 and 3 cycles before
       each group-end burst so that its last sample lands in every slot. The
       eighth sample of the carrier's next correlated burst must be accepted
       exactly 128 cycles after the group-end burst's last sample.
   * - 3
     - Cycle model with the products written by tone (the lowest three tones
       of the unit first). At ``g mod 4`` = 3 the tones 0, 1 and 2 give
       preambles 7, 6 and 9, so two products ask accumulator bank 0 in one
       window.
     - All 48 preambles present with distinct amplitudes through an
       occurrence of at least two repetitions whose hop offsets are not 0,
       every detection compared with the model.

Each kind of check was also seen to fail once, on a copy of a model changed
for the purpose:

.. list-table::
   :header-rows: 1

   * - change
     - error
   * - message model, lanes end a burst while the flush runs
     - lanes overwrite partial sums the flush still reads
   * - message model, flush of a group end while differencing runs
     - flush done while differencing
   * - message model, readout requested while reading
     - readout request while reading
   * - message model, readout requested after the outer job
     - readout reads a sum that differencing may still write
   * - message model, no last read message
     - deadlock (with the hold invariant removed, which fails first)
   * - cycle model, readout requested at the job's last read
     - readout starts before the last differencing write
   * - cycle model, tones read by tone order (0, 1, 2 in slot 1)
     - tone bank asked twice in one cycle
   * - cycle model, no hold and the flush walking the blocks from 3 down
     - flush writes a block whose differencing reads are pending, and with
       that check removed, flush overwrites a tone sum that differencing has
       still to read
   * - cycle model, the first burst of a group adding instead of writing
     - flush adds onto a tone sum of another group (lost update)
   * - cycle model, the lanes' copy never released, or a pacing of 6 cycles
     - lanes overwrite partial sums the flush still reads
   * - cycle model, top spacing of 200 cycles
     - the top's readout spacing holds a request back

Differences found in the documents
----------------------------------

* The specification (The bank wheel) says that a unit's products are written
  in the two windows after it, in preamble order. The RTL writes them in the
  second and third windows after the unit, by half unit as in the table above.
  That matches the specification's own timing table (last write at ``D0 +
  74``). Both orders put the three products of a window in three different
  banks for every hop offset.
* The top holds readout requests at least 76 cycles apart, which the
  specification does not state. The cycle model shows that this spacing never
  delays a request, because occurrence ends are at least 80 cycles apart.
