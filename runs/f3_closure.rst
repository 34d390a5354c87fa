Run F3: flat clock gating, the new tree stage and post-route repair
===================================================================

Run F3 is the flow of commit 6d0c88e from synthesis to GDS in build/flow at
twelve threads. It carries every change that run F2 and the review of the
revised clock plan called for: every clock gate on its root clock with the
unit's condition in its enable and stage gates that follow each stage's
advance (review rows R13 and R14), the synchronised reset ORed into every
gate enable (row C4), the DMRS sequences counted from common resource block
0 with the pool offset in POOL_PRB (row R15), register names that the
``rtl`` check pairs, scan chains ordered by clock branch with every
synchroniser's first stage ahead of its own second stage, a scan enable tree
of small leaves and more branches, the rewritten clock tree stage with its
clock report, and the post-route repair stage 5_3_eco. ``make signoff``
then ran the sign-off command in both modes beside the project's own
checks.

.. image:: f3_final.png
   :width: 480

.. image:: f3_clocks.png
   :width: 480

The second picture is the clock tree after the tree stage, each unit's gates
and their trees in the unit's colour.

Flow
----

============ ========= =====================================================
Stage        Time (s)  Result
============ ========= =====================================================
synthesis    154       96,662 cells, 20,082 flip-flops (time from run T1,
                       the same RTL)
placement    75        setup +8.2 ps at SS (ideal clocks), hold +27.0 ps
clock tree   445       setup -53.1 ps, TNS -1.14 ns, 91 endpoints, hold +6.9
                       ps, 6,224 functional hold buffers, none in shift mode
global route 321       no overflow (M2 44.0%, M3 35.8%), setup -55.5 ps, TNS
                       -0.71 ns, 75 endpoints, hold +10.0 ps
detail route 4,433     0 markers
repair       stopped   9 cells resized, 20 hold buffers; its detailed route
                       had 1,638 markers left after 35 minutes and was stopped
final        470       104,900 cells, 188,706 fill cells, GDS written,
                       setup -30.6 ps (6 endpoints) on extracted parasitics
============ ========= =====================================================

Clock tree
----------

