..
   ---------------------------------------------------------------------------
   rate_matcher.rst : out-of-context timing run of the rate matcher
   ---------------------------------------------------------------------------

=============================================
Rate Matcher Timing Run
=============================================

1 Result
========

The rate matcher was synthesized and placed alone on the LFE5U-85F, speed
grade 8, with the command below, on seeds 1 to 3.

.. code-block:: text

   tools/ooc_timing.sh rate_matcher 160 build/lanetime/ooc rtl/lane/rm_ram.sv \
     rtl/lane/rm_divider.sv rtl/lane/rm_setup.sv rtl/lane/rate_matcher.sv -- SEED

The report lines of seed 1 are listed below. The first frequency line is the
estimate after placement and the second the result after routing.

.. code-block:: text

   Info: DP16KD: 12/ 208 5%
   Info: TRELLIS_FF: 1624/ 83640 1%
   Info: TRELLIS_COMB: 1924/ 83640 2%
   Info: TRELLIS_RAMW: 59/ 10455 0%
   Info: Max frequency for clock 'clk': 189.97 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'clk': 189.79 MHz (PASS at 160.00 MHz)

The rate matcher passes 160 MHz on seeds 1 to 3, with 189.8, 188.9 and 183.7
MHz. Synthesis of the unit alone gives 1,374 LUT4, 66 CCU2C, 59
TRELLIS_DPR16X4, 1,624 flip-flops and 12 DP16KD, which is 1,624
LUT-equivalents with two for each CCU2C and each TRELLIS_DPR16X4, against an
estimate of 1,800 LUTs and 12 RAMs. The rate-matcher testbench passes with 34
passed, 0 failed (177 passed with --long), and the lane testbench with 17
passed, 0 failed (33 with --long).

2 Structure
===========

The four circular buffers take the twelve DP16KD blocks in 512 x 36 mode, one
32-bit chunk of every column in each. Every interleaver row keeps its place in
the buffer as a column, a chunk, an offset and a mark for its first chunk, in
one distributed RAM that holds the active bank and the spare bank. As a place
is read, it is compared with the chunks that hold the filler start, Ncb and
the end of a column, and the flags are registered with it, so the chunk
length and the next place are picked by registered flags. Rows read one chunk
a cycle in turn.

A shared packer merges the twelve RAM outputs, masks the Ncb chunk and
rotates the chunk in two stages to the row's fill count, merges it with the
row's residue and writes whole words. Every row's residue and words are kept
rotated left by 4 bits per row index, so the rotation adds the row's turn to
the fill count. Words go into eight banks of distributed RAM, nibble n of row
r in bank (r + n) mod 8 at the row's address, two words a row. All rows are
read in step, one nibble of every row a cycle, and a rotation by the nibble
index puts the rows back in order before the interleaver. All rows give 4 bits
a cycle, which is 4 REs of Qm bits.

The set-up runs a fixed program of 33 steps on one adder and a register file
of 16 words in distributed RAM. A step is read in one cycle, with its
operands taken from the file, the inputs or the divider, and executed in the
next. The restoring divider gives one quotient bit a cycle. The set-up takes
221 cycles for Qm = 8 and 116 cycles for Qm = 1, or 21 more for a resumed
block. While a block is read, the same handset's next block is prepared in
the spare bank of row states. A handset that is left inside a block keeps
its count of REs still to send, from which the set-up finds where the block
resumes. Each ring gets an output word and a spare, and the readout stops only
on a full spare.

3 Timing
========

The timing work below was done before the area pass of Section 5, which
replaced the word queues, the per-row flags and the set-up engine that it
names.

The first version did not finish placement. The static placer kept 7 of the 12
RAM cells overlapping for more than 49,000 iterations (over 30 minutes). A
test design of twelve such RAMs merged by a combinational OR placed at once
but reached only 143 MHz, because the DP16KD clock-to-output time is 4.26 ns
with the output register off, which is how yosys maps every block RAM. Every
RAM output now lands in a register before the chunk merge, and the rate
matcher placed in normal time.

