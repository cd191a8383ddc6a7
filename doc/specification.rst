..
   ---------------------------------------------------------------------------
   specification.rst : functional specification of the uplink load generator
   ---------------------------------------------------------------------------

=====================================
Uplink Load Generator Specification
=====================================

1 Function
==========

The image turns host-supplied transport blocks and per-slot grants into the
scrambled, multiplexed coded bits of eight emulated handsets and sends them,
symbol by symbol, to the modulator card. It runs on an LFE5U-85F, speed grade
8, in the CABGA381 package and uses no multiplier.

A host side, clocked from the board oscillator, owns every transport block,
grant, buffer and table. A datapath, clocked from the modulator's reference
clock, holds copies and caches only, so it can be reset alone and rebuilt from
the host side. What is seen at the ports and registers is given in the
interface document. Figures marked *assumed* there are external figures that
the design relies on but that the device cannot show.

1.1 Data flow
-------------

A transport block arrives in Ethernet frames and is written to one of 256
buffers in SDRAM. Its grant names the buffer, the block size, the slot, the
handset and every coding parameter. The grant passes to the datapath when the
whole block has been committed to SDRAM, and its buffer is datapath-owned from
then until the grant's status record retires it.

The scheduler takes the grants of slot *n* at the start of slot *n* - 1. It
computes the coding parameters, admits or refuses the slot, and hands one
transport-block job to the lane that serves each handset. Lane *l* serves
handsets *l* and *l* + 4. The lane reads the block from SDRAM, attaches the
CRCs, encodes every code block into a circular buffer and reads the
rate-matched bits out interleaved, one resource element (RE) of Qm bits at a
time, into the handset's data ring.

ACK and CSI bits arrive already coded on the control link as 2-bit symbols.
They are kept in the UCI store of the handset's placement unit. For each frame
the placement unit merges data and UCI by the class of every RE, the lane's
scrambler scrambles the merged bits, and the framer sends the frame at its
scheduled time.

1.2 Limits
----------

The limits of the image are listed below. A grant or table outside them is
refused.

==============================================  =================================
Quantity                                        Limit
==============================================  =================================
Handsets                                        8
Lanes                                           4 (lane *l* serves *l*, *l* + 4)
Layers, transport blocks per handset and slot   1
Subcarrier spacing, slot length                 30 kHz, 0.5 ms, 14 symbols
REs per symbol and handset                      3,276
Modulation order Qm                             1, 2, 4, 6 or 8
Base graphs                                     1 and 2
Lifting size Zc                                 up to 384, 51 sizes in 8 sets
Redundancy versions                             0 to 3
Transport block size                            8 to 319,784 bits, multiple of 8
Code blocks per transport block                 up to 84
Bits per code block after rate matching         up to 340,704
Coded UCI symbols per handset and slot          4,608 (ACK, CSI part 1 and 2)
HARQ processes per handset                      16
Buffers                                         256 of 64 KiB
Grant queue per handset                         16 grants
Control-link message payload                    4,608 symbols
==============================================  =================================

2 Host-Loaded Tables
====================

Every coding constant is a host-loaded table. The host writes a table into its
master copy in SDRAM and then starts a load. The loader reads every master
copy, checks its shape and, if all checks pass, writes the datapath copies. A
table that fails a check leaves the previous copies in use, sets
``TABLE_STATUS.error`` with the table's identifier and is reported in the load
response. A good load clears ``TABLE_STATUS``. The datapath reloads all tables
from the master copies after every datapath reset. Table identifiers and sizes
follow.

The datapath takes no word of a load while a slot admitted before the load
is still being coded, that is, until the end of the last admitted slot's own
slot time. Such a slot is sent whole with the tables it was admitted with,
and the load response comes later by the wait. No slot is admitted while the
load runs (Section 5.1).

===  ============  ======  ===========================================
Id   Name          Words   Content
===  ============  ======  ===========================================
1    BG1_POS       316     row and column of every base-graph 1 entry
2    BG1_SHIFT     2,528   shift of every entry, 8 sets of 316
3    BG2_POS       197     row and column of every base-graph 2 entry
4    BG2_SHIFT     1,576   shift of every entry, 8 sets of 197
5    LIFTING       51      lifting sizes in ascending order, with set
6    CRC           3       CRC lengths and polynomials
7    BG_SELECT     8       base-graph and Kb selection thresholds
8    RV_START      8       redundancy-version start fractions
9    SYMBOL_TIME   14      symbol lengths in clk_dp cycles
10   MAPS          1,024   64 compact resource maps of 16 words
===  ============  ======  ===========================================

