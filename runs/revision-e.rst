.. ============================================================================
.. revision-e.rst : revision E, the 100 MHz speed grade
.. ============================================================================

=================================================================
Revision E: re-timing at 10 ns, the multiplier cut and first pass
=================================================================

1 Layout M3 at 10.0 ns
======================

Run RE1 is layout M3 (revision D, synthesized and laid out for 12.5 ns)
re-timed at 10.0 ns with revision E's constraints, on sign-off's own
extraction with propagated clocks. Sign-off's timing checks on a copy of
M3 whose design description gives ``core_clk`` 10.0 ns
(``signoff run signoff/dcc_reve.toml --only parasitics,slack,clocks,constrained``)
failed on slack, as expected, and passed the rest. The project's own
sessions (``scripts/reve_retime.tcl``, one mode and corner each) agree with
sign-off on every one of 19,128 endpoints to within 0.06 ps, and
``scripts/reve_path_classes.py`` sorts the failing ones by unit and path
class.

=============  ======================  ======================  ==========
Mode, corner   Worst setup             Failing endpoints       Worst hold
=============  ======================  ======================  ==========
func, ss       -1.850 ns               956 (TNS -582.0 ns)     +0.257 ns
func, ff       +3.148 ns               0                       +0.067 ns
shift, ss      +1.399 ns               0                       +0.266 ns
shift, ff      +7.439 ns               0                       +0.067 ns
=============  ======================  ======================  ==========

Compared endpoint by endpoint with the same layout at 12.5 ns and revision
D's constraints, every register path loses 2.4999 to 2.5001 ns, crossings
and the reset release 2.500 ns, the SRAM half-cycle reads 1.250 ns, the
``adc_`` inputs 1.50 ns, the ``spec_`` ports 1.25 ns and the ``est_``
outputs 1.38 ns, and the scan ports gain 2.50 ns from their new budget.
M3's +0.213 ns at 12.5 ns is a scan-port path. Its worst register path has
+0.650 ns there.

The failing endpoints by unit, and the slack of both stages of each
two-stage product, are listed below. The classes and their worst paths are
in the Wenatchee-DCC Specification, section 19.2.

============  =======  =========  ==========
Unit          Failing  Worst      TNS
============  =======  =========  ==========
u_rotator     371      -1.850 ns  -242.6 ns
u_correlator  269      -1.680 ns  -171.4 ns
u_fft         167      -1.356 ns  -106.7 ns
u_average     95       -0.983 ns  -42.2 ns
u_tracker     53       -0.961 ns  -19.0 ns
u_capture     1        -0.066 ns  -0.07 ns
============  =======  =========  ==========

======================  ==========  ==========  ==========
Product                 Stage 1     Stage 2     Stage 3
======================  ==========  ==========  ==========
Rotator multiplier 0    -1.728 ns   -0.850 ns   --
Rotator multiplier 1    -1.850 ns   -0.795 ns   --
Butterfly               -1.356 ns   -1.124 ns   -1.107 ns
Tracker multiplier      -0.961 ns   +0.232 ns   --
Lane multiplier         -1.540 ns   -1.378 ns   --
======================  ==========  ==========  ==========

The plan's classes hold for the rotator's and the butterfly's products and
the tracker's multiplier. The template broadcast into the lanes (+7.7 ns,
one cell) and the clock-gate enables (+2.126 ns) pass. Each gate leads the
registers that it clocks by 0.91 to 1.56 ns at ss, 1.14 ns on average, not
the 2 ns of the plan (which is about the gate's own insertion from the
pin). Stage 2 of both rotator multipliers fails too, from the conjugate
select. Classes that the plan did not name fail as well: the peak fit and
its divider, the lanes' products and result, the CORDIC, the average
update, the rotator's control and the FFT's block maximum. The worst
paths have 16 to 36 cells at 0.25 to 0.7 ns a cell.

2 Revision D's RTL synthesized for 10.0 ns
==========================================

The second run (EP1) synthesizes revision D's RTL against revision E's
constraints and places it on revision A's outline (``make reve-synth
reve-place`` with no revision E patch). Synthesis recovers most of RE1's
deficit by itself: it takes faster adders and multipliers and some larger
cells, and the placement repair buffers the rest. Placed timing at ss is
met with ideal clocks and again with each clock gate's clock pin given its
lead from M3 (``make reve-placed-timing``), which moves only the enables
(from +4.25 ns to +2.72 ns at worst).

