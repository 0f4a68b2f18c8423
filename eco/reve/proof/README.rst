.. ============================================================================
.. README.rst : revision E multiplier equality proof
.. ============================================================================

=========================================
Wenatchee-DCC Revision E Multiplier Proof
=========================================

1 Method
========

Revision E's complex multiplier is proved equal to revision D's at its
outputs in every cycle from the third edge on, from any state. Both
modules are read by yosys (``read_slang``, ``proc``) into word-level
netlists, and ``pipeline_algebra.py`` writes each output word as an
integer polynomial in the input bits of two cycles before. Every bit is 0
or 1, so each function of the bits has exactly one such polynomial, and
the two outputs are equal when their difference has only multiples of
2^35 as coefficients.

The script accepts only a pipeline in which every output is the whole
output of one register whose logic reads the first-stage registers alone,
and in which every other register reads the input ports alone. Each word
keeps bounds over every input, and a narrower word is read sign-extended
or below other bits only where its bounds show that it fits its width.
This is where the 18 x 8 rows are shown to stay within 26 bits at the
extreme operands (a = -2^17 with a high byte of -128 gives 2^24). A cell
that it has no rule for, part of a word read alone or a word that may not
fit stops the script with exit status 2, which is never a pass.

2 Running
=========

From the project root::

    eco/reve/proof/complex_multiplier.sh [WORK]

The script takes revision D's source (``rtl/dcc_complex_multiplier.sv``,
which no revision D patch changes), applies every revision E patch that
names the file, and then proves the result equal. It also gives the
checker a variant with a carry of 1 in place of 2 for the subtracted
rows, which must come out different with an example operand set. Only
both results together pass. The work folder defaults to
``build/proof/complex_multiplier``.

The SAT-based proof of the same miter (yosys-smtbmc with yices, k-induction
at depth 4) did not decide within 30 minutes, as SAT solvers do on products
of different structure, and is not used.
