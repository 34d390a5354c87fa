Run F4: coarse unit gates, three-column refills and the gated tree stage
========================================================================

Run F4 is the flow of commit bf61026 in build/flow at twelve threads, from
synthesis to the detailed route. It carries the RTL changes after run F3
(doc/plan.rst, freeze table): a coarse gate above the fine gates of the
encoder, rate matcher, symbol builder and ingress datapath, each with its
enable register on ``clk``; ``tb_`` port and limiter registers clocked only
on a beat taken; the rate matcher's three-column refills up to Zc 32; the
split TB and drop counters. Synthesis keeps equal registers apart, the tree
stage sizes gates to their loads' slew at TT, places gates level by level,
and builds leaves of at most 16 sinks over 30 um, and global route repairs
slew with a 20% margin.

The detailed route was stopped in its second pass, after 91 minutes: its
first pass alone took 61 minutes and left 46,014 markers, against 74
minutes for the whole route of run F3. The run has no final database, so
sign-off, power and the hand-off views were not run on it. Release 1.0
stays on run F3.

.. image:: f4_place.png
   :width: 480

.. image:: f4_clocks.png
   :width: 480

The pictures are the placement and the clock tree after the tree stage.

Flow
----

============ ========= =====================================================
Stage        Time (s)  Result
============ ========= =====================================================
synthesis    392       98,561 cells, 19,887 flip-flops, 256 clock gates
placement    170       setup +7.8 ps at SS (ideal clocks), hold +26.3 ps
clock tree   1,833     setup -179.5 ps, TNS -24.7 ns, 1,090 endpoints, hold
                       +8.1 ps, 9,728 functional hold buffers, none in shift
global route 951       no overflow (M2 45.6%), setup -98.5 ps, TNS -34.2 ns,
                       1,479 endpoints, hold +10.0 ps
detail route stopped   46,014 markers after the first pass (61 min, 38 GB)
============ ========= =====================================================

Stage times are longer than run F3's because other jobs shared the machine.

Clock tree
----------

The clock report of the tree stage (flow/clock_report.tcl, late arrivals at
SS on register clock pins):

============================== ============== ==============
Figure, ``clk`` at SS          F3             F4
============================== ============== ==============
insertion mean                 493.9 ps       548.3 ps
insertion min, max             393.6, 541.9   453.4, 696.9
insertion std dev              22.9 ps        45.8 ps
port registers over 45.2 ps    2 of 654       16 of 654
worst port register offset     -49.7 ps       +119.3 ps
gate depth                     1              2
gates                          243            256
clock buffers, inverters       2,265, 1,140   3,239, 1,200
clock pins over 60 ps at TT    not reported   10 of 20,049
============================== ============== ==============

The first tree of this run balanced port registers by giving each late one
a leaf of its own on its driver's input net. Behind a gate that piled 320
leaves onto the gate's first net, and 417 of 653 port registers ended late
by up to 323 ps (``u_tb_ingress`` head, spare and descriptor registers,
limiter word and beat registers). The tree stage now raises such a gate one
trunk level instead (commit bf61026), which left 32 late after three rounds
and 16 over the sign-off bar.

Timing
------

The misses at the tree stage and at global route are clock gate enables,
not logic depth. The coarse gates stand at the top of their units' trees,
so their clock pins see the trunk's early arrival, while the registers that
form their enables are balanced to the leaves. At global route:

======================================================= ======== ===============
Endpoint                                                Slack    Gate clock pin
======================================================= ======== ===============
``u_tb_ingress.u_feed_gate``                            -98.5 ps 295.4 ps
``u_symbol_builder.u_clock_gate`` (upper gate)          -80.2 ps 149.4 ps
``u_rate_matcher.u_coarse_gate``                        -79.6 ps
``u_ldpc_encoder.u_coarse_gate``                        -74.7 ps
``u_symbol_builder.u_replay_store.u_request_gate``      -72.5 ps
======================================================= ======== ===============

The launch registers of these paths are clocked at 631 to 663 ps, so each
gate loses 340 to 510 ps of the period to clock skew. The ingress feed gate
is one of the gates that the new balancing raised. Run F2 failed the same
way with nested gates. The plan calls for each upper gate's enable register
to be clocked from the gate's own input branch (an early tap), and the
tree stage moves those registers beside their gates but does not yet give
them that tap. That tap, and a bound on how far a gate may be raised
against its enable's slack, are the fixes for the next run.

Power
-----

No power figure of this run exists, since it has no final database. At
RTL, with a count of clocked register-cycles per cycle over the power
windows of the bench (a simulation count, not a power analysis), the
changes took idle load from 26.3% to 11.8% of full load and partial load
from 53.2% to 45.5%. The count leaves out the clock tree's wires and
buffers, so the measured ratios will differ.

Not run
-------

* The detailed route (stopped), the final stage, ``make signoff``,
  ``make power``, the hand-off views and the repair stage 5_3_eco.
* The ``rtl`` check ran on this run's placed netlist: 2,702 of 19,970
  registers' next states differ (run F3: 4,006 of 19,791), with 72
  registers of the RTL and 110 of the netlist without a partner. ``equiv``
  passed on the same netlist.
