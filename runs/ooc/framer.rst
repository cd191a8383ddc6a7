..
   ---------------------------------------------------------------------------
   framer.rst : out-of-context timing run of the framer
   ---------------------------------------------------------------------------

=====================================
Framer Timing Run
=====================================

1 Result
========

The framer was synthesized and placed alone with ``tools/ooc_timing.sh framer
160 build/sched3/ooc_framer rtl/common/ulsch_pkg.sv rtl/framer/framer.sv`` on
the LFE5U-85F, speed grade 8. It passes 160 MHz on seeds 1 to 3. The report
lines of seed 1 are listed below.

.. code-block:: text

   Info:               DP16KD:       2/    208     0%
   Info:           TRELLIS_FF:     809/  83640     0%
   Info:         TRELLIS_COMB:    1371/  83640     1%
   Info:         TRELLIS_RAMW:      26/  10455     0%
   Info: Max frequency for clock 'clk': 172.65 MHz (PASS at 160.00 MHz)

Seeds 2 and 3 give 181.59 MHz and 164.04 MHz with the same counts.

The payload RAM (four lanes of 64 words of 49 bits) is mapped to two DP16KD
blocks in 512 x 36 mode. The descriptor FIFO of 32 entries takes 26
TRELLIS_DPR16X4 cells.

2 Cause and Fix
===============

The first version reached 92.6 MHz. Its critical path ran from the lane read
pointers through the lane-full compare, the round-robin arbiter and an encoded
grant into the payload mask and the RAM write port. A second path ran from the
16-bit header match through the read decision, a multiplexed lane-empty
compare and the read pointer increment.

The fix keeps every decision on registered flags:

* The granted word is registered and written one cycle later, and the write
  address comes from a committed pointer of its lane.
* The arbiter produces a one-hot grant from the rank of each lane after the
  last granted one, and every lane increments its own pointer.
* Lane-full is a registered flag set two words early.
* Lane-empty and two-words-available are registered flags updated from the
  write and read events, so the read decision compares nothing.
* The header match is registered one cycle ahead, so the descriptor target is
  header_cycle - 4.
* The remaining-bit counts of the current frame and of skipped frames carry
  registered last-word flags, compared ahead from the counts.

The results before and after the fix are listed below.

=========  ==========  ===============  ===========  ==========
Version    Seed        Fmax             TRELLIS_FF   DP16KD
=========  ==========  ===============  ===========  ==========
First      1           92.6 MHz (fail)  537          2
Final      1           175.5 MHz        841          2
Final      2           164.5 MHz        841          2
Final      3           161.7 MHz        841          2
=========  ==========  ===============  ===========  ==========

3 Area
======

Within the whole chip the framer took 1,618 LUT equivalents (LUT4 cells plus
two for each CCU2C and each TRELLIS_DPR16X4), and alone 1,612. The
requirements give the framer and the control-link receiver 2,500 LUTs
together, and the receiver took 1,641. The framer now takes 1,185 LUT
equivalents alone and 1,200 within the whole chip, where its output latency
is three cycles, and 809 flip-flops, with every function, rate and interface
unchanged.

yosys builds every compare with a constant as a carry chain. The padding
mask compared the word's bit count with each of the 48 bit positions, which
took 88 CCU2C. The mask is now decoded from the count in groups of eight
bits, and the one-beat and two-beat tests of the frame and skip counts and
the fill tests are written as bit tests. The lane-full flag is formed from
the count of available words and the word being written, which is the same
occupancy as before, so the write pointers and their subtractions are
removed. Each count of available words steps through one adder whose
direction comes from the registered write, since a direction taken from the
read decision put that decision in front of the carry chain (158.3 MHz on
seed 2).

The synthesized counts before and after, and the placed runs, are listed
below.

==============  ======  =====  =====  =======  ======  ======  ======  ======
Version         LUT eq  CCU2C  FF     DPR16X4  DP16KD  Seed 1  Seed 2  Seed 3
                                                       (MHz)   (MHz)   (MHz)
==============  ======  =====  =====  =======  ======  ======  ======  ======
Before          1,612   297    841    26       2       175.5   164.5   161.7
After           1,185   83     809    26       2       172.7   181.6   164.0
==============  ======  =====  =====  =======  ======  ======  ======  ======

The largest parts left are the select of the granted lane's word from four
parallel payload ports, about 150 LUT4, and the tails of cut frames, whose
bit counts each lane keeps and steps by one beat.

4 Payload Length Recovery
=========================

4.1 Change
----------

The framer sent the beats of the header's bit count and read the lane's
payload words in order, so a payload longer than its header left words that
opened the lane's next frame, and a shorter one took the next frame's words.
Every later frame of the lane was shifted. It now ends a frame's payload at
the word with the last flag.

