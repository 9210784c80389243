Greigite-PRD specification
==========================

Greigite-PRD is the NPRACH preamble detector of one sector. It takes CP-aligned
baseband samples from four receive antennas for sixteen NB-IoT carriers at
480 ksps each, correlates them against the 48 subcarriers of 3.75 kHz, forms
the differential products of the frequency hops of every preamble, and reports
each detected preamble with its timing advance to the L2 engine. Every carrier
runs up to three resources (coverage levels), each with its own period, start,
repetition count and subcarrier set. Software can take a failed receive path
out of detection with the antenna mask, without stopping the sector. The block
runs at 125 MHz on IHP SG13G2, and a sky130 build of the same RTL is kept as a
synthesized reference.

This page is the specification. The ports and registers are given in the
interface description, the review results in the design review, and the layout
in the description of the layout flow.

Structure
---------

The design has two levels. ``prd_ant`` is one antenna partition, hardened once
and placed four times (``u_ant0`` to ``u_ant3``). ``prd_top`` holds everything
else. The partition has no parameter that the top overrides. The lane count
``LANES`` is a constant of ``prd_pkg`` (planned 4, accepted 1 to 6).

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``prd_link`` (one per antenna)
     - top
     - registers a sample link at the die edge, finds frames and bursts,
       checks the carrier tag, paces the link and forwards samples with
       their burst action to the partition, as zero while its antenna is
       masked
   * - ``prd_sched``
     - top
     - per carrier and slot, tracks frame, repetition and symbol group,
       runs the hopping sequence and issues one burst action per burst
   * - ``prd_lane`` (``LANES`` of them)
     - partition
     - complex MACs of each sample against its tones
   * - ``prd_flush``
     - partition
     - adds each burst's partial sums into the tone banks
   * - ``prd_diff``
     - partition
     - forms the differential products at a group end and accumulates them
   * - ``prd_bank_arb``
     - partition
     - the fixed four-cycle wheel that shares the six banks
   * - ``prd_readout``
     - partition
     - returns all 48 preambles' sums of a carrier on the 64-bit read bus
   * - ``prd_combine``
     - top
     - sums the antennas, estimates timing advance and thresholds
   * - ``prd_report``
     - top
     - builds report batches in the 256x32 FIFO and releases them
   * - ``prd_apb``, ``prd_regs``
     - top
     - APB slave on ``pclk`` and the registers in the ``clk`` domain

Every SRAM and clock gate is instantiated through a wrapper with the same
module name for both kits (``prd_sram_1p512x32``, ``prd_sram_2p256x32``,
``prd_clkgate``), and the file list picks ``rtl/kit/ihp`` or
``rtl/kit/sky130``. Synchronizers are ``prd_sync`` and ``prd_reset_sync``.
Each bit of the ``REVISION`` register comes from a wrapper of its own,
``prd_revision_bit``, whose IHP version is a tie-high and a tie-low cell, so
that a later release can change the value in metal alone.

From release 1.2 the partition also has four spare inputs ``spare_in[3:0]``
and four spare outputs ``spare_out[3:0]``. They do nothing in this release:
the top ties the inputs low and leaves the outputs open, and the partition
drives its outputs low. They exist so that a metal-only change can carry a
new signal across the boundary of a partition that is placed four times.
Both levels also hold islands of spare cells, which the layout adds and which
the description of metal-only changes covers.

Releases
~~~~~~~~

This page describes release 1.4. Its function, report words and their
cycles, register map and targets are those of release 1.3, and ``REVISION``
reads 0x0104. It recovers power by clock gates and held operands (see Tone
correlation and Power), with a new synthesis and layout of both levels inside
the same outline, ports, clocks and spare islands.

Release 1.3 added ``ANTENNA_MASK`` at 0x02C (see Antenna mask) to release 1.2,
as a change in metal alone on release 1.2's routed top, and reads 0x0103 from
``REVISION``. Release 1.2 has no ``ANTENNA_MASK``. There, an access to 0x02C
completes with ``apb_pslverr`` like every unmapped address from 0x02C on,
``REVISION`` reads 0x0102, and a link zeroes a sample only for a wrong carrier
tag.

Sample format and timing
------------------------

A sample is 32 bits, I in bits 31:16 and Q in bits 15:0, both signed. A carrier
delivers 480 ksps, so a 10 ms frame has 4,800 samples, or 600 bursts of eight
samples. The four links carry the same sequence of bursts, with the carriers
interleaved in any order that the DFE chooses, and a frame marker
(``smpK_frame``) comes with the first sample of each frame on each link.

An NPRACH symbol group is a cyclic prefix followed by five symbols of 128
samples. The cyclic prefix is 32 samples in format 0 and 128 in format 1, so a
group is ``CP`` bursts (4 or 16) followed by 80 symbol bursts, 84 or 96 bursts
in all (1.4 ms or 1.6 ms). Only symbol bursts are correlated. The format is set
for each carrier.

Tone correlation
----------------

Tone ``n`` (0 to 47) lies at (n - 23.5) x 3.75 kHz. At 480 ksps it turns by
(2n - 47)/256 of a cycle per sample. For sample ``m`` (0 to 7) of symbol burst
``k`` (0 to 79) of a group, the twiddle index is

``idx = ((2n - 47) * (8k + m)) mod 256``

The twiddle table is built from a quarter wave ``Q[j] = floor(127 sin(pi j /
128) + 0.5)`` for j = 0 to 64. With ``q = idx >> 6`` and ``r = idx & 63``,
``sin(idx)`` is ``Q[r]``, ``Q[64 - r]``, ``-Q[r]`` or ``-Q[64 - r]`` for q = 0
to 3, and ``cos(idx) = sin((idx + 64) mod 256)``.

Each sample ``x = xi + j xq`` is multiplied by the conjugate twiddle, and each
product is shifted right arithmetically (floor) by 11:

``term_re = (xi * cos + xq * sin) >>> 11``
``term_im = (xq * cos - xi * sin) >>> 11``

