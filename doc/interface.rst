Greigite-PRD interface
======================

This page gives what is seen at the ports and registers of ``prd_top`` in
release 1.4, and what happens wherever two requests can meet on one address or
resource. The arithmetic and the timing rules behind it are in the
specification.

Ports
-----

Every functional port is registered next to the pad side of the block. Inputs
are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active
   * - ``smpK_data``
     - in
     - 32
     - ``clk``
     - sample of antenna K (0 to 3), I in [31:16], Q in [15:0]
   * - ``smpK_carrier``
     - in
     - 4
     - ``clk``
     - carrier tag of the sample
   * - ``smpK_frame``
     - in
     - 1
     - ``clk``
     - set with the first sample of a frame
   * - ``smpK_valid``
     - in
     - 1
     - ``clk``
     - a sample is offered
   * - ``smpK_ready``
     - out
     - 1
     - ``clk``
     - the sample is taken in a cycle with valid and ready both high
   * - ``frame_strobe``
     - in
     - 1
     - ``clk``
     - one-cycle pulse between the frames of the leading link
   * - ``rpt_data``
     - out
     - 32
     - ``clk``
     - report word
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a report word is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the word is taken in a cycle with valid and ready both high
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access was refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - scan mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk``, ``pclk``
     - scan chains

Samples
~~~~~~~

A link follows the usual valid and ready rules. Once ``smpK_valid`` is high it
must stay high with the same sample until it is taken. ``smpK_ready`` may rise
and fall whether or not a sample is offered. A link that is ready takes at most
one sample a cycle. When it is not ready the sample simply waits. Samples are
never dropped by the link after the first frame marker that it accepts.

Reports
~~~~~~~

``rpt_valid`` stays high with the same word until it is taken. Words leave in
FIFO order. The first word of a batch (the header) is offered for the first
time exactly ``L`` cycles after its stamp, provided the earlier batches have
left. A word that ``rpt_ready`` holds back delays every later word by the same
number of cycles.

The word formats are given with the report batches in the specification. The
timing advance field of a detection word (bits 21:7) has the same format and
units whichever estimate it carries, and no bit of the report marks the
estimate. A detection carries the coarse estimate exactly when its slot's
``FINE_ALWAYS`` is 0 and ``fine(k, p mod 12)`` is clear for the slot's ``REPS``
code ``k`` and its preamble ``p``. L2 can build the same table from ``CELL_ID``
by the rule in the specification (Residual frequency offset). A slot with
``FINE_ALWAYS`` set reports the fine estimate for every detection, and a slot
at R = 1 with ``FINE_ALWAYS`` = 0 the coarse estimate for every detection.

APB
~~~

Accesses follow APB (AMBA 3): a setup phase with ``apb_psel`` high and
``apb_penable`` low, then an access phase that lasts until ``apb_pready`` is
high. An access to a global register takes eight ``pclk`` cycles, the setup
phase and seven cycles of access phase, because it is carried out in the
``clk`` domain. The bridge sees the access phase on the second ``pclk`` edge
after it starts and raises its request. The request crosses into ``clk``
through a two-stage synchronizer, the register file performs the access in
the third ``clk`` cycle after the request is captured, and the acknowledge
rises one ``clk`` cycle later and crosses back through another synchronizer.

With T the ``clk`` period and P the ``pclk`` period, the request is captured
on the first ``clk`` edge after it rises, so the cycle of the access ends
more than 3T and at most 4T after the ``pclk`` edge that raised the request,
and the acknowledge rises 4T to 5T after that edge. For every T from P/4 up
to but not including 2P/5 (6.25 to 10 ns with ``pclk`` at 25.0 ns), that is
between the first and the second ``pclk`` edge after the request, so
``apb_pready`` rises on the fourth ``pclk`` edge after the request, 4P after
it, and the counts above hold. An access to a global register then takes
200 ns, which is 25 ``clk`` cycles at 8.0 ns and 30 at 6.666 ns. The times
take each synchronizer to capture a level on the first edge after it
changes. A slot register access waits while the scheduler reads the carrier
port (one ``clk`` cycle) and while the combiner fetches a batch's
configuration (two cycles in a row), and these can follow each other, so it
takes up to three ``clk`` cycles more. The acknowledge then rises 7T to 8T
after the ``pclk`` edge that raised the request, which can bring it past the
second ``pclk`` edge after the request, and past the third once 8T exceeds 3P.
A slot register access therefore takes nine ``pclk`` cycles at most while T is
below 3P/8 (9.375 ns with ``pclk`` at 25.0 ns), and ten above. An access
made while the core is in reset takes four ``pclk`` cycles. ``apb_pslverr``
reports a refused access. A refused write changes nothing, and a refused read
returns 0.

