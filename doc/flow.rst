Greigite-PRD layout flow
========================

The block is laid out in two levels. The antenna partition ``prd_ant`` is
hardened once and placed four times in the top, ``prd_top``, as ``u_ant0`` to
``u_ant3``. The top sees the partition as a hard macro through a LEF abstract
and one Liberty view for each corner, written from the partition's own
layout. Both levels use the IHP SG13G2 cells, repair timing at the slow and the
fast corner together, and are timed at the end against the constraints in
``constraints/``.

Each stage is a Tcl script of plain layout commands, run by make. The
per-level scripts live in ``flow/prd_ant/`` and ``flow/prd_top/``
(``setup.tcl`` holds the settings by stage), the shared procs and stages in
``flow/lib/``. Which tool runs each stage is listed in ``tools/README.rst``.

Floorplan
---------

.. figure:: img/prd_top_place.png
   :width: 100%

   The placed top: four partitions in the quadrants, the spine across the
   middle with the report FIFO at its east end, and the two channels.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - place
   * - die
     - 3337.44 x 2067.66
     - 6,900,691 um2 (6.90 mm2), 1.61:1
   * - partition
     - 1648.80 x 842.94
     - one per quadrant, on the die edges
   * - spine
     - 3337.44 x 381.78
     - across the middle, all top logic
   * - channels
     - 39.84 x 842.94
     - between the west and east partitions of each row
   * - report FIFO
     - 702.83 x 136.97
     - east end of the spine, against the northern row

All sizes are whole sites (0.48 um) and rows (3.78 um), so the partitions and
the spine share the top's placement grid. The partition is 3435 sites by 223
rows, the spine 101 rows and a channel 83 sites.

Outline
~~~~~~~

The outline comes from the synthesis of the final RTL at the utilizations of
the specification, and is frozen with the RTL. We count utilization as the
standard-cell area of the netlist that enters placement (synthesis plus the
scan swap) over the area of the rows that placement may use, that is the core
less the macros, their keep-outs and the blocked share of the channels.
``scripts/check_floorplan.py`` measures it from the floorplan DEF.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area
     - with scan flops
     - rows needed
     - rows placed
     - utilization
   * - ``prd_ant``
     - 26,613
     - 5,187
     - 460,897 um2
     - 536,340 um2
     - 865,065 um2 at 62%
     - 865,075 um2
     - 62.0%
   * - ``prd_top``
     - 31,088
     - 8,073
     - 622,261 um2
     - 739,655 um2
     - 1,155,711 um2 at 64%
     - 1,159,984 um2
     - 63.8%

The table is the derivation of the outline, from the synthesis before the
last RTL change. The final top synthesis (balance table of review finding S3)
had 32,078 cells, whose standard cells filled 65.4% of the top's rows at the
floorplan and 70.0% once placed (r21, ``scripts/check_floorplan.py``). The
outline was kept. Release 1.1 brought the top back under its target with a
smaller CORDIC (r25): 30,493 cells, 63.5% at the floorplan and 67.2% placed
(r27). Release 1.2 recovered 5,575 um2 in the partition (r29) and added the
spare cells at both levels, which leaves 61.8% in the partition and 63.8% in
the top at the floorplan, with the spares counted (r32).

The cell areas leave out the macros (six banks of 79,720 um2 in the
partition, the 96,267 um2 FIFO in the top) and the four partitions, which the
top synthesizes as black boxes. The scan swap adds 14.5 um2 to every
register (sg13g2_dfrbpq_1 at 48.99 um2 becomes sg13g2_sdfrbpq_1 at
63.50 um2).

Partition. A row of three banks with its keep-outs (2.88 um at the sides,
7.56 um at the pin edge) blocks 1258.56 um of 53 rows, 252,140 um2, so the
two rows take 504,281 um2 of the core. The core must therefore hold
865,065 + 504,281 = 1,369,346 um2. At 221 rows (835.38 um) that is
1639.20 um wide (3415 sites). With ten sites at each side and one row at top
and bottom kept free of rows, the partition measures 1648.80 x 842.94 um
(1,389,839 um2). The band between the two bank rows is 434.70 um (115 rows),
and the strip east of the banks 380.64 um.