==============================  ==============  ==============
Figure                          M3 (12.5 ns)    10.0 ns
==============================  ==============  ==============
Synthesized cells               36,421          39,039
Standard-cell area, synthesis   385,455 um2     398,216 um2
Registers                       7,437           7,437
Timing repair at placement      163 buffers     3,651 buffers
Placed utilization              45.9 %          47.0 %
Worst placed slack at ss        --              +0.280 ns
Worst slack, gate leads         --              +0.280 ns
==============================  ==============  ==============

3 Revision D's RTL routed at 10.0 ns
====================================

Run E0 took the second run through the clock tree, routing, the routed
repair and GDS with revision E's settings, and ran the whole sign-off
(``signoff run signoff/dcc_reve.toml``). 29 checks passed, and the run
failed on its record check alone, since ``runs/signoff.csv`` held no row
for ``dcc_reve``. Setup at ss is +0.522 ns in func (the ``spec_tready`` path)
and +2.062 ns in shift, hold at ff +0.098 ns, and the workload draws 106.84
mW at tt. The layout misses three carried targets. Its utilization on
revision A's outline is 50.40 %, its first global route overflows 896
tracks (K4 112), and it takes 894 hold buffers (at most 600). Its clock
network draws 13.23 mW, 132.3 pJ a cycle against M3's 129 pJ.


==============================  ==============  ==============
Figure                          M3, M3S         E0
==============================  ==============  ==============
Logic from synthesis            35,724          36,841
Logic rebuilt by repair         585             3,267
Clock buffers                   687             696
Hold buffers                    355             894
Other repair buffers            5,582           8,611
Placed cells                    43,770          51,192
Utilization                     48.06 %         50.40 %
==============================  ==============  ==============

E0's netlist was overwritten before its cells were counted, so the count
uses a second synthesis of the same RTL in another folder, which gave the
same 39,039 cells as E0's sign-off.

4 First full pass of revision E
===============================

Revision E's RTL is revision D's with one patch,
``eco/reve/rtl/01-complex-multiplier.patch``, which forms each product of
the rotator's complex multiplier as two rows (Wenatchee-DCC Specification,
section 19.3). Run E1 took it through the whole flow on revision A's
outline and through the whole sign-off: 29 checks passed and the record
check failed, as in E0. The cut is judged against E0 in section 19.3,
where it saves 2,935 cells, 405 hold buffers and 491 tracks of overflow.
E1's setup at ss is +0.239 ns (multiplier 0's first stage), hold at ff
+0.079 ns, and its clock network draws 12.697 mW. The failing items, by
class:

- Sign-off: the record check, which needs the rows of a ``--record`` run.
- Own checks: utilization 49.72 % on revision A's outline, above 48.5 %,
  which the outline of section 19.5 is derived to remove.

E1 is compared with M3 below. Cells are counted by ``scripts/cell_kinds.py``.
E1's build folder was rebuilt for E2 before the project's clock check ran
on it, so its insertion and skew are sign-off's own figures (mean arrival
and spread at ss), which read lower than the project's check.

==============================  ==============  ==============
Figure                          M3, M3S         E1
==============================  ==============  ==============
Logic from synthesis            35,724          37,094
Logic rebuilt by repair         585             1,699
Clock buffers                   687             672
Hold buffers                    355             489
Other repair buffers            5,582           7,451
Placed cells                    43,770          48,257
Utilization                     48.06 %         49.72 %
Die area (um2)                  2,595,714       2,595,714
Insertion, skew at ss           --              3.64 ns, 202 ps
(sign-off's figures)                            
Overflow, first global route    44              405
Setup at ss, func and shift     +0.213, +3.899  +0.239, +1.706
                                ns              ns
Hold at ff, func and shift      +0.067 ns       +0.079, +0.079
                                                ns
Wire length                     2.21 m          2.29 m
Static IR drop                  0.332 %         0.36 %
Power, workload at tt           93.77 mW        106.29 mW
Clock network                   10.29 mW        12.70 mW
Registers                       14.15 mW        17.44 mW
Combinational                   4.38 mW         5.51 mW
Macros                          64.94 mW        70.65 mW
==============================  ==============  ==============

No failure called for an RTL change, so the RTL was frozen at aabb187,
and the outline was derived from E1's 545,597 um2 of standard cells: die
2046.08 x 1289.28 um, 2,637,970 um2 (commit 5bca6c3).

5 Layout E2 on revision E's outline
===================================

Layout E2 is the RTL of aabb187 on the derived outline, built by ``make
reve-final`` with 6 threads. Its whole sign-off (run E2) passed 29 checks
and failed the record check. A ``--record`` run of the checks that give
the recorded figures wrote revision E's rows (run E2R, commit 616018f),
and run E2S is the whole sign-off after it::

    SIGNOFF PASS dcc_reve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed netlist is proved equal to revision E's RTL (``make
reve-equivalence``: 7,670 registers in the RTL, 7,726 in the netlist,
14.5 s), and every own check passed
(utilization, spares, clock tree with the SRAM balance at ss and ff, scan
chains, reset simulation).

