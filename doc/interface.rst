Havant-SLTX interface
=====================

This document gives what is seen at the ports and registers of
``havant_sltx``: the port list, the formats on each stream, the registers,
the congestion limiter's rules, the behaviour in and after each reset, and
the outcome wherever two requests meet on one address or resource. It is
the reference for the testbench and the model.

Port list
---------

================= ===== ======== ==========================================
Port              Dir   Width    Clock, use
================= ===== ======== ==========================================
tb_tdata          in    128      clk, TB bytes, byte 0 in bits 7:0
tb_tkeep          in    16       clk, valid bytes of the last beat
tb_tuser          in    64       clk, descriptor on the first beat
tb_tvalid         in    1        clk
tb_tlast          in    1        clk, last beat of a TB
tb_tready         out   1        clk
lim_data          out   64       clk, limits word
lim_valid         out   1        clk
lim_ready         in    1        clk
sci_tdata         in    32       clk, SCI header or bits
sci_tuser         in    2        clk, [0] header, [1] SCI-2 bits
sci_tvalid        in    1        clk
sci_tlast         in    1        clk, last beat of an SCI packet
sci_tready        out   1        clk
clk               in    1        core clock, 1,105.92 MHz
rst_n             in    1        core reset, active low, asynchronous
re_tdata          out   64       clk, two REs
re_tuser          out   8        clk, symbol and slot marks
re_tvalid         out   1        clk
re_tlast          out   1        clk, last beat of a symbol
re_tready         in    1        clk
rssi_tdata        in    32       clk, S-RSSI of one subchannel
rssi_tvalid       in    1        clk
rssi_tlast        in    1        clk, last subchannel of a slot
rssi_tready       out   1        clk
scan_in           in    12       scan chain inputs
scan_out          out   12       scan chain outputs
scan_en           in    1        scan shift enable
test_mode         in    1        test mode, bypasses the reset synchronisers
hclk              in    1        fabric clock, 400 MHz
hresetn           in    1        fabric reset, active low
ahb_*             both  various  hclk, AHB-Lite slave
================= ===== ======== ==========================================

Stream formats
--------------

Every port sits on the south edge in the pin order of plan.rst. Ports other
than ``hclk``, ``hresetn`` and ``ahb_*`` are timed on ``clk`` and registered at
the pin. Bytes past ``tb_tkeep``, ``tb_tuser`` bits other than ``start`` on
later beats, ``rssi_tdata[31:16]`` and ``sci_tdata[15:4]`` of a header are
ignored.

TB descriptor (``tb_tuser`` of the first beat of a TB)

======= =============== ==============================================
Bits    Field           Meaning
======= =============== ==============================================
0       ``start``       first beat of a TB; 0 on every other beat
4:1     ``tag``         slot tag, equal in the SCI packet of the slot
9:5     ``mcs``         MCS index, TS 38.214 Table 5.1.3.1-2, 0 to 27
11:10   ``rv``          redundancy version
16:12   ``start_subch`` first subchannel, 0 to 26
21:17   ``num_subch``   subchannels, 1 to 27, with ``start_subch`` +
                        ``num_subch`` at most POOL_SUBCH
24:22   ``priority``    priority, 0 to 7
42:25   ``tbs``         A, TB size in bits, a multiple of 8, 24 or more,
                        giving a whole K' (TS 38.212 clause 5.2.2), as
                        every TBS of TS 38.214 does
58:43   ``n_id``        decimal value of the PSCCH CRC, N_ID for PSSCH
63:59   ``slot``        slot number in the frame, 0 to 19
======= =============== ==============================================

A TB is ceil(A / 128) beats. ``tb_tkeep`` is all ones except on the last
beat, where it marks the valid bytes from byte 0. ``tb_tlast`` marks the last
beat. A TB that is dropped by tag needs only ``num_subch`` x SUBCH_SIZE of
275 or less, whatever its ``start_subch`` and the PSCCH_PRB.

SCI packet (``sci_``)

The first beat (``sci_tuser[0]`` = 1) is a header: ``sci_tdata[3:0]`` slot
tag, ``sci_tdata[31:16]`` M_SCI2, the number of SCI-2 coded bits (even, at
most 4,794). The SCI-1 bits follow, 32 a beat with ``sci_tuser[1]`` = 0, then
the SCI-2 bits with ``sci_tuser[1]`` = 1, each part starting on a new beat,
the last beat of a part padded with zeros. The number of SCI-1 bits is
2 x PSCCH_LEN x PSCCH_PRB x 9. ``sci_tlast`` marks the last beat. M_SCI2 / 2
must be less than the number of PSSCH REs of the allocation from its first
PSSCH DMRS symbol (plan.rst, SCI-2 and SL-SCH), because a TB with no SL-SCH
RE left is not allowed.