2.1 Base graphs
---------------

Base graph 1 has 46 rows and 68 columns with Kb = 22 information columns.
Base graph 2 has 42 rows and 52 columns with 10 information columns. A
position word holds the row in bits 15:8 and the column in bits 7:0. A shift
word holds the shift value V (0 to 383) in bits 8:0, and the lifted shift is
V mod Zc. Set *i* of a shift table starts at word 316 *i* (base graph 1) or
197 *i* (base graph 2), and its entries follow the position table's order.

The encoder relies on the dual-diagonal structure below, so the loader checks
it. Here *p* is the first parity column (22 or 10).

- Entries are sorted by row, then by column, and every column is below the
  graph's column count.
- Rows 0 to 3 have no entry in columns *p* + 4 and above. Within rows 0 to
  3, column *p* has exactly three entries, in rows 0 and 3 and in one of rows
  1 and 2. Extension rows may hold columns *p* to *p* + 3. Columns
  *p* + 1, *p* + 2 and *p* + 3 have entries exactly in rows (0, 1), (1, 2)
  and (2, 3).
- Row *r* of 4 and above has column *p* + *r* as its only entry at or above
  column *p* + 4.
- Every V is at most 383, every entry of columns *p* + 1 and above has
  V = 0 in every set, and of the three V values of column *p* in rows 0 to 3
  of a set, at least two are equal.

The first parity block follows from the sum of rows 0 to 3, in which the two
equal shifts of column *p* cancel. With *x* the remaining shift and
lambda_i the sum of the shifted information blocks of row *i*::

   p_0 = P^(-x) (lambda_0 + lambda_1 + lambda_2 + lambda_3)
   p_1 = lambda_0 + P^(s_0) p_0
   p_2 = lambda_1 + p_1 + P^(s_1) p_0     (term present if row 1 holds column p)
   p_3 = lambda_3 + P^(s_3) p_0

where P^s is a cyclic shift of a Zc-bit block by *s* (bit *k* of P^s *a* is bit
(*k* + *s*) mod Zc of *a*). Extension parity block *r* is the sum of the
shifted blocks of row *r*. A code block is correct when every row of the
lifted parity-check matrix sums to zero.

The lifting table holds, in each word, Zc in bits 8:0 and the set index in
bits 18:16. Sizes must be strictly ascending, between 2 and 384, with set
indices below 8. Each size must be *a* times a power of two, with *a* equal to
2, 3, 5, 7, 9, 11, 13 or 15 for set index 0 to 7 in that order, because the
encoder is built for these 51 sizes only.

2.2 CRC, selection and start fractions
--------------------------------------

The CRC table holds the transport-block CRC for large blocks (word 0), the
transport-block CRC for small blocks (word 1) and the code-block CRC (word 2).
Each word holds the length L (16 or 24) in bits 28:24 and the polynomial
without its leading term in bits 23:0. Bit 0 of the polynomial must be set.
The code-block CRC must be 24 bits long, because segmentation assumes it.
Polynomial bits at or above L are ignored. A CRC register starts at zero,
bits enter most significant first, and the remainder is appended most
significant bit first.

The selection table holds, in words 0 to 7, the thresholds below. All are
plain integers and code rates are in units of 1/1024.

====  ===============  ==============================================
Word  Name             Use
====  ===============  ==============================================
0     tbs_small        A = TBS at or below it selects base graph 2
1     tbs_mid          A at or below it, with R at or below rate_mid,
                       selects base graph 2
2     rate_mid         see word 1
3     rate_low         R at or below it selects base graph 2
4     crc_threshold    A above it takes the large-block CRC
5     kb_10            base graph 2, B above it gives Kb = 10
6     kb_9             B above it gives Kb = 9
7     kb_8             B above it gives Kb = 8, otherwise Kb = 6
====  ===============  ==============================================

The loader requires tbs_small <= tbs_mid, rate values below 1024 and
kb_10 > kb_9 > kb_8. A threshold may take any 32-bit value. A and B are always
below 2^19, so the scheduler stores a threshold of 2^19 or more as 2^19 - 1,
which selects exactly as the full value does.

