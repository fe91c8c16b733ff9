Solano-TME interface
====================

Solano-TME takes equalized samples from the read channel's front end on
``clk_smp``, is configured and read by the host over the SoC's register ring
on ``clk_ring``, and reports finished sweeps and lost data on two status
flags. The two clocks are asynchronous. This document states what can be
seen at the ports and registers, including each case in which two requests
meet on one address or resource. The arithmetic behind the tallies is in the
Solano-TME specification, sections Offset lane and Tally.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 900 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk_smp`` domain, active low
   * - ``smp_data``
     - in
     - 64
     - ``clk_smp``
     - four samples of reader A (31:0) and four of reader B (63:32)
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - ``smp_data`` holds a word
   * - ``smp_gate``
     - in
     - 1
     - ``clk_smp``
     - sector gate, high for the length of a sector
   * - ``stat_done``
     - out
     - 1
     - ``clk_smp``
     - ``FLAGS.done``
   * - ``stat_overflow``
     - out
     - 1
     - ``clk_smp``
     - ``FLAGS.sector_lost`` or ``FLAGS.event_lost``
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk_ring`` domain, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - the byte belongs to a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - the byte belongs to a frame
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in``
     - in
     - 16
     - scan clock
     - chain inputs, used in mode ``shift`` only
   * - ``scan_out``
     - out
     - 16
     - scan clock
     - chain outputs, 0 until the chains are stitched

Every input and output is registered at the port. No port accepts a
transfer while the logic behind it is in reset.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers, at every
corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_data``, ``smp_valid``, ``smp_gate``
     - ``clk_smp``
     - 0 to 440 ps
     -
   * - ``stat_done``, ``stat_overflow``
     - ``clk_smp``
     -
     - 0 to 550 ps
   * - ``ring_in_data``, ``ring_in_frame``
     - ``clk_ring``
     - 0 to 5.0 ns
     -
   * - ``ring_out_data``, ``ring_out_frame``
     - ``clk_ring``
     -
     - 0 to 5.0 ns

The clock uncertainty allowed at the clock ports is 35 ps for setup on
``clk_smp``, 300 ps for setup on ``clk_ring``, and 10 ps for hold on both.

Sample port
-----------

A word carries four signed 8-bit samples of each reader, oldest in the low
byte. Symbol ``4w + k`` of a sector is byte ``k`` of word ``w``. A sector is
512 words long, one word in each cycle with ``smp_gate`` and ``smp_valid``
both high.

Capture is armed when ``CTRL.capture_en`` is 1 and ``smp_gate`` has been
seen low since capture was enabled. A sector starts on a rising
``smp_gate`` while capture is armed. It goes into an empty buffer (buffer A
if both are empty), starting at word 0, and the word that comes with the
rising edge is word 0 if ``smp_valid`` is high. After its 512th word the
buffer is full, and a sweep replays it through all lanes.

.. list-table::
   :header-rows: 1

   * - case at the sample port
     - outcome
   * - sector starts while no buffer is empty
     - the whole sector is ignored, even if a buffer frees before the gate
       falls. ``FLAGS.sector_lost`` and ``stat_overflow`` are set at the
       edge after the port register takes the rising gate
   * - ``smp_gate`` falls before the 512th word
     - the buffer is discarded, no sweep uses it, and ``stat_overflow`` is
       not raised. The buffer is empty again, and ``FLAGS.short_sector`` is
       set, at the edge after the port register takes the low gate, so a
       sector whose gate rises one cycle later can take it
   * - words after the 512th, gate still high
     - ignored
   * - ``smp_valid`` low while the gate is high
     - no word is written in that cycle
   * - ``smp_valid`` high while the gate is low
     - ignored
   * - gate already high when capture is enabled, or when a reset ends
     - ignored until the gate has been seen low, so no sector is taken up in
       its middle
   * - ``CTRL.capture_en`` cleared while a sector fills
     - the sector goes on until it is full or the gate falls. No new sector
       starts
   * - sector starts as a sweep frees a buffer
     - the freed buffer is taken if the port register samples the rising
       gate at the clock edge at which ``stat_done`` rises (with ``FLAGS.done`` clear before)
       or later. A sector sampled earlier counts as arriving with no buffer
       empty
   * - samples while ``rst_smp_n`` is low, or before ready is high after it
     - ignored

