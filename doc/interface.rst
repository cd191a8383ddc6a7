..
   ---------------------------------------------------------------------------
   interface.rst : ports, protocols, registers and memory map
   ---------------------------------------------------------------------------

=====================================
Uplink Load Generator Interfaces
=====================================

1 Ports
=======

The top level is ``ulsch_top``. Its ports are listed below. Pins, banks and
pairs are given in the pinout. Differential ports are named by their true
pin, and the complement pin is implied.

==============  =====  =====  ==========  ======================================
Port            Dir    Width  Standard    Function
==============  =====  =====  ==========  ======================================
osc_clk         in     1      LVCMOS33    board oscillator, 25 MHz (assumed)
ref_clk         in     1      LVDS        modulator reference, 120 MHz (assumed)
rgmii_rxc       in     1      LVCMOS33    RGMII receive clock, 125 MHz
rgmii_rxd       in     4      LVCMOS33    RGMII receive data
rgmii_rx_ctl    in     1      LVCMOS33    RGMII receive control
rgmii_txc       out    1      LVCMOS33    RGMII transmit clock, 125 MHz
rgmii_txd       out    4      LVCMOS33    RGMII transmit data
rgmii_tx_ctl    out    1      LVCMOS33    RGMII transmit control
phy_mdc         out    1      LVCMOS33    management clock, 2.5 MHz
phy_mdio        inout  1      LVCMOS33    management data
phy_reset_n     out    1      LVCMOS33    PHY reset
sdram_clk       out    1      LVCMOS33    SDRAM clock, 100 MHz
sdram_cke       out    1      LVCMOS33    SDRAM clock enable
sdram_cs_n      out    1      LVCMOS33    SDRAM command
sdram_ras_n     out    1      LVCMOS33    SDRAM command
sdram_cas_n     out    1      LVCMOS33    SDRAM command
sdram_we_n      out    1      LVCMOS33    SDRAM command
sdram_ba        out    2      LVCMOS33    SDRAM bank
sdram_a         out    13     LVCMOS33    SDRAM address
sdram_dqm       out    4      LVCMOS33    SDRAM byte masks
sdram_dq        inout  32     LVCMOS33    SDRAM data
olink_data      out    12     LVDS        output link data, 480 Mb/s
olink_clk       out    1      LVDS        output link clock, 240 MHz
olink_frame     out    1      LVDS        output link frame code, 480 Mb/s
ctl_clk         in     1      LVDS        control link clock, 200 MHz (assumed)
ctl_data        in     4      LVDS        control link data, 400 Mb/s
==============  =====  =====  ==========  ======================================

The PHY is assumed to add the RGMII clock delay on both directions (internal
delay mode), so the FPGA sends the transmit clock edge-aligned and samples the
receive data on the receive clock edges.

2 Ethernet Protocol
===================

2.1 Frame
---------

Frames use EtherType 0x88B5 and carry an 8-byte header, then a payload of
32-bit words. Every field is big-endian. Frames for other destination
addresses or EtherTypes, runts and frames with a bad FCS are dropped and
counted. A frame may begin with any number of preamble bytes (0x55), one
or more, and is taken from the SFD (0xD5) that ends them. The device's MAC
address is held in ``MAC_LO`` and ``MAC_HI`` (default 02:00:00:55:4C:53).
Replies go to the source address of the frame that caused them, and status
frames go to the source address of the last accepted frame. A reply carries
as its own source the device's address as it was when the request arrived,
so the reply to a REG_WRITE that changes the address still leaves from the
old one. Status frames carry the present address.

====  =====  ==========  ===================================================
Byte  Size   Field       Meaning
====  =====  ==========  ===================================================
0     1      version     1
1     1      opcode      see the opcode table
2     2      sequence    host frame counter, echoed in the reply
4     2      count       number of items in the payload
6     2      argument    opcode-specific
8     4 n    payload     32-bit words
====  =====  ==========  ===================================================

The device expects each host frame's sequence number to be one more than the
last one and counts every gap in ``RX_SEQ_GAPS``. It processes the frame all
the same, because a block write carries its own offset.

2.2 Commands and replies
------------------------