The start-fraction table holds, for base graph 1 in words 0 to 3 and for base
graph 2 in words 4 to 7, a denominator followed by the numerators of
redundancy versions 1, 2 and 3. The denominator must be 66 for base graph 1
and 50 for base graph 2, and the numerators must be strictly ascending and
below it. Redundancy version 0 starts at zero.

2.3 Symbol timing
-----------------

The symbol table holds the length of each of the 14 symbols of a slot in
clk_dp cycles. Every length must lie between 4,096 and 4,608 and the lengths
must add up to exactly 60,000, which is one slot of 0.5 ms at 120 MHz. The
nominal lengths are 4,344 for the first symbol and 4,281 or 4,282 for the
others, because the slot does not divide into whole cycles.

2.4 Resource maps
-----------------

A compact resource map describes one allocation. Word 0 holds the DMRS symbol
mask in bits 13:0 (bit *l* for symbol *l*). Word 1 + *l* describes symbol *l*
and holds the number of allocated REs n(l) in bits 11:0, the PTRS period P(l)
in REs in bits 17:12 (0 for none) and the PTRS offset in bits 23:18. Word 15
is zero. The loader requires at least one DMRS symbol, n(l) = 0 in every DMRS
symbol, n(l) <= 3,276, offset < P(l) where P(l) is not zero, at least one
symbol with allocated REs after the first DMRS symbol, and word 15 zero.

An RE *k* of symbol *l*, 0 <= *k* < n(l), is a PTRS RE when P(l) is not zero
and *k* mod P(l) equals the offset. PTRS REs have class *none* and are not
sent. The other REs of the symbol, in ascending order, form its available set
A(l) with M(l) members.

3 Grants and Coding Parameters
==============================

3.1 Grant
---------

A grant is self-contained and eight 32-bit words long. Its fields are listed
below.

====  =======  ==============  ===========================================
Word  Bits     Field           Meaning
====  =======  ==============  ===========================================
0     31:16    slot            slot number, modulo 65,536
0     15:13    handset         0 to 7
0     12:8     harq            HARQ process, below 16
0     7        ndi             new-data indicator
0     6:5      rv              redundancy version
0     4:2      qm_code         0 to 4 for Qm = 1, 2, 4, 6, 8
1     31:24    buffer          0 to 255
1     18:0     tbs             transport block size A in bits
2     31:22    rate            code rate R in units of 1/1024, 1 to 1023
2     18:0     tbs_lbrm        limited-buffer size, 0 for none
3     30:0     c_init          scrambling initialization
4     5:0      map             resource map, 0 to 63
5     31:30    ack_mode        0 none, 1 reserved, 2 rate-matched
5     28:16    g_ack           coded ACK symbols
5     12:0     g_reserved      reserved symbols (mode 1 only)
6     28:16    g_csi1          coded CSI part 1 symbols
6     12:0     g_csi2          coded CSI part 2 symbols
7     31:0     reserved        zero
====  =======  ==============  ===========================================

Unused bits must be zero. The host port refuses a grant whose fields break
these rules: every G is a multiple of Qm; g_ack + g_csi1 + g_csi2 <= 4,608;
mode 0 has g_ack = g_reserved = 0; mode 1 has 0 < g_ack <= g_reserved; mode 2
has g_reserved = 0; tbs is a multiple of 8 between 8 and 319,784; its slot
lies 2 to 32,767 slots after the current slot; and its handset's queue has
room. Checks that need the tables are made by the scheduler (Section 3.3).

3.2 Segmentation
----------------

The scheduler computes the parameters of every grant with shift, add and
compare steps only. Every division below is a restoring division and every
product a sum of shifted terms, and every result is the exact integer that the
formula gives.

1. L_tb = L of CRC word 0 if A > crc_threshold, otherwise L of word 1, and
   B = A + L_tb.
2. Base graph 2 is used if A <= tbs_small, or A <= tbs_mid and R <= rate_mid,
   or R <= rate_low. Otherwise base graph 1 is used.
3. Kcb = 8,448 (graph 1) or 3,840 (graph 2). If B <= Kcb, then C = 1 and
   B' = B. Otherwise C = ceil(B / (Kcb - 24)) and B' = B + 24 C.