Later runs failed on the row state loop, where the distributed-RAM read of a
row's place fed the flag compares and the next-state select back into the
same RAM, on the block parameters read through a distributed RAM into the row
mask and the word-load decision, and on a carry-chain compare of the RE count
with 4 that ended the block. After the spare bank and the word queues were
added, the row pointer reached the chunk length through the two banks and a
subtraction.

In the lane, with longer routes, the chunk rotation, the order of encoder
blocks read through two distributed RAMs, the ring's ready in front of the
readout decision, the load of all rows' words and two set-up steps failed in
turn. With the present encoder the lane failed on the row-state write, where
the compares of a row's column and chunk fed the next-state select and the
write port, on the issue decision through an 8:1 select of the rows' flags,
on the RE count compare in front of the readout, and on the row decode of the
word writes. Synthesis of the flattened lane stretches such paths to the
depth of the encoder's deepest path, seven LUT levels.

The fix keeps each loop and decision to one carry chain and one select
between registers:

- A row's place is registered after its read, the next place is written back
  a cycle later, and the chunk length and residue fill are formed one stage
  later again, since a row has only one chunk in flight.
- The block's parameters are copied into registers on activation.
- The end of the block and the last RE count come from bit tests of the RE
  count, not from a compare.
- The chunk rotation takes two stages, the area and column count of the
  encoder's current block are held in registers, and the encoder's ready is
  a register.
- A spare word per ring keeps the ring's ready out of the readout decision,
  and whether every row has a word queued is a registered flag.
- The set-up forms its Qm shift and its resume index a step ahead of use,
  the divider holds its divisor, and the drain waits on a registered copy of
  the rows in flight.
- The next place of a row is registered and written back a stage after its
  read, the row's fill count is read a stage early, and its words are written
  on registered per-row store flags.
- The row pointer has a one-hot copy, so the issue decision is an AND-OR of
  per-row flags, and issue and readout run on a registered reading flag.
- The RE count flags and the count of the last output word are registered,
  Qm is held one-hot, and the divider takes registered operands, so a
  division starts a cycle after its request.

The results before and after the fix are listed below (seed 1).

============================================  ====================  ==========
Version                                       Fmax                  TRELLIS_FF
============================================  ====================  ==========
First                                         no placement          1265
Registered RAM outputs                        135.6 MHz (fail)      1665
Row state registered after its read           140.7 MHz (fail)      not kept
Block parameters held in registers            156.2 MHz (fail)      not kept
RE count bit tests                            165.3 MHz             not kept
Spare bank and two-word queues                155.0 MHz (fail)      2136
Chunk length formed a stage later             164.3 MHz             not kept
Icarus-compatible queue and phase updates     160.8 MHz             2133
Two-stage rotation, order head in registers   170.3 MHz             2204
Spare word per ring                           169.8 MHz             not kept
Registered load flags                         159.4 MHz (fail)      not kept
Resume index ahead, registered ready          175.9 MHz             2305
Qm shift ahead, registered drain              164.9 MHz             2308
Divisor held in the divider                   168.0 MHz             2323
Lane fixes (final)                            170.7 MHz             2423
============================================  ====================  ==========

After the area pass of Section 5 the lane failed on seeds 1 and 2, with 157.4
and 139.3 MHz, and passed on seed 3 with 163.4 MHz. On all three seeds the
worst path ran from the set-up's step registers through the issue decision
into the synchronous reset (LSR) of the gated set-up inputs, seven LUT levels
with 5.2 ns of routing on seed 2. Those registers were loaded or cleared as a
step was issued, and a register of the device clears regardless of its
enable, so synthesis built the reset from the issue decision.

The clear of each gated input is now a flag registered with the step, and the
gated register follows the flag a cycle later with no enable. A step
therefore stalls a cycle where the held input of its a operand changes,
unless the step before it is a division. This adds 13 cycles to a set-up. The
testbench fails 20 checks when the stall of one such step is removed.

