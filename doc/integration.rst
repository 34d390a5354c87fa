Havant-SLTX integration
=======================

``havant_sltx`` is one flat ASAP7 block with two clocks (``clk`` at
1,105.92 MHz, ``hclk`` at 400 MHz), eight SRAM macros and about 105,000
placed cells. Its views for the SoC are built by ``make handoff`` from the
final database of a run (see Hand-off views in README.rst).

Every measured figure names its run. The figures below are from run F3
(the flow of commit 6d0c88e) and are replaced when a later run is handed
off. A figure marked *F3* in a table is such a figure. A figure marked *F2*
is from the earlier run F2 (commit d2ccf7f) and stands where run F3 does not
yet give its own. The others are design values.

Views
-----

``make handoff`` writes the views under ``handoff/`` in the build folder.

=============================== ===============================================
File                            Contents
=============================== ===============================================
``gds/havant_sltx.gds``         final layout (the SRAMs as their LEF abstracts)
``lef/havant_sltx.lef``         abstract, CLASS BLOCK
``lib/havant_sltx_func_ss.lib`` timing model, functional mode, SS
``lib/havant_sltx_func_ff.lib`` timing model, functional mode, FF
``netlist/havant_sltx.v``       final netlist
``netlist/havant_sltx_pg.v``    final netlist with supply connections
``spef/havant_sltx_ss.spef``    parasitics for SS
``spef/havant_sltx_ff.spef``    parasitics for FF, the same extraction
``sdc/havant_sltx_MODE_C.sdc``  constraints of mode ``func`` or ``shift`` at
                                corner ``ss`` or ``ff``
``reports/timing/``             setup at SS and hold at FF in each mode
``reports/power/``              power at full, partial and idle load, as
                                ``make power`` writes it
``manifest.txt``                sizes and read-back results
=============================== ===============================================

The kit has one set of extraction rules (``rcx_patterns.rules``, a single
process corner), so the slow and the fast SPEF are the same extraction. The
corners differ only in their cell libraries.

Each view is read back by the tool that the integration would use. OpenROAD
reads the abstract over the kit's technology LEF, and OpenSTA reads each
Liberty model with the netlist, the SPEF and the SDC of its corner. The
read-back fails on any warning, on a port that the model or the abstract
lacks, on a loaded net without parasitics and on a timed port without an arc
in the model. ``make handoff-faults`` damages a copy of each view and
expects the read-back to fail.

Outline and pins
----------------

================================ ==================================================
Item                             Value
================================ ==================================================
Die                              275.184 x 171.99 um (47,329 um2), origin at the
                                 lower left corner
Core                             270.864 x 169.29 um, margins 2.16 um (east and
                                 west) and 1.35 um (north and south)
Signal pins                      552, all on the south edge
Pin shape                        one rectangle a pin, 0.5 um deep from the die
                                 edge, the minimum width of its layer
                                 (M5 0.024 um, M7 0.032 um)
Pin layers                       M5 and M7 in turn from west to east
Pin pitch                        about 0.48 um, on the layers' tracks
Signal routing inside the block  M1 to M7
Supply straps                    M8 (horizontal) and M9 (vertical)
================================ ==================================================

The pins run west to east in the order frozen with the RTL:

=========================== ======= =================
Group                       Pins    x (um), *F3*
=========================== ======= =================
``tb_``                     211     3.408 to 102.768
``lim_``                    66      104.192 to 134.976
``sci_``                    37      136.384 to 153.408
``clk``, ``rst_n``          2       154.848, 155.328
``re_``                     75      156.768 to 191.760
``rssi_``                   35      193.216 to 209.280
``scan_``, ``test_mode``    26      210.720 to 222.528
``hclk``, ``hresetn``       2       223.968, 224.448
``ahb_``                    98      225.840 to 271.744
=========================== ======= =================

A pin is reached along its own vertical track from below the die edge. The
abstract blocks M1 to M7 over the whole die, except for a notch around each
pin on its own layer that is one minimum spacing wide on each side and above
the pin. The M8 straps are obstructions shape for shape and the M9 straps
are the supply pins, so the SoC can route over the block on M8 and M9
between them. The ports of the block face south, so the block is placed
with its south edge towards the logic that it talks to.

