..
   ---------------------------------------------------------------------------
   scheduler.rst : out-of-context timing run of the scheduler
   ---------------------------------------------------------------------------

=====================================
Scheduler Timing Run
=====================================

1 Result
========

The scheduler and two of its parts, the class expander and the parameter
engine, were synthesized and placed alone on the LFE5U-85F, speed grade 8,
with the commands below. ``FILES`` stands for ``rtl/common/ulsch_pkg.sv``
followed by every file of ``rtl/sched`` in the order of the testbench
scripts.

.. code-block:: text

   tools/ooc_timing.sh scheduler 160 build/sched3/ooc/scheduler_s1 FILES -- 1
   tools/ooc_timing.sh class_expander 160 build/sched3/ooc/class_expander FILES
   tools/ooc_timing.sh param_engine 160 build/sched3/ooc/param_engine FILES

The scheduler passes 160 MHz on seeds 1 to 3, and both parts pass alone on
seed 1. The report lines of the scheduler on seed 1 are listed below.

.. code-block:: text

   Info:               DP16KD:      15/    208     7%
   Info:           MULT18X18D:       0/    156     0%
   Info:           TRELLIS_FF:    4924/  83640     5%
   Info:         TRELLIS_COMB:    4064/  83640     4%
   Info:         TRELLIS_RAMW:      49/  10455     0%
   Info: Max frequency for clock 'clk': 174.61 MHz (PASS at 160.00 MHz)

Seeds 2 and 3 give 164.55 MHz and 176.09 MHz with the same counts. The class
expander alone reaches 187.20 MHz and the parameter engine alone 185.84 MHz.

2 Cause and Fix
===============

This section records the timing closure of the first version, whose class
engines, class store and parameter engine were replaced in the area pass of
Section 3. The first complete version reached 100.5 MHz as a whole and
103.0 MHz for the parameter engine alone. The run of the first class expander was stopped
after 17 minutes in the placer, and its first completed run reached
126.9 MHz. Each later run failed on a different kind of path, listed below in
the order in which they appeared.

- A UCI pass of the parameter engine subtracted twice to form its member
  count, compared the count with the remaining REs and steered the divider
  start and a dozen register enables from the result. The CRC choice, the
  one-block test, the lifting-size test, the Ncb limits, the remainder test
  and the G / Qm test steered the engine in the same way.
- yosys maps every block RAM with its output register off, so the DP16KD
  clock-to-output time of 4.1 ns left no room for the HARQ compare behind the
  cache read (102.8 MHz for the scheduler).
- The class engines stalled on the combinational grant of the class-store
  arbiter, so the counters of every engine waited for a priority encoder over
  eight handsets (126.9 MHz for the class expander). Once that was cut, the
  zero detect of the RE count, and later the pass decisions in front of the
  class code, fed the same stall.
- The slot timer, the admission unit, the frame sequencer and the record
  builder selected per-symbol and per-handset values by index in front of a
  compare, a product or a state decision (110.8 to 153.0 MHz for the
  scheduler).
- Once those paths were gone, the scheduler passed on one or two of the three
  seeds and missed on the others by up to 10 MHz. The remaining paths all ran
  through the control of the parameter engine, whose divider operands were
  written by ten states under their own conditions.

The fix keeps every loop and decision to one carry chain and one select
between registers:

- Every compare that steers the parameter engine is registered a step ahead
  of its use, a pass takes separate member, settle, decide and divide steps,
  a refusal raises a flag that ends the run a cycle later, and each division
  is named by a registered code that selects its operands from registers.
- Every block-RAM read lands in a plain register before any logic. The class
  store is built from nine 512-word banks whose reads are registered ahead of
  the bank select, so a class-store read takes two cycles.
- Each class engine keeps its counts less one, so a sign bit is the decision.
  The engine takes start values prepared once by the loader, decides and
  assembles in two stages, and stalls on a registered closing flag. The
  arbiter registers its choice, takes the word a cycle later and forms the
  address a cycle after that.
- Symbol ends, slot numbers, the handset's slot state, the header time, the
  stream-queue head and the record-count matches are registered a step ahead.
  The admission unit rotates its per-symbol link sums and frame lengths
  instead of selecting them by index, and taking a grant item only latches
  it.

The results before and after the fix are listed below.