Sweeps run one at a time. A sweep starts when a buffer is full, no sweep
runs, no tally clear runs or waits, and ``CTRL.hold`` is 0. Of two full
buffers the one filled first goes first. A sweep starts two ``clk_smp``
edges after the port register takes the 512th word of its buffer. A buffer
that waited starts at the edge after the one that ends the wait: the edge at
which ``stat_done`` rises, the one at which a clear writes its 256th
counter, or the one at which the write of ``CTRL.hold`` = 0 is performed. A
sweep takes at most 2,112 ``clk_smp`` cycles from its start to ``done``, so
with sweeps back to back the block takes one sector every 2,112 cycles
without loss.

Status outputs
--------------

``stat_done`` is ``FLAGS.done``. It is set at the clock edge at which a
sweep ends, after all tallies have written their last update, and the swept
buffer becomes empty at the same edge. ``stat_overflow`` is
``FLAGS.sector_lost`` OR ``FLAGS.event_lost``. Both outputs change at the same clock edge as their
flags, are 0 from reset, and stay high until the host writes 1 to the flag
bits behind them.

Register ring
-------------

The ring is a daisy chain of 8-bit bytes with a frame flag, one byte per
``clk_ring`` cycle. A frame is 8 bytes with ``ring_in_frame`` high on each.
The first byte with the flag high after a byte with it low is byte 0, so
frames are separated by at least one byte with the flag low. Bytes past the
eighth, and frames for other nodes, pass from ring in to ring out unchanged,
two ``clk_ring`` cycles later. Bytes with the flag low pass the same way. A
frame for this node (byte 0 equal to ``NODE_ID`` = 0x3C) passes with the
same delay, with its status in byte 1 and, for a poll, the result in bytes 4
to 7. The block inserts no byte between other frames.

.. list-table::
   :header-rows: 1

   * - byte
     - from the host
     - from this node
   * - 0
     - node address
     - unchanged
   * - 1
     - 1:0 operation (0 poll, 1 write, 2 read, 3 reserved), 7:2 zero
     - 3:0 unchanged, 7:4 status
   * - 2, 3
     - register address, high byte first
     - unchanged
   * - 4 to 7
     - write data, bits 31:24 first
     - poll with status ``DONE``: read data, bits 31:24 first (0 after a
       write). Otherwise unchanged

A write or a read is a split transaction. Its own frame tells whether it
was taken, and a later poll returns the result. One access is outstanding
at a time, from byte 1 of its ``ACCEPTED`` frame until it ends. Every
accepted access ends within 1 us after the last byte of its frame. A read
therefore takes at least two frames, about 18 ``clk_ring`` cycles.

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

The status is decided as byte 1 passes, in this order:

#. ``NOT_READY`` while the ready level from the ``clk_smp`` side is low, for
   every operation,
#. ``REJECTED`` for operation 3,
#. for a poll, ``PENDING`` while an access is outstanding, else ``DONE`` or
   ``FAILED`` with the unread result, else ``IDLE``,
#. for a write or read, ``BUSY`` while an access is outstanding, else
   ``ACCEPTED``.

Only bits 1:0 of byte 1 are decoded. A poll that returns ``DONE`` or
``FAILED`` consumes the result as its byte 1 passes, and later polls return
``IDLE`` until another access ends. The result of an access replaces any
earlier result that was not polled. A write whose status was ``ACCEPTED``
has its effect exactly when its result is ``DONE``, except across a ring
reset (see Resets).

Registers
---------

Registers are 32 bits at word addresses. Unlisted bits read 0 and ignore
writes. Unmapped addresses read 0 and ignore writes. Writes to read-only
registers are ignored, and ``COMMAND`` reads 0. All of these end ``DONE``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5354_0300 + LANES in release 1.3, 0x5354_0200 + LANES in
       release 1.1 and 1.2
     - 31:16 0x5354, 15:8 version, 7:0 ``LANES``. The version is 3 in
       release 1.3 (1 GHz grade only), 2 in release 1.1 (the 900 MHz
       grade) and 1.2, and 1 in release 1.0 and 1.0.1
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - 0 ``capture_en``, 1 ``hold``
   * - 0x0002
     - ``FLAGS``
     - W1C
     - 0
     - 0 ``done``, 1 ``sector_lost``, 2 ``event_lost``, 3 ``short_sector``,
       4 ``clear_done`` (release 1.3 only, reads 0 in release 1.1 and 1.2
       and in the 900 MHz grade)
   * - 0x0003
     - ``STATUS``
     - RO
     - 0
     - 1:0 buffer A, 3:2 buffer B (0 empty, 1 filling, 2 full, 3 sweeping),
       4 sweep running, 5 clear running, 6 clear waiting
   * - 0x0004
     - ``COMMAND``
     - WO
     -
     - 0 ``clear`` (write 1 to clear the tallies of every lane), 3:1
       ``clear_lane`` (bit ``1 + i`` written 1 clears the tally of lane
       ``i`` alone)
   * - 0x0005
     - ``SWEEPS``
     - RO
     - 0
     - 15:0 sweeps completed, wrapping
   * - 0x0008
     - ``TARGET_A``
     - RW
     - 0x000A_1E28
     - 7:0 ``h0``, 15:8 ``h1``, 23:16 ``h2`` of track A (40, 30, 10)
   * - 0x0009
     - ``TARGET_B``
     - RW
     - 0x000A_1E28
     - the same for track B
   * - 0x000A
     - ``CROSS_TAP``
     - RW
     - 0x0000_0008
     - 7:0 ``c``
   * - 0x000B
     - ``PRBS_SEED_A``
     - RW
     - 0x0000_0001
     - 14:0 seed of track A
   * - 0x000C
     - ``PRBS_SEED_B``
     - RW
     - 0x0000_5555
     - 14:0 seed of track B
   * - 0x0010 + i
     - ``LANE_OFFSET[i]``
     - RW
     - 0
     - 7:0 ``bias``, 15:8 ``weight`` of lane ``i``
   * - 0x1000 + 0x100 i + k
     - ``TALLY[i][k]``
     - RO
     - cleared
     - counter ``k`` (0 to 255) of lane ``i``

