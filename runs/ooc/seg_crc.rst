..
   ---------------------------------------------------------------------------
   seg_crc.rst : out-of-context timing run of segmentation and CRC attach
   ---------------------------------------------------------------------------

=============================================
Segmentation and CRC Timing Run
=============================================

1 Result
========

The segmentation and CRC unit was synthesized and placed alone on the
LFE5U-85F, speed grade 8, with the command below, on seeds 1 to 3.

.. code-block:: text

   tools/ooc_timing.sh seg_crc 160 build/segtime/ooc rtl/common/ulsch_pkg.sv \
     rtl/lane/lane_crc.sv rtl/lane/seg_crc.sv -- SEED

The report lines of seed 1 are listed below.

.. code-block:: text

   Info: DP16KD: 1/ 208 0%
   Info: TRELLIS_FF: 1470/ 83640 1%
   Info: TRELLIS_COMB: 1576/ 83640 1%
   Info: TRELLIS_RAMW: 57/ 10455 0%
   Info: Max frequency for clock 'clk': 181.19 MHz (PASS at 160.00 MHz)

The unit passes 160 MHz on seeds 1 to 3, with 181.2, 181.9 and 179.4 MHz.
Synthesis of the unit alone gives 942 LUT4, 103 CCU2C, 57 TRELLIS_DPR16X4,
1,470 flip-flops and one DP16KD, which is 1,262 LUT-equivalents with two for
each CCU2C and each TRELLIS_DPR16X4 (1,280 before the changes of Section 6,
when each instance in the whole-chip synthesis took 1,283 or 1,284). The
present whole-chip synthesis flattens the design before mapping, and there
the four instances take 1,203 to 1,229 LUT-equivalents, counted by the
hierarchy prefix of their cells.

The segmentation testbench passes with 36 passed, 0 failed (280 passed, 0
failed with --long), and catches its six planted faults. The lane testbench
passes with 17 passed, 0 failed, at 14.20 bits a cycle over both handsets in
its rate case. The top-level smoke case passes with 87 passed, 0 failed.

2 Structure
===========

A code block leaves the unit as a stream of 16-bit pieces, with single bits
where a segment, a column or a 16-bit slot of the column has fewer bits left.
Both CRCs step on the same pieces, the transport-block CRC on the block's bits
and the code-block CRC on those and on the transport-block CRC bits. The
filler segment has no length of its own and runs to the end of the block's
last column, so the unit forms neither K nor K - K'. The data length of a
block is K' less the code-block CRC and, in the last block, less the
transport-block CRC, so no count of the transport block's bits is kept.

A CRC engine steps 16 bits by four table look-ups. The register shifted by 16
is added to one term from each of four tables of 16 entries, addressed by the
four nibbles of the top 16 register bits added to the data. Table k holds at
entry n the register after 4 k + 4 zero steps from n in bits 23:20. Entry 1 of
table 0 is therefore the polynomial, and a single-bit step addresses it with
its one select bit while the other tables read entry 0. The tables are
distributed RAM, six TRELLIS_DPR16X4 each, and every path from the register
back to itself is three LUTs and one table read. An engine takes 89 LUT4 and
24 TRELLIS_DPR16X4.

One generator fills the tables of both engines, the code-block tables first.
It steps a 24-bit LFSR 16 times from each nibble and writes a table every four
steps, so a fill takes 257 cycles. The tables are filled after every load of
the CRC table, which costs 514 cycles, and the transport-block tables again
whenever a block uses a different transport-block CRC from the block before.
Such a change happens where the lane turns between a handset whose transport
block has the large-block CRC and one whose block has the small-block CRC. With
the threshold of 3,824 bits, a transport block with the small-block CRC is a
single code block. A lane then fills at most four times in a slot of 59,934
cycles, which is 1,028 cycles or 1.7 % of the slot.

The CRC bits leave from the top 16 bits of their engine's register. The engine
steps on the bits it sends, which addresses entry 0 of every table and only
shifts the register. The register is one piece behind the piece decision, so
a CRC piece is taken only after the piece before it has been stepped. This
slows at most the 48 CRC bits of a block.

The block reader holds 256 words per handset in one DP16KD, eight bursts, and
requests a burst only when all 32 words have room. A job of A bits from word
offset a of its first burst takes ceil((32 a + A) / 1,024) bursts, at most 314
for the largest transport block. The next burst address and bursts left of
each handset are read at the pick and written back a cycle later, one burst
on, through one adder. The issue pointers count bursts, so a job start sets
its consume pointer without an adder.

3 CRC Width
===========

The lane must give 12.2 coded bits a cycle over its two handsets. At the
highest code rate of the 256QAM table (948 / 1,024) that is 11.3 information
bits a cycle into the encoder. The SDRAM read budget of slot admission (the
specification, Section 5.1) allows 20,937 words of 32 bits in a slot of
60,000 cycles, which is 11.2 bits a cycle when one lane takes the whole
budget. When a transport block has more than one code block, every
information bit passes both CRCs, so the lane needs about 22.5 CRC bit steps
a cycle.

