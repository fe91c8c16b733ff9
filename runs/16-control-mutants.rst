Run 16: the four surviving control mutants
==========================================

The sign-off mutant draw of run 14 left four control mutants that no
testbench run catches. We read each against the RTL and the interface
document, looked for a check at the ports that the interface defines, and
tried a sequential equivalence proof of the mutated design against the
frozen one. The RTL and the draw are unchanged. Each mutant is kept as a
patch in ``tests/cases/`` that applies to ``rtl/``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - patch
   * - 93
     - TALLY regional enable always on (``clear_launch`` stuck at 1 in
       ``tally_enable_next``)
     - ``mutant_93.patch``
   * - 98
     - CAP regional enable always on (``cap_enable_q`` loads 1)
     - ``mutant_98.patch``
   * - 102
     - LANE1 regional enable always on (``u_lane[1].lane_enable_q`` loads 1)
     - ``mutant_102.patch``
   * - 103
     - ``pair_track`` loaded in every cycle but the margin sample
     - ``mutant_103.patch``

The patch of 103 changes ``acs_array``, so it applies to every lane and not
to lane 1 alone. A proof at the ports of ``offset_lane`` covers each lane.

Proof method
------------

``formal/formal.mk`` copies ``rtl/``, applies the patch, and reads both
designs with Yosys (``formal/miter.tcl``). The miter shares every input and
compares every output in every ``clk_smp`` cycle, and ABC's ``dprove``
(signal correspondence with induction, after bounded checking) runs on it.
A proof counts only when it ends with ``Networks are equivalent``.

A lane change is read as ``offset_lane`` alone, which has one clock and no
gate. A change of the block is read as follows:

- Each regional gate is read through an enable model
  (``formal/clock_gate_enable.sv``), and Yosys turns every flop behind it
  into an enable flop. Each enable comes from a flop on the ungated
  ``clk_smp``, and the ICG latch holds at every rising edge the value that
  this flop has just before the edge, so a gated flop loads exactly when
  the enable flop holds 1. All six gates must be found in both designs, or
  the run stops.
- ``SE`` plays no part, so the result holds for mode ``func``. In mode
  ``shift`` every gate is open in both designs.
- ``ring_if`` and both ``reset_sync`` are cut out (``formal/cuts.sv``).
  Their inputs are compared and their outputs are free inputs shared by
  both designs, which covers every timing of ``clk_ring`` and of the resets.
- Each SRAM macro is replaced by an access recorder (``formal/macro_cut.sv``).
  The time and content of every clocked access are compared, and the read
  word is a free input shared by both designs. A clock edge without an
  access gives a free word, as the macro's output is then undefined.
- Both designs start with every flop at 0, and the reset is a free input.

For mutants that are not equal, ``make formal-traces`` also cuts out the
register file (``formal/register_cut.sv``), so that its outputs change at
once, and bounded checking gives the shortest difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - result
     - time
   * - 103
     - proof at the ports of ``offset_lane``
     - equal (``Networks are equivalent``)
     - 52 s in ABC, 1.6 min in all
   * - 102
     - proof at the ports of the block
     - not proved (no answer)
     - stopped after 63 min
   * - 98
     - trace at the ports of the block, register file cut
     - not equal, difference in frame 6
     - 0.9 s in ABC, 2.4 min in all
   * - 93
     - trace at the ports of the block, register file cut
     - not equal, difference in frame 2
     - 0.8 s in ABC, 1.9 min in all

===============================  ======  ==========
control mutants                  before  after
===============================  ======  ==========
surviving the draw               4       3
proved equal at the ports        0       1 (103)
timing left open by interface    0       2 (93, 98)
not decided                      4       1 (102)
===============================  ======  ==========

Mutant 103 is equal because the margin track bit cannot change in the cycle
before a margin sample. ``phase`` only advances with a step, and a sample
needs ``phase[1:0]`` = 3, so the phase one cycle earlier was either the same
or ``x10``. Both have the same ``phase[2]``. The changed register therefore
holds the sampled track bit whenever ``pair_valid`` uses it.

Mutant 102 is equal by our reading of the RTL, but it is not proved. With
LANE1 always clocked, every lane register holds by its own valid or enable
while the lane is idle, except four that load in every cycle:
``bias_held`` and ``weight_held`` in ``offset_inject``, and ``expected_a``
and ``expected_b`` in ``branch_metric``. They go stale in the frozen design
while the lane is gated and stay fresh in the mutant. The frozen gate
opens in the cycle of ``sweep_go``, so they load again from that cycle on,
and they are first used four cycles later (``word_active``) and six cycles
later (``sample_valid``). Both designs therefore use the same values.
``done_taken`` does not change either, because ``lane_done`` is high only
in a cycle in which the frozen gate is open too.

