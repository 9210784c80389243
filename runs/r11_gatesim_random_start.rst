r11: first whole sign-off of the partition
==========================================

The first whole run of ``signoff/prd_ant.toml`` passed 27 checks, DRC and LVS
among them, and failed two::

  FAIL  gatesim  0 of 20 items passed
        fail synth/test=trace: fails from seed2, seed3, ones: %Error: prd_action_queue.sv:105:
             Assertion failed in prd_tb.dut.u_action_queue: action queue overflow
        fail synth/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
             ERROR [375] apb: register 104 reads 008dd267, expected 00000000
  ERROR record   runs/signoff.csv has no row for prd_ant

The gate-level runs simulate the top as RTL from random start states. The
testbench holds ``rst_n`` low from time zero, so the core reset synchronizer
keeps its random state until the first clock edge. Where it started released,
the assertions judged random state before the reset acted. Where it started
asserted, its output never fell, and the slot registers behind closed clock
gates never took their reset in simulation (in silicon the asynchronous reset
acts as a level). No control register lacked a reset.

The slot registers' clock gates now open while the core is in reset, and every
assertion starts one cycle after reset. The partition's netlist did not
change. A rerun of ``--only gatesim`` passed 20 of 20, and the bench passed
50 of 50 runs from seeds 1 to 3 and all ones in Verilator. The next whole run
records its figures with ``--record``.
