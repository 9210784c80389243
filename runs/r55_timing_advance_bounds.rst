r55: timing advance bounds of the arithmetic
============================================

Cause
-----

The specification held every preamble of a slot with ``FINE_ALWAYS`` = 0 at
the supported offset and 12 dB SNR per sample to a timing advance within
45 units of its true delay, the offset's bias of 39 units plus one coarse
step for rounding. It named no input level, and two cases break it while
every report word matches the specified arithmetic:

* one preamble on all four antennas at amplitude 4,150 (-18 dBFS), 12 dB
  SNR, ``R`` = 1, format 0, 50 Hz, reset ``GAIN``: every accumulator word
  saturates and the model reports 3,072 for a delay of 3,870.7 units,
  799 off;
* at ``R`` = 1 the rounding alone misses 45 units, without noise.

So the statement, not the design, was wrong.

What was run
------------

``scripts/ta_study.py`` puts one preamble of slot 0 on carrier 3, at one
level on all four antennas, with random phases per antenna, a random
preamble, ``CELL_ID`` and delay (uniform over 95% of the cyclic prefix), the
supported offset with either sign (50 Hz in format 0, 44 Hz in format 1)
and white noise at the stated SNR per sample (``A^2 / 2 sigma^2``), and
reads the reference model's detection word. Each plan is a fixed list of
trials from a seeded generator:

.. list-table::
   :header-rows: 1

   * - plan
     - levels (dBFS)
     - noise
     - ``R``, format
     - trials
   * - ``level``
     - -45 to -12 in 1.5 dB steps
     - 12 dB
     - 1 and 4, format 0
     - 736
   * - ``gain``
     - the same, ``GAIN`` 0x0D03 and 0x0C04
     - 12 dB
     - 1, format 0
     - 736
   * - ``clean``
     - -36 to -21
     - none
     - 1 to 8, both formats
     - 1,760
   * - ``span_clean``, ``span_more``
     - -30 to -22.5
     - none
     - 1 to 8 (``span_more``: 1 and 2), both formats
     - 1,200 and 2,400
   * - ``span_noisy``
     - -30 to -22.5
     - 12 dB
     - 1 and 4, both formats
     - 600

``runs/tables/ta_study.txt`` holds every plan's summary, written by
``scripts/ta_study.py --summary``. The plans took about 40 minutes on seven
cores.

Results
-------

At the reset ``GAIN`` (``FLUSH_SHIFT`` 3, ``PRODUCT_SHIFT`` 12) errors jump
to hundreds of units from -21 dBFS up, at every ``R``: the differential
products saturate. With ``FLUSH_SHIFT`` 4 the jump moves to -15 dBFS, and
with ``PRODUCT_SHIFT`` 13 to -18 dBFS. Below about -30 dBFS the floor of
each burst's flush costs more than the bias (without noise, ``R`` = 1 in
format 1 reached 93 units at -34.5 dBFS).

From -30 to -22.5 dBFS:

.. list-table::
   :header-rows: 1

   * - ``R``
     - noise
     - trials
     - within 45 units
     - largest error
   * - 1
     - none
     - 1,500
     - 1,464 (97.6%)
     - 110.7 units (format 1, -30 dBFS)
   * - 2
     - none
     - 1,500
     - 1,492 (99.5%)
     - 73.1 units (format 1, -30 dBFS)
   * - 4 and 8
     - none
     - 600
     - 600
     - 30.2 units
   * - 1
     - 12 dB
     - 300
     - 276 (92%)
     - 102.2 units
   * - 4
     - 12 dB
     - 300
     - 300
     - 40.0 units

At ``R`` = 1 every preamble takes the coarse estimate, which multiplies the
inner phase of two products by six. Format 1 has longer groups, so more
floors add into each tone sum. From ``R`` = 2 on, part of the preambles take
the fine estimate with its bias from the offset, and the rounding averages
over more products.

Fix
---

The specification (Residual frequency offset) now gives the level range at
the reset ``GAIN`` and how ``GAIN`` moves it, a bound for each ``R`` without
noise (115, 75 and 45 units, a little above the largest errors seen), and
the shares within 45 units at 12 dB SNR. The bounds are measured on a few
thousand trials, not proved, and a longer run may find a larger error. The
offset case of the bench (``r10_offset``) keeps its 45 units, which its
three preambles meet by 4 units at most. No test was added or changed.
