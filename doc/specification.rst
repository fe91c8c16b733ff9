Solano-TME specification
========================

Solano-TME estimates the read margin of a two-reader, two-track magnetic
recording channel. It captures equalized samples from the read channel's front
end into one of two ping-pong buffers and replays the other buffer through
offset lanes. Each lane adds its own sample bias and cross-track mix, detects
both tracks jointly with a 16-state Viterbi detector at one symbol per cycle,
and counts margin bins and error events in its own tally memory. The host
configures the block and reads the tallies over the SoC's register ring.

The block is one flat partition in ASAP7, closed at 900 MHz at SS (0.63 V,
100 C), with hold also closed at FF. The units, memories and floorplan follow
the Solano-TME architecture document. This specification fixes what can be
observed at the ports and the exact arithmetic, which the reference model in
``model/`` implements bit for bit.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 3
     - offset lanes, 2 or 3 (package ``solano_pkg``)
   * - ``NODE_ID``
     - 0x3C
     - ring node address of this block
   * - buffer size
     - 512 words
     - one sector, 2,048 symbols per track
   * - survivor depth
     - 32
     - register-exchange entries per state

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - logic
   * - ``clk_smp``
     - ``clk_smp``
     - 1.111 ns
     - everything except the ring frame logic
   * - ``clk_ring``
     - ``clk_ring``
     - 10 ns
     - ring frame logic and its half of the crossing
   * - ``scan_clk``
     - both clock ports
     - 10 ns
     - shift mode only

The two functional clocks are asynchronous. There is no divided or generated
clock, and the replay rate of one word every four cycles is an enable.

In mode ``func`` the port ``scan_en`` is 0. In mode ``shift`` it is 1, every
clock gate is open through its test enable, and the tester drives the shift
clock on both clock ports.

Each domain has its own active-low reset (``rst_smp_n``, ``rst_ring_n``). The
port is synchronised by ``reset_sync``, whose output is asserted
asynchronously and released after at least four clock cycles. Two further
plain flops in the same domain follow it, so the reset that the logic sees is
asserted and released synchronously, two cycles later than the port. Every
other flop takes this synchronous reset or has none. The reset is ORed into
every regional and local clock-gate enable, so every gated flop is clocked
while its domain is in reset.
``reset_sync`` releases its output at most eight cycles after the port
rises. A reset pulse on either port must last at least one period of its
clock.

A reset of ``clk_smp`` alone:

- empties both buffers and stops any capture or sweep,
- returns every register to its reset value and clears the status flags,
- starts a clear of every tally memory when it ends (256 cycles),
- holds the ready level to the ring side low, so the ring side answers every
  access with ``NOT_READY`` and ends an outstanding one as ``FAILED``.

Ready stays low for 64 ``clk_smp`` cycles after the reset ends. Samples that
arrive while ``rst_smp_n`` is low, or before ready is high, are ignored.

A reset of ``clk_ring`` alone:

- clears the frame logic, the held request and any unread result,
- drives ``ring_out_frame`` and ``ring_out_data`` to 0, so no frame is
  forwarded while the ring side is in reset,
- holds the request to the ``clk_smp`` side low for at least four ring
  cycles, which cancels any access that side has not finished.

Capture and replay go on through a ring reset.

After a ring reset, ``ring_out_frame`` stays low until ``ring_in_frame`` has
been seen low, so the tail of a frame that was running when the reset ended
is neither forwarded nor decoded. Other nodes would otherwise take that tail
for a new frame. A write that the ``clk_smp`` side had already performed when
the request fell keeps its effect, so after a ring reset the host cannot tell
whether a write that was outstanding took place.

Sample capture
--------------

A sample word arrives on ``smp_data`` with ``smp_valid`` while ``smp_gate`` is
high. Bits 31:0 hold four samples of reader A and bits 63:32 four samples of
reader B, each a signed 8-bit number, oldest sample in the low byte. Symbol
``4w + k`` of a sector is byte ``k`` of word ``w`` for each reader.

The port signals are registered at the port. Capture follows these rules:

- Capture is armed when ``CTRL.capture_en`` is 1 and ``smp_gate`` has been
  seen low since capture was enabled.
- A sector starts on a rising ``smp_gate`` (high now, low in the previous
  cycle) while capture is armed. If a buffer is empty, the sector goes into
  it (buffer A if both are empty), starting at word 0. The word that arrives
  with the rising edge is word 0 if ``smp_valid`` is high.
- If no buffer is empty when a sector starts, ``FLAGS.sector_lost`` is set,
  which raises ``stat_overflow``, and the whole sector is ignored, even if a
  buffer becomes free before ``smp_gate`` falls.
- While a sector fills, every cycle with ``smp_gate`` and ``smp_valid`` high
  writes one word. Cycles with ``smp_valid`` low write nothing.
- After the 512th word the buffer is full, and further words of the same
  sector are ignored.
- If ``smp_gate`` falls before 512 words, the buffer is discarded (empty
  again) and ``FLAGS.short_sector`` is set. No sweep uses it.
- Clearing ``CTRL.capture_en`` disarms capture. A sector that is filling
  goes on until it is full or ``smp_gate`` falls.

Word ``w`` of buffer A lies in bank ``w / 256`` at address ``w mod 256``, and
of buffer B in bank ``2 + w / 256``. Capture writes one word per cycle into one
buffer while replay reads one word every four cycles from the other, so no
macro is read and written in the same cycle.

Sweep
-----

A sweep replays one full buffer through every lane at once. It starts when a
buffer is full, no sweep runs, no tally clear is running or waiting, and
``CTRL.hold`` is 0. Of two full buffers the one filled first goes first.
The host sets ``CTRL.hold`` to keep the tallies still while it reads and
clears them, and capture goes on meanwhile.

Replay reads word ``w`` (0 to 511) every fourth cycle and broadcasts it with a
word strobe. Each lane registers the word and takes its four symbols in four
consecutive cycles, so each lane decides one symbol per cycle. When every lane
has emitted its last decision and every tally has written its last update, the
buffer is empty again, ``SWEEPS`` counts up and ``FLAGS.done`` is set, which
raises ``stat_done``. A sweep takes at most 2,112 cycles from its start to
``done``.

