.. ============================================================================
.. README.rst : release 1.4 layouts and its clean sign-off
.. ============================================================================

=================================
Release 1.4: layouts and sign-off
=================================

1 Layouts
=========

Release 1.4 adds revision F on layout F11 to revisions A to E, whose files
and layouts are unchanged. ``make check-frozen`` holds the released
layouts of revisions C, D, E and F to ``layouts.sha256`` in this folder,
which ``scripts/frozen_sums.py --write-layouts`` generated from the
layouts built with ``DCC_THREADS=6``. The list is not edited by hand. As
in ``built.sha256`` of release 1.0, a first line holding the tool's name
and version is left out of each sum. The sums of K4, M3 and E5 equal those
of release 1.3.

The entries are listed below.

=========  =======  =====================================================
Revision   Layout   Files
=========  =======  =====================================================
C          K4       ``build/dcc_c``: synthesized netlist, final DEF,
                    routed netlist
D          M3       ``build/dcc_d``: the same three
E          E5       ``build/dcc_e``: the same three
F          F11      ``build/dcc_f``: the same three
=========  =======  =====================================================

Revision F is released with targets open, since more than three
well-founded attempts missed them (``signoff/pending``, rows
``revf-clock-skew`` and ``revf-sram-pins``). It is not signed off.

2 Clean sign-off (run H8)
=========================

Run H8 is a clean ``make signoff DCC_THREADS=6`` of the release commit
6f8d297 from a fresh clone beside the locked folder, with an empty home
folder and an empty build folder.

Each revision built from synthesis, signed off, and ran its own checks, in
order. The verdicts are listed below, each with its lock check and its
record check (every figure equal to ``runs/signoff.csv``) passing.

=========  =======  ==================================  ==================
Revision   Layout   Verdict                             Layout DEF sha256
=========  =======  ==================================  ==================
A          R8       SIGNOFF PASS dcc, 30 checks         --
B          B1       SIGNOFF PASS dcc_revb, 31 checks    --
C          K4       SIGNOFF PASS dcc_revc, 30 checks    96f3a5a3...
D          M3       SIGNOFF PASS dcc_revd, 30 checks    74ec09f7...
E          E5       SIGNOFF PASS dcc_reve, 30 checks    dbc4e67f...
F          F11      SIGNOFF PASS dcc_revf, 30 checks    d8a983c7...
=========  =======  ==================================  ==================

The DEF sums are those of ``layouts.sha256``, with the first line left
out. The routed netlists of C, D, E and F were proved equal to their RTL.
Every own check of revisions A to E passed, and so did revision F's
utilization, spares, scan, reset simulation and port gates' checks, each
self-test failing on its bad input as it must. Revision F's clock check
failed at ss and passed at ff, as on the workspace:

::

    miss: u_capture_ram.u_macro/clk0 is -0.107 ns from a read register
    miss: u_fft0_ram.u_macro/clk0 is -0.126 ns from a request register
    miss: u_fft1_ram.u_macro/clk0 is +0.135 ns from a request register
    check_clock_tree: FAIL (3 SRAM clock pins out of balance)

``make check-frozen`` ran last and passed: 289 committed files, 2 row sets
and 6 built results equal to release 1.0, and the 12 built results of K4,
M3, E5 and F11 equal to this list, so the four layouts came out byte for
byte. Its self-test failed on a component moved in A's and in E's DEF and
on a byte changed in the top RTL, as it must. The run took 124 minutes
and ended with exit 2, for revision F's clock check alone.

Revision F's release bars passed on its layout in the workspace at the
same commit (run RF2: SIGNOFF PASS dcc_revf, 30 checks), and CI
(``.ci/run``) passed on a clean clone of it with an empty home folder in
8 minutes (run CI26), and again on ae1bd7c, which adds this record, in
6.5 minutes (run CI27).