Registers
---------

All registers live in the ``clk`` domain and are 32 bits wide. Bits not listed
read 0 and are ignored on write. Any address not listed completes with
``apb_pslverr``, and so does a write to a read-only register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50524431
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [3:0] ``TAG_ERROR`` per antenna (sticky), [7:4] ``MARKER_ERROR`` per
       antenna (sticky), [8] ``REPORT_DROP`` (sticky), [9] ``HOP_BUSY``, [13:10]
       ``SYNCED`` per antenna (bit k reads 1 from the ``clk`` cycle in which
       link k takes the frame marker that it locks to, until ``rst_n``)
   * - 0x008
     - ``STATUS_CLEAR``
     - WO, reads 0
     -
     - write 1 to clear the sticky bit at the same position; bit 8 also
       clears ``DROP_COUNT``
   * - 0x00C
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] dropped batches, saturating
   * - 0x010
     - ``CELL_ID``
     - RW
     - 0
     - [8:0] physical cell identity, ``c_init`` of the hopping sequence
   * - 0x014
     - ``FRAME_LOAD``
     - RW
     - 0
     - [9:0] frame number loaded at the next ``frame_strobe``; a write arms
       the load
   * - 0x018
     - ``FRAME_NUMBER``
     - RO
     - 0
     - [9:0] current frame number
   * - 0x01C
     - ``GAIN``
     - RW
     - 0x00000C03
     - [2:0] ``FLUSH_SHIFT``, [11:8] ``PRODUCT_SHIFT``
   * - 0x020
     - ``CARRIER_FORMAT``
     - RW
     - 0
     - bit c: carrier c uses format 1 (16 CP bursts)
   * - 0x024
     - ``LATENCY``
     - RO
     - 384
     - [9:0] report release count ``L`` in cycles
   * - 0x028
     - ``REVISION``
     - RO
     - 0x00000104
     - [15:8] major and [7:0] minor release of the layout (1.4)
   * - 0x02C
     - ``ANTENNA_MASK``
     - RW
     - 0
     - [3:0] bit k set: link k passes every sample on as zero
   * - 0x100 + 0x30 c + 0x10 s
     - ``SLOT_ENABLE``
     - RW
     - 0
     - [0] slot ``s`` of carrier ``c`` enabled
   * - 0x104 + 0x30 c + 0x10 s
     - ``SLOT_TIMING``
     - RW
     - 0
     - [2:0] ``PERIOD`` code, [6:4] ``REPS`` code, [15:8] start frame, [25:16]
       start burst
   * - 0x108 + 0x30 c + 0x10 s
     - ``SLOT_SET``
     - RW
     - 0
     - [1:0] ``SET_OFFSET``, [5:4] ``SET_COUNT``, [8] ``FINE_ALWAYS``
       (every detection of the slot takes the fine timing advance)
   * - 0x10C + 0x30 c + 0x10 s
     - ``SLOT_THRESHOLD``
     - RW
     - 0
     - [15:0] detection threshold on the metric

Slot ``s`` is 0 to 2 and carrier ``c`` 0 to 15, so the slot registers fill
0x100 to 0x3FF without gaps. Addresses 0x030 to 0x0FC and 0x400 to 0xFFF are
unmapped.

``REVISION`` reads 0x00000104 in release 1.4. Each of its low 16 bits is the
output of a tie cell in the layout, so a release that changes only metal layers
also changes this value. A write to it completes with ``apb_pslverr``, as for
``ID``.

