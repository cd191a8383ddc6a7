..
   ---------------------------------------------------------------------------
   record.rst : four-state run of the top level in Icarus
   ---------------------------------------------------------------------------

=============================
Four-State Top-Level Run
=============================

1 Result
========

The top level ``ulsch_top`` was simulated in Icarus 13.0 from power-up
through the release of every domain reset and for 50 us after the last
release, with every input at an idle level. After the release of its domain
reset, no output port and no enable of a bidirectional pin was unknown at any
edge of its domain clock. A copy of the design with one reset value removed
was reported unknown on the expected pin, so the check is seen to fail.

The run is started by ``make four-state`` or directly by
``tests/four_state/run.sh``, which builds and runs the clean design and the
planted fault side by side. Results of the run on commit b90f382 (yosys 0.69,
Icarus 13.0) are listed below.

==========================================  ===============================
Item                                        Value
==========================================  ===============================
rst_gtx released                            3.349 us
rst_sys released                            3.361 us
rst_dp released                             103.292 us
End of the run                              153.293 us
Clean run                                   56 passed, 0 failed
Planted run                                 55 passed, 1 failed (expected)
Closing line of the script                  57 passed, 0 failed
Wall time, two runs in parallel             81 s on an idle machine,
                                            162 s at a load of 28
Peak memory of one process                  432 MB
==========================================  ===============================

The clean run counts one pass for each of the 17 output ports, the two beat
inputs of the output link and the 33 buffer enables, and four checks of the
set-up (each of the three resets released, one enable watched for every
bidirectional pin). A watch fails if its value holds an X or Z bit at any
sampled edge, or if it was sampled at fewer than 1,000 edges.

2 Set-up
========

The clock frequencies are read from the FREQUENCY lines of the LPF
constraints at every run. The inputs are held as listed below.

================  ===============================================================
Input             Level
================  ===============================================================
osc_clk           25 MHz
ref_clk           120 MHz
rgmii_rxc         125 MHz
rgmii_rxd         0, receive idle
rgmii_rx_ctl      0, receive idle
ctl_clk           200 MHz
ctl_data          idle pattern 11100100 on every lane, one bit per ctl_clk edge
phy_mdio          pull-up, as fitted on the PHY side
sdram_dq          pull-down on every bit while neither side drives it
================  ===============================================================

Each port is sampled 100 ps after both edges of its domain clock, from the
first release of its domain reset to the end of the run. The clocks and
resets are taken from the top level by hierarchical reference. The groups are
listed below.

===========  =========  =======  ==============================================
Domain       Sampled    Reset    Ports
===========  =========  =======  ==============================================
clk_gtx      clk_gtx    rst_gtx  rgmii_txc, rgmii_txd, rgmii_tx_ctl
clk_sys      clk_sys    rst_sys  phy_mdc, phy_reset_n, sdram_clk, sdram_cke,
                                 sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                 sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
                                 enables of phy_mdio and of the 32 sdram_dq pins
clk_dp       eclk_out   rst_dp   olink_data, olink_clk, olink_frame
clk_dp       clk_dp     rst_dp   beat_code, beat_data (output link inputs)
===========  =========  =======  ==============================================

The enable watches are written at run time by ``enable_watches.py``, one for
every BB cell in the elaborated netlist, so a new bidirectional pin is watched
without a change to the testbench. The output link stays muted after reset,
because ``CONTROL.output_enable`` is clear, so its pins only show that muting
gives known levels. The beat code and beat data that enter the link
serializers are watched for that reason.

3 Elaboration
=============

Icarus 13.0 cannot compile the RTL as it is. The constructs it rejects are
listed below with the places found on commit d464438. Icarus stops at the
first internal error in a file, so a file may hold further cases.

