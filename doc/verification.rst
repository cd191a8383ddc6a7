..
   ---------------------------------------------------------------------------
   verification.rst : reference model scope and system case files
   ---------------------------------------------------------------------------

=====================================
Uplink Load Generator Verification
=====================================

1 Reference Model
=================

The reference model under ``model/`` describes the device to the bit in
Python. Its coding chain turns a grant and its transport block into the
scrambled bits of a slot. Its system part runs the host port, the slot loop,
the control-link store and the output link on one event queue, with time
counted in clk_dp cycles. A testbench drives the device with the stimulus of a
case and compares what the device sends with the outputs that the model wrote
for that case.

1.1 Scope
---------

The modules of the system part are listed below.

=================  ==========================================================
Module             Content
=================  ==========================================================
``system.py``      event queue, slot boundaries, admission, frames, UCI store,
                   resets and resume
``hostside.py``    host port, buffers, grant queues, registers, records and
                   status frames
``timing.py``      slot timing, frame schedule, cut-off ticks and latencies
``protocol.py``    Ethernet frames, commands, replies and control-link messages
``olink.py``       header beat, payload beats and pair serialization
=================  ==========================================================

The model produces every output-link frame with its header cycle, every status
record, every reply and status frame with its FCS, and the registers that the
host reads. It does not model the training results in ``CTL_LANE0`` to
``CTL_LANE3``, a system reset through ``CONTROL.reset`` once the reference has
been present, the host slot timer and grants after such a reset, receive
overflow, SDRAM timing or an underrun that is not forced. It places idle beats
inside a frame by a reference pacing only, so the position of idle beats is
not an expected result. A stimulus that reaches one of these points stops the
model with an error, and so does one that changes ``LANE_HOLD`` while a held
lane has a job, cuts a frame with a datapath reset, or leaves the outcome of a
frame open. The last happens when a frame is on the wire while the host port
may be opening, when a frame starts within 2 us after a receive clock stop,
and when a stop is shorter than 2 us.

1.2 Time Base
-------------

Case time is counted in clk_dp cycles from the datapath's first slot
boundary, which is time 0. The testbench runs clk_sys and clk_dp at exactly
100 MHz and 120 MHz, so the host slot timer and the datapath slot timer share
one grid of 60,000 cycles per slot. The slot in progress at time *t* is
``first_slot`` + floor(*t* / 60,000), and the system reset is released at
time -60,000 ``first_slot``, where host slot 0 begins.

The frame timer is zero at the first slot boundary of each datapath epoch,
and every such boundary lies on the grid, so the tick of time *t* is
floor(*t* / 4) in every epoch. The header beat of a frame leaves at time
60,000 (*slot* - ``first_slot``) + *cycle*.

1.3 Latencies
-------------

The latencies of the implementation are parameters of the model. Each is
given in clk_dp cycles with the range that a case must tolerate. The testbench
sets them to the values that the RTL shows and regenerates the cases.

==============  =======  =======  =======  ====================================
Parameter       Nominal  Early    Late     From and to
==============  =======  =======  =======  ====================================
host            2,000    300      6,000    last FCS byte at the pins to the
                                           host-side effect of the frame
pass_point      100      10       300      slot boundary to the pass decision
admission       4,000    100      20,000   pass decision to slot admission
record          200      10       6,000    last frame of a slot to the record at
                                           the host port
table_load      15,000   6,000    40,000   TABLE_LOAD effect, or the last merge
                                           start of a slot admitted before it
                                           if later, to the load result
resume          24,000   12,000   40,000   reference back (or ``dp_reset``
                                           cleared) to the datapath leaving
                                           reset with its tables reloaded
ref_detect      200      120      400      reference stopped to the datapath
                                           reset
message         150      50       400      CRC word at the pins to the message
                                           in its UCI store
training        75,000   6,400    100,000  control-link reset released to all
                                           four lanes trained
==============  =======  =======  =======  ====================================

The generator runs every case with the nominal set, the early set, the late
set, a set with early host-side and late datapath latencies, and the reverse
set. A case is written only when all five runs give the same outputs, so its
expected results hold for any latency inside the ranges. The control link is
also untrained from the system reset until the training latency has passed,
and cases that use messages therefore start at slot 7.

1.4 Behaviour Rules
-------------------

The specification and the interfaces leave the points below open. The model
and the device follow these rules.

Host port and frames:

- The host port takes no frame until the SDRAM is initialised, about 101 us
  after the release of the system reset at power-up. A frame that ends within
  95 us of the release is ignored whole, without a reply, a count or a fault
  bit, and a frame that starts 125 us or more after it is served.
