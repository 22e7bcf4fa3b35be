=========================
Potenza-PSS specification
=========================

Potenza-PSS is the PSS searcher of a 5G NR handset modem. Its eight lanes correlate replayed
antenna samples against the three NR PSS roots under 16 frequency hypotheses each, and its spine
sums the four antennas of each of the two carriers and keeps the 16 strongest timing offsets of
each carrier. It is built in ASAP7 for a 1.125 GHz clock as one hardened lane partition
(``pss_lane``), placed eight times, and a top level (``pss_top``) whose own logic is the spine.
Lane k serves carrier k/4 and antenna k mod 4.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cell estimate
     - cell ceiling
   * - lane
     - ``pss_lane``
     - ``u_lane0`` to ``u_lane7``
     - 22,000
     - 44,000
   * - top
     - ``pss_top``
     - one
     - 15,000 (spine)
     - 30,000

The correlator width ``CORR_WIDTH`` in rtl/pss_pkg.sv is the number of partial correlations a
lane forms per cycle. It sets the slot, the L = 24/``CORR_WIDTH`` cycles in which a lane takes
one sample and delivers the result of one timing offset. The design is built with a width of 4,
so L = 6 and a lane runs at 187.5 Msps, 6.1 times the 30.72 Msps stream. Widths of 3 and 4 meet
the target of one offset every 8 cycles, and a width of 2, with its 12-cycle slot, misses it. At
the first synthesis the lane had 16,551 cells at a width of 3 and 17,298 at a width of 4, the
eight banks included. The width of 4 comes nearer the 22,000-cell estimate, and the lane still
stays about 21% under it. Cycle numbers in this document are for a width of 4.

The ports of both levels, their transfer rules and the outcome of requests that meet are given in
the interface specification.


Lane datapath
=============

Samples
-------

A lane takes one complex sample per slot on ``smp_data``, with I in bits 5:0 and Q in bits 11:6,
each a 6-bit two's complement number. Samples are numbered n from 0, counting from the first
sample after reset or from the sample flagged by ``smp_first``. The delay line
(``pss_delay_line``) holds the last 16 accepted samples and shifts only when a sample is
accepted. The window of sample n is :math:`x[k]` = sample :math:`n-15+k` for k = 0 to 15, and it
stays stable for the whole slot.

Replica
-------

Root r is the cell identity part :math:`N_{ID}^{(2)} = r` (r = 0, 1, 2). Its PSS sequence is

.. math::

   d_r(n) = 1 - 2\,x((n + 43r) \;\mathrm{mod}\; 127), \quad n = 0 \ldots 126,

with :math:`x(i+7) = (x(i+4) + x(i)) \;\mathrm{mod}\; 2` and
:math:`[x(6) \ldots x(0)] = [1\,1\,1\,0\,1\,1\,0]`. The sequence is placed on subcarriers
k = n - 63 of a 128-point grid (k = 64 stays empty) and taken to the time domain without
scaling:

.. math::

   c_r(m) = \sum_{n=0}^{126} d_r(n)\, e^{\,j 2\pi (n-63) m / 128}, \quad m = 0 \ldots 127.

Each component is quantized to its sign. :math:`a_r(m) = -1` where
:math:`\mathrm{Re}\,c_r(m) < -10^{-6}` and +1 otherwise, and :math:`b_r(m)` is formed the same way
from the imaginary part, so the replica is :math:`a_r(m) + j\,b_r(m)`. The imaginary part is
exactly zero at m = 0 and m = 64 and counts as +1 there. Every other component is more than 0.02
away from zero, and the generator stops with an error if one lies within :math:`10^{-3}` of it.

The generator scripts/gen_replica.py writes rtl/pss_replica_pkg.sv, which holds two 128-bit
vectors for each root r. Bit m of ``RE_NEG_R``\ *r* is set where :math:`a_r(m) = -1`, and bit m
of ``IM_NEG_R``\ *r* where :math:`b_r(m) = -1`. ``RE_NEG`` and ``IM_NEG`` concatenate the three,
root r at bits 128r + 127 to 128r. The package also holds the rotation constants and the DFT
twiddle given below. The RTL and the reference model both import it.

Partial correlations
--------------------

For each segment s = 0 to 7 and root r the correlator (``pss_correlator``) forms

.. math::

   P(s,r) = \sum_{k=0}^{15} x[k]\, \overline{c_r(16s + k)},
   \qquad P_I = \sum (a\,x_I + b\,x_Q), \quad P_Q = \sum (a\,x_Q - b\,x_I),

which is exact in 12 bits signed. The correlator forms ``CORR_WIDTH`` partials a cycle in the
order 3s + r, segment 0 root 0 first, so the 24 partials of a window fill the L cycles of the slot
and the roots of one segment can fall in two cycles. Each of :math:`P_I` and :math:`P_Q` is then
saturated to 10 bits signed, the range -512 to 511, and stored.

The lane's ``part_shift`` field (CONFIG bits 1:0) is reserved for an ECO after sign-off. In the
frozen lane it is written, read back and carried into the ``clk`` domain, where its active copy is
kept through synthesis, but it has no effect on the data. After the ECO each component is shifted
right arithmetically by sh = min(``part_shift``, 2) bits before the saturation, giving
:math:`\lfloor v / 2^{sh} \rfloor`. The value 3 therefore acts as 2.

Segment banks
-------------

Bank s (``u_bank0`` to ``u_bank7``, each a ``pss_sram_128x64`` around ``fakeram7_128x64``) holds
segment s of 128 consecutive offsets. An offset is numbered by its first sample. The window of
sample n gives segment s of offset t = n - 15 - 16s, which is written at address t mod 128. Offset
t is complete when the window of sample t + 127 has been correlated, and it is read in the slot of
sample n = t + 128, at address n mod 128, from all eight banks twice (pass A, then pass B).

.. list-table:: Bank word
   :header-rows: 1

   * - bits
     - content
   * - 9:0
     - :math:`P_I`, root 0
   * - 19:10
     - :math:`P_Q`, root 0
   * - 29:20
     - :math:`P_I`, root 1
   * - 39:30
     - :math:`P_Q`, root 1
   * - 49:40
     - :math:`P_I`, root 2
   * - 59:50
     - :math:`P_Q`, root 2
   * - 63:60
     - zero

The macro's ``ce_in`` and ``we_in`` are active high. It writes at a rising edge when both are
high and reads when ``ce_in`` is high and ``we_in`` low. Read data is valid only in the cycle that
follows the read edge and is unknown in every other cycle, including after writes and idle
cycles, and the testbench's bank model (tb/fakeram7_128x64.sv) drives X there. The lane therefore
registers the eight read words (480 bits) at the end of the cycle after each read and uses the
bank outputs at no other time.

The wrapper ``pss_sram_128x64`` stores the word rotated by four bits, so the zero bits 63:60 sit
on the macro's ``wd_in[3:0]`` and ``rd_out[3:0]``. Nothing then reads ``rd_out[0]``, whose pin lies
48 nm from the edge where the next bank of the column abuts, and which no wire can reach without
breaking M4 spacing to that bank's pins.

Cycles are counted from the cycle in which ``smp_vld`` of sample n is high at the lane pin
(cycle 0). The sample is in the input register in cycle 1 and in the delay line from cycle 2.
Partial 3s + r is formed in cycle :math:`2 + \lfloor (3s + r)/\mathrm{CORR\_WIDTH} \rfloor`,
and the word of segment s is complete in its write holding register three cycles after its root 2
partial, in cycle :math:`5 + \lfloor (3s + 2)/\mathrm{CORR\_WIDTH} \rfloor`. Bank s is written
in that cycle, or in the next one where that cycle is a read. Both reads of every bank are in
cycles 6 and 9 whatever the width.

.. list-table:: Bank schedule of the slot of sample n at a width of 4
   :header-rows: 1

   * - cycle
     - access
     - address
   * - 5
     - write bank 0
     - (n - 15 - 16s) mod 128
   * - 6
     - read A of every bank
     - n mod 128
   * - 7
     - write banks 1, 2 and 3
     - (n - 15 - 16s) mod 128
   * - 8
     - write bank 4
     - as above
   * - 9
     - read B of every bank
     - n mod 128
   * - 10
     - write banks 5, 6 and 7
     - (n - 15 - 16s) mod 128

