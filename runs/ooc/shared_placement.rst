..
   ---------------------------------------------------------------------------
   shared_placement.rst : out-of-context run of the shared placement unit
   ---------------------------------------------------------------------------

======================================
Shared Placement Unit Timing Run
======================================

1 Result
========

The shared placement and scrambling unit was synthesized and placed alone on
the LFE5U-85F, speed grade 8, with the command below. ``FILES`` stands for
``rtl/common/ulsch_pkg.sv`` followed by the files ``rtl/place/shared_*.sv`` in
the order of ``tests/shared_placement/run.sh``.

.. code-block:: text

   tools/ooc_timing.sh shared_placement 160 build/place3/a9/seed1 FILES -- 1

The report lines of the current version on seed 1 are listed below.

.. code-block:: text

   Info:               DP16KD:      41/    208    19%
   Info:           MULT18X18D:       0/    156     0%
   Info:           TRELLIS_FF:    9278/  83640    11%
   Info:         TRELLIS_COMB:   18084/  83640    21%
   Info:         TRELLIS_RAMW:     425/  10455     4%
   ERROR: Max frequency for clock 'clk': 154.70 MHz (FAIL at 160.00 MHz)

The unit does not pass 160 MHz. Seeds 2 and 3 reach 148.63 MHz and
142.07 MHz, so it passes the 120 MHz of clk_dp with at least 18 % margin but
not the out-of-context target. Sections 2 and 3 record the first versions,
and Section 4 the area and timing pass that led to the current one.

2 Area
======

The per-handset placement units and per-lane scramblers are those of the
whole-chip run record, Section 2, and the shared unit was measured out of
context. LUTs are LUT4 cells plus two per CCU2C carry cell, as in that
record.

==========================================  =======  =======  ======  =======
Structure                                   LUTs     FFs      DP16KD  DPR16X4
==========================================  =======  =======  ======  =======
Eight placement units                       71,851   46,568   40      2,104
Four scramblers                             12,641   5,560    0       164
Per-handset structure, total                84,492   52,128   40      2,268
Shared unit, first complete version         15,832   9,692    41      313
Shared unit, after the timing work          15,323   9,570    41      432
==========================================  =======  =======  ======  =======

The eight placement units each held a full merge engine, message intake,
class resolution and window alignment, although only one frame is merged at
a time and messages arrive one at a time, and each scrambler held a word
packer and Gold extension for two handsets that never scramble at once. The
shared unit keeps one of each and moves the per-handset state into
distributed RAM indexed by the frame's handset: ring and part positions,
message versions and stamps, slot tallies, ACK carriers, slot layouts, and
the Gold state and last bit after each frame. One packer serves the data
rings of the four handsets of a lane pair. What stays per handset is storage:
the data ring (two DP16KD), the UCI store (three DP16KD) and a share of the
HARQ cache block.

The unit's logic is about a fifth of the per-handset structure (84,492 to
15,323 LUTs, 52,128 to 9,570 flip-flops), but it does not reach 9,000 logic
cells: it takes 18,685 TRELLIS_COMB, where distributed RAM and carry cells
count twice. Close to a third is the merge network (5,363 cells alone). The
data window and three UCI windows are aligned to their offsets and passed
through one pull network each (12 nodes of up to six 2-bit symbols, four
levels), because one group can take REs of data, ACK, CSI part 1 and CSI
part 2 at 12 REs a cycle. The window line queues and the fetch control
(4,994), the scrambler (2,015) and the two ring packers (1,200 each)
take most of the rest.

The block RAM count stays at 41 against 26. The UCI store holds both versions
of every part at the UCI limit, because frames already frozen keep a replaced
message (the specification, Section 5.3), and each part starts on a line of
48 symbols. Two slots of 4,608 symbols in two versions need 36,864 bits per
handset before that rounding, all that two DP16KD hold with their parity
bits, so the store takes three per handset (24) beside the data rings (16)
and the HARQ cache (1).

3 Cause and Fix
===============

The first complete version reached 77.4 MHz. Its loops ran from the take of
a group through the window compares, the window line registers (two lines of
up to 96 bits per source, loaded on every take) and the class output
register, and from the frame queue through two distributed-RAM reads and an
adder into the window loads. The changes below brought it to the figures
above.

- Each window reads its two lines straight from two copies of its line queue
  in distributed RAM, so a take moves read pointers and no wide register.
  The lines held are a thermometer code.
