..
   ---------------------------------------------------------------------------
   lane.rst : out-of-context timing run of one lane
   ---------------------------------------------------------------------------

=============================================
Lane Timing Run
=============================================

1 Result
========

One lane, with segmentation and CRC attach, the LDPC encoder, the rate
matcher and the lane control, was synthesized and placed alone on the
LFE5U-85F, speed grade 8, with the command below, at commit 2e7a358 on seeds 1
to 3.

.. code-block:: text

   tools/ooc_timing.sh lane 160 build/lanetime/ooc rtl/common/ulsch_pkg.sv \
     rtl/lane/lane_crc.sv rtl/lane/seg_crc.sv rtl/lane/rm_ram.sv rtl/lane/rm_divider.sv \
     rtl/lane/rm_setup.sv rtl/lane/rate_matcher.sv rtl/lane/ldpc_tables.sv \
     rtl/lane/ldpc_rotator.sv rtl/lane/ldpc_encoder.sv rtl/lane/lane.sv -- SEED

The report lines of seed 1 are listed below. The first frequency line is the
estimate after placement and the second the result after routing.

.. code-block:: text

   Info: DP16KD: 22/ 208 10%
   Info: TRELLIS_FF: 8292/ 83640 9%
   Info: TRELLIS_COMB: 8415/ 83640 10%
   Info: TRELLIS_RAMW: 159/ 10455 1%
   Info: Max frequency for clock 'clk': 116.20 MHz (FAIL at 160.00 MHz)
   ERROR: Max frequency for clock 'clk': 155.62 MHz (FAIL at 160.00 MHz)

The lane reaches 155.6, 160.1 and 156.6 MHz on seeds 1 to 3, so it fails 160
MHz on seeds 1 and 3. On all three seeds the worst path lies in the
segmentation unit. On seed 1 it runs from the phase register to the settled
flags (seven LUT levels, 4.8 ns of routing), and on seeds 2 and 3 from the
settled flags through the request pick into its carry chain (six LUT levels,
4.8 and 4.9 ns of routing). The segmentation unit passes 160 MHz alone, and
these paths are not changed by the fixes of Section 2.

2 Cause and Fix
===============

With the present encoder the lane first reached 158.0, 162.3 and 151.2 MHz on
seeds 1 to 3. The failing paths were the transport-block CRC step, eight LUT
levels from the piece register to the CRC register, the rate matcher's
row-state write, and its readout decision. Two effects made paths that pass in
each unit alone fail in the lane. The static placer spreads the lane, so most
nets take 0.5 to 1.2 ns. Synthesis maps the flattened lane for the delay of
its deepest path, which is in the encoder (3,489 ps in the mapper's model,
seven LUT levels), and then trades depth for area on every other path up to
that delay. Logic of five LUT levels in the segmentation unit alone came out
at seven in the lane.

The fix forms the units' decisions from registers in as few levels as
possible, and keeps apart in synthesis the structures whose every level is a
single LUT, which the mapper cannot stretch:

- The CRC step is a tree of four LUT levels (select bits, pairs of AND terms,
  sums of four, final sum), kept apart in synthesis.
- Every segmentation flag has a value after a fired piece and a value
  otherwise, both formed from registers, and the piece decision only selects
  one. The next segment's length and flags are held in registers.
- The window shifter has five kept stages of one LUT a bit, and the request
  counters of each handset have their own adders.
- The rate matcher reads out and issues on a registered reading flag, its RE
  count flags and last-word count are registered, and the row pointer has a
  one-hot copy, so the issue decision is an AND-OR of per-row flags.
- A row's next state is written back a stage after its read, its fill count
  is read a stage early, and its words are written on registered per-row
  store flags. The early and late stages are safe because a row has only one
  chunk in flight.
- The set-up divider takes registered operands.

The runs of the lane are listed below (seeds 1 to 3).

=================================================  =========  =========  =========
Change                                             Seed 1     Seed 2     Seed 3
=================================================  =========  =========  =========
Start, encoder of commit 125e486                   158.0      162.3      151.2
CRC step as a four-level tree                      154.2      148.4      143.5
Flags from registers, row write-back a stage late  155.9      161.1      163.8
Kept shifter stages, request counters, reading     157.1      166.9      154.4
One-hot row pointer                                164.5      160.9      158.8
Columns registered before the RAMs (not kept)      162.3      156.6      160.4
Filler segment to the end of the last column       155.9      164.7      162.1
Filler start by one subtraction                    157.9      160.0      170.7
Word writes on per-row store flags                 164.8      163.2      164.0
Area passes of the units, commit 9f29a66           157.4      139.3      163.4
Gates cleared, stalls after divisions (not kept)   151.7      154.2      163.8
Set-up gates cleared from registers                157.4      156.7      159.3
Readout spare and last-nibble flags                155.6      160.1      156.6
Segmentation exit, pick and pop (present)          165.8      150.3      168.3
=================================================  =========  =========  =========

