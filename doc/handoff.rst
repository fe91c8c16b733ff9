Solano-TME hand-off views
=========================

The SoC takes the routed block as a set of views, which ``make handoff``
writes into ``build/handoff/`` from the final database of the layout flow
(``build/flow/final``). The target builds that database first through
``make gds``, and every view is written again whenever the database
changes. It ends with a check that reads each view back as the SoC would,
and ``make handoff-bad`` shows that this check fails on faulty copies.

Release 1.1 ships the views of the ECO's database (``build/patch/flow/final``),
made from release 1.0.1's rebuilt database by ``make patch-gds`` (the
Solano-TME release 1.1 ECO plan). ``make handoff`` writes them into
``build/handoff/`` and, in the same run, release 1.0.1's views from the
rebuilt release database into ``build/handoff-1.0.1/``, and holds the two
sets against each other (below). The same run writes the 1 GHz grade's
views into ``build/1ghz/handoff/`` and holds the grade's abstract against
release 1.1's (section The 1 GHz grade), and release 1.3's views, those of
the grade's metal-only ECO, into ``build/1ghz/handoff-1.3/``, held against
the grade's (section Release 1.3). Release 1.0.1's views came from the
database of run 21, whose layout is that of release 1.0 (run 19). The
figures below come from run 24, the release run of release 1.1 (a clean
clone of commit 05e8d2c), unless another run is named. Its ECO layout,
netlist, abstract and timing models hash the same as those of run 23.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``solano_tme.gds``
     - the routed block, with the memories as empty cells
     - copy of the flow's GDS
   * - ``solano_tme.lef``
     - abstract with the bounding box, the signal pins on their layers,
       ``VDD`` and ``VSS`` on the M9 straps, and obstructions over the L
       up to M9, open around each pin
     - the router's abstract writer, then ``flow/handoff.py lef``
   * - ``solano_tme.v``
     - the final netlist, scan chains stitched
     - copy of the flow's netlist
   * - ``solano_tme_ss.spef``, ``solano_tme_ff.spef``
     - parasitics of the routed block
     - extraction with the platform's rules after its RC setup
   * - ``solano_tme_func_ss.lib``, ``solano_tme_func_tt.lib``,
       ``solano_tme_func_ff.lib``
     - timing model of the block in mode ``func``
     - the timer's model writer, one corner a session
   * - ``solano_tme_shift_ss.lib``, ``solano_tme_shift_tt.lib``,
       ``solano_tme_shift_ff.lib``
     - timing model of the block in mode ``shift``
     - the timer's model writer, one corner a session
   * - ``solano_tme_func.sdc``, ``solano_tme_shift.sdc``
     - the constraints of each mode
     - the timer's SDC writer, from ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
   * - ``trunk.txt``
     - regional gate cells and their places, insertion delay and skew per
       region at SS and FF, and the clock targets
     - ``flow/handoff.py trunk`` from the clock report of the final database

How they are made
-----------------

``flow/handoff.tcl`` runs eight layout sessions, each with one corner
loaded. Each extracts the routed database, writes the SPEF and reads it
back into the timer before the constraints are read.

- The two mode sessions (SS) read the project's constraints of ``func`` and
  ``shift`` and write the mode SDC views. The mean-arrival helper of those
  constraints is resolved there to one reference register per clock
  (``-reference_pin``), so the views read without it. The written files
  carry no comments, and the reason for each exception stands in
  ``constraints/``. They name pins inside the block and apply to the flat
  netlist with its SPEF.
- ``flow/handoff.py boundary`` cuts each mode's SDC view to its port
  constraints. It leaves out every command that names a pin or cell inside
  the block (14 crossing exceptions in ``func``, none in ``shift``), the
  port drivers, and the reference pins, so that the port delays count from
  the clock ports. Both copies are in ``build/handoff/work/``.
- The six model sessions (each mode at SS, TT and FF) read that copy with
  the derates, write the mode's timing model, and note the flat slack
  through each port for the check. With several corners loaded, a model
  writer takes the slow clock-to-output at every corner, so each model has
  a session of its own. Without drivers in the constraints, OpenROAD's
  writer does not count a driver's delay into every arc either.
- The functional SS and FF sessions also write the SPEF views. The platform
  has one set of extraction rules, so the two carry the same wiring, and the
  corners differ through their Liberty.
