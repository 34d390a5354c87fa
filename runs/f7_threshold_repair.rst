Run F7: repair by threshold flavour
===================================

Run F7 is the repair and final stages of commit b211647 on run F6's routed
database (build/flow, twelve threads); synthesis to detailed route are
F6's, whose inputs are unchanged. The repair stage (flow/eco.tcl) is new.
F6's repair added and resized cells, which needed a new detailed route, and
that route stopped at 1,595 markers. The kit's threshold flavours of a cell
share one layout abstract: the R, L and SL LEFs are equal once the flavour
is taken out of the names and implant layers. A swap of flavour therefore
moves no cell and no wire, and the routed database needs no new route.

On the routed layout's extracted parasitics, in both modes:

* setup: the resizer's threshold move (``repair_timing -sequence vt_swap``)
  with SL barred, R to L; then L to SL cell by cell along the worst path
  into each endpoint that still misses, a swap kept where the endpoint
  gains and hold through the cell keeps its margin;
* slew: the driver of each pin over 97% of the 320 ps limit takes the next
  faster flavour;
* hold: cells of the worst path into each endpoint under 8 ps at FF take
  the next slower flavour (SL to L, L to R), a swap kept where the endpoint
  gains and setup through the cell keeps 5 ps.

The session writes its swaps, and flow/eco_apply.py applies them to the
routed database in a database of its own and fails unless every routed net
keeps its wire. The first run of the stage wrote the repair session's own
database: the global router, which the resizer needs in the session, had
taken the wires off every net of a swapped cell, and sign-off found 210
nets open (LVS) and 210 without parasitics. That sign-off run was stopped
and its figures are not used. Without the global router in the session,
``repair_timing`` stops with a segmentation fault in
``grt::GlobalRouter::addDirtyNet``.

Repair stage
------------

=========================== ============== ==============
Figure, stage estimate      before         after
=========================== ============== ==============
setup at SS, func           -44.6 ps,      +5.4 ps
                            116 endpoints,
                            -1.56 ns
hold at FF, both modes      +0.6 ps        +5.1 ps
slew over 320 ps at SS      4 pins         0
=========================== ============== ==============

The resizer's pass swapped 88 cells from R to L and left two endpoints
short (``u_tb_ingress.u_check_gate`` enable at -13.9 ps and
``u_tb_ingress.column_ahead[14]`` at -9.6 ps, both paths all L). Seven
swaps to SL along those two paths took setup to +5.7 ps. One slew driver
(``u_rate_matcher.u_coded_2.ram_wdata[67]``, whose net reaches
``_152115_`` and its scan neighbour) went to SL. Hold then took 132 swaps
to R on the paths of 102 endpoints under 8 ps at FF, with 62 tried and
undone; 7 endpoints stayed under 8 ps, the worst at +5.1 ps. In all 228
cells changed flavour: 88 R to L, 132 L to R, 8 L to SL.
flow/eco_apply.py applied them with all 111,150 routed nets keeping their
wires. The stage took 693 s beside another run's repair stage (F8).

The hold margin of 8 ps covers the difference that F6 showed between the
flow and sign-off on ``scan_in[1]`` into ``u_tb_planner.span_end[19]``
(flow +0.6 ps, sign-off -4.2 ps at FF).

Final and sign-off
------------------

The final stage's report on its own extraction gives setup +5.4 ps at SS
and hold +5.2 ps, ``hclk`` +926.7 ps, and the clock figures of F6 (same
tree): mean insertion 517.6 ps, 16 port registers over 45.2 ps, 2 clock
pins over 60 ps at TT.

``make signoff`` (the sign-off command 1.6d beside the project's checks)
gave ``SIGNOFF FAIL``, with the checks ``slack`` and ``electrical`` failing
only because their pending rows held nothing that failed:

::

   FAIL  electrical   13 of 14 items passed, 819 s
           fail pending/*: nothing fails under the pending row havant_sltx:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 827 s
           fail pending/*: nothing fails under the pending row havant_sltx:slack: remove the row
   OPEN  rtl          5 of 6 items passed, 1675 s
   OPEN  clocks       11 of 16 items passed, 1691 s
   figures: ... setup_slack_ns=0.005682 hold_slack_ns=0.002569 ...
   SIGNOFF FAIL havant_sltx (not signed off): 24 passed; failed: slack, electrical; open: rtl, clocks

The two rows are removed from signoff/pending. The sign-off command run
again on the same build with the new rows, for those two checks alone
(``signoff run --only slack,electrical``, its own output folder):

::

   PASS  electrical   13 of 13 items passed, 419 s
   PASS  slack        36 of 36 items passed, 420 s
   figures: period_ns=0.9042 setup_slack_ns=0.005682 hold_slack_ns=0.002569

A whole run of the command on the same build with the new rows
(``signoff run --record``, beside run F8's sign-off) then gave:

::

   PASS  electrical   13 of 13 items passed, 946 s
   PASS  slack        36 of 36 items passed, 960 s
   OPEN  rtl          5 of 6 items passed, 1784 s
   OPEN  clocks       11 of 16 items passed, 1787 s
   SIGNOFF OPEN havant_sltx (not signed off): 26 passed; open: rtl, clocks

================================= ================== ==================
Figure (sign-off)                 F6                 F7
================================= ================== ==================
setup at SS                       -44.6 ps, 116 ep.  +5.7 ps
hold at FF                        -4.2 ps, 2 ep.     +2.6 ps
data slew at SS                   0.326 ns, 4 pins   0.284 ns, none over
port registers over 45.2 ps       16 (113.4 ps)      16 (113.4 ps)
clock pins over 60 ps at TT       1 (122.8 ps)       1 (122.8 ps)
IR drop                           2.47%              2.47%
full load, TT                     21.50 mW           21.50 mW
partial load                      44.6%              44.6%
idle                              14.1% (3.03 mW)    14.1% (3.07 mW)
SLVT cells                        0                  8 of 111,175
================================= ================== ==================

The worst setup path is ``u_rate_matcher.g_reader[7].u_reader.head[0]``
into ``u_rate_matcher.entry_bits[1][7]``, the worst hold path ``tb_tvalid``
into ``u_tb_ingress.head_valid`` (+2.6 ps at FF, both modes). LVS, DRC,
parasitics, routing, gatesim, equiv, bench, coverage (99.10% lines, 97.99%
branches) and the rest pass. In the same target the scan shift
simulation, the four-state simulation and ``make rtl-equiv`` pass, and
``make power`` fails on the partial-load ratio alone (44.56%); idle is
14.10% and the SLVT share 8 of 111,175. Leakage is 0.10 mW of the
21.50 mW, so the flavours barely move power.

A separate ``make power`` started beside the first sign-off run wrote into
the same folder and failed; its result is not used. The figures above are
those of the ``make signoff`` run.

Not run
-------

* The hand-off views, which stay those of release 1.0 (run F3).
* A check that the wire test of flow/eco_apply.py fails on a database that
  lost a wire: no such database can be made in its own session. Its
  missing-instance check was seen to fail on a swap list naming a cell
  that does not exist.
