..
   ---------------------------------------------------------------------------
   record.rst : whole-chip place-and-route run record
   ---------------------------------------------------------------------------

=====================================
Whole-Chip Place-and-Route Record
=====================================

1 Result
========

The complete design was synthesized by ``flow/synth.sh`` and placed and
routed by ``flow/pnr.sh SEED`` (``make pnr-seeds``) on the LFE5U-85F, speed
grade 8, CABGA381, against the frozen pin plan, with yosys 0.69 and
nextpnr-ecp5 0.11.1 (static placer). Thirteen runs on five commits up to
05984ce were routed; each met every clock but clk_dp (117.8 MHz at best).

The layout of this record is that of a0b675a. It holds the mends of the
lane input, the code-rate limit and the early UCI messages (61cf0d1), and
breaks every clk_dp path that crossed between two datapath units and came
back in one cycle: the lane's job take is a lane register (7d16e51), the
placement unit's ring inputs and the framer's payload inputs are held in an
input register with a spare whose empty flag is the ready (8cb72c5), and a
lane registers its hold setting before it gates its read request
(abf4440). ``make unit-paths`` now finds no input-to-output path in the
scheduler, the lanes, the placement unit or the framer. The pop of the
segmentation word queue takes its segment, crossing and run terms from one
flag registered ahead, so the queue's enables sit two levels of logic
behind the word flags (a0b675a). Synthesis gives 60,067 LUTs, 57,941
flip-flops and 203 block RAMs.

The layout was routed from a clean worktree of a0b675a with
``flow/synth.sh`` and ``flow/pnr.sh`` of 268ef42 (router option unset),
seeds 1 to 4 side by side and seeds 5 to 8 later beside them. On seeds 3
and 4 the placement picture, summary and crossing check were run by hand
after routing, because ``rsvg-convert`` was not yet installed.

Seed 4 meets every clock, clk_dp at 122.9 MHz against 120 MHz, with no hold
violation and every crossing within its bound, and packs to a bitstream.
Seeds 1, 3 and 6 miss clk_dp at 115.1, 119.4 and 112.4 MHz and meet every
other clock. Seed 8 misses clk_dp at 111.6 MHz and clk_ctl at 97.3 MHz
against 100 MHz, the first miss of a clock other than clk_dp on any routed
run. Every routed seed has no hold violation and every crossing within its
bound. Seeds 2, 5 and 7 had not finished routing when this record was
written (96,822, 86,964 and 67,052 arcs left after 261, 206 and 140
minutes of router1).

Seed 1 was the committed seed when this layout was started. Since it
misses clk_dp, the committed seed is now 4, and the sign-off group of
``make pnr-seeds`` is the committed seed and the three after it (4 to 7).
The group was fixed while seeds 5 to 7 were still routing. Every seed run
on this layout is listed in Section 2.

The layout before, that of 61cf0d1, was routed on seeds 1 to 6. Seeds 2,
3, 5 and 6 missed clk_dp at 116.7, 109.1, 105.4 and 107.2 MHz and met every
other clock, and seeds 1 and 4 were stopped after about 170 minutes of
router1 with 53,910 and 70,128 arcs left. Its worst paths are those that
the mends of a0b675a remove (Section 5).

The design before those mends, synthesized with the domain-reset step and
the datapath reset on a global net (6c6f807), was routed on seeds 2 and 3. Seed 3 meets
every clock, clk_dp at 123.3 MHz against 120 MHz, with no hold violation
and every crossing within its bound; it packs to a bitstream. Seed 2 meets
every clock but clk_dp (114.7 MHz). Seeds 1 and 4 were stopped while still
routing (Section 7). The netlist of 6c6f807 was exported as a clean
worktree of that commit; the runs were made with the options of
``flow/pnr.sh``, from the pack to the end of routing, beside up to ten other
jobs.

2 Runs
======

The routed runs are listed below. Fmax figures are those after routing, in
MHz, and the logic cells are those of packing (83,640 on the device).

