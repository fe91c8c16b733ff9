Run 23: the ECO configuration's record run
===========================================

The whole sign-off run of the ECO configuration (``signoff run
signoff/solano_tme_eco.toml --record``, four jobs) on the final ECO layout of
run 22, in the working tree at commit 468cf9d, with release 1.0.1's
database rebuilt from the frozen sources. It wrote the ECO's 14 figures to
``runs/signoff.csv`` and failed one check, the gate-level simulation, by a
time-out:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 242 s
   PASS  slack        42 of 42 items passed, 416 s
   PASS  drc          3 of 3 items passed, 6815 s
   PASS  mutants      2 of 2 items passed, 7238 s
   FAIL  gatesim      21 of 24 items passed, 7496 s
           fail final/test=lane_clear: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=lane_clear_collide: ... not run, since test=lane_clear.seed1 had timed out
           fail final/test=lane_clear_reset: ... not run, since test=lane_clear.seed1 had timed out
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL solano_tme-eco (not signed off): 28 passed; failed: gatesim

Gate-level time-out
-------------------

The bench's ``lane_clear`` run simulates 2.85 ms, since it reads all 768
tally words after each of nine clears. On the synthesized netlist it took
703 to 739 s at gate level; on the final netlist, with its clock tree and
repair buffers, the simulator ran at about 2 us per second, so the run
needs about 24 minutes against the 20 minutes that sign-off allows one
gate-level run, and the two runs after it were not started. Every run
passed at gate level on the synthesized netlist, and every released run
on both netlists. The ECO configuration now doubles every time-out
(``patience = 2``), the setting that sign-off gives for a large design.

With it, ``signoff run signoff/solano_tme_eco.toml --only gatesim`` (eight
jobs, commit 1b49378, the same layout and netlists) passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3916 s

On the final netlist the lane-clear runs took 1,302 to 1,312 s
(``lane_clear``), 1,046 to 1,052 s (``lane_clear_collide``) and 482 to
497 s (``lane_clear_reset``) from each of the four starts. Every check of
the ECO configuration has therefore passed on this layout, but in two runs
and not in one whole run.

The figures below come from the run's report; the layout they describe
does not depend on the bench.

Figures against release 1.0.1
-----------------------------

==============================  =====================  =====================
Figure (sign-off unless noted)  Run 21 (1.0.1)         Run 23 (ECO)
==============================  =====================  =====================
Setup slack SS                  +58.3 ps               +58.3 ps
Hold slack func, SS / TT / FF   +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Hold slack shift, SS / TT / FF  +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Cell area                       8,887.9 um2            8,893.2 um2
Placed cells                    60,660                 60,708
Registers                       8,905                  8,911
Wire length / vias              471,144 um / 586,970   473,233 um / 588,219
Router violations               0                      0
IR drop, worst rail             1.73%                  1.73%
Power, workload at TT           30.6 mW                30.6 mW
DRC stock markers (76 windows)  61,864                 61,896
Coverage, lines / branches      100% / 99.73%          100% / 99.73%
Mutants, all / control          30 of 30 / 16 of 20    30 of 30 / 16 of 20
==============================  =====================  =====================

The mutant draw of the patched RTL left the released survivors 93, 98,
102 and 103 again. The register count of run 21 is 8,911 less the six
added flops.

Frozen table
------------

=================  =====  ==============================================
figure             value  note
=================  =====  ==============================================
``cells_added``    71     59 copied cone cells, 6 flops, 4 scan link
                          buffers, 2 buffers of the hold round's slew
                          repair; goal at most 294
``cells_removed``  23     every one listed in the ``except`` table
``cells_resized``  0
``cells_moved``    0      goal 0
``nets_rerouted``  206    the touched nets and the neighbours that the
                          router moved
=================  =====  ==============================================

Clock trunk and regions
-----------------------

Three leaf nets of the clock trees were routed again, because new flops
joined them: ``clknet_leaf_1__0980_`` (the register file's gate, 26 pins),
``clknet_leaf_12__0981_`` (the tally gate, 7 pins) and
``clknet_leaf_6_clk_free_tally4862`` (the free clock beside the
tallies, 5 pins). No trunk net or regional gate moved. Insertion and skew
per region, from the clock script on the final databases (SS, in ps):

========  ======================  ======================
region    release 1.0.1 mean/max  ECO mean/max (skew)
          (skew)
========  ======================  ======================
CAP       272.3 / 302.2 (15.0)    272.4 / 302.3 (15.0)
LANE0     259.9 / 290.8 (20.1)    259.9 / 290.8 (20.1)
LANE1     256.4 / 288.6 (23.2)    256.4 / 288.6 (23.2)
LANE2     255.0 / 286.5 (17.4)    255.1 / 286.6 (17.4)
TALLY     265.7 / 295.6 (13.0)    265.8 / 295.9 (13.1)
RING      258.2 / 283.9 (9.9)     258.7 / 284.2 (9.3)
UNGATED   266.0 / 295.0 (21.5)    266.3 / 295.1 (21.5)
========  ======================  ======================

RING gained three sinks (262 to 265) and UNGATED three (58 to 61). The
largest insertion is 302.3 ps at SS and 180.4 ps at FF, and the largest
skew 37.0 and 20.0 ps, against targets of 350 and 80 ps.

Paths through the patch
-----------------------

``make patch-paths``, from the run's extraction, each mode at one corner a
session:

======================================  ==========  ==========
worst path                              SS          FF
======================================  ==========  ==========
setup through the copied cells (func)   +340.5 ps   +723.1 ps
setup from / to the added flops (func)  +624.3 /    +871.1 /
                                        +574.9 ps   +832.8 ps
hold from / to the added flops (func)   +99.7 /     +33.5 /
                                        +51.8 ps    +17.1 ps
======================================  ==========  ==========

The worst setup path through the patch runs from
``u_regs.tally_request_q[0]`` into ``rdata_q[8]``, and the worst hold
path at FF is the scan link from ``u_regs.rdata_q[5]`` into
``clear_lane_q[0]``, 7.1 ps above the SoC's margin.

Not run or not judged
---------------------

- A whole sign-off run of the ECO configuration with every check passing:
  gate-level simulation passed in a run of its own (above).
- The project's own checks ran as ``make patch-checks`` on the same layout
  and extraction, after the sign-off run, and all passed: scan shift
  through 16 of 16 chains, every clock target at SS and FF (gated share
  99.55%), the floorplan check on the final DEF (507 items), the four-state
  start-up and the twelve runs of the patched bench, the proofs of the three
  offset units (142 registers each), and the final timing beside
  sign-off's, with the three setup differences over 3 ps of release 1.0.1
  (``func`` SS -4.1 ps, TT -25.9 ps and FF -21.7 ps at ``stat_done``).
- No release run has been made of release 1.1.
