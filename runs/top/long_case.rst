..
   ---------------------------------------------------------------------------
   long_case.rst : long top-level case on the real top level
   ---------------------------------------------------------------------------

=====================================
Long Top-Level Case Run
=====================================

1 Result
========

The case ``long`` of the case generator was written from the reference model
and run once by the top-level testbench against ``ulsch_top`` at full width.
The commands are listed below. The case folder is written on demand and is
not committed.

.. code-block:: text

   python3 tests/cases/gen_cases.py --case long --out build/top3/cases
   TB_BUILD=build/top3/tb_long tests/top/run.sh --timeout 14400 build/top3/cases/long

The generator took 47 s and wrote 426 stimulus events, 637 frames, 80 status
records, 213 replies and 10 status frames. The runs are listed below. Both
gave the same frames, and the second ran on a less loaded machine.

=======  ===============  ===============  ======================
Commit   Run with build   Simulation       Closing line
=======  ===============  ===============  ======================
4ca3115  256 s            161.0 s          549 passed, 620 failed
1721e3f  74 s             50.6 s           549 passed, 620 failed
=======  ===============  ===============  ======================

Each run simulates 9.325 ms, from power-up to 6,500 cycles into slot 18.

Every status record, reply and status frame matches the model. The checks by
kind are listed below.

==============  =======  ======  ==========================================
Check           Passed   Failed  Failure
==============  =======  ======  ==========================================
frame           246      391     payload differs, header right
record          80       0
reply           213      0
status          10       0
olink                    229     padding bits of the last beat not zero
==============  =======  ======  ==========================================

2 Case
======

The case runs ten slots (8 to 17) with all eight handsets in every slot and
UCI messages on most grants. Its 80 grants are spread as listed below.

======================  ===============================================
Parameter               Grants
======================  ===============================================
Qm 1, 2, 4, 6, 8        16 each
Redundancy version      20 each for 0, 1, 2 and 3
Base graph 1, 2         58, 22
ACK mode 0, 1, 2        25, 34, 21
Map with PTRS           9 (maps 9, 33 and 60, PTRS periods 48, 24 and 5)
======================  ===============================================

3 Cause of the Frame Failures
=============================

The failing frames fall into two groups. The 84 frames of the nine grants
whose map holds PTRS REs carry a payload longer than their header bit count
(for example 72 bits against 58), and it differs from the model from the first
PTRS RE on. The specification (Sections 2.4 and 3.4) gives PTRS REs class
*none*, and such an RE is not sent. The shared placement unit keeps class-none
REs in its groups and sends each of them as Qm zero symbols. The group count
is formed in ``rtl/place/shared_classes.sv`` (``count = level_full ? per_word
: level[3:0]`` in stage 1), and the word count in ``rtl/place/shared_assemble.sv``
(``word_count <= 6'(times_qm(side[3].qm_code, side[3].count))``). Class-none
REs must be squeezed out of the group before the take and send masks are
formed, and the group count must hold only the REs that are sent.

The other 307 frames are right when they leave the scrambler. The framer
sends the D beats of the header's bit count, so the surplus words of a
longer frame stay in the lane's payload RAM and open the next frame of that
lane, whichever handset it belongs to. Every later frame of the lane is then
shifted. Lane 3 (handsets 3 and 7) has no grant with PTRS and passes
throughout.

The path was narrowed down with signal dumps of a diagnostic build, which are
not part of the testbench. The lane outputs into the placement unit match the
model's codeword bits for all eight handsets, the ring RAM writes and reads
match those bits, and the data window and offset at every group take match
them too. The first difference lies in the words that leave
``shared_assemble``, and only for the grants with PTRS.

4 Run After the Class-None Fix
==============================

The case was run again on a clean export of commit 6b743e6, in which the
shared placement unit removes class-none REs before its groups are formed and
the framer recovers from a payload whose length differs from its header. The
commands are listed below.

.. code-block:: text

   git worktree add --detach /var/cache/ulsch-build/ptrs_wt 6b743e6
   python3 tests/cases/gen_cases.py --case long --out build/cases
   TB_BUILD=build/tb tests/top/run.sh --timeout 14400 build/cases/long

The generator took 12.1 s and wrote the same 426 stimulus events, 637 frames,
80 status records, 213 replies and 10 status frames. The run took 80.2 s with
its build, of which the 9.325 ms of simulation took 55.3 s, and closed with
940 passed, 0 failed. The checks by kind are listed below.

==============  =======  ======
Check           Passed   Failed
==============  =======  ======
frame           637      0
record          80       0
reply           213      0
status          10       0
olink                    0
==============  =======  ======

Every frame matches the model, the 84 frames of the nine grants with PTRS
among them, and no failure remains.

The 229 output-link failures (padding bits of the last beat not zero) were a
knock-on effect of the placement fault. A longer payload left a full word in
its frame's last beat, and each shifted frame after it carried a word of
another frame there. A diagnostic run of the same case with the fixed
placement unit and the framer of commit 3f7d5be, which does not yet limit its
last beat to the header's bits, also closed with 940 passed, 0 failed.

5 Runs After the Defect Mends
=============================

The case was run again on the RTL with the defect mends of the lanes, the
merge schedule, the tables, the host port and the control link. ``make
top-long`` on 95d9d35 gave 940 passed, 0 failed. The model now counts PTRS
REs in the frame length D, which lengthens 21 of the 637 frames of the case,
and the case, written from the model on demand, changed with it. The coverage run on
86a43bc (``make coverage``), which holds every mend of the layout, ran the
case again with 940 passed, 0 failed.

6 Run After the Area Passes
===========================

The area passes of the lane, the placement unit, the host port, the
scheduler, the framer and the control-link receiver, and the block RAM
moves, keep every port of the units bit for bit. ``make top-long`` on
0417c74, whose RTL is that of 7eba2e1, gave 940 passed, 0 failed.