``STATUS`` bit 4 is 1 while a sweep runs. It falls at the clock edge at which
``FLAGS.done`` is set and the swept buffer becomes empty, which comes after
the last tally update. ``CTRL.hold`` stops no sweep that has started. Once a
write of ``CTRL.hold`` = 1 has ended ``DONE``, no further sweep starts, so a
read of ``STATUS`` after it shows whether the tallies can still change.

A sector finds the buffer that a sweep empties only if the port register
samples its rising ``smp_gate`` at the edge at which the buffer becomes
empty or later. A sector sampled earlier counts as arriving with no buffer free.

Tallies accumulate over sweeps until the host clears them.

Sweep time
~~~~~~~~~~

We budget a sweep at 2,048 decision cycles plus at most 64 cycles of fill
and drain:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - replay read and word register, lane entry register, offset
       injection, two branch-metric stages
     - 8
   * - ACS steps, one symbol per cycle
     - 2,048
   * - best-state search and the last 31 decisions
     - 32
   * - margin and event logic, closing the last events
     - 4
   * - tally queue, up to 8 items at two memory cycles each
     - 16
   * - spare
     - 4
   * - total
     - 2,112

The other buffer fills in 512 cycles meanwhile, so the sweep sets the rate.
With sweeps back to back the block takes one sector every 2,112 cycles
(2.35 us) without loss, and two sectors can arrive closer together because
one of them waits in its buffer. The workload testbench run reports the
length of its first sweep, start to ``done``.

Offset lane
-----------

All arithmetic below is two's complement. ``sat(x, lo, hi)`` clamps ``x`` to
``[lo, hi]``. ``>>>`` is an arithmetic shift right, rounding toward minus
infinity. A bit ``u`` maps to the symbol ``x(u) = +1`` for ``u = 1`` and
``-1`` for ``u = 0``.

Offset injection
~~~~~~~~~~~~~~~~

For symbol ``t`` the lane takes sample ``sa`` of reader A and ``sb`` of
reader B, and its own ``bias`` and ``weight`` (signed 8-bit, from
``LANE_OFFSET``):

.. code-block:: text

   ya = sat(sa + bias + ((weight * sb) >>> 6), -128, 127)
   yb = sat(sb + bias + ((weight * sa) >>> 6), -128, 127)

The weight is in units of 1/64, so it mixes in up to about twice the other
reader's sample.

Trellis
~~~~~~~

Track A carries bits ``a(t)`` and track B bits ``b(t)``. A state holds the two
previous bits of each track:

.. code-block:: text

   state s = 8*a1 + 4*a2 + 2*b1 + b2      (a1 = a(t-1), a2 = a(t-2), ...)

A branch adds the new bits ``a0 = a(t)`` and ``b0 = b(t)`` and leads to state
``n = 8*a0 + 4*a1 + 2*b0 + b1``. State ``n`` therefore has four predecessors,
``p(j) = 8*a1 + 4*a2 + 2*b1 + b2`` with candidate index ``j = 2*a2 + b2``.

Branch metrics
~~~~~~~~~~~~~~

Each track has a three-tap target ``(h0, h1, h2)`` and both share one
cross-track tap ``c`` (all signed 8-bit). Reader A sees track A through its
target and track B's current bit through ``c``, and reader B the reverse:

.. code-block:: text

   ea = ya - (ha0*x(a0) + ha1*x(a1) + ha2*x(a2) + c*x(b0))
   eb = yb - (hb0*x(b0) + hb1*x(b1) + hb2*x(b2) + c*x(a0))
   ma = min(|ea|, 127)
   mb = min(|eb|, 127)
   bm = min((ma*ma + mb*mb) >> 4, 511)

There are 64 branch metrics per symbol, one for each value of
``(a0, a1, a2, b0, b1, b2)``. Clamping at 127 changes no result, because
``91*91 >> 4`` already exceeds 511. The expected values depend only on the
targets, so they are computed once per target change and held in registers.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

Path metrics are 12 bits, modulo 4,096, and all start at 0 when a sweep
starts. For state ``n`` at step ``t``:

.. code-block:: text

   cand(j) = (pm(p(j)) + bm(p(j) -> n)) mod 4096          j = 0..3
   cand(i) < cand(j)  when  ((cand(i) - cand(j)) mod 4096) >= 2048
   w = the lowest j for which no other candidate is smaller
   pm'(n) = cand(w)

Any state reaches any other in two steps, so path metrics spread by at most
twice the largest branch metric, and two candidates differ by at most three
times it, 1,533. That is below half the modulus, so the modulo compare always
agrees with a compare of unbounded metrics. The reference model asserts this
on every compare.

The margins of state ``n`` are the distances from the winner to the best
candidate that decides the older bit of each track otherwise:

.. code-block:: text

   margin_a(n) = min over j with a2(j) != a2(w) of ((cand(j) - cand(w)) mod 4096)
   margin_b(n) = min over j with b2(j) != b2(w) of ((cand(j) - cand(w)) mod 4096)

Survivors
~~~~~~~~~

Each state keeps a register-exchange survivor of 32 entries, two bits
``(a, b)`` each. Entry 0 is the newest:

.. code-block:: text

   surv'(n)[0]    = (a0, b0) of state n
   surv'(n)[k]    = surv(p(w))[k-1]          k = 1..31

After step ``t >= 31`` the lane decides symbol ``t - 31`` from entry 31 of
state 0. After the last step of a sweep (``t = 2047``) the lane finds the state
with the smallest path metric (modulo compare, lowest state on a tie) and
decides symbols 2017 to 2047 from its entries 30 down to 0. Every symbol of
the sweep is decided exactly once, in order.

Test pattern
~~~~~~~~~~~~

Both tracks carry a PRBS-15 pattern (x^15 + x^14 + 1) that restarts at
symbol 0 of every sector from the seeds in ``PRBS_SEED_A`` and
``PRBS_SEED_B``. With ``r`` the 15-bit generator register, ``r = seed`` before
symbol 0, and for each symbol:

.. code-block:: text

   bit(t) = r[14] xor r[13]
   r      = {r[13:0], bit(t)}

A seed of 0 gives an all-zero pattern. The lane regenerates the pattern twice,
once in step with the ACS array (the true state for margins) and once in step
with the decisions (for error checking).

Margin bins
~~~~~~~~~~~

The true state at step ``t`` is ``n = 8*a(t) + 4*a(t-1) + 2*b(t) + b(t-1)``
from the pattern. At every step with ``t mod 8 = 3`` the lane bins track A's
margin of the true state, and at every step with ``t mod 8 = 7`` track B's:

.. code-block:: text

   bin = min(margin_a(n) >> 3, 63)            t mod 8 = 3, tally word bin
   bin = 64 + min(margin_b(n) >> 3, 63)       t mod 8 = 7, tally word bin

A sweep gives 256 margin counts per track and lane.

Error events
~~~~~~~~~~~~

A decision is in error when it differs from the pattern bit of the same
symbol and track. On each track, an event opens at an error while no event of
that track is open. It closes at the third correct decision in a row after
its last error, or at symbol 2047. Its length is ``L = last error - first
error + 1``. It is a cross-track event when the other track has an error at
any symbol from the event's first error up to the decision that closes it,
inclusive. Its tally word is:

.. code-block:: text

   bin = 128 + 64*track + 32*cross + min(L, 32) - 1        track A = 0, B = 1

Tally
-----

Each lane owns one 256 x 32 single-port memory of counters:

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 63
     - track A margin bins
   * - 64 to 127
     - track B margin bins
   * - 128 to 191
     - track A error events (32 of lengths alone, then 32 cross-track)
   * - 192 to 255
     - track B error events (likewise)

Counters are 32 bits and stop at 0xFFFFFFFF. A lane can produce three tally
items in one cycle (a margin bin, a track A event and a track B event). They
enter an 8-entry queue in that order. An item that finds the queue full is
lost and sets ``FLAGS.event_lost``, which raises ``stat_overflow``.

The tally takes items from the queue and adds 1 to each word by
read-modify-write. Two updates of the same word in a row both count, so the
word grows by 2. A ring read of a tally word is served between updates and
returns the counter as it stands. Whether it includes an update that is still
queued is free, so the host reads with ``CTRL.hold`` set and ``FLAGS.done``
seen.

A ring read that waits for a tally takes the memory ahead of the next queued
item, so it waits for at most the update in progress.

The tally takes one queued item every two ``clk_smp`` cycles while no
clear or ring read holds its memory: two counter reads, then their two
writes. Every item that enters the queue is
counted, so with ``FLAGS.event_lost`` clear every counter matches the
reference model, and with it set no counter exceeds the model's.

A clear writes 0 to all 256 words of every tally at once, in 256 cycles. One
starts when the ``clk_smp`` reset ends and one on ``COMMAND.clear``. A clear
requested during a sweep waits until that sweep is done. No sweep starts
while a clear runs or waits. A ring read of a tally word waits until the clear
is over and then returns 0.

A clear requested while another waits adds nothing. One requested while a
clear runs waits and runs after it.

Release 1.1 adds clears of single lanes (``COMMAND`` bits 1 to 3) as a
functional ECO on release 1.0.1's layout, and the rules above then hold
for each lane's part of a clear. The sequencer keeps a mask of the lanes
that the waiting clear holds beside the waiting flag, on the free-running
``clk_smp``, and a request while a clear waits adds its lanes to the mask.
Each tally's ``clearing`` flop takes its lane's bit at the start edge, so
only those lanes clear, while every tally still pauses a ring read in that
one cycle. The Solano-TME interface gives the register bits and the
outcomes of colliding requests, and the Solano-TME release 1.1 ECO plan the
registers and cones that change.

Registers
---------

The Solano-TME interface, section Registers, gives the register map of each
release: addresses, access, reset values and fields, with the rules for
unlisted bits, unmapped addresses and read-only registers. The map is given
there only. Writing 0 to a ``COMMAND`` bit does nothing.

``stat_done`` is ``FLAGS.done`` and ``stat_overflow`` is ``sector_lost`` OR
``event_lost``. Both are level-held until the host writes 1 to the bit. A
flag that is set and cleared in the same cycle stays set. The targets, seeds
and offsets are read while a sweep runs, so a change takes effect at once.
The host changes them only with ``CTRL.hold`` set and no sweep running.
Which symbols of a running sweep still see the old value is free, so the
tallies of a sweep during which one of them changes are not defined.

Ring interface
--------------

The ring is a daisy chain of 8-bit data with a frame flag, on ``clk_ring``.
A frame is 8 bytes with ``ring_in_frame`` high on each of them. The first
byte with the flag high after a byte with it low is byte 0. Bytes of frames
that are not for this node, and bytes past the eighth, pass from ring in to
ring out unchanged, two ``clk_ring`` cycles later. Frames for this node pass
with the same delay, with byte 1 and, for a poll, bytes 4 to 7 replaced.

.. list-table::
   :header-rows: 1

   * - byte
     - from the host
     - from this node
   * - 0
     - node address (``NODE_ID``)
     - unchanged
   * - 1
     - 1:0 operation (0 poll, 1 write, 2 read, 3 reserved), 7:2 zero
     - 1:0 unchanged, 7:4 status
   * - 2, 3
     - register address, high byte first
     - unchanged
   * - 4 to 7
     - write data, bits 31:24 first
     - poll: read data, bits 31:24 first, else unchanged

Only one access is outstanding at a time. A write or read frame starts one if
none is outstanding and ready is high. The frame's status tells the host
whether it was taken, and a later poll frame returns the result, so no
response is ever inserted between other nodes' frames.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0x1
     - ``ACCEPTED``
     - the write or read has started
   * - 0x2
     - ``BUSY``
     - another access is outstanding, this one is dropped
   * - 0x3
     - ``NOT_READY``
     - the ``clk_smp`` side is in reset or not yet ready, dropped
   * - 0x4
     - ``PENDING``
     - poll: the outstanding access has not finished
   * - 0x5
     - ``DONE``
     - poll: the last access finished, read data in bytes 4 to 7
   * - 0x6
     - ``FAILED``
     - poll: the last access ended without effect or with unknown data
   * - 0x7
     - ``IDLE``
     - poll: nothing to report
   * - 0x8
     - ``REJECTED``
     - operation 3, dropped

