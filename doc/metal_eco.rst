Solano-TME release 1.3 metal-only ECO
=====================================

Release 1.3 adds the sticky flag ``FLAGS.clear_done`` (bit 4, W1C) and
raises ``ID`` version to 3 on the 1 GHz grade (see the Solano-TME interface,
sections Registers and Colliding requests). The grade's base layers stay
exactly as released in 1.2: the change is built from the grade's spare
cells, with the same cells in the same places, fill included, and new
wiring on M1 to M4 only. The 900 MHz grade stays release 1.1.

The RTL, model and testbench changes are patches in ``grade/eco/``, applied
after release 1.1's to a copy in ``build/1ghz/eco/src`` by
``make GRADE=1ghz metal-sources``. Release 1.2's sources and scripts are
unchanged, and ``make GRADE=1ghz gds`` still rebuilds its final layout, whose
DEF must match ``grade/eco/start.sha256`` before the ECO starts. The ECO has
its own sign-off configuration, ``signoff/solano_tme_1ghz_eco.toml`` (level
``solano_tme_1ghz-eco``), which includes the grade's locked limits.

Register-level change
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - register
     - clock
     - next state
   * - ``u_seq.clear_running_q`` (added)
     - ``clk_smp``, free
     - ``STATUS`` bit 5 (a clear starting or any tally clearing), one cycle
       late, with no reset
   * - ``u_seq.flags_q[4]`` (added)
     - ``clk_smp``, free
     - 0 in reset. Set when ``clear_running_q`` is 1 and bit 5 is 0, kept
       otherwise unless the W1C pulse of bit 4 is taken
   * - ``u_regs.flag_clear_q[4]`` (added)
     - ``u_cg_ring``
     - ``FLAGS`` written with bit 4 set, as a one-cycle pulse like bits 0
       to 3, taken by the sequencer with the ring gate's enable
   * - ``u_regs.rdata_q[4]`` (changed cone)
     - ``u_regs`` local gate
     - the read value of ``FLAGS`` gains bit 4
   * - ``u_regs.rdata_q[8]`` (changed cone)
     - ``u_regs`` local gate
     - the read value of ``ID`` with version 3

Spare cells used
----------------