The proof did not end. ``dprove`` passed its bounded check (no difference
in 20 frames) and then gave no answer in 63 minutes, when we stopped it.
This run was started in the run folder with the same scripts and cut files
as ``formal-mutant_102``, not through make. A second run on the same miter
did register correspondence first (``&lcorr`` and ``&scorr -F 2``). It
merged only 1,042 of 19,012 flops, and ``dprove`` after it gave no answer in
44 minutes. The likely cause, which we did not confirm, is that induction
over register correspondences meets states that cannot be reached, such as
replay streaming words while the sequencer has lane 1 finished, where the
frozen lane holds and the mutant's lane runs. A proof would need invariants
that tie the sequencer, replay and lane control together, which we have not
written. If the reading is right, no check at the ports can catch the
mutant, so it stays a listed survivor.

Mutant 98 is a real difference. ``smp_capture`` clocks its gate registers
only while the CAP region runs, and it arms capture once ``capture_en`` has
been seen for one clocked cycle and the registered gate is low. With the
region idle, the frozen design first clocks the region in the second cycle
after ``CTRL.capture_en`` is set, and the mutant in the first. The trace
shows it. ``capture_en`` rises in frame 0 with ``smp_gate`` low, and the
gate then rises in frames 1 and 3:

.. code-block:: text

   input in_u_regs.capture_en   [1, 1, 1, 1, 1, 0, 0]
   input in_smp_gate            [0, 1, 0, 1, 0, 0, 0]
   u_capture.armed_q    frozen  [0, 0, 0, 0, 1, 1, 0]   mutant [0, 0, 1, 1, 1, 1, 0]
   u_capture.filling_q  frozen  [0, 0, 0, 0, 0, 1, 0]   mutant [0, 0, 0, 1, 0, 1, 0]

The mutant takes the sector of the first rise and the frozen design waits
for the second. The interface lets the host know only that a write took
effect by the time its poll returns ``DONE``, which is many ``clk_smp``
cycles later, so no check at the ports can place a gate edge in that one
cycle. The mutant stays a survivor.

Mutant 93 is also a difference of one ``clk_smp`` cycle. A ring read of a
tally word that arrives while the TALLY region is idle reaches the memory in
the cycle of the request in the mutant and one cycle later in the frozen
design. In the trace, the read of lane 2 is issued at the end of frame 0 in
the mutant and of frame 1 in the frozen design
(``u_tly[2].u_tally.ring_fetch_q`` is 1 in frame 1 of the mutant and in
frame 2 of the frozen design). The other tally registers hold by their own
enables or are loaded again before use. The interface only bounds an access
(it ends within 1 us, and a poll before that returns ``PENDING``), so no
check at the ports can tell the two apart. The mutant stays a survivor.

Checks of the method
--------------------

The flow was run on two faulty changes before we relied on a proof, and
neither was proved equal:

.. list-table::
   :header-rows: 1

   * - fault
     - scope
     - result
     - time
   * - mutant 90 (``pair_one`` loaded in every cycle but the margin sample,
       caught by ``freed_midsector`` in the draw)
     - ``offset_lane``
     - ``Networks are UNDECIDED`` after 597 s
     - 10 min
   * - TALLY enable without ``clear_launch``, so the gate opens one cycle
       after the clear starts (``tally_gate_late.patch``)
     - block
     - ``Networks are not equivalent``, difference in frame 6
     - 2 s in ABC, 2.1 min in all

A first try of mutant 90 with the same lane flow ended ``NOT EQUIVALENT``
after simulation (frame 96), and bounded checking found its difference in
frame 10.

Two earlier enable models were wrong, and the traces showed it. The first
took ``CLK & (ENA | SE)``, which Yosys did not take for a gate, so every
gated flop ran on the free clock. The second took ``CLK & ENA``. Yosys then
used the input of the enable flop as the enable, one cycle too early, and
the trace of mutant 98 showed the frozen design arming first. The present
model puts a flop for the latch between ``ENA`` and the AND. The check that
all six gates are found came out of the first. The late TALLY enable was
chosen as a fault that depends on the exact cycle in which a gate opens.

Commands
--------

The runs are outside ``make sim`` and outside sign-off. With
``formal/formal.mk`` included in the top Makefile, in the folder of this
run:

.. code-block:: text

   make formal FORMAL_DIR=build/mutant-work/formal           # 103
   make formal-mutant_102 FORMAL_DIR=build/mutant-work/formal PROOF_SECONDS=5400
   make formal-faults FORMAL_DIR=build/mutant-work/formal    # 90 and the late TALLY enable
   make formal-traces FORMAL_DIR=build/mutant-work/formal    # 93 and 98

Unchecked
---------

- Both designs start with every flop at 0 rather than from any equal state,
  so registers without reset start at 0 in the proofs.
- The ring side, the resets and the macros are cut, so the proofs say
  nothing about ``ring_if``, ``reset_sync`` or the macros themselves, which
  the mutants do not touch.
- No testbench run was added, so ``tb/``, ``tb/bench.mk`` and
  ``design.json`` are unchanged. ``make sim`` passed all 12 runs afterwards
  (``FIGURE sweep_cycles 2096``). The four-state runs were not repeated.
- Mutants 93, 98 and 102 stay listed survivors.
