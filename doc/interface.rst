.. ------------------------------------------------------------------
.. interface.rst   ports, registers and their protocols
.. ------------------------------------------------------------------

======================
guaviare-tmu Interface
======================

guaviare-tmu takes sample frames from the front end and returns result words
to it on ``clk``, and serves register accesses from the host over a register
ring on ``ring_clk``. The ports are listed in the guaviare-tmu Specification,
section 2, and the result word in its section 7.

1 Transfers
===========

A transfer on a stream or on the result bus takes place at a rising edge of
``clk`` at which valid and ready are both high. The sender raises valid without
waiting for ready, and holds valid and data stable until the transfer. The
block keeps this rule on ``res_valid`` and ``res_data`` and expects it of the
front end on both streams. A ready may rise or fall at any edge, and need
not wait for valid.

In this document edge n is a rising edge of the clock named, and a register
value "after edge n" is the value it takes at that edge.

2 Sample streams
================

Each stream carries frames of the programmed length, ``CAP_LEN`` beats for the
received stream and ``REF_LEN`` beats for the reference. Every beat of a frame
carries the frame's timestamp on ``rx_ts`` or ``ref_ts``. The timestamp of the
first beat is stored as the frame timestamp, and consecutive frames of a
stream must carry different timestamps.

A stream is closed (its ready low) while any of these holds:

- the core is in reset,
- the block is not configured, which is the case after a core reset or a set
  that failed its checks, until a commit applies a set that passes,
- its own frame is complete and the result of that measurement has not been
  taken,
- a commit is pending, at the edges given in section 6.1,
- a commit has been copied and not yet checked.

Otherwise the stream is open (its ready high), once the delay given next
has passed. After the result of a measurement is taken at edge T with no
commit pending after edge T + 1, ready is sampled high again at edge T + 5.
After a set that passes is checked (section 6.1), ready is sampled high at
the third edge after the check. Both streams may transfer at the same edge,
and neither waits for the other. When one frame is complete its stream closes
while the other stream goes on. The search starts when both frames are
complete.

A beat accepted as beat w > 0 of a frame whose timestamp differs from the
stored frame timestamp restarts that stream's frame. The beat becomes beat 0
of a new frame, its timestamp becomes the frame timestamp, and the result of
the measurement carries the RESTART flag. After a core reset the next beat
accepted on each stream is beat 0 of a frame.

3 Result bus
============

Each measurement returns one result word, and a commit whose set fails its
checks returns one word with only CFG_ERR set. The block raises ``res_valid``
with the word on ``res_data`` and holds both stable until the transfer. After
the transfer ``res_valid`` is low until the next word. A word may be held for
any number of cycles. While it is held, the result counts as waiting
(``STATUS`` bit 3), the measurement is still in flight and both streams stay
closed.

The last word offered on ``res_data`` is kept as the last result, which the
snapshot command copies to ``LAST_RESULT``.

4 Register ring
===============

4.1 Frame
---------

The host reaches the registers with frames of seven bytes, which
``ring_in_valid`` marks. It is high for exactly the seven bytes of a frame and
then low for at least one cycle. The bytes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - hop count H. Each node forwards H - 1, and 0 stays 0. The node that
       receives H = 1 executes the frame.
   * - 1
     - control. Bit 0 is 1 for a write and 0 for a read. Bit 6 (done) and
       bit 7 (refused) are sent as 0 and set by the executing node. Bits 5 to
       1 are forwarded unchanged.
   * - 2
     - register word address
   * - 3 to 6
     - data, least significant byte first. A write forwards them unchanged. A
       read that is executed replaces them with the read data, and a refused
       read forwards them unchanged.

4.2 Forwarding
--------------

A byte sampled on ``ring_in_data`` at edge n is sampled by the next node on
``ring_out_data``, with ``ring_out_valid`` high, at edge n + 16. The latency is 16 ``ring_clk``
cycles for every byte of every frame, whether or not the frame is for this
node, and it does not depend on the core. A frame that is not exactly seven
bytes long, because valid falls early or stays high past byte 6, is dropped
whole. It is not executed and not forwarded, and ``ring_out_valid`` stays low
for it.

4.3 Execution
-------------

The executing node raises its access only when the frame is known to be
exactly seven bytes long, which is when ``ring_in_valid`` is low after byte 6.
It sets exactly one of the two flags in byte 1. Done means that the access
was executed. Refused means that it was not executed and had no effect. A
frame returned with neither flag set met no node with H = 1. These meanings
and the rules of this section and section 7 hold with 6 to 14 ``clk`` edges
in each ``ring_clk`` cycle, and the periods of the guaviare-tmu
Specification, section 3.1, give 6.2. Outside that range an access may be
executed and still be returned refused.

