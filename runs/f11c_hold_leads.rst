Run F11c: routed port reference and hold by clock lead on F11's routed database
===============================================================================

Run F11c is the repair and final stages of commit 8169de9 on run F11's
routed database (``make eco`` at eight threads, ``make final`` and ``make
signoff`` at twelve; stages 1 to 5_2 are F11's, runs/f11_function_mends.rst).
Every edit is a threshold-flavour swap, so the layout is F11's:

.. image:: f11_final.png
   :width: 480

Cause of F11b's hold miss
-------------------------

Run F11b missed hold at FF by 3.3 ps on ``tb_tvalid`` into
``u_tb_ingress.tready_q`` and ``desc_open``, where its repair stage read
+3.1 ps. OpenROAD sessions with SS and FF and the SL views, on F11b's
repaired database (``5_3_eco.odb`` with F11's extracted SPEF) and on its
final database (``6_final.odb`` with its own SPEF), gave:

=================================================== =====================
Session                                             tb_tvalid to tready_q
                                                    hold at FF
=================================================== =====================
SDC before the SPEF, as the repair stage read it    +5.0 ps
(``5_3_eco.odb``)
SPEF before the SDC (``6_final.odb``, reference
``u_ldpc_encoder.u_info_hi.ram_wdata[37]``, 270.2   -3.1 ps
ps at FF)
sign-off 1.6d (reference ``rdata[37]``, 269.9 ps)   -3.3 ps
=================================================== =====================

The SDC helper picks the port reference register from the clock arrivals
that it sees when the SDC is read (runs/f9_port_reference.rst). With the
routed parasitics read first, the stage's reference lies within 0.3 ps of
sign-off's at FF.

The stage's hold pass could not mend the path: setup at SS through its data
cells (shared with ``u_core_reset.u_sync.q`` into the same registers) held
every slower flavour. The capture register's lead, ``clkbuf_own_52``, took
70 ps at FF, most of it on the loaded trunk net ``clknet_1_0_0_clk_regs``.

Flavours on the free branch at FF
---------------------------------

The same session took the clock path of ``tready_q`` from the root down,
each L cell to SL in turn (cumulative):

=========================== ============ ============ ============ ==========
Swap                        tready_q at  worst setup  worst hold   tready_q
                            FF (offset)  at SS        at SS        hold at FF
=========================== ============ ============ ============ ==========
none (F11b)                 +50.1 ps     +11.2 ps     +3.9 ps      +5.0 ps
``delaybuf_170_clk``        +49.5        +10.0        +1.4         +5.7
``delaybuf_171`` to ``175`` +46.4        -2.7         -11.3        +9.4
``clkbuf_regs_0_clk``,      +42.9        -15.8        -17.1        +13.5
``clkbuf_0_clk_regs``,
``clkbuf_1_0_0_clk_regs``
``clkbuf_own_52``           below +41.9  -15.8        -17.1        +17.5
=========================== ============ ============ ============ ==========

The offsets are the session's early arrivals at FF, which read about 2.5 ps
less than sign-off's (+52.6 ps). A swap on the shared path gains 0.6 ps of
offset at FF and costs 1.2 to 2.6 ps of setup slack and 2.5 ps of hold slack
at SS, because SL and L differ much less at FF. The register's own lead alone gains 4.0 ps of hold at FF and
moves no other register.

Changes (commit 8169de9)
------------------------

* Each mode of the repair stage reads the routed SPEF before its SDC.
* After the hold pass, a register still under the hold margin whose clock
  buffer reaches at most ``ECO_LEAD_LOADS`` (4) register clock pins and
  nothing else takes that buffer's next faster flavour, where the endpoint
  gains, setup through and hold from the buffer's registers keep their
  margins, and no port register passes ``ECO_PORT_TARGET_PS`` at SS.

Repair stage
------------

=============================== ==========================================
Step                            Result (stage's own timing, extracted)
=============================== ==========================================
routed (F11)                    setup -99.5 ps (69 endpoints), hold at FF
                                -4.6 ps (9)
clock buffers                   13 swaps L to SL, as in F11b; worst port
                                offset +34.9 ps at SS
setup                           +11.2 ps at SS
slew                            3 drivers swapped
hold (to slower flavours)       111 swaps kept, 52 undone; -0.1 ps at FF
hold by clock lead              5 leads L to SL: ``clkbuf_own_52``
                                (tready_q, -0.1 to +4.0 ps),
                                ``clkbuf_own_8`` (``u_coded_2`` address),
                                ``clkbuf_own_50``, ``_51``, ``_47``
                                (lim_pending, spare_valid, expect_start)
all                             270 swaps (126 R to L, 33 L to SL, 111 L
                                to R); setup +11.2 ps, hold +1.2 ps at FF,
                                +3.9 ps at SS, both modes; 109,825 routed
                                nets keep their wires; 1,114 s
=============================== ==========================================

Final stage and sign-off
------------------------

The final stage (849 s) gave 109,857 cells, mean insertion 527.6 ps at SS
and 0 of 656 port registers over 45.2 ps at SS (worst +35.5 ps). Its own
slack report read setup -1.8 ps on ``re_tready`` into ``re_tdata[23]``,
because it read its SDC before the parasitics; sign-off reads that path at
+12.0 ps. Commit fb9c168 moves the SDC after the extraction, and the stage
run again (934 s) wrote the same ``6_final.odb`` and ``6_final.v`` (equal
checksums; the GDS's checksum differs, and the earlier GDS was not kept for
a comparison) and reports setup +11.2 ps and hold +2.7 ps.

``make signoff`` (sign-off command 1.6d beside the project's checks) first
gave ``SIGNOFF FAIL``: 25 checks passed, rtl and clocks open, and slack
failed only because its pending row had nothing left under it. With the row
removed, ``signoff run --only slack,clocks`` gave slack pass and clocks
open. ``make signoff`` on the build with the final stage of fb9c168 gave
the same figures:

::

   SIGNOFF OPEN havant_sltx (not signed off): 26 passed; open: rtl, clocks
   OPEN  clocks  port_skew/func/FF/clk: 0.050576 ns (at most 0.04521), u_tb_ingress.head_valid$_SDFFE_PN0P_/CLK; 7 of 656 port registers over
   OPEN  rtl     registers: 2710 of 20000 registers' next states differ from the RTL ('tool:' row)

=========================== ===============================================
Figure                      F11c sign-off
=========================== ===============================================
setup at SS                 +11.2 ps (func, u_core_reset.u_sync.q into the
                            symbol builder's gate), +681.3 ps (shift)
hold at FF                  +1.4 ps (tb_tvalid to desc_open), both modes
port offset, clk            +36.2 ps at SS, +42.4 ps at TT, +50.6 ps at FF
                            (``head_valid``; 7 of 656 over 45.2 ps at FF)
register clock slew at TT   51.4 ps
IR drop                     2.45% (VSS), 2.43% (VDD)
coverage                    99.22% lines, 98.14% branches
DRC, LVS, routing, gatesim  pass
=========================== ===============================================

The project's checks: ``make scan-sim`` passed (12 chains, 19,907 flops),
``make xsim`` passed (7 control outputs known), ``make rtl-equiv`` proved
its seven units, and ``make power`` failed on the partial-load ratio alone:
full 21.65 mW, partial 9.78 mW (45.2%, at most 40%), idle 3.09 mW (14.3%),
SLVT 33 of 109,857 cells.

The port offset at FF stays open. The hold step's four leads in
``u_tb_ingress`` moved those registers earlier, and the worst went from
+52.6 ps (``tready_q``, F11b) to +50.6 ps at ``head_valid``, whose lead the
step did not swap.
