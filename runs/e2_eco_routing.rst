E2: routing of the post-route repair
====================================

Stage 5_3_eco repairs the routed block on its extracted parasitics and routes
the nets that the repair changes. On run F3 its repair worked, but its
detailed route went over the whole die (1,822 markers after the first pass,
1,638 in the second, 45 GB, stopped after 35 minutes), while a full route of
the block takes 74 minutes at twelve threads.

Cause
-----

The detailed router treats a database with routed nets as an incremental
job. Its first three passes route only the nets without wires and keep the
others, but each of them still covers the whole die, and every worker reads,
costs and checks all the wires in its area. The routed wires also come back
with a few markers that the router's own last pass did not report, and the
incremental passes cannot remove them, since they rip up no routed net. A
detailed route of the unchanged routed database of the ORFS gcd example
(ASAP7, 431 routed nets) shows both:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

Each of the three incremental passes took 13 to 14 s, against 29 s for the
first pass of the full route. The full global route that the stage ran first
was not the cause: with and without it the same nets were routed and the
markers were the same, since the global router routes no net that has
wires.

Fix
---

The stage runs in two sessions. The first repairs, places the new and
resized cells, takes the wires off the changed nets, runs the incremental
global route for them and pin access for every cell, and lists the routed
nets that lie farther than ``ECO_ROUTE_REACH_UM`` (15 um) from every net to
route. The second holds those nets out of the detailed router (special,
without guides, their wires detached), routes with the stored pin access,
and puts them back with their wires and guides. The router then works only
where the repair changed something. The full global route is gone, since
``global_route -start_incremental`` alone sets up the global router for the
resizer.

The first session also repairs slew and capacitance with a margin of 10%,
and puts a buffer (``ECO_HOLD_BUFFER``) in front of each hold endpoint that
repair leaves, where setup keeps 40 ps. The fill of the routed database
stays wherever the moved cells leave it free, and new fill closes the rest.
The stage fails if the detailed route leaves a marker.

Results
-------

On the gcd example, with a hold margin of 34 ps to force changes:

==================================== ===================================
Figure                               gcd
==================================== ===================================
cells added, resized                 1, 2
nets routed                          7
routed nets held out                 150 of 425
markers after passes 0 to 3          4, 4, 4, 0
detailed route                       47 s at two threads
held nets                            unchanged (wire length and count)
fill cells kept, replaced            259, 5
``check_drc`` of the result          5 markers, as on the routed database
==================================== ===================================

No routed database of the block was available for this record: the rebuild
of F3 was stopped after its global route. Both sessions ran on F3's
global-routed database (5_1_grt.odb, no detailed wires), read in place of
the routed one, at four threads, with parasitics estimated from placement.
Those estimates put hold at FF at -25.9 ps on 434 endpoints, so the repair
was far larger than on a routed block.

============================== ========================================
Step                           5_1_grt, four threads
============================== ========================================
repair                         1,037 cells added (1,036 hold buffers),
                               11 resized, slew misses 5 to 1
hold at FF, both modes         -25.9 ps (434 endpoints) to +5.0 ps
setup at SS                    -44.0 ps (5 endpoints) to -44.0 ps (16)
pin access, whole block        80 s, 4.5 GB
list of held nets              30 s
nets routed                    2,124 (every other net held out)
detailed route, pass 0         13 min 38 s, 54 markers
detailed route, pass 1         16 min 37 s, 0 markers
detailed route in all          30 min 16 s, peak 18.6 GB
held nets back                 19 s for 104,085 nets
============================== ========================================

Since the database has no detailed wires, no net had routing of its own,
so the router took the job as a full route: passes 1 and 2 ripped up and
routed again every net in the workers of the whole die, and pass 1 took
longer than pass 0. On a routed block those passes keep the routed nets.
The timing after this route is no result, since the held nets had no wires
to extract. Pass 0 alone, 13.6 minutes at four threads for 2,124 nets
spread over the die, shows the cost of one pass over the whole die with
few nets in it.

What failed or was not checked
------------------------------

* The second session has not run on a routed database of the block, so its
  time, its markers and the figures after routing are not known. The
  Makefile still builds ``final`` from 5_2_route.odb.
* Every pass of the detailed router that rips up all nets (passes 0 to 2,
  17, 25, 33, 41, 49 and 57 of its schedule) covers the whole die. Running
  the router step by step (``detailed_route -single_step_dr``, then
  ``drt::step_dr``) with one such pass and marker passes after it would
  remove the others, and has not been tried.
* When the changes spread over the die, nearly every routed net is in reach
  of the router, and the route is as slow as before (on 5_1_grt, 2,095 nets
  to route left 102,092 routed nets in reach).
* A held net is invisible to the router. A short between it and a net that
  the router moves beyond the reach would not be reported by the stage,
  only by the routing check of sign-off.
* ``repair_design`` leaves slew misses on clock nets alone (one clock
  buffer input at 322 ps on 5_1_grt), and clock pin slew at TT is not
  measured in the stage.
