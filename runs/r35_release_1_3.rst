r35: release sign-off of release 1.3
====================================

The release 1.3 top was built by ``make change`` on release 1.2's rebuilt
layouts, whose final DEF and GDS equal ``runs/checksums_1_2.txt``
(``build/prd_top_1_3/base_checksums.txt``), and signed off at commit b8827b7
with the release bars. The partition is release 1.2's layout by checksum, and
its whole sign-off ran again on it so that the top's ``levels`` check reads a
current run. Excerpts are in ``runs/reports/prd_top_1_3_signoff.txt`` and
``runs/reports/prd_ant_signoff_1_3.txt``.

Results
-------

::

  SIGNOFF PASS prd_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS prd_top_1_3: 32 passed; not applicable: rebuilt, faults

The 1.3 top was recorded first (``--record``, SIGNOFF PASS with 31 checks)
and then run with ``--release``, which compared its 23 figures with that
record. Its ``frozen`` check compares the final DEF with release 1.2's and
keeps base layers, ports, pins, outline and clock tree; the goals read 0
cells added, removed, moved and resized, with 82 nets rerouted by sign-off's
count. ``equiv`` proves the final netlist equal to the resynthesized patched
RTL (``build/prd_top_1_3/synth.v``) with no undecided point, the four mask
flops matched to its ``antenna_mask`` registers. The ``rtl`` check rests on
random cycles for 2 of 25,315 points, as in release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r32)
     - release 1.3
   * - top setup, func slow (ns)
     - +0.462
     - +0.265
   * - top setup, shift slow (ns)
     - +0.448
     - +0.339
   * - top hold, fast (ns)
     - +0.158
     - +0.158
   * - flat setup / hold, func (ns)
     - +0.503 / +0.117
     - +0.299 / +0.117
   * - flat setup, shift slow (ns)
     - +0.503
     - +0.373
   * - power on the workload, partitions included (mW)
     - 113.57
     - 113.58
   * - static drop, top
     - 0.091%
     - 0.091%
   * - latency, rate
     - 384 cycles min = max, 10,859 ksps
     - 384 cycles min = max, 10,859 ksps
   * - bench time (``rtl_simulation_s``)
     - 31.3 s
     - 32.4 s
   * - cells at synthesis (top, partition a black box)
     - 30,479
     - 30,407 (resynthesized patched RTL, the reference only)

The worst setup path at sign-off and in flat timing is now
``u_combine.back_state[2]`` to ``u_regs.access_read_data[2]`` through
``spare_3_a21oi_0`` and ``spare_3_inv_0``, the read-back of mask bit 2 (r34
gives every changed endpoint against release 1.2). In shift mode it is
``u_apb.access_address[3]`` to the same register. Release 1.2's worst path,
``u_apb.access_address[8]`` to ``u_regs.access_read_data[14]``, keeps
+0.435 ns in the same timing. Hold is unchanged, since the change touches no
hold-critical path.

Own checks on the 1.3 top
-------------------------

``make own-checks-1_3 trace-1_3 mask-r128`` on the same build::

  scan-shift prd_top: 20 chains of 124 to 1503 registers, pass, 1.7 s
  reset-x prd_top rtl: 7 control outputs and 4 registers, 0 unknown samples, pass, 0.2 s
  reset-x prd_top netlist: 7 control outputs and 4 registers, 0 unknown samples, pass, 0.4 s
  func   slow      0.299    0.314      0.000     0.000      9.9  pass
  func   fast      2.542    0.117      0.000     0.000      9.9  pass
  note: revision cells read 0x0103
  used spare cells     36 in 8 islands
  spare_report prd_top: PASS

The four registers that the reset check watches are the mask bits, in the RTL
and as the spare flops ``spare_2_flop_0/1`` and ``spare_9_flop_0/1`` of the
netlist. The spare report requires the used spares to be exactly the 36 rows
of the change's mapping. The clock arrivals spread over 0.436 ns across the
hierarchy at the slow corner (release 1.2: 0.435). ``make trace-1_3`` compares the report
trace of the sky130 reference of release 1.3 with that of the 1.3 IHP
netlists (top and partition)::

  traces identical: 8 words, cycles 34584 to 34591

as in release 1.2.

The all-masked replay at ``REPS`` code 7, which the bench's time budget
leaves out, passed on the patched RTL: 4,189,049 cycles, slot 0 reporting
all twelve preambles at a threshold of 298 and slot 1 none at 299
(``make mask-r128``).

Checks that were seen to fail
-----------------------------

* The reset check's self-test takes the reset out of each of the four mask
  registers in a copy of the patched RTL, and ties each mask flop's reset
  pin high in a copy of the 1.3 netlist: all eight are caught.
* The floorplan check's self-test moves revision bit 0 back to its tie-low
  cell and is caught (``revision cells read 0x0102, not 0x0103``).
* The spare report against the mapping fails on release 1.2's top (36 rows
  unused).
* The 1.3 bench fails on release 1.2's RTL in ``apb``, ``reset_core``,
  ``reset_apb`` and ``errors`` (``tb/README.rst`` of the patched copy).

Not met or not run
------------------

* No mutant of sign-off's draw lands in the new logic, so the requirement
  that such a mutant be killed has nothing to judge. Four mutants of the
  same kinds planted by hand in the mask logic are each caught by ``apb`` or
  ``errors``.
* The ``REPS`` code 7 replay is not one of the bench's runs, so sign-off's
  bench and gate simulation do not run it.
* The mask write's alignment inside the APB window is not tested, since the
  bench writes the mask in a pause of that antenna's offers longer than the
  window.