- ``CONTROL.reset`` takes effect once the frame on the wire has left, and the
  port opens again within 30 us of the write. A frame on the wire in that
  time has no defined outcome, and a frame that starts later is served.
- A frame cut by a receive clock stop is lost without a reply. Frames that
  start after the rx reset has ended are served.
- A reply leaves from the device address as it was when its request arrived,
  so the reply to a REG_WRITE that changes ``MAC_LO`` or ``MAC_HI`` carries
  the old address.
- Runts and frames longer than 1,518 bytes are counted in ``RX_DROPPED``.
- ``RX_SEQ_GAPS`` counts one for every accepted frame whose sequence number
  is not one more than that of the previous accepted frame.
- A request is answered with LENGTH unless its data field is exactly as long
  as its count implies, or 46 bytes when it is shorter than that.
- A count above the frame limit of its opcode is refused as FIELD. The limits
  are 186 register pairs or register addresses, 366 block words, 366 table
  words, 32 grants and 256 words read. A block write beyond word 16,383 of its
  buffer, a table write beyond its table and a memory read beyond word
  0xFFFFFF are refused as FIELD.
- A REG_WRITE or REG_READ with a count of zero is answered OK and does
  nothing else. A BLOCK_WRITE or TABLE_WRITE with a count of zero carries only
  its offset word and writes no data, and is otherwise handled like any other
  write, so the restart flag of a block write applies. A GRANT with a count of
  zero and a MEM_READ of zero words are refused as FIELD.
- A REG_WRITE reply and a TABLE_WRITE reply carry no payload. A block-write
  reply carries the written length for OK, OWNED, GAP and FIELD, and zero
  after a tag mismatch. The model issues writes at once, so its written and
  committed lengths are one value.
- The argument of a GRANT reply is the first result code other than OK in the
  frame, or OK.
- A block write to a datapath-owned buffer is refused before its restart flag
  is applied.
- A buffer is marked lost by every refused write (OWNED or GAP) and unmarked
  by an accepted restart write. A record sets ``lost_frame`` when its buffer
  is marked at retirement.
- A grant whose handset already holds a grant for the same slot is refused as
  FIELD.
- A grant refused at the host port ends in a record with ``refused`` set and
  reason 6, 7 or 8, sent at once.
- TABLE_LOAD is answered when the load ends, with one word that holds zero or
  the failing table's identifier. It is refused as BUSY while a load runs,
  while the datapath is in reset, and from its reset exit until its first slot
  boundary, and a load cut by a datapath reset is answered with BUSY. The
  model takes a load between the end of the reload and that boundary, so no
  case sends one there.
- A slot is coded and sent with the tables it was admitted with. A load that
  starts while an admitted slot is coded changes no datapath copy before the
  last merge of that slot has started.
- Status frames and replies are kept in separate outputs.

Admission and records:

- While a table load runs, or after a reload at reset exit has failed, every
  grant of the slot is refused with reason 5 before its own checks.
- A grant's own checks (reasons 1 and 2) come before the link check (reason
  3), which comes before the SDRAM check (reason 4).
- Only admitted grants are checked against the uplink HARQ cache and written
  into it.
- A grant whose block is incomplete expires at its pass decision, and its
  record is sent then.
- At reset exit the aborted records are sent first and then the expired ones,
  each in slot order and then handset order, all with the new epoch.
- Records do not depend on ``CONTROL.output_enable``. Frames sent while it is
  clear are not in the expected frames.
- ``crc_error`` is set in the sent records of the slot in which the bad
  message reached the datapath, when the record is formed after it.

Resets and the control link:

- ``CONTROL.reset`` returns every host register to its default and clears
  every counter, while the SDRAM keeps its contents. The REG_WRITE that sets
  it gets no reply, and the host port opens again as after power-up.
- A reset of one domain adds no event to a counter or a record flag of
  another domain.
- A stop of the control clock sets ``FAULT.ctl_lost``, and the link trains
  again from the end of the stop.
- The epoch is 0 after the system reset and advances at every datapath reset
  exit, so the first datapath run has epoch 1.
- The datapath's first slot boundary after a reset exit is the next boundary
  of the host slot timer, and the resume slot is the host slot at the exit
  plus 2. The first start after the system reset follows the same rule.
- ``CONTROL.dp_reset`` holds the datapath in reset like a reference loss but
  does not set ``FAULT.ref_lost``.
- ``STATUS.ref_locked`` is set while the reference is present and the
  datapath is out of reset.
