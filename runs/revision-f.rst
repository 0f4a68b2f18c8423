.. ============================================================================
.. revision-f.rst : revision F, SRAM port clocks gated by their use
.. ============================================================================

=========================================================
Revision F: SRAM port clock gating, measure, RTL, layouts
=========================================================

Revision F is revision E with the clock of each of the fourteen SRAM macro
ports gated by its use (Wenatchee-DCC Specification, section 20). This
record lists the runs that decided something, failed ones included.
Layout F7 (section 4) was its layout until the ring node's mend. Layout
F11, built on the mended RTL, passed sign-off but missed the project's
clock check on three SRAM pins (section 6); it was released in release
1.4, not signed off (``runs/release-1.4/README.rst``). Layout F13, F11's
flow with one more routed step that balances the free subtrees and the
SRAM pins, is its layout now: it passes sign-off and every own check
(section 7) and is released in release 1.5
(``runs/release-1.5/README.rst``).

1 Measurement
=============

Run GS1 (``make -f checks/gate_share/gate_share.mk revf-gate-shares``)
measured each port's gate-open share on revision E's workload before the
RTL was written, and run CP2 (``make clock-power-domains``) traced layout
E5's clock power by gated domain. Their figures stand in the
specification, section 20.7 and 20.8: the fourteen clock pins draw
28.54 mW free and 6.69 mW gated, a saving of 21.85 mW, so the workload is
expected at 84.27 mW at tt against the goal of 92.0 mW. The address,
data, mask and write registers would save at most 0.17 mW a port and stay
on the free clock.

2 Function
==========

The RTL (``eco/revf/rtl``, commit ef7bb9c) is revision E's with one gate a
port, the enable ``~select_n | ~select_n_last | reset_open``, and an
assertion in each wrapper that the macro's clock pin pulses in every cycle
in which the macro takes a low select and in the cycle after.

==========  =================================================  ==================================
Run         What                                               Result
==========  =================================================  ==================================
FV1         ``make revf-planted-faults``: the locked bench on  each fault fails 11 of 12 runs,
            the enable without its second term and the         all on the port clock assertion;
            enable one cycle late                              ``handshake`` passes (165 s)
FV2         ``make revf-wrapper-compare``: E's and F's         PASS on 8 of 8 (4 seeds, both
            wrappers side by side, 5,000,000 cycles a seed     sizes); self-test fails at
                                                               cycle 26, as it must
FV3         ``make revf-wrapper-proof`` and its unbounded      20-step BMC pass, PDR pass;
            task, 256 x 32 miter, 4 addresses, one client      self-tests fail at steps 14
            a port, ``test_enable`` low                        and 16, as they must
FV4         the same miter to 48 steps                         undecided, not counted
==========  =================================================  ==================================

The locked testbench, coverage and mutants on revision F's RTL were run
(``make revf-function``) before this record's layouts: all twelve locked
runs and revision E's extra run passed with ``FIGURE burst_cycles 4973``
and no assertion, lines 99.218 % and branches 98.176 %, and 26 of 30
general and 17 of 20 control mutants caught (the bars are 26 and 14).
That run's output was not kept, and it was not repeated for this record.
``eco/revf/check/README.rst`` gives the planted faults and the wrapper
checks in full, and what was not proved (the 512 x 32 wrapper, more than
one client a port, the full address range, ``test_enable`` high).

Weaknesses found by reasoning and not covered by the locked testbench:

- The locked ``core_reset`` run makes no SRAM access in the first cycle
  after reset, so the reset term of the enable is checked only by FV2 and
  FV3.
- A gate stuck open changes no function and is seen by no functional
  check; only the power figure would show it.

3 Layout trials
===============

Every trial is revision E's flow and outline with revision F's netlist
(38,864 synthesized cells) and the settings under ``flow/revf``. Figures
marked "flow" are the flow's own final report (its estimate of arrivals on
the final extraction), and "check" is the project's clock check on the
routed repair's extraction, which is the judge of the targets.

=====  ==============================================  ====================================================
Trial  Change                                          Result
=====  ==============================================  ====================================================
F0     gates left on the root net for the builder      the builder padded every other sink to the gates'
                                                       lead: tree mean 3.961 ns against E's 3.302 (CTS)
F1     gates on the tree, port nets held               routed; 282 ps skew at ss and 4 SRAM pins missed
F2     the builder with a smaller gate lead            tree mean 3.911 ns (CTS), not routed
F3     gates off the tree while it is built, then      tree mean 3.282 ns (CTS); routed, the port buffer
       hung on tree nets directly or by a tap buffer   alone drove its registers with 0.59 ns slews