4. K' = B' / C. A grant whose B' is not a multiple of C is refused.
5. Kb = 22 for graph 1. For graph 2 Kb follows from B and words 5 to 7 of the
   selection table.
6. Zc is the smallest lifting size with Kb Zc >= K', and its set index is
   taken from the lifting table. K = 22 Zc or 10 Zc, and F = K - K' filler
   bits follow each code block's own bits.
7. N = 66 Zc or 50 Zc. Ncb = N if tbs_lbrm = 0, otherwise
   Ncb = min(N, floor(3 tbs_lbrm / (2 C))).

Code block *r* carries K' - 24 bits of the sequence formed by the transport
block and its CRC when C > 1, followed by its own CRC, or all B bits when
C = 1. Filler bits are zero at the encoder input and are never transmitted.

3.3 Rate matching
-----------------

The number of REs that carry data is

   N_RE = sum over l of M(l), and G = Qm N_RE - G_a - G_csi1 - G_csi2

where G_a is g_ack in mode 2 and zero otherwise. Reserved REs carry data
unless an ACK symbol is placed on them. With Q = G / Qm and j = Q mod C,
code block *r* has E_r = Qm floor(Q / C) for r < C - j and
E_r = Qm ceil(Q / C) otherwise. The scheduler refuses a grant with
G / Qm < C, with a segmentation fault, or with Qm floor(Q / C) < K'. The
last is a code rate above one, at which segmentation cannot keep pace with
the lane's readout.

The circular buffer of a code block holds the N encoded bits that follow the
first 2 Zc systematic bits, with filler positions marked. The start is
k0 = floor(num_rv Ncb / (den Zc)) Zc, with num_rv and den from the
start-fraction table (zero for version 0). Bits are read from position k0
onwards, skipping filler positions and wrapping at Ncb, until E_r bits are
taken (e_0 to e_(E-1)). The interleaver then sends RE *j* of the block as the
Qm bits e(i E/Qm + j) for i = 0 to Qm - 1, first bit first. The codeword of
the slot is the concatenation of the interleaved code blocks in order.

3.4 Resource classes
--------------------

Every RE of a handset's slot gets one of seven classes. The 3-bit codes are
listed below.

====  ==================  ============================================
Code  Class               Carries
====  ==================  ============================================
0     none                nothing, the RE is not sent (PTRS)
1     data                Qm data bits
2     ack                 Qm ACK symbols
3     csi1                Qm CSI part 1 symbols
4     csi2                Qm CSI part 2 symbols
5     reserved_data       Qm data bits, or ACK symbols where placed
6     reserved_csi2       Qm CSI part 2 symbols, or ACK where placed
====  ==================  ============================================

The classes are expanded from the map and the grant in the four passes below.
l_first is the first symbol with M(l) > 0 and l_ack the first such symbol
after the lowest DMRS symbol. In each pass a remaining count r starts at the
pass's G and, in each symbol l from the pass's start symbol while r > 0, the
pass takes the candidate set S(l) of m REs. If r >= Qm m, every member of
S(l) is taken. Otherwise d = floor(Qm m / r) and the members with index
*i* d in S(l), for i = 0 to r / Qm - 1, are taken. Then r falls by Qm times
the number taken.

1. Reserved (mode 1, G = g_reserved) or ACK (mode 2, G = g_ack), from l_ack,
   with S(l) = A(l).
2. CSI part 1 (G = g_csi1), from l_first, with S(l) = A(l) less the REs of
   pass 1.
3. CSI part 2 (G = g_csi2), from l_first, with S(l) = A(l) less the ACK REs
   and the CSI part 1 REs. A CSI part 2 RE that was reserved in pass 1 has
   class reserved_csi2.
4. Every other member of A(l) is reserved_data if pass 1 reserved it and data
   otherwise.

A grant whose passes end with r > 0 is refused, because the allocation cannot
hold its UCI. The scheduler checks a grant in this order and refuses it with
the first reason that applies: segmentation (reason 1), an Ncb below K
(reason 1), the class passes (reason 2), then G / Qm < C (reason 1), then
Qm floor(Q / C) < K' (reason 1).

In mode 1 the first g_ack / Qm reserved REs of the slot, in sending order,
carry the ACK symbols. The data or CSI part 2 bits under them are consumed
but not sent.

3.5 Merge and UCI symbols
-------------------------

