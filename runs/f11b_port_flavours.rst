Run F11b: port registers by clock-buffer flavour on F11's routed database
=========================================================================

Run F11b is the repair and final stages of commit 1b0de10 on run F11's
routed database (``make final`` at twelve threads; stages 1 to 5_2 are
F11's, runs/f11_function_mends.rst, with their stamps written again as
runs/f12_clock_eco.rst says). No cell moves and no wire changes: every edit
is a threshold-flavour swap.

The repair stage's new first step takes the clock path of the worst port
register, from the root down, and gives each buffer the next faster flavour
where that lowers the worst port offset either way, until no port register
of the clock is later than ``ECO_PORT_TARGET_PS`` (35 ps) after the mean.
F11's late port registers all hang below the 20 BUFx16f delay buffers at
the root of the free branch (runs/f12_clock_eco.rst), so speeding that
chain moves the whole free branch, 387 registers of 19,809, earlier.

F11b's layout is F11's: every edit is a threshold-flavour swap, which moves
no cell and no wire.

.. image:: f11_final.png
   :width: 480

Repair stage
------------

=============================== ==========================================
Step                            Result (stage's own timing, extracted)
=============================== ==========================================
routed (F11)                    setup -99.5 ps (85 endpoints), hold at FF
                                -4.3 ps (2); port registers worst +75.2 ps
                                from a mean of 528.2 ps
clock buffers                   13 swaps L to SL (``delaybuf_157_clk`` to
                                ``delaybuf_169_clk``, 13 of the 20 at the
                                free branch's root), worst port offset +34.9
                                ps (``u_rate_matcher.g_reader[2]`` ring
                                word, behind a gate); setup -58.1 ps (62
                                endpoints), hold -4.3 ps
setup (R to L, then L to SL)    +11.2 ps at SS, no endpoint below 0
slew                            3 drivers swapped, none over 310.4 ps
hold (to slower flavours)       56 swaps kept; +3.1 ps at FF, +3.9 ps at SS,
                                both modes
all                             218 swaps (135 R to L, 28 L to SL, 55 L to
                                R), 109,825 routed nets keep their wires,
                                1,168 s
=============================== ==========================================

A hold margin of 15 ps (commit af60ede, after F11's sign-off read its
tb_tvalid paths 9.1 ps worse than the stage) kept the hold pass in its first
round for 50 minutes, and the stage was stopped and run again at 8 ps.

Final stage and sign-off
------------------------

The final stage (1,099 s) reported setup +11.2 ps and hold +0.8 ps,
109,857 cells, mean insertion 527.6 ps at SS, 0 of 656 port registers over
45.2 ps (worst +35.5 ps), and the same 14 clock-gate pins over 60 ps at TT
as F11 (worst 129.1 ps; sign-off's bar covers registers' clock pins).

``make signoff`` (the sign-off command 1.6d beside the project's checks):

::

   SIGNOFF OPEN havant_sltx (not signed off): 25 passed; open: rtl, slack, clocks
   OPEN  slack   hold/func/FF and hold/shift/FF: -0.003327 ns, tb_tvalid to u_tb_ingress.tready_q$_SDFF_PN0_/D; 2 endpoints
   OPEN  clocks  port_skew/func/FF/clk: 0.052586 ns (at most 0.04521), u_tb_ingress.tready_q$_SDFF_PN0_/CLK; 7 of 656 port registers over
   OPEN  rtl     registers: 2710 of 20000 registers' next states differ from the RTL ('tool:' row)

=========================== ===============================================
Figure                      F11b sign-off
=========================== ===============================================
setup at SS                 +11.2 ps (func), +681.3 ps (shift)
hold at FF                  -3.3 ps on 2 endpoints, both modes
port offset, clk            +36.8 ps at SS, +44.6 ps at TT, +52.6 ps at FF
                            (7 over 45.2 ps at FF)
register clock slew at TT   51.4 ps
IR drop                     2.45% (VSS), 2.43% (VDD)
coverage                    99.22% lines, 98.14% branches
DRC, LVS, routing           pass
=========================== ===============================================

The project's checks: ``make scan-sim`` passed (12 chains, 19,907 flops),
``make xsim`` passed (7 control outputs known), ``make rtl-equiv`` proved
its seven units, and ``make power`` failed on the partial-load ratio alone:
full 21.62 mW, partial 9.76 mW (45.1%, at most 40%), idle 3.07 mW (14.2%),
SLVT 28 of 109,857 cells.

The hold misses are the input paths from ``tb_tvalid`` that failed on F11.
The capture register's clock came only 10 ps earlier at FF (SL and L differ
less there than at SS), while the setup pass, after the capture clock moved
about 40 ps earlier at SS, took two hold buffers and the AO32 of the path
from R to L; the stage still read +3.1 ps, since its port reference differs
from sign-off's at FF (runs/f9_port_reference.rst). The port offset at FF
fails for the same reason as the hold: the flavour step judges offsets at
SS alone.
