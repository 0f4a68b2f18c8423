.. ============================================================================
.. README.rst : revision E multiplier check
.. ============================================================================

=========================================
Wenatchee-DCC Revision E Multiplier Check
=========================================

1 Comparison
============

``complex_multiplier_tb.sv`` runs revision E's complex multiplier beside
revision D's, with the same operands in every cycle, and compares both
outputs from the third edge on. It applies every combination of the edge
operands (a at -2^17, -2^17 + 1, -1, 0, 1, 2^17 - 2 and 2^17 - 1, b at
-32768, -32767, -256, -255, -1, 0, 1, 255, 256 and 32767) with both
conjugate settings, then 50 million random operands. ``make
reve-multiplier-compare`` runs it, and the self-test gives it the RTL with
a carry of 1 in place of 2 for the subtracted rows, which must fail.

The comparison is a test. The proof is ``eco/reve/proof`` (``make
reve-multiplier-proof``). ``complex_multiplier.sby`` with
``complex_multiplier_miter.sv`` states the same equality for a SAT-based
proof from any state, whose run did not decide within 30 minutes, so it is
not counted.