Supplies and IR drop
--------------------

The block has one supply net (``VDD``) and one ground (``VSS``), with no
power domain. The grid is built as follows:

* M1 and M2 rails on every row.
* M5 and M6 straps every 5.4 um.
* M7 straps 0.544 um wide every 10.8 um, which join M6 to the mesh.
* M8 and M9 straps 1.6 um wide every 10 um for each net, ``VDD`` and
  ``VSS`` 5 um apart.
* Wider M5 straps over the SRAMs, which cross their M4 supply pins.

The supply pins in the abstract are the 27 M9 straps of each net (x = 8.86 +
10k um for ``VDD`` and 3.86 + 10k um for ``VSS``, 1.6 um wide, from
y = 1.341 to 170.649 um).

The block expects to be fed from the SoC's bumps straight above it, on a
50 um pitch for each rail, with each bump feeding the points of the M9 straps
under its pad. The sign-off analysis uses 30 such points on ``VDD`` and 36
on ``VSS``, in rows at y = 35.995, 85.995 and 135.995 um (listed under
``[power]`` in signoff/havant_sltx.toml).

The static drop from the bump to any cell must stay within 3% of the supply
(21 mV at 0.7 V). The drops of the levels add: package and bump, any SoC
metal between the bump and the block's M9 straps, and the block's own grid.

================================================= ===============================
Item                                              Value
================================================= ===============================
Block's own drop, fed at the points above         2.48% (17.39 mV), *F3*
Share left for the package, bumps and SoC metal   0.52% (3.6 mV) on each rail
SRAM power assumed                                4 mW each ``fakeram_256x128``,
                                                  2 mW each other SRAM
Standard-cell power assumed                       the sign-off workload's
================================================= ===============================

The block's figure holds only with
the bumps directly above it at the positions above. If the SoC feeds the
block through its own M9 or a coarser bump pattern, the lateral drop in the
SoC's metal comes out of the 0.52%, and the block's share must be analysed
again with the SoC's feed points.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other. The only paths between
them are the AHB bridge's handshake, which passes through two-flop
synchronisers in both directions, and the scan path of chain 11 (see Scan).
The SoC needs no phase or frequency relation between them.

========= ======== ========== ========== ============
Clock     Port     Func       Shift      Uncertainty
                   period     period     setup, hold
========= ======== ========== ========== ============
``clk``   ``clk``  904.2 ps   10 ns      27, 8 ps
``hclk``  ``hclk`` 2.5 ns     10 ns      75, 8 ps
========= ======== ========== ========== ============

The mean arrival of each clock at the block's flip-flops, with the board's
BUFx4 on the clock pin and the 5% derates (late, early, in ps):

========= ============ ============ ======
Clock     SS           FF           Run
========= ============ ============ ======
``clk``   466.8, 400.1 279.0, 240.8 *F3*
``hclk``  72.2, 60.5   42.7, 36.2   *F3*
========= ============ ============ ======

The clock trees are built inside the block and are propagated in every view.
The timing model carries the insertion delay of each clock as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, taken without a
driver on the clock port, so that the SoC's own clock buffer counts once.
The port budgets assume that the SoC's registers on these interfaces are
clocked at the block's mean arrival, so the SoC's tree should reach the
block's clock pin that much earlier than those registers.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low and asynchronous at the pin. Each is synchronised to its own
clock by two flip-flops, so that assertion and release both reach the
registers on a clock edge, two edges after the pin changes. Every register
with a reset takes it synchronously. ``test_mode`` bypasses both
synchronisers and must be 0 in operation.

``rst_n`` must stay low for at least eight ``clk`` cycles, so that the reset
reaches the registers behind two levels of clock gates. ``hresetn`` follows
the AHB rules of the SoC's fabric. Its release must meet ``hclk`` as a
synchronous input, because the bridge's address phase register takes it
directly to catch a transfer in the first cycle after the release.