- The abstract writer blocks every layer over the whole bounding box, the
  notch and the pins included. ``flow/handoff.py lef`` cuts each
  obstruction to the die outline from the final DEF, which leaves two
  rectangles per layer, (0, 0) to (262.44, 65.61) and (0, 65.61) to
  (131.22, 131.22). It then opens the obstruction of each signal pin's
  layer from the pin's inner end to the outline, as wide as the pin plus
  the layer's largest spacing (0.072 um on M4 to M7) on each side. It
  leaves the M9 supply straps uncovered, and drops the obstruction of the
  Pad layer, on which the block draws nothing. The ``VDD`` and ``VSS`` pins
  are moved after the signal pins, where a database built stage by stage
  has them. A database read from a DEF, such as release 1.3's, lists them
  first, and its abstract would differ from the last release's in order
  alone. The technology LEF has no
  overlap layer, so the LEF's size stays the bounding box of 262.44 x
  131.22 um. The integration notes say how the SoC places its front end in
  the notch.
- The trunk plan comes from ``make clock-measure`` on the final database
  with extracted parasitics, judged against ``flow/clock_targets.json``. A
  missed target is marked MISSED in ``trunk.txt`` and does not stop the
  hand-off, while a figure that cannot be computed does. Gate places are
  read from the final DEF. The same run writes the plan as the table of the
  integration notes.

Timing models
-------------

The models hold the port-to-register and register-to-port arcs of their
mode, ``scan_en`` at 0 in ``func`` and at 1 in ``shift``. Their delays are
nominal: the SoC applies its own derates to them, as the check below does
with the block's 5%. The crossing exceptions between ``clk_ring`` and
``clk_smp`` lie inside the block, so the writer's warning that it leaves
out exceptions with ``-to`` touches no port path. The memories have a
typical view only, so every arc through them is an estimate.

- The reset inputs have a bound of 1 ns that counts without clock latency,
  and their hold check is cut. A model's arc counts from its clock pin, so
  at the SoC the model reads their setup 140 to 255 ps better than flat
  timing. The SoC keeps the reset's bound from the flat netlist, where it
  has 786.1 (``rst_ring_n``) and 942.0 (``rst_smp_n``) ps of slack at SS.
- ``scan_en`` is a constant in both modes, so flat timing leaves it
  untimed, while the models keep an arc for it. That checks more at the SoC,
  never less.

Read back as the SoC would
--------------------------

``make handoff`` ends with ``flow/handoff.py check``, which fails the target
on any fault. On run 24 it passed all 35 items for release 1.1's views and
all 35 for release 1.0.1's, written in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - every view present and not empty
     - 14 of 14, from 2.8 kB (``trunk.txt``) to 110 MB (GDS)
   * - each Liberty file read in a fresh OpenSTA session
     - 6 of 6, each one library with the one cell ``solano_tme``
       (128 pins and buses)
   * - the LEF read by OpenROAD with the technology LEF
     - 262.44 x 131.22 um, 125 pins, 367 obstruction rectangles, all inside
       the die outline
   * - the LEF's pins against the netlist's ports
     - the same 123 signal pins with the same directions, and ``VDD``
       (power) and ``VSS`` (ground)
   * - the LEF on an empty top in OpenROAD: a 403.2 x 259.2 um die with the
       platform's tracks, the block placed at (57.6, 57.6) on every layer's
       track grid, and a wrapper whose ports carry the block's names
     - the instance covers its bounding box, and each of the 123 signal
       pins is joined to the top's port of its name and touches the outline
       of the L on a layer from M2 to M7
   * - the GDS in KLayout, placed on an empty top at the same place
     - one top cell ``solano_tme`` of 262.44 x 131.22 um from (0, 0); all
       125 LEF pins labelled by name over drawn metal inside their LEF
       shapes; the top written and read back with the block once, at its
       place; the two memory cells without shapes
   * - the GDS against the LEF
     - see the section below
   * - each SPEF on the final netlist in OpenSTA
     - read without a warning, every driver annotated except 37
       outputs that drive no load (unused adder carries and sums)
   * - each mode SDC on the final netlist with the SS Liberty
     - no warning, clocks ``clk_smp`` and ``clk_ring`` in ``func``,
       ``scan_clk`` in ``shift``
   * - each model in a wrapper top with its mode's port constraints, against
       flat timing of the netlist with its SPEF at the same corner and with
       the same constraints; a port whose slack reads more than 2 ps better
       in the model fails
     - see the table below
   * - ``make handoff-bad``
     - all nine faults reported (empty trunk plan, missing FF SPEF, Liberty
       cut short, an SDC naming a missing pin, the LEF before the notch was
       cut and with a pin renamed, a fast model that is the slow one
       renamed, a GDS pin label renamed, a GDS shape in the notch), and the
       two faults of the scratch top below