A frame carries the REs of one symbol whose class is not none, in ascending
order. Each RE carries Qm symbols from the source of its class, and every
source is read in order from the start of the slot. A UCI symbol is coded in
2 bits as below, and a data bit *b* is the symbol *b*.

=====  ========  =================================================
Code   Symbol    Scrambled bit
=====  ========  =================================================
00     0         0 xor c(i)
01     1         1 xor c(i)
10     x         1
11     y         the scrambled bit i - 1
=====  ========  =================================================

The scrambling sequence c(i) is the length-31 Gold sequence with
x1 initialized to 1 and x2 to c_init, advanced by Nc = 1,600 positions. Index
i counts every sent bit of the handset's slot from zero, across frames.

An ACK, CSI part 1 or CSI part 2 RE whose symbols are not placed (Section 5)
sends the symbol 0 Qm times. A reserved RE whose ACK is not placed sends the
bits or CSI part 2 symbols that lie under it, which are zeros if CSI part 2 is
not placed either. Both are counted as missing symbols. In a frame where CSI
part 2 is not placed, the CSI part 2 symbols under reserved REs that carry a
placed ACK are also counted as missing and set the frame's ``csi_missing``
flag. A y symbol at the start of a slot scrambles to 0.

4 Timing and Frame Schedule
===========================

The slot timer counts clk_dp cycles from 0 to 59,999. Symbol *s* starts at
T(s), the sum of the lengths of the symbols before it. The frames of symbol
*s* are sent in symbol *s*'s own period, in handset order, one per handset
that has REs in that symbol and an admitted grant. The first header beat
leaves at T(s) + 32. Each frame occupies

   D = 1 + max(ceil(bits / 48), ceil(n(l) / 12))

beats, where bits is Qm times the frame's REs of a class other than none and
n(l) is the number of allocated REs of the symbol, PTRS REs included. The
merge takes the classes of 12 allocated REs a cycle, so with dense PTRS at
low Qm the second term is the larger. The next frame's header follows at
once. The framer fills beats that have no payload ready with idle beats, and
the frame's last payload beat is sent no later than its D-th beat.

The cut-off of a frame is 960 cycles (8 us) before its header beat leaves the
pins. UCI placed in a frame is frozen at its cut-off. The frame timer is a
free-running count of clk_dp cycles divided by 4 (one tick = 33.3 ns), held
as a 20-bit Gray code. A control-link message carries the arrival stamp of
interface Section 4.4, the tick in which its last word reached the pins. A
message whose stamp is at or before the cut-off tick, which is the cut-off
cycle divided by 4 and rounded down, is placed. A stamp one tick after the
cut-off is placed and flagged late. A later stamp is flagged late and never
placed.

5 Admission and UCI
===================

5.1 Slot admission
------------------

The scheduler admits slot *n* at the start of slot *n* - 1, after every grant
of slot *n* has passed or expired. Grants that fail their own checks
(Sections 3.2 to 3.4) are refused alone. The slot is then admitted if all of
the following hold, and otherwise every remaining grant of the slot is
refused.

- Link: in every symbol, 32 + the sum of D over the symbol's frames is at most
  the symbol's length less 32.
- SDRAM: the sum of ceil(A / 32) over the slot's grants is at most
  ``READ_BUDGET`` words (default 20,937, which is 1.34 Gb/s for 0.5 ms).
- UCI: every grant's UCI fits the store, which the grant check guarantees.
- Tables: no table load has been requested and not yet ended.

A refused grant sends no frames and its status record has ``refused`` set.

5.2 SDRAM read arithmetic
-------------------------

Every transmission reads its block again, so the SDRAM read rate equals the
output rate times the mean code rate. The requirements give 1.8 Gb/s of
writes and reads together, which at 0.9 Gb/s of blocks and 4 Gb/s of output
holds only at a mean code rate of 0.225. The external figures are kept: the
SDRAM gives 32 bits x 100 MHz x 70 % = 2.24 Gb/s, writes take 0.9 Gb/s and
1.34 Gb/s is left for reads, so 4 Gb/s of output is sustained at a mean code
rate of 1.34 / 4 = 0.335 or less. The requirements' operating point of 0.225
lies inside it. The scheduler refuses a slot whose reads exceed the budget.

5.3 UCI messages
----------------

