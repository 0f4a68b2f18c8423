.. ===========================================================================
.. README.rst : revision F planted faults and wrapper equality
.. ===========================================================================

Revision F checks
=================

Revision F gates each SRAM port clock inside its wrapper with the enable
``~select_n | ~select_n_last | reset_open`` (Wenatchee-DCC Architecture,
section 14). The checks below show that the locked testbench sees a wrong
enable and that the gated wrappers give revision E's read data at their
ports. They read the copies ``build/dcc_e`` and ``build/dcc_f`` as
``make reve-design`` and ``make revf-design`` leave them, and are run with
``make -f Makefile -f eco/revf/check/check.mk TARGET``.

1 Targets
---------

The targets and what each must show are listed below.

=========================================  ===============================================================
Target                                     Passes when
=========================================  ===============================================================
``revf-planted-faults``                    each patch in ``eco/revf/faults`` fails the testbench
``revf-planted-faults-selftest``           revision F's own passing bench result is refused as a failure
``revf-wrapper-compare``                   E's and F's wrappers give equal read data (``===``) every cycle
``revf-wrapper-compare-selftest``          the comparison fails on F's wrapper without the second term
``revf-wrapper-proof``                     the 256x32 miter holds for 20 steps (10 clock cycles)
``revf-wrapper-proof-unbounded``           the 256x32 miter is proved for all depths
``revf-wrapper-proof-selftest``            the bounded miter fails on F's wrapper without the second term
``revf-wrapper-proof-unbounded-selftest``  the unbounded miter fails on the same wrapper
=========================================  ===============================================================

2 Planted faults
----------------

Each fault is a patch on revision F's copy, applied to both wrappers and
both ports. The copy goes to ``build/revf_verify/fault_NAME`` with its paths
moved there, and the sign-off bench runs on it with ``-D revision_f``.

===================  ======================================================  ===================
Patch                Enable                                                  Bench (run FV1)
===================  ======================================================  ===================
``no_second_term``   ``~select_n | reset_open``                              11 of 12 runs fail
``one_cycle_late``   ``~select_n_last | ~select_n_late | reset_open``        11 of 12 runs fail
===================  ======================================================  ===================

In both, every failing run stops on the wrapper's assertion
(``u_table_ram.port0_clock_runs: port 0 clock stopped at an edge that the
macro needs``), and ``test=handshake`` passes. Since a run stops at the
first failed assertion, these runs do not show whether the data checks of
the testbench would also have failed.

3 Wrapper comparison
--------------------

``wrapper_compare_tb.sv`` instantiates revision E's wrapper, renamed
``reve_sram_256x32`` or ``reve_sram_512x32`` in the build folder, beside
revision F's, each with its own macro model from the copy's
``tb/models`` and the kit's gate cell. Two clients a port are driven by
random phases of port load, write share and address window (two to eight
addresses, or the whole array). One client a port is active in a cycle, and
port 1 never reads the address that port 0 writes in the same cycle. The
core reset falls at random points of the cycle, mid-access included, and
is released just after a rising edge. Half of the first cycles after a
reset carry an access on both ports. The read data of both ports are
compared with ``===`` one nanosecond after every rising edge.

Both sizes draw the same random stream, so their traffic counts agree and
only the addresses differ. Run FV2 of ``revf-wrapper-compare`` (four seeds
a size, 5,000,000 cycles each) passed on all eight. Its seed 4 figures are these:

=======================================  =========  =========
Figure                                   256x32     512x32
=======================================  =========  =========
Resets                                   3,352      3,352
Accesses in a first cycle after a reset  2,892      2,892
Port 0 reads                             1,242,965  1,242,965
Port 0 writes                            1,194,026  1,194,026
Port 1 reads                             2,375,311  2,375,311
Cycles with known port 0 data            4,987,216  4,979,258
Cycles with known port 1 data            4,983,035  4,975,733
=======================================  =========  =========

The self-test fails at cycle 26 of seed 1 on both sizes, with port 0 data
known in E and unknown in F.

4 Proof
-------

``wrapper_miter.sv`` puts the two 256x32 wrappers on one trace with one
client a port. Each step is half a clock period, so both clock edges of
the macro model and F's gated clock are seen. The model is cut to four
addresses (``DEPTH`` 4, ``ADDR_WIDTH`` 2 by ``defparam`` in both copies),
and the requests keep below address 4. The model's unknown outputs become
free values, separately in each copy, so a pass also shows that neither
read register ever takes an unknown word of the model. Both copies start
from zero, with the reset held in the first step. The reset may fall at
any step and rises only while the clock is low. The wrappers' own
concurrent assertions are dropped from the proof copies, because the
reader takes none of them.

The tasks ran as run FV3, on a machine shared with layout runs, and the
48-step task as run FV4, which was not repeated.

===============================  ==================================  ==========
Task                             Result                              Time
===============================  ==================================  ==========
Bounded, 20 steps                pass                                6 min 31 s
Bounded, 48 steps (FV4)          undecided (time-out at step 21)     30 min
Unbounded (PDR)                  pass                                26 s
Self-test, bounded               fail at step 14, as it must         2 s
Self-test, unbounded             fail at step 16, as it must         3 s
===============================  ==================================  ==========

Not proved: the 512x32 wrapper, more than one client a port, the full
address range, a data width other than 32, and ``test_enable`` high.
