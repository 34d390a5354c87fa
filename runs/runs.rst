Runs
====

Every run that decided something, newest last. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the clocks' uncertainty;
before the clock tree the clocks are ideal. Area is standard-cell area from
the placer, macros excluded.

===== ========== ============ ============ ========= ======== ========= ========== ==========================
Run   Stage      clk WNS (ps) clk TNS (ns) Hold (ps) Overflow DRC       Area (um2) Record
===== ========== ============ ============ ========= ======== ========= ========== ==========================
P1    placement  -100.9       -4.17        -1.6      n/a      n/a       14,175     p1_first_placement.rst
P2    placement  -234.5       -25.87       -1.7      n/a      n/a       14,339     p2_symbol_window.rst
P3    placement  -42.6        -0.80        -1.9      n/a      n/a       14,270     p3_within_budget.rst
P4    placement  -60.9        -3.76        -2.1      n/a      n/a       14,299     p4_reset_copy.rst
P5    placement  +2.3         0            -2.1      n/a      n/a       14,299     p5_place_repair.rst
C1    clock tree -77.6        -5.67        -122.9    n/a      n/a       16,088     c2_scan_by_clock.rst
C2    clock tree -105.7       -8.69        +7.2      n/a      n/a       15,940     c2_scan_by_clock.rst
R1    global rt. -84.6        -6.11        -1.6      0        not run   15,979     c2_scan_by_clock.rst
F1    final      -69.2        -2.61        -8.9      0        3 router  15,979     f1_first_full_pass.rst
F2    clock tree -159.7       -9.58        +6.9      n/a      n/a       15,899     f2_fixes.rst
F2    global rt. -124.7       -4.24        +7.0      0        not run   15,942     f2_fixes.rst
F2    final      -88.1        -1.98        -7.6      0        0, pass   15,942     f2_fixes.rst
T1    placement  +4.4         0            +20.9     n/a      n/a       n/a        t1_flat_gates.rst
T1    clock tree -33.8        -0.11        -29.7     n/a      n/a       16,331     t1_flat_gates.rst
T1    global rt. -44.4        -0.25        +10.0     0        not run   n/a        t1_flat_gates.rst
S1    placement  +7.7         0            +34.7     n/a      n/a       14,369     s1_scan_stitch.rst
S1    clock tree -159.8       -10.33       +8.4      n/a      n/a       15,951     s1_scan_stitch.rst
E1    eco repair -41.5        -0.17        +5.0      n/a      not run   15,949     e1_post_route_repair.rst
C3    clock tree -1,326.5     -2,857       -1,747.7  n/a      n/a       n/a        c3_flat_gates.rst
F3    placement  +8.2         0            +27.0     n/a      n/a       14,988     f3_closure.rst
F3    clock tree -53.1        -1.14        +6.9      n/a      n/a       16,191     f3_closure.rst
F3    global rt. -55.5        -0.71        +10.0     0        not run   16,228     f3_closure.rst
F3    final      -30.6        -0.08        -0.9      0        0, pass   16,228     f3_closure.rst
H1    hand-off   -30.6        n/a          -0.9      n/a      n/a       n/a        h1_handoff.rst
F4    placement  +7.8         0            +26.3     n/a      n/a       15,227     f4_coarse_gates.rst
F4    clock tree -179.5       -24.73       +8.1      n/a      n/a       16,831     f4_coarse_gates.rst
F4    global rt. -98.5        -34.17       +10.0     0        not run   16,874     f4_coarse_gates.rst
F5    clock tree -125.9       -18.51       +8.3      n/a      n/a       16,835     f5_shared_tap.rst
F5    global rt. -104.6       -12.25       +10.0     0        not run   16,869     f5_shared_tap.rst
F5    routed     -74.9        -3.13        +1.7      0        0 router  16,869     f5_shared_tap.rst
F6    clock tree -92.2        -15.45       +8.2      n/a      n/a       16,835     f6_enable_bypass.rst
F6    global rt. -95.2        -7.42        +10.0     0        not run   16,862     f6_enable_bypass.rst
F6    global rt. -49.0        -8.52        +10.0     0        not run   16,869     f6_enable_bypass.rst
F6    final      -44.6        -1.54        -4.2      0        0, pass   16,869     f6_enable_bypass.rst
F6    eco repair +5.2         0            +5.2      n/a      1,595     n/a        f6_enable_bypass.rst
F7    eco repair +5.4         0            +5.1      n/a      n/a       16,869     f7_threshold_repair.rst
F7    final      +5.7         0            +2.6      0        0, pass   16,869     f7_threshold_repair.rst
F8    clock tree -91.5        -16.59       +8.3      n/a      n/a       16,848     f8_port_leads.rst
F8    global rt. -40.6        -8.05        +10.0     0        not run   16,879     f8_port_leads.rst
F8    eco repair +5.3         0            +0.4      n/a      n/a       16,879     f8_port_leads.rst
F8    final      +5.3         0            +0.4      0        0, pass   16,879     f8_port_leads.rst
F9    clock tree -146.8       -26.24       +8.3      n/a      n/a       16,864     f9_port_window.rst
F9    global rt. -72.7        -10.73       +10.0     0        not run   16,907     f9_port_window.rst
F9    final      +12.0        0            +1.8      0        0, pass   16,907     f9_port_window.rst
F10   clock tree -176.9       -16.81       +1.4      n/a      n/a       n/a        f10_fine_gates.rst
F10   global rt. -106.5       -10.29       +10.0     0        not run   n/a        f10_fine_gates.rst
F10d  clock tree -193.6       -31.80       +3.0      n/a      n/a       n/a        f10_fine_gates.rst
F10d  global rt. -121.1       -20.11       +10.0     0        not run   n/a        f10_fine_gates.rst
F10d  final      -38.9        -0.04        +4.8      0        0, pass   16,789     f10_fine_gates.rst
F11   placement  -78.9        -0.75        +27.1     n/a      n/a       15,270     f11_function_mends.rst
F11   clock tree -151.3       -14.39       +7.9      n/a      n/a       16,760     f11_function_mends.rst
F11   global rt. -145.7       -9.62        +10.0     0        not run   16,808     f11_function_mends.rst
F11   eco repair -30.2        -0.03        +3.1      n/a      n/a       16,808     f11_function_mends.rst
F11   final      -30.2        -0.03        -6.0      0        0, pass   16,808     f11_function_mends.rst
F11b  eco repair +11.2        0            +3.1      n/a      n/a       16,808     f11b_port_flavours.rst
F11b  final      +11.2        0            -3.3      0        0, pass   16,808     f11b_port_flavours.rst
F11c  eco repair +11.2        0            +1.2      n/a      n/a       16,808     f11c_hold_leads.rst
F11c  final      +11.2        0            +1.4      0        0, pass   16,808     f11c_hold_leads.rst
===== ========== ============ ============ ========= ======== ========= ========== ==========================

