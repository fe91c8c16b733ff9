Run 31: release 1.3, the ECO configuration's record run
=======================================================

The first full sign-off of the ECO configuration on its final layout,
layout D of run 30 (final DEF ``7bf0d8f4...``, netlist ``2b6f2b35...``),
recorded its figures in ``runs/signoff.csv``::

    signoff run signoff/solano_tme_1ghz_eco.toml --record --out build/1ghz/signoff/solano_tme_1ghz-eco -j 8

The layout was built by the scripts of commit 3864dc7 and the testbench,
model and interface of commit a298951, whose files were in the working tree
unchanged during the run. It took 3,965 s beside other work (load average 7
to 11 on 15 cores).

Verdict
-------

::

    PASS  frozen       17 of 17 items passed, 454 s
    PASS  routing      6 of 6 items passed, 1484 s
    PASS  bench        16 of 16 items passed, 1731 s
    PASS  equiv        6 of 6 items passed, 2654 s
    PASS  drc          3 of 3 items passed, 3687 s
    PASS  gatesim      24 of 24 items passed, 3729 s
    PASS  mutants      2 of 2 items passed, 3965 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS solano_tme_1ghz-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 28)
     - release 1.3 (this run)
   * - setup slack, SS
     - +42.5 ps
     - +42.5 ps
   * - hold slack, SS / TT / FF, both modes
     - +32.1 / +19.3 / +10.5 ps
     - +32.1 / +19.3 / +10.5 ps
   * - IR drop, worst rail
     - 1.91%
     - 1.91% (13.3 mV)
   * - power at TT, leakage at TT
     - 33.71 mW, 1.07 mW
     - 33.71 mW, 1.07 mW
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 51 (bound 51)
   * - router violations, DRC beyond the stock markers
     - 0, 0
     - 0, 0 (76 of 378 windows)
   * - coverage, lines and branches
     - 100%, 99.73%
     - 100%, 99.73%
   * - workload sweep
     - 2,096 cycles
     - 2,096 cycles

Timing through the change (``make GRADE=1ghz metal-paths``, from this
run's extraction): the worst setup path through the used spare gates has
+201.0 ps at SS (``u_xing.address_q[10]`` to ``u_regs.rdata_q[8]``), and the
worst hold +47.7 ps at FF through them and +31.9 ps at FF into a used spare
flop (the chain 10 link into ``spare_ring_flop_0``, in both modes).

Gate-level run times and patience
---------------------------------

The patched bench is longer than the locked one, so its gate-level runs
were timed before the time-outs were trusted. They ran inside this run,
beside the DRC deck and the mutant draw, not alone as planned, which can
only make them slower. The longest was ``lane_clear`` on the final netlist
from its third random start, 332 s, and the longest new entry
``overflow,clear_done`` took 201 s::

    walltime 331.922 s final/run.test=lane_clear.seed3.log
    walltime 302.819 s final/run.test=lane_clear_collide.ones.log
    walltime 200.816 s final/run.test=overflow,clear_done.ones.log

With ``patience = 2`` the time-out is 2,400 s, so the longest run uses 14%
of it, far from the 75% at which ``patience`` would have been raised. The
same entry took 1,087 to 1,194 s in run 29's release run of the grade: the
gate-level simulation of this sign-off version is faster than it was then
on the same netlist size, so ``patience`` stays at 2.

Mutants
-------

The draw passed both items, with the same four control survivors as every
draw since run 16 (93, 98, 102 and 103, regional clock enables held on and
the margin track register of LANE1 loaded in every cycle). Mutant 103 is
proved equal at the lane's ports by ``make formal``, and 93, 98 and 102 stay
open as the README lists. No survivor lies in the logic that release 1.3
changes.

Spares left
-----------

.. list-table::
   :header-rows: 1

   * - group
     - left of 18
   * - CAP, LANE0, LANE2, TALLY
     - 18 each
   * - LANE1
     - 17 (its buffer repeats chain 11's link)
   * - RING
     - 12 (3 flops, 3 NOR2, 3 inverters, AOI21, XOR2, buffer)
   * - SEQ
     - 8 (2 flops, 3 NAND2, AOI21, OAI21, XOR2)

Layers changed
--------------

Against release 1.2's final DEF, 51 nets changed their wiring. The new
wiring holds 187 M4, 625 M3 and 243 M2 segments with their V1 to V3 vias,
and no M1 wire: M1 changes only under the 57 new V1 cuts on cell pins. The
wiring taken off the nets that lost every load was on M1 to M4. V4 and M5
to M9 are unchanged, as the frozen check holds.
