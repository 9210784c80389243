Port record, sky130 to IHP SG13G2
=================================

Greigite-PRD keeps one RTL for both kits. Every SRAM and clock gate is
instantiated through a wrapper whose module name is the same for both kits
(``prd_sram_1p512x32``, ``prd_sram_2p256x32``, ``prd_clkgate``,
``prd_revision_bit``), and the file
list picks ``rtl/kit/ihp`` or ``rtl/kit/sky130``. Nothing else in the RTL
depends on the kit. The IHP build is the one that is laid out and signed off.
The sky130 build is synthesized only and serves as the reference that the IHP
netlists are compared against.

IHP figures name the run that produced them (the run table in ``runs/``).
Every sky130 figure comes from the reference synthesis at the typical corner
and is an estimate.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 20 16

   * - wrapper
     - instances
     - sky130
     - IHP SG13G2
     - what the wrapper does
     - reason
   * - ``prd_sram_1p512x32``
     - 24: ``u_tone_bank0`` to ``2`` and ``u_acc_bank0`` to ``2`` in each
       partition
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - sky130: drives the RW port (``csb0``, ``web0`` from ``select`` and
       ``write``), deselects the R port (``csb1`` at 1, its clock on
       ``clk``). IHP: ``A_MEN`` from ``select``, ``A_WEN`` and ``A_REN`` split
       by ``write``, all bits enabled, BIST inputs tied off, ``A_DLY`` at 1.
       Both register ``read_data`` at the next rising edge.
     - A bank serves one request a cycle, so one port is enough. The sky130
       memories come only as 1RW+1R.
   * - ``prd_sram_2p256x32``
     - 1: ``u_report.u_fifo``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - sky130: RW port write only (``web0`` at 0), R port reads. IHP: port A
       writes, port B reads, BIST inputs tied off, ``A_DLY`` and ``B_DLY`` at
       1. Both register ``read_data`` at the next rising edge.
     - The FIFO writes a batch while it releases an earlier one, so it needs
       a write and a read in the same cycle.

In either kit a read issued in cycle 0 is seen in ``read_data`` in cycle 1.
The macros get there differently. The sky130 macro captures its inputs at the
rising edge and drives read data about 0.4 ns after the falling edge, so the
wrapper's register takes it at the next rising edge with half a period to
spare. The IHP macro reads at the rising edge and needs 6.3 to 6.7 ns at the
slow corner, which is why the IHP read-data register is placed at the
macro's pins. Tying ``A_DLY`` and ``B_DLY`` to 1 follows the macro's
datasheet. Its simulation model ignores them.

Note that the two SRAM models differ between reads. The sky130 model drives
its output unknown from 1 ns after every rising edge until the data of a read
arrives, while the IHP model holds the last data read. In a sky130 netlist run
``read_data`` is therefore unknown after any cycle without a read. The banks
and the FIFO use ``read_data`` only in the cycle after a read, and the trace
runs below show no unknown value at any output.

Revision cells
--------------

From release 1.2 each bit of ``REVISION`` comes from a kit wrapper of its own,
``prd_revision_bit``, so that a metal-only release can change the value.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 24 30

   * - wrapper
     - instances
     - sky130
     - IHP SG13G2
     - reason
   * - ``prd_revision_bit``
     - 16: ``u_regs.u_revision[0]`` to ``[15]``
     - ``sky130_fd_sc_hd__conb_1``, one a bit, the bit on ``HI`` or ``LO``
     - ``sg13g2_tiehi`` and ``sg13g2_tielo`` side by side, the bit on one of
       them
     - The sky130 cell has both outputs, the IHP kit one cell for each value.
       Both cells are dont_touch in synthesis and layout, so the constant is
       not folded into the read multiplexer and a change of metal moves the
       bit from one output to the other.

Release 1.3 read 0x0103, so bit 0 changed. In the IHP layout its change
stage moved the bit's load from ``u_regs.u_revision[0].u_bit.u_tie_low`` to
``u_tie_high`` in metal (doc/eco.rst). Its sky130 reference (95,361 cells
against 94,727) and its trace are rebuilt at commit e86d4ea. Release 1.4 reads
0x0104 from a new synthesis, so its revision cells are wired by synthesis like
every other constant cell.

Clock cells
-----------