The lane then failed on seed 2 in the readout, from the spare flags through
the handset select, the fetch decision and the word release into the queue
counts. The reading handset's spare flag and the flag of the last nibble are
now registers of their own. The handset changes only while no words are read,
and the testbench checks the spare register against the handset's flag in
every cycle that words are read, which fails on a planted wrong handset.

The versions are listed below. Alone n and Lane n are the Fmax in MHz of the
unit alone and of the lane on seed n. LUT-equivalents are from synthesis of
the unit alone, which counts the version of commit 9f29a66 as 1,621 where the
whole-chip synthesis with the hierarchy kept gave 1,630.

===================================  =======  ============  ====  =======  =======  =======  ======  ======  ======
Version                              LUT-eq.  TRELLIS_COMB  FF    Alone 1  Alone 2  Alone 3  Lane 1  Lane 2  Lane 3
===================================  =======  ============  ====  =======  =======  =======  ======  ======  ======
Area pass, commit 9f29a66            1621     1921          1616  189.0    176.3    176.6    157.4   139.3   163.4
Gated inputs cleared from registers  1614     1914          1622  189.1    189.4    189.8    157.4   156.7   159.3
Readout flags in registers           1624     1924          1624  189.8    188.9    183.7    155.6   160.1   156.6
===================================  =======  ============  ====  =======  =======  =======  ======  ======  ======

With the last version the worst path of the lane lies in the segmentation
unit on every seed (the Lane Timing Run, Section 2).

4 Throughput
============

The rate matcher alone was measured with two handsets of graph-1 blocks at
Zc 384 and Qm 8, rings that are ready seven cycles in eight and encoder
columns that arrive three cycles in four. The readout rate over both handsets
is listed below.

========================================  ======================
Version                                   Rate
========================================  ======================
One word a row, set-up at block start     13.8 bits a cycle
Two words a row, set-up ahead of need     25.2 bits a cycle
========================================  ======================

With one word a row, all rows had to refill within the eight cycles of a
word, and a block waited about 143 cycles for its set-up. The readout rate is about
Zc bits a cycle for Zc below 32, because all of a column then lies in one RAM.

These figures are for the version before the area pass. On the same encoder
the lane testbench gives 14.5 bits a cycle over both handsets with the
present rate matcher and 13.5 with the version before the area pass, against
the 12.2 bits a cycle that the lane must deliver. The set-up now takes 221
cycles for Qm = 8, where it took 161. A slot at the largest allocation
carries about 340,000 bits a handset, so a block of a transport block with
the most code blocks (84) carries about 4,000 bits and lasts about 330
cycles at 12.2 bits a cycle, which leaves the set-up of the next block about
110 cycles of margin.

5 Area
======

At commit f3d63a2 the rate matcher took 2,677 LUT-equivalents and 2,433
flip-flops per instance in the whole-chip synthesis, against an estimate of
1,800 LUTs. Most of it sat in four structures. Every row kept two queued words
and a 32-bit shift register of the word being read, 768 flip-flops whose load
and shift selects took about 480 LUTs. The packer rotated each chunk into a
64-bit window in five stages, and split it again in front of the residue. The
set-up engine had an adder or a compare for every quantity it formed, with
wide selects in front of the divider, 656 LUT-equivalents, and its 31 compares
for the Ncb mask had been built as carry chains.

The fix keeps every function, rate and port of the rate matcher:

- Row words are nibbles in eight banks of distributed RAM, nibble n of row r
  in bank (r + n) mod 8, so a word is written to all banks at one address and
  nibble k of every row is read from all banks at once. Each bank takes the
  read address of the bank below it as k steps, and one 32-bit rotation by
  the nibble index replaces the shift registers. Two words a row are kept,
  which gives the lane a higher rate than four words a row.
- The residue is kept rotated by the row's turn, so one 32-bit rotation of
  the chunk by the fill count plus the turn serves both. A mask of the bits at
  and above the fill count, formed from shifts of a constant, splits the
  rotated chunk between the word and the next residue, and the merged word is
  the next residue unless the word completes or the first chunk is cut.
