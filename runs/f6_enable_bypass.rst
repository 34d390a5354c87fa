Run F6: enable bypass and a lighter M2
======================================

Run F6 is the flow of commit 8126305 in build/flow at twelve threads, from
synthesis to GDS on a machine with an empty build folder. Synthesis to
placement were rebuilt from the inputs of runs F4 and F5, unchanged. It
changes three things after run F5, each aimed at a line of F5's record.

* The reset synchroniser's output register leads the leaves by
  ``CTS_SHARED_LEAD_PS`` of 250 ps (F5: 150 ps). At the tree stage it is
  clocked at 413.7 ps against a mean of 548.4 ps.
* Ahead of global route (flow/enable_bypass.tcl), every clock gate enable
  within ``GRT_BYPASS_SLACK_PS`` (40 ps) of a miss at the placement
  estimate is traced one cell back. Each of its pins that sits behind two
  or more placement buffers gets a BUFx6f of its own beside it, fed from
  the chain's first net. On this run 29 pins were bypassed, 22 of them on
  the two buffer trees of the core reset (``_064993_`` and ``_064994_``).
* Global route keeps 55% of M2 and 40% of M3 free, 25% of M4 and 15% of M5
  to M7 (``GRT_LAYER_ADJUST``, flow/grt_layers.tcl), against 25% on every
  layer before. Placement still reads the flat 25%.

The first global route of this run had the new lead and layer settings
but no bypass. Its worst path was still the encoder coarse gate's reset
term, at -95.2 ps: the register was clocked 87 ps earlier than in F5, but
hold repair had put a buffer on the shared trunk of the reset's buffer
tree, and the gate's reset term passed six buffers of up to 36 loads
(412 ps) before its NAND. That route was stopped in its first minutes and
the bypass added.

.. image:: f6_clocks.png
   :width: 480

The picture is the clock tree after the tree stage.

Flow
----

============ ========= =====================================================
Stage        Time (s)  Result
============ ========= =====================================================
synthesis    140       as runs F4 and F5
placement    289       setup +7.8 ps at SS (ideal clocks), hold +26.3 ps
clock tree   1,001     setup -92.2 ps, TNS -15.4 ns, 860 endpoints, hold
                       +8.2 ps, 9,835 functional hold buffers, none in shift
global route 534       29 enable pins bypassed; no overflow (M2 54.8%),
                       setup -49.0 ps, TNS -8.52 ns, 578 endpoints, hold
                       +10.0 ps
detail route 4,905     0 markers after eight passes (1 h 21 min, 41 GB
                       peak), 810,966 um, 1,236,408 vias
final        494       extracted: setup -44.6 ps, TNS -1.56 ns, 116
                       endpoints, hold +1.0 ps, hclk +926.7 ps, 111,175 cells
repair       stopped   setup +5.2 ps and hold +5.2 ps at its estimate (20
                       cells added, 71 resized); its route of 237 nets left
                       1,595 markers after two passes and was stopped
============ ========= =====================================================

The placement time is global and detailed placement with scan stitching.
The sign-off ``rtl`` check ran beside the tree stage, and CI beside the
detailed route.

Timing
------

========================================= ============ ============
Figure at SS                              F5           F6
========================================= ============ ============
reset synchroniser clock, tree stage      n/a          413.7 ps
clock tree WNS, TNS, endpoints            -125.9 ps,   -92.2 ps,
                                          -18.5 ns,    -15.4 ns,
                                          929          860
global route WNS, TNS, endpoints          -104.6 ps,   -49.0 ps,
                                          -12.3 ns,    -8.52 ns,
                                          743          578
final report WNS, TNS, endpoints          -74.9 ps,    -44.6 ps,
                                          -3.13 ns,    -1.56 ns,
                                          256          116
hold at FF, final report                  +1.7 ps      +1.0 ps
========================================= ============ ============

With the bypass, the gate enables leave the worst paths. At global route
the worst is ``u_tb_ingress.u_check_gate`` (-49.0 ps, not bypassed: its
enable had more than 40 ps at the placement estimate), then logic paths in
the ingress CRC and column registers, the rate matcher's entry bits and
the symbol builder's fetch. The two gates of the encoder's parity slices
that the reset still reaches late stand at -40.1 and -37.9 ps. After
routing and extraction the worst paths are the encoder's
``ils[1]`` and ``ils[2]`` into ``stage_shift_parts`` (-44.6 to -33.2 ps),
a logic path of the shift sums.

Without the bypass, the first global route of this run gave -95.2 ps,
TNS -7.42 ns on 544 endpoints, with the same layer settings. The bypass
takes 46 ps off the worst path and adds 34 endpoints and 1.1 ns of TNS,
spread over paths within 20 ps of zero.

