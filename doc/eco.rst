Metal-only changes
==================

Release 1.2 holds spare logic in the base layers of both levels, so that a
fault found after tape-out can be mended by new metal masks alone. Every
spare is already placed, powered and, for the flops, clocked and in a scan
chain. A change wires spares into the design on Metal1 and above and leaves
every layer below Metal1, the ports, the pins and the outline as they are.
Release 1.3 will be the first such change, made on the routed databases of
release 1.2.

What the base layers hold
-------------------------

Spare islands
~~~~~~~~~~~~~

An island is a small group of fixed cells, about 276 um2, packed into two
rows of at most 40 um (three rows in a channel). Its cells are named
``spare_N_CELL``.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - wiring in release 1.2
   * - ``nand2_0``, ``nand2_1`` (sg13g2_nand2_1)
     - 2
     - inputs on the island's tie-low cell, output open
   * - ``nor2_0``, ``nor2_1`` (sg13g2_nor2_1)
     - 2
     - as above
   * - ``inv_0``, ``inv_1`` (sg13g2_inv_1)
     - 2
     - as above
   * - ``a21oi_0``, ``a21oi_1`` (sg13g2_a21oi_1)
     - 2
     - as above
   * - ``o21ai_0``, ``o21ai_1`` (sg13g2_o21ai_1)
     - 2
     - as above
   * - ``mux2`` (sg13g2_mux2_1), ``xor2`` (sg13g2_xor2_1), ``buf_4`` (sg13g2_buf_4)
     - 3
     - as above
   * - ``flop_0``, ``flop_1`` (sg13g2_sdfrbpq_1)
     - 2
     - clock from the tree, ``RESET_B`` on the tie-high cell, ``D`` on the
       tie-low cell, ``SCE`` on ``scan_en``, in a scan chain
   * - ``diode_0``, ``diode_1`` (sg13g2_antennanp)
     - 2
     - open, for a new long net
   * - ``tie_low`` (sg13g2_tielo), ``tie_high`` (sg13g2_tiehi)
     - 2
     - nets ``spare_N_low`` and ``spare_N_high``

The partition has 12 islands. Eight stand in four columns and two rows over
the band between the bank rows, where the lanes, flush and differencing sit,
and four up the strip at the inner end. ``spare_8`` is the one beside the pin
field. The top has 16 islands, seven in each of two rows along the spine and
one half way along each channel (``spare_14`` north, ``spare_15`` south).
Northern islands that would reach the FIFO's keep-out stand below it. The two
islands nearest the south channel's mouth, where the APB bridge sits
(``spare_3`` and ``spare_10``), carry their flops on ``pclk``, every other
island on ``clk``. ``scripts/spare_report.py`` gives each level's island
count, spare cell count and area, and the largest distance from a placed cell
to an island's centre (the integration notes give the figures of the
release).

Spare flops are not dont_touch, since the clock tree builder must be free to
connect them. Every other spare, tie and revision cell is dont_touch from the
step that creates it, and so are the nets of the islands, so that repair,
buffering and the dead-logic sweep leave them as drawn. A change first clears
dont_touch on what it uses.

Spare partition pins
~~~~~~~~~~~~~~~~~~~~

The partition has ``spare_in[3:0]`` and ``spare_out[3:0]`` at the inner end
of its pin field. Inside, each input passes a port buffer
(``spare_in_buffer_K``) and ends on the two NAND gates of ``spare_8``, and each
output is driven by a port buffer (``spare_out_buffer_K``) from that island's
tie-low cell. In the top, the tie-low cell ``spare_tie_u_antK``
just inside the spine beside each copy's pin field drives the copy's spare
inputs, and its spare outputs end on inputs of the nearest island
(``spare_10`` for ``u_ant0`` and ``u_ant1``, ``spare_3`` for ``u_ant2`` and
``u_ant3``). A new signal from the top into a partition therefore moves a
spare input off the tie cell onto the signal in the top, and the output of its
port buffer off the NAND gate onto its loads inside the partition. A new
signal out of the partition moves a port buffer's input off the tie-low net. The partition is placed four times, so
such a change is made once in the partition and serves all four copies.

Revision cells
~~~~~~~~~~~~~~

``REVISION`` (0x028) reads the release. Each of its 16 bits comes from
``u_regs.u_revision[K].u_bit``, a tie-high and a tie-low cell placed side by
side in one block beside the register read multiplexer, with the bit's net on
one of them. Release 1.2 reads 0x0102, so bits 1 and 8 are on their tie-high
cells and the rest on their tie-low cells. Release 1.3 will read 0x0103, which
moves the load of bit 0 from ``u_revision[0].u_bit.u_tie_low`` to
``u_revision[0].u_bit.u_tie_high``. On sky130 the same wrapper is one conb_1,
whose two outputs serve alike.

Making a change
---------------

A change is an ECO stage of its own on the final database of release 1.2,
``build/LEVEL/5_final.odb`` rebuilt from the release commit, and its RTL and
test changes are a patch in ``eco/`` that make applies to a copy. The stage
is a script of database commands in this order:

#. Read the database and the sign-off parasitics of each corner.
#. Clear dont_touch on the spare cells and nets that the change uses.
#. Start an incremental global route.
#. Reconnect pins with the database's disconnect and connect, for example
   the load of a revision bit from its tie-low net to its tie-high net, or a
   spare gate's inputs off ``spare_N_low`` onto the nets it must read.
#. Destroy the wires of every net whose pins changed, and end the
   incremental global route.
#. Route in detail, check antennas (a long new net takes an island's diode),
   and write the database, DEF, netlist and GDS as a new flow variant.

No cell is added, removed, moved or resized, and the fill cells stay where
they are. Metal fill is drawn again, while the Activ fill, which keeps clear
of cells and macros only, comes out the same.

Judging a change
----------------

A metal-only change is signed off like any other layout, with its own
sign-off configuration, the same limits and a ``[frozen]`` table that names
release 1.2's final DEF as its start and keeps ``base_layers``, ``ports``,
``pins`` and ``outline``. Sign-off then fails on any cell that was added,
removed, moved or resized, and on any change to the ports, the pin shapes or
the die.

The GDS is compared below Metal1 as well: ``flow/lib/activ_check.py`` with
``-rd filled`` and ``-rd compare`` naming the two GDS files compares every
placed cell and macro with its place, and every shape of the top cell on a
layer below Metal1 (the Activ fill). In release 1.2 the same script shows
that the base layers do not follow the routing: ``make activ-check`` strips a
level's routing and via instances, fills it again and compares it with the
release layout, and both levels compare equal. Release 1.1's partition, whose
Activ fill kept clear of the via instances too, differs in 1,356 shapes
(r31).

Each level's final DEF and GDS of release 1.2 have recorded checksums
(``runs/checksums_1_2.txt``), and a clean build of the release commit gives
the same files, so the layout that a change starts from is the one that was
released.