=======  ====  ===========  ======  =======  =======  =======  ======  =======  =======
Commit   Seed  Logic cells  clk_dp  clk_sys  clk_ctl  clk_gtx  clk_rx  ref_clk  Minutes
=======  ====  ===========  ======  =======  =======  =======  ======  =======  =======
8716d0a  1     67,350       93.1    145.8    118.8    183.3    163.9   735.8    51
8716d0a  2     67,350       103.0   122.2    110.0    185.6    184.3   601.3    75
3f7d5be  1     66,869       106.8   142.1    122.3    165.1    174.7   739.1    35
3f7d5be  2     66,869       104.7   141.1    125.0    173.7    147.1   412.2    89
3f7d5be  4     66,869       117.8   129.7    104.7    178.4    178.2   578.0    72
bf8ecf4  1     67,633       94.9    122.3    120.6    192.6    203.7   766.3    54
bf8ecf4  2     67,633       91.0    124.8    115.3    183.9    157.1   740.7    58
bf8ecf4  3     67,633       101.7   127.8    123.8    189.9    174.2   613.1    42
bf8ecf4  4     67,633       89.7    132.7    116.7    194.3    184.2   434.4    47
1c2a47c  1     67,648       99.2    149.2    104.5    163.2    171.5   705.7    51
1c2a47c  4     67,648       98.4    127.7    110.4    185.3    177.6   526.0    63
05984ce  1     68,550       105.9   164.3    125.9    171.1    178.9   535.9    37
05984ce  2     68,550       102.3   131.6    102.5    176.7    202.4   768.6    42
6c6f807  2     69,169       114.7   142.9    143.2    185.6    175.6   397.8    114
6c6f807  3     69,169       123.3   163.3    113.9    173.9    168.2   389.4    92
61cf0d1  2     69,972       116.7   139.3    149.6    184.6    166.9   768.6    177
61cf0d1  3     69,972       109.1   147.3    145.9    188.9    163.3   306.8    204
61cf0d1  5     69,972       105.4   125.7    112.4    174.7    177.3   462.5    188
61cf0d1  6     69,972       107.2   140.8    115.1    174.9    185.4   702.2    147
a0b675a  1     70,633       115.1   158.3    114.4    179.0    184.2   614.6    114
a0b675a  3     70,633       119.4   115.9    127.5    176.0    184.0   379.7    91
a0b675a  4     70,633       122.9   141.8    111.6    166.9    187.5   349.5    90
a0b675a  6     70,633       112.4   149.2    123.3    181.1    178.8   628.1    106
a0b675a  8     70,633       111.6   147.9    97.3     172.0    154.1   420.5    160
=======  ====  ===========  ======  =======  =======  =======  ======  =======  =======

The minutes of the 61cf0d1 and a0b675a rows are those of the whole
``flow/pnr.sh`` run, with up to ten runs and other jobs side by side. Of
these, router1 took 143, 172, 146 and 115 minutes on the four 61cf0d1 rows
and 94, 71 and 71 minutes on seeds 1, 3 and 4 of a0b675a. Seeds 6 and 8 took
92 and 141 minutes of router1. The targets are 120 MHz for clk_dp, 100 MHz
for clk_sys and clk_ctl and 125 MHz for clk_gtx and clk_rx (ref_clk is
constrained to 120 MHz). Every clock except clk_dp passes on every run but
seed 8 of a0b675a, which also misses clk_ctl. The minutes run from packing
to the end of routing, with up to eight runs and other jobs sharing the
machine. Seed 3 of commit 3f7d5be was stopped during routing with 262,816
arcs still to route, as its routing made almost no progress. Commit 1c2a47c
is the layout before this round of defect mends, and 05984ce holds the mends
of the table store, the event crossings, the control link and the host port
but not those of the lanes and the placement unit.

The report lines of seed 4 of commit a0b675a are listed below.

.. code-block:: text

   Info:                DP16KD:     203/    208    97%
   Info:            TRELLIS_FF:   57821/  83640    69%
   Info:          TRELLIS_COMB:   70633/  83640    84%
   Info:          TRELLIS_RAMW:    1234/  10455    11%
   Info: Max frequency for clock   '$glbnet$ref_clk$TRELLIS_IO_IN': 349.53 MHz (PASS at 120.00 MHz)
   Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 187.55 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock                 '$glbnet$clk_gtx': 166.94 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock                  '$glbnet$clk_dp': 122.93 MHz (PASS at 120.02 MHz)
   Info: Max frequency for clock                 '$glbnet$clk_ctl': 111.56 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock                 '$glbnet$clk_sys': 141.76 MHz (PASS at 100.00 MHz)

