..
   ---------------------------------------------------------------------------
   design.rst : units, internal interfaces, clocks and resets
   ---------------------------------------------------------------------------

=====================================
Uplink Load Generator Design
=====================================

1 Units
=======

The design is split into the units below. Every unit has one folder under
``rtl/`` and its own testbench under ``tests/``. RAM counts are those of the
units as built, set beside the requirements' estimate. One placement and
scrambling unit serves all eight handsets (Section 2.4); its estimate is
that of eight placement units and four scramblers.

=========================  ===========================  =====  ======  ==========
Unit                       Module, folder               Count  RAMs    Estimate
=========================  ===========================  =====  ======  ==========
Top level, clocks, resets  ulsch_top, clock_reset, top  1      0
Host port, SDRAM           host_port, host              1      12      12
Scheduler                  scheduler, sched             1      13      20
Segmentation and CRC       seg_crc, lane                4      2       2
LDPC encoder               ldpc_encoder, lane           4      9       4
Rate matcher               rate_matcher, lane           4      12      12
Readout window             rm_window, lane              4      0
Lane control               lane, lane                   4      0
Placement and scrambler    shared_placement, place      1      41      32
Framer                     framer, framer               1      2       8 with the
                                                                       receiver
Control-link receiver      ctl_receiver, ctl            1      2
Datapath                   datapath, dp                 1      0
=========================  ===========================  =====  ======  ==========

Shared types and constants are in ``rtl/common/ulsch_pkg.sv``, and the
crossing cells (``async_fifo``, ``sync_bit``, ``reset_sync``, ``pulse_sync``)
in ``rtl/common``.

2 Internal Interfaces
=====================

Every stream below is valid and ready, with a transfer on a cycle where both
are high, and runs in clk_dp unless noted. Bit 31 of a 32-bit data word and
bits 95:94 of a 96-bit symbol word are the first in time.

The scheduler, the lanes, the placement unit and the framer are spread over
the die, so no path may cross between two of them and back in one cycle.
Each of these units forms its ready from its own registers, and none has a
combinational path from an input port to an output port. A receiver whose
ready would otherwise depend on the offered valid holds the word in an input
register with a spare behind it and signals ready while the spare is empty.
``make unit-paths`` elaborates the four units and fails on any such path.

2.1 Host port and datapath
--------------------------

The host port contains every clk_sys and clk_dp crossing FIFO and shows the
datapath the clk_dp halves listed below.

======================  =====  =================  ==============================
Signal                  Dir    Type               Meaning
======================  =====  =================  ==============================
grant_valid/ready       out    grant_item_t       grants of the next slot, then
                                                  its end-of-slot mark
table_valid/ready       out    id 4, addr 12,     table words of a load
                               data 32, last
tables_loading          out    1                  a load is running
record_valid/ready      in     status_record_t    status records
read_request_valid[4]   in     address 24         32-word read of lane l
read_request_ready[4]   out
read_data_valid[4]      out    data 32, last      read completion words, in
                                                  request order, no back
                                                  pressure
read_urgent[4]          in     1                  lane l runs low on input
                                                  (level, 2.3.3)
slot_start              in     pulse, slot 16     datapath slot boundary
read_budget             out    16                 words per slot
lane_hold               out    4                  diagnostic hold of lane reads
output_enable           out    1
epoch                   out    4                  stable while the datapath runs
resume_slot             out    16                 stable at datapath reset exit
======================  =====  =================  ==============================

A lane issues a read request only when it has room for all 32 words of the
completion. The datapath holds ``table_ready`` low while the scheduler's
``slots_coding`` is high, which it is while a batch of grants is open and
while the current or the next slot has an admitted grant. The scheduler and
the lanes see only the words that are taken.

2.2 Scheduler
-------------

The scheduler sends one ``lane_job_t`` per admitted grant to the lane of its
handset, a ``slot_setup_t`` per passed grant to the placement and scrambling
unit, and a ``frame_t`` for every frame to the placement unit and the framer
at least 64 cycles before the frame's merge starts.