F4     own leaves of 8 registers under each port       routed: setup +0.023 ns, hold +0.059 ns (flow),
       buffer, pin aimed at the median                 spread 0.483 ns (flow); a leaf with one register
                                                       430 um away from its other seven reached 0.82 ns
                                                       slew
F5     leaves no wider than 150 um; the read           routed: setup +0.110 ns, hold +0.062 ns (flow);
       registers' mean, not the pin, aimed at the      check at ss: mean 3.608 ns, skew 536 ps, three
       median                                          pins out (capture 1 -140 ps, template 0 +102 ps,
                                                       template 1 -105 ps); ff passes
F6     a tap may not slow its tree net's loads by      most taps slow their net by 9 to 23 ps, so the
       more than 10 ps; tap buffer sized in the        cap left far nets: spread 1.005 ns at CTS; stopped
       routed repair
F7     the same cap at 25 ps                           routed: setup +0.365 ns, hold +0.059 ns (flow);
                                                       check at ss: mean 3.594 ns, skew 585 ps, two pins
                                                       out (template 1 -202 ps, FFT1 0 +185 ps); ff
                                                       passes (skew 214 ps, every pin within 60 ps)
=====  ==============================================  ====================================================

F0 to F3 ran on an earlier build folder that was not kept; their figures
are those read from their logs at the time. F4, F5 and F7 were built by
``make revf-final`` with ``DCC_THREADS=6``; F7's settings are those of
commit 9e84d77, and F4's and F5's differ from them as the table says.

The cause of the skew, read on F5 with the check's extraction: the free
tree itself spreads from 3.475 to 3.786 ns, since the subtree below a
``clkinv_2`` of the trunk on the east edge, which also fed two tap
buffers, runs 0.18 ns after the median, and the routed repair holds the
trunk at its built strength, as revision E's does. The gated subtrees add
the ends: port 1 of the capture memory lands 0.25 ns early and port 1 of
the average (real) memory 0.2 ns late, because their tap nets, chosen on
the placement estimate, move differently from the trunk once routed. F6
and F7 add the cap on a tap's slowing of its net and size the tap buffer
in the routed repair, which moved the ports that had room (for example
port 1 of the FFT1 memory from -0.144 to +0.029 ns from the median) but
not the ports whose tap buffer was already at the end of its range. The
three attempts on the skew target (F4, F5 and F6/F7) are spent; the
target stays in ``signoff/pending`` with F5's 536 ps as the best figure.

4 Layout F7
===========

The figures below are from layout F7 (``make revf-final revf-image`` and
``make revf-own-checks``, flow of 9e84d77).

==============================  ==================================
Figure                          F7
==============================  ==================================
Setup slack at ss, func (flow)  +0.365 ns
Hold slack at ff (flow)         +0.059 ns
Mean insertion at ss (check)    3.594 ns (target 4.13)
Skew at ss (check)              585 ps (target 219), missed
Skew at ff (check)              214 ps
SRAM pins at ss (check)         12 of 14 within 100 ps; template
                                port 1 -202 ps, FFT1 port 0
                                +185 ps (its request registers)
SRAM pins at ff (check)         14 of 14, worst 60 ps
Port-gate checks, ss            setup +4.520 ns, hold +1.837 ns
Port-gate checks, ff            setup +7.891 ns, hold +0.603 ns
Utilization                     47.85 %
Spares (share, reach)           1.41 %, 78.8 um
First global-route overflow     22 tracks
Scan chains, reset simulation   pass, pass
==============================  ==================================

The port-gate checks are ``make revf-gate-checks`` (``library setup`` and
``library hold`` of each ``sdlclkp_4``'s enable, func and shift at ss and
ff, all fourteen gates timed), and its self-test fails on a 7.0 ns setup
uncertainty. The overflow is read as for E5 (the last overflow of the
first global route before its incremental passes, 34 on E5).

The picture of F7 was replaced by that of F11 (section 6).

5 Sign-off
==========

Run F7S is ``signoff run signoff/dcc_revf.toml`` on layout F7::

    SIGNOFF FAIL dcc_revf (not signed off): 29 passed; failed: record

