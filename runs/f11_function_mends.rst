Run F11: function and reset mends, laid out from synthesis
==========================================================

Run F11 is the flow of commit 1aef57a at twelve threads, from synthesis to
sign-off in an empty build folder. Its RTL mends six defects that a run at
the ports found against TS 38.211, TS 38.212 and the specification, and its
constraints time ``hresetn`` as an ``hclk`` input. The changes reach the
rate matcher's set-up divider and readers, the symbol builder, the limiter
and two ready ports, which no threshold swap or metal change on run F9's
layout can give, so the block was laid out again and no ECO was made.
Later commits change the bench, its cases, documents and the sign-off
configuration, none of which is an input of a flow stage.

================================== =========================================
Defect                             Mend
================================== =========================================
SL-SCH scrambled with c(M_SCI2 +   the symbol builder no longer steps the
j), where TS 38.211 clause         data sequence M_SCI2 bits on before the
8.3.1.1 gives c(j)                 slot; model and plan read the same
RE port idle for a cycle when a    the reader drops a one-bit chunk with the
straddling pair emptied a one-bit  pair that empties it, from a flag kept
chunk (999 beats a thousand        with each ring word
cycles)
CBR_STATUS showed a new range with range, busy count and CR are written in
the busy count of the close before one cycle at the end of the CR division
E of 2^18 bits or more taken       E reaches the set-up divider with 19 bits,
modulo 2^18                        and its long divisions take 19 steps
code blocks of E = 0 or Qm hung    such a code block ends in a cycle of its
the block                          own, and the readers start at the first
                                   block with bits
``sci_tready`` and ``rssi_tready`` both gated with the synchronised reset,
high on the edge at which their    as ``tb_tready`` is
logic resets
``hresetn`` timed only under an    input delay of the ``ahb_`` budget on
asynchronous bound, although the   ``hclk`` with setup and hold, the bound
bridge takes it on ``hclk``        kept only into its own synchroniser
================================== =========================================

Each bench test was seen to fail with its own mend taken out of the RTL and
every other mend in place (Verilator, ``PARITY_ROWS`` 1, bench and cases of
commit 024d0f2):

=============================== ==========================================
Mend taken out                  Run and result
=============================== ==========================================
E of 19 bits                    ``case=basic``: RE beat 2592 wrong, the
                                first SL-SCH RE of the E = 262,400 block
one-bit chunk                   ``case=workload``: bench passes, lowest
                                slot 999 beats a thousand cycles, which
                                fails the sign-off goal and ``make
                                bench-rows``
E = 0 or Qm                     ``case=coding``: time-out after RE beat
                                32,195 of 52,416
status write                    ``case=tags +test=cbr_reads``: CBR_STATUS
                                after S-RSSI slot 2 read 00000000,
                                00000001, 00000301
ready gating                    ``case=reset``: a tready high at edge 3 of
                                ``rst_n`` low (``rssi_tready``)
scrambling                      every case with a TB (``case=basic`` at
                                its first SL-SCH RE)
=============================== ==========================================

All twelve runs pass at ``PARITY_ROWS`` 1 (sign-off ``bench``) and 3
(``make bench-rows``), with 1000 beats a thousand cycles in every slot.

Flow
----

============ ========= =====================================================
Stage        Time (s)  Result
============ ========= =====================================================
synthesis    396       98,764 cells, 13,818 um2 without macros
floorplan              51.03% of the core at the floorplan (target 48%
                       within 3 points: open row floorplan_utilisation)
placement    508, 200  setup -78.9 ps, TNS -0.75 ns, 14 endpoints (the
                       sci1 and sci2 stream windows of the symbol builder),
                       hold +27.1 ps
clock tree   2,262     setup -151.3 ps, TNS -14.4 ns, 697 endpoints, hold
                       +7.9 ps; mean insertion 554.0 ps, 14 of 656 port
                       registers over 45.2 ps (worst +67.6 ps), 20 clock
                       pins over 60 ps at TT (estimate)
global route 893       69 enable pins bypassed; no overflow (M2 52.3%),
                       setup -145.7 ps, TNS -9.6 ns, 799 endpoints, hold
                       +10.0 ps
detail route 8,570     0 markers after seven passes (34,449, 4,272, 2,878,
                       81, 3, 3, 0), 797,777 um, 1,227,694 vias, peak
                       41.7 GB
