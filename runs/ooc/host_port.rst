..
   ---------------------------------------------------------------------------
   host_port.rst : out-of-context timing run of the host port
   ---------------------------------------------------------------------------

=====================================
Host Port Timing Run
=====================================

1 Result
========

The host port was synthesized and placed alone with ``tools/ooc_timing.sh``
at 160 MHz and the files of ``rtl/common`` and ``rtl/host`` on the
LFE5U-85F, speed grade 8. Every clock passes 160 MHz on seeds 1 to 3, and
clk_sys reaches 164.3 to 170.7 MHz. The report lines of seed 1 are listed
below.

.. code-block:: text

   Info:               DP16KD:      12/    208     5%
   Info:           TRELLIS_FF:    5958/  83640     7%
   Info:         TRELLIS_COMB:    8021/  83640     9%
   Info:         TRELLIS_RAMW:     164/  10455     1%
   Info: Max frequency for clock 'clk_gtx': 182.48 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock  'clk_rx': 197.78 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock  'clk_dp': 231.11 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'clk_ctl': 478.70 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'clk_sys': 169.06 MHz (PASS at 160.00 MHz)

With the table loader's check of standard lifting sizes, clk_sys reaches
162.9, 163.7 and 169.3 MHz on seeds 1 to 3 and every other clock stays above
183 MHz, at 8,044 TRELLIS_COMB and 5,959 TRELLIS_FF.

2 Cause and Fix
===============

