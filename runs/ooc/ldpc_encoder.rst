..
   ---------------------------------------------------------------------------
   ldpc_encoder.rst : out-of-context timing run of the LDPC encoder
   ---------------------------------------------------------------------------

=====================================
LDPC Encoder Timing Run
=====================================

1 Result
========

The encoder was synthesized and placed alone with ``tools/ooc_timing.sh
ldpc_encoder 160 build/enc3/ooc rtl/common/ulsch_pkg.sv
rtl/lane/ldpc_tables.sv rtl/lane/ldpc_rotator.sv rtl/lane/ldpc_encoder.sv --
SEED`` on the LFE5U-85F, speed grade 8. It passes 160 MHz on seeds 1 to 3 at
182.1, 183.1 and 185.2 MHz. The report lines of seed 1 are listed below. The
first frequency line is the estimate after placement and the second the result
after routing.

.. code-block:: text

   Info:                DP16KD:       9/    208     4%
   Info:            MULT18X18D:       0/    156     0%
   Info:            TRELLIS_FF:    5006/  83640     5%
   Info:          TRELLIS_COMB:    4584/  83640     5%
   Info: Max frequency for clock 'clk': 138.08 MHz (FAIL at 160.00 MHz)
   Info: Max frequency for clock 'clk': 182.05 MHz (PASS at 160.00 MHz)

Synthesized alone with the hierarchy kept, the encoder is 4,292 LUT4, 90
CCU2C, 3 TRELLIS_DPR16X4, 5,006 flip-flops and 9 DP16KD, which is 4,478
LUT-equivalents (LUT4, and two for each CCU2C and each TRELLIS_DPR16X4),
against 4,463 before the issue was decided a cycle ahead. In a synthesis of the whole chip with the flow's
command, the version before the last timing step gave 4,460 to 4,465 for each
of the four encoders (5,129 at commit f3d63a2). On all three seeds the worst
path runs from the issue register through the issue decision into the table
walk or the issue register, 5.8 to 6.0 ns of which 4.2 to 4.4 ns is routing.

2 Design
========

2.1 Rotation
------------

Every source of a row sum passes a 384-bit rotator twice. The lower pass keeps
the source bits at s and above and rotates by s, the upper pass keeps the bits
below s and rotates by s + 384 - Zc. The upper pass lands its bits at Zc - s
and above, so the two passes together give the cyclic shift of a Zc-bit block
for every lifting size, and both add into one row sum. For Zc = 384 the two
passes are one rotation by s split in two.

The rotation takes nine steps of one 2:1 select each, in four register stages
of two steps and a last step that shares its LUT with the row sum. Each step
is one LUT4 a bit, and three of them also take the mask, the information
column and the row sum, so a bit costs nine LUT4 in all.

The mask is applied in the third step, after the rotation by r, the three low
bits of the rotation. Bit k then holds source bit k + r, and the pass keeps it
when k is at or above d = s - r (lower pass) or below it (upper pass). For a
lower pass d is a multiple of 8. For an upper pass d - Zc is a multiple of 8,
so d is one as well unless Zc is not a multiple of 8. Each of the 51 lifting
sizes that is not a multiple of 8 is 60 or below, so its source bits lie in
the lowest 64 bits and in the top 8 bits, where bits wrapped from the bottom
land. Each of the lowest 64 and the top 8 bits therefore has a flag of its
own, and each of the 39 blocks of 8 bits between them shares one. The 111
flags are registered one stage ahead from 42 group and place flags and 8
top-bit flags, which in turn are registered from d.

An information column enters in the eighth step, in a cycle in which the
rotator carries no pass, and reaches the row sum through an unshifted ninth
step. The row sum is cleared by the synchronous reset of its flip-flops in the
cycle before a row's first pass, so the last step needs no select between the
sum and a first term.

2.2 Block Store
---------------

The information columns, the core parity and the row sums of rows 0 to 3 are
kept in eleven DP16KD as words of 384 bits, one word a column. The store has
two banks of 32 columns, one for the block that runs and one for the block
that loads. A source is read in both cycles of its two passes and taken into
the rotator's source register with the second read, so one source is read
every two cycles, which is the rate of the two passes. A result is written in
the cycle after the row closes, from a register of its own, since the row sum
is cleared as the row closes. The count of landed writes, for which the reads
wait, takes a write a cycle after it is made. That is the cycle in which the
upper half of a column landed when the store held it as two words, and it
keeps the encoder's cycle timing at its ports.

An information column enters the rotator's fourth stage in a cycle that
carries no pass, is written to the store from the row sum, and is sent
later by a copy term of its own block that passes the rotator unshifted. The
next block's columns are taken while a block is encoded. Their cycles are
issued between two rows, one column at a time while terms are issued, and
never right after a row that is written to the store. The store could take
both writes, but the gap is part of the encoder's cycle timing and is kept.
Copy terms are issued at any row boundary while an output word is free.

