..
   ---------------------------------------------------------------------------
   uci_pace.rst : UCI store reads per lane, timing and area
   ---------------------------------------------------------------------------

=====================================
UCI Pace Run
=====================================

1 Cause and Fix
===============

In the case merge_uci_qm every handset has a frame of D = 9 or 10 in each
symbol, and from symbol 3 on each frame carries ACK. On the odd handsets the
ACK lies over reserved REs that also take CSI part 2 symbols, so every group
of those frames reads a store line of each part. The eight frames of symbol 3
read 104 store lines against 77 cycles of D. All four lanes' stores shared one
read address, so the unit read one line a cycle, and a frame's lines were
asked for only once every window had asked for all lines of the frame before.
The frames that read two parts then waited up to 9 cycles at their first group
for their lines, and the delay added up along the symbol.

A per-frame trace of the shared placement testbench (seed 7) showed it. The
times below are cycles from each frame's merge start in symbol 3 of the burst
slot, and the payload deadline of a frame's first word is cycle 44. The frame
leaves the fetch head when every window has taken it.

==========  ======  ==============  ===================  ===================  ===================
Handset     D       Parts           Frame leaves head    First group taken    First payload word
                                    (before, after)      (before, after)      (before, after)
==========  ======  ==============  ===================  ===================  ===================
0           10      ACK             4, 4                 15, 15               24, 24
1           10      ACK, CSI 2      5, 5                 24, 23               33, 32
3           10      ACK, CSI 2      17, 16               34, 27               43, 36
5           9       ACK, CSI 2      28, 18               44, 29               53, 38
7           10      ACK, CSI 2      38, 20               55, 32               64, 41
==========  ======  ==============  ===================  ===================  ===================

Every lane's store now has its own read address, so parts of frames in
different lanes are read in the same cycle. Each window takes the next frame
as soon as it has asked for all lines of its own frame before, with its own
handset, area and store base. Two parts that ask in one lane are ordered by
their frames, and within one frame by the urgent flag and the lines held, as
before. Each frame is numbered as it leaves the head for this order. A
window's position in the head stops following the position writes once that
window has taken the frame, because its own frame end would otherwise reach
the frame's start offsets. The store output is no longer cleared between
reads, since each window selects its lane by the registered lane of its read.

2 Pace
======

Frames of one source take D + 1 cycles each at the merge where D allows D, so
each frame of a back-to-back run loses one cycle. The first frame of a symbol
reaches the framer 20 cycles before its deadline (first payload word 24 cycles
after the merge start, deadline 44), so the lead absorbs 20 lost cycles in a
symbol. A frame that reads two or three UCI parts also waits at its first
group until each part holds four lines, which took 1 to 8 cycles in symbol 3
of the burst slot. The least payload margin there is 3 cycles, at handset 7.

A group reads at most one line of each part, and the parts of one frame share
their lane's port at one line a cycle. A frame whose groups take ACK and CSI
part 2 symbols from the same REs therefore loses about one cycle a group,
unless its lines were read ahead while the frames of other lanes merged. The
window queue holds up to 12 lines of each part. When every handset reserves,
as in the slot of ``tests/shared_placement/run.sh --worst``, symbol 3 needs 138
lines against 77 cycles of D, and both windows work on the same frame and lane
most of the time. That slot still fails, as listed below.

==============================  ===================  ==================  ==================
Run                             Checks               Least payload       Frame word span
                                                     margin              beyond D - 1
==============================  ===================  ==================  ==================
Default, before (e5f3022)       1,835,416 passed,    -23 cycles          none
                                2 failed
Default, after                  1,835,418 passed,    3 cycles            none
                                0 failed
Long, after (seeds 7 to 12)     7,229,556 passed,    3 cycles            none
                                0 failed
Worst slot, before              467,258 passed,      -57 cycles          3 cycles
                                2 failed
Worst slot, after               467,258 passed,      -39 cycles          3 cycles
                                2 failed
==============================  ===================  ==================  ==================

The long-run count holds the simulations alone. The worst-slot figures are
for seed 7 without output stalls. The top-level case merge_uci_qm gives 146
passed and 0 failed, against 126 passed and 36 failed before, and the cases
of SHORT_CASES with merge_uci_qm give 2,061 passed and 0 failed.

3 Timing and Area
=================

The unit was synthesized and placed alone on the LFE5U-85F, speed grade 8,
with ``tools/ooc_timing.sh shared_placement 160`` on seeds 1 to 3 and the
files of runs/ooc/shared_placement.rst. LUT-equivalents are LUT4 cells plus
two per CCU2C and two per TRELLIS_DPR16X4, from a flattened synthesis. The
figures before are those of runs/ooc/merge_pace.rst, for the same RTL of
rtl/place, and a synthesis of that RTL with the present tools gives the same
counts.

============================  =======  ======  ======  ======  =======  ===========================
Version                       LUT eq.  LUT4    FF      DP16KD  DPR16X4  Fmax seeds 1, 2, 3 (MHz)
============================  =======  ======  ======  ======  =======  ===========================
Before                        16,163   13,435  9,907   41      425      135.7, 134.4, 147.0
Reads per lane                17,039   14,295  10,159  41      425      142.0, 144.6, 148.1
Reads per lane, frame order   17,064   14,320  10,175  41      425      147.4, 137.9, 123.6
============================  =======  ======  ======  ======  =======  ===========================

The first version passed the default testbench, but in the long run (seed 8)
a frame of CSI part 1 alone spread its words 2 cycles beyond D - 1, because
the windows of the next frame in its lane took the port first. The order by
frame mended that, and it is the committed version. The change adds 901
LUT-equivalents, most of them the lane select of each UCI window's returned
line (three selects of 96 bits from four lanes) and the lane address selects,
and 268 flip-flops. No block RAM is added.

The report lines of the committed version on seed 1 are listed below.

.. code-block:: text

   Info:                DP16KD:      41/    208    19%
   Info:            TRELLIS_FF:   10175/  83640    12%
   Info:          TRELLIS_COMB:   19558/  83640    23%
   Info:          TRELLIS_RAMW:     425/  10455     4%
   ERROR: Max frequency for clock 'clk': 147.41 MHz (FAIL at 160.00 MHz)

The worst paths of the committed version run from the group in hand into the
ACK window's flags after a take (seed 1), through the ring packer's accept
into its taken data (seed 2), and from the take into the CSI part 2 window's
read pointer enable (seed 3, 86 % routing). None runs through the new store
read logic, and the take path is the one of runs/ooc/shared_placement.rst.
The worst seed falls from 134.4 to 123.6 MHz, so the unit is now further
from the out-of-context target on seed 3, although it gains on seed 1. The
version before the frame order gained on every seed, which shows the spread
between netlists that differ only in the store read choice.

4 Not Done
==========

The slot where every handset reserves still fails (the known miss
``shared-placement-worst``). A mend needs the windows of one frame's parts to
run further apart, so that ACK and CSI part 2 of consecutive frames are read
from different lanes, or a store that returns two lines of one lane a cycle.
The one cycle lost per frame was measured but not isolated. No top-level case
places that slot, and no whole-chip run was made.