A poll that returns ``DONE`` or ``FAILED`` consumes the result, and the next
poll returns ``IDLE`` until another access ends. A write or read frame that is
cut short (the flag falls before byte 7) starts nothing, and its result is
``FAILED``. A write frame whose status was ``ACCEPTED`` has an effect exactly
when its result is ``DONE``.

The status of a frame for this node is decided as its byte 1 passes, in
this order:

#. ``NOT_READY`` while the synchronised ready is low, for every operation,
#. ``REJECTED`` for operation 3,
#. for a poll, ``PENDING`` while an access is outstanding, else ``DONE`` or
   ``FAILED`` with the unread result, else ``IDLE``,
#. for a write or read, ``BUSY`` while an access is outstanding, else
   ``ACCEPTED``.

Bits 3:0 of byte 1 pass unchanged, and only bits 1:0 are decoded. Bytes 4
to 7 of a poll are replaced only when its status is ``DONE``. They then
carry the read data of a read, or 0 after a write. A poll consumes the
result as its byte 1 passes, even if the frame is cut short after it.

An access is outstanding from byte 1 of its ``ACCEPTED`` frame until it
ends as ``DONE`` or ``FAILED``, and its result replaces any earlier result
that was not polled. Every accepted access ends within 1 us after the last
byte of its frame. A frame cut short before byte 1 has no effect, and the
rule for cut-short frames above concerns frames whose status was
``ACCEPTED``. A frame answered ``BUSY``, ``NOT_READY`` or ``REJECTED`` leaves
the outstanding access and the unread result as they were.

Register crossing
~~~~~~~~~~~~~~~~~

The ring side hands an access to the ``clk_smp`` side with a four-phase
handshake. It holds the address, write data and direction stable, raises the
request, and keeps them until the synchronised acknowledge falls. The
``clk_smp`` side drives a ready level back through a synchroniser.

``clk_smp`` side:

- takes a request only after it has seen the synchronised request low while
  ready is high, so a request left high from before a reset never runs,
- performs the access, holds the read data, and raises the acknowledge,
- lowers the acknowledge once it sees the request low,
- cancels an access that it has not finished when the synchronised request
  falls (a write that was not yet performed has no effect), and raises no
  acknowledge for it.

Ring side:

- starts no request until the synchronised acknowledge is low,
- answers every frame with ``NOT_READY`` while the synchronised ready is low,
  and ends an outstanding access as ``FAILED`` when ready falls,
- captures the read data when the synchronised acknowledge rises, then waits
  three ``clk_ring`` cycles. If ready stays high in that time the result is
  ``DONE``, else ``FAILED``. Only then does it lower the request.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``stat_done``
     - a sweep has finished since the host last cleared ``FLAGS.done``
   * - ``stat_overflow``
     - a sector or a tally item was lost since the host last cleared the
       cause

Both are driven from registers on ``clk_smp`` and are 0 from reset. The
flags live in the ungated sequencer, so they can be set while every region
is closed.
They change at the same clock edge as the flags behind them.

Port timing
-----------

Every port is registered at the port. A budget counts from the mean clock
arrival at the registers of that port's clock, at every corner, so the
insertion delay inside the block is not part of it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - left inside the block at SS
   * - ``smp_data``, ``smp_valid``, ``smp_gate``
     - ``clk_smp``
     - input 440 ps max, 0 min
     - 636 ps for the input buffer, the wire and the register's setup
   * - ``stat_done``, ``stat_overflow``
     - ``clk_smp``
     - output 550 ps max, 0 min
     - 526 ps for the register, the wire and the output buffer
   * - ``ring_in_data``, ``ring_in_frame``
     - ``clk_ring``
     - input 5.0 ns max, 0 min
     - 4.7 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - ``clk_ring``
     - output 5.0 ns max, 0 min
     - 4.7 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_smp``
     - input and output 220 ps max, 0 min
     - 856 ps for the wire and a chain's first or last flop
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_ring``
     - input and output 2.0 ns max, 0 min
     - 7.7 ns

The room left is the period less the budget and the setup uncertainty
(35 ps on ``clk_smp``, 300 ps on ``clk_ring``). A sample path is a buffer and
a short wire. The status registers belong to the sequencer near the inner
corner, and their buffered wire of about 150 um to the west edge fits
easily in 526 ps. The hold side is tighter. A sample register may be
clocked up to 25 ps after the mean (see Clock tree), so with a minimum input
delay of 0 the input path needs about 35 ps plus the register's hold time
(25 ps of offset and 10 ps of hold uncertainty). The input buffer and the
wire from the notch edge give most of it, and hold repair adds the rest.
The scan ports keep these budgets in mode ``func`` too, where ``scan_en``
is 0 and no scan data moves: the functional constraints time each chain's
ends against the clock of its flops with the budgets above.

Hold margin for the SoC
-----------------------

At the SoC the block is timed flat, with the SoC's own extraction, its wires
along the block's edges and its drivers at the clock ports, and hold inside
the block then reads a few ps worse than in the block alone. The block keeps
10 ps of hold slack at FF in both modes for that:

.. list-table::
   :header-rows: 1

   * - cause
     - ps
   * - SoC wires along the block's edges couple into the block's nets
       within a few um of the edge (the port paths, the ``clk_ring`` delay
       line on the south edge). The SoC routes nothing over the block.
     - 2
   * - the SoC's extraction and timer against ours. On one layout the
       router's extraction and sign-off's give the same worst hold at FF
       within 0.1 ps, and so do the flow's timer and sign-off's (run 18),
       but a different deck can differ more
     - 3
   * - in ``shift``, the SoC's tester clock reaches ``clk_smp`` and
       ``clk_ring`` over different paths, and the difference of the two
       arrivals falls on the ring crossing
     - 4
   * - rounding
     - 1
   * - margin
     - 10