- The ``training`` field of a record is 0xF when all lanes are trained and 0
  otherwise. Messages that end while the link is untrained are lost without
  being counted.

UCI messages:

- A message is taken by the datapath at its stamp time plus the message
  latency. A message for slot *n* that arrives in slot *n* - 1 before the
  grants of slot *n* have passed is held until they have.
- A message for a handset without a passed grant of its slot, a message
  for part 3 and a message whose count differs from the grant's are counted
  in ``CTL_DROPPED``. ``CTL_MESSAGES`` counts messages written into a store.
- A message with a bad CRC or a wrong size that reaches a slot in the window
  after a good message of the same part makes that part not valid.
- For each frame and part, the messages held at the frame's merge start and
  stamped no later than one tick after its cut-off decide, the latest of them
  last. The part is placed when that message is good. The frame's late flag
  is set when it is placed late, and also when it is not placed while a good
  message stamped later than that was held.
- The late flag of a part in the record is set when its late-symbol count is
  not zero.
- A lane's ``LANE_HOLD`` bit holds its SDRAM reads while it is set, and a frame
  whose data is not in the ring when its merge starts is padded.

2 Case Files
============

2.1 Folder
----------

A case is a folder under ``tests/cases/`` with the plain-text files listed
below. Lines that begin with ``#`` are comments, fields are separated by
single spaces, and all hexadecimal is lower case without a prefix.

================  ============================================================
File              Content
================  ============================================================
``case.txt``      parameters, one ``key value`` pair a line
``tables.txt``    the host tables, one line per table: ``table`` *id*, then
                  its words as 8 hexadecimal digits each
``stimulus.txt``  one event a line, in time order
``frames.txt``    expected output-link frames, in sending order
``records.txt``   expected status records, in sending order
``replies.txt``   expected reply frames, in sending order
``status.txt``    expected status frames, in sending order
================  ============================================================

The keys of ``case.txt`` are listed below.

====================================  =========================================
Key                                   Value
====================================  =========================================
``first_slot`` *n*                    slot number of the slot that starts at
                                      time 0
``end`` *t*                           time at which the testbench stops
``latency`` *name* *cycles*           latency used for the expected outputs
``underrun`` *slot* *symbol* *hs*     frame that the testbench forces to
                                      underrun (absent in the committed cases)
====================================  =========================================

2.2 Stimulus
------------

A stimulus line holds the time in clk_dp cycles as a signed decimal number,
the kind of event and one hexadecimal field, which is ``-`` for an event
without data and a length in clk_dp cycles for a stop. The kinds are listed
below.

=================  =============================================================
Kind               Event
=================  =============================================================
``eth``            An Ethernet frame starts at the RGMII receive pins. The field
                   holds the frame from the destination address to the FCS,
                   without preamble. Frames never overlap on the wire.
``drop_next_eth``  The next ``eth`` line is not sent.
``ctl``            The last word of a control-link message is sampled at the
                   pins in the tick that contains the time. The field holds
                   every word from the start word 0x5A5A to the CRC word, four
                   digits each. The link is idle between messages.
``ref_loss``       The reference clock stops.
``ref_back``       The reference clock starts again. The first one starts the
                   datapath for the first time.
``ctl_reset``      The control-link clock is interrupted, so the receiver
                   resets and trains again.
``ctl_stop``       The control-link clock is held low for the length in the
                   field.
``rx_stop``        The RGMII receive clock and line are held low for the
                   length in the field. A frame on the wire is cut, and the
                   line is idle when the clock returns.
``end``            The testbench stops.
=================  =============================================================

Control-link times are placed two cycles into their tick, so the stamp of
the message is the time divided by 4 and rounded down.

2.3 Expected Outputs
--------------------

A line of ``frames.txt`` holds the slot number and the symbol, handset,
header cycle and length *D* in beats of the frame in decimal, then the 48-bit
header beat as 12 digits and the payload beats as 12 digits each, the last
beat padded with zeros. *D* is the frame length of the model's schedule, with
the header beat as beat 1. The header beat must leave exactly at its header
cycle. The payload beats must follow in order, and the last of them must
leave no later than beat *D*. Idle beats are allowed between payload beats.

A line of ``records.txt`` holds the four words of a status record as 8 digits
each. A line of ``replies.txt`` or ``status.txt`` holds one transmitted frame
from the destination address to the FCS. Replies and status frames are
compared in their own sending order and in full.

2.4 Cases
---------

The cases are listed below. The committed cases are short enough for a
full-width simulation of the top level, and ``long`` is written on demand
only.