Top. The die is two partitions and a channel wide, 2 x 1648.80 + 39.84 =
3337.44 um. The spine's rows are 3327.84 um long and stop one row short of
the partitions. The FIFO and its keep-out take about 98,500 um2 of them,
and the channels count 20% of their 65,547 um2 of rows, 13,100 um2. The
spine's rows must then be (1,155,711 + 98,500 - 13,100) / 3327.84 =
373.0 um tall, so the spine is 373.0 + 2 x 3.78 = 380.6 um, which
rounds up to 101 rows (381.78 um). The die is 2 x 842.94 + 381.78 =
2067.66 um tall, 6,900,691 um2, 1.4% under the 7 mm2 of the specification.

The partition's row count sets the aspect ratio, since the utilizations fix
the area. At 219 rows the same sums give 3368.16 x 2048.76 um (1.64:1), at
221 rows 1.61:1, and at 223 rows 1.60:1 with the top down to 63.4%, because
the spine grows in whole rows. We take 221. Below the FIFO the spine keeps
237 um of rows for the pin band and the report logic.

Partition
~~~~~~~~~

.. figure:: img/prd_ant_place.png
   :width: 100%

   The placed partition in its own view (R0): tone banks along the top,
   accumulator banks along the bottom, the band between them and the strip
   with the pin field at the right.