A core reset alone clears every unit, the registers (to their reset values)
and the counters, and loses any TB, SCI packet or S-RSSI slot in flight. The
limit table keeps its contents, and a ``LIMIT_HI`` commit made just before
the reset may already be in the table. The AHB bridge keeps running and
answers every access with ERROR while it sees the core in reset, which lags
``rst_n`` by up to three ``hclk`` cycles.

A fabric reset alone leaves the core running with its registers and table.
After a bridge reset the bridge waits for the acknowledge of any earlier
request to fall before it raises a new one.

From the fourth ``clk`` edge after ``rst_n`` falls until ``rst_n`` has been
high for two edges, every ``clk`` port refuses transfers. The ports then do
the following in the first cycle after each reset ends:

==================== =========================================================
Port                 First cycle after the reset ends
==================== =========================================================
``tb_tready``        low until the limiter has cleared its histories and
                     loaded the limit cache (about 260 ``clk`` cycles after
                     ``rst_n``)
``rssi_tready``      low for the same time, then the port discards beats up
                     to and including the first ``rssi_tlast``
``sci_tready``       may be high; beats are taken and discarded until a
                     header beat (``sci_tuser[0]``)
``re_tvalid``        low, since nothing is in flight
``lim_valid``        low, since nothing is in flight
``tb_`` beats        discarded until a beat with ``start`` in ``tb_tuser``
``ahb_hresp``        ERROR on every access until the bridge sees the core
                     out of reset, up to three ``hclk`` cycles later
``ahb_`` (after      an access in the first ``hclk`` cycle after ``hresetn``
``hresetn``)         rises is captured and served, with ``ahb_hreadyout``
                     low until the bridge can take it
``scan_out``         no function outside shift mode
==================== =========================================================

Port budgets
------------

Every port of the ``tb_``, ``sci_``, ``rssi_``, ``re_`` and ``lim_``
interfaces is timed on ``clk`` and registered at the pin, so an input
reaches one flip-flop and an output leaves one. ``ahb_*`` is timed on
``hclk``. The budgets are the delays that
the SoC may spend outside the block:

=================================== ====== ========= ========= =========
Ports                               Clock  Input     Output    Shift
                                           max, min  max, min  max, min
=================================== ====== ========= ========= =========
``tb_*``, ``sci_*``                 clk    405, 0    405, 0    3000, 0
``rssi_*``                          clk    450, 0    450, 0    3000, 0
``re_*``                            clk    360, 0    360, 0    3000, 0
``lim_*``                           clk    450, 0    450, 0    3000, 0
``scan_in[10:0]``, ``scan_out*``    clk    450, 0    450, 0    3000, 0
``scan_in[11]``                     hclk   450, 0    -         3000, 0 on
                                                               clk
``ahb_*``                           hclk   1250, 0   1250, 0   3000, 0
=================================== ====== ========= ========= =========

All values are in ps. An input budget pairs with the port's ready or data
output in the other direction (``tb_tready`` carries the ``tb_`` budget,
``re_tready`` the ``re_`` budget and ``lim_ready`` the ``lim_`` budget).
The board's driver is a BUFx4 of the R threshold on every input and the load
is 10 fF on every output. ``rst_n`` and ``hresetn`` each keep a bound of one
period of their own clock without a hold check.

A budget counts from the mean arrival of its clock at the block's
flip-flops, not from the clock pin. An input with a budget of 405 ps may
change up to 405 ps after the clock edge reaches the mean flip-flop, and an
output is taken 405 ps before the next such edge. The timer takes the late
arrival for a maximum and the early arrival for a minimum. In the hand-off
SDC these references are numbers at each corner:

* input delay = budget + mean arrival
* output delay = budget - mean arrival

so that the SDC needs no file of the sign-off tool. An output delay comes
out negative where the mean arrival is longer than the budget. The resolved
delays (max, min, in ps) are:

