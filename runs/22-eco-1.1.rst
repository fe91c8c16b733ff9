Run 22: the release 1.1 ECO
============================

We made release 1.1's lane clear as a functional ECO on release 1.0.1's
final database, rebuilt unchanged from the frozen sources (its stages kept
the digests of run 21). The patch, the flow stages and the sign-off
configuration are described in the Solano-TME release 1.1 ECO plan. Every
layout session ran at four threads. This record gives the trials that
shaped the ECO, from the first cone copy to the layout that the record run
(run 23) signed off.

Cone size
---------

The first RTL change gave each tally a per-lane start signal
(``clear_start & clear_lanes_q[i]``) in place of the shared
``clear_start``. The tallies' ring and queue arbitration reads that input,
so 87 register and memory inputs of the tallies changed function:

.. code-block:: text

   eco_patch: 93 changed ends, cones of 671 cells, 154 of their nets found in the layout,
              439 cells copied, 6 registers added, 367 cells removed, 87 ends reconnected

The 439 copied cells went around tally 0's memory, and the legalizer moved
cells up to 59 um from their start. The incremental global route left
0.8% of the die over capacity (171% in the tightest cell at (134.5, 16.0)),
and detailed routing did not converge over the memory's M5 and M6: 46 to
133 violations per iteration, shorts and spacing on M6, all within
x 134 to 141 um. We stopped that run.

Every tally now keeps the shared ``clear_start`` for its arbitration, which
only pauses a ring read for the start cycle of any clear, and its
``clearing`` flop takes its lane's bit of the mask (``clear_select``). Only
that flop's input changes in each tally:

.. code-block:: text

   eco_patch: 12 changed ends, cones of 147 cells, 29 of their nets found in the layout,
              59 cells copied, 6 registers added, 23 cells removed, 6 ends reconnected

The 29 reused nets are matches that the script proved over every input
value. The patch layout then routed with no violation in under a minute.

Released cells moved by the hold round
--------------------------------------

The released hold round (``flow/eco.tcl``) inserts buffers before it
locks the unchanged cells. On the first complete ECO layout, sign-off's
frozen check failed:

.. code-block:: text

   fail placement: 18 changes: _1881_ (was 168.372 53.73 R0, is 168.318 53.73 R0), ...
   figures: cells_added=74 cells_removed=23 cells_resized=1 cells_moved=18 nets_rerouted=278

The ECO's hold round (``flow/eco_patch_hold.tcl``) locks every placed cell
before the repair. The next layout passed the frozen check with 0 cells
moved (design review row E6).

Scan links on the ACS path
--------------------------

Sign-off timed the first layouts' setup at +45.9 ps at SS against release
1.0.1's +58.3 ps. The worst paths all started at
``u_lane[2].u_path.u_bm.metric[235]``, whose output now also drove an
88 um scan link to ``u_regs.clear_lane_q[1]``. A buffer beside that flop
brought the slack to +52.2 ps. The stitch now takes only links whose new
wire loads no lane datapath output (the flop before the link lies outside
the lanes' paths, or reaches the next scan input through a buffer of its
own), and the slack came back to +58.3 ps.

Names of the new cells
----------------------

The first whole sign-off run of the ECO layout failed its parasitics check:

.. code-block:: text

   fail SS: 51 of 66386 loaded nets have no or partial parasitics (unrouted or open?): _0051_, _0470_, ...

The database holds escaped Verilog names with a backslash before each
bracket (``u_tly\[0\].u_tally...``). The patch had created its cells as
``eco_u_tly[0].u_tally...``, which the DEF wrote unescaped, so the nets on
their pins did not match the netlist. The edits now write the database's
form. With that fixed, sign-off's slack check on the patched layout,
before the hold round, read setup +58.3 ps at SS and hold +10.48 ps at FF,
with no end short of the margin. The hold round then found nothing to
mend and repaired three slew misses on the long scan links.

Figures of the final ECO layout
-------------------------------

From ``build/patch/flow/13_patch/patch.json`` and sign-off's frozen check
on the final layout:

==========================  ======================================
figure                      value
==========================  ======================================
changed ends                12 (6 added flops, 6 changed cones)
cells of the patched cones  147
cells copied                59
scan link buffers           4
buffers of the hold round   2 (slew repair on the long scan links)
cells_added                 71 (goal at most 294)
cells_removed               23
cells_moved                 0 (goal 0)
==========================  ======================================

The remaining figures, and the clock and timing tables, are in run 23.

Not checked here
----------------

The hand-off models are compared with release 1.0.1's in run 23 and in
the release run; the trials above were judged by sign-off's slack and
frozen checks only.
