.. ============================================================================
.. correlation.rst : flow parasitics against sign-off on R8, run X1
.. ============================================================================

==============================================
Run X1: flow parasitics against sign-off on R8
==============================================

1 Starting point
================

Revision A's flow (layout R8) keeps two margins for a disagreement between
its parasitics and sign-off's. Repair holds 30% of every slew limit in hand
(``SLEW_MARGIN``), because a 550 um net read 0.75 ns in the flow and 1.3 ns
in sign-off. Every path is repaired to 0.1 ns of hold slack
(``HOLD_SLACK_MARGIN``), because an SRAM address pin read +37 ps in the
flow's extraction before fill and -13 ps in sign-off (run F5). That margin
gave 1,074 of R8's 1,600 hold buffers. This record finds where the two
disagree, and sets the flow's parasitics and margins for revision C from
the error that remains.

Run X1 is the sign-off command's slack checks on R8 (``--only slack``),
made for this comparison. Its extraction and timing scripts were read, not
changed. Every figure below is on R8's databases and SPEF files, with X1's
SPEF as the reference.

2 How sign-off extracts
=======================

Sign-off reads the final DEF (after fill) into OpenROAD, sets the cut
resistances below, and extracts once for each corner with the kit's
OpenRCX rules. Each corner is then timed in a session of its own, with the
SDC's 5% derates on cells and nets and no other scaling of the parasitics.

=========  =======================  =================================
Corner     Rules                    Cut resistance (ohm)
=========  =======================  =================================
ss         sky130A max, calibre     mcon 9.3, via 4.5, via2 3.41,
ff         sky130A min, calibre     via3 3.41, via4 0.38
tt         sky130A nom, calibre     as above
=========  =======================  =================================

The flow's routed repair (the ECO stage) uses the same rules and the same
cut resistances (``DCC_RCX_RULES``, ``DCC_CUT_RESISTANCE``). It differs in
two points only: it extracts before fill, and it extracts with the router's
own extractor, where sign-off runs OpenROAD's.

3 Method
========

``scripts/compare_parasitics.py sample`` takes the 40 longest routed signal
nets, the 10 longest clock trunks and the 10 longest clock leaves from
R8's final DEF. ``scripts/compare_parasitics.tcl`` adds the address, mask
and control nets of ``u_template_ram`` (256x32) and ``u_capture_ram``
(512x32) and the data nets of the 20 worst hold paths at ff on X1's
parasitics, 128 nets in all. The Tcl script then times each source of
parasitics in OpenROAD, one corner to a session as sign-off does, with the
func constraints, and writes the slew, the wire delay and the hold slack at
every sink. ``compare_parasitics.py compare`` reads total C and R from each
SPEF and compares every net at its worst sink, the one with the longest
wire delay at ss in X1.

The sources are:

- the placement estimate (``estimate_parasitics -placement``, the
  platform's layer values, met1 for signal wires and met3 for clocks),
  taken on R8's final placement, so that every net has the pins it has
  when it is extracted;
- the global-route estimate (``-global_routing``) on the flow's own guides
  of R8, which lack 27 of the nets because the ECO stage made or changed
  them;
- the ECO stage's extraction before fill (``5_4_eco_after_*.spef``);
- the router's extraction of the final layout, after fill, with the same
  rules and cut resistances;
- OpenROAD's extraction of the ECO stage's layout before fill, with
  sign-off's settings.

4 Findings
==========

The table gives the ratio of each source to X1, as the median and the
range over the class. The last column is the hold slack at ff at the worst
sink, the source's less X1's, in ps, so that a positive figure is slack
that the flow sees and sign-off does not.

===============  =====  ====  ===========  ===========  ===========  ===========  ===========  ============
Source           Class  Nets  C ss         R ss         Slew ss      Wire ss      Slew ff      Hold ff, ps
===============  =====  ====  ===========  ===========  ===========  ===========  ===========  ============
Placement est.   long   40    0.69         0.66         0.69         0.50         0.84         +5
                              0.47..1.34   0.34..2.53   0.47..1.29   0.18..2.38   0.51..1.67   -145..+125
Placement est.   trunk  10    1.16         0.54         1.12         0.53         1.22         -16
                              1.00..1.33   0.44..0.64   0.98..1.25   0.41..0.72   1.06..1.37   -63..+65
Placement est.   leaf   10    1.10         0.64         1.06         0.64         1.16         -11
                              0.75..1.32   0.39..1.39   0.82..1.26   0.40..1.20   0.96..1.41   -46..+11
Placement est.   sram   48    1.08         0.69         1.03         0.72         1.11         +1
                              0.81..1.56   0.52..2.30   0.87..1.28   0.39..1.91   1.00..1.41   -41..+35
Placement est.   hold   20    1.09         0.66         1.02         0.67         1.07         -10
                              0.80..1.74   0.51..0.88   0.88..1.08   0.34..0.93   0.98..1.18   -28..+51
Global route     long   33    0.90         0.56         0.86         0.53         1.06         +55
est.                          0.77..1.38   0.31..1.26   0.73..1.25   0.19..1.54   0.87..1.50   -73..+274
Global route     sram   33    1.27         0.88         1.15         0.75         1.21         +6
est.                          0.88..2.61   0.32..2.31   0.92..1.30   0.33..2.20   1.02..1.40   -55..+82
ECO extraction   long   40    1.00         0.98         0.99         0.94         0.95         -19
                              0.91..1.06   0.96..1.00   0.91..1.04   0.77..1.01   0.89..1.01   -75..+18
ECO extraction   trunk  10    0.91         0.99         0.92         0.84         0.88         +4
                              0.84..0.93   0.98..0.99   0.86..0.94   0.77..0.89   0.82..0.90   -28..+20
ECO extraction   leaf   10    0.99         0.98         0.98         0.91         0.95         +3
                              0.94..1.10   0.96..0.98   0.94..1.05   0.77..1.04   0.91..1.02   -3..+47
ECO extraction   sram   48    1.05         0.98         1.02         0.94         1.00         +6
                              0.92..1.25   0.96..1.00   0.95..1.08   0.64..1.08   0.92..1.05   -8..+24
ECO extraction   hold   20    1.19         0.97         1.05         1.00         1.04         +14
                              0.95..2.05   0.96..0.99   0.96..1.10   0.69..1.07   0.94..1.08   -17..+49
Router, filled   all    128   1.05         0.98         1.03         0.97         0.99         +4
                              0.91..2.16   0.96..1.00   0.92..1.11   0.64..1.09   0.84..1.08   -35..+38
OpenROAD, not    all    128   1.00         1.00         1.00         1.00         1.00         +0
filled                        1.00..1.00   1.00..1.00   1.00..1.00   1.00..1.00   1.00..1.00   +0..+0
===============  =====  ====  ===========  ===========  ===========  ===========  ===========  ============

4.1 Estimates
-------------

The slew disagreement is the placement estimate's. It reads the long nets
at 0.69 of sign-off's slew (0.47 at worst), close to the 0.75 against
1.3 ns of the 550 um net, because it prices every signal wire at met1's
0.172 fF/um over the Steiner length, while sign-off's long nets carry
about 0.25 fF per micron of that length once their detours and via stacks
are routed. The global-route estimate is nearer (0.86, worst 0.73), and its
worst long net is what the 30% margin was really covering. Both estimates
also read resistance low. A fit of X1's SPEF over the 9,741 routed signal
nets of 50 um or more, by layer length and cut count, gives the values
below (the fit matches each net's R within 1% and its C within -16 to
+20% for 90% of the nets). The platform's met1 and met2 resistance is half
of sign-off's, and its via3 resistance is a ninth.

=======  ======================  ======================  =====================
Layer    Platform R / C          X1 ss R / C             X1 ff R / C
         (ohm/um, fF/um)         (ohm/um, fF/um)         (ohm/um, fF/um)
=======  ======================  ======================  =====================
met1     0.893 / 0.172           1.669 / 0.179           0.939 / 0.150
met2     0.893 / 0.136           1.668 / 0.165           0.939 / 0.136
met3     0.157 / 0.215           0.232 / 0.217           0.127 / 0.179
met4     0.157 / 0.148           0.230 / 0.183           0.126 / 0.159
via3     0.38 ohm                3.41 ohm                3.41 ohm
=======  ======================  ======================  =====================

4.2 Routed extraction
---------------------

The ECO stage's extraction is close on average (C 1.02, R 0.98 over all
128 nets) but scatters net by net: C from 0.84 to 2.05, clock trunk delay
at ff 0.79 of sign-off's, and hold slack at the sampled sinks from -75 to
+49 ps. The +49 ps is of the size of F5's miss (+37 against -13 ps). Fill
is not the cause. The router's extraction of the filled layout scatters
just as much (hold -35 to +38 ps), while OpenROAD's extraction of the
layout before fill, with sign-off's settings, equals X1 on every net at
both corners, so sign-off's extraction takes no account of the fill. The
extractor is the whole difference.