Its one failure is the record check, since ``runs/signoff.csv`` had no
row for revision F yet. Every other check passed: timing at every corner
in both modes, the equivalence of the routed netlist to revision F's RTL
(920 of 23,351 compare points resting on 20,000 random cycles, as the
command notes), LVS, DRC, IR drop, the bench (16 of 16: the twelve locked
runs and revision E's extra run at 10.0 ns, 4,973 burst cycles), coverage
(lines 99.2 %, branches 98.2 %) and mutants (26 of 30 general, 17 of 20
control, the same survivors as revision E's). Its figures against E5's:

==============================  ==============  ==============
Figure                          E5 (E5R)        F7 (F7S)
==============================  ==============  ==============
Setup slack at ss, func, shift  +0.350, +1.368  +0.639, +1.466
Hold slack at ff                +0.065 ns       +0.052 ns
Placed cells                    46,856          47,884
Port-register skew at ss        102 ps          311 ps
Sign-off's clock skew at ss     --              557 ps
Clock-pin slew at tt            126.2 ps        129.0 ps
Static IR drop                  0.384 %         0.285 %
Power, workload at tt           106.12 mW       81.89 mW
Clock network                   12.55 mW        11.32 mW
Clock energy a cycle            125.5 pJ        113.2 pJ
Registers                       17.51 mW        16.29 mW
Combinational                   5.41 mW         5.47 mW
Macros                          70.64 mW        48.81 mW
==============================  ==============  ==============

The workload power, 81.89 mW, meets the goal of 92.0 mW and lies 2.38 mW
under the 84.27 mW that section 20.7 of the specification expects from
the macro pins alone. The macros draw 21.83 mW less than on E5, against
21.85 mW expected: the SRAM views' pins draw 6.81 mW against 6.69 mW
expected (capture 1.95, FFT0 1.40, FFT1 1.40, table 0.83, template 0.51,
each average memory 0.36 mW, by the power check's instance table). The
rest of the gap is the clock network, 1.23 mW under E5's, and the
registers, 1.22 mW under, which the specification put at about 1.54 mW
for the port buffers and read data registers behind the gates. The port-
register skew, 311 ps against 300 ps, is a further miss of the same tree
(``signoff/pending``, ``revf-clock-skew``).

Run F7R (``signoff run signoff/dcc_revf.toml --record --only
bench,size,placement,routing,slack,power,constrained,exceptions``) wrote
revision F's rows into ``runs/signoff.csv``. The release bars then passed
on F7 at f9e0175 (run RF)::

    signoff run signoff/dcc_revf.toml --release   SIGNOFF PASS dcc_revf: 30 passed

``make revf-equivalence`` proved F7's routed netlist equal to revision F's
RTL (EQUIVALENT, 7,705 registers in the RTL and 7,761 in the netlist,
17 s, scan inputs held at 0 and scan outputs left out, as for revision E).
``make revf-handoff`` wrote the views of section 2 of the integration
guide into ``build/handoff/rev_f`` and its check passed (F7's DEF sha256
ba1ec3d4...). CI (``.ci/run``, with revision F's clock-check self-test
and wrapper checks added to ``make check``) passed on a clean clone of
f9e0175 with an empty home folder in 28 minutes, on a machine that ran
run RF beside it (run CI24).

Run FB1 rebuilt F7 from synthesis in a second build folder
(``make revf-final REVF_DIR=build/dcc_f_repro DCC_THREADS=6``, commit
905a6de, 11 minutes): its synthesized netlist, final DEF and routed
netlist equal F7's byte for byte, the first line with the tool's version
aside.

6 Ring node mend and layout F11
===============================

Revision F's RTL gained a second patch, ``02-ring-node-reply-slots.patch``:
the ring node keeps five reply slots in turn instead of three. With three,
a fourth read decoded within the 15 cycles that an earlier read keeps its
slot overwrote that read's answer, which two-byte reads one idle cycle
apart reach. The testbench ``dcc_tb_revf.sv`` fails on the old node and
passes on the new one (runs TF1 to TF5, ``eco/revf/tb/README.rst``). The
constraints moved to ``constraints/revf``, where ``shift`` gives the reset
ports' hold exception its own reason (the tester changes a reset only
with both clocks stopped, integration notes section 7) and ``func`` keeps
the synchronizers' reason.

The new RTL moved placement, and the clock tree's port gates came out
differently. The layouts below were built in turn with
``make revf-final revf-image DCC_THREADS=6``, and the clock figures are the
project's clock check at ss on the routed repair's extraction.

=====  ==========================================  ==========  ==========  ==========  ==========
Run    Change                                      Flow setup  Insertion   Skew        SRAM pins
                                                   at ss                               out at ss
=====  ==========================================  ==========  ==========  ==========  ==========
F8     RTL and constraints alone (flow of          -0.408 ns   4.2 ns      --          --
       9e84d77)
F9     trial guesses corrected, reach 1,000 um,    -0.361 ns   4.169 ns    282 ps      5
       offset plus excess slowing
F10    pin trim after the second round, band       -0.361 ns   4.169 ns    282 ps      4
       0.08 ns
F11    pin trim band 0.1 ns (flow of 5b5dd68)      -0.361 ns   4.169 ns    282 ps      3
F12    trim judged on the check's request          -0.361 ns   4.168 ns    282 ps      3
       registers, port buffer bypass (not kept)
F13    balance on the final wires (flow of         -0.361 ns   4.168 ns    301 ps      0
       79dae2a, section 7)
=====  ==========================================  ==========  ==========  ==========  ==========

On F8 three port gates hung 0.55 to 0.83 ns late at the clock tree: every
trial that the arrival guess ranked first lay 0.55 to 1.3 ns late, and
when every trial slowed its tree net beyond the 0.025 ns bound the script
took the least slowing alone. The routed tree repair then slowed the rest
of the tree towards the late subtrees, and the mean insertion rose to
4.2 ns. The flow's own setup figure is negative on every layout here for
one reason: the layout constraints time ``scan_en``, which they count from
``core_clk``'s mean arrival, into the ring node's registers within one core
period, and with 4.2 ns of insertion that path lacks 0.46 ns. Sign-off
holds ``scan_en`` low in ``func`` and times it at 50 ns in ``shift``, so it
does not see the path.

F9 corrects the guesses by the trials' median error and tries a second
set where no trial lies within 0.15 ns, widens the reach of a tap to
1,000 um and weighs the slowing beyond the bound against the offset. Every
gate then hung within 0.15 ns of its aim at placement. F10 and F11 trim
the SRAM pins on the extraction after the second repair round: an early
pin gets a delay cell ahead of its driver, a late pin's driver is sized.
The trim brought capture port 1 from +0.216 to +0.092 ns and FFT0 port 1
from +0.229 to +0.094 ns. With a band of 0.08 ns it also moved average
(real) port 1 from 0.093 ns out to 0.135 ns, so F11 trims only pins outside
the check's own 0.1 ns. F12 judged the write-only pins on every register
that drives their inputs, as the check does, and overshot port 0 of the
FFT1 memory from +0.136 to -0.243 ns, since a delay cell is kept even
where every size is worse. It was not kept, and F11 is revision F's
layout.

Run F11S is ``signoff run signoff/dcc_revf.toml`` on F11::

    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 7230, recorded as 6820 (within 0.02)
            fail exceptions: 10, recorded as 9 (within 0.02)
    SIGNOFF FAIL dcc_revf (not signed off): 29 passed; failed: record

The recorded rows were F7's, and ``shift``'s own reset exception adds one
exception. Run F11R wrote F11's rows, and run F11S2 repeated the whole
sign-off, and run RF2 ran the release bars at 6f8d297::

    signoff run signoff/dcc_revf.toml                SIGNOFF PASS dcc_revf: 30 passed   (run F11S2)
    signoff run signoff/dcc_revf.toml --release      SIGNOFF PASS dcc_revf: 30 passed   (run RF2)

F11's figures against F7's are listed below.

==============================  ==============  ==============
Figure                          F7 (F7S)        F11 (F11S)
==============================  ==============  ==============
Setup slack at ss, func, shift  +0.639, +1.466  +0.615, +1.913
Hold slack at ff                +0.052 ns       +0.110 ns
Synthesized cells               38,864          39,064
Placed cells                    47,884          48,379
Port-register skew at ss        311 ps          167 ps
Sign-off's clock skew at ss     557 ps          268 ps
Mean clock arrival at ss        3.42 ns         3.97 ns
Clock-pin slew at tt            129.0 ps        123.8 ps
Static IR drop                  0.285 %         0.286 %
Power, workload at tt           81.89 mW        82.72 mW
Clock network                   11.32 mW        12.14 mW
Macros                          48.81 mW        48.81 mW
Utilization (own check)         47.85 %         48.41 %
Spares (own check)              1.41 %, 78.8    1.40 %, 78.2
                                um              um
First global-route overflow     22              56
Port gates, ss setup, ff hold   +4.520, +0.603  +5.054, +0.497
==============================  ==============  ==============

The clock network draws 0.82 mW more than on F7 for a tree 0.55 ns
deeper, and the workload stays 9.3 mW under the goal of 92.0 mW. The
project's own checks on F11 (``make revf-own-checks``) pass utilization,
spares, scan, the reset simulation and the port gates' checks. The clock
check passes at ff and fails at ss on three SRAM pins (capture port 0
-0.107 ns, FFT0 port 0 -0.126 ns, FFT1 port 0 +0.135 ns), with a skew of
282 ps against 219 ps and a mean insertion of 4.169 ns against 4.13 ns
(``signoff/pending``). ``make revf-equivalence`` proved F11's routed
netlist equal to the mended RTL (EQUIVALENT, 7,784 registers in the RTL
and 7,840 in the netlist, 9.6 s), and ``make revf-handoff`` wrote its
views with ``constraints/revf`` and its check passed.

Run FB2 built F11's flow again from synthesis in a second build folder
(``REVF_DIR=build/dcc_f12``): its synthesized netlist, final DEF (sha256
d8a983c7...) and routed netlist equal F11's byte for byte, the first line
with the tool's version aside. Run FZ1, ``make check-frozen`` on a replaced
machine, found A to E rebuilt byte for byte against releases 1.0 and 1.3.

``make check`` now runs revision F's testbench with coverage and mutants,
its placement with the floorplan and scan check, an equivalence proof of
its placed netlist and its early sign-off, beside revision A's and E's
chains under ``make -j``. Run CI25, ``.ci/run`` on a clean clone of
b38df8c with those changes and an empty home folder, passed in 7 min 20 s
(load 4 to 21 during the run): the placed proof EQUIVALENT with 7,784
registers in the RTL and 7,840 in the netlist, 0 floorplan and scan rules
missed, the early sign-off SIGNOFF PARTIAL with 5 checks passed, and the
function run with 16 of 16 bench runs, 99.2 % of lines, 98.2 % of
branches and 26 of 30 and 17 of 20 mutants. The same proof on the placed
netlist with one gate before ``est_valid`` inverted ended NOT-EQUIVALENT
(``differs at est_valid after 5 clocks``); that bad input was run once and
is not in ``make check``, where revision A's ``equivalence-selftest``
holds the same script to a wrong netlist. Run CI26, ``.ci/run`` on a
clean clone of 6f8d297 with an empty home folder, passed in 8 minutes
beside run RF2.

7 Layout F13
============

On F11 the three pins that missed the clock check had two causes, read
from the clock check's register lists and the tree on F11's routed
database. Capture port 0's read registers hung on five leaves at 4.008 to
4.183 ns, none of which could be slowed further within the leaves' slew
bound of 0.2 ns, while its pin sat at 4.115 ns behind a delay leaf. The
two write-only pins, FFT0 port 0 and FFT1 port 0, are held to the
registers of all their request inputs; their select, write, mask and
address registers hung under one free subtree
(``clkbuf_8_18_0_core_clk_root44317``, 51 registers) at 4.007 to
4.052 ns, 0.16 ns ahead of the median of 4.170 ns, and their data
registers near the median, so that FFT1 port 0's pin had a window of
3 ps to meet both ends.

The flow of 79dae2a adds one step to the routed repair
(``flow/revf/eco.tcl``, "Balance on the final wires"), after the trim
and on the filled and extracted layout:

- each cell of the free tree whose registers all lie more than 0.05 ns
  to one side of the median is sized towards it, from the root down, for
  the least distance of the fourteen SRAM pins beyond the check's band
  first and of its registers from the median next, with no register's
  clock slew beyond 0.2 ns and no output slower than it was;
- each SRAM pin more than ``DCC_SRAM_BALANCE_BAND`` (0.08 ns) from the
  farthest of its registers is balanced: a read pin by its own leaf and
  its register leaves chosen together (for each size of the pin's leaf,
  each register leaf is sized towards the pin), a write-only pin by the
  sizes of its gate's tap buffer and its port buffer and, where that is
  not enough, a cell ahead of the port buffer; a change is kept only if
  the pin comes nearer;
- one last repair round legalizes and routes what changed.

The step was tried first on F11's routed database in a scratch folder
(runs F13P, not kept), where the project's clock check passed at ss and
ff on its result, and then built into the flow. On F13 it sized four free
subtree cells (the 51 registers moved to 4.123 to 4.147 ns and a late
subtree of 80 registers from 4.240 to 4.223 ns) and balanced seven pins;
the last round rerouted 26 nets and added 8 hold buffers. The layout was
built with ``make revf-final revf-image DCC_THREADS=6`` in 9 minutes,
from F11's routed design onward (the earlier stages' inputs were
unchanged).

The project's clock check on F13 (``make revf-own-checks``) passes at ss
and ff. At ss every pin lies within 0.072 ns of its farthest register:

=========================  ========  ========  ========
Pin                        F11       F13       F13 pin, registers (ns)
=========================  ========  ========  ========
Capture port 0             -0.107    +0.016    3.989, 3.975 to 4.005
FFT0 port 0                -0.126    -0.070    4.155, 4.085 to 4.182
FFT1 port 0                +0.135    +0.072    4.132, 4.125 to 4.204
Capture port 1             -0.096    -0.060    4.055, 3.995 to 4.113
Average (real) port 1      +0.093    -0.014    4.148, 4.134 to 4.143
FFT0 port 1                -0.095    -0.055    4.133, 4.078 to 4.135
FFT1 port 1                +0.094    -0.011    4.070, 4.059 to 4.071
Average (imag.) port 1     +0.098    +0.009    4.057, 4.054 to 4.066
=========================  ========  ========  ========

The other six pins are unchanged (0.027 to 0.069 ns). At ff the worst
pin lies 0.051 ns from its registers. The skew at ss rose from 282 to
301 ps: its early end is now the capture memory's two port subtrees (56
registers at 3.97 to 4.05 ns, balanced against their pins), its late end
the correlator's leaves at 4.276 ns. The mean insertion is 4.168 ns. The
other own checks pass: utilization 48.42 %, spares 1.40 % with the
farthest site 78.2 um from a set, scan (eight chains, the ring chain 461
flops), the reset simulation, and the port gates' checks (ss setup
+5.07 ns, ff hold +0.497 ns).

