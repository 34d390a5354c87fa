Run F10: fine gates under the unit gates
========================================

Run F10 is the flow of branch wt-f10 (commit d21e958): run F9's flow with
four clock-gating changes in the RTL, from synthesis on. It was the third
attempt at the partial-load ratio, after the gating rework of runs F4 to F6
(F3: 47.3%, F6 and F7: 44.6%) and the tree of runs F8 and F9 (43.7%).

``make power`` on run F7 showed the unit gates of the symbol builder,
tb_ingress and the rate matcher open in every cycle at partial load, while
the registers directly under them change about once in a hundred cycles or
never. The branch puts fine gates under those unit gates:

==================== ============================= ==================== ===============
Unit                 Registers                     Enable               Estimate (mW),
                                                                        partial / full
==================== ============================= ==================== ===============
tb_ingress           packer counters, sums, begin  take, packer busy,   0.55 / 0
                     values (236)                  dropped TB
sci_ingress          entry storage; control        ``sci_tready``;      0.54 / 0.55
                                                   handshakes, exits
rate_match_setup     set-up copies, per-TB values  load cycle           0.20 / 0.20
rate_matcher         refill tag pipe (57)          refill or marked     0.14 / 0.08
                                                   stage
==================== ============================= ==================== ===============

The estimates come from F7's final database and activity (clock power of
each register group under its gate times the gate's new open fraction); they
give about 39.4% together. At RTL the new gates open in 1.1%, 0.7%, 0.03%
and 2.6% of the cycles of case ``partial``. Every top-level case, the
ingress, symbol and rate matcher unit benches and ``make gating`` pass, and
``make gating-monitors`` counts no edge lost against the old clocks and
fails on a cut enable for each gate.

Flow
----

The tree stage gave setup -176.9 ps (the reset term into the encoder's
coarse gate), TNS -16.8 ns, 813 endpoints, hold +1.4 ps, and its own clock
report counted 65 port registers over 45.2 ps (worst +85.2 ps) and 12 clock
pins over 60 ps at TT, where the port balance itself had ended with 6 late
registers on leads. Why the report and the balance disagree here was not
analysed. Global route: no overflow, setup -106.5 ps, TNS -10.3 ns, 728
endpoints.

The detailed route reached its seventh pass and was killed by the kernel
for memory at 40 GB, beside run F9's sign-off; its process had been marked
to go first. F10 itself has no routed database. Run F10d below, with the
same RTL and a reworked tree stage, was laid out to the end.

Tree stage of runs F10b to F10d
-------------------------------

A diagnosis of F10's tree stage (databases before and after each step of
flow/cts.tcl, port registers measured in functional mode against the mean
late arrival at SS) found three causes for the 65 port registers over the
bar:

