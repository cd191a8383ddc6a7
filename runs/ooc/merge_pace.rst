..
   ---------------------------------------------------------------------------
   merge_pace.rst : timing and area of the merge pace changes
   ---------------------------------------------------------------------------

=====================================
Merge Pace Run
=====================================

1 Cause and Fix
===============

Frames with few class words lost time at every frame boundary, so the frames
late in a symbol ended after their D-th beat or were cut by the next header.
The class expander waited two cycles before it released the first word of a
new head frame, while its start was read and compared. The placement unit
held ``class_ready`` low at each frame's first word until the frame's UCI
and underrun decisions had passed their three stages, which began only after
the previous frame had started, so two starts were at least five cycles
apart. Eight frames of two class words each (D = 3) therefore took six cycles
each on the class bus.

The expander now keeps the frame after the head in a register with its start
compared in every cycle, and its first word follows the last word of the
frame before in the next cycle. The scheduler announces every merge start
four cycles ahead (``class_due`` with the frame's handset), and the
placement unit forms the frame's decisions in its three stages from that
pulse, so frames start as often as every second cycle. Class words are taken
whenever the class queue has room, and the regrouping pairs each frame's
first word with its merge context. Message decisions wait while a frame's
tables are sampled. Both sums of each slot count are formed beside the
choice, so the start only selects between registers.

2 Results
=========

The units were synthesized and placed alone on the LFE5U-85F, speed grade 8,
with ``tools/ooc_timing.sh`` at 160 MHz on seeds 1 to 3, with the files of
runs/ooc/scheduler.rst and runs/ooc/shared_placement.rst. LUT-equivalents
are LUT4 cells plus two per CCU2C and two per TRELLIS_DPR16X4, from a
flattened synthesis. The figures before are those of the same runs on the
commit the changes started from (1c2a47c), and the timing figures before
are those of the earlier records.

==================  ============  ========  =======  ======================  ======================
Unit                LUT eq.       FF        DP16KD   Fmax before (MHz)       Fmax after (MHz)
==================  ============  ========  =======  ======================  ======================
Scheduler           3,638 to      4,924 to  15       174.6, 164.6, 176.1     159.7, 161.4, 174.5
                    3,785         4,982
Shared placement    16,162 to     9,550 to  41       148.4, 129.8, 141.5     135.7, 134.4, 147.0
                    16,163        9,907
==================  ============  ========  =======  ======================  ======================

The scheduler gains 147 LUT-equivalents for the announce queue and its
compare and for the register of the frame after the head. The placement
unit's LUT count is unchanged within one, and it takes 357 more flip-flops,
most of them the frame fields carried along the decision stages.

The report lines of the placement unit on seed 1 are listed below.

.. code-block:: text

   Info:               DP16KD:      41/    208    19%
   Info:           TRELLIS_FF:    9907/  83640    11%
   Info:         TRELLIS_COMB:   18649/  83640    22%
   Info:         TRELLIS_RAMW:     425/  10455     4%
   ERROR: Max frequency for clock 'clk': 135.74 MHz (FAIL at 160.00 MHz)

3 Worst Paths
=============

The scheduler misses 160 MHz by 0.3 MHz on seed 1, on a path from the frame
sequencer's slot parity to its handset enable, which the changes did not
touch. The placement unit fails on seed 1 in the ring packer (accept to the
taken data, 5.7 ns of routing), on seed 2 in the class stage's fourth
register and on seed 3 at the fetch stage's skip line enable. None of these
paths runs through the new decision stages. A first version, which added the
slot counts in the start cycle, failed on seeds 1 and 3 on those adders
(140.9 and 130.1 MHz). The start of a frame now leaves from registers, so the
former path from the class bus through the merge start to the frame queue
refill is gone. The unit still fails the out-of-context target, as before.

4 Not Done
==========

The frame length D still leaves out PTRS REs, so a frame with dense PTRS at
low Qm still takes more class words than D - 1 cycles and is cut by the next
header. The class engine still primes for two cycles at each frame, so a
queued frame can follow a long frame some cycles late when the word queue
has drained. No whole-chip run was made.