Each bank is written once and read twice per slot, and it is accessed at most once a cycle. Every
access of a slot falls in cycles 5 to 10, within L - 1 cycles, and accepted samples are at least
L cycles apart, so the accesses of two slots never meet, whatever the gaps between samples. At
the full rate, cycles 6 to 10 of one slot are cycles 0 to 4 of the next. The write of segment 7
of offset n - 128 is made in cycle 10 of the previous sample's slot, at the latest cycle 4 of this
one, so both reads see it. The read register holds the pass A words in cycles 8 to 10 and the
pass B words from cycle 11 until the next slot's pass A words replace them, at the end of cycle 13
at the earliest.


Rotation and DFT
----------------

Both passes take one root a cycle from the read register, pass A in cycles 8 to 10 and pass B in
cycles 11 to 13. Pass A uses :math:`y[s] = P(s,r)` unchanged. Pass B rotates segment s by
:math:`e^{-j\pi s/8}` with quantized constants :math:`C_s = \mathrm{round}(256\cos(\pi s/8))` and
:math:`S_s = \mathrm{round}(256\sin(\pi s/8))`, rounding half away from zero:

.. list-table:: Rotation constants
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - :math:`C_s`
     - 256
     - 237
     - 181
     - 98
     - 0
     - -98
     - -181
     - -237
   * - :math:`S_s`
     - 0
     - 98
     - 181
     - 237
     - 256
     - 237
     - 181
     - 98

.. math::

   y_I = (P_I C_s + P_Q S_s + 128) \gg 8, \qquad y_Q = (P_Q C_s - P_I S_s + 128) \gg 8

Here and below :math:`\gg` (``>>>`` in the listing) is an arithmetic right shift, which rounds
toward minus infinity. The 8-point DFT :math:`X[m'] = \sum_s y[s] W_8^{s m'}`,
:math:`W_8 = e^{-j 2\pi/8}`, is computed in exactly this order, with every complex value written
as its I and Q parts:

::

   a[s] = y[s] + y[s+4]                                  s = 0..3
   b[s] = y[s] - y[s+4]

   e[0] = b[0]
   e[1]: eI = ((bI + bQ)*181 + 128) >>> 8,   eQ = ((bQ - bI)*181 + 128) >>> 8     b = b[1]
   e[2]: eI = bQ,                             eQ = -bI                              b = b[2]
   e[3]: eI = ((bQ - bI)*181 + 128) >>> 8,   eQ = ((-bI - bQ)*181 + 128) >>> 8    b = b[3]

   DFT4(z): u = z[1] - z[3],  vI = uQ,  vQ = -uI
            Z0 = (z[0] + z[2]) + (z[1] + z[3])
            Z1 = (z[0] - z[2]) + v
            Z2 = (z[0] + z[2]) - (z[1] + z[3])
            Z3 = (z[0] - z[2]) - v

   X[2m]   = DFT4(a)[m]                                  m = 0..3
   X[2m+1] = DFT4(e)[m]

No rounding or saturation other than those shown is made between the stored partials and the
magnitude, and every intermediate value is kept at full width. Bin m' of pass p (A = 0, B = 1)
is frequency hypothesis f = 2m' + p, so pass A gives the even hypotheses and pass B the odd ones.

Magnitude and result
--------------------

``pss_magnitude`` forms max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1) of each bin and saturates it
to 16 bits unsigned. ``pss_result`` sends the six beats of an offset on consecutive cycles, with
``res_vld`` high on all six and ``res_sop`` on the first. In every beat
``res_data[16m'+15:16m']`` is the magnitude of bin m' (m' = 0 to 7) of that beat's pass and root.

.. list-table:: Result beats of one offset
   :header-rows: 1

   * - beat
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - pass
     - A
     - A
     - A
     - B
     - B
     - B
   * - root
     - 0
     - 1
     - 2
     - 0
     - 1
     - 2

The first beat of offset n - 128 is at the lane's result pins in cycle 19, counted from the
``smp_vld`` of sample n as in the bank schedule, and this latency is the same in all lanes. The
six beats take cycles 19 to 24, so at the full rate of one sample per slot the beats of
consecutive offsets follow without a gap and ``res_vld`` stays high.
Results exist only for n >= 128, so the first follows the 129th sample after reset or
``smp_first``. ``res_data`` is unspecified while ``res_vld`` is low.

Overrun
-------

An ``smp_vld`` that arrives less than L cycles after the last accepted one is dropped together
with its data and ``smp_first``, and sets the sticky overrun flag (lane STATUS bit 0). A dropped
sample does not restart the interval. The spine never causes an overrun, so only the lane's own
testbench exercises it.


Spine
=====

Ingress and fan-out
-------------------

``pss_ingress`` registers the sample port at the west edge, runs the search and accepts at most
one beat per slot. ``pss_fanout`` carries each lane's 12 bits, ``smp_vld`` and ``smp_first`` east
along the spine with the same number of register stages to every lane, so all lanes take a beat
in the same cycle.

Sums and best hypothesis
------------------------

Each collector (``u_collect0`` for lanes 0 to 3, ``u_collect1`` for lanes 4 to 7) receives every
lane's result exactly 3 cycles after it leaves the lane, with the nearer lanes padded to match.
For each hypothesis (r, f) it adds the four lanes' 16-bit magnitudes into an 18-bit sum. The best
hypothesis of an offset is the one of its 48 with the highest sum. A tie goes to the lowest root
and then to the lowest f. Offset numbers t count the collector's result packets from 0 at the
launch of the search.

Peak lists
----------

Each carrier has one ``pss_peaklist`` of 16 entries, each holding a valid bit, the metric (the
best sum, 18 bits), the offset (16 bits), the root (2 bits) and f (4 bits). Valid entries are
ranked by metric, highest first, and every invalid entry ranks below every valid one, whatever
its metric. Each offset's best hypothesis is inserted in one cycle. It goes below every entry of
equal metric, so among equal metrics the earlier offset ranks higher, and the entry pushed past
rank 15 is lost. A candidate whose metric does not exceed that of the last entry of a full list
is therefore discarded. Both lists are cleared to all invalid at launch.

Search sequence
---------------

A search runs in four phases:

1. Launch. Node 0 accepts a START (CONTROL bit 0), acknowledges it at once and sets STATUS
   bit 4. The search is launched only when that frame has come back round the ring to the
   spine's return stage, so that every frame ahead of it has passed every lane, and then in the
   first ``clk`` cycle in which all eight ``cfg_ready`` are high. The search length N is the value
   SEARCH_LEN holds when node 0 accepts the START, so a later write of SEARCH_LEN reaches only
   the next search. At launch the lists and the
   offset count are cleared and ``s_ready`` rises. STATUS bit 0 is set when the first beat is
   accepted.
2. Fill. The first 128 beats fill the banks and give no results.
3. Search. Beats 128 to N + 127 give the results of offsets 0 to N - 1, one insertion per
   offset in each list. After N + 128 beats ``s_ready`` stays low.
4. Drain. When offset N - 1 has been inserted in both lists, ``pss_egress`` sends the 32
   entries on the candidate port. STATUS bit 1 is set when the first entry is presented and
   bit 2 when the last is transferred, which also clears bit 0.

A START is refused while a search is launched or pending, while SEARCH_LEN is 0, and while node 0
sees the ``clk`` domain in reset. A refused START is acknowledged, sets STATUS bit 3 and has no
other effect. A START that has not been launched when either reset is asserted is cancelled.

``pss_ingress`` keeps two flags of the search: launched (``busy_q``), from the launch to the end
of the drain, and started (``started_q``), from the first beat to the end of the drain. Node 0
reads each through its own ``pss_sync``: started is STATUS busy, and launched refuses a START. A
launched search therefore refuses every START until its drain ends, also when a ring reset alone
has cleared pending before its first beat. Pending falls only once node 0 reads both flags as 1,
so that its refusal never lapses however the two synchronizers resolve.


Register ring
=============

Frames
------

The ring is 32 bits wide on ``ring_clk``. It runs from ``ring_i`` of the top through node 0 in the
spine, lanes 0, 1, 2, 3, 7, 6, 5 and 4, and back through the spine to ``ring_o``.