An access is refused in each of these cases:

- the core is in reset, or has left it within the time given in section 7.3,
- the handshake of the previous access to this node is not yet idle,
- the core has not answered by the time byte 1 must leave the node,
- a write to the staging set or a commit while a commit is pending
  (section 6).

With the core out of reset the core answers within 8 ``clk`` cycles of seeing
the request, so the third case does not arise, and two frames for this node
whose first bytes are at least 16 ``ring_clk`` cycles apart find the handshake
idle. Frames that follow each other with the shortest gap of one cycle, eight
cycles apart, were all found idle in simulation, so a busy refusal is allowed
but not expected at these clocks. An executed access has taken effect in the core before byte 1
of its frame leaves the node, and a read returns the register's value at the
edge at which the core executed it.

5 Registers
===========

The registers are 32-bit words, addressed by byte 2 of the frame. They are
listed below. Every register resets to 0, except ``ID``, which is constant.

.. list-table::
   :header-rows: 1
   :widths: 11 17 14 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - {8'h54, 8'h4D, 8'h55, revision, 4'(``LANES``)}, 0x544D5524 at four
       lanes from release 1.4 (revision table below)
   * - 0x01
     - ``STATUS``
     - RO
     - bit 0 configured, 1 commit pending, 2 busy (section 6.1),
       3 result waiting, 4 configuration error (the last applied set failed
       its checks)
   * - 0x02
     - ``COMMAND``
     - WO, reads 0
     - bit 0 commit, 1 snapshot, 2 clear sums
   * - 0x04
     - ``CAP_LEN``
     - RW staging
     - [10:0] capture frame beats
   * - 0x05
     - ``REF_LEN``
     - RW staging
     - [9:0] reference frame beats
   * - 0x06
     - ``LAG_FIRST``
     - RW staging
     - [11:0] first lag, as a capture sample offset
   * - 0x07
     - ``LAG_COUNT``
     - RW staging
     - [9:0] number of lags
   * - 0x08
     - ``SAMPLE_COUNT``
     - RW staging
     - [11:0] samples correlated per lag
   * - 0x09
     - ``LAG_SHIFT``
     - RW staging
     - [4:0] right shift of the accumulators
   * - 0x0A
     - ``CABLE_LO``
     - RW staging
     - C[31:0]
   * - 0x0B
     - ``CABLE_HI``
     - RW staging
     - [21:0] C[53:32]. C is the cable delay, 54-bit two's complement, in
       1/32 sample
   * - 0x0C
     - ``GAIN``
     - RW staging
     - G[31:0], Q2.30 two's complement (value G/2^30)
   * - 0x0D
     - ``TARGET_LO``
     - RW staging
     - y[31:0]
   * - 0x0E
     - ``TARGET_HI``
     - RW staging
     - [7:0] y[39:32]. y is the target delay, 40-bit two's complement, in
       1/32 sample
   * - 0x0F
     - ``CONTROL``
     - RW staging
     - bit 0 calibration shot
   * - 0x10
     - ``SUM_N``
     - RO copy
     - [15:0] shot count
   * - 0x11 to 0x13
     - ``SUM_X``
     - RO copy
     - 70-bit two's complement
   * - 0x14 to 0x15
     - ``SUM_Y``
     - RO copy
     - 56-bit two's complement
   * - 0x16 to 0x19
     - ``SUM_XX``
     - RO copy
     - 122-bit unsigned
   * - 0x1A to 0x1D
     - ``SUM_XY``
     - RO copy
     - 109-bit two's complement
   * - 0x1E to 0x1F
     - ``LAST_RESULT``
     - RO copy
     - the last result word, bits 31 to 0 then 63 to 32

The revision field of ``ID`` tells the releases apart as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Release
     - Revision
     - ``ID`` at four lanes
   * - 1.0 to 1.3
     - 1
     - 0x544D5514
   * - 1.4
     - 2
     - 0x544D5524

Multi-word values are stored low word first, and the top word of a signed sum
is sign-extended. Staging fields read back as written. Unused bits read 0. The
valid ranges of the staging fields are the checks of the guaviare-tmu
Specification, section 8.7, and the meaning of the sums is given in its
section 8.6. An address not listed reads 0. A write to it, or to a read-only
register, has no effect and is not refused.

