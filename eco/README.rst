.. ============================================================================
.. README.rst : revision B patches and make targets
.. ============================================================================

==========================
Wenatchee-DCC revision B
==========================

1 Design
========

Revision B is a metal-only respin of revision A with the two changes of the
Wenatchee-DCC Specification, section 16.2. Revision A's RTL, testbench,
design.json and vectors stay as they are, so that make still rebuilds
revision A. Revision B's sources are made by applying the patches in this
folder to a copy under ``build/revb/``.

The patches are listed below.

==================================  ============================================
Patch                               Change
==================================  ============================================
``rtl/01-template-rounding.patch``  ROUND taken from the HI output of
                                    ``u_round_tie`` in place of its LO output
``rtl/02-lost-lock-status.patch``   sticky ``STATUS.lost_lock`` flop
                                    ``status_lost_lock`` in ``dcc``, read as
                                    STATUS bit 4 in place of the LO output of
                                    ``u_lost_lock_tie``
``tb/*.patch``                      testbench changes of revision B
==================================  ============================================

The lost-lock flop takes the next state
``correlator_lost_lock | (status_lost_lock & ~status_clear)`` on ``core_clk``
and resets with the core reset. Both tie cells stay in place, and the LO
output of ``u_lost_lock_tie`` is left without a load. The layout builds the
flop and its gates from one spare set, so the function must not be
restructured.

2 Make targets
==============

The targets are listed below. Each writes under ``build/revb/``.

=============================  ==============================================
Target                         Result
=============================  ==============================================
``revb-design``                patched copy of ``rtl/``, ``tb/``,
                               ``design.json`` and ``tests/cases/revb_*``,
                               with ``design.json`` naming the copy
``revb-synth``                 ``synth/dcc.v``, by revision A's synthesis
                               rule and settings on the patched file list
``revb-equivalence``           proof that ``synth/dcc.v`` equals the patched
                               RTL
``revb-equivalence-selftest``  the same proof on ``synth/dcc.v`` with the
                               outputs of ``u_round_tie`` swapped, which must
                               not pass
=============================  ==============================================

The RTL patches are applied first and the testbench patches after them,
each set in name order. A patch holds paths from the project root behind
one leading folder (``a/rtl/dcc.sv``), is applied with ``patch -p1`` and no
fuzz, and the target fails when any hunk does not apply. The copy is made
again only when the content of an input changes. The paths in the copy's
``design.json`` and ``rtl/files.f`` are moved under ``build/revb/`` after
patching, so that a patch is written against the files as they lie in the
project.

3 Known issue
=============

The change to the lost-lock bit relies on two registers that revision A's
RTL holds but whose outputs have no load there: the correlator's
``lost_lock`` and the ``status_clear`` strobe of ``dcc_registers``.
Revision A's synthesis removes both, and they are missing from its
synthesized netlist and from its routed layout. Revision B's synthesis
keeps them, because the new flop loads them. A respin on revision A's
routed database therefore finds neither net. Within the correlator the
pulse equals ``done & fit_edge``, two registers that the layout does keep,
but the strobe has no register to stand in for it.

On the wrong netlist of ``revb-equivalence-selftest``, equivalence gives
no answer within its budget rather than a difference. The self-test
therefore shows that the proof does not pass a netlist without rounding,
but not that it finds the difference.