The clock cells were traced by ``scripts/clock_cells.py``, which follows
``clk`` and ``pclk`` from the ports through buffers, inverters and clock gates
up to the clock pins of registers, latches, macros and partitions. It was run
on the final netlists of both levels of release 1.4 (r46) and on the sky130
reference netlist. No inverter and no multiplexer sits on a clock net in
either build.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - function
     - sky130 reference
     - IHP, per partition (r46)
     - IHP, top (r46)
     - what the wrapper does
     - reason
   * - clock gate, ``prd_clkgate``
     - ``sky130_fd_sc_hd__sdlclkp_1``, 613
     - ``sg13g2_slgcp_1``, 93
     - ``sg13g2_slgcp_1``, 241
     - Maps ``enable`` to ``GATE``, ``test_enable`` to ``SCE`` and
       ``gated_clk`` to ``GCLK`` in both kits. Every instance ties
       ``test_enable`` to ``scan_en``.
     - The sky130 cell has no IHP twin by name. Both are latch-based gates
       that sample the enable while the clock is low and pass the next rising
       edge, so the gated registers load in the same cycles.
   * - clock tree buffers
     - none
     - ``sg13g2_buf_2`` 1,459, ``sg13g2_buf_4`` 572, ``sg13g2_buf_8`` 337,
       all on ``clk``
     - ``clk``: ``sg13g2_buf_2`` 2,563, ``sg13g2_buf_4`` 340, ``sg13g2_buf_8``
       357, ``sg13g2_buf_16`` 2. ``pclk``: ``sg13g2_buf_2`` 1,
       ``sg13g2_buf_4`` 2, ``sg13g2_buf_8`` 21.
     - none, the tree is built in layout
     - The reference is not laid out and keeps ideal clocks. The IHP tree
       builder may use only these three buffers. The top's trunk adds two
       ``sg13g2_buf_16`` roots, placed by the flow.
   * - synchronizer stages, ``prd_sync``
     - ``sky130_fd_sc_hd__dfrtp_1``, 10
     - none
     - ``sg13g2_sdfrbpq_1`` 9, ``sg13g2_sdfrbpq_2`` 1
     - none, plain RTL flip-flops with asynchronous reset
     - The IHP flip-flops are the scan twins that the layout flow swaps in.
       No clock cell is involved.
   * - scan lockup latches
     - none
     - none
     - ``sg13g2_dllrq_1``, 16, on ``clk``
     - none, the layout flow inserts them when it stitches the chains
     - Each partition chain runs on into a segment of the top's registers
       through one latch, which holds the partition's last bit while ``clk``
       is high. The reference has no scan chains.
   * - reset test multiplexer, ``prd_reset_sync``
     - ``u_core_reset``: ``sky130_fd_sc_hd__mux2i_1`` and an
       ``sky130_fd_sc_hd__inv_1``. ``u_apb_reset``:
       ``sky130_fd_sc_hd__mux2_1``.
     - none
     - ``u_core_reset``: ``sg13g2_mux2_2``. ``u_apb_reset``:
       ``sg13g2_mux2_2``.
     - none, synthesis maps ``test_mode ? rst_n : released``
     - The multiplexer selects a reset, not a clock. Its cell is whatever
       each kit's synthesis picks.

Release 1.4 adds 27 clock gates to each partition and 44 to the top, 613 in
the sky130 reference against 461 in release 1.3 (four partitions and the
top). Both kits take them from ``prd_clkgate`` in the RTL, so the reference
carries the same gates, and synthesis infers none. Every new gate ties
``test_enable`` to ``scan_en``. Their enables and the flops behind them are in
doc/clock_gates_1_4.rst.

.. list-table:: New clock gate instances of release 1.4
   :header-rows: 1

   * - level
     - instances (``.u_cell`` below each in the IHP netlist)
   * - ``prd_ant``
     - ``u_lane[0..3].u_core.u_phase_gate``, ``u_twiddle_gate`` and
       ``u_term_gate``; ``u_input.u_data_gate``, ``u_input.u_action_gate``;
       ``u_tone_bank0..2.u_read_gate``, ``u_acc_bank0..2.u_read_gate``;
       ``u_flush.u_increment_gate``; ``u_diff.u_pipe_gate``,
       ``u_diff.g_pending[0..2].u_gate``, ``u_diff.u_rmw_gate``;
       ``u_readout.u_beat_gate``
   * - ``prd_top``
     - ``u_combine.u_pipe_gate``; ``u_sched.u_frame_gate``,
       ``u_sched.u_stage_gate``, ``u_sched.g_burst_index[0..15].u_gate``;
       ``u_report.g_batch[0..7].u_due_gate`` and ``u_end_gate``,
       ``u_report.u_skid_gate``; ``u_regs.u_answer_gate``,
       ``u_cell_id_gate``, ``u_count_gate``, ``u_enable_gate``,
       ``u_format_gate``, ``u_frame_load_gate``, ``u_pending_gate``;
       ``u_hop_table.u_run_gate``

