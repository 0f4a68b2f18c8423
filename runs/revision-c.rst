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

The list below is that of release 1.1; section 11.4 gives the best
figures of the later clock job against the same targets.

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

11 Clock by placement cluster
=============================

Layout K4 left ``core_clk`` at 4.13 ns of mean insertion and 219 ps of
skew at ss, as the project's clock check reads them. The placement report
(``make revc-placement-report``, ``scripts/placement_report.py``) gives
the registers behind each gate on K4 below (placed origins, Manhattan
distance from the domain's centroid). Run on R8, it gives the registers,
centroids, boxes and far counts of the architecture's table exactly.

=========  =========  ===========  ====================  ===============
Domain     Registers  Centroid     Bounding box (um)     Over 350 um
=========  =========  ===========  ====================  ===============
rotator    1,637      1,410, 682   742-1,812 x 82-1,265  577
average    721        1,654, 550   458-1,970 x 16-808    350
FFT        735        986, 828     745-1,537 x 35-1,265  246
tracker    418        649, 538     481-1,570 x 14-783    72
lanes      205-217    west         up to 294 x 538       0 to 11
free       2,552      953, 561     11-2,009 x 11-1,262   1,848
=========  =========  ===========  ====================  ===============

11.1 Clock structures on K4's placement
---------------------------------------

The structures of ``flow/revc/clock_structure.tcl`` (setting
``DCC_CLOCK_TRUNK``, removed from the flow later and held in commit
db4e969) were built on K4's placement in a scratch copy of the
flow, with the clock step and, for T2 and T6, the rest of the flow. The
arrivals at placement are the late arrivals at the ``core_clk`` register
pins at ss on the placement estimate, with the port's driving cell. The
routed figures are the project's clock check.

======  ================================================  ===================  ==================
Trial   Structure                                         Placement, ns        Routed, check
                                                          (least, mean, most)  (mean, skew)
======  ================================================  ===================  ==================
T0      the builder's tree, as K4                         3.73, 3.78, 3.82     K4: 4.13, 219 ps
T1      own trunk: pin buffer, 6 branches, 31 taps of up  2.98, 3.44, 4.24     --
        to 240 registers; leaf gates of up to 24
        registers within 150 um drive them directly
T2      T1 with taps of up to 16 leaves, leaves of 32,    3.37, 3.75, 3.95     3.59, 451 ps,
        every level sized towards its median                                   10 SRAM pins out
T3      leaf gates as T1 under the builder's trunk        4.13, 4.21, 4.36     --
T4      own trunk of two levels, the builder's tree       3.79, 4.30, 4.94     --
        below every leaf gate, sized towards the 90th
        percentile
T5      T4 without sizing, leaves under 8 registers       3.18, 3.68, 4.12     --
        joined to the nearest of their domain
T6      T5 with taps of up to 24 leaves, each SRAM pin    3.09, 3.56, 3.81     3.44, 762 ps,
        on a leaf of its own                                                   7 SRAM pins out
T7      the builder's tree of clock buffers and           3.61, 3.68, 3.73     see L6
        inverters alone
======  ================================================  ===================  ==================

The own trunks came out earlier than the builder's tree where their
drivers were not slowed to match (T1, T5, T6; T6 by 0.69 ns routed), and
every structure came out wider. At ss a ``clkbuf_16`` takes
0.26 ns plus 1.1 ns per pF, and a trunk net that reaches five to nine
loads 500 to 1,000 um apart carries 0.2 to 0.4 pF, so each trunk stage
costs 0.55 to 0.9 ns. From the pin, the pin buffer (0.36 ns), the root
(0.58 ns), one or two branch levels (0.56 ns each), the tap (0.5 ns), the
leaf gate (0.37 to 0.55 ns) and the builder's leaf tree (0.25 ns) come to
3.2 to 3.4 ns before the derate (T5, T6), against the architecture's
estimate of 2.3 ns, which counted one load on each 1,000 um span. The
skew comes from the leaves: a leaf gate takes 0.375 ns into 6 fF and
0.57 ns into 60 fF, a smaller gate is faster still into a light load, so
sizing towards a median cannot slow the light leaves (T2). Leaves with the
builder's tree below them are alike within a few picoseconds, but their
taps then differ by 0.25 ns in load and wire (T5, T6). A leaf shared by
an SRAM pin and its nearest registers came out 0.2 ns slower than the
others (T4). The review of the structure (design review, section 3) gives
the same causes with its own failing cases. The own structures were
therefore not used for a layout, and the 2.5 ns and 150 ps targets stay
open with the builder's tree.

11.2 Layouts L1 to L7
---------------------

Layouts L1 to L7 are whole flows of revision C with the builder's tree and
one or two changes each, built in ``build/dcc_c`` from the working copy of
this job's commits. Insertion and skew are the project's clock check at ss
on the routed repair's extraction; cells are counted by
``scripts/cell_kinds.py``. The scan-enable fan-out of L1 took the
placement repair from 3,314 buffers on 2,285 nets (K4) to 2,715 on 2,278.

======  ===========================================  ===========  ======  ======  ======  ======  ==================
Layout  Change                                       Insertion,   Util.   Hold    Other   Clock   SRAM pins out of
                                                     skew at ss   (%)     bufs    repair  bufs    100 ps (worst)
======  ===========================================  ===========  ======  ======  ======  ======  ==================
K4      release 1.1                                  4.13, 219    48.21   465     6,290   743     0
L1      scan-enable fan-out by cluster               3.99, 244    48.37   540     5,256   993     1 (0.171 ns)
L2      L1, SRAM delay cells from a 0.05 ns lead     4.05, 242    48.51   529     5,475   --      1 (0.117 ns)
L4      L1, SRAM delay cells on the routed design    3.99, 244    48.37   --      --      --      1 (0.116 ns)
L5      L1, SRAM pins moved on the routed design     3.99, 244    --      --      --      --      1 (0.209 ns)
L6      L5, clock cells alone, SRAM subtrees         4.43, 350    48.26   845     5,814   811     1 (0.169 ns)
        evened by the routed tree repair
L7      L1, SRAM pins on their middle register's     3.87, 272    48.47   636     5,749   993     2 (0.208 ns)
        leaf net
======  ===========================================  ===========  ======  ======  ======  ======  ==================

L3 stopped in the routed repair on a held net, and its fix is L4. On
L1's placement the builder's ``core_clk`` tree took 948 buffers against
K4's 702 (placement report; the ring clock has 45 and 41), which ate most
of the area that the scan-enable fan-out saved. L7's first global route overflowed
92 tracks against K4's 112, and its routed repair met setup by +0.079 ns
and hold by +0.045 ns.

Every layout with the scan-enable fan-out left one or two SRAM ports out
of balance once routed. The placement of L1 moved ``u_avg_im_ram``'s port
0 registers, which the builder hung on leaves that routing set 0.107 ns
apart, with the pin 0.065 ns ahead of their mean at placement and
0.171 ns ahead of the latest once routed. A delay cell adds at least
0.17 ns, so it overshot (L2, L4), and a pin moved onto a leaf net added
its wire to that leaf (L5, L7). No L layout passed every own check, so
none was signed off, and revision C stays on layout K4. The settings of
the final commit rebuild K4 byte for byte, with the fan-out and the SRAM
variants behind settings that are off.

11.3 Power by group
-------------------

Sign-off's power report splits the workload's power at tt as below, in mW
(runs F7 and H3; run RA4 gave R8's figures again).

=================  ========  ========
Group              R8, F7    K4, H3
=================  ========  ========
Clock network      10.03     10.47
Registers          13.96     13.91
Combinational      4.32      4.18
Macros             64.93     64.93
Total              93.25     93.49
=================  ========  ========

K4 draws 0.24 mW more than R8 although it places 2,900 fewer cells,
because its clock network draws 0.44 mW more. Summed from the power
report's instances by the DEF's clock nets, K4's tree drives its leaves
from 100 ``bufbuf_16`` cells at 47 uW each (4.68 mW), where R8's tree
used 100 ``buf_12`` at 28 uW (2.84 mW); the tree builder chose the
larger cells on K4's placement. The registers and logic draw 0.19 mW less
on K4, with fewer repair and hold buffers.

11.4 Open
---------

- Mean insertion and skew at ss: best 3.99 ns and 244 ps routed on a
  layout that failed the SRAM balance (L1), 3.44 ns with 762 ps skew for
  the own structure (T6); K4 keeps 4.13 ns and 219 ps. Cause: section
  11.1.
- Clock power below R8's: not met on K4 (10.47 mW); the L layouts were not
  signed off, so their clock power was not measured.
- Other repair buffers: best 5,256 (L1, SRAM balance failed); K4 keeps
  6,290. The long channel nets were counted, not shortened.
- Hold buffers within 600: met on K4 (465) and L1 and L2, not on L6 and
  L7.
- Overflow at the first global route: best 92 tracks (L7); K4 keeps 112.
- Die under revision A's: the L layouts came to 48.26 to 48.51 %, more
  cell area than K4, so the outline stays revision A's.
- No per-tap skew report on a used structure and no clock picture of one:
  the structure was not used for a layout.
