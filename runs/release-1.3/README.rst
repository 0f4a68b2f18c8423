.. ============================================================================
.. README.rst : release 1.3 layouts and its clean sign-off
.. ============================================================================

=================================
Release 1.3: layouts and sign-off
=================================

1 Layouts
=========

Release 1.3 adds revision E on layout E5 to revisions A to D, whose files
and layouts are unchanged. ``make check-frozen`` holds the released
layouts of revisions C, D and E to ``layouts.sha256`` in this folder,
which ``scripts/frozen_sums.py --write-layouts`` generated from the
layouts built with ``DCC_THREADS=6``. The list is not edited by hand. As
in ``built.sha256`` of release 1.0, a first line holding the tool's name
and version is left out of each sum.

The entries are listed below.

=========  =======  =====================================================
Revision   Layout   Files
=========  =======  =====================================================
C          K4       ``build/dcc_c``: synthesized netlist, final DEF,
                    routed netlist
D          M3       ``build/dcc_d``: the same three
E          E5       ``build/dcc_e``: the same three
=========  =======  =====================================================

2 Clean sign-off (run H7)
=========================

Run H7 is a clean ``make signoff DCC_THREADS=6`` of the release commit
8d9a1d1 from a fresh clone beside the locked folder, with an empty home
folder and an empty build folder.

Each revision built from synthesis, signed off, and passed its own
checks, in order. The verdicts are listed below, each with its lock check
and its record check (every figure equal to ``runs/signoff.csv``) passing.

=========  =======  ==================================  ==================
Revision   Layout   Verdict                             Layout DEF sha256
=========  =======  ==================================  ==================
A          R8       SIGNOFF PASS dcc, 30 checks         --
B          B1       SIGNOFF PASS dcc_revb, 31 checks    --
C          K4       SIGNOFF PASS dcc_revc, 30 checks    608ce9fd...
D          M3       SIGNOFF PASS dcc_revd, 30 checks    05221fcd...
E          E5       SIGNOFF PASS dcc_reve, 30 checks    18592f6b...
=========  =======  ==================================  ==================

The routed netlists of C, D and E were proved equal to their RTL, and
every own check of the five revisions passed (utilization, spares, clock
tree and SRAM balance, scan chains, reset simulation, and revision B's
respin cells and base layers), each self-test failing on its bad input as
it must. ``make check-frozen`` ran last and passed: 289 committed files, 2
row sets and 6 built results equal to release 1.0, and the 9 built
results of K4, M3 and E5 equal to this list, so the three layouts came out
byte for byte. Its self-test failed on a component moved in A's and in
E's DEF and on a byte changed in the top RTL, as it must. The run took 99
minutes and ended with exit 0.

CI (``.ci/run``) passed on a clean clone of a3ab0e6, which adds the
rotator survivors' checks and documents to the release commit, with an
empty home folder, in 9 minutes (run CI22), and again on 9f5f4f6, which
adds this record, in 8 minutes (run CI23).