The partial sum ``P`` of a tone over the eight samples of a burst is the sum of
its eight terms. It always fits 16 bits (at most 23,040 in magnitude).

The lanes compute these products. Lane ``l`` owns the tones ``l * TPL`` to
``l * TPL + TPL - 1`` (below 48), where ``TPL = ceil(48 / LANES)``, and does one
MAC a cycle. A correlated sample therefore takes ``CPS = max(10, TPL)`` cycles
(12 at four lanes). The lanes hold the partial sums of one burst while the
previous burst's sums are flushed, so the partial sums are double buffered.
Every lane steps through all its tones for every correlated burst, using for
each tone the burst index ``k`` of the slot that owns the tone. Only tones of
slots whose burst is a symbol burst are flushed.

A tone is multiplied and summed only if the flush of its burst will write it.
The flush reads the burst's ownership (``burst_flush``, one bit a block of
twelve tones) from the burst action of the burst's first sample, and the same
bits are taken into the MAC stage at that sample. Each tone carries its bit
through the twiddle, product and sum stages, so a burst that starts while the
previous burst's last tones are in flight keeps each burst's own decision. For
a tone without its bit, the lane holds the twiddle and product registers and
leaves the tone's sum word unclocked. Its sum word then keeps an older value,
which no flush writes. The flushed sums are therefore those of release 1.3 in
every case, including a slot enabled, disabled or restarted within a symbol
group and a block that two slots cover.

Tone sums
---------

The tone banks hold, for every carrier, the running sum of each tone for the
current and the previous symbol group. A word is ``{re[15:0], im[15:0]}``.
Tone ``n`` of carrier ``c`` with group parity ``g`` lies in bank ``n mod 3`` at
address ``{c[3:0], g, n div 3}``, so three banks of 512 words hold all 1,536.

The flush of a burst updates each flushed tone as

``T = sat16(T + (P >>> F))``, or ``T = sat16(P >>> F)`` when ``k = 0``

where ``F`` is the flush shift (``GAIN.FLUSH_SHIFT``, reset value 3) and
``sat16`` clamps to -32768 and 32767. The first burst of a group writes and so
clears the sum of the group two back, which needs no other clearing.

Hopping and preambles
---------------------

A slot's subcarrier set is ``SET_COUNT + 1`` blocks of 12 tones starting at
block ``SET_OFFSET``. Preamble ``p`` (0 to 47) of a carrier is named by its
first tone in the first group of an occurrence. Its tone in group ``g`` of
repetition ``t`` follows the hopping rule of 3GPP TS 36.211, section
10.1.6.1, inside its block of 12. With ``b = p div 12`` and ``q = p mod 12``:

.. list-table::
   :header-rows: 1

   * - group in repetition
     - tone offset in the block
   * - 0
     - ``x0 = (q + h(t)) mod 12``
   * - 1
     - ``x1 = x0 xor 1``
   * - 2
     - ``x2 = (x1 + 6) mod 12``
   * - 3
     - ``x3 = x2 xor 1``

and the tone is ``12 b + x``. The hop offset is ``h(0) = 0`` and ``h(t) =
f(t)`` for t of 1 or more, with

``f(t) = (f(t - 1) + (sum over i = 1..9 of c(10t + i) 2^(i-1)) mod 11 + 1) mod 12``, ``f(-1) = 0``

and ``c(n)`` the length-31 Gold sequence of 3GPP TS 36.211, section 7.2, with
``c_init`` equal to ``CELL_ID``, started afresh for every occurrence. Because
``c`` does not depend on the slot, ``h(0)`` to ``h(127)`` are computed once into
a table of 128 entries whenever ``CELL_ID`` is written (and after reset, for
``CELL_ID = 0``). The balance table of the timing advance (see Residual
frequency offset) is built in the same pass, from each ``h(t)`` as it is
computed. Both tables take 2,886 cycles together, during which
``STATUS.HOP_BUSY`` is set and a slot cannot be enabled. ``HOP_BUSY`` clears
at most 3,000 cycles after the ``CELL_ID`` write is performed or the core
reset ends.

Differencing and accumulation
-----------------------------

At the end of group ``g`` (``g mod 4`` = 1, 2 or 3) of a slot, every preamble of
the slot gets one differential product. Let ``A`` be the sum of its tone in
group ``g - 1`` (parity ``(g - 1) mod 2``) and ``B`` the sum of its tone in
group ``g`` (parity ``g mod 2``). When the hop is upward the product is ``D =
A conj(B)``, and when it is downward ``D = B conj(A)``. Both products then turn
the same way with a delay, so every product of one hop class adds coherently.
In integers, ``A conj(B)`` is

``re = a_re b_re + a_im b_im``, ``im = a_im b_re - a_re b_im``

The hop from group 0 to 1 and from 2 to 3 is the inner class (one subcarrier)
and the hop from 1 to 2 the outer class (six subcarriers). The product is
scaled and saturated before its read-modify-write,

``E = sat16(D >>> (G + S))``

with ``G`` the product shift (``GAIN.PRODUCT_SHIFT``, reset value 12) and ``S =
log2(2R)`` for a slot of ``R`` repetitions. Each preamble has an inner and an
outer accumulator word, ``{re[15:0], im[15:0]}``. The first update of each class
in an occurrence writes ``E`` (the inner word at the end of group 1, the outer
word at the end of group 2 of repetition 0), and every later one adds,
``sat16(acc + E)``. The accumulators therefore need no clearing, and a previous
occurrence or uninitialized memory never leaks into a report. With ``2R`` inner
and ``R`` outer products each scaled by ``1/(2R)``, a word keeps one
repetition's resolution and cannot wrap at 128 repetitions.

The inner word of preamble ``p`` of carrier ``c`` lies in accumulator bank ``p
mod 3`` at address ``{0, c, p div 3}``, and the outer word in bank ``(p + 1) mod
3`` at address ``{1, c, p div 3}``.

Residual frequency offset
~~~~~~~~~~~~~~~~~~~~~~~~~