==============================================  ======================================  =========================================
Construct                                       Icarus message                          Places
==============================================  ======================================  =========================================
Named struct assignment pattern                 syntax error                            29 patterns in 10 files, among them
(``'{buffer: a, count: b}``)                                                            rtl/host/sdram_ctrl.sv:530 and 550,
                                                                                        rtl/place/shared_setup.sv:54,
                                                                                        rtl/place/shared_fetch.sv:89 and 425,
                                                                                        rtl/place/shared_frames.sv:79,
                                                                                        rtl/place/shared_assemble.sv:59,
                                                                                        rtl/place/shared_classes.sv:100,
                                                                                        rtl/place/shared_scrambler.sv:66
Member of an element of an unpacked array of    assertion in elab_expr.cc:2677,         rtl/host/sdram_ctrl.sv:646,
packed structs (``tag_pipe[STAGES-1].valid``)   compiler aborts                         rtl/place/shared_frames.sv:91,
                                                                                        rtl/place/shared_assemble.sv:181
Variable index into a multi-dimensional packed  Array index expressions must be         rtl/place/shared_pkg.sv:102 and 104,
array followed by a further select              constant here                           rtl/host/sdram_ctrl.sv:203,
(``port_address[lane_first][23:5]``,                                                    rtl/place/shared_assemble.sv:89 to 169,
``control[t][j] = ...``)                                                                rtl/place/shared_messages.sv:158
The same as an assignment target                assertion in elab_lval.cc:1393          rtl/place/shared_messages.sv:340
(``updated.state[part][target] = ...``)
Enumeration variable assigned a conditional     This assignment requires an explicit    rtl/host/rgmii_rx.sv:94,
of two enumeration constants                    cast                                    rtl/host/rgmii_tx.sv:102,
                                                                                        rtl/host/buffer_table.sv:180
Assignment pattern as an operand of ``?:``      sorry, assignment patterns using old    rtl/place/shared_classes.sv:105
                                                method, then an assertion
==============================================  ======================================  =========================================

The per-unit placement and scrambler files, which the file list still holds
but the top level no longer instantiates, add more cases of the same kinds.
The second to sixth rows were found after the named patterns had been
rewritten in positional form in a scratch copy. Icarus accepts the positional
form (``'{a, b}``) for a packed struct.

The RTL is therefore not edited, and the run script has the design elaborated
by yosys ``read_slang`` from the file list, with the hierarchy kept, the
processes lowered by ``proc`` and the bit-wise multiplexers split by
``simplemap``. Icarus then simulates the written Verilog netlist with the
device models of the testbenches. The elaboration takes about 5 s.

The netlist is a word-level one, so its four-state behaviour is that of the
synthesized logic rather than of the RTL. An ``if`` becomes a conditional
operator, which gives X where the two branches differ when the condition is
unknown, whereas the RTL would take the else branch. This is the stricter
reading for the question asked here. A ``case`` becomes a ``casez``, which
falls to its default on an unknown select, as the RTL does. Block RAMs start
unknown in the simulation, whereas the device clears them at configuration.
Registers assigned in an asynchronously reset process but not in its reset
branch hold their value during reset, as in the RTL (yosys warns about 12 of
them).

4 Planted Fault
===============

At every run the script copies ``rtl/host/mdio_master.sv`` into the build
folder without the reset assignment of the management clock register
(``mdc <= 1'b0``), which drives ``phy_mdc``. It checks that exactly one line
was removed, builds the design with the copy in place of the original and
counts a pass only if the run reports ``phy_mdc`` unknown. The planted run
reported ``phy_mdc`` unknown from 3.366 us, just after the release of rst_sys,
at all of its 29,986 sampled edges. Every other watch passed.

5 Failing Checks
================

The checks of the set-up were each seen to fail once on a bad input. The
cases and their results are listed below.

=========================================  ====================================================
Bad input                                  Result
=========================================  ====================================================
ref_clk at 1 MHz, so the reference is      rst_dp released fails, olink_data, olink_clk and
never seen present                         olink_frame fail with 0 sampled edges at 500 us
One enable watch removed from the          one enable watched for every bidirectional pin fails
generated list
iverilog replaced by a command that fails  both runs give no result, 0 passed, 2 failed, exit 1
=========================================  ====================================================

6 Limits
========

The run covers power-up and the idle state only. No Ethernet frame is
received, so no register is written and the output link stays muted. The
SDRAM controller leaves its power-up wait at about 105 us and issues its
initialization and 8 REFRESH commands before the end, but no read or write.
The control link carries idle words, and its lanes are still sweeping their
delay taps at the end, since a sweep takes at least 0.3 ms. A four-state run
of the RTL itself needs either a later Icarus or RTL that avoids the
constructs of Section 3.