A message carries all coded symbols of one UCI part (ACK, CSI part 1 or CSI
part 2) of one handset and slot. It is accepted for slot *n* while the
datapath is in slot *n* - 1 or *n*, if its handset has a grant of slot *n*
among those passed to the datapath at the start of slot *n* - 1, whether or
not that grant is then admitted. Where a handset has two, the first counts.
A message that arrives in slot *n* - 1 before the grants of slot *n* have
passed is held until they have. A message for a handset without a passed
grant of its slot is dropped. A message for a later slot is dropped and
counted as early, one for an earlier slot is dropped and counted as stale, and
one whose symbol count differs from the grant's is dropped and counted as a
size error. The store holds two slots at the limit, so both the running and
the next slot can be complete at once.

A second message for the same handset, slot and part replaces the first for
every frame whose cut-off it meets. Frames already frozen keep the first
message's symbols. The placement unit keeps the slot of the latest message
of each downlink HARQ process, and a message for a process whose cached slot
is newer is dropped and counted as stale.

5.4 Placement decisions
-----------------------

The placement unit decides each frame's UCI at the start of its merge, 48
cycles before the header beat and after the cut-off. For every part that has
symbols in the frame it takes the latest good message of that part, handset
and slot that it holds at that moment.

- A message stamped at or before the cut-off tick is placed.
- A message stamped one tick after it is placed, and the frame's late flag
  is set.
- With no such message, or one stamped later, the part is not placed in the
  frame and the frame's missing flag is set.

The slot's status record counts every symbol that was not placed as missing.
It also counts as late every symbol of the slot that was placed late or not
placed, if a good message of that part arrived before the slot's last frame
was merged, and sets the part's late flag.

A message is written into the store as it arrives and becomes valid on a good
last word. A message with a bad CRC or a wrong size that overwrote an earlier
message of the same part leaves that part not valid.

5.5 Lane order
--------------

A lane keeps one job, one segmentation context, three circular buffers and one
rate-matcher context for each of its two handsets. The encoder serves the
handset whose next circular buffer is needed first. The rate matcher reads out
one handset until that handset's ring is full or its next code block is not
encoded, and then switches to the other handset. A code block longer than the
ring therefore never holds back the lane's other handset.

5.6 Underrun
------------

A frame is merged only once its data is complete in the ring. If the ring
does not hold the frame's data bits when the merge must start, every data
bit of the frame is sent as zero before scrambling, the bits that later
arrive for it are discarded, and the frame and its status record are flagged
``underrun``.

6 Status Records
================

Each grant ends in exactly one status record, which retires it. The scheduler
sends the records of grants it refuses at admission, and the records of sent
grants after the slot's last frame, each group in handset order. The host port
sends the records of grants it refuses, expires or aborts. The record is four words
long.

====  =======  =====================  ===================================
Word  Bits     Field                  Meaning
====  =======  =====================  ===================================
0     31:16    slot                   slot of the grant
0     15:13    handset
0     12:8     harq
0     3:0      epoch                  datapath epoch that produced it
1     0        sent                   frames were sent
1     1        refused                grant or slot refused
1     2        expired                block incomplete at the lead time
1     3        aborted                slot cut by a datapath reset
1     4        underrun               a frame was padded
1     5        ack_missing            an ACK symbol was not placed
1     6        ack_late               an ACK message was late
1     7        csi_missing            a CSI symbol was not placed
1     8        csi_late               a CSI message was late
1     9        lost_frame             a write to the buffer was refused
1     10       crc_error              a control-link CRC error in the slot
1     11       harq_mismatch          retransmission changed buffer or size
1     15:12    training               control-link lanes trained
1     23:16    reason                 refusal reason code
2     31:16    late_symbols           UCI symbols flagged late
2     15:0     missing_symbols        UCI symbols not placed
3     31:16    underrun_frames        frames padded
3     15:0     frames                 frames sent
====  =======  =====================  ===================================

The refusal reason codes are 1 segmentation, 2 map or UCI, 3 link, 4 SDRAM
budget, 5 table load, 6 grant field, 7 late grant, 8 queue full.

The uplink HARQ cache holds the buffer, size and new-data indicator of the
last grant of each process. A grant with the same indicator and a different
buffer or size sets ``harq_mismatch`` and is still sent. The cache starts
empty after every datapath reset.

