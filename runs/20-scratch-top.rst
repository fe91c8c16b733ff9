Run 20: the abstract at a scratch top
=====================================

We routed release 1.0's abstract at a scratch top to find why one earlier
global route had overflowed at the notch's south edge. The views were those
of run 19 (commit ec06496). The top is the one that ``make handoff`` now
builds with ``flow/top_route.py`` and ``flow/top_route.tcl``:

- a die of 403.2 x 259.2 um with the platform's tracks;
- the block at (57.6, 57.6) in orientation N;
- one port per signal pin, 8 um out from the pin's outer end on the pin's
  layer, which puts the sample, clock and reset ports inside the notch, the
  ring ports below the south edge and the status and scan ports west of the
  west edge;
- global routing on M2 to M7, then detailed routing.

Each session was run in the router and again in OpenROAD, the open tool
that an SoC may use instead.

Trace
-----

The earlier route, tried by hand with other port places, overflowed 6,133
times. With the ports where their drivers sit, the overflow falls to 41,
still on the 33 nets whose pins stand on the notch's south edge. It shows
only in OpenROAD's global router:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             2858573           777            0.03%             0 /  3 / 34
   M6             2149540           504            0.02%             1 /  0 /  7
   Total         17364781          1771            0.01%             1 /  3 / 41
   [WARNING GRT-0115] Global routing finished with congestion.

   violation type: Vertical congestion
       srcs: net:smp_data[56] net:smp_data[57] net:smp_data[58]
       comment: capacity:0 usage:3 overflow:3
       bbox = (194.9400, 122.5500) - (195.5100, 123.1200) on Layer -

Every overflowing routing cell lies in the two rows of cells just below the
notch's south edge (y = 123.21 um on the top), inside the block, where the
obstructions leave no track at all. The picture shows the congestion map of
that corner; the block's routing cells are full, the notch is nearly empty,
and the row of cells that holds the edge is about half used.

.. figure:: ../doc/images/top_congestion.png
   :width: 100%

   OpenROAD's congestion map at the notch's inner corner of the scratch top,
   with the abstract of this release; drawn by ``make top-pictures``.

The pins themselves are reachable. One failing pin, ``smp_data[40]``, is an
M5 rectangle of 0.024 x 0.096 um at x = 134.256 um, on an M5 track (pitch
0.048 um), touching the edge. In release 1.0 the M5 obstruction covered the
whole L, the pin included, and the obstructions on M4 and M6 met the same
edge. Both detailed routers ignore an obstruction that overlaps a block's
own pin, and both reached all 33 pins straight down their M5 tracks.

The cause is how OpenROAD's global router takes the side that a block pin
faces. It uses the nearest side of the instance's bounding box. The notch's
south edge lies at half the block's height (65.61 of 131.22 um), so its
pins, 0.096 um deep, are nearer the box's south side than its north side.
The router therefore takes them for south-facing pins, puts their access
point at their lower end and adds its pin-access wire from there to the
south, into the block. Where that lower end lies below a boundary of the
routing cells, the access cell lies wholly under the obstructions, and every
route out of it overflows.

The other edges differ in two ways. The outer edges lie on the bounding box,
so their pins are taken for the side they face and are reached from
outside. The notch's west edge faces east, but its pins are nearer the box's
north side, so the router steps along the edge, not into the block, and at
this place the cell it starts from is mostly in the notch.

Whether the access cell is blocked depends only on where the block stands
on the top's grid of routing cells (0.57 um here). We moved the block in
steps of 0.038 um over one cell in each direction (30 global routes in
OpenROAD, 30 in the router):

.. list-table::
   :header-rows: 1

   * - block origin
     - OpenROAD's global route
     - the router's global route
   * - y = 57.600, 58.094, 58.132 (3 of 15 steps in y)
     - 41 to 45 overflows, the 33 south-edge nets
     - no overflow
   * - y = 57.638 to 58.056 (12 of 15 steps)
     - no overflow
     - no overflow
   * - x = 58.056 (1 of 15 steps in x, y = 57.6)
     - 85 to 88 overflows, the notch's west-edge nets as well
     - no overflow