- When a frame ends, at its last beat or cut off by the next header, the rest
  of its payload up to and including the last flag is passed over as it
  arrives. A lane counts up to three such frames, where it held one cut frame
  and one queued before.
- A payload that ends before the header's bit count is padded with zero
  beats to the full length, and the frame is counted as padded on
  ``underrun_event`` unless its header already carries the underrun flag.
- The last beat keeps the header's bits alone, so a payload that runs on
  still leaves zero padding.

Each lane keeps the last flags of its 64 words in distributed RAM beside the
payload RAM and registers the flag of the word at its read row, so the read
decision knows a frame's end before the word leaves the block RAM. The flags
are held twice, one copy read at the read row and one at the row after it,
because synthesis shared one read port between the two rows and put the read
decision in front of the RAM (159.0 MHz on seed 3). The testbench cases
``long`` (one or two words more than the header, on four frames) and
``short`` (one or two words fewer, on four frames) gave 253,151 passed and
7,260 failed before the change and pass now with 261,365 checks.

4.2 Results
-----------

The framer was run with the command of Section 1. The report lines of seed 1
are listed below.

.. code-block:: text

   Info:               DP16KD:       2/    208     0%
   Info:           TRELLIS_FF:     735/  83640     0%
   Info:         TRELLIS_COMB:    1504/  83640     1%
   Info:         TRELLIS_RAMW:      58/  10455     0%
   Info: Max frequency for clock 'clk': 175.56 MHz (PASS at 160.00 MHz)

The figures before and after are listed below.

==============  ======  =====  =====  =======  ======  ======  ======  ======
Version         LUT eq  CCU2C  FF     DPR16X4  DP16KD  Seed 1  Seed 2  Seed 3
                                                       (MHz)   (MHz)   (MHz)
==============  ======  =====  =====  =======  ======  ======  ======  ======
Before          1,185   83     809    26       2       172.7   181.6   164.0
After           1,206   59     735    58       2       175.6   168.7   169.6
==============  ======  =====  =====  =======  ======  ======  ======  ======

The bit counts that each lane kept for its cut frames are gone, which frees
the carry chains and flip-flops that pay for the last flags, the padding and
the mask of the last beat.

5 Area and Descriptor Block RAM
===============================

The figures in this section count LUT sites, which are LUT4 cells plus two
for each CCU2C and six for each TRELLIS_DPR16X4 (its four RAM LUTs and the
two that its write port blocks), from the yosys ``stat`` output of the framer
synthesized alone. Commit abc8333 left the framer at 1,231 LUT sites and
111.8 MHz on seed 1. Commit bb72d31 brings it to 1,096 LUT sites and
185.4 MHz or more on seeds 1 to 3, with every output beat unchanged.

5.1 Cause and Fix
-----------------

Each lane held its last flags twice in 64 x 1 memories, and yosys builds each
of them from four TRELLIS_DPR16X4 cells with one bit in four used. A RAM word
now holds the flags of four rows, so each copy takes one cell. Rows are
written in order, so a write takes the flags of the earlier rows of its group
from a register of four bits, and the later rows of the group are rewritten
before they are read.

Commit abc8333 moved the descriptor FIFO into block RAM, whose read register
was the head register. The header match, the flag select and the header
fields then started at the RAM's clock-to-out of 4.3 ns. The descriptor after
the head now waits in the RAM's read register, and the head is a plain
register loaded from it. A descriptor that meets an empty FIFO reaches the
head one cycle later than before, which matters only at leads of a few
cycles, far below the 112 of ``LATE_LIMIT``. The header CRC then set the limit
on seed 2, through seven LUT levels of its serial form. It is now formed as
eight parities of bit sets found at elaboration from the CRC of each single
bit.

5.2 Results
-----------

The synthesized counts and the placed runs of each step are listed below.
The framer testbench passes its 261,365 checks at every step.

==================  =====  =====  =======  ===  ======  =====  ======  ======  ======
Version             LUT4   CCU2C  DPR16X4  FF   DP16KD  LUT    Seed 1  Seed 2  Seed 3
                                                        sites  (MHz)   (MHz)   (MHz)
==================  =====  =====  =======  ===  ======  =====  ======  ======  ======
abc8333             921    59     32       686  4       1,231  111.8   113.8   122.0
Flags (c61dc13)     913    59     8        702  4       1,079  120.3   123.3   115.4
Head, serial CRC    919    59     8        752  4       1,085  165.1   158.4   169.6
Head (bb72d31)      930    59     8        752  4       1,096  185.8   185.9   185.4
==================  =====  =====  =======  ===  ======  =====  ======  ======  ======

The version with the plain head and the serial CRC was not committed.
