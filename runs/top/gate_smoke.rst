..
   ---------------------------------------------------------------------------
   gate_smoke.rst : smoke case on the synthesized netlist
   ---------------------------------------------------------------------------

=====================================
Gate-Level Smoke Run
=====================================

1 Cause
=======

The cell library of yosys 0.69 (``share/yosys/ecp5/cells_sim.v``) declares
DP16KD as an empty black box. Verilator took the 160 block RAMs of the netlist
without a model and held every output at zero, with no message under the
warning flags of the run. Every block RAM therefore read as zeros, among them
the receive ring, the reply store and the grant store of the host port and
every store and table of the datapath. The testbench saw seven replies of 60
zero bytes and their FCS, no status frame and no output-link frame.

The suspected ordering race between the library's flip-flop model, which
takes its clock through a continuous assignment, and the project's gearing
models was not the cause. With a block RAM model in place the smoke case
passes, and the first frame header leaves at case cycle 60032.52, as in the
RTL run.

2 Fix
=====

The block RAM is simulated with the project's model
``tests/sim_models/DP16KD.v``. It covers the configurations that synthesis
writes for this design, which are listed below with their number in the
netlist of 1c2a47c. Four of the blocks hold initial contents (the parameter
program and the class windows of the scheduler).

=========  ===============================  ============  =================  ======
Width      Ports                            Output reset  Write mode         Blocks
=========  ===============================  ============  =================  ======
9 bits     A writes and reads, B reads      asynchronous  read before write  13
18 bits    A writes and reads, B reads      asynchronous  read before write  55
36 bits    A writes, B reads                asynchronous  not applicable     44
36 bits    A writes, B reads                synchronous   not applicable     48
=========  ===============================  ============  =================  ======

The layout of INITVAL, the pairing of the two 18-bit halves in the 36-bit
mode and the byte enables on the low address bits follow the block RAM map
of yosys. Other widths and the output register stop the run at time 0.

``tests/top/run.sh --netlist`` now builds with a copy of the library from
which ``tests/sim_models/gate_library.py`` has removed the black boxes that a
project model replaces. The same script stops the build when a cell of the
netlist has no model with a body, and it fails on the netlist of 1c2a47c
without the new model:

.. code-block:: text

   FAIL cell DP16KD of build/synth/ulsch_top_gate.v has no simulation model (black box in .../ecp5/cells_sim.v)

The model is checked in ``tests/sim_models/run.sh`` (CI check
``sim-models``) against seven memory styles (``ram_shapes.sv``), which are
synthesized as the design is and run beside their source for 40,000 cycles.
Planted faults in the model (INITVAL stride, order of the 9-bit halves,
order of the 36-bit halves, synchronous reset ignored, write mode ignored)
each made at least one read port differ.

3 Result
========

The netlist was written from ``ulsch_top.json`` of commit 1c2a47c with yosys
``read_json`` and ``write_verilog -noattr``, as ``make gate-smoke`` does, and
run with the command below (four build jobs).

.. code-block:: text

   TB_BUILD=build/tb_after tests/top/run.sh --netlist build/synth/ulsch_top_gate.v --timeout 14400 smoke

The last lines of the case log are shown below.

.. code-block:: text

   SDRAM: 18389 commands, 374 refreshes, last edge at 2896.2227 us (case cycle 227141.0)
   first frame header at case cycle 60032.52, expected 60032, so the datapath starts +0.52 cycles from the model's time 0 by the header
   seen: 52 frames (167108 beats), 4 records, 29 replies, 2 status frames, 18389 SDRAM commands
   wall time 304.6 s for 2.896 ms simulated
   87 passed, 0 failed

The results before and after the change, both on the netlist of 1c2a47c, are
compared below.

==================================  ======================  ======================
Item                                Library black box       Project model
==================================  ======================  ======================
Smoke case on the netlist           0 passed, 94 failed     87 passed, 0 failed
Frames, records, replies, status    0, 0, 7, 0              52, 4, 29, 2
SDRAM commands                      442                     18,389
Block RAM check, Verilator          0 passed, 8 failed      8 passed, 0 failed
Block RAM check, Icarus             0 passed, 8 failed      8 passed, 0 failed
Generated C++ of the testbench      132 MB, 120 files       268 MB, 213 files
Build time                          24 min on three jobs    70 min on four jobs
Simulation time                     139 s                   305 s
==================================  ======================  ======================

