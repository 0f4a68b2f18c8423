.. ============================================================================
.. mutants.rst : mutant survivors of revision A
.. ============================================================================

==============================
Mutant survivors of revision A
==============================

1 Draws
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. Two draws were
run on the RTL, testbench and vectors of commit e182202 with
``signoff run signoff/dcc.toml --only lock,design,bench,coverage,mutants``:
run M1 with the default draw and run M2 with ``--seed 2``. In both, all twelve
bench runs passed and coverage was 99.189 % of lines and 98.316 % of
branches. Their mutant items read:

.. code-block:: text

   M1  mutants  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   M1  mutants  control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   M2  mutants  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   M2  mutants  control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

Run M3 drew a third set with ``--seed 3`` on the RTL, testbench and vectors
of commit 4a1c93d, with the same bench and coverage results. It caught 22 of
the 30 general mutants, below the bar. Two of its eight survivors can be
shown at the ports, and the ``enable_edge`` vectors of section 5 were added
for them. Run M4 repeated the seed 3 draw and run M5 the default draw with
that test, on the same RTL. Run M6 repeated the seed 3 draw on revision B's
design, made by ``make revb-design`` from the same tree, with the
configuration ``signoff/dcc_revb.toml``. The items read:

.. code-block:: text

   M3  mutants  all      73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
   M3  mutants  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)
   M4  mutants  all      80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   M4  mutants  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)
   M5  mutants  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   M5  mutants  control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   M6  mutants  all      80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   M6  mutants  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

M6 left the same six survivors as M4, with the reset bridge mutant numbered
18 in place of 17. In M4 to M6 all twelve bench runs passed. Coverage stayed
at 99.189 % of lines and 98.316 % of branches in M4 and M5, and was
99.191 % and 98.320 % on revision B in M6.

2 Survivors
===========

Each survivor of runs M1 and M2, and each survivor of run M3 that the test of
section 5 does not catch (run M4), is listed below with the reason why no port
or register shows it. The reasons were worked out from the RTL. The check
replaced none of them, by proof or by its rule for idle RAM pins. The
survivors of M5 are those of M1.

====  ====  ==============================  ============================================================
Run   No.   Place and change                Reason
====  ====  ==============================  ============================================================
M1    2     ``dcc_sram_256x32.sv:56``,      Port 1 of ``u_fft1_ram`` reads word 0 in every idle cycle.
            port 1 enable of the fft1       Every client uses port 1 data only at the fixed delay after
            wrapper stuck at 1              its own request, so the extra reads reach no output. Only
                                            the macro's ``csb1`` pin shows it (section 3).
M1    6     ``dcc_average.sv:72``,          The first pass reads the old average and adds
            ``first_burst`` stuck at 0      (bin - old) >> 0 to it, which gives the bin exactly, since
                                            the 36-bit difference and 37-bit sum cannot wrap. Only the
                                            extra port 1 reads of the average macros remain.
M1    17    ``dcc_split_combine.sv:52``,    No input reaches the clip (section 4).
            16'h8000 becomes 16'h8001
M1    27    ``dcc_average.sv:235``,         The magnitude OR feeds only ``pa`` (bits 14 and up) and the
            bit 10 of the negated           inverse split shift, which compares the OR shifted right by
            imaginary word inverted         ``pa`` with 8192 and 16384 (bits 13 and up). The inverted
                                            bit carries into no other bit.
M1    90    ``dcc_average.sv:198``,         It differs only after a core reset pulse with no clock edge
            ``avg_we`` not reset            inside, falling while ``avg_we`` is high. The next edge
                                            then writes reset-value data to bin 0 and counts one write.
                                            The first burst after the next enable rewrites every bin
                                            before a frame or template reads it, and
                                            ``start_accumulate`` clears the count.
