S1: scan order by clock branch and a planned scan enable tree
=============================================================

The scan stage of commit 889f15d was run on a copy of run F2's global
placement, followed by the placement and clock tree stages of the same
commit at two threads, so that every figure below compares with F2's own
stages on the same placed netlist.

Cause
-----

F2's stitch cut the core flops into twelve strips by x location and ordered
each strip by clock net. A clock net that spans several strips was visited
once in each, so the chains changed clock branch 466 times. It kept a
synchroniser's first stage off the end of a chain but not off the end of the
``hclk`` segment, and ``crossings`` failed at
``u_ahb_bridge.u_core_reset_sync.meta_reg``, which fed the lockup latch. The
new check finds that and two more first stages that fed another flop's SI:

::

   FAIL  chain 11: first stage u_ahb_bridge.u_ack_sync.meta_reg feeds u_ahb_bridge.u_ack_sync.q_reg, u_ahb_bridge.u_core_reset_sync.q_reg
   FAIL  chain 11: first stage u_ahb_bridge.u_core_reset_sync.meta_reg feeds scan_lockup_11, u_ahb_bridge.u_core_reset_sync.q_reg
   FAIL  chain 11: first stage u_ahb_bridge.u_req_sync.meta_reg feeds u_ahb_bridge.reg_write_reg, u_ahb_bridge.u_req_sync.q_reg

F2's scan enable leaves took every SE pin in a 12 um square, 76 pins on
average and more in the dense units, and fourteen BUFx8 branches each drove
about eighteen BUFx6f leaves, whose input is twice a BUFx4's.

Fix
---

The chains now follow the clock gate tree branch by branch, each branch in
5 um strips, and the whole order is cut into equal chains. Every first stage
is followed by its own second stage. The scan enable tree splits the SE pins
in halves by location down to leaves of at most 20 pins, with branches of at
most eight buffers above them and repeaters on runs over 60 um
(doc/plan.rst, Scan).

::

   scan: 3 synchronisers, each first stage followed by its second
   scan: 12 chains, lengths 1546 to 1549, 98 hclk flops at the head of chain 11, 1 lockup latch
   scan enable: 18768 sinks, 1024 buffers, 128 buffers, 16 buffers, 2 buffers from the leaves up, a root and 15 repeaters

===== ====== ======== ======= ======= =========
Chain Flops  Branches Changes Lockups Wire (um)
===== ====== ======== ======= ======= =========
0     1,549  4        3       0       5,647
1     1,549  4        3       0       3,633
2     1,549  24       23      0       5,256
3     1,549  38       37      0       5,897
4     1,549  10       9       0       3,689
5     1,549  31       30      0       4,763
6     1,549  12       11      0       4,573
7     1,549  2        1       0       3,428
8     1,549  2        1       0       3,809
9     1,549  20       19      0       4,034
10    1,549  25       24      0       4,199
11    1,546  24       23      1       4,821
===== ====== ======== ======= ======= =========

A change is a step from a flop of one branch to a flop of another, the
lockup latch aside. Wire is the sum of the distances between successive
cells' centres.

Result
------

Slew is the worst at any SE pin at SS, on placement parasitics
(``estimate_parasitics -placement``).

========================================== ============ ============
Figure                                     F2           S1
========================================== ============ ============
branch changes, all chains                 466          184
branch changes in one chain                2 to 68      1 to 37
chain wire                                 55.4 mm      53.7 mm
lockup latches                             1            1
first stages that feed another cell        3            0
scan enable buffers                        261          1,186
SE slew at the scan stage                  428 ps       97 ps
SE slew after placement repair             288 ps       96 ps
worst slew on the scan enable tree         288 ps       102 ps
setup after placement (clk WNS)            +3.3 ps      +7.7 ps
cell area after placement                  14,310 um2   14,369 um2
hold endpoints before repair at the tree   3,897        3,639
hold buffers at the tree                   10,385       10,251
 of them on shift paths only               882          655
 on shift and functional paths             439          416
setup at the tree (clk WNS, TNS)           -159.7 ps,   -159.8 ps,
                                           -9.58 ns     -10.33 ns
========================================== ============ ============

A hold buffer counts as on shift paths only when everything it drives,
through buffers, is an SI pin. Most hold buffers at the tree are on
functional paths, so the order saves a quarter of the shift path buffers
but only 1.3% of all. The worst hold endpoint before repair is now a shift
path (``u_ahb_bridge.reg_wdata[17]_reg/SI``, -142.0 ps), where F2's was a
functional one (-122.0 ps).

Not checked
-----------

The stitched netlist was not routed, so sign-off's ``crossings`` and
``electrical`` checks have not seen it, and sign-off's slew on extracted
parasitics ran 1.5 times the placement estimate in F2. The clock tree stage
is the one of this commit, which another change is replacing. The gate-level
scan shift (``make scan-sim``) was not run on this netlist.