Every host frame that the port takes and that has a valid header gets
exactly one reply with the opcode plus 0x80, the same sequence number, and a
result code in the argument field. Three kinds of frame get no reply: a frame
that arrives before the SDRAM is ready after a system reset, a frame cut by a
stop of the receive clock (specification, Section 7.1), and a REG_WRITE that
sets ``CONTROL.reset``, because the reset clears the port before the reply
leaves. The host should therefore repeat its first register read until it is
answered. The host opcodes are listed below.

======  ===========  ============  ==============================================
Opcode  Name         Argument      Payload
======  ===========  ============  ==============================================
0x01    REG_WRITE    0             count pairs of (address, data)
0x02    REG_READ     0             count addresses, reply holds (address, data)
0x10    BLOCK_WRITE  buffer        offset word, then count data words (at most
                                   366)
0x20    GRANT        0             count grants of 8 words (at most 32)
0x30    TABLE_WRITE  table id      offset word, then count data words
0x31    TABLE_LOAD   0             none
0x40    MEM_READ     word count    SDRAM word address, reply holds the words
                     at most 256
======  ===========  ============  ==============================================

The offset word of a block write holds the restart flag in bit 31, the block
tag in bits 23:16 and the word offset in bits 13:0. The host gives each new
block of a buffer a tag that differs from the last one. The reply to a block
write holds one word with the written length of the buffer in words
(specification, Section 8.1), or zero after a tag mismatch. The reply to a grant frame holds one
word per grant with its result code. The result codes are listed below.

====  ==========  ============================================================
Code  Name        Meaning
====  ==========  ============================================================
0     OK          done
1     OWNED       buffer is datapath-owned, write refused
2     GAP         write starts beyond the written length, or carries another tag, refused
3     FIELD       a field breaks its rule, refused
4     LATE        grant's slot is less than 2 slots ahead, refused
5     FULL        handset's grant queue is full, refused
6     BUSY        a table load is running, or the datapath has not reached its
                  first slot boundary since reset (TABLE_LOAD), refused
7     TABLE       table load failed a check (table id in the reply word)
8     LENGTH      count does not match the frame length
9     OPCODE      unknown opcode or version
====  ==========  ============================================================

The port takes no frame until the SDRAM is ready, about 105 us after
power-up (the system reset, 101 us of SDRAM power-up wait and the
initialisation commands) and about 3 us after a ``CONTROL.reset``
(specification, Section 7.1). A frame that arrives earlier is ignored whole,
with no reply, no count and no fault.

A reply can be far longer than its request. A MEM_READ of 256 words is a
64-byte request and a 1,050-byte reply, so a host can send requests faster
than the port answers them. Received frames wait in a ring of 1,024 words
(4 KiB) until their replies are queued. A frame occupies its length from the
destination address to the FCS plus 2 bytes, rounded up to whole words, and a
frame that finds no room is dropped with no reply and no count and sets
``FAULT.rx_overflow``. A host is clear of this at any rate when the frames of
the requests that it has sent and whose replies it has not yet received take
at most 1,016 words together. Block writes alone are served at up to line
rate, however many are in flight.

2.3 Status frames
-----------------

The device sends status records (specification, Section 6) in frames with
opcode 0xE0, a sequence number of its own that counts up from zero after a
system reset, and the number of records in the count field (1 to 16). A
status frame is sent when 16 records are waiting or 50 us after the oldest
waiting record arrived.

3 Registers
===========

Registers are 32 bits wide with 16-bit word addresses and live in clk_sys.
Datapath settings are copied to clk_dp through a four-phase handshake, and a
write made while the datapath is in reset takes effect when it leaves reset.
Reads never wait for another domain. Counters saturate and are cleared by
writing any value, and a system reset returns every register to its default
and clears every counter. ``RX_FRAMES`` counts a frame when it is accepted,
before it is served, and ``TX_FRAMES`` counts a reply or status frame when its
transmission starts. A read of ``RX_FRAMES`` therefore includes the frame that
carries the read, and a write that clears it leaves zero. The register map
follows.