A packet whose partner has not arrived is held at its port. The SCI port
takes the first three beats of such a packet and then holds it, and ``tb_``
takes no descriptor while a TB head waits for its SCI header. A source that
waits for one port to finish before it feeds the other can therefore
deadlock the block, so the two streams of a slot must be offered
independently.

S-RSSI (``rssi_``)

One beat for each subchannel of the resource pool, subchannel 0 first:
``rssi_tdata[15:0]`` is S-RSSI in 1/8 dBm, two's complement. ``rssi_tlast``
marks the last subchannel and closes the slot.

RE stream (``re_``)

``re_tdata[15:0]`` and ``[31:16]`` are I and Q of the lower RE,
``[47:32]`` and ``[63:48]`` of the upper. ``re_tuser[3:0]`` is the symbol
number, ``re_tuser[4]`` marks the first beat of the slot, ``re_tuser[5]`` the
last beat of the slot, ``re_tuser[7:6]`` are 0. ``re_tlast`` marks the last
beat of each symbol.

Once a slot starts, ``re_tvalid`` stays high until its last beat while
``re_tready`` is high, for a TB no larger than the size that TS 38.214
clause 8.1.3.2 gives for its MCS and allocation. A larger TB can leave idle
cycles inside its slot: its slot can reach the SL-SCH REs before its code
blocks have come in on ``tb_`` and been encoded.

Limits word (``lim_data``)

======= ================ =========================================
Bits    Field            Meaning
======= ================ =========================================
4:0     ``mcs``          clamped MCS
9:5     ``num_subch``    clamped subchannel count
21:10   ``power``        open-loop power, 1/8 dBm, two's complement
25:22   ``cbr_range``    CBR range used
28:26   ``priority``     priority of the TB
29      ``mcs_over``     descriptor MCS above the limit
30      ``subch_over``   descriptor subchannels above the limit
31      ``power_over``   unclamped power above the limit
32      ``cr_over``      CR above the limit
36:33   ``tag``          slot tag of the TB
63:37   reserved         0
======= ================ =========================================

Congestion limiter
------------------

Slot path
  A subchannel is busy if it is in the pool (below POOL_SUBCH) and its S-RSSI
  beat is above RSSI_THRESHOLD. At the slot close the busy flags of the slot
  are written to the CBR history (one 27-bit word a slot, 256 slots). The
  running busy count over the last CBR_WINDOW slots (1 to 255) gains the new
  slot's count and loses that of the slot leaving the window. CBR range = min(15, floor(16 x busy / (CBR_WINDOW x
  POOL_SUBCH))). Own use: each accepted descriptor adds its ``num_subch`` to
  the current slot's count (saturating at 255), which is written to the CR
  history at slot close (eight 8-bit counts a word, 2,048 slots). The running
  own-use count over the last CR_WINDOW slots (1 to 2,000) gives
  CR = min(2047, floor(1024 x own / (CR_WINDOW x POOL_SUBCH))), in 1/1024,
  because own use can exceed the window's subchannels.

Limit table
  128 entries of 64 bits at index priority x 16 + CBR range: ``[4:0]`` max
  MCS, ``[9:5]`` max subchannels, ``[21:10]`` max power (1/8 dBm, two's
  complement), ``[31:22]`` CR limit in 1/1024, ``[63:32]`` reserved.

Limit cache
  The eight entries of the current CBR range are held in a 512-bit cache,
  reloaded from the table after each slot close that changes the range, after
  each committed table write to that range, and after core reset. A
  descriptor reads the cache once, and every field of its limits word comes
  from that one entry.

