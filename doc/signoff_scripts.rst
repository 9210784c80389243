Own sign-off scripts
====================

The sign-off command leaves three checks to us: a shift through every scan
chain, a four-state simulation of reset, and timing of the top flat across
the partitions. Each has a make target in ``scripts/own.mk`` and a self-test
target that plants a fault in a copy of its input. The simulator and layout
tool commands behind them are set in ``tools/own.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``scan-shift``
     - ``scripts/scan_shift.py`` with ``tests/scan/``, on the routed netlists
     - every chain gives back its input bits after exactly its length
   * - ``reset-x``
     - ``scripts/reset_x.py`` with ``tests/reset/``, on the RTL and the routed
       netlists
     - no control output is unknown from the end of reset on
   * - ``flat-timing``
     - ``scripts/flat_timing.py`` with ``flow/lib/flat_timing.tcl``, after
       ``flow/lib/spef.tcl``
     - setup and hold slack are positive in both modes at both corners, with
       every loaded net annotated
   * - ``own-checks``
     - the three above
     - all three pass

A script that cannot run fails, with the reason on its line: a missing tool,
netlist, SPEF or stitch report, a crash, a time-out, or a log that lacks one
of the result lines that the script expects.

Scan shift
----------

The chain lengths come from the lines that the flow's scan stitch writes into
``build/LEVEL/logs/2_place.log``. At the top, each chain through a partition
takes the length of the partition's chain behind it, and the number of chains
must equal the width of ``scan_in`` in the netlist. The bench holds
``scan_en`` at 1 (and ``test_mode`` at 1 at the top), runs ``clk`` and
``pclk`` on one 40 ns waveform, pulses reset and then shifts a pseudo-random
stream into every ``scan_in``, a different one per chain, for the longest
chain plus 256 cycles. From the cycle in which a chain is full, each bit at
its ``scan_out`` must equal the bit that went in exactly its length earlier,
so a chain that is one register short or long fails as surely as a cut one.
The netlists run from X on the kit's cell models without their specify
blocks. A run prints one line for each chain and fails on any wrong or
unknown bit.

Four-state reset
----------------

Registers and memories start unknown. The resets go from unknown to asserted
before the first clock edge, stay asserted for 32 core cycles and are released
on their own clocks. From four cycles before the release to 64 cycles after
it, the control outputs are sampled at every falling edge of ``clk`` (and of
``pclk`` at the top), with all inputs idle, and none may be unknown. The same
bench runs on the RTL and on the routed netlists. A failing assertion of the
RTL fails the run too.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
   * - ``prd_ant``
     - ``job_done``, ``rd_valid``
   * - ``prd_top``
     - ``smp0_ready`` to ``smp3_ready``, ``rpt_valid``, ``apb_pready``,
       ``apb_pslverr``

Flat timing
-----------

The final stage of the flow extracts parasitics for its own report but writes
no SPEF. ``flow/lib/spef.tcl`` does that in OpenROAD from
``build/LEVEL/5_final.def`` with the flow's extraction rules and writes
``5_final_slow.spef``,
``5_final_typ.spef`` and ``5_final_fast.spef`` beside it. The rules are
nominal and give the typical SPEF as they stand. The kit's maximum and minimum
sets lie 11% above and below them on capacitance, so the slow SPEF states its
capacitance unit as 1.11 pF and the fast one as 0.89 pF. Resistance stays
nominal, and the vias keep the technology LEF's values. The partition's
Liberty views for the top are written from the same three files, each in a
session that loads its own corner alone.

The router's own extraction gave 5.3% more capacitance on signal nets and
9.4% on clock nets than sign-off's on the same layout and rules (median over
37,185 nets of 1.0's top, r26). Flat setup slack then read 0.063 ns below the
top's sign-off figure. OpenROAD's extractor on the DEF gives the same
values as sign-off's SPEF net for net, so the SPEFs now come from it. What
remains is the corner scaling, since sign-off's slow SPEF states 1.12 pF and
its fast one 0.88 pF.