.. list-table:: Ring frame
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - valid
     - the word is a frame
   * - 30
     - write
     - 1 for a write, 0 for a read
   * - 29
     - ack
     - set by the node that acted
   * - 28:25
     - hop
     - nodes still to pass before the target
   * - 24:16
     - addr
     - register address in the target node
   * - 15:0
     - data
     - write data, or read data on return

A word with valid clear is idle, and every node forwards it as all zeros. Every node decrements
the hop count of every valid frame, modulo 16. A node acts on a valid frame whose ack is clear
and whose hop count, as received, is 0. It sets ack and either writes data into the addressed
register or, for a read, replaces data with the register's value. A read returns the value the
register holds before any update in the same ``ring_clk`` cycle. A read of an unmapped address
returns 0, and a write to an unmapped or read-only address is ignored, both with ack set. Hop
count h addresses node h, where node 0 is the spine, nodes 1 to 4 are lanes 0 to 3 and nodes 5 to
8 are lanes 7 to 4. A frame returns with hop (h - 9) mod 16, and a frame with h = 9 to 15 returns
with ack clear and its data unchanged.

Every frame passes the same 35 registers, so a frame driven on ``ring_i`` in ``ring_clk`` cycle j
is driven on ``ring_o`` in cycle j + 35. Frames keep their order, and one frame can be driven in
every cycle. Only the nodes change a frame.