- The set-up runs a program of 33 steps on one adder and a two-port register
  file in distributed RAM. Inputs that hold still through the set-up are gated
  into registers of their own, cleared by flags registered with the step
  (Section 3), and the operand is their OR. A handset left inside a block
  keeps its REs still to send instead of a running count of those sent.
- Both banks of row states share one distributed RAM. A set-up write that
  meets a row write-back is held, and issue stops until it is done, which
  takes at most three cycles. The testbench checks that no such write is still
  held when its block is activated.
- A row's flags are formed as its place is read, and its first-chunk mark is
  kept with its place, so the set-up and the write-back compare no places and
  no per-row flags are kept.
- The Ncb mask is registered as all ones for every chunk but the Ncb chunk, so
  its AND joins the last level of the chunk merge.
- The row pointer steps every cycle, so the pointer's row has a chunk in the
  packer exactly when the packer holds a chunk issued a multiple of Qm cycles
  ago, and no per-row flag of chunks in flight is kept. The testbench checks
  that no chunk is issued to a row with a chunk in the packer, which fails
  when the rule is removed. A new word goes to the slot after the row's
  queued words, so no per-row write slot is kept.

The gated set-up inputs trade 123 flip-flops for 32 LUT-equivalents, which
suits a chip that uses fewer flip-flops than logic cells. The versions are
listed below. LUT-equivalents are from synthesis with the hierarchy kept. The
other columns are from synthesis and placement of the unit alone, with Fmax in
MHz.

==========================================  =======  ============  ====  =======  ======  ======  ======  ======
Version                                     LUT-eq.  TRELLIS_COMB  FF    DPR16X4  DP16KD  Seed 1  Seed 2  Seed 3
==========================================  =======  ============  ====  =======  ======  ======  ======  ======
Previous                                    2679     2959          2433  41       12      170.7   189.8   188.2
Row words in nibble banks                   2418     2793          1733  57       12      187.7   188.8   189.4
Masks from shifts of a constant             2367     2671          1733  57       12      182.3   186.3   187.7
Two words a row                             2266     2555          1715  49       12      175.5   188.8   181.8
Set-up program on one adder                 1962     2259          1548  64       12      177.6   188.3   190.0
Row states in one distributed RAM           1919     2195          1552  59       12      178.3   183.8   179.9
Set-up program of 33 steps                  1889     2187          1553  59       12      185.5   190.3   189.5
Flags from the next place                   1846     2134          1491  59       12      174.7   180.6   166.3
Flags formed as a place is read             1805     2091          1498  58       12      178.0   183.7   188.9
Narrow division without a shifted copy      1794     2071          1499  58       12      180.7   190.0   184.0
Residue from the merged word                1765     2039          1499  58       12      177.3   184.6   179.6
First-chunk mark in the row state           1748     2031          1492  59       12      173.5   172.9   189.8
Ncb mask joined to the merge                1714     1994          1523  59       12      186.5   189.4   183.2
Gated set-up inputs                         1682     1968          1646  59       12      177.2   192.5   189.0
RE count stepped by four                    1680     1964          1646  59       12      185.3   187.6   189.0
Chunk in flight from the packer's valids    1648     1934          1630  59       12      189.4   175.4   185.8
Write slot from the queue count             1630     1921          1621  59       12      189.0   176.3   176.6
==========================================  =======  ============  ====  =======  ======  ======  ======  ======

In logic cells after packing (TRELLIS_COMB), the rate matcher went from 2,959
to 1,921.

The whole-chip synthesis of commit 9d7231f, which flattens the design before
mapping, names 1,409 and 1,410 LUT-equivalents after the rate matchers of
lanes 1 and 2 and 1,640 after that of lane 0. In lane 3 it names 2,353,
including 848 cells named after the issue signal, which lanes 1 and 2 do not
show. The count by name therefore does not separate the units reliably, and
the figures with the hierarchy kept are the ones compared above.