M1    92    ``dcc_rotator.sv:256``,         ``band_low_q`` then loads in every cycle but the launch. Its
            ``launch`` inverted for         source ``burst_band_low`` changes only at a recursion start
            ``band_low_q``                  or an enable, with the sequencer idle, and the split reads
                                            ``band_low_q`` at token 15 or later in the same recursion.
M1    93    ``dcc_correlator.sv:401``,      ``rise`` and ``fall`` change only in ``FIT_DIFFERENCE``, and
            ``FIT_PREPARE`` match stuck     the denominator is read only in ``FIT_DIVIDE`` and
            at 1 for the denominator        ``FIT_FINISH``, which always follow ``FIT_PREPARE`` with no
                                            ``FIT_DIFFERENCE`` between, so it always holds rise + fall.
M2    0     ``dcc_rotator.sv:622``,         The bit is forced only in cycles where none of the load
            bit 11 of                       conditions holds. Every reader of multiplier 0 takes the
            ``multiplier0_a_im`` forced     product three cycles after a load (split tokens 7, 8 and 12,
            high when not loaded            inverse tokens 8 and 9, rotate token 6), so the forced bit
                                            enters only products that nothing reads.
M2    13    ``dcc_tracker.sv:330``,         ``multiplier_a`` is reset to zero, so the product stays zero
            ``multiplier_b`` not reset      until the first issue, which loads both operands.
M2    94    ``dcc_rotator.sv:834``,         The tracker writes zero to its phase difference while
            ``phase_error`` not cleared     ``first`` is set, so ``phase_error`` is not used in the first
            after the first split           burst. From the second burst on, the CORDIC writes it
                                            before each tracker update.
M2    105   ``dcc_capture.sv:183``,         It needs at least 2^22 dropped samples (section 3).
            bit 22 of the DROP_COUNT
            increment stuck at 0
M2    106   ``dcc_sequencer.sv:137``,       It differs only after a core reset pulse with no clock edge
            ``tracker_predict`` not         inside, falling in the one cycle of a predict pulse. The
            reset                           tracker then predicts from its reset state. Estimates are
                                            published only by an update, and the tracker init at the
                                            next enable overwrites every register that the prediction
                                            wrote.
M3    5     ``dcc_lane.sv:71``,             Lanes 0 and 1 share ``broadcast_valid[0]`` and
            ``template_valid`` stuck at 1   ``broadcast_first[0]``. The first flag is set only when
            in ``first_pipe`` of lane 1     ``template_pending[2]`` is high, which sets the valid flag
                                            in the same cycle, and both flops have the same reset. The
                                            first flag is therefore never high without the valid flag,
                                            and the AND with it changes nothing.
M3    8     ``dcc_split_combine.sv:48``,    -32768 is -2^15, so ``shifted_im < -32768`` depends only on
            bit 3 of ``shifted_im`` stuck   bits 20 to 15 of ``shifted_im``. No bit below 15 can change
            at 0 in the compare with        the compare for any value.
            -32768
M3    13    ``dcc_sram_256x32.sv:44``,      Port 0 of ``u_avg_im_ram`` reads word 0 in every idle cycle,
            port 0 enable of the avg_im     and the accumulate writes are unchanged. Only the spectrum
            wrapper stuck at 1              output uses port 0 data, and it takes each word at the fixed
                                            delay after its own request, so the extra reads reach no
                                            output. Only the macro's ``csb0`` pin shows it, as for
                                            mutant 2 of M1.
M3    17    ``dcc_reset_bridge.sv:17``,     ``ring_in_reset`` then stays low. It only blocks ``take`` in
            ``caught`` of                   the core register block. The ring reset clears the node's
            ``u_ring_reset_bridge`` not     request at once, and the synchronized request in the core
            reset                           falls at the second core edge after the assertion, the edge
                                            at which ``ring_in_reset`` rises. ``ring_in_reset`` falls at
                                            the third core edge after the release, and the node raises
                                            no request until it has framed a new packet, at least three
                                            ring cycles later. Only a request and a reset assertion met
                                            at the same core edge could tell the two apart, and the
                                            interface leaves that outcome free (a raised write is taken
                                            whole or not at all).