The grant intake takes grant items from the host port as they arrive, at
most one every second cycle, and queues up to 16 of them for admission.
Admission runs one grant at a time through the parameter engine (about 2,700
cycles each), so eight grants take up to about 22,000 cycles. Every field of
a set-up is a grant field, so the intake sends the set-up of each grant as it
passes, and the set-ups of slot *n* are in place a few cycles after its batch
arrives at the start of slot *n* - 1. The intake applies admission's checks of slot, fields and repeated
handset, so it sets up exactly the grant that admission takes into the
engine. A grant that admission then refuses keeps its set-up, and its
messages are stored but never placed. A batch of a slot that has already
passed sends no set-ups, so the set-up of a handset and slot is written once
and never clears the messages stored for it.

The intake also shows the placement unit whether the batch of the next slot
has ended, on ``pass_waiting`` for the slot ``pass_slot``. Both are
registered in one stage, and ``pass_waiting`` falls at least two cycles after
the batch's last set-up.

The parameter engine writes each frame's length D into the grant's symbol
entry, from the sent REs and the allocated REs of the symbol. Admission adds
these lengths for the link check, and the frame sequencer places each header
D beats after the one before.

The merge of a frame starts 48 cycles before its header beat. Four cycles
earlier the scheduler announces it with a one-cycle ``class_due`` pulse and
the frame's handset on ``class_due_handset``, in frame order and at least two
cycles apart. From the merge start the scheduler streams the frame's classes
on the class bus, 12 REs a word with RE *k* of the word in bits 3 *k* + 2 to
3 *k*, with ``class_count`` valid REs and ``class_last`` on the frame's last
word. The first word of a frame whose merge has started follows the last
word of the frame before in the next cycle. Frames are merged in order,
because they leave in handset order.

The class engine takes about five cycles to fetch a frame's entry and prime
its PTRS table, so frames of one or two class words are formed more slowly
than they leave. Its word queue holds 32 words, so that during a long frame
the engine runs far enough ahead for the short frames that follow it in the
same symbol.

At the end of a slot the placement unit reports its counts for every handset
that had frames (``slot_stats``), and the scheduler combines them with its
own flags into the status record.

2.3 Lane
--------

A lane takes ``lane_job_t`` jobs for its two handsets and keeps one job, one
segmentation context, three circular buffers and one rate-matcher context per
handset. The encoder works on the handset whose next free circular buffer is
needed first. The rate matcher reads out the handset whose ring has room, and
switches to the other handset as soon as that ring is full or its code block
is not yet encoded. A long code block of one handset therefore never starves
the other handset of its lane.

The rate matcher's set-up of a code block takes 221 cycles at Qm 8, longer
than the readout of a short block (4,056 bits in about 130 cycles). The
set-up of a handset's next block therefore starts as soon as segmentation
takes its circular buffer, while the block before it is encoded or read, and
a prepared block that is not yet encoded gives way to the other handset. The
third buffer keeps a handset with short blocks encoding while the rate
matcher reads a long block of the other handset.

The segmentation unit sends each code block to the encoder as K / Zc columns
of Zc bits (bit *k* of column *j* is code-block bit *j* Zc + *k*), fillers
included as zero. The encoder returns the systematic columns 2 to *p* - 1,
the core parity columns *p* to *p* + 3 and the extension columns that the
block's readout needs, each with its column index, 384 bits a word, and marks
the block's last word. The rate matcher stores column *c* - 2 of a code block
as twelve 32-bit chunks, chunk *m* in RAM *m*. The six circular buffers of a
lane start 66 columns apart in the 512 columns of these RAMs, buffer *i* of
handset *h* at column 198 *h* + 66 *i*, so they need no RAM beyond the twelve
DP16KD.

2.3.1 Readout window
^^^^^^^^^^^^^^^^^^^^

While segmentation reads a block, the readout window unit works out which
columns the rate matcher will read. The read starts at k0 and takes E bits,
passes over the fillers and wraps at Ncb. The rate matcher fetches up to 128
bits beyond the last bit it sends, so the window reaches 128 bits further.
Each end is divided by Zc in seven steps of a restoring division, so the
unit needs no multiplier and takes about 40 cycles, far less than the
segmentation of a block. A window that comes back to k0 is the whole buffer.

