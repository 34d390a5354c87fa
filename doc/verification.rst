Verification
============

The reference model (model/) computes, for a sequence of register writes,
S-RSSI slots and TBs with their SCI packets, the RE beats and limits words
that the block must produce. Its generator writes one folder a case under
tests/cases/. The top-level testbench (tb/) replays each case on the RTL and
compares every RE beat and limits word, in order, with the model.

Case files
----------

Each case is one folder under tests/cases/, written from the model by
``python3 scripts/gen_cases.py`` (all cases, or the names given). Every file
holds one hexadecimal value a line, for ``$readmemh``.

============== ======== ================================================
File           Bits     Line
============== ======== ================================================
count.hex      32       number of lines in regs, steps, tb, sci, rssi,
                        re and lim, in that order
regs.hex       48       {address[15:0], data[31:0]} of a register write
steps.hex      64       {kind[3:0], a[19:0], b[19:0], c[19:0]}
tb.hex         212      {3'b0, tlast, tkeep[15:0], tuser[63:0],
                        tdata[127:0]}
sci.hex        36       {1'b0, tlast, tuser[1:0], tdata[31:0]}
rssi.hex       36       {3'b0, tlast, tdata[31:0]}
re.hex         76       {3'b0, tlast, tuser[7:0], tdata[63:0]}
lim.hex        64       expected ``lim_data``
============== ======== ================================================

Steps run in order. Expected RE beats and limits words are compared as they
leave the block, whatever step is running.

==== ==================================================================
Kind Step
==== ==================================================================
1    send the next ``a`` lines of rssi.hex (one S-RSSI slot)
2    send the next ``a`` lines of tb.hex and, at the same time, the next
     ``b`` lines of sci.hex (one TB and the SCI of its slot)
3    wait ``a`` cycles of ``clk``
4    apply the next ``a`` lines of regs.hex through AHB
5    wait until ``a`` RE beats and ``b`` limits words have left since the
     start of the case (with ``a`` and ``b`` both 0, until the block is
     quiet)
6    send the next ``b`` lines of tb.hex, wait until the limits word of
     every TB already begun has left, then pulse ``rst_n`` low for ``a``
     cycles while the next ``c`` lines of tb.hex are sent, which the block
     must drop
7    as kind 6, on sci.hex
8    as kind 6, on rssi.hex
9    wait until every line given so far has been taken and the limits
     word of every TB begun has left, pulse ``rst_n`` low for ``a``
     cycles, then offer the next ``b`` lines of tb.hex and ``c`` lines of
     sci.hex from the first ``clk`` cycle after the release, which the
     block must keep
10   send the next ``b`` lines of tb.hex and ``c`` lines of sci.hex (one
     TB and its SCI packet) with ``re_tready`` low, then pulse ``rst_n``
     low for ``a`` cycles once the first RE beat of the slot waits, so
     that no beat of the slot leaves
15   end of case
==== ==================================================================

A case waits for all its outputs (kind 5) before each reset, so that the reset
cuts no expected RE beat. The limits word of a kind 10 TB leaves before the
reset, and the model drops the RE beats of its slot. A descriptor that must see an S-RSSI slot close or a
limit-table commit follows it after a wait of 256 cycles. Where a descriptor
comes in the cycle after ``rssi_tlast``, the case has been built so that its
limits word is the same whether it is taken before or after the slot close.
After every reset, power-up included, a case sends one S-RSSI slot with no
busy subchannel before any other S-RSSI slot, so its results do not depend on
whether the block counts that slot or uses it to realign the port.
``python3 tests/model/run.py`` replays every case folder through the model and
compares the result with re.hex and lim.hex.

========== ===============================================================
Case       Contents
========== ===============================================================
basic      one slot, one subchannel, QPSK, base graph 2, one code block.
           Then a TB of A = 528 at MCS 0, RV 1, on subchannels 15 and 16
           with M_SCI2 = 2, so that the first SL-SCH RE is beat 60 of its
           slot and SL-SCH scrambling restarts at c(0) (TS 38.211 clause
           8.3.1.1). Last, with SUBCH_SIZE 12, a 12-PRB PSCCH and
           POOL_PRB 2,369, one code block of E = G = 262,400 bits on base
           graph 2 with Zc 240 (A = 2,368 at MCS 20, RV 2, 21 subchannels,
           M_SCI2 = 64), 21,168 RE beats.
coding     11 slots: A = 3,824 and 3,840 on both base graphs, several code
           blocks on both, every RV, Qm 2 to 8, Zc 7 to 384, two PSCCH
           symbols, three and four DMRS symbols, then 13 single-block
           slots on base graph 2 (Zc 8 to 128, K_b 6, 8, 9 and 10) whose
           lifting sizes take every path of the planner's search, with
           the MCS rows 2, 3, 5, 7, 8, 12, 14, 21 and 23, which the
           slots before do not use. Then 13 slots of one subchannel of
           10 PRBs at Qm 2 (MCS 0) or Qm 8 (MCS 24), whose A and M_SCI2
           give code blocks of E = 0, Qm or a few Qm in the 13 patterns
           listed in the generator, such as (2, 2, 2), (0, 2, 2), (0, 0, 2)
           and (0, 8, 8) (TS 38.212 clause 5.4.2.1). A slot of two
           subchannels at MCS 9 with A = 3,840 follows every second one.
           POOL_PRB is 1,733 from the first slot with two PSCCH symbols
           on.
wide       27 subchannels of 10 PRBs at MCS 27 (31 code blocks, symbol 1
           spans three), then two subchannels of 25 PRBs with DMRS at
           symbol 1 beside a 3-symbol, 25-PRB PSCCH and the largest SCI-2
           (4,794 bits)
limits     CBR window 3, CR window 4, 8 pool subchannels, the range up to
           15 and down again, entries below the descriptor, every flag, P above ``P_MAX`` but
           within the entry, an entry written in two halves around a
           descriptor, a descriptor right after a table write and right
           after a slot close, then the power sweep below
tags       POOL_SUBCH 27, CBR window 1, CR window 1 and a table entry
           for every CBR range, then 12 S-RSSI slots before any TB. The
           slots are 300 cycles apart and their busy subchannels alternate
           between 3 to 8 and none, so that every close changes
           ``CBR_STATUS`` (run with ``+test=cbr_reads``). Then tag wrap,
           an SCI packet without its TB and a TB without its SCI packet,
           each dropped as the head with the older tag.
reset      ``rst_n`` in a TB (beat 12 of 40), in an SCI packet and in an
           S-RSSI slot, each followed by a bit-exact TB, with the limit
           table written only before the first reset, then two resets with
           the block quiet, after which a TB of 41 beats and one of a
           single beat, each with its SCI packet, wait at the release and
           are coded with the reset values of the registers, then a reset
           with the first RE beat of a two-block slot waiting, followed by
           a bit-exact TB
workload   27 subchannels at MCS 27, RV 1 to 3, back to back (full load),
           then a TB of A = 116,792 at MCS 24 on 14 subchannels and eight
           slots of 270 PRBs at MCS 20 to 27 with the TB sizes of TS 38.214
           clause 5.1.3.2. The TB of 116,792 bits leaves a reader at the
           last bit of a column, so its next refill is a single bit. Then
           24 slots, each after an SL_CONFIG write with a random SUBCH_SIZE
           (10, 12, 15, 20, 25 or 50), the most subchannels up to 27 that
           fit 275 PRBs, and a random PSCCH size and DMRS count. Each has
           a random allocation, RV and M_SCI2 at MCS 14 to 27 with the TB
           size of TS 38.214 clause 5.1.3.2. A shape above code rate 0.95
           is drawn again. The case's ``FIGURE re_beats_per_kcycle_min``
           is the slowest of all its slots, the random shapes included.
partial    six slots of one subchannel, QPSK, Zc 96 (partial load, run
           with ``re_tready`` high one cycle in four)
idle       no TB, two S-RSSI slots one slot period (552,960 cycles) apart
origin     POOL_PRB of 137, 2,200 and 4,095 with allocations from
           subchannels 5, 17 and 26, and a POOL_PRB write between two
           descriptors that only the second sees
========== ===============================================================

The power sweep at the end of the limits case sends 246 one-beat TBs without
SCI packets, each followed by an SCI packet without a TB with the next tag,
so every TB and every SCI packet but the last is dropped by its older tag
and only the limits words leave. Between groups of TBs, SUBCH_SIZE takes 36
values from 1 to 127 so that the descriptor counts of 1 to 27 make every
M_RB up to 275 that such a product can make. Each group has its own alpha
code (all eight in turn) and path loss. P0 is -200 dBm, so that no table
entry or ``P_MAX`` clamps P and the power field shows the logarithm table
entry of every M_RB. The own-use count of that slot saturates at 255. A
whole slot then drops the last TB and shows that the block still pairs
and codes.

Unit cases
----------

The rate matcher cases (tests/cases/ratematch) and the ingress and planner
cases (tests/cases/ingress) are written by
``python3 scripts/gen_ratematch_cases.py`` and
``python3 scripts/gen_ingress_cases.py``, which take the segmentation, Zc,
k0 and the E of each code block from the model, and in the ingress cases
the code blocks themselves. Every TB size in them divides B' into C code
blocks of equal length, as every size of TS 38.214 does. The model refuses
any other size, so a random size that does not divide is drawn again or
moved to the nearest one that does.

Resets
------

Every reset item below is covered by a run of the sign-off bench. Apart
from power-up, each reset is applied with the other one held high.

=================================== ======================================= ===========================================
Item                                Run                                     Stimulus
=================================== ======================================= ===========================================
``rst_n`` in mid-traffic            ``+case=reset``, also with              kinds 6 to 8: a TB, an SCI packet and an
                                    ``+stall=1 +seed=4``                    S-RSSI slot cut by the reset, kind 10: a
                                                                            slot cut with its RE beats due
``hresetn`` in mid-traffic          ``+case=partial``                       sixteen pulses while outputs are due, each
                                    ``+test=ahb_reset +seed=3``             against a pending ``LIMIT_HI`` write
Port transfer in the first ``clk``  ``+case=reset``                         kind 9: a TB start beat and an SCI header
cycle after ``rst_n``                                                       offered from the release
AHB access in the first ``hclk``    ``+case=partial``                       a register read or a ``LIMIT_LO`` write
cycle after ``hresetn``             ``+test=ahb_reset +seed=3``             after each of the sixteen pulses
AHB access in the first ``hclk``    every run, ``+case=reset``,             the ``ID`` read after power-up, a
cycle after ``rst_n``               ``+case=partial``                       ``SL_CONFIG`` read after kinds 6 to 8, a
                                    ``+test=ahb_reset +seed=3``             ``LIMIT_LO`` write and read-back after
                                                                            kind 9, a ``DMRS_ID`` read after each of
                                                                            eight pulses
=================================== ======================================= ===========================================

Kinds 6 to 8 already offer beats from the first cycle after ``rst_n``, but
those are the tail of the packet that the reset cut, which the block must
drop, so a beat lost in those cycles changes no output. Kind 9 offers beats
that must be kept. Kinds 6 to 9 wait for the expected outputs before the
reset, so only kind 10 resets the block while an RE beat is due.
``tb_tready`` and ``rssi_tready`` stay low for up to 274 cycles after the
release, so of the three ports only ``sci_`` can take a beat in the first
cycles. The ``rssi_`` port drops beats up to its first ``rssi_tlast`` after
every reset, and kind 8 already offers beats to it from the release.

Kinds 9 and 10 were seen to fail on copies of the RTL with a planted
fault. On each copy the reset case as it stood before kinds 9 and 10
passes, with and without ``+stall=1 +seed=4``, and so do basic, tags,
``coding +stall=1 +seed=2`` and ``partial +test=ahb_reset +seed=3``.

=============================================== =================================
Fault                                           Reset case
=============================================== =================================
``sci_ingress`` held in reset for three ``clk`` the SCI header of the first kind
cycles after ``symbol_builder`` leaves it, so   9 slot is lost, time-out with
that ``sci_tready`` can rise while the pin      5,040 of 10,080 RE beats
buffer is still cleared
``re_output`` clears ``re_tvalid`` but not its  RE beat 7,560, the first after
skid register on reset                          kind 10, is a stale beat of the
                                                lost slot
``csr`` drops writes for 32 ``clk`` cycles      with ``+stall=1 +seed=4`` the
after reset                                     ``LIMIT_LO`` read-back after the
                                                second kind 9 reset returns 0.
                                                Without stalls the write meets
                                                ERROR once, lands after the 32
                                                cycles and reads back.
=============================================== =================================

Results
-------

The figures below come from the runs of 2026-12-22 that each row names
(signoff 1.6d, each run with its own output folder under build/cov/), on the
RTL of commit eb8a8ac with the cases, bench and exclusions of that commit.
These figures, and the later ones of this section with their own commits
and dates, are records of those runs. Since then the RE beats of every case
with a TB have changed with SL-SCH scrambling from c(0), and the cases
basic, coding, tags and workload have grown, so none of them describes the
current cases.

==================================== ==========================================
Check                                Result
==================================== ==========================================
sign-off ``bench``, 12 runs          16 of 16 items pass, workload figure
                                     1000 (bench run of 2026-12-22,
                                     build/cov/bench)
sign-off ``coverage``                36 of 36 items pass: lines 99.104 %
                                     (4,204 of 4,242), branches 97.623 %
                                     (1,848 of 1,893) (coverage run of
                                     2026-12-22, build/cov/coverage)
sign-off ``mutants``                 2 of 2 items pass: 30 of 30 over all
                                     modules (100 %), 17 of 20 in control
                                     logic (85 %), survivors 96, 97 and 112;
                                     3 more proved equivalent and replaced
                                     (mutants run of 2026-12-22,
                                     build/cov/mutants)
model self-tests                     38 passed, 3 skipped (the py3gpp
                                     cross-check below), in ``make unit``
unit benches (``make unit``)         every run passes (run of 2026-12-22,
                                     build/unit)
==================================== ==========================================

On the RTL of commit fe186e8 (the first line of ``make ci`` in a clean
clone, 2026-12-23) the same checks gave: bench 16 of 16 items, workload
figure 1000 and the slowest slot of any run 769 (case coding, slot 12);
coverage 36 of 36 items, lines 99.18%, branches 98.07%; mutants as in the
Mutants section below.

With the three-column refills of the rate matcher (commit 6e4f02b) the
bench gave 16 of 16 items, a workload figure of 1000 and 1000 in the
slowest slot of every run. Coverage passed 36 of 36 items with no
uncovered point in the fetch engine or the extract, and mutants passed 2
of 2 items with survivors 93, 98, 99 and 111, none of them in the refill
logic (runs of 2026-12-23, build/so_bcm2).

The same checks run together as the first line of ``make ci``
(``--only lock,design,bench,mutants,coverage``) gave the same figures in
10 min 43 s with ``-j 4`` (run of 2026-12-22, build/cov/ci), of which the
coverage check took 335 s beside the others; alone it took 129 s.

The gate-level run G1 (24 of 24 items on the synthesised and placed
netlists) predates the longer coding and limits cases and the status reads,
and was not repeated for them.

Coverage
~~~~~~~~

Without the power sweep, the search slots, the status reads and the
exclusions, as committed in eb8a8ac, the same check reaches 91.462 % of
lines (3,910 of 4,275) and fails on 81.672 % of branches (1,573 of 1,926)
(coverage run of 2026-12-22, build/cov/coverage_eb8a8ac). Most of the
missing branches are the 277 entries of the logarithm table
(``power_log_rom``), of which those cases reach 8.

Two exclusions in signoff/havant_sltx.toml take out code that no legal
input reaches, each with its reason. In ``power_log_rom`` these are the
entries for M_RB = 0, the default arm (M_RB above 275) and the 29 values
up to 275 that are not a product of a subchannel count of 1 to 27 and a
7-bit SUBCH_SIZE (the primes above 127, 262 and 274). In ``tb_planner``
they are the search entries for Zc 3 and 4, which only a Z_min of 5 or
less visits, while A of at least 24 bits gives a Z_min of at least 7.

Among the 45 branches that the coverage run in the table missed are reset
and timing corners that no case forces, such as an AHB request still armed
across a bridge reset, a descriptor in the cycle of a slot close, a CR
window of 0 and ``test_mode``.
The encoder's freeze arms (rtl/ldpc_encoder.sv, lines 420 to 680) need
``cw_ready`` low while an output waits. The coverage figures above were
taken while the rate matcher drove ``cw_ready`` high whenever it was
awake, so no case reached them. With the memory port gate, ``cw_ready``
is also low in the first cycle that a write is offered to an idle port,
and coverage has not been measured again. The arms for a k0 inside the filler (rtl/tb_planner.sv
line 667, rtl/rate_match_setup.sv line 322) are not reached either. RV 1
to 3 put k0 at or beyond the end of the filler (20 Zc on base graph 1,
8 Zc on base graph 2), except RV 1 on base graph 1, which would need K' of
at most 19 Zc. No lifting size of 8 or more is more than 22/19 times the
one below it, so the smallest lifting size with 22 Zc of at least K'
never allows that.

Mutants
~~~~~~~

The mutants check on the RTL of commit 7bbfb26 (``signoff run
signoff/havant_sltx.toml --only mutants -j 2``, 2026-12-23, 1,021 s from
commit 6694fd7) passes with 30 of 30 mutants caught over all modules and 16
of 20 in control logic (80%, at least 70%). Mutants 95 and 106 are proved
equivalent. The survivors are 93, 98, 99 and 111, the same four as on the
RTL of commit fe186e8. The run was repeated at commit ea93537, which adds
the fetched-beat count to ``make gating`` and leaves the RTL and the
top-level bench as they were, and gave the same result in 1,184 s.

None of the four can change an output of the block under any input that
the top-level bench can apply, for the reasons below. This is analysis
backed by counts, not a proof. Counters were added at each mutated
condition in a copy of the RTL, and the twelve runs that design.json then
held were repeated on it with 45 more: the cases basic, coding, wide,
limits, tags, reset, partial, workload and origin, each with ``+stall=1`` at seeds 21 and
22 and with ``+ready_one_in`` of 2, 3 and 9 (seeds 23 to 25). All 57 runs
passed. The table gives their sums, the cycles in which the mutant's state
would differ from the design's and those in which that difference would be
read.

======== ============================================ =========== ==== ============================
Survivor Condition counted                            Differs     Read Caught by
======== ============================================ =========== ==== ============================
93       rewind with stage 1 the oldest valid stage   0 of 4,659  0    ``make unit`` (encoder)
98       schedule address held with the low field at  55          0    ``make unit`` (schedule ROM)
         its last position
99       accepting cycle outside a setup start, with  0 of        0    ``make unit`` (rate matcher)
         another ``rm_c0``                            147,014
111      advance without a mapped beat                195,841     0    ``make gating`` (beat count)
======== ============================================ =========== ==== ============================

* Survivor 93 holds bit 5 of stage 1's entry index at 1 in the encoder's
  rewind index (rtl/ldpc_encoder.sv line 415). A freeze rewinds the fetch
  to the oldest entry in the issue pipeline, so the mutant differs only when
  a freeze starts two cycles after an issue that followed four cycles
  without one, and that entry's index has bit 5 clear. In the block,
  ``cw_ready`` is low only in the first cycle of an output offered to an
  idle memory port of the rate matcher (``port_open`` in
  rtl/rate_matcher.sv), because the port's other users can only hold it
  open. Every freeze then lasts one cycle, and in all 4,659 rewinds of the
  57 runs stage 5 was valid. The encoder's unit bench was also run with
  ``cw_ready`` driven by a model of that port rule, on 246 blocks that take
  every row count of both base graphs at three lifting sizes, with no other
  traffic on the port and with traffic in 5% to 90% of cycles (21 runs,
  16,352 rewinds). No rewind ran through stage 1. With ``cw_ready`` random
  the case does arise (189 of 8,699 rewinds on the same blocks), and the
  second run of the unit bench in ``make unit`` (``+ready=30 +write=50
  +hold=20 +seed=1``) fails blocks 53 and 57 with the mutant.
* Survivor 98 holds ``advance`` at 1 for the middle field of the schedule
  ROM's address (rtl/ldpc_schedule_rom.sv line 51). The middle field then
  turns whenever the low field is at its last position and the address
  neither restarts nor advances. That happens only after the last entry of
  a block has been issued, when that entry leaves the low field at its last
  position (the origin case has one such TB). The address restarts as the
  encoder leaves ``RUN``, before anything is fetched from it. In the 57
  runs, in the 21 unit runs above and in three unit runs with random
  ``cw_ready`` down to 10% (647 cycles that differ), no entry was fetched
  from a changed address. No top-level bench can catch it, and the check's
  proof did not decide it in its time. The earlier statement that the
  encoder's unit bench catches it with ``cw_ready`` held back no longer
  holds for this RTL: both runs of that bench pass with the mutant.

  The ROM's own contract is that its address, and so every word it
  presents, holds in each cycle without ``restart`` or ``advance``. The
  schedule ROM bench (tests/unit/schedule_rom_tb.sv, in ``make unit``)
  checks that on the unit alone. It restarts at random entries of both
  base graphs (0 to 275 and 0 to 160, a quarter of them at low position
  15), with random ``set_index``, and drives ``fetched`` at random and
  ``bg2`` and ``restart_index`` at random between restarts. Runs of
  advances, of random advances and of holds follow one another. A hold
  lasts 1 to 8 cycles, or 20 to 200 in one hold of 16, and half of the
  advances onto low position 15 are followed by a hold. The walk never
  advances past the entry after a graph's last, where the encoder's
  prefetch stops. In every cycle all outputs, the shifts included, must
  equal those of a second instance that is restarted in each cycle at the
  model's address (the restart's entry plus the advances since) and takes
  the same ``fetched`` and ``set_index``. The expected word is thus the
  RTL's own table read through a fresh restart. The table's contents are
  checked by the encoder's unit bench, whose coded words come from the
  model (tests/cases/ldpc). In every held cycle the word must also equal
  that of the cycle before, and the ``last`` flag must mark the graph's
  last entry, which guards the bench's graph sizes.

  With seed 1 the bench runs 200,000 cycles in about 1 s (2,727 restarts,
  86,436 advances, 110,836 held cycles, 49,705 of them at low position 15
  in 3,840 holds) and passes. ``make unit-faults`` builds it against a
  copy of the ROM with the mutant applied, and passes only if the bench
  fails on a wrong word. It fails with 142,560 of the 200,000 cycles
  different from the restarted instance and 42,720 of the held cycles
  changing the word, the first in cycle 2 (entry 111 of base graph 2,
  held). The fault run takes 46 s, most of it the build, and is part of
  ``make ci``. The sign-off mutants check runs only the top-level bench,
  so it still counts 98 as a survivor. Its run at commit e06c3aa gave 30
  of 30 and 16 of 20 with survivors 93, 98, 99 and 111 in 665 s, and
  names the change as ``advance`` stuck at 1 as the condition of ``end
  else if (advance) begin`` in the logic of ``middle``.
  ``make unit-faults`` applies the same change in the source, by taking
  the rotation of ``middle`` out of the advance branch and keeping
  ``advance`` on ``low`` and ``high``.
* Survivor 99 reloads ``e0_blocks`` from ``rm_c0`` in every accepting
  cycle, not only at the start of a setup (rtl/rate_match_setup.sv line
  303). ``rm_ready`` is given at the end of the setup, so the planner holds
  ``rm_c0`` through it. The planner computes the next TB only after the
  symbol builder has taken the slot of this one, which happens after the
  previous slot has been sent, so the rate matcher has already ended the
  previous TB and taken this setup (``RUN_INIT``). The next ``c0`` is written
  at step 38 of the planner's program, at least 237 cycles after it takes
  the next descriptor. From the take of a setup until its fetch is done,
  ``accept`` is low, and after that the count is not read for that TB. In
  the 57 runs the earliest change of ``rm_c0`` came 245 cycles after the
  take of the setup before it. The rate matcher's unit bench offers the next
  TB's parameters as soon as a setup is taken and catches the mutant in its
  cases edge (114 output errors) and blocks (11,636).
* Survivor 111 holds ``open & m_valid`` at 1 in the fetched beat's gate
  enable (rtl/re_fetch.sv line 395), so the fetched-beat registers are
  clocked at every advance. The fields are read only with ``f_valid``, and
  ``f_valid`` is set only at an advance with a mapped beat, where the design
  loads the fields as well. The extra edges come at advances without a
  mapped beat, which clear ``f_valid``, so only a count of gated clock edges
  shows them. The sign-off bench may not read signals inside the design.
  The beat count of ``make gating`` (see Fetched-beat clock gate) fails on
  this change with 1,377 pulses without a beat in the partial case, and runs
  in ``make ci``.

The model's cross-check against an outside implementation
(tests/model/test_crosscheck.py) runs only where the Python package py3gpp
is installed, and reports itself skipped elsewhere. It is not part of CI.

Rate matcher clock gates
------------------------

The rate matcher's unit bench (tests/unit/rate_matcher_tb.sv) checks its
clock gates on every case. No edge may reach a reader whose ``active`` bit
is low, and no edge may reach the output queue at the end of a cycle in
which the queue is full. After the last symbol and 200 idle cycles, no
gated clock of the rate matcher (unit, memory port, setup, fetch stages,
extract stages, read capture, sequence, refill geometry, output, readers,
fetch positions, ring words, start table and refill queue entries) may have
an edge for 100 cycles. Each check was seen to fail on a copy of the RTL with a planted
fault:

=========================================== ===================================
Fault                                       Result
=========================================== ===================================
sequence gate enable held at 1              mixed fails, 100 edges while idle
output gate enable open for the whole TB    stress, blocks and reset fail on
                                            edges with the queue full
=========================================== ===================================

Encoder clock gates
-------------------

``make gating`` builds the top-level testbench with
tests/gating/slice_gating.sv bound in, and runs the partial case with
``+ready_one_in=4``, the coding case and the reset case with
``+stall=1 +seed=4``. The count reads every fine gate of the encoder just
after each clock edge. A run fails if a gate of a lane at or above the Zc of
the TB under way pulses. The one exception is the clear of a lane that the
previous TB used (every lane, after a reset), whose circulant and stage-a
gates may each pulse once in that TB. A run also fails if the bench fails,
if no TB reaches the encoder or if no gate below Zc pulses.

``make gating-faults`` runs the partial case on a copy of the RTL that
clears every lane above Zc for each TB, and passes only if the count fails
on pulses above Zc.

================= ===== ============ ================
Run               TBs   Clear pulses Pulses above Zc
================= ===== ============ ================
partial           6     12           0
coding            24    38           0
reset             8     56           0
partial, fault    6     12           60
================= ===== ============ ================

Fetched-beat clock gate
-----------------------

The same build of ``make gating`` also binds tests/gating/beat_gating.sv,
which counts the pulses of the symbol builder's fetched-beat gate
(``u_symbol_builder.u_re_fetch.u_beat_gate``). The load condition
(``m_valid`` and ``advance``) is sampled on the falling edge and the gate
just after the next rising edge. A pulse without a mapped beat taken fails
the run, and so does a run with no fetched beat loaded. Pulses at the edge
after a cycle in reset come from the gate's reset term and are not judged.

An extra pulse changes no output, because the fetched-beat fields are read
only with ``f_valid``, so the top-level bench alone cannot catch an enable
that is too wide. ``make gating-faults`` clocks the fetched beat at every
advance in the same copy of the RTL as the slice fault, which is the change
of mutant 111 (see Mutants), and passes only if the count fails.

================= ============ ===================
Run               Beat loads   Pulses without beat
================= ============ ===================
partial           5,100        0
coding            31,689       0
reset             10,095       0
partial, fault    5,100        1,377
================= ============ ===================
