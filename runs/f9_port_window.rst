Run F9: reset synchroniser inside the port window
=================================================

Run F9 is the flow of commit b90fefe at twelve threads, from the tree
stage on, in a build folder of its own. Synthesis to placement are those
of runs F6 to F8. It takes run F8's tree (leads for late port registers)
and fixes the three misses that F8 left.

* The tree stage found port registers under the shift constraints, where
  ``test_mode`` is high and the reset synchroniser's output leaves the path
  to ``tb_tready``. It counted 653 port registers where sign-off's
  functional mode counts 654, and ``u_core_reset.u_sync.q`` stayed 112 ps
  ahead of the mean. Port registers are now found with ``test_mode`` low,
  and the shared register's lead stops ``PORT_SKEW_TARGET_PS`` ahead of the
  mean (115.1 ps at most in this run). Its reset term then reached the
  encoder's coarse gate at -146.8 ps at the tree stage; the enable bypass
  gave 65 enable pins a buffer of their own before global route.
* F8's lead buffers stood at the driver of the net they tap and drove up
  to 119 um of leaf wire; three registers saw up to 70.2 ps of clock slew at
  TT. The buffer now stands halfway between that driver and its register.
* Setup repair at global route removed a buffer in F8 and gave
  ``place9519`` 40 more loads (38 slew misses at sign-off). It now keeps
  every buffer (``-skip_buffer_removal``).

The first sign-off (F9a) failed only on ``output_setup/func/SS``:
-2.7 ps on ``circulant_slice[36]`` to ``scan_out[4]``, where the repair
stage's estimate read +5.1 ps. The repair stage's setup margin went from 5
to 12 ps, and the repair and final stages ran again (F9b).

.. image:: f9_clocks.png
   :width: 480

.. image:: f9_final.png
   :width: 480

Flow
----

============ ========= =====================================================
Stage        Time (s)  Result
============ ========= =====================================================
clock tree   971       setup -146.8 ps, TNS -26.2 ns, 1,081 endpoints, hold
                       +8.3 ps, 10,317 functional hold buffers; 0 port
                       registers over 45.2 ps, 12 clock pins over 60 ps at
                       TT (estimate)
global route 503       65 enable pins bypassed; no overflow (M2 54.8%),
                       setup -72.7 ps, TNS -10.7 ns, 662 endpoints, hold
                       +10.0 ps
detail route 4,984     0 markers after seven passes (36,164, 4,524, 2,774,
                       75, 8, 6, 6, 0), 819,401 um, 1,243,359 vias, peak
                       41.7 GB
repair (F9a) 521       setup -43.3 to +5.1 ps, hold at FF -6.0 to +1.8 ps,
                       223 swaps (117 R to L, 96 L to R, 10 L to SL)
repair (F9b) 684       setup -43.3 to +12.0 ps, hold at FF +1.8 ps, 326
                       swaps (215 R to L, 96 L to R, 15 L to SL); every
                       routed net keeps its wire
final        612       setup +12.0 ps, hold +0.6 ps, 111,702 cells, 56.2%
============ ========= =====================================================

Sign-off
--------

The sign-off command 1.6d on F9b's build, with the pending rows of commit
b90fefe (``make signoff``):

::

   PASS  clocks       16 of 16 items passed, 1175 s
   OPEN  rtl          5 of 6 items passed, 1176 s
   SIGNOFF OPEN havant_sltx (not signed off): 26 passed; open: rtl

================================= ============ ============ ============
Figure (sign-off)                 F7           F8           F9b
================================= ============ ============ ============
setup at SS                       +5.7 ps      +5.3 ps      +12.0 ps
output setup at SS                n/a          n/a          +42.4 ps
hold at FF                        +2.6 ps      +0.4 ps      +1.8 ps
data slew at SS                   0.284 ns     0.376 ns     0.299 ns
port registers over 45.2 ps       16           1            0 (41.9 ps)
clock pins over 60 ps at TT       1 (122.8)    3 (70.2)     0 (51.8 ps)
IR drop                           2.47%        n/a          2.46%
partial load                      44.6%        43.7%        43.7%
idle                              14.1%        12.9%        12.75%
SLVT cells                        8            7            15
================================= ============ ============ ============

``make power`` on F9b: full load 21.23 mW, partial 9.27 mW (43.7%, against
at most 40%), idle 2.71 mW (12.75%). The scan shift and four-state
simulations and ``make rtl-equiv`` pass. The ``rtl`` check, retried alone on
run F7 and again here, reports 2,560 registers for the reason in its pending
row.

Not done in this run: the gap of 7.8 ps between the repair stage's
estimate and sign-off on the ``scan_out[4]`` path was not analysed; the
12 ps margin covers it.
