..
   ---------------------------------------------------------------------------
   frame_length.rst : timing and area of the frame length and class queue
   ---------------------------------------------------------------------------

=====================================
Frame Length and Class Queue Run
=====================================

1 Cause and Fix
===============

The class bus carries a word for every 12 allocated REs of a frame's symbol,
PTRS REs included, while the frame length D counted only the sent REs. With
3,276 REs at PTRS period 2 and Qm 1 the frame took 273 class words against
D = 138, so it was merged late and cut at the next header. The parameter
engine now forms D = 1 + max(ceil(bits / 48), ceil(n / 12)) with n the
allocated REs, as floor((max(c M, 2 n) + 47) / 24) with c = 2, 3 or 4 by Qm.
Admission and the frame sequencer take D from the symbol entry as before.
The microprogram grows from 508 to 512 words, and the longest of 4,000 test
grants takes 2,755 cycles (2,586 before).

A frame of 273 class words followed in its symbol by seven frames of one
class word (D = 2) still ended the last of them two beats after its D-th
beat (case merge_drain). The class engine spends about five cycles on each
short frame, for its entry fetch and two cycles of PTRS priming. Its queue
of 16 words is counted from the issue, so with 14 words in its pipeline it
held only two ready when the long frame's last word left. The queue now
holds 32 words.

2 Results
=========

The scheduler was synthesized and placed alone on the LFE5U-85F, speed grade
8, with ``tools/ooc_timing.sh scheduler 160`` on seeds 1 to 3 and the files
of runs/ooc/scheduler.rst. LUT-equivalents are LUT4 cells plus two per CCU2C
and two per TRELLIS_DPR16X4. The three versions are listed below.

============================  =======  =====  =====  =======  ======  ========================
Version                       LUT eq.  LUT4   FF     DPR16X4  DP16KD  Fmax seeds 1, 2, 3 (MHz)
============================  =======  =====  =====  =======  ======  ========================
Before (bb2a1e7)              3,846    2,966  4,985  61       15      163.4, 178.5, 162.8
Frame length                  3,846    2,966  4,985  61       15      163.4, 178.5, 162.8
Frame length, 32-word queue   3,919    3,005  4,989  72       15      174.7, 175.2, 175.4
============================  =======  =====  =====  =======  ======  ========================

The microprogram changes only the initial values of the engine's block RAM,
so the netlist, placement and timing are those of the version before. The
deeper queue takes 73 LUT-equivalents, most of them 11
more TRELLIS_DPR16X4. The report lines of the final version on seed 1 are
listed below.

.. code-block:: text

   Info:                DP16KD:      15/    208     7%
   Info:           TRELLIS_FF:    4989/  83640     5%
   Info:         TRELLIS_COMB:    4469/  83640     5%
   Info: Max frequency for clock 'clk': 174.67 MHz (PASS at 160.00 MHz)

The worst paths of the final version lie in the first pass of the class
engine on seeds 1 and 2 (window to choice, and the count taken into the next
pass's terms) and in the slot timer on seed 3. None runs through the
parameter engine or the class queue.

3 Not Done
==========

No whole-chip run was made. The placement unit was not changed, so its
out-of-context figures stand (runs/ooc/merge_pace.rst).
