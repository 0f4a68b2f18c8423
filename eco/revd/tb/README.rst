..
   ============================================================================
   README.rst : revision D testbench changes
   ============================================================================

=====================================
Wenatchee-DCC Revision D Testbench
=====================================

1 Design
========

Revision D is tested by revision B's testbench with one more patch,
``dcc_tb_revd.patch``. ``make revd-design`` applies it to the copy under
``build/dcc_d/`` after the revision B testbench patch. The patch keeps the
twelve runs, because the sign-off allows no more, and adds the revision D
tests to four of them.

Every run reads revision D's vectors (``tests/cases/revd_NAME``, copied to
``build/dcc_d/tests/cases/``), whose stimulus and configuration are those of
``revb_NAME``. Every estimate and every spectrum beat is compared with the
model bit for bit, as in revision B, and the resets in mid-traffic, the
first access after each reset, the handshake and ring runs are unchanged.
The sample memory holds 131,072 samples for the steady-drift run.

The recursion is longer in revision D, and the Wenatchee-DCC
Specification, section 18.5, gives its length only as an estimate. The
constants that revision B's testbench takes from the schedule are therefore
set to the values of revision D's RTL with ``BAND`` 60 to 180, measured in
the workload and delay runs at 6 lanes and, on a scratch copy with
``LANES`` at 8, at 8 lanes. The first recursion after an enable takes
3,664 cycles, 5 fewer than revision B's (section 18.5). They are listed
below.

====================  ==========  ==========  =======================================
Constant              Revision B  Revision D  Use
====================  ==========  ==========  =======================================
``RECURSION_6``            4,443       4,973  longest recursion at 6 lanes, checked
                                              in the workload and stall runs
``RECURSION_8``            3,934       4,464  the same at 8 lanes
``UPDATE_6``               2,545       3,073  ``est_valid`` cycle at 6 lanes, which
                                              tells the lane count in the delay run
``UPDATE_8``               2,036       2,564  the same at 8 lanes
``RECURSION_FIRST``        3,669       3,664  first recursion after an enable,
                                              checked in the stall run
====================  ==========  ==========  =======================================

The workload run prints ``FIGURE burst_cycles`` from ``RECURSION_CYCLES`` as
in revision B and fails above 5,600 cycles.

2 Added tests
=============

The tests that the patch adds are listed below with the run that holds them.

==============  ===============================================================
Run             Test
==============  ===============================================================
``bfp``         Inverse split waiting for a window: ``enable_edge`` with
                ``BURST_PERIOD`` 0 written after the enable, so that every
                prediction after the first burst gives the same late window.
                The burst's estimate and frame are compared, ``STATUS`` reads
                busy and not parked while ``SKIP_COUNT`` climbs, and a disable
                clears ``STATUS`` at once, records no recursion and stops the
                skips.
``bfp``         ``revd_steady_drift``: 16 bursts exactly one period apart, 0.05
                turn a burst, A_phi 0. Bit for bit, and then the estimate
                check of section 3.
``skip``        ``revd_skip_chain``: a chain of late skips after every update
                at a burst period of 96 samples, with drift and A_phi, bit for
                bit with its ``SKIP_COUNT`` (section 4).
``saturation``  ``revd_bin_zero``: five bursts on an offset of 300 and a
                Nyquist tone of 200, whose bin 0 the turn must leave as it is.
                The model with bin 0 turned changes 3 of the 5 estimates.
``delay``       The collision of a set and a clear of ``STATUS.lost_lock`` is
                resolved on bursts 1 and 4 of ``revd_lost_lock`` (lags 23 and
                0), because the envelope correction moves burst 4 of
                ``revd_lag_edges`` to lag 3. Burst 3 of ``revd_lag_edges``
                still peaks at lag 23 and serves the reset tests.
==============  ===============================================================

The runs ``skip`` (``revd_skip``, windows skipped while parked) and
``saturation`` (``revd_saturation``, ``revd_rounding``,
``revd_template_peak`` and ``revd_template_peak_table``) run revision B's
tests on revision D's vectors, which carry the skip predictions before the
template's turn and the turned templates.

3 Steady-drift estimate check
=============================

The check is separate from the bit comparison and prints its own lines. For
every burst from burst 4 on, ``est_timing`` is compared with the burst
centre of ``truth.hex`` and ``est_phase`` with its phase, counted from the
first burst's, each difference wrapped to 24 bits. The bounds are those of
the Wenatchee-DCC Specification, section 18.6: 64 units of 1/256 sample
(0.25 sample) and 1,677,721 units of turns24 (0.1 turn). Each burst out of
bounds prints a line and counts as a mismatch, and the check ends with one
pass or fail line for the timing and one for the phase, with the worst
error and its burst. The worst errors of bursts 1 to 3, which are not
checked, and the first burst outside either bound are printed as well. A
run with fewer estimates than the vectors fails the check.

4 Skip chain
============

The model takes the skipped windows as given, so the generator derives them
from the engine's timing at 6 lanes (Wenatchee-DCC Specification, sections
9.3, 18.3 and 18.5). Its constants are listed below.

=====================  ======  ================================================
Constant               Cycles  Meaning
=====================  ======  ================================================
``CHAIN_START``           537  a recursion that does not wait starts with sample
                               S + 537
``CHAIN_RESTART``           2  a recursion that waits starts 2 samples after the
                               template write before it ends
``CHAIN_SKIP_CYCLES``       8  from one arm to the next in a chain of late skips
``CHAIN_FIRST``         1,771  first arm of the first recursion, whose template
                        3,664  write ends at cycle 3,664