7 Resets and Reference Loss
===========================

7.1 Domain resets
-----------------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. What each does alone is listed below.

=====  ===========================  ===================  ===================
Reset  Cause                        Also resets          Survives
=====  ===========================  ===================  ===================
sys    power-up, ``CONTROL.reset``  dp, rx, gtx, ctl     SDRAM contents
rx     receive clock missing 1 us   none                 all past the rx FIFO
dp     reference PLL unlocked, or   none                 host side, master
       reference missing for 1 us                        tables, grant queues
ctl    control PLL unlocked, or     none                 all past the message
       ``CONTROL.ctl_reset``                             FIFO
=====  ===========================  ===================  ===================

A domain reset alone never adds or removes an event that another domain
counts or flags.

A datapath reset is sequenced from clk_sys. The host side first stops every
transfer across the clk_sys and clk_dp FIFOs and clears its own halves
synchronously, and only then asserts the clk_dp reset. A control-link reset
is sequenced the same way from clk_dp for the message FIFO. Each crossing
FIFO is reset as a whole, and neither side transfers until both are out of
reset. A reset on one side of a crossing never makes a counted event appear or
vanish on the other side.

A receive clock that stops inside a frame causes an rx reset that cuts the
frame in flight. That frame is lost without a reply and is counted nowhere.
Frames that start 1 us or more after the receive clock returns are taken, and
a stop of the receive clock between frames loses nothing.

While the logic behind a port is in reset the port accepts nothing. The
output link is muted (every pair held low, the clock pair stopped), the RGMII
transmitter sends idle, the SDRAM sees no command, and the control link
receiver discards what it samples.

A sys reset from ``CONTROL.reset`` is taken only while the RGMII transmitter
is between frames. No frame is started once the reset is asked for, so a
reply or status frame already on the wire leaves whole, and the reset follows
at most 20.48 us after the request.

The SDRAM power-up wait of 100 us runs only at power-up, with CKE low, and
the host port takes no Ethernet frame until the SDRAM is ready, 101.2 us
after the sys reset is released. After a sys reset from ``CONTROL.reset``,
CKE stays high and the controller precharges every bank, refreshes twice and
sets the mode again within 0.3 us of the release, so the refresh interval is
kept and the SDRAM contents survive. The port then takes frames again once
its buffer table has been cleared, about 3 us after the release. A frame
that starts before the port takes frames is ignored whole, so it gets no
reply, is counted nowhere and sets no ``FAULT`` bit. From then on every block
write is served at up to line rate.

7.2 Reference loss and resume
-----------------------------

When the reference is lost, ``FAULT.ref_lost`` is latched in clk_sys until the
host clears it, the datapath reset is asserted, the edge clock is stopped and
the output is muted. The host port keeps running and goes on accepting
blocks, grants and table writes.

The host side keeps its own slot timer of 50,000 clk_sys cycles per slot.
While the datapath runs, it is realigned to the datapath's slot number at
every slot boundary. During a loss it runs on.

At the ports, relock is the return of the reference PLL's lock on a reference
that toggles at the ``ref_clk`` pair, and output is frames on the output link.
The reference is good once the PLL has held lock for 100 us. The gearing
start-up sequence then runs, and about 0.5 us later the datapath leaves reset
with the next epoch. From then the output link sends idle beats while
``CONTROL.output_enable`` is set. The epoch advances at the reset's exit, so a
record that arrives during the reset still retires its grant. The tables are
then reloaded from the master copies, which takes 128 us (first start of the
resume case on 1c2a47c), and a table write during the reload starts it again.
When the reload ends, ``STATUS.dp_running`` reads 1 and the resume slot is set
to the host slot timer's slot + 2. A reload that ends in the last 0.2 us of a
host slot counts as ending in the next one. The datapath's slot timer starts
at the next host slot boundary, where the datapath admits the resume slot, and
frames are sent from the resume slot on.

Output therefore resumes at the start of the resume slot, the second host slot
boundary after the reload ends. With no table write during the reload, the
reload ends 229 us after relock, so output resumes at the second slot boundary
after relock when relock comes at least 229 us before the end of a host slot,
and at the third one otherwise. This is 0.73 to 1.23 ms after relock, and the
first header beat leaves at least 32 cycles after that boundary. The host need
not reload anything. The requirement that output resume at the first slot
boundary after relock is not met.

