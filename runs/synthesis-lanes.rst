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
specification's schedule table gives them. At 4 lanes the recursion would
take 5,464 cycles, 2.4% under the limit of 5,600, so 4 lanes was not
considered.

2 Decision
==========

``LANES`` stays at 6. Both counts lie above 39,000, and 6 lanes is the
nearer. The synthesized count is 46% of the specification's ceiling of
78,000 cells. Each lane takes about 1,050 cells against the plan's 900, and
capture and the rotator are larger than planned (1,201 and 13,164 cells),
so the whole engine is about 3% above the plan's 35,000 logic cells.

3 Notes
=======

The synthesizer's own estimate met 12.5 ns with 0.002 ns to spare, and its
latest path runs through the rotator's second complex multiplier. The clock
tree and hold buffers were not yet counted.
