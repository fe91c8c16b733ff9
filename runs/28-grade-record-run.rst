Run 28: the 1 GHz grade's record run on its final layout
========================================================

The record run that run 27 left to do. The grade was rebuilt from the
committed files of commit ca3aa55 into an empty build directory (``make
GRADE=1ghz gds THREADS=4``, synthesis to GDS in 13 minutes), and
sign-off ran once with ``--record`` on the final layout, at eleven jobs:

.. code-block:: text

   signoff run signoff/solano_tme_1ghz.toml --record --out build/1ghz/signoff/solano_tme -j 11

The rebuilt layout is run 27's final layout: sign-off's slack figures
equal those of run 27's slack check to the last digit (setup
0.042538 ns, hold 0.010507 ns). Its files hash as follows, for the
release run to compare against:

.. code-block:: text

   811e9949faa555d5b421725da18ea0c4d52dcb801b41d8fcd5bbb8b683b72ac1  build/1ghz/flow/final/solano_tme.def
   ed6e12d9c81145a03dc7bcd20ed2ce83a0ee5eda9365e503615d2c9cc491f44c  build/1ghz/flow/final/solano_tme.v

Verdict
-------

Excerpts of the run's log, in its order:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 291 s
   PASS  clocks       13 of 13 items passed, 699 s
   PASS  routing      6 of 6 items passed, 1120 s
   PASS  power        4 of 4 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 3176 s
   PASS  mutants      2 of 2 items passed, 3444 s
   PASS  gatesim      24 of 24 items passed, 3708 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_sweep_cycles=2096 synth_cells=54133 die_area_um2=34437 core_area_um2=33382 cell_area_um2=8982.2 wire_length_um=4.8282e+05 power_mw=33.707 period_ns=1 setup_slack_ns=0.042538 hold_slack_ns=0.010507 timed_endpoints=37606 exceptions=16 excepted_endpoints=184 max_delays_ns=1
   SIGNOFF PASS solano_tme_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 14 figures are the ``solano_tme_1ghz`` rows of ``runs/signoff.csv``,
which the record check of every later run of the grade compares against
(2%, or 2% of the period for a slack).

Figures
-------

From the run's ``report.json``:

==================================  ==========================================
figure                              value
==================================  ==========================================
setup slack, SS                     +42.5 ps (``u_lane[0]`` ACS path metric
                                    to its pair register)
hold slack, SS / TT / FF            +32.1 / +19.3 / +10.5 ps, ``func`` and
                                    ``shift`` alike
worst hold end at FF                ``u_capture.write_data[0]`` to an SRAM
                                    write-data pin
cells                               54,133 synthesized, 61,729 placed
registers                           8,911
cell area                           8,982.2 um2
wire length / vias                  482,818 um / 589,615
router violations                   0
static IR drop, VDD / VSS           1.01% (7.07 mV) / 1.91% (13.3 mV)
power, workload at TT               33.71 mW, of it 31.14 mW in the SRAMs and
                                    1.07 mW leakage
clock arrival, ``clk_smp`` SS / FF  260.9 / 159.9 ps (sign-off's mean)
DRC                                 0 beyond 63,021 stock markers in 13
                                    rules, on 76 of 378 windows
coverage                            806 of 806 lines, 373 of 374 branches
mutants, all / control              30 of 30 / 16 of 20
sweep of one buffer                 2,096 cycles
==================================  ==========================================

The gate-level check passed its 24 items within the doubled time-out of
``patience = 2``. On the final netlist the four ``lane_clear`` starts
took 1,128 to 1,186 s of simulator time, at eleven jobs with no other run
on the machine, against 1,531 to 1,818 s in run 27 beside other runs.

Own checks since run 27
-----------------------

Two changes came after run 27 and touch no layout stage:

- The floorplan check follows each spare flop's clock through the tree's
  buffers to its own region's gate, or to no gate for the SEQ group on
  the free-running ``clk_smp``, and asks that a tie cell drive every input
  of a spare cell but a flop's clock. On this build's placed and final
  layouts it passed 542 rules (528 before, and 14 new: two for each of
  the seven groups). Its two new planted faults, a LANE0 spare flop moved
  onto the ``clk_smp`` port and an open input of a RING spare gate, were
  each caught (``make GRADE=1ghz check-floorplan-bad``).
- The routed picture highlights a grade's spare cells with each group's
  count. ``doc/images/routed_1ghz.png`` was drawn again from this build's
  final layout.

A clean-clone rehearsal of CI on commit 0ff4891 passed 19 of 19 steps,
beside this record run.

What was not run here
---------------------

The project's own checks other than the floorplan check, ``make
handoff`` and ``make handoff-bad`` were not run on this build; the
release run repeats all of them from a clean clone.
