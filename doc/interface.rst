=========================
Wenatchee-DCC Interface
=========================

1 Ports
=======

The engine takes samples on its west edge, sends the averaged spectrum to
the host DMA on its east edge and the estimates to the comb servo on its
south edge, and joins the chip's register ring on its north edge. Every data
input is registered in the first flop stage and the outputs come straight
from flops. The one exception is ``spec_tready``, which acts in the cycle in
which it is sampled. It passes through gates, without a register, to the
load enable of the ``spec_`` output flops and to the read control of the
frame (section 3.1).

The ports are listed below. Budgets are the external delays in ``func``
mode, referred to the mean clock arrival at the port registers. In
``shift`` mode every port has 10 ns in and out at 50 ns. Inputs are
driven by a sky130_fd_sc_hd__buf_4 and outputs carry 20 fF.

=====================  ====  =====  ==========  =====  =======================
Port                   Dir   Width  Clock       Edge   Budget
=====================  ====  =====  ==========  =====  =======================
``core_clk``           in    1                  west
``core_rst_n``         in    1      async       west   max delay 12.5 ns
``adc_data``           in    14     core_clk    west   input 5.0 ns
``adc_valid``          in    1      core_clk    west   input 5.0 ns
``spec_tdata``         out   64     core_clk    east   output 6.25 ns
``spec_tvalid``        out   1      core_clk    east   output 6.25 ns
``spec_tlast``         out   1      core_clk    east   output 6.25 ns
``spec_tready``        in    1      core_clk    east   input 6.25 ns
``est_timing``         out   24     core_clk    south  output 5.6 ns
``est_phase``          out   24     core_clk    south  output 5.6 ns
``est_drift``          out   24     core_clk    south  output 5.6 ns
``est_valid``          out   1      core_clk    south  output 5.6 ns
``ring_clk``           in    1                  north
``ring_rst_n``         in    1      async       north  max delay 12.5 ns
``ring_in_data``       in    8      ring_clk    north  input 20 ns
``ring_in_valid``      in    1      ring_clk    north  input 20 ns
``ring_out_data``      out   8      ring_clk    north  output 20 ns
``ring_out_valid``     out   1      ring_clk    north  output 20 ns
``scan_en``            in    1      both        north  10 ns in ``shift``
``scan_mode``          in    1      static      north  held in each mode
``scan_in``            in    8      both        north  10 ns in ``shift``
``scan_out``           out   8      both        north  10 ns in ``shift``
=====================  ====  =====  ==========  =====  =======================

Both resets are active low, asserted asynchronously and released
synchronously (Wenatchee-DCC Specification, section 11.2). A sample or ring
byte is first taken at the third rising edge of its clock after its reset
pin rises. The pin positions are given in the Wenatchee-DCC Specification,
section 12.5.

2 Sample input
==============

``adc_data`` is a 14-bit two's complement sample. A sample is taken at every
rising edge of ``core_clk`` at which ``adc_valid`` is high. There is no
backpressure. Every sample taken is counted by the time base, and it is
either written into the capture ring or, while the ring is held, counted in
``DROP_COUNT``. The first valid sample after a core reset has index 0.
While the core is in reset the samples are ignored.

Gaps in ``adc_valid`` move the recursions in time but change no output
value, except where they make a window late (Wenatchee-DCC Specification,
section 3.3).

3 Spectrum output
=================

3.1 Frame
---------

The spectrum port is an AXI4-Stream source. After each accumulate pass it
sends the new average as one frame of 256 beats. Beat k carries average bin
k, with the real part in ``spec_tdata[31:0]`` and the imaginary part in
``spec_tdata[63:32]``, each as 32-bit two's complement. Beat 0 carries DC in
its real half and the Nyquist bin in its imaginary half. These two are at
half the scale of the other bins (Wenatchee-DCC Specification, section
6.1). ``spec_tlast`` is high on beat 255 and on no other beat.

Once ``spec_tvalid`` is high, it, ``spec_tdata`` and ``spec_tlast`` hold
until a rising edge at which ``spec_tready`` is high. One frame is sent per
processed burst, the first burst after an enable included, and its first
beat follows that burst's ``est_valid``.

