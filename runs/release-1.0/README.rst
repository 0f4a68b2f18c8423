.. ============================================================================
.. README.rst : checksums of revisions A and B at release 1.0
.. ============================================================================

================================
Revisions A and B at release 1.0
================================

1 Lists
=======

Revisions A and B stay as released while revision C is added beside them.
``make check-frozen`` holds them to the two lists in this folder, which
``scripts/frozen_sums.py --write`` generated once. The lists are not edited
by hand.

The lists are described in the table below.

=============  =======================  ==========================================================
List           Entries                  Source
=============  =======================  ==========================================================
files.sha256   289 files, 2 row sets    ``git show 0140ef7:PATH`` of every file that the builds,
                                        sign-off configurations and own checks of A and B read
built.sha256   6 files                  the synthesized and final netlists and the final DEF of
                                        A and B, rebuilt on this machine from the files of 0140ef7
=============  =======================  ==========================================================

Every file under ``rtl``, ``tb``, ``tests``, ``constraints``, ``eco``,
``flow``, ``tools``, ``scripts``, ``checks`` and ``model`` is listed, with
``design.json``, ``signoff/dcc.toml``, ``signoff/dcc_revb.toml`` and
``signoff/dcc.limits.toml``. A file in those folders that is not in the
list fails the check, unless the allow list in the settings of
``scripts/frozen_sums.py`` names it with a reason. The allow list names three scripts that revision C's run records use and
no target of A or B reads: the parasitic comparison
(``scripts/compare_parasitics.py`` and ``.tcl``) and the overflow map
(``scripts/congestion_map.py``).

Two files are shared with revision C, so only the rows that name ``dcc``
or ``dcc_revb`` are summed. These are the record rows of
``runs/signoff.csv`` with the title row, and the rows of ``signoff/pending``
(none at the release). Sign-off reads both, and a pending row under either
name would turn a failed sign-off into an open one.

2 Built results
===============

The built sums were taken from layouts rebuilt from the files of 0140ef7
on this machine. These layouts are equal to those of runs F7 and G2, and
the routed picture equals ``doc/images/dcc_routed.png`` byte for byte.

The synthesized netlist, the final netlist and the DEF each begin with a
comment that holds ``generated-by:`` and the tool's name and version. That
first line is left out of each sum. No other line carries a date or a
version, so every other line is summed as written. The GDS is not listed,
because the stream writer puts the time of writing into its library and
cell records.

3 Left out
==========

The files listed below are left out of the check.

==================================  ==================================================
Path                                Reason
==================================  ==================================================
``Makefile``                        gains the include and sign-off call of revision C
``flow/revc.mk``, ``flow/revc/``    revision C
``*.rst`` in the folders            documents, read by no build or check
``tools/logs/``                     log excerpts for the notes on the tools
``scripts/cell_kinds.py``,          reports for run records, run by hand
``scripts/channel_crossings.py``
``checks/frozen.mk``,               the check itself, which no build of A or B reads
``scripts/frozen_sums.py``
``doc/``, ``README.rst``            documents, which gain revision C (sign-off's
                                    design check needs ``doc/spec.rst`` to exist)
``runs/`` apart from the rows       run records
other files in ``signoff/``         revision C's configuration and limits
``.ci/run``                         CI's entry, which only calls ``make check``
==================================  ==================================================

The PDK, the flow scripts under ``$FLOW_HOME`` and the installed tools lie
outside the project. A change in them shows only where it changes a built
result.