3 Utilization per Unit
======================

The cells of the synthesized netlist of commit a0b675a, the layout of this
record, are counted by the hierarchy prefix of their names
(``flow/pnr_summary.py``). LUTs are LUT4 cells plus two per CCU2C carry
cell, and the estimates are those of the requirements, multiplied by the
instance count. Since the netlist is flattened before mapping, a cell on a
unit boundary can carry the name of either side, so a unit's count is good
to a few percent.

=====================  =====  ======  ========  ======  ======  ========  =======
Unit                   Count  LUTs    Estimate  FFs     DP16KD  Estimate  DPR16X4
=====================  =====  ======  ========  ======  ======  ========  =======
Host port              1      6,409   4,500     6,292   12      12        118
Scheduler              1      3,851   3,500     4,753   16      20        110
Lane                   4      31,127  27,600    33,253  128     72        544
Placement, scrambling  1      15,398  10,000    10,510  41      32        434
Framer                 1      1,357             1,291   4       2         8
Control-link receiver  1      1,204             789     2       6         20
Datapath glue          1      107               253     0                 0
Top level              1      614               800     0       0         0
Total                         60,067            57,941  203               1,234
=====================  =====  ======  ========  ======  ======  ========  =======

The whole design takes 60,067 LUTs against about 48,100, and 203 block RAMs
against 144. The mends since 61cf0d1, mostly the input registers of the
ring and payload hand-offs, added 661 LUTs and 1,089 flip-flops to its
59,406 LUTs and 56,852 flip-flops. At 7eba2e1, before the flip-flop pass and the last mends, it
took 58,523 LUTs and 199 block RAMs, and at 86a43bc, with the first defect
mends alone, 62,124 LUTs, 160 block RAMs and 1,455 distributed RAMs. The
lanes' 128 block RAMs hold the encoders' whole-column stores (11 each), the
row tables, the rate matchers' area parameters and the segmentation input
(two each). The scheduler's distributed RAMs include the grant intake queue.

A TRELLIS_DPR16X4 distributed RAM packs into four logic cells and a write
port that blocks two more, so the 1,234 of them take about 7,400 logic-cell
sites, 2,468 of which the logic-cell count does not show.

4 Floorplan
===========

The placement of seed 4 of commit a0b675a, the committed seed, is shown
below, one square per logic tile, coloured by the unit that holds most of
its cells.

.. image:: placed.png
   :width: 800

The host port lies at the top left beside the SDRAM and RGMII pins, the
scheduler in the upper right and the middle, and the framer at the upper
right beside the output-link banks. The placement unit takes the right
side and reaches into the lower middle. Lane 3 lies in the upper middle,
lane 1 on the left, lane 2 at the lower left and lane 0 in the lower middle
and lower right, split by the placement unit. At 84 % of the logic cells the
placer interleaves the units at their borders.

5 Failing Paths
===============

The worst clk_dp path of every routed run is listed below. Most units pass
160 MHz alone, the lane reaches 156 to 168 MHz and the placement unit 135
to 148 MHz (README, Open), but in the full chip
the static placer spreads each unit over a large part of the die, so a
signal formed through a few LUT levels that fans out to registers placed
apart takes 3 to 7 ns of routing. The worst path changes from seed to seed,
and the slack histograms show between a handful and about two thousand
failing endpoints.

=======  ====  ======  ==========================================================
Commit   Seed  Slack   Worst path and action
=======  ====  ======  ==========================================================
8716d0a  1     -2.41   encoder issue decision ``pick`` (five LUT levels) into
                       the enables of the issue registers, 7.0 ns on one net;
                       decided a cycle ahead in registers since cca9289
8716d0a  2     -1.38   rate matcher set-up, issue decision into the synchronous
                       resets of the gated operand registers; clears taken from
                       registers since 7228d02
3f7d5be  1     -1.03   segmentation CRC engine, step-width register through the
                       table addresses and a distributed-RAM read into the CRC
                       register, 8.2 ns of routing; not changed
3f7d5be  2     -1.22   encoder issue decision, as on 8716d0a seed 1
3f7d5be  4     -0.16   framer read decision into the payload RAM's clock
                       enable, 3.5 ns on one net; RAM read in every cycle since
                       801ab36, not yet placed and routed
