=============================
Wenatchee-DCC Design Review
=============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults R1 to R13. A second review of the
fixed plan reported S1 to S4. Each of these faults was fixed in the plan,
and the Wenatchee-DCC Specification and Wenatchee-DCC Interface hold the
fixed rules. Work on the reference model later found M1, which is open in
this revision.

The findings, their fixes and the test or run that covers each are listed
below. Testbench runs are named as the testbench names them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A butterfly can grow a component by 1 + sqrt(2). With a = 16,000 and
       b = 16,000 + j16,000, both under half range and so unshifted, the
       twiddle e^(-j pi/4) gives 38,627, which wraps.
     - high
     - Each stage shifts 0, 1 or 2 bits by its input block maximum, which
       keeps outputs under 0.61 of full range, with saturation as a
       backstop. The split, inverse split and inverse FFT use the same rule
       (Wenatchee-DCC Specification, section 5.2).
     - ``bfp`` run: full-scale inputs at 45 degrees equal the model and
       ``STATUS.saturated`` stays 0.
   * - R2
     - A residual delay of half a sample turns bin k by pi k / 512, 0.79
       rad at bin 128, and at 3.2 samples the cross-power nearly cancels.
       A bin pair also needs six products, not one multiplier at two cycles.
     - high
     - The measured delay is removed in the split pass before the
       cross-power. The rotator has two multipliers and takes three cycles
       per pair. Computed from the units' cycle counts, a recursion takes
       4,443 cycles at 6 lanes, 3,934 at 8 and 5,464 at 4, so ``LANES`` is
       6 or 8 (Wenatchee-DCC Specification, sections 6.2 and 9.2).
     - ``delay`` run: residual delays of 0.5 and 3.2 samples equal the
       model and lie within the phase tolerance. ``workload`` run:
       ``burst_cycles``.
   * - R3
     - A window skipped whenever the previous recursion still runs leaves
       5,065 cycles per burst instead of 5,600. At 4 lanes every second
       burst is lost.
     - medium
     - The ring is held only until the correlation and the window load have
       read it, and a recursion starts when its window is complete and the
       previous template is written. A window is skipped only when it is
       armed after its start or, after S1, while the recursion is parked
       (Wenatchee-DCC Specification, sections 3.3 and 9.3).
     - ``workload`` run: every burst 5,600 samples apart gives an estimate,
       and ``burst_cycles`` is printed. ``skip_held`` run: a window that
       starts while the previous recursion runs is captured, and a late
       window is skipped.
   * - R4
     - With the bank taken from the address LSB, span-2 points 0 and 2 both
       lie in fft0 and need two reads on one port. Seven of the eight
       stages conflict.
     - medium
     - The bank is the XOR of all eight address bits and the word address
       is {frame, a[7:1]}. Split pairs that share a bank are read on
       separate cycles (Wenatchee-DCC Specification, section 10.2).
     - SRAM wrapper assertions, in every run.
   * - R5
     - The inverse split and the template write had no memory port and no
       multiplier, although they read the banks and the table and need a
       product per pair.
     - medium
     - The inverse split runs on the rotator's multipliers and table port
       0, and the port table lists every user. Passes that share a port run
       one after another (Wenatchee-DCC Specification, section 10.1).
     - SRAM wrapper assertions, in every run. ``workload`` run: every
       frame equals the model.
   * - R6
     - Packets had no start marker. A node released from reset while
       another node's packet passes takes a data byte for a header, can
       write its own register, and stays out of step with back-to-back
       packets.
     - high
     - Packets are six consecutive valid bytes separated by idle cycles.
       The byte count restarts on every idle cycle, and after a reset the
       node frames nothing until it has seen an idle cycle (Interface,
       section 5.2).
     - ``ring_reset`` run: release on each of the six byte positions, and a
       packet in the first cycle after the reset ends.
   * - R7
     - In a two-phase handshake a core reset clears the acknowledge while
       the request is high, and the core applies the last write again after
       release. In four-phase, the ring side reports a drop while the core
       still takes the write.
     - high
     - Four-phase only. Each reset is brought into the other domain. On a
       core reset the ring side lowers the request and sets
       ``write_dropped``, and after its reset the core ignores the request
       until it has seen it low (Wenatchee-DCC Interface, section 5.5).
     - ``handshake`` run: each reset asserted in each phase, with no write
       replayed or half taken and ``write_dropped`` set exactly when a write
       is dropped.
   * - R8
     - With ``spec_tready`` held low the recursion parks, a disable waits
       for a burst boundary that never comes, and table writes are dropped.
       Only a core reset recovers, and it cuts the frame.
     - medium
     - A disable takes effect at once when idle or parked, abandoning a
       parked recursion before its accumulate write. Table writes are taken
       only while disabled and idle. A core reset cutting a frame is
       specified (Wenatchee-DCC Specification, section 9.4).
     - ``stall`` run: disable, table load and re-enable after a long stall.
       ``core_reset`` run: reset in mid-frame.
   * - R9
     - ``scan_en`` was held constant in both modes, so its tree to every
       scan enable pin was never timed.
     - medium
     - ``shift`` mode holds only ``scan_mode`` high, and ``scan_en`` is
       timed at 20 MHz with its 10 ns budget (Wenatchee-DCC Specification, section 11.1).
     - Early sign-off run in CI, in both modes.
   * - R10
     - Each SRAM's met4 supply bars lie on its 397.5 um sides. Rotated in the
       south row they run parallel to the met5 straps, which land on none of
       them.
     - high
     - The south row gets a macro grid with a met5 strap over each bar and
       stays rotated (Wenatchee-DCC Specification, section 13).
     - Floorplan and scan rule script in CI (macro orientation). Full
       sign-off run, grid check.
   * - R11
     - At 48 % the core is 1,946 x 1,216 um and the south gaps are about
       92 um. The template-fft0 gap had to carry all 73 estimate nets as well
       as the template and fft0 pins, 156 nets for about 157 tracks.
     - high
     - The estimate pins are spread over all three south gaps and both end
       strips, the gaps are as wide as the row allows, and the outline was
       corrected (Wenatchee-DCC Specification, section 12).
     - Global-route congestion map at the south gaps in the trial
       placement's run record. Floorplan and scan rule script in CI (pin
       sides, utilization).
   * - R12
     - A clock trunk fed from the west edge puts 5 to 10 buffers between the
       ``adc_`` and ``spec_`` port registers, which are then clocked 1.5 to
       2.7 ns apart against 300 ps of their mean.
     - medium
     - The clock runs unloaded to a root at the die centre, and a balanced
       tree reaches the whole die (Wenatchee-DCC Specification, section 14).
     - Full sign-off run, clocks check. The project's own skew and insertion
       script.
   * - R13
     - The SRAM address, mask and control pins carry a 40 ps transition
       limit. At ss with 6.9 fF of pin load the strongest buffers give about
       50 ps, so repair cannot meet it.
     - medium
     - Strong drivers are placed at the pins. The timer takes no limit on
       a single pin, so the pins are held to the design limit of 0.75 ns,
       and each pin is listed in the sign-off configuration with the reason
       (Wenatchee-DCC Specification, section 15).
     - Full sign-off run, electrical check.
   * - S1
     - After a long host stall, a window captured while the recursion was
       parked is processed later, when the tracker has already predicted
       past it for the skipped windows. Its update then uses the wrong
       prediction.
     - high
     - No window is captured while the recursion is parked, even with the
       ring free, and the tracker predicts through every skipped window
       (Wenatchee-DCC Specification, section 3.3).
     - ``skip`` run: windows skipped while parked, estimates of the
       processed bursts equal the model. ``stall`` run.
   * - S2
     - A reset brought into the other domain reaches ordinary logic with an
       unsynchronized assertion edge, so flops of that domain can leave or
       enter reset in different cycles.
     - high
     - Each reset sets a catch flop asynchronously, followed by two flops of
       the destination clock that this reset does not clear. Logic uses only
       their level (Wenatchee-DCC Specification, section 11.2).
     - ``handshake`` run: each reset in each phase. ``core_reset`` run.
       Full sign-off run, crossings check, which finds each raw reset
       reaching only its own synchronizer and each bridge as a reset
       crossing.
   * - S3
     - The four-phase handshake takes up to 8 ring cycles with wire delay,
       more than the shortest packet spacing of 7. The delay D must also
       cover a read that waits behind a write.
     - high
     - Packets are separated by at least three idle cycles (spacing 9), D
       is 16, and a packet that finds the handshake busy is dropped with the
       sticky ``RING_STATUS.overrun`` bit (Wenatchee-DCC Interface, sections 5.4 and
       5.5).
     - ``ring_spacing`` run: minimum spacing, a read right behind a write,
       and a packet too close that sets ``overrun``.
   * - S4
     - An asynchronous core reset can change an SRAM's address and chip
       select near a clock edge, so the plan's promise that a core reset
       keeps the SRAM contents cannot be kept.
     - high
     - The contents are undefined after a core reset, and the host reloads
       the sine table before it enables the engine (Wenatchee-DCC Specification, section
       10.3).
     - ``core_reset`` run: table reloaded and a burst processed correctly
       after the reset.
   * - M1
     - The correlation is real-valued and locks to a carrier fringe. A
       carrier phase change of dphi turn between the template and a burst
       reads as a timing change of about dphi / 0.235 samples at the test
       stimulus's carrier, and a change near half a turn moves the peak by
       a whole fringe. The template keeps the phase of the average, not the
       predicted phase, so a steady phase drift walks the windows off the
       bursts.
     - high
     - No fix in this revision. Rotating the template by the predicted
       phase in the inverse split would leave only the prediction error in
       the timing, but it changes the recursion and needs the same review
       as the plan. The limitation is stated in the Wenatchee-DCC
       Specification, section 4.3, and the test vectors keep the drift at
       0.002 turn per burst or less.
     - None yet. Open.

