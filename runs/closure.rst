.. ============================================================================
.. closure.rst : revision A to production margins, runs R7 and R8
.. ============================================================================

===============================================
Runs R7 and R8: revision A to its final margins
===============================================

1 Starting point
================

R6 passed the whole sign-off (run F3) with three figures short of their
targets: 373 tracks of global-route overflow in the channel centre, a
``core_clk`` spread of 264 ps at ss against the tree builder's 150 ps bound,
and no sign in the layout of the two registers that revision B reads
(``u_correlator.lost_lock`` and ``u_registers.status_clear``), which
synthesis and the flow had removed because nothing reads them. Each trial
below (T1 to T19) is the whole flow to GDS in a scratch copy of the
repository with one change named, judged on the flow's own figures and the
project's clock check. R7 and R8 are the runs of the committed scripts.

2 Global-route overflow
=======================

2.1 Cause
---------

``scripts/channel_crossings.py`` counts the nets that cross a vertical cut
by the unit of their driver and load. On R6, 601 nets crossed x = 950 um.
Almost all ran inside one unit: 181 within the FFT, 87 within the tracker,
53 within the register file, 37 within the rotator. No unit pair sent a bus
across the centre, so the units were not out of order along the data flow,
and regions for them would not have moved those nets. The overflow was read
by layer instead. R6's 373 tracks lay on met1 (237), met3 (100) and met2
(36), while met3 and met4 as a whole stood 44% and 33% used. Nets routed over
300 um long carried 45% of their wire on met1 and met2.

2.2 Fixes
---------

R7 holds nets that span more than 150 um at placement (3,684 nets) to met3
and met4, and sets the met4 stripe pairs 82.5 um apart instead of 36 um.
The static drop rose from 0.232% to 0.332% (run F4), against 2%. R7's
overflow fell to 117 tracks, and 88 of the 98 tracks of its last global
route lay within one gcell of a met4 stripe. The horizontal capacity of
those gcells was 10 to 15 tracks against about 20 elsewhere: each rail drops
a via stack to every stripe of its net, and the met2 and met3 pads of the
stacks block two of the four met3 tracks of every row on the stripe
columns. R8 takes out every other stack on each rail, the next row the
others (``flow/pdn_thin.tcl``: 3,082 kept, 1,695 out). A rail that crosses
only one stripe keeps its stack, so every rail stays joined, which the grid
check and sign-off's grid and drop checks confirm.

The table gives the overflow of the flow's first global route.

======  ==========================================================  ========  ======
Run     Change                                                      Overflow  DRC
======  ==========================================================  ========  ======
R6      start                                                       373       0
T1      nets over 250 um on met3 and met4, stripes 82.5 um apart    153       0
R7      nets over 150 um                                            117       0
T6      stripes 150 to 180 um apart                                 --        --
T7      stripes 99 um apart                                         138       0
T9      R7 with every other rail via stack                          174       0
T11     T9 with the revision B registers and tree repair            54        0
R8      T11 with the SRAM pin and ECO changes of section 3          40        0
======  ==========================================================  ========  ======

T6 stopped at the floorplan, because no pitch in that range puts a stripe
pair into every short run of rows in the outer strips. The counts move by
some 50 tracks between runs whose placement differs for any reason (T9 and
T11 differ only in the revision B registers), so only the change from 117
to 54 and 40 on the same scripts is read as the effect of the via stacks.

2.3 Result
----------

R8 starts detailed routing with 40 tracks of overflow on 36 gcell edges,
each of which still has free tracks, and detailed routing ends with no
violation. The target of zero overflow is not met. Three changes
(promotion of long nets, stripe pitch, thinned via stacks) each took a
share, and the rest sits in the channel without a common column.

3 Clock tree
============

3.1 Cause
---------

R6's ``core_clk`` tree has 12 to 16 levels and a mean insertion of 4.34 ns
at ss. The builder's own skew was 64 ps, and it reported that routing may
add 165 ps. Routed, the spread was 264 ps, from the fft0 corner (earliest)
to the spectrum registers at the east edge and the rotator's gated branch
(latest).

3.2 Trials
----------

The table gives the project's clock check on each trial's routed design
(extracted, before fill), over all 7,349 registers of ``core_clk``.

