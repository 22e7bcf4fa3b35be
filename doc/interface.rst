======================
Potenza-PSS interfaces
======================

``pss_top`` takes one beat of eight antenna samples per timing offset on its sample port, returns
32 ranked candidates on its candidate port at the end of every search, and is programmed through
the register ring. Every top port is on the west edge. Ports on ``clk`` are sampled and change at
the rising edge of ``clk``, and the ring ports at the rising edge of ``ring_clk``. Register maps,
frame format, arithmetic and reset behaviour are in the specification, and L is the slot length
defined there, 6 cycles in the built design.

.. list-table:: Top ports
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - ``clk`` domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ``ring_clk`` domain reset, active low
   * - ``s_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``s_ready``
     - out
     - 1
     - ``clk``
     - a beat can be taken
   * - ``s_data``
     - in
     - 96
     - ``clk``
     - lane k's sample in bits 12k+11 to 12k
   * - ``c_valid``
     - out
     - 1
     - ``clk``
     - an entry is offered
   * - ``c_ready``
     - in
     - 1
     - ``clk``
     - the entry can be taken
   * - ``c_data``
     - out
     - 64
     - ``clk``
     - candidate entry
   * - ``ring_i``
     - in
     - 32
     - ``ring_clk``
     - frames into node 0
   * - ``ring_o``
     - out
     - 32
     - ``ring_clk``
     - frames back from the ring
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 72
     - shift clock
     - chain inputs, bits 7:0 the spine's, bits 8k+15 to 8k+8 lane k's
   * - ``scan_out``
     - out
     - 72
     - shift clock
     - chain outputs, split as ``scan_in``


Sample port
===========

A beat is transferred in a cycle in which ``s_valid`` and ``s_ready`` are both high.
``s_ready`` is registered and does not depend on ``s_valid``. ``s_valid`` may rise and fall in any
cycle, and a beat offered while ``s_ready`` is low is not taken.

At the launch of a search ``s_ready`` rises and stays high until the first beat, which becomes
sample 0 of every lane and carries ``smp_first`` to them. After a beat in cycle c, ``s_ready`` is
low in cycles c + 1 to c + 5 and high again in cycle c + 6 if the search needs more beats. It then
stays high until the next beat, so gaps in ``s_valid`` only lower the rate. A search of N offsets
takes exactly N + 128 beats. After the last one ``s_ready`` stays low until the next launch, which
cannot come before the last entry of the drain has been sent. With ``s_valid`` held high, beats
and every lane's results follow at intervals of exactly L cycles. If every ``cfg_ready`` is high
when a START is written, ``s_ready`` rises within 40 ``ring_clk`` cycles after the START frame is
driven on ``ring_i``.


Candidate port
==============

When the last offset of a search has been inserted in both peak lists, the egress presents 32
entries, carrier 0 ranks 0 to 15 and then carrier 1 ranks 0 to 15. An entry is transferred in a
cycle in which ``c_valid`` and ``c_ready`` are both high. Until then ``c_valid`` stays high and
``c_data`` stable. ``c_valid`` stays high from the first entry until the 32nd is transferred, so
with ``c_ready`` held high the drain takes 32 consecutive cycles. ``c_ready`` may rise and fall in
any cycle and may be held low indefinitely. The first entry is presented at most 64 ``clk``
cycles after the search's last beat is transferred, and ``c_valid`` is low at every other time.

.. list-table:: Candidate entry
   :header-rows: 1

   * - bits
     - field
   * - 63
     - entry valid
   * - 62
     - carrier
   * - 61:58
     - rank, 0 for the highest metric
   * - 57:56
     - root
   * - 55:52
     - frequency hypothesis f
   * - 51:36
     - offset t
   * - 35:18
     - zero
   * - 17:0
     - metric, the best four-lane sum of the offset

An empty entry has bit 63 clear, its carrier and rank set and every other field zero. A search of
fewer than 16 offsets therefore ends each carrier's list with empty entries.


Register ring
=============

A frame is driven on ``ring_i`` for one ``ring_clk`` cycle, and a frame can be driven in every
cycle. It comes back on ``ring_o`` after the ring's fixed latency (specification, section
Frames), with ack set and the read data in place if a node acted on it. Only the valid bit of an
idle word on ``ring_i`` is looked at, and ``ring_o`` is 0 in every cycle without a frame. There is
no backpressure, and frames never overtake each other.

A search is run from the ring in this order:

1. Write each lane's CONFIG and node 0's SEARCH_LEN.
2. Write 1 to node 0's CONTROL. The frame can follow the writes at once.
3. Read node 0's STATUS until busy (bit 0), done (bit 2) or refused (bit 3) reads 1. Pending
   (bit 4) reads 1 while the start waits for its frame's return, for every lane's ``cfg_ready``
   and then for the first beat on the sample port.
4. Once busy has read 1, the next search's configuration can be written. A write sent earlier,
   but after the START frame, may or may not take part in this search.
5. Read STATUS until done (bit 2) reads 1, then clear the sticky bits by writing 1 to them.

