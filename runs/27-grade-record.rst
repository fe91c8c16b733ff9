Run 27: the 1 GHz grade with spare cells, and its record run
=============================================================

The grade's layout of run 26 was built again with the spare cells, seven
groups of 18 cells and 18 ties placed after the chains are stitched
(``flow/spares.tcl``). Every stage ran at four threads. Synthesis did not
change, since the spares enter the database after global placement.

Gate-level check alone
----------------------

Before the spares, the gate-level check ran alone on run 26's routed
layout, as the review of the release 1.2 plan asked (row G4), at six jobs
beside the rest of that sign-off run and two other layout runs:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 5348 s

The ``lane_clear`` run took 1,531 to 1,818 s on the final netlist and 743
to 1,083 s on the synthesized one, so it needs the doubled time-out of the
grade's configuration (``patience = 2``).

The layout with spares
----------------------

The flow's setup slack at SS read +43.3 ps placed, +25.6 ps after the
tree and +17.8 ps at global route. The floorplan check passed 528 rules,
among them the chains with the spare flops left out and the seven groups
counted, and its planted faults were caught, a functional flop left out of
its chain and a missing group among them.

The record runs
---------------

The first sign-off of this layout with ``--record`` passed every check,
but its hold slack at FF was 9.6 ps, under the block's 10 ps margin:

.. code-block:: text

   slack  min  hold  0.009575  u_buffers.u_bank[3].u_sram.u_macro/wd_in[23]   (before the hold ECO)
   slack  min  hold  0.010139  u_buffers.u_bank[2].u_sram.u_macro/wd_in[23]   (before the hold ECO)
   slack  min  hold  0.009604  u_buffers.u_bank[2].u_sram.u_macro/wd_in[23]   (final)

The hold ECO had put a delay buffer before bank 3's pin, the one end that
sign-off had found short. That took the pin's load off
``u_capture.write_data[23]``'s net, and the net's other SRAM load, at
10.1 ps before, arrived 0.5 ps sooner.

The second layout's hold ECO also took every end within 1 ps above the
margin (11 ends). Its record run, at eleven jobs, passed again:

.. code-block:: text

   SIGNOFF PASS solano_tme_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=33.707 period_ns=1 setup_slack_ns=0.042538 hold_slack_ns=0.009532 ...

It missed the margin the same way on another net: bank 3's ``wd_in[18]``
(10.85 ps) took a buffer, and bank 2's, at 11.34 ps before, read 9.53 ps.
A guard above the margin only moves the problem to the next sibling. The
grade's hold ECO now looks at the net of each end that it mends, and mends
the net's other loads that lie within 5 ps above the margin too
(``ECO_HOLD_SIBLING_BAND``; the 900 MHz layouts keep 0, and their final
DEFs were rebuilt unchanged). In the final layout it mended 5 ends and 1
sibling, and sign-off's slack, clocks, electrical and routing checks of
that layout passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        42 of 42 items passed, 149 s
   PASS  routing      6 of 6 items passed, 205 s
   PASS  clocks       13 of 13 items passed, 351 s
   figures: wire_length_um=4.8282e+05 period_ns=1 setup_slack_ns=0.042538 hold_slack_ns=0.010507

Neither record run's row was kept in ``runs/signoff.csv``, since both
layouts missed the margin. The record run of the final layout is run 28.

.. list-table::
   :header-rows: 1

   * - figure
     - run 26, no spares
     - run 27, final layout
   * - setup slack, SS
     - +29.0 ps
     - +42.5 ps
   * - hold slack, SS / TT / FF
     - +32.2 / +20.5 / +10.4 ps
     - +32.1 / +19.3 / +10.5 ps
   * - insertion, SS / FF
     - 330.6 / 197.3 ps
     - 306.2 / 181.6 ps
   * - skew, SS / FF
     - 37.4 / 23.1 ps
     - 39.6 / 22.8 ps
   * - port registers from their mean, SS / FF
     - 12.1 / 9.1 ps
     - 10.8 / 6.8 ps
   * - SLVT cells
     - 11.23%
     - 10.99%
   * - static IR drop, VDD / VSS
     - 1.01% / 1.91%
     - 1.01% / 1.91% (second record run)
   * - workload power at TT
     - 33.8 mW
     - 33.7 mW (second record run)
   * - leakage at SS (final timing)
     - 1.71 mW
     - 1.71 mW

In both record runs mutants caught 30 of 30 and 16 of 20 control mutants,
coverage was 806 of 806 lines and 373 of 374 branches, as for release
1.1, since the RTL and testbench are the same, and the gate-level check
passed 24 of 24 items. Sign-off's ``equiv`` and ``rtl`` checks passed with
the spare flops in the final netlist.

Own checks and views
--------------------

On the final layout the own checks passed: scan shift through 16 chains
(the spare flops left out by name), the clock figures, the floorplan check
(528 rules), the offset units' proof in three lanes, and the final timing
beside sign-off's. The four-state runs of the bench passed on the grade's
RTL, which the layout does not change. ``make GRADE=1ghz handoff-views``
wrote the grade's views from the final database, which passed 35 of 35
read-back items, and its scratch top routed 123 of 123 nets with no
overflow and no violation. ``flow/pin_compare.py`` found the grade's
abstract equal to release 1.1's in size, all 125 pins and their order on
each edge, and the LEF is the same byte for byte. The release run repeats
all of these from a clean clone.
