..
   ---------------------------------------------------------------------------
   placement.rst : out-of-context timing run of the placement unit
   ---------------------------------------------------------------------------

============================
Placement Unit Timing Run
============================

1 Result
========

The per-handset placement unit recorded here was replaced by the shared placement and
scrambling unit (run record shared_placement.rst) and has since been removed
from the design with its testbench. The record is kept as the run that
decided the change.

One placement unit (handset 0) was synthesized and placed alone on the
LFE5U-85F, speed grade 8, with the command below.

.. code-block:: text

   tools/ooc_timing.sh placement 160 build/place/ooc37_s1 rtl/common/ulsch_pkg.sv
       rtl/place/place_pkg.sv rtl/place/place_setup.sv rtl/place/place_message.sv
       rtl/place/place_store.sv rtl/place/place_ring.sv rtl/place/place_classes.sv
       rtl/place/place_chunker.sv rtl/place/place_expand.sv rtl/place/place_assemble.sv
       rtl/place/placement.sv -- 1

The unit passes 160 MHz on seeds 1 to 3. The report lines of seed 1 are listed
below.

.. code-block:: text

   Info:               DP16KD:       5/    208     2%
   Info:           MULT18X18D:       0/    156     0%
   Info:           TRELLIS_FF:    6249/  83640     7%
   Info:         TRELLIS_COMB:   11307/  83640    13%
   Info:         TRELLIS_RAMW:     311/  10455     2%
   Info: Max frequency for clock 'clk': 161.97 MHz (PASS at 160.00 MHz)

The five DP16KD blocks are the data ring (two blocks of 512 x 36) and the UCI
store (three blocks of 512 x 32, one store line of 48 symbols in each
address). The specification allocates three. The combinational count is about
twelve times the estimate of 900 LUTs, and eight units (90,456) exceed the
83,640 LUTs of the device. The largest parts are the window alignment and the
two expansion networks of the merge (about 2,800 LUTs), the class resolution
and chunk-end tables (about 1,300), the data ring with its packer (about
1,000) and the message checks and version table (about 800).

2 Cause and Fix
===============

The first version reached 68.4 MHz. Its loops ran from the merge-start and
take decisions through the ring and store bookkeeping, with several adders
and compares in series. The changes that brought it to 160 MHz keep every loop
to one adder and one select and take the wide fan-outs from flip-flops:

* The chunk take is a register, decided one cycle ahead from the next head
  chunk, the registered output room and the next line counts. The output room
  is registered two chunks short.
* The read positions of the ring and the store follow a take at once, with the
  take only selecting, while the line counts see the pop one cycle later. The
  counts are kept as thermometer codes, so the readiness of the next take is
  two levels of logic.
* Each count (lines held, lines owed, requests in flight, groups in the class
  stages) steps by a select among values formed from its register.
* A line is passed when a single sum reaches 48 or 72, tested on its upper
  bits, instead of a second subtraction.
* The class level is kept beside the level less one group, so a whole group
  held is a sign bit. The group size is registered at the merge start.
* Class ranks are counted in two stages, chunk ends are looked up one chunk
  ahead, the chunk counts are summed from quarters in a stage of their own,
  and the network controls of the merge are formed over two stages.
* The merge start, the class-ready term and the decision of the next frame are
  registered. Stamps are compared with the cut-off by one subtraction for the
  sign and two equality compares, in a stage of their own.
* The message checks register their look-ups (slot, size, HARQ cache) before
  the compares, and the version table is updated through registered one-hot
  selects.
* The UCI store keeps one line queue per part, so each window is read with a
  registered address, and the chunk picks among the three windows.
* Store, ring and chunker each register their own copy of the merge start.
  The copies carry the ``keep`` attribute, so synthesis does not merge them
  into one flip-flop with a device-wide fan-out.
* A chunk carries its own Qm and slot-start flag through the merge pipeline.

The results are listed below.

===============================================  ====  =================  ==========  ============  ======
Version                                          Seed  Fmax clk           TRELLIS_FF  TRELLIS_COMB  DP16KD
===============================================  ====  =================  ==========  ============  ======
First                                            1     68.4 MHz (fail)    4335        10081         5
Registered decisions, queue heads and credits    1     111.2 MHz (fail)   5401        10648         5
Two-stage ranks, chunk ends one chunk ahead      1     120.1 MHz (fail)   5533        10878         5
Late line counts, registered merge start         1     127.2 MHz (fail)   5821        10972         5
Network controls over two stages                 1     139.8 MHz (fail)   5801        11061         5
Level less one group, occupancy counter          1     153.5 MHz (fail)   5948        11623         5
Registered take                                  1     151.2 MHz (fail)   5947        11632         5
One-hot version selects                          1     141.7 MHz (fail)   5971        11339         5
One-hot version selects                          2     158.1 MHz (fail)   5971        11339         5
One-hot version selects                          3     160.2 MHz          5971        11339         5
Registered look-ups, short readiness             1     162.8 MHz          6218        11338         5
Registered look-ups, short readiness             2     147.8 MHz (fail)   6218        11338         5
Final                                            1     162.0 MHz          6249        11307         5
Final                                            2     168.9 MHz          6249        11307         5
Final                                            3     162.2 MHz          6249        11307         5
===============================================  ====  =================  ==========  ============  ======

The last step registered the frame's Qm, underrun and slot-start flag inside
the chunker and wrote the round-robin grant of the store as one bit per part.
On seed 3 the worst path of the final version runs from a DP16KD output of the
UCI store into the line queue, with less than 0.1 ns of slack.