The synthesis of the 1.3 RTL (the grade's script and settings) is the
reference of sign-off's equivalence, and its three new registers and two
changed read-data inputs are the function to build. ``grade/eco/plan.json``
maps them onto spare cells by hand, as a short readable netlist: each used
spare with the net on each of its pins. The 1.3 synthesis itself is not
copied. Each new term goes into the released net that it changes, and the
released decode nets are reused:

- ``rdata_q[4]`` takes ``OAI21(NAND2(read, FLAGS), clear_done_n, X4)``,
  where ``X4`` is the input of the released inverter that drove the D pin,
  so the released read value passes unchanged and bit 4 of ``FLAGS`` is
  added.
- ``rdata_q[8]`` takes ``NAND2(X8, NAND2(read, ID))`` in the same way.
- ``flag_clear_q[4]`` takes ``AO22`` of the released write-data-and-reset
  net of bit 4 and the released ``FLAGS`` write decode, both pairs the same,
  which makes an AND2.
- ``clear_running_q`` takes an inverter of the released net that is low
  while a clear runs, and ``flags_q[4]`` an ``AO22`` of the released reset
  net with the set and keep terms, which three NOR2 gates build from the
  spare flops' outputs and the ring gate's enable flop.

The spare flops have no reset pin, so the synchronous reset of
``flags_q[4]`` and ``flag_clear_q[4]`` is built in logic from released reset
nets, as the design's own flops have it. ``clear_running_q`` needs no reset,
since its input is 0 from the second cycle of a reset.

``flow/metal_eco.py`` checks the plan before any layout work. Each reused
net is proved over every value of its inputs: ``u_regs._0099_`` (a read that
loads the read value, 7 inputs), ``u_regs._0201_`` (the ``FLAGS`` decode,
16 address bits), ``u_regs._0213_`` (the ``ID`` decode), ``net3873`` (no
clear running, 4 inputs) and ``net2427`` (the ``clk_smp`` reset released).
Each changed register's next state is then compared with the synthesis of
the 1.3 RTL, over every value of its inputs for the three new registers (20,
4 and 9 inputs) and over 16,384 random values for the two read-data inputs
(37 and 34 inputs), with the access address drawn mostly from the mapped
registers. Sign-off's equivalence check proves the whole netlist.

.. list-table::
   :header-rows: 1

   * - group
     - used
     - left
   * - RING
     - 1 flop, 3 NAND2, OAI21, AO22
     - 3 flops, 3 NOR2, 3 inverters, AOI21, XOR2, buffer
   * - SEQ
     - 2 flops, 3 NOR2, 3 inverters, AO22, buffer
     - 2 flops, 3 NAND2, AOI21, OAI21, XOR2
   * - LANE1
     - buffer (scan repeater of chain 11)
     - 17
   * - CAP, LANE0, LANE2, TALLY
     - none
     - 18 each

The RING group takes the read path and the ``FLAGS`` write pulse, and the
SEQ group the two sequencer registers. The SEQ group is the one that takes
any overflow of the RING group, since it stands 45 um away on the same side
of the block. The scan repeaters of the two long links (see Scan) use the
SEQ group's buffer and inverter pair and the LANE1 group's buffer.

Changed nets
------------

Before mapping, every released net that the plan changes was listed with
its layers from release 1.2's final DEF. A net that gains pins keeps its
released wiring, and the router adds one branch from its kept pin nearest
the new pins, on M2 to M4. Five of these nets also run on M5 to M7, and
their wiring there is untouched. A net that loses its only load loses its
wiring, and a scan link that moves to a spare flop is routed again from its
driver, which owns nothing else.

.. list-table::
   :header-rows: 1
   :widths: 18 16 28 38

   * - net
     - layers
     - change
     - branch from
   * - ``u_regs._0099_``
     - M1 to M3
     - gains two NAND2 inputs (RING)
     - ``u_regs._0823_/A1``, 5.8 um
   * - ``u_regs._0139_``
     - M1 to M5
     - gains two AO22 inputs (RING)
     - ``u_regs._0586_/Y``, 4.1 um
   * - ``u_regs._0201_``
     - M1 to M3
     - gains a NAND2 input (RING)
     - ``u_regs._0648_/Y``, 11.4 um
   * - ``u_regs._0203_``
     - M1 to M4
     - gains two AO22 inputs (RING)
     - ``u_regs._0650_/Y``, 11.8 um
   * - ``u_regs._0213_``
     - M1 to M3
     - gains a NAND2 input (RING)
     - ``u_regs._0661_/A``, 9.5 um
   * - ``u_regs._0387_``
     - M1, M2
     - gains the OAI21 input (RING)
     - ``u_regs._0835_/A``, 2.9 um
   * - ``u_regs._0410_``
     - M1 to M3
     - gains a NAND2 input (RING)
     - ``u_regs._0857_/Y``, 6.5 um
   * - ``net3873``
     - M1 to M7
     - gains the inverter input (SEQ)
     - ``u_regs._0836_/C2``, 44.3 um
   * - ``_0513_``
     - M1 to M3
     - gains a NOR2 input (SEQ)
     - ``u_cg_ring._02_/A``, 37.5 um
   * - ``net2427``
     - M1 to M5
     - gains two AO22 inputs (SEQ)
     - ``u_seq._233_/A1``, 4.6 um
   * - ``net349``, ``net408``
     - M1 to M5
     - scan enable leaves, gain the spare flops' SE
     - the nearest released SE pin, 0.4 and 4.3 um
   * - ``u_regs._0388_``, ``u_regs._0411_``
     - M1 to M4, M1 to M3
     - lose the D pins of ``rdata_q[4]`` and ``rdata_q[8]``
     - wiring removed
   * - ``net7990``, ``net8534``, ``net8737``
     - M1 to M3
     - scan links split for the three spare flops
     - routed again from their hold buffers
   * - 17 tie nets
     - M1 to M4
     - lose every spare input
     - wiring removed, the tie cells stay placed

The spares, their ties and tie nets are dont_touch in the released
database. The ECO works on the DEF in a scratch session, in which only the
nets it routes are open to the router, so nothing else can be touched.

Scan
----

Each used spare flop is stitched into a chain in metal, with SI from a
chain neighbour and SE from the nearest scan enable leaf. Chains 3 and 11
held 582 flops and the other ``clk_smp`` chains 583, so the two SEQ flops
go into chains 3 and 11 and the RING flop into chain 10, which then holds
584. Every link chosen ends on a hold buffer that drives the next scan
input alone, so the split link is routed again whole from that buffer.

.. list-table::
   :header-rows: 1

   * - flop
     - chain
     - inserted after
     - before
   * - ``spare_seq_flop_0``
     - 3
     - ``hold8567`` (after ``u_lane[0].u_path.u_acs.path_metric[158]``)
     - ``u_lane[0].u_path.u_bm.metric[360]``
   * - ``spare_seq_flop_1``
     - 11
     - ``hold9314`` (after ``u_lane[1].u_path.u_bm.metric[505]``)
     - ``u_lane[1].u_path.u_bm.metric[432]``
   * - ``spare_ring_flop_0``
     - 10
     - ``hold9111`` (after ``u_lane[2].u_path.u_class.lane_busy``)
     - ``u_regs.lane_offset_q[1][10]``

Chains 3 and 11 run through the lanes, 100 to 130 um from the SEQ group.
On the first ECO layout both long links missed the 320 ps slew limit at SS
(up to 723 ps, run 30), because a spare flop's output drove them. The links
now leave through the SEQ group's BUFx4 (chain 11, which also carries
``clear_done`` to the RING group) and its INVx1 and INVx4 pair (chain 3),
and chain 11's incoming link starts from the LANE1 group's BUFx4 beside its
hold buffer.