The frame is read from the average memories into a buffer of three beats
behind the output register, and a beat is read only when one of these four
places is free. ``spec_tvalid`` can therefore be low between beats even with
``spec_tready`` held high, and a frame then takes about 390 cycles.

3.2 Stall, disable and reset
----------------------------

The host can hold ``spec_tready`` low for any time. The frame then stays in
flight, the next recursion parks before its accumulate pass, and windows
that start meanwhile are skipped (Wenatchee-DCC Specification, section 9.3).
No frame is dropped or torn while the core is out of reset. A disable does
not stop a frame in flight.

A core reset cuts a frame in flight. ``spec_tvalid`` falls with the reset,
without ``spec_tlast``, and the host's DMA channel must be reset with the
engine. The cut frame is not resumed. The next frame starts at beat 0 after
the first burst processed after the next enable.

4 Estimate output
=================

``est_valid`` is high for one ``core_clk`` cycle for every processed burst,
after its tracker update, the first burst after an enable included.
Skipped windows give no pulse. ``est_timing``, ``est_phase`` and
``est_drift`` change only with ``est_valid`` and hold their values until the
next pulse. They are 0 during and after a core reset until the first pulse.

The formats are listed below (Wenatchee-DCC Specification, sections 2.2 and
7.2).

===============  ======================================================
Port             Content
===============  ======================================================
``est_timing``   tau, burst centre in 1/256 sample, unsigned, modulo
                 2^16 samples of the sample index
``est_phase``    phi, carrier phase in 2^-24 turn, unsigned
``est_drift``    rho, drift in 2^-16 sample per burst, signed
===============  ======================================================

5 Register ring
===============

5.1 Byte path
-------------

The register ring is the chip's daisy chain of register nodes, clocked by
``ring_clk``. This node's address is 0x2D. Each byte passes the node after
a fixed delay of D = 16 ring cycles. The value of ``ring_in_valid`` and
``ring_in_data`` sampled at rising edge n appears on ``ring_out_valid`` and
``ring_out_data`` from rising edge n + 15 to edge n + 16, so that the next
node samples it at edge n + 16. The only bytes that change on the way are
the data bytes of a read answered by this node.

5.2 Packets
-----------

A packet is six consecutive valid bytes, listed below.

====  ==========  ===================================================
Byte  Name        Content
====  ==========  ===================================================
0     header      bit 7 read (1) or write (0), bits 6:0 node address
1     address     register address
2     data 0      register bits 7:0
3     data 1      register bits 15:8
4     data 2      register bits 23:16
5     data 3      register bits 31:24
====  ==========  ===================================================

A write to this node has the header 0x2D, a read 0xAD. Packets are separated
by at least three ring cycles with ``ring_in_valid`` low. The node frames on
these idle cycles. A packet begins with the first valid byte after an idle
cycle, and the byte count restarts at every idle cycle. A run of fewer than
six valid bytes is a short packet. It is forwarded, and a write in it is not
applied. A read in it has already been performed in the core once its
address byte was taken (section 5.3), but none of its bytes is replaced. In
a run of more than six valid bytes the first six form the packet, and the
rest are forwarded and ignored. Packets for other nodes pass unchanged.

5.3 Writes and reads
--------------------

A write addressed to this node passes unchanged and is applied. A read
addressed to this node keeps its header and address, and its four data bytes
are replaced by the register value, least significant byte first.

Addresses 0x00 (``ID``), 0x01 (``RING_STATUS``) and 0x10 to 0xFF are served
in the ring domain by the node itself. They do not wait and cannot overrun.
A read of one of them is decoded in the ring cycle after the edge that
samples its address byte, and returns the value that the register holds in
that cycle. A write to one of them is applied at the edge after the one that
samples its last data byte. Addresses 0x02 to 0x0F are core registers,
reached through the handshake of section 5.4. A read of a core register
returns the value that the core samples in the cycle in which it takes the
request, and a write takes effect in the core in that cycle.

Transfers to core registers are made one at a time, in packet order. A read
raises its request in the cycle after its address byte, and a write in the
cycle after its last data byte. A transfer that becomes due while another is
in progress waits for it. The node keeps one waiting place. At the packet
spacing of three idle cycles only a read right behind a write waits, for at
most three ring cycles. A read of a register right after a write to it
therefore returns the written value, and a write right after a read does not
change the value read.