Each mode and corner is timed in a session of its own. The session links the
top's netlist with the partition's from Liberty alone, so ``prd_ant`` is its
routed netlist and not its abstract. It reads ``constraints/prd_top.sdc`` with
``SIGNOFF_MODE`` set and the clocks propagated, then the top's SPEF and the
partition's once for each of ``u_ant0`` to ``u_ant3`` with ``read_spef
-path``. The run fails on any of these:

* a SPEF older than its netlist, or a warning that a SPEF names a net or pin
  that the netlist lacks
* a port of either level whose net is missing from that level's SPEF
* a driver with loads but without parasitics, or with parasitics in part
* a register clock pin that no clock reaches, or a clock group without sinks
* negative slack

The port rule covers the nets that cross the partition boundary. The timer
joins the top's and the partition's pieces of such a net at the partition's
pin, and when the partition's piece is missing it times the top's piece alone
and still counts the net as annotated. With every port net taken out of the
partition's SPEF, the annotation report and the slack did not change.

Loads are counted on the flat net. A partition output's own net ends at the
partition's port, so a count on that net alone would take every partition
output for an open one. Drivers with neither a load nor parasitics pass, and
their names go to ``build/flat/unloaded_drivers.txt``. On the layouts of
r27 there are 40 of them, none with a wire in the layout: the 32 read-data
outputs of the report FIFO's write port and the eight APB inputs that the
register file does not read (``apb_paddr[1:0]``, ``apb_pwdata[31:26]``),
which OpenROAD's extractor writes no net for. r15 also found one open
buffer in each partition, which the later layouts no longer have. The 19 partition outputs that the top leaves open
(``job_carrier`` of every copy and ``rd_valid`` of ``u_ant1`` to ``u_ant3``)
are routed inside the partition and carry its parasitics.

Every session also reads the arrival of the rising clock edge at each register
clock pin and each SRAM clock pin, with the OCV derates taken off so that the
figures show the clock tree alone. The sinks are grouped by clock and by level,
the top's own and each partition's, and
``build/flat/clock_tree.txt`` gives the earliest and latest arrival and their
spread for each group and for all groups of ``clk`` together, from the
functional sessions, with the earliest and latest sink by name.

``build/flat/summary.txt`` holds the slack table below, and
``build/flat/MODE_CORNER.log`` the worst path of each group.

Release scripts
---------------