Detailed route
--------------

===== ========= ========= =========
Pass  F5        F6        F6 markers
===== ========= ========= =========
0     58 min    22 min    35,871
1     78 min    29 min    4,428
2     51 min    17 min    2,866
3     27 min    8 min     63
4-7   5 min     4 min     9, 8, 8, 0
===== ========= ========= =========

The per-layer adjustment took M2's demand at global route from about
403,000 tracks (F5's 45.6% of the 884,000 that a flat 0.25 leaves) to
290,754 and moved wire to M3 to M6 (M5 12.8%, M6 15.6%
against 8.5% and 11.0%). The first pass left 35,871 markers against
45,818, and the route took 1 h 21 min against 3 h 39 min. M2 still holds
most markers of the first pass (eolKeepOut 11,346, Recheck 6,916).

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        530533   290754      54.80%          0
   M3       1019267   445291      43.69%          0
   M4       1023457   374813      36.62%          0
   M5       1175317   150405      12.80%          0
   M6        875652   136566      15.60%          0
   M7        889473     8093       0.91%          0

Repair stage
------------

The repair stage (``make eco``) ran for the first time on a routed block.
On the extracted parasitics it read setup -44.6 ps on 116 endpoints and
hold +0.6 ps at FF in both modes, with 4 slew misses. Sizing, threshold
swaps and hold repair took setup and hold to +5.2 ps at its estimate, with
no slew miss, by adding 20 cells and resizing 71. Of 110,933 routed nets,
102,674 lay within 15 um of one of the 237 nets to route, so the router's
first pass covered almost the whole die: 19.6 min and 2,676 markers, then
18.4 min and 1,595. Of those, 1,556 are metal spacing on M1 (542) and M2
(1,014), which the second pass did not reduce. Their cause was not found
in this run. The stage was stopped and ``make final`` reads the detailed
route (``FINAL_SOURCE`` = 5_2_route).

Routed layout
-------------

.. image:: f6_final.png
   :width: 480

The final stage's clock report on the extracted parasitics gives a mean
insertion of 517.6 ps on ``clk`` (min 392.7, max 638.9, std dev 46.3 ps),
16 port registers over 45.2 ps (worst -124.9 ps) and 2 clock pins over
60 ps at TT.

Sign-off
--------

``make signoff`` on this build (the sign-off command 1.6d beside the
project's own checks) gave ``SIGNOFF OPEN``: 24 checks pass, and rtl,
slack, clocks and electrical stay open on rows of signoff/pending.

::

   OPEN  electrical   11 of 13 items passed, 605 s
   OPEN  slack        31 of 36 items passed, 610 s
   OPEN  clocks       11 of 16 items passed, 1388 s
   OPEN  rtl          5 of 6 items passed, 1399 s
   SIGNOFF OPEN havant_sltx (not signed off): 24 passed; open: rtl, slack, clocks, electrical

================================= ================== ==================
Figure                            F3 (release 1.0)   F6
================================= ================== ==================
setup at SS                       -30.6 ps, 8 ep.    -44.6 ps, 116 ep.
hold at FF                        -0.9 ps, 1 ep.     -4.2 ps, 2 ep.
port registers over 45.2 ps       0                  16 (worst 113.4 ps)
clock pins over 60 ps at TT       10 (68.2 ps)       1 (122.8 ps)
data slew over 0.32 ns at SS      4 (0.352 ns)       4 (0.326 ns)
full load, TT                     20.43 mW           21.50 mW
partial load                      47.3%              44.6%
idle                              27.6%              14.1%
placed cells                      104,900            111,175
================================= ================== ==================

The worst setup path is ``u_ldpc_encoder.ils[1]`` into
``stage_shift_parts[64]``. The hold misses are ``scan_in[1]`` into the SI
pin of ``u_tb_planner.span_end[19]`` (-4.2 ps at FF, -0.4 ps at TT), in
both modes. The port skew miss is ``u_tb_ingress.head_valid``, clocked at
592.1 ps against a mean of 478.7 ps. The clock slew miss is the clock pin
of ``u_tb_planner.slot_valid``.

The project's checks in the same target: the scan shift simulation passes
(12 chains, 19,883 flops), the four-state simulation passes (7 control
outputs known), ``make rtl-equiv`` passes on its seven units, and ``make
power`` fails on the partial-load ratio alone (44.6% against 40%). The
idle ratio passes at 14.1%, with the clock network at 2.33 mW, the AHB
bridge at 0.18 mW and the limiter at 0.15 mW of the 3.03 mW. Both lanes
checks of the encoder pass at partial load.

Not run
-------

* The hand-off views, which stay those of release 1.0 (run F3).
* A repair stage that routes to no marker. The final database carries the
  routed misses above.