The timers agree. The ECO stage's own report and OpenROAD on the same SPEF
read the same worst hold slack at ff:

::

    after  fast  setup 1.464 ns, hold 0.109 ns      (ECO stage, router)
    u_ring_node.input_data[5]/D   +0.1085 ns        (OpenROAD, ECO SPEF)
    u_ring_node.input_data[5]/D   +0.1043 ns        (OpenROAD, X1 SPEF)
    worst min 0.104926                              (run X1)

5 Settings for revision C
=========================

The estimates take sign-off's layer values for each corner, with the cut
resistances of ``DCC_CUT_RESISTANCE``. The placement estimate's signal
wire takes 1.30 ohm/um and 0.210 fF/um at ss (0.73 and 0.175 at ff), and
its clock wire 0.27 ohm/um and 0.190 fF/um (0.15 and 0.156), fitted on the
sample's ratios. The routed repair extracts with OpenROAD's extractor, as
sign-off does, with the same rules and cut resistances, so fill need not
be in before the last repair. The figures with these settings are given
below, in the same form as section 4.

===============  =====  ====  ===========  ===========  ===========  ===========  ===========  ============
Source           Class  Nets  C ss         R ss         Slew ss      Wire ss      Slew ff      Hold ff, ps
===============  =====  ====  ===========  ===========  ===========  ===========  ===========  ============
Placement est.   long   40    0.84         0.93         0.85         0.83         0.82         -6
                              0.57..1.64   0.48..3.61   0.57..1.65   0.30..4.00   0.48..1.56   -94..+97
Placement est.   sram   48    1.31         0.74         1.12         0.74         1.11         +0
                              0.99..1.90   0.59..3.18   0.99..1.48   0.45..3.05   1.00..1.41   -26..+29
Placement est.   hold   20    1.33         0.57         1.08         0.58         1.08         +7
                              0.98..2.12   0.41..0.82   0.99..1.20   0.35..0.80   0.99..1.19   -5..+15
Global route     long   33    0.99         0.92         0.99         0.97         0.97         +36
est.                          0.85..1.43   0.46..2.16   0.85..1.47   0.34..2.90   0.81..1.35   -95..+244
Global route     sram   33    1.35         1.18         1.20         1.10         1.15         +2
est.                          1.00..2.64   0.45..3.98   1.00..1.35   0.46..3.91   0.98..1.32   -42..+72
OpenROAD, not    all    128   1.00         1.00         1.00         1.00         1.00         +0
filled                        1.00..1.00   1.00..1.00   1.00..1.00   1.00..1.00   1.00..1.00   +0..+0
===============  =====  ====  ===========  ===========  ===========  ===========  ===========  ============

6 Margins
=========

Slew. With the new values the global-route estimate, the last one that
repair works on before the routed repair, reads the long nets at 0.99 of
sign-off's slew and 0.85 at worst, against 0.73 with the platform's
values. ``SLEW_MARGIN`` therefore falls from 30 to 15. The placement
estimate still reads long nets at 0.85 (0.57 at worst, 0.68 at the tenth
percentile), and the global-route and routed repairs take up that tail.
The routed repair reads existing nets exactly, but the nets that it makes
are priced by the global-route estimate until they are routed, so
``DCC_ECO_SLEW_MARGIN`` is 15 as well.

Hold. On OpenROAD's extraction the routed repair sees sign-off's
parasitics (0 ps at every sampled sink), and the timers differ by under
1 ps, so an SRAM pin such as F5's is repaired to the hold that sign-off
will read, with no margin on every path. The margin left covers the
placement estimate before the routed repair, which reads the SRAM request
pins up to 29 ps and the worst hold sinks up to 15 ps optimistic.
``HOLD_SLACK_MARGIN`` falls from 0.1 to 0.03 ns.

7 Not compared
==============

- The settings have not been run through the flow. No layout, hold-buffer
  count or sign-off exists for them, and the drop from 1,074 margin buffers
  is not measured.
- The estimates were taken on R8's final placement, not on its placement
  and clock-tree databases, so that each net has the same pins in every
  source. The global-route estimate lacks 27 of the 128 nets.
- The estimates' SPEF does not join pins to their Steiner points, so no
  Elmore delay is read from it. The timer's wire delay stands in.
- The typical corner, shift mode and the other five SRAMs were not
  compared. Resistance at ff is not tabulated.
- The placement estimate's single signal value cannot fit both long and
  short nets. It reads the SRAM and hold nets' capacitance 31 to 33% high
  to bring the long nets from 0.69 to 0.84.
