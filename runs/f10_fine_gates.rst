Run F10: fine gates under the unit gates (stopped)
==================================================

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
to go first. F10 has no routed database, no power figure and no sign-off,
and is not merged. The partial-load ratio of this RTL is not measured.
