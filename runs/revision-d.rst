.. ============================================================================
.. revision-d.rst : revision D, envelope measurement and turned template
.. ============================================================================

=====================================================
Revision D: function runs, layout M3 and its sign-off
=====================================================

1 Steady drift on revisions C and D
===================================

Revision D measures timing and phase from the burst's spectral phase and
turns the template by the predicted phase (Wenatchee-DCC Specification,
section 18). The run that decides it is the steady-drift run: 16 bursts
exactly 5,600 samples apart whose carrier phase advances 0.05 turn a
burst, with ``A_phi`` = 0 and the workload's tracking gains
(``tests/cases/revd_steady_drift``). The testbench checks it bit for bit
against revision D's model and, separately, checks every estimate from
burst 4 on against the stimulus: within 0.25 sample of the burst centre
and 0.1 turn of its phase (section 18.6).

On revision D's RTL the run passes both checks (run FD1), with the worst
errors at the last burst::

    steady_drift: timing check PASS, worst 0.125 sample at burst 15
    steady_drift: phase check PASS, worst 0.0706 turn at burst 15

The same estimate check, on the same stimulus, ran once on revision C's
RTL (revision B's, ``build/revb/rtl``) in a scratch copy of the testbench
with the bit comparison removed, in the simulator and in Verilator with
identical lines (run FC1)::

    steady_drift: bursts 1 to 3, not checked: worst timing 0.617 sample at burst 3, worst phase 0.1529 turn at burst 3
    steady_drift: first burst outside the bounds: 2
    steady_drift: timing check FAIL, first failing burst 4, worst 3.152 sample at burst 15
    steady_drift: phase check FAIL, first failing burst 4, worst 0.4947 turn at burst 10

Revision C's fringe-locked correlation hands each phase error to the
timing, so the windows walk off the bursts by about 0.2 sample a burst,
and burst 4 lies 0.867 sample and 0.206 turn off. In revision D the halves
passes take the fringe offset back (r1 + r2 of about 0.21 sample against
m of about 1.7 in the run's README), and the error grows by only about
0.008 sample a burst. That walk is the part of the fringe offset that two
halves passes leave (review finding RD8): in the model the timing leaves
0.25 sample at burst 35 and the phase leaves 0.1 turn at burst 24. It is
listed as open.

===========================  =============  =============
Figure                       Revision C     Revision D
===========================  =============  =============
First burst out of bounds    2              none of 16
Worst timing, bursts 4-15    3.152 sample   0.125 sample
Worst phase, bursts 4-15     0.4947 turn    0.0706 turn
===========================  =============  =============

2 RTL and function sign-off
===========================

Revision D's RTL is five patches on revision B's (``eco/revd/rtl``),
which ``make revd-design`` applies to a copy under ``build/dcc_d``. The
split pass lost its cross-power and its second table port, and the band
passes reuse the rotator's two multipliers, the CORDIC and the fit's serial
divider, which also holds the lower angle in a register of the fit. The
project's synthesis rule gave 36,421 cells against revision B's 35,916
(+505), with 133 fewer registers and 1,541 um2 less cell area, because the
split's delay removal and cross-power went. The recursion measured 4,973
cycles at 6 lanes in the workload run (``FIGURE burst_cycles 4973``) and
4,464 at 8 lanes in a scratch copy with ``LANES`` at 8.

Run FD1 is ``signoff run signoff/dcc_revd.toml --only
lock,design,bench,coverage,mutants`` on the committed testbench: every one
of the twelve runs passed (16 of 16 items), coverage reached 99.21 % of
lines and 98.17 % of branches, and the mutant draws caught 26 of 30
(general, bar 26) and 17 of 20 (control, bar 14). Two survivors lie in
revision D's own logic and have no test yet:

- ``dcc_rotator.sv`` ``inverse_pass && token_valid[6]`` stuck at 1 lets
  multiplier 1's output overwrite the held upper bin in cycles where no
  bin is loaded. No run catches it. Which bins it reaches was not worked
  out to the end, and no test was added for it.
- ``dcc_rotator.sv`` ``launch`` inverted for the band registers lets
  ``band_low_q`` follow the sequencer's copy of ``BAND`` in every cycle.
  That copy is taken at the start of each recursion and holds through it,
  so the mutant is equivalent at the ports.

The other five survivors lie in logic shared with revision B, where revision
C's draw leaves them as well (``runs/mutants.rst``).

3 Layout M3
===========

Layout M3 is revision D's netlist laid out with revision C's flow on its
own build folder (``make revd-final``, settings ``flow/revd/config.mk``),
on revision A's outline and macro rows. Its settings differ from revision
C's in three ways. The tree builder's cell list leaves out the bufbuf
cells, which drove 100 of K4's leaves. The scan-enable fan-out is built
over placement clusters (``flow/revc/scan_enable.tcl``) in place of the
repair's buffering, with each net named apart from its buffer (sign-off's
netlist reader refused a net and a cell of the same name). Every input
port that reaches a cell other than a buffer gets a buffer
(``DCC_BUFFER_INPUTS``), because on layout M2 ``scan_in[7]`` reached its
first scan flop directly and the electrical check failed.

The SRAM clock balance was traced on trial D1 (revision C's netlist with
the first two changes). Port 1 of ``u_avg_re_ram`` has 10 read registers
by its pins and 22 in the channel about 450 um south, reached over a 458
um branch of the held port subtree. Once routed, the buf_6 at the end of
that branch took 0.24 ns where the estimate gave 0.15, the registers spread
from 0.028 to 0.095 ns, and the pin, on a light leaf of its own, lay 0.163
ns from the latest register. The routed tree repair cannot touch a held
subtree, and letting it even the subtrees spread the port to 0.122 ns (D2).
The routed repair (``flow/revc/eco.tcl``) now keeps the port subtrees
held and sizes, on the slow corner's extraction, the leaf cells whose
registers lie more than 0.05 ns from the median, then each SRAM port's
leaf cells, and each pin's own leaf last, towards the middle of its read
registers. A size step moves a leaf by some tens of ps, where a delay cell
adds at least 0.17 ns. A size must keep the register clock edge within 0.2
ns at ss, and the smallest cell within 5 ps of the best is taken. On M3
every SRAM port lies within 38 ps of its read registers at ss and within
18 ps at ff (project's clock check).

The trials ran in scratch copies of the hooks, D1 to D15 on revision C's
netlist and DD5 to DD7 and M1 to M3 on revision D's. Figures are the
flow's own or the project's clock check.

======  ===============================================  ================  ==========================================
Trial   Change                                           Insertion, skew   Result
======  ===============================================  ================  ==========================================
D1      no bufbuf cells, scan-enable fan-out             4.211 ns, 240 ps  overflow 87, hold 538, 48.19 %, one SRAM
                                                                           pin 0.163 ns out
D2      port subtrees evened by the tree repair          4.316 ns, 231 ps  SRAM miss, clock power 9.93 mW
D3      skew bound 0.10 ns                               4.879 ns, 238 ps  overflow 194, hold 843
D4      held subtrees, SRAM leaf and pin sizing          4.212 ns, 243 ps  SRAM balance met
D6      no size 1 and 2 cells in the tree                4.428 ns, 242 ps  overflow 128
D8-D11  outlier leaf sizing                              4.21 ns, 202-220  48.25 to 48.34 %, D8 an SRAM miss
D12     ``SLEW_MARGIN`` 5                                3.999 ns, 266 ps  --
DD5     ``SLEW_MARGIN`` 5 on revision D                  4.447 ns, 224 ps  hold 816
DD7     outlier sizing off                               --                clock power 0.025 mW lower
M1, M2  first revision D layouts                         4.00 ns, 258 ps   utilization 47.40 and 47.45 %
M3      M2 with input-port buffers                       3.989 ns, 190 ps  every target but clock power
======  ===============================================  ================  ==========================================

D5 (skew bound 0.20 ns built D1's tree), D7 and D9 (power recovery in the
setup repair, no change) and DD6 (port-buffer sizing, no gain) were
dropped. D7 and D13 stopped on resized cells that did not legalize, and
D15 on a size-1 leaf 1.3 ns late; the repair now legalizes the whole
design again in that case and keeps a cell when every size breaks the slew
bound. Revision D's RTL came out about 3,000 um2 smaller than estimated
(133 fewer registers, the split's delay removal gone), so M1 and M2 fell
under the utilization band, and M3's 48.06 % rests on small changes: the
margin to either edge of the band is thin. The structures that no layout
used (the own trunk, the leaf modes and the SRAM pin variants) were
removed from ``flow/revc``; commit db4e969 holds them, and layout K4
rebuilt byte for byte twice afterwards (DEF 608ce9fd..., picture
b4f503e3...).

Run M3S is the whole sign-off of M3 (``make revd-signoff``): 29 checks
passed and the record check failed, because ``runs/signoff.csv`` held no
row for ``dcc_revd`` yet. A run with ``--record`` of the checks that give
the recorded figures wrote those rows (commit 5364134). Every own check
passed on M3 (utilization, spares, clock tree at ss and ff, scan chains,
reset simulation), and the routed netlist was proved equal to revision
D's RTL (full proof, 7,526 registers in the RTL and 7,576 in the netlist,
13.2 s). Sign-off's figures are compared with K4's and R8's below. Cells
are counted by ``scripts/cell_kinds.py``, insertion and skew by the
project's clock check.

==============================  ==============  ==============  ==============
Figure                          R8, F7          K4, H3          M3, M3S
==============================  ==============  ==============  ==============
Logic from synthesis            --              35,274          35,724
Logic rebuilt by repair         --              698             585
Clock buffers                   811             743             687
Hold buffers                    1,600           465             355
Other repair buffers            8,063           6,290           5,582
Spares (sets, share, reach)     164, 1.74 %,    129, 1.45 %,    129, 1.47 %,
                                78.7 um         79.6 um         77.2 um
Placed cells                    47,237          44,334          43,770
Utilization                     48.17 %         48.21 %         48.06 %
Die area (um2)                  2,595,714       2,595,714       2,595,714
Mean insertion, skew at ss      3.99 ns,        4.13 ns,        3.99 ns,
                                215 ps          219 ps          190 ps
Mean insertion, skew at ff      1.44 ns, --     1.52 ns, 96 ps  1.48 ns, 109 ps
Overflow, first global route    40              112             44
Setup slack at ss, func         +0.125 ns       +0.265 ns       +0.213 ns
Setup slack at ss, shift        +3.508 ns       +2.158 ns       +3.899 ns
Hold slack at ff                +0.105 ns       +0.045 ns       +0.067 ns
Port-register skew at ss        142 ps          137 ps          120 ps
Clock-pin slew at tt            122.9 ps        137.4 ps        131.3 ps
Wire length                     2.22 m          2.35 m          2.21 m
Static IR drop                  0.332 %         0.332 %         0.332 %
Power, workload at tt           93.25 mW        93.49 mW        93.77 mW
Clock network                   10.03 mW        10.47 mW        10.29 mW
Registers                       13.96 mW        13.91 mW        14.15 mW
Combinational                   4.32 mW         4.18 mW         4.38 mW
Macros                          64.93 mW        64.93 mW        64.94 mW
==============================  ==============  ==============  ==============

M3 holds every figure that K4 met, and is better than K4 in insertion
(3.99 against 4.13 ns), skew (190 against 219 ps), overflow (44 against 112
tracks) and utilization (48.06 against 48.21 %) although its logic holds
450 more cells. The recovery came from 708 fewer other repair buffers, 110
fewer hold buffers and 56 fewer clock buffers. Clock power fell from 10.47
to 10.29 mW but stays above R8's 10.03 mW, the one target of section 18.9
that M3 misses; it stays in ``signoff/pending``. On revision C's netlist
the same settings drew 9.93 mW (D2), while on M3 the tree's buf_12, buf_8
and clkbuf_16 cells draw 7.0 mW against D2's 3.6 mW with fewer buffers (687
against 846). The cause was not found. Registers and
combinational logic draw 0.24 and 0.20 mW more than on K4, from the band
passes' activity and the 450 added logic cells.

4 Release bars
==============

The release bars of the three earlier revisions ran on the workspace
during this job, with the locked folder beside it::

    signoff run signoff/dcc.toml --release        SIGNOFF PASS dcc: 30 passed        (run RA5, e086238)
    signoff run signoff/dcc_revb.toml --release   SIGNOFF PASS dcc_revb: 31 passed   (run RB5, e086238)
    signoff run signoff/dcc_revc.toml --release   SIGNOFF PASS dcc_revc: 30 passed   (run RC2, 23661f5)

Revision D's release bars ran on layout M3 after its record was written::

    signoff run signoff/dcc_revd.toml --release   SIGNOFF PASS dcc_revd: 30 passed   (run RD, 5364134)

CI (``.ci/run``, which calls ``make check``) passed on a clean clone of
5364134 with an empty home folder (run CI12), in 23 minutes on a loaded
machine.

Run H6 is a clean ``make signoff`` of 5364134 from a fresh clone beside
the locked folder, with an empty home folder, at 6 threads. Revision A
signed off there (SIGNOFF PASS dcc, 30 checks, the lock check among them),
then revision B (SIGNOFF PASS dcc_revb, 31 checks), and ``make
check-frozen`` passed (289 committed files, 2 row sets and 6 built results
equal to release 1.0), and revision C (SIGNOFF PASS dcc_revc, 30
checks), whose rebuilt layout equals K4 byte for byte (DEF 608ce9fd...,
picture b4f503e3...), and revision D (SIGNOFF PASS dcc_revd, 30 checks),
whose rebuilt layout equals M3 (DEF 05221fcd...). Each sign-off passed its
lock check and its record check (16 of 16), and every own check and
equivalence proof of the four revisions passed. The run took 2.5 hours,
beside other runs, and ended with exit 0. Its figures equal those of
section 3 and of the README, whose record rows it matched.

5 Open
======

- Clock power of M3 is 10.29 mW against R8's 10.03 mW (``signoff/pending``,
  ``revd-clock-power``).
- The steady-drift walk of section 1 (review finding RD8): the bounds hold
  for the 16 bursts of the run, and the model leaves them at burst 24
  (phase) and 35 (timing).
- Two mutant survivors in revision D's rotator have no test (section 2).
- No run turns a component beyond 2^15 - 1 (the largest is 21,782, in
  ``revd_template_peak_table``), so the 17th bit of the turned values is
  covered by the model's self-test alone, not by a run of the RTL.
- ``revd_skip_chain`` is worked out for 6 lanes. Two of its chains end 9
  and 11 samples from their window (``tests/cases/revd_skip_chain``), so
  a change of a few cycles in the recursion breaks the run.