The clock report of the tree stage (flow/clock_report.tcl, late arrivals at
SS on register clock pins) against the same report on run F2 and on run T1
(flat gates with F2's tree stage):

============================== ============== ============== ==============
Figure, ``clk`` at SS          F2, nested     T1, old stage  F3
============================== ============== ============== ==============
insertion mean                 709.3 ps       489.4 ps       493.9 ps
insertion min, max             664.1, 780.9   449.8, 594.5   393.6, 541.9
insertion std dev              24.5 ps        18.2 ps        22.9 ps
port registers over 45.2 ps    339 of 646     3 of 648       2 of 654
worst port register offset     n/a            +101.0 ps      -49.7 ps
gate depth                     3              1              1
gates                          183            243            243
clock buffers, inverters       2,528, 1,551   2,656, 1,674   2,265, 1,140
clock slew worst               300.6 ps       241.7 ps       226.2 ps
SRAMs sharing a leaf           3              3              none
============================== ============== ============== ==============

Flat gating took 215 ps off the mean insertion and ended the delay-buffer
chains, but the mean stays near 490 ps against the 300 ps target. The trunk
from the ``clk`` pin on the south edge to 243 gates and about 800
free-running registers spread over 271 x 169 um takes five to six buffer
levels before the gates, and the gates' own trees one to three more. The
target needs a planned trunk (an H-tree or a spine from the pin) rather
than the tree builder's clustering, and was not reached in this run.

Timing
------

The misses that remain after the tree are logic depth, not clock skew. At
global route the worst were the 32-bit TB counter of ``csr``
(``u_csr.tb_count[31]``, -55.5 ps), whose increment synthesis maps as a
chain of 15 OR gates, the core reset into the rate matcher's memory-port
gate (-29.0 ps, now that every gate enable takes the reset), and paths of
12 to 17 ps in the ingress merge, the symbol builder's sequence and output
registers, the rate matcher's reader enables and the planner's rate table.
Detailed routing improved every one of them (setup -30.6 ps on 8 endpoints
in sign-off's timing of the routed database), as run F2's had.

The repair stage (5_3_eco) read the routed database with both modes and
extracted parasitics. Its timing equalled sign-off's: setup -30.6 ps at SS
on 6 endpoints (TNS -72.2 ps), hold -0.9 ps at FF on one SRAM write-data
input in both modes. Sizing and threshold swaps took setup to one endpoint
(the TB counter, still -30.6 ps) and 20 hold buffers took hold to +5.3 ps.
Its detailed route, though, went over the whole die: 1,822 markers after
the first pass and 1,638 most of the way through the second, at 45 GB, 35
minutes in. The run was stopped there, and ``make final`` now reads the
routed database, with the repair stage a target of its own (``make eco``).
The repair itself is sound, and its routing is the open part.

=========================== ============================ ============================
Check                       F2                           F3
=========================== ============================ ============================
setup, SS                   -88.1 ps, 141 endpoints,     -30.6 ps, 8 endpoints,
                            1.98 ns in all               81 ps in all
hold, FF                    -7.6 ps, 17 scan shift       -0.9 ps, 1 SRAM data
                            endpoints                    input in each mode
port register skew          78.8 ps, 400 of 646          within 45.2 ps (sign-off)
clock slew, TT              76.2 ps, u_coded_2           68.2 ps, 10 of 19,645 pins
scan enable slew, SS        0.440 ns on 271 pins         meets 0.32 ns
other slew, SS              none over                    0.352 ns on 4 data pins
crossings                   fails, chain 11              pass
rtl                         15,481 registers,            4,006 of 19,791 registers,
                            sci_tready                   sci_tready
ir                          2.61%                        2.48% (17.39 mV)
=========================== ============================ ============================

Power
-----

``make power`` on the final netlist with extracted parasitics at TT
(windows of 4,000, 6,720 and 12,000 cycles for full, partial and idle load):

================= ========== ========== ========== ==========
mW                F2 full    F3 full    F3 partial F3 idle
================= ========== ========== ========== ==========
clock network     16.08      7.98       5.16       4.02
registers         13.86      7.87       3.50       1.54
logic             4.73       4.48       0.91       0.00
leakage           0.08       0.09       0.09       0.10
cells             34.76      20.43      9.66       5.63
ratio to full                           47.3%      27.6%
================= ========== ========== ========== ==========

================= ========== ========== ==========
F3, mW            full       partial    idle
================= ========== ========== ==========
u_ldpc_encoder    6.84       0.82       0.16
u_rate_matcher    4.07       1.17       0.08
u_symbol_builder  3.98       2.78       0.09
u_tb_ingress      1.36       0.64       1.26
u_tb_planner      0.03       0.22       0.05
limiter           0.55       0.55       0.55
csr, bridge       0.18       0.18       0.18
clock tree        3.26       3.26       3.26
top               0.16       0.04       0.01
================= ========== ========== ==========

Flat gating and stage gates halved full-load power and took partial load
from 64.2% to 47.3% of it, but idle rose from 12.3% to 27.6%, because the
full-load figure fell faster than the parts that run at every load. Three
parts make up the idle 5.63 mW. The ungated trunk (the "clock tree" row)
reaches 243 gates and the free-running registers all over the die and
draws 3.26 mW at every load, where F2's deeper but narrower trunk fed 183
gates. The ``tb_`` port registers of ``tb_ingress`` are gated on
``tb_tready``, which is high whenever the port is idle, so they clock every
cycle at idle (1.26 mW, more than at partial load, where back-pressure
holds ``tb_tready`` low). The limiter's slot path and the bridge run free
(0.72 mW). At partial load the symbol builder keeps 70% of its full-load
power, mostly its unit gate's 513 registers, which stay clocked while a
slot is in flight. The fixes are planned for the next run, not made here:
coarse unit gates that stop the trunk's branches when a unit is idle (with
their enable registers on the gate's own input branch, as the plan allows),
the ``tb_`` port registers gated on ``tb_tvalid``, and the symbol builder's
remaining unit-gate registers split by their loads. Encoder lanes 2 to 7
neither clock nor toggle at partial load (review row R12).

Sign-off
--------

``make signoff BUILD=build/flow`` is the release run of release 1.0. The
sign-off command gave ``SIGNOFF OPEN``: 23 checks pass, and rtl, slack,
clocks, electrical and goals fail only on items that rows of signoff/pending
hold open. Five checks are not applicable (frozen, antenna, rebuilt,
levels, faults), and record wrote its 15 figures to runs/signoff.csv.

::

   OPEN  slack        33 of 36 items passed, 521 s
           fail setup/func/SS: -0.030608 ns (at least 0), u_congestion_limiter.u_desc_path.stage_valid[2]$_SDFF_PN0_/QN
                to u_csr.tb_count[31]$_SDFFE_PN0P_/D; 8 of 40496 endpoints miss, by 0.08143 ns in all
           fail hold/func/FF: -0.000884 ns (at least 0), ... to u_rate_matcher.u_coded_2.u_ram/wd_in[50]
   OPEN  clocks       14 of 16 items passed, 1047 s
           fail slew/func/TT: 68.19 ps (at most 60), u_rate_matcher.u_extract.coarse_len[6]$_DFF_P_/CLK; 10 of 19645 pins over
   OPEN  electrical   11 of 13 items passed, 514 s
           fail slew/func/SS: 4 pins over; worst u_rate_matcher.u_coded_2.rdata[112]$_DFF_P_/SI 0.352 ns (at most 0.32)
   OPEN  rtl          3 of 6 items passed, 1133 s
           fail registers: 4006 of 19791 registers' next states differ from the RTL
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_min_re_beats_per_kcycle_min: 769 (at least 1000)
   PASS  crossings    8 of 8 items passed, 141 s
   PASS  ir           2 of 2 items passed, 832 s

Beside it, ``make scan-sim`` shifted every bit in order through the 12
chains (19,640 scan flops, one lockup latch on chain 11), ``make xsim``
found the seven control outputs known from the release of each reset, and
``make power`` failed on both ratios (above). Coverage was 99.18% of lines
and 98.07% of branches, and the mutants check caught 30 of 30 mutants over
all modules and 16 of 20 in control logic, with survivors 93, 98, 99 and
111 (doc/verification.rst).

The ``rtl`` check reads the same figures on the final netlist as on the
global-route netlist. Synthesis now names registers as the check pairs
them, which took run F2's 15,481 registers to 4,006, but it still merges
equal registers (the address copies of the three coded SRAMs, the
encoder's copies of ``multiple``, ``select_parity`` and ``zc``), and the
check then finds 224 registers of the RTL and 100 of the netlist without a
partner and cannot compare the cones that they feed. ``equiv`` and
``gatesim`` pass. Keeping those copies in synthesis is the next step, and
it matters for timing too, since one merged register then drives three
SRAMs.

Not run or not finished
-----------------------

* The detailed route of the repair stage (above). Its repair figures come
  from the stage's own timing on extracted parasitics, not from sign-off.
* The mean clock insertion target of 300 ps (466.8 ps on the extracted
  final database, flow's clock report).
* ``make ci`` on a clean clone of the landed commit is the CI's, after this
  record.
