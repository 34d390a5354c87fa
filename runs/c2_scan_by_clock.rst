Runs C1 and C2: clock tree on the final RTL, scan order by clock net
===================================================================

Both runs build the clock tree on the same placed netlist (run P5's RTL and
floorplan) with ``flow/cts.tcl``: SRAM clock pins off the net during the
build, BUFx12 leaves and a BUFx16f root, the SDC sourced again with
propagated clocks, bounded setup repair and hold repair at a margin of 10 ps.
C1 keeps the scan chains as they were stitched by location alone. C2 stitches
each location strip net by net, so that consecutive flops share a clock net.

Findings in C1
--------------

The tree builder balances every gated branch against the deepest one, which
has three clock gates in series in the LDPC encoder. Flops at the root get 22
delay buffers ahead of their tree (``delaybuf_164_clk`` to ``delaybuf_185_clk``)
and every register reads 650 to 815 ps of insertion delay at SS. The clock
gates themselves sit near the root, so an enable path has the period less the
depth of the tree below its gate::

  709.8 ^ u_rate_matcher.u_gate_unit.reset_hold_reg/CLK (SDFHx3_ASAP7_75t_L)
  998.6 ^ u_rate_matcher.u_gate_unit.u_icg/ENA (ICGx1_ASAP7_75t_R)
 1031.5 ^ u_rate_matcher.u_gate_unit.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -77.6   slack (VIOLATED)

With 5% derates on 700 ps of clock path, branches that part near the root
lose about 60 ps to each other, and location-only scan order crossed between
branches at 8,221 of 18,564 shift paths. Hold repair inserted 4,981 buffers
and stopped with RSZ-0064 at -122.9 ps (``u_ahb_bridge.reg_addr[7]_reg/SI``
from ``scan_in[10]``, then SRAM write data and ``beat_rssi`` registers).

Fix and result
--------------

``flow/scan_stitch.py`` now orders each strip by clock net, nets by their
centres, then serpentine inside a net. Crossings between clock nets fell to
462. The enable paths and the insertion delay are not fixed by this.

===== ======================== ============ ============ ========= ============= ==========
Run   Scan hops across nets    clk WNS (ps) clk TNS (ns) Hold (ps) Hold buffers  Area (um2)
===== ======================== ============ ============ ========= ============= ==========
C1    8,221                    -77.6        -5.67        -122.9    4,981         16,088
C2    462                      -105.7       -8.69        +7.2      7,631         15,940
===== ======================== ============ ============ ========= ============= ==========

Global route of C2 (run R1) gave no overflow on any layer (M2 41%, M3 35%,
M4 24% of resources), setup -84.6 ps at SS with 557 failing endpoints
(-6.11 ns), and hold -1.6 ps after 502 more hold buffers. Detailed routing of
that database was started and had not finished when this record was written,
so no DRC count, GDS or sign-off verdict exists for it.

Next
----

The clock structure, not sizing, limits setup and hold. The three-level gate
nesting in the encoder sets the whole tree's depth: enables that reach each
gate directly from the root clock, and clock gates of higher drive, would
shorten it. Neither has been tried.
