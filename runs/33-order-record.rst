Run 33: releases 1.1.1 and 1.3.1, the record runs
==================================================

The first full sign-off of each new configuration on its final layout,
with ``--record``, which wrote their rows of ``runs/signoff.csv``, then the
own checks (``make order-checks``) and the hand-off views (``make
handoff-order``). Both layouts were built in the build folder of run 32,
whose start databases hash as released (release 1.1's final DEF
``21e4d4b3...``, release 1.3's ``7bf0d8f4...``), and both rebuilt to the
same DEF and netlist in a clean clone with an empty build folder (release
1.1.1 at commit 7aea967; release 1.3.1 at commit 2a471fd, whose plan is
that of commit 97b4a6b).

Release 1.1.1
-------------

Layout: commit 7aea967 (``make order-gds``), final DEF ``07b7fe1c...``,
netlist ``ebeb0b7d...``. The patch copied 12 cells (10 nets of the new cone
found in the layout and proved equal), removed 6, added none of its own
registers, and placed 6 of the new cells in the sequencer's region; the
hold round added 2 buffers. Sign-off ran from a worktree of the same commit
with the same build folder, beside the 1 GHz run::

    signoff run signoff/solano_tme_order.toml --record --out build/signoff/solano_tme-order -j 7

It took 8,920 s (01:26 to 03:55), the gate-level check the long part::

    SIGNOFF PASS solano_tme-order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 24)
     - release 1.1.1 (this run)
   * - setup slack, SS
     - +58.3 ps
     - +39.2 ps, at ``u_seq.oldest_q``
   * - hold slack, SS / TT / FF, both modes
     - +31.4 / +19.0 / +10.5 ps
     - +31.4 / +19.0 / +10.5 ps (goal: at least 10 ps)
   * - IR drop, worst rail
     - 1.73%
     - 1.73% (12.1 mV)
   * - power at TT
     - 30.57 mW
     - 30.57 mW
   * - cells added, removed, moved, resized
     -
     - 14, 6, 0, 0 (goal: added at most 64, moved 0)
   * - nets rerouted
     -
     - 57
   * - router violations, DRC beyond the stock markers
     -
     - 0, 0
   * - mutants, control mutants
     -
     - 100%, 80% (survivors 93, 98, 102 and 103, as in every draw since
       run 16)

The new worst path runs from ``u_regs.control_q[0]`` through the copied
cone into ``oldest_q`` (+38.6 ps in the flow's own timing from this run's
extraction). Two of its copied cells, ``order__2438_`` (AO21) and
``order__2439_`` (INVx1), are top-level cells without a region, which the
patch started at the mean place of their connections: they stand at (171,
54) and (120, 19) um, 30 to 60 um from the sequencer, and their x1 outputs
take 150 ps and 115 ps. Setup still passes with 39 ps; a later patch could
start such cells at their critical load.

The longest gate-level run was ``lane_clear`` on the final netlist,
2,063 s against the 2,400 s time-out of ``patience = 2``, beside the 1 GHz
run, CI and the hand-off views; the configuration now takes ``patience =
3``.

Own checks (``make order-checks``, all passed): scan shift through all 16
chains; the clock figures (insertion 302.4 ps slow, skew 37.0 ps); the
floorplan check, 508 rules; the start-up and all 12 runs of the fixed
bench in the four-state simulator; the offset units' proof, three lanes
equivalent; the final timing beside sign-off's (largest unexplained
difference 0.6 ps, the stat_done and stat_overflow readings within their
bounds); and the paths through the change (setup +38.6 ps at SS, hold
+60.5 ps at FF through it, +30.1 ps at FF from ``oldest_q``).

Hand-off views (``make handoff-order``): 35 of 35 read-back items, the
abstract equal to release 1.1's byte for byte, and the timing models within
1% or 0.5 ps of release 1.1's but for two explained arcs
(``order/model_differences.json``): the minimum period at SS, 25.7 ps
longer in ``func`` and 27.5 ps in ``shift``, from the path above, and the
``scan_in[8]`` arcs, up to 0.67 ps, from 0.11 fF of coupling beside
``net3323`` and ``net3518``.

Release 1.3.1
-------------

Three plans were laid out; the first two were stopped by what their
checks found.

- Plan A, six spares (commit 7aea967): ``swap`` from the XOR2 and a NAND2,
  its complement through the AOI21 with joined inputs, and a mux of three
  NAND2. Its record run passed frozen, routing, equivalence, slack and the
  other early checks, but ``make GRADE=1ghz order-paths`` on its extraction
  gave +13.4 ps of setup slack at ``oldest_q``/D: 220 ps from the released
  load enable (OA332 ``u_seq._258_``) through five spare gates. The run was
  stopped, and the hand-off models confirmed the loss (minimum period at
  SS 967.8 to 1,008.5 ps).
- Plan B, four spares (commit d7c01a5): OAI21(``swap_n``, ``net1394``,
  NAND2(``swap_n``, D)), three or four gates from the enable. Its record
  run failed routing::

      fail rules/Lef58CutSpacingTable/V3: 1 ... net1394 at 144.153 57.300 um

  The routing session leaves the shapes at a joined net's kept pin out of
  the released stand-in, so that the new branch can reach the pin; here the
  branch put its VIA34 at (144.153, 57.276), 48 nm from the released one
  at (144.153, 57.324) on ``u_seq._258_``/B2, not on it, and the splice
  keeps only what does not repeat the released wiring. The run was stopped.
- Plan C (commit 97b4a6b): the same netlist with ``_1647_``, the
  unbuffered net, joined at ``u_seq._260_``/A1. No new cut lies within 60
  nm of another cut of its net on the same via layer, but one VIA23 pair of
  ``u_seq._121_`` 36 nm apart, which plan B had too and sign-off passed.

Layout C: final DEF ````573195da...````, netlist ````06d5ec31...````. Sign-off ran through
``make signoff-metal-order SIGNOFF_ARGS_METAL_ORDER=--record`` (03:16 to
04:40, beside the 900 MHz run, CI and the hand-off views)::

    SIGNOFF PASS solano_tme_1ghz-order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals release 1.3's (run 31): setup +42.5 ps at SS, hold
+32.1 / +19.3 / +10.5 ps at SS / TT / FF in both modes, 33.71 mW, IR drop
1.91% (13.3 mV), 0 router and DRC violations, mutants 100% and 80%; but the
wire length, 483,882 um against 483,817 um, and the synthesized cell
count of the equivalence reference, 57,447 against 54,274 (the synthesis
of the fixed sources found another solution at the same settings, worst
slack 44.3 ps against 18.1 ps). 0 cells added, removed, moved or resized,
13 nets rerouted against the bound of 13. The longest gate-level run took
319 s against the 2,400 s time-out.

Own checks (``make GRADE=1ghz order-checks``): all passed: scan shift
through all 16 chains; the clock figures (insertion 306.2 ps slow, skew
39.6 ps); the floorplan check with the 21 spares of both plans listed, 569
rules; the start-up and all 12 runs of the fixed bench in the four-state
simulator; the offset units' proof, three lanes equivalent; the final
timing beside sign-off's (no difference over 3 ps unexplained, 3 of 3
explanations used); and the paths through the change: setup +69.6 ps at
SS (``u_seq.state_q[3]`` to ``oldest_q``), hold +76.0 ps at FF through the
used spares and +25.0 ps at FF from ``oldest_q``.

Hand-off views (``make handoff-order``): 35 of 35 read-back items, the
abstract equal to release 1.3's byte for byte, and every table of the six
timing models within 1% or 0.5 ps of release 1.3's (largest change 0.28
ps), with no explained arc.