Two engines of 8 bits a cycle, or one engine of 16 bits a cycle shared by the
two CRCs, give 16 bit steps a cycle and limit segmentation to 8 information
bits a cycle. Only transport blocks of one code block, which are below 8,424
bits, would stream at 16 bits a cycle with a shared engine. The lane
testbench was run with the piece decision allowed every other cycle, which
stands for both 8-bit options, and with it allowed three cycles in four,
which stands for two engines of 12 bits a cycle. The results are listed below
(two handsets, graph 1 at Zc 384, E = 9,464, code rate 0.88, encoder of that
time).

==============================================  ==================
Segmentation                                    Lane rate
==============================================  ==================
16 bits a cycle, two engines                    13.55 bits a cycle
12 bits a cycle, two engines                    12.83 bits a cycle
8 bits a cycle, two engines                     8.68 bits a cycle
8 bits a cycle, one 16-bit engine shared        8.68 bits a cycle
==============================================  ==================

At 8 bits a cycle the lane falls 29 % short of 12.2 bits a cycle. Engines of
12 bits a cycle would give about 12.2 bits a cycle at the highest code rate,
with no margin, and pieces of 12 bits do not fit the 16-bit slots of the
columns. Both engines therefore stay at 16 bits a cycle. An engine of 8 bits a
cycle would save two of its four tables.

4 Area
======

At commit f3d63a2 the unit took 2,818 LUT-equivalents and 2,301 flip-flops
per instance in the whole-chip synthesis, against an estimate of 600 LUTs.
Each CRC engine held its 16 step vectors in 384 flip-flops and formed a wide
step as an AND-XOR tree of 384 terms, which came to 812 LUT-equivalents an
engine once the hierarchy is kept. The rest of the unit kept a count of each
handset's transport-block bits with its own subtraction, a copy of the CRC
register for the CRC bits, request counters with an adder for each handset,
and a word queue whose enables synthesis had merged into the data.

The engines now add four table terms, and one generator fills both. The data
length comes from K' and the CRC lengths, and the CRC bits are shifted out of
the engines. The request address has one adder for its write-back, the issue
pointers count bursts, the request tags sit in distributed RAM, the
polynomials are kept once with one read port, and each word of the queue has
one enable and one source. A handset's burst state and saved context stay in flip-flops, since
distributed RAM packs into six logic cells (four RAM LUTs and two RAMW LUTs)
for every 16 x 4 bits, which is more than two entries take in flip-flops.

The versions are listed below. LUT-equivalents are from the whole-chip
synthesis, counted with two for each CCU2C and each TRELLIS_DPR16X4. The other
columns are from synthesis and placement of the unit alone, with Fmax in MHz.

======================================  =======  ============  ====  ======  ======  ======  ======  ======
Version                                 LUT-eq.  TRELLIS_COMB  FF    DPR     DP16KD  Seed 1  Seed 2  Seed 3
======================================  =======  ============  ====  ======  ======  ======  ======  ======
Previous                                2818     2188          2301  14      1       179.3   168.3   178.4
CRC steps from four tables              1584     1936          1589  62      1       179.3   175.4   177.4
Data length from K', CRC bits shifted   1359     1712          1445  65      1       180.0   180.4   179.3
One table generator                     1329     1655          1388  65      1       172.4   183.7   180.7
Queue enables, burst state in RAM       1251     1632          1353  72      1       181.2   179.9   184.2
Burst state and context in registers    1284     1594          1467  57      1       175.0   180.5   180.4
======================================  =======  ============  ====  ======  ======  ======  ======  ======

The DPR column counts TRELLIS_DPR16X4. The last version is kept, because
TRELLIS_COMB, which decides whether the chip fits, is lowest. The
LUT-equivalents of the final version are split as listed below, with logic
shared by several registers divided among them.

=================================================  ===============
Part                                               LUT-equivalents
=================================================  ===============
CRC engines, two                                   274
Block reader, requests, pointers and word queue    about 360
Piece decision, segment and column counters        about 190
Table generator, block set-up and handset context  about 190
Window shifter and piece register                  about 130
Column builder and encoder port                    about 110
Other control                                      about 20
=================================================  ===============

The unit remains above the estimate of 600 LUTs. The block reader keeps word
pointers, requests and a three-word queue for two handsets, and the two
engines take 274 LUT-equivalents, or 466 logic cells after packing.

5 Timing
========

The first complete version reached 116.7 MHz. Its critical path ran from the
issue and consume pointers through the free-space compare and the round-robin
pick into the increment of the next burst address. Later runs failed on the
piece decision, where compares of the segment and column counters with 16,
built as carry chains, chose the step that fed the bit-offset adder, the word
queue and the counters' own adders. A fetch pointer, its distance to the
write pointer and the fetch decision formed a third path, and in the lane the
merged slot fanned out to the 24 column slots over long routes.

