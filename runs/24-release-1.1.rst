Run 24: release 1.1
===================

The release run of release 1.1. A clean clone of commit 05e8d2c with an
empty build directory, four threads for every layout stage.
``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` rebuilt release
1.0.1 from the frozen sources, made the ECO on its final database, and ran
the whole sign-off of both configurations side by side with the release
bars, six jobs each. The project's own checks followed on each database.
Then ``make handoff`` and ``make handoff-bad`` ran on the same databases.
Both configurations gave SIGNOFF PASS, every own check passed, and every
read-back and comparison of the hand-off passed.

.. code-block:: text

   08:17:51 release sign-off start 2026-12-23T08:17:51Z commit 05e8d2c
   PASS  gatesim      24 of 24 items passed, 2704 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solano_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 231 s
   PASS  gatesim      24 of 24 items passed, 5516 s
   PASS  mutants      2 of 2 items passed, 5526 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solano_tme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   chains: 16 passed, 0 failed                       (release 1.0.1, then the ECO)
   pass  start_up
   equiv-offset: lane 2: equivalent (exit 0), 142 registers paired, 18 outputs
   10:04:19 signoff exit 0
   handoff check: 35 passed, 0 failed                (release 1.0.1's views)
   handoff check: 35 passed, 0 failed                (release 1.1's views)
   pass solano_tme.lef: 125 pins and 367 obstruction shapes equal to the released
   10:10:41 handoff exit 0
   10:17:19 handoff-bad exit 0

Lines are excerpts of the run's log, in its order; the remarks in
parentheses are not part of it.

What was run
------------

#. ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` from the empty
   build directory: synthesis to release 1.0.1's GDS; the patched sources,
   their synthesis and the ECO stages to the ECO's GDS; the two sign-off
   runs side by side; then on release 1.0.1's database scan shift, the
   clock report, the floorplan check, the four-state start-up, the offset
   units' proof and the final timing, and on the ECO's database the same
   through ``make patch-checks``, with the worst paths through the patch.
#. ``make handoff`` on the same databases: release 1.0.1's views into
   ``build/handoff-1.0.1`` and release 1.1's into ``build/handoff``, each
   read back (35 items) and routed at the scratch top, and the comparison
   of release 1.1's abstract and models with release 1.0.1's.
#. ``make handoff-bad``: the nine planted faults of the views, the two of
   the scratch top and the two of the comparison (a pin moved by 0.072 um,
   one delay table 5% slower) were each reported.

No record run was made: the record check of each configuration compared
its figures with the committed rows (run 19's for release 1.0.1, run 23's
for the ECO), and each passed its 16 items, every figure equal to the last
digit.

Time taken
----------

=======================================================  =====================
part                                                     wall time
=======================================================  =====================
synthesis to release 1.0.1's GDS (08:17:51 to 08:24:26)  6 min 35 s
the ECO: patched sources to the ECO's GDS                5 min 21 s
both sign-off runs side by side (08:29:47 to 10:02:02)   92 min 15 s
of them, release 1.0.1's run                             46 min 22 s (2,782 s)
of them, the ECO's run                                   92 min 6 s (5,526 s)
own checks on both databases                             2 min 17 s
``make handoff``, both sets of views                     6 min 22 s
``make handoff-bad``                                     6 min 38 s
=======================================================  =====================

The run table gives 6,388 s, the whole ``make signoff``. The whole run took
1 h 59 min 28 s. The ECO's sign-off is long because of its gate-level
simulation (5,516 s) and mutant draw (5,526 s) on the patched bench: on the
final netlist the ``lane_clear`` run took 1,185 to 1,215 s of simulator
time from its four starts, ``lane_clear_collide`` 958 to 974 s and
``lane_clear_reset`` 454 to 457 s. Two of the four ``lane_clear`` starts
took more than the 20 minutes that sign-off allows one run by default, and
the ECO configuration's ``patience = 2`` allows 40.

Figures
-------

Every input of a layout stage is that of runs 21 and 23, so release 1.0.1's
final DEF, the ECO's final DEF and netlist, the abstract and the six timing
models of release 1.1 hash the same as in run 23 (the build of that run's
working tree). Every sign-off figure equals the committed record.