The build takes longer because Verilator no longer folds away the logic
behind the block RAM outputs. One generated file took 55 minutes to compile
on a shared machine.

The other seven short cases were then run on the same build, each with the
command that ``run.sh`` uses for a case
(``tb_top_sim tests/cases/CASE --timeout 14400 --dump DIR``). Every case
passes on the netlist with the counts of the RTL run, as listed below.

==========  ====================  ====================  ============
Case        Netlist               RTL                   Netlist time
==========  ====================  ====================  ============
smoke       87 passed, 0 failed   87 passed, 0 failed   305 s
sdram_read  4 passed, 0 failed    4 passed, 0 failed    19 s
rx_burst    9 passed, 0 failed    9 passed, 0 failed    19 s
lowqm       87 passed, 0 failed   87 passed, 0 failed   293 s
drop        127 passed, 0 failed  127 passed, 0 failed  397 s
budget      113 passed, 0 failed  113 passed, 0 failed  427 s
uci         364 passed, 0 failed  364 passed, 0 failed  793 s
resume      203 passed, 0 failed  203 passed, 0 failed  691 s
==========  ====================  ====================  ============

The smoke case was run again on the netlist of ac71e32, which holds the
defect mends of the lanes, the merge schedule, the tables, the host port and
the control link but not the second UCI store port of e666076. The testbench
of cf06c53 was built with ``tests/top/run.sh --netlist`` from that netlist,
and the case gave 87 passed, 0 failed.

The smoke case was run once more with ``make gate-smoke`` on a clean export
of 00dc407, whose synthesis turns the resets of the small reset groups into
logic and gives the datapath's reset-free flip-flops the clk_dp reset
(flow/domain_reset.py). It gave 87 passed, 0 failed, in 67 minutes with
synthesis.

The netlist of 61cf0d1, the layout of runs/pnr/record.rst with the mends of
the lane input, the code-rate limit and the early UCI messages, was built
the same way from a clean worktree (47 minutes to build beside six
place-and-route runs). The smoke case and the regression cases of the
last two mends were run on it, each giving the counts of the RTL run.

==============  ====================  ============
Case            Netlist               Netlist time
==============  ====================  ============
smoke           87 passed, 0 failed   1,420 s
uci_early       252 passed, 0 failed  1,573 s
rate_above_one  125 passed, 0 failed  1,814 s
==============  ====================  ============

The case sdram_share was not run on that netlist, and the netlist of
7d16e51, which changes the lanes' job hand-off, was not simulated.

The netlist of a0b675a, the layout of runs/pnr/record.rst that adds the
registered ring, payload and lane-hold hand-offs and the registered pop flag
of segmentation, was built the same way from a clean worktree (23 minutes
to build beside eight place-and-route runs). The smoke case and the
regression cases of the three mends before it were run on one build, side by
side, each giving the counts of the RTL run.

==============  ====================  ============
Case            Netlist               Netlist time
==============  ====================  ============
smoke           87 passed, 0 failed   390 s
uci_early       252 passed, 0 failed  364 s
rate_above_one  125 passed, 0 failed  458 s
sdram_share     850 passed, 0 failed  503 s
==============  ====================  ============

4 Not Checked
=============

The long case was not run on the netlist. The netlist is the synthesized one,
simulated without delays, so neither placement nor routing nor timing is
covered. The block RAM model is checked against the yosys mapping of the same
sources, not against the device. In particular the device does not define a
read and a write of one word on the two ports at the same edge, where the
model returns the old word. No memory of the design reads a word that it
writes on the same port, so the write modes are exercised by the model check
alone. A synchronous output reset on a port that writes is not covered by
either. A trace build of the netlist (``--trace``) stops in Verilator 5.046
with an internal error (``String not in reverse hash map``) and was not
pursued.