A probe on F13's database (not routed, not kept) put a delay cell ahead
of each port buffer whose subtree lies wholly ahead of the median: the
smallest added 0.15 to 0.2 ns, which brought capture port 0 to 4.14 to
4.17 ns but pushed the other early ports past the latest registers, and
would have left the skew near 0.23 ns, not 0.219. The skew and insertion
targets stay open.

Run F13S is ``signoff run signoff/dcc_revf.toml`` on F13: SIGNOFF PASS
dcc_revf, 30 checks, the record check passing against F11's rows
(excerpt in ``runs/signoff-f13.txt``). Run F13R wrote F13's rows
(``--record --only bench,size,placement,routing,slack,power,constrained,exceptions``).
``make revf-equivalence`` proved F13's routed netlist equal to the RTL
(EQUIVALENT, 7,784 registers in the RTL and 7,840 in the netlist), and
``make revf-handoff`` wrote its views and its check passed. Run RF3 ran
the release bars on F13 in the workspace at 65be4fa::

    signoff run signoff/dcc_revf.toml --release      SIGNOFF PASS dcc_revf: 30 passed   (run RF3)

Its last minutes overlapped the first sign-off of run H9 (revision A's,
on another clone), twelve threads on fifteen cores.

==============================  ==============  ==============
Figure                          F11 (F11S)      F13 (F13S)
==============================  ==============  ==============
Setup slack at ss, func, shift  +0.615, +1.913  +0.615, +1.913
Hold slack at ff                +0.110 ns       +0.110 ns
Placed cells                    48,379          48,387
Port-register skew at ss        167 ps          185 ps
Sign-off's clock skew at ss     268 ps          287 ps
Mean clock arrival at ss        3.97 ns         3.97 ns
Clock-pin slew at tt            123.8 ps        123.8 ps
Static IR drop                  0.286 %         0.286 %
Power, workload at tt           82.72 mW        82.73 mW
Clock network                   12.14 mW        12.15 mW
Utilization (own check)         48.41 %         48.42 %
SRAM pins out at ss (own)       3               0
==============================  ==============  ==============

The routed layout F13 is shown below (``make revf-image``).

.. image:: ../doc/images/dcc_revf_routed.png
   :width: 600

8 Open
======

- The skew at ss (301 ps on F13, target 219 ps) and the mean insertion
  (4.168 ns on F13, target 4.13 ns), by the project's clock check.
- The flow's own setup figure on F13 is -0.361 ns for a ``scan_en`` path
  into the ring node that only the layout constraints time.
- The comparison with E5 by port beyond the macros' totals.
- Revision F's mutants are caught at 26 of 30, the bar itself, so a
  mutant proof that runs out of time under load would fail the landing
  check.
