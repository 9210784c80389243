r23: partition mutant survivors, and the release runs again
============================================================

Cause
-----

The partition's release run r20 left mutant 22 alive, which inverts bit 0 of
the sample count in ``prd_ant_input`` on every clock. The count is then right
for the next sample only after an even number of cycles. A link takes the
samples of a correlated burst an even number of cycles apart, because its
ready rises only every other cycle while a sample waits. Only an eighth
sample that the hold of the bank wheel delays can arrive after an odd number
of cycles. In ``reset_apb`` every link started its bursts in step, and the
held eighth samples with an odd spacing changed no report word.

Fix
---

``reset_apb`` now offers the first sample of each burst 11 to 14 cycles after
the previous one, one step further on for each link, so that held eighth
samples reach the partition at both parities (24 of 32 odd). The run fails
unless both parities occur. On a copy of the RTL with the mutation,
``reset_apb`` fails on the detections of preambles 17 and 31 in slot 2
(timing advance 6 units off), and every other run passes. The testbench
description gives the details. The design was not changed.

The two control survivors were traced in simulations of the command's own
mutated RTL, outside the repository, with every port of the four partitions
and every SRAM access compared over all ten runs:

* 105 removes the asynchronous clear of ``u_input.burst_copy``. Its input
  ``burst_done`` is already low under reset, so the register differs only
  until the first clock edge after reset asserts, and can add one copy of the
  running sums into the held sums. The flush, itself reset, writes the tone
  banks only after a new burst has copied every held word again. A run with
  the core reset asserted in a ``burst_copy`` cycle kept every port and every
  bank write identical, and only idle data pins of three tone banks changed.
* 106 inverts the stored value of ``u_input.sequence_last`` wherever it is
  read, its own hold path included, so the flag toggles every cycle after a
  sample is issued. ``burst_done`` reads the delayed flag only at tone
  ``TONES_PER_LANE - 1``, where the tone count is odd at every lane count
  from one to six, and there the flag equals the true one. ``twiddle_last``
  differed in all 40 partition runs while ``burst_done``, every bank access
  and every port stayed the same.

Neither can change an output of the partition, so neither gets a test.

Result
------

With the new testbench both levels ran the release sign-off again on the
layouts of r20 and r21:

.. list-table::
   :header-rows: 1

   * - figure
     - ``prd_ant`` r20
     - ``prd_ant`` r23
     - ``prd_top`` r21
     - ``prd_top`` r23
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - mutants, all
     - 29 of 30
     - 30 of 30
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - RTL simulation time of the bench (s)
     - 25.3
     - 32.1
     - 32.1
     - 26.9

The simulation times are the command's own figure, with the other checks of
the run sharing the machine. Run alone on a quiet machine, the top's bench
took 33.2 s before the change and 31.4 s after it. Every other figure of the
two runs is equal to that of r20 and r21, since the layouts are the same.
The top's survivors are those of r10 (17, 22, 98 and 103).