The final rows' timing is the sign-off command's, with extracted
parasitics; F11's drc check passed in a sign-off run that the session's stop
ended before its clocks check, which a later partial run gave
(f11_function_mends.rst). F12, a clock ECO on F11's routed database, was
stopped in its detailed route and has no row (f12_clock_eco.rst). E1's is the repair stage's own before the detailed route, with
extracted parasitics on the nets that it left alone. F1's DRC column counts the router's markers, since no GDS was
written for the deck. F2's deck run passed. Run G1 (g1_gate_level.rst) is the sign-off tool's gate-level simulation of
the P5 netlists, 24 of 24 items passing.

Run F4's detailed route was stopped in its second pass, so it has no final
row. F6's first global-route row is without the enable bypass, the second
with it. F6's repair row is the repair stage's estimate before its route,
which was stopped at 1,595 markers. F7's repair row is the repair stage's estimate on
F6's routed database, by threshold swaps alone, which need no route. F9's final row is the second sign-off (F9b, setup margin 12 ps); the
first (F9a) missed one output by 2.7 ps. runs/f9_port_reference.rst gives the cause: the repair stage and sign-off refer the port delays to different registers. F10 has no routed row, since its
detailed route was killed for memory; F10d (same RTL, reworked tree stage) has, and its final row is its sign-off, which fails slack and clocks. F5's routed row is the final stage's own report on extracted
parasitics, since sign-off has not been run on it. Run E2 (e2_eco_routing.rst) is the two-session repair stage tried on
the global-routed database of run F3 and on a small example, not on a
routed block.
