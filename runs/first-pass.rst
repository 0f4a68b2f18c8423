.. ============================================================================
.. first-pass.rst : routed layouts R1 to R6 and sign-off runs F1 to F3
.. ============================================================================

=============================================
Runs R1 to R6: first routed layouts, sign-off
=============================================

1 Run R1, first routed layout and full sign-off F1
===================================================

The placed design of the RTL at cf03374 went through the clock tree, global
and detailed routing, fill and GDS. The router left no violation and no
antenna fault. The whole sign-off run F1 on it gave 26 passing checks and
four failures:

=============  ================================================================
Check          Finding
=============  ================================================================
mutants        24 of 30 caught in the general draw (26 needed)
crossings      4,992 crossings unlisted, with ``core_rst_n`` and ``ring_rst_n``
               reaching every flop of their domains and the clock gates' enables
electrical     4 pins over the 0.75 ns slew limit at ss, worst ``_31252_/S`` at
               1.094 ns
record         no row for dcc in ``runs/signoff.csv``
=============  ================================================================

The crossings came from the reset synchronizer, whose output was the AND of
its second flop and the port, so the raw reset reached every flop. The
synchronizer now resets its domain from the second flop alone, which the
port clears at once (commit 57af3ed, the last RTL change). The slew misses
were on the inverted ``scan_mode`` net that feeds the clock gates' test
enables and the reset bypass muxes. ``scan_mode`` is held by case analysis,
and repair passes over the nets of a held port, while sign-off still limits
their slew. The testbench gained the checks that catch the mutants (commit
79da080).

2 Run R2, repair of the routed design
=====================================

A stage after detailed routing extracts the routed design with the kit's
own rules (maximum at the slow corner, minimum at the fast one), lifts the
case analysis on ``scan_mode`` for the repair, buffers and resizes, and
reroutes the nets whose pins changed (``flow/eco.tcl``). On R2 it found 15
slew misses and one capacitance miss on the ``scan_mode`` nets, inserted 17
buffers and resized 6 cells, and rerouted 26 nets, with no violation left.
Scan chains now end on a flop with a reset, so the four-state reset
simulation of the routed netlist sees no unknown scan output.

Sign-off on R2 passed crossings, electrical, slack, clocks, routing,
antenna and placement. These sign-off figures were taken before the change
of the chain ends, and the project's own checks after it. Two of the own
checks failed:

- Utilization was 46.62 %, below the 47.5 to 48.5 % band, because the
  outline was still sized from an estimate of 541,000 um2.
- Eight SRAM clock pins lay up to 0.286 ns from a read register at ss,
  against 100 ps. The fast corner passed.

3 Run R3, outline from the area at RTL freeze
=============================================

The outline was set again from the standard-cell area of R2 (526,230 um2
with taps, spares, clock and repair buffers) at 48 % and 1.6:1. The core is
2,010.20 x 1,256.64 um and the die 2,030.44 x 1,278.40 um (2,595,714 um2).
Utilization came to 47.97 %, inside the band. Sign-off's clock check then
failed on clock-pin slew at the typical corner: 153.9 ps on eight pins, over
150 ps. They were on one leaf that also drove the clock pin of
``u_fft1_ram``, about 400 um away.

4 Run R4, a clock buffer for each SRAM port
===========================================

The SRAM misses of R2 and the slew of R3 had one cause. The tree builder
groups sinks by place only, so the registers that take one port's read data
hung on branches that part near the root, and the SRAM pin was joined to a
leaf afterwards on placement estimates. Routing then made the long trunks
slower than estimated. One 760 um trunk was routed 970 um around the met4
stripes and came out at 176 fF and 358 ohm, against 115 fF and about 120
ohm estimated, which put one port's registers 290 ps apart.

Each SRAM clock pin and the registers that it follows now get a buffer of
their own before the tree is built, placed at the centre of those loads, so
that the builder balances a short subtree below it (commit 0e048b3). The
results on the frozen outline are compared below.

================================  ============  ============
Figure                            R3            R4
================================  ============  ============
core_clk skew at ss (ps)          328           278
core_clk skew at ff (ps)          120           78
Worst SRAM pin offset at ss (ps)  -298          +49
Worst SRAM pin offset at ff (ps)  -68           +25
Clock-pin slew at tt (ps)         153.9         at most 150
Setup slack at ss, flow (ns)      +0.287        +0.135
Hold slack at ff, flow (ns)       +0.092        +0.070
Utilization                       47.97 %       48.00 %
================================  ============  ============

The whole-tree skew of 278 ps at ss still exceeds the builder's 150 ps
bound after routing, for the same reason of long trunks. No limit applies
to it, and sign-off's port-register and SRAM checks pass.

5 Run R5, density cap in the other south gaps (not kept)
========================================================

Global routing of R4 overflows by 1,483 tracks out of 706,551, mostly on
met1 and met2, with the tightest area at (1,449.0, 455.4) um at the mouth of
the gap between ``u_fft1_ram`` and ``u_avg_im_ram``. That gap carries the
port 0 pins of one macro and the port 1 pins of the next. A 40 % density cap
over the two south gaps beside the central one cut the overflow to 1,236,
but it pushed the wrapper registers away from their pins: utilization rose
to 48.63 % and one SRAM clock pin moved to -0.132 ns from a read register.
The cap was taken out. Detailed routing of R4 converges with no violation,
so the overflow stands as a figure of the global route only.

6 Run R6, density caps beside avg_im
====================================