* The six ``u_tb_ingress`` port registers on leads stayed 47.4 to 52.9 ps
  late through all three rounds. Their leads came from
  ``clknet_1_0_0_clk_regs``, whose driver input was early enough, but a
  lead costs 91 to 134 ps from there to the register (buffer, half the
  trunk wire and the lead's own wire), and the next round picked the same
  net again.
* The slow-pin step ran after the balance. It gave own leaves to two gates
  that the balance had raised onto delay-chain nets
  (``u_tb_ingress.u_spare_gate``, ``u_congestion_limiter.u_slot_path.u_beat_gate``),
  which put 151 port registers beyond the 35 ps target and 17 beyond the bar.
* The last legalisation moved the new buffers by up to 39 um, and 24 more
  port registers went beyond the bar.

The insertion of F10 is 40 ps above F9's (588.7 against 548.8 ps mean):
``u_tb_ingress`` is 138 ps later (its gates are clocked at 480 to 570 ps
against 335 to 446 ps), since the tree builder's balancing put six delay
buffers after the root on the branch that carries it and four more before
its unit gate, once the unit gate fed only gates.

Five versions of the tree stage were tried on F10's placement. The first
two were stopped inside the stage, and F10b and F10c before detailed
routing:

===== ======== =============================================== ===================================
Run   Commit   Change                                          Tree stage result
===== ======== =============================================== ===================================
try   42632ed  lead cost, slow pins and legalisation in every  rounds diverged (155 late after
               round, four rounds                              four)
try   62a4bbd  gates on leads instead of raised                290 early in the third round, then
                                                               a lost instance stopped the stage
F10b  e4fb49e  raised gates, slow pins before and after the    32 over the bar, worst +53.7 ps
               balance, gate pins fed above 55 ps after it
F10c  51881fd  gate pins fed above 75 ps only                  one raise in round 3 took 38 early
                                                               and 138 late (worst 55.6 ps)
F10d  f492bd9  a gate is raised only if its earliest port      4 over the bar, worst +54.0 ps
               register stays inside the target; four rounds
===== ======== =============================================== ===================================

Run F10d
--------

F10d (branch wt-f10, commit 1e86eac) was laid out to the end. Its repair
stage also swaps the flavour of the buffers that clock a port register
alone, for registers further than 40 ps from the mean (ECO_PORT_SKEW_PS).

============ ============ ============ ========= ======== ==============================
Stage        clk WNS (ps) clk TNS (ns) Hold (ps) Overflow Note
============ ============ ============ ========= ======== ==============================
clock tree   -193.6       -31.80       +3.0      n/a      7,803 hold buffers, 4 port
                                                          registers over the bar
global rt.   -121.1       -20.11       +10.0     0        48 enable pins bypassed
routed       -85.6        -3.88        -3.5      0        0 markers, 4,899 s
repair       -34.0        -0.03        +5.1      n/a      28 setup and 126 hold swaps
final        -34.0        -0.03        +3.8      0        flow's report, extracted
============ ============ ============ ========= ======== ==============================

The worst setup path at the final stage runs from the input ``re_tready``
to the enable of ``u_symbol_builder.u_re_output.u_pin_gate``, a gate that
the balance raised, so its clock comes earlier than at F9. The reset
synchroniser's term into ``u_symbol_builder.u_clock_gate`` was -121.1 ps at
global route. Its clock stayed at 596.4 ps against a mean of 586.6 ps,
because its lead is bounded by the port window.

The repair stage's port step found the routed port registers up to 70.1 ps
from the mean (16 beyond 40 ps) and ended its third round at 57.8 ps with 8
beyond. The final clock report gives 3 port registers over 45.2 ps (worst
+51.3 ps), a mean insertion of 565.6 ps, and 4 clock pins over 60 ps at TT
(worst 68.4 ps).

Sign-off and power of F10d
--------------------------

``make signoff`` on F10d gives ``SIGNOFF FAIL`` with 24 checks passing,
``slack`` and ``clocks`` failing and ``rtl`` open on its 'tool:' row. The
scan shift (12 chains, 19,882 flops), the four-state check and
``make rtl-equiv`` pass, and ``make power`` passes both ratios:

::

  FAIL  slack   setup/func/SS: -0.03893 ns, re_tready to
                u_symbol_builder.u_re_output.u_pin_gate.u_icg/ENA; 1 of 40999 endpoints
  FAIL  clocks  port_skew/func/SS/clk: 0.04911 ns (at most 0.04521),
                u_symbol_builder.u_re_output.re_tdata[49]; 3 of 656 port registers over
  PASS partial / full 39.00% (at most 40%)

================= =============== ===============
Figure            F9b (main)      F10d (wt-f10)
================= =============== ===============
Full load         21.23 mW        20.80 mW
Partial load      9.27 mW, 43.7%  8.11 mW, 39.0%
Idle load         2.71 mW, 12.75% 2.72 mW, 13.1%
Clock network,    5.58 mW         5.07 mW
partial
Setup at SS       +12.0 ps        -38.9 ps (1 endpoint)
Hold at FF        +1.8 ps         +4.8 ps
Port registers    0 over, 41.9 ps 3 over, 49.1 ps
over the bar
Placed cells      111,702         109,740
================= =============== ===============

The fine gates take the partial-load ratio to 39.0%, within the 40% limit,
as estimated from F7 (39.4%). The layout of this RTL misses the bar on
three ``re_tdata`` port registers behind delay buffers, and setup on the
one input path into a raised gate. F10d is not merged: main keeps F9b,
which misses only the power ratio. f10d_final.png is its layout and
f10d_clocks.png its clock tree. The branch needs a tree stage that keeps
the ``re_output`` gates and delay chains within the port window without
raising a gate whose enable comes from an input port.