================  ========  ====  =================  ============  ==========  ======
Unit              Version   Seed  Fmax               TRELLIS_COMB  TRELLIS_FF  DP16KD
================  ========  ====  =================  ============  ==========  ======
Parameter engine  First     1     103.0 MHz (fail)   2,398         724         0
Parameter engine  Final     1     187.0 MHz          2,532         912         0
Class expander    First     1     126.9 MHz (fail)   not kept      not kept    9
Class expander    Final     1     176.6 MHz          4,117         2,760       9
Scheduler         First     1     100.5 MHz (fail)   11,178        7,832       18
Scheduler         Final     1     165.0 MHz          10,826        8,471       18
Scheduler         Final     2     172.2 MHz          10,826        8,471       18
Scheduler         Final     3     173.2 MHz          10,826        8,471       18
================  ========  ====  =================  ============  ==========  ======

3 Area
======

The first version took 10,826 TRELLIS_COMB, 8,471 flip-flops and 18 block
RAMs against an estimate of 3,500 LUTs and 20 RAMs. The first area pass
brought the scheduler to 4,825 TRELLIS_COMB, 5,286 flip-flops and 13 block
RAMs with every function, rate and interface unchanged, which was 38 % above
the LUT estimate. The
synthesized counts of the parts before and after are listed below (yosys
``stat`` with the hierarchy kept). The class expander includes its engines,
the parameter engine its divider, and the top level the entry store and the
slot state.

=================  ======  ======  ======  ======  ======  ======  ======  ======  =======  =======
Part               LUT4    LUT4    CCU2C   CCU2C   FF      FF      DP16KD  DP16KD  DPR16X4  DPR16X4
                   before  after   before  after   before  after   before  after   before   after
=================  ======  ======  ======  ======  ======  ======  ======  ======  =======  =======
Class expander     2,789   1,361   524     182     2,760   2,049   9       0       0        21
Parameter engine   1,552   546     369     19      912     468     0       2       0        6
Admission          1,226   359     57      44      1,844   830     1       1       0        7
HARQ cache         74      62      4       4       144     77      1       1       0        0
Record builder     970     720     20      12      1,217   1,156   1       1       0        0
Frame sequencer    535     217     111     61      568     384     0       0       23       0
Slot timer         299     146     65      55      166     184     0       0       0        0
Table store        130     50      3       21      497     51      2       3       12       8
Top level          288     10      8       0       506     166     4       5       0        10
Scheduler          7,863   3,471   1,161   398     8,614   5,365   18      13      35       52
=================  ======  ======  ======  ======  ======  ======  ======  ======  =======  =======

Most of the area sat in five structures. Eight class engines of one RE a
cycle filled a nine-RAM class store a symbol ahead. The parameter engine
registered some 25 compares and sums in parallel beside its divider.
Admission loaded each grant's job and set-up into a 324-bit shift register.
Symbol lengths, link sums and the slot state were registers selected by
index. yosys also places bypass registers and a select beside every block
RAM whose read and write can meet in one cycle, about 330 LUTs and 600
flip-flops here.

The classes are now formed when a frame is streamed, by one engine that
decides twelve REs a cycle in a 14-stage pipeline. Each pass keeps its
position in its own candidate set, modulo the smallest multiple of the step
of at least 12 where the step is below 12, and otherwise as the distance to
the next choice, and the choices among members are spread onto their RE
positions. Each symbol entry carries the member reach of every pass. A queue
of 16 words with one credit a word holds the class bus at one word a cycle
(14,309 words of a full slot in 14,482 cycles in the testbench), and a
frame's first word waits in the queue for its merge start. The parameter
engine runs a 508-word microprogram, written into it by
``rtl/sched/param_program.py``, on one accumulator, a shift register and a
16-word register file, with a restoring division and a product a bit a cycle.
It writes its results and the grant fields of the job and set-up into a
per-grant block-RAM store, from which admission reads them back when the
slot's jobs are sent. Lengths, link sums and slot state sit in LUT RAM, and
the block RAMs are marked free of read-write collisions, each with the reason
beside it.

A grant now takes up to 2,586 cycles in the parameter engine (789 before),
so a batch of eight grants is admitted within about 21,000 of the slot's
60,000 cycles. The scenario's eight-grant batch sends its last set-up at slot
cycle 16,815 (5,163 before), and the lanes start their jobs that much later.

The new structures first reached 84.5 MHz in the parameter engine, whose
predicate, decode and operand select shared one cycle, and 140.9 MHz in the
class engine, whose choice count fed the next pass's sums. The engine now
takes its predicate, operand and one-hot decodes from a stage of their own,
with the assembler spacing dependent instructions, and the class engine
registers each count before its sum. The link sums update over two cycles,
and the class queue keeps its fill and room as flags. The runs of the pass
are listed below.

