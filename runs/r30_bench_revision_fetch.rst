r30: REVISION in the testbench, and the combiner's fetch hazard
===============================================================

REVISION
--------

Release 1.2 puts the read-only ``REVISION`` register at 0x028, which reads
0x00000102 and refuses writes. The APB run of the testbench and the model's
``apb_errors`` case both used 0x028 as an unmapped address, so the bench of
release 1.1 fails ``test=apb`` on the new RTL::

  ERROR [5832] apb: APB read of 028: apb_pslverr 0, expected 1
  BENCH FAIL

The unmapped probes of the bench are now 0x02C, 0x030, 0x040, 0x0FC, 0x400,
0x404, 0x800 and 0xFFC, and the model probes 0x02C in place of 0x028. The bench
reads ``REVISION`` at reset, at byte address 0x02B and after a refused write,
and writes it among the read-only registers. The model refuses writes to it,
and the ``apb_errors`` case was written again by the generator, which changed
one line of its ``apb.hex``.

The new checks were run on the RTL before ``REVISION`` was added, where
exactly the three reads of ``REVISION`` failed and nothing else did::

  ERROR [347] apb: register 028 reads 00000000, expected 00000102 (mask ffffffff)
  ERROR [5860] apb: register 02b reads 00000000, expected 00000102 (mask ffffffff)
  ERROR [6647] apb: register 028 reads 00000000, expected 00000102 (mask ffffffff)

There an unmapped address refuses writes as well, so the write check could
not fail. It was seen to fail on a copy of the new register file that accepts
writes to ``REVISION``, in the bench's own write and in the model's::

  ERROR [6479] apb: APB write of ffffffff to 028: apb_pslverr 0, expected 1
  ERROR [33279] apb: APB write of 00000001 to 028: apb_pslverr 0, expected 1

.. list-table::
   :header-rows: 1

   * - testbench
     - RTL
     - ``test=apb``
   * - release 1.1 (6e859b2)
     - without ``REVISION`` (6e859b2)
     - pass
   * - release 1.1 (6e859b2)
     - with ``REVISION`` (89d8b1e)
     - fail, 1 error
   * - 4cb8235
     - without ``REVISION`` (6e859b2)
     - fail, the three ``REVISION`` reads
   * - 4cb8235
     - with ``REVISION`` (89d8b1e, merged)
     - pass

On the merged RTL every run of ``tests/run_bench.sh sim`` passes, and so does
the bench check of sign-off at both levels::

  prd_top  PASS  bench        15 of 15 items passed, 37 s
  prd_ant  PASS  bench        13 of 13 items passed, 40 s

Fetch hazard of the combiner
----------------------------

Mutant 24 of the top's draw holds ``!issue_fetch`` at 1 in the condition that
takes the batch sequence from ``BACK_FETCH`` to ``BACK_READY``. A batch could
then take its configuration in the cycle in which the fetch of an issued
readout is granted, when the register file's carrier port carries the
readout's carrier. That changes a report only if the readout belongs to
another carrier. We looked for a case that reaches this and found that no
input in functional mode can.

Readouts are issued in record order and at least 76 cycles apart. A batch
enters its fetch only after its own readout has been issued (cycle ``t``), and
it is back in idle at most 89 cycles after that issue: the partitions send the
first beat 8 to 11 cycles after ``rd_req`` and the last one 62 cycles after
the first, the result pipeline adds 11 cycles, and the trailers 1 to 3. The
next batch therefore enters its fetch at most 89 + 1 - 76 = 14 cycles after
its own issue. In the fetch it waits only while the scheduler reads the
register file, and the scheduler does that at most every third cycle because
the action queue keeps one request in flight. It also waits while its own
readout's fetch is pending, which ends within two cycles of the issue. So
every batch leaves its fetch by ``t + 15``, before its first beat reaches the
header stage (``t + 19`` at the earliest). The first batch after a reset
starts from an idle sequence, so the bound carries from each batch to the
next. The next readout is issued no earlier than ``t + 76``, so a
batch in its fetch only ever meets the pending fetch of its own readout, which
names the same carrier, and the mutant reads the same configuration. The
argument needs ``scan_en`` at 0, as the interface requires in functional
mode. With ``scan_en`` at 1 every record's clock gate is open, and a record
can change under a waiting batch.

A scratch copy of the testbench with a monitor bound to the combiner, outside
the repository, measured these figures over all eleven runs:

.. list-table::
   :header-rows: 1

   * - figure
     - over the eleven runs
   * - cycles between readout issues
     - at least 96 (``workload``)
   * - cycles of a batch in ``BACK_FETCH``
     - at most 1
   * - batch leaves its fetch, cycles after its own issue
     - at most 2
   * - batch back in idle, cycles after its own issue
     - 84 to 86
   * - first beat at the header stage, cycles after the issue
     - at least 19
   * - cycles in ``BACK_FETCH`` with a readout's fetch pending
     - 0

The mutation was also applied to a copy of ``prd_combine.sv`` outside the
repository, swapped in by a file list of its own. All eleven runs pass on it
in Verilator, as on the unmodified RTL. No bench run was added, because no
legal input can make the runs differ. The survivor stays, and the design was
not changed for it.

The mutant check of the top on the merged RTL gives the figures and the
survivors of r27::

  PASS  mutants      2 of 2 items passed, 581 s
          note: survivor 24 (all): rtl/prd_combine.sv:432: u_combine.issue_fetch stuck at 0 in '!issue_fetch', in the logic of u_combine.back_slots

.. list-table::
   :header-rows: 1

   * - ``prd_top`` mutants
     - r27
     - r30
   * - all
     - 27 of 30
     - 27 of 30
   * - control
     - 18 of 20
     - 18 of 20
   * - survivors
     - 17, 22, 24, 98, 103
     - 17, 22, 24, 98, 103

The partition, whose RTL now has the spare pins, keeps 30 of 30 and 18 of 20,
with the survivors 105 and 106 of r23.

What was not checked
--------------------

The argument is written out but not proved by a tool. The bench never issues
two readouts closer than 96 cycles, so it never reaches the 76-cycle spacing,
and no batch ever waits in its fetch. Neither the readout spacing nor a fetch
held by a scheduler read is exercised by any run. The bench check at the
partition level took 40 s while a Verilator build shared the machine, which
is the limit that sign-off gives for all runs together.
