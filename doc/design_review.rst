Design review
=============

The plan was reviewed before design work against concrete cases worked
through it step by step. Each row gives the failing case, its severity, the
fix that the specification now carries, and the test or run that shows the
fix. Rows R1 to R12 come from the first review of the plan, rows S1 to S6
from a second reading of the plan and the requirements. Rows R13 to R15
came from the first full pass (run F2), not from a review, and changed the
plan. Rows C1 onwards come from the review of the revised clock plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - 27 subchannels of 10 PRBs at 256QAM, MCS 27, C = 29. Symbol 1 carries
       all of code blocks 0 and 1 and most of 2, and symbol 0 replays it, so
       code block 2 would overwrite code block 0 before symbol 1 reads it
       again. The SCI bits of symbol 1 are consumed during symbol 0.
     - high
     - The bits of symbol 1 go to a 69-word replay region of the coded
       buffer as symbol 0 is built, and symbol 1 is sent from it with its
       DMRS made again. The SCI packet of the slot is staged in a 16-word
       SCI region. A code block is released once symbol 0 has read it.
     - bench run ``case=wide``
   * - R2
     - A TB sized for MCS 27 on 4 subchannels whose table row allows 2.
       Encoding with clamped values halves G, E falls below K', and SCI-1
       still announces 4 subchannels.
     - high
     - The datapath uses the descriptor's MCS and allocation. The clamped
       values and an excess flag for each field leave on ``lim_``.
     - bench run ``case=limits``
   * - R3
     - One parity row takes about 550 cycles for a full base-graph-1 code
       block, while A = 25,608 at MCS 27 gives 430 beats a code block.
     - high
     - The encoder computes only the extension rows whose parity columns
       the rate matcher reads from k0 over E. ``PARITY_ROWS`` is chosen
       among the settings whose sustained workload reaches 1000 beats a
       thousand cycles.
     - bench run ``case=workload``, synthesis cell count
   * - R4
     - A = 3,824 with CRC24A gives B = 3,848 > 3,840, so C = 2 where the
       standard has C = 1.
     - high
     - CRC16 for A up to 3,824 bits, CRC24A above.
     - bench run ``case=coding``
   * - R5
     - Descriptor register, table address register, macro and capture
       register come before the clamp, so the limits take 8 or 9 cycles.
     - high
     - A 512-bit limit cache of the current CBR range beside the ``tb_`` and
       ``lim_`` pins makes the path seven register stages.
     - bench assertion on every descriptor
   * - R6
     - A clock-gate enable register powers up at 0 and keeps the gate shut
       through reset, so the unit keeps random state.
     - high
     - Each domain's synchronised reset, through a one-flop copy beside
       every gate, is ORed into that gate's enable after the enable
       register.
     - sign-off ``gatesim`` on the synthesised and placed netlists, every
       run from three random starts and all ones (run G1)
   * - R7
     - ``hresetn`` alone while a table write waits: the bridge takes the
       old acknowledge as its own. ``rst_n`` alone for 10 us: the bridge
       waits 4,000 cycles and then runs the old access.
     - high
     - The fabric side starts by waiting for the acknowledge to be low. The
       core side captures address and data at the request. The core reset
       state is synchronised to ``hclk`` to answer ERROR and withdraw a
       pending request.
     - bench run ``test=ahb_reset``
   * - R8
     - ``rst_n`` falls at beat 12 of a 40-beat TB and the MAC keeps
       sending. Beat 13 is taken as a new descriptor.
     - medium
     - After a core reset each input port discards beats until a marked
       start of packet.
     - bench run ``case=reset``
   * - R9
     - A limit-table entry written in two 32-bit halves is read half old,
       half new by a TB between the writes.
     - medium
     - The first half waits in a staging register and the second commits
       the whole entry.
     - bench run ``case=limits``
   * - R10
     - 904.2 ps less uncertainty, clock-to-output, setup and derates leaves
       about 711 ps for logic and wire, not 780.
     - medium
     - Stages are cut to about 700 ps with RVT and LVT flip-flops.
     - placement run records in runs/
   * - R11
     - With one feed point a bump on a 50 um pitch, the static drop scales
       to 3.0 to 3.5% against 3%.
     - medium
     - Each bump feeds the points of the M9 straps under its pad, M7 straps
       join M6 to the mesh, and the straps over the SRAMs are wider.
     - sign-off ``ir`` of run F2: 2.61% (18.28 mV)
   * - R12
     - At Zc 96 the shared rotator selects still switch the multiplexers of
       lanes 2 to 7.
     - medium
     - Each lane has its own registered copy of every rotator select,
       gated with the lane.
     - ``make power`` on run F2: no output toggle on the rotator cells of
       lanes 2 to 7 and no pulse of their clock gates; ``make gating``
   * - S1
     - The MAC has sent all of TB 5 when ``rst_n`` pulses alone, and SCI 5
       arrives afterwards with its start flag. Paired in arrival order, TB 6
       goes out with SCI 5 and every later slot stays misaligned.
     - high
     - A 4-bit slot tag travels in ``tb_tuser`` and in the SCI header word.
       The planner pairs heads by tag and drops the head whose tag is older:
       the TB when (SCI tag - TB tag) mod 16 is 1 to 8, the SCI packet when
       it is 9 to 15.
     - bench run ``case=tags``
   * - S2
     - ``rst_n`` falls a few picoseconds before a ``clk`` edge. An
       asynchronously asserted reset reaches the port registers inside their
       setup window, so ``tb_tready`` or ``re_tvalid`` can go metastable
       while the neighbours keep running.
     - medium
     - ``reset_sync`` synchronises assertion as well as release, and every
       register takes its reset synchronously. The input readies are gated
       with the synchronised reset, so the input ports refuse beats from the
       third edge after ``rst_n`` falls, the edge at which their registers
       reset. ``re_tvalid`` and ``lim_valid`` are low from the fourth edge.
     - bench runs ``case=reset``, port checks on every run
   * - S3
     - A descriptor takes its MCS and subchannel limits from the cache in
       one stage, and a reload after a slot close or a table write replaces
       the entry before the power limit is read in a later stage.
     - medium
     - The cache is read once, in the clamp stage, and the whole entry is
       carried down the pipeline.
     - limiter unit bench (descriptors at every offset around a reload),
       bench run ``case=limits``
   * - S4
     - After ``rst_n`` alone the histories are cleared and the range is 0,
       but the cache keeps range 12 until the next slot close.
     - medium
     - The limiter loads the cache for range 0 after every core reset and
       holds ``tb_tready`` low until it has.
     - limiter unit bench (reset run), bench run ``case=reset``
   * - S5
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` rises is
       accepted by the fabric while the bridge is still held in reset, and
       completes with OKAY without taking effect.
     - high
     - The address phase is sampled in registers outside the synchronised
       reset, and ``ahb_hreadyout`` stays low until the bridge serves it.
     - bench run ``test=ahb_reset`` (an access in the first cycle after
       each release)
   * - S6
     - ``lim_ready`` is low with TB A's word waiting, and TB B's descriptor
       is taken. B's word then either overwrites A's or misses the 7-cycle
       bound, and a latency check that only looks at ``lim_valid`` passes.
     - high
     - After each TB's last beat ``tb_tready`` stays low until that TB's
       limits word has been taken. The testbench matches every word to its
       own descriptor.
     - bench runs with ``stall=1`` (random ``lim_ready``)
   * - R13
     - Coarse gates near the root with fine gates below, up to three deep.
       Run F2 measured 624 ps mean insertion on ``clk`` at SS. The rate
       matcher's unit-gate enable, launched from a register balanced to the
       leaves, reached its gate late by nearly the subtree below it (setup
       -88.1 ps, 141 endpoints). Port registers on shallow branches sat
       78.8 ps from the mean against 45.2 ps, and delay buffers drew 16.1 of
       34.8 mW at full load.
     - high
     - One gate in a register's clock path, two at most. A unit's idle
       condition is folded into its fine enables, each gate is placed among
       its registers, and a kept coarse gate takes its enable from a register
       on its own input branch. Mean insertion at most 300 ps at SS.
     - the clock report of the CTS stage, sign-off ``slack`` and ``clocks``
   * - R14
     - Partial load (Zc 96, QPSK, one RE beat in four) drew 22.31 mW, 64.2%
       of full load, against 40%. Unit gates stayed open while a slot was in
       flight, and stage registers held by back-pressure were clocked every
       cycle.
     - high
     - Each pipeline stage's gate follows its advance, so a held stage is
       not clocked, under the flat tree of R13.
     - ``make power`` per unit and per group at full and partial load
   * - R15
     - The model started both DMRS sequences at the allocation's first PRB
       and read nothing of ``start_subch``. An allocation at subchannel 5
       would then send a DMRS that a receiver following TS 38.211 does not
       expect, if the clause counts from a common resource block.
     - medium
     - TS 38.211 clauses 8.4.1.1.2 and 8.4.1.3.2 count k from subcarrier 0
       of common resource block 0. Register POOL_PRB gives the pool's first
       PRB, and the sequences start at r(3P) and r(6P), with P = POOL_PRB +
       start_subch x the subchannel size.
     - bench case with the allocation at a non-zero subchannel and a
       non-zero pool offset
   * - C1
     - A fine gate on the root clock clocks 300 registers through two
       buffer levels, so its clock pin is about 130 ps ahead of the
       leaves once the ICG's own delay is counted. An enable launched at
       a leaf has about 590 ps for logic and wire at SS, not the 710 ps
       of a register path, and synthesis with ideal clocks cannot see the
       difference.
     - high
     - The plan states the enable budget of about 590 ps. Enables are a
       register, or a register and one gate, and the clock tree stage
       repairs setup with propagated clocks.
     - clock report and setup at SS after the tree; sign-off ``slack``
   * - C2
     - A stage gate that follows its advance needs the downstream ready
       in the same cycle. Rippled through six symbol-builder stages and
       the rate matcher, the ready chain comes within about 120 ps of its
       budget, and the output register must act on ``re_tready`` in the
       cycle of the transfer.
     - high
     - The output skid buffer stays on the root clock with a multiplexed
       enable, so ``re_tready`` (360 ps budget) feeds only the skid
       buffer. Stages behind it gate on registered advance conditions.
     - bench runs with ``stall=1`` and ``ready_one_in=4``; sign-off
       ``slack`` from ``re_tready``
   * - C3
     - Idle accounting leaves out each gate's clock pin and its one-flop
       reset copy on the root clock (about 3.5 uW each at TT), and the
       registers beside the SRAMs. With 300 to 600 gates and full load
       near 20 mW, idle comes to 14 to 27% of full load.
     - high
     - The reset copies are removed (see C4). Registers beside the SRAMs
       are gated with their unit's request or stage enables. ``make
       power`` reports the clock network, registers, logic and leakage of
       each unit at every load.
     - ``make power`` per unit and per group
   * - C4
     - Gates opened by a one-flop copy of the reset open one edge after
       the free-running registers reset, so a one-cycle synchronised
       reset leaves gated registers stale.
     - high
     - The synchronised reset is ORed into every enable directly. Gated
       and free-running registers take the reset on the same edge. The
       path is timed as a register path into the ICG enable.
     - bench run ``case=reset``; gate-level simulation (``make xsim``,
       sign-off ``gatesim``)
   * - C5
     - A port's ready register behind a closed gate keeps 1 for one edge
       after the free-running logic resets, and a beat is lost.
     - medium
     - Port handshake registers are free-running, or gated by an enable
       that the reset opens on the same edge (C4).
     - bench run ``case=reset`` (a beat held across ``rst_n``)
   * - C6
     - A kept coarse gate's enable register on the gate's input branch is
       clocked early, which shortens its input path by up to 250 ps and
       risks shift-mode hold.
     - medium
     - No coarse gate is kept above fine gates. Every gate takes the root
       clock.
     - clock report: gate depth 1
   * - C7
     - The power ratios name no corner, workload or window.
     - medium
     - Power is standard-cell power at TT on the final netlist with
       extracted parasitics, on the three workloads of the requirements,
       each over its own window (see Clocks, resets and modes).
     - ``make power`` records corner, parasitics and window
   * - C8
     - An idle parity row's first rotator level still toggles with the
       shared circulant register, and a lane stopped by a new TB is
       clocked once for its clear.
     - medium
     - With ``PARITY_ROWS`` = 1 there is no idle row. The one clear of a
       stopped lane is accepted.
     - ``make power``: no toggle on the rotator cells of lanes 2 to 7
   * - C9
     - An AHB handshake in flight when one domain alone is reset.
     - medium
     - Covered by R7: the ``hclk`` side waits for the acknowledge to
       fall, and accesses while ``rst_n`` is low get ERROR.
     - bench run ``test=ahb_reset``
   * - C10
     - Chains ordered by clock branch put early-clocked flops beside late
       ones, and shift hold fails at FF across branches with more than
       about 22 ps of skew.
     - medium
     - Chains are ordered by gate, then by location, and hold is repaired
       in the shift mode as well as in the functional mode.
     - shift-mode hold at FF; ``make scan-sim``
   * - C11
     - Shift and capture need both clocks declared for the shift mode, or
       the lockup path is untimed.
     - low
     - Covered: the shift mode's constraints declare both clocks at 100
       MHz and time every SI path.
     - sign-off ``slack`` in mode ``shift``
   * - C12
     - The plan's list of remaining power names the CSR and the limiter's
       slot path, yet both have gates.
     - low
     - The list now names only the trunk, the gates' clock pins, the
       free-running port registers and leakage.
     - ``make power`` per unit at idle
   * - C13
     - The 300 ps insertion target is not derived, the sinks of the mean
       are not named, and ``hclk`` has no target.
     - low
     - The mean is taken over register clock pins. 300 ps leaves the
       output budgets their margin after clock-to-output and the 45.2 ps
       port skew. ``hclk`` is judged by its slack at 2.5 ns.
     - clock report of the tree stage
   * - C14
     - The timing exceptions call the ``hclk``-to-SI path a false path
       inside one clock, but it runs between clocks.
     - low
     - Wording corrected.
     - review of constraints/ against the Timing exceptions section
