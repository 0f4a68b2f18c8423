.. ============================================================================
.. revision-c.rst : revision C, the full-layer stepping, layouts K1 to K4
.. ============================================================================

==================================================
Revision C: layouts K1 to K4, trials KT1 to KT19
==================================================

1 Starting point
================

Revision C lays out revision B's RTL anew on every layer, from its own
settings (``flow/revc/config.mk``) and hooks (``flow/revc/``), with the
plan of the Wenatchee-DCC Specification, section 17. It starts from the
correlation of run X1 (``runs/correlation.rst``): layer values fitted to
the sign-off extraction, the kit's cut resistances, OpenROAD's extraction
for the repair of the routed design, a slew margin of 15 % and a hold
margin of 0.03 ns. The trials KT1 to KT19 ran in scratch copies of the
hooks with one setting changed each. Their figures are the flow's own.
Layouts K1 to K4 were built from committed settings, and their sign-off
runs are H1 (K1) and H3 (K4). H2 ran on K3 and was stopped after its
slack, electrical, clock and layout-versus-schematic checks had passed,
once the spare check had failed on K3.

2 Repair buffers at placement
=============================

The first placement on the fitted values (KT1) added 9,255 repair buffers
before the clock tree, more than R8's 8,063 at the end of its flow. The
placer's own repair passes buffered nets on rough placements, and the
single wire value fitted to the long nets read every short net 31 % heavy,
so 2,961 nets broke the slew limit and 1,041 the load limit. The trials
below changed one cause at a time. Counts are repair buffers on the placed
design (``scripts/cell_kinds.py``), and slack is the placed design's.

======  ==================================================  ========  ==========
Trial   Change                                              Buffers   Slack (ns)
======  ==================================================  ========  ==========
KT1     fitted values, placer's repair passes on            9,255     --
KT2     placer's repair passes off                          7,572     +0.296
KT3     timing-driven placement off                         7,636     +0.281
KT4     repair passes off, met1 and met3 values for the     1,912     +0.781
        placement estimate
======  ==================================================  ========  ==========

KT4's settings were kept: the placement estimate takes the fitted met1
values for signals and met3 values for clocks, and the long nets are
caught after global route, whose estimate reads them within 15 % of
sign-off (X1).

3 Clock tree
============

The tree was built on the same placement with the options below. Latency
and depth are the tree builder's report at placement, before routing.

======  ==================================================  ===============  =======  =======
Trial   Tree options                                        Latency (ns)     Levels   Buffers
======  ==================================================  ===============  =======  =======
KT5     clusters of 30 within 60 um, clkbuf_16, 8 and 4,    6.62 to 6.87     22       1,759
        300 um between buffers
KT6     revision A's options                                3.63 to 3.66     17       831
KT7     KT6 with the clock gates copied by the builder      3.76 to 3.82     19       949
KT8     KT6 with the clock gates moved to the centre of     3.57 to 3.69     19       578
        their registers
======  ==================================================  ===============  =======  =======

Six of the ten clock gates drive 205 to 217 registers each, and the others
418 to 1,637. The rotator's gate clocks 1,637 registers that spread over
876 x 1,227 um, and the average's 721 registers over 1,498 x 783 um. The
builder reaches the gates about 2 ns after the root and needs 1.6 ns more
below the rotator's gate, and it delays every free register to match. A
copied gate (KT7) or a gate at the centre of its registers (KT8) leaves the
spread of its registers as it is, so neither shortened the tree. KT6's
options were kept. A tree within 2.5 ns needs the gated registers kept
together in placement, or a gate per region, which changes the RTL.

4 Global-route overflow
=======================

On the outline of the plan's estimate (1,989.5 x 1,243.0 um core) the
first global route overflowed 484 tracks, 372 of them on met2 in the
channel, while met4 stood 64 % free. The trials below are whole flows to
global route.

