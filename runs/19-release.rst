Run 19: release 1.0
===================

The release run of release 1.0. A clean clone of commit ec06496 with an
empty build directory, four threads throughout. ``make signoff`` ran with the
release bars and ``make handoff`` ran on the same database. Sign-off gave
SIGNOFF PASS, and every check of our own passed in the same
``make signoff``.

.. code-block:: text

   19:39:21 signoff 1.6d: solano_tme (block, asap7)
   20:52:44 PASS  record       16 of 16 items passed, 0 s
   20:52:44 SIGNOFF PASS solano_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   20:53:02 chains: 16 passed, 0 failed
   20:53:10 floorplan check: rules chains, gates, keepouts, layers, macros, outline, pins, regions, utilization
   20:53:10 pass  start_up
   20:53:51 equiv-offset: lane 2: equivalent (exit 0), 142 registers paired, 18 outputs, 0.7 s
   20:53:58 make signoff exit 0
   21:01:01 handoff check: 34 passed, 0 failed

What was run
------------

#. ``make signoff SIGNOFF_ARGS="--release --record"`` from the empty build
   directory.

   - It built everything from synthesis to GDS.
   - The sign-off command then refused the two options together ("CI and
     releases compare figures with the record; write it in a run of your
     own", SIGNOFF ERROR, exit 2).
   - The own checks of the target ran on. The final timing failed because
     no sign-off output existed.
   - The first ``make handoff`` wrote and checked all views (34 passed).
#. ``make signoff SIGNOFF_ARGS=--release`` in the same clone.

   - Every layout stage was kept, since its inputs were unchanged.
   - The whole sign-off run with the release bars compared its figures
     with the committed record of run 18.
   - The own checks followed.
#. ``signoff run signoff/solano_tme.toml --record --out build/signoff/record
   -j 4``, alongside step 2, in a second clone of the same commit whose
   build directory was a link to the same one.

   - It gave SIGNOFF PASS (28 passed; record not applicable, as it writes
     the record).
   - It rewrote ``runs/signoff.csv`` byte for byte as run 18 left it, so
     the committed file is this run's record.
#. ``make handoff`` on the same database.

   - The eight layout sessions were kept by their input hashes from the
     first call.
   - The clock report, the trunk plan and the read-back of every view ran
     again: 34 passed, 0 failed.
   - ``make handoff-bad`` then caught all eight planted faults.

The routed picture of the README was drawn from this run's final DEF.

Time taken
----------

=====================================================  =========================
part                                                   wall time
=====================================================  =========================
synthesis to GDS (step 1, 19:25:19 to 19:33:51)        8 min 32 s
sign-off run with the release bars (step 2)            73 min 23 s
own checks after it (scan shift to final timing)       1 min 5 s
record run (step 3, alongside step 2)                  73 min 0 s
hand-off, all sessions and the read-back (step 1)      2 min 22 s
hand-off again, read-back only (step 4)                1 min 25 s
``make handoff-bad``                                   1 min 20 s
=====================================================  =========================

The checks run side by side. The mutant check ended last (4,403 s), after
DRC (4,043 s) and the gate-level simulation (4,192 s), and the whole run
shared the machine with the record run. The run table gives 4,994 s:
synthesis to GDS and the release sign-off target (4,482 s).

Figures against run 18
----------------------

Every figure of sign-off's report equals run 18's, the last whole run
before the release, to the last digit. The layout of commit ec06496 is the
same as that of 700b398, since no input of a layout stage changed between
them. The record check therefore passed on all 16 items (14 figures), and no
difference exceeds its 2%.

==============================  =====================  =====================
Figure (sign-off unless noted)  Run 18 (700b398)       Run 19 (ec06496)
==============================  =====================  =====================
Setup slack SS                  +58.3 ps               +58.3 ps
Hold slack func, SS / TT / FF   +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Hold slack shift, SS / TT / FF  +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Cell area                       8,887.9 um2            8,887.9 um2
Placed cells                    60,660                 60,660
Wire length / vias              471,144 um / 586,970   471,144 um / 586,970
Router violations               0                      0
IR drop, VDD / VSS              0.91% / 1.73%          0.91% / 1.73%
Power, workload at TT           30.6 mW                30.6 mW
DRC stock markers (76 windows)  61,864                 61,864
Coverage, lines / branches      100% / 99.73%          100% / 99.73%
Mutants, all / control          30 of 30 / 16 of 20    30 of 30 / 16 of 20
Insertion SS / FF (our script)  302.2 / 180.3 ps       302.2 / 180.3 ps
Skew SS / FF (our script)       36.8 / 20.0 ps         36.8 / 20.0 ps
Port registers from mean        13.8 / 9.2 ps          13.8 / 9.2 ps
Utilization of the L            51.7%                  51.7%
==============================  =====================  =====================

The flow's final timing against sign-off also gave run 18's table. All
hold figures and the ``shift`` setup figures agree to 0.1 ps. The same three
setup differences over 3 ps recur, with the causes that run 18 gives:
``func`` SS -4.1 ps, and TT and FF -26.0 and -20.9 ps at ``stat_done``. The
router's own extraction gave hold of +10.6 ps at FF in both modes.

Hand-off
--------

The views, their read-back and its results are in the Solano-TME hand-off
views. This release adds the timing models of mode ``shift``. Its check
reads each view back as the SoC would, where it used to read each file
alone. Two findings:

- The functional models match flat timing at every data port within
  0.6 ps at SS, TT and FF. The shift models are up to 33.0 ps pessimistic
  at SS and never optimistic.
- The reset inputs' bound ignores clock latency, so the models read
  their setup 140 to 255 ps better than flat timing. This is row H1 of the
  review table, left open, and the integration notes ask the SoC to keep
  that bound from the flat netlist.

The fast model planted by ``make handoff-bad`` (the slow one renamed) read
up to 164.7 ps better on hold at the ring outputs than flat timing at FF.

Not checked or only estimated
-----------------------------

These stand as in run 18:

- The DRC deck ran on 76 of the die's 378 windows.
- The SRAM figures rest on typical views.
- ASAP7 has no antenna rules and no device-level LVS deck.
- The 38 product points of the offset injection went to random cycles in
  sign-off and to ``make equiv-offset``'s proof.
- Four control mutants survive in the draw, three of them unanswered by a
  proof.

Two things were not read back:

- The hand-off views were not routed at a top.
- The GDS's obstructions were not compared with its drawn metal.