==========================  ====  ==========  ============  ==========  ======
Version                     Seed  Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF  DP16KD
==========================  ====  ==========  ============  ==========  ======
First version               1     165.0       10,826        8,471       18
One class engine            1     140.9 fail  8,526         7,330       10
Microcoded engine           1     84.5 fail   6,711         6,976       13
Per-grant store, LUT RAM    1     89.1 fail   5,637         5,645       13
Collision logic removed     1     151.6 fail  5,124         5,207       13
Final                       1     170.7       4,825         5,286       13
Final                       2     173.2       4,825         5,286       13
Final                       3     173.2       4,825         5,286       13
==========================  ====  ==========  ============  ==========  ======

The largest parts left are the class engine (1,310 LUT4) and the record
builder, where the counts of eight placement units arrive in parallel and
their select takes about 380 LUT4.

4 Second Area Pass
==================

The figures in this section count LUT equivalents, which are LUT4 cells
plus two for each CCU2C and each TRELLIS_DPR16X4 in the yosys ``stat``
output. Within the whole chip the scheduler took 4,405 of them, and alone
4,371. The second pass brought it to 3,655 LUT equivalents alone and 3,661
within the whole chip, with 5,003 flip-flops and 15 block RAMs and every
function, rate and interface unchanged. This is still 155 LUT equivalents, or 4 %, above the estimate of
3,500.

4.1 Cause and Fix
-----------------

Each of the three passes of the class engine shifted a comb of 33 bits by
its position, and the PTRS REs of a word came from a second shifter with
its own phase arithmetic. Both now read a table of 512 windows of 12 bits,
which is built at elaboration and mapped to two DP16KD with four read ports.
Word r of row d holds bits r to r + 11 of the comb of period d, and row 0 a
single choice at r. A pass reads the table in the cycle of its position
loop, and the window passes a plain register before the spread. The PTRS
reads run two words ahead, so a frame starts two cycles after its load. The
class queue absorbs this, and the full-rate slots of the testbench take two
cycles more in total. Each pass's position is cleared after a frame's last
word, and in the first cycle after reset, by the flip-flops' own synchronous
reset, so a frame's first word needs no select in front of the loop.

yosys builds every compare with a constant as a carry chain. Such compares
in the class engine, the table store and the class queue are written as bit
tests. The queue's credit and fill counts each step through one adder whose
direction comes from a registered event, and the block size in words is a
14-bit increment.

The record builder selected 82 bits of placement counts for each handset
through an eight-way select of about 430 LUT4. A handset sends at most one
frame a symbol and holds at most 4,608 UCI symbols a slot, so the counts are
now held in 4 and 13 bits before the select, and the record carries them in
their 16-bit fields.

4.2 Results
-----------

The synthesized counts of the parts before and after the pass are listed
below.

=================  ======  ======  ======  ======  ======  ======  =======  =======
Part               LUT eq  LUT eq  FF      FF      DP16KD  DP16KD  DPR16X4  DPR16X4
                   before  after   before  after   before  after   before   after
=================  ======  ======  ======  ======  ======  ======  =======  =======
Class engine       1,612   1,136   1,827   1,735   0       2       0        0
Record builder     744     564     1,156   886     1       1       0        0
Parameter engine   596     596     468     468     2       2       6        6
Admission          461     454     830     830     1       1       7        7
Frame sequencer    339     339     384     384     0       0       0        0
Slot timer         256     256     184     184     0       0       0        0
Class expander     155     134     222     222     0       0       21       21
Table store        108     76      51      51      3       3       8        8
HARQ cache         70      70      77      77      1       1       0        0
Top level          30      30      166     166     5       5       10       10
Scheduler          4,371   3,655   5,365   5,003   13      15      52       52
=================  ======  ======  ======  ======  ======  ======  =======  =======

The placed runs of each step are listed below. Every step passed the unit
testbenches and the top-level smoke and lowqm cases.

=====================  ============  ==========  ======  ======  ======  ======
Version                TRELLIS_COMB  TRELLIS_FF  DP16KD  Seed 1  Seed 2  Seed 3
                                                         (MHz)   (MHz)   (MHz)