A residual frequency offset ``f`` turns a group's sum by ``phi = 2 pi f T``
against the group before, with ``T`` the group length. Within a repetition the
two inner hops go in opposite directions, so the conjugation makes their
offset terms cancel in phase and scales the inner sum by ``cos(phi)``. The
supported residual offset is 50 Hz in format 0 and 44 Hz in format 1, where
``phi`` is 0.440 and 0.442 rad and the inner sum loses about 1 dB. In format 0
the sum vanishes at 179 Hz. Separate sums for each hop direction would need
twice the accumulator words, which the banks do not have.

The outer hop has no partner within a repetition. It goes up in frequency
exactly when ``(q + h(t)) mod 12 < 6``, because ``x1`` stays in the same half of
the block as ``x0`` and ``x2`` lies six tones above or below ``x1``. An upward
product turns by ``-phi`` and a downward one by ``+phi``. Over an occurrence of
``R`` repetitions the outer word of preamble ``p`` therefore turns by
``-atan(d tan(phi) / R)``, where the imbalance of its offset ``q = p mod 12`` is

``d(q, R) = sum over t = 0..R-1 of (+1 if (q + h(t)) mod 12 < 6, else -1)``

The imbalance depends only on ``q``, ``R`` and the hop table, and not on the
carrier, the block or the occurrence. Offsets ``q`` and ``q + 6`` always hop in
opposite directions, because exactly one of ``(q + h) mod 12`` and ``(q + 6 +
h) mod 12`` is below 6, so ``d(q + 6, R) = -d(q, R)`` and six offsets are
enough. With ``u(q, R)`` the number of upward outer hops of offset ``q`` in the
first ``R`` repetitions, ``d = 2u - R``, and the balance table holds one flag
for each ``REPS`` code ``k`` from 1 to 7 (``R = 2^k``) and each ``q`` from 0 to
5, 42 flags in all:

``fine(k, q) = (8 |2 u(q, 2^k) - 2^k| <= 2^k)``

The other flags follow as ``fine(k, q + 6) = fine(k, q)`` and ``fine(0, q) =
0``. At R = 1 the imbalance is always +1 or -1, which is why the row of code 0
is never set. The imbalance has the parity of ``R``, so at R = 2, 4 and 8 a
flag is set only where ``d`` = 0.

The table is built together with the hop table. Six 8-bit counts ``u(q)`` start
at 0, and each one increments when ``(q + h(t)) mod 12 < 6``, in the order t =
0 to 127. The six flags of code ``k`` are latched once ``h(2^k - 1)`` has been
counted. A preamble whose flag is set takes the fine timing advance, and any
other takes the coarse estimate from the inner phase alone (see Readout,
combining and thresholds), unless its slot has ``FINE_ALWAYS`` set.

With the flag set, ``|d| / R`` is at most 1/8, and the offset moves the outer
phase by at most ``atan(tan(phi) / 8)``. In format 1 at 44 Hz that is
``atan(0.4736 / 8)`` = 0.0591 rad, or 0.00941 of a turn. One turn of the
22.5 kHz outer phase is 44.4 us or 4,096 units of ``ta``, so the bias is at
most 0.418 us (38.5 units). In format 0 at 50 Hz it is 0.416 us (38.3 units).
The bound can be reached from R = 16 on, where ``|d| = R / 8`` is possible, and
it stays below one step of the timing advance command (16 Ts, 0.52 us). The
coarse estimate has no bias from the offset. Its resolution is 6 units (65 ns),
and its noise is about 4.2 times (6 / sqrt(2)) that of the fine estimate,
because the inner phase is multiplied by six while the inner word averages
``2R`` products against the outer word's ``R``.

For a weak preamble that noise costs more than the bias it removes. The design
review worked two cases with white noise added to each group's tone sum, a flat
channel and a residual offset of 50 Hz. These are trial figures of the review,
not conformance figures. The share of detections more than 3.646 us (336
units) from the true delay was:

.. list-table::
   :header-rows: 1

   * - trial
     - fine estimate
     - coarse estimate
   * - preamble 0 of ``CELL_ID`` 0 at R = 8 (``d`` = +4), group SNR 6 dB
     - 0.3%
     - 25%
   * - R = 1, group SNR 10 dB
     - 31%
     - 50%

A slot's ``FINE_ALWAYS`` bit (``SLOT_SET``) therefore makes every detection of
the slot take the fine estimate, with its lower noise and its bias from the
offset. It suits coverage levels that run at low SNR. It is 0 after reset,
which gives the rule above.

The datapath's own rounding adds to that bias, and it depends on the input
level. At the reset ``GAIN`` the range that serves lies from -30 to -22.5
dBFS per antenna (1,040 to 2,460 of 32,767), with the preamble at one level on
every antenna. From about -21 dBFS up the differential products saturate, and
a preamble can report a timing advance more than 1,000 units off. Below the
range the flush's floor, which moves each tone sum by about half an LSB a
burst on each part, costs more than the bias. Each step of ``FLUSH_SHIFT``
moves the whole range up by about 6 dB, and each step of ``PRODUCT_SHIFT``
moves its upper end up by about 3 dB.

For verification, a preamble of a slot with ``FINE_ALWAYS`` = 0 at the
supported offset, in that range and without noise, reports a timing advance
within these bounds of its true delay. They come from the reference model's
arithmetic, which the RTL matches word for word, and they are measured
(r55), not proved.

.. list-table::
   :header-rows: 1

   * - ``R``
     - bound
     - largest error seen
   * - 1
     - 115 units (1.25 us)
     - 111 units in 1,500 trials
   * - 2
     - 75 units (0.81 us)
     - 73 units in 1,500 trials
   * - 4 and more
     - 45 units (0.49 us)
     - 30 units in 600 trials

At ``R`` = 1 the coarse estimate multiplies the inner phase of only two
products by six, so the rounding counts most there, and most in format 1,
whose groups take more bursts. With noise no bound holds for every
detection. At 12 dB SNR per sample on each antenna, 92% of 300 detections at
``R`` = 1 and all 300 at ``R`` = 4 were within 45 units.