M3    19    ``dcc_clock_gate.sv:12``,       The gate is closed only while the tracker is idle, with no
            tracker clock enable stuck      command and ``busy`` low. Clocked there, every tracker flop
            at 1                            keeps its value: the accumulator adds zero, the multiplier
                                            operands load only on an issue, the product stages hold the
                                            product of unchanged operands, and ``est_valid`` and
                                            ``done`` are already low.
M3    28    ``dcc_split_combine.sv:47``,    It differs only where ``shifted_re`` is below -2^19. The
            bit 19 of ``shifted_re``        18-bit sum and the 20-bit product give ``total_re`` of at
            stuck at 1 in the compare       least -(2^17 + 2^19), and every pass shifts it right by 1 to
            with -32768                     3, so ``shifted_re`` is at least -327,680. Section 4 gives a
                                            tighter bound.
====  ====  ==============================  ============================================================

3 Checks that need a reference into the design
==============================================

Three survivors are visible only inside the design. Mutant 2 of M1 and
mutant 13 of M3 show only on a macro's chip select, where the specification
requires an idle macro to have its chip select off. Mutant 105 of M2 needs
DROP_COUNT near 0x0040_0000, which a deposit into the counter would give at once. The
sign-off rules keep the testbench at the ports of ``dut``, because the same
testbench also runs on the netlists. A run with one reference to
``u_fft1_ram`` failed the design check:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/dcc_tb.sv:1613 dut.u_fft1_ram

Neither check was therefore added. An assertion in the SRAM wrapper would not
catch mutants 2 and 13 either, because the mutated RTL is simulated without its
assertions.

Through the ports, DROP_COUNT rises by at most one per core cycle, and a ring
write clears it. Bit 22 therefore needs at least 4,194,304 core cycles
(52 ms) with valid samples while the ring is held. The ring is held only
while a captured window waits for its recursion to read it, which is a
fraction of each burst period. In run M1 all twelve runs together simulated
6.7 ms in about 4 s, and the netlist runs and every mutant repeat them, so no
run of that length was added.

4 Saturation of the split outputs
=================================

The constant 16'h8000 in ``dcc_split_combine`` is the negative clip of the
split and inverse split outputs, and no input reaches it. Let M be the block
maximum that sets the shift s of the pass. In the split, M is the largest
component magnitude of the forward transform's output, and s is 1, 2 or 3
for M below 8192, below 16384 or up to 32768. In the inverse split the
average is read shifted right by ``pa``, which leaves every component at
most 16384 with s = 2, or below 8192 with s = 1. In every case M is at most
2^(12 + s).