bf8ecf4  1     -2.21   scheduler ``class_last`` through the placement unit's
                       class start into its frame-queue refill, as on seed 3
bf8ecf4  2     -2.66   segmentation CRC engine, as on 3f7d5be seed 1, with
                       6.1 ns on the step-width net
bf8ecf4  3     -1.50   scheduler ``class_last`` through the placement unit's
                       class start into its frame-queue refill, 9.8 ns across
                       two units; not changed
bf8ecf4  4     -2.81   segmentation CRC engine, as on 3f7d5be seed 1, with
                       4.9 ns on the step-width net; not changed
1c2a47c  1     -1.75   segmentation CRC engine, 4.7 ns from the step-width
                       register to a table address; since e5f3022 the table
                       addresses take the register and data alone and the
                       step width only picks between two finished sums
1c2a47c  4     -1.83   segmentation CRC engine, as on seed 1, 5.0 ns
05984ce  1     -1.11   table words from the crossing FIFO through the table
                       consumers back into its read pointer; each taken word
                       is registered before it fans out since 4159b89
05984ce  2     -1.44   segmentation CRC engine, as on 1c2a47c seed 1
                       (05984ce precedes e5f3022)
61cf0d1  2     -0.24   segmentation of lane 0, from the piece decision
                       through ``fire`` and ``pop`` into the enables of the
                       fetch window, 7.1 ns of routing over one lane's area;
                       the pop's other terms come from one flag registered
                       ahead since a0b675a
61cf0d1  3     -0.83   lane 3's rate-matcher output through the placement
                       unit's ring accept and back into the rate matcher's
                       output registers, the ring hand-off crossing between
                       the two units twice; ring ready from a register since
                       8cb72c5
61cf0d1  5     -1.16   scheduler job register through lane 3's job count
                       and lane 2's ``job_taken`` into its job count, two
                       crossings between scheduler and lanes; the take is a
                       lane register since 7d16e51
61cf0d1  6     -1.00   scheduler job register through lane 3's job count
                       back into the scheduler's state and lane 3's job
                       registers, as on seed 5
a0b675a  1     -0.36   lane 3's transport-block CRC engine, from a piece-data
                       register through a table address and a distributed-RAM
                       table placed about 37 tiles from the engine back into
                       the CRC register, 7.4 ns of routing; not changed
a0b675a  3     -0.04   control-link message FIFO, from the synchronized write
                       pointer through the FIFO's distributed-RAM read into
                       the placement unit's message intake and the enables of
                       its header registers, 7.1 ns of routing; not changed
a0b675a  4     +0.20   met; worst path inside the placement unit's part
                       source, from its take state through a carry chain into
                       the ready of the part window
a0b675a  6     -0.57   lane 2's segmentation, from the bit-offset register
                       through the piece decision into the next bit offset,
                       three hops of 1.5 to 2.7 ns over the lane's area;
                       not changed
a0b675a  8     -0.63   the scheduler's set-up register into the placement
                       unit's set-up queue, six LUT levels to the enable of
                       its job lines, 7.3 ns of routing; not changed
=======  ====  ======  ==========================================================

On seed 8 clk_ctl also misses, by 0.28 ns: the control-link receiver's
ring read pointer reaches a LUT placed about 60 tiles away and comes back
into the read address, 8.3 ns of routing.

Closing the clock needs either fewer logic levels on the nets that fan out
far, replicated registers that synthesis does not merge, or a floorplan that
keeps each unit together. A first test of one region constraint on a lane
placed alone did not finish placement within 11 minutes with either placer,
and its region may have held too few block RAMs. It was not pursued.

6 Cross-Clock Paths
===================

nextpnr reports the worst path between every pair of clocks. The bound
applied by ``tools/check_crossings.py`` is one period of the faster clock of
the pair, which covers a Gray-coded pointer and a synchronizer input. The
worst delays of seed 4 of commit a0b675a are listed below. Seeds 1 and 3 of
it keep every crossing within its bound too (clk_sys to clk_dp 5.64 and
6.46 ns against 8.33 ns), and so did every routed seed of 61cf0d1 (4.57
to 4.98 ns) and of 6c6f807 (7.07 and 6.43 ns).