==============  ===========  =======================================================
Case            First slot   Content
==============  ===========  =======================================================
smoke           2            two handsets on two lanes over two slots, small blocks,
                             one on each base graph
drop            2            a dropped block frame found by a GAP refusal and resent
                             before the pass, a grant that expires, writes to owned
                             buffers, two grants on one buffer, a HARQ mismatch,
                             and grants refused as LATE, FIELD and FULL
budget          2            a slot over the SDRAM read budget, a slot over the
                             link, grants refused alone for the map and for
                             segmentation, and an underrun forced by ``LANE_HOLD``
sdram_share     2            every handset at full band in slots 1 to 4 (4.26 Gb/s
                             out, reads of 20,282 words a slot), while blocks of
                             366 words for other buffers arrive at 900 Mb/s from
                             100 us into slot 0 to 300 us into slot 4, each read
                             back by MEM_READ, and no frame is padded
uci             7            ACK placeholders of one and two bits at every
                             modulation order, reserved REs over data and CSI part 2
                             with the ACK present and absent, messages at the
                             cut-off tick and one and two ticks after, a CRC error,
                             stale, early, HARQ-stale and wrong-size messages, and a
                             replacing message
lowqm           2            Qm = 1 and 2 at full band, so frames have idle beats
resume          2            a reference loss with aborted, expired and replayed
                             grants, a late and a good grant taken during the loss,
                             a failed table reload that refuses a slot, and the
                             repaired load
ctl_reset_slot  2            a bad CRC in slot 1, the UCI of slot 2 stored during
                             slot 1, and ``CONTROL.ctl_reset`` held while the
                             records of slot 2 are formed
part3           2            a part 3 message with a good CRC in a running slot
uci_early       2            the ACK and CSI part 2 messages of the next slot
                             for seven handsets sent back to back from 87 us
                             into a slot, before that slot is admitted, and one
                             for the eighth handset, which has no grant there
hold_reset      2            seven frames padded by ``LANE_HOLD`` in one slot, then
                             ``CONTROL.dp_reset`` for 10 us
long            7            ten slots of all eight handsets with random maps, both
                             base graphs, every redundancy version and modulation
                             order, and UCI on most grants
==============  ===========  =======================================================

The cases below each hold one slot at a corner of the coding chain or the
merge schedule (merge_full and rate_above_one hold two), and every frame must
be sent exact and whole.

==================  ===========  ====================================================
Case                First slot   Content
==================  ===========  ====================================================
lifting             2            one block a lane at Zc 32 (graph 1) and Zc 8, 4 and
                                 16 (graph 2), 30 REs in each of 13 symbols
short_blocks        2            lane 0 with 84 blocks of E = 4,056 bits at Qm 8 on
                                 handset 0 and six blocks longer than the ring on
                                 handset 4, full band
rate_above_one      2            two full-band grants on lane 0 at E = 3,744 below
                                 K' = 3,830, refused, and one on lane 1 in the next
                                 slot at E = K' = 3,832, both 12 symbols at Qm 8
merge_narrow        2            eight frames of D = 3 back to back in every symbol
merge_uci           7            eight frames of D = 85 a symbol, each with CSI
                                 part 1 of 600 and part 2 of 4,008 symbols
merge_ptrs          2            3,276 REs at PTRS period 2 and Qm 1 in one symbol
                                 (273 class words), another handset's frame after it
merge_drain         2            a frame of 273 class words (D = 274) in every
                                 symbol, then frames of one class word (D = 2) or
                                 two (D = 3) up to handset 7
merge_uci_qm        7            eight frames of D = 9 or 10 a symbol at Qm 4, 6
                                 and 8, each grant with ACK and both CSI parts at
                                 1,536 symbols
merge_uci_reserved  7            the frames of merge_uci_qm with ACK over reserved
                                 REs on every handset, so that every RE of symbols
                                 3 to 5 takes ACK and CSI part 2 symbols
merge_full          7            eight frames a symbol at Qm 8 that fill the link up
                                 to the link check's limit (D = 527, and 535 in
                                 symbol 0), with data alone in the first slot and
                                 with ACK over reserved REs and both CSI parts at
                                 1,536 symbols in the second
select_tbs          2            tbs_small, tbs_mid and crc_threshold above 2^19 and
                                 the rate thresholds at zero, so every block takes
                                 graph 2 and the 16-bit CRC
select_kb           2            kb_10, kb_9 and kb_8 above 2^31 and rate_low at
                                 1,023, so every block takes graph 2 with Kb = 6