For a pair of points u and m, the real output before the shift is
``u_re + m_re`` plus the imaginary part of the product of the pair difference
and a table word w. Each component of w is at most 1 for any table contents,
so that term is at most ``|u_re - m_re| + |u_im + m_im|``. Because
``|u_re + m_re| + |u_re - m_re|`` equals ``2 max(|u_re|, |m_re|)``, the output
is at most 4M + 1 before the shift (the 1 is the product's rounding) and at
most 2^14 + 1 after it, half of the clipping level. The imaginary output, the
mirror point and the DC pair obey the same bound. Both clip branches, their
constants and their share of STATUS.saturated are therefore never used. The
coverage report agrees, listing ``rtl/dcc_split_combine.sv`` lines 51 and 58
as unreached in both arms. The same argument bounds the FFT butterfly
output by 3M, at most 0.75 of full range after its shift, which matches the
unreached saturation branches at ``rtl/dcc_butterfly.sv`` lines 139 to 142.

5 Test for the third draw
=========================

Mutants 3 and 25 of M3 change outputs that the specification defines, and
every run passed with them (run M3).

- Mutant 3 (``dcc_fft.sv:349``, the constant 0 of ``16'd0 - value`` turned
  to 1 in ``lower_im_magnitude``) makes the magnitude of a negative
  imaginary lower butterfly output one too large. It moves the shift that
  follows a stage only when that output is -8191 or -16383 and no other
  component of the stage reaches the threshold.
- Mutant 25 (``dcc_capture.sv:90``, bit 1 of ``sample_count`` stuck at 1 in
  ``arm_lateness``) reads the count 2 too high when its bit 1 is clear. An
  armed start equal to a count that is a multiple of 4 is then taken as
  late, and the window is skipped.

The ``enable_edge`` vectors, made by a new function of the generator, hold
one window with WINDOW_START 12, so that its lag span starts at sample index
0 of the run. The window is zero except for sample W + 1 = -8191, the
imaginary part of point 0, which every FFT stage passes on unchanged. Each
stage output then has a block maximum of 8191, one under the threshold of
the first shift, on negative imaginary parts (Wenatchee-DCC Specification,
section 5.2). The ``bfp`` run plays the vectors after its own checks. It
clears SKIP_COUNT, adds junk samples until the sample count is a multiple
of 4, and writes the enable with ``adc_valid`` low, so that the arm finds
the start equal to the count. Such a start is not late (Wenatchee-DCC
Specification, section 3.3), and the run expects one estimate, one frame
and SKIP_COUNT 0. In run M4 the mutated RTL failed the ``bfp`` run as
follows:

.. code-block:: text

   3   MISMATCH at 571981.2 ns: frame 0 beat 0 of enable_edge: spec_tdata 00002000ffffe000, expected 00001ffeffffe000
   25  MISMATCH at 796343.8 ns: run enable_edge gave 0 estimates and 0 frames, expected 1 and 1
   25  MISMATCH at 797454.7 ns: SKIP_COUNT: register 0x04 reads 0x00000001, expected 0x00000000

The test adds 55 us to the simulated time of the ``bfp`` run (526 us to
581 us). The bench step's time is mostly the simulator build and varies with
the load on the machine, as listed below.

======  ===============  =======================  ==================
Run     Bench step (s)   Simulation of runs (s)   ``bfp`` run (us)
======  ===============  =======================  ==================
M3      35.8             4.47                     526
M4      44.7             4.99                     581
M5      41.0             4.68                     581
======  ===============  =======================  ==================

Revision B's testbench patch still applies to the changed testbench, with
offsets of 14 lines, and revision B's bench passes with its own
``revb_enable_edge`` vectors.

6 Result
========

The figures of the six runs are listed below.

======  =================  =================  ==================
Run     General (bar 26)   Control (bar 14)   Survivors left
======  =================  =================  ==================
M1      26 of 30           17 of 20           2, 6, 17, 27, 90,
                                              92, 93
M2      28 of 30           17 of 20           0, 13, 94, 105, 106
M3      22 of 30           20 of 20           3, 5, 8, 13, 17, 19,
                                              25, 28
M4      24 of 30           20 of 20           5, 8, 13, 17, 19, 28
M5      26 of 30           17 of 20           2, 6, 17, 27, 90,
                                              92, 93
M6      24 of 30           20 of 20           5, 8, 13, 18, 19, 28
======  =================  =================  ==================

The general draw of the default seed meets its bar with no margin, and the
aim of 28 of 30 is not reached. None of its four survivors can be shown at a
port or register, and the two that a reference into the design would catch
(mutants 2 and 105) are outside what the sign-off testbench may do. The
general draw of seed 3 stays below its bar at 24 of 30 after the new test,
on both revisions. Of its six survivors, mutants 5 and 8 change no value of
their own logic, mutant 28 acts only outside the range of its signal, and
mutants 13, 17 and 19 change no output. The reasons in section 2 rest on
reading the RTL and were not checked by proof.