The bad band in y is the pin's depth (0.096 of 0.57 um, about one placement
in six). No shape in the abstract removes it. We tried three, each over the
same 30 places in OpenROAD:

- openings around the pins (the fix below): the same counts;
- an M5 opening 1.2 um deep and 7.7 um wide below all the notch's south
  pins, and one on M6 beside the west pins: the same counts;
- the notch's pins lengthened to 0.8 or 1.2 um inside openings of their
  own: 79 to 214 overflows at every place, since the access point moves
  deeper into the block.

Moving the router's grid origin (``global_route -grid_origin``, four
origins) did not change the count either; only the block's place did.

The detailed route of release 1.0's abstract in the router left one fault,
and the supply pins could not be reached:

.. code-block:: text

   Violations left: 1 Metal Spacing on M4.
     1 at ( 57.60 123.21 ) - ( 57.70 123.22 ): pins or wires hemmed in by obstructions or supply wires
   FAIL detailed route: 1 violations, first at (57.60 123.21)
   FAIL VDD: 24 of 24 M9 shapes under an obstruction
   FAIL VSS: 24 of 24 M9 shapes under an obstruction

- ``stat_overflow`` on the west edge starts 6 nm above the line where the
  abstract's two obstruction rectangles meet (y = 65.61 um). The router
  ignores the upper rectangle, which covers the pin, but the wire that lands
  on the pin is 6 nm from the lower one, against 0.072 um of spacing to wide
  metal on M4.
- The abstract obstructed M9 over the whole L, the VDD and VSS straps
  included, and the Pad layer above it, on which the block draws nothing.
  The SoC could not drop a via on the supply pins.

Fix
---

``flow/handoff.py lef`` now cuts an opening around each signal pin in the
obstruction of the pin's own layer. It runs from the pin's inner end to the
outline and is as wide as the pin plus the layer's largest spacing (0.072 um
on M4 to M7) on each side. The M9 shapes of VDD and VSS are left uncovered,
and no layer above M9 is obstructed. This is right for every router, since
an obstruction that covers a pin or ends a few nanometres from it says
nothing true about the block, and an opening that is the pin and its
spacing is what any router needs to land on it. The layout is unchanged.

With the new abstract at (57.6, 57.6):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 abstract
     - this abstract
   * - the router's global route
     - no overflow
     - no overflow
   * - the router's detailed route
     - 1 violation (M4 spacing at ``stat_overflow``)
     - no violation
   * - nets traced from port to pin
     - 123 of 123
     - 123 of 123
   * - VDD and VSS M9 shapes free of obstructions
     - 0 of 48
     - 48 of 48
   * - OpenROAD's global route
     - 41 overflows
     - 41 overflows
   * - OpenROAD's detailed route
     - no violation
     - no violation

OpenROAD's global overflow stays, since it comes from that router's rule
for the pin's side and the block's place on its grid, not from the
abstract. The integration notes give the places where that router routes
the notch without overflow. ``make handoff`` now also routes the scratch
top globally in OpenROAD with the block moved up by rows until the notch's
south edge lies at least a pin's depth above a cell boundary (and its west
edge half of that right of one), here one row, to (57.6, 57.87), and
requires no overflow there.

Front end in the notch
----------------------

The scratch top also takes 66 flops (``DFFHQNx1``), one before each sample
input, started 8 um out from their pins, with their ports 24 um out. The
legalizer then gives each a row and site.

- With the abstract as it is, OpenROAD's legalizer moved all 66 out of the
  notch (0 of 66 inside), since the block's size is its bounding box. The
  layout tool's legalizer did the same.
- With an overlap layer added to a copy of the technology LEF and the L's
  two rectangles given to the block as overlap obstructions, OpenROAD's
  legalizer placed all 66 inside the notch, none over the L, and
  ``check_placement`` passed. The layout tool's legalizer still placed none
  there, so this step runs in OpenROAD.

What was not checked
--------------------

- Timing at the top with the SoC's wiring, and DRC of the top beyond the
  detailed router's own checks.
- The front-end flops were placed, not routed.
- The sweep of block places was run by hand with the same scripts; only
  the place (57.6, 57.6) is part of ``make handoff``.