Addresses of lanes that are not built read 0. Each lane's tally holds 32-bit
counters that stop at 0xFFFFFFFF:

.. list-table::
   :header-rows: 1

   * - ``k``
     - counter
   * - 0 to 63
     - track A margin bins
   * - 64 to 127
     - track B margin bins
   * - 128 to 159
     - track A error events of length 1 to 32 (32 and longer in the last)
   * - 160 to 191
     - track A cross-track error events, by length as above
   * - 192 to 223
     - track B error events
   * - 224 to 255
     - track B cross-track error events

A clear writes 0 to all 256 counters of each of its lanes in 256
``clk_smp`` cycles, and leaves the counters of the other lanes unchanged.
A clear of every lane runs after each ``clk_smp`` reset and on
``COMMAND.clear``. ``COMMAND.clear_lane`` asks for a clear of the lanes
whose bits are 1, and a bit of a lane that is not built is ignored. One write
with several bits set asks for the union of their lanes. No sweep starts
while a clear runs or waits, whatever its lanes. ``STATUS`` bit 6 is 1 while
a clear of any lanes waits, and bit 5 while one runs. Lane clears came with
release 1.1 (``ID`` version 2).

A clear runs for 257 ``clk_smp`` cycles from the edge at which it starts,
one start cycle and 256 counter writes, and ``STATUS`` bit 5 is 1 for
exactly those cycles. A clear that waits for a sweep starts at the edge
after the one at which ``stat_done`` rises. A clear that waits for another
starts at the edge after the one at which the other writes its 256th
counter, so bit 5 is 0 for that one cycle between them.

Release 1.3 of the 1 GHz grade adds ``FLAGS.clear_done`` (bit 4), which
tells the host that a clear has ended, and raises ``ID`` version to 3. The
flag is set at the ``clk_smp`` edge that ends the first cycle in which
``STATUS`` bit 5 is 0 again after a clear ran. That is one cycle after the
edge at which the clear writes its 256th counter, so a clear that waited
for a sweep sets it 259 cycles after ``stat_done`` rises. Every clear sets
it: ``COMMAND.clear``, ``COMMAND.clear_lane`` and the clear of every lane
that follows each ``clk_smp`` reset. A ``COMMAND`` write that names no built
lane runs no clear and sets nothing. Like bits 0 to 3, the flag stays set
until the host writes ``FLAGS`` with bit 4 set, and a write that sets
several bits clears them all at the same edge. ``clear_done`` reaches
neither ``stat_done`` nor ``stat_overflow``, and the ports and their
timing are as in release 1.2. Every clear that the host asked for is over
when ``clear_done`` is 1 and ``STATUS`` bits 5 and 6 are both 0.

Resets
------

Each domain can be reset alone, and the other goes on running. Each reset
is asserted asynchronously and must last at least one period of its clock.
The logic sees it through ``reset_sync`` and two further flops, so it is
asserted within two cycles after the port falls and released six to ten
cycles after the port rises.