=================== ====== ================ =============== =============== ===============
Budget              Clock  Input, SS        Output, SS      Input, FF       Output, FF
=================== ====== ================ =============== =============== ===============
405 (``tb_``,       clk    871.8, 400.1     -61.8, -400.1   684.0, 240.8    126.0, -240.8
``sci_``)
450 (``rssi_``,     clk    916.8, 400.1     -16.8, -400.1   729.0, 240.8    171.0, -240.8
``lim_``, scan)
360 (``re_``)       clk    826.8, 400.1     -106.8, -400.1  639.0, 240.8    81.0, -240.8
450                 hclk   522.2, 60.5      -               492.7, 36.2     -
(``scan_in[11]``)
1250 (``ahb_``)     hclk   1322.2, 60.5     1177.8, -60.5   1292.7, 36.2    1207.3, -36.2
3000 (shift)        clk    3466.8, 400.1    2533.2, -400.1  3279.0, 240.8   2721.0, -240.8
3000 (shift)        hclk   3072.2, 60.5     2927.8, -60.5   3042.7, 36.2    2957.3, -36.2
=================== ====== ================ =============== =============== ===============

These are figures of run F3 (*F3*), and each SDC states its mean arrivals in
its first lines.

Sign-off times the same budgets against the clock pin of a flip-flop that
lies near the mean (``-reference_pin``). On run F2 that pin's arrival was
3.5 ps later than the mean at SS, and the worst slack of each interface with
the hand-off SDC differed from that with the reference pin by the same
3.5 ps (*F2*). These two figures are from run F2, because the sign-off of
run F3 has not yet reported them.

The block's own share of each interface, from the timing models (worst pin
of each group, output at 11.5 fF, ps from the edge at the clock pin):

=================== ====== ========== ========== ============= =============
Ports               Clock  Setup, SS  Hold, FF   Clock to      Clock to
                                                 output, SS    output, FF
=================== ====== ========== ========== ============= =============
``tb_``             clk    2.7        189.5      762.6         470.5
``sci_``            clk    -4.6       185.6      726.9         417.4
``rssi_``           clk    -130.8     184.2      700.1         398.9
``re_``             clk    21.2       181.6      631.2         356.3
``lim_``            clk    -180.5     180.7      685.2         385.8
``ahb_``            hclk   140.7      11.4       244.1         130.5
``rst_n``           clk    -362.3     -          -             -
``hresetn``         hclk   59.0       -          -             -
=================== ====== ========== ========== ============= =============

These are figures of run F3 (*F3*). Setup is the latest arrival before the
edge at the clock pin (a negative value lies after the edge, because the
flip-flops are clocked 466.8 ps later on average at SS), hold the earliest
change after it, and clock to output includes the insertion delay. The
models give the insertion delay of ``clk`` as 272.6 to 455.7 ps at SS and
175.4 to 293.0 ps at FF, and of ``hclk`` as 49.1 to 55.3 ps and 30.9 to
36.0 ps (rising edge, no driver, *F3*).

Functionally, ``lim_valid`` rises no later than the seventh ``clk`` edge
after the descriptor's beat is taken, and the limits words leave in
descriptor order (interface.rst, Latency).

Scan
----

Scan replaces every flip-flop except the reset synchronisers with SDFHx1 and
stitches them into 12 chains, ``scan_in[k]`` to ``scan_out[k]``. Each chain
is ordered by clock branch and then by location, and every synchroniser's
first stage comes ahead of its own second stage. Run F3 has 19,640 scan
flip-flops (*F3*).

=============== ============================================================
Input           Shift mode
=============== ============================================================
``scan_en``     1: every scan flip-flop takes SI, and every clock gate is
                held open through its test enable
``test_mode``   1: both reset synchronisers are bypassed, so ``rst_n`` and
                ``hresetn`` reach their domains directly
``rst_n``,      held high by the tester while it shifts
``hresetn``
``clk``,        10 ns each, from the tester
``hclk``
=============== ============================================================

In the functional mode both ``scan_en`` and ``test_mode`` are held at 0 by
case analysis, and the SoC must tie or drive them low. ``scan_en`` reaches
the SE pins through a buffer tree of its own, and on run F3 its slew at the
pins meets the limit.

