Solano-TME design review
========================

The plan of Solano-TME was reviewed before design work by reviewers who had
only the requirements and the plan. Rows R1 to R10 come from that review.
A second review of the plan worked through sweeps, read-out, resets and the
ring, and its cases are rows S1 to S6. Row L1 was found by sign-off on the
first routed layout, row H1 by the read-back of the hand-off views of
release 1.0, and rows H2 and H3 by a route of those views at a scratch top.
Rows E1 to E5 come from a review of the release 1.1 ECO plan, and row E6
from sign-off on the first ECO layout. Rows G1 to G5 come from a review of
the release 1.2 plan, the 1 GHz grade, and rows K1 to K5 from a review of
the release 1.3 plan, a metal-only ECO of that grade. Rows O1 and O2 come
from a review of releases 1.1 and 1.3 after their release.
Each row gives the failing case, its
severity, the fix now in the Solano-TME specification (or the reason for
none), and the test or run that covers it. A covering test stays
"planned" until a run of it is recorded, and the state names that run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 28 21 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - The enable flop beside a lane gate was clocked at the gate's
       arrival T. The lane's flops arrive after the ICG (about 45 ps at SS)
       and two buffer levels (55 to 83 ps each), 190 to 260 ps later. The
       enable flops are ``clk_smp`` sinks, so skew reaches at least 190 ps
       against 80 ps.
     - high
     - Each enable flop sits beside its gate, clocked ungated from a
       balanced leaf. The flop-to-gate path loses the gate-to-leaf latency
       and keeps about 650 ps.
     - Clock script on the first clock-tree database, insertion and skew
       per region with the enable flops counted as sinks. Gating setup and
       hold in sign-off timing at SS and FF.
     - passes: run 19 (the release run), clock figures on the routed database (skew of each region, enable flops counted, at most 36.8 ps at SS and 20.0 ps at FF) and sign-off's gating checks at SS, TT and FF
   * - R2
     - Any state is reached in two steps, so path metrics spread by up to
       twice the largest branch metric and candidates differ by up to three
       times it. With branch metrics up to 1,023, a predecessor at the
       minimum plus 2,046 with branch 400 against one at the minimum with
       branch 0 differs by 2,446. The 12-bit compare reads that as -1,650,
       and the wrong survivor wins on noise-free data.
     - high
     - Branch metrics saturate at 511, so candidates differ by at most
       1,533, below 2,048.
     - The reference model asserts every compare against unbounded path
       metrics, with a directed worst case. Testbench run prbs_clean
       (targets 40, 30, 10, cross tap 8, zero offset) gives no error event
       in any lane.
     - passes: bench run prbs_clean, and the model asserts every compare on every run
   * - R3
     - A ring write completes on the ``clk_smp`` side at 3.3 ns.
       ``rst_smp_n`` pulses from 4 to 6 ns and clears the acknowledge, and
       the ``clk_smp`` side then sees the request still high and writes
       again into the reset registers. With a longer reset the request is
       taken just after release, before the ring side has seen the reset.
     - high
     - A ready level from the ``clk_smp`` side, low in reset and for 64
       cycles after. A request is taken only after it was seen low while
       ready. The ring side answers ``NOT_READY`` and raises no request
       while ready is low, and ends an outstanding access ``FAILED`` when
       ready falls.
     - Testbench reset cases: ``rst_smp_n`` pulses of 2, 15 and 50 ns at
       every ``clk_smp`` cycle offset across a ring write and a ring read.
       Each access ends ``DONE`` with its effect, or ``FAILED`` with no
       effect left after the reset. Also ``rst_ring_n`` alone in mid-access,
       and an access in the first cycle after each reset.
     - passes: bench runs reset_pulse, smp_reset and ring_reset
   * - R4
     - The enables follow sequencer state, which reset sends to idle. A
       region whose gate is shut (RING with no access, TALLY between
       sweeps) sees no clock edge during reset, and its synchronously reset
       flops keep old or unknown values.
     - high
     - The synchronised reset is ORed into every regional and local enable,
       and ``reset_sync`` holds reset for at least four cycles.
     - Four-state simulation from an all-X start with a four-cycle reset,
       then all registers read back over the ring. No control output is
       unknown after reset.
     - passes: four-state run of the simulator (make sim-four-state)
   * - R5
     - With CAP closed while idle, a sector starting at edge 0 reaches the
       sequencer at edge 0 and the enable flop at edge 1, and the gate
       passes edge 2, so words 0 and 1 are lost.
     - medium
     - CAP is open whenever capture is enabled, a sector fills or a sweep
       runs.
     - Testbench run idle-before-sector: at least 16 idle cycles before a
       sector whose first word is distinct, checked against the model.
     - passes: bench run idle_sector
   * - R6
     - Gate-level simulation starts the SRAMs at all ones or random, reset
       does not touch them, and all counts after the first sweep are wrong.
     - medium
     - Each tally clears its 256 words after reset and on
       ``COMMAND.clear``, all lanes at once, overlapping the first capture.
       No sweep starts before the clear ends.
     - Gate-level runs of the testbench from all-ones and random starts,
       the first sweep's tallies checked against the model.
     - passes: run 19 (the release run), sign-off's gate-level runs of every bench run on the synthesized and final netlists from three random starts and from all ones
   * - R7
     - A plain LVT tree over a block of about 52,000 ASAP7 cells takes
       about 300 ps. A regional gate (40 to 50 ps) and a local gate (40 to
       70 ps), fed from a corner, bring it to 380 to 420 ps against 350.
       The tree builder leaves listed gated branches unbalanced (84 ps with
       72 gates), gives an unlisted gated net no tree, and a sink behind a
       local gate arrives one ICG (48 to 66 ps) after a free sink in the
       same region.
     - medium
     - Insertion budget per stage (trunk 140 ps, regional gate 50 ps,
       region tree 160 ps), LVT or SLVT clock cells, the trunk on M6 and
       M7, every gated net listed, and free branches beside a local gate
       delayed by about one gate.
     - Trial tree after the first placement, measuring the farthest LANE0
       and LANE2 sinks and the skew of each region at SS.
     - missed at the trial tree of run 10 (419 and 431 ps at the far LANE0 and LANE2 sinks); the tree of run 11 met it (310 ps), and the routed database of run 19 (the release run) reads 302.2 ps at SS
   * - R8
     - On ASAP7 the registers on port paths must lie within 5% of the
       period (55.6 ps) of their mean. Sample registers at 280 ps and
       status registers at 350 ps fit the 80 ps window, yet the status
       registers lie 68 ps from the mean of 282 ps.
     - medium
     - The ``clk_smp`` port registers are clocked from leaves balanced to
       one target, within 25 ps either side.
     - ``port_skew_ns`` from sign-off timing at SS and FF.
     - passes: run 19 (the release run), port registers within 17.1 ps of each other at SS (13.8 ps from the mean at most), and sign-off's clocks check (port registers near their mean) at every corner
   * - R9
     - The four 256x64 macros draw 12 mW in the 4,200 um2 of CAP
       (2.9 W/mm2). A drop of 2.7% at 1.6 W/mm2 with bumps 50 um apart
       scales to about 4.8% there, against 3%.
     - medium
     - Straps over CAP twice as dense as elsewhere, feed points over CAP,
       and the drop measured after the first route. TALLY, at 2.7 W/mm2
       next to CAP, gets the denser straps too. The point that the 3% is
       shared between levels does not apply, because the block is one
       level.
     - Sign-off IR check with the bump sites as feed points,
       ``ir_drop_pct`` on each rail.
     - passes: run 19 (the release run), sign-off's IR check with the bump map reads 0.91% on VDD and 1.73% on VSS
   * - R10
     - The limits plan ``cells = 100000``, twice the requirement, so the
       size check accepts up to 150,000 synthesized cells against about
       50,000.
     - low
     - Not changed. The figure is a ceiling on synthesis, not the plan, and
       synthesis settings alone move the count by half. The size is set
       through ``LANES`` at the first synthesis and reported against 50,000.
     - First synthesis report, cell count against 50,000 and the
       ``LANES`` chosen.
     - done: run 00, 54,047 cells with LANES = 3
   * - S1
     - The next sweep, tally read-out and clear had no agreed order. With
       both buffers full and sweeps starting by themselves, counters change
       while the host reads them, since 768 words take at least 77 us over
       the ring (one 10-cycle frame each) against 2.35 us per sweep. A host
       clear lands in a running sweep and erases part of it. If sweeps wait
       for the host instead, CAP closes with no free buffer and a third
       sector is lost without ``stat_overflow``.
     - high
     - ``CTRL.hold`` lets the host hold off sweeps while capture goes on. A
       clear requested during a sweep waits for its end, and no sweep
       starts while a clear runs or waits. CAP stays open whenever capture
       is enabled, so a sector with no free buffer sets ``sector_lost``.
     - Testbench review cases: a read-out under hold with both buffers full
       (tallies still, the third sector raises ``stat_overflow``), and
       ``COMMAND.clear`` during a sweep (clear waiting, then all counters
       0).
     - passes: bench run hold_clear
   * - S2
     - A buffer freed in mid-sector could capture the rest of that sector.
       Buffer A frees at cycle 2,624 while a sector begun at 2,300 is still
       arriving, so A gets words 324 to 511 only, 324 stale words remain,
       and the test pattern is out of step. A reset released in mid-sector
       does the same.
     - high
     - Capture starts only on a rising ``smp_gate`` with a buffer empty and
       capture armed (gate seen low since capture was enabled). A sector
       with no buffer is ignored whole, a short sector is discarded, words
       after the 512th are ignored, and the pattern restarts at symbol 0 of
       each sector from the seeds.
     - Testbench run overflow and short sector, and review cases (buffer
       freed in mid-sector, ``rst_smp_n`` released in mid-sector, capture
       enabled with the gate high).
     - passes: bench runs freed_midsector, idle_sector and overflow
   * - S3
     - After a ring reset, the acknowledge of an old read, waiting 284 ns
       behind a 256-cycle clear, could complete a new write that never ran.
     - high
     - The ``clk_smp`` side cancels an unfinished access when the
       synchronised request falls, and acknowledges only a request seen
       high after that. The ring reset holds the request low for at least
       four ring cycles.
     - Testbench reset cases: ``rst_ring_n`` pulsed while a tally read
       waits behind a clear, then a write whose effect is read back.
     - passes: bench run ring_reset
   * - S4
     - The asynchronous assertion of ``reset_sync`` reached synchronous
       resets and gate enables as an untimed edge. A request's address and
       data could be reset in part, and a clock-gate enable could change
       inside the gate's latch window and glitch the clock.
     - high
     - Two plain flops follow ``reset_sync``, so assertion is synchronous
       too. The four-cycle minimum is kept.
     - Testbench reset cases with ``rst_smp_n`` and ``rst_ring_n`` falling
       at every cycle offset across an access. Sign-off timing then covers
       the reset as ordinary synchronous paths.
     - passes: bench runs reset_pulse and smp_reset
   * - S5
     - A ``clk_smp`` reset during a read could return corrupted data with
       status ``DONE``, because the acknowledge and ready were both seen
       high at one ring edge while the response register was already
       cleared.
     - high
     - The ring side waits three ring cycles after capturing read data and
       returns ``FAILED`` if ready fell meanwhile.
     - Testbench reset cases: ``rst_smp_n`` pulses across a read at every
       cycle offset. A read that ends ``DONE`` returns the expected
       value.
     - passes: bench run reset_pulse
   * - S6
     - The ring has no backpressure, and nothing said what happens to
       overlapping accesses or how a response would enter passing traffic.
     - medium
     - ``BUSY`` in the frame of the access while another is outstanding.
       Read data returns only in bytes 4 to 7 of a later poll frame, and no
       response is inserted.
     - Testbench review cases: a write and a read while one is outstanding
       (``BUSY``, no effect), polls before and after the end (``PENDING``,
       ``DONE``, ``IDLE``), and frames of other nodes passing unchanged.
     - passes: bench run ring_protocol
   * - L1
     - In ``shift`` one tester clock drives both clock ports. The
       ``clk_ring`` tree (about 60 ps at SS) clocked RING about 214 ps
       before the ``u_xing`` registers that it feeds, so 42 crossing ends
       missed hold by up to 132.5 ps and 9 ring outputs missed output hold
       by 61 ps before the ECO of run 13.
     - high
     - A delay line of 13 pads at the ``clk_ring`` root brings its mean
       arrival to that of ``clk_smp`` at SS and FF, and every stage from the
       tree on repairs hold in both modes.
     - Sign-off's slack check on the finished layout before the ECO, both
       modes at SS, TT and FF.
     - passes: runs 17 and 18, every hold check met before the ECO (+5.9 ps at FF in ``shift``), and the ECO pads 4 ends for the SoC margin
   * - H1
     - The reset inputs' 1 ns bound counts without clock latency. A timing
       model's arc counts from its clock pin, so a SoC that times the block
       by its models reads the reset setup 140 to 255 ps better than flat
       timing does, and could pass a reset path that is too slow.
     - medium
     - None in the block, since Liberty cannot hold a bound without clock
       latency. The Solano-TME integration notes, section Port timing, tell
       the SoC to keep the reset bound from flat timing of the netlist.
     - The hand-off check times each model in a wrapper against flat
       timing and lists the reset inputs apart with both figures.
     - open: run 19 lists them (SS: 1,040.8 against 786.1 ps on
       ``rst_ring_n``, 1,173.6 against 942.0 ps on ``rst_smp_n``)
   * - H2
     - Release 1.0's abstract obstructed every layer over the whole L, the
       pins and the M9 supply straps included, and the Pad layer above. At
       a scratch top the router's first wire onto ``stat_overflow`` lay
       6 nm from the edge of an obstruction rectangle (one spacing
       violation), and the SoC could drop no via on ``VDD`` or ``VSS``.
     - high
     - The abstract opens each signal pin's obstruction from the pin to the
       outline, the pin's width plus 0.072 um each side, leaves the M9
       supply shapes uncovered and obstructs nothing above M9. The layout
       is unchanged.
     - ``make handoff``: the scratch top's route with no overflow, no
       violation, every net traced from port to pin and the supply shapes
       free, and the GDS held against the abstract.
     - passes: run 20 on run 19's views, run 21
   * - H3
     - OpenROAD's global router takes the pins on the notch's south edge
       for south-facing, since they are nearer the south side of the
       bounding box, and starts their routes inside the block. Where one of
       its routing-cell boundaries lies within a pin's depth below that
       edge (one place in six), those routes overflow, 41 times with the
       block at (57.6, 57.6). Detailed routing reaches every pin.
     - low
     - None in the block: no shape of the abstract changed the count (run
       20). The integration notes, section Pins and the notch, give the SoC
       the places where that router routes the notch without overflow.
     - ``make handoff``: OpenROAD's global route of the scratch top with
       the block at such a place, one row higher.
     - passes: run 21, no overflow at (57.6, 57.87)

   * - E1
     - Release 1.1 plan. A lane-request flop behind ``u_cg_tally`` misses a
       lane clear written with the block idle and ``CTRL.hold`` set: the
       tally gate is shut, and the request is a one-cycle pulse that its
       enable has no term for. A pending flop behind ``u_cg_ring`` is never
       cleared when a waiting lane clear launches after a sweep, since no
       access opens that gate, so the clear relaunches and no sweep starts
       again.
     - high
     - The request flops stay in the register file behind ``u_cg_ring``,
       which is open while the write is served, and the lane mask stands
       in the sequencer on the free-running ``clk_smp``. In the tallies
       only the released ``clearing`` flop takes its lane's bit.
     - Bench runs ``lane_clear`` (every combination written idle under
       hold) and ``lane_clear_collide`` (a lane clear behind a sweep, then
       sweeps). Hand-made copies with either flop placement fail them.
     - passes: run 24 (the release run of release 1.1), sign-off's bench
       check on the patched RTL (16 of 16 items) and its gate-level runs of
       both on the synthesized and final netlists (24 of 24 items); in run
       23 the gate-level runs on the final netlist had timed out
   * - E2
     - Release 1.1 plan. The six new scan flops added to one chain make it
       588 flops long against 582 and 583, and the floorplan check fails.
     - medium
     - Each new flop joins its own chain of 582, at the link with the
       shortest detour. The chains then hold 582 or 583 flops.
     - The floorplan check on the ECO's final DEF and the scan shift
       through all 16 chains, in ``make patch-checks``.
     - passes: run 24, chains of 582 and 583 flops, floorplan check on
       the ECO's final DEF, 16 of 16 shifted
   * - E3
     - Release 1.1 plan. The ECO configuration has no row in
       ``runs/signoff.csv``, so the record check of the release run fails.
     - medium
     - The whole ECO configuration runs once with ``--record`` on the
       final ECO layout, and that row is committed with the release commit
       before the release run.
     - The record check of the release run against that row.
     - passes: run 23 wrote the row; run 24's record check passed 16 of
       16 items, each of the 14 figures equal to the recorded one
   * - E4
     - Release 1.1 plan. Sign-off measures neither the abstract's equality
       with release 1.0.1's nor the timing models' arcs against it, so
       those targets would pass unchecked.
     - medium
     - ``cells_moved`` and ``cells_added`` are goals of the ECO
       configuration. ``make handoff`` writes release 1.0.1's views from the
       rebuilt database in the same run and holds the ECO's abstract and
       models against them (``flow/view_compare.py``).
     - ``make handoff``, and ``make handoff-bad`` with a moved pin and a
       model table 5% slower.
     - passes: run 24, abstract equal (125 pins, 367 obstruction
       shapes), every model table within the bound but the two explained
       arcs, and both faults caught
   * - E5
     - Release 1.1 plan. The incremental route also moves neighbouring
       wires and the clock trunk, and release 1.0.1's FF hold margin was
       +10.5 ps against the 10 ps the SoC needs. A hold round over the
       patch's own ends leaves a neighbour pushed under 10 ps unseen.
     - high
     - The ECO layout is timed as a whole from sign-off's extraction, both
       modes at SS, TT and FF, and the released hold round mends every end
       short of the margin.
     - Sign-off's slack check and the final timing of the ECO layout.
     - passes: run 24, hold +10.5 ps at FF in both modes, as release
       1.0.1
   * - E6
     - First ECO layout. The released hold round inserts its buffers
       before it locks the unchanged cells, and the insertion shifted 18
       released cells along their rows, so ``cells_moved`` read 18 against
       0 in sign-off's frozen check.
     - high
     - The ECO's hold round (``flow/eco_patch_hold.tcl``) locks every
       placed cell before the repair, so that only the new buffers are
       legalized. The released script is unchanged.
     - Sign-off's frozen check and the ``cells_moved`` goal.
     - passes: the frozen check of the second ECO layout, 0 cells moved
   * - G1
     - Release 1.2 plan. Release 1.1's worst slack of +58.3 ps at 1.111 ns
       becomes about -53 ps at 1.000 ns, and the best-state search, the
       offset mix, the branch-metric sum and the configuration adders come
       within reach too. A Vt plan for the ACS arrays does nothing for
       them, the SLVT cap (about 19,400 cells) cannot cover the 34,000
       cells of the branch metrics and ACS arrays, and a rule that every
       register stays cycle-exact forbade moving feed-forward stage
       boundaries.
     - high
     - Release 1.1's layout is timed at 1.000 ns first, and every end
       within 111 ps is grouped by family (``make failing-set``). Each
       family's fix is planned within the SLVT cap. Feed-forward stage
       boundaries may move with the ports and host-visible registers
       cycle-exact and the recursion one step per cycle.
     - The grade's sign-off slack at SS, and the locked testbench on any
       RTL patch.
     - passes: run 25 grouped 2,925 ends in seven families (598
       failing); run 26 met every family by synthesis at the grade's
       period (+29.0 ps at SS, 11.2% SLVT), with no RTL patch, and run 27
       met it on the final layout with spares (+42.5 ps at SS, +10.5 ps of
       hold at FF), which run 28's record run passed (SIGNOFF PASS)
   * - G2
     - Release 1.2 plan. After a third missed attempt the grade keeps
       ``solano_tme_1ghz:slack`` in its pending list, and
       ``make signoff SIGNOFF_ARGS=--release`` passes the release bars to
       all three configurations. Under them a pending row does not open
       the item, so the release run fails although 1.0.1 and 1.1 pass.
     - medium
     - ``make signoff`` takes sign-off arguments per configuration
       (``SIGNOFF_ARGS_RELEASED``, ``SIGNOFF_ARGS_ECO``,
       ``SIGNOFF_ARGS_1GHZ``). A fallback release would run the grade
       without the release bars, and the README would say that it is not
       signed off.
     - The release run of release 1.2.
     - passes: run 29 ran ``make signoff SIGNOFF_ARGS=--release`` on a
       clean clone, and all three configurations gave SIGNOFF PASS under
       the release bars, since the grade met its targets and keeps no
       pending row. The fallback, the grade without the bars through
       ``SIGNOFF_ARGS_1GHZ``, was not needed and was not run in a release
       run.
   * - G3
     - Release 1.2 plan. A timing patch that makes the ACS winner decode
       prefer the higher index on a tie passes the equivalence of the
       placed netlist with the patched RTL, and the 1.1 bench in CI runs
       on the 1.1 RTL, so only ``make signoff`` would run the bench on it.
       At 1.000 ns the ring's 10 ns is exactly ten ``clk_smp`` periods, so
       every ring edge of the locked bench falls at one phase of
       ``clk_smp``.
     - medium
     - Once the grade carries an RTL patch of its own, CI runs the
       grade's bench and mutant checks. The single ring phase is listed as
       a weakness of the grade's simulation, and the crossing structure is
       left to sign-off's crossings check.
     - CI's run of the grade's configuration, and sign-off's crossings
       check on the grade.
     - passes in part: the grade carries no RTL patch (run 26), so CI
       runs its lock, design and layout steps only (19 of 19 CI steps
       passed on a clean clone before landing); the crossings check passed
       8 of 8 items in run 27
   * - G4
     - Release 1.2 plan. The locked ``lane_clear`` run took 1,185 to
       1,312 s at gate level at 900 MHz, against sign-off's 1,200 s
       time-out, and at 1.000 ns it simulates 11% more ``clk_smp`` edges,
       so the grade's record and release runs would fail the gate-level
       check on a time-out.
     - medium
     - ``patience = 2`` in the grade's configuration, with its reason, and
       the gate-level check run alone on the first routed layout.
     - The grade's gate-level check.
     - passes: run 27, 24 of 24 items alone on the first routed layout
       (``lane_clear`` 1,531 to 1,818 s on the final netlist) and again in
       its two record runs; run 28's record run on the final layout, 24 of
       24 items (``lane_clear`` 1,128 to 1,186 s)
   * - G5
     - Release 1.2 plan. A spare scan flop with its SI tied is left
       unstitched, and the floorplan check counts every scan flop and fails
       on those in no chain. A plain spare flop cannot be stitched by a
       metal-only ECO. Six groups behind the six regional gates give no
       spare flop on the free-running ``clk_smp``, where release 1.1's lane
       mask had to go (row E1).
     - medium
     - Spare flops are scan flops with D, SI and SE tied, clocked from
       their region's tree and excluded from the chain rule by name, with
       a written reason. The rule still fails on a functional flop left
       out. A seventh group stands on the free-running clock beside the
       sequencer.
     - The floorplan check on the grade's placed layout, and its planted
       fault.
     - passes: run 27, 528 rules on the placed and final layouts, and the
       planted flop out of its chain and missing group both caught; run
       28, 542 rules with each spare flop's clock followed to its region's
       gate and a tie behind every spare input, and a spare flop moved onto
       the free-running clock and an open spare input both caught

   * - K1
     - Release 1.3 plan. A full sign-off of one ECO configuration took
       about two hours (run 23), and run 29 took 3 h 23 min for three
       configurations on 15 cores. A fourth configuration brings the
       release run to about 4 h 15 min, and a separate record run before
       it to about 6 h 15 min of an 8-hour session.
     - high
     - The ECO configuration records in its first full sign-off on its
       final layout, and after a later change with ``--only`` on the checks
       that changed. ``make signoff`` starts each sign-off as soon as its
       own layout is ready, with the jobs of all runs capped at the cores.
       The release run starts at a session's start.
     - The release run's times in its record.
     - fails: in run 32 release 1.3's chain took 3 h 27 min to its
       verdict and own checks and release 1.0.1's about as long, but with
       four sign-off runs of three jobs each on 15 cores the gate-level
       checks took 8,830 to 8,903 s, and the re-runs of the 1.1 ECO and
       the grade had not finished after more than five hours. ``make
       signoff`` does not yet fit a session with all four configurations
   * - K2
     - Release 1.3 plan. The ECO changes ``rdata_q[8]``, ``rdata_q[4]``
       and the W1C clear of ``FLAGS`` bit 4 in the register file. Release
       1.1's ECO of the same kind still copied 28 register-file cells after
       reusing every net proved equal, and the RING group has 14 gates of
       eight kinds, none of the kinds that synthesis uses most.
     - high
     - Build only the difference: one new term into each changed released
       D net, with the released ``FLAGS`` and ``ID`` decode nets reused and
       proved equal by function. The plan counts the gates used per group
       before routing and names the SEQ group for any overflow.
     - Sign-off's equivalence and frozen checks on the ECO layout, and the
       ``cells_added`` goal of 0.
     - passes: run 31, equivalence 6 of 6 and frozen 17 of 17 with
       ``cells_added`` 0, using 6 RING spares, 10 SEQ spares (4 of them
       scan repeaters) and one LANE1 buffer
   * - K3
     - Release 1.3 plan. A clear of every lane runs after each ``clk_smp``
       reset and ends about 270 cycles later. The four-state start-up reads
       ``ID`` twice and ``CTRL`` before ``FLAGS``, at least 540 ns after
       reset, so with a rule that any ended clear sets ``clear_done`` it
       reads 0x10 against an expected 0.
     - medium
     - The interface states that the clear after each reset sets
       ``clear_done``, and the patched start-up reads ``FLAGS`` after its
       ``STATUS`` poll and expects bit 4 set. No flop marks the owed clear.
     - The patched four-state start-up on the ECO netlist.
     - partly passes: run 31's own checks, the patched start-up on the 1.3
       RTL (``ID`` 0x5354_0303 and ``FLAGS`` 0x10 after the ``STATUS``
       poll), and sign-off's gate-level runs of the patched bench on the
       ECO netlist (24 of 24). The start-up itself was not run on the ECO
       netlist, whose low- and super-low-Vt cells its file list does not
       map to the kit's models
   * - K4
     - Release 1.3 plan. The incremental ECO round destroys and routes
       again every net whose pins change. The ECO must change pins on
       released nets (a scan link, scan enable and reset leaves, register
       file nets), and any with a segment on M5 to M7 comes back on other
       tracks, so the frozen check fails on a held layer.
     - medium
     - Each changed released net is listed with its layers from the DEF
       before mapping. A joined net keeps its released wiring and gains one
       branch on M2 to M4 from its kept pin nearest the new pins, routed in
       a scratch session in which every other net is special. Taking a
       layer out of ``frozen.layers``, with a written reason, is the only
       loosening the plan allows.
     - Sign-off's frozen check with V4 and M5 to M9 held.
     - passes: runs 30 and 31, 17 of 17 with five joined nets that run up
       to M5 or M7, and 51 nets with changed wiring against the bound of 51
   * - K5
     - Release 1.3 plan. CI runs its steps one after another, two mutant
       draws of about 6 minutes each among them. A third draw on a longer
       bench adds 6 to 8 minutes.
     - medium
     - The function steps run in the background beside the layout steps,
       four threads each, in two lanes: releases 1.0.1 and 1.1 in one,
       release 1.3 in the other.
     - CI's time on a clean clone.
     - partly passes: a clean clone of commit b837518 passed 22 of 22 steps
       in 2,002 s (33 min) on a machine loaded by other runs (layout lane
       964 s, 1.0.1 and 1.1 lane 1,337 s, 1.3 lane 2,002 s, of which 1,563 s
       for its sign-off function run and 438 s for a second build of the
       patched bench, which CI no longer makes); a clean clone of commit
       1f0b84d then passed 21 of 21 steps in 1,408 s (23.5 min) on an idle
       machine, with the 1.3 lane's sign-off function run (1,406 s) the
       longest step, 3.5 minutes over the 20-minute aim. With the sweep
       order and comparison steps added, a clean clone of commit 5d45ff7
       passed 26 of 26 steps in 2,262 s on a machine loaded by two
       sign-off runs (layout lane 1,208 s, 1.3 lane 1,907 s), not measured
       idle; a clean clone of commit bb6ce29, with releases 1.1.1 and
       1.3.1 in the tree, passed 26 of 26 in 2,262 s beside two sign-off
       runs (layout lane 1,121 s, 1.3 lane 1,779 s)
   * - O1
     - Releases 1.1 and 1.3. A buffer swept under ``CTRL.hold`` and filled
       again while the other waits full sweeps before the other once hold
       is released, since ``oldest_q`` is loaded only when a buffer fills
       while the other is not full. Repeated, the waiting sector is never
       swept, and no flag reports it.
     - high
     - ``oldest_q`` is loaded at every fill, naming the other buffer when
       it is full (``order/rtl.patch``), in release 1.1.1 (functional ECO
       on release 1.1's database) and release 1.3.1 (metal-only ECO on
       release 1.3's, from four SEQ spares).
     - The bench run ``sweep_order`` (both directions, three rounds each),
       which fails on the unfixed sources (``make order-sim-bad``);
       sign-off of both releases, whose bench, gate-level runs and
       equivalence include the change.
     - passes: run 33, SIGNOFF PASS of releases 1.1.1 and 1.3.1 (29
       checks each, bench 16 of 16, gate-level 24 of 24, equivalence 6
       of 6 against the synthesis of the fixed sources), and every run of
       the fixed bench in the four-state simulator on both grades' sources;
       ``make order-sim-bad`` fails ``sweep_order`` on the unfixed sources
       in both directions. The release run of both configurations is not
       made yet
   * - O2
     - Releases 1.1 and 1.3. The 10 ps FF hold margin that the SoC is
       promised (Solano-TME specification, section Hold margin for the SoC)
       is judged by no check that fails: sign-off passes at a hold slack of
       0, the record check lets a slack move by 2% of the period, and the
       final timing comparison only marked differences over 3 ps.
     - medium
     - A goal of ``hold_slack_ns`` at least 0.010 in every configuration;
       the final timing comparison fails on a difference over 3 ps unless
       a setup difference is explained with its endpoint, bound and reason,
       and never on a hold difference.
     - Sign-off's goals check; ``make timing-compare-bad``.
     - passes: run 33, the goal met on both releases (+10.5 ps at FF in
       both modes) and the comparison with no hold difference over 3 ps
       on either layout; ``make timing-compare-bad`` passes in CI (six
       planted faults caught). No run has yet seen the goal fail on a
       layout below 10 ps

The design review of the change itself gave one reviewer with no part in
it the requirements, the new rows of the Solano-TME interface, the ECO plan
(Solano-TME release 1.1 ECO) and the RTL patch, once the RTL patch and the
first patch layout existed and before the ECO's final layout was made; it
was not held before the RTL patch was written. It worked the new
collisions, both resets, the clock gates' enables, the chain balance and
the frozen table through, partly in simulation, and reported no failing
case, so it adds no row.

Two testbench runs cover the design beyond these rows. The workload run
measures the sweep length against 2,112 cycles and gives the activity for
power and IR drop. The back-to-back bin run updates one tally counter in
consecutive items and checks that both count.