All figures are in MHz. From the one-hot row pointer on, every failing run
failed inside the encoder, on paths of seven LUT levels from its write
counters, its run state and its issue register into its output room and
core-parity registers. These pass at 172 to 177 MHz in the encoder alone, and
in the lane they vary by about 5 MHz from one placement to the next.

After the area passes of the units the lane failed on seeds 1 and 2. On all
three seeds the worst path ran from the rate matcher's set-up step registers
through its issue decision into the synchronous reset (LSR) of the gated
set-up inputs, seven LUT levels with 5.2 ns of routing on seed 2. The clear of
each gated input is now a registered flag (the Rate Matcher Timing Run,
Section 3). The lane then failed on seed 2 in the rate matcher's readout,
through the handset select of the spare flags into the queue counts, and the
spare flag of the reading handset and the last-nibble flag are now registers.
A first version of the set-up fix with two needless stalls, whose netlist
differs from the kept one only in its step table, gave 151.7, 154.2 and 163.8
MHz with its worst paths in the segmentation unit, so placement alone moves a
result by up to 6 MHz.

With the readout fix no worst path lies in the rate matcher. The remaining
failures lie in the segmentation unit (phase to settled flags, request pick,
window shifter into the piece register, segment count into the bit offset) and
in the encoder's pick logic (seven LUT levels, 157.4 and 159.3 MHz on seeds 1
and 3 of the set-up fix). These units were not changed. They pass 160 MHz
alone, and in the lane their failing paths have five to seven LUT levels with
4.6 to 5.3 ns of routing.

A mapping with a delay target (abc9 -D 1500) keeps every path of the lane
within five LUT levels, at 6 to 9 % more TRELLIS_COMB. It gave 166.4, 174.2
and 167.8 MHz with the version of the one-hot row pointer and 163.0, 156.7
and 166.0 MHz with the filler-segment version, so placement still decides the
last few MHz.

3 Area
======

The cells of the lane by unit are listed below, from synthesis of each unit
alone and of the whole lane, next to the requirements' estimates.

=========================  =====  =====  ========  ====  ======  ===============
Unit                       LUT4   CCU2C  DPR16X4   FF    DP16KD  Estimate
=========================  =====  =====  ========  ====  ======  ===============
Segmentation and CRC       1730   134    14        2301  1       600 LUTs, 2 RAMs
LDPC encoder               4927   104    3         4692  9       4,500 LUTs, 4 RAMs
Rate matcher               2183   189    41        2423  12      1,800 LUTs, 12 RAMs
Lane control (remainder)   30     1      40        197   0
Lane                       8870   428    98        9613  22      6,900 LUTs, 18 RAMs
=========================  =====  =====  ========  ====  ======  ===============

At the start the lane took 10,867 TRELLIS_COMB and 9,528 flip-flops with the
same encoder, and 10,680 and 9,613 after the timing fixes. After the area
passes of the units it takes 8,415 TRELLIS_COMB and 8,292 flip-flops
(Section 1).

4 Throughput
============

The lane testbench measures the output rate of two handsets at 256QAM, each
with a transport block of 150,000 bits in 170,352 coded bits (18 blocks of
graph 1 at Zc 384, E = 9,464), with rings that are ready seven cycles in
eight. The requirements ask for 12.2 bits a cycle over both handsets. The
results are listed below.

======================================  ==================  ================
Encoder                                 Rate                Block interval
======================================  ==================  ================
Encoder RTL of commit 125e486           13.55 bits a cycle  710 cycles
Behavioural model, 300-cycle latency    10.49 bits a cycle
Encoder RTL, present units              14.49 bits a cycle
======================================  ==================  ================

At E = 9,464 the lane needs a block every 776 cycles. The encoder takes the
next block's columns while it encodes, one column in each slot between two
rows, and hands over a block every 710 cycles on average. Segmentation
streams a block at 16 bits a cycle in 528 cycles and waits for those slots,
so its own block interval is the encoder's. With segmentation limited to 8
bits a cycle the lane gives 8.68 bits a cycle, and with 12 bits a cycle it
gives 12.83 (the Segmentation and CRC Timing Run, Section 3).

The present units give 14.49 bits a cycle, and gave 14.36 before the fixes
of Section 2, although the rate matcher's set-up now takes 13 cycles more.