The models against flat timing, model minus flat over the 118 data ports,
the reset inputs left out:

.. list-table::
   :header-rows: 1

   * - model
     - setup, model minus flat (ps)
     - hold, model minus flat (ps)
   * - ``solano_tme_func_ss.lib``
     - -0.5 to +0.4
     - -0.6 to +0.0
   * - ``solano_tme_func_tt.lib``
     - -0.5 to +0.1
     - -0.4 to +0.0
   * - ``solano_tme_func_ff.lib``
     - -0.5 to +0.1
     - -0.3 to +0.0
   * - ``solano_tme_shift_ss.lib``
     - -33.0 to +0.0
     - -32.6 to +0.0
   * - ``solano_tme_shift_tt.lib``
     - -21.7 to +0.0
     - -21.6 to +0.0
   * - ``solano_tme_shift_ff.lib``
     - -14.2 to +0.0
     - -14.1 to +0.0

The functional models match flat timing within 1 ps. The shift models are
up to 33 ps pessimistic on the scan ports at SS, and never
optimistic. A fast model that was the slow one renamed, as a session with
both corners loaded would write it, read up to 164.7 ps better on hold
than flat timing (``make handoff-bad``).

A scratch top
-------------

``make handoff`` then places the block on an empty top, as the SoC would
(``flow/top_route.py`` and ``flow/top_route.tcl``). The top is a 403.2 x
259.2 um die with the platform's tracks and the block at (57.6, 57.6). It
has one port per signal pin, 8 um out from the pin on the pin's layer, so
the sample, clock and reset ports lie inside the notch facing their pins,
the ring ports below the south edge and the status and scan ports west of
the west edge. Each session is judged by ``flow/top_route.py judge``, which
fails on a result it cannot read.

.. list-table::
   :header-rows: 1

   * - session
     - pass condition
     - result
   * - the router: global and detailed route on M2 to M7
     - no global overflow; no detailed-route violation; every signal net
       traced through its wires and vias from its port to the block's pin;
       every M9 shape of ``VDD`` and ``VSS`` free of obstructions on M9
       and above
     - no overflow, no violation, 123 of 123 nets, 24 VDD and 24 VSS
       shapes free
   * - OpenROAD's global router, with the block one row higher at (57.6,
       57.87), where the integration notes ask for that router
     - no global overflow
     - no overflow
   * - OpenROAD's legalizer: 66 flops, one before each sample input,
       started 8 um out from the pins, with the abstract as it is
     - recorded, not judged
     - 0 of 66 inside the notch, none over the L
   * - the same with the L on an overlap layer in copies of both LEFs
     - every flop inside the notch, none over the L, ``check_placement``
       passes
     - 66 of 66 inside the notch, none over the L, legal

Release 1.0's abstract failed the router's session on three conditions
(run 20): one spacing violation where two of its obstruction rectangles
met 6 nm from ``stat_overflow``, and all 48 supply shapes under
obstructions. At (57.6, 57.6) OpenROAD's global router overflows 41 times,
on the 33 nets of the notch's south edge, with either abstract. Run 20
traces that to the router's rule for the side a block pin faces, and shows
that no shape of the abstract changes it.

``make handoff-bad`` also feeds the scratch top an abstract whose
obstructions close in to 10 nm of ``smp_data[40]`` (2 detailed-route
violations, fails), and a routed top with the wires of ``smp_data[40]``
removed (that net not routed, fails). ``make top-pictures`` draws
OpenROAD's congestion map at the notch's inner corner and the front-end
flops placed in the notch.

The GDS against the abstract
----------------------------

The GDS read-back also holds every drawn shape on M1 to M9, flattened
through the cells, to the L and to the LEF: each must lie inside the L and,
on its own layer, under an obstruction or a pin, and no layer may hold a
shape in the notch. The metal is drawn on datatype 0 and, for the pins, 251.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - outside the L
     - outside obstructions and pins
   * - M1
     - 1,663,733
     - 0
     - 0
   * - M2
     - 814,013
     - 0
     - 0
   * - M3
     - 579,420
     - 0
     - 0
   * - M4
     - 214,558
     - 0
     - 0
   * - M5
     - 109,604
     - 0
     - 0
   * - M6
     - 38,653
     - 0
     - 0
   * - M7
     - 16,055
     - 0
     - 0
   * - M8
     - 859
     - 0
     - 0
   * - M9
     - 510
     - 0
     - 0

All 46 layer and datatype pairs of the GDS are clear of the notch. A copy
with a 1 um square drawn on M3 in the notch fails on both counts
(``make handoff-bad``).

