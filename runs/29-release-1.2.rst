Run 29: release 1.2
===================

The release run of release 1.2. A clean clone of commit cf166a8 with an
empty build directory, four threads for every layout stage.
``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=5`` rebuilt release
1.0.1 from the frozen sources, made the 1.1 ECO on its final database,
built the 1 GHz grade from release 1.1's sources, and ran the whole
sign-off of the three configurations side by side with the release bars,
five jobs each. The project's own checks followed on each final database.
Then ``make handoff`` and ``make handoff-bad`` ran on the same databases.
All three configurations gave SIGNOFF PASS, every own check passed, and
every read-back and comparison of the hand-off passed.

.. code-block:: text

   23:04:11 release sign-off start 2026-12-23T23:04:11Z commit cf166a8
   PASS  gatesim      24 of 24 items passed, 3529 s
   PASS  mutants      2 of 2 items passed, 3942 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solano_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 384 s
   PASS  gatesim      24 of 24 items passed, 7073 s
   PASS  mutants      2 of 2 items passed, 7348 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solano_tme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 7200 s
   PASS  mutants      2 of 2 items passed, 7393 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solano_tme_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   chains: 16 passed, 0 failed                       (release 1.0.1, the ECO, the grade)
   508 passed, 0 failed                              (floorplan check, release 1.0.1 and the ECO)
   542 passed, 0 failed                              (floorplan check, the grade)
   pass  start_up
   equiv-offset: lane 2: equivalent (exit 0), 142 registers paired, 18 outputs
   01:49:06 signoff exit 0
   handoff check: 35 passed, 0 failed                (release 1.0.1's views)
   handoff check: 35 passed, 0 failed                (release 1.1's views)
   handoff check: 35 passed, 0 failed                (the grade's views)
   pass solano_tme.lef: SIZE 262.44 BY 131.22 and 125 pins with the shapes and layers of the released abstract
   pass solano_tme.lef: pin order equal on 6 outline edges ...  (the grade against release 1.1)
   02:10:35 handoff exit 0
   02:27:25 handoff-bad exit 0

Lines are excerpts of the run's log, in its order; the remarks in
parentheses are not part of it.

What was run
------------

#. ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=5`` from the empty
   build directory: synthesis to release 1.0.1's GDS; the patched sources,
   their synthesis and the ECO stages to the ECO's GDS; the grade's
   patched sources, its synthesis at 1.000 ns and its layout to GDS in
   ``build/1ghz``; the three sign-off runs side by side; then on each final
   database scan shift, the clock report, the floorplan check, the
   four-state start-up, the offset units' proof and the final timing
   beside sign-off's, and on the ECO's database the worst paths through
   the patch (``make patch-checks``).
#. ``make handoff`` on the same databases: release 1.0.1's views into
   ``build/handoff-1.0.1``, release 1.1's into ``build/handoff`` and the
   grade's into ``build/1ghz/handoff``, each read back and routed at the
   scratch top; release 1.1's abstract and models held against release
   1.0.1's, and the grade's LEF, pins and pin order against release 1.1's.
#. ``make handoff-bad``: every planted fault of the views, of the scratch
   top and of release 1.1's comparison, as in run 24, and the three of the
   grade's pin check (a pin moved, two pins swapped, the abstract
   missing) were each reported. The grade's LEF is byte for byte release
   1.1's.

The record check of each configuration compared its figures with the
committed rows (run 19's for release 1.0.1, run 23's for the ECO and run
28's for the grade); each passed its 16 items.

Time taken
----------

=========================================================  ===============
part                                                       wall time
=========================================================  ===============
synthesis to release 1.0.1's GDS (23:04:11 to 23:16:44)    12 min 33 s
the ECO: patched sources to the ECO's GDS (to 23:26:11)    9 min 27 s
the grade: synthesis to GDS (to 23:38:57)                  12 min 46 s
three sign-off runs side by side (to 01:42:15)             about 123 min
of them, release 1.0.1's run (to 00:44:44)                 about 66 min
own checks on the three databases (to 01:49:06)            about 7 min
``make handoff``, three sets of views (to 02:10:35)        21 min 29 s
``make handoff-bad`` (to 02:27:25)                         16 min 50 s
=========================================================  ===============

The run table gives 9,895 s, the whole ``make signoff``. The gate-level
check is the longest part of the ECO's and the grade's runs: on the final
netlists the four ``lane_clear`` starts took 1,018 to 1,095 s of
simulator time for the ECO and 1,087 to 1,194 s for the grade, within the
doubled time-out of both configurations (``patience = 2``).

Figures
-------

Every input of a layout stage is that of runs 24 and 28: release 1.0.1's
final DEF hashes as in run 24 (80d15f6c...), and the grade's final DEF and
netlist as in run 28 (811e9949... and ed6e12d9...). Every sign-off figure
of the three configurations equals its committed record.

==================================  =====================  =====================  =====================
Figure (sign-off unless noted)      release 1.0.1          release 1.1 (ECO)      1 GHz grade
==================================  =====================  =====================  =====================
Period of ``clk_smp``               1.111 ns               1.111 ns               1.000 ns
Setup slack SS                      +58.3 ps               +58.3 ps               +42.5 ps
Hold slack, both modes, SS/TT/FF    +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5  +32.1 / +19.3 / +10.5
Cell area                           8,887.9 um2            8,893.2 um2            8,982.2 um2
Synthesized cells                   54,040                 53,343                 54,133
Wire length                         471,144 um             473,233 um             482,818 um
Power, workload at TT               30.6 mW                30.6 mW                33.7 mW
Leakage at SS (final timing)        1.56 mW                1.56 mW                1.71 mW
Sweep of one buffer                 2,096 cycles           2,096 cycles           2,096 cycles
Insertion SS / FF (our script)      302.2 / 180.3 ps       302.3 / 180.4 ps       306.2 / 181.6 ps
Skew SS / FF (our script)           36.8 / 20.0 ps         37.0 / 20.0 ps         39.6 / 22.8 ps
Port registers from their mean      13.8 / 9.2 ps          13.9 / 9.3 ps          10.8 / 6.8 ps
Gated share / SLVT share            99.59% / 6.75%         99.55% / 6.74%         99.51% / 10.99%
==================================  =====================  =====================  =====================

The grade's flow timing equals sign-off's at every hold and at setup at
SS; the flow's own setup to the status outputs at TT and FF reads 21 to
26 ps under sign-off's, as in the earlier runs of both grades.

The grade's models beside release 1.1's
---------------------------------------

After ``make handoff``, the grade's six timing models were held against
release 1.1's from the same run with ``flow/view_compare.py`` and an
empty list of explained differences, once and by hand, as a comparison
and not a check:

.. code-block:: text

   python3 flow/view_compare.py --released build/handoff --patched build/1ghz/handoff \
       --lef solano_tme.lef --liberty solano_tme_{func,shift}_{ss,tt,ff}.lib \
       --explained none.json --report grade_vs_1.1.txt      (none.json holds [])

The abstract compared equal (125 pins, 367 obstruction shapes). In the
functional models, largest change of each arc, grade minus release 1.1:

==================================  ===================  ===================
ports and arc                       SS                   FF
==================================  ===================  ===================
``stat_done``, clock to output      +260.4 ps            +105.6 ps
``stat_overflow``, clock to output  +182.6 ps            +84.6 ps
``smp_data``, setup / hold          -23 to +37 / -33 to  -11 to +18 / -15 to
                                    +22 ps               +13 ps
``smp_valid``, setup / hold         -48.2 / +44.2 ps     -22.7 / +21.9 ps
``ring_in_*``, setup / hold         -13 to +28 / -25 to  -12 to +10 / -9 to
                                    +11 ps               +11 ps
``ring_out_*``, clock to output     -18 to -9 ps         -4 to -1 ps
``rst_smp_n``, recovery             +146.9 ps            +80.3 ps
``clk_smp``, minimum period         -99.7 ps             -62.2 ps
==================================  ===================  ===================

The scan ports' arcs differ by up to 533 ps, since the grade's chains are
stitched by location in its own layout, and 47 tables of the output arcs
(21 of them in the functional models) share fewer than two index points
with release 1.1's and were not
compared. The later status outputs stay within their 550 ps budget
(sign-off's output setup slack, +164 ps at SS on ``stat_overflow``).
