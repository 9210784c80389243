r43: release 1.4 RTL, its area at synthesis and the mutant draws before layout
=============================================================================

Release 1.3 was folded into the tree (ac9ec1b), and the power measures of
release 1.4 went into the RTL of both levels: ownership gating in the lanes,
gates on the banks' read data, the flush increments, the differencing
pipeline, the partition's input and readout registers, the combiner pipeline
and 44 groups of the top's control registers. doc/clock_gates_1_4.rst lists
every gate with its enable and what it replaced.

The locked bench passed at both levels after each step. The first partition
version loaded the flush increments in step 0 of a window, which is also the
cycle in which the lanes copy a finished burst's sums, so window 0 was
written with the previous burst's sums. Three runs failed on it::

  fail run/test=r4: BENCH FAIL, after: ERROR [60623] r4: report word 1 is 8182b50a, expected 8182b513
  fail run/test=reset_apb: BENCH FAIL, after: ERROR [37755] reset_apb: report word 8 is 8006a983, expected 80c5fcff
  fail run/test=errors: BENCH FAIL, after: ERROR [163582] errors: word 1 with the wrong tag is 80045300, with the zero sample 80045600

The increments now load in step 1, and every run passes.

Area at synthesis
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3 cells / registers / gates
     - release 1.4 cells / registers / gates
     - area change at synthesis
     - floorplan, spares counted (limit)
   * - ``prd_ant``
     - 26,531 / 5,104 / 66
     - 26,588 / 5,118 / 93
     - +1,308 um2
     - 61.97% (62.0%)
   * - ``prd_top``
     - 30,416 / 8,128 / 197
     - 29,721 / 8,129 / 241
     - -4,386 um2
     - 63.4% (64.0%)

The partition's first version came to 62.04% at the floorplan. Its offset is
the differencing unit's two address registers, which now load through gates
in place of their 54 hold multiplexers, and one read flag for each group of
three banks in place of one a bank. The top's offset is the hold
multiplexers of the registers whose gate is their only load condition.

Mutant draws
------------

Each draw ran ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` on the 1.4 RTL before its layout, at
sign-off's draw and with ``--seed 1`` to ``3``. Bars are 26 of 30 over all
modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - draw
     - ``prd_ant`` all / control
     - ``prd_top`` all / control
   * - sign-off's
     - 29 / 16
     - 27 / 18
   * - seed 1
     - 29 / 18
     - 29 / 18
   * - seed 2
     - 28 / 16
     - 27 / 19
   * - seed 3
     - 27 / 19
     - 26 / 17

Survivors in the new logic are these:

* Partition, ownership flags stuck at 1 (draw 0, 26 and control 111 of seed
  2, control 96 of seed 3) and a word gate's valid and ownership terms stuck
  at 1 (draw 0, control 91, and seed 1, control 105). Stuck open, a stage or
  a sum word clocks as in release 1.3 or also for tones that no flush writes.
  The tone counter passes a word's index only while the tone is valid, so the
  flushed sums do not change and these mutants change power only. Sign-off's
  proof did not decide them within its time.
* Top, seed 1 control 91, ``record_issue != record_back`` stuck at 1, which
  leaves the combiner's gate open. The reports do not change. The bound
  check that ``pipe_open`` follows the outstanding readouts catches it
  (``make unit-power-faults``, fault ``gate_never_closes``).

The other survivors are those of release 1.3 that the bench notes list. The
bench's runs took 42 to 49 s in the draws, on a machine shared with the
layout and other draws.

Not run here
------------

The bound checks of ``tb/prd_tb_power.sv`` are not in the sign-off bench
lists, because sign-off's design check refuses a bench that binds into the
design (``bench/inside``), so the draws above do not see them.