Against release 1.0.1's views
------------------------------

A top placed and routed from release 1.0.1's abstract must stand with
release 1.1, so ``flow/view_compare.py`` holds the ECO's abstract and
timing models against release 1.0.1's, written in the same run:

- The abstract must equal release 1.0.1's in its header, in every pin's
  shapes and in every obstruction shape.
- Every table of every arc of the six models must lie within 1% or 0.5 ps
  of release 1.0.1's, at the index points that both tables share, or the
  arc must be explained in ``eco/model_differences.json`` with a bound on
  its change.

The abstract came out equal: 125 pins and 367 obstruction shapes. Of the
598 tables of each ``func`` model and 590 of each ``shift`` model, all lie
within the bound but those of two scan inputs, whose wires the ECO did not
move while its incremental route moved wires beside them:

.. list-table::
   :header-rows: 1

   * - arcs
     - largest change
     - cause
   * - ``scan_in[12]`` setup and hold, both modes
     - +2.1 / -1.9 ps at SS, +0.9 / -0.8 ps at FF
     - 0.35 fF more coupling on ``net3512`` (9.68 to 10.03 fF at SS)
   * - ``scan_in[8]`` setup and hold, both modes
     - +0.9 / -0.8 ps at SS, +0.6 ps at FF
     - 0.20 fF more coupling on its path (0.12 fF on ``net3323``)

The comparison holds only the abstract and the models. The other views
change with the layout and are not compared: the netlist and SPEF carry
the patch, and in run 24 the mode SDC views name other reference pins (the
port registers nearest the port registers' mean arrival, which moved by
0.1 ps), and the trunk plan's figures moved by at most 0.7 ps.

``make handoff-bad`` gives the comparison an abstract with one pin moved
by 0.072 um and a fast model with one delay table 5% slower, and it fails
on both.

The 1 GHz grade
---------------

The 1 GHz grade is a second layout of release 1.1's sources with
``clk_smp`` at 1,000 ps (``make GRADE=1ghz gds``). It must drop into a top
placed and routed from release 1.1's abstract. ``make handoff`` writes its
14 views from its final database (``build/1ghz/flow/final``) into
``build/1ghz/handoff/`` with a make of that grade
(``make GRADE=1ghz handoff-views``). They are made and read back as above,
with the same 35 items and the same scratch top. Three inputs follow the
grade and not the database:

- The SDC views declare ``clk_smp`` at 1,000 ps, because the functional
  constraints take the period from the grade's make. The models are
  written from these views.
- The trunk plan is judged against the grade's clock targets
  (``flow/clock_targets_1ghz.json``), which hold the port registers within
  50 ps of their mean.
- The regions of the trunk plan come from the grade's own floorplan
  (``build/1ghz/flow/2_floorplan/plan.json``).

``make handoff-views`` stops on a flow folder of another grade than its
own, so a grade's database cannot be written out with the 900 MHz
constraints and targets.

``flow/pin_compare.py`` then holds the grade's abstract against release
1.1's, written in the same run:

- The header must be equal, the size of 262.44 x 131.22 um included.
- Every pin must have the same direction, use, layers and shapes, the
  ``VDD`` and ``VSS`` straps included.
- Along each edge of the L, the signal pins must come in the same order.
  The script takes the outline from the obstructions of the layers that
  carry no pin, since those of a pin layer are opened around the pins,
  and sorts the pins that touch each edge along it.

Release 1.1's abstract has its 123 signal pins on four of the six edges:

.. list-table::
   :header-rows: 1

   * - edge
     - faces
     - pins
   * - west edge, x = 0
     - west
     - 35
   * - south edge, y = 0
     - south
     - 20
   * - notch's south edge, y = 65.61
     - north
     - 33
   * - notch's west edge, x = 131.22
     - east
     - 35

The check writes one line per difference into
``build/1ghz/handoff/work/pins.txt`` and exits with 1, or with 2 when it
cannot read an abstract. Where every pin's shapes are equal, the order is
equal too, so the order check adds the edge and the place at which a
changed abstract first departs from release 1.1's.

The grade's timing models, netlist, SPEF, SDC views, trunk plan and GDS
come from another layout at another period, so they are not compared with
release 1.1's. The obstructions are compared only through the outline
that they give, since the rest follows from the outline and the pins.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - the grade's views read back
     - 35 of 35 items (run 27)
   * - the grade's scratch top
     - 123 of 123 nets routed, no overflow, no violation (run 27)
   * - the grade's abstract against release 1.1's
     - 125 pins equal, order equal on the four edges with pins; the LEF
       is byte for byte release 1.1's (run 27)