A slower slew at a clock port shifts every sink behind the port alike,
since each clock enters through one root buffer, and common-path pessimism
removal cancels that, so it needs no share except for the two ports in
``shift``. The margin holds for port paths too, whose hold counts from the
mean clock arrival. The repair steps of the flow aim 2 ps past it, and the
ECO mends any end that sign-off finds short of it.

Clock gating
------------

``clk_smp`` reaches the logic through one regional clock gate per region. The
sequencer computes each enable one cycle ahead, and a flop beside the gate,
clocked ungated from a balanced leaf, registers it.

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - open while
   * - CAP
     - ``u_cg_cap``
     - capture is enabled, a sector fills, or a sweep runs
   * - LANE i
     - ``u_lane[i].u_cg_lane``
     - from one cycle before a sweep's first word until the lane has drained
   * - TALLY
     - ``u_cg_tally``
     - a sweep runs, a tally has queued items, a clear runs, or the ring
       reads a tally
   * - RING
     - ``u_cg_ring``
     - a ring access is being taken, performed or answered

Every enable is also open while the domain is in reset. Local clock gates
from synthesis sit below the regional ones. Only the sequencer, the enable
flops, the synchronisers and the reset logic are ungated.

Clock tree
----------

``clk_smp`` enters at the inner corner of the notch (see Floorplan). From
there a trunk on M6 and M7, with double-width and double-spaced wires,
carries it to the six regional gates. The floorplan script places each gate
at its region's entry and fixes it, with its enable flop beside it:

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - enable register
     - gate location
   * - CAP
     - ``u_cg_cap``
     - ``cap_enable_q``
     - mouth of the CAP channel, at the height of the inner corner
   * - LANE0, LANE1
     - ``u_lane[i].u_cg_lane``
     - ``u_lane[i].lane_enable_q``
     - the lane's east side, facing CAP
   * - LANE2
     - ``u_lane[2].u_cg_lane``
     - ``u_lane[2].lane_enable_q``
     - the lane's west side, facing RING
   * - TALLY
     - ``u_cg_tally``
     - ``tally_enable_q``
     - top of TALLY, below the sequencer
   * - RING
     - ``u_cg_ring``
     - ``ring_enable_q``
     - top of RING

The trunk legs run from about 25 um (CAP) to about 90 um (LANE2). The inner
corner lies about 186 um from each far corner of the L, so the region trees
below the lane gates reach about 100 um and the three lanes are reached
alike.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The limits are 350 ps of insertion to every ``clk_smp``
sink at SS and 80 ps of skew between any two, the SRAM clock pins and the
enable flops included. A plain LVT tree over a block of this size already
takes about 300 ps, and a clock that passes a regional and a local gate
pays 80 to 120 ps more (Solano-TME design review, R7). We therefore budget
every stage:

.. list-table::
   :header-rows: 1

   * - stage
     - insertion at SS
     - basis
   * - trunk, port to regional gate
     - 140 ps
     - two or three LVT buffers on M6 and M7. Shorter legs are padded to the
       longest
   * - regional gate
     - 50 ps
     - one ICG (40 to 50 ps)
   * - region tree with its local gates
     - 160 ps
     - two buffer levels of about 55 ps and one local gate of about 50 ps
   * - total
     - 350 ps
     -

The 80 ps of skew is shared out as 20 ps between the trunk legs, 40 ps
within a region tree and 20 ps between a branch behind a local gate and a
free branch beside it.

Clock buffers and gates are LVT or SLVT. The resistance of M6 and M7 per
micron lies far below the default clock estimate, which is why the trunk
runs there. Each region below its gate gets its own tree, built with the
gated net listed for the tree builder. Local gates from synthesis sit below
the regional gate, and every gated net, local ones included, is listed,
because an unlisted net gets no tree. The tree builder does not balance a
gated branch against a free one, so a free branch beside a local gate gets a
matching delay of about one gate (48 to 66 ps at SS). The SRAM clock pins
hang on the register tree of their region, not on a separate macro tree.

A trial tree after the first placement measures the farthest sinks of LANE0
and LANE2 against this budget. Our clock script then reports insertion and
skew for each region on every clock-tree database, with the enable flops
counted as sinks.

Gate enables
~~~~~~~~~~~~

A regional gate sees its clock about 210 ps before the flops of its region
(the gate and the region tree). Its enable flop is therefore clocked from a
balanced leaf, ungated, like any other sink. The sequencer computes the
enable one cycle ahead, so the long wire from the sequencer falls on the
path into the enable flop, which has a full cycle. The short path from the
enable flop to its gate loses the gate-to-leaf latency:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,111
   * - gate-to-leaf latency
     - -210
   * - skew window
     - -80
   * - setup uncertainty
     - -35
   * - 5% derate on the launch and capture clock paths
     - -25
   * - clock to output of the enable flop
     - -60
   * - enable setup of the ICG
     - -40
   * - left for the wire to the gate
     - about 660

The wire is a few microns long, so about 650 ps of slack remain. The enable
of every regional and local gate meets setup and hold against that gate's
routed clock, with no timing exception.

Port registers
~~~~~~~~~~~~~~

On ASAP7 the registers on port paths must lie within 5% of the period
(55.6 ps) of their mean arrival, at every corner. That is tighter than the
80 ps window, and the sample registers (CAP) and the status registers
(sequencer) hang on different branches that could sit at opposite ends of
it. The ``clk_smp`` port registers are clocked from leaves balanced to one target,
within 25 ps either side. Their mean then lies within 25 ps of the target,
so every port register lies within 50 ps of the mean, 5.6 ps inside the
rule.

Gated share
~~~~~~~~~~~

About 7,950 of the 8,200 flops are on ``clk_smp``. Only the sequencer (about
250 flops), the six enable flops, the synchronisers and the reset logic stay
ungated, about 280 flops in all, so about 96% of the ``clk_smp`` flops sit
behind a gate against a limit of 90%.

Ring clock
~~~~~~~~~~