======  ==================================================  ==========  =============
Trial   Change                                              Overflow    Wire (m)
======  ==================================================  ==========  =============
KT9     plan settings, nets over 150 um on met3 and met4    484         3.20
KT10    nets over 100 um on met3 and met4                   514         3.20
KT11    placement aims at 85 % of the routing capacity      57          3.15
KT12    KT10 and KT11                                       40          3.15
KT13    KT10 with placement aiming at 80 %                  158         3.31
======  ==================================================  ==========  =============

KT12's settings were kept. The 40 tracks that remain lie on 37 gcell
edges, the tightest 103 % full, 80 um west of the clock root at the die
centre, where the top of the tree and the clock gates crowd the pins.
Aiming lower (KT13) spread the cells and lengthened the wire by 5 %, and
overflowed more.

5 Layout K1 and the outline
===========================

K1 is the first whole layout of revision C, on the outline of the plan's
estimate with KT4's and KT12's settings. The routed repair closed setup at
+0.167 ns and hold at +0.036 ns on the extraction that equals sign-off's,
and detailed routing ended with no violation. Its sign-off, run H1,
passed 27 checks and failed two: one SRAM read-data pin
(``u_avg_im_ram.u_macro/dout0[29]``) drove 27.98 fF against its 27.56 fF
limit, which the repair leaves alone on macro pins, and 32 clock pins read
over 150 ps at tt, the worst 179.2 ps at ``spare_83_flop/CLK``.

K1 came out 50.46 % full, outside the band. The hold buffers fell from
1,600 to 277, but the repair after global route found 422 ends failing on
the fitted layer values, rebuilt 2,913 cells of logic and sized 7,301 up,
so the standard-cell area stayed at 526,864 um2, against R8's 528,612.
A recovery of area on the extracted wires (KT14,
``repair_timing -recover_power``) found 1.5 % and was taken back, because
it cost slack below the 0.15 ns kept for the reroute. The outline was
therefore set again from K1's own area (Wenatchee-DCC Specification,
section 17.1). At 48 % the core rounds to 4,371 sites, 588 um2 over the
specification's die limit, so it is taken at 48.02 %, 4,370 sites, which
is revision A's outline.

6 Layouts on revision A's outline
=================================

K2 repeated K1's settings on revision A's outline. It came out 48.94 %
full, again outside the band, with 8,097 repair buffers. The trials below
are whole flows with one setting changed from K2. The figures are the
flow's own after its routed repair; utilization is the project's check.

======  ===========================================  ======  ========  ========  ========  ========
Layout  Change                                       Util.   Repair    Hold      Overflow  Setup
                                                     (%)     buffers   buffers   (tracks)  (ns)
======  ===========================================  ======  ========  ========  ========  ========
K2      K1's settings                                48.94   8,097     457       138       +0.050
KT15    platform layer values for the estimates      48.33   7,272     572       193       +0.118
KT16    KT15 on the plan's smaller outline           50.23   7,257     779       205       --
KT17    KT15 without the 85 % routability aim, long  48.01   5,685     160       114       +0.284
        nets from 150 um as in revision A
KT18    K2 with slack given back for area in         --      --        --        --        --
        placement and repair (stopped)
======  ===========================================  ======  ========  ========  ========  ========

With the platform's layer values (KT15) the routed design met setup by
+0.035 ns on the sign-off extraction before the routed repair, without the
rebuilt logic and the 2,500 buffers that the fitted values had the repair
after global route add. The fitted values read the global routes slower
than the routed wires turn out, so the estimates keep the platform's
values, with the kit's cut resistances, and only the routed repair works on
the sign-off extraction. The routability aim and the shorter long-net
threshold, which helped on the smaller outline (KT11, KT12), spread the
cells on revision A's outline and cost 1,600 setup buffers after the tree
(KT17 against KT15). KT18's repair stopped in the routed repair, where a
legalization check failed beside an antenna diode, and was not pursued.
KT17's settings were committed and rebuilt as layout K3.

7 Layouts K3 and K4
===================

