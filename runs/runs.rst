.. ============================================================================
.. runs.rst : table of layout and sign-off runs
.. ============================================================================

====================
Wenatchee-DCC runs
====================

1 Runs
======

Each run that reached a stage or decided something is listed below. Slack is
the worst setup slack at ss 1.60 V 100 C in func mode unless a note says
otherwise. Hold is the worst hold slack at the fast corner. A dash means the
figure was not measured by that run.

====  ==========  ===================  ========  ========  =======  ==========  =====  ==========  ===================
Run   Commit      Stage reached        WNS (ns)  TNS (ns)  Hold     Overflow    DRC    Area (um2)  Record
====  ==========  ===================  ========  ========  =======  ==========  =====  ==========  ===================
S1    a664057     synthesis            --        --        --       --          --     --          `synthesis-lanes`_
P1    31ed636     placement (trial)    +0.383    0.000     --       204         --     503,781     `placement-trial`_
P2    31ed636     placement            +0.603    0.000     --       23          --     514,433     `placement-trial`_
R1    cf03374     GDS, sign-off F1     +0.210    0.000     +0.086   --          0      --          `first-pass`_
R2    a146e64     GDS                  +0.246    0.000     +0.092   --          0      526,230     `first-pass`_
R3    0e34773     GDS                  +0.250    0.000     +0.087   1,490       0      526,331     `first-pass`_
R4    0e048b3     GDS, sign-off F2     +0.243    0.000     +0.075   1,483       0      526,645     `first-pass`_
R5    (not kept)  GDS                  +0.204    0.000     +0.082   1,236       0      --          `first-pass`_
R6    d40e669     GDS, sign-off F3     +0.232    0.000     +0.084   373         0      525,787     `first-pass`_
====  ==========  ===================  ========  ========  =======  ==========  =====  ==========  ===================

Area is the placed standard-cell area (taps, spares and repair buffers
included). Overflow is counted in tracks at a trial global route for P1 and
P2, and at the flow's global route for the routed runs. DRC is the router's
count after detailed routing. For R1 to R4 and R6 the slack figures are the
sign-off command's, on its own extraction (R2 and R3 from runs of the
timing checks alone), and for R5 those of the flow's final report. Commit is
the commit of the layout scripts. R1 used the RTL of cf03374 and R2 to R6
the frozen RTL of 57af3ed.

.. _synthesis-lanes: synthesis-lanes.rst
.. _placement-trial: placement-trial.rst
.. _first-pass: first-pass.rst
