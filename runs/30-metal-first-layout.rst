Run 30: release 1.3, the first metal-only ECO layouts
=====================================================

Release 1.3 (``FLAGS.clear_done`` and ``ID`` version 3) was built from the
1 GHz grade's spare cells on release 1.2's final layout, rebuilt from the
committed files in this session with the DEF hash of run 28
(``811e9949...``, held by ``grade/eco/start.sha256``). Four layouts were
made by ``make GRADE=1ghz metal-gds`` and judged with sign-off's checks
``--only``, at commit 3864dc7 and before it (the flow scripts changed
between the layouts as described below).

Plan and function
-----------------

``flow/metal_eco.py`` proved the five reused released nets over every value
of their inputs and matched the next state of the three new registers (20,
4 and 9 inputs, every value) and of ``rdata_q[4]`` and ``rdata_q[8]`` (37 and
34 inputs, 16,384 biased random values) with the synthesis of the 1.3 RTL.
On a netlist with only the new connections, sign-off's equivalence passed
6 of 6 items in 96 s, with the spare flops under their own names, so the
spares need no renaming.

Layout A: a duplicated via stack
--------------------------------

The routing session reached each joined net's kept pin with its released
wiring taken out, so the new branch landed on the same access point as the
released via stack. Sign-off's frozen check passed (17 of 17; 0 cells
added, removed, moved or resized, 43 nets rerouted against the plan's 43),
and so did equivalence, structure and placement, but routing failed::

    fail rules/Cut_Short/V1: 2 ... net349 at 181.359 18.441 um, net3873 at 181.305 26.343 um
    fail rules/Cut_Short/V2: 2 ... net349 at 181.413 18.441 um, net3873 at 181.341 26.343 um

Both are exact repeats of a released ``VIA12`` and ``VIA23``. The splice now
leaves out every new segment or via that repeats one of the net's released
wiring exactly (6 in each later layout).

Layout B: slew on the long scan links
-------------------------------------

Chains 3 and 11, which held 582 flops, run through LANE0 and LANE1, 100 to
130 um from the SEQ group. The spare flops drove those links from their own
outputs::

    u_lane[1].u_path.u_bm.metric[432]$_DFFE_PP_/SI    0.320000    0.723393   -0.403393 (VIOLATED)
    spare_ring_oai21_0/A2                              0.320000    0.677525   -0.357525 (VIOLATED)

Eight pins missed the 320 ps limit at SS (six at TT, one at FF). Setup and
hold passed in both modes at every corner. The plan then took four more
spares: the SEQ group's BUFx4 drives chain 11 and the ``clear_done`` wire to
the RING group, its INVx1 and INVx4 pair drives chain 3, and the LANE1
group's BUFx4 starts chain 11's incoming link beside its hold buffer. The
bound on rerouted nets rose from 43 to 51.

Layout C: a short to a joined net
---------------------------------

With the repeaters, electrical passed (13 of 13), and slack, frozen,
equivalence, structure and crossings passed, but routing found a short::

    fail shorts: 1 shorts: eco_flag_clear_n to net349 on M3 at 178.533 18.764 um

The new net crossed the released wiring of ``net349``, which the routing
session had taken out to route the net's new branch. Each joined net's
released wiring now stays in the session as a special stand-in net, without
the shapes on the kept pin that the new branch must reach.

Layout D
--------

.. list-table::
   :header-rows: 1

   * - check
     - layout C
     - layout D
   * - routing
     - FAIL, 1 short and 5 rule faults
     - PASS, 6 of 6 (708 s)
   * - frozen
     - PASS, 17 of 17
     - PASS, 17 of 17 (0 cells changed, 51 nets rerouted)
   * - electrical
     - PASS, 13 of 13
     - PASS, 13 of 13
   * - slack
     - PASS, 42 of 42
     - PASS, 42 of 42, setup +42.5 ps at SS, hold +10.5 ps at FF

The routing session itself reported no violation on the routed nets in the
last round. It ends with 350 markers between the stand-in nets and the pins
they reached before the session disconnected them, and with the 136
markers between ports and the notch that every layout of the grade has.
None of them is in the final layout, which sign-off's routing check reads.

The scan shift simulation of layout D's netlist passed 16 of 16 chains
(chains 3 and 11 now hold 583 flops and invert, chain 10 holds 584 and keeps
the polarity), and the floorplan check with the used spares listed passed
569 rules and caught its three planted faults. Layout D's final DEF is
``7bf0d8f4...``.