.. code-block:: text

   From       To          Delay ns  Bound ns  Result
   clk_ctl    clk_dp          2.08      8.33  pass
   clk_ctl    clk_sys         2.67     10.00  pass
   clk_dp     clk_ctl         1.89      8.33  pass
   clk_dp     clk_sys         2.22      8.33  pass
   clk_gtx    clk_sys         1.85      8.00  pass
   clk_sys    <async>         3.34         -  asynchronous endpoint, not bounded
   clk_sys    clk_ctl         4.46     10.00  pass
   clk_sys    clk_dp          4.46      8.33  pass
   clk_sys    clk_gtx         3.98      8.00  pass
   clk_sys    ref_clk         1.89      8.33  pass
   clk_sys    rgmii_rxc       3.42      8.00  pass
   ref_clk    clk_sys         1.41      8.33  pass
   rgmii_rxc  clk_sys         2.04      8.00  pass
   hold: no violation reported  pass

The path from clk_sys to an asynchronous endpoint ends in the asynchronous
reset input of a reset synchronizer or an output enable, and carries no
bound.

7 Placement of the Mended Design
================================

The mends of the lanes and the placement unit grew the design by about
5,300 LUTs. Its placement attempts are listed below. Every static run spread
the cells within 5 to 25 minutes, with the same overlap as the runs that
placed (COMB 10 %, FF 3 % at the end of spreading), and then stayed in strict
legalisation until it was stopped. The LUT sites count the logic cells plus
two for each distributed-RAM write port, and the flip-flop share is that of
the device's 83,640 flip-flops.

=======  ======  ======  ===========  =============  =====  ======  ====================================
Commit   Seeds   Placer  Logic cells  LUT sites      FFs    DP16KD  Stopped after
=======  ======  ======  ===========  =============  =====  ======  ====================================
1c2a47c  1, 4    static  67,648       70,320 (84 %)  66 %   160     placed
05984ce  1, 2    static  68,550       71,246 (85 %)         160     placed
95d9d35  1 to 4  static  72,206       75,116 (90 %)         160     37 min legalising
ac71e32  1 to 4  static  73,055       75,965 (91 %)         160     50 to 66 min legalising
ac71e32  1       HeAP    73,055       75,965 (91 %)         160     64 min, 6 iterations
86a43bc  1 to 4  static  74,088       76,998 (92 %)  71 %   160     91 min legalising
trial    1 to 3  static  72,607       74,767 (89 %)         205     75 min legalising
1b80ba3  1       HeAP    74,088       76,998 (92 %)  71 %   160     39 min, 3 iterations
merge    1, 2    static  68,451       70,361 (84 %)  72 %   186     195 min legalising
merge    1       HeAP    68,451       70,361 (84 %)  72 %   186     error, see below
merge    1       HeAP    68,451       70,361 (84 %)  72 %   186     52 min, 1 iteration
7eba2e1  1 to 4  static  68,731       71,101 (85 %)  70 %   199     101 min legalising
7eba2e1  1 to 3  static  68,779       71,149 (85 %)  70 %   199     61 min legalising, reset groups to 4
7eba2e1  1, 2    static  71,041       73,411 (88 %)  70 %   199     36 min legalising, reset groups to 16
7eba2e1  1, 2    static  68,757       71,127 (85 %)  70 %   199     43 min legalising, domain reset in every domain
7eba2e1  1       static  68,813       71,183 (85 %)  70 %   199     30 min legalising, domain reset
7eba2e1  1       static  68,950       71,320 (85 %)  70 %   199     30 min legalising, domain reset, groups to 8
7eba2e1  1       HeAP    68,950       71,320 (85 %)  70 %   199     error in iteration 2, as the last
7eba2e1  1       HeAP    68,950       71,320 (85 %)  70 %   199     15 min in iteration 2, no attempt limit
7eba2e1  1       SA      68,950       71,320 (85 %)  70 %   199     29 min at 126,000 of 129,222 cells placed
77f0b7d  1, 2    static  68,919       71,289 (85 %)  69 %   199     placed; routing stopped, see below
77f0b7d  1       HeAP    68,919       71,289 (85 %)  69 %   199     placed; routing stopped, see below
2dcb17a  1, 2    static  69,070       71,440 (85 %)  68 %   199     44 min legalising, flow of 7eba2e1
00dc407  1 to 3  static  69,281       71,651 (86 %)  68 %   199     placed; routing stopped, see below
00dc407  1, 2    static  69,281       71,651 (86 %)  68 %   199     placed; DCCA by netlist edit, routing stopped
00dc407  1, 3    static  69,281       71,651 (86 %)  68 %   199     router2 stopped, see below
6c6f807  2, 3    static  69,169       71,539 (86 %)  68 %   199     routed
61cf0d1  1 to 6  static  69,972       72,440 (87 %)  68 %   203     placed in about 30 min; see Section 1
a0b675a  1 to 8  static  70,633       73,101 (87 %)  69 %   203     placed in about 20 min; see Section 1
a0b675a  1 to 4  static  70,633       73,101 (87 %)  69 %   203     router2 stopped, see below
=======  ======  ======  ===========  =============  =====  ======  ====================================