The figures of E2 are listed below against M3's. Cells are counted by
``scripts/cell_kinds.py``, insertion and skew by the project's clock check.

==============================  ==============  ==============
Figure                          M3, M3S         E2, E2
==============================  ==============  ==============
Logic from synthesis            35,724          37,440
Logic rebuilt by repair         585             1,006
Clock buffers                   687             730
Hold buffers                    355             492
Other repair buffers            5,582           7,215
Spares (sets, share, reach)     129, 1.47 %,    135, 1.41 %,
                                77.2 um         76.8 um
Placed cells                    43,770          47,769
Utilization                     48.06 %         48.05 %
Die area (um2)                  2,595,714       2,637,970
Mean insertion, skew at ss      3.99 ns,        4.435 ns,
                                190 ps          396 ps
Mean insertion, skew at ff      1.48 ns, 109    1.628 ns, 188
                                ps              ps
Overflow, first global route    44              35
Setup slack at ss, func         +0.213 ns       +0.139 ns
Setup slack at ss, shift        +3.899 ns       +1.807 ns
Hold slack at ff                +0.067 ns       +0.083 ns
Port-register skew at ss        120 ps          295 ps
Clock-pin slew at tt            131.3 ps        128.1 ps
Wire length                     2.21 m          2.32 m
Static IR drop                  0.332 %         0.385 %
Power, workload at tt           93.77 mW        106.20 mW
Clock network                   10.29 mW        12.64 mW
Clock energy a cycle            128.6 pJ        126.4 pJ
Registers                       14.15 mW        17.48 mW
Combinational                   4.38 mW         5.43 mW
Macros                          64.94 mW        70.65 mW
==============================  ==============  ==============

Two carried targets are missed: the mean insertion (4.435 against 4.13 ns)
and the skew at ss (396 against 219 ps). The tree is only 0.08 ns later
than M3's when built, and 0.39 ns later after routing and the routed
repair (the flow's own report, 4.024 against 3.632 ns). The routed tree
repair (5_4_eco: skew 277 ps routed, 208 ps kept after one round, 464
cells changed) evens the tree against the held subtree of ``u_fft0_ram``
port 1, which it cannot touch, by slowing the rest: the ``core_clk`` pin
buffer went from clkbuf_16 to clkbuf_8 between the tree and the routed
layout, and trunk cells on the way to a sequencer register from clkbuf_16
to buf_8 and from clkinv_16 to clkinv_8. That port's buffer is fed from a
leaf on the south edge about 360 um away, and its leaves reach 430 um
across the gap, so its 32 read registers still lie 0.23 to 0.31 ns after
the mean, while the other 7,302 span 250 ps. Traced with the cell names
and places of the trunk in the tree's and the routed databases, and
arrivals on the repair's extraction. The port-register skew, 295 ps, lies just under its 300 ps bound.

E2's clock network is compared with M3's by energy a cycle, which is
revision E's target (Wenatchee-DCC Specification, section 19.6), and not
over the whole workload, which takes more core cycles at 10.0 ns. Each
figure comes from the layout's sign-off power run, E2S for E2 and PM3 for
M3. The report gives the workload's length (``workload_ns`` 635602.81 and
759097.63), the time from the start of the workload run to its end, and
the cycle count is that length over the period. The activity run's log
counts the whole periods between rising edges, one fewer::

    SIGNOFF clock core_clk 10.000000 63559     (E2S)
    SIGNOFF clock core_clk 12.500000 60727     (PM3)