=====================  ============  ==========  ======  ======  ======  ======
Before                 4,825         5,286       13      170.7   173.2   173.2
Window table           4,477         5,187       15      166.3   172.0   166.4
Bit tests              4,318         5,187       15      163.5   173.9   168.8
PTRS from the table    4,284         5,193       15      180.9   177.6   184.3
Counts to their range  4,119         4,923       15      170.3   177.9   174.5
Position reset         4,064         4,924       15      174.6   164.6   176.1
=====================  ============  ==========  ======  ======  ======  ======

The largest parts left are the class engine's spread and ranks, about 360
LUT4 for the three passes, the record builder's select of 55 bits from eight
handsets, about 290 LUT4, and the parameter engine's operand select of 280
bits, about 170 LUT4. The record builder's select follows from its eight
parallel count ports. A single count port carrying the handset number, which
is how the datapath drives it, would let the counts sit in distributed RAM
and save most of it.

5 Third Area Pass
=================

The figures in this section count LUT sites, which are LUT4 cells plus two
for each CCU2C and six for each TRELLIS_DPR16X4 (its four RAM LUTs and the
two that its write port blocks). Commit abc8333 left the scheduler alone at
4,167 LUT sites and 135.2 MHz on seed 1. Commit 93d60a8 brings it to 4,163
LUT sites and back above 160 MHz on seeds 1 to 3, with every port unchanged
bit for bit and cycle for cycle.

5.1 Cause and Fix
-----------------

Each pass of the class engine formed a 4-bit rank for every RE, the members
below it, and took the RE's choice from the window by a 12-way select. The
rank is now kept as two parts, the members below the RE within its group of
four and the members below the group. The window is shifted once for the
second group and once for the third, and each RE then selects one of four
bits. This takes 48 LUT sites and 96 flip-flops off the class engine alone.

Commit abc8333 moved the due queue of the class expander into block RAM,
whose read register fed the 22-bit announce compare. The queue is now read
one entry ahead, and the compared entry is a plain register. It takes the
entry read ahead in the cycle after a pulse, when its pointer has just moved
on and no pulse can follow, and it takes the registered last write where that
write fills the compared entry, which also stands in for a read that meets
the write of its entry. Every pulse and handset keeps its cycle, for 29 LUT
sites in the class expander.

The following changes were tried and dropped, because the flattened
synthesis gained nothing from them. The slot state was split into one copy
for each reader with only its fields, which yosys already trims. The record
builder's handset was held one-hot for its select, which cost 15 LUT4 more.
The coded-slot compare against the current slot in place of the next slot
less one saved its carry chain but was lost in the mapping.

5.2 Results
-----------

The counts of the parts with the hierarchy kept and of the flattened
scheduler are listed below. Parts not listed are unchanged.

=======================  =====  =====  =======  =====  =========
Part                     LUT4   CCU2C  DPR16X4  FF     LUT sites
=======================  =====  =====  =======  =====  =========
Class engine, before     910    113    0        1,735  1,136
Class engine, after      865    113    0        1,639  1,091
Class expander, before   109    68     37       259    467
Class expander, after    138    68     37       314    496
Scheduler flat, before   3,007  385    65       4,964  4,167
Scheduler flat, after    3,003  385    65       4,923  4,163
=======================  =====  =====  =======  =====  =========

The placed runs are listed below. The unit testbenches of the scheduler, the
class expander and the parameter engine pass with 175,160, 83,630 and 10,818
checks, as before.

===========  ====  ====================  ============  ==========  ======
Version      Seed  Fmax                  TRELLIS_COMB  TRELLIS_FF  DP16KD
===========  ====  ====================  ============  ==========  ======
abc8333      1     135.2 MHz (fail)      4,429         4,964       16
abc8333      2     134.1 MHz (fail)      4,429         4,964       16
abc8333      3     134.5 MHz (fail)      4,429         4,964       16
93d60a8      1     169.5 MHz             4,414         4,923       16
93d60a8      2     170.4 MHz             4,414         4,923       16
93d60a8      3     169.5 MHz             4,414         4,923       16
===========  ====  ====================  ============  ==========  ======

The largest parts left are set by the ports and rates. The record builder
selects 55 bits of counts among eight parallel count ports, the parameter
engine selects its operand among 20 sources, and the class engine spreads
twelve choices a cycle in each of three passes. The class word queue of 32
words of 41 bits takes 22 TRELLIS_DPR16X4 and its select, about 170 LUT
sites, and would leave the LUTs in block RAM behind a read-ahead register.