=======  =================  ====  ===========================================
Address  Name               Type  Content
=======  =================  ====  ===========================================
0x0000   ID                 RO    0x554C5343
0x0001   VERSION            RO    image version
0x0002   CONTROL            RW    bit 0 output_enable, 1 ctl_reset,
                                  2 dp_reset, 3 reset (self-clearing)
0x0003   STATUS             RO    bit 0 ref_present, 1 ref_locked,
                                  2 dp_running, 3 ctl_locked,
                                  7:4 ctl_trained, 8 ctl_aligned,
                                  9 tables_valid, 10 table_busy
0x0004   FAULT              W1C   bit 0 ref_lost, 1 ctl_lost,
                                  2 table_error, 3 rx_overflow
0x0005   SLOT               RO    15:0 host slot, 31:16 resume slot
0x0006   EPOCH              RO    3:0 datapath epoch
0x0007   TABLE_STATUS       RO    7:0 failed table id, 8 error
0x0008   READ_BUDGET        RW    15:0 SDRAM words per slot, default 20,937
0x0009   MAC_LO             RW    low 32 bits of the MAC address
0x000A   MAC_HI             RW    high 16 bits of the MAC address
0x000B   LANE_HOLD          RW    3:0 hold lane SDRAM reads (diagnostic)
0x0010   RX_FRAMES          RC    accepted frames
0x0011   RX_FCS_ERRORS      RC    frames with a bad FCS
0x0012   RX_SEQ_GAPS        RC    sequence gaps
0x0013   RX_DROPPED         RC    frames for other addresses or types
0x0014   WRITES_OWNED       RC    block writes refused as owned
0x0015   WRITES_GAP         RC    block writes refused as gap
0x0016   GRANTS_REFUSED     RC    grants refused by the host port
0x0017   GRANTS_EXPIRED     RC    grants expired
0x0018   RECORDS            RC    status records sent
0x0019   TX_FRAMES          RC    frames sent
0x001A   CTL_MESSAGES       RC    control-link messages accepted
0x001B   CTL_CRC_ERRORS     RC    control-link CRC errors
0x001C   CTL_DROPPED        RC    early, stale, size-error or part 3
                                  messages
0x001D   UNDERRUNS          RC    frames padded
0x0020   CTL_LANE0          RO    6:0 tap, 13:7 window, 14 trained,
                                  17:16 bit slip
0x0021   CTL_LANE1          RO    as CTL_LANE0
0x0022   CTL_LANE2          RO    as CTL_LANE0
0x0023   CTL_LANE3          RO    as CTL_LANE0
=======  =================  ====  ===========================================

A read of an unmapped address returns zero and a write to one is ignored.
``FAULT.ref_lost`` latches only when a good reference (specification, Section
7.2) is lost, and ``FAULT.ctl_lost`` only when the control-link PLL loses a
lock it held, so a clock that is absent from power-up sets neither.

4 Control Link
==============

4.1 Line format
---------------

The downlink card sends four data pairs at 400 Mb/s and a forwarded 200 MHz
clock pair (assumed, Section 6). The receiver forms one 16-bit word per
clk_ctl cycle from four bits of each lane, lane *i* giving bits 4 *i* + 3 to
4 *i*, first bit first. Lane skew is removed by per-lane delay training and
bit slip. The lanes must arrive within 3 bit periods (7.5 ns) of each other,
because the receiver takes as the latest lane the one that every other lane
leads by less than half the 8-bit idle pattern.

The card sends the idle word pair 0xEEEE, 0x4444 whenever it has no message,
so each lane repeats the 8-bit pattern 11100100. That pattern differs from
every rotation of itself, so it fixes the bit slip and the word phase of each
lane. The idle words are also the training pattern. A message begins with the
start word 0x5A5A, which never appears in idle. At least 32 idle words
separate two messages.

4.2 Delay training
------------------