- Whether the group in hand fits in the first line, or leaves it, and whether
  the window is ready are registered flags, formed for every outcome of the
  cycle (switch, take with or without a pop, refill) and selected by the
  take. The sums behind them take one carry-save stage and one carry chain.
  The testbench checks every flag against its compare in every cycle.
- The class stage hands only the fields the take depends on (use, reads,
  first, last, handset, frame sources) through its output register. Masks
  and the merge context wait in two entries selected by a pointer. A fifth
  registered stage holds the symbol counts, and the use of the next group is
  registered from both outcomes of the refill.
- The frame queue of the fetch stage has two registered heads; the second
  reads the handset's ring and part positions and takes every write to them,
  so no read is stale. Position writes are registered, and a frame of the
  handset written waits one cycle for its own write.
- The start offsets of the frames waiting for their switch, the payload
  queue and the class word queue keep their heads in registers, each loaded
  straight from an entry that finds its queue empty.
- The ring packer takes a word in four stages with a one-hot round robin over
  the four handsets of a lane pair, and its pending lines leave from
  registers.
- The UCI store reads the part with the fewest lines while a frame primes,
  instead of the part the waiting group reads, which shortened the priming
  of frames that read two or three parts.
- The clash of the next data request with the ring's writes is registered,
  formed from the lines the ring writes two cycles on; the testbench checks
  that no ring line is read in the cycle it is written.
- A frame's priming wait is registered from the windows' next flags, whether
  every line has come back is seen a cycle late, message set-up look-ups are
  compared a cycle after their read, and the stamp tests at and after the
  cut-off are equality compares beside the sign of one difference.
- Compares with constants (the class level flags, the symbols below the count
  in the scrambler and the ring mask) are decoded by tables, which stay in
  LUTs where a compare takes a carry chain.

The results are listed below. The final version passes its testbench
(``tests/shared_placement/run.sh --long``: 5,100,276 checks passed, none
failed, seeds 7 to 12 with and without output stalls). Its least margins are
0 cycles on a frame's word span, so the D - 1 limit is met exactly, and
2 cycles on a payload deadline (seed 12).

=============================================  ================  ============  ==========
Version                                        Fmax clk          TRELLIS_COMB  TRELLIS_FF
=============================================  ================  ============  ==========
First complete version                         77.4 MHz (fail)   18,876        9,692
Registered heads, pointer windows              84.3 MHz (fail)   18,469        9,332
Take fields apart from the masks               112.5 MHz (fail)  17,568        9,037
Registered window flags                        126.1 MHz (fail)  17,847        9,188
Carry-save flags, registered ready             132.1 MHz (fail)  18,331        9,371
Registered clash, ring index and wait          139.6 MHz (fail)  18,685        9,570
=============================================  ================  ============  ==========

The parts of the final version alone, on seed 1, are listed below.

==================  ================  ============
Part                Fmax clk          TRELLIS_COMB
==================  ================  ============
shared_setup        178.8 MHz         530
shared_messages     187.8 MHz         884
shared_frames       177.7 MHz         1,390
shared_ring         187.8 MHz         1,200
shared_classes      172.5 MHz         1,563
shared_fetch        151.6 MHz (fail)  4,994
shared_assemble     206.8 MHz         5,363
shared_scrambler    173.7 MHz         2,015
==================  ================  ============

4 Area and Timing Pass
======================

4.1 Area
--------

LUT-equivalents below are LUT4 cells plus two per CCU2C and two per
TRELLIS_DPR16X4, from a synthesis that keeps the hierarchy. The merge network
took 5,215 of the unit's 16,564, and three fifths of it was the alignment of
the four windows to their offsets. Each alignment was written as a shift by a
difference (a constant less the offset), which synthesis builds as a barrel
shifter over the whole window and every bit of the shift amount. The
alignments are now written as a select of the coarse position in steps of 16
units and four one-level steps, which gives the same words from 650 fewer
LUTs.

A UCI part starts each slot at the start of a store line, a line holds 48
symbols and every RE takes Qm symbols, so the offset of a part is always a
multiple of Qm. It is odd only at Qm = 1, where a group takes 12 symbols, and
the one-symbol step is therefore applied to the first 12 symbols alone. The
testbench checks the offset of every part that a group reads against the Qm
grid, and the check fails when the window's offset step is altered. The four
sources are merged into one node word in the last network stage, so one
register of 144 bits replaces four of them.

The parts before and after the pass are listed below.

==================  ==========  ==========
Part                Before      After
==================  ==========  ==========
shared_assemble     5,215       4,518
shared_fetch        3,762       3,752
shared_scrambler    1,762       1,759
shared_classes      1,438       1,423
shared_frames       1,098       1,117
Two shared_ring     2,212       2,212
shared_messages     685         701
shared_setup        360         367
Four shared_store   28          28
Total               16,564      15,881
==================  ==========  ==========

