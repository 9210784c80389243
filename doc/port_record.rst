Port record, sky130 to IHP SG13G2
=================================

Greigite-PRD keeps one RTL for both kits. Every SRAM and clock gate is
instantiated through a wrapper whose module name is the same for both kits
(``prd_sram_1p512x32``, ``prd_sram_2p256x32``, ``prd_clkgate``), and the file
list picks ``rtl/kit/ihp`` or ``rtl/kit/sky130``. Nothing else in the RTL
depends on the kit. The IHP build is the one that is laid out and signed off.
The sky130 build is synthesized only and serves as the reference that the IHP
netlists are compared against.

Remapped macros and clock cells
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - wrapper
     - instances
     - sky130
     - IHP SG13G2
     - reason
   * - ``prd_sram_1p512x32``
     - 24 (three tone banks and three accumulator banks per partition)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, RW port only, R port deselected
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, BIST inputs tied off, ``A_DLY``
       at 1, all bits enabled
     - A bank serves one request a cycle, so a single port is enough. The
       sky130 macros come only as 1RW+1R.
   * - ``prd_sram_2p256x32``
     - 1 (report FIFO)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, RW port writes, R port reads
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A writes, port B reads
     - The FIFO writes a batch while it releases an earlier one, so it needs
       a write and a read in the same cycle.
   * - ``prd_clkgate``
     - 457 (67 per partition, 189 in the top)
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - The sky130 cell has no IHP twin by name. Both are latch-based gates
       with a test enable, which takes ``scan_en`` in both kits.

Both SRAM wrappers register the read data at the rising edge after the read,
so a read issued in cycle 0 is seen in ``read_data`` in cycle 1 in either kit.
The macros get there differently. The sky130 macro captures its inputs at the
rising edge and drives read data about 0.4 ns after the falling edge. The IHP
macro reads at the rising edge and needs 6.3 to 6.7 ns at the slow corner,
which is why the IHP read-data register is placed at the macro's pins.

Note that the two SRAM models differ between reads. The sky130 model drives
its output unknown from 1 ns after every rising edge until the data of a read
arrives, while the IHP model holds the last data read. In a sky130 netlist run
``read_data`` is therefore unknown after any cycle without a read. The banks
and the FIFO use ``read_data`` only in the cycle after a read, and the trace
runs below show no unknown value at any output.

Changed constraints
-------------------

The constraints were written for IHP and not translated from the sky130
build. The sky130 reference is synthesized with the IHP top constraints in
functional mode. Clock periods, uncertainty, port budgets, output loads,
derates and the exceptions of the clock crossings and resets are therefore
the same in both builds. The table lists where the two builds differ.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - item
     - IHP sign-off
     - sky130 reference
     - reason
   * - corner
     - setup at slow (1.08 V, 125 C), hold also at fast
     - typical (``tt_025C_1v80``), setup only
     - The sky130 SRAM macros have typical Liberty only, so every sky130
       figure is a typical-corner estimate.
   * - input driver
     - ``sg13g2_buf_4`` on every input
     - none, since the cell is not in the sky130 library, so inputs are
       ideal
     - The driver stands for the neighbouring IHP logic. Only paths from
       ports are affected, and they are not the critical ones.
   * - SRAM read path
     - from the rising edge, 6.3 to 6.7 ns of macro access
     - from the falling edge, about 0.4 ns of macro access
     - The sky130 macro's timing arcs start at the falling edge. No
       constraint is needed for it, and the half period is checked as an
       ordinary path.
   * - hierarchy
     - partition hardened with boundary budgets of 4.0 ns on each side
     - flat, no partition budgets
     - The reference is not laid out, so it needs no partition.
   * - modes
     - functional and scan shift
     - functional
     - Scan flip-flops and chains are inserted in the IHP layout flow only.
   * - layout
     - outline, pin edges, utilization, layers and IR drop of the
       specification
     - none
     - The reference is synthesized only.

sky130 reference figures
------------------------

