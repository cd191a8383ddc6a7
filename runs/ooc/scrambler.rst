..
   ---------------------------------------------------------------------------
   scrambler.rst : out-of-context timing run of the scrambler
   ---------------------------------------------------------------------------

======================
Scrambler Timing Run
======================

1 Result
========

The per-lane scrambler recorded here was replaced by the shared placement and
scrambling unit (run record shared_placement.rst) and has since been removed
from the design with its testbench. The record is kept as the run that
decided the change.

The scrambler of one lane was synthesized and placed alone on the LFE5U-85F,
speed grade 8, with the command below.

.. code-block:: text

   tools/ooc_timing.sh scrambler 160 build/place/ooc_scr7_s1 rtl/common/ulsch_pkg.sv
       rtl/place/scrambler.sv -- 1

The unit passes 160 MHz on seeds 1 to 3. The report lines of seed 1 are listed
below.

.. code-block:: text

   Info:               DP16KD:       0/    208     0%
   Info:           MULT18X18D:       0/    156     0%
   Info:           TRELLIS_FF:    1392/  83640     1%
   Info:         TRELLIS_COMB:    3582/  83640     4%
   Info:         TRELLIS_RAMW:      41/  10455     0%
   Info: Max frequency for clock 'clk': 163.69 MHz (PASS at 160.00 MHz)

The word queue (16 words of 105 bits) and the output queue (8 words of 55 bits)
take the 41 TRELLIS_RAMW cells. No block RAM is used. The combinational count
is about five times the estimate of 700 LUTs. Most of it is the repacking
shifter (a 96-bit word placed at any of 48 symbol positions), the 48-bit Gold
extension of each handset and the six-level scan of the y rule.

2 Cause and Fix
===============

The first version reached 52.6 MHz. Its scan for the y rule updated the bit
vector in place, so each level read values that the same level had already
moved, and the four levels became one ripple across the 48 bits. Each level
now reads a copy of the previous one. The last bit of a word, which seeds the
next word of the handset, is taken from the last position after the scan,
because symbols past the count are marked as copies. Those positions are sent
as zeros.

The remaining paths ran from the queue head through the take decision into
the Gold registers and the prepared-state queue. The fix keeps the take on
registers only:

* The head of the word queue is held in a register, refilled as it leaves.
* Room in the word queue and in the output queue are registered flags that
  leave out the word taken in the same cycle, so their thresholds sit two words
  (output) and four words (repacker) below the depth.
* The catch-up of a partial last word is tracked by a registered flag per
  handset instead of a compare of its step count.
* The 1,600-step preparation ends on a registered flag, and a prepared state
  leaves its queue one cycle after the first word of the slot has taken it.
* The repacking level passes 48 on a single sum, tested on its upper bits.

The results are listed below.

========================  ====  =================  ==========  ============  ======
Version                   Seed  Fmax clk           TRELLIS_FF  TRELLIS_COMB  DP16KD
========================  ====  =================  ==========  ============  ======
First                     1     52.6 MHz (fail)    1179        3031          0
Scan levels on copies     1     129.7 MHz (fail)   1273        3652          0
Registered output room    1     138.2 MHz (fail)   1277        3742          0
Registered queue head     1     158.8 MHz (fail)   1389        3696          0
Prepared-state select     1     165.4 MHz          1390        3580          0
Registered state pop      1     163.7 MHz          1392        3582          0
Registered state pop      2     167.6 MHz          1392        3582          0
Registered state pop      3     165.9 MHz          1392        3582          0
========================  ====  =================  ==========  ============  ======

Seeds 2 and 3 of the prepared-state select version failed at 155.1 MHz and
156.8 MHz, which the registered pop removed.