``clk_ring`` has a small tree of its own from its pin on the south edge into
RING, with no gate. In mode ``shift`` the tester drives the scan clock on both
clock ports, and both trees carry it with every gate open. The two trees then
meet at the ring crossing, where RING registers feed ``u_xing`` registers on
the ``clk_smp`` side. The RING tree alone is two buffer levels, about 60 ps
at SS and 38 ps at FF, against a ``clk_smp`` mean of about 278 ps and 170 ps,
so a crossing path would lose some 215 ps at SS and 130 ps at FF of hold in
shift. The ring crossing has no hold check in ``func``, so only shift sees it.

A delay line of pad buffers at the ``clk_ring`` root therefore brings the
mean ``clk_ring`` arrival to the mean ``clk_smp`` arrival. A pad (BUFx2 SLVT
with its short wire) adds about 16 ps at SS and 9.7 ps at FF. Their ratio,
1.66, is close to that of the gap, 1.59, so a line balanced at SS to within
half a pad stays within about 5 ps at FF. That takes 13 pads. Nothing is lost
in ``func``, where the ring port budgets count from the mean ``clk_ring``
arrival and the crossings are bounded by ``set_max_delay`` without latency,
and the longer ring insertion stays under the 350 ps of the ``clk_smp``
budget.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are in the RTL, with the
outputs tied low. Flops are replaced by scan flops after the floorplan and
stitched into 16 chains by location after the first placement. Chain 15 holds
the ``clk_ring`` flops and the other chains only ``clk_smp`` flops. No chain
ends on a synchroniser's first stage.

Chains 0 to 14 share about 7,950 ``clk_smp`` flops, about 530 each, and
chain 15 holds the 250 or so ``clk_ring`` flops. At the 10 ns shift clock a
full load takes about 5.3 us. Because chain 15 alone holds ``clk_ring``
flops, no chain crosses from one clock tree to the other, and no lockup
latch is needed. The chains inside the ``clk_smp`` domain cross regions
whose clocks agree within the 80 ps window.

The ASAP7 scan flop has only an inverted output, so a chain may invert its
data, and the scan shift simulation expects the parity of each chain.
``scan_en`` reaches every flop and the test enable of every clock gate, so
it gets a buffer tree. It is static in mode ``func``.

Spare cells
-----------