.. list-table::
   :header-rows: 1

   * - event
     - outcome at the ports
   * - ``rst_smp_n`` low
     - capture and any sweep stop, both buffers empty, every register
       returns to its reset value, and ``stat_done`` and ``stat_overflow``
       fall at the third ``clk_smp`` edge after the port falls. Ring frames
       still pass
   * - ring frame while the ``clk_smp`` side is in reset
     - ``NOT_READY``. A frame whose byte 1 passes within 40 ns after
       ``rst_smp_n`` falls may still be answered as before
   * - access outstanding when ``rst_smp_n`` falls
     - ends ``FAILED``, or ``DONE`` if it finished before ready fell. After
       the reset every register holds its reset value either way
   * - ring frame just after ``rst_smp_n`` rises
     - ``NOT_READY`` if its byte 1 passes within 64 ``clk_smp`` cycles
       (71 ns at 900 MHz, 64 ns at 1 GHz) after the port rises. Normal
       service if it passes 150 ns or more after
   * - tally read after a ``clk_smp`` reset
     - waits for the clear that follows the reset, then returns 0
   * - ``FLAGS`` read after a ``clk_smp`` reset (release 1.3)
     - every flag is 0 until the clear that follows the reset ends, which
       sets ``clear_done`` 265 to 269 ``clk_smp`` cycles after
       ``rst_smp_n`` rises. A read whose byte 1 passes 150 ns or less after
       the port rises returns 0 if it is served
   * - ``rst_ring_n`` low
     - ``ring_out_frame`` and ``ring_out_data`` are 0 within three
       ``clk_ring`` cycles, so no frame is forwarded or answered, and all
       frames on the ring are lost at this node. A frame in passage is cut
   * - access outstanding when ``rst_ring_n`` falls
     - cancelled and its result lost. A write that the ``clk_smp`` side had
       already performed keeps its effect, so the host cannot tell whether
       it took place
   * - after ``rst_ring_n`` rises
     - ``ring_out_frame`` stays low until ``ring_in_frame`` has been seen
       low, so the tail of a cut frame is not forwarded. A frame whose
       byte 0 arrives 12 or more ``clk_ring`` cycles after the port rises is
       handled normally. An earlier frame is either handled normally or
       neither forwarded nor answered
   * - ``FLAGS`` read after a ``clk_ring`` reset (release 1.3)
     - a ring reset leaves the flags as they are, and a clear that ends
       during it sets ``clear_done``. A read whose byte 0 arrives 12
       ``clk_ring`` cycles after the port rises returns them as they stand

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two updates of one tally counter in consecutive items
     - both count, the counter grows by 2
   * - ring read of a tally counter while updates are queued
     - served between updates, ahead of the next queued item. Whether the
       value includes items still queued is free. The host reads with
       ``CTRL.hold`` set and no sweep running
   * - ring read of a tally counter of a lane that a running clear clears
     - waits until the clear is over and returns 0
   * - ring read of a tally counter of a lane that a running clear leaves
     - served as if no clear ran, and the clear goes on
   * - ring read of a tally counter while a clear waits for a sweep
     - served between updates as above. The clear has not started
   * - ``COMMAND.clear`` or ``COMMAND.clear_lane`` during a sweep
     - waits until the sweep is done (``STATUS`` bit 6), then runs. No sweep
       starts meanwhile
   * - ``COMMAND.clear`` or ``COMMAND.clear_lane`` while a clear waits
     - its lanes join the waiting clear, which then runs once for the union.
       A lane that already waits gains nothing. This holds up to and
       including the ``clk_smp`` edge at which the waiting clear starts
   * - ``COMMAND.clear`` or ``COMMAND.clear_lane`` while a clear runs,
       whether of the same lanes or of others
     - a second clear waits and runs after the first, for the lanes of the
       request (and of any later one that joins it). The running clear keeps
       its lanes
   * - ``STATUS`` while lane clears wait or run
     - bit 6 is 1 while a clear waits and bit 5 while one runs, until its
       256th counter is written. A write is performed at one ``clk_smp``
       edge, W. A W1C of ``FLAGS`` takes effect at W + 1, and with no sweep
       and no clear running a clear starts at W + 2, so bit 6 is seen
       only behind a sweep or a running clear, and a clear that waits behind
       a running one shows both bits. ``STATUS`` does not tell which lanes a
       clear holds
   * - ``rst_smp_n`` while a clear waits or runs
     - the clear is dropped, and the clear that follows the reset clears
       every lane. ``clear_done`` returns to 0 with every register, and the
       clear that follows the reset sets it when it ends
   * - ``rst_ring_n`` while a clear waits or runs
     - the clear goes on and ends as without the reset, and sets
       ``clear_done`` when it ends. A ``COMMAND`` write whose access the
       reset cancels has taken effect if the ``clk_smp`` side performed it
       (see Resets)
   * - a clear ends while another clear waits (release 1.3)
     - ``STATUS`` bit 5 is 0 for exactly one cycle, with bit 6 still 1, and
       the waiting clear starts at the edge that ends that cycle.
       ``clear_done`` is set at that edge by the end of the first clear and
       again when the second ends, so a host that cleared it in between
       sees it set again
   * - ``COMMAND.clear`` while a lane clear runs (release 1.3)
     - the clear of every lane waits and runs after the lane clear, as any
       clear that meets a running one. Each of the two ends sets
       ``clear_done``
   * - first access after a lane clear ends
     - served normally. A read of a cleared lane returns 0 plus any item
       counted since, and a read of another lane its count
   * - tally item while the lane's 8-entry queue is full
     - the item is lost, ``FLAGS.event_lost`` and ``stat_overflow`` are set.
       Of three items in one cycle the margin item enters first, then track
       A's event, then track B's. Which items are lost depends on the drain
       timing, so with ``event_lost`` set no counter exceeds the reference
       model's, and with it clear every counter matches
   * - write or read while an access is outstanding
     - ``BUSY``, dropped. The outstanding access and its result are
       untouched
   * - write or read cut short after byte 1 with status ``ACCEPTED``
     - starts nothing, result ``FAILED``
   * - any frame cut short before byte 1
     - no effect
   * - poll cut short after byte 1
     - the result is consumed all the same
   * - write or read while the previous result is unread
     - taken if nothing is outstanding. The new result replaces the old
   * - W1C write of a flag in the cycle the flag is set
     - the flag stays set
   * - W1C write of ``clear_done`` in the cycle in which a clear ends
       (release 1.3)
     - ``clear_done`` stays set. A W1C write that takes effect at the edge
       at which the clear sets the flag leaves it 1, and one that takes
       effect an edge later leaves it 0
   * - ``CTRL.hold`` set while a sweep runs
     - the sweep runs to ``done``. No further sweep starts while hold is 1
   * - ``CTRL.hold`` written as a sweep is about to start
     - order free. A ``STATUS`` read after the write has ended ``DONE`` shows
       whether a sweep is still running
   * - target, cross tap, seed or lane offset written during a sweep
     - takes effect at once. Which symbols of that sweep still see the old
       value is free, so its tallies are not defined. The host writes these
       only with ``CTRL.hold`` set and no sweep running
   * - sectors while hold is set and both buffers are full
     - ignored, ``FLAGS.sector_lost`` and ``stat_overflow`` are set