==============================  =====================  =====================
Figure (sign-off unless noted)  release 1.0.1          release 1.1 (ECO)
==============================  =====================  =====================
Setup slack SS                  +58.3 ps               +58.3 ps
Hold slack func, SS / TT / FF   +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Hold slack shift, SS / TT / FF  +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Cell area                       8,887.9 um2            8,893.2 um2
Synthesized cells               54,040                 53,343 (patched RTL)
Placed cells                    60,660                 60,708
Registers                       8,905                  8,911
Wire length / vias              471,144 um / 586,970   473,233 um / 588,219
Router violations               0                      0
IR drop, VDD / VSS              0.91% / 1.73%          0.91% / 1.73%
Power, workload at TT           30.6 mW                30.6 mW
Sweep of one buffer             2,096 cycles           2,096 cycles
DRC stock markers (76 windows)  61,864                 61,896
Coverage, lines                 100% (794 of 794)      100% (806 of 806)
Coverage, branches              99.73% (368 of 369)    99.73% (373 of 374)
Mutants, all / control          30 of 30 / 16 of 20    30 of 30 / 16 of 20
Insertion SS / FF (our script)  302.2 / 180.3 ps       302.3 / 180.4 ps
Skew SS / FF (our script)       36.8 / 20.0 ps         37.0 / 20.0 ps
Port registers from their mean  13.8 / 9.2 ps          13.9 / 9.3 ps
Gated share / SLVT share        99.59% / 6.75%         99.55% / 6.74%
==============================  =====================  =====================

The uncovered branch of the patched RTL is the released one, now at line
158 of the tally. The control mutants that survive are the released 93,
98, 102 and 103.

Frozen table
------------

=================  =====  ==============================================
figure             value  note
=================  =====  ==============================================
``cells_added``    71     goal at most 294
``cells_removed``  23     every one listed in the ``except`` table
``cells_resized``  0
``cells_moved``    0      goal 0
``nets_rerouted``  206
=================  =====  ==============================================

The frozen check passed on all seven items: no change to the ports, pins,
pin order, outline, placement or clock tree beyond the 23 removed cells
and the 6 added flops of the ``except`` table, and no name of that table
left unmatched.

Clock trunk and regions
-----------------------

The trunk plans of both releases, written in this run, differ only in
the rows below (SS, ps; the FF rows move by at most 0.5 ps):

========  =====  ======================  =====  ======================
region    sinks  release 1.0.1 mean/max  sinks  release 1.1 mean/max
                 (skew)                         (skew)
========  =====  ======================  =====  ======================
CAP       505    272.3 / 302.2 (15.0)    505    272.4 / 302.3 (15.0)
TALLY     627    265.7 / 295.6 (13.0)    627    265.9 / 296.0 (13.2)
RING      262    258.2 / 283.9 (9.9)     265    258.6 / 284.2 (9.2)
LANE2     2432   255.0 / 286.5 (17.4)    2432   255.1 / 286.6 (17.4)
UNGATED   58     266.0 / 295.0 (21.5)    61     266.4 / 295.1 (21.5)
clk_ring  164    274.4 / 298.3 (6.6)     164    274.5 / 298.6 (6.5)
========  =====  ======================  =====  ======================

No trunk net or regional gate moved; three leaf nets were routed again
(run 23's record names them). The mode SDC views name other reference
pins, the port registers nearest the mean arrival, which moved from 276.1
to 276.2 ps at SS and from 166.1 to 166.2 ps at FF.

Paths through the patch
-----------------------

``make patch-paths``, as in run 23: the worst setup path through the
copied cells is +340.5 ps at SS (``u_regs.tally_request_q[0]`` into
``rdata_q[8]``), and the worst hold path at FF is +17.1 ps, the scan link
from ``u_regs.rdata_q[5]`` into ``clear_lane_q[0]``.

Final timing
------------

The flow's final timing of each database against sign-off gave the table
of run 21 for release 1.0.1, and for the ECO the same three setup
differences over 3 ps (``func`` SS -4.1 ps, TT -25.9 ps and FF -21.7 ps at
``stat_done``); every hold figure agreed within 0.1 ps.

Hand-off
--------

- Release 1.0.1's views and release 1.1's each passed the 35 read-back
  items (10:07:34 and 10:10:37) and the scratch top (route 5 of 5, OpenROAD's global route 3 of 3,
  front-end flops 1 of 1 as read and 1 of 1 on the overlap layer).
- The abstract of release 1.1 equals release 1.0.1's: 125 pins and 367
  obstruction shapes.
- Every table of the six models lies within 1% or 0.5 ps of release
  1.0.1's, but the setup and hold arcs of ``scan_in[12]`` (up to +2.10 /
  -1.89 ps at SS) and ``scan_in[8]`` (up to +0.93 / -0.83 ps at SS), which
  ``eco/model_differences.json`` explains with bounds of 2.5 and 1.0 ps.
  The comparison report is the same line for line as run 23's.
- ``make handoff-bad`` reported every planted fault.

Not checked or only estimated
-----------------------------

These stand as in run 21:

- The DRC deck ran on 76 of the die's 378 windows.
- The SRAM figures rest on typical views.
- The scratch top was not timed with the SoC's wiring and had no DRC beyond
  the detailed router's checks, and its front-end flops were placed, not
  routed.