The bank wheel
--------------

Each bank serves one request a cycle. A read-modify-write reads in cycle 0
(the macro captures the address at the start of the cycle), registers the read
data at the macro's pins at the start of cycle 1, adds and selects in cycle 1
and writes in cycle 2. Every bank follows a four-cycle wheel, counted by a
two-bit counter that leaves reset at 0 in every partition, so all banks and
partitions share one phase.

.. list-table::
   :header-rows: 1

   * - slot
     - tone bank
     - accumulator bank
   * - 0
     - flush read
     - differencing read
   * - 1
     - differencing read
     - readout read
   * - 2
     - flush write
     - differencing write
   * - 3
     - differencing read
     - readout read

A window is one turn of the wheel. In a window each tone bank gives one flush
read-modify-write and two differencing reads, and each accumulator bank one
differencing read-modify-write and two readout reads.

* Flush of a burst: window ``w`` (0 to 15) updates tones ``3w``, ``3w + 1`` and
  ``3w + 2`` in banks 0, 1 and 2. A flush takes 16 windows (64 cycles) plus its
  pipeline, and starts at the first slot 0 after the burst's last MAC.
* Differencing of a group end: the job visits the four blocks of the carrier
  in order, four windows a block, 16 windows in all, whether or not a block
  takes part. A block takes part when its slot ends a group with ``g mod 4`` of
  1, 2 or 3 in this burst. A block is read in two units of six tones, each in
  two windows: the first window reads the six tones of the previous group's
  parity, the second those of the current parity. The units are chosen so that
  every window reads two tones of each tone bank and the three products of a
  half unit go to three different accumulator banks:

  .. list-table::
     :header-rows: 1

     * - ``g mod 4``
       - units, as offsets of the previous group's tone
     * - 1 and 3
       - {0, 1, 2, 3, 4, 5} and {6, 7, 8, 9, 10, 11}
     * - 2
       - {0, 2, 4, 6, 8, 10} and {1, 3, 5, 7, 9, 11}

  The products of a unit are written in the second and third windows after
  it, three a window, in preamble order: the three lowest preambles of the
  unit first. The extra window gives the one complex multiplier four stages.
  Their accumulator banks then differ in every window and for every hop
  offset, which the other natural order (by tone) does not give at ``g mod
  4`` = 3. The job starts at the first slot after the flush of the group's last
  burst has written, and its last write lands about 74 cycles after its start.
  Several slots of one carrier that end groups in the same burst share one job.
* Readout of a carrier: window ``w`` reads preambles ``3w`` to ``3w + 2``,
  inner words in slot 1 and outer words in slot 3. All 48 preambles are
  returned, 16 windows in all.

Each job, with its pipeline, is shorter than the shortest correlated burst (80
cycles), so no job waits for an earlier job of its class and none waits for
another class. A job can start 0 to 3 cycles after it is due, with the phase of
the wheel.

Job order and the hold
~~~~~~~~~~~~~~~~~~~~~~

Inside a partition the jobs of one carrier keep this order: the flush of a
group's last burst writes before the group's differencing reads, and a
carrier's readout starts only after the top has seen the differencing done in
all four partitions. One case needs a hold. The first burst of a new group
writes the older parity, which the differencing of the group that just ended
still reads. With one carrier offered faster than real time its CP bursts pass
in a few cycles, so the flush could overtake those reads. The link front end
therefore holds the last sample of the next correlated burst of a carrier until
``HOLD_CYCLES`` cycles (``prd_pkg``) after the acceptance of the last sample of
a burst that started a differencing job of that carrier (a group end with
``group_mod`` of 1, 2 or 3). Each link keeps two such entries.

The value is 128. The job's last tone read comes 127 cycles after the first
wheel slot of its burst's flush, the next flush writes 2 cycles after its own
first slot, and the wheel can start the earlier flush up to 3 cycles later than
the next one, so 127 - 2 + 3 = 128. The pipeline ahead of the flush is the same
for both bursts and cancels. The cycle model of the wheel (``make model``)
checks the value, and an assertion in the partition fails if a flush writes a
word whose differencing read is still pending.

.. list-table::
   :header-rows: 1

   * - partition step (four lanes, cycle ``c`` = last sample at the partition port)
     - cycles
   * - last MAC written
     - ``c + 16``
   * - first flush read (``F0``)
     - ``c + 19`` to ``c + 22``, with the wheel
   * - last flush write
     - ``F0 + 62``
   * - first differencing window (``D0``)
     - ``F0 + 64``
   * - last differencing tone read
     - ``D0 + 63``
   * - last accumulator write, ``job_done``
     - ``D0 + 74``
   * - ``rd_req`` to first beat
     - 8 to 11, first beat always in wheel slot 1
   * - readout beats
     - 48 beats in three of every four cycles, the last 62 cycles after the
       first

Readout, combining and thresholds
---------------------------------

When a resource's occurrence ends, the top waits for the differencing job of
that burst to be done in all four partitions (``job_done``), then requests the
carrier's readout from all four at once (``rd_req``). The partitions answer on
the same cycles, 48 beats of ``{inner[31:0], outer[31:0]}`` on ``rd_data``.

For each preamble of a completing slot the combiner sums the four antennas'
inner words into ``I`` and their outer words into ``O``, with a rounding
offset, on the real and the imaginary part alike (``inner_a`` and ``outer_a``
are the words of antenna ``a``):

``I = sat18(inner_0 + inner_1 + inner_2 + inner_3 + 4R)``
``O = sat18(outer_0 + outer_1 + outer_2 + outer_3 + 2R)``

Here ``R`` is the repetition count of the occurrence being reported, and
``sat18`` clamps to -131072 and 131071. The offset puts back the half LSB that
the floor in ``E = sat16(D >>> (G + S))`` loses on average in each of a word's
``2R`` inner and ``R`` outer products, which would otherwise turn weak sums at
large ``R`` towards -(1 + j) and bias the coarse estimate. The combiner then
runs a CORDIC in vectoring mode on ``I`` and on ``O``:

.. code-block:: python

   ATAN = [floor(atan(2 ** -i) / (2 * pi) * 65536 + 0.5) for i in range(14)]

   def cordic(x, y):
       phase = 0
       if x < 0:
           x, y, phase = -x, -y, 32768
       for i in range(14):
           if y >= 0:
               x, y, phase = x + (y >> i), y - (x >> i), phase + ATAN[i]
           else:
               x, y, phase = x - (y >> i), y + (x >> i), phase - ATAN[i]
       return x, phase % 65536

Shifts are arithmetic (floor). The 12-bit phase is ``((phase + 8) >> 4) mod
4096`` in units of 1/4096 turn. From the inner result ``(mag, pi)`` and the
outer phase ``po``:

* ``metric = min(65535, mag >> 2)``
* a detection when ``metric >= THRESHOLD`` of the preamble's slot
* the fine estimate when the slot's ``FINE_ALWAYS`` is set or ``fine(k, p mod
  12)`` is set for the slot's ``REPS`` code ``k`` and preamble ``p``, that is
  ``n = (6 pi - po + 2048) >> 12`` and ``ta = (po + 4096 n) mod 24576``
* the coarse estimate otherwise, ``ta = (6 pi) mod 24576``

The timing advance ``ta`` is in units of 1/(24576 x 3.75 kHz), about 10.85 ns,
and covers 266.7 us. The inner phase gives the coarse delay and the outer phase
the fine one, and ``n`` picks the turn of the outer phase that the inner phase
points to. The inner and outer products both turn by ``2 pi df tau`` for a delay
``tau`` (df = 3.75 kHz and 22.5 kHz), which is why an upward hop uses ``A
conj(B)``. The coarse estimate is the fine formula with ``po`` replaced by
``(6 pi) mod 4096``.

The flag, ``FINE_ALWAYS`` and the ``R`` of the rounding offset are all taken
from the configuration of the occurrence being reported. A slot's
configuration stays locked from the action of its last burst until its batch
is written (see Slot changes), so a slot that is disabled and given another
``REPS`` right after that burst still reports with the ``R`` it ran with. The
new settings apply from its next occurrence, to the product scale, the
rounding offset and the choice of estimate alike. ``CELL_ID`` can change only
while no slot is enabled or has a report pending, so both tables always belong
to the occurrences being reported. The report does not mark the estimate. L2
can tell which one a detection carries from ``CELL_ID``, the slot's ``REPS``
and ``FINE_ALWAYS`` and the preamble by the rule above.

Masked antennas and the rounding offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounding offsets stay ``4R`` and ``2R`` whatever ``ANTENNA_MASK`` holds.
They put back what the floor loses in four antennas' products, but a masked
antenna's products are exactly zero and lose nothing. Each masked antenna
therefore leaves ``R(1 + j)`` on ``I`` and ``R/2 (1 + j)`` on ``O``, and ``m``
masked antennas leave ``mR(1 + j)`` and ``mR/2 (1 + j)``. The offset is a
constant shifted by the ``REPS`` code inside the adder, so the metal-only
change cannot make it follow the mask, and the bias is part of this
specification.

With all four antennas masked, every preamble of the slot gets exactly ``I =
4R(1 + j)`` and ``O = 2R(1 + j)``. With fewer masked, the bias adds to the
sum of the other antennas. It can lift a weak sum over the threshold, and it
pulls the phase of a weak sum towards 45 degrees, which moves its coarse
timing advance towards 3,072 units.

The metric that the bias alone gives, ``metric`` of ``I = mR(1 + j)`` through
the CORDIC above, is:

.. list-table::
   :header-rows: 1

   * - ``REPS`` code (``R``)
     - m = 1
     - m = 2
     - m = 3
     - m = 4
   * - 0 (1)
     - 3
     - 4
     - 4
     - 5
   * - 1 (2)
     - 4
     - 5
     - 6
     - 7
   * - 2 (4)
     - 5
     - 7
     - 9
     - 11
   * - 3 (8)
     - 7
     - 11
     - 16
     - 19
   * - 4 (16)
     - 11
     - 19
     - 30
     - 37
   * - 5 (32)
     - 19
     - 37
     - 56
     - 75
   * - 6 (64)
     - 37
     - 75
     - 112
     - 149
   * - 7 (128)
     - 75
     - 149
     - 224
     - 298

The table is generated with the model's arithmetic, run from the top folder
of the repository:

.. code-block:: shell

   python3 -c "from model.arith import cordic, metric; [print(k, 1 << k,
     *(metric(cordic(m << k, m << k)[0]) for m in range(1, 5))) for k in range(8)]"

From code 5 on each entry is within one of ``0.582 mR``, the magnitude of
``mR(1 + j)`` times the CORDIC's gain of 1.647, divided by four. Below that
the entries are larger, because the floor shift of a small negative ``y``
stays at -1 and adds one to ``x`` in every remaining iteration.