Release 1.2 adds four small scripts that hold a release's layout to what a
metal-only change needs. ``make signoff`` runs the first three after the own
checks.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``spares``
     - ``scripts/spare_report.py`` on each final DEF
     - every island holds its 19 cells, the level has its 12 or 16 islands;
       it also gives the spare area and the largest distance from a placed
       cell to an island
   * - ``activ-check``
     - ``flow/lib/activ_check.py`` and ``flow/lib/fill.py`` on each GDS
     - the layers below Metal1 of the release layout equal those of the
       same layout filled again without its routing
   * - ``checksums``
     - ``scripts/checksums.py`` with ``runs/checksums_1_2.txt``
     - each level's final DEF and GDS equal the release's byte for byte
   * - (the top's scan stitch)
     - ``scripts/chain_lengths.py`` on the partition's routed netlist
     - every partition chain runs from ``scan_in[k]`` to ``scan_out[k]``
       through registers, buffers and inverters alone

The floorplan check (``scripts/check_floorplan.py``) also counts the island
cells and the 32 revision cells, and plants the removal of one of each in its
self-test.

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - target
     - planted fault
     - result
   * - ``scan-shift-selftest``
     - the scan input of the 1001st scan register of each level's own netlist
       tied low in a copy
     - chain 0 fails at both levels, all other chains pass
   * - ``reset-x-selftest``
     - the reset of ``rd_valid`` (partition) and of ``rpt_valid`` (top) taken
       out of a copy of its RTL file
     - the port is unknown in 5 of 68 samples (partition) and in 93 of 93
       (top)
   * - ``flat-timing-selftest``
     - three copies, each timed in func mode at the slow corner: the
       partition's slow SPEF cut after half of its nets, the same SPEF without
       the 210 nets that reach its ports, and the top's netlist with the clock
       pin of ``u_ant0`` left open
     - 67,320 loaded nets without parasitics, 210 partition ports whose net
       is missing, and 5,193 register clock pins without a clock

Last results
------------

On the layouts of the release runs of r32 (build of commit ``7560ce2``),
``make own-checks`` gave these results, and ``make signoff`` gave the same in
r33.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
     - time
   * - scan shift
     - ``prd_ant``
     - 4 chains of 1,282 registers, 6 spare flops in each, pass
     - 0.8 s
   * - scan shift
     - ``prd_top``
     - 20 chains: 3 of 1,502 on ``clk``, 1 of 124 on ``pclk``, 16 of 1,502
       to 1,503 through the partitions and their lockup latches; pass
     - 2.0 s
   * - four-state reset
     - ``prd_ant``
     - RTL and netlist pass
     - 0.1 s, 0.2 s
   * - four-state reset
     - ``prd_top``
     - RTL and netlist pass
     - 0.2 s, 0.4 s

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - worst setup path
     - hold slack (ns)
     - worst hold path
   * - func
     - slow
     - 0.503
     - ``u_apb.access_address`` into the register read data in ``u_regs``
     - 0.314
     - a differencing increment into an accumulator bank's macro, in
       ``u_ant2``
   * - func
     - fast
     - 2.542
     - ``rpt_ready`` into the report skid buffer
     - 0.117
     - an accumulator bank select into its macro, in ``u_ant1``
   * - shift
     - slow
     - 0.503
     - ``u_apb.access_address`` into the register read data in ``u_regs``
     - 0.314
     - as in func mode
   * - shift
     - fast
     - 5.142
     - ``u_apb.access_address`` into a slot enable register
     - 0.117
     - as in func mode

The four flat sessions take 11 to 14 s each and run side by side. OpenROAD's
extraction takes about 20 s for the top.

Release 1.3
-----------

Release 1.3's own checks ran the same scripts on its top through ``make
own-checks-1_3``, which commit e86d4ea still holds. They read the change's
netlist with release 1.2's stitch report and checked that the mask registers
sat on the spare flops of the change's mapping.

Some things are not covered. The scan run checks shift only, not capture.
The reset run holds every input idle, so a control output that goes unknown
only under traffic after reset is not seen. Flat timing uses one extraction
for setup and hold at each corner and grounds the couplings, so it sees no
crosstalk.

Mutant proofs and power breakdown
---------------------------------

Where a survivor of the mutant draws cannot be killed by a test, we show with
a tool that it changes no output. ``make mutant-equivalence`` compares build
copies of the partition input and the register file, each with one mutation
patched in (``tests/formal/mutants``), with the RTL after a reset, and ``make
mutant-proofs`` proves the partition input's copies with the reset free in
every cycle, and for mutants 104 and 17 with the outputs compared only out of
reset. Each has a planted mutation that must come out different, and does
(``mutant-proof-selftest``, and ``observable`` and
``regs_start_frame_bit2_planted`` in ``mutant-equivalence``). An undecided
proof fails make. The combiner's fetch hazard (mutant 24 of the top) has a
proof set-up in ``make formal-fetch``, which has not finished, and a bounded
search of 301 cycles in ``make formal-fetch-bmc`` (r37).

``make power-breakdown`` splits the power of the release 1.3 layouts on the
workload by group and by unit, at the corner of sign-off's power check, and
fails when the parts miss sign-off's ``power_mw`` by more than 2%, when a unit
pattern matches nothing, or when fewer than 95% of pins have activity. Its
self-test plants each of those faults (r40).
