..
   ============================================================================
   README.rst : revision E testbench
   ============================================================================

=====================================
Wenatchee-DCC Revision E Testbench
=====================================

1 Design
========

Revision E is revision D's function with ``core_clk`` at 10.0 ns. Its RTL
changes keep every latency, so revision D's locked testbench
(``tb/dcc_tb.sv`` with ``eco/tb/dcc_tb_revb.patch`` and
``eco/revd/tb/dcc_tb_revd.patch``) and its vectors (``tests/cases/revd_*``)
test revision E unchanged. The sign-off runs its twelve runs with
``+period_ns=10``.

Revision D's testbench uses all twelve runs that the sign-off allows, so
the runs that revision E adds stand in a testbench of their own,
``dcc_tb_reve.sv`` (module ``dcc_reve_tb``). It instantiates ``dcc`` as
``dut`` at the ports, as the locked testbench does, and shares no file with
it. ``signoff/dcc_reve.toml`` declares it as an extra bench. The sign-off
runs an extra bench in its coverage and mutants checks, not in its bench
check and not at a release. ``make reve-design`` copies it into
``build/dcc_e/tb/`` and its vectors into ``build/dcc_e/tests/cases/``.

The vectors are written by ``python3 model/reve_generate.py`` from revision
D's model into ``tests/cases/reve_NAME``. A run reads them from the folder
that ``+cases`` names, which the configuration sets to the design copy's
``tests/cases``.

2 Runs
======

The runs of ``dcc_tb_reve.sv`` are listed below.

==============  ===================  ==========================================
Run             Vectors              Covers
==============  ===================  ==========================================
``turn_limit``  ``reve_turn_limit``  a turned template component of +32,768,
                                     the seventeenth bit of the inverse
                                     split's turned values (section 3)
==============  ===================  ==========================================

A run loads the table and the configuration over the ring at the shortest
packet spacing, reads the configuration back, writes the enable and drives
one sample per cycle with ``spec_tready`` high on 70 % of the cycles. Every
estimate and every spectrum beat is compared with the model bit for bit,
and every byte that leaves the ring node with the byte that entered it, or
with the register value for the data bytes of a read. After the last burst
``STATUS.busy`` must be low, and ``SKIP_COUNT``, ``STATUS.saturated`` and
``STATUS.lost_lock`` must equal lines 7 to 9 of ``run.hex``. Any mismatch
ends the run with ``BENCH FAIL``, as does the watchdog at 1 ms. The run
takes about 0.1 s in the simulator.

3 Turned component at 2^15
==========================

The inverse split turns A16 by the table word U = E(idx9(-phi_pred)), and a
turned component needs 17 bits (Wenatchee-DCC Specification, section 18.3).
The value +32,768 arises only as the imaginary part of A16[k] = (-16384,
-16384) turned by U = (-32768, -32768) at an index below 256. A turn at an
index of 256 or more negates A16, whose largest component is +16,383, and
gives at most +32,767. The saturation run's table has no word of
(-32768, -32768) (its word 192 is (-32767, -32767)), so no locked run can
reach the value. Revision D's runs reached at most 21,782.

``reve_turn_limit`` loads the standard table with word 193 set to
(-32768, -32768). An odd word is no twiddle of the 256-point transform, so
the spectrum stays clean. The stimulus and settings that bring A16 and the
word together are listed below.

=====================  ========================================================
Step                   Setting and effect
=====================  ========================================================
Burst 0                carrier exactly on bin 120, 12 samples wide, 6,172
                       peak at the window centre, phase 0.625 turn. Split bin
                       120 is exactly (-4096, -4096) at exponent 5, and so the
                       average is (-131072, -131072).
Burst 1                half the amplitude and 2 samples late. With
                       ``AVG_SHIFT`` 15 it moves bin 120 of the average to
                       (-131070, -131070), so pa = 3 and A16[120] =
                       (-16384, -16384).
Prediction             K_rt 20,418 and A_phi 32,767 turn the 2-sample timing
                       error into phi_pred = 10,453,226 turns24, which selects
                       word 193.
Window 2               a steady tone of 3,000 peak at bin 120, so that its
                       correlation sees bin 120 of the template alone
=====================  ========================================================

K_rt is derived by the generator, and the generator stops if the stimulus
no longer gives A16[120] = (-16384, -16384) with word 193. The model's
largest turned component of each burst (``turned_max`` in the run's
README) is listed below.

======  ==========  ===========
Burst   Turn word   Largest
                    turned
======  ==========  ===========
0       0           8,192
1       193         32,768
2       18          9,790
======  ==========  ===========

The component of +32,768 reaches the ports only through the template of
burst 1 and the fit of window 2. With every turned component cut to 16
bits, the model changes the estimate of window 2. On revision D's RTL the
run passed bit for bit (3 estimates, 768 beats) at 10.0 ns, in the
sign-off's coverage check (run TE3, section 5) and in the four-state
simulator. A scratch copy of the RTL with ``turned_re`` and ``turned_im``
taken as the sign-extended bits 30:15 of multiplier 1's products failed it
with 100 mismatches, the first on estimate 2:

::

    MISMATCH at 289825.0 ns: estimate 2 of turn_limit: timing 30ae2b phase b283d7 drift 03125c, expected 309988 dc0a62 f635dc
    BENCH FAIL: 100 mismatches in run turn_limit

The locked testbench's twelve runs all passed on the same scratch copy.

4 Mutant survivors of revision D
================================