6 Commands, commit and the idle point
=====================================

6.1 Commit
----------

A measurement is in flight from the first accepted beat of either stream until
its result is taken, and an error result counts as in flight until it is
taken. ``STATUS`` busy is set at the edge after the first beat of a
measurement is accepted and cleared at the edge after its result is taken.
It is 0 while an error result waits, and result waiting is 1. The core is at
an idle point in every cycle in which no measurement is in flight.

A write of ``COMMAND`` with bit 0 set sets the commit pending flag
(``STATUS`` bit 1). The core copies the whole staging set into the working
set and clears the flag at the edge given below, and checks the working set
at the next edge. A set that passes sets configured (``STATUS`` bit 0) and
clears the configuration error, which opens the streams (section 2). A set
that fails clears configured, sets the configuration error and offers the
error result within four cycles of the copy.

A commit executed at edge E while no measurement is in flight and the block
is configured, other than at the edge after a take, closes both streams from
edge E + 3, and the copy is made at edge E + 4. A measurement whose first
beat is accepted at edge E, E + 1 or E + 2 runs on the old set, and the
commit waits for its result instead. For a first beat at E + 1 or E + 2
both streams are also closed at edges E + 3 and E + 4, and open again from
edge E + 5. A commit executed at the second edge after a result is taken,
or at the edge at which a set that passes is checked, meets the streams
while they open again, and each of these edges is one later for it.

A commit that is executed while a measurement is in flight stays pending,
and the measurement runs on the set that was applied when it started. When
its result is taken at edge T, the copy is made at edge T + 3, and both
streams stay closed until the set is applied. A commit executed at edge
T + 1, or while the block is not configured and no result waits, is copied at
the second edge after it.

While a commit is pending, a write to 0x04 to 0x0F and a write of ``COMMAND``
with bit 0 set are refused, and the whole write has no effect. A write of
``COMMAND`` without bit 0 is executed.

6.2 Snapshot and clear
----------------------

The snapshot command copies the five live sums and the last result word into
``SUM_N`` to ``LAST_RESULT`` in one cycle. The host reads only these copies.
The calibration unit updates all five live sums in one cycle, so a copy never
holds part of a shot. A shot's terms are in the live sums before its result
word is offered, so a snapshot taken after a result has been received holds
that shot.

The clear command sets the five live sums to zero. It does not change the
copies.

A commit sets the pending flag at the edge at which its write is executed.
The snapshot and the clear of a write act at the next edge, and a snapshot
and a clear in one write copy the sums as they were before the clear.

7 Resets
========

7.1 Core reset
--------------

Let edge n be the first ``clk`` edge at which ``rst_n`` is sampled low. Edges
up to n + 1 work normally, and a transfer at edge n + 1 is handled by the
logic behind its port. The core logic is in reset from edge n + 2.
``rx_ready``, ``ref_ready`` and ``res_valid`` are low from after edge n + 1,
so no transfer takes place at edge n + 2 or later while the reset lasts.

Let edge m be the first edge at which ``rst_n`` is sampled high again. The core
logic is still reset at edge m + 1, and edge m + 2 is its first active edge.
A pulse sampled low at one edge resets the core at exactly one edge. After a
core reset every register holds its reset value, configured is 0 and both
streams and the result bus stay idle until the host commits a configuration.

7.2 Ring reset
--------------

Let edge n be the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled
low. The ring logic is in reset from edge n + 1, and ``ring_out_valid`` is
low from after that edge. Bytes held in the node for forwarding are lost, and
bytes that arrive during the reset are dropped. Let edge m be the first edge
at which ``ring_rst_n`` is sampled high again. Edge m + 1 is the node's first
active edge.

After the reset the node takes no frame until it has sampled
``ring_in_valid`` low at an active edge. A frame whose first byte arrives at
edge m + 1 is therefore dropped whole, and a frame whose first byte arrives at
edge m + 2 or later, after a low cycle, is taken. An access whose frame ends
(section 7.3) 8 or more ``ring_clk`` cycles after edge m + 1 is executed,
subject to sections 4.3 and 7.3, and every frame that the node takes ends so
late.

A ring reset does not touch the core. A measurement in flight completes, and
an access in flight is executed once or not at all.

7.3 Accesses around a core reset
--------------------------------