In its own view the partition's long outer edge is north and its inner short
edge east. The three tone banks stand in a row along the north edge in R0, so
that their pins, which all lie on one edge, face down into the band. The three
accumulator banks stand in a mirrored row (MX) along the south edge, their
pins facing up. Both rows start at the west edge and leave a strip of about
385 um at the east end. Every port sits in one pin field of 290 um at the east
end of the south edge, on Metal4, with each bus in bit order. From release
1.4 both levels place every signal pin where release 1.3 has it
(``flow/LEVEL/pins.tcl``, generated by ``scripts/pin_positions.py`` from
release 1.2's final DEF, whose ports release 1.3 kept), since the pin placer
moves pins within their fields whenever the netlist changes.

The banks are found by query on their master and on the names ``tone`` and
``acc``. Each keeps 2.88 um of rows free at its sides and 7.56 um above and
below, for access to its pins. We tried placement regions for the link input
and the readout, but the placer treats a region as a fence for all other
cells, which left most of the strip empty. Without regions, the pin field and
the banks alone pull the input, the boundary registers and the readout into
the strip and the lanes into the band, as the picture shows.

The partition keeps one row at top and bottom and ten sites at each side free
of rows, so that its rails never touch the top's rails where they abut.

Top
~~~

The partitions are turned so that all four pin fields meet at the die
centre, on the spine.

.. list-table::
   :header-rows: 1

   * - instance
     - quadrant
     - orientation
     - pin field
   * - ``u_ant0``
     - north-west
     - R0
     - east end of its south edge
   * - ``u_ant1``
     - north-east
     - MY
     - west end of its south edge
   * - ``u_ant2``
     - south-west
     - MX
     - east end of its north edge
   * - ``u_ant3``
     - south-east
     - R180
     - west end of its north edge

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``smp*``, ``frame_strobe``
     - west
     - the spine
   * - ``rpt_*``
     - east
     - the spine below the FIFO
   * - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south
     - the south channel
   * - ``scan_*``, ``test_mode``
     - north
     - the north channel

The 85 ports at the south end and the 42 at the north end use Metal2 and
Metal4 side by side. Their wires run the length of the channels, so placement
keeps the channels at 20% density, which leaves room for port buffers and
repeaters. With logic placed there freely, 397 nets had to cross the channel
mouths through 184 tracks and global routing failed.

The FIFO lies flush with the east edge. Set back from it, its rows east of the
FIFO had no supply strap. It keeps a placement blockage of 7.56 um below its
pins. The top's core equals the die, since the partitions sit on the die
edges, but its rows stop one row and one site short of the partitions and one
row and ten sites short of the die edge. The partition abstracts block Metal1
over their whole outline, and the top's rails would otherwise touch them.

Spare cells
~~~~~~~~~~~

From release 1.2 both levels hold islands of spare cells for metal-only
changes, placed and fixed in the floorplan stage before the power grid, so
that the rails reach them like any row. An island is 19 cells in rows at most
40 um wide (doc/eco.rst lists them). The partition's islands are laid out by
query from the banks: four columns and two rows at a quarter and three
quarters of the band's height, and four up the strip at the inner end, the
lowest (``spare_8``) beside the pin field. The spare pins take the inner 30 um
of the pin field, nearest the die centre, and each spare input reaches
``spare_8`` through a port buffer of its own, because sign-off wants a buffer
between every port and logic. In the top the islands stand in two rows along
the spine, seven to a row at a seventh of the die width apart, and one half
way along each channel in a gap of the channel's blockage. Northern islands
that would reach the FIFO's keep-out move 20 um below it.

Every spare cell but the flops is dont_touch from the step that creates it,
and so are the revision cells, from the netlist's first reading, and the
islands' nets once they are wired. The dead-logic sweep, repair and port
buffering therefore leave them alone. The spare flops are left free, and the
tree builder connects them to the nearest branch. The scan stitch takes them
like every other register, so each level's chains stay balanced with them.
After the first global placement the 32 revision cells are moved into one
fixed block of four pairs a row at the centre of the cells that read them,
which is the register read multiplexer.

The islands, the spare-pin buffers and ties and the revision cells are all
in the floorplan database, so the utilization that ``scripts/check_floorplan.py``
reads from the floorplan DEF counts them. Its limits are now upper bounds, at
most 62.0% in the partition and 64.0% in the top.

Release 1.3 used the top's spares in a stage after the flow, which read
release 1.2's final top and wrote the 1.3 top beside it. Its steps and its
mapping are in doc/eco.rst, and commit e86d4ea rebuilds it.

Power grid
----------

The partition has Metal1 rails and TopMetal1 straps (2.2 um wide, 75.6 um
pitch), which are also its supply pins. The banks bring ``VDD!``,
``VDDARRAY!`` and ``VSS!`` out as upright Metal4 bars, some of which end
39 um above the pin edge, so a macro grid of Metal5 straps at a 10.08 um
pitch crosses them and joins the TopMetal1 straps.

The top has its own Metal1 rails and TopMetal1 straps in the spine and the
channels, and TopMetal2 straps (4 um wide, 75.6 um pitch) over the whole die,
which are the top's supply pins. The TopMetal2 straps cross the partitions'
TopMetal1 pins and join them through a macro grid with vias only. The FIFO
has its own Metal5 macro grid.

The 3% static drop of the specification is shared as 2.0% in the partition
and 1.0% in the top, since the drops add. On the testbench's workload at the
typical corner, release 1.4's partition draws 16.2 mW and drops 1.05 mV
(0.087%), with the lowest node at its east edge, 36 um beyond the last
TopMetal1 strap where the rails alone carry the current. The top's own cells
draw 11.8 mW and drop 1.17 mV (0.097%, r46). That figure leaves out the partitions' current, which
enters their TopMetal1 pins straight from the TopMetal2 straps above them.
Both grids are therefore kept as they are, with a margin of about twenty on
the partition and ten on the top.

Clocks and constraints
----------------------

``constraints/prd_ant.sdc`` and ``constraints/prd_top.sdc`` each hold all
modes. Sign-off selects the mode by ``SIGNOFF_MODE``: ``func`` holds
``scan_en`` and ``test_mode`` at 0 and ``shift`` at 1, with both clocks at
40 ns. Without a mode the layout flow reads the functional clocks with the
test inputs free, so that repair covers the shift paths too.

Port budgets count from the mean clock arrival at the registers. The top's
budgets are those of the specification. The partition's come from the
boundary, which is registered on both sides.

.. list-table::
   :header-rows: 1

   * - partition ports
     - budget outside
     - left inside
     - reason
   * - ``in_*``, ``rd_req``, ``rd_carrier``, ``cfg_*``, ``rst_n``
     - 50% of the period (4.0 ns)
     - 4.0 ns less uncertainty
     - a top register drives each pin from the spine beside the pin field
   * - ``job_*``, ``rd_valid``, ``rd_data``
     - 50% (4.0 ns)
     - 4.0 ns less uncertainty
     - a top register takes each pin in the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% (16 ns in shift)
     - 24 ns
     - the top's own scan budget of 25% plus 15% for the wire down the north
       channel

At the top, the scan ports have a quarter of their chain's clock period on the
tester side, and ``rst_n`` and ``presetn`` are asynchronous, bounded to one
core period by ``set_max_delay``. The APB request and acknowledge are bounded
to 3.3 ns each way, which keeps the two together under the 10.0 ns that an
eight-cycle access leaves (two ``pclk`` periods less five ``clk`` periods),
and the held address and data to two core periods. ``make crossing-report``
gives the routed delays.

The partition's Liberty views are written from a copy of its constraints
without ``set_driving_cell``, one corner a session, because the driving cell
would otherwise be counted into every arc.

Clock trees
-----------

``clk`` enters at the foot of the south channel, which holds no cells, and
its wire runs up the channel on TopMetal1 and TopMetal2 to a root buffer
(``clk_root``, sg13g2_buf_16) at the channel mouth. The partitions set the
latency of the whole clock, because their registers sit about 1.6 ns behind
their clock pins at the slow corner. The root therefore drives a trunk
straight to one sg13g2_buf_8 beside each partition's ``clk`` pin, all four
within about 400 um, and a second sg13g2_buf_16 (``clk_top_root``) at the
spine centre that feeds the top's own tree. The trunk cells are placed fixed
and kept through repair. The tree builder then balances the top's registers
against the partitions' insertion delay, which it takes from the partition's
Liberty views. ``pclk`` has a tree of its own, rooted where the tree builder
places it.

The tree is built on wire estimates taken from the extraction rules, because
the platform's clock wire estimate has about four times the resistance that
extraction finds on Metal4 and Metal5 and the tree builder otherwise
buffers long spans far too often. Repair goes back to the platform's
estimates afterwards and keeps 0.2 ns of setup margin, since long nets behind
small drivers read up to 0.25 ns better in the estimate than in extraction.

The tree builder treats each clock gate as a node of the tree and builds a
subtree below it, so a gate's own clock arrives earlier than its flops'.
Every stage report therefore lists the worst setup paths into the gates'
enables (``reports/STAGE_gating.rpt``), which are timed against the gate's
own clock edge with the 240 ps uncertainty.

``scripts/flat_timing.py`` times the top with its four partitions flat and
reports clock arrivals at every register and SRAM clock pin. The figures
below are from the top laid out on the current RTL (run r16).

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ns)
     - partition registers (ns)
     - spread over the block (ns)
     - ``pclk`` spread (ns)
   * - slow
     - 2.228 to 2.469
     - 2.051 to 2.320
     - 0.418
     - 0.027
   * - fast
     - 0.889 to 0.987
     - 0.822 to 0.922
     - 0.165
     - 0.018

