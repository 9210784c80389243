r14: metal fill and density at both levels
==========================================

The top goes to chip integration as a hard block and the partition is a hard
macro inside it, so each level draws its own fill, and sign-off now runs the
kit's density rules at both levels (``density = true`` under ``[decks]``).
Before fill, the partition missed every metal density rule. The kit's deck
read Metal1 at 33.5%, Metal2 at 18.8%, TopMetal1 at 6.5% and TopMetal2 at 0%,
against minimums of 35% (Metal1 to Metal5) and 25% (TopMetal1, TopMetal2).

The fill is drawn by ``flow/lib/fill.py`` into each level's GDS top cell, as
described in the layout flow's section on metal fill.

First cut: clipped squares
--------------------------

The first version cut each metal's room into 5 um squares on one grid and
clipped them to the room. It met every global density rule at the partition
(Metal2 42.3%, Metal3 42.8%, TopMetal2 26.1%), and LVS of the filled
partition passed. The kit's fill rules, however, found the fill too narrow
and too close to itself (``--only drc,lvs``)::

  PASS  lvs          10 of 10 items passed, 506 s
  FAIL  drc          3 of 12 items passed, 1280 s
        fail rule/AFil.a1: 4 of 'Min. Activ:filler width = 1.00'
        fail rule/M2Fil.a1: 695 of 'Min. Metal2:filler width = 1.00'
        fail rule/M2Fil.b: 697 of 'Min. Metal2:filler space = 0.42'
        fail rule/M3Fil.a1: 398 of 'Min. Metal3:filler width = 1.00'
        fail rule/M3Fil.b: 249 of 'Min. Metal3:filler space = 0.42'
        fail rule/M4Fil.a1: 100 of 'Min. Metal4:filler width = 1.00'
        fail rule/M4Fil.b: 36 of 'Min. Metal4:filler space = 0.42'
        fail rule/M5Fil.a1: 2 of 'Min. Metal5:filler width = 1.00'
        fail rule/M5Fil.b: 3 of 'Min. Metal5:filler space = 0.42'

A square that meets a wire corner is clipped into a staircase. The opening
that drops parts narrower than 1 um works along x and y, while the deck
measures width and notches corner to corner. The marker at
(890.40, 621.37) um, for example, is a Metal2 piece whose two steps lie
0.88 um apart in x and 0.175 um in y, 0.90 um measured diagonally.

Keeping only the squares that no wire clips, or splitting clipped squares
into shrunk rectangles, left Metal2 at 23.8% to 29.4% and Metal3 at 30.2% to
34.7%, below the 35% minimum. Those cuts were not kept.

Fix: whole rectangles in passes
-------------------------------

``fill.py`` now draws only whole rectangles on Metal1 to Metal5 and Activ.
KLayout's ``Cell.fill_region`` places them in passes of falling area, one
pass for each pair of sides (5.0, 2.5, 1.5 and 1.0 um on Metal1 to Metal4),
each pass filling what the earlier ones left. A rectangle's footprint is
half the gap larger on every side, so pieces of different passes keep the
gap too, and the pattern may shift for each room polygon. The passes run on
the 5 nm grid. The clearances to drawn metal and pins, the keep-outs over
the SRAMs and the partition's TopMetal2 keep-out under the top's straps are
unchanged, and so is the TopMetal cut. Squares alone (5.0, 2.5, 1.5 and
1.0 um) gave Metal2 32.7% and Metal3 34.3% at the partition. The
rectangles of both orientations fit the narrow channels between wires and
bring both above 35%.

``make gds-prd_top`` rebuilt both levels from floorplan to GDS with the
committed scripts, because the build folder still held layouts from before
the top's clock trunk and scan chain changes. Fill took 127 s at the
partition and 180 s at the top.

Density
-------

The partition's sign-off run read these global figures from the kit's deck,
and its density report holds no marker:

.. list-table::
   :header-rows: 1

   * - layer
     - before fill
     - clipped squares
     - whole rectangles
     - rule
   * - Activ
     - 36.0%
     - 36.9%
     - 36.75%
     - 35 to 55%
   * - GatPoly
     - 20.1%
     - 20.1%
     - 20.09%
     - at least 15%
   * - Metal1
     - 33.5%
     - 38.9%
     - 38.59%
     - 35 to 60%
   * - Metal2
     - 18.8%
     - 42.3%
     - 37.58%
     - 35 to 60%
   * - Metal3
     - 22.5%
     - 42.8%
     - 39.24%
     - 35 to 60%
   * - Metal4
     - 21.4%
     - 46.6%
     - 42.91%
     - 35 to 60%
   * - Metal5
     - 19.3%
     - 39.3%
     - 39.25%
     - 35 to 60%
   * - TopMetal1
     - 6.5%
     - 49.8%
     - 49.77%
     - 25 to 70%
   * - TopMetal2
     - 0.0%
     - 26.1%
     - 26.14%
     - 25 to 70%

Metal2 keeps 2.6 points above its minimum, and TopMetal2 1.1 points, since
the partition has no TopMetal2 of its own and keeps its fill out of the bands
of the top's straps. At the top, ``fill.py`` counts these figures for the
top's own area, outside the partitions:

.. list-table::
   :header-rows: 1

   * - layer
     - drawn
     - fill
     - together
   * - Metal1
     - 32.7%
     - 5.7%
     - 38.4%
   * - Metal2
     - 11.8%
     - 24.9%
     - 36.7%
   * - Metal3
     - 17.1%
     - 20.2%
     - 37.3%
   * - Metal4
     - 11.4%
     - 29.1%
     - 40.5%
   * - Metal5
     - 14.8%
     - 17.2%
     - 32.0%
   * - TopMetal1
     - 9.1%
     - 30.6%
     - 39.7%
   * - TopMetal2
     - 14.8%
     - 31.3%
     - 46.1%

Metal5 in the top's own area stays below 35%, as it did with clipped squares
(32.2%). The deck measures the whole top, partitions included, so the
partitions' 39.25% raises that figure. The density part of the top's
sign-off DRC read every layer above its minimum, with no marker in its
density report:

.. list-table::
   :header-rows: 1

   * - layer
     - top, whole rectangles
     - rule
   * - Activ
     - 37.02%
     - 35 to 55%
   * - GatPoly
     - 19.80%
     - at least 15%
   * - Metal1
     - 38.56%
     - 35 to 60%
   * - Metal2
     - 37.41%
     - 35 to 60%
   * - Metal3
     - 38.87%
     - 35 to 60%
   * - Metal4
     - 42.44%
     - 35 to 60%
   * - Metal5
     - 37.85%
     - 35 to 60%
   * - TopMetal1
     - 47.81%
     - 25 to 70%
   * - TopMetal2
     - 38.62%
     - 25 to 70%

DRC
---

With whole rectangles the partition's DRC passes, fill rules and density
included (``signoff run signoff/prd_ant.toml --only drc -j 4``, run beside
the top's DRC on two threads)::

  PASS  drc          3 of 3 items passed, 974 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)

  deck pass ran 862 KLayout rules, density; markers in .../so-ant-drc/drc

Every marker database of that run is empty. Before the sign-off run, a
scratch check in KLayout measured width, space, largest piece and spacing
to drawn metal on every fill layer of the new partition GDS and found no
fault on Metal1 to Metal5, Activ or TopMetal1. Its TopMetal2 spacing figure
meant nothing, since the partition has no drawn TopMetal2. That check was
not tried on a bad input and is not part of the project, so only the
sign-off run counts.

.. list-table::
   :header-rows: 1

   * - partition DRC
     - clipped squares
     - whole rectangles
   * - fill rule markers
     - 2184
     - 0
   * - verdict
     - FAIL (1280 s, four threads)
     - PASS (974 s, four threads)

Timing with fill
----------------

Extraction of the database does not see the fill, which lives only in the
GDS. ``make fill-timing`` extracts the final database again with every metal
fill piece added as a wire of one grounded net, and times both extractions
in each mode at the slow and fast corners. Grounded fill bounds the effect
from above, since real fill floats. The table gives worst slack in ns.

.. list-table::
   :header-rows: 1

   * - level
     - mode, corner
     - setup without fill
     - setup with fill
     - hold without fill
     - hold with fill
   * - ``prd_ant``
     - func, slow
     - 0.379
     - 0.177
     - 0.222
     - 0.233
   * - ``prd_ant``
     - func, fast
     - 2.576
     - 2.514
     - 0.080
     - 0.080
   * - ``prd_ant``
     - shift, slow
     - 16.732
     - 16.549
     - 0.222
     - 0.233
   * - ``prd_ant``
     - shift, fast
     - 18.576
     - 18.514
     - 0.080
     - 0.080
   * - ``prd_top``
     - func, slow
     - 0.023
     - -0.204
     - 0.191
     - 0.225
   * - ``prd_top``
     - func, fast
     - 2.373
     - 2.370
     - 0.071
     - 0.088
   * - ``prd_top``
     - shift, slow
     - 0.424
     - 0.281
     - 0.191
     - 0.225
   * - ``prd_top``
     - shift, fast
     - 5.002
     - 4.969
     - 0.071
     - 0.088

These figures come from ``make fill-timing`` on the layouts rebuilt in this
run, with the whole-rectangle fill (205,389 pieces in the partition and
226,799 at the top). The bound takes up to 202 ps of setup slack in the
partition and 227 ps at the top, and hold is not worse anywhere. The
partition keeps 177 ps with the bound. The top meets timing without fill
(23 ps in the functional mode at the slow corner) but misses by 204 ps with
the bound. Its worst path now runs from the combiner's report readback to
the register file (``u_combine.record_back[2]`` to
``u_regs.access_read_data[8]``), and it is the same path with and without
fill. Whether real, floating fill leaves it positive is not known, and the
flow's extraction is not sign-off's, so it needs a sign-off timing run with
fill. With the clipped squares the same bound had taken 226 ps and 236 ps.

What this does not count: the fill's real floating behaviour (so the figures
are pessimistic), coupling between a level's wires and the other level's fill
(the top's wires beside a partition edge), and fill inside the partition when
the top is timed, because the partition's Liberty views come from parasitics
without fill. Sign-off's own timing reads no fill either.

LVS of the partition with the new fill passes as well (``--only lvs -j 4``)::

  PASS  lvs          10 of 10 items passed, 260 s

Not run
-------

The top's full DRC with fill (``--only drc -j 2``) was started beside the
partition's run. Its density part passed as shown above, and its wells part
has no marker, but the rest of its rules had not finished when this record
was written, so the top's fill rules are unchecked here. The top's LVS with
fill was not run. No sign-off timing was run with fill, and the
floating-fill figure between zero and the bound was not estimated. ``make
flow`` was not run from a clean build folder. ``make gds-prd_top`` rebuilt
both levels from floorplan to GDS, and synthesis was up to date.