table_load          2            a load of other shifts, CRC polynomials and start
                                 fractions 40 us into a slot whose two full-band
                                 handsets on lane 0 are coded for most of it
==================  ===========  ====================================================

2.5 Generation
--------------

``python3 tests/cases/gen_cases.py`` writes the committed cases into
``tests/cases/``, and ``python3 tests/cases/gen_cases.py --all --out
build/cases`` writes every case, ``long`` included, into ``build/cases/``.
The generator checks that each case shows the features listed for it before
it writes the case, and the model tests check that the committed cases match
the model.

3 Top-Level Testbench
=====================

The top-level testbench runs one case folder against ``ulsch_top`` under
Verilator with timing enabled and a time precision of 1 fs. A wrapper
(``tb_top``) resolves the SDRAM data bus and brings out three probes. A C++
harness drives every input pin, models the board parts at the output pins,
decodes what the device sends and compares it with the case's expected
outputs. All of it lives under ``tests/top/``.

3.1 Board Models
----------------

The harness drives and observes the pins through the models below. Every
input pin changes at its own time on the common femtosecond time base.

==================  ===========================================================
Model               Behaviour at the pins
==================  ===========================================================
Oscillator          ``osc_clk`` at exactly 25 MHz from time 0.
Reference           ``ref_clk`` at exactly 120 MHz, held low until the first
                    ``ref_back`` and between ``ref_loss`` and ``ref_back``.
RGMII receive       ``rgmii_rxc`` at 125 MHz. Each frame gets a preamble of
                    seven 0x55 bytes and the SFD, starts on the first rising
                    edge at or after its case time and keeps a gap of at least
                    12 bytes. Each nibble is set 2 ns before its clock edge.
                    An ``rx_stop`` holds the clock and the line low, drops the
                    rest of a frame on the wire and counts the gap afresh.
RGMII transmit      Nibbles are sampled 2 ns after each ``rgmii_txc`` edge.
Downlink card       Forwarded clock and four lanes, described in Section 3.2.
SDRAM               The part of interface Section 6, described in Section 3.3.
Output link         Each bit is sampled 1 ns after the clock-pair edge that
                    opens it. A beat starts on a high clock bit, and the first
                    set bit of the frame pair after an idle or stopped link
                    fixes the beat boundary.
==================  ===========================================================

3.2 Downlink Card
-----------------

The card model sends 16-bit words on four lanes in the line format of
interface Section 4.1. It sends the idle word 0xEEEE in even word periods and
0x4444 in odd ones, counted from the start of the run, so a message may be
followed by either idle word. A ``ctl`` event is placed so that the word
period that contains its case time, measured on the mean lane skew, holds its
CRC word. A message that would start before the current word, or less than 32
idle words after the previous message, fails the run. A ``ctl_reset`` event
holds the forwarded clock low for 1 us, and a ``ctl_stop`` event for its
length.

The line figures of the card are listed below. The skews are measured from
the forwarded clock edge that opens the bit, and they spread the lanes over
more than two bits, so training needs bit slip as well as delay taps.

==========================  ===================================================
Figure                      Value
==========================  ===================================================
Forwarded clock             200 MHz, 100 ppm fast against the reference
Bit period                  2,499.75 ps
Lane skew, lanes 0 to 3     370 ps, 3,210 ps, 5,830 ps, 1,460 ps
Wander on each lane         15 ps peak, 150 us period, lane phases 1.7 rad apart
Jitter on each lane edge    uniform within 60 ps either side, fixed per edge
==========================  ===================================================

The plusargs ``ctl_wander_ps`` and ``ctl_jitter_ps`` set the wander and the
jitter. Without jitter the simulated eye has no failing tap, so the delay
sweep cannot find the bit edges.

Case time on the control link is taken relative to the datapath's slot
grid. The harness measures the offset of the latest datapath start from the
model grid (Section 3.4) and moves every later message by that offset, so a
message meant for a given frame-timer tick reaches that tick.

3.3 SDRAM Model
---------------

The SDRAM model holds 16 M words of 32 bits in four banks, starting at zero
as the reference model assumes. It takes commands, addresses, masks and
write data as they stand just before each rising ``sdram_clk`` edge, and it
decodes the mode register (burst length 1, 2, 4, 8 or a full page, burst type,
CAS latency 2 or 3, single-location writes). Read data for an edge is driven
from tAC after the previous edge until tOH after its own edge, and the
complement of the word is driven in between, so data sampled outside its
window shows up as a wrong word. Reads honour the two-cycle DQM latency, and
READ, WRITE, BURST TERMINATE and PRECHARGE cut running bursts as the part
does. Auto precharge is modelled.