The 1 GHz grade carries spare cells for later metal-only ECOs. The 900 MHz
layout has none. Each of the six clock regions holds one group behind its
regional gate, and a seventh group stands in SEQ beside the sequencer on the
free-running ``clk_smp``, where a register that must not be gated (such as
release 1.1's lane mask) would go. Every group contains the same cells, all
RVT:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - use
   * - ``flop``
     - 4 ``SDFHx1``
     - a new register, stitched into a chain by the same ECO
   * - ``nand2``
     - 2 ``NAND2x1``, 1 ``NAND2x2``
     - logic fixes
   * - ``nor2``
     - 2 ``NOR2x1``, 1 ``NOR2x2``
     - logic fixes
   * - ``inverter``
     - 2 ``INVx1``, 1 ``INVx4``
     - polarity, or a stronger drive
   * - ``aoi21``, ``oai21``
     - 1 ``AOI21x1``, 1 ``OAI21x1``
     - an enable or a clear in one cell
   * - ``ao22``
     - 1 ``AO22x1``
     - a 2:1 multiplexer with a spare inverter on its select, since the
       library has no MUX2
   * - ``xor2``
     - 1 ``XOR2x1``
     - a compare or a polarity select
   * - ``buffer``
     - 1 ``BUFx4``
     - a long or heavily loaded wire

A group is 18 cells and 18 tie cells, 3.7 um2, and the seven groups are
126 cells and 126 ties, 25.9 um2 in all. The spares are no function of the
block, so they count toward no cell figure of the Targets, and the
global placement stage lists their count and area by group in its own
report (``spares.txt``).

Names
~~~~~

A spare cell is named ``spare_GROUP_KIND_N``, with the group in lower case
(``cap``, ``lane0`` to ``lane2``, ``tally``, ``ring``, ``seq``) and ``N``
counting from 0 within its kind, for example ``spare_lane1_nand2_2``, the
``NAND2x2``. Its tie cell is ``spare_lane1_nand2_2_tie``, which drives the
net ``spare_lane1_nand2_2_low``. The pattern ``spare_*`` finds every spare
cell, tie and tie net, and nothing else in the block.

Placement and clocks
~~~~~~~~~~~~~~~~~~~~

The groups are added after global placement, once the chains are stitched,
and are legalized with the rest of the design. Each group is placed at the
centre of its region's largest box and fills about 5 um of each row outwards
from there. Its cells are members of the region's fence.

.. list-table::
   :header-rows: 1

   * - group
     - region
     - flop clock
   * - ``cap``
     - CAP
     - the gated net of ``u_cg_cap``
   * - ``lane0`` to ``lane2``
     - LANE0 to LANE2
     - the gated net of ``u_lane[i].u_cg_lane``
   * - ``tally``
     - TALLY
     - the gated net of ``u_cg_tally``
   * - ``ring``
     - RING
     - the gated net of ``u_cg_ring``
   * - ``seq``
     - SEQ
     - ``clk_smp``, ungated, like the sequencer's own flops

Every input of a spare cell is tied low through its own ``TIELOx1``, so no
tie net has more than four loads and a cut frees one cell. Outputs are left
open. The gates, the ties and the tie nets are dont_touch, so no repair step
resizes, removes or buffers them. The spare flops are not dont_touch,
because the tree builder must move their clock pins. They are sinks of
their region's tree, and the ``seq`` flops join the free branch of the
nearest regional gate like any other ungated sink, so every spare flop is
balanced with the flops around it. The spare flops are in no scan chain,
and the floorplan check leaves them out of its chain rule by name, counts
each region's group, follows each spare flop's clock back through the
tree's buffers to its region's gate (to no gate for ``seq``), and finds a
tie cell behind every input of a spare cell but a flop's clock.

Using a spare in a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate is taken by cutting the wire from its tie net to each input that the
new logic uses, and routing the new signals to those inputs and its output
to the loads. An input that the ECO does not use stays on the tie. The
sign-off netlist check reports an open input as undriven, so every input
that is cut loose must get a driver.

A flop is taken by cutting D, SI and SE from its tie net, then:

- D is routed from the new logic, and QN to the new register's loads.
- SE is joined to the ``scan_en`` net of the flops nearby.
- The flop is stitched into the ``clk_smp`` chain that passes nearest. SI
  takes the net of the chain flop ahead of it, and that flop's former
  successor (or the ``scan_out`` port) moves onto the spare's QN.

The clock needs no change, since the flop already hangs on its region's
tree, and a ``seq`` flop on the free-running ``clk_smp``. A stitched spare
makes its chain one flop longer and inverts its data once more, so the scan
shift simulation must be given the new length and parity. A new register
behind a gate takes the group of that region, and one that must see every
``clk_smp`` edge takes the ``seq`` group.

Floorplan
---------

The block is one flat level. Its regions are placement and clock regions,
not partitions.

Outline
~~~~~~~

The outline is an L. Its bounding box is twice as wide as it is tall, and the
northeast quarter is left to the front end (the notch). We size the L from
the placed area at 46% starting utilization:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - scan flops (1.35 x 0.27 um)
     - 8,200
     - 2,990
   * - other cells (about six sites, 0.085 um2)
     - 43,800
     - 3,720
   * - ``fakeram_256x64`` (16.72 x 42 um)
     - 4
     - 2,810
   * - ``fakeram7_256x32`` (8.36 x 42 um)
     - 3
     - 1,050
   * - total
     -
     - 10,570

At 46% this needs about 22,980 um2. Three quarters of a box ``h`` tall and
``2h`` wide is ``1.5 h^2``, so ``h`` is about 124 um. The bounding box is
therefore about 248 x 124 um, each quarter about 124 x 62 um, and the L
about 23,000 um2. We start as low as 46% because the ACS arrays are
wire-bound (each state is fed by four others across the array), and because
taps, clock buffers and repair buffers add several points after placement.

Coordinates below have their origin at the southwest corner. The inner
corner of the notch is at (124, 62), the notch's west edge runs north from it
and its south edge runs east from it.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - cells
     - budget (um2)
     - place
   * - CAP
     - capture, buffer bank, replay, four 256x64 macros
     - 1,500
     - 4,200
     - east side of the west half, centred on the height of the inner
       corner
   * - LANE0
     - offset lane 0
     - 15,300
     - 4,500
     - NW quarter, west of CAP
   * - LANE1
     - offset lane 1
     - 15,300
     - 4,500
     - SW quarter, west of CAP
   * - LANE2
     - offset lane 2
     - 15,300
     - 4,500
     - east part of the SE arm
   * - TALLY
     - three tallies, three 256x32 macros
     - 1,800
     - 2,000
     - west part of the SE arm, on the south edge
   * - RING
     - sequencer, ``reg_file``, ``ring_if``
     - 2,500
     - 900
     - sequencer above TALLY, the rest between TALLY and LANE2
   * - total
     -
     - 51,700
     - 20,600
     -

The budgets come from the same cell areas:

- A lane has about 2,200 flops and 13,100 other cells, about 1,910 um2,
  which is 4,160 um2 at 46%. We budget 4,500 um2 so that the ACS array keeps
  about 8% more room for its wiring.
- CAP places its macros in two columns (33.4 um) either side of a channel
  of about 11 um, two macros tall (84 um), which takes about 3,730 um2. The
  channel holds the 520 um2 that the CAP logic needs at 46%, and the macro
  halos bring the region to about 4,200 um2.
- TALLY has 1,050 um2 of macros, about 610 um2 of logic at 46%, and about
  350 um2 of channels and halos.
- The RING logic and the sequencer need about 420 um2 of cells, 920 um2 at
  46%.

The regions take about 20,600 of the 23,000 um2. The remaining 2,400 um2
(about 10%) lie mostly above and below CAP and hold the trunk buffers, the
enable flops and the repair buffers. The SE arm is the tightest part. Its
7,690 um2 hold TALLY, RING and LANE2, 7,400 um2 of budget.

Placement follows the data flow:

- CAP sits at the inner corner, where the samples and ``clk_smp`` enter.
  Its macros stand as two mirrored pairs, buffer A (banks 0 and 1) above
  buffer B (banks 2 and 3). In each pair the west macro is FN and the east
  macro N, so both pin edges face the shared channel, which holds the
  capture and replay logic.
- The replay word fans out from the channel to the three lanes. LANE0 and
  LANE1 face CAP across its west side, and LANE2 is reached across TALLY
  and RING. Within a lane the order follows the data: entry register and
  offset injection facing the lane's gate, then branch metrics, then the ACS
  array as a compact square, then survivors and the classifier.
- TALLY takes the west part of the SE arm. Tallies 0 and 1 face a shared
  channel and tally 2 faces its own, each channel holding the logic of the
  tallies beside it. The sequencer sits above TALLY, next to the inner
  corner, where its enable wires reach every gate within about 100 um.
- RING lies between TALLY and LANE2, above the ring pins on the south edge.

Macros keep to orientations N and FN, so their M4 pins stay on a vertical
edge and leave along M4 straight into their channel. Rows shorter than
about 14 um beside a macro receive no tap cell from the flow, so a channel
that holds cells is either that wide or has its taps placed by the
floorplan script.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - notch west edge, north of the inner corner
     - ``clk_smp``, ``smp_data[31:0]``, ``smp_valid``, ``smp_gate``
     - 35
   * - notch south edge, east of the inner corner
     - ``rst_smp_n``, ``smp_data[63:32]``
     - 33
   * - south edge, below RING
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - 20
   * - west edge
     - ``stat_*``, ``scan_*``
     - 35

The sample pins lie within about 10 um of the inner corner, so both
readers reach the CAP channel within about 40 um. Signals use M1 to
M7. Pins on a vertical edge use a horizontal layer (M4 or M6), and pins on a
horizontal edge use M5. M8 and M9 carry only power.

Power
-----

The grid has four parts:

- standard-cell rails on M1 and M2,
- straps on M5 and M6,
- a mesh on M8 and M9, joined to the straps through M7,
- a macro grid on M5 that reaches the SRAMs' M4 power pins.

The block is fed on M9 at the SoC's bump sites, which the sign-off
configuration gives as feed points, not over every strap. Until the SoC
gives its bump map we assume sites about 50 um apart, with at least one over
CAP and one over TALLY. Static IR drop is at most 3% on each rail at the
workload's power, with 3.0 mW for each 256x64 macro and 1.8 mW for each
256x32 macro. The block is one level, so the whole 3% is its own.

.. list-table::
   :header-rows: 1

   * - region
     - macro power
     - area
     - density
   * - CAP
     - 4 x 3.0 = 12.0 mW
     - 4,200 um2
     - 2.9 W/mm2
   * - TALLY
     - 3 x 1.8 = 5.4 mW
     - 2,000 um2
     - 2.7 W/mm2

Drop grows with the local power density. The reference point of the plan
review, 2.7% at 1.6 W/mm2 with feeds 50 um apart, scales to about 4.8% over
CAP, above the limit (Solano-TME design review, R9). The straps over CAP
are therefore twice as dense as elsewhere, with feed points over it, which
roughly halves the strap resistance there. TALLY comes close to
CAP in density and lies next to it, so its straps are doubled as well. The
lanes carry logic power only, which the workload run gives. We measure the
drop after the first route, not first at sign-off.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - judged by
   * - ``clk_smp`` setup and hold
     - 1.111 ns at SS, hold also at FF
     - sign-off timing
   * - hold slack at FF, both modes
     - 10 ps, for flat timing at the SoC
     - sign-off timing
   * - ``clk_ring`` setup and hold
     - 10 ns
     - sign-off timing
   * - insertion delay to every ``clk_smp`` sink
     - 350 ps at SS
     - our clock script, per region
   * - skew between ``clk_smp`` sinks
     - 80 ps
     - our clock script, per region
   * - port registers from their mean
     - 55.6 ps at every corner
     - sign-off timing
   * - clock-gate enables
     - setup and hold met, no exception
     - sign-off timing
   * - ``clk_smp`` flops behind a gate
     - 90% or more
     - our script
   * - SLVT cells
     - 32% or less
     - our script
   * - static IR drop
     - 3% per rail
     - sign-off IR check
   * - sweep
     - 2,112 cycles
     - workload testbench run
   * - size
     - about 50,000 placed cells
     - synthesis and placement reports
   * - starting utilization
     - 46%
     - our floorplan check

Insertion, skew and gated share are measured by our own scripts because
sign-off does not report them per region. The scan shift simulation through
every chain is also ours. Every figure that rests on the typical-only SRAM
views is an estimate.

Speed grades
------------

The block has two grades of one function. The 900 MHz grade is release
1.0.1's layout with release 1.1's ECO on it. The 1 GHz grade serves a read
channel of 4.0 GS/s, whose front end hands over four samples per reader at
1 GHz. It is a second layout of release 1.1's RTL (the frozen RTL with
``eco/rtl.patch``), synthesized and placed at a ``clk_smp`` period of
1.000 ns, in the same L with the same pins and pin order. ``make GRADE=1ghz``
builds it into its own build folder. The functional constraints take the
period from ``CLK_SMP_PERIOD``, the flow takes the grade's settings from
``flow/grade_1ghz.tcl`` and its floorplan from ``flow/floorplan_1ghz.json``,
and the scripts are shared.

