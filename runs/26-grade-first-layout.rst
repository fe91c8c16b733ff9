Run 26: the 1 GHz grade's first layout
======================================

``make GRADE=1ghz gds`` at commit 4022550 built the grade from release
1.1's patched sources with ``clk_smp`` at 1,000 ps, in build/1ghz, at four
threads. The floorplan file was a copy of the 900 MHz one, so macros,
regions, gates and pins stood where release 1.0.1 has them, and the layout
had no spare cells yet. The plan of run 25 left every family's fix to
synthesis at the grade's period.

Synthesis to GDS took about 10 minutes beside a rebuild of the 900 MHz
layouts.

Results
-------

Synthesis gave 54,133 cells (53,343 for release 1.1), with 24.3% SLVT
against 18.3% at 900 MHz and a worst estimated slack of +24.4 ps. The
flow's own setup slack at SS followed the 900 MHz layout's pattern, about
12 ps lower at every stage:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 at 1.111 ns (run 24)
     - grade at 1.000 ns
   * - placed
     - +60.9 ps
     - +49.1 ps
   * - clock tree
     - +37.7 ps
     - +22.1 ps
   * - global route
     - +28.8 ps
     - +13.5 ps
   * - sign-off, finished layout
     - 
     - +29.0 ps

Sign-off then ran on the final layout in two parts: every check but
lock, design, mutants, gate-level simulation and the project checks, and
the gate-level check alone (below). The first part passed 24 checks with
no failure:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 451 s
   PASS  clocks       13 of 13 items passed, 713 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  drc          3 of 3 items passed, 1148 s
   figures: bench_sweep_cycles=2096 synth_cells=54133 die_area_um2=34437 cell_area_um2=8979.1
            power_mw=33.752 period_ns=1 setup_slack_ns=0.029017 hold_slack_ns=0.010403

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 24)
     - grade, run 26
   * - setup slack, SS
     - +58.3 ps at 1.111 ns
     - +29.0 ps at 1.000 ns
   * - hold slack, SS / TT / FF, both modes
     - +31.4 / +19.0 / +10.5 ps
     - +32.2 / +20.5 / +10.4 ps
   * - insertion, SS / FF
     - 302.3 / 180.4 ps
     - 330.6 / 197.3 ps
   * - skew, SS / FF
     - 37.0 / 20.0 ps
     - 37.4 / 23.1 ps
   * - port registers from their mean, SS
     - 13.9 ps (band 55.5)
     - 12.1 ps (band 50)
   * - SLVT cells
     - 6.74%
     - 11.23%
   * - placed cells
     - 60,708
     - 61,809
   * - static IR drop, VDD / VSS
     - 0.91% / 1.73%
     - 1.01% / 1.91%
   * - workload power at TT
     - 30.6 mW
     - 33.8 mW
   * - leakage at TT (sign-off) / SS (final timing)
     - 1.03 / 1.56 mW
     - 1.07 / 1.71 mW

The own checks passed on the final layout: scan shift through 16 chains
(8,903 flops), the clock figures above, the floorplan check (507 rules),
the offset units' proof in all three lanes, the four-state runs of the
patched bench, and the final timing within 1 ps of sign-off at SS. Leakage
includes the SRAMs' typical-only views at every corner, 0.90 mW of it.

The families of run 25 on this layout, from its own sign-off extraction:

.. code-block:: text

   family                             endpoints  worst_ps  failing
   offset mix                                25      28.1        0
   ACS recursion                            211      33.6        0
   branch-metric sum                       1033      34.8        0
   branch metrics into the ACS              410      35.4        0
   margin pair capture                       36      37.9        0
   best-state search                          3      49.7        0
   configuration adders                     22      80.4        0

Synthesis took SLVT where each family needed it: 20.7% of the ACS arrays'
cells (10.1% in release 1.1) and 7.8% of the branch metrics' (2.9%), and
the best-state search now ends at a clock gate that synthesis made for
``best_metric``. No RTL change was needed, so the grade carries no RTL
patch of its own, and its function is exactly release 1.1's.

Not yet done here: the spare cells, the gate-level check's result, the
mutants, and a whole sign-off run. Those follow on the layout with spares.