5.4 Ring-to-core handshake
--------------------------

Each transfer to a core register is a four-phase request and acknowledge
handshake. The ring side holds the address, the direction and the write data
from the request until it sees the acknowledge, and the core holds the read
data from the acknowledge until it sees the request fall. Request and
acknowledge each cross through two flops of the destination clock, and the
crossings are bounded by a maximum delay of 12.5 ns. The worst handshake is
derived below, with ring edges counted from the edge that raises the
request.

=====================================================  =============================
Step                                                   Worst case
=====================================================  =============================
Request reaches the core's first synchronizer flop     12.5 ns
Request passes the second flop                         37.5 ns
Core takes the access and raises the acknowledge       50 ns (100 ns for a
                                                       ``TABLE_DATA`` read)
Acknowledge captured by the ring's first flop          ring edge 2 (edge 3)
Ring side sees the acknowledge and lowers the request  ring edge 4 (edge 5)
Request falls, acknowledge falls, the same way         four more ring edges
Whole handshake                                        8 ring cycles (9)
=====================================================  =============================

A ``TABLE_DATA`` read takes one ring cycle more, because the core waits
three cycles for the table SRAM. Packets at the shortest spacing start nine
ring cycles apart, so consecutive transfers never pile up.

D is sized for a read that waits behind a whole transfer. The first data
byte of a read leaves the node D + 1 cycles after its address byte arrived.
The answer needs at most the cycles listed below.

===============================================================  ===========
Step                                                             Ring cycles
===============================================================  ===========
Decode of header and address, request due                        1
Wait for the transfer in progress                                9
Request to acknowledge with the read data (``TABLE_DATA`` read)  5
Load of the read data into the replacement stage                 1
Total                                                            16
===============================================================  ===========

D = 16 gives 17 cycles and covers every read that is accepted, at any
spacing.

5.5 Overrun and resets
----------------------

A packet whose transfer becomes due while another transfer is already
waiting finds the handshake busy. It is dropped and sets
``RING_STATUS.overrun``. A dropped write is not applied, and a dropped read
passes with its data bytes unchanged. This happens only when packets come
closer than three idle cycles apart. Every read that is accepted at such a
spacing returns its own register's value, but revisions A to E can answer
it with another read's data there.

While ``RING_STATUS.core_in_reset`` is high, the ring side never waits. A
transfer to a core register that becomes due then is not started, and a
waiting transfer is dropped. A request in flight is lowered. The core's
acknowledge and its held read data are not cleared by the core reset, so a
write that the core took just before the reset stays acknowledged. After it
lowers the request, the ring side watches the acknowledge for two more ring
cycles. A write that is acknowledged by then counts as done, and every other
write is dropped. A read that is acknowledged before ``core_in_reset`` is
seen returns the acknowledged data, and every other read returns 0.

Every dropped write sets ``RING_STATUS.write_dropped``, so the bit is set
exactly when the core never took a write. A write that the core took and
that the core reset then cleared does not set it. A ``TABLE_DATA`` write is
acknowledged in the cycle in which the table SRAM captures it, two core
cycles after the core takes it, so an acknowledged table write has been
stored. ``core_in_reset`` rises within three ring cycles of ``core_rst_n``
falling and falls within three ring cycles of the core leaving reset. The
host must see it low before it writes to the core again. After its reset the
core ignores the request until it has seen it low, so no write is replayed.
A request that rises while the core is in reset may be taken once the core
is out of reset, or dropped, and which of the two is free.

A ring reset loses the packets in flight, clears ``RING_STATUS`` and holds
``ring_out_valid`` and ``ring_out_data`` low. Bytes that arrive during the
reset are not forwarded. The held address, direction and write data are not
cleared by the ring reset, so a write whose request was raised is taken whole
or not at all, and which of the two is free. A read whose request was raised
may have been performed in the core. After a ring reset the ring side raises
no request until it has seen the acknowledge low. The node then forwards
every byte again, with an empty delay line at first. It frames no packet
until it has seen ``ring_in_valid`` low at an edge after its reset ended. A
packet whose header arrives at the first edge after the reset ends is
therefore forwarded unchanged and neither applied nor answered.