The unit stays well above the 10,000 LUTs of the requirements. Its logic is
set by the rate. A group of up to 12 REs (48 bits at Qm up to 4) is taken in
every cycle, and any RE of it may come from data, ACK, CSI part 1 or CSI
part 2. Each source therefore has its own window of two lines, its own
alignment to 48 symbols and its own network to the 12 nodes, about 1,200
LUTs for a UCI part and 600 for data. The UCI parts cannot share one window,
because their REs interleave within a group. A cut to 10,000 needs a merge
with fewer paths at the full rate, for example the three UCI parts resolved
into one stream ahead of the merge, which has not been attempted. The block
RAM count is unchanged at 41 (Section 2).

4.2 Timing
----------

The unit failed on a different path on each seed. The paths below were cut
without moving any decision to another cycle.

- The set-up divider chose its next entry through a priority encoder over
  16 entries in front of its state. The choice is registered a cycle ahead,
  as in the scrambler's state preparation. An entry refused in that cycle may
  still be divided, which writes a layout that no frame reads.
- The message lock selected the busy flags, parts and versions of the
  message's handset by index. The handset and part are decoded once the
  header is in, and the lock is an AND-OR of flags. The store base of each
  version is registered in every cycle, because the layout is ready a cycle
  before the decision.
- The store read choice compared six-bit keys behind the urgent flags. The
  stock compares and the urgent flags are formed side by side and joined by
  one select. Reads in flight carry a one-hot part tag, so a returned line
  reaches the window flags without a decode.
- The class queues wrote an entry only when it did not go straight to the
  head, which put the take in front of the write enables. The free entry is
  now written in every cycle and the read pointer passes over an entry that
  went to the head. The class stage forms its own merge start from the terms
  of the frame stage.
- The frame queue keeps a registered flag for a queue that is not empty, and
  the merge spread takes a registered Qm decode.

Each fix removed the path it was made for, but the worst path of the next
run lay elsewhere. The remaining worst paths run from the next frame's
handset through the merge start to the refill of the frame queue (seeds 1
and 3), from the issue decision of the next segment to the skip counters
(seed 2), and around the take of a group, which joins the readiness of four
windows placed apart. Routing takes about 70 % of their delay.

Three further cuts were tried and not kept. The class stage enables were
registered from the next stage flags, the fetch registers followed the next
segment while every window was idle, and the frame head loaded its later
fields a cycle after the refill. Each removed its own path and passed the
testbench, but the worst of the three seeds fell to between 115 and 136 MHz
on paths from the class bus through the merge start, because one netlist
varies by up to 34 MHz between seeds.

4.3 Results
-----------

The versions of the pass are listed below. LUT-equivalents come from the
hierarchical synthesis, and the other counts from the seed 1 report.

==============================  =======  ============  =====  ======  =======  ===========================
Version                         LUT eq.  TRELLIS_COMB  FF     DP16KD  DPR16X4  Fmax seeds 1, 2, 3 (MHz)
==============================  =======  ============  =====  ======  =======  ===========================
Before the pass                 16,564   18,685        9,570  41      435      139.6, 133.9, 143.5
Alignments as selects           15,848   18,021        9,244  41      435      133.4, 146.4, 134.7
Paths cut in five parts         15,882   18,102        9,278  41      435      144.3, 143.6, 129.6
One-hot store read tags         15,881   18,084        9,278  41      435      154.7, 148.6, 142.1
==============================  =======  ============  =====  ======  =======  ===========================

The current version passes its testbench (``tests/shared_placement/run.sh``:
1,171,156 checks passed, none failed, and with ``--long`` 5,100,288 passed,
none failed). Its least margins are unchanged at 0 cycles on a frame's word
span and 2 cycles on a payload deadline (seed 12). The top-level smoke case
passes with 87 checks.

5 Class-None REs
================

5.1 Cause and fix
-----------------

The class bus carries every RE of a symbol, PTRS REs as class *none*, and the
specification (Sections 2.4 and 3.4) sends no symbol for such an RE. The unit
kept class-none REs in its groups. Each took a node that sent Qm zero
symbols, and the group count and symbol count included it, so a frame with
PTRS left with a payload longer than its header's bit count.