The window becomes a plan of rows for the encoder. Rows 0 to 3 are always
encoded, because every extension row may read the core parity. Extension row
*r* is encoded when its column *p* + *r* lies in the window. A window that
wraps can hold both ends of the extension columns, so the plan names rows 0
to *s* and rows *g* + 1 to *l*. A window that needs no extension column still
has row 4 encoded, because the run ends on an extension row that waits for
the core parity. The plan also gives the number of columns the block sends,
from which the encoder marks the last word.

The encoder keeps the last table entry of every row in a table of 128 words
of 9 bits in a DP16KD, written with the position table, since the
entries arrive sorted by row. It looks up the plan's three rows before the
handoff, walks the entries of rows 0 to *s*, and then continues at the first
entry of row *g* + 1. The run ends on the last entry of row *l*, which waits
until every systematic column has been sent. The lane testbench checks on
every chunk that the rate matcher reads only columns written for the block
in that buffer.

2.3.2 Lane rate
^^^^^^^^^^^^^^^

A lane must deliver 26,208 bits in each symbol to both handsets, 12.24 bits a
cycle. The stages work on different blocks at once, so each block costs the
lane the time of its slowest stage. The times of the stages at Zc 384 are
listed below, for the encoder from its first column to its last in the
encoder testbench.

==========================================  ==============  ==============
Stage                                       Graph 2         Graph 1
==========================================  ==============  ==============
Segmentation, K' of 3,828 and 8,264         306             584
Encoder, rows 0 to 4                        141 to 173      262 to 319
Encoder, rows 0 to 3 and 10 further rows    215 to 249      344 to 385
Encoder, every row                          423 to 435      685 to 726
Rate-matcher set-up at Qm 8                 221             221
Readout of E bits                           E / 32          E / 32
==========================================  ==============  ==============

