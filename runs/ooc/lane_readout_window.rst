..
   ---------------------------------------------------------------------------
   lane_readout_window.rst : lane timing and rate with the readout window
   ---------------------------------------------------------------------------

=============================================
Lane Readout-Window Run
=============================================

1 Result
========

The encoder, the rate matcher and the whole lane were synthesized and placed
alone on the LFE5U-85F, speed grade 8, at 160 MHz on seeds 1 to 3 with
``tools/ooc_timing.sh``. The file lists are those of the Lane Timing Run, with
``rtl/lane/rm_window.sv`` added to the lane's. The encoder ran at commit
354a042, the rate matcher and the lane at commit 773efe3. The figures before
the change are those of the LDPC Encoder Timing Run and of the Lane
Short-Block Run at commit b5fcd91, whose lane sources are those of the
starting point. The results are listed below in MHz.

============  ====================  ====================
Unit          Before                After
============  ====================  ====================
Encoder       182.1, 183.1, 185.2   169.4, 189.7, 181.9
Rate matcher  178.1, 185.6, 186.4   182.3, 194.6, 179.2
Lane          163.7, 150.3, 160.0   161.7, 166.3, 160.3
============  ====================  ====================

Every unit now passes 160 MHz on all three seeds. The report lines of the lane
on seed 1 are listed below.

.. code-block:: text

   Info: DP16KD: 22/ 208 10%
   Info: MULT18X18D: 0/ 156 0%
   Info: TRELLIS_FF: 8838/ 83640 10%
   Info: TRELLIS_COMB: 9428/ 83640 11%
   Info: Max frequency for clock 'clk': 161.73 MHz (PASS at 160.00 MHz)

On seeds 1 and 3 the worst path of the lane runs from the set-up's held
operands through its adder and the carry condition into the clock enable of
its count of REs left (21 and 23 LUT and carry levels, 4.0 ns of routing). On
seed 2 it runs from the rate matcher's bank flag into its Ncb flag (6 levels,
4.5 ns of routing). The encoder's worst path on seed 1 is its issue decision,
as before the change.

The LUT-equivalents of each unit are listed below, with two for each CCU2C
and each TRELLIS_DPR16X4, from synthesis of the unit alone. No unit takes
another DP16KD.

===================  ======  =====  ======
Unit                 Before  After  Change
===================  ======  =====  ======
Encoder              4,478   4,694  +216
Rate matcher         1,727   1,749  +22
Readout window               443    +443
Lane                 7,662   8,340  +678
===================  ======  =====  ======

Synthesis and packing of the whole chip with ``flow/synth.sh`` and
``flow/pack.sh`` take 71,638 logic cells (85 %) and 57,422 flip-flops at
commit 9d4f452, against 68,174 (81 %) and 55,434 at e96e653, the starting
point. No multiplier is inferred, and the block RAMs stay at 160.

2 Cause and Fix
===============

2.1 Encoder rows
----------------

The encoder computed all 46 or 42 rows of every block, 435 cycles a graph-2
block at Zc 384, while the rate matcher of a short block (E = 4,056) reads
only about 11 of its columns. The lane now works out each block's readout
window while segmentation reads it and hands the encoder a plan of rows 0 to
3, one or two runs of extension rows and a column count. The encoder walks
only the table entries of those rows, through a row table written with the
position table, and marks the block's last word, which the rate matcher uses
in place of a fixed column count.

2.2 Timing steps
----------------

The first runs with the readout window failed in the new logic. The encoder
reached 136.4 to 136.8 MHz on a path from the plan's row through the row-table
read and the increment of the resume entry, and the lane 137.5 to 148.4 MHz on
the window's row compares. The table lookup is now registered on both sides,
and the row plan is formed in three registered steps. The lane then reached
158.3, 159.3 and 165.9 MHz, and seeds 1 and 2 failed on the set-up path from
the adder's carry into the write enable of its register file, the path that
also failed before the change. The file write now lands a cycle after its step
executes, and a step read in that cycle takes the value from the write
register.

3 Throughput
============

The lane testbench runs both handsets of one lane with the blocks listed
below. A frame scenario drains each ring by one frame a symbol of 4,281 cycles
and counts a frame padded when its bits are not all in the ring at its merge
start. A rate scenario reads out with rings that are always ready.

=================================================  ==============  ==============
Scenario                                           Commit 6ead302  Commit 773efe3
=================================================  ==============  ==============
Graph 2, 84 blocks, E 4,056, 13 frames, padded     9 and 10        0 and 0
Graph 2, 82 blocks, E 3,832, 12 frames, padded     9 and 9         0 and 0
Graph 1, 38 blocks, E 8,272, 12 frames, padded     0 and 0         0 and 0
Graph 2, 84 blocks, E 4,056, bits a cycle          9.67            13.10
Graph 1, 18 blocks, E 9,464, bits a cycle          14.47           15.27
=================================================  ==============  ==============

The lane is now held back by segmentation, which takes about 304 cycles a
block of K' 3,796 (238 cycles of 16-bit pieces, 32 single-bit pieces and 34
cycles of hand-off). From edited vector files, graph 2 at code rate
1,023 / 1,024 over 12 symbols reached 12.53 bits a cycle against 12.24. With
the symbol shortened, the same mix padded a frame at 4,230 cycles but none at
4,180, so its margin lies within the spread of the random stimulus. The same
blocks at a code rate just above one (K' 3,836, E 3,832) pad one or two of 12
frames at the full symbol. These scans are not part of the testbench.

Blocks with Zc below 384, which occur only with 11 blocks a handset or
fewer, were not run at full demand. The lane testbench with the encoder's
behavioural model in place of the RTL (``--stand-in``) still fails its rate
and frame scenarios, since that model encodes one block at a time after a
fixed wait of 300 cycles.