A CONFIG write in mid-search is stored at once, reads back at once and drops the lane's
``cfg_ready`` until it has crossed into ``clk``, but the lane uses the new value only from the
next ``smp_first``. Node 0 takes the search length when it accepts the START, so a SEARCH_LEN write
sent after the START, in mid-search or before, applies to the next search.


Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - START while a search or its drain runs, or while a START is pending
     - acknowledged and refused, STATUS bit 3 set, the running search unchanged
   * - START after a ring reset alone between a launch and its first beat
     - acknowledged and refused, STATUS bit 3 set; the launched search runs with its own length
   * - START while SEARCH_LEN is 0
     - acknowledged and refused, STATUS bit 3 set
   * - START while node 0 sees ``clk`` in reset
     - acknowledged and refused, STATUS bit 3 set
   * - configuration writes ahead of a START on the ring
     - all take part in the search, because the launch waits for the START frame's return and for
       every ``cfg_ready``
   * - configuration write sent after the START frame, before busy reads 1
     - order free, it takes part in this search or in the next
   * - CONFIG write during a search
     - pending, active from the next ``smp_first``
   * - two CONFIG writes close together
     - the second crossing waits for the first and carries the newest value
   * - W1C of a sticky bit and a new set in the same ``ring_clk`` cycle
     - the bit stays set
   * - read of a register and an update in the same ``ring_clk`` cycle
     - the read returns the value before the update
   * - frame with hop 9 to 15
     - returns with ack clear, hop reduced by 9 modulo 16, data unchanged
   * - frame with ack already set on ``ring_i``
     - no node acts, it returns with hop reduced by 9 modulo 16
   * - word on ``ring_i`` with valid clear and other bits set
     - idle, forwarded as 0
   * - read of an unmapped address
     - acknowledged, data 0
   * - write to an unmapped or read-only address
     - acknowledged, ignored
   * - ``c_ready`` held low
     - ``c_valid`` and ``c_data`` hold, busy stays 1, every START is refused, ``s_ready`` low
   * - gaps in ``s_valid``
     - ``s_ready`` stays high until a beat is taken, the results are unchanged
   * - a reset of either domain during a search, a transfer or a crossing
     - as in the specification, section Resets
   * - ``smp_vld`` at a lane less than L cycles after its last accepted sample
     - dropped, lane STATUS bit 0 set
   * - read and write of one bank in the same slot
     - never in the same cycle, and the reads of a slot return every write made to that address
       before them, including the write of segment 7 of the offset being read


Lane ports
==========

Every lane port is on the spine-facing edge, in the pin order that both levels share. The spine
drives the same sample inputs to every lane in the same cycle, and every lane's results leave it
in the same cycle. Lane ports other than the clocks and the scan ports are registered on both
sides.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - use
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - registered copy of the top's ``clk`` reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - registered copy of the top's ring reset, active low
   * - ``smp_vld``
     - in
     - 1
     - ``clk``
     - a sample is delivered, at most one per slot
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - the sample is sample 0 of a search
   * - ``smp_data``
     - in
     - 12
     - ``clk``
     - I in bits 5:0, Q in bits 11:6
   * - ``res_vld``
     - out
     - 1
     - ``clk``
     - a result beat, six per offset
   * - ``res_sop``
     - out
     - 1
     - ``clk``
     - first beat of an offset
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - eight 16-bit magnitudes
   * - ``cfg_ready``
     - out
     - 1
     - ``clk``
     - the lane's ``clk`` copy of its configuration equals its ring register
   * - ``ring_i``
     - in
     - 32
     - ``ring_clk``
     - frames from the previous node
   * - ``ring_o``
     - out
     - 32
     - ``ring_clk``
     - frames to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - chain outputs, tied low in the RTL

The lane's result beats, their latency and the overrun rule are given in the specification,
section Lane datapath. While the lane's ``clk`` reset is asserted, ``res_vld`` and ``cfg_ready``
are low and ``smp_vld`` is ignored. While its ring reset is asserted, ``ring_o`` is 0.


Revision B1
===========

Revision B1 keeps every port, pin, frame and budget of revision B. What software sees changes in
three places:

.. list-table::
   :header-rows: 1

   * - register or port
     - revision B
     - revision B1
   * - lane VERSION
     - 0x0101
     - 0x0102
   * - node 0 VERSION
     - 0x0100
     - 0x0101
   * - lane CONFIG
     - bits 1:0 read back, bits 15:2 read 0
     - bits 2:0 read back (bit 2 ``mute``), bits 15:3 read 0
   * - candidate port
     - an offset of metric 0 is a valid entry
     - an offset of metric 0 is never listed, so its place is taken by an empty entry

A lane's ``mute`` acts on whole searches, from the ``smp_first`` after it has crossed into
``clk``. It follows the rows of CONFIG above: a write ahead of a START takes part in that search,
a write in mid-search acts at the next one, and a write after the START frame but before busy
reads 1 may act at either. A muted lane's results are all zero, so its carrier's sums are those of
its other lanes. A carrier with all four lanes muted drains 16 empty entries, and the drain still
starts once the last offset has reached both lists.


Revision C
==========

Revision C keeps every port, pin, frame, register, result and VERSION value of revision B1, so
software cannot tell the two apart.

A search uses the ``mute`` and ``part_shift`` of one CONFIG write, never one field of one write and
the other field of another. Which write that is follows the rows of Requests that meet: a search
whose ``smp_first`` is accepted while writes are still crossing may take the value that crossed
last or any of the writes in flight, and one that starts after a reset of either domain, before
``cfg_ready`` is back, may also take the reset value, 0.
