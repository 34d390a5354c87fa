E1: post-route repair on F2's routed database
=============================================

Stage 5_3_eco (``flow/eco.tcl``, commit 35f9066) was tried on a copy of run
F2's ``5_2_route.odb``, with F2's final SPEF, which was extracted from the
same routing, in place of the stage's own extraction. ``flow/extract.tcl``,
run on its own on the same database, wrote a SPEF that differs from F2's in
its date line alone, in 62 s and 0.85 GB. The trial ran in two sessions: the
repair up to the incremental global route at two threads, written to a
scratch database, and then the detailed route at four.

Cause
-----

F2 missed setup at SS by 88.1 ps on 141 endpoints, worst at the enable of
``u_rate_matcher.u_gate_unit.u_icg``, and hold at FF by 7.6 ps on 17 scan
shift paths, in both modes. The flow's last repair ran at global route, on
estimated parasitics.

Fix
---

The stage reads the routed database with both modes in one session (the
slow and fast scenes of ``func`` and ``shift``) and the extracted SPEF for
each scene. It repairs setup by sizing and threshold swaps, and hold in both
modes at once, with margins of 5 ps each. The stage's timing equalled
sign-off's to 0.1 ps before repair, which is why the margins are small. Only
new and resized cells are then legalised, the changed nets lose their wires,
and the incremental global route and the detailed route follow.

Figures at the stage's start, against sign-off's of F2:

============== ======================== ========================
Check          Stage 5_3_eco            Sign-off, F2
============== ======================== ========================
setup, SS      -88.1 ps, 142 endpoints, -88.1 ps, 141 endpoints,
               -2.00 ns                 -1.98 ns
hold, FF       -7.6 ps, 17 endpoints,   -7.6 ps, 17 endpoints,
               -37.4 ps                 -35.9 ps
shift hold, FF -7.6 ps, 17 endpoints    -7.6 ps, 17 endpoints
============== ======================== ========================

::

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
   [INFO RSZ-0094] Found 220 endpoints with setup violations.
       final |  0 |  155 |  0 |  0 |  0 |  +0.0% |  -41.537 | -163780.3 | -76.1 |  5 | u_rate_matcher.u_gate_unit.u_icg/ENA
   [INFO RSZ-0051] Resized 155 instances: 42 up, 0 up match, 0 down, 113 VT
   [INFO RSZ-0046] Found 129 endpoints with hold violations.
       final |  0 |  80 |  0 |  +0.0% |  5.014 |  0.000 | u_ldpc_encoder.stage_shift_parts[60]_reg/SI
   [INFO RSZ-0032] Inserted 80 hold buffers.
   eco: 80 cells added, 135 resized, 0 removed

After repair, with extracted parasitics on the unchanged nets and placement
estimates on the changed ones:

============ ===== ================================ ===============================
Mode         Scene Before                           After repair
============ ===== ================================ ===============================
func         SS    setup -88.1 ps, TNS -2001.1 ps,  setup -41.5 ps, TNS -166.7 ps,
                   142 endpoints; hold +11.1 ps     10 endpoints; hold +11.1 ps
func         FF    setup +175.6 ps; hold -7.6 ps,   setup +175.6 ps; hold +5.0 ps
                   TNS -37.4 ps, 17 endpoints
shift        SS    setup +694.2 ps; hold +11.1 ps   setup +694.2 ps; hold +11.1 ps
shift        FF    setup +799.6 ps; hold -7.6 ps,   setup +799.6 ps; hold +5.0 ps
                   TNS -37.4 ps, 17 endpoints
============ ===== ================================ ===============================

Legalisation moved the 215 new and resized cells by 30.8 um in all (1.9 um
at most), and every other cell stayed put.

======================================= =========================
Step                                    Time
======================================= =========================
read, both modes' SDC                   116 s
global route, SPEF for four scenes,     186 s
timing
record of cells and pins                36 s
setup repair                            88 s
hold repair                             32 s
legalisation, incremental global route  18 s
detailed route, first iteration to 10%  198 s (stopped)
======================================= =========================

The repair took 485 s in all. The resizer reports 155 resized instances,
of which 135 end on a cell other than their first. The committed script,
cut before its detailed route, gave the same figures in a second run
(466 s) and left 465 nets without wires for the router.

What failed
-----------

Three tool traps were met on the way, and the stage works round each:

* Scenes of a second mode that are defined before the first mode's SDC
  make OpenSTA crash at the first timing update
  (``enqueueRefPinInputDelays``), and scenes defined after the wire
  parasitics are set up make ``estimate_parasitics`` abort on an index past
  its per-scene table. The stage defines them between the two.
* Without a global route in the session, the resizer crashed on its first
  change (``GlobalRouter::addDirtyNet``). With one, every move that rebuilds
  a net stopped with RSZ-0074 on a hold buffer's net whose route reaches one
  of its two pins, so setup repair only sizes and swaps thresholds.
* ``estimate_parasitics -global_routing`` aborts on this database, so
  changed nets are estimated from placement.

The detailed route was stopped 3 min 18 s into its first iteration, at 10%
(17.3 GB by the router's count, 18.4 GB resident), because it was over this
trial's 12 GB budget. It works through the whole die in that iteration as a
full route does (F2's took 13.6 GB at 10% with twelve threads), so at four
threads the iteration alone would take about 33 minutes. The routed result,
the after-route figures and the DRT-1231 retry were therefore not seen, nor
was the stage run as one session under make. The script's last part (fill,
supplies, placement check, database, second extraction and figures) ran on
the repaired database without the route, in 291 s. Its figures are no
result, since the 465 changed nets had no wires.