Note that the top's registers now come later than the partitions', so the
block's spread grew although each group's own spread fell. Setup and hold
across the partition boundary pass in the flat timing at both corners.

Scan chains
-----------

The layout tool has no scan commands, so ``flow/lib/scan.tcl`` does the work
on the database. After the floorplan, every flip-flop is replaced by its scan
twin under the same name, with the scan enable on ``scan_en``. After the first
global placement, the registers of each clock are ordered by location and cut
into chains. A chain never ends on a synchronizer's first stage, and
registers of ``clk`` and ``pclk`` never share a chain.

The partition cuts its 5,187 registers into four chains of 1,296 to 1,297.
At the top, each partition chain runs on through a lockup latch and a segment
of the top's ``clk`` registers, so that the sixteen chains through the
partitions and the top's three own ``clk`` chains all come out the same
length. The top's registers are ordered in upright 15 um bands, south to
north and back, west to east, and the segments are handed out in that order,
so each stays within about 90 um of the spine. The top's own chains take the
two ends of the spine.

The lockup latch (sg13g2_dllrq_1, reset tied off) is open while ``clk`` is
low. It holds the partition's last bit through the high phase, so a top
register whose clock arrives later than the partition's own tree still
shifts the right bit. It adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - registers a chain
   * - ``prd_ant``
     - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 3
     - ``clk``
     - 1,296 to 1,297
   * - ``prd_top``
     - 0 to 2
     - ``clk``
     - 1,513 to 1,514
   * - ``prd_top``
     - 3
     - ``pclk``
     - 120
   * - ``prd_top``
     - 4k + 4 to 4k + 7 through ``u_ant<k>``, k = 0 to 3
     - ``clk``
     - 1,513 to 1,514 (partition chain, lockup latch, 216 to 218 top registers)