The outcome of each reset in each phase of a handshake is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Phase when the reset is asserted
     - Core reset alone
     - Ring reset alone
   * - No transfer in flight
     - Later writes dropped with ``write_dropped``, reads return 0
     - Nothing in flight is lost
   * - Request raised, acknowledge not yet seen by the ring side
     - Request lowered. A write that the core took counts as done, any
       other write is dropped with ``write_dropped``. A read returns 0.
     - Request falls, and the core takes the write whole or not at all
   * - Acknowledge seen, request lowered, waiting for the acknowledge to fall
     - The transfer stands as done, and the core lowers its acknowledge once
       it is out of reset
     - Transfer already done in the core, and the core lowers its
       acknowledge
   * - Reset ends
     - Core ignores the request until it has seen it low
     - Ring side waits for the acknowledge low and for an idle cycle

6 Register map
==============

Registers are 32 bits wide with 8-bit addresses. Bits that are not listed
read 0 and ignore writes. The registers are listed below. "Clear" means
that any write clears the register or its sticky bits, whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 7 18 7 16 13 39

   * - Addr
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - ring
     - read
     - 0x0DCC0100
     - 31:0 identifier
   * - 0x01
     - ``RING_STATUS``
     - ring
     - read, write clears sticky bits
     - 0 (bit 0 live)
     - 0 core_in_reset (live), 1 write_dropped (sticky), 2 overrun (sticky)
   * - 0x02
     - ``CONTROL``
     - core
     - read and write
     - 0
     - 0 enable
   * - 0x03
     - ``STATUS``
     - core
     - read, write clears sticky bits
     - 0
     - 0 busy, 1 parked, 2 table_error (sticky), 3 saturated (sticky),
       4 lost_lock (sticky, revision B, reads 0 in revision A)
   * - 0x04
     - ``SKIP_COUNT``
     - core
     - read, write clears
     - 0
     - 15:0 skipped windows, saturating at 0xFFFF
   * - 0x05
     - ``DROP_COUNT``
     - core
     - read, write clears
     - 0
     - 31:0 samples dropped while the ring was held, saturating
   * - 0x06
     - ``RECURSION_CYCLES``
     - core
     - read, write clears
     - 0
     - 15:0 longest recursion since the clear, saturating
   * - 0x07
     - ``WINDOW_START``
     - core
     - read and write
     - 0
     - 15:0 first window start W0, bit 0 stored and read as 0
   * - 0x08
     - ``BURST_PERIOD``
     - core
     - read and write
     - 0
     - 15:0 burst period P in samples
   * - 0x09
     - ``AVG_SHIFT``
     - core
     - read and write
     - 0
     - 3:0 averaging shift
   * - 0x0A
     - ``BAND``
     - core
     - read and write
     - 0
     - 7:0 LO, 15:8 HI, the cross-power band
   * - 0x0B
     - ``GAIN_TIMING``
     - core
     - read and write
     - 0
     - 15:0 K_tt, 31:16 K_rt
   * - 0x0C
     - ``GAIN_PHASE``
     - core
     - read and write
     - 0
     - 15:0 K_pp, 31:16 K_pt
   * - 0x0D
     - ``PHASE_COUPLING``
     - core
     - read and write
     - 0
     - 15:0 A_phi
   * - 0x0E
     - ``TABLE_INDEX``
     - core
     - read and write
     - 0
     - 7:0 table word index
   * - 0x0F
     - ``TABLE_DATA``
     - core
     - read and write
     - undefined
     - 31:0 table word at ``TABLE_INDEX``
   * - 0x10 to 0xFF
     - unmapped
     - ring
     - read 0
     - 0
     - writes ignored

The meaning of the fields is given in the Wenatchee-DCC Specification:
the configuration in sections 6.3, 7.1 and 8.1, ``STATUS.busy`` and
``STATUS.parked`` in section 9.4, the counters in sections 3.2, 3.3 and 9.2,
and ``lost_lock`` in section 16.4. The sticky bits are set as follows:

- ``table_error`` by a ``TABLE_DATA`` access that is dropped,
- ``saturated`` by a clip in the FFT, the split, the rotation, the inverse
  split or the average, each reported as a single-cycle event
  (Wenatchee-DCC Specification, section 8.5),
- ``write_dropped`` by a write to a core register that the core never took
  (section 5.5),
