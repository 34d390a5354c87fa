Run F1: first full pass to the final database and sign-off
=========================================================

Run F1 is the flow of commit 84187c0 (the RTL of run C2, with the scan order
by clock net) from synthesis to the final database at eight threads. It
repeats run R1 exactly up to global route, then routes in detail, fills and
extracts. ``make signoff`` then ran the sign-off command in both modes beside
the project's scan, reset and power checks.

.. image:: f1_final.png
   :width: 480

Flow
----

============ ========= ===================================================
Stage        Time (s)  Result
============ ========= ===================================================
synthesis    123       92,787 cells
placement    70        setup +2.3 ps at SS (ideal clocks)
clock tree   278       setup -105.7 ps, hold +7.2 ps
global route 377       no overflow, setup -84.6 ps, hold -1.6 ps
detail route 7,361     3 markers left after 64 iterations, 742,400 um
final        248       105,807 cells and 174,601 fill cells, no GDS
============ ========= ===================================================

A first detailed route was killed by the kernel at 27 GB when simulations
beside it took the rest of the 47 GB. The router peaks at 38 GB at eight
threads on this design, so nothing large may run beside it.

Sign-off
--------

The command's verdict was ``SIGNOFF FAIL``: 17 checks passed, 9 failed, and
``drc`` and ``lvs`` could not run. The figures went to runs/signoff.csv.

=========== ======== =========================================================
Check       Result   Cause
=========== ======== =========================================================
gatesim     20 of 24 cases limits and reset fail on the final netlist
equiv       3 of 6   clock pins of u_coded_2 and u_limit_table; scan not listed
rtl         3 of 6   the same two clock pins; scan not listed
structure   4 of 7   lockup latch, reserved outputs and unread inputs not listed
crossings   1 of 2   no [[crossing]] entry
slack       33 of 36 setup -69.2 ps at SS, hold -8.9 ps at FF
clocks      11 of 16 port register skew 71.9 ps (limit 45.2), clock slew 98.9 ps
electrical  6 of 13  scan enable slew 0.354 ns (limit 0.32), 18 unbuffered ports
routing     4 of 5   3 M4 spacing markers at stacked SRAMs
drc, lvs    error    no GDS
ir          pass     2.49% (17.45 mV) with the bumps as sources and SRAM powers
power       pass     78.38 mW on the bench workload, 43.40 mW of it in SRAMs
=========== ======== =========================================================

The project's own checks on the same database:

=================================== ===========================================
Check                               Result
=================================== ===========================================
scan shift (``make scan-sim``)      pass, 12 chains, 18,577 scan flops
reset X check (``make xsim``)       pass, 7 control outputs known after reset
full load, standard cells           34.47 mW (clock 15.84 mW), TT, extracted
partial load                        22.01 mW, 63.9% of full, fails 40%
idle                                4.25 mW, 12.3% of full, passes 15%
SLVT share                          0 of 105,807 cells
utilisation                         54.2% against 48% planned
encoder lanes 2 to 7 at Zc 96       0 output toggles (row R12 passes), but 48
                                    gated clock pulses (fails)
=================================== ===========================================

Causes and fixes
----------------

The equivalence check found the SRAM clock pins of u_coded_2 and
u_limit_table on other units' gated trees::

  fail macros: 2 of 1139 macro inputs differ from the synthesised netlist:
  u_rate_matcher.u_coded_2.u_ram/clk, u_congestion_limiter.u_limit_table.u_ram/clk

flow/cts.tcl hung each SRAM on the nearest register leaf whatever its root,
and the limit table then took a clock that stops with another unit, which is
why the limits case fails at gate level. A leaf now qualifies only when its
buffer chain leads back to the SRAM's own clock net.

The GDS step printed nothing and left no file. KLayout read the kit's GDS
libraries, whose unused cells became extra top cells, and the script's
``SystemExit`` ended KLayout with status 0. The script now prunes the unused
cells and raises an error on failure.

The three routing markers are each an SRAM's ``rdata[0]`` pin on the edge
that abuts the next SRAM of its stack::

  Metal Spacing M4: inst:u_ldpc_encoder.u_info_hi.u_ram and
  u_ldpc_encoder.u_info_lo.ram_rdata[0] at 35.392 123.864 um

Stacked SRAMs now keep 0.96 um apart, 20 M4 tracks. Every port now gets a
BUFx4 at placement, and scan enable leaves are BUFx6f. The structure and
crossing entries were added to signoff/havant_sltx.toml and both checks pass
on the F1 database with them (``--only structure,crossings``).

The power check found the encoder's fine gates of lanes 2 to 7 pulsing at
every TB for a flush. The RTL now clears a slice only when a new TB stops it,
and ``make gating`` counts those pulses on the RTL bench (60 in the partial
case before, 0 after).

Not fixed
---------

Setup, port skew and partial-load power share one cause: clock gates nested
up to three deep give a mean insertion delay of 611 ps at SS, 5% derates on
that path cost the branches about 60 ps against each other, and the delay
buffers that balance the tree draw 15.8 mW of the 34.5 mW at full load. At
partial load the coarse gates stay open, so 11.7 mW of clock power remains.
Hold misses by 8.9 ps on scan shift paths at FF.
