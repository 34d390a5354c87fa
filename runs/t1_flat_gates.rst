Run T1: the flat clock gates through the old tree stage
=======================================================

Run T1 took the RTL with every clock gate on its root clock (encoder, rate
matcher, symbol builder, ingress and limiter, review rows R13 and R14) and
the clock gate wrapper that takes the synchronised reset directly (row C4)
through synthesis, placement, the clock tree stage of run F2 and global
routing, at four threads. Its purpose was to see what the flat gating alone
does to the tree before the new tree stage was ready. The scan stitch of run
F2 was used.

.. image:: t1_place.png
   :width: 480

============ ======== ========= ========= ======= ==================================
Stage        clk WNS  clk TNS   Failing   Hold    Notes
============ ======== ========= ========= ======= ==================================
placement    +4.4 ps  0         0         +20.9   ideal clocks, 96,662 cells synthesised
clock tree   -33.8 ps -0.11 ns  17        -29.7   old stage, bounded setup repair
global route -44.4 ps -0.25 ns  55        +10.0   no overflow (M2 43.6%, M3 36.5%)
============ ======== ========= ========= ======= ==================================

The same stages of run F2 gave -159.7 ps at the clock tree and -124.7 ps
(TNS -4.24 ns) at global route. The worst setup skew after the tree was the
core reset into ``u_rate_matcher.u_gate_port`` (reset register at 492 ps,
gate at 207 ps), now that every enable takes the reset. The remaining
failures are spread: the CSR counters, reader window enables in the rate
matcher, ``tb_tuser`` into the planner's rate table, the ingress merge word.
Synthesis counted 20,082 flip-flops and 96,662 cells, against about 18,600
and 93,000 in run F2, mostly the four-chunk reader windows of the rate
matcher. Detailed routing was not run.