Every violation of the rules below fails the run. Figures that interface
Section 6 does not give are those of a typical part of the same class and
are marked *typical*.

=============================  =================================================
Rule                           Limit
=============================  =================================================
Power-up wait                  100 us of NOP or INHIBIT after the first clock
                               edge (*typical*)
Initialization                 PRECHARGE of all banks, then two REFRESH and one
                               LOAD MODE in either order, before any ACTIVE,
                               READ, WRITE or BURST TERMINATE
tRCD, tRP                      20 ns
tRAS                           42 ns, also before an auto precharge starts
tRC                            63 ns
tRFC                           70 ns from REFRESH to any command
tRRD                           14 ns (*typical*)
tWR                            2 cycles from the last write data to PRECHARGE
tMRD                           2 cycles from LOAD MODE to any command (*typical*)
Refresh rate                   REFRESH count since initialization never more
                               than one behind the time since initialization
                               divided by 7.8125 us
Bank state                     ACTIVE to an idle bank only, READ and WRITE to
                               an open bank only, REFRESH and LOAD MODE with
                               all banks idle
Bus turn-around                no WRITE while unmasked read data of the edge
                               before it or of its own edge is on the bus
Clock enable                   no command at an edge that follows a low CKE,
                               no CKE fall during a burst, no self refresh
Mode register                  CAS latency 2 or 3, no reserved burst length,
                               reserved bits and bank address zero
Read data window               tAC = 6 ns and tOH = 3 ns (*assumed*), each
                               plus a pad and board round trip of 4.2 ns
                               (*assumed*, inside the range of the timing
                               budget), set by the plusargs
                               ``sdram_access_ps`` and ``sdram_hold_ps``
=============================  =================================================

3.4 Time Base Alignment
-----------------------

The harness places case time 0 at the release of the system reset, seen on
the ``rst_sys`` probe, plus ``first_slot`` slots of 0.5 ms, as Section 1.2
requires. Every stimulus event is placed from there. The ``slot_start`` and
``current_slot`` probes mark each datapath slot boundary. A boundary that does
not follow the previous one by exactly one slot starts a datapath run, and
the harness reports its offset from the model grid in cycles. The offset of
the first run is the difference between the model's assumed start and the
device's real start. It is reported and does not fail the
run by itself.

Each frame takes the slot and boundary of the last ``slot_start`` before its
header beat, and its header cycle is the number of clk_dp cycles from that
boundary to the header beat at the pins. The harness also reports the start
implied by the first frame's header against its expected header time. When
the top level offers no ``slot_start`` probe, slots and header cycles are
taken from that first header instead, which cannot follow a second datapath
run.

3.5 Checks
----------

The checks are listed below. Each expected frame, record, reply and status
frame is one check. Every other line below counts one failure each time it
fires. A run ends with the line ``N passed, N failed`` and exits with 1 on a
failure, 2 on a case file it cannot read and 3 when the watchdog stops it.

===============  ==============================================================
Check            Fails on
===============  ==============================================================
frame            a missing, extra or differing frame of ``frames.txt``, with
                 the header cycle, the first differing header bit and field,
                 and the first differing payload bit, a frame cut by the next
                 header, or a last payload beat after beat *D* of the line
record           a missing, extra or differing record of ``records.txt``,
                 taken from the status frames in order
reply, status    a missing, extra or differing frame of ``replies.txt`` or
                 ``status.txt``, with the first differing bit
olink            a header CRC-8 error, set bits 9:8, an unknown frame code,
                 data on an idle beat or idle link, a payload beat outside a
                 frame, a header inside a frame, a wrong beat count, padding
                 that is not zero, a clock pair out of phase or stopped inside
                 a frame
rgmii            a wrong preamble or SFD, a bad FCS, a frame shorter than 64 or
                 longer than 1,518 bytes, a gap under 12 bytes, TX_ER, a frame
                 still open at the end, a stimulus frame due while
                 ``phy_reset_n`` is low
sdram            a violation of Section 3.3, or no initialization at all
ctl              a message placed late or closer than 32 idle words
case, setup      a case file that cannot be read or holds an unknown key or
                 event, a stimulus event before the reset release, a wrong
                 model time precision, no reset release within 2 ms
watchdog         a run over its wall-time limit (1,800 s unless set), simulated
                 time standing still for 120 s, or no further events
===============  ==============================================================

A transmitted frame with opcode 0xE0 is a status frame, and every other
frame of the protocol is a reply.

The key ``underrun`` of ``case.txt`` is refused as unreadable, because the
testbench has no means to force a frame to underrun.