Segmentation takes 16 bits a cycle and about 67 cycles more a block, mostly
single-bit pieces at the ends of the data, CRC and filler segments and the
hand-off between blocks. The parameter engine refuses a grant whose shorter
blocks have E below K', so every admitted block has E of at least K'. With E
equal to K' a window holds at most 11 extension columns on graph 2 and 23 on
graph 1, which take the encoder at most about 260 and 530 cycles. Each
further 384 bits of E add one extension row, about 7 cycles on graph 2 and
11 on graph 1, so a longer block only raises the rate. Segmentation is
therefore the slowest stage, and it bounds the lane at 16 E / (K' + 1,072)
bits a cycle. Below E = K' the bound can fall under the demand, for example
to 12.22 bits a cycle with 84 blocks of K' 3,830 at E 3,744.

The densest demand has 26,208 bits in each of 12 or 13 symbols for both
handsets. A block count of 12 or more needs Zc 384, and at 26,208 bits a
symbol with the largest transport block the blocks are those listed below.
The rates were measured with rings that are always ready, the first in the
lane testbench and the others from edited vector files. In the lane
testbench the three mixes, drained one frame a symbol, pad no frame.

=====================================================  ==========  =========
Mix, both handsets                                     Lane rate   Margin
=====================================================  ==========  =========
Graph 2, 84 blocks, K' 3,796, E 4,056, 13 symbols      13.1        7 %
Graph 2, 82 blocks, K' 3,828, E 3,832, 12 symbols      12.5        2 %
Graph 1, 38 blocks, K' 8,264, E 8,272, 12 symbols      13.6        11 %
=====================================================  ==========  =========

The second mix is the worst legal one. Graph 1 falls below the bound
(14.2 bits a cycle), because its encoder runs are close to its segmentation
time. Blocks with Zc below 384 occur only with 11 blocks or fewer, which
hold at most 38,720 bits of a handset on graph 2 at a code rate near one.
Where the bound falls below 12.24 bits a cycle (Zc 320 and below on graph
2), such blocks fill less than one symbol, and the shortfall is below the
10,656 bits that the ring holds beyond a frame.

Each handset's ring takes codeword bits in order as ``ring_data`` (32 bits)
with ``ring_count`` (1 to 32) valid bits from bit 31 down.

2.3.3 Lane input
^^^^^^^^^^^^^^^^

Segmentation reads each handset's transport block from its own 512 words of
a 1,024-word buffer in two DP16KD. The lane keeps up to 16 bursts of 32
words requested or buffered ahead of segmentation for each handset. A handset
is urgent while one of its bursts is outstanding and fewer than 128 landed
words are left ahead of segmentation, and the lane then raises
``read_urgent``. The SDRAM arbiter alternates bursts between the write side
and the lane side, and on the lane side it serves the urgent ports in turn
ahead of the others (interface document, section 7).

The lane rates of 2.3.2 assume that input is always ready. The SDRAM figures
behind that assumption are listed below, for 0.9 Gb/s of block writes in
blocks of 366 words, one block every 13.0 us.

==============================================  ================  ============
Quantity                                        Words/us          Bursts/us
==============================================  ================  ============
SDRAM, 32-word bursts with a row miss (38 cy)   84.2              2.63
Block writes, 12 or 13 bursts a block           28.2              1.00
Lane side under alternation, write side busy    42.1              1.32
Lane side averaged over a block period          52.2              1.63
Read budget (READ_BUDGET default)               41.9              1.31
One lane at 12.24 output bits a cycle           45.9              1.43
Segmentation at 16 bits a cycle                 60.0              1.88
==============================================  ================  ============

A block occupies 26 alternating bursts (9.9 us), and the lane side has the
bus alone for the 3.1 us left of the period, which gives its average. The
write side needs 1.00 of the 1.32 bursts a microsecond that alternation
leaves it, so the write queue never backs up. A lane reads at most as many
bits as it sends, because E is at least K', so over a symbol it needs at
most 45.9 words a microsecond, and over a slot all lanes together need at
most the read budget. Both are below the lane side's average.

Because urgent ports are served first, a lane that runs low takes the whole
lane side. During a block it falls behind segmentation at 16 bits a cycle by
at most 60.0 - 42.1 = 17.9 words a microsecond, 177 words over the 9.9 us,
which fits in the 384 words above the urgent level. The 128 words below that
level cover the wait for its first burst, at most three bursts and a refresh
(1.3 us, 78 words). Several urgent lanes share the lane side in turn.

2.4 Placement, scrambler and framer
-----------------------------------

One placement unit serves all eight handsets. Frames are merged one at a time
and leave in handset order, and messages arrive one at a time from one FIFO,
so one message intake, one merge engine and one scrambler do the work of
eight units while each handset keeps its own storage and state. The unit
merges one group of up to 12 REs (48 symbols) a cycle, the rate of the output
link. The storage of each handset is listed below.

=====================  ============================================  ===================
Storage                Content                                       Kept in
=====================  ============================================  ===================
Data ring              36,864 bits, written at the lane's own pace   two DP16KD
UCI store              two slots, two versions of each part          three DP16KD
Downlink HARQ cache    slot of the latest message of each process    one DP16KD for all
Message state          versions, stamps, slot layout                 distributed RAM
Merge state            ring and part positions, ACK carriers left,   distributed RAM
                       slot counts
Scrambler state        Gold state after the last frame, last bit     distributed RAM
=====================  ============================================  ===================

One packer serves the rings of the four handsets of a lane pair. The UCI
store holds both versions of every part at the UCI limit, because frames
already frozen keep a replaced message (the specification, Section 5.3), so
it takes three RAMs where the size estimate gives one. The merge engine reads
the ring and store of the frame's handset through registered read ports and a
line queue per source.

Each source's window asks for the lines of its frames in order and takes the
next frame as soon as it has asked for every line of the frame before, so a
window can run a frame ahead of the others. A group reads at most one line of
each part, and a group that takes ACK and CSI part 2 symbols from the same
REs (ACK over reserved REs) needs two lines of its lane. Each lane's UCI
store therefore reads up to two lines a cycle, one on its read port and one
on its write port, and parts of frames in different lanes are read side by
side. Of the parts that ask in one lane, the part of the earlier frame goes
first, and within one frame the part that the waiting group reads. The first
part takes the read port and the second the write port.

The message intake gathers six payload words into a store line and writes the
whole line at once, so messages take the write port in at most one cycle of
six. A line write reaches the store a cycle after the intake forms it, and the
fetch stage grants no second read in that lane for the cycle of the write. A
frame's first group waits one cycle while the windows switch to it, and a
frame that reads two or three UCI parts also waits until each of them holds
four lines.

The class bus carries every RE of a symbol, PTRS REs as class none, and an RE
of class none is not sent. Each bus word therefore loses its class-none REs,
and the REs left are packed into full words of 12 before they are regrouped.
Every group but a frame's last thus holds 12, 8 or 6 sent REs, and the group
count and symbol count hold only the REs that are sent. The packing adds four
cycles between the class bus and the regrouping, and one cycle at the end of a
frame whose last words overflow a full word. D counts the class words of a
frame, PTRS REs included, so every frame's words fit within D - 1 cycles.

The unit takes class words whenever its class queue has room and pairs each
frame's first word with the frame's merge context. A frame's decisions are
formed in three register stages from its announcement: the message state,
stamps, ring fill and slot counts are read, the stamps are compared with the
frame's cut-off tick, and the placed parts, versions and underrun are
chosen. The frame starts in the third stage, which is its merge start, and
the unit then reports the header flags to the framer. A frame can enter the
stages every second cycle, so short frames start at the rate of the link. A
message is not decided while a frame is in the first two stages, because the
frame's versions are locked only once its choice is made. The scrambler takes the merged symbols with the
frame's handset, starts from that handset's saved Gold state and last bit,
and sends 48-bit payload words to the framer on the handset's lane. The slot
counts of a handset leave three cycles after the merge of its last frame of
the slot starts.

The framer sends each frame's header beat exactly at its header cycle, then
a payload beat on every cycle that the frame's scrambler has 48 bits, or the
last bits, ready, and idle beats otherwise. It gives the output serializer one
beat and one frame code per cycle.

A frame's payload ends with the word that carries the last flag, and the
frame ends with the beat that completes the header's bit count. The last beat
keeps the header's bits alone. When a frame ends before its payload, at its
last beat or cut off by the next header, the rest of its payload up to and
including the last flag is passed over as it arrives. A payload that ends
before the header's bit count is padded with zero beats to the full length
and counted as a padded frame (``UNDERRUNS``). Its header has already left,
so the header's underrun flag stays clear. A payload of the wrong length
therefore never shifts the frames that follow on its lane.

2.5 Control link
----------------

The control-link receiver runs in clk_ctl. It trains, aligns and frames
messages, checks the CRC and stamps each message against the Gray-coded frame
timer ``frame_tick_gray`` (20 bits, clk_dp). It hands messages to clk_dp
through its message FIFO as a header word (``message_header_t``) followed by
payload words, with ``crc_ok`` on the last word. The placement unit writes
payload into its store as it arrives and marks the part valid only on a good
last word. A message with a bad CRC that overwrote an earlier message of the
same part leaves that part not valid.

The placement unit checks a message header against the set-up held for its
handset and slot parity. The entry must hold the message's slot, and the
symbol count must equal the grant's. A message for the next slot that comes
while ``pass_waiting`` is high for that slot leaves the check and holds the
message FIFO until the batch has ended or the slot has begun. It is then
checked again from the start, because its set-up may have arrived meanwhile.
A message also waits for the store layout of its entry, which the set-up
divider forms in 53 cycles an entry, one entry after another.

The set-up of slot *n* overwrites the entry of slot *n* - 2 at the start of
slot *n* - 1. No part of slot *n* - 2 reads the entry after that. Its frame
decisions and merges end at least 32 cycles before its slot ends (link
check), its slot counts leave three cycles after its last merge starts, and
the batch of slot *n* reaches the datapath only after the slot boundary has
crossed to the host port and back. A message of slot *n* - 2 can still be
arriving then, since the longest message takes about 700 cycles on the
control link. A message whose entry is set up again after its check writes
no version, stamp or cache entry and is counted as dropped, so it never
marks a part of slot *n* valid.

3 Clocks and Resets
===================

The clocks are listed below. Reference and oscillator figures are assumed.

========  ==============================================  =========
Clock     Source                                          Frequency
========  ==============================================  =========
eclk_out  ref_clk into the lower-right PLL, then             240 MHz
          ECLKBRIDGECS and ECLKSYNCB, banks 2 and 3
clk_dp    CLKDIVF of eclk_out                             120 MHz
clk_sys   osc_clk into the upper-right PLL                100 MHz
clk_gtx   upper-right PLL                                 125 MHz
clk_rx    rgmii_rxc                                       125 MHz
eclk_ctl  ctl_clk into the lower-left PLL, ECLKSYNCB      200 MHz
clk_ctl   CLKDIVF of eclk_ctl                             100 MHz
========  ==============================================  =========

The crossings are listed below. Each multi-bit crossing uses Gray-coded FIFO
pointers or a four-phase handshake.

=========  =========  ================================  ====================
From       To         Content                           Cell
=========  =========  ================================  ====================
clk_rx     clk_sys    received frames                   async_fifo
clk_sys    clk_gtx    transmitted frames                async_fifo
clk_sys    clk_gtx    transmitter hold                  sync_bit
clk_gtx    clk_sys    transmitter held                  sync_bit
clk_sys    clk_dp     grants, tables, read data         async_fifo
clk_dp     clk_sys    read requests, records            async_fifo
clk_dp     clk_sys    slots, message counts             four-phase handshake
clk_dp     clk_sys    underrun events                   pulse_sync
clk_dp     clk_sys    lane urgent levels                sync_bit
clk_sys    clk_dp     settings                          four-phase handshake
clk_ctl    clk_dp     messages with stamps              async_fifo
clk_ctl    clk_dp     CRC-error events                  pulse_sync
clk_dp     clk_ctl    frame timer                       Gray counter
clk_ctl    clk_sys    lane state                        four-phase handshake
clk_ctl    clk_sys    CRC-error events                  pulse_sync
ref_clk    clk_sys    activity                          divided toggle
locks      each       reset                             reset_sync
=========  =========  ================================  ====================

An event crosses as a change of a toggle level (``pulse_sync``). The toggle
and the destination's synchronizer take no reset and start from their
configuration value, and while the destination is in reset its last-seen
level follows the synchronizer. A reset of either side alone therefore
neither creates nor removes an event on the other side. Events must be at
least three destination cycles apart, and an event that arrives while the
destination is in reset is lost.

``clock_reset`` holds the PLLs, the gearing cells, the reference monitor and
the reset synchronizers. On ``sys_reset_request`` it first raises
``tx_hold`` to the RGMII transmitter in clk_gtx and asserts the sys reset
once the transmitter answers ``tx_held`` from its idle state, or after 2,048
clk_sys cycles. The SDRAM controller's set-up flag and CKE are cleared only
by the power-up reset ``rst_power``, which follows the lock of the host PLL,
so a system reset from ``CONTROL.reset`` does not wait 100 us again. The
host port raises ``dp_reset_request`` in clk_sys
after it has stopped and cleared its halves of the datapath FIFOs.
``clock_reset`` asserts the clk_dp reset while the request is high or the
reference is not good, and releases it after the gearing start-up once both
have cleared. The reference is good after its PLL has held lock for 100 us
with the reference toggling.

The gearing start-up of each edge clock holds the edge clock stopped, releases
the CLKDIVF and every x2 gearbox on it from one reset net, and then restarts
the edge clock. The output gearboxes (ODDRX2F) and the control-link gearboxes
(IDDRX2F) both take that net, so every lane's word phase is tied to its
divided clock. The domain resets rst_dp and rst_ctl reach the fabric logic
only. ``CONTROL.ctl_reset`` therefore retrains the control-link lanes without
resetting their gearboxes, and only a loss of the control PLL's lock runs the
sequence again.

The RTL leaves the datapath registers without reset. In the netlist, the
synthesis flow gives every flip-flop under the ``datapath`` instance that has
no reset the asynchronous clk_dp reset ``rst_dp`` (``flow/domain_reset.py``),
so that datapath and control registers can share a PLC. Outside reset such a
flip-flop behaves as in the RTL; while the datapath is in reset it is
cleared, where the RTL leaves it unchanged. As ``rst_dp`` then reaches every
PLC of the datapath, a DCCA after its synchronizer carries it on a global
net. No crossing cell lies under
``datapath``, and the flip-flops of the other domains keep the resets of the
RTL.
