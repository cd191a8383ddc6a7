..
   ---------------------------------------------------------------------------
   area_pass.rst : lane and placement unit area pass, block RAM moves
   ---------------------------------------------------------------------------

=====================================
Lane and Placement-Unit Area Pass
=====================================

1 Result
========

The lane and the shared placement unit were made smaller with the same bits
and cycles at their ports, and registered-read memories with no read-write
collision were moved into idle block RAM. Each unit was synthesized and
placed alone with ``tools/ooc_timing.sh`` at 160 MHz on seeds 1 to 3, with
the file lists of runs/ooc/lane.rst (plus ``rtl/lane/rm_window.sv``) and
runs/ooc/shared_placement.rst. A LUT site counts a LUT4 as one, a CCU2C as
two and a TRELLIS_DPR16X4 as six. The counts are listed below.

=================  =======  ======  =====  =======  ======  ======  =========
Unit               Commit   LUT4    CCU2C  DPR16X4  FF      DP16KD  LUT sites
=================  =======  ======  =====  =======  ======  ======  =========
Lane               1b80ba3  7,179   417    183      8,886   22      9,111
Lane               7eba2e1  6,877   401    139      8,665   31      8,513
Placement unit     1b80ba3  15,326  947    425      10,801  41      19,770
Placement unit     7a1a3c6  13,565  937    434      11,373  41      18,043
Lane               77f0b7d  6,871   401    139      8,275   31      8,507
Placement unit     2dcb17a  13,852  937    434      10,611  41      18,330
=================  =======  ======  =====  =======  ======  ======  =========

The placement unit's RTL is the same at 7a1a3c6 and 7eba2e1. The routed
Fmax of each seed is listed below in MHz. The lane's first row is that of
runs/ooc/lane_readout_window.rst, and the placement unit's first row that of
runs/ooc/uci_worst.rst, both on the RTL they name.

=================  =======  ======  ======  ======
Unit               Commit   Seed 1  Seed 2  Seed 3
=================  =======  ======  ======  ======
Lane               773efe3  161.7   166.3   160.3
Lane               abc8333  110.4   121.4   120.4
Lane               7a1a3c6  159.0   156.8   156.5
Lane               48ac7a1  173.3   156.8   171.0
Lane               7eba2e1  168.1   166.3   155.6
Placement unit     1b80ba3  132.0   142.7   145.0
Placement unit     abc8333  110.8   106.7   102.5
Placement unit     7a1a3c6  140.9   148.0   134.7
Lane               77f0b7d  156.7   172.7   159.5
Placement unit     2dcb17a  142.2   122.5   146.2
=================  =======  ======  ======  ======

The lane fails 160 MHz on seed 3 at 7eba2e1 (the encoder's information
flag into its issue, 155.6 MHz), and the placement unit on every seed, as
before the pass (README, Open). The last two rows are the flip-flop pass of
Section 6: the lane fails on seeds 1 and 3 (156.7 and 159.5 MHz, the
encoder's output handshake into the rate matcher's queue pop and write
address), and the placement unit's worst seed is its class unit's move and
emit decision (122.5 MHz, 6.5 ns of routing in 8.2 ns); neither path runs
through the changed logic.

2 Block RAM Moves
=================

The first move (abc8333) put the encoder's row tables, the rate matchers'
area parameters, the framer's descriptor FIFO, the placement unit's class
word and context queues and scrambler states and the class expander's due
queue into 26 idle DP16KD. Whole-chip packing fell from 76,998 to 74,789 LUT
sites. Each memory was marked free of read-write collisions, with the reason
in a comment, because the collision logic that yosys adds otherwise cost
more flip-flops and LUTs than the distributed RAM saved.

A DP16KD without its output register has a clock-to-output delay of 4.10
to 4.26 ns on this grade, and a read register that yosys merges into the
block RAM becomes that output. The units alone then failed badly, each on a
block RAM output that fed logic:

.. code-block:: text

   lane seed 1:      clk-to-q  4.26  4.26 Source rate_matcher.area_params.0.0.DOB1
                     ... four LUT levels into active_rows, 9.06 ns (110.4 MHz)
   placement seed 3: clk-to-q  4.10  4.10 Source classes.words.0.0.DOA1
                     ... carry chain and four LUT levels, 9.76 ns (102.5 MHz)

The area parameters are now read a cycle earlier into a register of their
own (7a1a3c6), the class queues and scrambler states are distributed RAM
again, and the row table's increment into the resume entry waits for the
handoff (48ac7a1). The framer's descriptor head and the class expander's
due compare were put behind the read register in the scheduler pass
(runs/ooc/scheduler.rst, runs/ooc/framer.rst).

3 Lane
======

The encoder's block store holds a whole 384-bit column per entry, 64
entries in 11 DP16KD instead of 128 half columns in 6, so a result is
written in one cycle and the half-column write select and hold register
are gone (runs/ooc/ldpc_encoder.rst). The shift-table address is the set's
first word plus the entry, and each reduction stage subtracts only the bits
it touches. The rate matcher's row states hold columns counted from the
block, with the area's first column added once when a state is read, and
the upper-word mask is built nibble by nibble. A job queue in pending and
head registers saved 98 LUT sites a lane but cost 466 flip-flops a lane and
was taken back (12af1ec), as the chip's flip-flop share then reached 73 %.
At 07ffdb6 the lane rate runs gave 15.27 and 13.10 bits a cycle as before,
and the lane's port traces matched those of 1b80ba3 cycle for cycle on
seeds 1 to 3.

4 Placement Unit
================

The second UCI store ports are cleared when not read and ORed together, and
each part picks its lane's registered read output by a one-hot select,
which replaces the 1,728-LUT line select with a smaller one (a version in
which each part registered every lane's read output itself saved about 290
LUT sites more for 768 flip-flops and was reverted in Section 6). The tests at and after a frame's cut-off come from the one
subtraction that gives the sign. One shifter does the end-of-frame Gold
jump for x1 and then for x2 a cycle later, which relies on the last words
of two frames being at least two cycles apart (each frame's first group
waits a cycle for the window switch). Each window's eight frame ends are
distributed RAM, the start queue's units-left fields are formed at the
head load, and the reserved flags are decoded after the group select. A
version with one window queue copy and a first-line register saved 130 LUT
sites more but fell to 106.9 MHz on its worst seed and was reverted.

5 Checks
========

The lane's unit tests (ldpc-encoder 215, seg-crc 40, rate-matcher 34,
lane 65), the shared placement runs (1,835,422 and, with ``--worst``,
1,504,625 checks) and the short and merge top-level cases (1,915 and 655)
passed with the counts of 1b80ba3 on each pass. The landed RTL passed
``make test`` (README).

6 Flip-Flop Pass
================

The whole chip did not finish nextpnr's strict legalisation with 70 % of the
flip-flops (runs/pnr/record.rst, Section 7), so two changes take flip-flops
out without changing a port.

- The encoder writes a closing row into its block store straight from the
  row sum, in the cycle that clears the sum, instead of from a 384-bit write
  register a cycle later (77f0b7d). A write is still counted as landed at
  the same time, so every read that waits for it sees the same data.
  390 flip-flops fewer a lane.
- Each part of the shared fetch again picks its lane's read output in LUT
  logic from the store's registered read output (2dcb17a), which reverts
  6d24cf2. Its 1,152 read registers with a synchronous clear formed twelve
  reset groups of 96 flip-flops. 762 flip-flops fewer and 287 LUT sites
  more.

The encoder's unit test (215 checks), the lane test (65) and the shared
placement runs (1,835,422 checks) passed with the counts above on the RTL
of 2dcb17a.