The SRAM wrapper of the banks gained a ``scan_en`` and a ``capture`` input in
both kits, and its read data register loads through its gate only in the cycle
after a read. Both kits' macros are read into that register at the same edge
as before, so the trace is unchanged.

The five synchronizers are ``u_core_reset`` and ``u_apb_reset``, the core
reset seen on ``pclk`` (``u_apb.u_core_seen``) and the APB request and
acknowledge (``u_apb.u_request_sync``, ``u_apb.u_acknowledge_sync``). The
partitions hold none. Note that the sky130 reference contains
``sky130_fd_sc_hd__clkbuf_*`` and ``sky130_fd_sc_hd__clkinv_*`` cells, but
synthesis uses them as ordinary buffers and inverters in data paths, and none
of them drives a clock pin.

Changed constraints
-------------------

The constraints were written for IHP and not translated from the sky130
build. The sky130 reference is synthesized with the IHP top constraints in
functional mode. Clock periods, uncertainty, port budgets, output loads,
derates and the exceptions of the clock crossings and resets are therefore
the same lines in both builds. The table lists where the two builds differ.
The request and acknowledge crossings are bounded to 3.3 ns each way and the
held APB address and data to two core periods, so that an access to a global
register keeps its eight ``pclk`` cycles at 8.0 ns. The clock gates of
release 1.4 are timed by the clock-gating checks that both kits' gate cells
carry.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - item
     - IHP sign-off
     - sky130 reference
     - reason
   * - corner
     - setup at slow (1.08 V, 125 C), hold at fast (1.32 V, -40 C), each
       with its own extracted parasitics
     - typical (``tt_025C_1v80``), setup only, with the synthesis estimate
       of the wires
     - The sky130 SRAM macros have typical Liberty only, so every sky130
       figure is a typical-corner estimate.
   * - input driver
     - ``sg13g2_buf_4`` on every input
     - none, because the cell is not in the sky130 library and synthesis
       skips the line with a warning, so inputs are ideal
     - The driver stands for the neighbouring IHP logic. Only paths from
       ports are affected, and they are not the critical ones.
   * - clocks
     - propagated through the built tree, port budgets counted from the mean
       clock arrival at the registers
     - ideal, port budgets counted from the clock edge
     - The reference has no clock tree, so the sign-off procedure gives the
       budgets without a reference register.
   * - SRAM read path
     - from the rising edge, 6.3 to 6.7 ns of macro access
     - from the falling edge, about 0.4 ns of macro access
     - The sky130 macro's timing arcs start at the falling edge. No
       constraint is needed for it, and the half period is checked as an
       ordinary path.
   * - hierarchy
     - partition hardened with its own constraints, boundary budgets of
       4.0 ns on each side and 40% of the period on the scan ports
     - flat, no partition budgets
     - The reference is not laid out, so it needs no partition.
   * - modes
     - functional and scan shift, and during layout one set with
       ``scan_en`` and ``test_mode`` free
     - functional
     - Scan flip-flops and chains are inserted in the IHP layout flow only.
   * - cells excluded from synthesis
     - scan flip-flops, latches and delay cells, both clock-gate cells,
       three-state cells, ``sg13g2_dfrbp_2``, ``sg13g2_sighold``,
       ``sg13g2_antennanp``
     - scan flip-flops, latches, the plain clock gates
       (``sky130_fd_sc_hd__dlclkp_*``), three-state, probe, low-power and
       diode cells
     - Both builds map to plain gates and flip-flops, and clock gates come
       from the wrapper alone. The IHP list also leaves out the flip-flop
       whose scan twin the layout may not use.
   * - layout
     - outline, pin edges, utilization, layers and IR drop of the
       specification
     - none
     - The reference is synthesized only.

sky130 reference figures
------------------------