The overflow of R4 was read by layer and place: met1 326, met2 911, met3
162 and met4 84 tracks, of which 945 lay in the gap between ``u_fft1_ram``
and ``u_avg_im_ram``, nearly all vertical, over the gap's whole height. The
rotator, about 30 % of the logic, had spread down that gap to about 54 %
density (some 2,700 cells). At y = 400 um, 263 nets crossed a gap of about
220 vertical tracks after adjustment, 159 of them the rotator's own, beside
the 108 pins of fft1's port 0 and avg_im's port 1. The north gap beside
``u_avg_re_ram`` holds rotator logic at the same density without overflow,
because its macro faces carry only 13 pins.

The 20 % density cap of the strips was extended to that gap, up to its
mouth, and to the strip under ``u_avg_im_ram``. A cap on the gap alone
pushed spectrum and average logic under ``u_avg_im_ram`` and up the east
strip, which then overflowed by 812 tracks. R5 had capped all the south
gaps at 40 %, which kept the wrapper registers from their pins. The results
are compared below.

======================================  ====================  ====================
Figure                                  R4                    R6
======================================  ====================  ====================
Overflow met1 / met2 / met3 / met4      326 / 911 / 162 / 84  237 / 36 / 100 / 0
Overflow, total                         1,483                 373
Overflow in the south gaps              945                   0
Tightest area at global route           113 % at (1,449.0,    108 % at (1,366.2,
                                        455.4)                593.4)
Share of the die above 100 %            2.0 %                 0.7 %
Router violations, antenna faults       0, 0                  0, 0
Utilization                             48.00 %               47.92 %
Setup at ss, hold at ff (flow)          +0.135, +0.070 ns     +0.160, +0.086 ns
Worst SRAM pin offset, ss / ff          +49 / +25 ps          -74 / -32 ps
core_clk skew, ss / ff                  278 / 78 ps           264 / 89 ps
Mean core_clk insertion, ss / ff        3.71 / 1.37 ns        4.34 / 1.59 ns
Farthest site from a spare set          78.7 um               79.5 um
======================================  ====================  ====================

The remaining 373 tracks lie in the channel centre, mostly horizontal on
met1 and met3, where about 716 nets cross x = 950 um against about 600
tracks. Every overflowing gcell edge still has free tracks. Looser caps on
the strips and the centre gap cut it to 148, but they raised utilization to
48.67 %, put a site 81.5 um from a spare set and three SRAM clock pins out
of balance, as in R5, so they were not kept. The spare reach of R6 is
within 0.5 um of its limit.

7 Sign-off run F2
=================

The whole sign-off of R4 passed every check (SIGNOFF PASS, 29 checks passed,
with frozen, rebuilt, levels and faults not applicable, and the figures
recorded for the first time). Its verdict lines and selected items are kept
in ``runs/signoff-f2.txt``, and its figures in ``runs/signoff.csv``. The
main figures are listed below.

==============================  =======================================
Figure                          F2
==============================  =======================================
Setup slack, func, ss           +0.243 ns
Hold slack, ff                  +0.075 ns
Port-register skew, ss          0.138 ns of the 0.5 ns allowed
Clock-pin slew, tt              109.2 ps of the 150 ps allowed
Power, workload at tt           95.09 mW
Static IR drop                  0.232 % VPWR, 0.229 % VGND
Mutants                         26 of 30 general, 17 of 20 control
Coverage                        99.2 % of lines, 98.3 % of branches
Router violations, DRC, LVS     0, clean, clean
==============================  =======================================

The project's own checks on R4 (``make own-checks``) all passed:
utilization 48.00 %, spare sets within 78.7 um of every site at 1.78 % of
the placed cells, ``core_clk`` skew 278 ps at ss and 78 ps at ff with every
SRAM pin within 49 ps of its registers, all eight scan chains shifted, and
no control output unknown after reset in the RTL or the routed netlist.
Each check also failed its bad input.

``make signoff`` on a clean checkout of 6bfc3c2, with an empty home folder,
rebuilt R4 from the committed files and ran the whole sign-off and the own
checks in 15 minutes. The sign-off passed again, with its record check
finding every main figure equal to ``runs/signoff.csv``.

8 Sign-off run F3
=================

The whole sign-off of R6 passed every check again (SIGNOFF PASS, 29 checks
passed), and its figures replace those of F2 in ``runs/signoff.csv``. Its
verdict lines and selected items are kept in ``runs/signoff-f3.txt``.

==============================  =======================================
Figure                          F3
==============================  =======================================
Setup slack, func, ss           +0.232 ns
Setup slack, shift, ss          +4.736 ns
Hold slack, ff                  +0.084 ns
Port-register skew, ss          0.149 ns of the 0.5 ns allowed
Clock-pin slew, tt              129.3 ps of the 150 ps allowed
Power, workload at tt           93.00 mW
Static IR drop                  0.232 % VPWR, 0.229 % VGND
Mutants                         26 of 30 general, 17 of 20 control
Coverage                        99.2 % of lines, 98.3 % of branches
Router violations, DRC, LVS     0, clean, clean
==============================  =======================================

The own checks on R6 all passed: utilization 47.92 %, spare sets within
79.5 um of every site at 1.78 % of the placed cells, ``core_clk`` skew 264
ps at ss and 89 ps at ff with every SRAM pin within 74 ps of its registers,
all eight scan chains shifted, and no control output unknown after reset in
the RTL or the routed netlist.

9 Unchecked
===========

The SRAM timing views are typical only, so paths through the macros are
estimates at ss and ff. DRC leaves the SRAMs' insides out, and metal
density was not checked by the sign-off command. Glitch power is left out
of the power figure.
