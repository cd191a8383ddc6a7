..
   ---------------------------------------------------------------------------
   coverage.rst : line coverage of the RTL by the top-level testbench
   ---------------------------------------------------------------------------

=====================================
Top-Level Line Coverage Run
=====================================

1 Result
========

The top-level testbench was built with Verilator line coverage from a clean
export of commit 28ead64 and run on the eight committed short cases and the
long case, with the commands below (``make coverage``).

.. code-block:: text

   python3 tests/cases/gen_cases.py --case long --out build/cases
   TB_BUILD=build/tb tests/top/run.sh --coverage --timeout 14400 \
     smoke sdram_read rx_burst lowqm drop budget uci resume build/cases/long
   tests/top/coverage.sh build/tb/top_coverage

All nine cases passed (1,934 checks, 0 failed). The runs cover 7,425 of the
8,130 lines of ``rtl/`` that Verilator counts, which is 91.3 % against the
90 % of the sign-off. ``coverage.sh`` fails below 90 %, as seen on the smoke
case alone (86.6 %).

2 Least Covered Files
=====================

The files below 95 % are listed below.

=============================  =======  =========
File                           Lines    Coverage
=============================  =======  =========
rtl/sched/param_engine.sv      690      23.8 %
rtl/host/grant_check.sv        43       88.4 %
rtl/host/rgmii_rx.sv           92       91.3 %
rtl/ctl/ctl_align.sv           48       91.7 %
rtl/framer/framer.sv           264      92.4 %
rtl/host/host_transmit.sv      200      93.0 %
rtl/ctl/ctl_lane.sv            105      93.3 %
rtl/host/rgmii_tx.sv           79       93.7 %
rtl/sched/frame_sequencer.sv   109      94.5 %
rtl/ctl/ctl_reader.sv          58       94.8 %
=============================  =======  =========

Most lines of the parameter engine are the case items of its microprogram,
one line per instruction, and a case runs only the instructions of the
branches its grants take. The figure holds the top-level runs only, not
the unit testbenches.
