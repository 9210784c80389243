Greigite-PRD integration notes
==============================

``prd_top`` is the NPRACH preamble detector of one sector, delivered as a hard
block on IHP SG13G2. The chip places three copies, one for each sector. Each
copy is complete in itself, with its own clocks, resets, APB port, sample
links, report link and scan chains, so nothing is shared between the copies
and no copy needs another to run. Inside, four copies of the antenna
partition ``prd_ant`` sit in the quadrants and the top's own logic in a spine
across the middle. The description of the layout flow shows the floorplan.

Figures of the layout come from the release sign-off runs of release 1.2
(r32) at both levels, which the run table lists. Each figure names its run so
that it can be updated.

Outline and placement
---------------------

The block is a rectangle of 3337.44 x 2067.66 um (6.90 mm², 1.61:1) with its
origin at the lower-left corner. Both sizes are whole sites and rows of the
IHP core library (6,953 sites of 0.48 um and 547 rows of 3.78 um). Inside it
the top's own standard cells take 63.8% of its rows at the floorplan and
67.8% once placed, and the partitions 61.8% and 65.0% of theirs (r32), with
the spare cells counted. Each copy
should be placed with its origin on that grid, so that the pins stay on the
Metal2 to Metal5 tracks, which run at 0.48 um across the rows and 0.42 um
along them.

The views describe the block in R0, with the sample links on the west edge,
the report link on the east edge, APB, clocks and resets on the south edge and
the test ports on the north edge. The port budgets assume the neighbours of
the specification: the DFE beside the west edge and the L2 engine across the
die from the east edge. A mirrored copy (MX) keeps those two edges and swaps
the APB and test edges. Orientations other than R0 have not been timed with
chip wiring.

Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle on the block's edge, 0.72 um deep.
Positions are pin centres in um from the lower-left corner, along x on the
south and north edges and along y on the west and east edges (r32, final DEF).
The data buses (``smpK_data``, ``rpt_data``, ``apb_paddr``, ``apb_pwdata``
and ``apb_prdata``) are in bit order, one track apart, with the most
significant bit nearest the origin. The carrier tags, the scan ports and the
single pins are placed without order, and some buses share their span with
another on a different layer.

.. include:: generated/prd_top_pins.rst

The south and north pins sit in the 35 um at the mouth of the
block's own channels, so the chip must bring the APB, clock, reset and test
wires to the middle of those edges.

The partition's pins lie in one field on its own south edge, which each copy
turns towards the die centre. They are inside the block and the chip never
sees them, but a metal-only change of the block may use the spare pins
(``spare_in[3:0]`` and ``spare_out[3:0]`` at the inner end of the field). In
the partition's own R0 view:

.. include:: generated/prd_ant_pins.rst

Power
-----

The supply pins are ``VDD`` and ``VSS``, on TopMetal2 alone. They are
horizontal straps 4.0 um wide across the whole width of the block, at a pitch
of 75.6 um for each net, with ``VDD`` and ``VSS`` alternating 37.8 um apart:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centre lines (um)
   * - ``VSS``
     - 28
     - y = 18.9 + 75.6 k, k = 0 to 27 (18.9 to 2060.1)
   * - ``VDD``
     - 27
     - y = 56.7 + 75.6 k, k = 0 to 26 (56.7 to 2022.3)

Below them the top has TopMetal1 straps in the spine and the channels, and
the partitions bring their own supplies up on TopMetal1, which the TopMetal2
straps join. The SRAM array supply (``VDDARRAY!``) is tied to ``VDD`` inside
the block. TopMetal2 is the kit's top metal, and the block obstructs it
everywhere but on the straps, so the chip connects to each strap at its two
ends, on the west and east edges, with TopMetal2 wire of the same width on
the same centre line.

IR drop
~~~~~~~

The specification allows 3% static drop on each rail. Since the drops of the
levels add, we share it out as 2.0% inside the partition and 1.0% in the top's
own grid. That split uses the whole 3%, so the budget of the specification
leaves nothing for the chip's wiring up to the straps.

The measured drops are far below their shares. On the testbench's workload at
the typical corner, the partition drops 0.087% and the top 0.097% (r46),
0.18% together. The block draws 76.8 mW (r46), which counts each partition
with the 16.23 mW of its own run. That leaves about 2.8% of the 3%, about
34 mV of the typical 1.2 V, which we offer to the chip.