2.3 Tables and Output
---------------------

The position table takes one DP16KD and the shift tables two. Graph 1 is stored
at its own addresses and graph 2 from word 2,528. Both fill 4,104 words, so
the last eight words of graph 2 set 7 are kept in three distributed RAMs. Two
output stages hold the coded columns, and every emitting row is promised its
word when it is issued, so the datapath never stalls.

2.4 Throughput
--------------

The unit testbench measures the cycles from the first information column to
the last coded column of a block that starts with the encoder empty and the
output always ready. The results are listed below for the generated tables of
seed 1 and their reshaped copy.

=====  ======  ================  ===============
Graph  Zc      Generated tables  Reshaped tables
=====  ======  ================  ===============
1      384     685               726
2      384     435               423
1      352     685               726
2      352     435               423
=====  ======  ================  ===============

In the lane testbench (two handsets, graph 1 at Zc 384, E = 9,464) with the
present segmentation and rate matcher, the encoder hands over a block every
659 cycles and the lane reaches 14.36 bits a cycle against the 12.2 required.
The previous encoder gives 658 cycles and 14.53 bits a cycle in the same
testbench. An information column now enters a cycle earlier, which moves some
information slots and costs one cycle a block in the lane.

3 Area
======

The encoder as first timed was 9,068 TRELLIS_COMB, twice its estimate of 4,500
LUTs, and was built for one source a cycle. Most of that area did not serve
the rotator. The block store of 32 words of 384 bits took 192 TRELLIS_DPR16X4
and a 30-way read select, and the output buffer of 16 columns 98 more. A wrap
sum, a wrap pass through the rotator and a result select cost about 1,150
LUTs, and the rotator's source select 770. Rotator stages of three steps cost
768 LUT4 more than the same steps in stages of two.

The block store is now block RAM read as two words a column. Two masked passes
replace the wrap sum and the wrap pass, so the row sum is one LUT4 a bit.
Information columns reach the row sum without a source select, the output
buffer is two register stages, and the shift table loader stores graph 2 at a
fixed offset instead of dropping one word of each set. The first version of
this structure waited for all information columns of a block before encoding
it. In the lane, whose columns arrive at 16 bits a cycle, that made a block
cost 1,089 cycles and dropped the lane to 8.6 bits a cycle. The version that
closed this first pass takes the next block's columns while it encodes.

The versions of the first pass are listed below, all on seed 1. The cycle counts are graph 1 at
Zc 384 with the generated tables.

===================================  ============  ==========  ======  ==========  =========  ======
Version                              TRELLIS_COMB  TRELLIS_FF  DP16KD  Fmax        Block      Lane
===================================  ============  ==========  ======  ==========  =========  ======
Previous, distributed store          9068          4296        3       174.7 MHz   373        11.0
Block RAM store, two passes          5205          6038        9       183.2 MHz   668
Merged rotator stages                5190          4824        9       187.3 MHz   663        8.6
Upper half from the row sum          5182          4632        9       185.2 MHz   658
Loading during encoding              5265          4692        9       171.8 MHz   688        13.56
===================================  ============  ==========  ======  ==========  =========  ======

The lane column is in bits a cycle over both handsets.

A second pass took the encoder from 5,146 to 4,463 LUT-equivalents with the
hierarchy kept, below the estimate of 4,500. Beside the 3,456 LUT4 of the nine
rotation steps, 768 LUT4 did no rotation. The source mask took one LUT4 for
each source bit, and the row sum one LUT4 a bit next to the last step to
choose between the running sum and the first term. The shift reduction took
two carry chains a stage. The mask now shares the LUTs of the third step and
needs 111 flags. The information column uses the free input of the eighth
step, and the row sum is cleared by the synchronous reset of its flip-flops,
so the last step and the sum share one LUT. Each reduction stage is one
subtraction whose borrow selects the result, and comparisons with constants
in the mask flags are decoded from shifted masks instead of carry chains. The
change adds 312 flip-flops, mainly 192 for the upper half of a stored result
and 111 for the mask flags.

The steps of this pass are listed below. LUT-equivalents are counted with the
hierarchy kept, the other figures come from the timing runs, and the
frequencies are after routing on seeds 1, 2 and 3.