``make handoff-bad`` gives the pin check the grade's abstract with
``smp_data[40]`` moved by 0.072 um along its edge, with ``smp_data[40]``
and ``smp_data[41]`` swapped, and no abstract at all. The first fails on
the pin's shapes, the second on the order along the notch's south edge
and on both pins' shapes, and the third exits with 2.

Release 1.3
-----------

Release 1.3 is a metal-only ECO of the 1 GHz grade
(``make GRADE=1ghz metal-gds``). It keeps release 1.2's cells in their
places and wires spare cells on M1 to M4 for ``FLAGS.clear_done`` and
``ID`` version 3. ``make handoff`` writes its 14 views from the ECO's final
database (``build/1ghz/eco/flow/final``) into ``build/1ghz/handoff-1.3/``
with a make of the grade, so the SDC views, clock targets and trunk regions
are the grade's, as above. ``make handoff-views`` takes the ECO's flow
folder as a flow of the 1 GHz grade and of no other. The views are read
back with the same 35 items and the same scratch top.

Two checks then hold release 1.3 against release 1.2, both written in the
same run:

- The abstract must equal release 1.2's byte for byte (``cmp``). A metal
  change moves no pin and no outline, so any difference fails the target.
- Every table of every arc of the six models must lie within 1% or 0.5 ps
  of release 1.2's, or the arc must be explained in
  ``grade/eco/model_differences.json`` with a bound on its change
  (``flow/view_compare.py``, as for release 1.1).

The first ``make handoff`` on the ECO's first layout wrote an abstract
whose ``VDD`` and ``VSS`` pins came before the signal pins, with every
line otherwise equal, since the ECO's database is read from a DEF.
``flow/handoff.py lef`` now writes the supply pins last. The LEF is then
byte for byte release 1.2's, and release 1.0.1's, 1.1's and 1.2's
abstracts came out unchanged.

Only the coupling of the ECO's new wires reaches the ports. Three ports
moved beyond the bound, each through a net that kept its own wire:

.. list-table::
   :header-rows: 1

   * - arcs
     - largest change
     - cause
   * - ``rst_smp_n`` recovery (setup arc), both modes
     - -2.1 ps at SS, -1.4 ps at TT, -1.0 ps at FF
     - 0.93 fF more coupling on ``clk_free_cap5750``, the free-running
       clock of ``u_rst_smp.stage_q[0]``, from ``eco_chain3`` and
       ``net7990``, so the clock arrives 1.4 ps later with 2.4 ps more
       slew
   * - ``scan_in[10]`` setup and hold, both modes
     - +1.4 / -1.3 ps at SS, +1.0 / -0.9 ps at FF
     - 0.51 fF more coupling on ``net4150`` from ``eco_clear_done_far``
   * - ``smp_valid`` setup, both modes, and hold in ``func``
     - +1.4 / -1.3 ps at SS, +0.8 / -0.7 ps at FF
     - 0.87 fF more coupling on ``port_net8066`` from ``eco_chain11_in``

The coupling figures are those of the SS extraction of the hand-off
sessions. Every other table of the 598 of each ``func`` model and 590 of
each ``shift`` model lies within the bound. The largest change among them
is 1.34 ps, within 1% of its value. The netlist, SPEF, SDC views, trunk
plan and GDS carry the ECO and are not compared.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - release 1.3's views read back
     - 35 of 35 items
   * - release 1.3's scratch top
     - 123 of 123 nets routed, no overflow, no violation
   * - release 1.3's abstract against release 1.2's
     - byte for byte equal
   * - release 1.3's models against release 1.2's
     - within the bound, or one of the three explained arcs above

These figures come from ``make handoff`` after that change, on the ECO's
layout whose final DEF hashes 7bf0d8f4... A later layout of the ECO can move the
coupling, and the explained list must then be drawn again from its
comparison.

``make handoff-bad`` gives ``cmp`` release 1.3's abstract with
``smp_data[40]`` moved by 0.072 um, and the comparison a fast model with
the first ``cell_rise`` table of ``stat_overflow`` 5% slower. Both fail.

Not read back
-------------

- Timing of the flat netlist with the SPEF views at a top with the SoC's
  wiring. ``make final-timing`` times the netlist with sign-off's SPEF and
  with the router's own, one mode and corner a session, in the block alone.
- DRC of the top beyond the detailed router's own checks on the scratch
  top. The memories stay empty cells in the GDS, since the platform draws
  no layout for them.
- The front-end flops on the scratch top were placed, not routed.
