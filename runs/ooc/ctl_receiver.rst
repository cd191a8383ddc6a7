..
   ---------------------------------------------------------------------------
   ctl_receiver.rst : out-of-context timing run of the control-link receiver
   ---------------------------------------------------------------------------

=====================================
Control-Link Receiver Timing Run
=====================================

1 Result
========

The clk_ctl logic of the receiver (``ctl_core``) was synthesized and placed
alone on the LFE5U-85F, speed grade 8, with the command below. It holds the
lane training, the lane alignment, the framer, the message ring, the ring
reader and the message FIFO to clk_dp. The four DELAYF and four IDDRX2F cells
of ``ctl_receiver`` belong to the I/O cells and are left out, because they
cannot be placed out of context.

.. code-block:: text

   tools/ooc_timing.sh ctl_core 160 build/ctl/ooc1 rtl/common/ulsch_pkg.sv
       rtl/common/sync_bit.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv
       rtl/ctl/ctl_lane.sv rtl/ctl/ctl_align.sv rtl/ctl/ctl_framer.sv
       rtl/ctl/ctl_reader.sv rtl/ctl/ctl_ring_ram.sv rtl/ctl/ctl_core.sv -- 1

The unit passes 160 MHz on seeds 1 to 3. The report lines of seed 1 are listed
below.

.. code-block:: text

   Info:               DP16KD:       2/    208     0%
   Info:           MULT18X18D:       0/    156     0%
   Info:           TRELLIS_FF:     997/  83640     1%
   Info:         TRELLIS_COMB:    1907/  83640     2%
   Info:         TRELLIS_RAMW:      20/  10455     0%
   Info: Max frequency for clock  'clk_dp': 327.01 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'clk_ctl': 181.72 MHz (PASS at 160.00 MHz)

The message ring of 2,048 words of 16 bits is mapped to two DP16KD blocks.
The message FIFO (16 words of 61 bits) and the reader's prefetch buffer take
20 TRELLIS_DPR16X4 cells. Synthesis of the whole ``ctl_receiver`` with the
yosys black boxes for DELAYF and IDDRX2F gives the same counts plus those
eight I/O cells.

2 Cause and Fix
===============

The first version reached 154.9 MHz on clk_ctl. Its critical path ran from
the tap register of a lane through the tap step, an equality compare with
the centre tap and the sweep state. Once that path was cut, the next ran from
the widest-run registers through the centre arithmetic (a subtraction, a
halving and an addition) and the last-tap compare into the state. After that
came the DP16KD read port of the message ring, whose clock-to-output time of
about 4.4 ns left no room for the word select into the prefetch buffer, and
then the header count through the rounding adder into the last-word flag of
the FIFO word.

The fix keeps every such path to one adder or one compare:

* The centring step compares the tap with a registered stop tap (centre + 1).
* The centre is registered in a state of its own between the last tap and
  the decision.
* The ring output is registered once before the prefetch buffer, so a read
  lands three cycles after it is issued and the issue rule counts two words
  in flight.
* The last-word flag of a header word is taken from a count of zero instead
  of from the rounded word count.

The lane history was also cut from 16 to 12 bits and the lane offsets from 4
to 3 bits, which the alignment rule never exceeds. The results are listed
below. The combinational count of the first run was not kept.

==================  ====  ================  ===========  ============  ======
Version             Seed  Fmax clk_ctl      TRELLIS_FF   TRELLIS_COMB  DP16KD
==================  ====  ================  ===========  ============  ======
First               1     154.9 MHz (fail)  956                        2
Stop tap            1     160.6 MHz         968          1970          2
Registered centre   1     165.9 MHz         980          1921          2
Final               1     181.7 MHz         997          1907          2
Final               2     186.0 MHz         997          1907          2
Final               3     186.1 MHz         997          1907          2
==================  ====  ================  ===========  ============  ======

3 Area
======

The figures in this section count LUT sites, which are LUT4 cells plus two
for each CCU2C and six for each TRELLIS_DPR16X4, from the yosys ``stat``
output of ``ctl_core`` synthesized alone. Commit eaaabed brings it from 1,696
to 1,581 LUT sites, with every port unchanged bit for bit and cycle for
cycle.

Each lane stepped its tap through two adders and a select, formed the centre
of its widest window with a subtraction and an addition, and the stop tap
from the centre with another addition. The tap step now takes the direction
as its addend. The stop tap, best_start + (best_length - 1) / 2 + 1, is one
addition of best_start and half the length with the low length bit as carry
in, and a stop tap of zero marks a centre at the last tap. The minimum window
of eight taps is a bit test. The framer compares the count limit and the
ring room bit by bit from the LSB, and the framer and the reader form the
payload word count, the count divided by eight and rounded up, as a 10-bit
increment.

The counts of the parts with the hierarchy kept, and the placed runs, are
listed below. The receiver testbench passes its 3,931 checks before and
after.

==================  ==========  ==========
Part                LUT sites   LUT sites
                    before      after
==================  ==========  ==========
Lane, each of four  217         192
Framer              270         257
Reader              177         174
Alignment           197         197
Message FIFO        154         153
ctl_core, flat      1,696       1,581
==================  ==========  ==========

==========  ====  ================  ===========  ============  ======
Version     Seed  Fmax clk_ctl      TRELLIS_FF   TRELLIS_COMB  DP16KD
==========  ====  ================  ===========  ============  ======
eaaabed     1     172.6 MHz         998          1731          2
eaaabed     2     183.4 MHz         998          1731          2
eaaabed     3     181.8 MHz         998          1731          2
==========  ====  ================  ===========  ============  ======
