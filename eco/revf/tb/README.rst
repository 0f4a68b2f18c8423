..
   ============================================================================
   README.rst : revision F testbench
   ============================================================================

=====================================
Wenatchee-DCC Revision F Testbench
=====================================

1 Design
========

Revision F is revision E's RTL with the patches in ``eco/revf/rtl``. The
locked testbench and revision E's extra testbench test it unchanged.
``dcc_tb_revf.sv`` (module ``dcc_revf_tb``) adds two runs on reads of the
ring node at the closest spacing that its framing accepts. It instantiates
``dcc`` as ``dut`` at the ports, as the other testbenches do, and shares no
file with them. ``signoff/dcc_revf.toml`` declares it as an extra bench,
which the sign-off runs in its coverage and mutants checks only.
``make revf-design`` copies it into the design copy's ``tb/``.

Every expected value is taken from the Wenatchee-DCC Interface, sections
5.1 to 5.5 and 6. The engine is never enabled and no sample is sent.

2 Checks
========

``core_clk`` runs at ``+period_ns`` (10 ns in the sign-off) and
``ring_clk`` at exactly 50 ns, so the phase between them stays where it is
set. A run moves the phase by stretching one low phase of ``ring_clk``
while the ring is idle. The phase is given as the delay of the ring edge
after the core edge.

The checks are listed below.

=====================  ========================================================
Item                   Check
=====================  ========================================================
Byte path              every byte sampled at edge n, idle bytes included,
                       leaves at edge n + 16 with the same valid and data
                       (section 5.1)
Header and address     always leave unchanged
Answered whole read    the four data bytes carry the register value, least
                       significant byte first (section 5.3)
Short packet           leaves unchanged (section 5.2)
Dropped read           leaves unchanged and sets ``RING_STATUS.overrun``
                       (section 5.5)
Ring reset             ``ring_out_valid`` and ``ring_out_data`` low during
                       it, and valid low while the delay line fills
Core outputs           ``est_valid`` and ``spec_tvalid`` stay low
=====================  ========================================================

The data bytes sent with a read always differ from the expected answer.
Any mismatch ends the run with ``BENCH FAIL`` and ``$fatal``, as does the
watchdog at 1 ms. A run ends with ``BENCH PASS`` otherwise.

3 Runs
======

3.1 reply_local
---------------

Both resets are asserted, the core is released first and the ring
afterwards. Edges are counted from the release of ``ring_rst_n``. The node
frames from edge 3 on, because ``ring_in_valid`` is low from the reset
until edge 16. The sequence below is then sent.

==========  ===============  ================  =============================
Ring edge   ``ring_in_*``    Packet            Expected at the output
==========  ===============  ================  =============================
17 to 22    0xAD, 0x01, 4    read of           data bytes 00 00 00 00
            data bytes       ``RING_STATUS``
23          idle
24, 25      0xAD, 0x10       short read        unchanged
26          idle
27, 28      0xAD, 0x10       short read        unchanged
29, 30      idle
31 to 36    0xAD, 0x00, 4    read of ``ID``    data bytes 00 01 CC 0D
            data bytes
==========  ===============  ================  =============================

``ID`` is 0x0DCC0100. ``RING_STATUS`` reads 0 because its sticky bits are
clear after the ring reset and ``core_in_reset`` has fallen within three
ring cycles of the core leaving reset (section 5.5). Both are ring
registers, which are answered at any spacing (section 5.3). Afterwards
``RING_STATUS`` and ``TABLE_INDEX`` are read at the normal spacing and must
be 0. A ring reset alone follows, and the same sequence is sent again with
short reads of ``TABLE_INDEX`` (0x0E) in place of 0x10, with the same
expected answers.

3.2 reply_core
--------------

``GAIN_TIMING`` is written with 0xB8958EA2 and ``BURST_PERIOD`` with
0x1234 at the normal spacing, and both are read back. Both are read and
write registers that take a write while the engine is disabled. All 32 bits
of ``GAIN_TIMING`` are stored and ``BURST_PERIOD`` keeps bits 15:0
(section 6). The sequence below is then sent at 16 phases, from 0.3125 ns
to 9.6875 ns in steps of 0.625 ns. The decode cycle is counted from the
first read's decode.

======  ====  ==========================  ======  ============================
Packet  Idle  Packet                      Decode  Expected
                                                  (section 5.3 to 5.5)
======  ====  ==========================  ======  ============================
1       3     read of ``GAIN_TIMING``     0       0xB8958EA2
2       2     read of ``BURST_PERIOD``    8       0x00001234
3       1     read of ``GAIN_TIMING``     15      0xB8958EA2
4       1     short read of               22      unchanged
              ``TABLE_INDEX``
5       2     short read of               26      unchanged
              ``TABLE_INDEX``
6       1     read of ``BURST_PERIOD``    29      0x00001234 with
                                                  ``RING_STATUS`` 0, or
                                                  unchanged with
                                                  ``RING_STATUS`` 0x4
======  ====  ==========================  ======  ============================

A handshake takes at most 8 ring cycles (section 5.4), so each of packets
2 to 4 has started its transfer before the next packet is due, and
packets 2 to 5 find the waiting place free and are accepted. An accepted read is answered at any
spacing, so packets 1 to 3 carry the register value. Packet 6 is due while
packet 4's transfer runs. It is dropped only if packet 5 is still waiting
then, which depends on the length of the handshake, and section 5.4 bounds
that length only from above. The testbench therefore takes either outcome
of packet 6, and ``RING_STATUS`` must agree with it. A set overrun bit is
cleared by a write to ``RING_STATUS`` and read back as 0.

