Run F8: port registers on leads
===============================

Run F8 is the flow of branch wt-f8 (commit 176e3d5) in its own build
folder at twelve threads, from the tree stage on. Synthesis to placement
are F6's databases, copied with their stage stamps, whose inputs are
unchanged. It changes the tree stage (flow/cts.tcl) at two lines of F6's
record.

* A port register later than ``PORT_SKEW_TARGET_PS`` (35 ps) after the
  mean arrival, on a branch without a gate above it, takes its clock
  through a buffer of its own from the first net up its branch whose
  driver's input is its offset ahead, and the buffer stands at that net's
  driver. In F6 such a register got a leaf of its own on the next net up,
  beside the register: ``u_tb_ingress.head_valid`` then hung on
  ``clknet_2_0_0_clk_regs`` (35 loads, 74 fF, 91 ps of slew at SS), its own
  buffer took 104 ps, and it stayed 113.4 ps late at sign-off.
* A register or gate whose clock pin still sees more than
  ``CTS_SLEW_TARGET_PS`` (50 ps) at TT, on a net of two or more loads, gets
  a leaf of its own beside it from the same net. In F6,
  ``u_tb_planner.slot_valid`` sat directly on the trunk net
  ``clknet_2_2_0_clk_regs`` (19 loads over 121 x 41 um), 122.8 ps at TT.

The repair stage is that of run F7 (threshold flavours alone).

.. image:: f8_clocks.png
   :width: 480

The picture is the clock tree after the tree stage.

Flow
----

============ ========= =====================================================
Stage        Time (s)  Result
============ ========= =====================================================
clock tree   1,039     15 late port registers on leads, 5 clock pins on
                       leaves of their own; setup -91.5 ps, TNS -16.6 ns,
                       872 endpoints, hold +8.3 ps, 10,117 functional hold
                       buffers, none in shift
global route 517       29 enable pins bypassed; no overflow (M2 54.8%),
                       setup -40.6 ps, TNS -8.05 ns, 542 endpoints, hold
                       +10.0 ps
detail route 5,116     0 markers after eight passes, 822,665 um,
                       1,243,647 vias
repair       666       setup -41.4 to +5.3 ps, hold at FF -6.8 to +0.4 ps,
                       214 swaps (108 R to L, 99 L to R, 7 L to SL); 38
                       slew pins stay over the limit
final        n/a       extracted: setup +5.3 ps, hold -2.2 ps, hclk
                       +931.4 ps, 111,377 cells
============ ========= =====================================================

The repair and final stages ran beside those of run F7, so their times
are not comparable. The detailed route's passes took 22, 31, 19, 9 and
2 minutes and left 36,362, 4,432, 2,925, 75, 2, 1, 1 and 0 markers (F6:
35,871 to 0 in 1 h 21 min).

Clock tree
----------

======================================= ============ ============
Flow's clock report                     F6           F8
======================================= ============ ============
tree stage: port registers over 45.2 ps 16           1
tree stage: worst clock pin slew, TT    186.0 ps     99.0 ps
tree stage: clock pins over 60 ps, TT   10           20
final: mean insertion at SS             517.6 ps     520.1 ps
final: port registers over 45.2 ps      16           2
final: worst clock pin slew, TT         119.1 ps     70.0 ps
final: clock pins over 60 ps, TT        2            3
final: clock network power, TT          24.04 mW     see power
======================================= ============ ============

In round 1 of the port balance 15 late registers took leads; 17 stayed
late in rounds 2 and 3, on branches below gates that the stage raises one
level a round. Their cause was not analysed further in this run. The
trunk nets of the ungated registers' tree still reach 246 ps of slew at TT
at the tree stage; they now carry buffers only, no register.

Data slew
---------

The repair stage left 38 pins over 320 ps at SS, the loads of ``net9519``,
which the placement buffer ``place9519`` drives: 104 loads on 178 um of
wire (in F6 and F7 the same buffer drives 64 loads on 106 um). Its driver
went to SL and stays over. Why the repairs ahead of detailed route gave
this buffer 40 more loads in F8 was not analysed.

Power
-----

``make power`` on F8's final netlist: full load 21.30 mW, partial 9.32 mW
(43.7%, against at most 40%), idle 2.79 mW (12.9%), clock network 9.45 mW
at full load (F7: 9.72 mW), SLVT 7 of 111,377. The scan shift and
four-state simulations and ``make rtl-equiv`` pass.

Sign-off
--------

The sign-off command 1.6d on F8's build (run alone after a first run
beside F7's was killed by the kernel for memory), with the pending rows of
the branch, which still held the slack and electrical rows of F6:

::

   OPEN  electrical   7 of 13 items passed, 1060 s
           fail slew/func/SS: 38 pins over; worst _151152_/C 0.3756 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 1074 s
           fail pending/*: nothing fails under the pending row havant_sltx:slack: remove the row
   OPEN  clocks       11 of 16 items passed, 1909 s
           fail port_skew/func/SS/clk: 0.11235 ns (at most 0.04521), u_core_reset.u_sync.q$_DFF_P_/CLK at 0.3686, mean 0.481; 1 of 654 port registers over
           fail slew/func/TT: 70.2 ps (at most 60), u_tb_ingress.spare_valid$_SDFF_PN0_/CLK; 3 of 19888 pins over
   figures: ... setup_slack_ns=0.005261 hold_slack_ns=0.000448 ...

================================= ================== ==================
Figure (sign-off)                 F7                 F8
================================= ================== ==================
setup at SS                       +5.7 ps            +5.3 ps
hold at FF                        +2.6 ps            +0.4 ps
data slew at SS                   0.284 ns           0.376 ns, 38 pins
port registers over 45.2 ps       16 (113.4 ps)      1 (112.4 ps)
clock pins over 60 ps at TT       1 (122.8 ps)       3 (70.2 ps)
partial load                      44.6%              43.7%
idle                              14.1%              12.9%
================================= ================== ==================

The one port register left over the bar is the reset synchroniser's
output register, which the tree stage clocks 250 ps ahead on purpose
(``CTS_SHARED_LEAD_PS``, since its reset term opens every gate); in F6 and
F7 it was hidden behind later registers. The lead and the port budget of
``rst_n`` conflict there, and this run does not settle it. The three clock
pins over 60 ps are leaves of the tree after routing, not on trunk nets.

F8 is not merged into main: it trades 15 port registers and the trunk
clock pin for 38 data-slew misses and a thinner hold margin, and its
record is the base of the next tree run.
