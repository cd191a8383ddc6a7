..
   ---------------------------------------------------------------------------
   design_review.rst : review findings, fixes and the tests that cover them
   ---------------------------------------------------------------------------

=====================================
Design Review Table
=====================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it.
Rows R18 to R22 were found later by the model checks of the ownership
protocol and the SDRAM arbiter pipeline.
Each finding below has a failing case, a severity, the fix that the
specification now carries, and the test or run that covers it. The status
column says how far that test or run has got on the design as it stands,
and what was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Reference lost with both pointers of a 16-deep grant FIFO at 21. The
       clk_dp reader restarts at 0 and the clk_sys writer stays at 21, so 21
       stale grants replay. The status FIFO shows phantom records, and a
       control-link reset alone replays old ACK messages.
     - high
     - Every crossing FIFO is reset as a whole. Pointers clear synchronously
       in each domain while either side is down, and neither side transfers
       until both are up (``async_fifo``). SDRAM requests carry the epoch.
     - Top-level test of each reset alone in mid-traffic, with an access in
       the first cycle after it ends.
     - FIFO testbench passes (three clock ratios, stopped clock, three planted
       faults caught). Top-level resume case passes with the datapath reset
       and FIFO clear in mid-traffic (203 checks, commit 546c36b). Resets of
       the other domains alone in the top level not run.
   * - R2
     - Reference lost 0.4 ms into slot n after the grants of slot n + 1 were
       taken. They are wiped, slot n + 1 goes out empty and their buffers are
       never released.
     - high
     - Grants stay in the host-side queues until a status record retires
       them and are passed again after the reload. UCI from before the reset
       is reported missing (specification, Section 7.2).
     - Top-level reference-loss test in mid-slot, comparing resumed slots,
       records and buffer ownership with the model. Model test of resume.
     - Model test passes. Top-level resume case passes (203 checks, commit
       546c36b).
   * - R3
     - Frame 5 of a 12-frame block is lost. The buffer became datapath-owned
       when the grant arrived, so the resend is refused and every handset
       stalls behind the grant in one queue.
     - high
     - Ownership moves only when a grant passes with its block complete.
       Writes beyond the written length are refused as GAP, so a loss shows
       at once. Grants expire at the lead time, queues are per handset, and a
       grant for a started slot is refused.
     - Ownership model (model checking). Top-level case with a dropped frame,
       a resend before the grant passes and an expired grant.
     - Ownership model passes. Top-level drop case passes (127 checks,
       commit 399889c).
   * - R4
     - 900 Mb/s of blocks sent as versions 0 and 2 at rate 0.45 needs
       2.7 Gb/s of SDRAM against 2.24 Gb/s, and the rings underrun unflagged.
     - high
     - Reads equal output rate times mean code rate. 4 Gb/s is sustained at a
       mean code rate of 0.335 or less with 0.9 Gb/s of writes. Slots are
       admitted against a read budget, and an underrun is padded and flagged.
     - Full-length run at 4 Gb/s at the requirements' operating point, and a
       top-level case of a refused over-budget slot and a forced underrun.
     - Top-level budget case passes (113 checks, commit 399889c).
       Full-length 4 Gb/s run not run.
   * - R5
     - One ACK bit at Qm = 4 is coded [a, y, x, x]. Plain bits cannot carry x
       and y, so three of the four bits follow the scrambling sequence.
     - high
     - UCI is carried as 2-bit symbols and the scrambler applies the x and y
       rules.
     - Model and placement-plus-scrambler cases with 1- and 2-bit ACK and CSI
       part 1 at every Qm.
     - Model tests and the shared placement and scrambling testbench cases
       pass (commit 98a373b).
   * - R6
     - With one ACK bit, CSI part 1 and a CSI part 2 reaching the reserved
       symbols, reserved REs lie over data and over CSI part 2. A 2-bit class
       cannot tell them apart and a pointer slips by Qm bits.
     - high
     - 3-bit class with seven values. Class store of 157,248 bits.
     - Model and top-level case with reserved REs over data and over CSI part
       2, ACK present and absent.
     - Model tests and the shared placement testbench cases pass. Top-level
       uci case, with reserved REs over data and CSI part 2 in one slot, ACK
       present and absent, passes (364 checks, commit 3f7d5be).
   * - R7
     - A legal 1,728-bit CSI part 2 with a large offset codes to 37,216 bits,
       more than the placement unit's two RAMs.
     - high
     - A limit of 4,608 coded UCI symbols per handset and slot. The host port
       refuses a grant above it, since UCI sizes travel in the grant.
     - Case at the limit and a refused grant just above it.
     - Model test of the refused grant passes.
   * - R8
     - Stamping after the CRC and the FIFO adds 2 to 3 cycles plus the
       message length, so a bit at the deadline is placed in one clock phase
       and refused in another.
     - medium
     - The stamp is taken at the last word at the pins against a Gray copy of
       the frame timer and corrected by the fixed pipeline depth. Resolution
       one tick of 33.3 ns. A stamp one tick late is placed and flagged.
     - Top-level cases at the deadline and one and two ticks after, with
       drifting clocks, for the first and last handset of a symbol.
     - Receiver testbench stamp checks pass. Top-level uci case passes (364
       checks, commit 3f7d5be) with stamps at the cut-off tick and one and two
       ticks after, for handset 0 only.
   * - R9
     - A control-link reset alone starts a sweep, but the card sends its
       training word only at start-up, so no window is found.
     - high
     - The idle word is the training pattern, and the start word never
       appears in idle.
     - Top-level test of a control-link reset in mid-traffic with skewed
       pairs.
     - Receiver testbench retrains after a reset in mid-traffic.
   * - R10
     - At Qm = 2 the merge gives 24 bits per cycle and the modulator reads the
       empty beats as payload.
     - medium
     - A 4-bit frame code on every beat marks header, payload, last and idle.
     - Top-level cases at Qm = 1 and 2 at full band.
     - Top-level lowqm case passes (87 checks, commit 399889c).
   * - R11
     - Four data pairs and no clock. A delay trained against a clock 100 ppm
       away loses a quarter unit interval in 6.25 us.
     - medium
     - A forwarded clock pair beside the data pairs, recorded as an
       assumption of the pinout and the interface.
     - Pin plan and interface document, drifting-clock testbench.
     - Pin plan done. Receiver testbench with 100 ppm drift passes.
   * - R12
     - Handsets 0 and 4 share lane 0, each with one QPSK code block of
       E = 85,176 bits. Handset 0's ring holds 36,864 bits, so the lane stalls
       on it for eight frames and handset 4 underruns for seven symbols.
     - high
     - Each lane keeps a job, segmentation context, three circular buffers and
       a rate-matcher context per handset, and the rate matcher switches
       handset when a ring is full (specification, Section 5.5).
     - Lane testbench with a long block on one handset and data due on the
       other.
     - Lane testbench long-block case passes.
   * - R13
     - A message arrives while tap 55 is tested, so the tap fails and the
       passing window 20 to 90 splits in two. The sample lands 17 taps from
       an edge instead of 35.
     - high
     - Messages are separated by at least 32 idle words, and a tap passes if
       32 clean idle words are seen in a dwell of 2,048 words, which always
       holds a whole gap.
     - Control-link receiver testbench training under live messages.
     - Receiver testbench trains to the window centre under live messages.
   * - R14
     - Slot 100's record is still in the status FIFO when the reference
       fails. Recovery continues from slot 101, so slot 100's grants are never
       retired and their buffers stay locked.
     - high
     - After a datapath reset, every passed and unretired grant of a slot
       before the resume slot is retired with ``aborted`` and its buffer is
       released (specification, Section 7.2).
     - Model test of resume. Top-level case with the reference lost between
       a slot's last frame and its record.
     - Model test passes. Top-level resume case passes (203 checks, commit
       546c36b). Whether its loss falls between a slot's last frame and its
       record was not checked.
   * - R15
     - The reference is lost for 10 ms. The downlink card moves on 20 slots
       but the datapath resumes at the slot it stopped in, and the offset
       never closes.
     - high
     - A host-side slot timer runs through the loss. The resume slot is its
       slot + 2, and grants of the slots passed meanwhile expire.
     - Model test of resume after a long loss.
     - Model test passes.
   * - R16
     - The datapath reset clears FIFO pointers asynchronously while the host
       side samples them, so host registers see old and new flags at once.
     - high
     - Pointers never take an asynchronous reset. They clear synchronously
       while a side is down, the host side stops and clears its halves
       before the datapath reset is asserted, and each side waits four cycles
       after the far side is back.
     - FIFO testbench with resets of either side at random cycles in
       mid-traffic.
     - FIFO testbench passes and catches three planted faults.
   * - R17
     - Slot N's UCI reaches symbol 13 while slot N + 1's arrives 100 us
       before that slot. A store sized for one slot loses one of them.
     - high
     - The UCI store holds two slots at the limit (one RAM per placement
       unit). Messages are accepted for the running and the next slot only,
       and earlier ones are counted.
     - Placement testbench with two slots at the limit live at once.
     - Shared placement testbench case with two slots at the limit passes.
   * - R18
     - A restart write of chunk 0 is accepted and still queued when chunk 1
       arrives. Chunk 1 is refused as GAP with length 0, because the
       committed length counts only issued words, although nothing was lost.
     - medium
     - Each buffer keeps a written length for the GAP check and the replies,
       and the committed length for the grant pass (specification, Section
       8.1).
     - Ownership model. Directed host-port case from the counterexample.
     - Model passes. Host-port testbench replays the system cases of the
       model check.
   * - R19
     - Chunks 0 and 1 of block 1 are queued when block 2's restart is
       accepted. When they issue, block 1's writes raise the committed length
       again, and a grant passes with chunk 0 of block 2 and chunk 1 of
       block 1.
     - high
     - The restart clears the committed length when the restart write issues
       from the queue, in queue order.
     - Ownership model. Directed host-port case from the counterexample.
     - Model passes. Host-port testbench replays the system cases of the
       model check.
   * - R20
     - Block 2's restart frame is lost, so its chunk 1 is taken as the rest of
       block 1 and a queued grant passes with a mixed block. The same happens
       after a restart refused as OWNED once the buffer returns.
     - high
     - A block tag in the block-write offset word. A restart sets the
       buffer's tag, and a write with another tag is refused as GAP with
       length 0.
     - Ownership model. Model test of the tag rule. Directed host-port case.
     - Model passes, model test passes. Host-port testbench replays the
       system cases of the model check.
   * - R21
     - Two grants for one handset and slot both pass, and the datapath gets
       two jobs for one handset and slot.
     - medium
     - The second grant is refused as FIELD.
     - Ownership model. Model test.
     - Model passes, model test passes.
   * - R22
     - Read data on DQ in cycle 7 meets a WRITE issued in cycle 6.
     - high
     - A WRITE waits until CAS latency + 2 cycles after the last READ.
     - Arbiter model. SDRAM controller testbench with bus-contention check.
     - Model passes. SDRAM testbench replays the arbiter cases.
