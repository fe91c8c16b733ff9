Solano-TME integration notes
============================

Solano-TME is one flat ASAP7 block, ``solano_tme``, cut in an L around the
read channel's digital front end. Its bounding box is 262.44 x 131.22 um,
and the front end takes the notch, the northeast quarter of 131.22 x
65.61 um, whose inner corner lies at (131.22, 65.61) from the block's
southwest corner. Samples enter at the notch's inner corner, the register
ring and its clock on the south edge, and the status flags and scan ports on
the west edge. The figures below that are marked as measured come from the
routed block of run 21, the release run of release 1.0.1 in a clean clone of
commit c79d510 (run records in ``runs/``). The layout is that of release 1.0
(run 19), and every figure of run 19 came out the same. Run 24, the release
run of release 1.1, rebuilt that layout and made the ECO on it; where release
1.1 differs, the section Release 1.1 gives run 24's figures. The others are
budgets.

Release 1.1
-----------

Release 1.1 adds a clear of one lane's tally (``COMMAND`` bits 1 to 3) and
raises the ``ID`` version to 2. It came as a functional ECO on release
1.0.1's routed database, so that a top placed and routed from release
1.0.1's abstract stands. For the SoC:

- Nothing changes at the ports. The abstract is equal to release 1.0.1's,
  pin for pin and obstruction for obstruction, and the outline and pin
  order are those of release 1.0.1.
- The timing models match release 1.0.1's within 1% or 0.5 ps in every
  table (run 24), but for the setup and hold arcs of two scan inputs whose
  wires lie beside wires that the ECO's incremental route moved:
  ``scan_in[12]`` (up to +2.1 / -1.9 ps at SS, +0.9 / -0.8 ps at FF) and
  ``scan_in[8]`` (up to +0.9 / -0.8 ps at SS, +0.6 ps at FF). The SoC times
  the block again with the release 1.1 models.
- The register map gains ``COMMAND.clear_lane`` and the new ``ID`` value,
  as the Solano-TME interface gives them.
- Chains 0, 4, 6, 7, 13 and 14 are one flop longer (583), so each of them
  now inverts. The SoC must regenerate its scan patterns; the chain table
  is in the Solano-TME interface, section Scan.
- The 10 ps hold margin at FF and the port budgets hold as before: hold
  slack +10.5 ps at FF, +19.0 ps at TT and +31.4 ps at SS in both modes
  (run 24).
- The clock figures of the trunk table below move by at most 0.7 ps (the
  skew of RING, 9.9 to 9.2 ps at SS) in run 24's trunk plan (``trunk.txt`` of release 1.1): the largest insertion
  is 302.3 ps at SS and 180.4 ps at FF, the largest skew 37.0 and 20.0 ps,
  and the port registers' mean arrival 276.2 ps at SS (spread 17.3 ps) and
  166.2 ps at FF (spread 11.2 ps). RING gained three sinks (265) and the
  ungated sinks three (61). The SDC views of release 1.1 name other
  reference pins, the port registers nearest the new means, so the SoC
  takes release 1.1's SDC views with its models.

The SoC must redo its scan patterns and its timing with the new models
and SDC views, and nothing else.

The 1 GHz grade
---------------

The 1 GHz grade serves a read channel of 4.0 GS/s, so ``clk_smp``, its
sample rate divided by 4, runs at 1 GHz (1.000 ns). It is a second layout
of release 1.1's RTL, with release 1.1's function, register map, clocks,
modes and ports. For the SoC:

- Nothing changes at the pins. The abstract has release 1.1's size,
  outline, pins and pin order on every edge, which ``make handoff`` checks
  (Solano-TME hand-off views, section The 1 GHz grade), so a top placed
  and routed for release 1.1 takes the grade as it is.
- Every other view is the grade's own: the GDS, netlist, SPEF, timing
  models, SDC views and trunk plan. The SoC takes them as one set and
  times the block again with them.
- The functional SDC view declares ``clk_smp`` with a period of 1,000 ps.
  The uncertainties and port budgets keep their values in ps (section Port
  timing), so the sample ports' input delay of up to 440 ps now stands
  against 1,000 ps. ``clk_ring`` and the scan clock stay at 10 ns.