The workload owns 41 of the 64 carrier blocks. With every block owned the
block draws 95.0 mW, since the lanes then skip no tone, and an idle sector
with the frame strobe running and no slot enabled draws at most 29.1 mW (r45,
from the project's own power flow, without a goal). Release 1.3 drew 113.6,
123.8 and 66.4 mW in the same three cases.

Both figures hold the supply straps of their level at the supply over their
whole length, since sign-off feeds a block at its pins on their top layer. Fed at its ends
only, a strap adds its own drop, which we estimate from its resistance. At
the full-load 95.0 mW, each of the 27 ``VDD`` straps carries about 2.9 mA. A
strap of 3337.44 x 4.0 um at 0.0145 ohm per square has 12.1 ohm, and with the
load spread evenly along it the drop at its middle is

``2.9 mA x 12.1 ohm / 8 = 4.4 mV`` (0.37%)

when both ends are fed, and four times that (1.5%) from one end. The chip
should therefore feed every strap at both ends and keep its own drop at the
strap ends within 2.3%. Each end then carries about 1.5 mA, against the 64 mA
that the technology allows a 4 um TopMetal2 wire. The ``VSS`` straps carry
the same current.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - clock or reset
     - functional
     - scan shift
   * - ``clk``
     - core clock
     - 125 MHz (8.0 ns)
     - 25 MHz (40 ns)
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 40 MHz (25.0 ns)
     - 25 MHz (40 ns)
   * - ``rst_n``
     - core reset, low active
     - asynchronous assertion, release synchronized to ``clk``
     - passed straight to the registers
   * - ``presetn``
     - APB reset, low active
     - asynchronous assertion, release synchronized to ``pclk``
     - passed straight to the registers

``pclk`` may stop while no APB access is in flight.

Each clock has its own tree inside the block. A root buffer at the mouth of
the south channel drives one buffer beside each partition's clock pin and a
second root at the spine centre for the top's own registers. At the slow
corner ``clk`` reaches the registers and SRAMs 2.046 to 2.473 ns after the
pin, a spread of 0.427 ns (0.822 to 0.982 ns, 0.160 ns, at the fast corner),
and ``pclk`` spreads 0.047 ns (r54, flat timing). The
port budgets count from the mean clock arrival at the registers, not from the
``clk`` pin, and the Liberty views carry the insertion delay in their arcs, so
a chip that times the block with those views balances its own clock to the
neighbours' registers against it.

Both resets are asynchronous at the pins and are bounded to 8.0 ns from the
pin to the synchronizers. The block has five synchronizers, each of two
flip-flops:

.. list-table::
   :header-rows: 1

   * - instance
     - from
     - to
   * - ``u_core_reset``
     - ``rst_n``
     - ``clk``, release of the core reset
   * - ``u_apb_reset``
     - ``presetn``
     - ``pclk``, release of the APB bridge's reset
   * - ``u_apb.u_core_seen``
     - ``rst_n``
     - ``pclk``, so that the bridge sees the core in reset
   * - ``u_apb.u_request_sync``
     - APB request (``pclk``)
     - ``clk``
   * - ``u_apb.u_acknowledge_sync``
     - acknowledge (``clk``)
     - ``pclk``

The APB request and acknowledge form a four-phase handshake, and the address
and data are held while it runs. These and the two resets are the only clock
crossings, and the chip needs no constraint of its own for any of them. With
``test_mode`` at 1 both reset synchronizers pass their pin straight through.

Each reset can be asserted alone, at any time, and the ports then behave as
follows.

.. list-table::
   :header-rows: 1

   * - reset
     - at the ports while it is asserted
     - after its release
   * - ``rst_n`` alone
     - ``smp0_ready`` to ``smp3_ready`` and ``rpt_valid`` are low and the
       report FIFO is emptied. APB accesses taken or in flight while the
       bridge acts on the reset complete with ``apb_pslverr``, by the rule
       and the ``pclk`` edges that the interface description gives (Where
       requests meet). A pulse of any length is seen. Every register
       returns to its reset value.
     - A sample offered in the first cycle is taken, but each link discards
       samples up to the first frame marker after the first ``frame_strobe``.
       The hop table is recomputed, and enabling a slot is refused while
       ``STATUS.HOP_BUSY`` is set. It clears at most 3,000 cycles after the
       reset ends.
   * - ``presetn`` alone
     - ``apb_pready`` stays low. An access in flight is performed at most
       once and its result is lost. No core state is lost, and samples and
       reports carry on.
     - An APB setup phase in the first cycle is served normally.

Port budgets
------------

The budgets give the delay outside the block, counted from the mean clock
arrival at the block's registers. Minimum delays are 0 on every port. Every
input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional, in and out
     - scan shift, in and out
   * - ``smp*`` and ``frame_strobe``
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - ``rpt_*``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``apb_*``
     - ``pclk``
     - 11.0 ns
     - 11.0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``, and ``pclk`` for chain 3
     - 2.0 ns (6.25 ns for chain 3)
     - 10.0 ns
   * - ``rst_n``, ``presetn``
     - none
     - 8.0 ns to the synchronizers
     - 8.0 ns to every register

The scan budgets are a quarter of the period on the tester side. The
functional budgets stay in force in shift mode, since the constraints keep
them.

Scan and test mode
------------------

In functional operation the chip must hold ``scan_en`` and ``test_mode`` at 0.
Scan shift runs with both at 1 and both clocks at 25 MHz. With ``test_mode``
at 1 the resets reach the registers straight from the pins, so the tester
controls them. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is not one
of the block's modes and is not timed.

The block has 20 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Each
chain holds the registers of one clock. Every clock gate's test enable is
``scan_en``, so the gated registers shift too.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - registers a chain (r32)
   * - 0 to 2, top
     - ``clk``
     - 1,502
   * - 3, top
     - ``pclk``
     - 124
   * - 4k + 4 to 4k + 7, through ``u_ant<k>``, k = 0 to 3
     - ``clk``
     - 1,502 to 1,503 (1,282 in the partition, a lockup latch, then 220 to
       221 top registers)

Each chain through a partition passes a lockup latch (``sg13g2_dllrq_1``,
16 in all) between the partition's last register and the top's segment,
because the top's registers are clocked later than the partition's. The
longest chain sets the shift time, 1,503 x 40 ns = 60.1 us a load (r32).
The counts include the spare flops, 6 in each partition chain and 32 in the
top's own chains.

Blockages and fill
------------------

The block obstructs every layer from Metal1 to TopMetal2 over its whole
outline, apart from its pins. The chip must place no cell and route no wire
inside it. The block's own rows stop one row (3.78 um) short of its north and
south edges and ten sites (4.80 um) short of its west and east edges, so that
its rails stay clear of a neighbour's. The report FIFO, however, ends 0.37 um
inside the east edge (y = 1087.75 to 1224.72), so chip shapes must keep the
kit's spacing from the outline there. The chip's wires reach the pins from
outside, on the pins' own layers.

The flow draws metal fill at both levels, into each level's own GDS, so chip
integration must not fill inside the block's outline. Density windows of the
chip that overlap the block count the block's own fill.

Sign-off DRC of both levels passes on the filled GDS, with the kit's
density rules (r32), and with the kit's extra rules in ``make signoff``
(r33). The extraction that sign-off times does not see the fill. With every
fill piece grounded, which bounds its coupling from above, the partition
loses up to 0.32 ns of setup slack and the top 0.14 ns, and both keep
positive slack, +0.214 ns and +0.366 ns (r32, ``make fill-timing``). Hold slack does
not get worse. Real fill floats and couples less, but how much less has not
been measured.


Spare cells and revision
------------------------

The block carries spare logic for metal-only changes (doc/eco.rst): 12
islands in each partition and 16 in the top, each of 19 cells (two each of
nand2, nor2, inv, a21oi, o21ai, scan flop and antenna diode, one mux2, xor2
and buf_4, and a tie-low and a tie-high cell).

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spare cells
     - spare area (um2)
     - spare flops
     - largest distance from a cell to an island (um)
   * - ``prd_ant``, each copy
     - 12
     - 228, and 8 buffers on the spare pins
     - 3,310
     - 24 on ``clk``
     - 322
   * - ``prd_top``
     - 16
     - 304, 4 spare-pin ties, 32 revision cells (232 um2)
     - 4,413
     - 28 on ``clk``, 4 on ``pclk``
     - 264

The spare flops are in the scan chains like every other register, and their
resets sit on their island's tie-high cell, so they hold 0 in functional
operation. Release 1.3 uses 36 of the top's spare cells and four of its
spare flops for ``ANTENNA_MASK`` (doc/eco.rst), and those four now reset
with ``rst_n``.

Release 1.3 changes only the top's Metal1 to Metal5, Via1 to Via4 and the
metal fill of Metal2 to Metal5 (13 of its 27 layers). Every layer below
Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and the partition's whole
layout are those of release 1.2, so a chip taped out with release 1.2 takes
release 1.3 with those masks cut again (r34). ``REVISION`` (0x028) reads 0x0102 in release 1.2 and 0x0103 in
release 1.3. The figures come from ``make spares`` on the release 1.2 layouts
(r32).

Antenna mask
------------

Release 1.3 adds ``ANTENNA_MASK`` (0x02C, bits 3:0, one for each antenna), so
that software can take a failed receive path (a cable, a low-noise amplifier)
out of detection without stopping the sector. While bit ``k`` is set, link
``k`` takes its samples at the same pace as before and the block passes them
on as zero. The DFE must keep offering that antenna's samples with their
carrier tags and frame markers, because the link still takes part in the skew
rule and still reports ``TAG_ERROR`` and ``MARKER_ERROR``. A link that stops
holds the other three once they are eight bursts ahead.

The register resets to 0 with ``rst_n`` and keeps its value through
``presetn`` alone, so software must write it again after every core reset.
Writes are accepted at any time while the core is out of reset, slots enabled
or not. The interface description gives the first sample that a write affects
and the window against the APB completion. An occurrence that is running when
the mask changes reports from part of the antenna's samples.

The combiner's rounding offset does not follow the mask, and each masked
antenna adds a fixed bias to the metric of every preamble. Every enabled
slot's ``SLOT_THRESHOLD`` must lie above the metric that the specification
gives for its ``REPS`` code and the number of antennas that may be masked
(75, 149, 224 and 298 for one to four antennas at ``REPS`` code 7). A
threshold above the four-antenna entry holds whatever is masked. A slot's
threshold can be written only while the slot is disabled and has no report
pending, so it should be chosen with the mask in mind when the slot is
configured.

Release 1.2 has no ``ANTENNA_MASK``, and an access to 0x02C completes with
``apb_pslverr`` there. Software should use the mask only where ``REVISION``
reads 0x0103 or later.

Views
-----

``make handoff`` collects the views of the current release in
``build/handoff``, with a list of their checksums. Those of releases 1.2 and
1.3 come from the same target at commit e86d4ea (``make handoff-1_3`` there
for release 1.3). The chip needs the top's views only. The partition's views
serve timing of the top's netlist on its own, in which the four partitions
are instances of ``prd_ant``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 32 16

   * - view
     - files
     - made from
     - run
   * - GDS
     - ``gds/prd_top.gds``, the partitions merged in, and ``gds/prd_ant.gds``
     - each level's final DEF with the kit's cell and SRAM layouts
     - r32
   * - LEF
     - ``lef/prd_top.lef``, ``lef/prd_ant.lef``
     - each level's final database
     - r32
   * - Liberty
     - ``lib/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - each level's final database, one corner a session, with that corner's
       extracted parasitics of the routed layout
     - r32
   * - routed netlist
     - ``netlist/prd_top.v``, ``netlist/prd_ant.v``
     - each level's final database
     - r32
   * - SPEF
     - ``spef/LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenROAD's extraction of the final DEF with nominal rules, capacitance
       11% up at slow and down at fast
     - r32
   * - SDC
     - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - each level's constraints read on its final database with the SPEF
       loaded
     - r32
   * - sky130 reference netlist
     - ``netlist/prd_top_sky130_reference.v``
     - synthesis of the RTL of release 1.2 at the typical corner
     - reference synthesis

The SDCs stand alone. Each holds the clocks, uncertainties, derates,
exceptions and case analysis of its mode, and every port budget as a number.
A budget counts from the clock arrival at one register named by
``-reference_pin``, the one nearest the mean arrival of its clock, so the SDC
suits the routed netlist with its SPEF and not the Liberty view. For each
level and mode, the make target reads the SDC back in a fresh session without
any other file and requires the same constraints and the same setup and hold
slack at every endpoint at both corners as the project's own constraints give
(85,558 endpoint checks for the top in functional mode, 43,096 for the
partition). An SDC that fails this is removed. The top's functional SDC was
also read into OpenSTA with the top's routed netlist, its SPEF and the
Liberty views of one corner at a time, the partition's included. It raised no
warning but the two resets' missing input delay, which is intended.

What was not checked
--------------------

* Timing with the fill's own, floating coupling was not analysed. Only the
  grounded bound above was run.
* The drop with the straps fed at their ends only, and the chip's own drop,
  are estimated above and not analysed. Current density was not checked.
* The Liberty views were not compared arc by arc with timing of the routed
  netlists. Flat timing of the top with its four partitions passes at both
  corners (worst setup 0.503 ns and hold 0.117 ns in functional mode, r32), which
  the views were not used for.
* The hand-off SDCs were read back against the project's own SPEFs, which
  OpenROAD extracts as sign-off does, not against the sign-off command's own
  files. They pick each reference register with both
  corners loaded, where sign-off picks it in one session for each corner,
  so the register can differ between the two.
* The typical SPEF is the nominal extraction. Typical is not a sign-off corner.
* No timing, drop or DRC of the three copies together, of chip wiring at the
  block's edge or of any orientation but R0 was run.
* The sky130 reference netlist is synthesized only and its figures are
  typical-corner estimates.