.. list-table:: Ring stages (p is the lane's position 0 to 7 in ring order)
   :header-rows: 1

   * - stage
     - register
   * - 1
     - node 0 input (``ring_i`` port register), where node 0 acts
   * - 2
     - node 0 output
   * - 3 + 4p
     - spine relay to the lane
   * - 4 + 4p
     - lane input, where the lane acts
   * - 5 + 4p
     - lane output
   * - 6 + 4p
     - spine relay from the lane
   * - 34
     - spine relay from lane 4, the return stage
   * - 35
     - ``ring_o`` port register

Node 0 registers
----------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - VERSION
     - RO
     - 0x0100
     - design version, 0x0101 in revision B1
   * - 0x001
     - SEARCH_LEN
     - RW
     - 0x0040
     - N, the number of offsets of the next search, 1 to 65535
   * - 0x002
     - CONTROL
     - WO
     - 0x0000
     - bit 0 START, acts when written with 1, reads 0
   * - 0x003
     - STATUS
     - see below
     - 0x0000
     - search state
   * - 0x004
     - LANE_READY
     - RO
     - 0x0000
     - bit k is ``cfg_ready`` of lane k, bits 15:8 read 0

.. list-table:: Node 0 STATUS
   :header-rows: 1

   * - bit
     - name
     - access
     - set when
     - cleared when
   * - 0
     - busy
     - RO
     - the first beat of the search is accepted
     - the last entry of its drain is transferred, or a ``clk`` reset
   * - 1
     - drain
     - W1C
     - the first entry of a drain is presented
     - written with 1
   * - 2
     - done
     - W1C
     - the last entry of a drain is transferred
     - written with 1
   * - 3
     - refused
     - W1C
     - a START is refused
     - written with 1
   * - 4
     - pending
     - RO
     - a START is accepted
     - busy reads 1, or a reset of either domain

Bits 15:5 read 0. Busy is a live copy of the ``clk`` state. Pending is kept by node 0 and falls
one ``ring_clk`` cycle after busy reads 1 (two when the synchronizer of the launched flag resolves
late), so one read can show both. Unless a reset intervenes, they never both read 0 between the
acceptance of a START and the end of its drain. After a ring reset alone in a launched search
that has had no beat, both read 0 until the first beat, and the search still refuses every START
until its drain ends (section Search sequence).
Because busy is set only by the first beat, which carries ``smp_first`` to the lanes, a
configuration write sent after busy has read 1 always applies to the next search.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - VERSION
     - RO
     - 0x0101
     - design version, 0x0102 in revision B1
   * - 0x001
     - CONFIG
     - RW
     - 0x0000
     - bits 1:0 ``part_shift``, other bits read 0 and ignore writes; in revision B1 bit 2 is
       ``mute`` and bits 15:3 read 0 and ignore writes
   * - 0x002
     - STATUS
     - see below
     - 0x0000
     - lane state

.. list-table:: Lane STATUS
   :header-rows: 1

   * - bit
     - name
     - access
     - set when
     - cleared when
   * - 0
     - overrun
     - W1C
     - a sample is dropped for overrun
     - written with 1
   * - 1
     - cfg_ready
     - RO
     - the lane's ``cfg_ready`` is high
     - the lane's ``cfg_ready`` is low

Bits 15:2 read 0.

Configuration and status crossings
----------------------------------

The lane's CONFIG register is in the ``ring_clk`` domain and is carried into ``clk`` by a request
and acknowledge handshake over held registers, each flag of the handshake through its own
``pss_sync``. A second update waits for the first to finish and then carries the newest value.
The ``clk`` side holds the received value as a pending copy, which becomes the active copy when a
sample flagged ``smp_first`` is accepted. A write in mid-search therefore takes effect at the next
search, and all lanes change on the same sample.

``cfg_ready`` is high when the pending copy equals the ring register and no transfer is in
flight. It falls within 16 ``clk`` cycles of the ``ring_clk`` edge at which a write changes
CONFIG, which is well before the START frame behind that write can reach the return stage. A
write of the value already held may leave it high. After a reset of either domain, or of both,
the handshake runs again and ``cfg_ready`` stays low until the pending copy equals the ring
register. It is high again at most 12 ``ring_clk`` cycles after the last CONFIG write reaches the
lane, or after the later of the resets ends.

Status flags (the lane's overrun, and drain and done of node 0) are set on the ``clk`` side and
sent to the ``ring_clk`` side by a request and acknowledge handshake. Each flag stays set on the
``clk`` side until its transfer is acknowledged, and the ring side then sets its sticky bit. A
flag is visible to a ring read within 12 ``ring_clk`` cycles of its event. A W1C write and a new
set in the same ``ring_clk`` cycle leave the bit set. The live bits (busy, the lane's
``cfg_ready`` and LANE_READY) pass through ``pss_sync``. Each reads its new value at most one
``clk`` cycle and 3 ``ring_clk`` cycles after the change that it follows: for busy, the port
transfer of the first beat and of the drain's last entry; for LANE_READY, a lane's ``cfg_ready``.


Resets
======

The top's reset ports ``rst_n`` (``clk``) and ``ring_rst_n`` (``ring_clk``) are asynchronous and
active low. ``pss_rstgen`` synchronizes each in two stages of ``pss_sync`` in its own domain and
drives one distribution register, which node 0 and the spine use. Every lane gets a further
registered copy with the same number of stages for every lane, so the lane's reset inputs are
synchronous and all lanes leave reset in the same cycle. ``pss_rstgen`` also synchronizes each
reset into the other domain in two stages, and each lane does the same for its own crossings, so
each side of a crossing knows when the other is in reset and keeps its half idle until both are
out of reset. All flops use synchronous reset, because ASAP7 has no scan flop with an
asynchronous one, and every clock gate's enable includes its domain's reset so that gated
registers are cleared.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - state
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - search in progress
     - aborted, no further entries, done not set, busy reads 0
     - continues and drains with its own length
   * - sample port
     - ``s_ready`` low until a START is launched
     - unchanged
   * - candidate port
     - ``c_valid`` low, unsent entries lost
     - unchanged
   * - lanes' ``clk`` logic
     - sample count, delay line, overrun flag and both configuration copies cleared
     - pending copies take the reset values through the handshake, active at the next
       ``smp_first``
   * - collectors and peak lists
     - cleared, all entries invalid
     - unchanged
   * - ring registers and sticky bits
     - kept
     - reset values
   * - frames on the ring
     - pass as usual
     - lost, ``ring_o`` is 0
   * - START not yet launched
     - cancelled
     - cancelled
   * - status flags held on the ``clk`` side
     - cleared
     - kept and delivered after the reset
   * - ``cfg_ready`` and LANE_READY
     - low until the handshake has run again
     - the same

When both are asserted, both columns apply, which is the state after power-up. The two may be
released in either order.

Each reset port must be held low for at least four ``ring_clk`` periods and 90 ``clk`` periods,
whichever is longer (80 ns at the rated clocks), whether one reset or both are asserted. The
length is set by the crossing into the slower clock. A reset reaches the ``ring_clk`` side of a crossing after up to three ``ring_clk``
edges (two synchronizer stages and one edge that may resolve late), and one more edge puts it
into the register that holds that side's half of the handshake idle. With four periods, that side
has seen the reset before the other side can leave it. The ``clk`` path takes at most seven rising
edges (two synchronizer stages and one late edge, the distribution register, the lane's copy and
its input register, and the clock gates' latch cycle, which opens the gates one cycle before the
gated registers are cleared), well inside 90 cycles.

While the logic behind a port is in reset, the port accepts nothing. A reset acts on the top's
ports and node 0 at the fourth rising edge of its own clock after the pin falls, or the fifth
when the first synchronizer stage resolves late. Until then the ports work as before, what they
transfer counts, and a START whose launch has crossed into ``clk`` is launched and runs.
``s_ready`` is low during
and after a ``clk`` reset until a search is launched, and ``c_valid`` is low during a ``clk``
reset. ``ring_o`` is 0 during a ring reset, and frames captured from ``ring_i`` at the first three
rising ``ring_clk`` edges after ``ring_rst_n`` rises are dropped. Frames are accepted from the
fourth edge, or from the fifth when the first synchronizer stage resolves late, which never
happens in RTL simulation. A START is refused while node 0 sees the ``clk`` domain in reset.


Clocks and timing budgets
=========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mode
     - period
     - relation
   * - ``clk``
     - ``clk``
     - func
     - 0.8888 ns (1.125 GHz)
     - main clock
   * - ``ring_clk``
     - ``ring_clk``
     - func
     - 20 ns
     - asynchronous to ``clk``
   * - shift clock
     - ``clk`` and ``ring_clk``
     - shift
     - 10 ns
     - both ports driven by the tester, asynchronous to each other

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in every mode. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets. The banks have a
single Liberty view, so figures that depend on it are estimates and take a 10% derate. The only
paths between ``clk`` and ``ring_clk`` run through ``pss_sync`` flops (named ``sync_q``) and the
held registers of the handshakes. The top's clock tree balances each lane's ``clk`` pin against
the spine's port registers, with the lane's own insertion delay, taken from the lane's run, as
the pin's latency.

Port drivers and loads
----------------------

Every signal input of both levels is driven by a ``BUFx4_ASAP7_75t_R``, and every output
drives 4 fF. At the top this stands for a register of the sample memory or of the candidate
consumer about 20 um from the edge, whose input is about 0.5 fF at SS, plus the wire at about
0.18 fF/um. In the lane's own runs it stands for the spine's buffer beside the lane pin and the
wire to its port register. The top's port budgets are listed in the integration notes.

Lane port budgets
-----------------

Every lane port other than the clocks and the scan ports is registered on both sides of the
boundary. An input path runs from a spine register through spine wire and buffers to the lane
pin, then through the lane's buffers to a lane register, and an output path runs the other way.
At the slow corner such a path may take (888.8 - 27) / 1.05 = 820.8 ps of underated delay. The
spine gets 55% of the period, because its port registers serve a 126 um lane edge from the middle
of a 44 um spine, while a lane keeps its port registers at the pins.

.. list-table:: Budget of a lane port on ``clk``
   :header-rows: 1

   * - figure
     - value
   * - input and output delay in the lane's constraints, 55% of 888.8 ps
     - 489 ps
   * - left to the lane, 888.8 - 489 - 27
     - 372.8 ps
   * - lane path after the 5% derate
     - 355 ps
   * - spine path after the derate, (888.8 - 27 - 399.8) / 1.05
     - 440 ps
   * - margin for skew between the two port registers, 820.8 - 355 - 440
     - 26 ps

The same 55% applies to the ring ports (11 ns of 20 ns) and, in shift mode, to the scan ports
(5.5 ns of 10 ns). The minimum input and output delay is 0 on every lane port. The lane's
``scan_in`` and ``scan_out`` connect straight to the top's scan ports, and ``scan_en`` is static
in both modes.


Floorplan
=========

Lane
----

The lane core is exactly 320 rows of 0.27 um, 86.4 um tall. The eight banks (16.72 by 21.6 um
each, pins on the left edge on M4) stand in two columns of four, flush with the core's east and
west edges and with its top and bottom, so no short rows are left between them. The east column
is placed R0 and the west column mirrored (MY), so that every bank's pins face the middle. The
core width is set at the first synthesis for 54% utilization (cells, taps and macros over the
core). The 2,889 um² of macros and an estimated 3,000 um² of cells give (2,889 + 3,000) / 0.54 /
86.4 = 126 um, or 1.46:1. If the cell area puts the width outside 1.4 to 1.6 times the height,
the bank arrangement is redesigned before layout. At the first synthesis of the built width the
standard cells took 2,733 um², which gives a core of 120.96 um (1.40:1), so the two columns were
kept.

The spine-facing edge is the lane's south edge, and every lane port is placed on it, in a single
pin order file in flow/ used by both levels. The correlator sits in the middle, away from the
spine. The combine, magnitude and result register sit in the middle along the spine edge, where
the read buses of both columns meet the result pins, and the delay line and sample inputs sit
beside them. The bank write data and address are registered beside each column, apart from the
saturation logic, because the bank inputs need hold padding (50 ps at every corner).

Top
---

The top is about 2.5:1. Lanes 0 to 3 stand west to east above the spine in R0, and lanes 4 to 7
west to east below it in MX, so every lane's ports face the spine and keep the same west to east
order. Channels between lanes are at most 12 um. With 126 um lanes the core is 4 x 126 + 3 x 12 =
541 um wide, and 2.5:1 leaves a spine about 44 um tall between the two rows of 86.4 um. The
lanes as built are 120.96 um wide (121.0 um with their margin), so the die is 521.2 by 208.4 um
with channels of 11.88 um, and the spine is 34.0 um tall. It still offers 1,239 M4 and M6 tracks
across its widest cut against about 810 wires.

Over the lanes the top routes only on M7, which is vertical, so every horizontal top wire runs in
the spine. The collectors and peak lists sit between lane columns 1 and 2, ``u_collect0`` in the
north half of the spine and ``u_collect1`` in the south half, so no result bus runs further than
about 1.5 lane widths. The ingress, ``pss_rstgen`` and node 0 sit at the west end, and the
candidate bus runs from the lists back to the west edge. The sample, candidate, ring, clock,
reset and scan ports are all on the west edge, within the spine's part of it, with ``s_*`` and
``c_*`` in the sample memory's bit order.

Spare cells
-----------

Revision B (``REVISION=b``) carries spare cells at both levels, so that a fix after tape-out can be
made in the metal layers alone. Such a fix can fall anywhere: in the lane's datapath and control,
its register block and boundary registers, or the spine's collectors, peak lists, node 0 and ring
relays. Release 1.0 and the 1.25 GHz grade have only the lane's three small groups of the late
change.

The mix follows the design's own logic. Release 1.0's lane uses, besides flops, mostly inverters
(4,784), full adders (2,227), AO32 (2,132), buffers (1,427), XOR2 and XNOR2 (1,354), AND2, OR2,
NOR2 and NAND2 (1,100) and AO21 (306). Its registers are SDFH scan flops, 4,619 in the lane and
5,226 in the spine. The late change added 322 cells to one lane: AO221 (64), OAI22 (48), inverters
(41), AO32 (32), AO21, AND2 (16 each), OR3, OA21 and AND3 (8 each). Every site holds the same
cluster, named by library cell because the ECO stage matches a spare by function, drive and pins:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
     - 2, 1
     - inversions, and a multiplexer's select with AO22
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 2, 1
     - repeaters and hold buffers, the repair's own cells
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2`` (``_ASAP7_75t_R``)
     - 2, 2, 1, 1
     - two-input logic
   * - ``AND3x1``, ``OR3x1``
     - 1, 1
     - three-input decodes, as in the late change
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OAI22x1``, ``AO221x1``, ``AO32x1``
     - 1 each
     - and-or logic of the control and the saturation
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - a multiplexer with an inverter (the library has no multiplexer cell)
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1, 1
     - sums and comparisons; an adder bit is XOR2 and XNOR2 with AO and OA gates
   * - ``SDFHx1_ASAP7_75t_R``
     - 2 on ``clk``, and 2 more on ``ring_clk`` at chosen sites
     - registers, of the design's own kind
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - the low level that every spare input is tied to

A cluster is 27 cells and 3.18 um². Full adders are left out, because a fix in the adder trees
changes a whole column of them and is not a metal-only change.

The clusters stand on regular grids over each level's standard-cell area. In the lane the grid has
five columns 17.06 um apart across the 85.3 um between the bank columns and four rows 26.19 um
apart, the first 4.05 um from the pin edge, so 20 clusters. In the top each half of the spine has a
row of sites 4.3 um inside the pin edge of its lane row, at y = 91.5 and 117.0 um. The columns are
22.18 um apart, a sixth of the lane pitch, so that one runs up the middle of every channel, and the
two rows take alternate columns. Both rows also have a site at each end of the spine, beside the
ports, and each channel between lanes has two sites, 51 um apart. That gives 39 clusters. The
largest distance from a standard cell to the nearest spare of each kind (Manhattan, between cell
centres) must be at most 26 um in the lane and 30 um in the top.

Spare flops are clocked in the base with their inputs tied, so that a fix never changes a clock
tree. Each site has two on ``clk``. ``ring_clk`` spares come in pairs: as many pairs as the
``ring_clk`` registers' share of each level's flops asks for, at the sites that are nearest to
the most of them, and then one more pair at a time for the ``ring_clk`` register farthest from
any, until every ``ring_clk`` register lies within 26 um (lane) or 40 um (top) of one. A fix on the
ring side therefore needs no new crossing. The bound checked is 30 um in the lane and 44 um in the
top. The spare flops are off the scan chains, with ``SE`` and ``SI`` tied low, and the chain
limits hold without them.

Every input of a spare is tied to its cluster's tie cell, outputs are left open, and every spare
is marked do-not-touch, so that no repair sizes, moves or removes it. The gates and ties are
marked when they are placed, after timing-driven placement. A do-not-touch flop stops the
clock-tree builder, so the spare flops are placed free on the clock nets as they leave the ports,
built into the tree, and marked right after clock-tree synthesis, before any repair.
``make check-spares`` checks the count of each kind and of flops on each clock, the share of cells,
the distances, the ties, the clocks and do-not-touch on the final database of each level. Spares
must be at least 2% of each level's standard cells.

.. list-table:: Spare cells as built (run r16)
   :header-rows: 1

   * - figure
     - lane
     - top
   * - clusters, cells
     - 20, 542
     - 39, 1,081
   * - share of the level's standard cells
     - 2.79% of 19,420
     - 4.77% of 22,680
   * - flops on ``clk``, on ``ring_clk``
     - 40, 2 (``ring_clk`` registers 1.7% of the flops)
     - 78, 28 (13.2%)
   * - area
     - 64.3 um² (2.0% of the lane's cell area)
     - 134.2 um²
   * - leakage at TT
     - 0.07 uW
     - 0.14 uW
   * - clock load, and its power at TT
     - 20.0 fF, 55 uW
     - 50.4 fF, 110 uW
   * - utilization
     - 58.91% placed (at most 70%), 59.37% routed (release 1.0 59.05%)
     - spine cell area 3,628.7 um² (release 1.0 3,639.4 um²)
   * - farthest cell from a gate kind, a ``clk`` flop, a ``ring_clk`` flop
     - 23.2, 23.1, 16.5 um
     - 26.4, 25.1, 39.0 um

STATUS busy in revision B
-------------------------

Revision B's base layers are released, and revision B1 is a metal-only change on them, so
revision B takes the flags of section Search sequence (started, its synchronizer, the STATUS read
and pending's hold) as a metal-only change from the spine's spares. Its top is laid out from
revision B's sources with the spine as released (``revb/base.patch``; the layout's DEF and GDS
are the released ones), and ``flow/busy_eco.tcl`` then makes the change on the routed database,
as ``flow/b1_eco.tcl`` does for B1: it finds the launched register's next-state AO32, the fan-out's
first-beat AND2, node 0's read term of STATUS bit 0 and pending's hold AND3 by query, checks their
structure, and stops with the cause if a cell is not what it expects.

.. list-table::
   :header-rows: 1

   * - logic
     - spares
     - placed beside
   * - started on ``clk``: rst_n, not drain_done, and the first beat or started
     - 1 ``clk`` flop, an inverter, an OR2 and an AND3
     - the launched register (cluster 1, at the spine's west end)
   * - its synchronizer on ``ring_clk``, each stage behind an inverter on the QN before it
     - 2 ``ring_clk`` flops, 2 inverters
     - the launched flag's synchronizer (cluster 12)
   * - STATUS bit 0 and pending's hold
     - an inverter into both inputs of the read term that took the synchronized busy; an OR2 of
       both synchronizers' QN into the hold term
     - node 0

Each flop joins a scan chain of its own clock, 23 nets are routed again, and no hold buffer is
needed: every path through a taken cell has at least +444 ps of setup slack at SS and +22.1 ps of
hold slack at FF (a scan hop; ``make revb-busy-report``). Only V1 to M7 change in the top level and
in the chip, lowest metal M2 (``make revb-busy-masks``). Revision B1's change marks these spares
as taken, and the spare checks of both revisions read the list of every spare taken. Release 1.0,
the 1.25 GHz grade and revision C take the same logic from their RTL.


Power
=====

Lanes route signals and power on M1 to M6, with their power pins on M6 straps, which run east to
west. The top routes signals on M1 to M7 and power on M8 and M9, with M7 stubs down to the lanes'
straps and, in the spine and channels, M7 stubs every 4.8 um down to the cell rails, since the
lane spacing of 20 um left the spine's rails about 1.6% low. The 3% static drop of each rail is shared as 0.5% in the lane and 2.5% at the top,
because the drops add. Each bank is counted at 2 mW.

The top is fed from bumps at most 50 um apart on each rail. Each bump is modelled as points
along the M9 straps under its pad, never as every strap.

Current enters a lane's M6 straps only at the top's M7 stubs, so both levels use the same feed
points. Each strap of either rail is fed at n = ceil(W / 20 um) positions, where W is the lane
core width, spaced W/n apart with half a spacing before the first and after the last. For W =
126 um that is 7 positions, 18 um apart, and for the built 120.96 um also 7, 17.3 um apart. The top builds its stubs at exactly those positions over
every lane, which MX placement leaves unchanged, and the lane's IR-drop run takes its sources only
there, never along the whole pin. A lane draws about 36 mA. Spread over 16 straps a rail at about
1 ohm/um, it drops about 0.7 mV along M6 between stubs 18 um apart, against 3.6 mV, the lane's
whole share, with stubs 40 um apart.


Scan and clock gating
=====================

The lane has 8 scan chains and the top 8 of its own, each of at most 1,000 flops. No chain mixes
``clk`` and ``ring_clk`` flops. Chain 7 of each level holds that level's ``ring_clk`` flops and
chains 0 to 6 its ``clk`` flops. The scan ports exist in the RTL with their outputs tied low, and
the flow replaces and stitches the flops by location. ``scan_in`` and ``scan_out`` bits 7:0 are
the spine's chains and bits 8k+15 to 8k+8 are lane k's.

Clock gates (``pss_clock_gate`` around ``ICGx1_ASAP7_75t_R``) cover the delay line, correlator,
combine and result registers of each lane and the spine's collectors and lists. Their test
enable is ``scan_en``. The flow's constraints leave ``scan_en`` free, so that shift paths through
the gates get hold repair, and the sign-off modes hold it by case analysis at 0 in ``func`` and 1
in ``shift``.


Revision B1
===========

Revision B1 serves a handset configuration with two receive antennas. A lane whose antenna is
unused is muted, so that it adds nothing to its carrier's four-lane sums, and an offset whose best
sum is 0 is kept out of its carrier's peak list, so that a carrier with no live antenna ends its
search with an empty list. The change is made in the metal layers alone on revision B's routed
lane and top, from the spare cells. Pins, outline, port budgets and clock trees are revision B's.

Lane mute
---------

Lane CONFIG bit 2 is ``mute``, read-write, reset 0. Bits 2:0 read back, and bits 15:3 read 0 and
ignore writes. The held copy, the pending copy and the active copy of CONFIG each gain the bit, and
it crosses into ``clk`` with ``part_shift`` by the same request and acknowledge handshake, so
``cfg_ready`` covers both fields. The pending ``mute`` becomes active with ``part_shift`` when a
sample flagged ``smp_first`` is accepted, and that sample is the first one that it acts on. A
write in mid-search therefore acts at the next search.

While the active ``mute`` is 1, the lane takes every accepted sample as zero, I and Q, so every
result of the search has magnitude 0 in every hypothesis, offset 0 included. Sample count,
overrun and the results and their timing are unchanged. A search's results depend only on its own
samples, because the first 128 beats of a search fill the banks and give no results. A search
after a muted one, with ``mute`` 0, therefore gives exactly the results that revision B gives for
the same samples, offset 0 included.

Zero-metric offsets
-------------------

An offset whose best sum is 0 is not inserted, and its list is left as it was. The last offset of
a search still marks its list as done when it is not inserted, and the drain starts when both
lists are done, as before. A carrier whose four lanes are muted therefore drains 16 empty entries,
and a carrier with one to three muted lanes ranks the sums of the others. An offset with a best
sum of 1 or more is inserted as in revision B.

Metal-only change
-----------------

The change is made by ``flow/b1_eco.tcl`` on revision B's routed databases of both levels. Every
new cell is a spare and every new connection is metal and vias, so no cell is added, moved,
resized or removed. The stage finds the logic that it joins by query from the registers around it
(the AO32 that loads each CONFIG, held, pending and active bit of ``part_shift``, the read
multiplexer of the frame bits and the peak lists' insert registers), checks that structure, and
stops with the cause if a cell is not what it expects or no spare of a kind is left.

.. list-table::
   :header-rows: 1

   * - logic
     - spares
     - placed beside
   * - CONFIG bit 2 and its held copy, on ``ring_clk``
     - 2 ``ring_clk`` flops, 2 AO32, 3 inverters
     - the lane's ``u_regs``, where both ``ring_clk`` spare flops stand
   * - CONFIG read-back and VERSION 0x0102
     - 2 AO32, one input of the bit 0 read gate moved to a spare tie
     - the ring output registers
   * - pending and active ``mute``, on ``clk``
     - 2 ``clk`` flops, 2 AO32, 2 inverters
     - ``shift_pend_q`` and ``part_shift_q``
   * - sample gating
     - 2 inverters, 14 AND2-type gates
     - the delay line's newest tap
   * - zero-metric test, each list
     - 8 AND3-type gates, a buffer and a four-fold relay for each half of the metric, an OR2 and
       an AOI21
     - the collectors' best registers, with the AOI21 at the insert register
   * - node 0 VERSION 0x0101
     - 1 AO32
     - node 0's frame register
   * - hold of the inputs on ``ring_clk`` (``ring_i`` and ``scan_in[7]``)
     - a non-inverting gate with its inputs joined in front of each register whose hold at FF is
       under 18 ps in the layout tool's view, a buffer in front of a scan input: 33 on the
       mended revision B (10 BUFx2, 2 BUFx4, 5 AND2, 2 AND3, 3 OR2, 2 OR3, 5 AO21, 4 AO22)
     - the nearest free one

The gates sit where the timing report shows the slack. The active ``mute`` carries the lane's
``clk`` reset, whose buffer tree reaches it about 0.7 ns after the clock at SS, so it cannot gate
the sample register's outputs ahead of the adders: that path missed setup by 0.30 ns. It gates
the inputs of the newest tap registers instead, after the adders, which is the same because a zero
sample gives zero sums. The zero-metric test reads the metric at the collectors' best registers,
where it is ready earliest, and keeps its x1 gates beside them, so that only two buffered nets a
list cross the 160 um to the peak list. Each flop taken from the spares joins a scan chain of its
own clock beside it. Timed flat, the ``ring_clk`` reference of the port budgets is taken from
every register of the chip, and on B1 it falls 10 to 11 ps earlier than in the layout tool's view
of the top, where the ring inputs have 6.7 ps of hold and more: unpadded, five of them missed hold
at FF by up to 3.6 ps (run r25). The figures are in the run records of revision B1's change (r20)
and of the mend of STATUS busy (r25).

On revision B1, ``make check-spares-b1`` judges the spares that the change left: ties, clocks
and do-not-touch on every one of them, and a share of at least 2% of each level's cells, must
hold, and a spare tie may also hold an input of the change's own logic low. The count left and
the largest distance of each kind are the next change's budget. The distance bounds of section
Spare cells are revision B's, and the change has used them up where the nearest spares went:

.. list-table:: Spares after revision B1 (lane: run r20; top, with the mend of STATUS busy: run r25)
   :header-rows: 1

   * - figure
     - lane
     - top
   * - taken
     - 31: 2 ``ring_clk`` flops, 2 ``clk`` flops, 27 gates
     - 72: 62 gates by B1 (33 of them hold pads on ``ring_clk`` inputs), 10 by the mend (a
       ``clk`` flop, 2 ``ring_clk`` flops, 7 gates)
   * - left, share of the level's cells
     - 511, 2.63%
     - 1,009, 4.45%
   * - ``clk`` flops left, farthest cell
     - 38, 23.1 um
     - 77, 25.1 um
   * - ``ring_clk`` flops left
     - none
     - 26, 53.7 um from the farthest ``ring_clk`` register
   * - kinds now farther than the bound (26 um lane, 30 um top)
     - AO32x1 60.1, INVx1 35.2, AND2x2 34.6, AO21x1 34.3, AND3x1 29.9, INVx2 29.3, AO22x1 29.2 um
     - OR2x2 147.1, AO21x1 102.4, AND2x2 101.3, BUFx2 101.0, AND3x1 92.4, AO32x1 92.1, BUFx4
       68.8, ``ring_clk`` flops 53.7, AOI21x1 46.6, INVx2 41.8, INVx1 41.4, AO22x1 41.4, OR3x1
       41.3 um

A later change on the lane's ring side therefore needs a new base. ``make b1-masks`` compares
the GDS of each level and of the chip with revision B's: B1 differs in V1 to M6 in the lane and
V1 to M7 at the top, lowest metal M2, and in no base layer.

Versions
--------

The lane's VERSION reads 0x0102 (revision B: 0x0101) and node 0's reads 0x0101 (revision B:
0x0100). The other registers, the frames and the ring's latency are unchanged.

Changed expectations of the locked testbenches
----------------------------------------------

Revision B's testbenches and model stay as they are. Revision B1's bench and model changes are
patches on top of them, and the expectations that B1 changes are these, and no others:

- Lane testbench: VERSION reads 0x0102.
- Top testbench: node 0's VERSION reads 0x0101, and every lane's reads 0x0102.
- Top testbench, register model: a lane's CONFIG keeps bits 2:0 of every write, and reads back
  bits 2:0. A lane whose active ``mute`` is 1 contributes 0 to the expected sums of a search, as
  the reference model computes them.
- Top testbench, ``ties``, first search: carrier 0 ranks 11 to 15, which revision B fills with
  offsets 0 to 4 at metric 0, are empty entries.
- Top testbench, ``ties``, second search: carrier 0, whose samples are all zero, drains 16 empty
  entries in place of offsets 0 to 15 at metric 0.
- Top testbench, order check of every search: a carrier lists one valid entry for each offset
  whose best sum is above 0, at most 16, where revision B lists one for each offset.
- Top testbench, check of the expected peak: a carrier whose four lanes are all muted is not
  checked for a peak, since it has none. The locked runs' random CONFIG writes now set ``mute``.

The reference model takes ``mute`` as a lane input of each search and leaves out offsets whose
best sum is 0. Revision B1's new runs test each boundary above. The lane testbench gains
``mutewrite`` (a write in mid-search acts at the next search, in both directions), ``mutefirst``
(offset 0 of a muted search is zero in every hypothesis), ``muteafter`` (the search after a muted
one gives revision B's results, offset 0 included) and ``muteregs`` (CONFIG read-back, VERSION,
``cfg_ready`` on a write of ``mute`` alone, and ``mute`` across each reset). The top testbench
gains ``mute``: both VERSION values and CONFIG read-back on every lane, one lane and four lanes of
a carrier muted, the search after, the last offset at metric 0, an offset of metric 1, which is
listed, and all eight lanes muted. Every new run and every changed run that a changed
expectation reaches passes on revision B1's RTL and fails on revision B's.


Revision C
==========

Revision C (``REVISION=c``) is the next all-layer revision of the 1.125 GHz design, made after
revision B1's metal-only change. Its function is revision B1's, cycle for cycle, with the same
ports, registers, results and VERSION values (lane 0x0102, node 0 0x0101), so that software cannot
tell it from B1 by a register. Its RTL is B1's function written as RTL, with the power recovered at
its causes and a muted lane stopped, as a patch on B1's sources (c/), which make applies to a copy
(build/c/src). It is laid out from scratch on revision B's outlines, pins, pin order and port
budgets, so that the chip's floorplan takes it unchanged, with a fresh spare budget (signoff/
pss_lane_revc.toml and pss_top_revc.toml).

Power baseline
--------------

Run r22 takes B1's power apart on the locked workload at TT, from the sign-off's power runs of
``pss_lane_b1`` and ``pss_top_b1`` (release 1.3's run r21): the command's figures by group, and
from its instance table and the activity that it used, each unit, each clock-gate branch with its
enable duty, the clock tree above the gates and the registers clocked in every cycle
(``scripts/power_breakdown.py``; the tables are in the run record).

.. list-table:: Standard-cell power of revision B1 on the locked workload at TT (run r22)
   :header-rows: 1

   * - figure
     - lane
     - spine (top)
   * - standard cells, ``power_mw - macro_power_mw``
     - 9.137 mW
     - 3.728 mW
   * - clock group, sequential, combinational
     - 1.548, 4.507, 3.082 mW
     - 1.374, 1.611, 0.743 mW
   * - clock tree above the gates
     - 0.570 mW (51 cells, 8 of them the banks' clock buffers at 0.147 mW)
     - 1.204 mW (131 cells)
   * - registers clocked in every cycle
     - 222 on ``clk``, 0.353 mW
     - 756 on ``clk``, 1.223 mW
   * - largest clock-gate branches (gate, buffers, registers)
     - combine 2.231 mW (1,957 registers, duty 0.398); correlator 1.730 mW (648, 0.832); magnitude
       0.397 mW (440, 0.395); the 24 write-holding gates together 0.35 mW (480, 0.183); read register
       0.180 mW (480, 0.167)
     - the collectors' gates, 0.02 mW each (duty 0.061)

The largest causes are these:

- Every datapath clock gate of the lane also opens while the lane is in reset (``| ~rst_n`` in
  its enable), though none of its registers has a reset but the result register, whose value is
  unspecified while ``res_vld`` is low. The locked workload holds the lane in reset for 5.4% of
  its cycles, so the gates' duties carry 0.054 each: the delay line's 0.183 is 0.129 of accepted
  samples and 0.054 of reset, the read register's 0.167 is 0.113 of reads and 0.054 of reset.
- The combine's 1,957 registers are behind one gate opened while any of its eight stages holds a
  beat. In pass A the rotation is by 1, yet its 702 product registers load every beat.
- The correlator's replica signs take three registered bits a tap (select, I sign, Q sign) where
  two carry the information: the select is the exclusive or of the two signs.
- The magnitude keeps the larger and the smaller of each bin (216 registers) for one sum.
- In the lane's control, the banks' address registers (56) and the slot indices (24) are clocked in
  every cycle and load in few; the sample register (12) loads the pins in every cycle.
- The eight banks' clock buffers run in every cycle, while a bank is accessed in 3 of the 6 cycles
  of a slot at most and in 24% of the workload's cycles.
- In the spine, the candidate port's three 64-bit stages (208 registers with their flags) are
  clocked in every cycle and load only while a list drains (0.0005 changes per clock edge), the
  fan-out's two sample stages (192 data registers) and the ingress data register (96) load the
  port's data in every cycle, valid or not.

Plan of the changes
-------------------

Each change is estimated from r22: the clock power of the registers and branch buffers that it
stops (about 1.6 uW for a register clocked in every cycle with its data held, as the control's
show, and 2.9 uW with the combine's data), scaled by the clock edges that it removes, less what it
adds. The mute's clock stop and the banks' own power do not count, since the locked workload never
mutes (CONFIG 2) and ``power_mw - macro_power_mw`` leaves the banks out.

.. list-table:: Revision C's power changes and their estimates on the locked workload at TT
   :header-rows: 1

   * - item
     - change
     - estimated saving
   * - C1
     - The lane's datapath clock gates (delay line, correlator, write holding, read register,
       combine, magnitude) open only for work, not in reset, and the result register loses its
       synchronous reset. Their registers hold no state that a reset must clear.
     - 0.49 mW: 4,197 registers at 1.6 uW and their branch buffers, for the 0.054 of reset
   * - C2
     - One clock gate a stage in the combine and the magnitude, opened by that stage's valid bit
       of an unmuted beat.
     - 0.02 mW on the workload; it is the mute's stop in these units
   * - C3
     - Pass A bypasses the rotation. The root selection loads pass A beats into a register of
       their own (160), which a second register delays to the rounded stage, and pass B beats into
       the rotation's operand register, so the 702 product registers load only for pass B and the
       multipliers hold their inputs in pass A. The rounded stage takes pass A's value unchanged,
       since (256 P + 128) >>> 8 = P.
     - 0.34 mW: 542 fewer register loads a pass A beat (0.24) and the multipliers' logic held
       (about 0.10)
   * - C4
     - The magnitude's second stage registers the 16-bit magnitude (128) in place of the larger
       and smaller of each bin (216).
     - 0.07 mW
   * - C5
     - The banks' address registers load behind a gate opened by a request, the slot indices by
       an accepted sample or reset, the correlator's stage tag with the correlator; the
       write-holding fields loaded in the same cycle share a gate (6 in place of 24).
     - 0.15 mW
   * - C6
     - Each bank's clock goes through its own clock gate, opened in the cycles that the bank
       is accessed (its ``ce``).
     - 0.10 mW in the standard cells (the banks' clock buffers); the banks' own saving is
       reported apart and is an estimate
   * - C7
     - One gate above the datapath's gates (not the result's), opened while an unmuted slot is
       within its 24 cycles: the tree above the leaves stops when the lane is idle or muted.
     - 0.05 mW on the workload
   * - C8
     - The correlator registers the two replica signs of each tap; each term is chosen by a
       four-way selection on the two signs (I+Q, Q-I and their complements, whose carries the
       count of complemented terms still adds), where the select of a two-way one was a third
       register.
     - 0.16 mW (64 registers at the correlator's duty)
   * - adds
     - about 34 clock gates at a register's clock cost, the slots' ``mute`` bits and counter,
       320 registers of C3 for pass A (counted in C3), four more ``ring_clk`` spare flops
     - -0.05 mW
   * - lane
     - 
     - 1.33 mW net: 9.14 to about 7.81 mW (15%), against the locked 8.20 mW and the aim of 7.3 mW
   * - S1
     - The spine's candidate port stages load behind gates opened by their own load.
     - 0.30 mW
   * - S2
     - The fan-out's first sample stage loads behind gates opened by a valid sample.
     - 0.12 mW
   * - spine
     - 
     - 0.42 mW net of the gates: 3.73 to about 3.3 mW (11%), against the locked 3.73 mW and the
       aim of 5% below

The plan shows the locked lane saving (0.94 mW) with about 0.39 mW to spare, or 0.15 mW where the
estimates run high, but not the aim of 20% (1.8 mW). The rest would have to come from the clock
tree's construction, which no RTL change sets, or from the correlator's and the combine's pipeline
registers, which the timing needs: the combine's product stage and the correlator's adder stage
are the lane's two slowest, about 27 and 32 ps from the period at SS in B1. C8 adds a selection in
front of that adder stage, so it is timed after synthesis and placement and kept only if the stage
keeps its slack. The top's limit follows: eight lanes at 7.9 + 16 mW and the spine at 3.3 mW give
about 194.5 mW against 197.4 mW.

As built
--------

Trial layouts (run r23) kept C1 to C6 and the spine's S1 and S2, and dropped two items. C8's
four-way selection drew 0.19 mW more in logic than its 64 registers saved, so the correlator keeps
B1's three sign registers a tap. C7's gate drew more in its own branch than it stopped and added
48 ps of clock insertion, which the top's tree then had to match, so it was taken out. Each bank's
clock gate stands where the bank's clock buffer stood, sized up to ICGx4 to drive the macro's pin.
The signed-off figures (run r24) are these:

.. list-table:: Standard-cell power on the locked workload at TT, revision B1 (r22) and C (r24)
   :header-rows: 1

   * - level
     - revision B1
     - revision C
     - locked limit
     - aim
   * - lane, ``power_mw - macro_power_mw``
     - 9.137 mW
     - 8.007 mW (12.4% less)
     - 8.20 mW
     - 7.3 mW, not reached
   * - spine, ``power_mw - macro_power_mw`` of the top
     - 3.728 mW
     - 3.107 mW (16.7% less)
     - 3.73 mW
     - 3.54 mW, reached
   * - top, with each lane at 24.1 mW
     - 203.7 mW (lanes at 25 mW)
     - 195.9 mW
     - 197.4 mW
     -

The layouts measure units, not items, so each item's saving is read from the units it changed, with
C1's reset cycles spread over all of them: the combine 0.48 mW (C1 to C3), the correlator 0.21 mW
(C1, C5), the clock tree 0.13 mW (C5, C6, and the banks' clock buffers replaced by their gates), the
control 0.09 mW (C5), the delay line and the result 0.06 mW (C1) and the magnitude 0.05 mW (C1, C2,
C4). The lane's saving, 1.13 mW, falls short of the plan's 1.33 mW by C8 and C7 and the small gates'
own branch buffers. The rest of the aim would need the correlator's work in every cycle of a slot or
its adder stage changed, which the lane's timing leaves no room for (about 44 ps at SS).

Ports and resets
----------------

The sample register of the lane, the ingress data register and the fan-out's last stage of the
spine stay on the free clock, so the port registers keep revision B's clock depths and the port
budgets hold as they are. The result register stays behind one gate, as in revision B.

The registers that a reset must clear stay on the free clock or behind a gate whose enable keeps
the reset term: the sample count and fill, the slot indices and their ``mute`` bits, the banks'
``ce`` and ``we``, every stage's valid bit, ``res_vld`` and ``res_sop``, and the spine's candidate
flags. The datapath registers are not cleared, and neither was revision B's delay line, which its
shift enable held during reset. Stale taps reach only offsets below 0, whose words are written
again before they are read, and ``res_data`` is unspecified while ``res_vld`` is low, so the
collectors take it only with ``res_vld``. The lane's datapath gates are no longer in a reset's
path, so its latch cycle leaves the count of ``clk`` edges in section Resets.

Lane mute: stopped slot by slot
-------------------------------

A muted lane stops what it does not need, slot by slot. Each accepted sample's slot takes the
``mute`` that revision B1 applies to that sample: the pending copy when the sample carries
``smp_first``, which makes it active, and the active copy otherwise. The slot carries the bit
beside its index: the control keeps it with the slot's index and fill (the current and the
previous slot, as the late phases of a slot find the next one's registers), and it travels with
the read, capture and beat stages and with each combine and magnitude stage's valid bit. Bank
access, the result's zeroing and each stage's clock gate are decided from the slot that the stage
holds, never from the active ``mute``.

For a muted slot:

- the delay line does not shift and the correlator does not run (its stages' gates stay closed);
- no bank is written or read, and the bank clock gates stay closed;
- the read register, combine and magnitude stages stay closed for its beats;
- its six beats leave at revision B's times (cycles 19 to 24) with ``res_vld`` and ``res_sop`` as
  in revision B and every magnitude 0. The result register loads 0 at the first muted beat and
  then holds, so its gate stays closed through a muted search;
- the sample count, overrun, ``cfg_ready`` and the ring are unchanged.

A muted slot's window is not shifted, so the delay line keeps the samples before the muted search.
They reach only segments of offsets below 0 of the next unmuted search, whose bank words are written
again by that search's own samples before they are read, exactly as stale words are after any
search. Revision B1 shifted zeros in; the results cannot tell the two apart.

The outcome at each boundary:

- An unmuted search straight followed by a muted one (the locked run ``mutefirst``): the
  unmuted search's last slots keep their reads of pass B (cycle 9), their writes of banks 5 to 7
  (cycle 10) and their beats (cycles 19 to 24 of the last three slots), which fall in the muted
  search's first slots, and give revision B's results. The muted search's offsets, offset 0
  included, give magnitude 0.
- A muted search straight followed by an unmuted one (``muteafter``): the muted search's last
  slots access no bank and their beats, in the unmuted search's first slots, are 0; its last pass
  B read is not made. The unmuted search gives revision B's results for the same samples, offset
  0 included.
- A ``clk`` reset alone in a muted search clears the pipeline, the active and the pending
  ``mute`` and the slots' bits, as in revision B1; the beats of slots in flight are lost, as in
  revision B. The samples after the reset count from 0 with the active ``mute`` 0, so they are
  correlated and give results, until a sample flagged ``smp_first`` is accepted and takes the
  pending ``mute``, which the rerun handshake has brought over again.
- A ``ring_clk`` reset alone in a muted search clears the ring side's CONFIG to 0; the active
  ``mute`` keeps stopping the search until the next accepted ``smp_first``, which takes the
  pending value, 0 once the handshake that follows the ring reset has run.
- A CONFIG write in mid-search acts at the next search, as in revision B1.
- A sample dropped by overrun is not accepted, so its ``smp_first`` changes neither the active
  copy nor any slot. With gaps between samples a late phase of a slot finds its bit in the
  current or the previous slot's register, as its index. Searches of one or two samples, and
  ``smp_first`` on consecutive samples while the pending copy changes, follow the same rule: each
  slot keeps the value taken when it was accepted.

The plan's gate above the datapath's gates (C7) was built and taken out again. It opened for an
unmuted accepted slot and the 24 cycles after it, but its own branch drew more than it stopped, and
it added about 48 ps to the lane's clock insertion at SS (run r23). Each stage's own gate stops a
muted slot's work without it.

Bank clock gates
----------------

Each bank's clock comes from its own clock gate (``pss_clock_gate``, test enable ``scan_en``),
enabled by the bank's registered ``ce``, so the bank sees a clock edge exactly at its accesses.
``ce`` and ``we`` stay on the free clock. The read register captures a read at the first edge after
it (the end of cycle 7 for pass A and of cycle 10 for pass B), and no other bank edge falls in
between. Banks 1 to 3 and 5 to 7 take that edge as a write, as in revision B, and banks 0 and 4 get
none, so their read data stays on their pins. The testbench's bank model runs on the gated clock
too and would then hold read data over idle cycles, so a capture that slipped by a cycle would not
turn to X. The control's assertions (a capture in exactly the cycle after each read, and a read
before each capture) and the lane's bound bank check hold that timing. The gate delays the bank's
clock, so the read path and the hold repair at the bank's inputs are timed again at sign-off.
The bank model's Liberty view charges every clock edge at the clock pin whatever ``ce_in`` is, so
the banks' own saving is reported apart from the standard cells and is an estimate.

Every new clock gate takes ``scan_en`` as its test enable. A bank gate drives only its macro,
which is on no chain, so a test pattern cannot observe that gate or its enable, and those faults
are left untested.

Spares
------

C's spares are laid out as revision B's (section Spare cells), with the mix corrected by what B1
used (r20's spare report):

- each cluster carries two AO32x1 and two AND3x1, where B1 took the nearest of each;
- the lane has three pairs of ``ring_clk`` spare flops, where B1 needed both of one;
- the spine's clusters carry a BUFx8 beside the BUFx4, where B1's zero-metric relays needed seven
  tries to find buffers strong enough.

The spare check passes on C as it does on B, and the spares' clock load counts in the power plan.
Spare flops stay on the free clock, so a metal fix that adds a register to a gated group needs an
AO22 loop to hold its value in the cycles that the group's gate closes.

Muted lane's power
------------------

A muted lane's standard-cell power must be at most a third of an active lane's. It is measured by
the project's own power run on C's final netlist and parasitics with the activity of the workload
run with ``mute`` set (the same samples and period), beside B1's on the same activity, and the chip
in two-antenna operation (two lanes of each carrier muted) beside all eight active.
