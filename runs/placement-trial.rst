.. ============================================================================
.. placement-trial.rst : trial placement on the designed floorplan
.. ============================================================================

===============================
Runs P1 and P2: trial placement
===============================

1 Run P1, outline from the plan's estimate
==========================================

The first floorplan was sized from the plan's estimate of 450,000 um2 of
placed cells, which gave a core of 1,945.8 x 1,215.8 um. Placement with
repair put 503,781 um2 of cells into it, so the utilization by the
specification's definition was 53.8%, far over the 48% target before the
clock tree and hold buffers. A trial global route overflowed by 204 tracks.
Setup met at ss with +0.383 ns in func and +2.872 ns in shift.

The cause was the estimate, not the placement: repair alone added 9.75% of
cell area, and the RTL came out about 3% larger than planned.

2 Run P2, outline from measured area
====================================

The outline was set again from the measured area plus 4% for the clock tree
and hold repair (541,000 um2), at 1.6:1 and 48%. That gives a core of
2,022.16 x 1,264.80 um and a die of 2,042.40 x 1,286.56 um. The placer
reported 46.1% utilization at global placement, repair added 9.75% of cell
area, 165 spare sets (990 cells) were placed, and the trial global route
overflowed by 23 tracks, with its tightest area at (1,048.8, 276.0) um at
113% of what detailed routing can fill. The log lines are kept in the tool
folder's excerpts (``tools/logs/layout.txt``).

The results before and after are compared below.

=========================  ============  ============
Figure                     Run P1        Run P2
=========================  ============  ============
Core (um)                  1,945.8 x     2,022.2 x
                           1,215.8       1,264.8
Placed cell area (um2)     503,781       514,433
Utilization                53.8%         45.6%
Setup slack, func (ns)     +0.383        +0.603
Setup slack, shift (ns)    +2.872        +3.491
Trial route overflow       204           23
=========================  ============  ============

The layout picture shows the seven macros in their planned rows and the
logic spread through the channel and the gaps. The remaining overflow lies
in the gap between fft0 and fft1, which carries both banks' port pins and
the butterfly's data. It is left for the routing run, which judges it at
global route with the layer adjustments of that stage.

3 Unchecked
===========

The 4% allowance for the clock tree and hold buffers is an assumption until
the tree is built. Hold was not measured at placement.
