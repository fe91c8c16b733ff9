Solano-TME release 1.1 ECO
==========================

Release 1.1 adds a clear of one lane's tally (``COMMAND.clear_lane``, see
the Solano-TME interface, sections Registers and Colliding requests) and
raises ``ID`` version to 2. The SoC has placed and routed the block from
release 1.0.1's abstract, so the change comes as a functional ECO on release
1.0.1's routed database. The ports, pins, outline and abstract stay as
released, and every released cell keeps its place.

The frozen design's RTL, model, testbench and scripts are unchanged, and
``make`` still rebuilds release 1.0.1's database from them. The change lives
in ``eco/`` as three patches (``rtl.patch``, ``model.patch``, ``tb.patch``)
that ``make patch-sources`` applies to a copy in ``build/patch/src``. The
ECO is a flow stage on the rebuilt database, and it has its own sign-off
configuration, ``signoff/solano_tme_eco.toml`` (level ``solano_tme-eco``),
with the same locked limits.

Register-level change
---------------------

The patch keeps the released one-bit flags ``clear_waiting_q`` and
``clear_start`` of the sequencer, so that the sweep launch, ``STATUS`` and
the tally gate's enable keep their released cones. A lane mask beside the
waiting flag says which lanes the waiting clear holds, and each tally
starts its clear only when its lane's bit is set at the start edge. Every
tally still pauses its ring read in the start cycle of any clear, as
released, so that the tally's queue and read logic keep their cones.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - register
     - clock
     - next state
   * - ``u_regs.clear_lane_q[2:0]`` (added)
     - ``u_cg_ring``
     - ``COMMAND`` written with bit ``1 + i`` set, as a one-cycle pulse
       like the released ``clear_request_q``
   * - ``u_seq.clear_lanes_q[2:0]`` (added)
     - ``clk_smp``, free
     - all ones at reset; the requested lanes at the edge after a clear
       starts; otherwise the mask ORed with the requested lanes
   * - ``u_seq.clear_waiting_q`` (changed cone)
     - ``clk_smp``, free
     - as released, with ``COMMAND.clear`` or any lane bit as the request
   * - ``u_tly[i].u_tally.clearing`` (changed cone)
     - ``u_cg_tally``
     - at a clear start, lane ``i``'s bit of the mask instead of 1
   * - ``u_regs.rdata_q[9:8]`` (changed cone)
     - ``u_cg_ring``
     - the read value of ``ID`` with version 2

The request flops stay in the register file behind ``u_cg_ring``, whose
enable is high while the access that writes them is served, and the
sequencer takes them with the ring gate's enable as it takes the released
``clear_request_q``. The mask sits in the sequencer on the free-running
clock, so that a clear written with the block idle and ``CTRL.hold`` set
is held and a waiting clear is released when it starts. A request flop
behind ``u_cg_tally`` would miss the first case, and a pending flop behind
``u_cg_ring`` would never be cleared in the second.

Patch
-----

``flow/eco_patch.py`` finds the changed ends in the synthesis of the
patched RTL (run with the released synthesis script and settings). An end
is changed when its cone reaches an added register, or when
``eco/plan.json`` names it for a changed constant (the two ``ID`` bits).
Each cone runs back to registers, macros and ports, which keep their names.
A net of a cone that reads no added register, and whose function a net of
the released cones already computes, is taken from the layout. The script
proves each such match over every value of the net's inputs (at most 16)
and copies the rest of each cone. It then moves each changed end onto its
new cone, keeping a chain of buffers that serves that end alone, and
removes the released cells that are left without loads.

.. list-table::
   :header-rows: 1

   * - figure (``build/patch/flow/13_patch/patch.json``)
     - value
   * - changed ends (12 register inputs)
     - 6 added registers, ``clear_waiting_q``, three ``clearing``,
       ``rdata_q[8]`` and ``rdata_q[9]``
   * - cells of the patched cones in the new netlist
     - 147
   * - nets of those cones taken from the layout
     - 29
   * - cells copied
     - 59 (28 in ``u_regs``, 11 in ``u_seq``, 14 in the tallies, 6 at the
       top)
   * - registers added
     - 6
   * - released cells removed
     - 23
   * - released ends moved onto a new cone
     - 6

The removed cells are ``_2054_``, ``hold8310``, ``rebuffer3572``,
``rebuffer3573``, ``rebuffer626``, eleven ``u_regs`` gates of the old
``ID`` read path, two ``u_seq`` gates of the old waiting flag, and five
tally gates of the old clear start. They are listed in the ``[frozen]``
table with the added flops.

