..
   ---------------------------------------------------------------------------
   lane_short_blocks.rst : lane timing after the hand-off and buffer fixes
   ---------------------------------------------------------------------------

=============================================
Lane Short-Block Run
=============================================

1 Result
========

The segmentation unit, the rate matcher and the whole lane were synthesized
and placed alone on the LFE5U-85F, speed grade 8, at 160 MHz on seeds 1 to 3
with ``tools/ooc_timing.sh`` and the file lists of the Lane Timing Run, at
commit b5fcd91. The lane was also run on the RTL of commit 1c2a47c with the
same tools, since its earlier figures came from other placements. The
results are listed below in MHz.

=========================  ====================  ====================
Unit                       Commit 1c2a47c        Commit b5fcd91
=========================  ====================  ====================
Segmentation and CRC       181.2, 181.9, 179.4   181.1, 177.9, 181.5
Rate matcher               189.8, 188.9, 183.7   178.1, 185.6, 186.4
Lane                       165.9, 158.1, 157.4   163.7, 150.3, 160.0
=========================  ====================  ====================

The segmentation and rate-matcher figures at commit 1c2a47c are those of
their run records. Both units pass 160 MHz alone on every seed. The lane fails on seeds 2 and 3 at
both commits. At commit b5fcd91 the worst path of seeds 2 and 3 runs from the
set-up's held operand through its 20-bit adder, the carry condition and the
flag into the write enable of the set-up register file, four LUT levels
after the carry chain with 4.1 ns of routing on seed 2. The same path ends seed 2
at commit 1c2a47c (158.1 MHz), and neither fix changed it. The report lines
of seed 2 are listed below.

.. code-block:: text

   Info: TRELLIS_COMB: 8562/ 83640 10%
   ERROR: Max frequency for clock 'clk': 150.33 MHz (FAIL at 160.00 MHz)
   Info:      setup  0.27  6.65 Source rate_matcher.setup.file_a.0.4$DPRAM_COMB3.WRE

On seed 3 at commit b5fcd91 a first version failed at 158.8 MHz from the
encoder's write offset, which was a subtraction from the buffer's first
column. Both offsets are now tables of constants, and no worst path lies in
the new logic. The worst path of segmentation alone remains the buffer
RAM's output into the word queue, so the column hand-off does not lengthen
the path from the piece register to the CRC tables.

The LUT-equivalents of each unit are listed below, with two for each CCU2C
and each TRELLIS_DPR16X4, from synthesis of the unit alone. No unit takes
another DP16KD.

=========================  ==============  ==============  ======
Unit                       Commit 1c2a47c  Commit b5fcd91  Change
=========================  ==============  ==============  ======
Segmentation and CRC       1,262           1,264           +2
Rate matcher               1,624           1,727           +103
Lane                       7,548           7,662           +114
=========================  ==============  ==============  ======

2 Cause and Fix
===============

2.1 Column hand-off
-------------------

The first piece of a column could fire while the column before it was still
on its way into the info register. Its slot writes land two cycles after the
piece and the copy a cycle after that, which is safe for a column of three
pieces or more. At Zc 16 and 32 a column takes one or two pieces, so the next
column overwrote the finished one and the two hand-offs merged. The early
start is now allowed only for columns of three pieces or more (every size but
2, 16 and 32), through a flag registered at the encoder start, so the piece
decision keeps its four inputs.

2.2 Short code blocks
---------------------

A handset with many short code blocks had two circular buffers, each freed
only after its readout. While the rate matcher read a long block of the other
handset, both buffers filled, and segmentation and the encoder stood idle.
Each short block then also waited for its set-up of 221 cycles (Qm 8), which
started only once the block was encoded. The chunk RAMs are 512 columns deep
and the four buffers used 264 of them, so six buffers now lie 66 columns
apart in the same RAMs, three a handset. The set-up of a handset's next block
starts as soon as segmentation takes its buffer, and a prepared block that
is not yet encoded gives way to the other handset.

3 Throughput
============

The lane testbench runs 84 blocks of graph 2 at Qm 8 (E = 4,056) on handset 0
beside six blocks of graph 1 at Qm 6 (E = 42,588, longer than the ring) on
handset 1, both at 3,276 REs in 13 symbols. Each ring is drained by one frame
a symbol of 4,281 cycles, and a frame whose bits are not all in the ring at
its merge start counts as padded. Handset 0 needs 6.46 blocks a symbol. The
counts per symbol of 4,281 cycles are listed below, from symbols 2 to 12.

======================================  ==============  ==============
Count                                   Commit 1c2a47c  Commit b5fcd91
======================================  ==============  ==============
Frames padded, handset 0                10 of 13        0 of 13
Blocks of handset 0 a symbol            4 to 7          6 or 7
Rate matcher in set-up, cycles          872 to 1,199    720 to 998
Rate matcher idle, cycles               706 to 934      2
Segmentation idle, cycles               2,103 to 2,819  1,291 to 2,292
======================================  ==============  ==============

At commit b5fcd91 both rings are full at every merge start, so the lane is
held back by its rings, not by its own rate. The same scenario with the
symbol shortened pads no frame at 4,100 cycles and 2 frames at 3,950 cycles,
so this mix (10.7 bits a cycle) is sustained with about 4 % of margin. With
handset 1 at Qm 8 as well (12.2 bits a cycle, the lane demand) no frame is
padded. These scans were run from edited vector files and are not part of
the testbench.

Two handsets of short graph-2 blocks in one lane are not sustained. Both at
E = 4,056 and Qm 8 pad 9 and 10 of 13 frames, since the encoder takes 435
cycles a graph-2 block, which is 9.3 bits a cycle against 12.2. Such a slot
passes admission.
