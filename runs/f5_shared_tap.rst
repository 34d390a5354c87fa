Run F5: the reset synchroniser on an early tap
==============================================

Run F5 is the flow of commit 278a3fe in build/flow at twelve threads. It
starts from run F4's placed database (synthesis to placement unchanged) and
rebuilds the tree with two changes to the tree stage, both aimed at run F4's
worst misses.

* The register that sets the enables of upper gates in several units is
  found by query (a start point of an upper gate's enable that also reaches
  gates outside that gate's subtree, with ``test_mode`` low). On this
  netlist it is the core reset synchroniser's output,
  ``u_core_reset.u_sync.q``, whose reset term opens every gate. It cannot
  stand beside each gate, so it takes its clock ``CTS_SHARED_LEAD_PS``
  (150 ps) early, from a buffer of its own on the first net up its branch
  that is that far ahead. At global route it is clocked at 511.9 ps,
  against 662.7 ps in run F4.
* A gate is raised a trunk level for a late port register only if its
  enable keeps ``CTS_RAISE_SLACK_PS`` (20 ps) after the raise, at the tree
  stage's estimate. No gate was held back on this run: all eight raised
  gates had that slack at the estimate, and ``u_tb_ingress.u_feed_gate``
  still missed afterwards.

.. image:: f5_clocks.png
   :width: 480

The picture is the clock tree after the tree stage.

Flow
----

============ ========= =====================================================
Stage        Time (s)  Result
============ ========= =====================================================
clock tree   1,929     setup -125.9 ps, TNS -18.5 ns, 929 endpoints, hold
                       +8.3 ps, 9,833 functional hold buffers, none in shift
global route 831       no overflow (M2 45.6%), setup -104.6 ps, TNS -12.3 ns,
                       743 endpoints, hold +10.0 ps
detail route 13,263    0 markers after six passes (3 h 39 min, 43 GB peak),
                       813,411 um, 1,304,819 vias
final        890       extracted: setup -74.9 ps, TNS -3.13 ns, 256 endpoints,
                       hold +1.7 ps, hclk +929.0 ps, 111,203 cells
============ ========= =====================================================

Timing
------

========================================= ============ ============
Figure at SS                              F4           F5
========================================= ============ ============
clock tree WNS, TNS, endpoints            -179.5 ps,   -125.9 ps,
                                          -24.7 ns,    -18.5 ns,
                                          1,090        929
global route WNS, TNS, endpoints          -98.5 ps,    -104.6 ps,
                                          -34.2 ns,    -12.3 ns,
                                          1,479        743
hold at FF, global route                  +10.0 ps     +10.0 ps
reset synchroniser clock, global route    662.7 ps     511.9 ps
========================================= ============ ============

The early tap halved the failing endpoints and took two thirds of the TNS,
since the reset's paths to far registers and to most gates now pass. The
worst path did not improve. It is still the reset term of
``u_ldpc_encoder.u_coarse_gate``, now -104.6 ps:

::

   505.6 (clock)  u_core_reset.u_sync.q$_DFF_P_/CLK
   1011.8         place9377/Y (BUFx6f, 27 loads)
   1103.2         _170695_/Y (NAND2x2, 12.0 fF)
   1114.5         u_ldpc_encoder.u_coarse_gate.u_icg/ENA
   1091.2         u_icg/CLK at 214.0 ps plus the period, less uncertainty
   -81.4          library setup time

The reset reaches this gate through the buffer tree that placement built
for all of the reset's loads: 603 ps from the register's clock pin, of which
three buffers with 27 to 46 loads take 299 ps. With the gate clocked at
214.0 ps the path has 498 ps. The
next fix is to drive the gates' reset terms from the tree's first net
through buffers of their own, before routing, rather than to move the
register further ahead, since every 100 ps of lead adds hold buffers on
the reset's near loads. The second path,
``u_tb_ingress.u_feed_gate`` (-89.3 ps), is a gate that the port balancing
raised a level: its enable had the 20 ps at the tree stage's estimate and
lost it in repair and routing, so the bound needs a larger margin or the
late port registers below it a leaf of their own.

Clock tree
----------

============================== ============== ==============
Figure, ``clk`` at SS          F4             F5
============================== ============== ==============
insertion mean                 548.3 ps       548.4 ps
insertion min, max             453.4, 696.9   453.4, 704.9
insertion std dev              45.8 ps        46.2 ps
port registers over 45.2 ps    16 of 654      15 of 654
worst port register offset     +119.3 ps      +123.3 ps
gates raised for port balance  8              8
clock buffers, inverters       3,239, 1,200   3,244, 1,200
clock pins over 60 ps at TT    10 of 20,049   10 of 20,049
============================== ============== ==============

Routed layout
-------------

.. image:: f5_final.png
   :width: 480

The final stage's report (flow/report.tcl and flow/clock_report.tcl on the
extracted parasitics, not the sign-off command) gives setup -74.9 ps at SS
on 256 endpoints, with the same worst path, the encoder coarse gate's reset
term, then ``u_ldpc_encoder.ils[1]`` into the stage shift registers
(-54.4 ps) and ``u_tb_ingress.u_feed_gate`` (-51.4 ps). Hold at FF is
+1.7 ps. The clock report gives a mean insertion of 517.7 ps on ``clk``,
15 port registers over 45.2 ps (worst +116.4 ps) and one clock pin over
60 ps at TT.

Detailed route
--------------

The detailed route ended with no marker, but took 3 hours 39 minutes:

===== ========= =========
Pass  Time      Markers
===== ========= =========
0     58 min    45,818
1     78 min    7,243
2     51 min    5,242
3     27 min    180
4     4 min     7
5     1 min     0
===== ========= =========

The first pass left most markers on M2 (eolKeepOut 14,922, Recheck 7,591,
Short 4,124, EOL 2,987). Global route had
left M2 at 45.6% and M5 to M7 at 8.5%, 11.0% and 0.35%, so the router's
time goes into pin access and spacing on M2 among dense cells, not into
overflow. Run F3's whole detailed route took 74 minutes. Since then the
tree has 3,244 clock buffers instead of 2,265 (leaves of at most 16 sinks
over 30 um) and global route repairs slew with a margin. A per-layer
global-route adjustment that keeps more of M2 free is the change to judge
next.

::

   Viol/Layer     M1     M2     M3     M4     M5
   EOL             0   2987    435    203     44
   Metal Spacing 218    961   2181    698    142
   Recheck        31   7591   4462   1100    137
   Short           0   4124    979    696     88
   eolKeepOut      0  14922   1524   1036    177

Not run
-------

* ``make signoff``, ``make power``, the hand-off views and the repair stage
  5_3_eco. The routed database came too late in the session for them.