Scan
----

The six added flops are scan flops (``SDFHx1``) on their unit's clock, with
the scan enable of the nearest released flop of that clock. Before the
patch, chains 0 to 14 held 582 or 583 ``clk_smp`` flops (eight chains of
582). Each added flop goes into its own chain of 582, so the chains then
hold 582 or 583 flops (two of 582), and each of those six chains inverts
once more, since every scan flop inverts.

Within a chain the flop goes to the link with the shortest detour, over
all six flops together, among the links whose new wire loads no output of
a lane's datapath: the flop before the link lies outside the lanes' paths
or reaches the next scan input through a buffer of its own. The first
layout took the link after ``u_lane[2].u_path.u_bm.metric[235]``, whose
output feeds the ACS compare, and the 88 um scan wire on it cost 12 ps of
SS setup slack there. A link longer than 20 um also starts with a
``BUFx2`` beside the flop before it.

.. list-table::
   :header-rows: 1

   * - flop
     - chain
     - inserted between
   * - ``u_regs.clear_lane_q[0]``
     - 13
     - ``u_regs.rdata_q[5]`` and ``u_regs.rdata_q[4]``
   * - ``u_regs.clear_lane_q[1]``
     - 7
     - ``u_lane[2].u_path.u_acs.group[1]`` and
       ``u_lane[2].u_path.u_surv.decision_a``, behind a buffer
   * - ``u_regs.clear_lane_q[2]``
     - 4
     - ``u_regs.lane_offset_q[2][7]`` and ``lane_offset_q[2][3]``
   * - ``u_seq.clear_lanes_q[0]``
     - 6
     - ``u_lane[1].u_path.u_bm.metric[23]`` and
       ``u_lane[1].u_path.u_acs.path_metric[16]``, behind a buffer
   * - ``u_seq.clear_lanes_q[1]``
     - 14
     - ``u_lane[1].u_path.u_class.u_check_a.register[1]`` and
       ``u_lane[1].u_path.u_class.u_true_a.register[4]``, behind a buffer
   * - ``u_seq.clear_lanes_q[2]``
     - 0
     - ``u_capture.write_data[2]`` and
       ``u_lane[0].u_path.u_bm.expected_b[24]``, behind a buffer

Layout
------

``make patch-gds`` runs the ECO on ``build/flow/final``:

1. ``13_patch`` removes the fill, applies the edits, and starts each new
   cell at the mean place of the cells it connects to, in its unit's region.
   The released cells are locked while the new ones are legalized, and the
   stage stops if any released cell moved. The wires of every net that
   gained or lost a pin are removed, the router routes them again
   incrementally, and fill is placed again.
2. ``13_patch_signoff`` times the patched layout with sign-off's own
   extraction, both modes at SS, TT and FF.
3. ``14_patch_hold`` runs the released hold round on it over every end of
   both modes. Any end that sign-off found short of the 10 ps margin at TT
   and FF, or of zero at SS, gets delay in front of it, and slew and load
   misses are repaired. ``flow/eco_patch_hold.tcl`` is the released
   ``flow/eco.tcl`` with one change: every placed cell is locked before
   the repair rather than after it, since the buffer insertion shifted 18
   released cells along their rows in the first ECO layout.
4. ``15_patch_gds`` writes the GDS.

Frozen table and targets
------------------------

The ECO configuration compares the final ECO layout with release 1.0.1's
final DEF and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree``. Its ``except`` list names the 23 removed
cells and the 6 added flops. The targets were set from the patch's
synthesized size before the first ECO sign-off run:

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - where
   * - ``cells_moved``
     - 0
     - goal of the ECO configuration
   * - ``cells_added``
     - at most 294, twice the 147 cells of the patched cones
     - goal of the ECO configuration
   * - abstract
     - equal to release 1.0.1's, pin for pin and obstruction for
       obstruction
     - ``make handoff``
   * - timing models
     - every arc within 1% or 0.5 ps of release 1.0.1's, or explained
     - ``make handoff``

Every locked limit holds as for release 1.0.1, including the 10 ps FF hold
margin, and so do the project's own checks. Run 23, the ECO
configuration's record run, measured ``cells_moved`` 0 and ``cells_added``
71 (59 copied cells, 6 flops, 4 scan link buffers and 2 buffers of the hold
round), with 23 cells removed, none resized and 206 nets routed again.