A frame ends at the ``ring_clk`` edge that samples ``ring_in_valid`` low
after its byte 6. An access to this node is refused while the core is in
reset. An access in flight when the core logic enters reset (edge n + 2 of
section 7.1) is returned refused if its frame ended at most five
``ring_clk`` cycles before that edge.
An access whose frame ended earlier may already have been answered, and its
reply may read done. Anything an access did in the core is undone by the
reset. Frames for other nodes are forwarded as usual.

After the core reset ends, the node refuses accesses until the two domains have
exchanged the core's reset flag and its acknowledge. An access whose frame
ends at the first ``ring_clk`` edge after edge m + 2 of section 7.1 is
refused. An access whose frame ends at the eighth ``ring_clk`` edge after
edge m + 2 or later is executed, subject to section 4.3. An access in
between may go either way, and its flags state what happened. No access is
executed twice. These bounds hold within the clock range of section 4.3.

8 Requests that meet
====================

Wherever two requests meet on one register, resource or edge, the outcome is
listed below. Where the order is free, the outcome says so.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Beats on both streams at the same edge
     - Both are accepted. The streams are independent, and their order is
       free.
   * - Result held by ``res_ready`` low
     - ``res_valid`` stays high and ``res_data`` stable until the transfer.
       Both streams stay closed, and a pending commit waits.
   * - A stream's frame complete while the other's is not
     - The complete stream closes. The other keeps accepting until its frame
       is complete, and then the search starts.
   * - Timestamp change on beat w > 0
     - The frame restarts with this beat as beat 0, and the result carries
       RESTART. The stored beats of the old frame are overwritten.
   * - Commit during a measurement
     - The commit is pending and is copied at the third edge after the result
       is taken.
   * - Second commit while one is pending
     - Refused, with no effect. The first stays pending.
   * - Staging write while a commit is pending
     - Refused, with no effect.
   * - Staging write during a measurement with no commit pending
     - Executed. It changes only the staging set.
   * - Commit executed at the same edge as the first beat of a measurement
       or at one of the two edges before it
     - The measurement runs on the old set, and the commit waits for its
       result to be taken. A first beat after the commit's edge also closes
       both streams for two edges (section 6.1).
   * - Snapshot at the same edge as a sum update or as a new result word
     - The copies take the values from before.
   * - Clear at the same edge as a sum update
     - The clear wins, and the sums read zero. The shot's result still
       carries CAL_ADDED.
   * - Snapshot and clear in one write
     - The copies take the values from before the clear.
   * - Snapshot or clear while a commit is pending
     - Executed.
   * - Shot with the count at 65,535
     - Nothing is added, and the result carries CAL_FULL.
   * - Frame length out of range, 0 included
     - The set fails its checks. The error result is offered, and the
       streams stay closed until a commit applies a set that passes.
   * - Ring frame shorter or longer than seven bytes
     - Dropped whole at every node, neither executed nor forwarded.
   * - Frame for this node while the previous handshake is busy
     - Refused. The frame is forwarded with the refused flag. Frames at
       least 16 cycles apart always find the handshake idle.
   * - Ring access while the core is in reset
     - Refused and forwarded with the refused flag. Frames for other nodes
       pass unchanged.
   * - Ring access in flight when the core reset starts
     - Refused if its frame ended at most five ``ring_clk`` cycles before the
       core logic entered reset; one answered before may read done (section
       7.3). The reset undoes anything it did.
   * - Ring access in the first cycles after the core reset ends
     - As section 7.3.
   * - Beat or result offered at the edge after ``rst_n`` is first sampled
       low
     - Transferred and handled normally, then lost with the measurement.
   * - Beat or result offered at any later edge of the core reset
     - Not transferred.
   * - Stream beat in the first cycle after the core reset ends
     - Not accepted. The streams stay closed until a commit.
   * - Core reset alone during a measurement
     - The measurement and all core registers are lost. The ring keeps
       forwarding.
   * - Ring reset alone during a measurement or an access
     - The measurement completes. The access is executed once or not at all,
       and its frame is lost.
   * - Ring frame starting in the first cycle after the ring reset ends
     - Dropped whole.
   * - Both resets at once
     - Each domain behaves as for its own reset. Accesses in flight are lost
       or refused, never executed twice.

9 Scan
======

With ``scan_en`` high every register shifts, the clock gates pass the clock
and the functional outputs carry no meaning. Chains 0 to 14 shift on ``clk``
and chain 15 on ``ring_clk``, from ``scan_in`` to ``scan_out`` of the same
index. A functional test begins with a reset of both domains after any scan
operation.