The longest chain sets test time at 1,514 shift cycles, about 17% above the
partition's own chains. Shorter chains would need more scan ports or
partition chains of a different length, and neither is planned.
``scripts/check_floorplan.py`` walks every chain in the placed DEF, and
``scripts/scan_shift.py`` shifts a pattern through every chain of the routed
netlists.

Routing and extraction
----------------------

The partition routes signals on Metal2 to TopMetal1 and the top on Metal2 to
TopMetal2. Global routing derates Metal2 to 0.65 and Metal3 to 0.5 of their
tracks, and the layers above to 0.15, which keeps the detailed router's
passes short where the pins of the cells crowd Metal2.

Timing is repaired and extracted with the vias at the resistance of the
technology LEF (20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for
TopVia2). The platform's RC script sets them to a tenth of that, and since it
writes into the database, extraction took them over too. The top then read
0.24 ns more slack than sign-off.

The partition's abstract gives the top too little antenna data to protect the
gates inside. After the last hold repair at global route, the top therefore
places an antenna diode beside every partition input and beside every gate
that a partition output drives (817 diodes), and then repairs the remaining
antenna faults with a 30% margin on the ratio. Fill cells follow before the
detailed route, plain fill only, since IHP's decap cells break rule M1.b.

The SPEFs of the final layouts come from OpenROAD's extractor on the final
DEF, which gives the same values as sign-off's (r26). The router's own
extraction, which the flow's reports use, reads about 5% more capacitance.
Sign-off reads the slow corner's wires with 1.12 times the capacitance of the
nominal extraction rules, which the flow's extraction uses as they are. On
the top this cost the longest paths up to 0.36 ns between the flow's report
and sign-off. The top's final stage therefore repairs timing once more on its
extracted routes, aiming 0.3 ns beyond zero, and routes the changed nets
again (r19). The partition keeps 0.476 ns of setup slack without it (r20).

Metal fill
----------

The top goes to chip integration as a hard block, and the partition is a hard
macro inside it, so no fill from a later level reaches into either. Each level
therefore draws the kit's fill into its own GDS top cell, after the routed DEF
has been streamed (``5_unfilled.gds``), and the top merges a partition GDS
that already carries its fill. ``flow/lib/fill.py`` does this in KLayout on
the kit's filler datatype (22) of every metal and of Activ. Nothing is added
to the database, so sign-off's comparison of GDS and database sees only
extra shapes in the top cell.

Fill on each metal goes into the room left after the drawn metal and the
pins are grown by a clearance. Metal1 to Metal5 and Activ take whole
rectangles only, placed with KLayout's ``Cell.fill_region`` in passes of
falling size. The first pass places the largest rectangle wherever it fits
whole, and each later pass fills what the earlier ones left with the next
size. Every rectangle is placed with a footprint that is half the gap larger
on each side, so rectangles of the same pass and of different passes keep
the gap between them. Each pass may shift its pattern per room polygon,
which helps in the narrow channels between wires. The passes run on the
5 nm manufacturing grid.

