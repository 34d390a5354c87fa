Havant-SLTX specification
=========================

Havant-SLTX is the NR V2X sidelink transmit chain of an automotive telematics
SoC. It takes transport blocks (TBs) from the sidelink MAC and polar-coded SCI
bits from the SCI encoder, and streams resource elements (REs) of one sidelink
slot to the OFDM modulator, two REs per beat. A congestion limiter measures the
channel from S-RSSI reports and gives each TB its clamped MCS, subchannel count
and open-loop power on the limits port. The block is one flat level,
``havant_sltx``, with two clocks (``clk`` at 1,105.92 MHz and ``hclk`` at
400 MHz) and eight SRAM macros.

The port and register behaviour that a user of the block sees is given in
interface.rst. This document gives the function, the units and their
interfaces, the memories, clocks, resets, clock gating, scan, floorplan and the
timing budgets.

Function
--------

Every TB is processed by the rules of TS 38.212 (clauses 5.1 to 5.4, 7.2 and
8.2) and TS 38.211 (clauses 5.2, 5.1, 8.3 and 8.4), with the choices below.
The reference model in model/ follows this section exactly.

Numerology and slot
  Subcarrier spacing 30 kHz (mu = 1, 20 slots a frame), normal cyclic prefix,
  14 symbols a slot. Symbol 0 is the AGC symbol and carries exactly the REs of
  symbol 1. Symbol 13 is the guard symbol and is sent as zero REs. Symbols 1
  to 12 carry PSCCH and PSSCH. There is no PSFCH.

Allocation
  A TB occupies ``num_subch`` subchannels from ``start_subch``, each of
  ``SUBCH_SIZE`` PRBs (register SL_CONFIG). Its width is
  N_PRB = num_subch x SUBCH_SIZE, at most 275. Only the allocated REs leave the
  block: each symbol carries N_PRB x 12 REs, lowest subcarrier first, so a
  symbol is N_PRB x 6 beats.

PSCCH
  Symbols 1 to PSCCH_LEN (2 or 3), on the lowest PSCCH_PRB PRBs
  (10, 12, 15, 20 or 25) of the allocation. Its DMRS takes subcarriers 1, 5
  and 9 of each PRB (TS 38.211 clause 8.4.1.3.2) with the sequence of clause
  8.4.1.3.1, N_ID = DMRS_ID (register) and n_slot = ``slot`` of the
  descriptor. The other REs carry the SCI-1 bits of the SCI packet, scrambled
  by clause 8.3.2.1 and QPSK-modulated.

PSSCH DMRS
  Symbols from TS 38.211 Table 8.4.1.1.2-1 for a PSSCH duration of 13 symbols
  and DMRS_COUNT (2, 3 or 4) symbols, counted from symbol 0. Even subcarriers
  of each PRB carry DMRS, odd subcarriers carry data. The sequence is that of
  clause 8.4.1.1.1 with N_ID = ``n_id`` of the descriptor and n_slot =
  ``slot`` of the descriptor. Inside the PSCCH PRBs and symbols the PSCCH and
  its DMRS take precedence.

DMRS origin
  Both DMRS sequences count from subcarrier 0 of common resource block 0, not
  from the allocation (TS 38.211 clause 8.4.1.1.2 for the PSSCH, through the
  mapping of clause 6.4.1.1.3, and clause 8.4.1.3.2 for the PSCCH). The
  allocation's first PRB is CRB P = POOL_PRB + ``start_subch`` x SUBCH_SIZE,
  so its PSCCH DMRS starts at r(3P) and its PSSCH DMRS at r(6P).

SCI-2 and SL-SCH
  The PSSCH REs are every RE of symbols 1 to 12 that is neither PSCCH nor PSSCH
  DMRS. The SCI-2 bits (QPSK) take the first M_SCI2 / 2 of them in
  frequency-first order, starting at the first PSSCH DMRS symbol. The SL-SCH
  symbols take the remaining PSSCH REs in frequency-first order from symbol 1.
  The SCI-2 bits and the SL-SCH bits are scrambled by clause 8.3.1.1 with one
  sequence, c_init = n_id x 2^15 + 1010, and each part starts at c(0), so
  SL-SCH bit j takes c(j).

Coding
  TB CRC of clause 5.1: CRC16 for A up to 3,824 bits, else CRC24A. Base graph
  by clause 7.2.2 from A and the code rate R of the MCS. Segmentation by
  clause 5.2.2 with CRC24B and filler bits. LDPC encoding by clause 5.3.2 at
  every lifting size of Table 5.3.2-1. Rate matching by clause 5.4.2 with
  N_cb = N (no limited buffer), k0 from Table 5.4.2.1-2, E of each code block
  for one layer and all C code blocks, filler skipping, and bit interleaving.
  Code blocks are concatenated in order. The MCS table is TS 38.214 Table
  5.1.3.1-2 (Qm 2 to 8, MCS 0 to 27). G = Qm x the number of SL-SCH REs.

Modulation
  TS 38.211 clause 5.1. I and Q are 16-bit two's complement, Q1.14, each I
  and Q level rounded to the nearest integer (QPSK 11,585, and 64QAM
  7/sqrt(42) gives 17,697). DMRS REs use the QPSK value of their sequence
  bits.

Congestion limiter
  Rules in interface.rst (Congestion limiter).

Bit order
  The first bit of a TB (a0) is bit 7 of byte 0, and byte 0 is
  ``tb_tdata[7:0]``. The first bit of an SCI word is bit 0. In every memory
  word and internal bus, bit k of a circulant is bit k of the word.