When the resume slot is set:

- every passed, unretired grant of a slot before the resume slot is retired
  with ``aborted`` and its buffer released,
- every grant still queued for a slot before the resume slot expires and is
  reported,
- the grants of the resume slot and later are passed again,
- UCI received before the reset is discarded, and the slots it served report
  it missing.

Records and completions that carry an older epoch are dropped on arrival.

8 Host Side
===========

8.1 Buffer ownership
--------------------

A buffer is host-owned until a grant that names it passes, and is then
datapath-owned while any passed grant that names it is unretired. A host
write to a datapath-owned buffer is refused as OWNED and changes nothing.

Each buffer keeps two lengths and a block tag. The written length counts the
leading words covered by writes accepted since the last restart. The committed
length counts the leading words whose SDRAM write has been issued. A write
with the restart flag sets the buffer's tag and clears the written length at
once, and clears the committed length when the restart write itself issues
from the write queue, so that writes of the previous block still queued ahead
of it cannot count for the new block. A write without the restart flag whose
tag differs from the buffer's is refused as GAP with a length of zero, so the
rest of a block whose restart was lost is never taken as part of the old
block. A write that starts beyond the written length is also refused as GAP,
which makes a lost frame visible at once, and the host resends from the
written length that every block-write reply reports.

A grant passes only when the committed length covers its block and no
accepted write to its buffer is still waiting in the write queue. Otherwise
it expires at its lead time. Grants neither pass nor expire while the
datapath is in reset, and are handled at resume (Section 7.2). A second grant
for a handset and slot that already has one is refused as FIELD.

The ownership protocol and the SDRAM arbiter pipeline were model-checked at
the smallest size at which requests collide. The run record lists what the
models cover, what they leave out and the faults that they found.

8.2 Grant queues
----------------

Each handset has a queue of 16 grants in slot order. A grant stays in its
queue until its status record retires it. At the start of datapath slot
*n* - 1 every queued grant of slot *n* passes or expires, and the host side
then sends an end-of-slot mark. A status record retires the grant with the
same slot and handset.

9 Sizes and Budgets
===================

The main sizes are derived below from the limits of Section 1.2.

======================================  =======================================
Quantity                                Derivation
======================================  =======================================
Output link capacity                    12 pairs x 480 Mb/s = 5.76 Gb/s,
                                        48 bits per clk_dp cycle
Output at 4 Gb/s                        69 % of capacity, about 142,900 bits
                                        per symbol of 4,281 cycles
Largest frame                           3,276 x 8 = 26,208 bits, 547 beats
Link at 4 Gb/s                          eight frames of 17,863 bits at Qm 6
                                        or 8, D = 374 beats each, 32 + 2,992
                                        of the 4,249 beats that a symbol of
                                        4,281 cycles allows
Class stream of a frame                 at most 273 cycles (3,276 REs), so
                                        the n(l) term of D never exceeds 274
                                        beats and never lengthens a frame of
                                        the 4 Gb/s load
Data ring per handset                   36,864 bits (two RAMs, 1,024 x 36),
                                        one largest frame plus 10,656 bits
UCI store per handset                   2 slots x 4,608 symbols x 2 bits x
                                        2 versions = 36,864 bits, three RAMs
Classes                                 made at stream time, 12 REs per
                                        clk_dp cycle, from per-symbol pass
                                        counts kept one symbol ahead
Circular buffer                         68 columns x 384 bits = 26,112 bits
                                        per code block, six per lane
Encoder rate, graph 1                   25,344 coded bits per block in about
                                        690 cycles at Zc = 384, 37 bits per
                                        cycle, one block at a time
Lane demand                             2 x 26,208 bits per 4,281 cycles,
                                        12.2 bits per cycle
SDRAM                                   32 bits x 100 MHz x 70 % = 2.24 Gb/s
Control link                            4 x 400 Mb/s, 16 bits per clk_ctl
                                        cycle
ACK deadline                            960 clk_dp cycles before the header
Lane-to-lane skew                       520 ps, a quarter of 2,083 ps
======================================  =======================================

Each handset takes five RAMs of the placement unit where the size estimate
gives two, because the data ring holds a largest frame and the UCI store
holds two slots at the limit with both versions of every part, since a frame
already frozen keeps a replaced message (Section 5.3).