3.6 Running
-----------

``tests/top/run.sh`` builds the testbench once into ``build/tb/`` and runs
the cases named on its command line, by name under ``tests/cases/`` or by
folder. It exits non-zero on any failure. Each case leaves its log and the
frames, records, replies and status frames it saw, in the case-file formats,
under ``build/tb/top/`` (the variant's folder). The options are listed below.

===================  ==========================================================
Option               Effect
===================  ==========================================================
``--coverage``       line coverage of the whole design, written per case to
                     ``build/tb/top_coverage/CASE.dat``
``--trace FROM:TO``  FST trace of the case cycles FROM to TO
``--timeout S``      wall-time limit per case in seconds
``--loop``           build against the loop-back stand-in instead of the RTL
``--netlist FILE``   build against a synthesized netlist in Verilog
``+name``            plusargs passed to the simulation
===================  ==========================================================

A netlist run (``make gate-smoke``) simulates every cell with the ECP5
models of yosys, except the PLL, edge-clock, I/O-gearing, delay, buffer and
block RAM cells, which take the project's models under
``tests/sim_models/``. The yosys library declares DP16KD as an empty black
box, whose outputs a simulator holds at zero without a warning. The script
``tests/sim_models/gate_library.py`` therefore writes a copy of the library
without the black boxes that a project model replaces, and it stops the
build when any cell of the netlist has no model with a body.

The block RAM model is checked by ``tests/sim_models/run.sh`` against the
source of seven memory styles (``ram_shapes.sv``). They are synthesized as
the design is, and the netlist and the source are run side by side for
40,000 cycles under Verilator and under Icarus, with every read port
compared at each cycle. The synthesized styles must hold block RAMs of 9, 18
and 36 bits, with synchronous and asynchronous output reset, read before
write and initial contents.

Two short cases need the host port and the SDRAM only, as no reference clock
is started. They are written from the reference model by
``tests/top/gen_tb_cases.py`` and are listed below.

==============  ===============================================================
Case            Content
==============  ===============================================================
sdram_read      eight words written to buffer 0 and read back by two MEM_READ
                requests
rx_burst        four pairs of a short and a long block write at the shortest
                gap, then the registers
rx_cut          a 770-byte REG_READ cut after 300 bytes by a 3 us stop of the
                receive clock, then reads 5 us and 100 us after the clock
                returns
system_reset    settings and counters moved from their defaults, a bad FCS, a
                frame for another address, then ``CONTROL.reset`` and the
                registers once the port has opened again
reset_reply     ``CONTROL.reset`` written right behind a read of 186
                registers, so the reply to the read is on the wire when the
                reset is asked for, then the registers 30 us later
mac_change      ``MAC_LO`` and ``MAC_HI`` changed by one REG_WRITE and written
                back by another
power_up        a REG_READ and five block writes at line rate before the SDRAM
                is initialised, then 14 block writes of 366 words at 900 Mb/s
                into one buffer and a MEM_READ of its last words
ctl_crc_reset   a bad CRC followed by ``CONTROL.ctl_reset`` for 10 us, and a
                second one followed by a 20 us stop of the control clock
==============  ===============================================================

``tests/top/coverage.sh`` merges the coverage files of a coverage run and
gives the line coverage of every file under ``rtl/`` and in total.

3.7 Checker Self-Test
---------------------

The checkers are tested against a loop-back stand-in (``loop_top.sv``) that
has the ports of ``ulsch_top``. The stand-in initializes the SDRAM, writes
four words and reads them back, and sends three frames per slot that carry
the read words and the last control-link message. It echoes each Ethernet
frame once the frame has ended and drops a frame that a receive clock stop
has cut. It decodes control-link messages with fixed lane delays and takes
its word lock again from the idle words after a stop of the forwarded clock.

The case ``loop`` is written by ``tests/top/gen_loop_case.py``. Besides
Ethernet frames, status frames and two messages, it holds a 3 us receive
clock stop that cuts a 770-byte REG_READ after 300 bytes, and a control
clock stop of 2,398 cycles between the messages. That stop lasts close to an
odd number of forwarded clock periods (3,997.07), so a receiver that kept
its word lock through it would read the next message half a word off.

``tests/top/selftest.sh`` runs in CI as ``make tb-selftest`` and builds the
stand-in in its own folder (``TB_BUILD``, ``build/tb_selftest`` in CI). It
first requires the committed case to equal what the generator writes. It then
runs the good case, which must pass its 17 checks, and the variants below,
four at a time. Each variant must exit with the status of its check (1, or 2
for a case file that cannot be read, or 3 for the watchdog), report exactly
the failure counts listed and print its own failure line. A stand-in that
cannot be built fails the self-test. It takes about 35 s with the build.

The variants are listed below. The first nine change a copy of the case, and
the others run the committed case with a fault of the stand-in or a limit.

=========================  ==================================  ==================
Variant                    Fault                               Failures
=========================  ==================================  ==================
payload                    one payload bit of a frame changed  frame 1
record                     one record word changed             record 1
late                       *D* of a frame set to 3, below its  frame 1
                           last payload beat 4
extra                      one expected frame removed          frame 1
fcs                        FCS of a stimulus frame broken      rgmii 1, reply 1
ctl_gap                    a message repeated after 25 idle    ctl 1, frame 2
                           words
parse                      an unknown event kind               case 1
stop_length                an ``rx_stop`` of length zero       case 1
missing                    ``replies.txt`` removed             case 1
sdram                      READ one cycle after its ACTIVE     sdram 1
header                     a header CRC bit flipped in slot 2  frame 1, olink 1
cut                        a header sent in place of a         frame 3, olink 2
                           frame's last payload beat
rgmii_gap, rgmii_preamble  TX_EN dropped for one byte of the   record 2, rgmii 4,
                           second echo                         status 2
source                     the first REG_WRITE echoed from a   reply 1
                           source address one bit off, with a
                           fresh FCS
rx_stop                    the cut REG_READ echoed with a      reply 1
                           fresh FCS
ctl_stop                   the word lock kept across the       frame 1
                           control clock stop
timeout                    a wall-time limit of 1 s            watchdog 1
stall                      simulated time stopped at 1 ms,     watchdog 1
                           with a stall limit of 5 s
=========================  ==================================  ==================

4 Structural Check
==================

The control-link gearboxes must leave reset together with their divider
while the edge clock is stopped, which no simulation model shows. The check
``flow/check_gear_reset.sh`` elaborates and flattens the top level with
yosys, so that every alias of a net carries one bit number in the JSON
netlist, and ``tools/check_gear_reset.py`` then requires the following.

- There are four IDDRX2F cells on one edge clock.
- Exactly one CLKDIVF takes that edge clock, and its reset is a net.
- Every IDDRX2F takes the divided clock of that CLKDIVF on SCLK and the
  reset net of that CLKDIVF on RST.

A missing or unreadable netlist fails the check.

The unit-path check (``make unit-paths``) elaborates the scheduler, the lane,
the placement unit and the framer to generic gates with yosys and traces
every input port bit through combinational cells to the output ports.
Flip-flops and synchronous memory reads end a path, and an asynchronous
memory read passes its address to its data. Any input-to-output path that
``constraints/unit_paths.txt`` does not list with a reason fails the check,
and so do an unknown cell type, a missing module and an unreadable netlist.
The list is empty. ``make unit-paths-check`` runs the checker on planted
modules, one of which has a combinational grant and must fail.

5 Flow Transformation Checks
============================

The optional ``RESET_GROUPS`` step of ``flow/synth.sh`` rewrites the
netlist between flip-flop legalisation and mapping. The check
``tests/test_reset_to_logic.py`` (``make reset-logic``) synthesizes a case
of eight flip-flops, one of each synchronous-reset kind that yosys forms
(reset value 0 and 1, reset active high and low, reset over or under the
enable, enable active high and low), rewrites them and requires yosys'
equivalence passes to prove the rewritten netlist equal to the input. It
also requires that a group larger than the limit is kept, that a missing
netlist fails, and that a copy of the step with the reset gates of value 0
swapped is not proved equal.

The domain-reset step of ``flow/synth.sh`` (``flow/domain_reset.py``) gives
every flip-flop of the datapath without a reset the asynchronous reset of its
clock domain. The check ``tests/test_domain_reset.py``
(``make domain-reset``) synthesizes a case with two domains that hold
asynchronous resets (rising edge with reset active high, falling edge with
reset active low), flip-flops without reset with and without an enable
inside and outside the instance ``datapath``, a synchronous-reset flip-flop
and a domain without an asynchronous reset. It requires that exactly the
eight flip-flops without reset inside ``datapath`` in the two reset domains
take their domain's reset net and polarity with reset value 0, that the
others are kept, and that yosys' SAT solver proves by induction that the
rewritten netlist equals the input in every cycle while both resets are
held inactive. A copy of the step that connects the reset to the data input
instead is not proved equal, and a missing netlist or a call without a
prefix fails.