``CHAIN_LATER``         3,080  the same for later recursions, measured on
                        4,973  revision D's RTL
``CHAIN_HELD_END``      1,628  from the arm that ends a chain to the end of the
                               template write, when the chain holds the inverse
                               split, measured on revision D's RTL
=====================  ======  ================================================

Every window is armed late, so each update starts a chain of skips until a
predicted window lies ahead of the sample count. Only the windows that end
a chain carry a burst. The chain after the first burst is 26 skips long
and ends before the inverse split would start. The later chains are 52 or
53 skips long and hold the inverse split by 151 or 159 cycles. From the
second update on the drift is nonzero, so every skipped prediction moves
``phi_pred`` by about 0.0059 turn, 3.0 steps of the table. The model with
every template turned by the phase of one prediction earlier changes 8 of
the 12 estimates and 8 frames, so a template that took its phase before the
end of its chain fails the bit comparison. In 602 skips the run gives 12
estimates. The run's README lists each chain with its margin, the samples
between the arm that ends it and the lag span start of the window that it
arms. The smallest margins are 4 and 6 samples, so a change of the
recursion's length by a few cycles changes the skip count and fails the
run. The chains are those of 6 lanes, and the run fails at 8 lanes.

5 Turned values
===============

The inverse split turns A16 by ``phi_pred`` into values one bit wider than
A16 (Wenatchee-DCC Specification, section 18.3, and review finding RD7).
The ports show the turned values only through the template that they make,
and the template only through the fits of the next burst. The largest
turned component of each case that reaches a limit is listed below
(``turned_max`` in each run's README).

==============================  =========================  ================
Case                            Table                      Largest turned
                                                           component
==============================  =========================  ================
``revd_saturation``             saturation run's table     16,138 (burst 4)
``revd_template_peak``          standard                    8,688 (burst 3)
``revd_template_peak_table``    saturation run's table     21,782 (burst 2)
``revd_rounding``               standard                   14,056 (burst 0)
==============================  =========================  ================

No run reaches a turned component beyond 2^15 - 1. The component of
+32,768, which needs the seventeenth bit, arises only with a table word of
(-32768, -32768) at the turn's index and A16 at (-16384, -16384) in the
same bin, and no stimulus of the vectors brings the two together. The
model's self-test checks that arithmetic case, but a turned value cut to 16
bits in the RTL would pass every run.

6 Limits
========

The tests cannot reach the following from the ports.

- The envelope measurement (m, r1, r2) and the turn index are not visible.
  They are compared only through the estimates and frames that follow from
  them. ``envelope.hex`` is not read.
- A skip chain is seen through ``SKIP_COUNT`` at the end of the case and
  through the estimates of the windows that the chains arm. The count of a
  single chain is not read.
- The first chain of ``revd_skip_chain`` runs at rho = 0, because the first
  update after an enable has no timing error, so its predictions leave
  ``phi_pred`` unchanged.
- The steady-drift bounds hold for the 16 bursts of the run and not for
  ever (Wenatchee-DCC Specification, section 18.6).
- Revision B's limits of the template and of ``STATUS.lost_lock`` apply
  unchanged.

7 Results
=========

The patched testbench was run on revision D's RTL in the sign-off's bench
check (``signoff run signoff/dcc_revd.toml --only lock,design,bench``) and
in the four-state simulator, with the same outcome. The runs are listed
below.

================  =======  ===================================================
Run               Result   Figures and failures
================  =======  ===================================================
``workload``      pass     ``FIGURE burst_cycles 4973``
``bfp``           pass     steady drift: worst 0.125 sample and 0.0706 turn,
                           both at burst 15
``delay``         pass     collision resolved at read distances 962 and 961
``skip``          pass     602 skips in ``revd_skip_chain``
``skip_held``     pass
``saturation``    pass
``stall``         pass     ``RECURSION_CYCLES`` reads 3,664 after the abandoned
                           first recursion
``core_reset``    pass
``ring_midrun``   pass
``ring_reset``    pass
``handshake``     pass
``ring_spacing``  pass
================  =======  ===================================================

The stall run first failed, because the testbench took revision B's 3,669
cycles for the first recursion after an enable, where the RTL takes 3,664
(its first arm at cycle 1,771 against 1,778). Section 18.5 of the
Wenatchee-DCC Specification was then given the measured schedule, and the
constant follows it. The sign-off's function run on the committed
testbench (``signoff run signoff/dcc_revd.toml --only
lock,design,bench,coverage,mutants``) passed every run, covered 99.21 % of
lines and 98.17 % of branches, and caught 26 of 30 mutants of the general
draw and 17 of 20 of the control draw. Five of the seven survivors lie in
logic that revision B shares, where revision C's draw leaves them too. Two
lie in revision D's rotator: the hold of the upper bin in the inverse
split (``inverse_pass && token_valid[6]`` stuck at 1), which no run
catches, and the band registers taken in every cycle rather than at
launch, which follow the sequencer's copy of ``BAND`` that holds through a
recursion. Before ``revd_bin_zero`` was added, a turn of bin 0
(``token_index[6] != 8'd0`` stuck at 1) survived as well.

The steady-drift estimate check, run alone on revision B's RTL (revision C's
RTL) with the bit comparison taken out of a scratch copy, fails as it must:

::

    steady_drift: bursts 1 to 3, not checked: worst timing 0.617 sample at burst 3, worst phase 0.1529 turn at burst 3
    steady_drift: first burst outside the bounds: 2
    steady_drift: timing check FAIL, first failing burst 4, worst 3.152 sample at burst 15
    steady_drift: phase check FAIL, first failing burst 4, worst 0.4947 turn at burst 10