K3 is KT17 rebuilt from the committed settings, byte for byte the same
DEF. Its own checks passed but for the spare check: the repairs after the
tree had moved two spare flops up to 80 um from their sets (sets 104 and
106 in the north strip), and 576 sites lay beyond 80 um, the farthest
87.5 um away. The spare cells are therefore fixed in place before the tree
is built, and K4 is the layout with that change. Fixing the spares changed
the repair after the tree, and with it the tree and the buffers. Fixing
them only after the tree (KT19) kept K3's tree at placement but routed to
a wider one.

The figures of the three layouts are compared with R8's below. Cells are
counted by ``scripts/cell_kinds.py``, insertion and skew by the project's
clock check on the routed repair's extraction, and overflow at the first
global route.

=============================  ==============  ============  ============  ============  ============
Figure                         Target          R8            K3            KT19          K4
=============================  ==============  ============  ============  ============  ============
Placed cells                   --              47,237        43,320        44,195        44,334
Hold buffers                   at most 600     1,600         160           260           465
Other repair buffers           at most 4,000   8,063         5,685         6,484         6,290
Clock buffers                  --              811           815           815           743
Spare sets, share              near 1.5 %      164, 1.74 %   129, 1.49 %   129, 1.46 %   129, 1.45 %
Farthest site from a set       at most 80 um   78.7 um       87.5 um       79.6 um       79.6 um
Utilization                    47.5 to 48.5 %  48.17 %       48.01 %       48.19 %       48.21 %
Mean insertion at ss           at most 2.5 ns  3.99 ns       3.90 ns       3.93 ns       4.13 ns
Skew at ss                     at most 150 ps  215 ps        153 ps        267 ps        219 ps
Mean insertion, skew at ff     --              1.44 ns       1.44, 98 ps   1.46, 105 ps  1.52, 96 ps
Overflow, first global route   0               40            114           140           112
Setup, hold (flow's figures)   --              --            +0.284,       +0.219,       +0.254,
                                                             +0.064        +0.075        +0.045
=============================  ==============  ============  ============  ============  ============

The repair buffers that remain in K4 come mostly from the slew and load
repair after placement (about 3,300 buffers on some 2,300 nets, against
the 0.75 ns limit at ss less 15 %), the setup repair after the tree, the
scan-enable tree (about 730) and the port buffers (176). The slew limit at
ss binds on the long nets of the channel, so these buffers are needed as
the design is placed, and the target of 4,000 is open. The tree's depth is
set by the gated registers (section 3), and the routed tree repair leaves
skews from 153 to 267 ps on trees that the builder had made alike, so the
insertion and skew targets are open. The die is revision A's, and that
target is open.

K4's overflow of 112 tracks on 107 gcell edges lies in the channel and at
the mouths of the gaps, as the map below shows (``scripts/congestion_map.py``
on the first global route's report, 100 um cells, north at the top).
Detailed routing ends with no violation::

    .....................
    .....................
    ..............2......
    .......13....##1.....
    ........4......1.....
    .............1.8.....
    .............6.1.....
    ..........4..43....48
    ....##...............
    .....................
    .....................
    .....................
    .....................

The cells marked ``#`` hold 10 tracks or more: under the table and average
(real) memories' south edges, where their port 0 pins face the channel, and
at the mouth of the template-fft0 gap. Three attempts cleared most of the
overflow on the smaller outline (KT11, KT12), but on revision A's outline
they cost setup buffers (KT15 against KT17), and the overflow target is
open.

8 Sign-off H3 of layout K4
==========================

Run H3 signed off K4 with ``signoff/dcc_revc.toml``: SIGNOFF PASS, 29
checks passed (excerpt in ``runs/signoff-h3.txt``), and it wrote revision
C's record rows in ``runs/signoff.csv``. Equivalence of K4's routed
netlist with revision B's RTL (``make revc-equivalence``) passed in 17.5 s
as a full proof with an accepted certificate, 7,709 registers against the
RTL's 7,659 (the spare flops among them), with no difference. Every own
check of ``make revc-own-checks`` passed on K4. Sign-off's figures are
compared with those of revision A (F7, the same sign-off on R8) below.

==============================  ==============  ==============
Figure                          R8, F7          K4, H3
==============================  ==============  ==============
Setup slack at ss, func         +0.125 ns       +0.265 ns
Setup slack at ss, shift        +3.508 ns       +2.158 ns
Hold slack at ff                +0.105 ns       +0.045 ns
Clock latency, skew (sign-off)  --              3.93 ns, 209 ps
Clock-pin slew at tt            122.9 ps        137.4 ps
Port-register skew              142 ps          137 ps
Power, workload at tt           93.25 mW        93.49 mW
Clock power, workload at tt     10.03 mW        10.47 mW
Static IR drop                  0.332 %         0.332 %
Cell area (sign-off's count)    512,603 um2     512,938 um2
Wire length                     2.22 m          2.35 m
Die area                        2,595,714 um2   2,595,714 um2
Mutants, general                26 of 30        26 of 30
==============================  ==============  ==============

The worst paths by group (``make revc-path-groups``, on H3's parasitics)
are listed below in ns, func mode.

==============================  =======  =======  =======  ==============================================
Group                           Setup    Hold     Hold     Worst path
                                ss       ss       ff
==============================  =======  =======  =======  ==============================================
``core_clk`` register to        +0.417   +0.427   +0.045   setup: ``u_correlator.g_lane[3]`` template
register                                                   hold to partial sum, with its launch clock
                                                           4.134 ns and capture 3.748 ns; hold ff: a
                                                           spare flop's scan output
SRAM read data to register      +3.566   +6.808   +6.580   ``u_capture_ram`` dout0[9] to its read register
Register to SRAM pins           +9.280   +0.344   +0.061   hold ff: ``u_avg_im_ram`` din0[5]
``adc`` inputs                  +4.925   +0.481   +0.150   ``adc_data[8]`` and ``adc_valid``
``spec`` and ``est`` outputs    +3.732   +1.049   +0.267   ``est_timing[12]``, ``spec_tdata[54]``
==============================  =======  =======  =======  ==============================================

R8's worst register path (``u_rotator`` multiplier, +0.380 ns) had
0.39 ns of clock difference against it. On K4 the worst register path
moved to a correlator lane, and the difference against it is still
0.386 ns: its two registers sit on separate branches about 3.9 ns deep, and
the 5 % derate on each side makes up nearly all of it. Only a shallower
tree (section 3) would shrink it, so that finding is not closed.

9 Open
======

- Other repair buffers: 6,290 against 4,000 (best 5,685, K3).
- Clock tree: 4.13 ns mean insertion and 219 ps skew at ss against 2.5 ns
  and 150 ps (best 3.90 ns and 153 ps, K3), and clock power 10.47 mW
  against R8's 10.03 mW.
- Overflow at the first global route: 112 tracks against 0 (best 40 on the
  plan's smaller outline, KT12).
- Die area: revision A's, not under it.
- Not run: a single clean ``make signoff`` of all three revisions from a
  fresh clone. Revision C alone was rebuilt and signed off on a clean
  clone of 7e4c845 with an empty home folder (run H4): the layout came out
  byte for byte K4's, DEF and picture, and ``make revc-signoff`` gave
  SIGNOFF PASS dcc_revc with 29 checks, the record check 16 of 16,
  equivalence of the routed netlist and every own check passing.

10 Release bars
===============

The release bars of release 1.1 ran on the workspace at 7e4c845, with the
locked limits in place: run RC on revision C (layout K4), SIGNOFF PASS
dcc_revc with 30 checks, the record check comparing H3's rows; run RA3 on
revision A (layout R8 as rebuilt from release 1.0's files), SIGNOFF PASS
dcc with 30 checks; and run RB3 on revision B (layout B1), SIGNOFF PASS
dcc_revb with 31 checks.
