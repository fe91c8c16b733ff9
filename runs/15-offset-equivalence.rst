Run 15: equivalence of the offset units
=======================================

The sign-off equivalence check of run 14 left 38 of its 27,157 compare points
to random simulation: registers ``mix_a`` and ``mix_b`` of ``u_offset`` in the
three lanes, which hold the cross-track products (``weight_held`` times the
selected symbol, shifted right by 6). We cut each lane's offset unit out of
the final netlist of run 14 (built at commit 3e67fe7; the proof ran at
commit 53bac91) and proved it against module
``offset_inject`` of the frozen RTL, register by register. All three lanes are
equivalent, so the 38 points now rest on a proof.

The cut
-------

``flow/cut_offset.py`` takes the 142 registers and 9 clock gates under
``u_lane[k].u_path.u_offset`` and their whole fan-in, through any
combinational cell, back to registers and ports. Clock tree, repair and hold
buffers on the way are kept, and every cell is copied unchanged. The
registers outside the unit that feed it become the ports of
``offset_inject``, by their RTL names in ``solano_tme.sv``. A port drives
the old net through an inverter where the register's output is QN, and
through a buffer elsewhere.

===================  =========================================
Port                 Register in the netlist
===================  =========================================
``clk``              GCLK of ``u_lane[k].u_cg_lane.u_icg``
``rst``              ``smp_reset_q2``
``word_strobe``      ``u_replay.word_strobe``
``last_word``        ``u_replay.last_word``
``word[63:0]``       ``u_replay.word[63:0]``
``bias[7:0]``        ``u_regs.lane_offset_q[k][7:0]``
``weight[7:0]``      ``u_regs.lane_offset_q[k][15:8]``
===================  =========================================

The scan enable is tied low, and so is every scan data pin fed from outside
the unit. The outputs ``ya``, ``yb``, ``sample_valid`` and ``sample_last``
are taken from their registers. The reference is the netlist that synthesis
writes from ``rtl/offset_inject.sv`` alone.

Commands and results
--------------------

The layout of ``build/flow`` was being rebuilt, so the targets read a copy of
run 14's final netlist::

   make equiv-offset OFFSET_NETLIST=build/run14/final/solano_tme.v THREADS=4
   make equiv-offset-bad OFFSET_NETLIST=build/run14/final/solano_tme.v THREADS=4

.. code-block:: text

   cut_offset: lane 0: 805 cells, 151 of them sequential, 84 inputs from registers, 45 scan data pins tied low
   equiv-offset: lane 0: equivalent (exit 0), 142 registers paired, 18 outputs, 0.6 s
   cut_offset: lane 1: 718 cells, 151 of them sequential, 84 inputs from registers, 33 scan data pins tied low
   equiv-offset: lane 1: equivalent (exit 0), 142 registers paired, 18 outputs, 0.7 s
   cut_offset: lane 2: 784 cells, 151 of them sequential, 84 inputs from registers, 49 scan data pins tied low
   equiv-offset: lane 2: equivalent (exit 0), 142 registers paired, 18 outputs, 0.6 s

====  ==========  =========================  ===========  =============
Lane  Cut cells   Points open after run 14   Result       Checker time
====  ==========  =========================  ===========  =============
0     805         13 (mix_a 1-6, mix_b 1-7)  equivalent   0.6 s
1     718         13 (mix_a 0-6, mix_b 1-6)  equivalent   0.7 s
2     784         12 (mix_a 1-6, mix_b 1-6)  equivalent   0.6 s
====  ==========  =========================  ===========  =============

``make equiv-offset`` took 32 s with four threads, most of it reading the
28.8 MB netlist once for each lane. The checker's certificate of each pass
was accepted by its own proof checker.

``make equiv-offset-bad`` turns the AND2 ``u_lane[0].u_path.u_offset._0848_``
(a partial product of ``mix_a``) into an OR2 in a copy of the netlist. Lane 0
then ends not equivalent, as the target expects, with the changed gate named
as the suspect:

.. code-block:: text

   equiv-offset: lane 0: not-equivalent (exit 1), 18 outputs, 3.2 s, differs at mix_a[2]$_DFFE_PP_:data mix_a[3]$_DFFE_PP_:data mix_a[4]$_DFFE_PP_:data mix_a[5]$_DFFE_PP_:data
   equiv-offset-bad: the checker exited 1 on the changed netlist, 1 expected

What it proves
--------------

For each lane, the next state of every one of the 142 registers of the unit,
the 20 product registers included, equals the RTL's, and so do its 18
outputs, with scan held off. The pass holds under these conditions, each
named in the checker's verdict:

- Registers are paired one to one by name, and a register may hold the
  complement of its partner. The library's scan flops keep the complement of
  D as their state.
- A clock gate of the unit stands for the enable of its flops.
- Pulses on clocks, resets and the unit's inputs are not looked for. The
  inputs come from registers of the same clock, so this is left to sign-off
  timing.

What it does not prove
----------------------

- The port table above comes from reading the RTL, and the cut script is not
  proved. It copies cells unchanged, and the bad-input run shows a change in
  a product cone reaching the check.
- The connections between the unit and its neighbours, and the clocks and
  resets of the product registers, rest on the sign-off check, which proved
  them in run 14. This run and that check are separate proofs with different
  conditions, not one proof of the whole block.
- Shift mode is not covered. The scan data pins from outside the unit and
  the scan enable are tied low.
- Sign-off's own report of run 14 still counts the 38 points as resting on
  random cycles. Its check was not rerun here. In run 18 it again left them
  to random cycles, and ``make equiv-offset`` proved the three units of that
  run's final netlist as part of ``make signoff``.