=======================================  =======  ============  ==========  ======  ========  ===================
Version                                  LUT-eq.  TRELLIS_COMB  TRELLIS_FF  DP16KD  DPR16X4   Fmax (MHz)
=======================================  =======  ============  ==========  ======  ========  ===================
Before, commit f3d63a2                   5146     5265          4692        9       3         161.5, 171.8, 176.8
Mask in the third step, sum cleared      4492     4599          5022        9       3         163.1, 173.6, 178.0
Flags by group of 64, plain sum target   4458     4570          4999        9       3         169.0, 176.8, 164.2
Issue flags formed at the queue tail     4463     4574          5004        9       3         166.1, 172.3, 172.0
Pick decided a cycle ahead               4478     4584          5006        9       3         182.1, 183.1, 185.2
=======================================  =======  ============  ==========  ======  ========  ===================

The final version's LUT-equivalents are split as listed below.

=====================================  =======
Part                                   LUT-eq.
=====================================  =======
Rotation and row sum, nine steps       3456
Mask flags in the rotator              103
Store write select                     192
Tables                                 59
Control, shift reduction, mask decode  653
=====================================  =======

The store write select remains because the block RAM's write port is 192 bits
wide and takes the two halves of a result in turn. The unit uses nine DP16KD
against an estimate of four, six of them for the block store. A store read at
full width would take eleven.

3.1 Whole-Column Store
----------------------

The store now holds a whole column in each of its 64 words, in eleven DP16KD
of 36 bits (the same configuration as before, five more blocks). A result is
written in one cycle from the write register, so the write select and the
192-bit register for the upper half are gone, and so is the register that
kept the lower half of a read for the second. Both banks are needed at once,
so the store cannot be fewer than 64 words. The count of landed writes takes
a write a cycle after it is made, as before, and the gap after a stored row
is kept. In a copy of the unit testbench that runs both encoders side by
side, the port signals were compared on every cycle with those of the
previous encoder on the unit vectors of seeds 1, 3, 4 and 5 (134,156 and
about 290,000 cycles each) without a difference. Counting a write as landed
in the cycle of the write keeps the results but changes the port timing (the
comparison failed on 77,822 cycles of seed 1), so it was not taken.

The figures below are from ``tools/ooc_timing.sh``, with the encoder and the
lane (file list of ``lane.rst`` and ``rtl/lane/rm_window.sv``) synthesized
alone. LUT sites count each CCU2C as two and each TRELLIS_DPR16X4 as six.

==============================  =====  =====  =======  =====  ======  =========
Unit and commit                 LUT4   CCU2C  DPR16X4  FF     DP16KD  LUT sites
==============================  =====  =====  =======  =====  ======  =========
Encoder, a7e6b92                4329   99     3        5108   10      4545
Encoder, d8af959                4142   99     3        4916   15      4358
Lane, a7e6b92                   7220   397    99       9246   26      8608
Lane, d8af959                   7027   397    99       9054   31      8415
==============================  =====  =====  =======  =====  ======  =========

The frequencies after routing on seeds 1 to 3 are listed below.

==============================  ===================
Unit and commit                 Fmax (MHz)
==============================  ===================
Encoder, a7e6b92                160.2, 161.7, 161.9
Encoder, d8af959                161.3, 160.2, 165.8
Lane, a7e6b92                   110.4, 121.4, 120.4
Lane, d8af959                   119.1, 119.9, 116.2
==============================  ===================

In every run the worst path starts at a block RAM output, which has 4.26 ns
from the clock to its data without an output register. In the encoder it is
the row table into the resume adder, and in the lane the rate matcher's area
parameters into its row state. Neither is changed here. In the lane the
store's outputs reach the source registers at 5.53, 5.59 and 5.66 ns on
seeds 1 to 3 before and at 5.70, 5.58 and 5.61 ns after, against the 6.25 ns
period (latest arrival from the detailed timing report of nextpnr).

4 Timing
========

The datapath never stalls, and every decision in front of a wide path is
registered.

* A row that emits is promised an output word when it is issued. The count of
  held words and the room flag are updated from the same registered case.
* A two-entry queue between the table walk and the issue stage lets the walk
  advance on a registered flag.
* Reads wait for pending store writes at four fixed points, found from two
  counters of issued and landed writes.
* The room for another information slot is registered. Slots are never issued
  in consecutive cycles, so the flag is exact when it is used.
* The row sum's clear is registered a cycle ahead from the pass tags.
* Block RAM outputs enter plain registers before any logic.

The first version that placed reached 115.2 MHz, with a hold of the whole
datapath on a full output. Four table RAMs did not place with the static
placer, and three do. The version that closed the first area pass first failed
at 131.0 to 142.5 MHz through the information slot room, a carry chain in
front of the issue decision, and then at 154.3 MHz through an output room flag
computed from two counters. Both are registered now.