Descriptor path (7 cycles from the descriptor's handshake to ``lim_valid``)
  mcs = min(descriptor, max MCS), num_subch = min(descriptor, max
  subchannels). Open-loop power P = P0 + 10 log10(2^mu x M_RB) + alpha x PL
  with M_RB = descriptor num_subch x SUBCH_SIZE, computed exactly in 1/64 dB
  and rounded to the nearest 1/8 dB (halves upward), then
  power = min(P, max power, P_MAX). 10 log10(2 M_RB) comes from a table of
  round(64 x 10 log10(2 M)) for M = 1 to 275. alpha is 0, 0.4, 0.5, 0.6,
  0.7, 0.8, 0.9 or 1 (codes 0 to 7), applied as round(alpha x 8 x PL) in
  1/64 dB. Flags compare the descriptor's values with the limits and CR with
  the CR limit. ``power_over`` is set when P is above the table entry's max
  power, and P_MAX is not compared.

Registers
---------

AHB-Lite slave, word accesses only, on ``hclk``. Byte addresses.

======= ================ ==== ============================================== ===========
Address Name             Type Fields                                         Reset
======= ================ ==== ============================================== ===========
0x000   ID               RO   0x534C5458                                     0x534C5458
0x004   SL_CONFIG        RW   [6:0] SUBCH_SIZE PRBs, [12:8] POOL_SUBCH,      0x020A3B0A
                              [13] PSCCH_LEN is 3 (else 2), [20:16]
                              PSCCH_PRB, [26:24] DMRS_COUNT
0x008   DMRS_ID          RW   [15:0] N_ID of PSCCH DMRS                      0
0x00C   CBR_CONFIG       RW   [15:0] RSSI_THRESHOLD, 1/8 dBm, signed,        0x0064FD80
                              [23:16] CBR_WINDOW slots
0x010   CR_CONFIG        RW   [10:0] CR_WINDOW slots                         0x000003E8
0x014   POWER_CONFIG     RW   [11:0] P0, 1/8 dBm signed, [14:12] alpha code, 0x00B87D30
                              [27:16] P_MAX, 1/8 dBm signed
0x018   PATHLOSS         RW   [10:0] PL, 1/8 dB                              0
0x01C   LIMIT_INDEX      RW   [6:0] table entry                              0
0x020   LIMIT_LO         RW   staged bits 31:0 of an entry                   0
0x024   LIMIT_HI         WO   bits 63:32; the write commits the entry        -
0x028   STATUS           RO   [0] history clear done, [1] table write busy   -
0x02C   CBR_STATUS       RO   [3:0] CBR range, [23:8] busy count             -
0x030   CR_STATUS        RO   [10:0] CR in 1/1024                            -
0x034   TB_COUNT         RO   descriptors taken at the port since core       0
                              reset, dropped TBs included
0x038   DROP_COUNT       RO   TB and SCI packets dropped by tag mismatch     0
0x03C   POOL_PRB         RW   [11:0] lowest PRB of the resource pool,        0
                              counted from common resource block 0
======= ================ ==== ============================================== ===========

SUBCH_SIZE must be 1 to 127 and POOL_SUBCH 1 to 27, since 0 would divide by
zero. PSCCH_PRB must not exceed the SUBCH_SIZE sampled with the same TB, so
that the PSCCH fits in one subchannel. A configuration write takes
effect as given in Ordering and contention. Reserved bits and LIMIT_HI read
0. A read of an unmapped address returns 0 with OKAY, and a write to a
read-only or unmapped address is ignored and answered OKAY. A non-word
access, or any access while the core is in reset, returns ERROR.

Both DMRS sequences of a TB are counted from common resource block 0
(TS 38.211 clauses 8.4.1.1.2 and 8.4.1.3.2), so the block places the
allocation's first PRB at CRB P = POOL_PRB + ``start_subch`` x SUBCH_SIZE,
taken modulo 4,096. Its PSCCH DMRS starts at r(3P) and its PSSCH DMRS at
r(6P). POOL_PRB is the SL BWP's first CRB plus sl-StartRB-Subchannel. Twelve
bits cover every CRB, because a carrier starts at most 2,199 PRBs above
point A (offsetToCarrier) and holds at most 275 PRBs, so no CRB is above
2,473.

Resets
------

``rst_n`` and ``hresetn`` are synchronised to their own clocks on both edges,
so every register of a domain enters and leaves reset on a clock edge. The
core registers take the reset on the third rising edge of ``clk`` after
``rst_n`` falls. ``tb_tready``, ``sci_tready`` and ``rssi_tready`` are low
before that edge, so no input beat is taken from the third edge on.
``re_tvalid`` and ``lim_valid`` are low from the fourth edge. Every
``clk`` port then refuses transfers until ``rst_n`` has been high for two
edges.
``rst_n`` must stay low for at least eight ``clk`` cycles, so that the reset reaches the registers behind two levels of clock gates.

A core reset alone clears every unit, the registers (to their reset values)
and the counters, and loses any TB, SCI packet or S-RSSI slot in flight. The
limit table keeps its contents. After the release:

* the limiter clears both histories, which sets STATUS[0] at most 259 ``clk``
  cycles after ``rst_n`` rises, and then loads the limit cache for CBR range
  0. ``tb_tready`` and ``rssi_tready`` stay low until then and can rise at
  most 274 cycles after ``rst_n`` rises.
* ``tb_`` and ``sci_`` discard beats until a beat that starts a packet
  (``start`` in ``tb_tuser``, ``sci_tuser[0]``).
* ``rssi_`` discards beats up to and including the first ``rssi_tlast``, so
  the first slot counted is the one after it.

The AHB bridge answers every access with ERROR while it sees the core in
reset, which lags ``rst_n`` by up to three ``hclk`` cycles. A request raised
before a core reset never runs. A ``LIMIT_HI`` commit made just before the
reset may already be in the table.

A fabric reset alone leaves the core running. A register write cut by
``hresetn`` may or may not take effect. An access in the first ``hclk`` cycle
after ``hresetn`` rises is captured and served, with ``ahb_hreadyout`` low
until the bridge can take it. After a bridge reset the bridge waits for the
acknowledge of any earlier request to fall before it raises a new one, and
the core serves the new request only once a ``LIMIT_HI`` write cut by the
reset has been taken by the table.

Latency
-------

``lim_valid`` rises for a TB's limits word no later than the seventh rising
edge of ``clk`` after the edge at which its descriptor beat is taken. The
words leave in descriptor order. After a TB's last beat, ``tb_tready`` stays
low until that TB's limits word has been taken.

Ordering and contention
-----------------------

================================ ==========================================
Requests that meet               Outcome
================================ ==========================================
Limit-table write and a          A descriptor taken in or before the cycle
descriptor                       of the commit gets the old entry, one after
                                 it the new entry. Every field of a limits
                                 word comes from one entry.
Slot close and a descriptor      A descriptor taken up to B cycles after
                                 the ``rssi_tlast`` handshake can get the
                                 old CBR range, with B = max(CBR_WINDOW +
                                 55, floor((CR_WINDOW + 6) / 8) + 60), which
                                 is 60 with both windows at 1 and 310 with
                                 either at its largest. CBR_STATUS and
                                 CR_STATUS take the range, busy count and
                                 CR of the close in one cycle, at most
                                 B - 13 cycles after the handshake, and a
                                 descriptor taken from that cycle on
                                 compares the new CR. A descriptor taken
                                 before the handshake counts towards the
                                 closing slot's own use, and one taken in
                                 the cycle of the handshake or later
                                 towards the next slot.
Limit-table write and a cache    The write waits until the reload ends. A
reload                           write to the loaded range is also copied
                                 into the cache.
Configuration write and a TB in  SL_CONFIG, DMRS_ID and POOL_PRB are sampled
flight                           when the descriptor is taken. POWER_CONFIG,
                                 PATHLOSS and SUBCH_SIZE for the limiter are
                                 sampled in the descriptor's cycle. A write
                                 takes effect from the next TB. The SCI-1
                                 length of the SCI packet paired with a TB,
                                 even one already in flight, comes from the
                                 SL_CONFIG sampled with its descriptor.
CBR_CONFIG, CR_CONFIG and        RSSI_THRESHOLD, and POOL_SUBCH for the
POOL_SUBCH                       busy flags, are read in the cycle in which
                                 each S-RSSI beat is taken. CBR_WINDOW,
                                 CR_WINDOW and POOL_SUBCH for the divisors
                                 are read at the close, three cycles after
                                 the ``rssi_tlast`` handshake. Both sums
                                 are recomputed over the last window at
                                 every close.
TB and SCI packet heads          Paired by tag. With unequal tags the head
                                 with the older tag is dropped whole and
                                 counted in DROP_COUNT: the TB when (SCI
                                 tag - TB tag) mod 16 is 1 to 8, the SCI
                                 packet when it is 9 to 15. The rule holds
                                 for heads that arrive in the same cycle.
Encoder writes and reader        The rate matcher serves encoder writes
refills in the coded buffer      first, then symbol-builder requests, then
                                 refills. A slot is written only once it is
                                 free, so no read sees a half-written block.
Ingress writes and encoder       The encoder reads first. Ingress writes
reads in the information buffer  only into a free block.
Two AHB accesses                 Served in order. ``ahb_hreadyout`` is low
                                 while an access is carried to ``clk``, for
                                 at most 16 ``hclk`` cycles with both clocks
                                 at their nominal rates. A ``LIMIT_HI``
                                 write that waits for a cache reload holds
                                 it for at most 21 cycles, and one that
                                 waits for the history clear after a core
                                 reset for at most 103. A core reset that
                                 ends an access with ERROR can add 6
                                 cycles.
================================ ==========================================
