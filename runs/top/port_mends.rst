..
   ---------------------------------------------------------------------------
   port_mends.rst : lane input, code-rate limit and early UCI runs
   ---------------------------------------------------------------------------

=============================================
Lane Input, Code-Rate and Early-Message Runs
=============================================

1 Lane Input While Blocks Are Written
=====================================

With every handset at full band (4.26 Gb/s, 20,282 read words a slot
against the budget of 20,937) and block writes at 900 Mb/s, handset 0 on
lane 0 needs 990 words of its block in every 50 us of the slot. On d7809a7
the SDRAM arbiter served the four lane ports round robin, one burst each in
turn with the write side, and each handset held 256 words of input, so a
lane whose handsets need more than a quarter of the reads fell behind and
segmentation waited for data. The words read for handset 0 and the cycles
that segmentation waited are listed below for one run, in 50 us windows
from 34 us into the slot.

=======  ====================================================  =====================================================
RTL      Words read per window                                 Segmentation stall cycles per window
=======  ====================================================  =====================================================
d7809a7  704, 552, 856, 928, 1,440, 1,152, 1,059, 861, 1,056,  8, 280, 1,175, 1,192, 277, 436, 918, 8, 2,174, 50
         1,152
5b3a754  704, 832, 704, 832, 1,312, 1,266, 913, 733, 1,152,    8, 9, 8, 135, 1,487, 22, 13, 8, 92, 28
         1,472
=======  ====================================================  =====================================================

A lane now raises ``read_urgent`` while a handset has a burst outstanding
and fewer than 128 landed words ahead of segmentation, and the arbiter
serves urgent ports first on the lane side. Each handset holds 512 words
(two DP16KD a lane) and keeps up to 16 bursts ahead (design document,
Section 2.3.3). Neither change alone was enough, as the reproducer runs
below show (16 write phases and seeds a row, Qm 6 on handsets 1 to 7).

=========================  ==============  ==============
RTL                        Runs padded     Frames padded
=========================  ==============  ==============
d7809a7                    16 of 16        25
Urgent ports only          3 of 16
Larger input only          16 of 16        58
5b3a754 and a3c7768        0 of 16         0
=========================  ==============  ==============

Averaged over the 16 runs, lane 0 waited 5,939 cycles a slot before and
1,625 after. One wait of about 1,500 cycles is left where all four lanes
read at once with the bus 87 % busy. It pads no frame, but its margin is
the SDRAM bandwidth. Urgent reads were also tried ahead of the write side,
at most two urgent bursts for each write burst. Block writes were then lost,
because the host port holds a MEM_READ until its block is written and the
receive buffer overflowed, so the write side keeps its turn.

The committed case ``sdram_share`` (four slots, 170 block writes at
899.8 Mb/s) fails on d7809a7 with 839 passed and 11 failed, four frames of
handset 0 padded, and passes on 61cf0d1 with 850 passed, 0 failed. Of the
write phases tried for it, the two-slot variants padded in 5 of 9 and the
four-slot variants in 10 of 10. The SDRAM unit testbench keeps lane 0
urgent while the write queue and lanes 1 to 3 are saturated: its longest
wait is 124 cycles against a bound of 130, and 348 cycles with urgency not
driven.

2 Code Rate Above One
=====================

Segmentation takes 16 bits a cycle and about 67 cycles a block, so a lane
sustains 16 E / (K' + 1,072) bits a cycle. Two full-band graph-2 grants on
lane 0 with E = 3,744 below K' = 3,830 (code rate 1.023) need 12.24 bits a
cycle, and on d7809a7 handset 0's frame of symbol 6 was padded. The grant
check now refuses Qm floor(Q / C) < K' with reason 1 (specification,
Section 3.3). The parameter engine's program fell from 512 to 511 words to
make room for the compare, and its longest grant went from 2,755 to 2,754
cycles over 4,000 test grants. The engine's vectors at the limit (E = K' on
graph 2 with 82 blocks and on graph 1 with 38 blocks accepted, 4 bits
shorter refused) give 46 failures on the old program. The case
``rate_above_one`` fails on d7809a7 with 122 passed and 27 failed and passes
on 61cf0d1 with 125 passed, 0 failed.

The rule also refused grants of the committed cases smoke, drop and budget,
whose narrow maps gave code rates above one. Their grants were moved to
maps and sizes inside the limit, and their records and counters are
unchanged.

3 UCI Messages Before the Set-Up of Their Slot
==============================================

A slot is admitted after every grant has been through the parameter engine,
up to about 22,000 cycles into the slot before, and on d7809a7 the
placement unit was set up only then. A message for the next slot that came
earlier found its store area still holding the slot before and was
dropped. The message ring (2,048 words) cannot hold 16 such messages for
that long, so the set-up now comes from the grant intake as the grants
pass, a few hundred cycles after the boundary, and a message that arrives
before the pass waits for it. A message still arriving when its area is set
up for a later slot now writes nothing and is counted as dropped. Without
that step the placement testbench shows 92 failures, since the old
message's last word would mark the part valid in the new slot.

=========================================  ================  ==============
Reproducer                                 88490b1           6f6ec88
=========================================  ================  ==============
Messages of slot S + 1 from 87 us into S   217 passed, 50    267 passed, 0
                                           failed
Same messages from 158 us into S           267 passed, 0     267 passed, 0
=========================================  ================  ==============

The committed case ``uci_early`` fails on d7809a7 with 208 passed and 44
failed, every frame of slot S + 1 flagged ``csi_missing``, and passes on
61cf0d1 with 252 passed, 0 failed. The reproducers above were written at
the model's nominal latency only, since the model before this change was
not robust to them.

4 Not Run
=========

No bound covers several lanes urgent at once beyond the reproducer runs.
The lane reached 156.8 MHz alone at 160 MHz on seed 1 after the input
change (156.7 before), and the scheduler 163.7 MHz with the new intake; no
other seed was run for either.