2 Revision C
============

Revision C's plan (Wenatchee-DCC Specification, section 17) was reviewed
before its first layout by a reviewer who had no part in it and was given
only the requirements and the plan. Five faults, C1 to C5, were found on
the stepping's first outline of the plan, and the review of the written
plan found C6 to C17. The fixes stand in section 17. Layout runs of
revision C are named K, its trials KT and its sign-off H (``runs/runs.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At the targets the cells come to about 500,000 um2, so 48 % and
       1.6:1 give a core of about 1,985 x 1,241 um. The channel falls from
       273.5 to about 260 um while the wire stays about 3.1 m. An outline
       that routed like revision A's would lie at 45.2 %, outside the band.
     - high
     - Revision C keeps its derived outline. Overflow that three attempts
       cannot clear stays listed with its map and cause. No larger outline
       is used.
     - The utilization check and the first global route of each K run.
   * - C2
     - Hold binds at ff, where R8's insertion is 1.44 ns, so the derate
       costs at most 0.14 ns on fully separate branches. R6 had 585 hold
       buffers at 4.34 ns insertion, and 1,074 of R8's 1,600 came from the
       0.1 ns margin on every path.
     - medium
     - The hold-buffer target belongs to the correlation and margin work
       (section 17.2). The insertion target stands for setup derate at ss
       and clock power.
     - Cell kinds and hold figures of the K runs against R8.
   * - C3
     - Adding revision C touches the Makefile. The record check resolves
       wire length to 10 um and slack on worst paths only, and the picture
       has about 1.9 um per pixel, so a buffer moved a few sites would pass
       both, and revision B's checks would follow a drifted revision A.
     - high
     - Revision C reads settings, hooks and a build folder of its own. The
       files that A and B read are held to their sums at release 1.0, and
       the rebuilt DEF and netlists of A and B to sums recorded from the
       release's layouts.
     - ``make check-frozen`` in ``make signoff``, whose self-test fails on
       a DEF with one component moved one site.
   * - C4
     - A register copied to cut fanout has no counterpart in revision B's
       RTL. The general mutant draw stands at its bar, so one survivor in
       new logic fails sign-off, and the locked testbench cannot gain the
       test that would catch it.
     - high
     - No RTL change. Fanout is handled by buffer trees in the layout, and
       revision C's netlist is proved against revision B's RTL.
     - ``make revc-equivalence`` on the routed netlist, and the mutants
       check of the H run.
   * - C5
     - The 80 um reach sets the number of spare sets, 164 on R8. At about
       42,000 placed cells that is near 2 %, and below 40,000 it leaves the
       band.
     - medium
     - A staggered grid derived from the reach (section 17.5), with the
       expected share near 1.5 %.
     - The spare check of each K run.
   * - C6
     - 126 sets of six cells with the tie make 1.80 % of 41,900 cells, and
       the count of added sets varies with the grid origin: origin
       (0, 56 um) gives 51 grid sets and 92 added, 2.05 %.
     - medium
     - The share counts the five logic cells, as the spare check does. The
       rows of sets run from the middle of the south strip to the middle
       of the north strip, and grid points on a macro move to a free row
       within 52 um.
     - The spare check of each K run.
   * - C7
     - Grid points inside the 10 um macro halos are moved out by
       legalization, which takes 74.9 um of reach to 84.9 um.
     - medium
     - Sets are kept clear of the macros and their halos, and the reach is
       measured on the placed sets.
     - The spare check of each K run.
   * - C8
     - With an estimate at 0.85 of the true slew, a 15 % margin holds the
       true slew exactly at the limit, and the placement estimate reads
       long nets at 0.57 of sign-off's at worst.
     - medium
     - The final slew is set by the repair of the routed design on an
       extraction equal to sign-off's. The margins before routing steer
       repair and are not relied on.
     - The electrical check of the H run.
   * - C9
     - A 0.03 ns hold margin covers a 29 ps error with 1 ps to spare, and
       the error of buffers added after routing is not stated.
     - low
     - Hold is repaired on the extraction that equals sign-off's after each
       detailed route of the routed repair.
     - The slack check at ff of the H run.
   * - C10
     - Port paths share no clock path, so the 5 % derate takes 0.125 ns of
       a port budget at 2.5 ns insertion. Section 15 still asks for the
       insertion in hold delay on the inputs, though both input delays are
       referred to the mean arrival.
     - medium
     - Section 17.3 states that minimum and maximum port delays are both
       referred to the mean arrival, so no insertion is owed in hold delay,
       and that the derate comes off the port budgets.
     - The slack and port skew checks of the H run.
   * - C11
     - Leaf clusters sized at tt leave the slew at ss unstated.
     - medium
     - None beyond the statement: the 150 ps clock-pin limit is the sign-off
       clock check's, which measures at tt.
     - The clocks check of the H run.
   * - C12
     - A read port and its pin make 33 sinks, over a 30-sink leaf rule, and
       a split would put the pin and its registers on different levels.
     - low
     - The SRAM port groups stay whole under their own buffer, as in
       revision A.
     - The project's clock check (SRAM pins within 100 ps).
   * - C13
     - The south gaps come to (1,985 - 1,590 - 80) / 3 = 105.0 um, not
       106.5, and the north gaps to about 131 um.
     - low
     - Figures corrected. The south gaps keep about 145 tracks, enough for
       the pin spread of section 12.5.
     - The floorplan check of each K run.
   * - C14
     - The 47.5 to 48.5 % band is about 5,200 um2 of cells either way, and
       R8 landed 21 % over its estimate, yet the plan gave no rule for a
       layout outside the band.
     - medium
     - A layout outside the band sets the outline once more from its own
       area, and a third miss is listed as open.
     - The utilization check of each K run.
   * - C15
     - Revision C's estimate on revision A's outline is 45.2 %, not the
       45.8 % first stated.
     - low
     - Figure corrected.
     - None needed.
   * - C16
     - Section 1.1 counts 8,063 other repair buffers on R8 and the first
       estimate 8,108, and the R8 row labelled "/ 0.48" held the measured
       area.
     - low
     - Counts are those of scripts/cell_kinds.py, and the row is labelled.
     - None needed.
   * - C17
     - The requirement names every core point, the plan every placement
       site.
     - low
     - The reach is measured from every placement site, because no cell can
       be placed inside a macro, and this is stated in section 17.5.
     - The spare check of each K run.

3 Revision C, clock by placement cluster
========================================

The plan to build revision C's clock from the placement (Wenatchee-DCC
Specification, section 17.8) carried three findings, CK1 to CK3. Its
structure (``flow/revc/clock_structure.tcl``, since removed from the
flow and held in commit db4e969) and the first routed trial
of it were then worked through by a reviewer who had no part in them, who
reported only faults shown with a failing case (CK4 to CK9). Trials T0 to
T7 and layouts L1 to L7 are in ``runs/revision-c.rst``, section 11.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CK1
     - Insertion is measured from the ``core_clk`` pin with the 5 % late
       derate. The 1,015 um from the pin to the root needs a strong
       buffer, and a ``clkbuf_16`` driving 250 to 300 um of met3 takes
       0.30 to 0.32 ns at ss, so short spans and one or two leaf levels
       come to 3.4 ns or more.
     - high
     - Section 17.8 gives the stage delays from the kit's tables and from
       the trials: a trunk net that reaches five to nine loads carries
       0.2 to 0.4 pF and takes 0.55 to 0.9 ns, so the structure comes to
       3.2 to 3.4 ns before the derate, not 2.3 ns. The 2.5 ns target
       stays open.
     - The clock report of trials T1 to T7 at placement, and the clock
       check on T2, T6 and the L layouts.
   * - CK2
     - A gated register passes a ``sdlclkp_4`` (0.41 ns at ss) that a
       free register at the same tap does not, so each mixed tap has
       0.41 ns of skew. The ``est_`` registers sit 0.22 ns above the port
       mean, and at ff every free-to-gated hold path loses 0.13 ns.
     - high
     - Every register of the structure hangs on a leaf gate, free ones on
       a gate whose enable is held high by a kept ``conb_1``. The leaves
       still differ by load (CK4), so the structure was not used.
     - Trials T1 to T6; the clock check on T2 (451 ps) and T6 (762 ps).
   * - CK3
     - Of K4's 6,290 other repair buffers about 3,300 come from the slew
       and load repair after placement, 730 from the scan-enable tree and
       176 from the ports, and the die comes under revision A's only if
       the cell area falls about 2,850 um2.
     - medium
     - The scan-enable fan-out is built over placement clusters
       (``flow/revc/scan_enable.tcl``): 194 buffers where the placement
       repair added 598 on K4's placement. The long channel nets were
       counted (2,278 nets, 2,715 buffers on L1) but not shortened, and
       the outline stays revision A's.
     - The cell-kind count and the utilization check of L1 to L7.
   * - CK4
     - In one tap of T2 the leaf gates' clock pins arrive within 10 ps
       but their registers spread 0.44 ns (an ``sdlclkp_4`` driving 2
       registers beside one driving 30). A ``sdlclkp_1`` into 6 fF is
       faster than a ``sdlclkp_4``, so sizing towards a median cannot
       slow a light leaf. The sizing sampled six loads, read ss alone and
       had no per-tap check.
     - high
     - Later trials put the builder's tree under every leaf gate, which
       made leaves of like size alike within a few picoseconds (T4 to
       T6), and joined leaves under 8 registers to their domain's
       nearest. The taps then differed by 0.25 ns. Not fixed further.
     - Trials T4 to T6.
   * - CK5
     - Each SRAM leaf hung on the tap nearest its pin, not on its read
       registers' tap: ``u_capture_ram`` clk0 was -0.045 ns from its
       registers at placement and -0.149 ns once routed.
     - high
     - In the structure each SRAM pin has a leaf of its own with a delay
       cell (T6). In the layouts with the builder's tree each pin moves
       to the leaf net of its middle read register below its own port
       buffer (``DCC_SRAM_BALANCE = leaf``, layout L7).
     - The project's clock check on L1 to L7.
   * - CK6
     - The routed root net of T2 carries 0.77 pF, 0.707 pF of it wire.
       A ``clkbuf_16`` takes 1.08 ns into it with a 1.14 ns edge, over
       the 0.75 ns limit, so the repair put two buffers after the root.
     - high
     - Later trials build the trunk by bisection with at most five or six
       loads on a net (T5, T6): the root stage came to 0.58 ns. The sum
       in section 17.8 is taken from those trials.
     - Trials T5 and T6.
   * - CK7
     - The settings select the builder's tree, while section 17.8
       described the structure as the plan.
     - medium
     - Section 17.8 states that the layouts use the builder's tree and
       that the structure is a trial setting, with its results.
     - None needed.
   * - CK8
     - T2 keeps 5,865 other repair buffers, and its clock cells take
       15,250 um2 against 14,268 um2 for the builder's tree on the same
       placement.
     - medium
     - Counted in the records. The buffer and die targets stay open.
     - The cell-kind count of each layout.
   * - CK9
     - The sizing pattern ``*_leaf*`` also matched the scan-enable
       buffers ``scan_enable_leaf_N``.
     - low
     - The sizing matches ``clock_leaf_*`` alone.
     - Trials T4 to T6.