What changes with the period:

- Uncertainties and port budgets keep their values in ps, since jitter and
  the SoC's own launch and capture do not scale. Inside the block the
  samples then keep 1,000 - 440 - 35 = 525 ps from the port to the first
  register, and the status outputs 1,000 - 550 - 35 = 415 ps from the
  register to the port, both counted from the mean register arrival.
- Port registers must stand within 50 ps of their mean, 5% of the period.
- The ring crossing's 1 ns bound is now one ``clk_smp`` period. It still
  keeps the direction, address and data ahead of the request, which the
  ``clk_smp`` side takes only through its synchroniser.
- The SRAM power for IR drop scales with the access rate, to 3.334 mW for
  each 256x64 and 2.0 mW for each 256x32 macro.
- The ACS recursion stays one trellis step per cycle. Feed-forward stage
  boundaries could move if the ports and host-visible registers stayed
  cycle-exact, but the first layout met every path without it, so the
  grade carries no RTL change of its own.

The grade is a new base layout, so it carries the spare cells of section
Spare cells. At 1.000 ns the ring's 10 ns is exactly ten ``clk_smp``
periods, so every ring edge of the testbench falls at one phase of
``clk_smp``. The grade's simulation covers that single phase, and the
crossing structure rests on sign-off's crossings check.

RTL freeze
----------

The RTL is frozen at commit 034a4d9, the last commit that changed ``rtl/``.
Every later change to ``rtl/`` names, in its commit message, the report, the
review row or the failing test that calls for it. Release 1.1's change
stays out of ``rtl/``: it is the patch ``eco/rtl.patch``, which ``make``
applies to a copy, so that the frozen RTL still rebuilds release 1.0.1.

The frozen outline is the one that the floorplan script derives from the
synthesized area at 46% (see the run record of run 01). It is larger than
the estimate under Outline, because the netlist holds more cell area than the
plan assumed. Coordinates are in um from the southwest corner:

.. list-table::
   :header-rows: 1

   * - shape
     - corners
   * - die, an L
     - (0, 0), (262.44, 0), (262.44, 65.61), (131.22, 65.61),
       (131.22, 131.22), (0, 131.22)
   * - core, an L
     - (1.35, 1.35), (261.09, 1.35), (261.09, 64.26), (129.87, 64.26),
       (129.87, 129.87), (1.35, 129.87)
   * - inner corner of the notch
     - (131.22, 65.61)

The core L holds 24,772 um2, and the netlist of the freeze fills 46.1% of it
at the floorplan. The regions keep the arrangement given under Regions, with
one change from the first floorplan (run 01): RING lies on the south edge
under the west end of LANE2, and LANE2 wraps over it.