The legaliser places the largest macros first and searches ever wider
windows for a free site of a matching control set, ripping up cells when it
has to. At 84 and 85 % of the LUT sites with about 66 % of the flip-flops it
finished within the placement time of the routed runs. From 89 % of the LUT
sites on it ran for the times above without a result, and the HeAP placer
needed 2 to 18 minutes for each of its spreading iterations. The trial row
is 86a43bc with 378 distributed RAMs of registered read mapped into 45 idle
block RAMs by a ``ram_style`` attribute, which was not kept.

The merge rows are a trial merge of abc8333 with the four area passes as
they stood, the host port's still with its crossing handshakes. It is back
at the LUT share of 1c2a47c, but it holds 61,025 flip-flops against 55,372.
In the nextpnr source read for this record, flip-flops may share a PLC only
on one clock and one LSR net, and a slice only on one clock enable. Grouping the flip-flops of each netlist
by clock, LSR net and reset mode, and each group by clock enable into
slices, the PLCs needed at the least are 68.9 % of the device's 10,455 at
1c2a47c, 75.9 % for the trial merge and 73.5 % at 7eba2e1. A HeAP run of
the trial merge ended with the error below, on a flip-flop of a group of
five that shares a synchronous reset net with no other flip-flop and so
needs a PLC free of other flip-flops.

.. code-block:: text

   ERROR: Unable to find legal placement for cell
   'datapath.lanes[0].lane.window.upper_first_TRELLIS_FF_Q_5' of type
   'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

The second HeAP run of the merge, with no limit on the attempts, spent
945 s on its first iteration and was stopped. The flip-flops grew again
with the lane's job queue in registers (466 a lane), which was taken back
for 7eba2e1. The last two rows are 7eba2e1 synthesized with
``RESET_GROUPS=4`` and ``RESET_GROUPS=16``, which turn the synchronous reset
of every group of at most that many flip-flops on one clock and reset net
into a gate on D by ``flow/reset_to_logic.py`` between flip-flop
legalisation and mapping. Groups of at most four (147 groups, 292
flip-flops) cost 56 LUTs and left 93 groups of at most eight flip-flops
where there were 240. Groups of at most sixteen (361 groups, 2,907
flip-flops) cost 2,318 LUTs, left 15, and took the PLCs needed from 73.5 %
to 71.9 %. None of the nine runs of 7eba2e1 finished legalisation; all were
stopped together, with the merge runs, when this record was written.

The legaliser takes every cell in turn and gives up a search only when a
legal site is found. A flip-flop whose clock and LSR net no other
flip-flop of a PLC shares can only go to a PLC that holds no other
flip-flop, and once the cells placed before it have left no such PLC the
search does not end. This is the reading of the runs above, not a
measurement of the legaliser's state.

The rows from the tenth 7eba2e1 row on test that reading. A flip-flop
without reset and one with the domain's asynchronous reset cannot share a
PLC, and at 7eba2e1 the clk_dp domain held 37,294 of the first kind and
5,978 of the second, mixed throughout every unit. ``flow/domain_reset.py``
gives every flip-flop without reset its domain's asynchronous reset before
the flip-flops are mapped: in every domain for the row marked so, and only
under the ``datapath`` instance, where no crossing cell lies, for the
others. The datapath's clk_dp flip-flops then form one control set of about
43,000. With the small reset groups into logic as well (groups of at most 8,
630 flip-flops, 137 LUTs), the PLCs needed at the least fell from 73.5 % to
72.2 %. The static runs still did not finish legalisation, HeAP with its
default attempt limit stopped in its second iteration on a flip-flop of the
encoder's 384-bit injection register, whose synchronous clear is a control
set of its own, and the annealing placer's initial placement stalled with
3,222 cells left.