We first clipped 5 um squares to the room instead. That gave more density,
but a square clipped at a wire corner becomes a staircase, and the kit's
deck measures its width and notches corner to corner, so the fill width and
spacing rules failed (see the run record on metal fill). Whole 5 um squares
alone leave too little fill on Metal2 and Metal3, because most of the room
there is in channels narrower than 5 um. The smaller rectangles, in both
orientations, recover most of it.

.. list-table::
   :header-rows: 1

   * - layer
     - rectangle sides (um)
     - clearance to metal (um)
     - gap (um)
     - over the SRAMs
   * - Metal1
     - 5.0, 2.5, 1.5, 1.0
     - 1.0
     - 0.42
     - no
   * - Metal2, Metal3
     - 5.0, 2.5, 1.5, 1.0
     - 0.42
     - 0.42
     - no
   * - Metal4
     - 5.0, 2.5, 1.5, 1.0
     - 0.6
     - 0.6
     - no
   * - Metal5
     - 3.0, 2.0, 1.0
     - 0.8
     - 1.0
     - yes
   * - TopMetal1, TopMetal2
     - 10.0, at least 5.0 wide
     - 3.1
     - 3.1
     - yes
   * - Activ
     - 3.4, 2.0, 1.2
     - 1.1 outside every cell
     - 1.6
     - no

A layer with sides 5.0, 2.5, 1.5 and 1.0 runs one pass for each pair of
sides, largest area first (5.0 by 5.0, then 5.0 by 2.5 and 2.5 by 5.0, and
so on down to 1.0 by 1.0). The fill rules of the kit allow 1.0 um to 5.0 um
per piece and 0.42 um between pieces on Metal1 to Metal5, and 5.0 um to
10.0 um and 3.0 um on the TopMetal layers.

The SRAMs block Metal1 to Metal4, so those layers get no fill over them.
The TopMetal rooms are wide and regular, so they are still cut into pieces
fitted to each room polygon, with the parts narrower than 5 um dropped. No
TopMetal fill rule has failed with that cut. TopMetal pieces keep 3.1 um
rather than the rule's 3.0 um, because pieces cut to exactly 3.0 um gave
markers at corners that fall off the grid. Activ fill stays 1.1 um outside
every cell and macro outline, which keeps it clear of the cells' own Activ,
poly and wells.

Two cases need care. At the top, the partitions' outlines are left empty on
every layer, since each partition brings its own fill. The partition has no
TopMetal2 of its own but must still meet the TopMetal2 density rule, and the
top's TopMetal2 straps cross it. The partition therefore reads the straps
from the top's floorplan DEF, maps them into its own view for each of the
four placements (N, FN, FS and S), and keeps its TopMetal2 fill out of the
union of those bands. One partition GDS then serves all four copies, but it
has to be streamed again whenever the top's grid changes, so the partition's
GDS depends on the top's floorplan in ``flow/flow.mk``.

Note that the top's router may use TopMetal2 over a partition, since the
partition's abstract obstructs only Metal1 to TopMetal1. No such wire is
routed today. If one appears, it will meet the partition's TopMetal2 fill,
and the top's DRC will report it.

Fill adds capacitance that extraction of the database does not see, because
the fill lives only in the GDS. ``make fill-timing`` measures what it costs.
``fill.py`` lists every metal fill piece in ``build/LEVEL/5_fill.txt``, and
``flow/lib/fill_timing.tcl`` extracts the final database twice, once as it is
and once with all fill pieces added as the wires of one grounded net. It then
times both at each mode and corner, with the same corner scaling as the final
parasitics. Grounded fill is an upper bound. Real fill floats, and a wire
couples to ground through a floating piece in series with the piece's own
capacitance, so the true cost lies between zero and the figure reported.
Note that the partition's Liberty views, which the top times, are written
from parasitics without fill.