A slot's ``THRESHOLD`` must lie above the entry for its ``REPS`` code and the
largest number of antennas that may be masked while it is enabled, and a
threshold above the m = 4 entry holds for any mask. At or below the entry the
bias alone can make a detection. With all four antennas masked at ``REPS``
code 7 and a threshold of 298 or less, every preamble of the slot's set is
reported with metric 298 (0 in the detection word's metric field) and a timing
advance of 3,072 (coarse) or 4,608 (fine). With a threshold of 299 or more
that slot reports no detection.

Report batches
--------------

All the resources of one carrier that end in one burst form one batch. A batch
is one header, the detections in increasing preamble order, and one trailer for
each completing slot in increasing slot order, at most 1 + 48 + 3 = 52 words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - header
     - [31:30] = 01, [29:26] carrier, [25:23] completing slots (bit s for slot
       s), [22:13] frame number of the last burst, [12:3] burst index of the
       last burst in its frame, [2:0] = 0
   * - detection
     - [31:30] = 10, [29:28] slot, [27:22] preamble, [21:7] timing advance,
       [6:0] metric[15:9]
   * - trailer
     - [31:30] = 11, [29:28] slot, [27:24] carrier, [23:18] number of
       detections of the slot, [17:0] = 0

The report latency is counted from the acceptance of the batch's last sample,
that is the last sample of the completing burst on the latest of the four
links. The link front end time-stamps it, and the batch is released exactly
``L = 384`` cycles after that stamp. Its words then leave back to back, so
while ``rpt_ready`` stays high the header is taken in cycle ``stamp + L`` every
time, whatever the other carriers are doing. ``L`` is the same for every
``LANES`` from 1 to 6 and is readable in the ``LATENCY`` register. An assertion
in the report unit fails if a batch is not complete in the FIFO when it is due.

Batches come at least 80 cycles apart, because the completing bursts are
correlated bursts and the latest link's acceptances of two such bursts are at
least eight correlated samples apart. A batch of 52 words has therefore left
before the next one is due, and at most four batches wait in the FIFO. When
``rpt_ready`` is held low, words wait and later batches leave as soon as the
earlier ones have gone. A batch whose header would be written while fewer than
52 words of the FIFO are free is dropped whole (the words already taken into
the output stage count as queued), ``STATUS.REPORT_DROP`` is set
and ``DROP_COUNT`` increments. The occurrence is then lost, and the slot's
later occurrences report as usual. That decision may fall in any cycle from
the stamp to the stamp plus ``L`` (the trace test at four lanes writes the
header 185 cycles after the stamp).

Latency budget
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step (four lanes)
     - cycles
   * - port register, link, boundary registers, last sample's MACs
     - 20
   * - flush of the burst, with wheel wait
     - 70
   * - differencing of the group, with wheel wait
     - 77
   * - job done from all four partitions, readout request
     - 6
   * - readout, with wheel wait and boundary registers
     - 72
   * - antenna sum, CORDIC, threshold, timing advance
     - 22
   * - FIFO write of the last trailer
     - 8
   * - batch complete
     - about 275
   * - release ``L``
     - 384
   * - last word of a batch of 52
     - 435

With one lane the MACs of the last sample take 48 cycles instead of 12, and the
batch is complete after about 311 cycles, still well before ``L``. In the RTL
at four lanes the trace test writes the header 185 cycles and the last trailer
251 cycles after the stamp. Readout requests are at least 76 cycles apart,
which covers the partition's 68 cycles of readout and up to 4 cycles of wheel
wait.

Scheduling
----------

The scheduler follows every carrier's bursts in the order in which they first
appear on any link. It counts each carrier's bursts since the frame marker
(the burst index, 0 to 599) and keeps a 10-bit frame number, which increments
at every ``frame_strobe`` or loads ``FRAME_LOAD`` at the first strobe after that
register was written. The DFE raises the strobe after the last burst of a frame
on the leading link and before that link's next frame marker, so the number at
a strobe is that of the frame that follows. When the DFE raises
``frame_strobe``, every link must have passed the previous frame marker. A
link a whole frame behind would lock to an older marker.

Each carrier has three slots (coverage levels 0 to 2). A slot has a period of
``P`` frames (``PERIOD`` code 0 to 7 for 4, 8, 16, 24, 32, 64, 128 and 256
frames, that is 40 ms to 2.56 s), a start frame (less than ``P``), a start
burst (less than 600), a repetition count ``R = 2^REPS`` (1 to 128) and a
subcarrier set. An enabled slot starts an occurrence at the first burst of its
carrier whose burst index equals the start burst in a frame whose number
modulo ``P`` equals the start frame. The NPRACH start times of 8 ms and more
are thus a start frame of ``floor(ms / 10)`` and a start burst of ``60 (ms mod
10)``.

An occurrence is ``4R`` groups of the carrier's bursts. With ``R = 128`` a gap
of 2,400 bursts (40 ms) follows the 256th group. It counts the carrier's bursts
and does not depend on frame boundaries. When it ends, the slot waits for its
next period start. A period start that comes while the slot's occurrence runs
(after a ``FRAME_LOAD``, or at the wrap of the frame number) is ignored. An enable is refused when the occurrence (``4R`` groups and
the gap) is longer than the period.

Burst action
~~~~~~~~~~~~

For every burst the scheduler issues an action that goes with the burst's
samples to the partitions. It holds the carrier in bits 81:78 and one field
group of 26 bits for each slot ``s`` at bit ``26 s``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``sym``
     - the burst is a symbol burst of an occurrence of this slot
   * - 7:1
     - ``k``
     - symbol burst index in the group, 0 to 79
   * - 8
     - ``parity``
     - group index modulo 2
   * - 9
     - ``group_end``
     - the burst is the last symbol burst of a group (``k = 79``)
   * - 11:10
     - ``group_mod``
     - group index modulo 4
   * - 15:12
     - ``hop``
     - ``h(t)`` of the current repetition
   * - 16
     - ``first_rep``
     - the group is in repetition 0
   * - 20:17
     - ``shift``
     - ``log2(2R)``, 1 to 8
   * - 21
     - ``occ_end``
     - the burst ends the occurrence (``group_end`` of group ``4R - 1``)
   * - 23:22
     - ``set_offset``
     - first block of the subcarrier set
   * - 25:24
     - ``set_count``
     - number of blocks minus one

All other fields of a slot are 0 when ``sym`` is 0. A burst with ``sym`` set in
any slot is a correlated burst.

Slot changes
~~~~~~~~~~~~

A slot's configuration can be written only while the slot is disabled and has
no report pending. Disabling a slot abandons its running occurrence without a
report. An occurrence whose ``occ_end`` action has been issued always reports,
even when its slot is disabled afterwards, and its slot counts as having a
report pending until the batch is written to the FIFO or dropped. Enabling arms
the slot for its next period start. Enabling is refused, and nothing changes,
when the set overlaps a block of another enabled slot of the carrier, when the
set runs past block 3, when the occurrence is longer than the period, when the
start frame or start burst is out of range, or while ``HOP_BUSY`` is set.
``CELL_ID``, ``GAIN`` and ``CARRIER_FORMAT`` can be written only while no slot is
enabled or has a report pending.

Link front end
--------------

Each link registers its port signals at the die edge. ``smpK_ready`` comes from
a register.

While the core is in reset the link is not ready. After reset it accepts and
discards samples until the first frame marker that follows the first
``frame_strobe`` since the reset. That is the start of a frame whose number the
scheduler knows, so all four links start in the same frame even when the reset
fell between their markers. The link then counts samples in bursts of eight
from each frame marker. A marker that does not fall on a burst boundary sets
``STATUS.MARKER_ERROR`` for the antenna and is otherwise ignored, so bursts are
still counted from the marker that the link first locked to. Restarting there
would need a fresh burst action for a sample that may already be on its way
into the lanes.

The leading link asks the scheduler for each new burst's action with the
burst's carrier tag, and the other links take the same actions in the same
order from a queue. A link is not ready for two cycles at the start of every
burst when the action is already queued, and for four when it has to ask the
scheduler. A link whose tag differs from the action's
carrier for any sample of the burst sets ``STATUS.TAG_ERROR`` for the antenna,
and that sample is passed on as zero, so the partitions stay in step. Before
the link is in step with the frames it takes one sample every three cycles,
because it looks at each sample for the marker before taking it. A link
that would get more than eight bursts ahead of the slowest link is held not
ready.

Within a correlated burst the link accepts a sample at most every ``CPS``
cycles, and the first sample after a correlated burst also comes ``CPS`` cycles
after its last one, whatever burst follows. Other bursts are accepted at one sample a cycle and are not
correlated. The link also applies the hold of the bank wheel above. The
lanes never stall, so there is no queue between a port and its lanes.

The hold is the only reason to keep the last sample of a burst waiting. Once
it is offered, the link takes it at most one cycle after the later of ``CPS``
cycles after the seventh sample and the end of the hold, if one applies. The
one cycle comes from the registered ready, which rises only every other cycle
while a sample waits.

At four lanes a correlated burst takes 96 cycles and at most four more at its
start, so a link carries at least 8 samples in 100 cycles, 10.0 Msps, against
the 7.68 Msps of sixteen carriers.

Antenna mask
~~~~~~~~~~~~

``ANTENNA_MASK`` holds one bit for each antenna. While bit ``k`` is set, link
``k`` passes every sample on to its partition as zero, through the same gate
that zeroes a sample with a wrong carrier tag. Nothing else in the link
changes. It still paces the port, takes its burst actions, checks tags and
frame markers, and sets ``TAG_ERROR``, ``MARKER_ERROR`` and ``SYNCED`` as
before, so partition ``k`` sees the same bursts and actions in the same
cycles. The bank schedule, the report format and the latency ``L`` are
therefore unchanged. A masked antenna's tone sums, products and accumulator
words are exactly zero, and the only trace it leaves in a report is a bias
from the combiner's rounding offset (see Masked antennas and the rounding
offset).

