.. ============================================================================
.. revision-b.rst : revision B, the metal-only respin, run B1
.. ============================================================================

===============================================
Run B1: revision B on layout R8, sign-off G1
===============================================

1 Changes
=========

Revision B is made by ``flow/revision_b.tcl`` on revision A's routed
database of run R8. It moves the ROUND net from the LO output of
``u_round_tie`` to its HI output, and builds ``STATUS.lost_lock`` from the
spare set nearest the lost-lock pulse register, the ``STATUS`` clear
strobe register and the ``STATUS`` bit 4 read gate, all three of which R8
placed side by side (Wenatchee-DCC Specification, section 16.2). The
script finds every object by query and printed these changes::

    round     u_round_tie/LO             _24322_                        -> _24321_
    round     u_round_tie/HI             _24321_                        -> _24322_
    Spare set of spare_116_tie at (840.5, 946.6) um, 171.0 um from the registers and read gates, of 161 free sets
    lost_lock spare_116_flop/Q           spare_116_flop_scan            -> status_lost_lock
    lost_lock spare_116_mux2/A0          spare_116_low                  -> status_lost_lock
    lost_lock spare_116_mux2/S           spare_116_low                  -> u_registers.status_clear
    lost_lock spare_116_mux2/X           (open)                         -> lost_lock_held
    lost_lock spare_116_nor2/A           spare_116_low                  -> u_correlator.lost_lock
    lost_lock spare_116_nor2/B           spare_116_low                  -> lost_lock_held
    lost_lock spare_116_nor2/Y           (open)                         -> lost_lock_next_n
    lost_lock spare_116_inv/A            spare_116_low                  -> lost_lock_next_n
    lost_lock spare_116_inv/Y            (open)                         -> lost_lock_next
    lost_lock spare_116_flop/D           spare_116_low                  -> lost_lock_next
    lost_lock _31969_/A2                 _01122_                        -> status_lost_lock

The spare flop's output net keeps its scan chain load and is renamed
``status_lost_lock``, so that equivalence pairs it with the register of the
changed RTL. Ten nets were rerouted, and detailed routing ended with no
violation. ``scripts/count_eco_cells.py`` counts the cells that each change
uses or rewires against the limit of 29: the rounding change uses 1
(``u_round_tie``), the lost-lock change 9 (the flop, MUX2, NOR2 and INV of
the set, its tie, the read gate, ``u_lost_lock_tie`` and the two source
registers). The script numbers the changes in the order it finds them, so
its change 1 is the lost-lock change.

2 Sign-off G1
=============

``signoff/dcc_revb.toml`` includes the same limits as revision A, the
outline goal included, and freezes ports, clock tree, placement, base
layers, pins, pin order and outline from R8's DEF. Its own goals hold
cells added, removed, moved and resized at 0. The whole run passed and
was recorded::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  slack        45 of 45 items passed, 126 s
    PASS  frozen       7 of 7 items passed, 193 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dcc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence of the netlist synthesized from the changed RTL with that RTL
(``make revb-equivalence``) passed in 11.5 s with no difference. Sign-off's
own equivalence check is not a full proof on either revision: it notes
that 709 of 23,226 compare points of revision A (F7) and 714 of 23,241 of
revision B (G2), the carry-save partial sums of the correlator lanes
(``u_correlator.g_lane[*].u_lane.partial_high``), rest on 20,000 random
cycles. The project's own equivalence runs prove in full, each with an
accepted certificate: revision A's placed netlist against the frozen RTL
(``make equivalence``, in the landing check) and revision B's synthesized
netlist against the patched RTL (``make revb-equivalence``, rerun on
2026-12-23 in 20.2 s). Neither proves a routed netlist of A or B. The table
compares the two revisions.

==========================================  ================  ================
Figure                                      A, F6             B, G1
==========================================  ================  ================
Setup slack at ss, func / shift             +0.125 / +3.508   +0.125 / +3.508
Hold slack at ff                            +0.105 ns         +0.105 ns
Cells added, removed, moved, resized        --                0, 0, 0, 0
Nets rerouted                               --                10
Synthesized cells                           36,052            35,909
Total power, workload at tt                 93.25 mW          93.04 mW
Static IR drop                              0.332 %           0.332 %
Lines and branches covered                  99.19, 98.32 %    99.19, 98.32 %
Mutants caught, general and control         26 / 30, 17 / 20  26 / 30, 17 / 20
==========================================  ================  ================

