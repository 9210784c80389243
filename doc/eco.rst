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
test changes are a patch that make applies to a copy. The stage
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

Release 1.3: ANTENNA_MASK in metal
----------------------------------

Release 1.3 is the first change made this way. It adds ``ANTENNA_MASK``
(word 0x00B, byte 0x02C) to the top and makes ``REVISION`` read 0x0103, on
release 1.2's routed top and with release 1.2's partition unchanged. The
steps below are those of commit e86d4ea, where the RTL, model, testbench and
case changes were ``eco/release_1_3.patch`` and ``make change`` built the
layout in ``build/prd_top_1_3``. Release 1.4 folded the patch into the tree
and removed the stage, its scripts and its configuration, so both releases
are rebuilt and signed off by ``make signoff`` in a checkout of that commit:

#. ``scripts/checksums.py`` checks that the rebuilt release 1.2 DEF and GDS
   of both levels equal ``runs/checksums_1_2.txt``. The stage runs only on
   that base.
#. ``scripts/decode_nets.py`` evaluates every net of release 1.2's top
   netlist that depends on the held APB address alone, over all 1,024 words,
   and names the nets of two functions: ``group_other`` (the word is not in
   0x008 to 0x00B, bits 9 and 8 aside) and ``pair_other`` (bits 9 and 8 are
   not both 0, or bits 1 and 0 not both 1). Word 0x00B is the only one on
   which both are low, so one NOR gate decodes it.
#. ``flow/prd_top/change.tcl`` reads release 1.2's final top and its
   parasitics, finds every existing signal by query, writes the slack at each
   point it breaks into (``reports/change_points.rpt``), rewires, reroutes
   the touched nets incrementally, writes the database at global route for
   judging, then routes in detail, checks antennas and writes the database,
   DEF and netlist.
#. The SPEFs, the GDS (streamed and filled as release 1.2's top), the
   comparison below Metal1 against release 1.2's GDS
   (``base_layers.txt``) and the list of the top's layers that differ
   (``changed_layers.txt``) follow.

What the change is made of
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file decodes the access once, ``mask_access`` = perform and
word 0x00B. It then builds four things from spares.

* The four mask bits are spare flops on the ungated ``clk`` tree, two in
  island 2 and two in island 9, away from the ``pclk`` islands 3 and 10.
  Each holds its value or loads ``access_write_data[K]`` while ``load``
  (``mask_access`` and a write) is high, through the island's mux2 or, for
  the second flop of an island, through an inverter, a NAND gate and an OAI
  gate. The reset pins move from the island's tie-high cell to the nearest
  net of the core reset tree that has room for both flops under the fanout
  limit of 8 (``net6107`` and ``net12740`` in release 1.2, 24 um and 53 um
  away). Scan input and scan
  enable stay, so the chains and the clock tree are as in release 1.2.
* Each of the read data registers 0 to 3 takes the mask bit where
  ``mask_access`` is high. Release 1.2 refuses word 0x00B, so these
  registers load 0 there and the new term can simply be added to their
  input. The refusal flag's register is cleared at that word in the same
  way. The refusal net itself is left alone, because every other register
  that it gates checks its own word anyway.
* Each link moves the loads of its tag compare that feed only sample gates
  onto a new select that is low while the mask bit is set, so that samples
  are forwarded as zero by the wrong-tag path. The tag-error gate stays on
  the compare. In link 2 the tag-error gate shared an inverter with five
  sample gates, so it moves to a spare inverter of its own on the compare,
  and the shared inverter joins the masked side. Link 1's compare feeds a
  single inverter, so its select is built inverted, from a NOR gate and an
  inverter.
* The load of ``REVISION`` bit 0 moves from the tie-low cell of
  ``u_regs.u_revision[0].u_bit`` to its tie-high cell.

Mapping
~~~~~~~

The table is the one in ``flow/prd_top/change.tcl``. Island ``N`` cell
``C`` is the instance ``spare_N_C``. Signals named ``low`` and ``high`` are
the island's own tie nets; the others are found by query in release 1.2's
database (``reports/change_points.rpt`` names the net each stands for).

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 44 20

   * - signal
     - island
     - cell
     - inputs
     - function
   * - ``select``
     - 3
     - nor2_1
     - ``group_other``, ``pair_other``
     - word 0x00B
   * - ``perform_n``
     - 3
     - nand2_1
     - ``select``, ``perform``
     -
   * - ``mask_access``
     - 3
     - o21ai_0
     - ``perform_n``, low, high
     - inverter
   * - ``error_next``
     - 3
     - o21ai_1
     - refusal (inverted), ``mask_access``, high
     - refusal flag cleared at 0x00B
   * - ``read_next_0``
     - 3
     - a21oi_1, inv_1
     - ``mask_access``, ``mask_0``, old input of read bit 0
     - read bit 0
   * - ``read_next_1``
     - 3
     - mux2
     - ``mask_access``, old input of read bit 1, ``mask_1_copy``
     - read bit 1
   * - ``read_next_2``
     - 3
     - a21oi_0, inv_0
     - ``mask_access``, ``mask_2``, old input of read bit 2
     - read bit 2
   * - ``read_next_3``
     - 3
     - nor2_0, xor2
     - ``perform_n``, ``mask_3_n``, old input of read bit 3
     - read bit 3
   * - ``load``
     - 10
     - nand2_0, inv_0, buf_4
     - ``mask_access``, ``access_write``
     - write of 0x00B, to islands 2 and 9
   * - ``mask_0``
     - 9
     - mux2, flop_0, buf_4
     - ``load``, ``access_write_data[0]``, core reset
     - mask bit 0, and its copy towards link 0
   * - ``mask_1``
     - 9, 8
     - inv_0, nand2_0, o21ai_0, flop_1, xor2, buf_4 (island 8)
     - ``load``, ``access_write_data[1]``, core reset
     - mask bit 1, a copy towards the register file and one towards link 1
   * - ``mask_2``
     - 2
     - mux2, flop_0, buf_4
     - ``load``, ``access_write_data[2]``, core reset
     - mask bit 2, and its copy towards link 2
   * - ``mask_3``
     - 2
     - inv_0, nand2_0, o21ai_0, flop_1
     - ``load``, ``access_write_data[3]``, core reset
     - mask bit 3
   * - ``link_0_select``
     - 7
     - mux2
     - ``mask_0_far``, compare of link 0, low
     - sample select of link 0
   * - ``link_1_reject``
     - 7
     - nor2_0, inv_0
     - inverted compare of link 1, ``mask_1_far``
     - inverted sample select of link 1
   * - ``link_2_select``
     - 0
     - mux2
     - ``mask_2_far``, compare of link 2, low
     - sample select of link 2
   * - ``link_2_mismatch``
     - 1
     - inv_0
     - compare of link 2
     - input of link 2's tag-error gate
   * - ``link_3_select``
     - 1
     - mux2
     - ``mask_3``, compare of link 3, low
     - sample select of link 3

The change uses 36 spare cells in islands 0, 1, 2, 3, 7, 8, 9 and 10 and
the revision cell pair of bit 0. It moves 17 load pins of existing cells and the loads of revision bit 0,
reroutes 77 nets and removes one net whose only load moved (the refusal
flag's old input), leaving its driver's output open like a spare's. No
antenna diode was needed: the router's antenna check found no violation.
