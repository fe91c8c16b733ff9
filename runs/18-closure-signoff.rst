Run 18: whole sign-off run after the closure changes
====================================================

This is ``make signoff SIGNOFF_ARGS=--record THREADS=4`` in a clean clone of
commit 700b398, with an empty build directory. It carries the clock-tree fix
of run 17, the single-pass ECO, the 10 ps hold margin for the SoC and the
flow's final timing of each mode and corner. The layout came out identical
to that of run 17 stage by stage (the same timing files up to the finished
layout, the same ECO log). The run gave SIGNOFF PASS, and every check of our
own passed in the same ``make signoff``.

.. code-block:: text

   eco: sign-off found 4 ends short of the hold margin
   eco: 4 delay buffers before the ends that sign-off failed
   SIGNOFF PASS solano_tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   chains: 16 passed, 0 failed
   floorplan check: rules chains, gates, keepouts, layers, macros, outline, pins, regions, utilization
   equiv-offset: lane 0: equivalent (exit 0), 142 registers paired, 18 outputs, 0.6 s

Synthesis to GDS took about 10 minutes (475 s of layout stages, 277 s of it
sign-off's timing of the finished layout for the ECO). The whole run took
86 minutes, against 63 in run 14, because the sign-off mutant check (77
minutes) shared the machine with the sequential proofs of run 16.

Figures
-------

==============================  =====================  =====================
Figure (sign-off unless noted)  Run 14 (3e67fe7)       Run 18 (700b398)
==============================  =====================  =====================
Setup slack SS                  +60.2 ps               +58.3 ps
Hold slack func, SS / TT / FF   +27.7 / +16.3 / +7.7   +31.4 / +19.0 / +10.5
Hold slack shift, SS / TT / FF  +27.7 / +16.3 / +5.7   +31.4 / +19.0 / +10.5
Hold buffers, tree / GRT / ECO  425 / 1,383 / 486      1,459 / 657 / 4
Ring delay pads                 none                   13
Cell area                       8,917.7 um2            8,887.9 um2
Placed cells                    60,783                 60,660
Wire length / vias              470,605 um / 583,239   471,144 um / 586,970
Router violations               0                      0
IR drop, VDD / VSS              0.91% / 1.73%          0.91% / 1.73%
Power, workload at TT           30.6 mW                30.6 mW
DRC stock markers (76 windows)  61,577                 61,864
Insertion SS / FF (our script)  303.2 / 180.5 ps       302.2 / 180.3 ps
Skew SS / FF (our script)       38.1 / 20.5 ps         36.8 / 20.0 ps
Port registers from mean        15.4 / 10.1 ps         13.8 / 9.2 ps
Utilization of the L            51.8%                  51.7%
==============================  =====================  =====================

The worst hold ends at FF are scan inputs inside LANE0
(``u_lane[0].u_path.u_surv.survivor_a[396]/SI``), timed alike in both modes.
Every hold figure at FF now keeps the 10 ps margin for the SoC. Setup at SS
is 1.9 ps below run 14's.

Flow timing against sign-off
----------------------------

``make final-timing`` times each mode at each corner in a layout-tool session of
its own, from sign-off's own extraction of the final layout, with the
constraints read after the parasitics so that each port reference is the
register nearest that corner's mean, as in sign-off. It ran at commit
1b8cec4 on the database and sign-off output of this run, since the column
of the router's own extraction came in after 700b398.

============  ======  ========  ===========  =======
mode, check   corner  flow ps   sign-off ps  diff ps
============  ======  ========  ===========  =======
func setup    SS      54.2      58.3         -4.1
func setup    TT      285.4     311.4        -26.0
func setup    FF      350.6     371.5        -20.9
func hold     SS      31.4      31.4         0.0
func hold     TT      19.0      19.0         0.0
func hold     FF      10.5      10.5         0.0
shift setup   SS      785.7     785.7        0.0
shift setup   TT      854.5     854.5        0.0
shift setup   FF      893.3     893.3        0.0
shift hold    SS      31.4      31.4         0.0
shift hold    TT      19.0      19.0         0.0
shift hold    FF      10.5      10.5         0.0
============  ======  ========  ===========  =======

Every hold figure agrees to 0.1 ps, and so does ``shift`` setup. The three
differences over 3 ps are these:

- ``func`` setup at SS, 4.1 ps tighter in the flow on the same path, into
  ``u_lane[0].u_path.u_acs.pair_one[4]``. Both timers give the same launch
  and capture clocks and the same required time (1,296.3 ps). The whole
  difference arises in one cell, ``u_lane[0].u_path.u_acs._07289_``
  (AO332x1), 50.8 ps in the flow against 46.9 ps in sign-off, and every
  later arrival is 4.0 ps later. The two timers take different arcs of that
  cell's conditional timing tables.
- ``func`` setup at TT and FF, 26.0 and 20.9 ps tighter in the flow, at the
  ``stat_done`` output. Both timers pick a reference register at the mean
  arrival (193.89 ps at TT in both), but they take different registers
  with the same mean and time the reference's clock path differently for
  an output check. The flow takes the early arrival of the reference with
  common-path pessimism removed against the launch (183.9 ps at TT), and
  sign-off the late arrival without it (209.7 ps). The flow thus reads the
  output budget the tighter way. At SS the path has slack to spare and
  another path is worst.

The same sessions at FF with the router's own extraction in place of
sign-off's gave hold of +10.6 ps in both modes (0.1 ps from sign-off's),
setup of +350.5 ps in ``func`` (-21.0, the ``stat_done`` reading above) and
+890.6 ps in ``shift`` (-2.7). The specification's hold margin for the SoC
takes these spreads as its basis for the share of extraction and timer.

Not checked or only estimated
-----------------------------

As in run 14, the DRC deck ran on 76 of the die's 378 windows, the SRAM
figures rest on typical views (their slack, power and IR drop are
estimates), and ASAP7 has no antenna rules and no device-level LVS deck.
Sign-off's own equivalence check left the 38 product points of the offset
injection to random cycles again, and ``make equiv-offset`` proved all
three lanes' units on this final netlist. The mutant check caught 30 of 30
and 16 of 20 control mutants, whose survivors run 16 answers.
