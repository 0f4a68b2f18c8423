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
====  ==========  ===================  ========  ========  =======  ==========  =====  ==========  ===================

Area is the placed standard-cell area (taps, spares and repair buffers
included). Overflow is counted in tracks at a trial global route.

.. _synthesis-lanes: synthesis-lanes.rst
.. _placement-trial: placement-trial.rst