Clock phases in simulation
--------------------------

At 1 GHz the ring's 10 ns period is exactly ten ``clk_smp`` periods, so a
testbench with both clocks at their nominal periods puts every ring edge at
one phase of ``clk_smp``. The testbench of release 1.3 therefore makes one
run with ``clk_ring`` at 10.007 ns. At the testbench's 1 ps resolution
10,007 ps and 1,000 ps have no common factor, so each ring edge falls 7 ps
later in the ``clk_smp`` cycle than the one before, and 1,000 ring cycles
visit all 1,000 phases. The run makes sweeps, clears, tally reads and
``clear_done`` checks for at least 2,000 ring cycles and fails unless ring
edges met every phase. The other runs keep the ring at 10 ns, since some
of them step accesses one ``clk_smp`` cycle at a time against
``stat_done``.

Scan
----

In mode ``shift`` the tester holds ``scan_en`` at 1 and drives the 10 ns scan
clock on both ``clk_smp`` and ``clk_ring``. All clock gates are then open.
There are 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. Chain 15 holds
the ``clk_ring`` flops and chains 0 to 14 the ``clk_smp`` flops. A chain may
invert its data. In mode ``func`` ``scan_en`` is 0 and ``scan_in`` is
ignored.

Release 1.1 added one flop to each of chains 0, 4, 6, 7, 13 and 14, so the
chains and their polarity (the bit at ``scan_out[n]`` against the bit that
entered ``scan_in[n]``) are as below, in the 900 MHz grade and in release
1.2 of the 1 GHz grade, whose own stitching gave the same lengths:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - polarity
   * - 0 to 2, 4 to 10, 12 to 14
     - 583
     - inverted
   * - 3, 11
     - 582
     - same
   * - 15
     - 160
     - same

In release 1.0 and 1.0.1, chains 0, 3, 4, 6, 7, 11, 13 and 14 held 582
flops and kept the polarity, and the others held 583 and inverted.

Release 1.3 stitches three spare flops of the 1 GHz grade into chains 3, 10
and 11, so its chains are:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - polarity
   * - 0 to 9, 11 to 14
     - 583
     - inverted
   * - 10
     - 584
     - same
   * - 15
     - 160
     - same
