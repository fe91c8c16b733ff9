Run 17: shift-mode hold fixed at the clock tree
===============================================

Run 13's routed layout met hold in ``shift`` only through its ECO. Before
the ECO, sign-off found 42 ends of the ring crossing short by up to 132.5 ps
at SS, and 9 ring outputs short of output hold by 61 ps. The ECO added 486
hold buffers and rerouted 742 nets. The layout stages had never timed
``shift``, so nothing before the ECO saw it.

Cause
-----

In ``shift`` one tester clock drives both clock ports. The worst path of run
13 before the ECO, as the flow timed it from sign-off's extraction, runs
from ``u_ring.address_q[13]`` to ``u_xing.address_q[13]``:

==============================  ===========  ===========
item                            SS (ps)      FF (ps)
==============================  ===========  ===========
launch clock, ``clk_ring``      63.3         37.9
clock to Q and the OAI22        101.2        48.0
capture clock, ``clk_smp``      277.6        167.8
uncertainty and hold time       17.4         16.3
slack                           -130.5       -98.2
==============================  ===========  ===========

The ``clk_ring`` tree is two buffer levels from its pin into RING, while the
capture register sits behind the trunk, the RING gate, its pads and the
region tree, like every ``clk_smp`` sink. The crossing has no hold check in
``func``, so the 214 ps between the two trees only shows in ``shift``. The
ring outputs miss for the same reason, since the shift port budgets count
from the mean scan clock arrival, which the ``clk_smp`` sinks set.

Fix
---

- The tree stage adds a delay line at the ``clk_ring`` root, one pad at a
  time, until the mean ``clk_ring`` arrival meets the mean ``clk_smp``
  arrival at SS. The pads are the BUFx2 SLVT of the region balance, whose SS
  to FF ratio (1.66) is near that of the gap (1.59).
- From the tree on, every stage loads mode ``shift`` beside ``func``, with
  scenes of its own, and repairs hold in both. The shift scenes exist before
  their constraints are read, so that their port references come from the
  scan clock's own arrivals.
- Hold repair aims at the block's margin for the SoC (10 ps at FF, see the
  specification's "Hold margin for the SoC") plus 2 ps, and the ECO pads any
  end that sign-off finds short of the margin, once for both modes.

The tree stage logged:

.. code-block:: text

   cts: ring delay round 1, clk_smp ahead of clk_ring by 205.0 ps at SS and 129.4 ps at FF
   cts: ring delay round 4, clk_smp ahead of clk_ring by -3.3 ps at SS and 4.1 ps at FF
   cts: 13 ring delay pads

The first global route after the new tree overflowed one M2 edge at
(156.2, 51.9) um, beside the TALLY gate, where the tally address registers,
the gate's tap, free branch and pads, and the new shift-mode hold buffers
meet. It overflowed before the hold repair on global routes too. The M2
adjustment went from 0.45 to 0.40, which routes it without overflow.

Results
-------

The layout stages ran from the floorplan at commit 04cfc49 with four
threads, and the single-pass ECO at commit 5d2f950. The finished layout met
hold in both modes by the flow's own extracted timing, and sign-off's slack
check passed on it before the ECO.

==================================  =================  ====================
Figure                              Run 13             Run 17
==================================  =================  ====================
Ring delay pads                     none               13
Hold buffers, tree stage            425 (func, 5 ps)   1,459 (both, 12 ps)
Hold buffers, global route          1,383 (10 ps)      657 (12 ps)
Global route overflow               0                  0 (M2 at 0.40)
Router violations                   0                  0
Flow, finished: hold FF func        +11.4 ps           +14.4 ps
Flow, finished: hold FF shift       not timed          +8.2 ps
Sign-off before ECO: setup SS       +60.2 ps           +58.3 ps
Sign-off before ECO: hold func      +3.7 ps (FF)       +6.0 ps (FF)
Sign-off before ECO: hold shift     -132.5 ps (SS)     +5.9 ps (FF)
ECO ends mended                     51                 4 (short of 10 ps)
ECO buffers / nets rerouted         486 / 742          4 / 8
==================================  =================  ====================

All hold buffers together fell from 2,294 to 2,120, with the margin for the
SoC now kept. The four ends that the ECO padded are scan inputs of LANE0
(``u_lane[0].u_path.u_bm.expected_a[72]/SI`` and three others), which are
timed alike in both modes. A first version of the ECO, with a pass a mode,
padded them twice. The single pass pads them once.

Sign-off's slack, electrical and clocks checks on the layout after the ECO
of the earlier version passed, with hold at FF of +10.5 ps in both modes.
The whole run on the final version is run 18. The clock figures on that
layout were 302.2 ps of insertion and 36.8 ps of skew at SS, all targets
met.