After the second area pass the encoder failed at 152.4 MHz on seed 2, through
the issue decision into the registers of the column p shifts. These shifts are
now stored a cycle after their entry is taken, which is safe because they are
first read two cycles after the last core entry (the testbench asserts it).
The flag for pending copy terms is registered as well. In a run of the lane
the issue decision then still failed on one seed of three, at 157.8 MHz. Each
queue entry now carries its need for a term and whether it closes an emitting
row, both formed at the queue's tail, and the run's readiness for terms is one
register. The lane timed with the segmentation unit and rate matcher of the
same tree passes 160 MHz on seeds 1 to 3 with this encoder (161.8, 166.3 and
161.0 MHz), against 150.3, 163.6 and 154.7 MHz with the encoder of commit
f3d63a2, whose issue decision failed on seeds 1 and 3.

4.1 Issue in the Full Chip
--------------------------

In the whole design placed and routed on seed 1, the worst clk_dp path
(93.1 MHz against 120 MHz) ran in lane 1's encoder from a register through
five LUT levels of the issue decision into the pick, which then took 7.0 ns of
routing to the clock enables of the issue register and the other registers
that the pick enabled. In the full chip the placer spreads these registers
towards the block RAMs and the rotator, so a net driven by logic to all of
them cannot be short. Alone the unit is compact and passed at 163 to 185 MHz.

The pick is now decided a cycle ahead and held in four flip-flops (pick and
the one-hot choice of core, copy or head term). A pick is never followed by
another, so the decision sees the state that the last pick left. Between the
decision and the issue a source can only become ready, apart from an
information column taken, which delays core steps 0 and 4 through the count
of pending store writes, and a final entry passed over, which ends the copy
terms. Both are checked in the decision. An entry that needs no term is taken
without a pick, so the decision looks at the entry behind it or at the tail
entering the queue, and no cycle is lost at a row end. The issue register is
enabled by the pick flip-flop and its source select comes from the choice
flip-flops.

Other nets formed by logic that enabled or selected many registers were
changed in the same way. The two-entry queue keeps its entries in place and
is read through a pointer, so taking an entry enables two pointer and count
flip-flops instead of 74 entry bits. The handoff, which loads the whole run
set-up (about 85 registers), is registered and waits for a cycle without a
run, a pass or a pick. The closing flags of a row, which enable the store
write and the 391 bits of the first output stage, are flip-flops formed a
cycle ahead from the pass tags. The 390 store write registers load in every
cycle and need no enable. Two nets are left driven by one LUT from two
flip-flops: the information take (the handshake of a registered
valid from the segmentation unit with a registered ready, loading the 384-bit
injection register) and the move into the second output stage (a registered
ready from the rate matcher, 391 bits).

The figures before and after, alone on seeds 1 to 3 and in the unit and lane
testbenches, are listed below. The lane rate is scenario 2 of the lane
testbench, with the segmentation unit and rate matcher of the same tree.

======================  ===================  ==========  ==========  =======  ===========
Version                 Fmax (MHz)           Graph 1     Graph 2     LUT-eq.  Lane rate
======================  ===================  ==========  ==========  =======  ===========
Pick from logic         163.3, 179.2, 185.1  684         433         4463     14.49
Pick decided ahead      182.1, 183.1, 185.2  685         435         4478     14.12
======================  ===================  ==========  ==========  =======  ===========

The lane loses 0.37 bits a cycle, although a block alone takes one or two
cycles more. The decision a cycle ahead takes a cycle longer to see an
information column waiting or an output word freed, and blocks in the lane
are loaded while the one before is encoded. The cause was not traced further.

Alone, the worst paths now run from the block store's outputs into the
source registers and, on seed 2, from the information ready into the table
walk. The run of the whole chip was not repeated here.

5 Checks
========

The unit testbench also asserts on every cycle that an information column
meets a zero pass at the rotator's fourth stage and that its input there is
zero at every other time, that no two rows written to the store close in
consecutive cycles, that the output stages never hold more words than were
promised, and that no column p shift is stored in the cycle in which the core
parity reads it. Each check was run
once against a changed copy of the present RTL, as listed below.

====================================================  ===========================================
Change                                                Failed check
====================================================  ===========================================
Information slot allowed right after a stored row      store writes overlap
Information column taken one cycle early               store writes overlap
Information column taken one cycle late                information column meets a pass, columns
Room flag one word too large                           output overflow
Last eight shift words never written                   column and parity checks
Column p shifts stored two cycles later                column p shift stored as it is read, columns
====================================================  ===========================================

A room flag one word too large only in the cycle after a reservation is not
caught, and cannot fail, since no row is issued in that cycle.

The store check was named store writes overlap while a column took two write
cycles. It now fails when two rows written to the store close in consecutive
cycles, which is the same condition. With the whole-column store the first
change of the table was run again on seed 1 and failed this check 951 times,
while every column was still correct. The second change was not repeated.