======  ========================================================  ===========  ==============  ============
Run     Change                                                    Skew ss/ff   Insertion ss    SRAM pins
======  ========================================================  ===========  ==============  ============
R6      start                                                     264 / 89 ps  4.34 ns         pass
T1      section 2 changes only                                    229 / 100    3.56            --
T2      buffers every 150 um, met3/met4 wire values, trunk rule   622 / 257    8.24            --
T3      T1 with T2's tree                                         652 / 194    6.10            --
T4      T1 with the double width and spacing rule on 310 trunks   308 / 113    3.79            --
T5      T1 with the routed tree repaired before the ECO reroute   229 / 108    3.81            --
R7      section 2 changes                                         208 / 96     4.03            pass
T8      R7 with the routed tree repaired at the ECO's end         126 / 80     4.12            fail, 122 ps
T10     T8 holding the SRAM port subtrees, revision B registers   173 / 103    3.95            fail, 156 ps
T17     T10 with port buffers halfway and SRAM pin delay cells    193 / 107    4.87            pass
R8      T17 with thinned via stacks, repair round after the tree  215 / 100    3.99            pass
======  ========================================================  ===========  ==============  ============

Buffering every 150 um and the double width and spacing rule both made the
tree worse. The builder took the shorter reach as a reason for more levels
(insertion 8.2 ns in T2), and the rule took tracks that the trunks' own
detours then had to go round (T4). Repairing the routed tree on extracted
wires (the router's own repair, ``tools/tree.tcl``) is what narrows the
spread: 199 to 145 ps by its own count in T8. It weighs only registers,
and in T8 it moved an SRAM clock pin 122 ps off its read registers, over
the 100 ps limit. The SRAM port subtrees are therefore held as built.

With the subtrees held, T10's SRAM pins were still out of balance, and the
clock check on T10's database before the repair gave the same 156 ps: the
builder had left ``u_table_ram``'s pin 0 a buffer level ahead of its
registers. R8 places each port buffer halfway between the clock pin and
its registers, so that the pin's wire is short, and gives a pin that leads
by more than 0.1 ns at the tree stage a delay cell chosen for the nearest
match (``u_avg_im_ram`` pin 1 led by 0.204 ns, and a ``clkbuf_4`` left
+0.007 ns). Repairing the tree at the end of the ECO stage left hold at
-0.005 ns at ff in T17, so in R8 the repair runs after the first repair
round, and a second round follows if anything misses.

Other SRAM remedies failed on slew. Leaving each port net to its port
buffer alone (T12, T13) put 671 to 690 ps edges on the read registers, and
moving each clock pin onto the leaf net of most of its registers (T14,
T15) put 430 to 806 ps on them and spread the routed tree to 468 to 505 ps.
In T16 a 0.05 ns threshold gave a pin that led by 58 ps a cell that left
it 141 ps late, so the threshold is 0.1 ns, above the delay of the fastest
cell. Running the tree repair before the repair rounds (T18, T19) had its
round undone for routing violations.

3.3 Result
----------

R8's ``core_clk`` spreads 215 ps at ss and 100 ps at ff, with a mean
insertion of 3.99 ns and 1.44 ns. The routed tree before the repair spread
343 ps by the repair's count, and four rounds brought it to 217 ps. The
target of 150 ps is not met. The best trial (T8, 126 ps) broke the SRAM
balance, which is a limit, and its tree repair cannot weigh the SRAM pins.
Every SRAM clock pin lies within 80 ps of its read registers at ss. Hold buffers, clock cells and clock power are listed in
section 5.

4 Revision B's source registers
===============================

Synthesis removed ``u_correlator.lost_lock`` and ``u_registers.status_clear``
because nothing reads them, although the specification (section 16.2)
names the first a kept register output. Synthesis now keeps the registers
named in ``SYNTH_KEEP_REGISTERS`` (36,059 cells). The flow held them through
its removal of dead logic (``keep_ties.tcl``), frees them when their scan
chain gives them a load, and places both beside the STATUS bit 4 read gate
(``respin_registers.tcl``). Left by its fit logic, the pulse register lay
870 um from that gate, and a spare flop there failed the 0.75 ns slew limit
in a trial of the respin. In R8 the nearest spare set (``spare_116``) lies
beside both registers and the read gate.

5 Run R8 and sign-off F5
========================

The first sign-off of R8 (run F5) failed on one hold path at ff, 13 ps
short, from ``u_fft1_ram.addr1[0]`` to the macro's address pin, where the
flow's own extraction before fill read +37 ps. The ECO stage only repaired
timing that missed, so it left the path alone. It now repairs hold up to
the flow's hold margin of 0.1 ns and mends slews again after the hold
buffers, one of which had left a 0.99 ns edge on an SRAM data pin. That
added 1,074 hold buffers. The whole sign-off run F6 on the result passed,
and ``runs/signoff.csv`` was recorded from it. Its goals check holds the
die area of 2,595,714 um2 to the specification's 2,595,715 um2.

::

    PASS  slack        45 of 45 items passed, 102 s
    PASS  clocks       16 of 16 items passed, 166 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of R6 (run F3) and R8 (run F6, layout scripts of 4deed12) are
compared below.

==========================================  ===============  ===============
Figure                                      R6, F3           R8, F6
==========================================  ===============  ===============
Setup slack at ss, func / shift             +0.232 / +4.736  +0.125 / +3.508
Hold slack at ff                            +0.084 ns        +0.105 ns
Global-route overflow                       373 tracks       40 tracks
Detailed-route violations                   0                0
``core_clk`` skew at ss / ff (own check)    264 / 89 ps      215 / 100 ps
Mean ``core_clk`` insertion at ss / ff      4.34 / 1.59 ns   3.99 / 1.44 ns
SRAM pins to read registers, worst at ss    74 ps            80 ps
Port-register skew at ss                    149 ps           142 ps
Clock-pin slew at tt                        129.3 ps         122.9 ps
Clock cells (buffers and delay cells)       666              811
Hold buffers                                585              1,600
Clock power at tt                           9.85 mW          10.03 mW
Total power, workload at tt                 93.00 mW         93.25 mW
Static IR drop                              0.232 %          0.332 %
Placed cells (no taps, fill, decap)         46,084           47,237
Utilization (own check)                     47.92 %          48.17 %
Spare reach, share                          79.5 um, 1.78 %  78.7 um, 1.74 %
==========================================  ===============  ===============

6 Worst path of each group
==========================

``make path-groups`` reports the worst path of each interface group on the
sign-off run's extracted parasitics with a 5 % derate, one corner to a
session. Its figures differ from the sign-off command's by up to 32 ps
(the worst func setup path reads +0.093 ns here and +0.125 ns in F6), and
the sign-off figures are the binding ones. The table gives R8's func mode
in ns, with what limits each path.

==============================  =======  =======  =======  ==============================================
Group                           Setup    Hold     Hold     Worst path and what limits it
                                ss       ss       ff
==============================  =======  =======  =======  ==============================================
``core_clk`` register to        +0.380   +0.568   +0.137   setup: ``u_rotator.multiplier0_a_im[1]`` to
register                                                   ``u_multiplier0.im_im[30]``, 18 cells of the
                                                           multiplier and 0.39 ns of clock skew against
                                                           it; hold ff: a spare flop's scan output
SRAM read data to register      +3.358   +6.747   +6.546   ``u_capture_ram`` dout0[7] to its read
                                                           register, launched at the falling edge
Register to SRAM pins           +9.606   +0.416   +0.141   hold ff: ``u_template_ram.wdata0[29]`` to
                                                           din0[29], one short wire to the macro
``adc_*`` inputs                +4.758   +0.590   +0.180   the 5.0 ns external budget
``spec_*`` and ``est_*``        +3.098   +1.065   +0.316   ``est_timing[14]``, the 5.6 ns external budget
outputs
``ring_*`` inputs               +11.956  +0.479   +0.104   setup: ``ring_rst_n`` to the ring node; hold:
                                                           ``ring_in_data[5]``, no hold budget
``ring_*`` outputs              +27.220  +0.837   +0.246   the 20 ns budget at 50 ns
``core_clk`` to ``ring_clk``    +6.767   --       --       the reset bridge's catch flop, set_max_delay
``ring_clk`` to ``core_clk``    +4.250   --       --       ring node address to ``read_data[29]``,
                                                           set_max_delay of one core period
Scan inputs (func)              +0.093   +0.669   +0.149   ``scan_in[3]`` through three hold cells
                                                           (1.07 ns) that the ff hold repair added
Scan outputs (func)             +0.413   +0.964   +0.296   ``spare_144_flop`` to ``scan_out[6]``
Recovery and removal            +3.353   +0.655   +0.193   ``u_core_reset_sync.stage2`` to spare flop
                                                           resets
==============================  =======  =======  =======  ==============================================

In shift mode the worst setup slack is +4.250 ns (the ring crossing) and
the scan ports have +32.293 ns (``scan_en``) and +37.339 ns, against the
10 ns budgets at 50 ns. Hold in shift mode is that of func mode, as the
same ff paths bind. The crossings carry set_max_delay bounds with no hold
check, which the table marks with a dash.

The worst functional figure is the rotator multiplier's +0.380 ns at ss.
The sign-off command's worst func setup figure of +0.125 ns is on the
scan input ports, whose func budget is the 10 ns of shift mode
(``signoff/dcc.toml``), with hold cells in the path.

7 Still open
============

- Overflow: 40 tracks at the first global route of R8, against 0.
- Clock skew: 215 ps at ss, against 150 ps.
- The hold repair with margin added 1,074 hold buffers. Utilization rose
  from 47.80 % to 48.17 %, still inside its band.
- The counts of overflow and skew move by tens of tracks and picoseconds
  between runs whose placements differ for any reason, so each trial's
  figures are those of one placement.
