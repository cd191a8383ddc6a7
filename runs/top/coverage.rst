..
   ---------------------------------------------------------------------------
   coverage.rst : line coverage of the RTL by the top-level testbench
   ---------------------------------------------------------------------------

=====================================
Top-Level Line Coverage Run
=====================================

1 Result
========

The top-level testbench was built with Verilator line coverage from commit
eeca813, whose RTL is that of 86a43bc with every defect mend of this layout,
and run on the 29 committed cases and the long case with ``make coverage``,
which runs the commands below.

.. code-block:: text

   python3 tests/cases/gen_cases.py --case long --out build/cases
   TB_BUILD=build/tb_coverage tests/top/run.sh --coverage --timeout 14400 \
     $(SHORT_CASES) merge_uci_qm merge_uci_reserved merge_full rx_cut \
     system_reset mac_change power_up ctl_crc_reset ctl_reset_slot part3 \
     hold_reset build/cases/long
   tests/top/coverage.sh build/tb_coverage/top_coverage

All 30 runs passed (3,686 checks, 0 failed). They cover 7,747 of the 8,452
lines of ``rtl/`` that Verilator counts, which is 91.7 % against the 90 % of
the sign-off. The run on the first eight short cases and the long case of
28ead64 had covered 91.3 %. ``coverage.sh`` fails below 90 %, as seen
on the smoke case alone (86.6 %).

2 Least Covered Files
=====================

The files below 95 % are listed below.

============================  =======  =========
File                          Lines    Coverage
============================  =======  =========
rtl/sched/param_engine.sv     694      23.6 %
rtl/host/grant_check.sv       43       88.4 %
rtl/host/rgmii_rx.sv          92       91.3 %
rtl/ctl/ctl_align.sv          48       91.7 %
rtl/framer/framer.sv          264      92.4 %
rtl/host/host_transmit.sv     200      93.0 %
rtl/ctl/ctl_lane.sv           105      93.3 %
rtl/host/rgmii_tx.sv          81       93.8 %
rtl/sched/frame_sequencer.sv  109      94.5 %
rtl/ctl/ctl_reader.sv         58       94.8 %
============================  =======  =========

Most lines of the parameter engine are the case items of its microprogram,
one line per instruction, and a case runs only the instructions of the
branches its grants take. The figure holds the top-level runs only, not
the unit testbenches.

3 Run After the Area Passes
===========================

``make coverage`` was run again on 0417c74, whose RTL is that of 7eba2e1
with the area passes of every unit. All 30 runs passed (3,686 checks, 0
failed), and they cover 7,790 of the 8,513 lines that Verilator counts,
which is 91.5 %.