repair       1,346     routed: setup -99.5 ps (85 endpoints), hold at FF
                       -4.3 ps; repaired: setup -30.2 ps (1 endpoint), hold
                       +3.1 ps in both modes, no slew miss; 237 swaps (119 R
                       to L, 78 L to R, 39 L to SL, 1 R to SL), every routed
                       net keeps its wire
final        1,255     setup -30.2 ps (1 endpoint), hold +0.8 ps, 109,857
                       cells; mean insertion 528.2 ps, 14 of 656 port
                       registers over 45.2 ps (worst +75.2 ps), 14 clock
                       pins over 60 ps at TT (worst 129.1 ps)
============ ========= =====================================================

.. image:: f11_clocks.png
   :width: 480

.. image:: f11_final.png
   :width: 480

The worst path at global route runs from the reset synchroniser's output
register ``u_core_reset.u_sync.q`` (clock 617.5 ps) through 13 cells to the
enable of ``u_symbol_builder.u_clock_gate`` (clock 146.1 ps). The register
drives ``tb_tready``, ``sci_tready`` and ``rssi_tready``, so it is a port
register and cannot be led out of the port window.

Sign-off
--------

``make signoff`` on F11's build, as far as it had run when the session
ended (the sign-off command 1.6d and the project's scripts):

::

   PASS  equiv        6 of 6 items passed, 596 s
   PASS  lvs          7 of 7 items passed, 1033 s
   PASS  bench        16 of 16 items passed, 1070 s
   PASS  electrical   13 of 13 items passed, 1808 s
   FAIL  slack        33 of 36 items passed, 1829 s
     fail setup/func/SS: -0.030171 ns (at least 0), u_core_reset.u_sync.q$_DFF_P_/QN to u_symbol_builder.u_clock_gate.u_icg/ENA; 1 of 41042 endpoints miss
     fail hold/func/FF: -0.005973 ns (at least 0), tb_tvalid to u_tb_ingress.tready_q$_SDFF_PN0_/D; 8 of 40935 endpoints miss
     fail hold/shift/FF: -0.005973 ns (at least 0), tb_tvalid to u_tb_ingress.tready_q$_SDFF_PN0_/D; 8 of 41036 endpoints miss
   PASS  corners      11 of 11 items passed, 1831 s

Lock, size, structure, placement, design, crossings, coverage, grid and
macros passed as well, and then drc (the deck on 101 of 504 windows),
mutants, routing and gatesim; rtl stayed open on its 'tool:' row (2,710 of
20,000 registers, the same kind of failure as before). The session's stop
ended that run before clocks, power, ir and the rest. In the next session
``signoff run --only power,ir,clocks,sdc,constrained,exceptions,goals,faults,levels``
on the same build gave:

::

   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       13 of 16 items passed
     fail port_skew/func/SS/clk: 0.074749 ns (at most 0.04521), u_tb_ingress.tready_q$_SDFF_PN0_/CLK at 0.5634, mean 0.4886; 15 of 656 port registers over
     fail port_skew/func/TT/clk: 0.066299 ns (at most 0.04521), ...; 14 of 656 port registers over
     fail port_skew/func/FF/clk: 0.062126 ns (at most 0.04521), ...; 10 of 656 port registers over
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        0 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run

The goals error is that partial run's: its goals are figures of the bench
and the die, which it left out. Clock slew at the registers' clock pins,
which sign-off bars at 60 ps at TT, passed at 51.4 ps worst; the 14 pins
over 60 ps in the flow's report are clock gates' pins, which that bar does
not cover. Sign-off's port offsets agree with the flow's (tready_q +74.7
against +75.2 ps at SS). ``make rtl-equiv`` on the final
netlist and ``make power`` were not run on F11.

The setup miss is the reset synchroniser's output register, which reaches
every unit gate's enable and also drives ``tb_tready``, ``sci_tready`` and
``rssi_tready``. As a port register it is not led, and at global route its
clock arrived 63 ps after the mean. The hold misses are input paths from
``tb_tvalid``: the repair stage read at least +3.1 ps at FF, and its port
reference differs from sign-off's there (runs/f9_port_reference.rst), so
its 8 ps margin did not cover them. Not done: a repair of either miss on
the routed database, and the hand-off views of F11 (doc/integration.rst
keeps run F9b's figures, marked as such).
