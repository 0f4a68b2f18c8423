..
   ============================================================================
   README.rst : revision B testbench changes
   ============================================================================

=====================================
Wenatchee-DCC Revision B Testbench
=====================================

1 Design
========

Revision B is tested by the revision A testbench with one patch,
``dcc_tb_revb.patch``, which ``make revb-design`` applies to the copy under
``build/revb/`` after the RTL patches. The revision A testbench, its run list
and its vectors stay as they are. The patch keeps the twelve runs of revision
A, because the sign-off allows no more, and adds the revision B tests to
four of them.

Every run reads the revision B vectors (``tests/cases/revb_NAME``), so every
estimate and spectrum beat of revision A's stimulus is compared with the
revision B model. After each case ``STATUS.lost_lock`` is compared with the
ninth line of the case's ``run.hex``, ORed with any bit that an earlier case
of the same run left set.

2 Added tests
=============

The tests that the patch adds are listed below with the run that holds them.

==============  ==============================================================
Run             Test
==============  ==============================================================
``saturation``  ``revb_rounding``: estimates and spectra of a case whose fits
                change with the rounding, with half-way values of both signs
``saturation``  ``revb_template_peak``: a first template at -1,236 and 1,236,
                the limits of the standard table, whose largest positive
                value rounds up, and a fit that moves when either extreme
                is one unit lower
``saturation``  ``revb_template_peak_table``: the same at -1,536 and 1,536,
                the limits of any table, with the saturation run's table,
                and a largest value that rounds up from 1,535 to 1,536
``delay``       Set and clear of ``STATUS.lost_lock`` in one cycle, resolved
                over replays of ``revb_lag_edges``
``delay``       ``revb_lost_lock``: peaks at lags 23 and 0 each set the bit,
                inner peaks hold it, a write clears it, and an inner peak
                after the clear leaves it clear
``core_reset``  Core reset alone while a window is captured, with the bit set,
                ``STATUS`` reads in flight and from the first ring edge after
                the release
``ring_reset``  Ring reset alone in a ``STATUS`` read, with the bit set, a
                ``STATUS`` read at the first edge after the reset (forwarded
                unchanged) and one after it (bit still set)
==============  ==============================================================

3 Set and clear in one cycle
============================

The sign-off rejects a testbench that reaches inside the design, so the
collision of a fit that sets ``STATUS.lost_lock`` with a clearing write is
aligned through the ports alone. The distance of a transfer is the
``est_valid`` edge of its burst less the first core edge after the ring edge
that makes the transfer due (the address byte of a read, the last data byte
of a write). A gap of 0 to 40 cycles in ``adc_valid`` before the end of the
window moves the burst against the ring clock, so any distance can be set to
the cycle. A read train and then a bisection over replays find the largest
distance R at which a read returns 1. By the Wenatchee-DCC Interface,
section 6, a write then leaves the bit set from distance R + 2 on: its clear
acts in the cycle after the take, and a set in that cycle wins. Writes at
R to R + 3 are checked against that rule for the peaks at lag 23 and at
lag 0.

4 Limits
========

The tests cannot reach the following from the ports.

- The template is not visible. The rounding is seen only through the fits
  that it moves, which the model chose to make three of the five estimates
  of ``revb_rounding`` and three of the four of each peak case differ from
  truncation. In the peak cases only burst 1 is fitted against the
  template at its limits, and that fit moves when either extreme is one
  unit lower. A wrong value elsewhere in that template, or an extreme that
  is one unit higher, can leave every estimate unchanged.
- The limits of the template (Wenatchee-DCC Specification, section 8.4)
  are reached within 4 units of the inverse FFT output with the standard
  table and within 5 with any table. Both peak cases enter the last
  inverse stage with a block maximum of 8,191 and shift 0, whose limits
  are 19,775 and 24,573 in magnitude. The last unit of each limit needs a
  block maximum of 16,383 with shift 1.
- A ``STATUS`` read cannot be taken by the core in its first cycle after a
  core reset, because the ring side passes no transfer until it has seen
  ``core_in_reset`` low. The first read after the release is answered 0 by
  the node, and the core takes the next ones.
- The collision test establishes the rule between reads and writes. It
  assumes that a read and a write whose requests rise at the same ring edge
  are taken in the same core cycle, and that a read taken in the cycle of
  the set returns 0.
- The seven mutants that survive the default draw of the revision B function
  checks are the seven that survive revision A's draw, all in logic that the
  two revisions share. No mutant of that draw lies in the rounding or in
  ``STATUS.lost_lock``.
- The draw with seed 3 catches 24 of 30 mutants over all modules, under the
  bar of 26, with the ``enable_edge`` vectors of revision A's ``bfp`` run.
  Its six survivors also lie in shared logic.