==============================  ==============  ==============
Figure                          M3, PM3         E2, E2S
==============================  ==============  ==============
Workload length                 759,097.6 ns    635,602.8 ns
Core cycles                     60,728          63,560
Cycles with ``adc_valid`` high  40,804          40,804
``ring_in_valid`` high          86.3 us         86.3 us
Clock network at tt             10.289 mW       12.642 mW
Clock energy a cycle            128.6 pJ        126.4 pJ
Clock energy, whole workload    7,810.6 nJ      8,035.2 nJ
==============================  ==============  ==============

Both runs stream the same 40,804 samples, one a cycle, so the 2,832 added
cycles lie in parts of the workload whose length is set in time and not in
core cycles. The ring's transfers keep ``ring_clk`` and take the same 86.3
us, 1,727 more core cycles at 10.0 ns. The other 1,105 are not broken down
by the runs' files, and no run measured how long the clock gates stay
closed in them.

6 Clock tree at its cause: layouts E3 to E5
============================================

The late subtree of ``u_fft0_ram`` port 1 on E2 was traced to the
placement. The port's read-data pins (``dout1``) lie on the macro's west
edge, but the placer had left four of its read registers east of the
macro, pulled towards their loads, because it prices the data wire as a
straight line through the macro. The port's clock subtree reached them
round the macro, and once routed its branches ran about 0.2 ns late. The
same held for eight read registers of ``u_avg_re_ram`` port 1, south of a
macro whose pins face north. On E2 the port buffer was also fed over 589
um from a chain of tree cells that legalization had pushed under the
macro to the south edge.

Three changes followed, each tried on E2's placement with the build
folder copied, and each kept in the next:

- E3: ``flow/reve/clock_tree.tcl`` moves each read register that lies
  across its macro from its own pin to 16 um outside the macro edge beside
  the pin, before the SRAM port buffers are placed and the tree is built
  (12 registers moved). The builder then fed the port buffer from a leaf 3
  um away. The routed repair still slowed the trunk.
- E4: ``flow/reve/eco.tcl``, revision E's copy of the routed repair, holds
  the trunk (156 cells that drive no register) at its built strength in the
  tree repair and holds only the leaves of each SRAM port subtree. The
  repair then kept no round, and the mean insertion fell, but the port's
  subtree still lay 0.18 ns late.
- E5: the same script sizes the upper cells of each SRAM port subtree, from
  the port buffer down, on the slow corner's extraction, for the least
  distance of the port's registers from the median arrival, before the
  leaf cells are sized. That moved ``u_fft0_ram`` port 1 from +0.115 to
  +0.040 ns from the median and ``u_fft1_ram`` port 0 from -0.152 to
  -0.027 ns, and brought the registers within 204 ps in the flow's report.

The figures of each layout are listed below. Insertion, skew and SRAM pins
are the project's clock check at ss on the routed repair's extraction.
Setup and hold are the routed repair's own for E3 and E4 and sign-off's for
E2 and E5. The project's clock check was also run on E3's tree database,
but with no parasitics it reads the platform's stock wire values, and its
figures (mean 1.988 ns, skew 613 ps) do not compare with the routed ones,
so the tree was judged by the flow's estimate and then routed.

==============================  ==================  ==================  ==================  =======================
Layout                          E2                  E3                  E4                  E5
==============================  ==================  ==================  ==================  =======================
Change                          --                  registers moved     and trunk held      and port subtrees sized
Tree database, flow's estimate  3.647 to 3.837,     3.217 to 3.364,     as E3               as E3
(registers, mean, ns)           3.727               3.302
Mean insertion at ss            4.435 ns            3.750 ns            3.533 ns            3.534 ns
Skew at ss                      396 ps              324 ps              332 ps              202 ps
Latest registers at ss          u_fft0_ram port 1,  u_fft0_ram port 1,  u_fft0_ram port 1,  south-west leaves,
(above the mean)                +0.23 to +0.31 ns   +0.18 to +0.22 ns   +0.18 to +0.21 ns   +0.11 ns
SRAM clock pins, worst at ss    78 ps               88 ps               82 ps               80 ps
Setup at ss, hold at ff         +0.139, +0.083 ns   +0.232, +0.060 ns   +0.349, +0.070 ns   +0.350, +0.065 ns
Hold buffers                    492                 180                 180                 180
Utilization                     48.05 %             47.85 %             47.94 %             47.92 %
First global-route overflow     35                  34                  34                  34
==============================  ==================  ==================  ==================  =======================