Each lane sweeps its input delay from tap 0 to tap 127. At each tap it watches
up to 2,048 words and passes the tap as soon as it sees 32 consecutive idle
words with no bit error. A tap takes 42 clk_ctl cycles when it passes at once
and 2,061 when it fails, so a sweep takes between 54 us and 2.6 ms. On an idle
link the four lanes trained 158 us after the control-link reset was released
(resume case on 1c2a47c). The longest message is 581 words, so with the
32-word gap every dwell holds at least one whole gap, and a message in flight
during training does not fail a good tap. The sampling tap is the centre of
the widest run of passing taps. A lane whose widest run is shorter than 8 taps
is not trained and sweeps again.

4.3 Message
-----------

A message follows its start word as listed below.

=======  ==========  ================================================
Word     Bits        Field
=======  ==========  ================================================
1        15:13       handset
1        12:11       part: 0 ACK, 1 CSI part 1, 2 CSI part 2
1        7:4         downlink HARQ process
2        15:0        slot
3        12:0        symbol count n, at most 4,608
4 ...    15:0        8 symbols per word, first symbol in bits 15:14
last     15:0        CRC-16 over words 1 to the last payload word
=======  ==========  ================================================

The CRC polynomial is x^16 + x^12 + x^5 + 1, with the register starting at
0xFFFF, bits entering most significant first and no final inversion. Unused
symbol positions of the last payload word are zero. A message with a bad CRC
is dropped and counted, and the records of the running slot set ``crc_error``.
A message for part 3 with a good CRC is dropped and counted in
``CTL_DROPPED``, and sets no flag.

4.4 Arrival stamp
-----------------

The stamp is the 20-bit frame-timer tick seen in clk_ctl when the CRC word is
sampled, with the receiver's pipeline depth taken off by an equal delay of the
tick. Its resolution is one tick, 33.3 ns (4 clk_dp cycles), and it gives the
tick in which the CRC word ends at the pins to within 25 ns (3 clk_dp cycles)
either way. A message whose CRC word ends within 25 ns of a tick boundary may
therefore take either tick. In the uci case on 1c2a47c, with its message at
the cut-off moved in steps of one cycle, a CRC word that ended up to 2 cycles
after the boundary still took the cut-off tick. The rule that places or flags
a message from its stamp is given in the specification, Section 4.

5 Output Link
=============

5.1 Beats
---------

The output link sends one beat per clk_dp cycle. A beat is 48 data bits and a
4-bit frame code. Data pair *p* sends beat bits 4 *p* + 3 down to 4 *p* in
that order, the frame pair sends the code bits 3 down to 0, and the clock pair
sends 1, 0, 1, 0, which is a 240 MHz clock with edges aligned to the data. The
frame codes are listed below.

====  =========  ======================================
Code  Beat       Meaning
====  =========  ======================================
0x0   idle       no content, data pairs low
0xE   header     frame header
0x5   payload    payload beat
0xA   last       last payload beat of a frame
====  =========  ======================================

5.2 Frame
---------

A frame is one header beat followed by its payload beats, with idle beats
allowed between payload beats. Payload bit *j* of the frame is bit 47 - (*j*
mod 48) of payload beat *j* / 48, and the last beat is padded with zeros. The
header beat is laid out as below.

=======  =============  ===============================================
Bits     Field          Meaning
=======  =============  ===============================================
47:44    symbol         0 to 13
43:41    handset        0 to 7
40:33    slot           low 8 bits of the slot number
32:18    bits           payload bits, Qm times the frame's REs
17       underrun       data padded
16       ack_missing    an ACK symbol of this frame not placed
15       ack_late       ACK flagged late in this frame
14       csi_missing    a CSI symbol of this frame not placed
13       csi_late       CSI flagged late in this frame
12:10    qm_code        as in the grant
9:8      zero
7:0      crc            CRC-8 of bits 47:8
=======  =============  ===============================================

The header CRC uses x^8 + x^2 + x + 1 with the register starting at zero,
bits 47 to 8 entering most significant first.

The frames of a symbol leave in handset order. The first header leaves 32
cycles after the symbol starts and each later header D beats after the one
before, with D as given in the specification, Section 4. Idle beats fill a
frame after its last payload beat. D counts every allocated RE, PTRS REs
included, so a frame with dense PTRS at low Qm ends in a long run of idle
beats (3,276 REs at PTRS period 2 and Qm 1 give 35 payload beats in a frame
of 274 beats).