Chain 11 starts with the ``hclk`` flip-flops of the AHB bridge and continues
into ``clk`` flip-flops through a lockup latch (``scan_lockup_11``, DLLx1),
so that the skew between the two trees does not break the shift. The
shift-mode SDC times the path through the latch in full, hold included, and
the functional SDC bounds it by one ``clk`` period. In the functional mode
``scan_in[11]`` is timed on ``hclk``, in shift mode on ``clk`` like every
other port but ``ahb_*``.

OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
so with the shift SDC as written every flip-flop behind a clock gate is
untimed in OpenSTA. The hand-off's shift-mode reports therefore hold the
scan flip-flops' SE pins at 1 in place of the ``scan_en`` port. They then
find the same worst shift hold as sign-off, -0.9 ps at FF (*F3*). An
integrator who times shift mode in OpenSTA needs the same change.

SRAMs
-----

====================== ===================== ============= ===================
Instances              Macro                 Size (um)     Use
====================== ===================== ============= ===================
``u_info_lo``,         fakeram7_64x256       33.25 x 46.8  information buffer
``u_info_hi``
``u_coded_0`` to       fakeram_256x128       16.72 x 84.0  coded buffer
``u_coded_2``
``u_cbr_hist``         fakeram7_256x32       8.36 x 42.0   busy flags
``u_cr_hist``          fakeram_256x64        16.72 x 42.0  own-use counts
``u_limit_table``      fakeram7_128x64       16.72 x 21.6  limit table
====================== ===================== ============= ===================

The macros come from the kit with a LEF abstract and one Liberty view at the
typical corner (0.7 V, 25 C), and no layout. The same view stands for SS and
for FF, so the SDC derates their cell delays by 10% early and late where the
cells get 5%. Every figure that rests on an SRAM's timing or power is an
estimate: the paths into and out of the macros, the clock latency at their
clock pins, their power (the fixed 4 and 2 mW in the IR drop figure) and the
timing model's arcs where such a path sets them. The SRAM inputs come from
registers and the outputs are captured in registers beside each macro, so
no port path passes through one. The GDS holds the macros as their
abstracts, and the real memories must be merged in their place.

Programming
-----------

The registers are on the AHB-Lite port (interface.rst, Registers). After
power-up both resets are applied, and then:

1. Read ``ID`` (0x000), which returns 0x534C5458.
2. Wait until ``STATUS[0]`` (history clear done) reads 1, about 260 ``clk``
   cycles after ``rst_n`` rises.
3. Write ``SL_CONFIG``, ``DMRS_ID``, ``POOL_PRB``, ``CBR_CONFIG``,
   ``CR_CONFIG``, ``POWER_CONFIG`` and ``PATHLOSS`` where the reset values
   do not fit. ``POOL_PRB`` (0x03C, bits 11:0) is the pool's first PRB
   counted from common resource block 0, and it sets where both DMRS
   sequences of a TB start (interface.rst, Registers).
4. Write every limit-table entry that a priority and a CBR range can select,
   which is all 128 at start-up, because the table is an SRAM without a
   reset. For each entry write ``LIMIT_INDEX`` (0x01C), then ``LIMIT_LO``
   (0x020), then ``LIMIT_HI`` (0x024). The ``LIMIT_HI`` write commits the
   entry.
5. Start the S-RSSI reports and then the TBs and SCI packets.

A ``LIMIT_HI`` write completes on the bus only once the table has taken it,
so the bus is held (``ahb_hreadyout`` low) while a cache reload or the
history clear is running. ``STATUS[1]`` shows a commit that is still
waiting. A descriptor taken in or before the cycle of a commit gets the old
entry, and one taken after it the new entry. Configuration writes take
effect from the next TB, and ``CBR_CONFIG``, ``CR_CONFIG`` and
``POOL_SUBCH`` at the next slot close. A core reset leaves the table as it
is, so only the configuration registers need to be written again after it.

============== ======= =====================================================
Register       Address Read for
============== ======= =====================================================
``STATUS``     0x028   [0] history clear done, [1] table write waiting
``CBR_STATUS`` 0x02C   [3:0] CBR range, [23:8] busy count of the window
``CR_STATUS``  0x030   [10:0] CR in 1/1024
``TB_COUNT``   0x034   TBs accepted since the core reset
``DROP_COUNT`` 0x038   TB and SCI packets dropped on a tag mismatch
============== ======= =====================================================