Reviewed against the plan, the structure's scripts, settings and
constraints and the logs of the trials. The reviewer did not run the
``leaves`` mode, clock power, congestion or the project's equivalence job
on a netlist with gate copies, and a toy case with a copied gate and a
tied-high gate passed the equivalence checker.

4 Revision D
============

The plan of revision D (Wenatchee-DCC Specification, section 18) carried
seven findings, RD1 to RD7, from a reviewer who read the plan, the
specification and the model. Section 18 was then worked through by a
reviewer who had no part in it, before the RTL, who reported only faults
shown with a failing case (RD8 on).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD1
     - Workload stimulus, ``BAND`` 60 to 180, a burst 0.25 turn ahead of
       phi_pred. The fringe-locked correlation gives m of about -1.02
       samples, the delay removal turns bin 120 back by -0.240 turn, and
       theta moves by only 0.010 turn. At 0.05 turn per burst the error
       reaches 1 sample at burst 5 and a fringe jump near burst 12, even
       with the template turned.
     - high
     - Timing and phase are measured from the spectral phase: halves
       passes give the envelope delay r, a full pass removes m + r and
       gives theta, and the tracker takes m + r (sections 18.1 and 18.2).
       The template is still turned so that r stays small.
     - The steady-drift run's estimate check on revision D, and the
       0.25-turn tolerance case of the model's self-test.
   * - RD2
     - With no repetition-rate drift, phi_pred(n + 1) = phi(n), so the
       phase settles d / K_pp behind (0.067 turn at d = 0.05, K_pp =
       0.75), a standing timing bias of 0.27 sample if the phase still
       reached the timing.
     - medium
     - No fourth state. Section 18.6 states the lag and the walk of the
       average's phase as properties of the three-state filter, and the
       steady-drift phase bound is derived with them.
     - The steady-drift run's phase bound.
   * - RD3
     - The turned template differs from revision C's from the first
       burst, (32767, 0) turning +100 into 99, so revision C fails a bit
       comparison at once, and a bound that grows with the prediction
       error would pass.
     - medium
     - A fixed bound on every estimate from burst 4 on against the
       stimulus's true centre and phase, with bursts exactly one period
       apart and A_phi = 0, as a check separate from the bit comparison.
       The same check runs once on revision C, where it must fail.
     - The steady-drift run on revisions D and C.
   * - RD4
     - K4 holds 529,009 um2 at 48.21 % of 1,097,301 um2, so 48.5 %
       leaves 3,182 um2. 400 added cells at about 11.6 um2 take 4,640
       um2 (48.63 %).
     - medium
     - Revision A's outline is kept and the area is recovered in the
       layout (tree cell list without bufbuf leaf drivers, scan-enable
       fan-out over placement clusters) and by reuse in the RTL (the
       CORDIC, the rotator's multipliers and the fit's divider).
     - The cell-kind count and the utilization check of each revision D
       layout.
   * - RD5
     - Each late skip takes 8 cycles. At 6 lanes and ``BURST_PERIOD`` of
       98 or less, the last arm of a chain of skips comes after the
       inverse split has started, so the template takes a skipped
       window's phase.
     - low
     - The inverse split starts only with a window armed and no skip or
       prediction pending (section 18.3).
     - The short-period skip run on revision D (``revd_skip_chain``,
       period 96, 602 skips, chains that hold the inverse split by 151 to
       159 cycles).
   * - RD6
     - The model applied the predictions of skipped windows at the top of
       the next burst, after the template, so its phi_pred in the skip
       run would be one or two predictions early.
     - low
     - Revision D's model makes those predictions before the inverse
       split, in the RTL's order.
     - The skip runs on revision D, bit for bit.
   * - RD7
     - A loaded table may hold the word (-32768, -32768). With A16[k] =
       (-16384, -16384) the turned imaginary part is +32,768. (The plan
       took the saturation run's word 192 for that word. It is (-32767,
       -32767), so no locked run reaches +32,768.)
     - low
     - The turned values are 17 bits wide, one more than A16 (section
       18.3).
     - The model's self-test of the 17-bit case, and revision E's extra
       run ``turn_limit`` (word 193 loaded as (-32768, -32768), turned
       component 32,768), bit for bit on revision D's RTL, where a turn
       cut to 16 bits fails at estimate 2 (runs TE1 to TE3).
   * - RD8
     - The steady-drift run continued past 16 bursts: the timing error
       grows by about 0.008 sample a burst, to -0.262 sample at burst 35
       and -0.62 at burst 79, and the phase leaves 0.1 turn at burst 24.
       The drift scales with d and is 0 at d = 0.
     - high
     - Section 18.6 gives the cause (the 15 % of the fringe offset that
       the halves passes leave enters the average through the tracked
       timing) and the rate, and says over how many bursts the bounds
       hold. Rotating by the measured values would stop it but departs
       from the requirements' rotation by the tracked values; more halves
       passes do not fit a 255-bin band under 5,600 cycles. Listed as
       open.
     - The model run of section 18.6 (60 bursts); the steady-drift run
       holds 16.
   * - RD9
     - ``BAND`` 116 to 123 (8 bins on the spectrum's peak), noise-free,
       delay -3.1 samples: the phase misses section 6.5's 0.02 turn
       (0.031). ``BAND`` 1 to 8 and 200 to 255, which miss the spectrum,
       give timing errors of 2.64 and 0.97 samples.
     - medium
     - The narrowest band is 32 bins. Section 18.2 states that section
       6.5 holds for a band of at least 32 bins that holds the spectrum,
       and what a band off the spectrum does.
     - The model's delay sweep over six bands (section 18.2).
   * - RD10
     - ``BURST_PERIOD`` 0 and a stream that stops: the same late window
       is skipped for ever, the inverse split waits for ever, and a
       disable never takes effect.
     - medium
     - A disable during the wait takes effect at once and abandons the
       recursion before its inverse split (section 18.3).
     - The wait-and-disable test of revision D's ``bfp`` run
       (``BURST_PERIOD`` 0), which fails on revision B's RTL.
   * - RD11
     - With ``BURST_PERIOD`` of about 3,600 to 3,850 at 6 lanes the next
       window's capture starts before the inverse split is due. If
       "armed" excluded a window in capture, the engine would wait for
       ever.
     - medium
     - The inverse split waits while no window is armed, in capture or
       held (section 18.3).
     - The skip, skip-chain and workload runs on revision D.
   * - RD12
     - ``BAND`` 100 to 107, m = 2,816: r1 + r2 = 32,113, and m + r1 + r2
       wraps to -30,607, while section 18.1 wrapped only the last offset.
     - low
     - Every pass's offset is wrapped to 16 bits, and the narrowest band
       of 32 bins keeps the sum within 16 bits.
     - The model's self-test of the halves and the narrowest band.
   * - RD13
     - Sections 18.5 and 18.8 cited a section 18.9 that did not exist.
     - low
     - Section 18.9 gives the targets and points to the figures.
     - None needed.
   * - RD14
     - On revision B the check fails at its first checked burst, 4, not
       at burst 2, and no fringe jump occurs at burst 10 (the window
       moves by two samples there).
     - low
     - Section 18.6 gives both bursts and drops the fringe jump.
     - The steady-drift check on revision C.
   * - RD15
     - The interface draft made the template write wait, section 18.3 the
       inverse split, so a skip chain could end before one and after the
       other.
     - low
     - The interface names the inverse split.
     - None needed.
   * - RD16
     - A model comment said each halves pass removes about 40 %, where
       section 18.2 and the model's trace give about 60 %.
     - low
     - The comment says each pass leaves about 40 %.
     - None needed.

Reviewed by reading section 18 with sections 2, 4, 6 to 9, the model and
its vectors, and by model runs of the cases above. The reviewer did not
read sections 1, 3 and 10 to 17 in full, ran no RTL, simulation,
synthesis or flow, and found sound the halves' centres, the sign, scale,
rounding and range of r, the sign of the turn, the 17-bit and 18-bit
widths, the inverse split's bounds (6.0 M found by search against 6.5 M
+ 1), the template bound, the lag figures, the tolerance of section 18.6
and the cycle estimate (about 4,937 at 6 lanes, 5,339 with ``BAND`` 1 to
255).