The register is read-write. It resets to 0 with the core (``rst_n``) and keeps
its value through an APB reset alone. A write is accepted whenever the core is
out of reset, also while slots are enabled or have reports pending, unlike
``CELL_ID``, ``GAIN`` and ``CARRIER_FORMAT``.

Let ``P`` be the ``clk`` cycle in which the register file performs the write.
The mask bits load at the end of cycle ``P``. A sample taken at the port in
cycle ``P`` (valid and ready both high) sits in the port register in cycle
``P + 1`` and is loaded into the link stage as zero at the end of that cycle.
It is the first sample that the write affects. Every later sample follows the
new bit, and every sample taken up to cycle ``P - 1`` has entered the link
stage with the old bit by the end of cycle ``P``. Clearing a bit works the
same way, so the first sample passed on with its value is the one taken in
cycle ``P``. For example, in a CP burst taken at one sample a cycle from cycle
``P - 3`` on, samples 0 to 2 keep their values and samples 3 to 7 are zero.

The write completes on APB 93 to 101 ns after the end of cycle ``P``,
depending on the phase between ``pclk`` and ``clk``. Against the APB
completion only a window can be given, and the interface description gives it
with the other requests that meet.

A bit that changes in mid-occurrence leaves the antenna's signal in part of
that occurrence's groups. An occurrence whose first sample is taken after the
write is the first one that the antenna leaves wholly zero (or wholly its own,
after a clear).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - scan shift
   * - core
     - ``clk``
     - 8.0 ns
     - 40 ns
   * - APB
     - ``pclk``
     - 25.0 ns, asynchronous to ``clk``
     - 40 ns

``rst_n`` resets the core with asynchronous assertion and release synchronized
to ``clk``. The partitions get the synchronized reset, so their wheels leave
reset on the same edge. ``presetn`` resets the APB bridge alone, in the same
way on ``pclk``. In scan mode (``test_mode`` = 1) both reset synchronizers pass
their port straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Links are not ready, ``rpt_valid`` is low, the FIFO is emptied, every
       register returns to its reset value (``ANTENNA_MASK`` to 0, so every
       link passes its samples on again), and the hop and balance tables are
       built again for ``CELL_ID = 0``.
       APB accesses complete with ``apb_pslverr`` until the bridge sees the
       reset end (see the interface description, Where requests meet).
       After the reset, links discard samples up to the first marker after the
       first strobe.
   * - ``presetn`` alone
     - The APB bridge is reset and ``apb_pready`` is low. An access in
       flight is abandoned and never performed twice. No core state is
       lost (``ANTENNA_MASK`` keeps its value), and traffic and reports
       carry on.

The only clock crossings are the APB request and acknowledge (a four-phase
handshake with held data) and the two resets.

Modes are functional and scan shift (``scan_en`` = 1, ``test_mode`` = 1). Clock
gates take ``scan_en`` on their test enable. The scan chains are listed in the
description of the layout flow.