The clearances in the table were kept for release 1.1. On 1.0's top the
bound missed setup by 0.124 ns on a path from ``u_combine.record_back``
through the register file's shared carrier port. That path ran 1,880 um on
Metal5, and 675 um of it lay under TopMetal1 fill or over Metal4 fill, while
only 2 um ran beside Metal5 fill (``scripts/fill_beside.py``, r26). A wider
clearance on Metal5 itself would therefore have gained little. A trial that
kept Metal4 and TopMetal1 fill 1.5 um clear of every Metal5 signal wire cut
their fill from 31.2% to 8.5% and from 31.6% to 5.8% of the top's own area,
which leaves 19.2% on Metal4 and 14.8% on TopMetal1 there, against the kit's
minimum of 25% for Metal4 in any 800 um window and for TopMetal1 over the
die. We changed the path instead. The combiner now holds the batch's carrier
in a register before it asks for the port, and the grounded bound is
+0.058 ns at the top and +0.320 ns in the partition (r26).

The fill leaves these densities, drawn metal and fill together as a share of
each level's own area (outside the partitions at the top), from
``build/LEVEL/logs/fill.log`` of r26:

.. list-table::
   :header-rows: 1

   * - layer
     - partition drawn + fill
     - top drawn + fill
   * - Metal1
     - 33.6% + 5.0%
     - 32.9% + 5.7%
   * - Metal2
     - 18.8% + 18.8%
     - 11.6% + 25.8%
   * - Metal3
     - 22.4% + 16.8%
     - 17.5% + 19.8%
   * - Metal4
     - 21.5% + 21.4%
     - 10.7% + 31.2%
   * - Metal5
     - 19.4% + 19.8%
     - 14.5% + 17.7%
   * - TopMetal1
     - 6.5% + 43.2%
     - 9.0% + 31.6%
   * - TopMetal2
     - 0.0% + 26.1%
     - 14.5% + 31.6%
   * - Activ (fill only)
     - 0.74%
     - 2.07%

Sign-off's DRC, which includes the kit's density rules over the whole die,
passes on both levels (r27 and r28).

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - writes
   * - ``synth-LEVEL``
     - synthesis
     - ``build/LEVEL/synth.v``
   * - ``floorplan-LEVEL``
     - floorplan, pins, scan swap, power grid
     - ``build/LEVEL/1_floorplan.odb``
   * - ``place-LEVEL``
     - global placement, scan stitch, repair, detailed placement
     - ``build/LEVEL/2_place.odb``
   * - ``clock-LEVEL``
     - clock tree, setup and hold repair
     - ``build/LEVEL/3_clock.odb``
   * - ``route-LEVEL``
     - global route, repair, antennas, fill, detailed route
     - ``build/LEVEL/4_route.odb``
   * - ``final-LEVEL``
     - timing ECO on the extracted routes (top), extraction, netlist, reports
     - ``build/LEVEL/5_final.odb``, ``5_final.v``
   * - ``gds-LEVEL``
     - GDS with the cells' and macros' layouts
     - ``build/LEVEL/5_final.gds``
   * - ``abstract-prd_ant``
     - the partition's LEF and Liberty views
     - ``build/prd_ant/abstract/``
   * - ``eco-LEVEL``
     - a further timing ECO on sign-off's parasitics, outside the default flow
     - ``build/LEVEL/6_eco.odb``
   * - ``check-floorplan``
     - floorplan and scan targets, with a planted-fault self-test
     - report only

The layout tool runs with 8 threads (``FLOW_THREADS``). At a fixed thread
count a stage repeats exactly, so a clean build gives the signed-off layout.

Every stage also writes a DEF beside its database and a timing report under
``build/LEVEL/reports/``. Each stage depends on a stamp of the sha256 of its
inputs, so a stage runs again when the content of a script, a setting, the
constraints or an earlier stage changes, and not when a file is only touched.
The top takes the partition's abstract from its final stage.