The paths that held clk_sys at 115 to 121 MHz crossed from one unit into
the next in the same cycle. A FIFO's ready flag decided the table loader's
next word and its counters, the loader's and the engine's read requests
decided the SDRAM controller's choice of burst, the controller's take moved
the crossing's port registers and the write queue's pointers, and the
queue's head compare, head descriptor and data word fed the next choice.
Inside the units, decisions waited on compares and adders formed in the same
cycle, and a few wide registers (the status record, the host record, the
resume scan's best entry) were loaded from many steps.

Each such path now ends in a register. Takes and pops between the units are
registered pulses, returned with the tag of the request taken where two
sources share a port, and the taker holds off for the cycles in which the
source still shows the old request. The controller loads every source of a
burst from a register (lane address, write target, head count, merged host
request), keeps registered run-out flags for its waits, and takes write
words from the queue's four slots by an index of its own. The loader and the
transmitter leave through queues of two with a registered room flag. Counts
that a decision tests are kept beside it as flags, compares are made a step
ahead of the decision, and a pass ends on conditions registered a cycle
earlier. The receive ring, the crossing's record assembly and the grant
scans take their inputs through a register first. These steps add about 740
flip-flops and a cycle or two to some host operations, and change no
result. The results before and after are listed below.

========  ====  ===========  ===========  ===========  ==========  ============
Version   Seed  clk_sys      clk_gtx      clk_rx       TRELLIS_FF  TRELLIS_COMB
========  ====  ===========  ===========  ===========  ==========  ============
Before    1     116.4 MHz    145.1 MHz    181.3 MHz    6137        9401
Before    2     121.3 MHz    170.9 MHz    189.9 MHz    6137        9401
Before    3     115.5 MHz    156.8 MHz    191.2 MHz    6137        9401
After     1     162.5 MHz    186.7 MHz    208.4 MHz    6874        9399
After     2     163.2 MHz    196.5 MHz    223.4 MHz    6874        9399
After     3     161.3 MHz    188.7 MHz    186.9 MHz    6874        9399
========  ====  ===========  ===========  ===========  ==========  ============

3 Receive Path at Line Rate
===========================

The receive path holds frames in a ring of 1,024 words, written in arrival
order and released as the engine finishes each frame, instead of two fixed
slots. A frame of *L* bytes takes *L* + 20 byte times on the wire (preamble
and the shortest gap) and (*L* + 2) / 4 words in the ring, rounded up. The
figures that size the path are listed below, with the engine times measured
in the testbench's burst case.

==================================  ==================================  ===========================
Stage                               Rate or time                        Need at line rate
==================================  ==================================  ===========================
MAC into the receive FIFO (8)       one word each 32 ns                 drained each 10 ns
Engine, shortest block write        36 to 55 cycles                     84 byte times, 67 cycles
Engine, longest block write         392 to 400 cycles                   1,538 byte times, 1,230
                                                                        cycles
Ring                                at most 495 words held              1,016 words usable
Write queue drain, four busy lanes  32 words in about 80 cycles         366 words in 1,230 cycles
Replies to block writes             84 byte times each                  not longer than the request
==================================  ==================================  ===========================

The engine reads a word a cycle and so runs well ahead of the line for
every block write. The ring then holds the frame being served and the one
arriving, at most 2 x 380 words. The write queue takes a block only with room
for the largest, and the controller gives the write side one burst in two
when all four lanes are busy, 0.40 words a cycle against the 0.30 that the
line can bring. A stream of grant frames of 32 grants is slower than the
line (about 45 cycles a grant), and the ring absorbs a burst of a few such
frames.

4 Area
======

The host port takes 6,996 LUT-equivalents (a LUT4 counts one, a CCU2C and a
TRELLIS_DPR16X4 two each) and 5,994 flip-flops in a synthesis with the
hierarchy kept, down from 8,323 and 6,910. This is still above the estimate
of 4,500 LUTs. DP16KD stays at 12, and distributed RAM rises from 160 to 168
TRELLIS_DPR16X4. The figures of the port placed alone before and after the
changes are listed below.

========  ====  ===========  ===========  ===========  ===========  ============  ==========
Version   Seed  clk_sys      clk_gtx      clk_rx       clk_dp       TRELLIS_COMB  TRELLIS_FF
========  ====  ===========  ===========  ===========  ===========  ============  ==========
Before    1     162.5 MHz    186.7 MHz    208.4 MHz    171.5 MHz    9399          6874
Before    2     163.2 MHz    196.5 MHz    223.4 MHz    198.4 MHz    9399          6874
Before    3     161.3 MHz    188.7 MHz    186.9 MHz    180.5 MHz    9399          6874
After     1     169.1 MHz    182.5 MHz    197.8 MHz    231.1 MHz    8021          5958
After     2     164.3 MHz    181.8 MHz    200.2 MHz    205.3 MHz    8021          5958
After     3     170.7 MHz    180.9 MHz    212.5 MHz    221.0 MHz    8021          5958
========  ====  ===========  ===========  ===========  ===========  ============  ==========

4.1 Cause and Fix
-----------------

Every block RAM that is read and written in the same clock carried collision
logic from synthesis, a copy of the written word and a compare of the two
addresses, because a read that meets a write must return the old word. No
read whose word is used meets a write of that word, so the receive ring, the
reply buffer, the record queue, the loader's scratch RAM, the write queue and
the buffer table are marked ``no_rw_check``. The grant store read word 0 of
an entry in the cycle of its state write, so each word is now taken from its
second read, a cycle later. This removed about 250 LUTs and 580 flip-flops,
and with them the address compare that had become the longest clk_sys path.

Wide selects gave way to narrower structures. The grant manager wrote the
eight words of a new grant through an 8:1 select of 32 bits. The engine now
turns its grant words by one word a cycle, so the store always writes word 0.
A status record passed a 128-bit select in the grant manager and a word
select in the transmitter. The crossing now turns a held datapath record by
a word at each step, and the transmitter takes the word shown. The SDRAM
controller picked its write data from four slot registers, which are now
distributed RAM read by its own index. Status frames take the last source
address, broadcast from reset, without a select, and the buffer table gives
an answer's length a cycle later from the new entry.

Compares with a constant were built as carry chains, about 20
LUT-equivalents for 16 bits. They are now formed bit by bit in a function of
the host package, which folds into a few LUTs. Checks were cut to the ranges
they test. Request lengths are formed on nine bits, address ends on ten, the
symbol-length sum on 16 and one-bit event counts on four, and a start-fraction
numerator is compared with its fixed denominator on seven bits. Multiples of
three come from a residue table, the last-word index of each table is a
constant, and the transmit MAC uses one FCS step for data and padding.

The lane request FIFOs hold four requests, and the grant, record and receive
FIFOs eight, as each is drained faster than it fills. The smaller logic
placed differently, and clk_sys paths that fell just short of 160 MHz on one
seed or another were cut. The table FIFO takes the last copy of the crossing
clear, which has no other load, and a settings change is registered before
it starts a transfer to clk_dp. The engine's reply word and address follow
its state every cycle, and the write strobe alone marks a write. The grant
manager compares a record's epoch a cycle ahead of its dispatch, and a scan
takes every entry it compares, so a match decides only the next state.

4.2 Units
---------

The per-unit counts before and after the changes are listed below.

===================  ===========  ===========  =====  =====  ==========  =======  ======
Unit                 LUT-eq       LUT-eq       LUT4   CCU2C  TRELLIS_FF  DPR16X4  DP16KD
                     before       after
===================  ===========  ===========  =====  =====  ==========  =======  ======
Protocol engine      1208         1122         924    99     1094        0        0
Table loader         1170         975          721    106    572         21       1
Crossing FIFOs (10)  703          613          415    18     552         81       0
Registers            652          628          464    66     416         16       0
SDRAM controller     707          605          517    44     482         0        0
Grant manager        927          586          490    48     468         0        2
Transmitter          789          547          401    55     387         18       3
Buffer table         470          440          306    67     264         0        2
Crossing             213          245          227    9      671         0        0
RGMII receive        230          227          187    11     147         9        0
Host port glue       231          221          157    32     136         0        0
Receive ring         266          210          150    30     196         0        2
RGMII transmit       247          181          175    3      93          0        0
Grant check          257          177          135    21     94          0        0
Write queue          205          171          41     42     103         23       2
Other cells          48           48           32     8      319         0        0
Total                8323         6996         5342   659    5994        168      12
===================  ===========  ===========  =====  =====  ==========  =======  ======

The engine's reply select (fourteen sources of 32 bits, about 240 LUTs) and
its command sequence, the loader's table rules and position counters, the
pending event counts of the register file (about 300 LUTs) and the ten
crossing FIFOs remain the largest parts. Reaching the estimate needs a change
of design in these units, which is not made here.

5 Receive Recovery, Port Gate and Reply Source
==============================================

Four host-port changes were placed alone at 160 MHz on seeds 1 to 3, with
the same script and files as above, against the commit they start from
(1c2a47c). The receive ring gives back the words of a frame cut by a
receive reset and ignores frames that start before the SDRAM is ready, the
register file clears its counters at reset, and the engine keeps each
request's destination as the source of its reply. The results are listed
below.

========  ====  ===========  ===========  ===========  ===========  ============  ==========
Version   Seed  clk_sys      clk_gtx      clk_rx       clk_dp       TRELLIS_COMB  TRELLIS_FF
========  ====  ===========  ===========  ===========  ===========  ============  ==========
Before    1     167.0 MHz    195.4 MHz    204.4 MHz    211.1 MHz    8089          6035
Before    2     169.9 MHz    186.1 MHz    216.9 MHz    223.8 MHz    8089          6035
Before    3     170.0 MHz    197.6 MHz    200.9 MHz    211.1 MHz    8089          6035
After     1     168.8 MHz    189.5 MHz    203.6 MHz    221.2 MHz    8150          6135
After     2     168.2 MHz    186.6 MHz    229.0 MHz    231.1 MHz    8150          6135
After     3     167.1 MHz    188.0 MHz    193.6 MHz    207.2 MHz    8150          6135
========  ====  ===========  ===========  ===========  ===========  ============  ==========

Every clock passes 160 MHz on every seed. The 100 added flip-flops are
mostly the two 48-bit reply sources, one for the frame in hand and one for
a deferred TABLE_LOAD reply. The synthesis grows from 6,911 to 6,972
LUT-equivalents (5,302 LUT4, 671 CCU2C and 164 TRELLIS_DPR16X4 after), and
DP16KD stays at 12. The worst clk_sys path runs from the write queue's head
descriptor into the SDRAM controller's pop decision on seeds 1 and 3 and
into the table loader's last-word flag on seed 2, so none passes through the
changed logic. The lines of seed 1 after the change are listed below.

.. code-block:: text

   Info:               DP16KD:      12/    208     5%
   Info:           TRELLIS_FF:    6135/  83640     7%
   Info:         TRELLIS_COMB:    8150/  83640     9%
   Info:         TRELLIS_RAMW:     164/  10455     1%
   Info: Max frequency for clock 'clk_gtx': 189.50 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock  'clk_rx': 203.62 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock  'clk_dp': 221.24 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'clk_ctl': 447.23 MHz (PASS at 160.00 MHz)
   Info: Max frequency for clock 'clk_sys': 168.83 MHz (PASS at 160.00 MHz)

The whole chip was not placed with these changes.

6 Area Pass
===========

The host port was made smaller with the same bits at its ports and in its
registers. It was synthesized alone with the script and files above at
1b80ba3 and at a7e6b92, and placed at 160 MHz on seeds 1 to 3. A LUT site
counts a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4 as six, since a
distributed RAM of 16 x 4 bits blocks six logic cells. The synthesis counts
before and after are listed below. The row of d85d63b is the pass with the
crossing handshakes of Section 6.4, which were withdrawn.

=======  =====  =====  =======  ==========  ======  =========
Commit   LUT4   CCU2C  DPR16X4  TRELLIS_FF  DP16KD  LUT sites
=======  =====  =====  =======  ==========  ======  =========
1b80ba3  5333   671    164      6139        12      7659
d85d63b  4859   642    81       6094        12      6629
a7e6b92  5124   644    118      6315        12      7120
=======  =====  =====  =======  ==========  ======  =========

6.1 Cause and Fix
-----------------

Queues of two words in front of the receive and transmit FIFOs and in the
table loader were distributed RAM, at six LUT sites per 4 bits. The
loader's queue is now two registers, and the receive MAC and the
transmitter leave through a single register that takes a word only when
empty, which passes a word every other cycle against one every 3.2 cycles
on the line. The transmitter's skid holds two words in flip-flops. The
write queue keeps 35 bits of a descriptor instead of 58, as a block write's
buffer and offset are bits of its address.

Several wide selects became the set and reset of registers. The register
file's counter read is reset when a counter clears and its sum set to all
ones on overflow. The buffer table's entry register is loaded only in APPLY
and reset to zero, so the clear sweep writes it as it stands. The loader's
failure mark is written by the reset and set of its queue entries, and the
receive MAC clears its byte assembly the same way. The loader's four
compares with the word before come from one subtractor, the borrow into bit
k being the difference bit and both word bits added modulo two, and its
range rules share zero flags formed a stage earlier. The receive ring
writes its halves apart, so a frame's byte count replaces only the upper
half of word 0, and a few counters and pointers lost bits they never used.

A first version took the receive words straight from the pending registers.
The FIFO's ready then reached the frame decisions, and clk_rx fell to
163.2 MHz on seed 1, so the single output register was put in (f6f1dfe).

6.2 Timing
----------

Every clock passes 160 MHz on every seed after the pass. The results after
routing are listed below.

========  ====  ===========  ===========  ===========  ===========  ===========
Version   Seed  clk_sys      clk_gtx      clk_rx       clk_dp       clk_ctl
========  ====  ===========  ===========  ===========  ===========  ===========
1b80ba3   1     176.5 MHz    204.1 MHz    190.2 MHz    223.6 MHz
1b80ba3   2     171.2 MHz    192.0 MHz    203.1 MHz    208.4 MHz
1b80ba3   3     167.6 MHz    214.0 MHz    207.4 MHz    220.8 MHz
a7e6b92   1     170.9 MHz    177.6 MHz    229.6 MHz    213.8 MHz    449.2 MHz
a7e6b92   2     168.0 MHz    197.0 MHz    199.5 MHz    230.9 MHz    450.7 MHz
a7e6b92   3     169.6 MHz    195.3 MHz    219.0 MHz    225.3 MHz    456.4 MHz
========  ====  ===========  ===========  ===========  ===========  ===========

6.3 Checks
----------

The unit tests, the host-side and short top-level cases, the system reset
case, the lint and the document check passed at d85d63b with the counts of
1b80ba3 (host-port 75,364, sdram-ctrl 1,048,015, mac 127,952,
host-registers 34, async-fifo 160,470, top-cases-host 171,
top-system-reset 5 and top-cases-short 1,915 passed, none failed). The
landed version was checked with the whole of ``make test`` (README).

6.4 Crossing Handshakes Withdrawn
---------------------------------

The pass first moved lane requests, grant words and status records from
dual-clock FIFOs to toggle handshakes that hold one word until the far side
answers, which saved about 580 LUT sites (d85d63b). A testbench of the
crossing written for it, with random traffic at four clock ratios and
random clears and one-sided resets, passed 458,692 to 543,047 checks with
steady traffic and failed 466 to 516 a run with disturbances. A datapath
reset ahead of the crossing clear, as a reference-clock loss gives, put the
toggles back while clk_sys still held the crossing open, and clk_sys took
the last lane request or record a second time. A short clk_sys reset alone
reopened the crossing before the put-back toggle had crossed and repeated a
record or a grant word. After every kind of disturbance the datapath side
resumed counting grant words mid-grant, so a grant item mixed the words of
two grants. The crossing of 1b80ba3 was put back (a7e6b92), and the
handshake testbench, which fits only the withdrawn interface, was not kept.