Layout
------

``make GRADE=1ghz metal-gds`` runs the ECO on ``build/1ghz/flow/final``:

1. ``16_metal_edits`` checks the start DEF's hash, proves the reused nets,
   compares the changed registers with the synthesis of the 1.3 RTL and
   writes the connection edits, the routing scope and the new chain table.
2. ``16_metal_route`` reads the released DEF, applies the edits and takes
   the wiring off the nets that lose every load. Every net outside the
   routing scope becomes a special net, with its wires and vias as special
   shapes of exactly their size inside the window that the routed nets span
   (20 um around their pins), so the router can move nothing else. A
   joined net keeps only its kept pin and its new pins for the session, and
   its released wiring stays beside it as a special stand-in net, without
   the shapes on the kept pin. The global and detailed routers then route
   the 32 nets on M2 to M4, with M1 only for pin access.
3. ``flow/metal_splice.py`` writes the routed nets' wiring into the
   released DEF with the new connections: new nets whole, joined nets with
   their released wiring and the new branch, leaving out any segment or via
   that repeats the released wiring exactly.
4. ``17_metal_final`` reads the spliced DEF, checks that every supply pin is
   connected and every loaded net has wiring, and writes the database, DEF
   and netlist. ``18_metal_gds`` writes the GDS.

The router's own detailed routing does not close on a routed block, since
it also reports markers between ports and the notch (136, as in every
layout of the grade) and, in the scratch session, between the stand-in nets
and the pins that the session disconnected. Neither is in the final layout,
which sign-off's routing check reads.

Hold was met without a repair: the new paths are short compared with the
clock skew between their ends, and the long scan links are repeated.

Frozen table and targets
------------------------

The ECO configuration compares the final layout with release 1.2's final
DEF and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement``, ``base_layers`` and ``clock_tree``, with V4 and M5 to M9 held
as ``frozen.layers``. Its ``except`` list is empty.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - where
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - goals of the ECO configuration
   * - ``nets_rerouted``
     - at most 51: 17 new nets, 12 joined released nets, 3 split scan links
       and 19 nets that lose every load (2 read-data inputs and 17 tie
       nets), which ``flow/metal_eco.py`` also prints from the plan
     - goal of the ECO configuration
   * - abstract
     - equal to release 1.2's, byte for byte
     - ``make handoff``
   * - timing models
     - every arc within 1% or 0.5 ps of release 1.2's, or explained
     - ``make handoff``

Every locked limit of the 1 GHz grade holds as for release 1.2, including
the 10 ps FF hold margin, and so do the project's own checks (``make
GRADE=1ghz metal-checks``): scan shift through the restitched chains, clock
figures, the floorplan check with the used spares listed, the patched
four-state runs, the offset units' proof, the final timing beside
sign-off's and the worst paths through the used spares.

Verification of the function
----------------------------

The patched testbench (``grade/eco/tb.patch``) checks ``clear_done`` after
each kind of clear and in each collision that the interface lists, each
domain's reset alone during a clear, a ``FLAGS`` read as early after each
reset as an access is served, and ``ID`` 0x5354_0303. One run sets
``clk_ring`` to 10.007 ns: 10,007 ps and the 1,000 ps ``clk_smp`` period
have no common factor at the testbench's 1 ps resolution, so each ring edge
falls 7 ps later in the ``clk_smp`` cycle than the one before and 1,000 ring
cycles visit every phase. The run fails unless the ring edges met all 1,000
phases. The four-state start-up reads ``FLAGS`` after its ``STATUS`` poll
and expects 0x10, since the clear after reset sets ``clear_done``.

``make GRADE=1ghz metal-sim-bad`` runs the three new entries on copies of
the RTL with one fault each in the changed logic, and each fault must fail
at least one of them, because sign-off's mutant draw, which comes from each
expression's text, drew no mutant there.