``make sky130-ref`` synthesizes the top with the sky130 wrappers into
``build/sky130``. Every figure below comes from that run on the RTL of commit
``b4b3d9f``, at the typical corner, and is an estimate. The reference is not
placed or routed.

.. list-table::
   :header-rows: 1

   * - figure (typical corner, estimate)
     - value
   * - cells, including macros and clock gates
     - 95,304
   * - registers
     - 28,802
   * - SRAM macros
     - 24 of 512x32 and 1 of 256x32
   * - area of cells and macros
     - 8.17 mm² (macros 7.02 mm², standard cells 1.15 mm²)
   * - worst setup slack at 8.0 ns, with the estimated layout
     - +0.01 ns
   * - worst slack of the SRAM read paths
     - +3.23 ns (512x32), +3.28 ns (256x32)

Synthesis trades spare time for area, so the +0.01 ns means that the 8.0 ns
clock is met at the typical corner, not that it is marginal. The slack counts
the buffers that synthesis leaves to layout on 110 nets of high fanout. The
netlist as written, without those buffers, shows -3.18 ns on such a net in the
scheduler, which is not a figure of the design.

The IHP synthesis of the same RTL has 137,540 cells (26,613 per partition and
31,088 in the top) and 28,821 registers. The difference in cells comes mostly
from arithmetic, because the sky130 library has full adders and majority
cells (7,411 and 244 of them in the reference) and the IHP library has
neither. The reference has 19 registers fewer, because flat synthesis removes
registers whose outputs the top never reads: the differencing job's carrier
in every partition and ``rd_valid`` in three of the four partitions. The
partition keeps them, since they drive its ports.

Trace comparison
----------------

``make trace`` runs the testbench's trace run (``+test=trace``) on the sky130
reference netlist and on the IHP sign-off netlists, then compares the two
report traces cycle by cycle with ``scripts/trace_compare.py`` and fails on
any difference. Both runs are functional and without cell delays, with the
kits' own cell and SRAM models. The IHP run takes the top's routed netlist
with the routed partition netlist for all four instances. A run that does not
end in ``BENCH PASS`` also fails the comparison.

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - result
     - report words
     - cycles of the words
     - wall time
   * - sky130
     - ``build/sky130/prd_top.v``
     - BENCH PASS
     - 8
     - 34,582 to 34,589
     - 7 s
   * - IHP
     - ``build/prd_top/5_final.v``, ``build/prd_ant/5_final.v``
     - BENCH PASS
     - 8
     - 34,582 to 34,589
     - 8 s

The two traces are identical. The batch is one header, four detections and
the trailers of the three slots::

   TRACE 34582 57800a78
   TRACE 34583 81022e0f
   TRACE 34584 934563ab
   TRACE 34585 98c9f602
   TRACE 34586 aa417389
   TRACE 34587 c5040000
   TRACE 34588 d5080000
   TRACE 34589 e5040000

Each run lasts 35,257 cycles. The words equal those of the RTL run and of the
reference model, and the header leaves exactly 384 cycles after its stamp in
both netlists, which the testbench checks.

After the comparison, ``make trace`` runs the comparison's self-test on the
sky130 log. It feeds the comparison an unchanged copy and copies with one word
changed, one cycle changed, the last word missing, no trace and a failed run.
The unchanged copy passes and each of the others fails, for example::

   traces differ at word 4: cycle 34586 word aa417389 in build/trace/sky130.log,
   cycle 34587 word aa417389 in .../changed.log (8 and 8 words)

To check that the runs really exercise the netlists, we also inverted one gate
in front of ``rpt_data[3]`` in a copy of the sky130 netlist by hand. That run
failed with ``report word 3 is 98c9f60a, expected 98c9f602``, and the
comparison named the same word.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The runs carry no cell timing, so they check function and cycle behaviour
only. Timing of the IHP netlists is left to sign-off. A sky130 run with a
1 ns clock-to-output delay on every flip-flop and latch gave the same trace, which shows
that the zero-delay run has no race at the SRAM inputs. The sky130 reference
has no hold analysis and no equivalence check against the RTL. The trace test
is one case, in which one carrier's three slots complete in the same burst.
