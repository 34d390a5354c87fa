Run F12: clock ECO on F11's routed database (stopped)
=====================================================

Run F12 is the clock ECO stage of commit 984d008 (flow/clock_eco.tcl,
``make clock-eco``) on run F11's routed database, at twelve threads. It was
stopped in its detailed route, and its database was not written. The
default flow leaves the stage out since commit af60ede (``ECO_SOURCE`` =
5_2_route).

Cause on F11
------------

Sign-off's clocks check on F11 failed on port skew alone: 15 of 656 port
registers over 45.2 ps at SS, worst ``u_tb_ingress.tready_q`` at +74.7 ps.
The flow's clock report on the final database (mean 528.2 ps at SS) gives
the same registers:

========================================= ================ ==================================
Registers                                 Offset (ps)      Clock path
========================================= ================ ==================================
``u_tb_ingress`` (9: tready_q, desc_open, +61.0 to +75.2   lead buffers clkbuf_own_45 to 52
desc_pending, expect_start, fire_q,                        on trunk net
head_valid, lim_pending, spare_valid),                     ``clknet_1_0_0_clk_regs``
``u_congestion_limiter`` lim_word_taken
``u_congestion_limiter`` (lim_valid,      +51.4 to +68.9   lead buffers clkbuf_own_39 to 44
beat_valid, ready_q, slot_clk_en),                         on trunk net
``u_ahb_bridge.reg_addr[7]``,                              ``clknet_1_1_0_clk_regs``
``u_core_reset.u_sync.q``
========================================= ================ ==================================

Both trunk nets lie below the 20 BUFx16f delay buffers at the root of the
free branch (``delaybuf_157_clk`` to ``delaybuf_175_clk``, 57 to 420 ps at
SS). Each round of the tree stage's port balance gave a late register a new
lead buffer and left the old one on the trunk without a load: 27 such idle
buffers stood on the two trunk nets, which carried 21 and 27 loads and 139
and 189 um of wire. The lead buffers took 65 to 90 ps from the trunk's
driver to their output, most of it on the loaded trunk net (``clkbuf_own_44``:
73.6 ps, then 5.8 ps on 53 um to its register).

The free branch's own leaves arrive 90 to 150 ps after the mean (387
registers on 49 leaf nets), so no leaf near the late registers could take
them. The 14 clock pins over 60 ps at TT in the flow's report are the
gates of the rate-match set-up entries on ``clknet_3_0_0_u_rate_matcher.coarse_clk``,
55 um from their driver; sign-off's slew bar covers registers' clock pins,
where F11 read 51.4 ps.

Edits and estimate
------------------

The stage removes the idle lead buffers, and gives each cluster of late
port registers (30 um across) a branch of its own: a BUFx16f beside the
driver of a net above the trunk feeds a BUFx16f at the cluster, which clocks
the registers; their lead buffers go. ``CLOCK_ECO_PREDICT=1`` prints the
offsets that placement-based parasitics give before and after the edits,
added to the offsets of the extracted parasitics:

============================== ===========================================
Variant                        Estimate
============================== ===========================================
one root for all clusters,     root drives 277 ps of slew at TT; the tb
tapped above the trunk driver  group stays at +72 to +80 ps
one root a cluster, net above  9 port registers over 35 ps (tb group +43.6
the trunk driver (1 level)     to +47.2 ps)
one root a cluster, net two    none over 35 ps: -26.7 ps (reset
levels up (``clk_regs``)       synchroniser) to +21.5 ps; roots drive up to
                               107 ps of slew to the cluster buffers, the
                               cluster buffers at most 18.5 ps
============================== ===========================================

The last variant was run: 27 idle buffers removed, 12 buffers added (6
cluster pairs), 16.3 um of legalisation in all, every other cell locked.

Route
-----

The router reroutes every net that has route guides, and F11's routed
database keeps the guides of all its 109,825 routed nets.

* First try, every guide kept: track assignment took 567,105 vertical wires
  as in F11's full route, and the first pass held 36.0 GB at 20%, against
  24.4 GB in F11's full route (peak 41.7 GB of the machine's 47). It was
  stopped before it could run out of memory.
* Second try, guides only on the 15 nets whose pins changed: track
  assignment took 178 wires, but the first pass still visited the whole die
  (36 min 29 s, peak 43.1 GB) and ended with 1,737 markers (M1 and M2
  metal spacing 1,567, shorts 85, the rest cut spacing and end-of-line), the
  wire length at 797,614 um against F11's 797,777 um. The second pass had
  1,706 markers at 30% after 10 minutes and was stopped.

The marker report is written only at the end of the route, so the nets and
places of the markers were not read. Not known: whether the markers lie on
the 15 rerouted nets or on nets without guides that the router could not
rip up.

Build folder
------------

Commit 024d0f2 changed design.json's list of bench runs after F11 had
started, and design.json is an input of the synthesis stage's key, so every
stamp of F11's build was stale against later commits, although no stage's
real input changed (the RTL, constraints and flow scripts of stages 1 to
5_2 are equal between 1aef57a and af60ede). The stamps of stages 3_1 to
5_2 were written again with the keys that make's own key commands give on
af60ede's tree, so that ``make`` starts from F11's routed database. The
databases were not touched.