At each phase a second sequence follows: three short reads of
``TABLE_INDEX`` and a read of ``GAIN_TIMING``, each after one idle cycle,
decoded at cycles 0, 3, 6 and 9. The acknowledge crosses two ring flops as
it rises and two as it falls, so a handshake takes at least five ring
cycles. Either the third short read or the whole read therefore finds a
transfer running and another waiting, and ``RING_STATUS`` must read 0x4.
The whole read is taken as answered or unchanged. The overrun bit is then
cleared and read back as 0. The run ends with reads of ``GAIN_TIMING``,
``BURST_PERIOD`` and ``TABLE_INDEX`` (0) at the normal spacing.

4 Results
=========

The runs below were made on two design copies made by ``make revf-design``.
``build/tbf_after`` holds revision F's RTL as patched. ``build/tbf_before``
is the same copy with ``rtl/dcc_ring_node.sv`` replaced by revision E's
node, which is the node before ``02-ring-node-reply-slots.patch``.

======  ============================================  ============  =============================================
Run     Command                                       RTL           Result
======  ============================================  ============  =============================================
TF1     four-state simulator, ``+test=reply_local``   revision F    both runs pass
        and ``+test=reply_core``, ``+period_ns=10``
TF2     the same                                      before patch  both runs fail
TF3     ``signoff run signoff/dcc_revf.toml --only    revision F    SIGNOFF PARTIAL, coverage passes with
        lock,design,bench,coverage``                                ``reply_local``, ``reply_core`` and
                                                                    ``turn_limit`` passing
TF4     the same                                      before patch  SIGNOFF FAIL on coverage
TF5     ``--only lock,design,bench,coverage,          revision F    SIGNOFF PARTIAL, mutants pass with 26 of 30
        mutants``                                                   and 17 of 20 caught
======  ============================================  ============  =============================================

In run TF1 ``reply_local`` printed the lines below and took 12 us of
simulated time.

::

    short reads of 0x10: RING_STATUS read 0x00000000, ID read 0x0dcc0100
    short reads of 0x0e: RING_STATUS read 0x00000000, ID read 0x0dcc0100
    run reply_local: 12 ring packets, 0 mismatches
    BENCH PASS

``reply_core`` took 153 us. Packets 1 to 3 returned their register values
at all 16 phases. Packet 6 was answered at all 16 phases, and the whole
read behind three short reads was dropped at all 16. Its last lines were
the following.

::

    ring edge 9.688 ns after core edge: reads b8958ea2 00001234 b8958ea2, last read answered, read behind short reads dropped
    of 16 phases, the last read was dropped at 0 and the read behind short reads at 16
    run reply_core: 232 ring packets, 0 mismatches
    BENCH PASS

In run TF2 ``reply_local`` failed on the ``RING_STATUS`` read of both
variants, which carried the value of ``ID``.

::

    MISMATCH at 2128.1 ns: read of RING_STATUS (packet 0) left as 0dcc010001ad, expected 0000000001ad
    MISMATCH at 8178.1 ns: read of RING_STATUS (packet 6) left as 0dcc010001ad, expected 0000000001ad
    BENCH FAIL: 2 mismatches in run reply_local

``reply_core`` failed at all 16 phases on packet 3, which left with the data
bytes 00 00 00 00, and the node's assertion ``reply_in_time`` failed before
each of them.

::

    ERROR: build/tbf_before/rtl/dcc_ring_node.sv:390: dcc_revf_tb.dut.u_ring_node.reply_in_time: read data replaced before the core answered
    MISMATCH at 8285.3 ns: second read of GAIN_TIMING (packet 7) left as 000000000bad, expected b8958ea20bad
    BENCH FAIL: 16 mismatches in run reply_core

Runs TF1 and TF2 compiled the copy's ``rtl/files.f``, its ``tb/models``
and the kit's cell models with the testbench. Runs TF3 to TF5 were made
with ``-D revision_f=`` naming the copy and ``-j 4``. In run TF3 the three
extra runs passed in the sign-off's simulator, and lines and branches
reached 99.219 % and 98.18 %, the same as the locked testbench alone. In
run TF4 the sign-off reported the coverage check as below. Its
``reply_core`` run stopped at the first failure of ``reply_in_time``, at
8,085 ns, before the second read of ``GAIN_TIMING`` had left.

::

    ERROR coverage     1 of 2 items passed, 72 s
            error run: run test=reply_local of dcc_revf_tb does not pass: BENCH FAIL: 2 mismatches in run reply_local, ...

In run TF5 the mutants check passed with 26 of 30 general and 17 of 20
control mutants caught (the bars are 26 and 14). The design's own bench
alone catches the same, 86.7 % and 85.0 %, so every catch is also made by
the locked testbench.

5 Limits
========

- The sign-off runs an extra bench in its coverage and mutants checks only,
  so these runs do not bind at a release.
- Packet 6 of ``reply_core`` was answered at every phase, so its dropped
  outcome is not exercised. The overrun and its clear are exercised only by
  the second sequence, whose whole read was dropped at every phase.
- ``reply_core`` fails on revision E's node only while packet 6 is
  accepted. With every handshake at its worst case of 8 ring cycles packet
  6 would be dropped, and the run would pass on that node. ``reply_local``
  does not depend on the handshake.
- The runs catch no mutant that the locked testbench leaves (run TF5), and
  none of the seven survivors lies in the ring node.
- The phase is stepped at a fixed ring period of 50 ns. The ring clock's
  rate and a slow drift are not varied, and ``reply_local`` runs at one
  phase for each variant.
- Only the ports are checked. The node's assertion is seen through the
  simulator's failure, not by the testbench.
