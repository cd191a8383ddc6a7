..
   ---------------------------------------------------------------------------
   uci_worst.rst : two UCI store reads per lane, pace at the link limit
   ---------------------------------------------------------------------------

=====================================
UCI Worst-Case Run
=====================================

1 Cause and Fix
===============

When every handset carries ACK over reserved REs that also take CSI part 2,
every group of symbols 3 to 5 reads a store line of ACK and one of CSI part 2
from the same lane. Each lane's store read one line a cycle, so such a frame
took about two cycles a group. With ACK and both CSI parts at 1,536 symbols
at Qm 4 to 8, symbol 3 needs 138 store lines against 77 cycles of D, and the
frames behind handset 1 were cut by the next header.

Each lane's store now reads a second line on its write port. The message
intake gathers six payload words into a line and writes the whole line at
once, where it wrote one 16-bit word a cycle before, so messages take the
write port in at most one cycle of six. The line write is held a cycle
before it reaches the store, which lets the fetch stage see it a cycle ahead
and grant no second read in that lane for the cycle of the write. The order
of the parts that ask in one lane is unchanged: the part of the earlier
frame first, and within a frame the part that the waiting group reads. The
first part takes the read port and the second the write port, so a frame
that reads ACK and CSI part 2 in every group gets both lines in each cycle.
No block RAM is added, because each DP16KD already has the second port.

2 Results
=========

The tests below were run on the RTL before the change (ac71e32) and after
it. The shared placement counts are those of the simulations, without the
lint and elaboration checks of ``run.sh``, and the least payload margin is
that of the steady run. The default and long runs before are those of
runs/ooc/uci_pace.rst, on the same RTL. Each simulation after holds one more
check, that no store is read on its write port in a cycle that writes it.

===============================================  ======================  ======================
Test                                             Before                  After
===============================================  ======================  ======================
``tests/shared_placement/run.sh`` (seeds 7, 8)   1,835,416 passed,       1,835,420 passed,
                                                 0 failed, margin 3      0 failed, margin 10
``run.sh --long`` (seeds 7 to 12)                7,229,556 passed,       7,229,568 passed,
                                                 0 failed                0 failed
``run.sh --worst``, all-reserved slot            934,516 passed,         934,520 passed,
(seed 7, steady and stalls)                      2 failed, margin -39    0 failed, margin 10
``run.sh --worst``, link-limit run               570,102 passed,         570,103 passed,
(seed 7, steady)                                 0 failed, margin 3      0 failed, margin 10
Top level merge_uci_reserved                     123 passed, 42 failed   146 passed, 0 failed
Top level merge_full                             363 passed, 0 failed    363 passed, 0 failed
===============================================  ======================  ======================

On the old RTL, merge_uci_reserved cut the frames of handsets 2 to 6 from
symbol 3 on and sent the last payload beat of handset 7 at beat 52 of
D = 10. With the write hold removed from the new RTL, the port check fails
twice in each of the four default simulations, which give 1,835,388 passed
and 32 failed. The least payload margin of merge_uci_qm in the unit rises
from 3 to 10 cycles, because its odd handsets read ACK and CSI part 2
together.

3 Pace at the Link Limit
========================

Frames of one source take D + 1 cycles at the merge, so a symbol of eight
frames back to back ends up to eight cycles behind its schedule. The link
check leaves at least 64 beats between the end of a symbol's last frame and
the next symbol's first header, so the merge is back on schedule before the
next symbol starts and nothing carries over. The top-level case merge_full
fills every symbol of two slots to the link check's limit (8 D = 4,216 of
the 4,217 beats admitted), with data alone and with ACK over reserved REs
and both CSI parts at 1,536 symbols. Both slots pass on the old and the new
RTL.

The top-level testbench checks only that every frame is whole and within
D, so the margin was measured in the unit. The link-limit slots of
``run.sh --worst`` hold eight frames of D = 169 in every symbol with 64
beats between symbols. The least margin of that run lies in the narrow UCI
slot that it also holds. Generated without the other burst slots, the two
link-limit slots give a least payload margin of 13 cycles after the change
and 9 before, both at handset 7 in symbol 0, so no later symbol comes
closer. Frames of D = 527 do not fit the testbench's string reads, so the
unit run uses the narrower frames.

4 Timing and Area
=================

The unit was synthesized and placed alone on the LFE5U-85F, speed grade 8,
with ``tools/ooc_timing.sh shared_placement 160`` on seeds 1 to 3 and the
files of runs/ooc/shared_placement.rst. LUT-equivalents are LUT4 cells plus
two per CCU2C and two per TRELLIS_DPR16X4, from a flattened synthesis. The
figures before are those of runs/ooc/uci_pace.rst for the same RTL of
rtl/place.

===================  =======  ======  ======  ======  =======  ===========================
Version              LUT eq.  LUT4    FF      DP16KD  DPR16X4  Fmax seeds 1, 2, 3 (MHz)
===================  =======  ======  ======  ======  =======  ===========================
One read per lane    17,064   14,320  10,175  41      425      147.4, 137.9, 123.6
Two reads per lane   18,070   15,326  10,801  41      425      132.0, 142.7, 145.0
===================  =======  ======  ======  ======  =======  ===========================

The change adds 1,006 LUT-equivalents and 626 flip-flops. Most of the LUTs
select each UCI window's returned line from eight store outputs instead of
four, and most of the flip-flops are the second output register of each
store, the line gathered by the message intake and the held line write.

The report lines on seed 1 are listed below.

.. code-block:: text

   Info:               DP16KD:      41/    208    19%
   Info:           TRELLIS_FF:   10801/  83640    12%
   Info:         TRELLIS_COMB:   20564/  83640    24%
   Info:         TRELLIS_RAMW:     425/  10455     4%
   ERROR: Max frequency for clock 'clk': 132.00 MHz (FAIL at 160.00 MHz)

The worst path of seed 1 runs from the fetch stage's second head through a
window's take of the frame into the enable of the start-offset queue's
write pointer (78 % routing). Seeds 2 and 3 fail on a path from the frame
decision stages through the message decision into the message state and
stamp tables (75 and 76 % routing). None runs through the new store read
logic. The worst seed rises from 123.6 to 132.0 MHz, while seed 1 falls
from 147.4 to 132.0 MHz, so the unit still misses the out-of-context
target.

5 Not Done
==========

The default run meets a line write in a lane that is about to read on its
write port only twice a simulation. No test writes a message into a lane
while a frame of that lane reads ACK and CSI part 2 in every group, which is
when each line write takes a cycle from the second read. The one cycle lost
per frame was measured but not isolated. No whole-chip run was made.