5 Revision E
============

The plan of revision E, the 100 MHz speed grade (Wenatchee-DCC
Specification, section 19), carried four findings, RE1 to RE4, from a
reviewer who read the requirements and the plan. Section 19 was then worked
through by a reviewer who had no part in it, before the RTL, who reported
only faults shown with a failing case (RE5 on).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RE1
     - Placement is timed on ideal clocks, but each clock gate sits ahead
       of the registers that launch its enable, so an enable placed at
       -0.4 ns could end near -2.5 ns once the tree is built.
     - medium
     - The first run re-times layout M3 at 10.0 ns on propagated clocks
       and sign-off's extraction, and placed timing is judged with each
       gate's clock pin given its lead from M3 (0.91 to 1.56 ns measured).
     - Run RE1 (enables +2.126 ns) and ``make reve-placed-timing`` on
       each revision E placement.
   * - RE2
     - The carried targets included revision A's die, which revision E
       outgrows, and clock power in mW, which grows by a quarter at 100
       MHz.
     - medium
     - The targets are listed one by one. Clock power is judged as energy
       a cycle (M3's 129 pJ), and the die is revision E's own, derived at
       its RTL freeze.
     - The power check of each revision E sign-off run, and the die of
       section 19.5.
   * - RE3
     - Every register path loses exactly 2.5 ns, not about 2.2 ns, and
       the cut was sized on layout R8 rather than on revision D's layout.
     - medium
     - The threshold is +2.5 ns, the failing paths come from M3 re-timed
       at 10.0 ns, and each complex multiplier's form states the slack of
       both stages.
     - Run RE1 (2.4999 to 2.5001 ns on every register path) and the
       stage slacks of section 19.3.
   * - RE4
     - With the external delay counted from the ``core_clk`` pin, a
       ``spec_`` output would keep 0.43 ns after a 4.2 ns insertion.
     - not a fault
     - Port budgets count from the mean clock arrival at the port
       registers, as sign-off's constraints set them (section 19.1).
     - The port groups of run RE1 (+0.125 ns) and of every revision E
       sign-off run.
   * - RE5
     - Section 19.3 called the multiplier's equality with revision D's
       proved, but the proof run ended undecided after 30 minutes.
     - medium
     - A proof that completes: each output of both modules as an exact
       integer polynomial in the input bits, equal modulo 2^35 (section
       19.3). The SAT-based run is not counted.
     - ``make reve-multiplier-proof`` (equal, 0.5 s, and a wrong carry
       found different) and ``make reve-multiplier-compare``.
   * - RE6
     - The tracker's first stage was said to be bound only by its reset
       (+5.2 ns), a figure that ends on a reset pin. Its data inputs had
       +0.348 ns on the same placement.
     - medium
     - The stage report takes data pins only, and the tracker's first
       stage is given with the others.
     - The routed stage slacks of section 19.3.
   * - RE7
     - Run E0 drew 132.3 pJ of clock energy a cycle against 129 pJ, the
       multiplier cut adds 144 gated flops, and the workload runs more
       core cycles at 10 ns (63,560 against 60,728), so energy a cycle is
       not the same basis as on M3.
     - medium
     - Section 19.6 gives the figures of each revision E layout, a cycle
       and a burst, and the target stays open where it is missed.
     - The power check of each revision E sign-off run, and ``make
       clock-power-domains``.
   * - RE8
     - The placement figures alone did not show that the cut helps:
       products whose RTL did not change moved by -0.12 to +0.54 ns
       between the two placements.
     - medium
     - Like for like: revision D's and revision E's RTL through routing
       and sign-off with the same settings on the same outline.
     - Runs E0 and E1 (section 19.3).
   * - RE9
     - Chain 7's scan ports are timed against ``ring_clk``, so half the
       core period is 10 % of their clock and leaves 43.5 ns inside.
     - low
     - The budget table gives chains 0 to 6 and chain 7 apart, and
       ``scan_en`` on its own row.
     - None needed.
   * - RE10
     - The tracker's row of the failing classes counted its state
       registers (34 of 53 endpoints) as multiplier stage 1.
     - low
     - The row is named for both, with the split.
     - None needed.
   * - RE11
     - Section 19 cited sections 19.7 and 19.8, which did not exist, and
       section 5 for a partial-product form that only the butterfly's
       RTL has.
     - low
     - References corrected.
     - None needed.
   * - RE12
     - Inverting the 26-bit high row before its shift would leave the
       five-operand sum 255 low. The constant 2 holds only for operands
       inverted after the shift, as the RTL does.
     - low
     - Section 19.3 says so.
     - The module's check of section 19.3.
   * - RE13
     - The inside budgets left out the port register's skew from the mean
       that section 15 subtracts (``spec_tdata[37]`` 0.130 ns late on E0).
     - low
     - Section 19.1 states the term and that the table leaves it out.
     - None needed.
   * - RE14
     - Run E0 failed sign-off on its record check, and its 50.40 % on
       revision A's outline fails the utilization band, which the first
       full pass on that outline must show too.
     - low
     - Section 19.2 gives E0's verdict, and section 19.5 lists the first
       pass's utilization miss as expected.
     - Runs E0 and E1.

Reviewed by reading section 19 against sections 5 to 9, 12, 15 and 18,
the constraints and the run outputs of RE1, the placements and E0, and by
arithmetic of each case above. The reviewer ran no layout, timing run,
proof or sign-off, did not read the interface document, model or
testbench beyond their results, and found sound the budget arithmetic,
the 2.5 ns loss on every register path, the class table of RE1, the
multiplier's row widths, signs, conjugate and 35-bit sum (largest
magnitude 2^33), the 144 added flops, the schedule, the power and IR-drop
scaling and the outline rule.