The project's own checks on revision B (``make revb-own-checks``) passed:
utilization, spares with one set taken by the respin (set 116), clock skew
and SRAM balance at ss and ff, scan shift through all eight chains, the
four-state reset simulation on the patched RTL and the routed netlist, the
base-layer XOR with no difference on any layer compared (listed in the
Wenatchee-DCC Specification, section 16.3), and the cell count. The spare
check was seen to fail on revision B's DEF when no set may be taken, with
six spare inputs off their ties.

3 Release runs
==============

The release bars were run on both configurations (runs RA and RB) on the
build of commit 475df2a, after a clean ``make signoff`` of that commit had
rebuilt and signed off both revisions::

    SIGNOFF PASS dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dcc_revb: 31 passed; not applicable: rebuilt, levels, faults

Commit 0140ef7 adds the ``enable_edge`` vectors and the template limit
cases of section 4 to the testbenches, with no change to the RTL, patches
of the RTL or layout scripts. A clean ``make signoff`` of that commit with
an empty home folder (run C1) rebuilt R8 and B1 and signed them off as F7
and G2, with the figures of F6 and G1 (``runs/signoff-f7-g2.txt``). The
release bars were then run on both configurations in the project's
workspace, where the lock check applies, on layouts rebuilt there from the
same layout scripts (runs RA2 and RB2)::

    SIGNOFF PASS dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dcc_revb: 31 passed; not applicable: rebuilt, levels, faults

The same release runs on the clean clone, where the lock check does not
apply, passed with 29 and 30 checks.

4 Largest template values
=========================

The rounding run reached template values of -976 to 957 only. The last
inverse FFT stage limits the template to -1,236 to 1,236 with the standard
table and to -1,536 to 1,536 with any loaded table, tighter than the bound
of 1,237 given before (Wenatchee-DCC Specification, section 8.4). Two
generated cases, ``revb_template_peak`` and ``revb_template_peak_table``,
drive the first template to those limits of both signs, with the largest
positive value rounding up (1,235 to 1,236 and 1,535 to 1,536) and no
saturation. Their burst 1 is fitted against that template and moves when
either extreme is one unit lower. The saturation run of revision B plays
both after ``revb_rounding``, and its watchdog was raised from 1,400 to
2,400 us. Against truncation, three of the four estimates of each case
differ.

The revision B bench was seen to fail on bad inputs in the saturation run
alone, as listed below. The revision A RTL is the truncating one.

==========================================================  ============
Bad input                                                   Mismatches
==========================================================  ============
Revision A RTL, all revision B cases                        301
Revision A RTL, the two peak cases alone                    221
Rounding RTL, peak vectors truncated where abs(z) >= 19000  797
==========================================================  ============

``make revb-bench`` passed with the two cases, and the function checks of
revision B (``signoff run signoff/dcc_revb.toml --only
lock,design,bench,coverage,mutants``) kept 99.19 % of lines, 98.32 % of
branches, 26 of 30 general and 17 of 20 control mutants, with the same
survivors. No mutant of that draw lies in the rounding, so the mutant
figures do not show what the cases add.

5 Open
======

- The bit-exact model of revision B's rounding awaits the customer's
  approval.
- Only burst 1 of each peak case is fitted against the template at its
  limits. A wrong value elsewhere in that template, or an extreme one unit
  too high, can leave every estimate unchanged. The last unit of each
  limit, which needs a block maximum of 16,383 at shift 1 in the last
  stage, is not reached.
- The mutant draw of revision B, like revision A's, is caught at exactly
  its bar. The seed 3 draw caught 24 of 30 on revision B after the
  ``enable_edge`` test (run M6), below its bar. Every survivor lies in
  logic that both revisions share (runs M1 to M6 in the mutant record).