The flip-flop pass of runs/ooc/area_pass.rst, Section 6, then took 1,564
flip-flops out of the encoders (77f0b7d) and 762 out of the shared fetch
(2dcb17a). With both flow steps, the netlists of 77f0b7d and of 00dc407 (the
RTL of 2dcb17a) legalised on every static seed within 15 minutes of the
start, and HeAP placed 77f0b7d in 18 iterations. 2dcb17a with the flow of
7eba2e1, without the two steps (68 % of the flip-flops, 70.7 % of the PLCs
needed), was still legalising after 44 minutes on both seeds. Both the
flip-flop pass and the flow steps were needed.

These placements did not route. The clk_dp reset now reached about 42,000
flip-flops in every PLC of the datapath through the fabric, and router1
slowed to 100 to 270 s for each thousand of its iterations; the six router1
runs were stopped after 14 to 67 minutes of routing with 248,000 to 336,000
of about 350,000 arcs left. With the reset carried on a global net by a DCCA
after its synchronizer, first by an edit of the netlist of 00dc407 and then
in the RTL (6c6f807), 25,000 arcs fewer are left to the router, and
seeds 2 and 3 of 6c6f807 routed (Section 2). router2 on two seeds of the
edited netlist cut the overused wires from 106,714 to about 17,000 in
eleven iterations of about a minute, then no further in eight more, and was
stopped.

Since router1 took two to three hours on some seeds of 61cf0d1, router2 was
run on seeds 1 to 4 of a0b675a beside the router1 runs
(``ROUTER=router2 flow/pnr.sh``). On every seed the overused wires fell from
about 111,000 in the first iteration to a least of 22,000 to 42,000 in
iterations 6 to 9, then rose again in every iteration after it, to 40,000
to 62,000 by iteration 15 to 19. The router2 runs were stopped after about
35 minutes of routing, and router1 went on to finish seeds 3 and 4 in 71
minutes. router1 stays the flow's router.

8 Area History
==============

The design first packed to more than twice the device. The area passes that
brought it onto the device are listed below, by packing of whole-chip
synthesis.

==========  ============  ==========  ==============================================
Commit      Logic cells   Share       Change
==========  ============  ==========  ==============================================
ea98b68     169,242       202 %       per-handset placement, per-lane scramblers
5f78ea7     84,066        100.5 %     one shared placement and scrambling unit
fd8a054     78,891        94 %        design flattened before mapping
8716d0a     67,350        81 %        area passes of every unit
3f7d5be     66,869        80 %        host port, rate matcher and encoder passes
1c2a47c     67,648        81 %        before the defect mends of this layout
86a43bc     74,088        88 %        lane and placement-unit defect mends
abc8333     72,395        87 %        eight registered-read memories into block RAM
7eba2e1     68,731        82 %        area passes, whole-column encoder stores
==========  ============  ==========  ==============================================

A first placement of the 94 % netlist (commit fd8a054, seed 1) spread the
cells in 13 minutes but had not finished strict legalisation after a further
35 minutes and was stopped.

9 Structure Run
===============

Before the host port, placement units, scramblers and encoders were written,
the same flow was run with small stand-ins in their place, so that the
clocking and every I/O cell were placed and routed on the frozen pins. Every
clock passed except clk_dp (104.6 MHz), on a chain of seven unregistered
16-bit adders in the datapath integration that has since been registered.
Every PLL, edge-clock and divider frequency is derived by nextpnr from the
four FREQUENCY PORT constraints of the pin plan (240 MHz for ``eclk_out``,
200 MHz for ``eclk_ctl``, 120 MHz for ``clk_dp`` and 100 MHz for
``clk_ctl``). Every I/O register and gearbox is packed into the I/O logic,
50 IOLOGIC and 36 SIOLOGIC sites.