The testbench did not see this because its vector generator removed the
class-none codes from the stream that it drove on the class bus. Maps with
PTRS therefore reached the unit without their PTRS REs, and the model's
payload matched. The generator now drives every RE of the symbol, as the
scheduler does. Directed cases add PTRS at periods 2 to 24 for every Qm,
beside rate-matched and reserved ACK and both CSI parts, frames whose last RE
is a PTRS RE and a full band of 3,276 REs at period 2 and Qm 1. On the
previous RTL the testbench gave 1,436,362 passed and 49,140 failed.

The class-none REs are now removed before the regrouping, at one bus word a
cycle, in four registered steps.

1. The bus word is registered with a flag for every RE that is not sent
   (class none, or past the word's count).
2. The shift of each sent RE, the number of REs before it that are not sent,
   is formed from sums of pairs and quads.
3. Each sent RE moves down by its shift through four levels, one bit of the
   shift per level from the lowest, so no two REs meet at a level.
4. The REs are packed into full words of 12. The REs held fill the word from
   the start, and the new ones follow, turned by the fill, so that their
   overflow is already in place as the next word's start.

A full word is held back until the frame's next RE arrives, so a frame's last
word is never empty. A last word that overflows leaves its rest in one more
cycle, in which the class bus is held. The queue room counts every word in
the four steps as queued. Every group but a frame's last is then full, and
the regrouping, windows, merge network and scrambler are unchanged.

5.2 Timing contract with dense PTRS
-----------------------------------

D counts only the sent REs, while the class bus takes 12 REs a word with the
PTRS REs among them. A frame of n REs with M sent has ceil(n / 12) class words
and D - 1 = max(ceil(Qm M / 48), ceil(M / 12)). With 3,276 REs at period 2
and Qm 1, M = 1,638 and D - 1 = 137, but the 273 class words take 273 cycles,
so the last symbol word cannot leave within D - 1 cycles of the first. The
same holds, by fewer cycles, for most frames with PTRS at Qm 4 or less.

The testbench counts frames with more class words than D - 1 apart from its
span and deadline checks and reports how many of them end after their
payload deadline. The 48-cycle lead absorbs most of the overrun, as listed
below.

=========================  =========================  ====================  ===============
Run                        Frames with class words    Ending after their    Latest by
                           above D - 1                deadline
=========================  =========================  ====================  ===============
Seeds 7 and 8              97, 103                    1, 1                  115 cycles
Long run, seeds 7 to 12    214 to 265                 2 to 10               116 cycles
=========================  =========================  ====================  ===============

Such a frame's payload is correct but late. The framer cuts the frame at the
next header and passes over its remaining words up to the last flag, so no
later frame is shifted. The cut frame leaves without its last beat, which
the link shows, and the framer counts it among its incomplete frames, which
no host register reads. The merge of the frames after it starts late by the
same overrun.

5.3 Results
-----------

The figures before and after are listed below. LUT-equivalents come from the
synthesis that keeps the hierarchy (``read_slang --keep-hierarchy``), which
gives 15,905 for the version before, where Section 4 lists 15,881.

==============================  =======  ==============  =====  ======  =======  ===========================
Version                         LUT eq.  shared_classes  FF     DP16KD  DPR16X4  Fmax seeds 1, 2, 3 (MHz)
==============================  =======  ==============  =====  ======  =======  ===========================
Before                          15,905   1,422           9,278  41      435      154.7, 148.6, 142.1
Class-none REs removed          16,436   1,949           9,550  41      435      148.4, 129.8, 141.5
==============================  =======  ==============  =====  ======  =======  ===========================

The report lines of seed 1 are listed below.

.. code-block:: text

   Info:               DP16KD:      41/    208    19%
   Info:           TRELLIS_FF:    9550/  83640    11%
   Info:         TRELLIS_COMB:   18648/  83640    22%
   Info:         TRELLIS_RAMW:     425/  10455     4%
   ERROR: Max frequency for clock 'clk': 148.39 MHz (FAIL at 160.00 MHz)

The removal adds 527 LUT-equivalents, all in ``shared_classes``. The
four-level move takes about 235 of them with its shifts, the turn by the fill
about 147 and the packing, flush and room about 145. The worst paths of the
three seeds are those of Section 4.2 (the stage 1 group select on seeds 1 and
3, the merge start to the frame queue refill on seed 2), and none runs
through the new steps. The unit still fails 160 MHz, now by more on seed 2.
The testbench passes (1,487,878 checks, none failed, and with ``--long``
6,175,560). The least margins are 0 cycles on a frame's word span and 1 cycle
on a payload deadline (seed 11 of the long run), as the four added cycles are
taken from the lead.