- ``overrun`` by a packet dropped because the handshake was busy.

A write to ``STATUS`` clears ``table_error`` and ``saturated`` in the core
cycle in which the core takes the write. A write to ``RING_STATUS`` clears
its sticky bits at the ring edge given in section 5.3. An event in that cycle, or later, sets
the bit again. A write to a counter clears it in the core cycle after the
core takes the write. Events up to and including the cycle of the take are
cleared, and an event in the cycle of the clear or later is counted.

``STATUS.lost_lock`` exists in revision B only and reads 0 in revision A.
It is set by the fit of a burst whose correlation peak lies at either end of
the lag search span (p = 0 or p = 23, Wenatchee-DCC Specification, section
4.2), and stays set through later bursts whose peak lies inside the span.
The fit ends at least 400 core cycles before that burst's ``est_valid``
pulse (Wenatchee-DCC Specification, sections 9.2 and 18.5), and the bit is set in the core
cycle after the fit ends. A read of ``STATUS`` sees the bit as it stood at
the start of the cycle in which the core takes the read, so a read taken in
the cycle of the ``est_valid`` pulse or later returns 1.

A write to ``STATUS`` clears the bit in the core cycle after the core takes
the write, as for the counters. A fit that sets it in the cycle of the clear
or later wins, so the bit reads 1, and one that set it up to the cycle of
the take is cleared. Only the core reset and a write to ``STATUS`` clear the
bit. A disable, an enable, a skipped window and the first burst after an
enable leave it as it is. The bit resets to 0 with the core reset, so the
first read that the core takes after the core reset returns 0. The ring
reset alone does not change it.

``TABLE_DATA`` is accessed through ``TABLE_INDEX``. A write stores the data
in table word ``TABLE_INDEX``, and a read returns that word. Each access
that is taken then adds one to ``TABLE_INDEX``, which wraps from 255 to 0.
An access is taken only while ``CONTROL.enable`` is 0 and ``STATUS.busy`` is
0. Otherwise it is dropped: a write is not stored, a read returns 0,
``TABLE_INDEX`` does not change, and ``STATUS.table_error`` is set.
``TABLE_INDEX`` itself can be read and written at any time. The table
contents are undefined after a core reset, and the host must load all 256
words before it enables the engine.

7 Collisions and order
======================