RTL freeze and outline
----------------------

The RTL is frozen at the commit that opened the slot registers' clock gates
during reset, the last change that the first full pass asked for. From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

The outline was derived from the synthesis of the frozen RTL at 62%
utilization in the partitions and 64% in the top's own area, and is fixed with
it. The derivation is in the description of the layout flow.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 3337.44 x 2067.66 um, 6,900,691 um2, 1.61:1
   * - partition (four, in the quadrants)
     - 1648.80 x 842.94 um
   * - spine
     - 3337.44 x 381.78 um
   * - channels (north and south)
     - 39.84 um wide

Size
----

The first estimate was about 26,000 cells for each partition and 18,000 for
the top. The partition came out on its estimate, at 26,607 standard cells and six
macros (r12). The top came out at about 31,000: 30,992 standard cells in the
synthesis behind r13, and 31,088 in the synthesis from which the outline was
derived, made before the last RTL change ahead of the freeze. The outline
holds either count.

No estimate was made for each unit, so the table below shows where the top's
cells went rather than how far each unit missed. It comes from a
synthesis of the frozen RTL with every unit kept as a module of its own. That
synthesis gives 31,802 cells and 8,113 registers, 2.6% and 40 registers more
than the flat one, because no logic is shared or merged across the module
borders.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - share of cells
   * - ``prd_combine`` (of which the two CORDICs)
     - 11,978 (8,682)
     - 1,856 (856)
     - 16
     - 37.7%
   * - ``prd_regs``
     - 6,201
     - 2,312
     - 144
     - 19.5%
   * - ``prd_link``, four copies
     - 4,124
     - 964
     - 4
     - 13.0%
   * - ``prd_sched``
     - 3,978
     - 1,154
     - 16
     - 12.5%
   * - ``prd_hop_table``
     - 2,466
     - 610
     - 1
     - 7.8%
   * - ``prd_report`` (and the FIFO macro)
     - 1,695
     - 392
     - 0
     - 5.3%
   * - ``prd_action_queue``
     - 808
     - 661
     - 8
     - 2.5%
   * - ``prd_apb``
     - 405
     - 160
     - 0
     - 1.3%
   * - reset synchronizers and port buffers
     - 147
     - 4
     - 0
     - 0.5%
   * - top
     - 31,802
     - 8,113
     - 189
     - 100%

Two units hold most of the excess. The combiner runs a CORDIC of 14
iterations in seven pipeline stages on each of the inner and the outer sum,
8,682 cells together, with the antenna sums, thresholds and timing advance
around them. The register file keeps 45 bits for each of the 48 slots, 2,160
flip-flops with one clock gate for each register word, and the shared carrier
port that selects one carrier's slots for the scheduler, the combiner and APB.
These two units alone come to about as many cells as the estimate for the
whole top. Note also that
every IHP flip-flop has a reset and takes 49 um², so the registers are 26% of
the top's standard cells but 64% of their area (r13's synthesis).

The table is of the frozen RTL. The balance table of the outer hops and the
choice between the fine and the coarse timing advance (review finding S3)
came after it and added about a thousand cells, mostly in ``prd_hop_table``
and ``prd_combine``. The top's synthesis then gave 32,078 cells (sign-off
``size`` check, r18), and its standard cells filled 65.4% of the top's own
area at the floorplan, above the 64% planned. The outline was kept.

Release 1.1 recovered the area in the combiner (r25). Each CORDIC stage had
carried a 16-bit angle word beside its vector and added a constant to it in
both of its iterations. The stages now carry one direction bit for each
iteration done, and the phase is summed from the fourteen bits after the last
stage, as 18,181 plus 32,768 for the half turn, less twice the angle of each
clockwise iteration, modulo 65,536. This is the same integer as the
definition above, and the stages and latency are unchanged. It removed 122
flip-flops and 22,990 um2 at the floorplan, and the top's standard cells now
fill 63.5% of its own area there (30,493 cells, r27).

Verification plan
-----------------

A bit-exact Python model (``model/``) implements the arithmetic above, the
scheduler and the report format. It writes the stimulus and the expected
report words of each test case into ``tests/cases``. The self-checking
testbench (``tb/``) is written from this specification and the model, and
compares every report word. Its runs are listed with the testbench. One run is
the full-load workload of sixteen carriers on four antennas whose occurrences
end in consecutive bursts. It prints the sustained rate per antenna and the
smallest and largest header latency:

``FIGURE ksps_per_antenna N``
``FIGURE report_latency_min N``
``FIGURE report_latency_max N``

The latencies include a run paced at 7.68 Msps with 16- and 17-cycle spacing,
which shifts the acceptance phase against the wheel. A trace test of under
50,000 cycles completes one carrier's three slots in the same burst, with input
offered as fast as it is accepted, and prints every report word with its cycle.
It runs on the sky130 reference netlist and on the IHP sign-off netlists, and
the two traces must be identical.

The antenna mask is checked inside the existing runs, since the top's bench
has little room for more. The APB and reset runs read and write
``ANTENNA_MASK`` at reset, with ignored bits, while slots are enabled, in the
first cycle after each reset, after a core reset in mid-traffic (cleared) and
after an APB reset alone (kept). The errors run replays a short case twice
more. In the first replay one antenna keeps offering across three writes
that mask it, pass it again and mask it for good, with a wrong tag on its
stamped sample (``TAG_ERROR`` still set). The bench places one sample of
each write on the free edge of the interface description's window and on
the edges just inside and just outside it, judges every sample around each
write by that window, and accepts either outcome of the free sample. The
second replay has all four antennas masked from the start at ``REPS`` code 1
with one slot's threshold at the offset's metric (7) and another's one above
it. An occurrence at ``REPS`` code 7 takes about 4.2 million cycles, which
the bench's 40 s cannot hold, so the same replay at ``REPS`` code 7 with
thresholds of 298 and 299 runs outside the bench (``make mask-r128``). The
model zeroes the same samples and predicts every report word and its cycle,
for either outcome of a free sample.