6 Revision F
============

The plan of revision F, power recovery of revision E by gating the SRAM
port clocks (Wenatchee-DCC Architecture, section 14), was reviewed
independently of its writing before the RTL was changed. The review read
the requirements and section 14 against sections 1 to 13, the released
SRAM wrappers, the clock gate and the memory clients, revision E's
clock-tree scripts and records, the locked macro models and the SRAM and
clock-gate views. It worked the cases below
by arithmetic and cycle traces and ran nothing. Its three findings, RF1 to
RF3, changed the plan, and the fixes stand in section 14 of the plan and
in the Wenatchee-DCC Specification, section 20, whose subsections the
table cites.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF1
     - The plan took the enable's reset term from the synchronized core
       reset, which reaches the average memories at the east end through
       the die-wide reset tree. R8's recovery path to the east port
       registers had +3.458 ns at 12.5 ns, about +0.96 ns at 10 ns. A
       gate's enable needs about 1.7 ns more than a flop's recovery (the
       gate's lead of about 0.75 ns, its setup of about +0.46 ns against
       a flop's recovery of -0.33 ns, and an OR gate), so the east gates
       would miss setup by about 0.7 ns at ss.
     - medium
     - The reset term comes from a flop in each wrapper
       (``reset_open``) that the core reset sets and the free clock
       clears. The gate stays open for one edge after reset, which the
       macro takes deselected (sections 20.2 and 20.4).
     - The clock-gating checks of all fourteen gates at ss and ff in both
       modes on revision F's routed layout, and a reset run of the
       testbench with an access in the first cycle after reset.
   * - RF2
     - Port 0 of the template and of both FFT banks is write-only and has
       no read registers, and revision E balances those pins against their
       address registers. An isolated write requested in cycle 0 needs its
       address registers loaded at the edge that ends cycle 0, which the
       gate, opened by the select low in cycle 1, does not pass, so they
       cannot hang on the gated net. The tree scripts that put them on the
       port buffer, measure the gate leads and size the port subtrees
       would then stop or steer nothing, and the clock check skips ports
       without read registers. On R8 the worst register-to-SRAM hold lay
       on such a port (``u_template_ram`` ``din0``, +0.141 ns at ff), and a
       gate stage above the pin delays it by about 0.12 to 0.18 ns at ff.
     - medium
     - For these three ports the gated pin must lie within 100 ps of its
       request registers at ss and ff, and the flow steers the gate's tap
       point towards them, so that all fourteen pins are judged and
       steered (section 20.6).
     - The project's clock check on revision F's routed layout, listing
       all fourteen pins against their registers at ss and ff, and hold at
       the macros' input pins at ff.
   * - RF3
     - The macro's clock pin (6.9 fF) and 32 read-register clock pins
       (1.77 fF each) load a gate with 63.5 fF before wire. sdlclkp_4, the
       largest gate, gives a 0.200 ns rise at tt with 65 fF, over the
       150 ps clock-pin slew limit, which it meets only up to about 47 fF.
     - low
     - The port buffer stays below the gate, the gate's lead is the gate
       and the buffer (about 0.75 ns at ss, estimate), and the port's
       subtree is sized from the port buffer down (section 20.6).
     - The clock-pin slew at tt in revision F's sign-off.

The review found sound the cycle trace of isolated, back-to-back and
alternating accesses on both ports (N accesses pass N + 1 edges), write
then read and read then write, table writes over the ring, the spectrum
read-out under a random ``spec_tready``, and the macro model's collision
rule, since the input registers are deselected after each access and
unknown data appears only where revision E gives it. It also found sound
reset entry in mid-access and exit with an access in the first cycle,
both planted faults failing the locked testbench, the select term's timing
(about 7 ns of setup at ss, with the gating hold positive by the lead),
the area (about 650 um2, +0.06 % of utilization) and the power goal. For
the goal it took a clock-pin energy of 285.4 pJ a cycle and a saving of at
least 19.4 mW from upper bounds on the gate-open shares, so at most
86.7 mW against 92.0 mW. The review noted that the first run must measure
the gate-open share and not the select duty (run GS1, section 20.7), and
that the equality of revision F's RTL with revision E's cannot be proved
with the macros as black boxes (section 20.5). E5's recovery and hold
reports were not in the records, so RF1 and RF2 rest on R8's figures. The
review did not read the interface document, the sequencer and rotator RTL
in detail or the constraints.