Units
-----

Every unit is clocked by ``clk`` (the bridge's front end by ``hclk``) and reset
by the synchronous active-low ``rst_n`` from ``reset_sync``. Every unit takes
``test_enable`` (the ``scan_en`` port) for the test input of its clock gates.
Valid/ready pairs transfer when both are high in one cycle; a valid with its
data is held until taken.

tb_ingress
  ``tb_`` port skid buffer, descriptor capture and hand-over, TB CRC (16 or
  24A over 128 bits a cycle), segmentation with CRC24B and filler, packing of
  Zc-bit circulants into the information buffer. After a core reset it
  discards beats until a beat with ``start``. After each TB's last beat it
  holds ``tb_tready`` low until that TB's limits word has been taken.

  ============================= ===== ========================================
  Signal                        Dir   Meaning
  ============================= ===== ========================================
  desc_valid/ready, desc[63:0]  out   descriptor to tb_planner
  lim_desc_fire, desc[63:0]     out   pulse at the descriptor's handshake, to
                                      the limiter
  lim_word_taken                in    pulse when ``lim_valid`` and
                                      ``lim_ready`` meet
  seg_valid/ready               in    segmentation of the next TB:
                                      seg_crc24, seg_c[5:0], seg_kprime[13:0],
                                      seg_zc[8:0], seg_kb[4:0], seg_drop
  info_wr_valid/ready           out   info_wr_block, info_wr_column[4:0],
                                      info_wr_data[383:0]
  cb_ready_valid/ready          out   cb_ready_block: every circulant of the
                                      code block is written
  info_block_free[1:0]          in    information buffer blocks free to write
  ============================= ===== ========================================

  ``seg_drop`` = 1 means that the TB lost the tag comparison and its beats are
  discarded. Filler circulants are written as zeros.

tb_planner
  Pairs each descriptor with the SCI header of its slot by tag, drops the
  head with the older tag (interface.rst, Ordering and contention), and
  computes each TB's parameters with a sequential multiplier and divider.

  ============================= ===== ========================================
  Signal                        Dir   Meaning
  ============================= ===== ========================================
  desc_valid/ready, desc        in    from tb_ingress
  sci_hdr_valid/ready           in    sci_hdr_tag[3:0], sci_hdr_m_sci2[15:0]
  sci_drop                      out   pulse: drop the SCI packet at the head
  seg_*                         out   to tb_ingress
  enc_valid/ready               out   enc_bg2, enc_zc[8:0], enc_ils[2:0],
                                      enc_c[5:0], enc_rows[5:0]
  rm_valid/ready                out   rm_c[5:0], rm_qm[3:0], rm_zc[8:0],
                                      rm_bg2, rm_ncb[14:0], rm_k0[14:0],
                                      rm_e0[18:0], rm_e1[18:0],
                                      rm_c0[5:0] (blocks with E0),
                                      rm_filler_start[14:0], rm_filler_len[13:0]
  slot_valid/ready              out   slot_start_subch, slot_num_subch,
                                      slot_qm, slot_n_id, slot_slot,
                                      slot_m_sci2, slot_g[19:0], slot_tag,
                                      slot_pscch_len, slot_pscch_prb,
                                      slot_dmrs_count, slot_subch_size,
                                      slot_dmrs_id
  cfg_* (SL_CONFIG, DMRS_ID)    in    from csr
  ============================= ===== ========================================

  ``enc_rows`` is the number of parity rows to compute (4 to 46 for base
  graph 1, 4 to 42 for base graph 2): the rows whose parity columns lie in
  the bits that the rate matcher reads from k0 over E, plus the four core
  rows. ``rm_filler_start`` is the filler position in the circular buffer
  (K' - 2 Zc) and ``rm_filler_len`` is K - K'.

ldpc_encoder
  Owner of ``u_info_lo`` and ``u_info_hi``. Reads first, and takes ingress
  writes when it does not read. Schedule ROM of both base graphs,
  ``PARITY_ROWS`` lanes that rotate a circulant by its shift modulo Zc in two
  pipeline stages and accumulate it in one cycle, core parity by the
  double-diagonal structure, extension rows up to ``enc_rows``. Systematic
  columns 2 to 21 (or 2 to 9) and every parity column are written to the coded
  buffer.

  ============================= ===== ========================================
  Signal                        Dir   Meaning
  ============================= ===== ========================================
  info_wr_*, cb_ready_*         in    from tb_ingress
  info_block_free[1:0]          out   to tb_ingress
  enc_valid/ready, enc_*        in    from tb_planner, once a TB; the encoder
                                      takes C code blocks with them
  cw_valid/ready                out   cw_slot, cw_column[6:0],
                                      cw_data[383:0], to the rate matcher
  cw_zc[8:0]                    out   Zc of the code blocks being written
  cw_done_valid/ready           out   cw_done_slot: the code block is written
  coded_slot_free[1:0]          in    coded buffer slots free to write
  ============================= ===== ========================================

rate_matcher
  Owner of ``u_coded_0`` to ``u_coded_2`` (word = {slot, column} as
  slot x 68 + column for code blocks, 136 to 204 replay, 205 to 220 SCI).
  Arbitration in fixed order: encoder writes, symbol builder requests, reader
  refills. Qm readers, one for each interleaver row, each starting at its own
  offset, skipping the filler, wrapping at N_cb. Two modulation symbols a
  cycle. A code block slot is freed when its E bits have been sent, or as
  soon as it is written when E is 0.

  A refill returns up to 64 bits to one reader, and the port serves one
  refill a cycle. Above Zc 32 a refill reads one word and stays within one
  column. For a code block of Zc 32 or less (``cw_zc``), the low 32 bits of
  each column are written to all three SRAMs, and a refill reads columns c,
  c+1 and c+2 from ``u_coded_0``, ``u_coded_1`` and ``u_coded_2`` at
  consecutive addresses. The extract joins them at Zc spacing. The chunk
  ends at the filler, at N_cb, after the third column or at 64 bits, so one
  refill carries the 16 bits of two 256QAM symbols from Zc 6 up.

  ============================= ===== ========================================
  Signal                        Dir   Meaning
  ============================= ===== ========================================
  cw_*, cw_done_*               in    from ldpc_encoder
  coded_slot_free[1:0]          out   to ldpc_encoder
  rm_valid/ready, rm_*          in    from tb_planner
  sl_valid/ready                out   sl_bits[15:0] (first symbol in
                                      [Qm-1:0], its first bit at bit 0, the
                                      second from bit 8), sl_count (1 or 2)
  cb_req_valid/ready            in    cb_req_write, cb_req_addr[7:0],
                                      cb_req_wdata[383:0], from the symbol
                                      builder
  cb_rsp_valid, cb_rsp_data     out   read data, in request order
  ============================= ===== ========================================

symbol_builder
  ``sci_`` port (skid buffer, discard after a core reset until a header),
  SCI header to the planner, SCI region writes and reads, slot RE map, PSCCH
  and PSSCH DMRS sequences, scrambling, modulation, AGC replay from the replay
  region, guard symbol, ``re_`` output skid buffer.

  ============================= ===== ========================================
  Signal                        Dir   Meaning
  ============================= ===== ========================================
  sci_hdr_*, sci_drop           both  to and from tb_planner
  slot_valid/ready, slot_*      in    from tb_planner
  sl_valid/ready, sl_*          in    from the rate matcher
  cb_req_*, cb_rsp_*            both  to and from the rate matcher
  ============================= ===== ========================================

congestion_limiter
  Owner of ``u_cbr_hist``, ``u_cr_hist`` and ``u_limit_table``. ``rssi_``
  port, slot path, limit cache, descriptor path and ``lim_`` port. After a
  core reset it clears both histories and loads the cache for range 0 before
  it accepts S-RSSI or raises ``limiter_ready``.

  ============================= ===== ========================================
  Signal                        Dir   Meaning
  ============================= ===== ========================================
  lim_desc_fire, desc[63:0]     in    from tb_ingress
  lim_word_taken                out   to tb_ingress
  limiter_ready                 out   clear and first cache load done;
                                      tb_ingress keeps ``tb_tready`` low
                                      until then
  table_wr_valid/ready          in    table_wr_index[6:0], table_wr_data[63:0]
  cfg_*                         in    CBR_CONFIG, CR_CONFIG, POWER_CONFIG,
                                      PATHLOSS, SL_CONFIG fields
  status_*                      out   CBR range, busy count, CR, clear done
  ============================= ===== ========================================

csr and ahb_bridge
  ``ahb_bridge`` front end on ``hclk``: address phase capture, four-phase
  request and acknowledge through ``sync_2ff``, ERROR while the core is in
  reset (a second ``sync_2ff`` brings the core reset state to ``hclk``).
  Core side: ``reg_req`` (pulse), reg_write, reg_addr[15:0], reg_wdata[31:0]
  to ``csr``; ``reg_ack`` (pulse), reg_error, reg_rdata[31:0] back.

Memories
--------

====================== ===================== ==================================
Instance               Macro                 Use
====================== ===================== ==================================
``u_info_lo``,         fakeram7_64x256       information buffer, word =
``u_info_hi``                                block x 32 + column, circulant in
                                             bits 383:0 of {hi, lo}
``u_coded_0`` to       fakeram_256x128       coded buffer, 384-bit words:
``u_coded_2``                                slot x 68 + column (0 to 135),
                                             replay 136 to 204, SCI 205 to 220
``u_cbr_hist``         fakeram7_256x32       busy flags, one word a slot
``u_cr_hist``          fakeram_256x64        own-use counts, eight slots a word
``u_limit_table``      fakeram7_128x64       limit table
====================== ===================== ==================================

The macros have no write mask and read the old word on a write cycle. Each
sits behind a wrapper (``sram_64x256``, ``sram_256x128``, ``sram_256x32``,
``sram_256x64``, ``sram_128x64``) whose inputs come from registers and whose
outputs are captured in registers beside the macro.

Clocks, resets and modes
------------------------

Each reset is synchronised to its clock on both edges by ``reset_sync`` (two
flip-flops; ``test_mode`` bypasses it), and every register that has a reset
takes it synchronously. A port changes only on its clock. While a domain's
synchronised reset is asserted, every clock gate of that domain is held open.

Clock gates are ``clock_gate`` wrappers of the kit's ICG cell. Each
wrapper ORs its domain's synchronised reset into the enable, so that a
gated register takes the reset on the same edge as a free-running one. The
reset net is timed into every ICG enable like a register path. An earlier
wrapper opened the gate from a one-flop copy of the reset, which opened it
one edge late and kept a flop on the root clock for every gate.

The first plan put a coarse gate at the root of each unit and fine gates
below it, up to three deep. Run F2 measured 624 ps of mean insertion at SS,
BUFx16f delay buffers that balanced the depths and drew 16.1 of 34.8 mW at
full load, port registers 78.8 ps from the mean arrival, and setup misses
at gate enables, because an enable register balanced to the leaves is
clocked later than its gate by the whole subtree below the gate. The gating
is therefore flat:

* A register's clock passes through one gate. Two are allowed only where a
  coarse gate above fine gates saves power that the fine gates cannot, and
  then the coarse gate's enable register is clocked from the gate's own
  input branch and that path is timed like any other.
* A unit's idle condition is ANDed into each of its fine enables, so a gate
  that used to hang below a unit gate now takes the root clock with the
  product of both enables. The gated pulses are the same cycle for cycle.
* Each pipeline stage's gate follows the stage's advance, so a stage held by
  back-pressure is not clocked. With ``re_tready`` high one cycle in four,
  the stages behind the output skid buffer are clocked about one cycle in
  four.
* Fine gates stop each 48-bit lane of the encoder above the active Zc, each
  idle parity row, each unused rate-matcher reader and each storage word
  that is not being written.
* Every enable comes from a register, or a register and one small gate.
  A gate's clock pin is about 130 ps ahead of its registers once the ICG
  and the buffers below it are counted, so an enable has about 590 ps for
  logic and wire at SS against 710 ps for a register path. Every select of the
  rotator levels is copied into each lane.

Coarse gates after run F3. Run F3 found the ungated trunk, from the root to
243 fine gates and about 800 free-running registers all over the die, drawing
3.26 mW at every load, so a transmit unit that has nothing to do now hangs
off the trunk behind one coarse gate (``u_coarse_gate``), with its fine gates
below it, two gates deep. Its enable register ``coarse_enable`` is clocked by
the ungated ``clk`` beside the gate, and is set from the next values of the
unit's fine enables (for the encoder: the unit's condition, which already
holds every input request, and the fetch, stage and rotate enables; every
other enable of the encoder is ANDed with the unit's condition; for the rate
matcher: the unit's condition and the memory port's, which hold every
request, refill and read in flight). In the symbol builder and the ingress
datapath the unit gate (``u_clock_gate``, ``u_gate``) already was such a
gate, with its condition ANDed into every fine enable of the unit, and now
also clocks those fine gates; the ``tb_`` port gates of the ingress stay on
``clk``, since the port takes beats while the datapath sleeps. The coarse
enable is therefore high in every cycle in which any fine enable is, each
fine gate pulses exactly as it did on the root clock, and there is no
wake-up cycle beyond the one the unit's condition already had: a request
raised in cycle t opens the unit in cycle t+1, as before. The fine enable
registers stay on the ungated ``clk``. The clock tree stage must place each
coarse gate near its unit and tap the coarse enable register from the gate's
own input branch; that early tap is timed like any register path.
The reset synchroniser's output register opens every gate through the
gate's reset term, so it cannot stand beside each one. The tree stage clocks
it up to 250 ps ahead of the leaves (``CTS_SHARED_LEAD_PS``) from a buffer of
its own on its branch, which leaves its loads' hold to the functional repair.
The register also drives ``tb_tready`` in functional mode, so it is a port
register, and its lead stops ``PORT_SKEW_TARGET_PS`` ahead of the clock's
mean arrival (run F8 led it 112 ps ahead of the mean at sign-off, beyond the
45.2 ps bar).
Its reset term still reaches far gates through the buffer tree that
placement builds for all of the reset's loads, five to seven buffers deep.
Before global route, every gate enable pin within 40 ps of a miss that sits
behind two or more such buffers therefore gets a buffer of its own beside
it, fed from the first net of the chain (run F6, runs/f6_enable_bypass.rst).

The clock tree stage builds a trunk from each clock port, places every gate
at the centroid of the registers that it clocks, and builds a short tree
below each gate. An enable then loses only the one or two buffer levels
below its own gate. SRAM clock pins hang on leaves of their own clock's
tree, one leaf for each SRAM. A port register more than the target
(``PORT_SKEW_TARGET_PS``) early gets delay buffers; one as late, on a free
branch, takes its clock through a buffer of its own from the first net up
its branch that is its offset ahead, the buffer standing halfway between
that net's driver and the register, so that neither net gains a wire across
the die (run F8, runs/f8_port_leads.rst, had the buffer at the driver and up
to 119 um of leaf wire). Port registers are found with ``test_mode`` low,
as in functional sign-off. A register or gate whose clock pin still sees
more than ``CTS_SLEW_TARGET_PS`` at TT gets a leaf of its own beside it. The
targets at SS are a mean insertion of at
most 300 ps on ``clk``, port registers within 45.2 ps of the mean (the
interface budgets count from the mean arrival), and no gate enable path
short of its budget. Clock slew must stay within 60 ps at TT.

Each round of the tree stage's port balance gives a late port register a
new lead buffer on the trunk and leaves the old one there without a load.
Run F11 kept 27 such buffers on the two trunk nets of the free branch,
which then carried 21 and 27 loads; the lead buffers on those nets took 65
to 90 ps, and 14 port registers stayed up to 75.2 ps late behind the 20
delay buffers at the root of the free branch. The clock ECO stage
(``make clock-eco``, flow/clock_eco.tcl, stage 5_2_clock_eco) removes the
idle lead buffers and gives each cluster of late port registers a branch of
its own from the net ahead of the free branch's first trunk buffer; only
the new buffers are legalised and only the changed nets keep route guides.
Its route on F11 left 1,737 markers after the first pass and gained almost
nothing in the second, so it is not part of the default flow
(``ECO_SOURCE`` = 5_2_route, runs/f12_clock_eco.rst).

The repair stage after detailed route (``make eco``, flow/eco.tcl) changes
only the threshold flavour of cells. The kit's flavours of a cell share one
layout abstract (size, pins and blockages; only the implant layers differ),
so a swap moves no cell and no wire, and the routed database needs no new
route. On the routed layout's extracted parasitics, in both modes, the
clock buffers on the path of a port register later than
``ECO_PORT_TARGET_PS`` after the mean first take the next faster flavour,
from the root down, while that lowers the worst port offset either way;
then setup misses take faster flavours (R to L by the resizer, then L to SL cell by
cell along the paths that still miss), the drivers of pins over the slew
limit take the next faster flavour, hold misses at FF take slower ones
along their worst path, and a register still under the hold margin whose
clock buffer reaches at most ``ECO_LEAD_LOADS`` register clock pins and
nothing else takes that buffer's next faster flavour. Each swap is kept only
where it gains and the other check keeps its margin
(``ECO_SETUP_MARGIN_PS``, ``ECO_HOLD_MARGIN_PS``). Each mode reads the
routed parasitics before its SDC, so that the port reference register is
picked from routed clock arrivals, as in sign-off. The
final database is written from this stage (``FINAL_SOURCE``), with the SL
views added to the final stage, the GDS and ``make power``. Run F6's
repair by new and resized cells needed a new detailed route, which did not
converge (runs/f6_enable_bypass.rst).

Scan replaces every flip-flop except the reset synchronisers with SDFHx1
in 12 chains. Each chain is ordered by clock branch (the gate, or the root,
that clocks a flop) and then by location, so that neighbours in a chain
share a leaf and shift-mode hold needs few buffers. The ``hclk`` registers
form the head of chain 11, followed by a lockup latch to the ``clk`` part.
No chain segment ends on a synchroniser's first stage, since that stage may
feed only its second. ``scan_en`` reaches the SE pins through a buffer tree
built by location, with small leaves and more branches rather than stronger
leaves, so that every pin sees at most 320 ps of slew at SS.

At partial load (Zc 96, QPSK, one RE beat in four) the encoder and ingress
work for a short burst per TB and are gated for the rest, and the rate
matcher and symbol builder stages are clocked on advance only, about one
cycle in four. The remaining power is the trunk of the tree, the
clock pins of the gates, the free-running port and control registers, the
bridge, and leakage. Partial load must stay
within 40% and idle within 15% of full load, measured per unit and per
group (clock network, registers, logic, leakage) by ``make power``.

A stopped encoder lane must hold zeros, because the right shifts of the
rotator read across into it. A lane that a new TB stops is therefore
cleared once as that TB is taken, its circulant register first and its
stage-a registers a cycle later. A lane that was already stopped is not
clocked at all. After a reset every lane counts as in use, so the first TB
clears each lane above its Zc.

Pin order
---------

West to east on the south edge: ``tb_``, ``lim_``, ``sci_``, ``clk`` and
``rst_n``, ``re_``, ``rssi_``, ``scan_`` and ``test_mode``, ``hclk`` and
``hresetn``, ``ahb_``.

RTL freeze
----------

The RTL under rtl/ and the file list in design.json are frozen as of the
commit that adds this section, and the pin order above is frozen with them.
A later RTL change needs a reason from a sign-off report, a review row or a
failing test, and the run record that gives it is cited in the commit. The
outline at freeze is the one under Floorplan: core 270.864 x 169.29 um
(45,855 um2) in a die of 275.184 x 171.99 um (47,329 um2), with 48%
utilisation planned at the floorplan.

Changes after the freeze, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Evidence
   * - ``clock_gate``: the enable takes the synchronised reset directly, in
       place of a one-flop copy
     - Review row C4 (gated registers reset one edge late), row C3 (a flop
       on the root clock for every gate), and synthesis merged the 183
       copies into 12, which the ``rtl`` check of run F2 found without a
       partner
     - bench ``case=reset``, gate-level simulation, runs/f3_closure.rst
   * - ``ldpc_encoder``: every gate takes ``clk``; the circulant, parity,
       coded and lane enables include the unit's condition; the registers
       of the unit gate are divided among a parameter gate, a fetch gate,
       one gate for each issue stage and a rotate gate
     - Review rows R13 (nested gates) and R14 (held stages clocked)
     - encoder unit bench, side-by-side pulse comparison with the F2
       encoder, ``make gating``, bench runs
   * - ``csr``, ``tb_ingress``, ``tb_planner``, ``re_fetch``,
       ``gold_sequence``: register POOL_PRB, and both DMRS sequences count
       from common resource block 0 (TS 38.211 clauses 8.4.1.1.2 and
       8.4.1.3.2)
     - Review row R15
     - bench case ``origin`` and case ``coding`` with POOL_PRB = 1,733
   * - ``rate_matcher``, ``rate_match_*``, ``sram_256x128``: every gate
       takes ``clk``; setup, fetch, extract, sequence, output queue, read
       capture and reader windows gate on their own advance; the coded
       SRAMs and their input registers sit on a memory-port gate; refill
       queue of eight entries, four chunks a reader
     - Review rows R13 and R14; bench ``case=coding`` and ``case=limits``
       below 1000 RE beats a thousand cycles in single slots
     - rate matcher unit bench with its gate checks, bench
       ``FIGURE re_beats_per_kcycle_min``
   * - ``rate_matcher``, ``rate_match_fetch``, ``rate_match_extract``,
       ``ldpc_encoder`` (output ``cw_zc``), ``havant_sltx``: refills of
       three columns up to Zc 32
     - signoff/pending row ``havant_sltx:goals:bench_min_re_beats_per_kcycle_min``,
       bench case ``coding`` slot 12 (Zc 10, Qm 8) at 769 RE beats a
       thousand cycles, slots 6, 7, 11 and 13 (Zc 7, 15, 8 and 12) below
       1000
     - bench ``FIGURE re_beats_per_kcycle_min`` 1000 in every case, rate
       matcher unit case ``rate_small``
   * - ``symbol_builder``, ``replay_store``, ``sci_stream``, ``re_map``,
       ``re_fetch``, ``re_output``, ``tb_ingress``, ``limiter_cache``,
       ``limiter_desc_path``: fine gates take ``clk`` with the unit's
       condition in their enables; the RE map, fetched beat and its
       sequences, ``re_`` pin and skid registers, SL-SCH FIFO, replay lane
       data, SCI windows, slot and set-up registers, the ingress datapath
       (seven gates), the ``tb_`` port registers, the ``lim_`` word and the
       cache fill gate on their own loads
     - Review rows R13 and R14
     - symbol, ingress and limiter unit benches, bench runs with
       ``stall=1`` and ``ready_one_in``, ``make gating``
   * - ``csr``: ``TB_COUNT`` and ``DROP_COUNT`` step their upper 16 bits on
       a registered carry, set while the lower half is all ones
     - Run F3 setup at SS, -30.6 ps at ``u_csr.tb_count[31]``, whose 32-bit
       increment was mapped as a chain of 15 OR gates
     - bench runs (counter reads), ``equiv`` and ``rtl`` on the next run
   * - ``tb_ingress``: the head and spare entries of the ``tb_`` port clock
       only on a beat taken at the pin (``tb_tvalid`` with ``tready_q``) or,
       for the head, on a pop; the descriptor registers only on a beat taken
       while a start is expected
     - ``make power`` of run F3 fails on idle power, 27.6% of full load
       against 15%: the three gates followed ``tready_q``, which is high
       whenever the port is idle, and drew 1.26 mW at idle
     - bench runs (``FIGURE`` lines unchanged), ingress unit bench; at RTL the
       clocked register-cycles of the idle window fall from 1,126 to 750 a
       cycle
   * - ``sram_256x32``, ``sram_256x64``, ``sram_128x64``,
       ``congestion_limiter``, ``limiter_slot_path``: the address and data
       registers beside each limiter memory clock only with a request and
       the read capture only in the cycle after a read; the S-RSSI pin
       registers only on a beat taken at the pin
     - ``make power`` of run F3 fails on idle power (27.6% against 15%); the
       limiter's slot path and the bridge ran free and drew 0.72 mW at idle
     - bench runs (``FIGURE`` lines unchanged), limiter unit benches and
       their four-state check; at RTL 328 fewer registers run free, and the
       idle window's clocked register-cycles fall from 750 to 424 a cycle
   * - ``ldpc_encoder``, ``ldpc_lane``: a coarse gate whose enable register
       is the OR of the next values of the unit's condition and the fetch,
       stage and rotate enables; every fine gate of the unit takes its clock
       (lane gates through a new ``gate_clk`` input), fine enable registers
       stay on ``clk``
     - ``make power`` of run F3 fails on idle power (27.6% against 15%) and
       partial power (47.3% against 40%); 3.26 mW of the idle power is the
       ungated trunk to 243 fine gates and the free-running registers
     - bench runs (``FIGURE`` lines unchanged), a count that every fine gate
       of the bench gives as many pulses as its enable on the root clock
       would, encoder unit bench, ``make gating`` and ``make gating-faults``;
       at RTL 74 fewer gate clock pins hang on the trunk
   * - ``rate_matcher``, ``rate_match_setup``: a coarse gate whose enable
       register takes the next values of the unit's condition and the memory
       port's; every gate of the unit and of its setup, fetch, extract,
       reader and memory wrappers takes its clock, enable registers stay on
       ``clk``
     - as the row above
     - bench runs (``FIGURE`` lines unchanged) with the pulse count above,
       rate matcher unit bench; at RTL 85 fewer gate clock pins on the trunk
   * - ``symbol_builder``, ``replay_store``, ``sci_stream``: the unit gate
       ``u_clock_gate`` clocks every fine gate of the unit, whose enables all
       take ``gate_open``; the replay store and SCI streams take the gate
       clock on a new ``gate_clk`` input, and their enable registers stay on
       ``root_clk``
     - as the row above
     - bench runs (``FIGURE`` lines unchanged) with the pulse count above,
       symbol builder unit bench; at RTL 54 fewer gate clock pins on the trunk
   * - ``tb_ingress``: the datapath gate ``u_gate`` clocks the seven
       datapath gates, whose enables all take ``gate_enable``; the ``tb_``
       port gates stay on ``clk``
     - as the row above
     - bench runs (``FIGURE`` lines unchanged) with the pulse count above,
       ingress unit bench; at RTL 7 fewer gate clock pins on the trunk
   * - ``re_fetch``, ``symbol_builder``: the DMRS jump registers (counts,
       powers, coefficients and the four sequence starts) clock only in
       set-up, in the power, load, X1 and X2 states and in the last cycle of
       the wait; the sequence starts ``init_pscch`` and ``init_dmrs`` only
       as they load; the two products only while they clear or count
     - ``make power`` of run F3 fails on partial power (47.3% against 40%):
       the symbol builder keeps 70% of its full-load power at partial load,
       mostly its unit gate's 513 registers, clocked while a slot is in
       flight
     - bench runs (``FIGURE`` lines unchanged) with the pulse count above,
       symbol builder unit bench; at RTL the unit gate keeps 312 of 667
       registers, and the symbol builder's clocked register-cycles at partial
       load fall from 765 to 452 a cycle
   * - ``symbol_builder``, ``re_fetch``: the SL-SCH scrambling sequence
       starts at c(0) from its load in set-up; the skip of M_SCI2 bits and
       its set-up steps are removed
     - A run at the ports found every SL-SCH RE scrambled with c(M_SCI2 + j)
       for SL-SCH bit j, where TS 38.211 clause 8.3.1.1 gives c(j); the
       reference model made the same reading
     - bench case ``basic`` (its second TB, whose first SL-SCH RE is beat 60
       of its slot) and every other case with a TB, symbol builder unit
       bench
   * - ``limiter_slot_path``: the CBR range of a close is held in a register
       and written to ``status_cbr_range`` with the busy count and the CR, at
       the end of the CR division
     - A run at the ports read ``CBR_STATUS`` with the new CBR range and the
       busy count of the close before for 20 to 45 cycles after each slot
       close
     - bench run ``case=tags +test=cbr_reads``
   * - ``sci_ingress``, ``limiter_slot_path``: ``sci_tready`` and
       ``rssi_tready`` are gated with the synchronised reset, as
       ``tb_tready`` is
     - A run at the ports found both readies high at the third ``clk`` edge
       after ``rst_n`` fell, where a header or S-RSSI beat was taken and then
       lost with the reset
     - bench runs ``case=reset`` and ``case=reset +stall=1 +seed=4``, whose
       port check covers the readies from the third edge
   * - ``havant_sltx``, ``rate_matcher``, ``rate_match_setup``: E of each
       code block (``rm_e0``, ``rm_e1``) reaches the set-up divider with 19
       bits, and its long divisions take 19 steps in place of 18
     - A code block's E of 2^18 bits or more was taken modulo 2^18, so one
       block of E = 262,400 left as E = 256 interleaved over 32 rows (TS
       38.212 clause 5.4.2.1)
     - bench case ``basic`` (its third TB), also under ``make bench-rows``
       at ``PARITY_ROWS`` 3
   * - ``rate_match_reader``: a symbol pair that straddles into a one-bit
       chunk drops both chunks in the same step, from a length-one flag
       kept with each ring word
     - The RE port idled for one cycle inside a slot (999 RE beats a
       thousand cycles) when a straddling pair emptied a one-bit chunk and
       left it at the head with chunks behind it. Above Zc 32 a refill at
       the last bit of a column returns one bit.
     - bench case ``workload`` (A = 116,792 at MCS 24 over 14 subchannels,
       270-PRB slots at MCS 20 to 27, 24 random slot shapes), ``FIGURE
       re_beats_per_kcycle_min`` 1000 at ``PARITY_ROWS`` 1 and 3 (``make
       bench-rows``)
   * - ``rate_matcher``, ``rate_match_reader``: a code block left with no
       symbol ends in a cycle of its own once its coded slot is written,
       the move waits on a registered ``move_ok``, and the readers start at
       the first code block with bits
     - Code blocks of E = 0 or E = Qm (TS 38.212 clause 5.4.2.1) hung the
       block. One subchannel at MCS 0 with A = 8,016 and M_SCI2 = 1,914
       (E = 2, 2 and 2) stopped after RE beat 779 of 840.
     - bench case ``coding`` (its last 19 TBs), also under ``make
       bench-rows`` at ``PARITY_ROWS`` 3


Size
----

The requirements estimate about 50,000 placed cells. ``PARITY_ROWS`` is at
its smallest setting, 1, and the block is still about twice that size,
because every unit stores and moves 128 to 384 bits a cycle. The planned
size is therefore the measured one: 96,662 cells at flat synthesis and
104,900 placed with the clock tree, scan, repair and port buffers (run F3).
The design is neither padded nor cut to meet the estimate. The units
synthesised with their hierarchy kept (run F3):

======================== ======== ========== ======== ======
Unit                     Cells    Area (um2) Flops    Macros
======================== ======== ========== ======== ======
``ldpc_encoder``         31,175   4,235.6    5,639    2
``rate_matcher``         23,140   3,144.5    5,117    3
``tb_ingress``           19,903   2,469.5    2,510    0
``symbol_builder``       19,274   2,603.6    3,843    0
``congestion_limiter``   8,450    1,092.1    1,659    3
``tb_planner``           4,991    604.1      748      0
``csr``                  1,654    220.1      372      0
``ahb_bridge``           746      100.6      190      0
reset synchronisers      14       1.8        4        0
total by unit            109,362  14,473.1   20,082   8
======================== ======== ========== ======== ======

The flat netlist, optimised across unit boundaries, has 96,662 cells and
13,539.5 um2.

Floorplan
---------

The outline was fixed at the first full synthesis. Cells after scan
replacement took 13,291 um2 and the eight macros 8,740 um2, so 48% starting
utilisation needs 45,898 um2 of core. At 1.6:1 that is a core of 270.864 x
169.29 um (627 rows of 0.27 um, whose top edge also falls on the M4 pitch,
so that macros hung from it keep their pins on track) inside margins of
2.16 and 1.35 um.

The macros stand along the north edge, away from the pin edge, each with a
2 um halo. Stacked macros stand 0.96 um (20 M4 tracks) apart, because a pin
on the edge of an abutted SRAM has no room for the spacing to its
neighbour:

================================ ============================================
Macros                           Place
================================ ============================================
``u_info_lo``, ``u_info_hi``     stacked in the north-west corner, mirrored
                                 (MY) so that their pins face east towards
                                 the encoder
``u_coded_0`` to ``u_coded_2``   north centre-east in a row, pins facing west,
                                 12 um channels between them
``u_cbr_hist``, ``u_cr_hist``,   stacked in the north-east corner, pins
``u_limit_table``                facing west
================================ ============================================

Logic fills the band to the south. The ports sit on the south edge, on M5
and M7, in the pin order below. Signals route on M1 to M7. The power grid
has M1 and M2 rails, M5 and M6 straps, 0.544 um M7 straps every 10.8 um
that join M6 to a 1.6 um M8 and M9 mesh every 10 um, and straps over the
SRAMs for their supply pins. For static IR drop the block is fed from the
SoC's bumps on a 50 um pitch for each rail, each bump as the points of the
M9 straps under its pad.

Scan
----

Every flop but the four of the two reset synchronisers is an SDFHx1 scan
flop, whose only output is QN, so the data inverts at each step of a chain.
The chains are stitched after global placement:

=================== ==========================================================
Item                Value
=================== ==========================================================
Chains              12, of 1,546 to 1,549 cells
Scan flops          18,585
Clock domains       the 98 ``hclk`` flops open chain 11, whose ``clk`` part
                    follows a lockup latch (DLLx1, transparent while ``hclk``
                    is low)
Order               clock branch, then location
=================== ==========================================================

A clock branch is the clock gate, or the clock port, that drives a flop.
The flops are taken branch by branch down the gate tree from ``clk``, each
branch in 5 um strips, and the whole order is then cut into equal chains. A
shift path therefore crosses between branches, whose clock arrivals can
differ by tens of picoseconds after the tree, only where the order leaves a
branch, which keeps the hold buffers of the shift mode few. Each
synchroniser's first stage (``.meta_reg``) is followed in its chain by its
own second stage, so that it feeds nothing else, at a chain's end or at the
end of a clock segment alike. The scan stage fails otherwise
(``scripts/check_scan_chains.py``).

The scan enable reaches 18,768 pins (every scan flop's SE and every clock
gate's test enable) through a tree that is built by location:

=========== ========= =======================================================
Level       Cell      Loads
=========== ========= =======================================================
Leaf        BUFx4     at most 20 SE pins, split in halves across the longer
                      side until few enough are left
Branch      BUFx8     at most 8 buffers of the level below, in as many levels
                      as the leaves need (three for 1,024 leaves)
Root        BUFx16f   the top branches, placed by the ``scan_en`` pin
Repeater    BUFx8     one every 60 um on any longer run
=========== ========= =======================================================

An SE pin is 1.05 fF, so a leaf with its short wire carries about 25 fF.
Sign-off's slew on the extracted layout has been about 1.5 times the
placement estimate (0.440 ns against 0.288 ns in run F2), so the tree is
sized for well under 200 ps at SS in the estimate against the 320 ps limit.
On long runs the wire's own resistance sets the slew: without repeaters,
the root's 213 um run to the western top branch reached 316 ps at SS.

Timing budgets
--------------

At the slow corner a ``clk`` stage has 904.2 ps less 27 ps of setup
uncertainty, about 35 ps of setup and 90 ps of clock-to-output of an RVT or
LVT scan flop, and 5% derate on the rest, which leaves about 710 ps for
logic and wire. Synthesis maps to a 650 ps target so that placement has
about 60 ps for wires. SRAM inputs come from registers beside the macro and
SRAM outputs are captured beside it, because the macros' typical-only
timing takes a 10% derate. Every ``clk`` port is registered at the pin.

Timing exceptions
-----------------

Every exception in constraints/ has its reason above it. They are:

* ``rst_n`` enters only the first stage of its ``reset_sync``, and keeps a
  bound of one ``clk`` period without a hold check. In shift mode the
  synchroniser is bypassed and the tester holds ``rst_n`` still, so every
  path from it keeps a bound of the shift period without a hold check.
* ``hresetn`` is timed as an ``hclk`` input with the AHB budget, because the
  fabric releases it in step with ``hclk`` and the bridge's address phase
  flag (``phase_valid``) takes it without the synchroniser. Its assertion
  may still come at any time, so the path into the first stage of its own
  ``reset_sync`` alone keeps a bound of one ``hclk`` period without a hold
  check. In shift mode the same path keeps a bound of the shift period.
* The AHB bridge's crossings: the request and acknowledge pass through
  ``sync_2ff``, and the address, write flag, write data, read data and error
  that travel with them are captured only once the synchronised handshake
  has seen them stable for two cycles. Each keeps a bound of one ``clk``
  period, without a hold check.
* Scan: in the functional mode ``scan_en`` is held at 0 by case analysis,
  and it drives the SE pin of every scan flop through the scan-enable tree
  that the flow builds, so no scan flop ever takes SI in this mode. The
  paths into SI from ``hclk`` (the ``hclk`` part of chain 11 and its lockup
  latch) therefore keep a bound of one ``clk`` period without a hold check.
  These paths run between the two clocks. The proof that they carry no
  functional data is the structure above: ``scripts/check_floorplan.py`` fails if a scan flop's SE
  pin is driven from anything but the ``scan_en`` tree. The shift mode times
  every SI path, hold included.