- The port budgets count from the mean arrival at the grade's own port
  registers, 277.6 ps at SS and 165.7 ps at FF (run 27), and its SDC views
  name the grade's reference pins. Its largest insertion is 306.2 ps at SS
  and 181.6 ps at FF (run 27), within the same 350 ps budget.
- The grade's timing models differ from release 1.1's at the boundary
  (run 29, a comparison of the two sets of functional models, not a
  check). At SS the status outputs ``stat_done`` and ``stat_overflow``
  come out up to 260 and 183 ps later than in release 1.1, still within
  their 550 ps budget (sign-off's output setup slack +164 ps). The
  sample inputs' setup and hold arcs move by -33 to +37 ps, the ring
  inputs' by -25 to +28 ps, and the ring outputs come out 9 to 18 ps
  sooner. The scan ports' arcs differ by up to 533 ps, since each chain
  of the grade is stitched by location in its own layout. A top that
  closed timing with release 1.1's models must be timed again.

Release 1.3
-----------

Release 1.3 is a metal-only ECO of the 1 GHz grade. It adds the sticky
flag ``FLAGS.clear_done`` (bit 4) and raises ``ID`` to 0x5354_0303
(version 3). The 900 MHz grade stays release 1.1 with ``ID`` version 2, so
the two grades now differ in function, and firmware tells them apart by
``ID``. For the SoC:

- Only metal masks change: M1 to M4 and the vias V1 to V3. M1 changes only
  where a new V1 cut lands on a cell pin, and no new wire runs on M1. The
  base layers, the cells and their places, fill included, and V4 and M5 to
  M9 (the ``clk_smp`` trunk and the supply mesh among them) are exactly as
  in release 1.2, which sign-off's frozen check holds.
- The abstract is release 1.2's, byte for byte, and the pins, ports and
  port timing budgets are unchanged.
- The SoC takes a new set of the other views: GDS, netlist, SPEF, timing
  models and SDC views (Solano-TME hand-off views).
- Three spare flops join scan chains 3, 10 and 11, so those chains change
  length and polarity (Solano-TME interface, section Scan), and the scan
  patterns of the block must be generated again.
- For firmware, ``FLAGS`` bit 4 is set when a clear of any lanes ends,
  including the clear that follows each ``clk_smp`` reset, and is cleared by
  writing 1 to it. ``stat_done`` and ``stat_overflow`` keep their meaning.

Releases 1.1.1 and 1.3.1
------------------------

Releases 1.1.1 (900 MHz) and 1.3.1 (1 GHz) mend the order of sweeps: of two
full buffers the one filled first now goes first in every case (section
Measurement procedure). Nothing else changes in function, and ``ID`` keeps
its version (2 at 900 MHz, 3 at 1 GHz). For the SoC:

- Release 1.1.1 is a functional ECO on release 1.1's routed database: 12
  cells added beside the sequencer and six removed, every released cell in
  its place, and the touched nets routed again. Release 1.3.1 is a
  metal-only ECO on release 1.3's: four spare cells of the sequencer
  rewired, with M1 to M4 and V1 to V3 only, as in release 1.3.
- The outline, pins, pin order and port budgets are unchanged, and no
  flop joins or leaves a scan chain, so the chains keep their lengths and
  the block's scan patterns stand.
- The SoC takes a new set of the other views (GDS, netlist, SPEF, timing
  models), since cells or wiring changed beside the sequencer.

Pins and the notch
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - notch west edge, just north of the inner corner
     - ``clk_smp``, ``smp_data[31:0]`` (reader A), ``smp_valid``,
       ``smp_gate``
   * - notch south edge, just east of the inner corner
     - ``rst_smp_n``, ``smp_data[63:32]`` (reader B)
   * - south edge, below the ring logic in the SE arm
     - ``ring_in_*``, ``ring_out_*``, ``clk_ring``, ``rst_ring_n``
   * - west edge
     - ``stat_done``, ``stat_overflow``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``

The sample pins lie within about 10 um of the inner corner, so the front
end should drive them from the southwest corner of its area. The block uses M1 to
M7 for signals and M8 and M9 for its power mesh, so the SoC routes nothing
over it.

Each signal pin is 0.096 um deep on its layer (M5 on horizontal edges, M4
on the west edge, M6 on the notch's west edge). The abstract leaves an
opening in the obstruction of the pin's own layer, from the pin to the
outline and 0.072 um wider than the pin on each side, so a wire can land on
the pin square to the edge. We routed a scratch top with one port 8 um out
from each pin (``make handoff``). The router reached all 123 pins with no
global overflow and no detailed-route violation, and OpenROAD's detailed
router did the same (run 20).

OpenROAD's global router needs care at the notch. It takes the side that a
block pin faces from the nearest side of the block's bounding box, which for
the pins on the notch's south edge, at half the block's height, is the south
side, and it starts their routes at the pins' inner end. Where a boundary of
its routing cells (0.57 um from the die's origin on this platform) lies less
than a pin's depth (0.096 um) below the notch's south edge, those routes
start in cells that lie wholly under the block's obstructions and overflow,
about one place in six. The same holds for the notch's west edge when a
boundary lies less than 0.048 um left of it. Detailed routing still reaches
every pin. With that router, place the block so that neither holds. At
(57.6, 57.6) on the scratch top the south edge is 0.09 um above a boundary
and 41 routes overflow, and one row higher, at (57.6, 57.87), none do. The
router of this project routes every place we tried without overflow.

Front end in the notch
~~~~~~~~~~~~~~~~~~~~~~

The platform's technology LEF has no overlap layer, so the abstract's size
is the bounding box of the L, and a legalizer that knows only that box
keeps standard cells out of the notch. On the scratch top, 66 flops started
beside the sample pins were all moved out of the notch by OpenROAD's
legalizer (0 of 66 inside). To place the front end there, the SoC gives the
block its real footprint:

#. Add an overlap layer to the SoC's copy of the technology LEF:
   ``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``.
#. Add the L to the block's obstructions on that layer, as its two
   rectangles (0, 0) to (262.44, 65.61) and (0, 65.61) to (131.22, 131.22).
#. Keep the standard-cell rows over the notch, and legalize as usual.

With these, OpenROAD's legalizer placed all 66 flops inside the notch, none
over the L, and ``check_placement`` passed (``make handoff``, which writes
both LEF copies into ``build/handoff/work/top/front_end_overlap/``).

.. figure:: images/top_front_end.png
   :width: 100%

   The notch's inner corner on the scratch top, with the block's M5
   obstructions (the openings of the south-edge pins show along the edge)
   and the 66 front-end flops legalized in the notch; drawn by
   ``make top-pictures`` from the views of run 19 with the new abstract.

The layout tool of this project ignored the overlap footprint in the same
test (run 20). The front-end flops were placed but not routed, and neither
top-level timing with the SoC's wiring nor top-level DRC beyond the detailed
router's own checks was run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - frequency
     - source
   * - ``clk_smp``
     - ``clk_smp``
     - 900 MHz (1.111 ns)
     - the read channel's sample clock, 3.6 GS/s divided by 4
   * - ``clk_ring``
     - ``clk_ring``
     - 100 MHz (10 ns)
     - the SoC's register ring
   * - scan clock
     - both clock ports
     - 100 MHz (10 ns)
     - the tester, in mode ``shift`` only

The two functional clocks are asynchronous and the block relies on no phase
between them. ``clk_smp`` must reach the pin as the divided clock itself,
with the phase that the front end launches its samples on. The block
contains no divider and no generated clock. The SoC may spend up to 35 ps of
setup uncertainty on ``clk_smp``, 300 ps on ``clk_ring``, and 10 ps of hold
uncertainty on both.

Inside the block, ``clk_smp`` runs from its pin at the inner corner through
a trunk to one gate per region. The budget is 350 ps of insertion at SS to
every sink, with 80 ps of skew. The port registers of ``clk_smp`` are
balanced to within 25 ps of one target. On the routed block (run 21) the
largest insertion was 302.2 ps at SS and 180.3 ps at FF, the largest skew
36.8 ps at SS and 20.0 ps at FF, and the 68 port registers lay within
17.1 ps of each other at SS around a mean of 276.1 ps, and within 11.2 ps
at FF around 166.1 ps (measured).

``clk_ring`` runs from its pin on the south edge through a delay line of 13
buffers into a small tree in RING. The delay line brings the mean
``clk_ring`` arrival to that of ``clk_smp`` at SS and FF, because in mode
``shift`` the tester's clock drives both ports and the ring registers feed
``clk_smp`` registers across the ring crossing. The SoC must therefore bring
its scan clock to the two clock ports within 4 ps of each other, the share
of the hold margin below that is left to it.

Trunk plan
~~~~~~~~~~

``clk_smp`` enters on M6 at (131.172, 66.192), on the notch's west edge
beside its inner corner, and runs in a trunk to the six regional clock gates
(ICGx2, all six in LVT). The table gives each gate's cell and place, and the
insertion delay and skew over the sinks behind it at the slow (SS) and fast
(FF) corners of run 21, with extracted parasitics. ``make handoff`` wrote it
(``flow/handoff.py trunk``, the same figures as ``trunk.txt``). UNGATED is
the 58 ``clk_smp`` sinks behind no regional gate, and the last row the
``clk_ring`` tree behind its delay line.

.. list-table::
   :header-rows: 1

   * - region
     - gate cell
     - master
     - place (um)
     - SLOW insertion min / mean / max (ps)
     - SLOW skew (ps)
     - FAST insertion min / mean / max (ps)
     - FAST skew (ps)
   * - CAP
     - ``u_cg_cap.u_icg``
     - ICGx2_ASAP7_75t_L
     - (104.544, 65.610) N
     - 264.5 / 272.3 / 302.2
     - 15.0
     - 154.9 / 163.0 / 180.3
     - 13.1
   * - LANE0
     - ``u_lane[0].u_cg_lane.u_icg``
     - ICGx2_ASAP7_75t_L
     - (74.574, 98.010) N
     - 248.9 / 259.9 / 290.8
     - 20.1
     - 152.1 / 160.3 / 180.2
     - 15.4
   * - LANE1
     - ``u_lane[1].u_cg_lane.u_icg``
     - ICGx2_ASAP7_75t_L
     - (74.574, 33.210) N
     - 242.6 / 256.4 / 288.6
     - 23.2
     - 148.1 / 156.8 / 177.5
     - 16.5
   * - TALLY
     - ``u_cg_tally.u_icg``
     - ICGx2_ASAP7_75t_L
     - (154.926, 51.030) N
     - 259.5 / 265.7 / 295.6
     - 13.0
     - 153.9 / 158.8 / 175.8
     - 9.2
   * - RING
     - ``u_cg_ring.u_icg``
     - ICGx2_ASAP7_75t_L
     - (183.870, 32.130) N
     - 253.4 / 258.2 / 283.9
     - 9.9
     - 152.9 / 156.3 / 170.6
     - 6.4
   * - LANE2
     - ``u_lane[2].u_cg_lane.u_icg``
     - ICGx2_ASAP7_75t_L
     - (180.090, 49.950) N
     - 248.2 / 255.0 / 286.5
     - 17.4
     - 150.7 / 155.0 / 174.2
     - 11.6
   * - UNGATED
     - -
     - -
     - -
     - 253.6 / 266.0 / 295.0
     - 21.5
     - 152.1 / 156.1 / 172.6
     - 9.8
   * - clk_ring
     - -
     - -
     - -
     - 271.7 / 274.4 / 298.3
     - 6.6
     - 161.9 / 164.5 / 183.6
     - 10.5

Min, mean and skew take each sink's arrival halfway between early and
late; max is the latest arrival at a sink. The trunk reaches the gates'
own clock pins at 84.5 (LANE1) to 159.1 ps (RING) at SS and 50.0 to
97.1 ps at FF.

Hold margin
~~~~~~~~~~~

In flat timing at the SoC, hold inside the block reads a few ps worse than
in the block alone. The block keeps 10 ps of hold slack at FF in both modes
for that, derived in the Solano-TME specification, section Hold margin for
the SoC. It holds for port paths too. Measured on run 21, the worst hold
slack at FF is +10.5 ps in both modes, at TT +19.0 ps and at SS +31.4 ps.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin: at the clock pin the front end may
launch that much later. In run 21 that mean is 276.1 ps at SS and 166.1 ps
at FF for ``clk_smp``. The SDC views carry the reference as
``-reference_pin`` to the port register nearest the mean at every corner.
The timing models count from the clock pins and carry the insertion in
their arcs, so the SoC that times the models against its own launch needs
no reference. A SoC that checks the budgets themselves at a clock pin adds
the mean arrival of its corner to each delay.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``smp_data``, ``smp_valid``, ``smp_gate``
     - input delay 0 to 440 ps
   * - ``stat_done``, ``stat_overflow``
     - output delay 0 to 550 ps
   * - ``ring_in_data``, ``ring_in_frame``
     - input delay 0 to 5.0 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - output delay 0 to 5.0 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, in ``func``
     - input and output delay 0 to 220 ps, against ``clk_smp``
   * - ``scan_in[15]``, ``scan_out[15]``, in ``func``
     - input and output delay 0 to 2.0 ns, against ``clk_ring``
   * - every data port, in ``shift``
     - input and output delay 0 to 2.0 ns, against the scan clock
   * - ``rst_smp_n``, ``rst_ring_n``
     - 1 ns from the port to every register it reaches, clock latency
       not counted; no hold check

The reset bound counts without clock latency, which a timing model's arc
cannot hold: the models read the reset setup 140 to 255 ps better
than the flat netlist does (the Solano-TME hand-off views, section Timing
models). The SoC keeps the reset bound from flat timing.

Register ring
-------------

The block is one node of the ring, at address ``NODE_ID`` = 0x3C. It
forwards each byte two ``clk_ring`` cycles after it arrives and inserts
none. Frames are 8 bytes with the frame flag high, separated by at
least one byte with it low. A write or read is answered in its frame
(``ACCEPTED``, ``BUSY``, ``NOT_READY`` or ``REJECTED``), and its result comes
back in a later poll frame. One access is outstanding at a time, and an
accepted access ends within 1 us.

A read therefore needs a read frame and at least one poll, at least 18
ring cycles. Reading all tallies of three lanes (768 words) takes at least
138 us, against 2.35 us for one sweep, which is why the host holds off
sweeps while it reads. The frame format, status codes and all collisions
are given in the Solano-TME interface, sections Register ring and Colliding
requests.

Running a measurement
---------------------

The host runs a measurement over the ring. A write or read below means a
frame followed by polls until the result is ``DONE``.

#. After both resets, poll until the status is no longer ``NOT_READY``.
#. Write ``TARGET_A``, ``TARGET_B``, ``CROSS_TAP``, ``PRBS_SEED_A``,
   ``PRBS_SEED_B`` and ``LANE_OFFSET[i]`` for each lane. No sweep can run
   yet, because no buffer is full.
#. Write 0xF to ``FLAGS`` to clear the flags.
#. Write 1 to ``CTRL`` to enable capture. Sectors now fill the buffers and
   sweeps start by themselves.
#. Wait for ``stat_done``, or read ``SWEEPS`` until the wanted number of
   sweeps have finished.
#. Write 3 to ``CTRL`` to set hold with capture still enabled, then read
   ``STATUS`` until bit 4 (sweep running) is 0.
#. Read ``FLAGS``. ``event_lost`` set means that some counts fall short.
   ``sector_lost`` and ``short_sector`` mean that sectors went unmeasured,
   which leaves the tallies of the swept sectors intact.
#. Read ``TALLY[i][k]`` for all lanes and counters.
#. Write 1 to ``COMMAND`` to clear the tallies, and 0xF to ``FLAGS``.
#. Write 1 to ``CTRL`` to release hold.

Each sweep adds 256 margin counts per track and lane. Sectors that arrive
during the read-out fill the free buffers and are swept after the hold is
released, so they count in the next measurement. Once both buffers are
full, further sectors go unmeasured and set ``sector_lost``.

Releases 1.0.1, 1.1, 1.2 and 1.3 have a fault in the order of sweeps, which
this procedure meets: when the buffer swept under hold fills again during
the read-out while the other waited full, the younger sweeps first after
hold is released, against the rule that the one filled first goes first.
Repeated measurements can then leave the waiting sector unswept, and no
flag reports it. Releases 1.1.1 (900 MHz) and 1.3.1 (1 GHz) carry the fix.
With an earlier release, write 2 to ``CTRL`` in step 6 (hold with capture
disabled), so that no sector fills during the read-out, and write 1 in the
last step as before.

Resets
------

Each domain can be reset alone while the other runs. Both resets are
asserted asynchronously and released inside the block through a
synchroniser, and a pulse must last at least one period of its clock.

- ``rst_smp_n`` stops capture and sweeps, empties both buffers, returns
  all registers to their reset values and lowers both status flags. The ring
  still passes frames, and the block answers ``NOT_READY`` until about
  150 ns after ``rst_smp_n`` rises. The tallies are cleared after the reset.
- ``rst_ring_n`` drives ``ring_out_frame`` and ``ring_out_data`` low, so
  this node passes no frame while it is in reset, and a frame in passage is
  cut. Frames arriving in the first 12 ``clk_ring`` cycles after
  ``rst_ring_n`` rises can also be lost. The SoC should reset the whole ring together, or
  send no frame during that time. A ring reset leaves capture and sweeps
  running.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block is fed on M9 at the SoC's
bump sites, which the block's sign-off configuration lists as feed points.
Until the SoC's bump map is known we assume this one (``flow/bumps.py``,
written out to ``signoff/solano_tme.bumps.toml``):

- each rail on a square grid of 50 um, VDD from (20, 15) and VSS from
  (45, 40) um of the block's corner, so the two grids sit half a pitch
  apart; a bump counts where its whole 16 um pad lies over the L, which
  gives 11 VDD and 7 VSS bumps;
- each pad feeds every M9 strap of its rail under it, modelled as three
  points 6 um apart along the strap (45 points on VDD, 24 on VSS), since
  M9 is thin and a single point would overstate the drop next to it;
- at least one bump over the capture buffers next to the inner corner and
  one over the tally memories beside them, the densest areas of the block
  at about 2.9 and 2.7 W/mm2 from the memories alone (the script stops
  otherwise);
- no drop in the SoC's grid above the bumps, and every bump at the same
  voltage.

The 24 VDD and 24 VSS straps on M9 are the supply pins of the LEF. The
abstract leaves them free of obstructions and obstructs no layer above M9,
where the block draws nothing, so the SoC can drop its vias anywhere on
them.

The static IR drop budget is 3% on each rail at the workload's power,
measured from the feed points, with 3.0 mW for each 256x64 memory and
1.8 mW for each 256x32 memory. The block is one level and uses the whole 3%
itself, so the SoC's drop up to the bumps is outside it. With the bump map
of ``signoff/solano_tme.bumps.toml`` the routed block dropped 0.91% on VDD
and 1.73% on VSS (measured, run 21), at 30.6 mW for the workload at TT. Both
figures rest on the memories' typical views and are estimates. A different
bump map from the SoC needs the drop measured again.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block with its memories
   * - LEF
     - the bounding box, the pins, and obstructions over the L up to M9
       with an opening around each signal pin and over each supply strap
   * - Liberty
     - timing models of modes ``func`` and ``shift`` at SS, TT and FF,
       written one corner at a time
   * - netlist
     - the routed netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one file per mode (``func`` and ``shift``)
   * - trunk plan
     - gate locations, and insertion delay and skew measured per region

``make handoff`` builds the views from the repository, and the note
Solano-TME hand-off views describes how each is made, and how each was read
back as the SoC would read it. The GDS holds the memories as empty cells,
to be merged with the SoC's memory layouts.

What rests on typical-only memory views
---------------------------------------

The platform gives the two memories (``fakeram_256x64``, four of them, and
``fakeram7_256x32``, three) one typical Liberty view, an abstract LEF and
no layout. Every corner reads the typical view with a derate of 10% early
and late. These figures therefore rest on it and are estimates:

- setup and hold at the memory pins, and every path from a memory's output,
  at SS, TT and FF alike, in sign-off and in the timing models (the
  capture buffers' reads and the tally read-modify-write paths);
- the clock arrival at the memories' clock pins, which the tree balances
  against a typical input capacitance;
- the memories' power, taken at 3.0 mW for each 256x64 and 1.8 mW for each
  256x32, and thus the power figure and the IR drop around the memories;
- DRC and LVS inside the memories, which have no cells to check; the GDS
  holds them empty, and LVS treats them as black boxes.

The SoC must time the block again with the memory vendor's corner views
before tape-out, and merge their layouts into the GDS.

Scan
----

In mode ``shift`` the tester holds ``scan_en`` at 1 and drives the 10 ns scan
clock on both clock ports. There are 16 chains, and chain 15 holds the
``clk_ring`` flops. In mode ``func`` the SoC ties ``scan_en`` to 0.