E5 was rebuilt in ``build/dcc_e`` by ``make reve-final`` from the committed
flow, and its DEF and routed netlist equal the trial's byte for byte. The
clean ``make signoff`` of release 1.3 (run H7) built it again from
synthesis, byte for byte (``runs/release-1.3/README.rst``). A
``--record`` run wrote revision E's rows (run E5R), and the release bars
passed on it (run RE)::

    SIGNOFF PASS dcc_reve: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed netlist is proved equal to revision E's RTL (``make
reve-equivalence``: EQUIVALENT, 7,670 registers in the RTL and 7,726 in
the netlist, 9.8 s), every own check passed, and the hand-off check passed
on its views. Its routed layout is shown below (``make reve-image``), and
its figures are listed against E2's after it.

.. image:: ../doc/images/dcc_reve_routed.png
   :width: 600

=============================  =================  =================
Figure                         E2, E2S            E5, E5R and RE
=============================  =================  =================
Clock buffers                  730                696
Hold buffers                   492                180
Other repair buffers           7,215              6,700
Placed cells                   47,769             46,856
Utilization                    48.05 %            47.92 %
Spares (sets, share, reach)    135, 1.41 %,       135, 1.44 %,
                               76.8 um            76.8 um
Mean insertion, skew at ss     4.435 ns, 396 ps   3.534 ns, 202 ps
Mean insertion, skew at ff     1.628 ns, 188 ps   1.343 ns, 115 ps
Overflow, first global route   35                 34
Setup slack at ss, func        +0.139 ns          +0.350 ns
Setup slack at ss, shift       +1.807 ns          +1.368 ns
Hold slack at ff, func, shift  +0.083, +0.106 ns  +0.065, +0.065 ns
Port-register skew at ss       295 ps             102 ps
Clock-pin slew at tt           128.1 ps           126.2 ps
Wire length                    2.32 m             2.32 m
Static IR drop                 0.385 %            0.384 %
Power, workload at tt          106.20 mW          106.12 mW
Clock network                  12.64 mW           12.55 mW
Clock energy a cycle           126.4 pJ           125.5 pJ
Registers                      17.48 mW           17.51 mW
Combinational                  5.43 mW            5.41 mW
Macros                         70.65 mW           70.64 mW
=============================  =================  =================

Every target of revision E is met on E5 (Wenatchee-DCC Specification,
section 19.8). The clock network draws 12.55 mW on the workload, so over
the whole workload it takes 7,979 nJ against M3's 7,810.6 nJ. That is not
the target (section 5).

7 Function
==========

Run TE1 is the locked testbench (its twelve runs) on revision D's RTL at
10 ns, and TE3 the same with revision E's extra testbench, coverage and
mutants. Every run passed, with ``FIGURE burst_cycles 4973``, and the
steady-drift check gave 0.125 sample and 0.0706 turn at worst. The sign-off
runs E1, E2 and E2S repeat them on revision E's RTL: 16 of 16 bench items,
99.21 % of lines and 98.17 % of branches, and 26 of 30 general and 17 of
20 control mutants caught (bars 26 and 14). The extra run ``turn_limit``
(``eco/reve/tb``) turns a component to +32,768 and passes bit for bit,
and on a scratch RTL with the turned values cut to 16 bits it fails from
estimate 2 while all twelve locked runs pass. ``make
reve-multiplier-proof`` proves the multiplier equal to revision D's from
any state (each output as an exact integer polynomial of the input bits,
864 terms each, equal modulo 2^35, in 0.5 s) and finds a wrong carry
different with an operand set that simulation confirms. ``make
reve-multiplier-compare`` compares both on 50,009,800 operand sets and
fails at vector 2 on the bad input of its self-test. A SAT-based proof did
not decide within 30 minutes and is not counted.

8 Findings of revision D's review
=================================

The two survivors in revision D's rotator were first argued and probed at
the block's ports.

- ``inverse_pass && token_valid[6]`` stuck at 1 (survivor 90) reloads the
  held upper bin in cycles where no value is read from it. A probe over
  the twelve locked runs counted about 203,000 extra loads and no read of
  a wrong value.
- ``launch`` inverted for ``band_low_q`` (survivor 92) follows the
  sequencer's copy of ``BAND``. A probe saw no difference over about 83,000
  reads.