5.3 Muting
----------

While the datapath is in reset or ``CONTROL.output_enable`` is clear, the data
and frame pairs are held low and the clock pair is stopped low. Frames are not
held back when output is disabled, they are simply not sent.

6 Assumed External Figures
==========================

The design relies on the external figures below, which the device cannot
show. Each is set in one place.

=============================  ===============================================
Figure                         Assumed value
=============================  ===============================================
Board oscillator               25 MHz, 100 ppm
Modulator reference clock      120 MHz on the ref_clk pair
Control-link clock             200 MHz forwarded with the data pairs
PHY                            RGMII with internal delay on transmit and receive
SDRAM part                     512 Mbit, 16 M x 32, 4 banks, 8,192 rows,
                               512 columns, CAS latency 2 at 100 MHz,
                               access time 6 ns and output hold 3 ns at
                               CAS latency 2,
                               tRCD = tRP = 20 ns, tRAS = 42 ns, tRC = 63 ns,
                               tWR = 2 cycles, tRFC = 70 ns, 8,192 refreshes
                               in 64 ms
=============================  ===============================================

7 SDRAM Map
===========

SDRAM word address bits are {row[12:0], bank[1:0], column[8:0]}, so a 2 KiB
run of words stays in one row of one bank. The map follows.

=====================  ==============  =======================================
Word address           Size            Content
=====================  ==============  =======================================
0x000000 + 16,384 b    64 KiB each     block buffer b, 0 to 255
0x400000 + 4,096 t     16 KiB each     master copy of table t, 1 to 10
0x40B000 to 0xFFFFFF                   free, reached by MEM_READ only
=====================  ==============  =======================================

A block is stored from word 0 of its buffer, first byte of the transport
block in bits 31:24 of word 0, and bit 7 of each byte first.

Block reads from the lanes are requests of 32 aligned words tagged with the
datapath epoch. The arbiter serves refresh first, waiting for the burst in
progress, then alternates bursts between the write queue and the four lane
ports: after a write burst it serves a lane port, and after a lane burst the
write queue. The lane ports are served in turn, and a port whose lane raises
``read_urgent`` goes ahead of the ports that do not. A side with nothing to
do yields to the other. A WRITE command waits until CAS latency + 2 cycles
after the last READ, so read data and write data never meet on DQ. The arbiter model checks a
bound on the service time of a lane request at its reduced size (two lane
ports, short bursts), given in its run record. A
completion whose epoch is not the current one is dropped.

8 Requests That Meet
====================

The outcome of requests that meet on one address or resource is listed below.

=========================================  =======================================
Requests                                   Outcome
=========================================  =======================================
Host write and a grant pass on one buffer  The grant passes only after every
                                           accepted write to the buffer has been
                                           issued to the SDRAM. A write accepted
                                           after the pass is refused as OWNED.
Two grants naming one buffer               Both may pass. The buffer returns to
                                           the host when both are retired.
Grant and restart write on one buffer      The restart clears the committed
                                           length, so a grant that had not yet
                                           passed waits for the new block.
Table write during a commanded load        Refused as BUSY. The load is not
                                           disturbed.
Table write during a reset-exit reload     Taken, and the reload starts again.
Table load during a load                   Refused as BUSY.
Table load while admitted slots are coded  The datapath takes the new tables after
                                           the last admitted slot's slot time, and
                                           the reply waits for it. Slots are
                                           refused until the load ends.
Register access during a domain reset      Served from clk_sys. A datapath
                                           setting takes effect at reset exit.
Two messages for one part of a slot        The later one replaces the earlier
                                           for every frame whose cut-off it meets.
Two messages for one HARQ process          The one for the newer slot is kept.
Message stamped exactly at a cut-off       Placed, not flagged.
Message stamped one tick after a cut-off   Placed and flagged late.
Message for a refused slot                 Stored and counted in ``CTL_MESSAGES``,
                                           never placed.
Grant for a slot already started or next   Refused as LATE.
Status record of an older epoch            Dropped.
Two handsets' frames in one symbol         Sent in handset order.
Block write and MEM_READ on one address    Served in arrival order.
=========================================  =======================================