``ANTENNA_MASK`` is reset to 0 by ``rst_n`` and keeps its value through an APB
reset alone. Writes are accepted whenever the core is out of reset, also while
slots are enabled or have reports pending. A masked link still paces its
port, checks tags and frame markers and sets ``TAG_ERROR``, ``MARKER_ERROR``
and ``SYNCED`` as before. The first affected sample is the one taken at the
port in the ``clk`` cycle in which the register file performs the write, and
the specification (Antenna mask) gives the rule. Masked antennas bias the
metric through the combiner's rounding offset, so every slot's
``SLOT_THRESHOLD`` must lie above the metric that the specification gives for
its ``REPS`` code and the number of masked antennas (298 with all four masked
at ``REPS`` code 7).

Release 1.2 has no ``ANTENNA_MASK``. Its ``REVISION`` reads 0x00000102, and
every address from 0x02C to 0x0FC completes with ``apb_pslverr``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a flush and a differencing read of one tone bank
     - They never share a cycle: flush owns wheel slots 0 and 2 and
       differencing slots 1 and 3. A flush and a differencing read of the same
       word in one window are of different carriers or of different parities,
       because differencing starts only after the flush of its group's last
       burst has written.
   * - readout and differencing on one accumulator bank
     - Readout owns slots 1 and 3, differencing slots 0 and 2. The readout of
       an occurrence starts only after its last differencing write, seen as
       ``job_done`` from all four partitions, so it returns the final sums.
       Words of other slots of the carrier may be read mid-occurrence and are
       not used.
   * - a new group's first flush and the older parity
     - The link holds the next correlated burst of the carrier until the
       differencing of the ended group has issued its last read (the hold of
       the bank wheel). The flush therefore writes only after that read.
   * - two slots of one carrier ending groups in one burst
     - One differencing job serves both. Their sets are disjoint, so no word
       is written twice.
   * - two slots of one carrier ending occurrences in one burst
     - One batch, one header with both slot bits set, detections of both in
       preamble order, then one trailer for each slot in slot order.
   * - an APB write to an enabled slot, or to a slot with a report pending
     - ``apb_pslverr``, nothing changes.
   * - enabling a slot whose set overlaps another enabled slot of the carrier
     - ``apb_pslverr``, the slot stays disabled. Two slots can swap sets only by
       disabling both first.
   * - disabling a slot in mid-occurrence
     - The occurrence is abandoned and gives no report. If its last burst's
       action has already been issued, the report is still made from the
       configuration, which stays locked until the batch is written.
   * - enabling or disabling a slot against the action of its start burst or
       last burst
     - The scheduler reads a slot's registers for a burst in the second
       ``clk`` cycle after the burst's first sample is first offered on the
       leading link (the link that asks for the action). While that link
       waits eight bursts ahead of the slowest link (the skew limit), the
       read comes instead in the fourth ``clk`` cycle after the last link
       that is eight bursts behind takes the first sample of its burst
       (``smpK_valid`` and ``smpK_ready`` high), if that is later. A write
       performed in the register file before the read's cycle applies to
       that burst. A later one applies from the next burst.
   * - writing ``CELL_ID``, ``GAIN`` or ``CARRIER_FORMAT`` while a slot is
       enabled or has a report pending
     - ``apb_pslverr``, nothing changes.
   * - enabling a slot while ``HOP_BUSY`` is set
     - ``apb_pslverr``.
   * - writing ``CELL_ID`` while ``HOP_BUSY`` is set (no slot enabled or
       with a report pending)
     - Accepted. The hop table and the balance table restart at t = 0 from
       the new value with their counts cleared, and ``HOP_BUSY`` stays set
       until that build ends.
   * - ``FRAME_LOAD`` written twice before a strobe
     - The second value is loaded.
   * - ``FRAME_LOAD`` performed in the register file in the ``clk`` cycle in
       which ``frame_strobe`` is high at the port
     - The strobe counts on as usual, and the value loads at the following
       strobe.
   * - writing 1 to an enabled slot's ``SLOT_ENABLE``, or 0 to any
     - Accepted. Writing 1 to an enabled slot changes nothing.
   * - enabling a slot that has a report pending
     - Accepted. Only ``SLOT_TIMING``, ``SLOT_SET`` (``FINE_ALWAYS``
       included) and ``SLOT_THRESHOLD`` stay locked until the batch is
       written.
   * - ``STATUS_CLEAR`` in the cycle that an error sets a sticky bit
     - The bit stays set.
   * - a sample offered while the core is in reset
     - Not taken (``smpK_ready`` low).
   * - an APB access while the core is in reset, or in flight when it starts
     - The bridge acts on the core reset on every ``pclk`` edge from the
       second after ``rst_n`` falls through the second after ``rst_n``
       rises, each one edge later when ``rst_n`` changes just before an
       edge, so a pulse of any length is seen. It takes an access on the
       second ``pclk`` edge after the access phase starts, and the access is
       in flight from that edge until ``apb_pready`` rises. An access taken
       on an edge on which the bridge acts on the reset ends at once: the
       bridge raises ``apb_pready`` with ``apb_pslverr`` on that edge, a read
       returns 0 and a write is not performed. An access in flight on the
       first edge on which the bridge acts on the reset ends the same way on
       that edge, except that a write is either not performed or cleared by
       the reset. So an access whose ``apb_pready`` rises on the first
       ``pclk`` edge after ``rst_n`` falls or earlier (the second, when
       ``rst_n`` falls just before an edge) completes normally: a read
       returns the register's value, and a write was performed before the
       reset cleared the register file. An access taken from the third ``pclk`` edge after
       ``rst_n`` rises (the fourth, when ``rst_n`` rises just before an
       edge) is served normally.
   * - an APB access when ``presetn`` is asserted
     - ``apb_pready`` stays low while ``presetn`` is low. An access in flight
       is performed at most once, and its result is lost.
   * - the first cycle after either reset ends
     - A sample offered then is taken (and discarded until the frame marker
       rule is met). An APB setup phase then is served normally.
   * - reports when ``rpt_ready`` is low
     - Words wait. A batch that would find fewer than 52 free FIFO words is
       dropped whole, with ``REPORT_DROP`` and ``DROP_COUNT``.
   * - a link more than eight bursts ahead of another
     - It is held not ready until the slowest link has started its burst.
   * - a carrier tag that differs from the action's carrier
     - ``TAG_ERROR`` for the antenna, the sample counts as zero.
   * - writing ``ANTENNA_MASK`` while a slot is enabled or has a report
       pending
     - Accepted. The running occurrences go on and report as usual, with
       the new mask applied from the write on.
   * - a wrong carrier tag on a masked link
     - ``TAG_ERROR`` for the antenna, as without the mask. The sample is zero
       either way.
   * - an ``ANTENNA_MASK`` write that changes bit k, and the samples of
       link k around its APB completion
     - The register file performs the write in one ``clk`` cycle, and a
       sample taken at the port in that cycle or later follows the new bit.
       ``apb_pready`` rises on the ``pclk`` edge 4P - 4T to 4P - 3T after
       the end of that cycle, depending on the phase between the clocks (see
       APB above), and the access completes on the next ``pclk`` edge. A
       sample taken on a ``clk`` edge 4P - 3T or more before the ``pclk``
       edge that raises ``apb_pready`` keeps the old bit, and one taken
       4P - 4T or less before it, or later, gets the new bit. A sample taken
       in between (at most one ``clk`` edge) may get either. With ``pclk``
       at 25.0 ns the window runs from 68 to 76 ns (8.5 to 9.5 ``clk``
       cycles) at 8.0 ns, and from 73.3 to 80.0 ns (11 to 12 ``clk``
       cycles) at 6.666 ns. Software that must know the outcome for each
       sample writes the mask while the link takes no sample.
   * - an APB reset during an ``ANTENNA_MASK`` write
     - The write is performed once or not at all, as for any access, and a
       mask written earlier is kept.