In the lane, with longer routes, the CRC step of that time failed with eight
LUT levels between the piece register and the CRC register, and the piece
decision failed through the length of the next segment, its flags and the
spanning flag. Synthesis had built the select of each CRC vector as a chain of
multiplexers, and the next segment's length came from a multiplexer on the
segment number before its compare.

The fix keeps each decision on registered state:

- The free-space flags are registered. They lag the pointers by a cycle,
  which is safe because a new request is picked only after the last one was
  taken.
- The piece decision reads registered flags (segment and column at least 16
  bits, segment not empty, slot aligned, last piece of a column). Their next
  values come from compares of the present counters with constants, in
  parallel with the counters' adders.
- Every flag has a value after a fired piece and a value otherwise, both
  formed from registers, and the piece decision only selects between them.
  The length and flags of the next segment are held in registers, and the
  offset flags after a piece are formed without the adder.
- The CRC step was a tree of four LUT levels. The tables of Section 2 replace
  it with three LUT levels and one table read.
- The word-waiting flag is registered, and the first cycle after the fetch
  pointer moves is skipped.
- Completion words are registered with their handset before they are written,
  and the merged slot is registered before it fans out.
- Whether a piece spans into the second word and whether it leaves the first
  are registered flags, so the word queue moves on few signals.

The window shifter stages and the CRC sums are kept apart in synthesis, which
would otherwise merge them into deeper logic. The results before and after the
fix are listed below (seed 1).

=============================================  ================  ==========
Version                                        Fmax              TRELLIS_FF
=============================================  ================  ==========
First                                          116.7 MHz (fail)  2266
Registered free-space flags                    134.9 MHz (fail)  2268
Piece flags from the next counter values       150.7 MHz (fail)  2275
Piece flags from constant compares             156.0 MHz (fail)  2279
Registered word-waiting flag                   162.7 MHz         2280
Job start applied a cycle later                158.7 MHz (fail)  not kept
Completion stage and registered slot write     170.3 MHz         2316
Registered span and crossing flags             180.0 MHz         2316
Lane fixes and filler segment                  179.3 MHz         2301
=============================================  ================  ==========

6 Timing in the Lane
====================

The unit passed 175 to 180 MHz alone, but the whole lane reached 155.6, 160.1
and 156.6 MHz on seeds 1 to 3 with every worst path in this unit. Synthesis
maps the flattened lane for the depth of its deepest path, seven LUT levels in
the encoder, and folds shallower logic up to that depth. Counted along the
LUT4 cells of the mapped lane, 28 registers of the unit ended paths of six or
seven LUT levels. The failing paths ran from the phase register through the
table-fill checks into the exit from VECTORS, and from the segmentation flags
through the piece decision, the pop and the handset select into the consume
pointer, whose adder feeds the carry chain of the request compare.

The fix cuts each of these decisions at its cause:

- The exit from VECTORS is decided a cycle ahead in a registered flag from
  the phase, the table state and the CRC table write. A block therefore
  spends one more cycle in VECTORS.
- The request pick is registered beside the wanted flags, from their next
  values and the present turn. The turn it reads is a cycle late only in the
  cycle after an issue, when no request is picked.
- A pop moves the consume pointer a cycle later. The late pointer only delays
  room for a request, and a block's last pop lies at least two cycles before
  the handset changes.
- The piece decision and its source and column terms are kept as nets of
  their own, so synthesis does not fold them into the flags they select.

The testbench checks the registered pick against the pick from the present
wanted flags and turn at every issue, and checks that a late pop keeps its
handset and never meets a block start. A pick from the previous wanted flags
and a pop planted in PREPARE each give 16 errors.

After the fix no path of the unit is deeper than six LUT levels in the lane,
and three registers end paths of six levels (the late pop and two registers
of the word queue). The lane runs are listed below, in MHz, with the worst
path of each seed.

===========================================  =================  =================  =================
Version                                      Seed 1             Seed 2             Seed 3
===========================================  =================  =================  =================
Before                                       155.6 (unit)       160.1 (unit)       156.6 (unit)
Exit, pick and pop registered                156.7 (matcher)    170.0 (encoder)    159.2 (encoder)
Piece decision kept (present)                165.8 (unit)       150.3 (encoder)    168.3 (matcher)
===========================================  =================  =================  =================

On seed 2 the present version fails 160 MHz in the encoder's pick logic, on
a path of seven LUT levels with 5.0 ns of routing. The lane rate is 14.20
bits a cycle, against 14.49 before, and stays above 14.0. The registered
pick alone leaves the rate at 14.49. With the later exit or the later pop
added to it the rate is 14.12, and with both 14.20, so the loss was not
traced to a single change. One cycle more per block in VECTORS accounts for
about 0.1 % of a block interval of 710 cycles.