Revision D's function run (run FD1) left two survivors in revision D's
rotator, which no run catches. The same draw on revision E's configuration
with the extra bench (run TE3, section 5) names them as listed below.

======  =========================================  ==============  ============
Mutant  Change in ``dcc_rotator.sv``               Script name     Equivalence
======  =========================================  ==============  ============
90      line 631, ``inverse_pass &&                ``upper_hold``  no answer,
        token_valid[6]`` stuck at 1 in                             1,200 s
        ``inverse_pass && token_valid[6] &&                        budget
        token_index[6] != 8'd0``, the third load
        condition of ``upper_q``
92      line 370, ``launch`` inverted as the       ``band_low``    no answer,
        condition of ``if (launch) begin``, for                    1,500 s
        ``band_low_q``                                             budget
======  =========================================  ==============  ============

Neither change can be seen at the ports, as derived below, so no test can
be written for either. The equivalence checker was run on each mutant's
synthesized netlist against revision D's RTL from the reset of both domains
(``tools/mutant_equivalence.sh`` with the script name). It found no
difference but gave no answer within its budget, which is not a proof, so
both remain survivors. A second attempt on mutant 92 that let the
registers without a reset take any value after it gave no answer either.
The same job on a bad input, the ring node's identifier with bit 0
inverted, ended as not equivalent in 109 s, with ``ring_out_data[0]``
differing 69 clocks after the reset. A difference in the rotator's passes,
had there been one, would lie thousands of cycles deep, after a
configuration over the ring and a whole recursion.

Mutant 90 loads the turned output of multiplier 1 into ``upper_q`` in every
cycle with a nonzero ``token_index[6]``. ``upper_q`` is read in the cycle
after its load (stage 4 of the split, stage 7 of the inverse split), and
the extra loads come after that read, except for bin 0 of the inverse
split, which is loaded at stage 3 and read at stage 7. Of the three loads
in between, one sees the index of the launch cycle, 0, and two see the
indices of the two clocked cycles before it. The rotator's clock gate stops
after every pass, so these are the last drain and finish cycles of the
rotate pass, whose issue index has wrapped from 255 to 0, and the inverse
split always follows a rotate pass. A scratch copy that kept the correct
value beside the mutated one counted about 200,000 extra loads over the
twelve locked runs at 10.0 ns and no read of a different value.

Mutant 92 loads ``band_low_q`` in every clocked cycle but the launch. The
band registers are read only in the band passes, which follow the split of
the same recursion. The sequencer's copy of ``BAND`` is taken at a
recursion start or an enable, both while the rotator is idle, so the
mutated register holds the value of the split's launch from the cycle after
it. ``band_high_q`` is not in the draw, and the same holds for it. A
scratch copy with both band registers mutated compared them with correct
ones at about 83,000 reads over the twelve locked runs and found no
difference.

5 Results
=========

Each run below is ``signoff run signoff/dcc_reve.toml`` with the options
given, on revision D's RTL with ``core_clk`` at 10.0 ns in ``design.json``.

======  =====================================  ================================
Run     Options                                Result
======  =====================================  ================================
TE1     ``--only lock,design,bench``, without  12 of 12 runs pass in 8.1 s of
        the extra bench                        simulation
TE2     the same, with the extra bench         12 of 12 runs pass, and the
        declared                               bench check runs no extra bench
TE3     ``--only lock,design,bench,``          ``turn_limit`` passes. 99.21 %
        ``coverage,mutants``                   of lines and 98.17 % of
                                               branches, 26 of 30 and 17 of 20
                                               mutants caught, the seven
                                               survivors of run FD1
======  =====================================  ================================

The runs of the locked testbench in run TE1 are listed below.

================  =======  ===================================================
Run               Result   Figures
================  =======  ===================================================
``workload``      pass     ``FIGURE burst_cycles 4973``, ``est_valid`` 5,600.7
                           cycles apart
``bfp``           pass     steady drift: worst 0.125 sample and 0.0706 turn,
                           both at burst 15
``delay``         pass     collision resolved at read distance 977 on both
                           bursts (962 and 961 at 12.5 ns)
``skip``          pass
``skip_held``     pass
``saturation``    pass
``stall``         pass
``core_reset``    pass
``ring_midrun``   pass
``ring_reset``    pass
``handshake``     pass
``ring_spacing``  pass     8 of 8 whole reads dropped behind two short reads
================  =======  ===================================================

The schedule counts cycles, so the recursion length, the skip chains and
the cycle constants of the locked testbench are those of 12.5 ns. The
lost-lock distance is counted in core cycles from a ring edge, and the
ring clock keeps its 50.14 ns, so the distance grows with the shorter core
period. Coverage in run TE3 equals the locked testbench's alone, and
``turn_limit`` catches no mutant of the draws that the locked testbench
leaves.

6 Limits
========

- The sign-off runs the extra bench in its coverage and mutants checks
  only, so ``turn_limit`` does not bind at a release.
- The turned component of +32,768 is seen at the ports only through the
  template of burst 1 and the fit of window 2, which follows the sign of
  bin 120. A fault that moved the component by a few units would not move
  that fit.
- The run turns one bin by one word. The seventeenth bit is needed only for
  this pair of values, whatever the bin and the word index.
- The two rotator survivors stay undecided (section 4). Their argument
  rests on the sequencer's order of passes, which a later change of the
  rotate pass or of the inverse split's start could break, and a survivor
  there would then be a real one.