The equivalence tool was run on each mutant against revision D's RTL at
the ports from reset (``tools/mutant_equivalence.sh``). Neither ended
within its budget (1,200 s and 1,041 s). On a known difference (the ring
node's identifier) the same job reported a difference at
``ring_out_data[0]`` in 109 s.

Both are now decided by model checking with the rotator alone and its
ports as the boundary (run RS1, ``make -f checks/rotator/rotator.mk
rotator-survivors``, 2 min 13 s, and ``checks/rotator/README.rst``).

- Survivor 90 differs at the rotator's ports from free inputs (step 12):
  after a split launched and cut short by a reset, an inverse split
  launched with no rotate pass before it writes word 128 of bank 0 as
  0x00000000 in place of 0x7fff8000. The driving logic never launches an
  inverse split unless the last launch since reset was a rotate pass,
  which is proved on the sequencer, rotator and correlator with every
  other unit free (PDR, 64 s), and under that rule the mutant is proved
  equal at every port of the rotator (16 s). It is equivalent in the
  block.
- Survivor 92 differs at the rotator's ``band_width`` port, and the block
  does reach that case (cover, step 13): the enable or a recursion start
  loads a new band while the rotator's clock is stopped, and the next
  launch leaves the mutant on the old band for one rotator cycle. The
  correlator reads ``band_width`` only while the rotator waits in its
  divide state (proved, 5 s), and there the mutant is proved equal (20
  s). It is equivalent at the block's ports.

Every search and rule fails on its bad input (run RS2, ``make -f
checks/rotator/rotator.mk rotator-survivors-selftest``: seven bad rotators,
sequencers and correlators, failing at steps 5 to 480). The reduction of
each mutant to one register rests on a list of the register's reads taken
from the RTL and compared once with the fan-out that the open synthesis
tool lists, and no proof on two whole rotators ended.

Revision D's clock power was traced by gated domain (run CP1, ``make
clock-power-domains`` on power runs PK4 and PM3 of layouts K4 and M3,
which gave 10.469 and 10.289 mW as before). Revision D's band passes keep
the rotator's clock gate open 1,425 cycles a burst against 962, which
raises its subtree from 0.394 to 0.581 mW. Every other gate, the FFT's
included, opens as on K4. At K4's enable duties M3's tree would draw
10.114 mW, so about 0.18 mW of its 0.26 mW over R8 comes from the workload
and 0.08 mW from the tree, whose free trunk grew by 0.59 mW where the free
leaves without bufbuf cells saved 1.04 mW. The cause stands in the
pending row ``revd-clock-power``.

==============  ========  ===========  ============  ============
Domain          Enable    Cycles a     Tree K4       Tree M3
                K4, M3    burst K4/M3  (mW)          (mW)
==============  ========  ===========  ============  ============
free core_clk   1, 1      always       8.795         8.343
free ring_clk   1, 1      always       0.226         0.260
u_rotator       0.128,    962, 1,425   0.394         0.581
                0.188
u_fft           0.291,    2,186        0.455         0.432
                0.288
u_average       0.072,    538          0.118         0.109
                0.071
lanes 0 to 5    0.243,    1,831        0.475         0.560
                0.241
u_tracker       0.003     20           0.005         0.004
Sum             --        --           10.469        10.289
==============  ========  ===========  ============  ============

CI (``.ci/run``, which runs ``make check`` with revision E's function,
multiplier check and placement with early sign-off) passed on a clean
clone of 1b17fed with an empty home folder in about 8 minutes (run CI20),
and again on c40d46c, which adds the multiplier proof (run CI21).

Revisions C and D were rebuilt from synthesis with the committed flow of
2de2a56, revc.mk's new variables included, and layouts K4 (DEF
608ce9fd...) and M3 (DEF 05221fcd...) came out byte for byte (run BB1).
The source entries of ``make check-frozen`` all match. Its built-file
entries need revisions A and B built, which this job did not do.

9 Open
======

- The multiplier's proof is the project's own algebra on the open
  synthesis tool's netlists, not an equivalence tool's.
- Survivors 90 and 92 of revision D's rotator are proved equivalent at the
  block's ports, but the proofs rest on a hand-made list of each
  register's reads, and no test can catch either.
- The extra testbench binds in coverage and mutants only, since sign-off's
  bench check and release bars do not run it.
- The locked testbench reads its vectors from ``build/dcc_d``, so revision
  E's bench needs revision D's design copy, which ``make reve-design``
  makes first.
- Run E0's clock figures and its cell count were read from copies after
  its build folder was rebuilt (section 3).
