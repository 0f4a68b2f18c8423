.. ============================================================================
.. README.rst : release 1.5 layouts and its clean sign-off
.. ============================================================================

=================================
Release 1.5: layouts and sign-off
=================================

1 Layouts
=========

Release 1.5 holds revision F on layout F13 in place of release 1.4's F11,
beside revisions A to E, whose files and layouts are unchanged. F13 is
F11's flow with one more step in the routed repair, which balances the
free subtrees and the SRAM pins on the final wires (flow of 79dae2a,
``runs/revision-f.rst``, section 7); revision F's RTL, constraints,
synthesized netlist and every stage before the routed repair are those
of release 1.4. ``make check-frozen`` holds the released layouts of
revisions C, D, E and F to ``layouts.sha256`` in this folder, which
``scripts/frozen_sums.py --write-layouts`` generated from the layouts
built with ``DCC_THREADS=6``. The list is not edited by hand. As in
``built.sha256`` of release 1.0, a first line holding the tool's name and
version is left out of each sum. The sums of K4, M3 and E5 equal those of
release 1.4, and so does the sum of F's synthesized netlist.

The entries are listed below.

=========  =======  =====================================================
Revision   Layout   Files
=========  =======  =====================================================
C          K4       ``build/dcc_c``: synthesized netlist, final DEF,
                    routed netlist
D          M3       ``build/dcc_d``: the same three
E          E5       ``build/dcc_e``: the same three
F          F13      ``build/dcc_f``: the same three
=========  =======  =====================================================

Revision F's skew and mean insertion targets at ss stay open
(``signoff/pending``, row ``revf-clock-skew``); its sign-off and every own
check pass.

2 Clean sign-off (run H9)
=========================

Run H9 is a clean ``make signoff DCC_THREADS=6`` of the release commit
65be4fa from a fresh clone beside the locked folder, with an empty home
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
F          F13      SIGNOFF PASS dcc_revf, 30 checks    9c472cb7...
=========  =======  ==================================  ==================

The DEF sums are those of ``layouts.sha256``, with the first line left
out. The routed netlists of C, D, E and F were proved equal to their RTL.
Every own check of revisions A to F passed, each self-test failing on its
bad input as it must. Revision F's clock check passed at ss and ff, with
the same figures as on the workspace (at ss a skew of 301 ps and every
SRAM pin within 0.072 ns of its registers)::

    u_capture_ram.u_macro       0    3.989        32     3.975     4.005   +0.016 read
    u_fft0_ram.u_macro          0    4.155        46     4.085     4.182   -0.070 request
    u_fft1_ram.u_macro          0    4.132        46     4.125     4.204   +0.072 request
    check_clock_tree: PASS

``make check-frozen`` ran last and passed: 289 committed files, 2 row sets
and 6 built results equal to release 1.0, and the 12 built results of K4,
M3, E5 and F13 equal to this list, so the four layouts came out byte for
byte. Its self-test failed on a component moved in A's and in E's DEF and
on a byte changed in the top RTL, as it must. The run took 104 minutes
and ended with exit 0.

Revision F's release bars passed on F13 in the workspace at the same
commit (run RF3: SIGNOFF PASS dcc_revf, 30 checks), and CI (``.ci/run``)
passed on a clean clone of d05e779, which adds the release bars' record,
with an empty home folder in 11.5 minutes, held to eight of the fifteen
cores beside run H9 (run CI28), and again on 466910c, which adds this
record, in 7.5 minutes with the machine to itself (run CI29).