Where two requests can meet on one register, memory or port, the outcome is
listed below. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Spectrum frame in flight when the next accumulate pass is due
     - The recursion parks before the accumulate pass until the last beat
       is accepted. Windows that start while it is parked are skipped and
       counted in ``SKIP_COUNT``.
   * - Last beat of the frame that parks a recursion accepted at the edge
       that takes a window's first sample
     - The window is skipped. A window whose first sample is taken at the
       next edge is captured.
   * - Window armed after its start has passed (late window)
     - The window is skipped and counted in ``SKIP_COUNT``, and the tracker
       predicts through it (Wenatchee-DCC Specification, section 3.3).
   * - Window start while the ring is held or another window is in capture
     - Cannot occur, because a window is armed only after the previous
       window is complete and the ring has been released (Wenatchee-DCC
       Specification, section 3.3). The capture would skip the window and
       count it.
   * - Table write or read while enabled or busy
     - Dropped as section 6 gives, with ``STATUS.table_error`` set.
   * - Configuration write while a recursion runs
     - The running recursion and the predictions after its update keep the
       copy taken at its start. The new value takes effect at the next
       recursion start. Written while disabled, it takes effect at enable.
   * - ``WINDOW_START`` write while enabled
     - Used at the next enable only.
   * - Disable while idle (enabled, no recursion)
     - Takes effect at once. The capture is disarmed, a capture in progress
       is abandoned and a held ring is released.
   * - Disable while parked
     - Takes effect at once. The parked recursion is abandoned before its
       accumulate write, so the average and the template keep their
       contents. The frame in flight is sent to its end.
   * - Disable while a recursion runs
     - Takes effect at the end of its template write, if ``CONTROL.enable``
       is still 0 then. A write of 1 before that cancels it.
   * - Disable pending when the running recursion has to park
     - Takes effect when it parks, as a disable while parked.
   * - Enable while already enabled
     - No effect.
   * - Core reset in the middle of a frame
     - ``spec_tvalid`` falls with the reset, without ``spec_tlast``. The frame
       is not resumed.
   * - Core reset while a sample arrives
     - Samples are ignored from the assertion until the third rising edge
       after ``core_rst_n`` rises.
   * - Ring reset in the middle of a packet
     - The packet is lost and its bytes after the assertion are not
       forwarded. A write whose request was raised is taken whole or not at
       all, and which is free. Downstream nodes see a short packet.
   * - Packet in the first ring cycle after the ring reset ends
     - Forwarded unchanged, neither applied nor answered.
   * - Read and write of the same register back to back
     - Performed in packet order. A read after a write returns the written
       value. A write after a read leaves the read value as it was.
   * - Write to ``STATUS`` or ``RING_STATUS`` in the cycle in which a sticky
       bit is set
     - The set wins, and the bit reads 1 (section 6). ``STATUS.lost_lock``
       is cleared one cycle after the take, and a set in that cycle wins.
   * - Clearing write to a counter in the cycle of an event
     - The clear is applied first and the event is then counted (section
       6). ``RECURSION_CYCLES`` then holds the recursion that ended in that
       cycle.
   * - ``TABLE_DATA`` reads and writes in sequence
     - Each access that is taken uses the current ``TABLE_INDEX`` and then
       increments it, in packet order. A read right after a write returns
       the next word, not the one written.
   * - Packet whose transfer is due while another transfer is in progress
     - The transfer waits, in packet order.
   * - Packet whose transfer is due while another transfer is already
       waiting
     - The packet is dropped and ``RING_STATUS.overrun`` is set.
   * - Access to a core register while the core is in reset
     - A write is dropped with ``RING_STATUS.write_dropped``, and a read
       returns 0 (section 5.5).
   * - ``est_valid`` of burst n+1 and the end of frame n
     - The order is free. ``est_valid`` of burst n always comes before the
       first beat of frame n.

8 Scan ports
============

``scan_mode`` and ``scan_en`` are held low in ``func`` mode. In ``shift``
mode ``scan_mode`` is held high, every clock gate is open and every flop's
reset comes straight from its reset port. ``scan_en`` selects shift (high)
or capture (low). Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``ring_clk``, and
both clocks run at 20 MHz in ``shift`` mode. In ``func`` mode ``scan_out``
shows the last flop of each chain and has no function.

9 Revision D
============

Revision D keeps every port, register, packet and rule of revision B. What
a user sees change is listed below (Wenatchee-DCC Specification, section
18).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision D
   * - ``est_timing``
     - The burst centre from the envelope of the burst's spectral phase. A
       carrier-phase change no longer reads as a timing change. The
       measured offset lies within 0.2 sample of the envelope for a
       noise-free burst of the test stimulus whose carrier phase differs
       from the prediction by up to 0.25 turn, with ``BAND`` 60 to 180.
   * - ``est_phase``
     - The carrier phase at the envelope, within 0.05 turn in the same
       case. Under a steady carrier-phase drift with no repetition-rate
       drift it lags the burst and walks slowly away from it (section 18.6
       of the specification).
   * - ``BAND``
     - Also sets the halves from which the envelope delay is measured. A
       band of fewer than 32 bins measures no envelope delay and gives
       revision B's timing. The range of the envelope correction is
       512 / N samples either way for a band of N bins. The band should
       hold the bins that carry the burst's spectrum, since a band far
       wider than the spectrum measures the delay low.
   * - ``est_valid`` and ``RECURSION_CYCLES``
     - A recursion after the first takes about 500 cycles more at
       ``BAND`` 60 to 180, and ``est_valid`` comes about 500 cycles later
       in it. ``RECURSION_CYCLES`` reads the longer count.
   * - Skipped windows
     - The next window is armed about 500 cycles later in a recursion, so
       a window at a short burst period is skipped where revision B would
       capture it. The inverse split, which takes the template's phase,
       waits while a skip or prediction is pending or no window is armed,
       in capture or held. A disable during that wait takes effect at once,
       and ``STATUS.busy`` falls.
   * - Spectrum frames
     - Unchanged in format. Their values follow from the new estimates,
       because the rotate pass turns each burst by the tracked delay and
       phase.