``make sky130-ref`` synthesizes the top with the sky130 wrappers into
``build/sky130``. Every figure below comes from that run on the RTL of release 1.1, at
the typical corner, and is an estimate. The reference is not placed or
routed.

.. list-table::
   :header-rows: 1

   * - figure (typical corner, estimate)
     - value
   * - cells, including 25 SRAM macros and 465 clock gates
     - 96,444
   * - registers
     - 28,853
   * - area of cells and macros
     - 8.18 mm² (macros 7.02 mm², standard cells 1.16 mm²)
   * - worst setup slack at 8.0 ns, with the estimated layout
     - +0.01 ns
   * - worst slack of the SRAM read paths
     - +3.23 ns (512x32), +3.28 ns (256x32)

Synthesis trades spare time for area, so the +0.01 ns means that the 8.0 ns
clock is met at the typical corner, not that it is marginal. The slack counts
the buffers that synthesis leaves to layout on 109 nets of high fanout. The
netlist as written, without those buffers and with wires by fan-out alone,
shows -2.77 ns, which is not a figure of the design.

The IHP synthesis of the same RTL has 136,921 standard cells (26,607 per
partition in r20 and 30,493 in the top in r27). The difference in cells comes
mostly from arithmetic, because the sky130 library has full adders and
majority cells (7,424 and 241 of them in the reference) and the IHP library
has neither.

The registers of both builds were counted at the clock ends that
``scripts/clock_cells.py`` reports. The IHP netlists hold 28,872 flip-flops,
which are 5,187 in each partition (r20) and 8,124 in the top (r27), 120 of
them on ``pclk``. The 16 lockup latches are not counted. The reference holds
28,853, which is 19 fewer, because flat synthesis removes registers whose
outputs the top never reads: the differencing job's carrier in every
partition and ``rd_valid`` in three of the four partitions. The partition
keeps them, since they drive its ports.

Trace comparison
----------------

``make trace`` runs the testbench's trace run (``+test=trace``) on the sky130
reference netlist and on the IHP sign-off netlists, then compares the two
report traces cycle by cycle with ``scripts/trace_compare.py`` and fails on
any difference. Both runs are functional and without cell delays, with the
kits' own cell and SRAM models. The IHP run takes the top's routed netlist
(r27) with the routed partition netlist (r20) for all four instances. A run
that does not end in ``BENCH PASS`` also fails the comparison.

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - result
     - report words
     - cycles of the words
   * - sky130
     - ``build/sky130/prd_top.v``
     - BENCH PASS
     - 8
     - 34,584 to 34,591
   * - IHP
     - ``build/prd_top/5_final.v``, ``build/prd_ant/5_final.v``
     - BENCH PASS
     - 8
     - 34,584 to 34,591

The two traces are identical. The batch is one header, four detections and
the trailers of the three slots::

   TRACE 34584 57800a78
   TRACE 34585 8102220f
   TRACE 34586 934563ab
   TRACE 34587 98c9f602
   TRACE 34588 aa418309
   TRACE 34589 c5040000
   TRACE 34590 d5080000
   TRACE 34591 e5040000

Each run lasts 35,258 cycles. The words equal those of the RTL run and of the
reference model, and the header leaves exactly 384 cycles after its stamp in
both netlists, which the testbench checks.

After the comparison, ``make trace`` runs the comparison's self-test on the
sky130 log. It feeds the comparison an unchanged copy and copies with one word
changed, one cycle changed, the last word missing, no trace and a failed run.
The unchanged copy passes and each of the others fails, for example::

   traces differ at word 4: cycle 34588 word aa418309 in build/trace/sky130.log,
   cycle 34589 word aa418309 in .../changed.log (8 and 8 words)

On the reference netlist of r13, before the last RTL change, a copy with
one gate in front of ``rpt_data[3]`` inverted failed with ``report word 3 is 98c9f60a, expected 98c9f602``, and the
comparison named the same word, so the runs do exercise the netlists.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The runs carry no cell timing, so they check function and cycle behaviour
only. Timing of the IHP netlists is left to sign-off. On the netlists of
r13, a sky130 run with a 1 ns clock-to-output delay on every flip-flop and
latch gave the same trace, which shows that the zero-delay run has no race at the SRAM inputs. The sky130
reference has no hold analysis and no equivalence check against the RTL. The
trace test is one case, in which one carrier's three slots complete in the
same burst.
