Solano-TME releases 1.1.1 and 1.3.1: the sweep order ECOs
==========================================================

Of two full buffers the one filled first goes first (Solano-TME interface,
section Sample port). Releases 1.0.1 to 1.3 load the sequencer's
``oldest_q`` only when a buffer becomes full while the other is not full,
and keep it otherwise. When the buffer that ``oldest_q`` names is swept
under ``CTRL.hold`` and filled again while the other waits full,
``oldest_q`` still names the refilled, younger buffer, and it sweeps first
once hold is released. Releases 1.1.1 (900 MHz) and 1.3.1 (1 GHz) load
``oldest_q`` at every fill: with the other buffer not full, the buffer that
fills now; with the other buffer full, the other one.

Neither release changes anything else. Each is an ECO on its grade's
released final database: release 1.1.1 a functional patch of release 1.1's
layout, release 1.3.1 a metal-only change of release 1.3's layout from the
sequencer's spare cells. Each ECO starts only from the database that its
release signed off, whose DEF must match ``order/start.sha256`` or
``grade/order/start.sha256``.

Sources and testbench
---------------------

``order/rtl.patch`` changes the one statement in ``rtl/sequencer.sv``, and
``order/tb.patch`` adds the run ``sweep_order`` to the testbench. The run
fills buffer A and then B under hold, releases hold until A's sweep starts,
holds again, lets A's sweep end and A fill again, and releases hold: B must
sweep (``STATUS`` 0x1E) and A wait full. It repeats the case three times
and then in the mirror order, and checks the sweep count and that no flag
is set. ``make order-sources`` (``GRADE=1ghz`` for the 1 GHz grade) applies
both patches after release 1.1's (or release 1.3's) to a copy in
``build/order/src`` (``build/1ghz/order/src``); ``make order-sim`` passes
every run of the grade's bench on the fixed copy, and ``make
order-sim-bad`` sees ``sweep_order`` fail on the unfixed copy in both
directions. The sign-off configurations run the same bench
(``order/design.json``, ``grade/order/design.json``), with ``sweep_order``
in the same entry as ``hold_clear``.

``make order-synth`` synthesizes the fixed copy with the grade's settings.
That netlist is the reference of sign-off's equivalence for the ECO.

Release 1.1.1: functional patch of release 1.1
----------------------------------------------

``flow/eco_patch.py``, which made release 1.1, compares release 1.1's
final netlist with the synthesis of the fixed sources. ``order/plan.json``
names the one changed end, ``u_seq.oldest_q``/D, and adds no register. Of
the 32 cells of the new cone, the nets that a released net already computes
are taken from the layout (10, each proved equal over every value of its
inputs), and the remaining 12 cells are copied with the prefix ``order_``,
since release 1.1's copied cells already carry ``eco_`` and one name would
repeat (the script refuses a name that the layout holds). The six cells of
the old cone that lose every load are removed. The stages of release 1.1's
patch then run in ``build/order/flow``: the new cells are placed with every
released cell fixed, the touched nets routed again (``13_patch``), sign-off
times the patched layout (``13_patch_signoff``), and the released hold
round mends the ends of both modes (``14_patch_hold``).

Release 1.3.1: metal-only ECO of release 1.3
--------------------------------------------

The SEQ group had eight spare cells left after release 1.3: XOR2, AOI21,
OAI21, three NAND2 and two flops. With ``E`` the released load enable of
``oldest_q`` (reset, or a fill while the other buffer is not full), ``FT``
the released fill strobe (``full_taken``), ``D`` the released next state
and ``rst`` the ``clk_smp`` reset:

- ``E`` xor ``FT`` is a fill while the other buffer is full when out of
  reset, and ``swap`` = (``E`` xor ``FT``) and not ``rst`` is exactly the
  case that the fix adds;
- in that case the new next state is the other buffer, whose complement
  the released net ``_1647_`` carries whenever ``swap`` is 1 (it is the
  capture's next fill buffer, 0 in reset);
- otherwise the next state is the released ``D``.

``grade/order/plan.json`` builds ``swap ? not _1647_ : D`` from four
spares: the XOR2, a NAND2 with the reset-released net ``net2427`` for
``swap_n``, a NAND2 of ``swap_n`` and ``D``, and the OAI21, whose output
``not ((swap_n or _1647_) and NAND2(swap_n, D))`` is the new D of
``oldest_q``. The D pin moves from the released AO21 to the OAI21, so the
load enable reaches it through three or four gates. ``flow/metal_eco.py``
compares the new next state with the synthesis of the fixed sources over
every value of its 23 register inputs, refuses any spare that release 1.3
used (``--used-before``), and bounds the nets whose wiring changes at 13: 4
new nets, 4 released nets joined from one kept pin, the released next
state routed again from its driver to the NAND2, and 4 tie nets that lose
their wiring. The stages of release 1.3's ECO then route in a scratch
session and splice the wiring into release 1.3's DEF in
``build/1ghz/order/flow``. Four SEQ spares are left: AOI21, NAND2 and the
two flops.

Checks
------

Each configuration (``signoff/solano_tme_order.toml``,
``signoff/solano_tme_1ghz_order.toml``) keeps the released limits, the
10 ps FF hold goal, and frozen checks against the start database: for
release 1.1.1, no released cell moved and only the six removed cells
excepted; for release 1.3.1, no cell added, removed, moved or resized, the
base layers and V4 to M9 held, and at most 13 nets rewired. ``make
order-checks`` (``GRADE=1ghz`` for the grade) runs the own checks on the
final layout: scan shift through all chains, the clock figures, the
floorplan check (with both plans' spares listed at 1 GHz), every run of the
fixed bench in the four-state simulator, the offset units' proof, the
flow's final timing beside sign-off's, and the worst paths through the
change and through ``oldest_q``.