An access that is not a word, or any access while the core is in reset,
gets ERROR. An unmapped address reads 0 with OKAY.

Open items and limitations
--------------------------

The block is not signed off. The sign-off misses, from signoff/pending:

================ ============================================================ =====
Check            Figure                                                       Run
================ ============================================================ =====
rtl              On the global-route netlist, ``sci_tready``, 28 SRAM         *F3*
                 address inputs and 4,006 of 19,791 registers' next states
                 differ from the RTL. Synthesis merges equal registers, so
                 224 registers of the RTL and 100 of the netlist have no
                 partner and the cones that they feed are not compared.
                 Equivalence with the synthesised netlist and gate-level
                 simulation pass.
slack            Setup -30.6 ps at SS on 8 of 40,496 endpoints (81 ps in      *F3*
                 all), worst at ``u_csr.tb_count[31]``, a 32-bit counter
                 whose increment synthesis maps as a chain of 15 OR gates.
                 Hold -0.9 ps at FF on one SRAM write-data input in both
                 modes. The repair stage, which these views do not include,
                 takes the hold to +5.3 ps, while the setup stays at
                 -30.6 ps on that counter.
clocks           2 of 654 port registers lie more than 45.2 ps from the       *F3*
                 mean (worst -49.7 ps after the tree and -46.2 ps on the
                 routed database), and every SRAM is on a leaf of its own.
                 The sign-off check on the routed database was stopped for
                 lack of memory, so its own figures come with the release
                 run.
electrical       Slew up to 0.352 ns against 0.32 ns at SS on 4 data pins,    *F3*
                 worst the SI pin of ``u_rate_matcher.u_coded_2.rdata[112]``.
                 The scan enable pins meet the limit.
power, partial   Partial load 9.79 mW is 47.7% of the full load's 20.51 mW    *F3*
                 against at most 40%, an estimate from the global-route
                 netlist. The symbol builder keeps 70% of its full-load
                 power, and the ungated clock trunk draws 3.36 mW at every
                 load.
power, idle      Idle load 5.77 mW is 28.0% of the full load against at       *F3*
                 most 15%, an estimate from the global-route netlist. The
                 ungated trunk to 243 gates draws 3.36 mW. The ``tb_`` port
                 registers are gated on ``tb_tready``, which is high at
                 idle (1.27 mW), and the limiter and bridge registers run
                 free (0.72 mW).
placed cells     104,900 against about 50,000, with ``PARITY_ROWS`` at its    *F3*
                 smallest setting
================ ============================================================ =====

The power figures are estimates from run F3's global-route netlist with
placement parasitics, because its final power figures are not yet
available.

Some port paths miss their budget. With the hand-off views at SS the worst
``tb_`` input (``tb_tuser[6]``) misses setup by 8.9 ps and the worst
``sci_`` input (``sci_tvalid``) by 0.7 ps. Every other interface meets its
budget, and every port meets hold at FF (*F3*, reports/timing/). Until a
later run closes them, the SoC must give those inputs that much more than
their budget.

The hand-off views have these limitations of their own:

* The timing model covers the functional mode only. Shift mode is timed on
  the netlist with the shift SDC.
* The timing model has no arc on the ports that nothing times in the
  functional mode: the unread inputs, the reserved outputs that read 0,
  ``scan_en`` and ``test_mode``. ``reports/timing/model_ports_ss.txt`` lists
  them.
* The slow and fast SPEF are one extraction (one rules file in the kit).
* The port budgets in the SDC are numbers for one run's layout and must be
  taken from the hand-off of the run that is integrated.
* In shift mode, OpenSTA times the flip-flops behind clock gates only with
  ``scan_en`` held at the SE pins rather than at the port (see Scan).
* The SRAM figures are estimates (see SRAMs), and the GDS holds the SRAMs
  as abstracts.
* ASAP7 has no antenna rules, and the abstract carries no antenna data.
* Run F3's hand-off holds no power reports, because the build holds no
  ``make power`` output yet.
