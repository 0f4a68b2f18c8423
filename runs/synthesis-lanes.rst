.. ============================================================================
.. synthesis-lanes.rst : first synthesis and the lane count
.. ============================================================================

=====================================
Run S1: first synthesis and ``LANES``
=====================================

1 Result
========

The full RTL was synthesized for the slow corner (ss 1.60 V 100 C, 12.5 ns)
at both legal lane counts. The lane count was then set from the placed cell
count, as the specification requires.

The counts below come from the flow's synthesis at 6 lanes and from unit
synthesis of the top at 8 lanes, both with the same libraries.

==========  ==================  ================  =====================  =========================
``LANES``   Synthesized cells   Registers         Placed cells           Recursion (cycles)
==========  ==================  ================  =====================  =========================
6           36,052              7,567             45,587 (run P2)        4,443
8           38,827              --                about 49,000 (est.)    3,934
==========  ==================  ================  =====================  =========================

The placed count excludes taps, fill and decap and includes the 990 spare
cells and the repair buffers of placement. The 8-lane placed figure is
estimated from the 6-lane ratio of placed to synthesized cells and was not
run. The recursion lengths are computed from the units' cycle counts, as the
specification's schedule table gives them.

Four lanes were not synthesized. Their correlation takes 3,123 cycles and
the recursion 5,464, 2.4% under the limit of 5,600, while the requirements
put a 4-lane recursion at about 6,600 cycles, 18% over it. A 2.4% margin
against an estimate of that kind is too thin to build on. At 4 lanes the
design would synthesize to about 33,300 cells (2 x 1,387 fewer than at 6,
from the two counts above) and place about 43,600 cells at R8's ratio,
nearer the plan's 39,000 than 6 lanes, which is why the reason is given.

2 Final count
=============

The routed layout of revision A (run R8, layout scripts at 88b94e7) places
47,237 standard cells. Synthesis, which now keeps two registers that
revision B reads, reports 36,059 cells. ``scripts/cell_kinds.py`` counts
the placed cells by kind on the final DEF.

==================================================  ========
Kind                                                   Cells
==================================================  ========
Logic from synthesis                                  35,361
Logic rebuilt by timing repair                           368
Clock gates                                               10
Clock buffers, SRAM port buffers and delay cells         811
Hold buffers                                           1,600
Other repair buffers                                   8,063
Tie cells                                                 15
Antenna diodes                                            25
Spare sets (164 sets of six)                             984
Total                                                 47,237
==================================================  ========

The planned size is corrected to this count. The repair and hold buffers, 9,663 in
all, are the main difference to the plan's 39,000.

3 Decision
==========

``LANES`` stays at 6. Both counts lie above 39,000, and 6 lanes is the
nearer. The synthesized count is 46% of the specification's ceiling of
78,000 cells. Each lane takes about 1,050 cells against the plan's 900, and
capture and the rotator are larger than planned (1,201 and 13,164 cells),
so the whole engine is about 3% above the plan's 35,000 logic cells.

4 Notes
=======

The synthesizer's own estimate met 12.5 ns with 0.002 ns to spare, and its
latest path runs through the rotator's second complex multiplier. The clock
tree and hold buffers were not yet counted.
